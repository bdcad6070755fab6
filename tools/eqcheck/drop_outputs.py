#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_outputs.py
# Copy of a netlist with output ports made wires
# ----------------------------------------------------------------------------

import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_outputs: module {top} not found in {source}")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")

kept = ",\n    ".join(name for name in names if name not in ports)
start, end = header.span(1)
text = text[:start] + "\n    " + kept + text[end:]

# The declarations stay as wires inside the module
for port in ports:
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {port}")

open(target, "w").write(text)
