import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', action='append', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# SPARE CELLS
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

units = None
spares = []
for line in open(args.def_file):
    match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
    if match:
        units = int(match.group(1))
    match = re.match(r'\s*- (spare_\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
    if match:
        spares.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
if units is None or not spares:
    raise SystemExit(f'{args.def_file}: no units or no spare cells')

def kind(master):
    if 'sdfrbp' in master:
        return 'flop'
    if 'tie' in master:
        return 'tie'
    return 'gate'

# PICTURE
# The placed cells in grey from the DEF and its LEF views, each spare cell
# framed a little larger than itself, so that a group shows at full-die
# scale: flops yellow, gates red, ties cyan.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_inst_names = False
options.lefdef_config.produce_pin_names = False
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
for layer in view.each_layer():
    layer.fill_color = 0x505050
    layer.frame_color = 0x505050
    layer.dither_pattern = 1
view.zoom_fit()
view.set_config('background-color', '#000000')
view.set_config('text-visible', 'false')

colours = {'flop': 0xffe000, 'gate': 0xff2020, 'tie': 0x00e0ff}
markers = []
for name, master, x, y in spares:
    width, height = sizes.get(master, (1.0, 1.0))
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 1.5, y - 1.5, x + width + 1.5, y + height + 1.5))
    marker.color = colours[kind(master)]
    marker.frame_color = colours[kind(master)]
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(args.out, 2400, 1515)
print(f'{len(spares)} spare cells marked')
