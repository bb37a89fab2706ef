#!/usr/bin/env python3
"""Check that every input pin of every cell and macro in the given LEF files states a gate area.

Antenna repair and check_antennas protect only the gates that an abstract states, so an input
pin without ANTENNAGATEAREA leaves its net unprotected while the checks pass. The script lists
each such pin and exits 1 if there is one, and also if a file holds no cell or no input pin.
A supply pin, a body pin drawn on a well alone and a diode's pin, which states a diffusion area
and no gate, are not gates and are passed over.
"""
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: check_gate_areas.py FILE.lef [FILE.lef ...]")

status = 0
for path in sys.argv[1:]:
    cells = 0
    inputs = 0
    missing = []
    cell = None
    pin = None
    direction = None
    use = None
    gate_area = False
    diff_area = False
    layers = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell = words[1]
                cells += 1
            elif words[0] == "PIN" and len(words) > 1 and cell is not None:
                pin = words[1]
                direction = use = None
                gate_area = diff_area = False
                layers = set()
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                direction = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                use = words[1]
            elif pin is not None and words[0] == "ANTENNAGATEAREA":
                gate_area = True
            elif pin is not None and words[0] == "ANTENNADIFFAREA":
                diff_area = True
            elif pin is not None and words[0] == "LAYER" and len(words) > 1:
                layers.add(words[1])
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                body = bool(layers) and layers <= {"nwell", "pwell"}
                diode = diff_area and not gate_area
                if direction == "INPUT" and use not in ("POWER", "GROUND") and not body and not diode:
                    inputs += 1
                    if not gate_area:
                        missing.append(f"{cell}/{pin}")
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell and pin is None:
                cell = None
    if pin is not None or cell is not None:
        print(f"check_gate_areas: {path}: ends inside {cell}/{pin or ''}")
        status = 1
    if cells == 0 or inputs == 0:
        print(f"check_gate_areas: {path}: {cells} cells and {inputs} input pins read")
        status = 1
        continue
    for name in missing:
        print(f"check_gate_areas: {path}: {name} has no ANTENNAGATEAREA")
    print(f"check_gate_areas: {path}: {cells} cells, {inputs} input pins, {len(missing)} without a gate area")
    if missing:
        status = 1
sys.exit(status)
