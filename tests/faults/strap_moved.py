#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strap_moved.py
# Deliberate test bug: one M5 strap of VDD moved
# ----------------------------------------------------------------------------

import re
import sys

# One M5 track
PITCH = 48

path = sys.argv[1]
data = open(path, "rb").read()

start = data.index(b"\nSPECIALNETS ")
end = data.index(b"\nEND SPECIALNETS", start)
vdd = data.index(b"\n    - VDD ", start, end)
next_net = data.find(b"\n    - ", vdd + 1, end)
vdd_end = end if next_net < 0 else next_net
stripe = re.compile(rb"(?:NEW|\+ ROUTED) M5 \d+ \+ SHAPE STRIPE \( (\d+) (-?\d+) \) \( (\d+|\*) (-?\d+) \)")

# First upright stripe of the net, moved east by one track
for match in stripe.finditer(data, vdd, vdd_end):
    if match.group(3) in (match.group(1), b"*"):
        break
else:
    sys.exit(f"{path}: no upright M5 stripe in VDD")
x = int(match.group(1))
line = data.count(b"\n", 0, match.start()) + 1
old = match.group(0)
new = old.replace(b"( %d " % x, b"( %d " % (x + PITCH))
with open(path, "wb") as handle:
    handle.write(data[:match.start()] + new + data[match.end():])
print(f"{path}:{line}: VDD M5 stripe moved from x {x} to x {x + PITCH}")
print(f"  was {old.decode()}")
print(f"  now {new.decode()}")
