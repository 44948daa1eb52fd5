#!/usr/bin/env python3
# Reset crossing check on its cases

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "reset_crossings.py"
LIBERTY = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "fakeram_256x64.lib"]

# Netlist, list, exit code and a line the output must hold
CASES = [
    ("good", "good.v", "good.toml", 0, r"PASS, 1 listed crossing,"),
    ("crossing", "crossing.v", "good.toml", 1, r"  u_events\.pending_reg \(clock clk_a\): NOT LISTED"),
    ("gated", "gated.v", "good.toml", 1, r"cause: clock gate u_gate\.u_icg is not enabled with the reset asserted"),
    ("box_input", "box_input.v", "good.toml", 1, r"  u_sram\.u_macro/ce_in \(clock clk_a\): NOT LISTED"),
    ("no_sync", "no_sync.v", "good.toml", 1, r"FAIL, no reset synchronizer found"),
    ("unparsable", "unparsable.v", "good.toml", 1, r"FAIL, \S*unparsable\.v:9: expected ',' or '\)'"),
    ("unknown_cell", "unknown_cell.v", "good.toml", 1, r"unknown_cell\.v:12: cell AO22x2_ASAP7_75t_R is in no Liberty file"),
    ("missing_pin", "missing_pin.v", "good.toml", 1, r"missing_pin\.v:9: data_invert: INVx1_ASAP7_75t_R has no pin Z"),
    ("stale", "good.v", "stale.toml", 1, r"stale list entry 2: u_reset_b_a\.meta\* on rst_b_n matches no crossing"),
    ("no_reason", "good.v", "no_reason.toml", 1, r"crossing 1 needs exactly flop, reset and reason"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the reset crossing check on its cases")
    parser.add_argument("--platform", required=True, type=pathlib.Path, help="ASAP7 platform folder of the flow")
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="folder for the logs")
    options = parser.parse_args()
    options.folder.mkdir(parents=True, exist_ok=True)

    libraries = []
    for name in LIBERTY:
        path = options.platform / "lib" / "NLDM" / name
        if not path.is_file():
            print(f"reset crossing cases: FAIL, no Liberty file {path}")
            return 1
        libraries += ["--lib", str(path)]

    failed = 0
    for name, netlist, listing, code, expected in CASES:
        command = [sys.executable, str(CHECK), "--netlist", str(HERE / netlist), "--list", str(HERE / listing),
                   "--hold", "scan_mode=0", "--hold", "scan_en=0"] + libraries
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            print(f"reset crossing cases: {name}: FAIL, no answer in 120 s")
            failed += 1
            continue
        output = run.stdout + run.stderr
        log = options.folder / f"{name}.log"
        log.write_text(output)

        # Compare exit code, closing verdict and the expected line
        verdict = "PASS" if code == 0 else "FAIL"
        problems = []
        if run.returncode != code:
            problems.append(f"exit {run.returncode}, expected {code}")
        if not re.search(rf"^reset crossings: {verdict}\b", output, re.M):
            problems.append(f"no closing {verdict} line")
        match = re.search(expected, output)
        if match is None:
            problems.append(f"no line matching '{expected}'")
        if problems:
            print(f"reset crossing cases: {name}: FAIL, {'; '.join(problems)} (log {log})")
            failed += 1
        else:
            line = output[output.rfind("\n", 0, match.start()) + 1:output.find("\n", match.end())]
            print(f"reset crossing cases: {name}: exit {run.returncode} as expected, {line.strip()}")

    if failed:
        print(f"reset crossing cases: FAIL, {failed} of {len(CASES)} cases gave another result")
        return 1
    print(f"reset crossing cases: PASS, all {len(CASES)} cases gave the expected result")
    return 0


if __name__ == "__main__":
    sys.exit(main())
