#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_changed.py
# Deliberate test bug: the rebuilt base DEF differs
# ----------------------------------------------------------------------------

import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/yushan_est/9_final.def"
text = open(path).read()

# One placed cell moved by one site, as a changed rebuild would
marker = "+ PLACED ( "
start = text.index(marker) + len(marker)
end = text.index(" ", start)
x = int(text[start:end])
open(path, "w").write(text[:start] + str(x + 54) + text[end:])
print(f"{path}: first placed cell moved from x {x} to {x + 54}")
