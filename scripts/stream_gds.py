#!/usr/bin/env python3
# =====================================================================
# stream_gds.py   Routed DEF and cell layouts to one GDS
# =====================================================================

"""Usage: stream_gds.py --def DEF --lyt LYT --lef LEF... --gds GDS... --out OUT [--empty NAME...]

Runs in a Python that has the klayout module. Cells named by --empty may
have no layout (the kit ships none for the SRAM); every other cell of the
DEF must find its layout in one of the GDS files.
"""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"stream_gds: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--empty", nargs="*", default=[])
arguments = parser.parse_args()

# ---------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------

# The technology file names its LEF by a path relative to the DEF's own
# folder, and a DEF read from elsewhere then loses its vias with only a
# warning. The LEF files are given here by absolute path instead.
technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = tops[0]
used = {layout.cell(index).name for index in top.called_cells()}

# ---------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------

# Each placeholder cell of the DEF takes the drawn cell of the same name.
# The libraries bring every cell they hold, and the unused ones are
# removed again.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.gds:
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        if name not in arguments.empty:
            missing.append(name)
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

# ---------------------------------------------------------------------
# Checks and output
# ---------------------------------------------------------------------

# Every layer of the routed wiring must have come through, the vias too,
# which the DEF reader draws in via cells of their own.
def has_shapes(cell, index):
    shapes = cell.begin_shapes_rec(index)
    return not shapes.at_end()


layers = {info.name: index for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}
for name in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
             "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]:
    if name not in layers or not has_shapes(top, layers[name]):
        fail(f"the layout has no shapes on {name}")

# No time stamps, so that the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"stream_gds: {arguments.out}, {len(used)} cell kinds, "
      f"{len(missing) + len([name for name in used if name in arguments.empty])} without layout")
