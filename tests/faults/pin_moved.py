#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_moved.py
# Deliberate test bug: one signal pin moved by a track
# ----------------------------------------------------------------------------

import re
import sys
from decimal import Decimal

PIN = "s_axi_rdata[9]"

# One track along the pin's edge: M4 runs east-west, so its pins move in y,
# and M5 runs north-south, so its pins move in x
PITCH = Decimal("0.048")
AXIS = {"M4": 1, "M5": 0}

path = sys.argv[1]
text = open(path).read()

start = re.search(rf"^\s*PIN {re.escape(PIN)}\s*$", text, re.MULTILINE)
end = re.compile(rf"^\s*END {re.escape(PIN)}\s*$", re.MULTILINE).search(text, start.end()) if start else None
if not end:
    sys.exit(f"{path}: no PIN {PIN}")
layer = re.compile(r"LAYER (\S+) ;").search(text, start.end(), end.start())
rect = re.compile(r"(RECT +(?:MASK \d+ +)?)(\S+) (\S+) (\S+) (\S+) ;").search(text, start.end(), end.start())
if not layer or not rect or layer.group(1) not in AXIS:
    sys.exit(f"{path}: PIN {PIN} has no RECT on {' or '.join(AXIS)}")

# First RECT of the pin
axis = AXIS[layer.group(1)]
coords = [Decimal(value) for value in rect.group(2, 3, 4, 5)]
coords[axis] += PITCH
coords[axis + 2] += PITCH
old = rect.group(0)
new = rect.group(1) + " ".join(format(value.normalize(), "f") for value in coords) + " ;"
with open(path, "w") as handle:
    handle.write(text[:rect.start()] + new + text[rect.end():])
line = text.count("\n", 0, rect.start()) + 1
print(f"{path}:{line}: PIN {PIN} {layer.group(1)} RECT moved by {PITCH} um in {'xy'[axis]}")
print(f"  was {old}")
print(f"  now {new}")
