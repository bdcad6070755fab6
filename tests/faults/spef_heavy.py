#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_heavy.py
# Deliberate test bug: every SPEF capacitance doubled
# ----------------------------------------------------------------------------

import os
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build/yushan_est"
spef = f"{build}/final/yushan_est.spef"
scale = 2.0

# Net totals and the entries of each *CAP section
section = None
with open(spef) as source, open(spef + ".new", "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * scale:.6g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)
os.replace(spef + ".new", spef)
print(f"capacitances of {spef} scaled by {scale}")
