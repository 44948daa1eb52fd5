#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import pathlib
import re
import sys

from scan_shift import PROJECT, kit_models, run_simulator

BENCH = PROJECT / "tb/four_state/four_state_tb.sv"
SRAM_MODEL = PROJECT / "tb/models/fakeram_256x64.sv"


def design_files(name):
    return json.loads((PROJECT / "designs" / f"{name}.json").read_text())["files"]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of csitx is unknown after reset")
    parser.add_argument("--runs", nargs="+", choices=["rtl", "slice", "csitx"], required=True,
                        help="rtl: all RTL; slice: RTL top with the slice netlist; csitx: both netlists")
    parser.add_argument("--slice-netlist", type=pathlib.Path)
    parser.add_argument("--csitx-netlist", type=pathlib.Path)
    parser.add_argument("--replace", nargs="*", default=[], help="RTL=COPY, a changed copy of an RTL file")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--design", default="csitx", help="design description that lists the RTL")
    parser.add_argument("--bench", type=pathlib.Path, default=BENCH)
    options = parser.parse_args()
    options.folder.mkdir(parents=True, exist_ok=True)
    models = kit_models(options.platform, options.folder)

    # Files of each run
    replaced = dict(entry.split("=", 1) for entry in options.replace)
    rtl = [pathlib.Path(replaced.pop(path, PROJECT / path)) for path in design_files(options.design)]
    if replaced:
        print(f"four state: no RTL file {' '.join(replaced)} to replace")
        return 1
    slice_only = {pathlib.Path(path).name for path in design_files("slice")} - {"clock_gate.sv"}
    failures = 0
    for run in options.runs:
        netlists = {"slice": [options.slice_netlist], "csitx": [options.csitx_netlist, options.slice_netlist]}
        needed = netlists.get(run, [])
        if any(path is None or not path.exists() for path in needed):
            print(f"four state: {run}: FAIL, netlist missing ({' '.join(str(path) for path in needed)})")
            failures += 1
            continue
        if run == "rtl":
            files = rtl
        elif run == "slice":
            files = [path for path in rtl if path.name not in slice_only] + needed
        else:
            files = needed
        if not options.bench.exists():
            print(f"four state: {run}: FAIL, no bench {options.bench}")
            failures += 1
            continue
        files = [models, SRAM_MODEL, *[path.resolve() for path in files], options.bench.resolve()]

        # Simulate and read the verdict
        print(f"four state: {run}: simulating, log in {options.folder / run}.log", flush=True)
        status, seconds, log = run_simulator(options.simulator, "four_state_tb", files, [], options.folder, run)
        summary = re.findall(r"four state: (\d+ checks, \d+ unknown)", log)
        for line in re.findall(r"^ERROR .*$", log, re.M)[:10]:
            print(f"  {line}")
        passed = status == 0 and "FOUR STATE PASS" in log
        failures += not passed
        text = summary[-1] if summary else "no summary"
        print(f"four state: {run}: {'PASS' if passed else 'FAIL'}, {text}, status {status}, {seconds:.0f} s",
              flush=True)
        if not summary:
            print("\n".join(log.splitlines()[-15:]))
    print(f"four state: {'PASS' if failures == 0 else 'FAIL'}, {failures} of {len(options.runs)} runs failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
