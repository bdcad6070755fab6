#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_in_tied.py
# Deliberate test bug: a scan input tied low
# ----------------------------------------------------------------------------

import re
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build/yushan_est"
netlist = f"{build}/final/yushan_est.v"

# Middle flip-flop of chain 2
with open(f"{build}/scan_chains.tsv") as handle:
    rows = [line.split("\t") for line in handle if line.startswith("2\t")]
name = rows[len(rows) // 2][2]

text = open(netlist).read()
escaped = re.escape("\\" + name) + r"\s+\("
start = re.search(escaped, text).end()
end = text.index(");", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"no scan input on {name}")
with open(netlist, "w") as handle:
    handle.write(text[:start] + cell + text[end:])
print(f"{name}/SI tied low")
