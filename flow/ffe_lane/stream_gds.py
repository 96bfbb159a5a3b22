# ----------------------------------------------------------------------
# stream_gds.py: final DEF streamed to GDS with the kit cells
# ----------------------------------------------------------------------

import argparse
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer map and reader settings
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF, which would drop
# every via when the DEF lies elsewhere, so all LEFs are given in full.
config.lef_files = args.lef
config.read_lef_with_def = False

# Cells
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

# Stream
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"stream_gds: no layout for {len(missing)} cells, first {missing[:5]}")

layout.write(args.out)
print(f"stream_gds: {args.out}, top {top.name}, {layout.cells()} cells")
