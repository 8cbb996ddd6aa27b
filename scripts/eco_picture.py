import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--gds', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', action='append', required=True)
parser.add_argument('--cells', required=True, help='eco_cells.txt: cell, master, kind')
parser.add_argument('--out', required=True)
args = parser.parse_args()

# CELL SIZES AND PLACES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

with open(args.cells) as handle:
    kinds = {row['cell']: row['kind'] for row in csv.DictReader(handle, delimiter='\t')}

places = {}
units = 1000
for line in open(args.def_file):
    match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
    if match:
        units = int(match.group(1))
    match = re.match(r'\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
    if match:
        name = match.group(1).replace('\\', '')
        if name in kinds:
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
missing = sorted(set(kinds) - set(places))
if missing:
    raise SystemExit(f'{len(missing)} ECO cells are not in the DEF, such as {missing[0]}')

# PICTURE
# The layout in grey, each ECO cell framed in the colour of its kind and
# drawn a little larger than itself so that single cells show at full-die
# scale.
colours = {'cone': 0xff2020, 'register': 0xffe000, 'clock buffer': 0x00e0ff, 'timing round': 0xff40ff}
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
for layer in view.each_layer():
    layer.fill_color = 0x606060
    layer.frame_color = 0x606060
    layer.dither_pattern = 1
view.zoom_fit()
view.set_config('background-color', '#000000')

markers = []
for name, (master, x, y) in places.items():
    width, height = sizes.get(master, (1.0, 1.0))
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 2.0, y - 2.0, x + width + 2.0, y + height + 2.0))
    marker.color = colours[kinds[name]]
    marker.frame_color = colours[kinds[name]]
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(args.out, 2400, 1515)
print(f'{len(places)} ECO cells marked')
