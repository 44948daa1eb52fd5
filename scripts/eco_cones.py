#!/usr/bin/env python3
# Netlist patch from register cones

import argparse
import os
import fnmatch
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(text):
    print(f"eco cones: FAIL, {text}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part.strip()) for part in expression.strip("{} ").split(",")]
    return [plain(expression)]


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path, top):
    text = open(path).read()
    modules = MODULE.findall(text)
    if top not in modules:
        fail(f"no module {top} in {path}")
    body = text[text.index(f"module {top}"):]
    body = body[:body.index("endmodule")]
    ports = {}
    for match in PORT.finditer(body):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    cells = {}
    for match in CELL.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, expression in PIN.findall(pins):
            nets = bits(expression)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = net
        cells[plain(name)] = (master, connections)
    return ports, cells


def is_register(master):
    return re.match(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL)", master) is not None


def pin_direction(directions, master, pin):
    return directions.get((master, pin), directions.get((master, pin.split("[")[0])))


def reset_output(ports, cells, directions, instance, where):
    """Output of a reset synchronizer's test bypass: the one cell that reads the second stage and ports alone."""
    stage = f"{instance}.u_stage2"
    if stage not in cells:
        fail(f"no reset synchronizer stage {stage} in {where}")
    master, connections = cells[stage]
    outputs = [net for pin, net in connections.items() if pin_direction(directions, master, pin) == "OUTPUT"]
    if len(outputs) != 1:
        fail(f"{stage} in {where} has {len(outputs)} outputs")
    stage_net = outputs[0]
    drivers = {}
    for name, (cell_master, cell_connections) in cells.items():
        for pin, net in cell_connections.items():
            if pin_direction(directions, cell_master, pin) == "OUTPUT":
                drivers[net] = (name, pin)

    def from_port(net, depth=0):
        if ports.get(net) == "input":
            return True
        driver = drivers.get(net)
        if driver is None or depth > 16:
            return False
        driver_master, driver_connections = cells[driver[0]]
        if not re.match(r"^(BUF|INV)", driver_master):
            return False
        inputs = [n for p, n in driver_connections.items() if pin_direction(directions, driver_master, p) == "INPUT"]
        return len(inputs) == 1 and from_port(inputs[0], depth + 1)

    found = []
    for name, (cell_master, cell_connections) in cells.items():
        if is_register(cell_master) or re.match(r"^(BUF|INV)", cell_master):
            continue
        inputs = [net for pin, net in cell_connections.items()
                  if pin_direction(directions, cell_master, pin) == "INPUT"]
        if stage_net in inputs and all(net == stage_net or from_port(net) for net in inputs):
            output = [(pin, net) for pin, net in cell_connections.items()
                      if pin_direction(directions, cell_master, pin) == "OUTPUT"]
            found.append((name, output[0][0], output[0][1]))
    if len(found) != 1:
        fail(f"{len(found)} bypass cells read {stage} and ports alone in {where}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cones", required=True, help="registers to patch, by group")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    ports, cells = read_netlist(arguments.netlist, arguments.top)
    base_ports, base_cells = read_netlist(arguments.base, arguments.top)
    print(f"eco cones: {len(cells)} cells in {arguments.netlist}, {len(base_cells)} in {arguments.base}")

    # Match registers whose names differ in their type suffix alone
    # Synthesis names a register after its RTL signal and the generic flop it inferred, and the inferred type can
    # change between runs (a synchronous reset recognized or not), so such a register takes the base's name.
    def stem(name):
        return SUFFIX.sub("", name)

    base_stems = {}
    for name, (master, _) in base_cells.items():
        if is_register(master):
            base_stems.setdefault(stem(name), []).append(name)
    renamed = 0
    for name in [name for name, (master, _) in cells.items() if is_register(master) and name not in base_cells]:
        matches = base_stems.get(stem(name), [])
        if len(matches) == 1 and matches[0] not in cells:
            cells[matches[0]] = cells.pop(name)
            renamed += 1
    print(f"eco cones: {renamed} registers take the base's name, which differs in the type suffix alone")

    # Find each net's driver
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            direction = directions.get((master, pin), directions.get((master, pin.split("[")[0])))
            if direction is None:
                fail(f"no direction for {master}/{pin} in the LEF files")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)

    # Read the groups of registers
    groups = []
    resets = []
    for line in open(arguments.cones):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("reset "):
            resets.append(line[6:].strip())
        elif line.startswith("group "):
            groups.append((line[6:].strip(), []))
        else:
            if not groups:
                fail(f"register pattern before any group: {line}")
            groups[-1][1].append(line)

    # Take each named reset synchronizer's output from the base
    # The cones then read the base's reset net and do not copy its test bypass, whose form synthesis may change.
    reused = {}
    for instance in resets:
        new_cell, _, new_net = reset_output(ports, cells, directions, instance, arguments.netlist)
        base_cell, base_pin, _ = reset_output(base_ports, base_cells, directions, instance, arguments.base)
        reused[new_net] = f"{{pin {base_cell} {base_pin}}}"
        print(f"eco cones: reset {instance}: {new_cell} of the new netlist is taken as {base_cell}/{base_pin} of the base")

    # Walk each register's D cone back to registers, ports and blocks
    copied = {}
    new_nets = {}
    lines = []
    patched = set()
    new_registers = []
    gates_total = []

    def net_term(net):
        if net in reused:
            return reused[net]
        if net in ("1'b0", "1'b1"):
            fail(f"constant {net} in a cone")
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        name, pin = driver
        if name == "":
            return f"{{port {pin}}}"
        master = cells[name][0]
        if is_register(master):
            return f"{{reg {name} {pin}}}"
        if not is_combinational(name):
            return f"{{pin {name} {pin}}}"
        if name not in copied:
            fail(f"cell {name} drives {net} but is in no cone")
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}net_{len(new_nets) + 1}"
        return new_nets[net]

    def is_combinational(name):
        master = cells[name][0]
        return not is_register(master) and master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")))

    def cone(net, found):
        if net in reused:
            return
        driver = drivers.get(net)
        if driver is None or driver[0] == "" or not is_combinational(driver[0]):
            return
        name = driver[0]
        if name in copied or name in found:
            return
        found.append(name)
        master, connections = cells[name]
        for pin, input_net in connections.items():
            if directions.get((master, pin), directions.get((master, pin.split("[")[0]))) == "INPUT":
                cone(input_net, found)

    # Find the loads of each net
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin_direction(directions, master, pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))

    # Resolve a clock gate's input to the base
    # A net that already reaches a register or a block of the base, such as a macro's chip enable or another clock
    # gate's test enable, is taken from that pin, so its logic is not copied a second time and a port's own net,
    # whose load the level's abstract states, gains no pin. Names of other cells differ between netlists.
    def gate_term(net):
        if net in reused:
            return net_term(net)
        driver = drivers.get(net)
        if driver is not None and driver[0] and is_register(cells[driver[0]][0]):
            return net_term(net)
        for name, pin in sorted(loads.get(net, [])):
            if name in base_cells and (is_register(cells[name][0]) or not is_combinational(name)):
                return f"{{netof {name} {pin}}}"
        if net in ports:
            return net_term(net)
        fail(f"clock gate input {net} reaches no cell of the base")

    # Add each new clock gate ahead of loads that the base already has
    def clock_gate(name):
        master, connections = cells[name]
        if not {"CLK", "ENA", "SE", "GCLK"} <= set(connections):
            fail(f"clock gate {name} ({master}) lacks CLK, ENA, SE or GCLK")
        if connections["CLK"] not in ports:
            fail(f"clock gate {name} is clocked by {connections['CLK']}, not by a clock port")
        gated = sorted(loads.get(connections["GCLK"], []))
        if not gated:
            fail(f"clock gate {name} drives nothing")
        for load, pin in gated:
            if load not in base_cells:
                fail(f"clock gate {name} drives {load}, which the base lacks")
        terms = " ".join(f"{pin} {gate_term(connections[pin])}" for pin in ("ENA", "SE"))
        targets = " ".join(f"{{{load} {pin}}}" for load, pin in gated)
        lines.append(f"# {name}: new clock gate, {len(gated)} loads")
        lines.append(f"eco_clock_gate {{{name}}} {master} {{{terms}}} {{{targets}}}")

    registers_total = 0
    for label, patterns in groups:
        registers = []
        gates = [pattern[5:].strip() for pattern in patterns if pattern.startswith("gate ")]
        patterns = [pattern for pattern in patterns if not pattern.startswith("gate ")]
        lines.append("")
        lines.append(f"# {label}")
        for pattern in gates:
            matched = sorted(name for name, (master, _) in cells.items()
                             if master.startswith("ICG") and fnmatch.fnmatchcase(name, pattern))
            if not matched:
                fail(f"gate pattern {pattern} of group '{label}' matches no clock gate of {arguments.netlist}")
            for name in matched:
                if name in base_cells:
                    fail(f"clock gate {name} is already in the base")
                if name in patched:
                    fail(f"clock gate {name} is in two groups")
                patched.add(name)
                gates_total.append(name)
                clock_gate(name)
        for pattern in patterns:
            matched = sorted(name for name, (master, _) in cells.items()
                             if is_register(master) and fnmatch.fnmatchcase(name, pattern))
            if not matched:
                fail(f"pattern {pattern} of group '{label}' matches no register of {arguments.netlist}")
            registers += [name for name in matched if name not in registers]
        for register in registers:
            if register in patched:
                fail(f"register {register} is in two groups")
            patched.add(register)
            registers_total += 1
            master, connections = cells[register]
            if "D" not in connections:
                fail(f"register {register} has no D pin")
            found = []
            cone(connections["D"], found)
            for name in found:
                copied[name] = f"{arguments.prefix}{len(copied) + 1}"
            exists = register in base_cells
            clock = connections.get("CLK", "")
            if clock not in ports:
                fail(f"register {register} is clocked by {clock}, not by a clock port")
            lines.append(f"# {register}: {'next state' if exists else 'new register'}, {len(found)} cells in its cone")
            if not exists:
                new_registers.append(f"eco_register {{{register}}} {master} {clock}")
            for name in reversed(found):
                cell_master, cell_connections = cells[name]
                terms = " ".join(f"{pin} {net_term(net)}" for pin, net in sorted(cell_connections.items()))
                lines.append(f"eco_cell {copied[name]} {cell_master} {{{terms}}}")
            lines.append(f"eco_drive {{{register}}} D {net_term(connections['D'])}")

    # Check that the new registers are the only ones the base lacks
    for name, (master, _) in cells.items():
        if is_register(master) and name not in base_cells and name not in patched:
            fail(f"new register {name} is in no group")

    with open(arguments.output, "w") as handle:
        handle.write(f"# Netlist patch, generated by scripts/eco_cones.py from {os.path.relpath(arguments.cones)} and the synthesized\n")
        handle.write("# netlist of the new RTL. Each register's D cone is copied from that netlist, with its leaves\n")
        handle.write("# found in the base layout by name: a register's output, a port or a block's pin.\n")
        gate_count = f", {len(gates_total)} clock gates" if gates_total else ""
        handle.write(f"# {registers_total} registers ({len(new_registers)} of them new){gate_count}, {len(copied)} cells, "
                     f"{len(new_nets)} nets\n")
        handle.write("\n# New registers\n")
        handle.write("\n".join(new_registers) + "\n")
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {registers_total} registers, {len(gates_total)} clock gates, {len(copied)} cells and {len(new_nets)} nets "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
