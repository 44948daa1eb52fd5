#!/usr/bin/env python3
# Scan shift simulation

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

PROJECT = pathlib.Path(__file__).resolve().parent.parent

# Chains of each level and the clock port of each
LEVELS = {
    "slice": {"top": "csitx_slice", "bench": "slice_scan_tb",
              "clocks": ["clk_core"] * 2},
    "csitx": {"top": "csitx", "bench": "csitx_scan_tb",
              "clocks": ["clk_core"] * 9 + ["clk_ppi", "clk_reg"]},
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}

    # Follow assign statements to one name per net
    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Read a flat structural netlist
# Only what a chain trace needs is kept: ports, bus ranges, instances with their pin nets, and assigns.
def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    tokens = TOKEN.findall(text)
    position = 0

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts.extend(expression())
            position += 1
            return parts
        name = tokens[position]
        position += 1
        if "'" in name:
            width = int(name.split("'")[0])
            return [f"const:{name}"] * width
        name = name[1:] if name.startswith("\\") else name
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        return [name]

    module = None
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        module.ports[name] = word
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                module.alias[target] = source
        elif module is not None:
            cell = word.lstrip("\\")
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] == "#":
                raise NetlistError(f"parameterized instance {name} in {module.name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1].lstrip("\\")
                    position += 3
                    nets = [] if tokens[position] == ")" else expression()
                    position += 1
                    pins[pin] = nets
                else:
                    position += 1
            position += 2
            module.instances[name] = (cell, pins)
        else:
            position += 1


class Design:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            read_netlist(path, self.modules)
        self.drivers = {}
        for module in self.modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    # Pin bits of an instance, most significant first
    def pin_bits(self, cell, pin, nets):
        if cell in self.modules:
            names = self.modules[cell].bits(pin)
        elif len(nets) > 1:
            names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
        else:
            names = [pin]
        return list(zip(names, nets))

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin.split("[")[0])
        return "output" if pin.split("[")[0] in OUTPUT_PINS else "input"

    def index_drivers(self, module):
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[module.net(bit)] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for pin_bit, net in self.pin_bits(cell, pin, nets):
                    if self.direction(cell, pin_bit) == "output":
                        drivers[module.net(net)] = (name, pin_bit)
        return drivers

    def pin_net(self, module, name, pin_bit):
        cell, pins = module.instances[name]
        base = pin_bit.split("[")[0]
        for bit, net in self.pin_bits(cell, base, pins.get(base, [])):
            if bit == pin_bit:
                return module.net(net)
        raise NetlistError(f"{name} has no net on {pin_bit}")

    # Walk a clock pin back to its port through buffers, inverters and clock gates
    def clock_port(self, module, net):
        for _ in range(256):
            driver = self.drivers[module.name].get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            cell = module.instances[name][0]
            if cell.startswith(("BUF", "HB", "INV")):
                net = self.pin_net(module, name, "A")
            elif cell.startswith("ICG"):
                net = self.pin_net(module, name, "CLK")
            else:
                return None
        return None

    # Trace one chain from its scan_out back to its scan_in
    # Returns the flops from scan_in to scan_out with their clock ports, and the count of inversions.
    def trace(self, module_name, chain, prefix=""):
        module = self.modules[module_name]
        net = module.net(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"chain {chain} of {module_name} loops at net {net}")
            seen.add(net)
            driver = self.drivers[module_name].get(net)
            if driver is None:
                raise NetlistError(f"chain {chain} of {module_name}: net {net} has no driver")
            name, pin = driver
            if name == "port":
                if pin != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} of {module_name} starts at port {pin}")
                break
            cell = module.instances[name][0]
            if cell.startswith(("BUF", "HB")):
                net = self.pin_net(module, name, "A")
            elif cell.startswith("INV"):
                inversions += 1
                net = self.pin_net(module, name, "A")
            elif cell.startswith("SDFH") and pin == "QN":
                inversions += 1
                clock = self.clock_port(module, self.pin_net(module, name, "CLK"))
                flops.append((prefix + name, clock))
                net = self.pin_net(module, name, "SI")
            elif cell in self.modules and pin.startswith("scan_out["):
                inner = int(pin[9:-1])
                inner_flops, inner_inversions = self.trace(cell, inner, f"{prefix}{name}.")
                for flop, clock in reversed(inner_flops):
                    outer = self.clock_port(module, self.pin_net(module, name, clock)) if clock else None
                    flops.append((flop, outer))
                inversions += inner_inversions
                net = self.pin_net(module, name, f"scan_in[{inner}]")
            else:
                raise NetlistError(f"chain {chain} of {module_name}: net {net} is driven by {cell} {name}/{pin}")
        flops.reverse()
        return flops, inversions

    # Every scan flop under a module, hierarchy included
    def scan_flops(self, module_name, prefix=""):
        found = []
        for name, (cell, _) in self.modules[module_name].instances.items():
            if cell.startswith("SDFH"):
                found.append(prefix + name)
            elif cell in self.modules:
                found.extend(self.scan_flops(cell, f"{prefix}{name}."))
        return found


# Kit cell models for a run
# The platform ships the models of the RVT cells only. The LVT and SLVT copies differ in their names alone,
# and the model files guard their user-defined primitives, so each is defined once.
def kit_models(platform, folder):
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "kit_cells.v"
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    with target.open("w") as out:
        for vt in ("R", "L", "SL"):
            for source in sources:
                out.write(source.read_text().replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ") + "\n")
    return target


def run_simulator(command, top, files, plusargs, folder, log_name):
    listing = folder / f"{log_name}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    words = [word.format(top=top, files=listing, folder=folder) for word in shlex.split(command)]
    words += plusargs
    (folder / f"{log_name}.cmd").write_text(shlex.join(words) + "\n")
    start = time.time()
    with (folder / f"{log_name}.log").open("w") as log:
        result = subprocess.run(words, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start, (folder / f"{log_name}.log").read_text()


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    options = parser.parse_args()
    level = LEVELS[options.level]
    options.folder.mkdir(parents=True, exist_ok=True)

    # Trace the chains in the netlist
    missing = [path for path in options.netlist if not pathlib.Path(path).exists()]
    if missing:
        print(f"scan shift: {options.level}: FAIL, no netlist {' '.join(missing)}")
        return 1
    print(f"scan shift: reading {' '.join(options.netlist)}", flush=True)
    design = Design(options.netlist)
    if level["top"] not in design.modules:
        print(f"scan shift: no module {level['top']} in the netlist")
        return 1
    misses = 0
    chains = []
    for chain, clock in enumerate(level["clocks"]):
        try:
            flops, inversions = design.trace(level["top"], chain)
        except NetlistError as error:
            print(f"scan shift: chain {chain}: MISS in the netlist: {error}")
            misses += 1
            chains.append(None)
            continue
        clocks = sorted({flop_clock or "none" for _, flop_clock in flops})
        if clocks != [clock]:
            print(f"scan shift: chain {chain}: MISS, clocks {' '.join(clocks)}, expected {clock}")
            misses += 1
        chains.append((len(flops), inversions % 2, flops))
        print(f"scan shift: chain {chain}: {len(flops)} flops on {clock}, {inversions} inversions", flush=True)

    # Hold every scan flop to exactly one chain
    on_chains = [flop for entry in chains if entry for flop, _ in entry[2]]
    every = design.scan_flops(level["top"])
    repeated = len(on_chains) - len(set(on_chains))
    missing = sorted(set(every) - set(on_chains))
    if repeated or missing:
        misses += 1
        print(f"scan shift: MISS, {len(missing)} scan flops on no chain, {repeated} on two")
        for flop in missing[:10]:
            print(f"  not on a chain: {flop}")
    else:
        print(f"scan shift: all {len(every)} scan flops lie on a chain")

    # Shift a pattern through all chains at once
    if any(entry is None for entry in chains):
        print("scan shift: a chain could not be traced, so it is shifted with length 0 and must miss")
    lengths = [entry[0] if entry else 0 for entry in chains]
    plusargs = [f"+bits={max(lengths) + options.margin}"]
    for chain, entry in enumerate(chains):
        plusargs.append(f"+length{chain}={lengths[chain]}")
        plusargs.append(f"+invert{chain}={entry[1] if entry else 0}")
    models = kit_models(options.platform, options.folder)
    files = [models, PROJECT / "tb/models/fakeram_256x64.sv",
             *[pathlib.Path(path).resolve() for path in options.netlist],
             PROJECT / "tb/scan/scan_shifter.sv", PROJECT / f"tb/scan/{level['bench']}.sv"]
    print(f"scan shift: shifting a pattern of {max(lengths) + options.margin} bits, log in "
          f"{options.folder / 'shift.log'}", flush=True)
    status, seconds, log = run_simulator(options.simulator, level["bench"], files, plusargs, options.folder, "shift")
    results = dict(re.findall(r"^scan chain (\d+): (.*)$", log, re.M))
    for chain in range(len(level["clocks"])):
        result = results.get(str(chain), "no result")
        passed = result.startswith("pass")
        misses += not passed
        print(f"scan shift: chain {chain:2d} length {lengths[chain]:5d}: {result}")
    if status != 0 or not re.search(r"^SCAN (PASS|FAIL)$", log, re.M):
        misses += 1
        print(f"scan shift: simulation ended with status {status} after {seconds:.0f} s")
        print("\n".join(log.splitlines()[-15:]))
    print(f"scan shift: {options.level}: {'PASS' if misses == 0 else 'FAIL'}, {misses} misses, "
          f"simulation {seconds:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
