import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--gds', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', action='append', required=True)
parser.add_argument('--connections', required=True, help='metal_connections.tsv of the change')
parser.add_argument('--wires', required=True, help='the changed nets wiring as encoder steps')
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

with open(args.connections) as handle:
    used = {row['instance'].replace('\\', '') for row in csv.DictReader(handle, delimiter='\t')
            if row['instance'].startswith('spare_')}

places = {}
units = 1000
for line in open(args.def_file):
    match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
    if match:
        units = int(match.group(1))
    match = re.match(r'\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
    if match:
        name = match.group(1).replace('\\', '')
        if name in used:
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
missing = sorted(used - set(places))
if missing:
    raise SystemExit(f'{len(missing)} used spares are not in the DEF, such as {missing[0]}')

# WIRES
# Each segment of a changed net, between two points of one path.
segments = []
previous = None
for line in open(args.wires):
    words = line.split()
    if not words:
        continue
    if words[0] in ('net', 'path'):
        previous = None
    elif words[0] == 'point':
        point = (int(words[1]) / units, int(words[2]) / units)
        if previous:
            segments.append((previous, point))
        previous = point
if not segments:
    raise SystemExit('the wire list holds no segment')

# PICTURE
# The layout in grey, the new wires in red and the used spares framed in
# yellow, both drawn wider than they are so that they show at full-die scale.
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
for (x1, y1), (x2, y2) in segments:
    marker = lay.Marker(view)
    marker.set(db.DBox(min(x1, x2) - 1.5, min(y1, y2) - 1.5, max(x1, x2) + 1.5, max(y1, y2) + 1.5))
    marker.color = 0xff2020
    marker.frame_color = 0xff2020
    marker.dither_pattern = 0
    markers.append(marker)
for name, (master, x, y) in places.items():
    width, height = sizes.get(master, (1.0, 1.0))
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 6.0, y - 6.0, x + width + 6.0, y + height + 6.0))
    marker.color = 0xffe000
    marker.frame_color = 0xffe000
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(args.out, 2400, 1515)
print(f'{len(places)} used spares and {len(segments)} wire segments marked')
