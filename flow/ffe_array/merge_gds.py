# ----------------------------------------------------------------------
# merge_gds.py: top GDS with the kit cells and the tile layout
# ----------------------------------------------------------------------

import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--tile", required=True)
parser.add_argument("--tile-cell", default="ffe_lane")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------
# Top from its DEF
# ----------------------------------------------------------------------

technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The reader takes LEF paths relative to the DEF's folder, and makes an
# empty stand-in for a macro whose LEF it can't find, so every LEF is
# given by its full path.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

cell_layouts = []
for path in args.gds:
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

# The DEF reader drew the tile from its abstract. The tile's own GDS
# replaces that cell, and the kit cells that it holds replace theirs
# with the same layouts, so that every instance keeps its cell.
tile = layout.cell(args.tile_cell)
if tile is None:
    raise SystemExit(f"merge_gds: the DEF places no {args.tile_cell}")

tile_options = db.LoadLayoutOptions()
tile_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(args.tile, tile_options)

tile = layout.cell(args.tile_cell)
if tile.child_cells() == 0:
    raise SystemExit(f"merge_gds: {args.tile} holds no layout of {args.tile_cell}")
extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if extra:
    raise SystemExit(f"merge_gds: cells outside the top after the merge: {extra[:5]}")

# Every tile must stand where its DEF component puts it, mirrored ones
# included.
with open(args.def_file) as stream:
    text = stream.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
places = re.findall(rf"^\s*- \S+ {args.tile_cell} \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", text, re.M)
if not places:
    raise SystemExit(f"merge_gds: no {args.tile_cell} component in {args.def_file}")
instances = len(places)
boxes = sorted((round(one.dbbox().left, 3), round(one.dbbox().bottom, 3)) for one in top.each_inst()
               if one.cell.name == args.tile_cell)
wanted = sorted((round(int(x) / units, 3), round(int(y) / units, 3)) for x, y in places)
if boxes != wanted:
    raise SystemExit(f"merge_gds: tiles at {boxes}, the DEF places them at {wanted}")

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
if missing:
    raise SystemExit(f"merge_gds: no layout for {len(missing)} cells, first {missing[:5]}")

layout.write(args.out)
print(f"merge_gds: {args.out}, top {top.name}, {instances} instances of {args.tile_cell}, "
      f"{layout.cells()} cells")
