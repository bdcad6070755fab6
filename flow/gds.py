#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py
# Final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

DESIGN = "yushan_est"
REPO_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


platform_dir = setting("PLATFORM_DIR", os.path.join(setting("FLOW_HOME", ""), "platforms", "asap7"))
build_dir = os.path.abspath(setting("BUILD_DIR", os.path.join(REPO_DIR, "build", DESIGN)))
final_dir = os.path.join(build_dir, "final")
def_file = setting("GDS_DEF", os.path.join(final_dir, DESIGN + ".def"))
gds_file = setting("GDS_FILE", os.path.join(final_dir, DESIGN + ".gds"))

if not os.path.isdir(os.path.join(platform_dir, "lef")):
    sys.exit(f"no ASAP7 platform at '{platform_dir}': set FLOW_HOME or PLATFORM_DIR")

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_256x256.lef"),
]
cell_gds_files = [
    os.path.join(platform_dir, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform_dir, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    os.path.join(platform_dir, "gds", "asap7sc7p5t_28_R_220121a.gds"),
]

# The platform ships no layout of the SRAM. Its cell stays empty, so sign-off
# takes it as a black box with the pins of its LEF.
black_boxes = re.compile(r"fakeram7_256x256$")

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, and a
# missing LEF only warns and drops the vias, so every LEF is given in full.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(DESIGN)
if top is None:
    sys.exit(f"{def_file} holds no cell {DESIGN}")

# Cells keep only their name, and the vias that the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in cell_gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(DESIGN)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if black_boxes.match(cell.name):
        print(f"black box without layout: {cell.name}")
    else:
        print(f"error: no layout for cell {cell.name}")
        errors += 1

for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"{errors} error(s), {gds_file} not written")

os.makedirs(os.path.dirname(gds_file), exist_ok=True)
merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells, dbu {merged.dbu} um")
