#!/usr/bin/env python3
"""Write the places of a placed DEF's flip-flops and clock gates, one per line, in um."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: write_place_guide.py PLACED.def GUIDE.txt")
units = None
count = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as guide:
    in_components = False
    for line in source:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (sky130_fd_sc_hd__(?:sdf\w+|df\w+|sdlclkp_\d+)) .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if match:
            name, master, x, y = match.groups()
            guide.write(f"{name} {int(x) / units:.3f} {int(y) / units:.3f}\n")
            count += 1
if units is None or count == 0:
    sys.exit("write_place_guide.py: no units or no registers found")
print(f"place guide: {count} registers and clock gates from {sys.argv[1]}")
