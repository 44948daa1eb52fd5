#!/usr/bin/env python3
"""Metastability fit cases"""

import argparse
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "metastability_fit.py")
HEADER = "cell,event,corner,voltage_v,temperature_c,offset_s,offset_from_balance_s,switched,t_cq_ps,setup_at_pins_ps"
BALANCE = 17.6e-12
TAU = 4.5e-12
NOMINAL = 62.4e-12


def delay(distance):
    return NOMINAL + TAU * max(0.0, math.log(1e-12 / distance))


def sweep(path, points):
    lines = [HEADER]
    for distance, switched, value in points:
        cell = f"{value * 1e12:.4f}" if switched else ""
        lines.append(f"SDFHx1_ASAP7_75t_R,d_rise,tt_25c,0.7,25,{BALANCE + distance:.17g},{distance:.17g},"
                     f"{int(switched)},{cell},")
    open(path, "w").write("\n".join(lines) + "\n")


def run(path):
    result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser(description="Run the metastability fit on good and broken sweeps")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    failures = 0

    # Model sweeps around the balance point
    distances = [10 ** (-18 + step / 4) for step in range(33)] + [150e-12]
    good = [(distance, True, delay(distance)) for distance in distances]
    good += [(-10 ** (-18 + step), False, 0.0) for step in range(9)]
    cases = {
        "good": (good, None),
        "one_side": (os.path.join(HERE, "one_side.csv"), "does not bracket the balance point"),
        "never_switches": ([(distance, False, 0.0) for distance, _, _ in good], "never switches"),
        "interleaved": (good + [(1e-15, False, 0.0)], "interleave"),
        "few_points": ([point for point in good if not 2e-17 < point[0] < 5e-14], "points in the fit region"),
        "poor_fit": ([(distance, switched, value + (2e-12 if index % 2 else 0.0))
                      for index, (distance, switched, value) in enumerate(good)], "poor fit"),
    }

    # The model sweep must pass with its own tau, every other case must fail for its own reason
    for name, (points, reason) in cases.items():
        print(f"metastability fit cases: {name}")
        if isinstance(points, str):
            path = points
        else:
            path = os.path.join(args.folder, f"{name}.csv")
            sweep(path, points)
        code, output = run(path)
        print(output)
        if reason is None:
            if code != 0 or f"tau {TAU * 1e12:.3f} ps" not in output:
                print(f"metastability fit cases: MISS, {name} did not pass with tau {TAU * 1e12:.3f} ps")
                failures += 1
        elif code == 0 or reason not in output:
            print(f"metastability fit cases: MISS, {name} did not fail with '{reason}'")
            failures += 1

    print(f"metastability fit cases: {'PASS' if failures == 0 else 'FAIL'}, {failures} misses")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
