#!/usr/bin/env python3
"""Flop characterization in ngspice"""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

PREFIX = "flop characterize:"
KIT = "/opt/pdk/asap7"
CELL_NETLIST = "netlist/asap7sc7p5t_28_R.sp"
OSDI = "models/osdi/bsimcmg.osdi"
RESET_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
DRIVER = "BUFx2_ASAP7_75t_R"
LOAD = "INVx1_ASAP7_75t_R"
CELLS = (RESET_FLOP, SCAN_FLOP, DRIVER, LOAD)

# Corners: model card, supply, temperature
CORNERS = {
    "ss_100c": ("SS", 0.63, 100.0),
    "tt_25c": ("TT", 0.70, 25.0),
    "ff_0c": ("FF", 0.77, 0.0),
    "ss_0c": ("SS", 0.63, 0.0),
    "ss_m40c": ("SS", 0.63, -40.0),
}
PULSE_CORNERS = ("ss_100c", "tt_25c", "ff_0c")
META_CORNERS = ("ss_100c", "tt_25c", "ff_0c", "ss_0c", "ss_m40c")

# Drive and load
WIRE_IN_F = 4e-15
WIRE_OUT_F = 1e-15
SOURCE_EDGE = 5e-12
PERIOD = 1.111e-9

# Simulator options
# KLU with abstol at 100 pA keeps Newton at two or three iterations a step, where the default 1 pA takes ten or more
# with the kit's BSIM-CMG. The kit's devices make the operating point fail at some corners, so every run starts
# from zero (uic) with the supply and the sources ramping up together, and the first clock edge sets the state.
OPTIONS = "klu rshunt=1e12 abstol=1e-10"
POWER_UP = 20e-12

# Pulse sweep
PULSE_COARSE = 5e-12
PULSE_FINE = 1e-12
PULSE_LIMIT = 300e-12
PULSE_ABOVE = 4
PULSE_GAP = 10e-12
PULSE_MAX_STEP = 2e-12
PULSE_CHECK_STEP = 0.25e-12
LEVEL = 0.1
PHASES = ("mid_high", "mid_low", "end_before_rise", "start_after_rise", "end_before_fall", "start_after_fall")
PINS = ("RESETN", "SETN")

# Metastability sweep
META_MAX_STEP = 0.5e-12
META_CHECK_STEP = 0.1e-12
META_CHECK_SPAN = 1e-13
META_CHECK_RESOLUTION = 1e-17
META_CHECK_CORNERS = ("tt_25c",)
STEP_TOLERANCE = 0.02
META_RELTOL = 1e-4
META_BRACKET = 150e-12
META_RESOLUTION = 1e-18
META_DECADES = (-17, -10)
META_PER_DECADE = 4
META_WINDOW = 2.0e-9
META_EVENTS = {
    SCAN_FLOP: ("d_rise", "d_fall"),
    RESET_FLOP: ("release",),
}


class CharacterizeError(Exception):
    pass


class UnresolvedError(CharacterizeError):
    pass


STOP = threading.Event()


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def number(value):
    return f"{value:.17g}"


def ps(value):
    return "" if value is None else f"{value * 1e12:.3f}"


# Run-time copy of the cell netlist
# ngspice passes a device to an OSDI model only when its name starts with N, and the kit's BSIM-CMG takes no W, so
# the copy renames every M device and drops W (nfin sets the width). Continuation lines are joined and the
# extractor's $ annotations dropped, since ngspice reads some of them as parameters and runs far slower.
def write_cells(kit, folder):
    source = os.path.join(kit, CELL_NETLIST)
    try:
        text = open(source).read()
    except OSError as error:
        raise CharacterizeError(f"cannot read the cell netlist {source}: {error}")
    text = re.sub(r"\n\+", " ", text)
    blocks = {}
    for match in re.finditer(r"(?ms)^\.subckt (\S+).*?^\.ends[^\n]*$", text):
        name = match.group(1)
        owner = name[3:].split("%")[0] if name.startswith("PM_") else name
        if owner in CELLS:
            blocks.setdefault(owner, []).append(match.group(0))
    missing = [cell for cell in CELLS if not any(block.startswith(f".subckt {cell} ") for block in blocks.get(cell, []))]
    if missing:
        raise CharacterizeError(f"{source} lacks the subcircuits {', '.join(missing)}")

    lines = [f"* Run-time copy of {source}: {', '.join(CELLS)} with N-prefixed devices and no W"]
    devices = 0
    for cell in CELLS:
        for block in blocks[cell]:
            for line in block.split("\n"):
                line = re.sub(r"\s\$.*", "", line).rstrip()
                if not line or line.startswith("*"):
                    continue
                if line[0] in "Mm":
                    line = "N" + re.sub(r" [Ww]=\S+", "", line)
                    devices += 1
                lines.append(line)
    if devices == 0:
        raise CharacterizeError(f"no transistors found in {source}")
    open(os.path.join(folder, "cells.sp"), "w").write("\n".join(lines) + "\n")
    return devices


def write_spiceinit(kit, folder):
    open(os.path.join(folder, ".spiceinit"), "w").write(
        f"set num_threads=1\nosdi {os.path.join(kit, OSDI)}\n")


# Deck frame
def deck_head(title, kit, corner):
    card, supply, temperature = CORNERS[corner]
    return [
        f"* {title}",
        f".include {os.path.join(kit, 'models/ngspice', f'7nm_{card}.pm')}",
        ".include cells.sp",
        f".temp {temperature:g}",
        f"VDD vdd 0 PWL(0 0 {number(POWER_UP)} {supply:g})",
    ]


def driven_input(name, points):
    wave = " ".join(f"{number(when)} {number(level)}" for when, level in points)
    return [
        f"V{name} {name}_src 0 PWL({wave})",
        f"X{name}_drive 0 vdd {name}_src {name} {DRIVER}",
        f"C{name}_wire {name} 0 {WIRE_IN_F:g}",
    ]


def constant_input(name, level):
    return driven_input(name, [(0.0, level)])


def output_load():
    return [f"Xqn_load 0 vdd qn qn_load {LOAD}", f"Cqn_wire qn 0 {WIRE_OUT_F:g}"]


def edges(level_from, level_to, times):
    points = [(0.0, 0.0), (POWER_UP, level_from)]
    level = level_from
    for when in times:
        other = level_to if level == level_from else level_from
        points += [(when - SOURCE_EDGE / 2, level), (when + SOURCE_EDGE / 2, other)]
        level = other
    return points


# ngspice run and measurement parse
KNOWN_MODEL_PARAMETERS = {"version", "coremod", "capmod", "nseg"}
MEASURE_LINE = re.compile(r"^(\w+)\s+=\s+([-+0-9.eE]+)(\s+(targ|at)=.*)?$")
FAILED_LINE = re.compile(r"^\.meas\s+tran\s+(\w+)\s.*failed!$")
MEASURE_ERROR = re.compile(r"^Error: measure\s+(\w+)\s+\S+ : out of interval$")


def run_deck(folder, name, lines, measures, optional):
    if STOP.is_set():
        raise CharacterizeError("stopped after an earlier failure")
    deck = os.path.join(folder, f"{name}.sp")
    log = os.path.join(folder, f"{name}.log")
    open(deck, "w").write("\n".join(lines) + "\n.end\n")
    with open(log, "w") as handle:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, OMP_NUM_THREADS="1"))
    text = open(log).read()
    if result.returncode != 0:
        reasons = [line.strip() for line in text.split("\n") if re.search(r"error", line, re.IGNORECASE)]
        raise CharacterizeError(f"ngspice exited with {result.returncode} on {deck} ({'; '.join(reasons[:2]) or 'no error line'}), "
                                f"see {log}")

    values = {}
    failed = set()
    section = False
    model_issue = False
    for raw in text.split("\n"):
        line = raw.strip()
        if line.startswith("Reference value"):
            continue
        if line.startswith("Warning: Model issue"):
            model_issue = True
            continue
        if model_issue:
            if line.startswith(".model"):
                continue
            parameter = re.match(r"^unrecognized parameter \((\w+)\) - ignored$", line)
            if parameter and parameter.group(1) in KNOWN_MODEL_PARAMETERS:
                continue
            model_issue = False
        if line.startswith("Measurements for Transient Analysis"):
            section = True
            continue
        if section and line.startswith("Total analysis time"):
            section = False
            continue
        if section:
            if not line:
                continue
            match = MEASURE_LINE.match(line)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = FAILED_LINE.match(line) or MEASURE_ERROR.match(line)
            if match:
                failed.add(match.group(1))
                continue
            raise CharacterizeError(f"unparsed line in {log}: {line}")
        if re.search(r"error|warning|too small|singular|abort", line, re.IGNORECASE):
            raise CharacterizeError(f"ngspice reports '{line}' in {log}")
    for measure in measures:
        if measure in values:
            continue
        if measure in failed and measure in optional:
            values[measure] = None
            continue
        raise CharacterizeError(f"measurement {measure} {'failed' if measure in failed else 'missing'} in {log}")
    return values


# Driver delays at each pin
# A calibration run measures the source-to-pin delay of each driven pin, so that pulses and edges can be placed at
# the flop's own pins, and the slews that the drivers give.
def calibrate(kit, folder, corner):
    supply = CORNERS[corner][1]
    half = supply / 2
    low, high = supply * 0.1, supply * 0.9
    rise, fall = 200e-12, 600e-12
    lines = deck_head(f"Driver calibration, {corner}", kit, corner)
    for pin in ("clk", "rst", "setn", "d"):
        lines += driven_input(pin, edges(0.0, supply, [rise, fall]))
    lines += [f"Xflop 0 vdd clk d rst setn qn {RESET_FLOP}"] + output_load()
    lines += [f".options {OPTIONS}", f".tran 1p 1n 0 {number(PULSE_MAX_STEP)} uic"]
    measures = []
    for pin in ("clk", "rst", "setn", "d"):
        for edge, when in (("rise", rise), ("fall", fall)):
            lines.append(f".meas tran {pin}_{edge} TRIG v({pin}_src) VAL={half:g} {edge.upper()}=1 TD=100p "
                         f"TARG v({pin}) VAL={half:g} {edge.upper()}=1 TD=100p")
            first, last = (low, high) if edge == "rise" else (high, low)
            lines.append(f".meas tran {pin}_{edge}_slew TRIG v({pin}) VAL={first:g} {edge.upper()}=1 TD=100p "
                         f"TARG v({pin}) VAL={last:g} {edge.upper()}=1 TD=100p")
            measures += [f"{pin}_{edge}", f"{pin}_{edge}_slew"]
    values = run_deck(folder, f"calibrate_{corner}", lines, measures, set())
    return values


# Minimum low pulse on RESETN or SETN
# Edge E0 sets the flop to its initial state from D, D then changes to the test value after E1, and the pulse is
# placed between E1 and E2 at the pins, one core clock period apart. The flop passes when QN reaches the cleared
# (RESETN) or set (SETN) level within 10% of the rail and holds it until E2.
def pulse_times(phase, width, edge, period):
    gap = PULSE_GAP
    if phase == "mid_high":
        start = edge + period / 4 - width / 2
    elif phase == "mid_low":
        start = edge + 3 * period / 4 - width / 2
    elif phase == "end_before_rise":
        start = edge + period - gap - width
    elif phase == "start_after_rise":
        start = edge + gap
    elif phase == "end_before_fall":
        start = edge + period / 2 - gap - width
    else:
        start = edge + period / 2 + gap
    return start, start + width


def pulse_run(kit, folder, corner, delays, pin, phase, initial, data, width, max_step=PULSE_MAX_STEP):
    supply = CORNERS[corner][1]
    half = supply / 2
    node = "rst" if pin == "RESETN" else "setn"
    clock_times = [100e-12, 300e-12, 550e-12, 550e-12 + PERIOD / 2, 550e-12 + PERIOD]
    edge1 = clock_times[2] + delays["clk_rise"]
    edge2 = clock_times[4] + delays["clk_rise"]
    start, end = pulse_times(phase, width, edge1, PERIOD)
    source_start = start - delays[f"{node}_fall"]
    source_end = end - delays[f"{node}_rise"]
    if source_end - source_start < SOURCE_EDGE:
        raise CharacterizeError(f"{pin} pulse of {width * 1e12:.1f} ps is shorter than the source edge")
    data_change = edge1 + 150e-12 - delays["d_rise" if data else "d_fall"]

    lines = deck_head(f"{RESET_FLOP} {pin} pulse, {corner}, {phase}, initial Q {initial}, D {data}, "
                      f"width {width * 1e12:.1f} ps", kit, corner)
    lines += driven_input("clk", edges(0.0, supply, clock_times))
    lines += driven_input("d", edges(supply * initial, supply * data, [data_change] if data != initial else []))
    lines += driven_input(node, edges(supply, 0.0, [source_start, source_end]))
    lines += constant_input("setn" if pin == "RESETN" else "rst", supply)
    lines += [f"Xflop 0 vdd clk d rst setn qn {RESET_FLOP}"] + output_load()
    stop = edge2 + 20e-12
    lines += [f".options {OPTIONS}", f".tran 1p {number(stop)} 0 {number(max_step)} uic"]

    # QN from the start of the pulse to E2
    target = supply * (1 - LEVEL) if pin == "RESETN" else supply * LEVEL
    toward, away = ("RISE", "FALL") if pin == "RESETN" else ("FALL", "RISE")
    lines += [
        f".meas tran pin_low MIN v({node}) FROM={number(start - 50e-12)} TO={number(end + 50e-12)}",
        f".meas tran pin_width TRIG v({node}) VAL={half:g} FALL=1 TD={number(start - 50e-12)} "
        f"TARG v({node}) VAL={half:g} RISE=1 TD={number(start - 50e-12)}",
        f".meas tran qn_start FIND v(qn) AT={number(start)}",
        f".meas tran qn_reach WHEN v(qn)={target:g} {toward}=1 TD={number(start)}",
        f".meas tran qn_leave WHEN v(qn)={target:g} {away}=1 TD={number(start)}",
        f".meas tran qn_edge FIND v(qn) AT={number(edge2)}",
        f".meas tran clk_edge WHEN v(clk)={half:g} RISE=3",
    ]
    name = f"pulse_{corner}_{pin}_{phase}_q{initial}_d{data}_{width * 1e12:.0f}ps"
    if max_step != PULSE_MAX_STEP:
        name += f"_step{max_step * 1e12:g}ps"
    values = run_deck(folder, name, lines, ["pin_low", "pin_width", "qn_start", "qn_reach", "qn_leave", "qn_edge",
                                            "clk_edge"], {"pin_width", "qn_reach", "qn_leave"})
    if abs(values["clk_edge"] - edge2) > 2e-12:
        raise CharacterizeError(f"{name}: E2 at the pin is {values['clk_edge']:.4e} s, planned {edge2:.4e} s")

    # Pass when QN reaches the level and does not leave it before E2
    if pin == "RESETN":
        reached = values["qn_start"] >= target
        at_edge = values["qn_edge"] >= target
    else:
        reached = values["qn_start"] <= target
        at_edge = values["qn_edge"] <= target
    if not reached:
        reached = values["qn_reach"] is not None and values["qn_reach"] < edge2
    held = values["qn_leave"] is None or values["qn_leave"] > edge2
    pin_width = values["pin_width"] if values["pin_low"] < half and values["pin_width"] is not None else 0.0
    return reached and held and at_edge, pin_width


# Width search
# Coarse steps climb to the first pass and go on until PULSE_ABOVE steps in a row pass, so that a pass between two
# failures is not taken. A long pulse must pass too, and 1 ps steps then refine the edge.
def pulse_case(kit, folder, corner, delays, pin, phase, initial, data):
    label = f"{pin} pulse at {corner}, {phase}, initial Q {initial}, D {data}"
    results = {}

    def run(width):
        key = round(width * 1e13)
        if key not in results:
            results[key] = (width,) + pulse_run(kit, folder, corner, delays, pin, phase, initial, data, width)
        return results[key][1]

    width = PULSE_COARSE
    streak = 0
    while streak < PULSE_ABOVE:
        if width > PULSE_LIMIT:
            raise CharacterizeError(f"{label}: no {PULSE_ABOVE} passing widths in a row up to "
                                    f"{PULSE_LIMIT * 1e12:.0f} ps")
        streak = streak + 1 if run(width) else 0
        width += PULSE_COARSE
    if not run(PULSE_LIMIT):
        raise CharacterizeError(f"{label}: a pulse of {PULSE_LIMIT * 1e12:.0f} ps fails")

    failures = [entry[0] for entry in results.values() if not entry[1]]
    if failures:
        lowest = max(failures)
        for step in range(1, int(round(PULSE_COARSE / PULSE_FINE))):
            run(lowest + step * PULSE_FINE)
    ordered = sorted(results.values())
    minimum = None
    for entry in reversed(ordered):
        if not entry[1]:
            break
        minimum = entry
    bound = "=" if failures else "<="
    return minimum[0], minimum[2], bound, len(results)


# Clock-to-QN delay against the data or release offset
# Edge E0 sets the flop's state, E1 captures, and the clock then stays high for the whole window, so that only the
# master latch resolves. The offset is the time from the data (or RESETN release) edge to E1 at the sources, so it
# differs from the offset at the pins by a constant that the balance point absorbs.
def meta_run(kit, folder, cell, event, corner, offset, tag, max_step=META_MAX_STEP):
    supply = CORNERS[corner][1]
    half = supply / 2
    edge1 = 450e-12
    stop = edge1 + META_WINDOW
    event_time = edge1 - offset
    lines = deck_head(f"{cell} metastability, {event}, {corner}, offset {offset:.6e} s", kit, corner)
    lines += driven_input("clk", edges(0.0, supply, [100e-12, 250e-12, edge1]))
    if cell == SCAN_FLOP:
        old, new = (0.0, supply) if event == "d_rise" else (supply, 0.0)
        lines += driven_input("d", edges(old, new, [event_time]))
        lines += constant_input("se", 0.0) + constant_input("si", 0.0)
        lines += [f"Xflop 0 vdd clk se d si qn {cell}"]
        qn_old, qn_new = supply - old, supply - new
    else:
        lines += driven_input("rst", edges(0.0, supply, [event_time]))
        lines += constant_input("d", supply) + constant_input("setn", supply)
        lines += [f"Xflop 0 vdd clk d rst setn qn {cell}"]
        qn_old, qn_new = supply, 0.0
    lines += output_load()
    lines += [f".options {OPTIONS} reltol={META_RELTOL:g}", f".tran 1p {number(stop)} 0 {number(max_step)} uic"]
    direction = "FALL" if qn_new < qn_old else "RISE"
    lines += [
        f".meas tran t_cq TRIG v(clk) VAL={half:g} RISE=2 TARG v(qn) VAL={half:g} {direction}=1 "
        f"TD={number(edge1 - 100e-12)}",
        f".meas tran clk_pin WHEN v(clk)={half:g} RISE=2",
        f".meas tran event_pin WHEN v({'d' if cell == SCAN_FLOP else 'rst'})={half:g} CROSS=1",
        f".meas tran qn_before FIND v(qn) AT={number(edge1)}",
        f".meas tran qn_end FIND v(qn) AT={number(stop - 1e-12)}",
    ]
    name = f"meta_{cell}_{event}_{corner}_{tag}"
    if max_step != META_MAX_STEP:
        name += f"_step{max_step * 1e12:g}ps"
    values = run_deck(folder, name, lines, ["t_cq", "clk_pin", "event_pin", "qn_before", "qn_end"], {"t_cq"})
    margin = LEVEL * supply
    if abs(values["qn_before"] - qn_old) > margin:
        raise CharacterizeError(f"{name}: QN is {values['qn_before']:.3f} V before the capture edge")
    if abs(values["qn_end"] - qn_new) <= margin:
        if values["t_cq"] is None:
            raise CharacterizeError(f"{name}: QN switched but its delay was not measured")
        return True, values
    if abs(values["qn_end"] - qn_old) <= margin:
        return False, values
    raise UnresolvedError(f"{name}: QN is still at {values['qn_end']:.3f} V at the end of the window")


def meta_sweep(kit, folder, cell, event, corner):
    label = f"{cell} {event} {corner}"
    rows = []

    def record(offset, tag):
        switched, values = meta_run(kit, folder, cell, event, corner, offset, tag)
        rows.append((offset, switched, values))
        return switched

    # Bracket, then bisect on the offset
    # An output still between the rails at the end of the window means the offset is at the balance point.
    if not record(META_BRACKET, "bracket_capture") or record(-META_BRACKET, "bracket_miss"):
        raise CharacterizeError(f"{label}: offsets of +-{META_BRACKET * 1e12:.0f} ps do not bracket the balance point")
    capture, miss = META_BRACKET, -META_BRACKET
    step = 0
    while capture - miss > META_RESOLUTION:
        middle = (capture + miss) / 2
        try:
            switched = record(middle, f"bisect_{step:02d}")
        except UnresolvedError:
            capture = miss = middle
            break
        if switched:
            capture = middle
        else:
            miss = middle
        step += 1
    balance = (capture + miss) / 2
    say(f"metastability {label}: balance at {balance * 1e12:.6f} ps after {step} bisection steps")

    # Logarithmic offsets on each side
    # The missing side only shows that the output keeps its old state, so it takes one offset a decade.
    first, last = META_DECADES
    count = (last - first) * META_PER_DECADE
    for index in range(count + 1):
        distance = 10 ** (first + index / META_PER_DECADE)
        record(balance + distance, f"log_capture_{index:02d}")
        if index % META_PER_DECADE == 0:
            record(balance - distance, f"log_miss_{index:02d}")

    # Time step check
    # The balance point moves with the time step (by over 1e-15 s from 0.5 to 0.1 ps), so it is found again at the
    # finer step, and tau from two offsets two decades apart is compared at both steps. At 0.1 ps a run takes about
    # 45 s, so the check runs at the typical corner alone.
    if corner not in META_CHECK_CORNERS:
        return balance, rows, None

    def slope(max_step, centre):
        delays = []
        for distance in (1e-15, 1e-13):
            switched, values = meta_run(kit, folder, cell, event, corner, centre + distance, f"check_{distance:.0e}",
                                        max_step)
            if not switched:
                raise CharacterizeError(f"{label}: the step check at {distance:.0e} s did not switch")
            delays.append(values["t_cq"])
        return (delays[0] - delays[1]) / math.log(100)

    capture, miss = balance + META_CHECK_SPAN, balance - META_CHECK_SPAN
    if not meta_run(kit, folder, cell, event, corner, capture, "check_capture", META_CHECK_STEP)[0] or \
            meta_run(kit, folder, cell, event, corner, miss, "check_miss", META_CHECK_STEP)[0]:
        raise CharacterizeError(f"{label}: the balance point moves by more than {META_CHECK_SPAN:g} s at a "
                                f"{META_CHECK_STEP * 1e12:g} ps step")
    step = 0
    while capture - miss > META_CHECK_RESOLUTION:
        middle = (capture + miss) / 2
        if meta_run(kit, folder, cell, event, corner, middle, f"check_bisect_{step:02d}", META_CHECK_STEP)[0]:
            capture = middle
        else:
            miss = middle
        step += 1
    fine_balance = (capture + miss) / 2
    slopes = (slope(META_MAX_STEP, balance), slope(META_CHECK_STEP, fine_balance))
    change = abs(slopes[1] - slopes[0]) / slopes[1]
    say(f"metastability {label}: tau from two offsets {slopes[0] * 1e12:.3f} ps at a {META_MAX_STEP * 1e12:g} ps "
        f"step, {slopes[1] * 1e12:.3f} ps at {META_CHECK_STEP * 1e12:g} ps, balance moved by "
        f"{(fine_balance - balance):.2e} s")
    if change > STEP_TOLERANCE:
        raise CharacterizeError(f"{label}: tau changes by {change:.1%} with the finer step")
    return balance, rows, slopes + (fine_balance - balance,)


def write_sweep(path, cell, corner, sweeps):
    supply, temperature = CORNERS[corner][1:]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "event", "corner", "voltage_v", "temperature_c", "offset_s", "offset_from_balance_s",
                         "switched", "t_cq_ps", "setup_at_pins_ps"])
        for event, (balance, rows, _) in sweeps.items():
            for offset, switched, values in sorted(rows, key=lambda row: row[0]):
                writer.writerow([cell, event, corner, f"{supply:g}", f"{temperature:g}", number(offset),
                                 number(offset - balance), int(switched), ps(values["t_cq"]) if switched else "",
                                 ps(values["clk_pin"] - values["event_pin"])])


# Pulse step check
# The widest minimum of each corner and pin is run again at a finer step, one width at the minimum and one 1 ps
# below it, and both must give the same result as at the sweep's step.
def pulse_check(kit, folder, corner, delays, pin, phase, initial, data, width):
    passed, _ = pulse_run(kit, folder, corner, delays, pin, phase, initial, data, width, PULSE_CHECK_STEP)
    below, _ = pulse_run(kit, folder, corner, delays, pin, phase, initial, data, width - PULSE_FINE,
                         PULSE_CHECK_STEP)
    say(f"pulse {corner} {pin} {phase} initial Q {initial} D {data}: at a {PULSE_CHECK_STEP * 1e12:g} ps step "
        f"{width * 1e12:.0f} ps {'passes' if passed else 'fails'}, {(width - PULSE_FINE) * 1e12:.0f} ps "
        f"{'passes' if below else 'fails'}")
    if not passed or below:
        raise CharacterizeError(f"{pin} pulse at {corner}, {phase}: the minimum moves with a "
                                f"{PULSE_CHECK_STEP * 1e12:g} ps step")


# Worst minimum of each corner and pin
# Over every phase, initial state and D, over the synchronizer's own D (1 at both stages), and over the two
# mid-phase positions alone.
def write_pulse_summary(folder):
    path = os.path.join(folder, "pulse.csv")
    try:
        rows = list(csv.DictReader(open(path, newline="")))
    except OSError as error:
        raise CharacterizeError(f"cannot read {path}: {error}")
    if not rows:
        raise CharacterizeError(f"{path} holds no rows")
    groups = {}
    for row in rows:
        groups.setdefault((row["corner"], row["pin"]), []).append(row)
    summary = os.path.join(folder, "pulse_summary.csv")
    with open(summary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "voltage_v", "temperature_c", "pin", "min_width_pin_ps", "min_width_source_ps",
                         "worst_phase", "worst_initial_q", "worst_d", "sync_d_min_width_pin_ps",
                         "mid_phase_min_width_pin_ps", "cases"])
        for (corner, pin), group in groups.items():
            def worst(entries):
                return max(entries, key=lambda row: float(row["min_width_source_ps"]))
            every = worst(group)
            sync = worst([row for row in group if row["d"] == "1"])
            middle = worst([row for row in group if row["phase"] in ("mid_high", "mid_low")])
            writer.writerow([corner, every["voltage_v"], every["temperature_c"], pin, every["min_width_pin_ps"],
                             every["min_width_source_ps"], every["phase"], every["initial_q"], every["d"],
                             sync["min_width_pin_ps"], middle["min_width_pin_ps"], len(group)])
            say(f"pulse {corner} {pin}: {every['min_width_pin_ps']} ps at the pin ({every['min_width_source_ps']} ps "
                f"at the source) worst, {every['phase']}, initial Q {every['initial_q']}, D {every['d']}; "
                f"{middle['min_width_pin_ps']} ps at mid-phase")
    say(f"pulse: wrote {summary}")


def main():
    parser = argparse.ArgumentParser(description="Characterize the synchronizer flops at transistor level")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--kit", default=KIT)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--parts", default="pulse,metastability")
    parser.add_argument("--pulse-corners", default=",".join(PULSE_CORNERS))
    parser.add_argument("--meta-corners", default=",".join(META_CORNERS))
    args = parser.parse_args()
    parts = set(args.parts.split(","))
    if parts == {"summary"}:
        try:
            write_pulse_summary(args.folder)
        except CharacterizeError as error:
            say(f"FAIL, {error}")
            sys.exit(1)
        return
    pulse_corners = args.pulse_corners.split(",") if "pulse" in parts else []
    meta_corners = args.meta_corners.split(",") if "metastability" in parts else []
    begin = time.time()

    try:
        # Kit and simulator
        if shutil.which("ngspice") is None:
            raise CharacterizeError("ngspice is not on PATH")
        for path in [CELL_NETLIST, OSDI] + [f"models/ngspice/7nm_{card}.pm" for card in ("SS", "TT", "FF")]:
            if not os.path.isfile(os.path.join(args.kit, path)):
                raise CharacterizeError(f"kit file {os.path.join(args.kit, path)} is missing")
        for corner in pulse_corners + meta_corners:
            if corner not in CORNERS:
                raise CharacterizeError(f"unknown corner {corner}")
        decks = os.path.join(args.folder, "decks")
        os.makedirs(decks, exist_ok=True)
        write_spiceinit(args.kit, decks)
        devices = write_cells(args.kit, decks)
        say(f"{devices} transistors of {', '.join(CELLS)} copied to {decks}/cells.sp")

        with ThreadPoolExecutor(args.threads) as pool:
            # Drivers at every corner
            corners = sorted(set(pulse_corners + meta_corners))
            delays = dict(zip(corners, pool.map(lambda corner: calibrate(args.kit, decks, corner), corners)))
            for corner, values in delays.items():
                say(f"drivers at {corner}: clock delay {ps(values['clk_rise'])} ps, 10-90% slews (rise/fall) at the "
                    "pins " + ", ".join(f"{pin} {ps(values[pin + '_rise_slew'])}/{ps(values[pin + '_fall_slew'])} ps"
                                        for pin in ("clk", "rst", "setn", "d")))

            # Sweeps first, since each runs its bisection in series
            sweeps = sorted([(cell, event, corner) for corner in meta_corners
                             for cell, events in META_EVENTS.items() for event in events],
                            key=lambda item: item[2] not in META_CHECK_CORNERS)
            cases = [(corner, pin, phase, initial, data) for corner in pulse_corners
                     for pin in PINS for phase in PHASES for initial in (0, 1) for data in (0, 1)]
            if sweeps:
                say(f"metastability: {len(sweeps)} sweeps, bisection to {META_RESOLUTION:g} s, offsets "
                    f"1e{META_DECADES[0]} to 1e{META_DECADES[1]} s, {META_PER_DECADE} a decade on the switching "
                    f"side, max step {META_MAX_STEP * 1e12:g} ps, reltol {META_RELTOL:g}")
            if cases:
                say(f"pulse: {len(cases)} cases, widths from {PULSE_COARSE * 1e12:g} ps in {PULSE_COARSE * 1e12:g} ps "
                    f"steps, then {PULSE_FINE * 1e12:g} ps, max step {PULSE_MAX_STEP * 1e12:g} ps")
            progress = {"sweeps": 0, "cases": 0}

            def sweep(item):
                result = meta_sweep(args.kit, decks, *item)
                progress["sweeps"] += 1
                say(f"metastability {progress['sweeps']}/{len(sweeps)}: {' '.join(item)}, {len(result[1])} runs")
                return result

            def case(item):
                corner, pin, phase, initial, data = item
                result = pulse_case(args.kit, decks, corner, delays[corner], pin, phase, initial, data)
                progress["cases"] += 1
                say(f"pulse {progress['cases']}/{len(cases)}: {corner} {pin} {phase} initial Q {initial} D {data}: "
                    f"{result[2]} {ps(result[0])} ps at the source, {ps(result[1])} ps at the pin ({result[3]} runs)")
                return result

            # A failure stops the other runs at their next deck
            sweep_jobs = [pool.submit(sweep, item) for item in sweeps]
            case_jobs = [pool.submit(case, item) for item in cases]
            for job in sweep_jobs + case_jobs:
                job.add_done_callback(lambda job: STOP.set() if job.exception() else None)
            failure = None
            case_results, sweep_results = [], []
            for jobs, results in ((case_jobs, case_results), (sweep_jobs, sweep_results)):
                for job in jobs:
                    try:
                        results.append(job.result())
                    except CharacterizeError as error:
                        STOP.set()
                        if failure is None or str(failure).startswith("stopped"):
                            failure = error
                        say(f"FAIL, {error}")
                        results.append(None)

            # Sweep tables, also those that finished before a failure
            grouped = {}
            for (cell, event, corner), result in zip(sweeps, sweep_results):
                grouped.setdefault((cell, corner), {})[event] = result
            for (cell, corner), events in grouped.items():
                if None in events.values():
                    continue
                path = os.path.join(args.folder, f"sweep_{cell}_{corner}.csv")
                write_sweep(path, cell, corner, events)
                say(f"metastability: wrote {path}")
            if failure:
                raise failure

            # Pulse table and its step check
            if cases:
                with open(os.path.join(args.folder, "pulse.csv"), "w", newline="") as handle:
                    writer = csv.writer(handle)
                    writer.writerow(["corner", "voltage_v", "temperature_c", "pin", "phase", "initial_q", "d",
                                     "bound", "min_width_source_ps", "min_width_pin_ps", "runs"])
                    for (corner, pin, phase, initial, data), result in zip(cases, case_results):
                        supply, temperature = CORNERS[corner][1:]
                        writer.writerow([corner, f"{supply:g}", f"{temperature:g}", pin, phase, initial, data,
                                         result[2], ps(result[0]), ps(result[1]), result[3]])
                say(f"pulse: wrote {os.path.join(args.folder, 'pulse.csv')}")
                write_pulse_summary(args.folder)
                worst = {}
                for item, result in zip(cases, case_results):
                    key = item[:2]
                    if key not in worst or result[0] > worst[key][1][0]:
                        worst[key] = (item, result)
                list(pool.map(lambda entry: pulse_check(args.kit, decks, entry[0][0], delays[entry[0][0]],
                                                        *entry[0][1:], entry[1][0]), worst.values()))

    except CharacterizeError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say(f"PASS, {time.time() - begin:.0f} s")


if __name__ == "__main__":
    main()
