#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_test_enable.py
# Inferred clock gates' test enables joined to test_mode
# ----------------------------------------------------------------------------

import re
import sys

source, target, gate_cell, tie_cell, test_port = sys.argv[1:]
text = open(source).read()

instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
tie_nets = set()
for match in instance.finditer(text):
    if match.group(1).startswith(tie_cell):
        tie_nets.update(re.findall(r"\.\w+\((\S+?)\)", match.group(3)))

# Synthesis ties the test enable of every gate that it infers low. Scan shift
# needs each gate open, so the test enable follows test_mode as in the RTL's
# own gates.
joined = 0
pieces = []
last = 0
for match in instance.finditer(text):
    if match.group(1) != gate_cell:
        continue
    pins = match.group(3)
    enable = re.search(r"\.SE\((\S+?)\)", pins)
    if not enable or enable.group(1) not in tie_nets:
        continue
    start = match.start(3) + enable.start(1)
    end = match.start(3) + enable.end(1)
    pieces.append(text[last:start])
    pieces.append(test_port)
    last = end
    joined += 1
pieces.append(text[last:])

open(target, "w").write("".join(pieces))
print(f"{joined} clock gates take their test enable from {test_port}")
