#!/usr/bin/env python3
"""MTBF table cases"""

import argparse
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "mtbf_table.py")

RATES = """\
[[synchronizer]]
group = "request"
first_stage = "u_request_sync.meta$_DFF_P_"
kind = "data"
d = "request"
sources = ["clk_reg"]
crossing = "request"
rate = { clock = "clk_reg", per_cycle = 0.5 }
reason = "held until answered"

[[synchronizer]]
group = "pointer"
first_stage = "g_sync[*].u_sync.meta$_DFF_P_"
count = 2
kind = "data"
d = "gray[*]"
sources = ["clk_core"]
crossing = "gray"
rate = { clock = "clk_core", per_cycle = 0.5 }
reason = "Gray bit toggles every second write"

[[synchronizer]]
group = "reset release"
first_stage = "u_reset.u_stage1"
kind = "reset release"
d = "rst_n"
sources = ["rst_n"]
crossing = "rst_n"
rate = { clock = "clk_core", per_cycle = 0.5 }
reason = "released at most once every two cycles"
"""

INVENTORY = """\
synchronizer,group,kind,first_stage,second_stage,cell,data_pin,destination_clock,source,source_clocks,crossing
u_request_sync,request,data,u_request_sync.meta$_DFF_P_,u_request_sync.q$_DFF_P_,SDFHx1_ASAP7_75t_R,D,clk_core,request,clk_reg,request
g_sync[0].u_sync,pointer,data,g_sync[0].u_sync.meta$_DFF_P_,g_sync[0].u_sync.q$_DFF_P_,SDFHx1_ASAP7_75t_R,D,clk_reg,gray[0],clk_core,gray
g_sync[1].u_sync,pointer,data,g_sync[1].u_sync.meta$_DFF_P_,g_sync[1].u_sync.q$_DFF_P_,SDFHx1_ASAP7_75t_R,D,clk_reg,gray[1],clk_core,gray
u_reset,reset release,reset release,u_reset.u_stage1,u_reset.u_stage2,DFFASRHQNx1_ASAP7_75t_R,RESETN,clk_core,rst_n,rst_n,rst_n
"""

HEADER = "synchronizer,first_stage,cell,destination_clock,period_ps,slack_ps,clock_to_output_ps,second_stage,sources\n"


def resolution(slack):
    return (HEADER
            + f"u_request_sync,u_request_sync.meta$_DFF_P_,SDFHx1_ASAP7_75t_R,clk_core,1111.0,{slack},95.0,x,clk_reg\n"
            + "g_sync[0].u_sync,g_sync[0].u_sync.meta$_DFF_P_,SDFHx1_ASAP7_75t_R,clk_reg,10000.0,9500.0,95.0,x,clk_core\n"
            + "g_sync[1].u_sync,g_sync[1].u_sync.meta$_DFF_P_,SDFHx1_ASAP7_75t_R,clk_reg,10000.0,9510.0,95.0,x,clk_core\n"
            + "u_reset,u_reset.u_stage1,DFFASRHQNx1_ASAP7_75t_R,clk_core,1111.0,960.0,92.0,x,rst_n\n")


# Made-up fit figures for the cases alone
FIT = """\
cell,event,corner,voltage_v,temperature_c,tau_ps,tw_ps,t_cq_nominal_ps,t0_ps,points,fit_low_s,fit_high_s,r_squared,max_residual_ps
SDFHx1_ASAP7_75t_R,d_rise,SS,0.63,100,20,10,90,-400,12,1e-16,1e-14,0.999,0.5
SDFHx1_ASAP7_75t_R,d_fall,SS,0.63,100,19,8,88,-400,12,1e-16,1e-14,0.999,0.5
SDFHx1_ASAP7_75t_R,d_rise,FF,0.77,0,8,5,35,-150,12,1e-16,1e-14,0.999,0.5
DFFASRHQNx1_ASAP7_75t_R,release,SS,0.63,100,22,12,95,-400,12,1e-16,1e-14,0.999,0.5
DFFASRHQNx1_ASAP7_75t_R,release,FF,0.77,0,9,6,38,-150,12,1e-16,1e-14,0.999,0.5
"""


def run(folder, name, files):
    case = os.path.join(folder, name)
    os.makedirs(case, exist_ok=True)
    paths = {}
    for key, text in files.items():
        paths[key] = os.path.join(case, key)
        with open(paths[key], "w") as handle:
            handle.write(text)
    command = [sys.executable, SCRIPT, "--inventory", paths["inventory.csv"], "--rates", paths["rates.toml"],
               "--timing", f"slow={paths['slow.csv']}", f"fast={paths['fast.csv']}", "--fit", paths["fit.csv"],
               "--out", os.path.join(case, "table.rst")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the MTBF table on good and broken inputs")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    good = {"inventory.csv": INVENTORY, "rates.toml": RATES, "slow.csv": resolution(930.0),
            "fast.csv": resolution(1000.0), "fit.csv": FIT}
    failures = 0

    # The good inputs must pass
    print("mtbf cases: good")
    code, output = run(args.folder, "good", good)
    print(output.strip())
    if code != 0:
        print("mtbf cases: MISS, the good inputs failed")
        failures += 1

    # Each broken input must fail for its own reason
    fit_without = "".join(line + "\n" for line in FIT.splitlines() if not line.startswith("DFFASRHQNx1_ASAP7_75t_R,release,FF"))
    broken = {
        "missing_synchronizer": ({"slow.csv": "".join(resolution(930.0).splitlines(True)[:-1])},
                                 "no slow timing for u_reset.u_stage1"),
        "missing_fit": ({"fit.csv": fit_without}, "no fit of DFFASRHQNx1_ASAP7_75t_R at FF"),
        "negative_slack": ({"slow.csv": resolution(-12.5)}, "resolution time -12.5 ps is not positive"),
        "unparsed_line": ({"fast.csv": resolution(1000.0) + "u_extra,garbage\n"}, "cannot read the line"),
        "unparsed_number": ({"fit.csv": FIT.replace(",20,10,", ",twenty,10,")}, "cannot read 'twenty'"),
        "placeholder": ({"fit.csv": "# placeholder figures\n" + FIT}, "marked as a placeholder"),
        "no_fast_timing": ({"fast.csv": HEADER}, "no fast timing for"),
    }
    for name, (changes, reason) in broken.items():
        code, output = run(args.folder, name, {**good, **changes})
        last = [line for line in output.splitlines() if "FAIL" in line]
        print(f"mtbf cases: {name}: {last[-1] if last else output.strip()}")
        if code == 0 or reason not in output:
            print(f"mtbf cases: MISS, {name} did not fail with '{reason}'")
            failures += 1

    if failures:
        print(f"mtbf cases: FAIL, {failures} case(s) missed")
        return 1
    print(f"mtbf cases: PASS, the good inputs pass and {len(broken)} broken ones fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
