# ============================================================================
# gds.py
# GDS stream of the final DEF with the cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
vt_flavours = ["L", "R", "SL"]
macro_names = ["fakeram_256x64", "fakeram7_64x256"]

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF paths are absolute, because KLayout counts relative ones from the
# DEF's folder and drops the vias it cannot find with only a warning
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavours]
    + [os.path.join(lef_dir, f"{name}.lef") for name in macro_names]
)

layout = kdb.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cell views from the LEF are replaced by the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vt_flavours:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))

# ----------------------------------------------------------------------------
# Top cell and its hierarchy only
# ----------------------------------------------------------------------------

stream = kdb.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {args.top}")
        errors += 1

via_cells = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("gds: ERROR the DEF brought no via cells")
    errors += 1

stream.write(args.output)
print(f"gds: {args.output}, {stream.cells()} cells, {via_cells} via cells, {errors} errors")
sys.exit(1 if errors else 0)
