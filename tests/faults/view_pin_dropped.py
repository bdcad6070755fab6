#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_pin_dropped.py
# Deliberate test bug: est_last taken out of the fast Liberty view
# ----------------------------------------------------------------------------

import sys

view = sys.argv[1] if len(sys.argv) > 1 else "views/yushan_est_fast.lib"
text = open(view).read()

start = text.index('pin("est_last")')
depth = 0
for end in range(text.index("{", start), len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break

open(view, "w").write(text[:start] + text[end + 1:])
