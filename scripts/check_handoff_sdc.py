#!/usr/bin/env python3
"""Hand-off SDCs in a plain timer session."""

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

START = "check: read_sdc"
DONE = "check: read"
COMPLAINT = re.compile(r"^(Error|Warning)\b|invalid command name|^check: (error|FAIL)")


def session(sdc, args):
    """Tcl commands that read the cells, link the netlists and read one SDC."""
    lines = [f"read_liberty {lib}" for lib in args.libs]
    lines += [f"read_verilog {netlist}" for netlist in args.netlists]
    lines.append(f"link_design {args.top}")

    # Show that the session has neither the hidden folder nor a variable
    lines.append(f'if {{[file exists {{{args.hide}}}] && [llength [glob -nocomplain -directory {{{args.hide}}} *]]}} '
                 f'{{ puts "check: FAIL, {args.hide} is in reach"; exit 1 }}')
    lines.append('if {[array size ::env]} { puts "check: FAIL, variables set: [array names ::env]"; exit 1 }')

    lines.append(f'puts "{START} {sdc}"')
    lines.append(f'if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{ puts "check: error $message"; exit 1 }}')
    lines.append(f'puts "{DONE}"')
    lines.append("exit 0")
    return "\n".join(lines) + "\n"


def check(sdc, args, sta):
    """Run one session with the hidden folder covered and no environment; return (passed, summary)."""
    folder = Path(args.folder)
    commands = folder / f"{sdc.stem}.tcl"
    log = folder / f"{sdc.stem}.log"
    commands.write_text(session(sdc.resolve(), args))

    # Cover the folder in a mount namespace of this run alone
    cover = 'mount -t tmpfs -o ro,size=4k tmpfs "$1" && shift && exec /usr/bin/env -i "$@"'
    command = ["unshare", "--mount", "--map-root-user", "sh", "-c", cover, "sh", args.hide,
               sta, "-no_init", "-no_splash", "-exit", str(commands)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return False, f"no answer within {args.timeout} s"
    log.write_text(result.stdout)

    # Judge what the timer said from read_sdc on
    lines = result.stdout.splitlines()
    begin = next((index for index, line in enumerate(lines) if line.startswith(START)), None)
    if begin is None:
        bad = [line for line in lines if COMPLAINT.search(line)]
        return False, f"never reached read_sdc ({bad[-1] if bad else f'exit {result.returncode}'})"
    complaints = [line for line in lines[begin:] if COMPLAINT.search(line)]
    if complaints:
        return False, f"{len(complaints)} complaint(s), first: {complaints[0]}"
    if DONE not in lines[begin:] or result.returncode != 0:
        return False, f"read_sdc did not finish (exit {result.returncode})"
    commands_read = sum(1 for line in sdc.read_text().splitlines() if re.match(r"[a-z_]+ ", line))
    return True, f"{commands_read} commands read, no errors or warnings"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--hide", required=True, help="folder the session must not reach")
    parser.add_argument("--top", required=True, help="module to link")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, the first sets the units")
    parser.add_argument("--netlists", nargs="+", required=True, help="netlists, lower levels first")
    parser.add_argument("--sdc", nargs="+", required=True, help="SDC files, one session each")
    parser.add_argument("--folder", required=True, help="folder for the session scripts and logs")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a session may take")
    args = parser.parse_args()

    # Check the inputs
    sta = shutil.which(args.sta)
    if sta is None:
        print(f"check handoff sdc: FAIL, {args.sta} is not on PATH")
        return 1
    if shutil.which("unshare") is None:
        print(f"check handoff sdc: FAIL, unshare is not on PATH, so {args.hide} cannot be hidden")
        return 1
    missing = [name for name in args.libs + args.netlists + args.sdc if not Path(name).is_file()]
    for name in missing:
        print(f"check handoff sdc: FAIL, cannot read {name}")
    if missing:
        return 1
    Path(args.folder).mkdir(parents=True, exist_ok=True)

    # Read each SDC in a session of its own
    print(f"check handoff sdc: {len(args.sdc)} file(s) on {args.top}, {sta} without {args.hide} or variables")
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {sdc: pool.submit(check, Path(sdc), args, sta) for sdc in args.sdc}
        for sdc, future in futures.items():
            passed, summary = future.result()
            print(f"check handoff sdc: {'pass' if passed else 'FAIL'} {sdc}: {summary}")
            failed += not passed
    print(f"check handoff sdc: {len(args.sdc) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
