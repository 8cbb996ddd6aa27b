import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF READER
# Every cell is taken from the kit's GDS, never drawn from its LEF, and only
# wires, vias, pins and labels are streamed. Blockages, obstructions and
# outlines have no place in a mask layout.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.macro_layout_files = args.gds
lefdef.macro_resolution_mode = 2
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_pins = True
lefdef.produce_lef_labels = True
lefdef.produce_fills = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False

# The map file names only the routing layers, so the cells' own layers
# would be dropped without this.
options.create_other_layers = True

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
# A cell that no GDS holds would be written empty, and DRC would pass a
# layout with holes in it. The RAMs' GDS holds a few empty cells of its own.
empty_in_kit = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    empty_in_kit |= {cell.name for cell in source.each_cell() if cell.is_empty()}

top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.def_file}")
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).name not in empty_in_kit)
if empty:
    sys.exit(f"{len(empty)} cells have no layout, such as {empty[0]}")

# No time stamps, so that the same layout always streams to the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
instances = sum(1 for _ in top.each_inst())
print(f"streamed {instances} instances of {len(list(top.called_cells()))} cells")
