#!/usr/bin/env python3
# Synchronizer inventory of the routed top

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

PREFIX = "synchronizers:"
CLOCKS = ("clk_core", "clk_ppi", "clk_reg")
RESET_PORTS = ("rst_core_n", "rst_ppi_n", "rst_reg_n")
FIRST_CELLS = {"data": "SDFHx1_ASAP7_75t_R", "reset assertion": "SDFHx1_ASAP7_75t_R",
               "reset release": "DFFASRHQNx1_ASAP7_75t_R"}
COLUMNS = ["synchronizer", "group", "kind", "first_stage", "second_stage", "cell", "data_pin",
           "destination_clock", "source", "source_clocks", "crossing"]


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# Read the gate netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                    continue
                statement = [match.group(1), match.group(2).lstrip("\\"), match.group(3)]
            else:
                statement[2] += line
            if ");" in statement[2]:
                cell, name, body = statement
                cells[name] = (cell, dict(CONNECTION.findall(body)))
                statement = None
    if not cells:
        fail(f"no cell instances read from {path}")
    return cells


def net_loads(cells):
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return loads


# Read the RTL

MODULE_INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.M)


def module_text(folder, module):
    path = Path(folder) / f"{module}.sv"
    if not path.is_file():
        fail(f"no RTL file for module {module} in {folder}")
    return path.read_text()


def instance_ports(text, start):
    depth = 0
    end = start
    while end < len(text):
        if text[end] == "(":
            depth += 1
        elif text[end] == ")":
            depth -= 1
            if depth == 0:
                break
        end += 1
    body = text[start:end + 1]
    return {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def find_instance(text, instance, after=0):
    for match in MODULE_INSTANCE.finditer(text, after):
        if match.group(2) == instance:
            return match.group(1), instance_ports(text, match.end() - 1)
    return None, None


def rtl_synchronizer(folder, name):
    """Module and port expressions of the synchronizer instance named by a flattened path."""
    parts = name.split(".")
    top = module_text(folder, "csitx")
    if len(parts) == 1:
        module, ports = find_instance(top, parts[0])
        return module, ports, {}
    parent, parent_ports = find_instance(top, parts[0])
    if parent is None:
        fail(f"{name}: no instance {parts[0]} in csitx.sv")
    text = module_text(folder, parent)
    start = 0
    index = None
    for part in parts[1:-1]:
        block = re.match(r"(g_\w+)\[(\d+)\]$", part)
        if not block:
            fail(f"{name}: cannot follow {part} in {parent}.sv")
        found = re.search(r"begin\s*:\s*" + block.group(1) + r"\b", text)
        if not found:
            fail(f"{name}: no generate block {block.group(1)} in {parent}.sv")
        start = found.end()
        index = block.group(2)
    module, ports = find_instance(text, parts[-1], start)
    if module is None:
        fail(f"{name}: no instance {parts[-1]} in {parent}.sv")
    if index is not None:
        ports = {port: re.sub(r"\[\w+\]", "[*]", expression) for port, expression in ports.items()}
    return module, ports, parent_ports


def resolve(expression, parent_ports):
    return parent_ports.get(expression, expression)


# Build the inventory

def build(arguments):
    rates = tomllib.loads(Path(arguments.rates).read_text())
    entries = rates.get("synchronizer", [])
    if not entries:
        fail(f"{arguments.rates} lists no synchronizer")
    for entry in entries:
        for key in ("group", "first_stage", "kind", "d", "sources", "crossing", "rate", "reason"):
            if key not in entry:
                fail(f"{arguments.rates}: entry {entry.get('first_stage', '?')} has no {key}")
        if entry["kind"] not in FIRST_CELLS:
            fail(f"{arguments.rates}: {entry['first_stage']} has the unknown kind '{entry['kind']}'")

    cells = read_netlist(arguments.netlist)
    loads = net_loads(cells)
    say(f"read {len(cells)} instances from {arguments.netlist}")

    # Find first stages by name
    found = []
    for name, (cell, pins) in sorted(cells.items()):
        if name.endswith(".meta$_DFF_P_"):
            found.append((name, name[:-len(".meta$_DFF_P_")], name[:-len("meta$_DFF_P_")] + "q$_DFF_P_", "D"))
        elif name.endswith(".u_stage1") and cell.startswith("DFFASRHQN"):
            found.append((name, name[:-len(".u_stage1")], name[:-len("u_stage1")] + "u_stage2", "RESETN"))
    say(f"found {len(found)} first stages by name")

    rows = []
    claimed = {id(entry): 0 for entry in entries}
    for first, synchronizer, second, data_pin in found:
        matches = [entry for entry in entries if pattern(entry["first_stage"]).match(first)]
        if len(matches) != 1:
            fail(f"{first} matches {len(matches)} entries of {arguments.rates}, not one")
        entry = matches[0]
        claimed[id(entry)] += 1
        cell, pins = cells[first]
        if cell != FIRST_CELLS[entry["kind"]]:
            fail(f"{first} is a {cell}, not a {FIRST_CELLS[entry['kind']]}")
        if second not in cells:
            fail(f"{first} has no second stage {second}")

        # Check that the first stage drives the second one
        output = pins.get("QN") or pins.get("Q")
        reached = {output}
        for _ in range(2):
            for net in list(reached):
                for load, pin in loads.get(net, []):
                    load_cell, load_pins = cells[load]
                    if load_cell.startswith(("INV", "BUF")) and pin == "A":
                        reached.add(load_pins.get("Y"))
        if cells[second][1].get("D") not in reached:
            fail(f"{first} does not drive the D pin of {second} directly or through a buffer or inverter")

        # Read the destination clock from the clock net
        clock_net = pins.get("CLK", "")
        clock = next((name for name in CLOCKS if clock_net.endswith(name)), None)
        if clock is None:
            fail(f"{first}: cannot tell the clock of its clock net '{clock_net}'")
        second_clock = cells[second][1].get("CLK", "")
        if not second_clock.endswith(clock):
            fail(f"{second} is clocked from {second_clock}, not from {clock}")

        # Check the source against the RTL
        module, ports, parent_ports = rtl_synchronizer(arguments.rtl, synchronizer)
        if module is None:
            fail(f"{synchronizer}: no such instance in the RTL")
        if entry["kind"] == "reset release":
            expected_module, data_port = "reset_sync", "rst_n_async"
        else:
            expected_module, data_port = "sync_bit", "d"
        if module != expected_module:
            fail(f"{synchronizer} is a {module} in the RTL, not a {expected_module}")
        rtl_clock = resolve(ports.get("clk", ""), parent_ports)
        if rtl_clock != clock:
            fail(f"{synchronizer}: the RTL clocks it from {rtl_clock}, the netlist from {clock}")
        rtl_source = resolve(ports.get(data_port, ""), parent_ports)
        if rtl_source != entry["d"]:
            fail(f"{synchronizer}: the RTL gives {data_port}({rtl_source}), {arguments.rates} says {entry['d']}")
        if any(source in CLOCKS and source == clock for source in entry["sources"]) and entry["kind"] == "data":
            fail(f"{synchronizer}: a data synchronizer cannot take its own clock {clock} as source")

        expression = ports.get(data_port, "")
        if "[*]" in expression:
            expression = expression.replace("[*]", "[" + re.search(r"\[(\d+)\]", synchronizer).group(1) + "]")
        signal = expression
        if "." in synchronizer:
            parent = find_instance(module_text(arguments.rtl, "csitx"), synchronizer.split(".")[0])[0]
            inputs = re.compile(r"input\s+logic\s*(?:\[[^\]]*\]\s*)*" + re.escape(expression.split("[")[0]) + r"\b")
            if inputs.search(module_text(arguments.rtl, parent)):
                signal = resolve(expression, parent_ports)
            else:
                signal = synchronizer.split(".")[0] + "." + expression
        rows.append({
            "synchronizer": synchronizer, "group": entry["group"], "kind": entry["kind"], "first_stage": first,
            "second_stage": second, "cell": cell, "data_pin": data_pin, "destination_clock": clock,
            "source": signal, "source_clocks": " ".join(entry["sources"]), "crossing": entry["crossing"]})

    for entry in entries:
        if claimed[id(entry)] != entry.get("count", 1):
            fail(f"{entry['first_stage']} matches {claimed[id(entry)]} first stages, {arguments.rates} expects "
                 f"{entry.get('count', 1)}")
    say(f"every first stage matches one entry, with the clock and source that the RTL gives")

    check_crossing_list(arguments, entries, rates.get("qualified", []), rows)
    return rows, rates


# Hold the inventory to the sign-off crossing list

def check_crossing_list(arguments, entries, qualified, rows):
    listed = tomllib.loads(Path(arguments.crossing_list).read_text()).get("crossing", [])
    if not listed:
        fail(f"{arguments.crossing_list} has no [[crossing]] entry")
    answered = {entry["crossing"] for entry in entries} | {item["crossing"] for item in qualified}
    counted = 0
    for crossing in listed:
        scheme = crossing.get("scheme")
        if scheme not in ("synchroniser", "reset", "qualified", "other"):
            fail(f"{arguments.crossing_list}: unknown scheme '{scheme}'")
        if scheme == "other":
            continue
        for source in crossing.get("from", []):
            counted += 1
            if source not in answered:
                fail(f"the crossing list's {scheme} crossing from {source} has no synchronizer or qualified entry")
            if scheme != "qualified" and not any(row["crossing"] == source for row in rows):
                fail(f"the crossing list's {scheme} crossing from {source} reaches no first stage of the netlist")
        for target in crossing.get("to", []):
            if scheme == "synchroniser" and not any(pattern(target).match(row["first_stage"]) for row in rows):
                fail(f"the crossing list's target {target} matches no first stage")
    listed_sources = {source for crossing in listed for source in crossing.get("from", [])}
    for entry in entries:
        if entry["crossing"] and entry["crossing"] not in listed_sources:
            fail(f"{entry['first_stage']} answers {entry['crossing']}, which the crossing list does not name")
        if not entry["crossing"] and entry["kind"] != "reset assertion":
            fail(f"{entry['first_stage']} answers no entry of the crossing list")
    unlisted = sum(1 for row in rows if not row["crossing"])
    say(f"the crossing list's {counted} sources each have an entry, and {unlisted} first stages answer none "
        f"(same-clock reset assertion)")


# Check the timer's findings

def check_timing(arguments, rows, rates):
    qualified = [(pattern(receiver), item["crossing"]) for item in rates.get("qualified", [])
                 for receiver in item["receivers"]]
    data_pins = {f"{row['first_stage']}/{row['data_pin']}": row for row in rows}
    stage2_pins = {f"{row['second_stage']}/{pin}": row["source"] for row in rows if row["kind"] == "reset release"
                   for pin in ("SETN", "D")}
    problems = 0
    for resolution, crossings in zip(arguments.timing, arguments.crossings):
        with open(resolution) as handle:
            timed = {line["first_stage"]: line for line in csv.DictReader(handle)}
        for row in rows:
            line = timed.get(row["first_stage"])
            if line is None:
                say(f"FAIL {resolution} has no line for {row['first_stage']}")
                problems += 1
                continue
            found = sorted(line["sources"].split())
            if found != sorted(row["source_clocks"].split()):
                say(f"FAIL {row['first_stage']}: the timer finds {' '.join(found) or 'nothing'} launching into "
                    f"{row['data_pin']}, the inventory says {row['source_clocks']}")
                problems += 1
        endpoints = 0
        kinds = {"first stage": 0, "reset synchronizer": 0, "qualified": 0, "held by a constant": 0}
        with open(crossings) as handle:
            for line in csv.DictReader(handle):
                endpoints += 1
                pin = line["endpoint"]
                instance = pin.rsplit("/", 1)[0]
                if pin in data_pins:
                    kinds["first stage"] += 1
                elif stage2_pins.get(pin) == line["launch"]:
                    kinds["reset synchronizer"] += 1
                elif line["capture"] == "constant" and line["launch"] in RESET_PORTS:
                    kinds["held by a constant"] += 1
                elif any(receiver.match(instance) for receiver, _ in qualified):
                    kinds["qualified"] += 1
                else:
                    say(f"FAIL {crossings}: {pin} samples {line['launch']} in {line['capture']} and is neither a "
                        f"listed first stage nor a qualified receiver")
                    problems += 1
        if endpoints == 0:
            say(f"FAIL {crossings} lists no crossing endpoint")
            problems += 1
        say(f"{crossings}: {endpoints} endpoints sample another clock or a reset pin: "
            + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    if problems:
        fail(f"{problems} problem(s) in the timer's crossings")


def main():
    parser = argparse.ArgumentParser(description="List the synchronizers of the routed top and check them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the top's RTL")
    parser.add_argument("--rates", required=True)
    parser.add_argument("--crossing-list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timing", nargs="*", default=[], help="resolution CSVs whose sources are checked")
    parser.add_argument("--crossings", nargs="*", default=[], help="crossing endpoint CSVs, one per --timing")
    arguments = parser.parse_args()
    try:
        if len(arguments.timing) != len(arguments.crossings):
            fail("give one --crossings file for each --timing file")
        rows, rates = build(arguments)
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        kinds = {}
        for row in rows:
            kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
        say(f"wrote {arguments.out}: {len(rows)} synchronizers, "
            + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        if arguments.timing:
            check_timing(arguments, rows, rates)
            say("every crossing endpoint is a listed first stage or a qualified receiver")
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
