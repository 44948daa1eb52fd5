#!/usr/bin/env python3
"""Metastability fit of a flop sweep"""

import argparse
import csv
import math
import sys

PREFIX = "metastability fit:"
COLUMNS = ("cell", "event", "corner", "voltage_v", "temperature_c", "offset_s", "switched", "t_cq_ps")


class FitError(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def read_sweep(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise FitError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise FitError(f"{path} lacks the columns {', '.join(missing)}")
        groups = {}
        for line, row in enumerate(reader, start=2):
            try:
                offset = float(row["offset_s"])
                switched = {"1": True, "0": False}[row["switched"]]
                delay = float(row["t_cq_ps"]) * 1e-12 if switched else None
                if not switched and row["t_cq_ps"] != "":
                    raise ValueError("a delay on a row that did not switch")
                key = (row["cell"], row["event"], row["corner"], float(row["voltage_v"]),
                       float(row["temperature_c"]))
            except (KeyError, ValueError) as error:
                raise FitError(f"{path} line {line} cannot be read: {error}")
            if not math.isfinite(offset) or (delay is not None and not math.isfinite(delay)):
                raise FitError(f"{path} line {line} holds a value that is not finite")
            groups.setdefault(key, []).append((offset, delay))
    if not groups:
        raise FitError(f"{path} holds no sweep rows")
    return groups


# Straight line through (ln offset, delay)
def line_fit(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        raise FitError("the fit region holds a single offset")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in points]
    total = sum((y - mean_y) ** 2 for _, y in points)
    r_squared = 1 - sum(r * r for r in residuals) / total if total > 0 else 0.0
    return slope, intercept, r_squared, max(abs(r) for r in residuals)


def fit(label, rows, args):
    captured = sorted((offset, delay) for offset, delay in rows if delay is not None)
    missed = sorted(offset for offset, delay in rows if delay is None)

    # Bracket of the balance point
    # A positive offset puts the data (or release) edge ahead of the clock, so the flop must switch on the high side
    # of the sweep and keep its state on the low side.
    if not captured:
        raise FitError(f"{label}: the output never switches, so the sweep does not bracket the balance point")
    if not missed:
        raise FitError(f"{label}: the output switches at every offset, so the sweep does not bracket the balance point")
    # Simulator noise can put the nearest offsets on the wrong side, which is accepted within the spread
    spread = abs(captured[0][0] - missed[-1])
    if missed[-1] >= captured[0][0] and spread > args.max_spread:
        raise FitError(f"{label}: switching and holding offsets interleave over {spread:.3e} s, more than "
                       f"{args.max_spread:.1e} s, so no single balance point separates them")
    if spread > args.max_spread:
        raise FitError(f"{label}: the nearest switching and holding offsets are {spread:.3e} s apart, more than "
                       f"{args.max_spread:.1e} s, so the balance point is not known closely enough")
    balance = (missed[-1] + captured[0][0]) / 2
    uncertainty = spread / 2
    distances = [(offset - balance, delay) for offset, delay in captured]

    # Nominal clock-to-output delay
    nominal = sorted(delay for distance, delay in distances if distance >= args.nominal_offset)
    if not nominal:
        raise FitError(f"{label}: no switching point lies {args.nominal_offset * 1e12:g} ps or more from the balance "
                       "point, so the nominal delay is unknown")
    t_nominal = nominal[len(nominal) // 2]

    # Fit region
    # Points are left out where the offset is not known to 10% or the delay is within the margin of the nominal
    # delay. The delay is steepest in ln|dt| where the latch is in its linear range: larger offsets leave it, and the
    # simulator's own error flattens the curve near the balance point. Every stretch of at least SPAN decades is
    # fitted, and the steepest one that passes the quality limits is kept, which gives the larger, safer tau.
    points = sorted((math.log(distance), delay) for distance, delay in distances
                    if distance >= max(10 * uncertainty, args.min_offset) and distance <= args.max_offset
                    and delay >= t_nominal + args.margin)
    if len(points) < args.min_points:
        raise FitError(f"{label}: {len(points)} points in the fit region, at least {args.min_points} needed")
    best = None
    for first in range(len(points)):
        for last in range(first + args.min_points - 1, len(points)):
            if points[last][0] - points[first][0] < args.span * math.log(10):
                continue
            slope, intercept, r_squared, worst = line_fit(points[first:last + 1])
            if slope < 0 and r_squared >= args.min_r_squared and worst <= -args.max_residual * slope:
                if best is None or -slope > best[0]:
                    best = (-slope, intercept, r_squared, worst, points[first:last + 1])
    if best is None:
        raise FitError(f"{label}: poor fit, no stretch of {args.span:g} decades and {args.min_points} points has "
                       f"R^2 of {args.min_r_squared} and residuals within {args.max_residual:g} tau")
    tau, intercept, r_squared, worst, region = best

    # Window, both sides of the balance point
    # A data edge within exp((t0 - t_nominal - t_r) / tau) of the balance point on either side resolves later than
    # t_r beyond the nominal delay, so an edge uniform over the clock period does so with probability
    # Tw exp(-t_r / tau) f_clk, Tw = 2 exp((t0 - t_nominal) / tau). The holding side is not timed (its output never
    # switches) and is taken as the mirror of the switching side.
    window = 2 * math.exp((intercept - t_nominal) / tau)
    offsets = [math.exp(x) for x, _ in region]
    return {
        "tau": tau, "window": window, "nominal": t_nominal, "intercept": intercept, "points": len(region),
        "r_squared": r_squared, "worst": worst, "low": min(offsets), "high": max(offsets), "balance": balance,
    }


def main():
    parser = argparse.ArgumentParser(description="Fit the resolution time constant and window of a flop sweep")
    parser.add_argument("sweeps", nargs="+", help="sweep CSV files")
    parser.add_argument("--output", help="fit table to write")
    parser.add_argument("--nominal-offset", type=float, default=50e-12,
                        help="distance from the balance point at and beyond which the delay is nominal, s")
    parser.add_argument("--margin", type=float, default=5e-12,
                        help="excess over the nominal delay below which a point is left out of the fit, s")
    parser.add_argument("--min-offset", type=float, default=1e-18, help="smallest distance in the fit, s")
    parser.add_argument("--max-offset", type=float, default=1e-11, help="largest distance in the fit, s")
    parser.add_argument("--span", type=float, default=2.0, help="shortest stretch of offsets fitted, decades")
    parser.add_argument("--max-spread", type=float, default=1e-17,
                        help="largest distance between the nearest switching and holding offsets, s")
    parser.add_argument("--min-points", type=int, default=8)
    parser.add_argument("--min-r-squared", type=float, default=0.999)
    parser.add_argument("--max-residual", type=float, default=0.1, help="largest residual, as a fraction of tau")
    args = parser.parse_args()

    results = []
    try:
        for path in args.sweeps:
            for key, rows in read_sweep(path).items():
                cell, event, corner, voltage, temperature = key
                label = f"{cell} {event} {corner}"
                result = fit(label, rows, args)
                say(f"{label}: t_cq = {result['intercept'] * 1e12:.2f} ps - {result['tau'] * 1e12:.3f} ps * ln(|dt| / 1 s), "
                    f"tau {result['tau'] * 1e12:.3f} ps, Tw {result['window'] * 1e12:.4g} ps, nominal "
                    f"{result['nominal'] * 1e12:.2f} ps, {result['points']} points from {result['low']:.2e} to "
                    f"{result['high']:.2e} s, R^2 {result['r_squared']:.6f}, worst residual "
                    f"{result['worst'] * 1e12:.3f} ps")
                results.append((key, result))
    except FitError as error:
        say(f"FAIL, {error}")
        sys.exit(1)

    if args.output:
        with open(args.output, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cell", "event", "corner", "voltage_v", "temperature_c", "tau_ps", "tw_ps",
                             "t_cq_nominal_ps", "t0_ps", "points", "fit_low_s", "fit_high_s", "r_squared",
                             "max_residual_ps"])
            for (cell, event, corner, voltage, temperature), result in results:
                writer.writerow([cell, event, corner, f"{voltage:g}", f"{temperature:g}",
                                 f"{result['tau'] * 1e12:.3f}", f"{result['window'] * 1e12:.4g}",
                                 f"{result['nominal'] * 1e12:.2f}", f"{result['intercept'] * 1e12:.2f}", result["points"],
                                 f"{result['low']:.2e}", f"{result['high']:.2e}", f"{result['r_squared']:.6f}",
                                 f"{result['worst'] * 1e12:.3f}"])
        say(f"wrote {args.output}")
    say(f"PASS, {len(results)} fits")


if __name__ == "__main__":
    main()
