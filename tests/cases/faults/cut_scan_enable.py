#!/usr/bin/env python3
# Deliberate test fault: one scan enable pin cut off the scan_en tree

import os
import re
import sys

path = sys.argv[1]
with open(path) as source:
    lines = source.readlines()

# drop the first SE connection in the nets, spare flops aside
in_nets = False
cut = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        match = re.search(r"\( (\S+) SE \) ?", line)
        if match and not match.group(1).startswith("spare_"):
            lines[number] = line[:match.start()] + line[match.end():]
            cut = match.group(1)
            break
if cut is None:
    sys.exit(f"cut_scan_enable: no SE connection in {path}")

with open(path + ".cut", "w") as target:
    target.writelines(lines)
os.replace(path + ".cut", path)
print(f"cut_scan_enable: {cut}/SE is off its net in {path}")
