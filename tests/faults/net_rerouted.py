#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_rerouted.py
# Deliberate test bug: an unlisted net rerouted
# ----------------------------------------------------------------------------

import re
import sys

path, touched_path = sys.argv[1], sys.argv[2]
with open(touched_path) as handle:
    touched = {line.split("\t")[0].replace("\\", "") for line in handle.read().splitlines()[1:]}
text = open(path, "rb").read().decode("ascii")

steps = {}
for axis, step, layer in re.findall(r"\nTRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text):
    steps[axis, layer] = int(step)

# First straight segment of the first net off the list, lengthened by one
# track at its far end
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
segment = re.compile(r"\+ ROUTED (\S+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\n")
for match in segment.finditer(text, start, end):
    owner = text.rfind("\n    - ", start, match.start())
    name = text[owner:owner + 1000].split()[1]
    layer, x1, y1, x2, y2 = match.groups()
    if name.replace("\\", "") in touched or (x2 == "*") == (y2 == "*"):
        continue
    if x2 == "*":
        y2 = int(y2) + (1 if int(y2) >= int(y1) else -1) * steps["Y", layer]
    else:
        x2 = int(x2) + (1 if int(x2) >= int(x1) else -1) * steps["X", layer]
    break
else:
    sys.exit(f"{path}: no straight segment on a net off the list")

old = match.group(0)
new = f"+ ROUTED {layer} ( {x1} {y1} ) ( {x2} {y2} )\n"
line = text.count("\n", 0, match.start()) + 1
with open(path, "wb") as handle:
    handle.write((text[:match.start()] + new + text[match.end():]).encode("ascii"))
print(f"{path}:{line}: net {name} rerouted")
print(f"  was {old.strip()}")
print(f"  now {new.strip()}")
