#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# id_release_1_1.py
# Deliberate test bug: the ID register keeps release 1.1's version
# ----------------------------------------------------------------------------

import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/yushan_est_1_2/src/rtl/axi_regs.sv"
text = open(path).read()

# The patched copy's version field back at 0x01
old = "{16'h5945, 8'h12,"
if text.count(old) != 1:
    sys.exit(f"{path}: no single release 1.2 ID value")
open(path, "w").write(text.replace(old, "{16'h5945, 8'h01,"))
print(f"{path}: ID version field set back to 0x01")
