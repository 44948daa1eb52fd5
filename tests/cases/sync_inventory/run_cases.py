#!/usr/bin/env python3
"""Synchronizer inventory cases on copies of the routed top"""

import argparse
import os
import shutil
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "sync_inventory.py")


def run(inputs, folder):
    command = [sys.executable, SCRIPT, "--netlist", inputs["netlist"], "--rtl", inputs["rtl"],
               "--rates", inputs["rates"], "--crossing-list", inputs["crossing_list"],
               "--out", os.path.join(folder, "inventory.csv"),
               "--timing", inputs["timing"], "--crossings", inputs["crossings"]]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def changed(source, target, old, new):
    text = open(source).read()
    if old not in text:
        raise SystemExit(f"sync inventory cases: FAIL, '{old}' is not in {source}")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new, 1))
    return target


def main():
    parser = argparse.ArgumentParser(description="Run the synchronizer inventory on good and broken copies")
    for name in ("netlist", "rtl", "rates", "crossing-list", "timing", "crossings", "folder"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    good = {"netlist": args.netlist, "rtl": args.rtl, "rates": args.rates, "crossing_list": args.crossing_list,
            "timing": args.timing, "crossings": args.crossings}
    os.makedirs(args.folder, exist_ok=True)
    failures = 0

    # The routed top must pass
    print("sync inventory cases: good")
    code, output = run(good, os.path.join(args.folder, "good"))
    print(output.strip())
    if code != 0:
        print("sync inventory cases: MISS, the routed top failed")
        failures += 1

    # Each broken copy must fail for its own reason
    def path(name, suffix):
        os.makedirs(os.path.join(args.folder, name), exist_ok=True)
        return os.path.join(args.folder, name, suffix)

    rtl_copy = path("changed_source", "rtl")
    shutil.rmtree(rtl_copy, ignore_errors=True)
    shutil.copytree(args.rtl, rtl_copy)
    changed(os.path.join(args.rtl, "csitx.sv"), os.path.join(rtl_copy, "csitx.sv"), ".d(enable)", ".d(enable_other)")
    enable_entry = '[[synchronizer]]\ngroup = "CONTROL.enable"'
    broken = {
        "renamed_first_stage": ({"netlist": changed(args.netlist, path("renamed_first_stage", "top.v"),
                                                    "u_enable_sync.meta$_DFF_P_", "u_enable_sync.first$_DFF_P_")},
                                "matches 0 first stages"),
        "missing_entry": ({"rates": changed(args.rates, path("missing_entry", "rates.toml"), enable_entry,
                                            '[[unused]]\ngroup = "CONTROL.enable"')},
                          "matches 0 entries"),
        "unanswered_crossing": ({"crossing_list": changed(args.crossing_list, path("unanswered_crossing", "list.toml"),
                                                          'from = ["u_regs.enable"]',
                                                          'from = ["u_regs.enable", "u_regs.mode"]')},
                                "from u_regs.mode has no synchronizer"),
        "changed_source": ({"rtl": rtl_copy}, "the RTL gives d(enable_other)"),
        "unlisted_endpoint": ({"crossings": path("unlisted_endpoint", "crossings.csv")},
                              "neither a listed first stage nor a qualified receiver"),
        "lost_source": ({"timing": path("lost_source", "resolution.csv")},
                        "the timer finds clk_core launching into D"),
    }
    with open(args.crossings) as handle, open(broken["unlisted_endpoint"][0]["crossings"], "w") as copy:
        copy.write(handle.read() + "u_regs.mode$_DFF_P_/D,clk_core,clk_reg\n")
    with open(args.timing) as handle, open(broken["lost_source"][0]["timing"], "w") as copy:
        copy.write(handle.read().replace("clk_core rst_core_n", "clk_core", 1))
    for name, (changes, reason) in broken.items():
        code, output = run({**good, **changes}, os.path.join(args.folder, name))
        last = [line for line in output.splitlines() if "FAIL" in line]
        print(f"sync inventory cases: {name}: {last[-1] if last else output.strip()}")
        if code == 0 or reason not in output:
            print(f"sync inventory cases: MISS, {name} did not fail with '{reason}'")
            failures += 1

    if failures:
        print(f"sync inventory cases: FAIL, {failures} case(s) missed")
        return 1
    print(f"sync inventory cases: PASS, the routed top passes and {len(broken)} broken copies fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
