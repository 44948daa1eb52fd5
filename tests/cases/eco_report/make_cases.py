#!/usr/bin/env python3
# Broken copy of an ECO layout for the change report

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True, help="DEF after the ECO")
parser.add_argument("--changes", nargs="+", required=True)
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()

# Pick a placed cell that neither the patch nor its repair touched
listed = set()
for path in arguments.changes:
    for line in open(path):
        listed.add(line.split(" ", 1)[1].strip().replace("\\", ""))
text = open(arguments.source).read()
pattern = re.compile(r"^(\s*- (\S+) ((?!FILLER|DECAP|TAPCELL)\S+) \+ PLACED \( )(\d+) (\d+ \) \S+)", re.M)
for match in pattern.finditer(text):
    if match.group(2).replace("\\", "") not in listed:
        break
else:
    raise SystemExit("make cases: no untouched placed cell found")

# Move it by one site to the right
moved = match.group(1) + str(int(match.group(4)) + 54) + " " + match.group(5)
broken = text[:match.start()] + moved + text[match.end():]
os.makedirs(arguments.folder, exist_ok=True)
with open(os.path.join(arguments.folder, "cell_moved.def"), "w") as handle:
    handle.write(broken)
with open(os.path.join(arguments.folder, "cell_moved.txt"), "w") as handle:
    handle.write(match.group(2).replace("\\", "") + "\n")
print(f"make cases: cell_moved.def moves {match.group(2)} by one site")
