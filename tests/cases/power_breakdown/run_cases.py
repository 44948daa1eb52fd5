#!/usr/bin/env python3
# Power breakdown on a run and its broken copies

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
FILES = ["report.json", "power/instances.tsv", "power/power.tcl", "power/mode.sdc", "layout/final.v"]
NAME = "power breakdown cases"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def macro_power(name):
    # Follow the configuration's include to its locked limits
    path = ROOT / "signoff" / f"{name}.toml"
    values = {}
    while path.is_file():
        config = tomllib.load(open(path, "rb"))
        values = {**config.get("power", {}).get("macro_mw", {}), **values}
        path = ROOT / config["include"] if "include" in config else pathlib.Path()
    return values


def copy_run(source, target):
    for name in FILES:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, target / name)


def first_cell_line(lines):
    # Pick the first standard cell that has power
    for index, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if len(fields) == 6 and not re.match(r"(FILLER|TAPCELL|DECAP)", fields[1]) and float(fields[5]) > 0:
            return index, fields
    raise SystemExit(f"{NAME}: FAIL, no instance with power in the table")


def truncate_line(folder):
    path = folder / "power" / "instances.tsv"
    lines = path.read_text().splitlines()
    index, fields = first_cell_line(lines)
    lines[index] = "\t".join(fields[:3])
    path.write_text("\n".join(lines) + "\n")
    return rf"FAIL, \S*instances\.tsv:{index + 1}: 3 columns, expected 6"


def change_figure(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    report["figures"]["power_mw"] *= 1.02
    path.write_text(json.dumps(report, indent=1))
    return r"FAIL, power_mw \S+ misses (the sum|both) \S+ "


def remove_table(folder):
    (folder / "power" / "instances.tsv").unlink()
    return r"FAIL, cannot read \S*instances\.tsv: No such file or directory"


def rename_instance(folder):
    path = folder / "power" / "instances.tsv"
    lines = path.read_text().splitlines()
    index, fields = first_cell_line(lines)
    lines[index] = "\t".join([fields[0] + "_renamed"] + fields[1:])
    path.write_text("\n".join(lines) + "\n")
    return rf"FAIL, instance {re.escape(fields[0])} of the netlist is not in instances\.tsv"


CASES = [
    ("untouched", None),
    ("truncated_line", truncate_line),
    ("figure_changed", change_figure),
    ("table_missing", remove_table),
    ("instance_renamed", rename_instance),
]


def main():
    parser = argparse.ArgumentParser(description="Run the power breakdown on a run folder and broken copies of it")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="folder of a power run")
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="folder for the copies and logs")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT", help="passed to the script")
    options = parser.parse_args()

    # Read the macro power of the run's configuration
    name = json.loads((options.run / "report.json").read_text()).get("name", "")
    extra = [f"--macro-mw={cell}={value}" for cell, value in macro_power(name).items()]
    extra += [f"--block={block}" for block in options.block]
    say(f"run {name} from {options.run}, options {' '.join(extra) or 'none'}")

    failed = 0
    for case, breaker in CASES:
        # Copy the run and break the copy
        folder = options.folder / case
        if folder.exists():
            shutil.rmtree(folder)
        copy_run(options.run, folder)
        expected = breaker(folder) if breaker else r"PASS, every instance read and every figure matched"
        code = 1 if breaker else 0

        # Run the breakdown on it
        command = [sys.executable, str(SCRIPT), "--run", str(folder)] + extra
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            say(f"{case}: FAIL, no answer in 600 s")
            failed += 1
            continue
        output = result.stdout + result.stderr
        log = options.folder / f"{case}.log"
        log.write_text(output)

        # Compare the exit code and the reason
        problems = []
        if result.returncode != code:
            problems.append(f"exit {result.returncode}, expected {code}")
        match = re.search(expected, output)
        if match is None:
            problems.append(f"no line matching '{expected}'")
        if problems:
            say(f"{case}: FAIL, {'; '.join(problems)} (log {log})")
            failed += 1
            continue
        line = output[output.rfind("\n", 0, match.start()) + 1:output.find("\n", match.end())]
        say(f"{case}: exit {result.returncode} as expected, {line.strip()}")

    if failed:
        say(f"FAIL, {failed} of {len(CASES)} cases gave another result")
        return 1
    say(f"PASS, all {len(CASES)} cases gave the expected result")
    return 0


if __name__ == "__main__":
    sys.exit(main())
