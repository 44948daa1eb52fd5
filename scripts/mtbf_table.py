#!/usr/bin/env python3
# Synchronizer MTBF table

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from pathlib import Path

PREFIX = "mtbf:"
YEAR = 365.25 * 24 * 3600
RESOLUTION_COLUMNS = ["synchronizer", "first_stage", "cell", "destination_clock", "period_ps", "slack_ps",
                      "clock_to_output_ps", "second_stage", "sources"]
FIT_COLUMNS = ["cell", "event", "corner", "voltage_v", "temperature_c", "tau_ps", "tw_ps", "t_cq_nominal_ps", "t0_ps",
               "points", "fit_low_s", "fit_high_s", "r_squared", "max_residual_ps"]

# Library corners of the timing sessions
TIMING_CORNERS = {
    "slow": ("SS", 0.63, 100.0),
    "typ": ("TT", 0.70, 25.0),
    "fast": ("FF", 0.77, 0.0),
}


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: cannot read '{text}' as a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_csv(path, columns):
    rows = []
    comments = []
    with open(path, newline="") as handle:
        lines = [line for line in handle]
    body = []
    for number_, line in enumerate(lines, 1):
        if line.startswith("#"):
            comments.append(line[1:].strip())
        elif line.strip():
            body.append((number_, line))
    if not body:
        fail(f"{path} is empty")
    header = next(csv.reader([body[0][1]]))
    if header != columns:
        fail(f"{path}: the header is {','.join(header)}, expected {','.join(columns)}")
    for line_number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(columns):
            fail(f"{path}:{line_number}: cannot read the line '{line.strip()}'")
        rows.append((f"{path}:{line_number}", dict(zip(columns, fields))))
    return rows, comments


# Read the inputs

def read_rates(path):
    rates = tomllib.loads(Path(path).read_text())
    entries = rates.get("synchronizer", [])
    if not entries:
        fail(f"{path} lists no synchronizer")
    return entries


def read_fit(path, allow_placeholder):
    rows, comments = read_csv(path, FIT_COLUMNS)
    placeholder = any("placeholder" in comment.lower() for comment in comments)
    if placeholder and not allow_placeholder:
        fail(f"{path} is marked as a placeholder, and --allow-placeholder is not given")
    fits = {}
    events = set()
    for where, row in rows:
        process = row["corner"].strip()[:2].upper()
        if process not in ("SS", "TT", "FF"):
            fail(f"{where}: cannot tell the process of corner '{row['corner']}'")
        fit = {
            "cell": row["cell"], "corner": row["corner"], "process": process,
            "voltage": number(row["voltage_v"], where), "temperature": number(row["temperature_c"], where),
            "tau": number(row["tau_ps"], where), "tw": number(row["tw_ps"], where),
            "t_cq": number(row["t_cq_nominal_ps"], where), "points": row["points"],
            "quality": f"{number(row['r_squared'], where):.5f}", "events": [row["event"]]}
        if fit["tau"] <= 0 or fit["tw"] <= 0:
            fail(f"{where}: tau and Tw must be positive")
        if (row["cell"], row["corner"], row["event"]) in events:
            fail(f"{where}: a second fit of {row['cell']} {row['event']} at {row['corner']}")
        events.add((row["cell"], row["corner"], row["event"]))

        # Take the worst of a cell's events at a corner
        # A rising and a falling input are separate fits. The larger tau, window and delay of the two stand for
        # both, which can only lower the MTBF.
        key = (row["cell"], row["corner"])
        if key in fits:
            other = fits[key]
            if abs(other["voltage"] - fit["voltage"]) > 0.005 or abs(other["temperature"] - fit["temperature"]) >= 0.5:
                fail(f"{where}: {row['cell']} at {row['corner']} is fitted at two conditions")
            other["tau"] = max(other["tau"], fit["tau"])
            other["tw"] = max(other["tw"], fit["tw"])
            other["t_cq"] = max(other["t_cq"], fit["t_cq"])
            other["quality"] = min(other["quality"], fit["quality"])
            other["events"] += fit["events"]
        else:
            fits[key] = fit
    return fits, placeholder


def read_timing(arguments):
    timing = {}
    for item in arguments.timing:
        if "=" not in item:
            fail(f"--timing takes CORNER=FILE, not '{item}'")
        corner, path = item.split("=", 1)
        if corner not in TIMING_CORNERS:
            fail(f"unknown timing corner '{corner}', expected one of {', '.join(TIMING_CORNERS)}")
        rows, _ = read_csv(path, RESOLUTION_COLUMNS)
        lines = {}
        for where, row in rows:
            if row["first_stage"] in lines:
                fail(f"{where}: {row['first_stage']} is listed twice")
            row["period"] = number(row["period_ps"], where)
            row["slack"] = number(row["slack_ps"], where)
            row["t_cq"] = number(row["clock_to_output_ps"], where)
            row["where"] = where
            lines[row["first_stage"]] = row
        timing[corner] = lines
    for corner in ("slow", "fast"):
        if corner not in timing:
            fail(f"no timing at the {corner} corner")
    return timing


# Pair each fit corner with a timing session
# A fit at a library corner takes that corner's timing. A fit at another temperature of a library corner's process
# and voltage takes that corner's timing too, since the Liberty views have no other temperature.

def pair_corners(fits, cells, timing):
    pairs = {}
    unmatched = []
    names = sorted({corner for _, corner in fits})
    for name in names:
        found = None
        for timing_corner, (process, voltage, temperature) in TIMING_CORNERS.items():
            if timing_corner not in timing:
                continue
            members = [fits.get((cell, name)) for cell in cells]
            if not all(members):
                continue
            if any(fit["process"] != process or abs(fit["voltage"] - voltage) > 0.005 for fit in members):
                continue
            if all(abs(fit["temperature"] - temperature) < 0.5 for fit in members):
                found = (timing_corner, "library corner")
            else:
                found = (timing_corner, f"{timing_corner} timing at {temperature:g} C")
            break
        if found:
            pairs[name] = found
        else:
            unmatched.append(name)
    return pairs, unmatched


def library_fit(fits, cell, timing_corner):
    process, voltage, temperature = TIMING_CORNERS[timing_corner]
    for (fit_cell, _), fit in fits.items():
        if fit_cell == cell and fit["process"] == process and abs(fit["voltage"] - voltage) <= 0.005 \
                and abs(fit["temperature"] - temperature) < 0.5:
            return fit
    return None


# Compute the MTBF of every synchronizer

def compute(arguments):
    entries = read_rates(arguments.rates)
    with open(arguments.inventory, newline="") as handle:
        reader = csv.DictReader(handle)
        inventory = list(reader)
        if not {"first_stage", "group", "cell", "destination_clock", "source_clocks"} <= set(reader.fieldnames or []):
            fail(f"{arguments.inventory} lacks the inventory's columns")
    if not inventory:
        fail(f"{arguments.inventory} lists no synchronizer")
    timing = read_timing(arguments)
    fits, placeholder = read_fit(arguments.fit, arguments.allow_placeholder)
    say(f"{len(inventory)} synchronizers, timing at {', '.join(timing)}, {len(fits)} fits"
        + (" (PLACEHOLDER fit)" if placeholder else ""))

    # Match the timing to the inventory
    for corner, lines in timing.items():
        missing = [row["first_stage"] for row in inventory if row["first_stage"] not in lines]
        extra = [name for name in lines if name not in {row["first_stage"] for row in inventory}]
        if missing:
            fail(f"no {corner} timing for {', '.join(missing)}")
        if extra:
            fail(f"the {corner} timing lists {', '.join(extra)}, which the inventory does not")

    # Rates from the clock periods that the timer used
    periods = {}
    for lines in timing.values():
        for row in lines.values():
            periods.setdefault(row["destination_clock"], row["period"])
    for row in inventory:
        matches = [entry for entry in entries if pattern(entry["first_stage"]).match(row["first_stage"])]
        if len(matches) != 1 or matches[0]["group"] != row["group"]:
            fail(f"{row['first_stage']} matches no single entry of group '{row['group']}' in {arguments.rates}")
        entry = matches[0]
        row["order"] = entries.index(entry)
        clock = entry["rate"].get("clock")
        share = entry["rate"].get("per_cycle")
        if clock not in periods or not isinstance(share, (int, float)) or share <= 0:
            fail(f"{arguments.rates}: the rate of '{row['group']}' is not a positive share of a timed clock")
        row["f_clk"] = 1e12 / periods[row["destination_clock"]]
        row["f_data"] = share * 1e12 / periods[clock]
        row["rate_clock"] = clock
        row["share"] = share
        row["reason"] = entry["reason"]

    # Check that each group shares its clock and rate
    for group in {row["group"] for row in inventory}:
        members = [row for row in inventory if row["group"] == group]
        if len({(row["destination_clock"], row["f_data"], row["cell"]) for row in members}) != 1:
            fail(f"group '{group}' mixes destination clocks, rates or cells")

    cells = sorted({row["cell"] for row in inventory})
    pairs, unmatched = pair_corners(fits, cells, timing)
    for corner, (process, voltage, temperature) in TIMING_CORNERS.items():
        if corner not in timing:
            continue
        for cell in cells:
            if library_fit(fits, cell, corner) is None:
                fail(f"no fit of {cell} at {process} {voltage:g} V {temperature:g} C for the {corner} timing")
    for name in unmatched:
        say(f"fit corner {name} matches no timing corner and is left out")

    results = {}
    bad = 0
    for name, (timing_corner, how) in sorted(pairs.items()):
        total = []
        for row in inventory:
            fit = fits[(row["cell"], name)]
            line = timing[timing_corner][row["first_stage"]]
            if line["cell"] != row["cell"]:
                fail(f"{line['where']}: {row['first_stage']} is timed as {line['cell']}, not {row['cell']}")
            # Count from the fit's nominal delay where it exceeds the timed one
            resolution = line["slack"] - max(fit["t_cq"] - line["t_cq"], 0.0)
            if resolution <= 0:
                say(f"FAIL {row['first_stage']} at {name}: resolution time {resolution:.1f} ps is not positive")
                bad += 1
                continue
            log_mtbf = resolution / fit["tau"] - math.log(fit["tw"] * 1e-12 * row["f_clk"] * row["f_data"])
            results[(name, row["first_stage"])] = (resolution, log_mtbf)
            total.append(log_mtbf)
        if total:
            # 1 / sum(1 / MTBF), in logarithms so that no term overflows
            peak = max(-value for value in total)
            log_total = -(peak + math.log(sum(math.exp(-value - peak) for value in total)))
            results[(name, "total")] = log_total
            say(f"{name} ({how}): block MTBF {years(log_total)} years over {len(total)} synchronizers")
    if bad:
        fail(f"{bad} resolution time(s) not positive")
    if not pairs:
        fail("no fit corner matches a timing corner")
    worst = min(pairs, key=lambda name: results[(name, "total")])
    say(f"worst corner: {worst}, block MTBF {years(results[(worst, 'total')])} years")
    return inventory, fits, pairs, unmatched, results, worst, placeholder


def years(log_seconds):
    log10 = (log_seconds - math.log(YEAR)) / math.log(10)
    exponent = math.floor(log10)
    mantissa = 10 ** (log10 - exponent)
    if mantissa >= 9.95:
        mantissa, exponent = 1.0, exponent + 1
    if 0 <= exponent <= 5:
        return f"{10 ** log10:,.0f}"
    return f"{mantissa:.1f}e{exponent:+d}"


def frequency(hertz):
    if hertz >= 1e6:
        return f"{hertz / 1e6:.4g} MHz"
    return f"{hertz / 1e3:.4g} kHz"


# Write the reStructuredText table

def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write(arguments, inventory, fits, pairs, unmatched, results, worst, placeholder):
    corners = sorted(pairs, key=lambda name: (list(TIMING_CORNERS).index(pairs[name][0]), name))
    groups = sorted({row["group"] for row in inventory}, key=lambda group: min(row["order"] for row in inventory
                                                                             if row["group"] == group))
    members = {group: [row for row in inventory if row["group"] == group] for group in groups}

    project = Path(os.path.abspath(__file__)).parent.parent
    fit = Path(os.path.abspath(arguments.fit))
    fit_name = fit.relative_to(project) if fit.is_relative_to(project) else fit.name
    lines = [f".. Generated by scripts/mtbf_table.py (make mtbf-table) from {fit_name}. Do not edit by hand.", ""]
    if placeholder:
        lines += ["**Placeholder fit: these figures rest on made-up tau and Tw and mean nothing.**", ""]
    lines += [
        "Every synchronizer's first stage is timed on the routed top with its parasitics and the sign-off "
        "constraints in func. The resolution time t_r is the setup slack from the first stage's clock pin through "
        "its output to the second stage's data pin, so it is the time left beyond the clock-to-output delay that "
        "the path already counts. Where a fit's nominal clock-to-output delay is longer than the timed one, t_r is "
        "shortened by the difference. The MTBF of one synchronizer is exp(t_r / tau) / (Tw x f_clk x f_data), with tau "
        "and Tw fitted at transistor level for the first stage's cell, f_clk the destination clock and f_data the "
        "most transitions per second that the interface and the design allow at its input. The block's MTBF is "
        "1 / sum(1 / MTBF) over every synchronizer, each counted once.", ""]

    rows = []
    for group in groups:
        first = members[group][0]
        sources = sorted({clock for row in members[group] for clock in row["source_clocks"].split()})
        reasons = []
        for row in members[group]:
            if row["reason"] not in reasons:
                reasons.append(row["reason"])
        rows.append([group, str(len(members[group])), first["cell"].split("_ASAP7")[0],
                     f"{', '.join(sources)} to {first['destination_clock']}", frequency(first["f_data"]),
                     " ".join(reason[0].upper() + reason[1:] + "." for reason in reasons)])
    lines += table("Synchronizers and the rates they see",
                   ["Synchronizer", "Count", "First stage", "Crossing", "Data rate", "Bound"], rows)

    rows = []
    for group in groups:
        cells = [group, str(len(members[group]))]
        for corner in corners:
            values = [results[(corner, row["first_stage"])][0] for row in members[group]]
            low, high = f"{min(values):.0f}", f"{max(values):.0f}"
            cells.append(low if low == high else f"{low} to {high}")
        rows.append(cells)
    lines += table("Resolution time t_r in ps", ["Synchronizer", "Count"] + corners, rows)

    rows = []
    for group in groups:
        cells = [group, str(len(members[group]))]
        for corner in corners:
            values = [results[(corner, row["first_stage"])][1] for row in members[group]]
            peak = max(-value for value in values)
            combined = -(peak + math.log(sum(math.exp(-value - peak) for value in values)))
            cells.append(years(combined))
        rows.append(cells)
    rows.append(["Block", str(len(inventory))] + [years(results[(corner, "total")]) for corner in corners])
    lines += table("MTBF in years, each row's synchronizers together",
                   ["Synchronizer", "Count"] + corners, rows)

    rows = []
    for corner in corners:
        timing_corner, how = pairs[corner]
        for cell in sorted({row["cell"] for row in inventory}):
            fit = fits[(cell, corner)]
            rows.append([corner, cell.split("_ASAP7")[0], f"{fit['voltage']:g} V, {fit['temperature']:g} C",
                         f"{fit['tau']:.2f}", f"{fit['tw']:.3g}", f"{fit['t_cq']:.1f}",
                         timing_corner if how == "library corner" else f"{timing_corner} ({TIMING_CORNERS[timing_corner][2]:g} C views)"])
    lines += table("Fits and the timing each corner takes",
                   ["Corner", "Cell", "Supply and temperature", "tau (ps)", "Tw (ps)", "Nominal t_cq (ps)",
                    "Timing"], rows)

    lines.append(f"The worst corner is {worst}, with a block MTBF of {years(results[(worst, 'total')])} years.")
    if unmatched:
        lines.append(f"The fit corners {', '.join(unmatched)} match no timing corner and are left out.")
    lines.append("")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines))
    say(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Compute the synchronizers' MTBF and write the table.")
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--rates", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="CORNER=resolution CSV, slow and fast at least")
    parser.add_argument("--fit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-placeholder", action="store_true")
    arguments = parser.parse_args()
    try:
        write(arguments, *compute(arguments))
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
