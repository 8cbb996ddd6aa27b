#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
import traceback
from collections import defaultdict
from types import SimpleNamespace

COLUMNS = 11
TILE_ROWS = 7

# GROUP CONTENTS
# Cell name within the group and its master. The flops and the tie-high
# cell that holds their reset stand only in groups near a unit gate.
FLOP_CELLS = {
    "flop_0": "sg13g2_sdfrbp_1",
    "flop_1": "sg13g2_sdfrbp_1",
    "tiehi_0": "sg13g2_tiehi",
}
GATE_CELLS = {
    "nand2_0": "sg13g2_nand2_2",
    "nand2_1": "sg13g2_nand2_2",
    "inv_0": "sg13g2_inv_2",
    "nor2_0": "sg13g2_nor2_2",
    "nor2_1": "sg13g2_nor2_2",
    "inv_1": "sg13g2_inv_2",
    "and2_0": "sg13g2_and2_2",
    "or2_0": "sg13g2_or2_2",
    "mux2_0": "sg13g2_mux2_2",
    "xor2_0": "sg13g2_xor2_1",
    "a21oi_0": "sg13g2_a21oi_1",
    "o21ai_0": "sg13g2_o21ai_1",
    "buf_0": "sg13g2_buf_4",
    "delay_0": "sg13g2_dlygate4sd3_1",
}
TIELO_CELLS = {f"tielo_{index}": "sg13g2_tielo" for index in range(4)}
GROUP_CELLS = {**GATE_CELLS, **TIELO_CELLS}
GROUP_CELLS_WITH_FLOPS = {**GROUP_CELLS, **FLOP_CELLS}

SPARE_NAME = re.compile(r"^spare_(\d\d)_(\d\d)_([a-z0-9]+_\d+)$")

ALLOWED_GATES = ("u_point_gate", "u_column_gate", "u_splat_gate", "u_drain_gate", "u_bist_gate",
                 "u_registers.u_bank_clock_gate")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp")
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_PORT = "clk"

FILLER = re.compile(r"^sg13g2_(fill|decap)_")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")

SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}


def read_lef(path, macros, sites):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read LEF {path}: {error.strerror}")

    macro = None
    site = None
    pin = None
    nested = 0
    definitions = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        for statement in line.split("#", 1)[0].split(";"):
            words = statement.split()
            if not words:
                continue
            keyword = words[0]

            if definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None:
                if keyword == "PROPERTYDEFINITIONS":
                    definitions = True
                    continue
                if keyword == "MACRO":
                    if len(words) != 2:
                        raise ParseError(f"{where}: cannot read: {line.strip()}")
                    macro = Macro(words[1])
                elif keyword == "SITE" and len(words) == 2:
                    site = words[1]
                continue

            if site is not None:
                if keyword == "SIZE":
                    sites[site] = parse_size(words, where, line)
                elif keyword == "END":
                    if words[1:] != [site]:
                        raise ParseError(f"{where}: site {site} ends as {' '.join(words[1:])}")
                    if site not in sites:
                        raise ParseError(f"{where}: site {site} has no SIZE")
                    site = None
                continue

            if keyword in ("PORT", "OBS"):
                nested += 1
            elif keyword == "END" and len(words) == 1:
                if not nested:
                    raise ParseError(f"{where}: END outside a PORT or OBS in macro {macro.name}")
                nested -= 1
            elif nested:
                continue
            elif keyword == "PIN":
                if len(words) != 2:
                    raise ParseError(f"{where}: cannot read: {line.strip()}")
                pin = {"direction": None, "use": "SIGNAL"}
                macro.pins[words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                    raise ParseError(f"{where}: cannot read: {line.strip()}")
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                if len(words) != 2:
                    raise ParseError(f"{where}: cannot read: {line.strip()}")
                pin["use"] = words[1]
            elif keyword == "CLASS":
                if len(words) < 2:
                    raise ParseError(f"{where}: cannot read: {line.strip()}")
                macro.kind = " ".join(words[1:])
            elif keyword == "SIZE":
                macro.size = parse_size(words, where, line)
            elif keyword == "END":
                if pin is not None and len(words) == 2 and words[1] in macro.pins:
                    pin = None
                elif words[1:] == [macro.name]:
                    if macro.kind is None or macro.size is None:
                        raise ParseError(f"{where}: macro {macro.name} has no CLASS or SIZE")
                    for name, fields in macro.pins.items():
                        if fields["direction"] is None and fields["use"] not in ("POWER", "GROUND"):
                            raise ParseError(f"{where}: pin {name} of {macro.name} has no DIRECTION")
                    macros[macro.name] = macro
                    macro = None
                else:
                    raise ParseError(f"{where}: unexpected {statement.strip()} in macro {macro.name}")
    if macro is not None or site is not None:
        raise ParseError(f"{path}: ends inside {'macro ' + macro.name if macro else 'site ' + site}")


def parse_size(words, where, line):
    if len(words) != 4 or words[2] != "BY":
        raise ParseError(f"{where}: cannot read: {line.strip()}")
    try:
        return float(words[1]), float(words[3])
    except ValueError:
        raise ParseError(f"{where}: cannot read: {line.strip()}")


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "box")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.box = None


class Design:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.blockages = []


def def_statements(path):
    # Yields each statement with the line it starts on. A section's END line
    # carries no semicolon and stands alone.
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    tokens = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END":
                yield number, words
                continue
            if not tokens:
                start = number
            for word in words:
                tokens.append(word)
                if word == ";":
                    yield start, tokens
                    tokens = []
                    start = number
    if tokens:
        raise ParseError(f"{path}:{start}: statement without its semicolon at the end of the file")


def read_def(path):
    design = Design()
    section = None
    expected = 0
    found = 0
    finished = False
    for number, tokens in def_statements(path):
        where = f"{path}:{number}"
        keyword = tokens[0]
        if section is None:
            if keyword == "END":
                if tokens[1:] == ["DESIGN"]:
                    finished = True
                    break
                raise ParseError(f"{where}: {' '.join(tokens)} outside a section")
            if keyword == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5:
                    raise ParseError(f"{where}: cannot read: {' '.join(tokens)}")
                design.dbu = int(tokens[3])
            elif keyword == "ROW":
                try:
                    design.rows.append(parse_row(tokens, where))
                except IndexError:
                    raise ParseError(f"{where}: cannot read: {' '.join(tokens)}")
            elif len(tokens) == 3 and tokens[1].isdigit() and tokens[2] == ";":
                section = keyword
                expected = int(tokens[1])
                found = 0
            elif keyword in ("PROPERTYDEFINITIONS", "BUSBITCHARS", "DIVIDERCHAR", "VERSION", "DESIGN",
                             "DIEAREA", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"):
                if keyword == "PROPERTYDEFINITIONS":
                    section = keyword
            else:
                raise ParseError(f"{where}: cannot read: {' '.join(tokens[:8])}")
            continue

        if keyword == "END":
            if tokens[1:] != [section]:
                raise ParseError(f"{where}: {' '.join(tokens)} inside section {section}")
            if section in ("COMPONENTS", "NETS", "BLOCKAGES") and found != expected:
                raise ParseError(f"{where}: section {section} holds {found} statements, its header says {expected}")
            section = None
            continue
        if section not in ("COMPONENTS", "NETS", "BLOCKAGES"):
            continue
        if keyword != "-" or len(tokens) < 3:
            raise ParseError(f"{where}: cannot read in {section}: {' '.join(tokens[:8])}")
        found += 1
        try:
            if section == "COMPONENTS":
                component = parse_component(tokens, where)
                if component.name in design.components:
                    raise ParseError(f"{where}: component {component.name} is listed twice")
                design.components[component.name] = component
            elif section == "NETS":
                name, connections = parse_net(tokens, where)
                if name in design.nets:
                    raise ParseError(f"{where}: net {name} is listed twice")
                design.nets[name] = connections
            else:
                blockage = parse_blockage(tokens, where)
                if blockage:
                    design.blockages.append(blockage)
        except IndexError:
            raise ParseError(f"{where}: statement cut short in {section}: {' '.join(tokens[:8])}")

    if not finished:
        raise ParseError(f"{path}: no END DESIGN" + (f", section {section} is open" if section else ""))
    if design.dbu is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design.rows:
        raise ParseError(f"{path}: no ROW")
    if not design.components:
        raise ParseError(f"{path}: no COMPONENTS")
    if not design.nets:
        raise ParseError(f"{path}: no NETS")
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in design.components:
                raise ParseError(f"{path}: net {net} names the missing component {instance}")
            design.pin_net[(instance, pin)] = net
    return design


def number_at(tokens, index, where):
    try:
        return int(tokens[index])
    except (IndexError, ValueError):
        raise ParseError(f"{where}: cannot read: {' '.join(tokens[:12])}")


def parse_row(tokens, where):
    # ROW name site x y orient [DO n BY m [STEP dx dy]] ;
    if len(tokens) < 7:
        raise ParseError(f"{where}: cannot read: {' '.join(tokens)}")
    row = {"name": tokens[1], "site": tokens[2], "x": number_at(tokens, 3, where), "y": number_at(tokens, 4, where),
           "orient": tokens[5], "columns": 1, "lines": 1, "step_x": 0, "step_y": 0}
    index = 6
    if tokens[index] == "DO":
        if tokens[index + 2] != "BY":
            raise ParseError(f"{where}: cannot read: {' '.join(tokens)}")
        row["columns"] = number_at(tokens, index + 1, where)
        row["lines"] = number_at(tokens, index + 3, where)
        index += 4
        if tokens[index] == "STEP":
            row["step_x"] = number_at(tokens, index + 1, where)
            row["step_y"] = number_at(tokens, index + 2, where)
            index += 3
    if tokens[index] not in (";", "+"):
        raise ParseError(f"{where}: cannot read: {' '.join(tokens)}")
    return row


def parse_component(tokens, where):
    component = Component(tokens[1], tokens[2])
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"{where}: cannot read component {component.name}: {' '.join(tokens)}")
        option = tokens[index + 1]
        index += 2
        if option in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise ParseError(f"{where}: cannot read the location of {component.name}")
            component.status = option
            component.x = number_at(tokens, index + 1, where)
            component.y = number_at(tokens, index + 2, where)
            component.orient = tokens[index + 4]
            if component.orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ParseError(f"{where}: {component.name} has the orientation {component.orient}")
            index += 5
        elif option == "UNPLACED":
            component.status = option
        elif option in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif option == "REGION":
            if tokens[index] == "(":
                index = tokens.index(")", tokens.index(")", index) + 1) + 1
            else:
                index += 1
        elif option == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif option == "ROUTEHALO":
            index += 3
        elif option == "PROPERTY":
            index += 2
        else:
            raise ParseError(f"{where}: component {component.name} has the option {option}")
        if index >= len(tokens):
            raise ParseError(f"{where}: cannot read component {component.name}")
    return component


NET_OPTIONS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "COVER", "FIXED", "ROUTED", "NOSHIELD",
               "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}


def parse_net(tokens, where):
    name = tokens[1]
    connections = []
    index = 2
    while tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ParseError(f"{where}: cannot read a connection of net {name}: {' '.join(tokens[index:index + 6])}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
        if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2
    if tokens[index] not in ("+", ";"):
        raise ParseError(f"{where}: cannot read net {name} at {' '.join(tokens[index:index + 6])}")
    while index < len(tokens) - 1:
        if tokens[index] == "+" and tokens[index + 1] not in NET_OPTIONS:
            raise ParseError(f"{where}: net {name} has the option {tokens[index + 1]}")
        index += 1
    return name, connections


def parse_blockage(tokens, where):
    # Only placement blockages are kept, as (soft, x1, y1, x2, y2)
    if tokens[1] == "LAYER":
        return None
    if tokens[1] != "PLACEMENT" or "RECT" not in tokens:
        raise ParseError(f"{where}: cannot read blockage: {' '.join(tokens)}")
    index = tokens.index("RECT")
    shape = [tokens[index + offset] for offset in (1, 4, 5, 8, 9)] if len(tokens) > index + 9 else []
    if shape != ["(", ")", "(", ")", ";"]:
        raise ParseError(f"{where}: cannot read blockage, or it has more than one shape: {' '.join(tokens)}")
    x1, y1 = number_at(tokens, index + 2, where), number_at(tokens, index + 3, where)
    x2, y2 = number_at(tokens, index + 6, where), number_at(tokens, index + 7, where)
    return "SOFT" in tokens[2:index], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def plain(name):
    return name.replace("\\", "")


# GEOMETRY
def place_boxes(design, macros):
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise ParseError(f"component {component.name} has the master {component.master}, which no LEF holds")
        if component.status == "UNPLACED":
            continue
        width, height = (round(size * design.dbu) for size in macro.size)
        if component.orient in SWAPPED_ORIENTATIONS:
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def manhattan(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def core_area(design):
    boxes = [row_box(row, design) for row in design.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def row_box(row, design):
    width, height = design.site_sizes[row["site"]]
    columns_span = (row["columns"] - 1) * row["step_x"] + width
    lines_span = (row["lines"] - 1) * row["step_y"] + height
    return row["x"], row["y"], row["x"] + columns_span, row["y"] + lines_span


def row_segments(design):
    # One entry a line of sites: (y, height, x of the first site, site width,
    # sites). A row of several lines gives several entries.
    segments = []
    for row in design.rows:
        width, height = design.site_sizes[row["site"]]
        if row["lines"] > 1 and row["columns"] > 1:
            raise ParseError(f"row {row['name']} has {row['columns']} by {row['lines']} sites")
        if row["lines"] > 1:
            for line in range(row["lines"]):
                segments.append((row["y"] + line * row["step_y"], height, row["x"], width, 1))
        else:
            step = row["step_x"] or width
            if step != width:
                raise ParseError(f"row {row['name']} steps {step} between sites {width} wide")
            segments.append((row["y"], height, row["x"], width, row["columns"]))
    return segments


def free_ranges(segments, boxes):
    # Sites that no box overlaps, as (segment, first, last) ranges
    by_y = defaultdict(list)
    for index, segment in enumerate(segments):
        by_y[segment[0]].append(index)
    ys = sorted(by_y)
    covered = defaultdict(list)
    tallest = max(segment[1] for segment in segments)
    for x1, y1, x2, y2 in boxes:
        low = bisect.bisect_left(ys, y1 - tallest + 1)
        for y in ys[low:]:
            if y >= y2:
                break
            for index in by_y[y]:
                row_y, height, start, width, sites = segments[index]
                if row_y + height <= y1:
                    continue
                first = max(0, (x1 - start) // width)
                last = min(sites - 1, -(-(x2 - start) // width) - 1)
                if first <= last:
                    covered[index].append((first, last))
    ranges = []
    for index, segment in enumerate(segments):
        position = 0
        for first, last in sorted(covered[index]):
            if first > position:
                ranges.append((index, position, first - 1))
            position = max(position, last + 1)
        if position < segment[4]:
            ranges.append((index, position, segment[4] - 1))
    return ranges


# GRID
class Grid:
    def __init__(self, core, columns, rows):
        self.core = core
        self.columns = columns
        self.rows = rows
        self.width = (core[2] - core[0]) / columns
        self.height = (core[3] - core[1]) / rows

    def tile_box(self, column, row):
        # Rounded as the insertion rounds them
        return (round(self.core[0] + column * self.width), round(self.core[1] + row * self.height),
                round(self.core[0] + (column + 1) * self.width), round(self.core[1] + (row + 1) * self.height))

    def tile_of(self, point):
        for column in range(self.columns):
            for row in range(self.rows):
                left, bottom, right, top = self.tile_box(column, row)
                if left <= point[0] < right and bottom <= point[1] < top:
                    return column, row
        return None


def tiles_with_free_sites(grid, segments, ranges):
    # A line of sites belongs to the tile row that holds its middle, and a
    # free range to every tile column that it overlaps.
    tiles = set()
    for index, first, last in ranges:
        y, height, start, width, _ = segments[index]
        middle = y + height / 2
        left = start + first * width
        right = start + (last + 1) * width
        for column in range(grid.columns):
            for row in range(grid.rows):
                x1, y1, x2, y2 = grid.tile_box(column, row)
                if y1 <= middle < y2 and left < x2 and right > x1:
                    tiles.add((column, row))
    return tiles


# REPORT AND CHECKS
class Checks:
    def __init__(self, out):
        self.out = out
        self.results = []

    def record(self, name, misses, summary):
        if misses:
            self.out.append(f"MISS {name}: {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
            self.out.extend(f"    {miss}" for miss in misses)
        else:
            self.out.append(f"PASS {name}: {summary}")
        self.results.append((name, not misses))

    def verdict(self):
        missed = [name for name, passed in self.results if not passed]
        if missed:
            return f"spare cells: MISS ({len(missed)} of {len(self.results)} checks: {', '.join(missed)})"
        return f"spare cells: PASS ({len(self.results)} checks)"


def trace_clock(design, flop):
    # Follows the flop's clock net back through buffers and inverters to a
    # clock gate or the clock port: (source, kind, nets passed).
    net = design.pin_net.get((flop, "CLK"))
    if net is None:
        return None, "open", []
    passed = []
    while len(passed) < 64:
        passed.append(net)
        connections = design.nets[net]
        ports = [pin for instance, pin in connections if instance == "PIN"]
        drivers = [(instance, pin) for instance, pin in connections
                   if instance != "PIN" and design.macros[design.components[instance].master].pins.get(pin, {})
                   .get("direction") == "OUTPUT"]
        if ports and drivers or len(drivers) > 1 or len(ports) > 1:
            return net, "several drivers", passed
        if ports:
            return f"port {ports[0]}", "port" if ports[0] == CLOCK_PORT else "other port", passed
        if not drivers:
            return net, "undriven", passed
        instance = drivers[0][0]
        master = design.components[instance].master
        if CLOCK_GATE.match(master):
            return plain(instance), "gate", passed
        if not CLOCK_REPEATER.match(master):
            return plain(instance), f"driven by {master}", passed
        net = design.pin_net.get((instance, "A"))
        if net is None:
            return plain(instance), "repeater with an open input", passed
    return net, "loop", passed


def gate_name(instance):
    # A unit gate is named by its wrapper, whose cell is u_cell
    return instance[:-len(".u_cell")] if instance and instance.endswith(".u_cell") else instance


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read chains {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        raise ParseError(f"{path}:1: the header is not chain, clock, position, instance")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ParseError(f"{path}:{number}: cannot read: {line}")
        if fields[3] in chains:
            raise ParseError(f"{path}:{number}: {fields[3]} stands in two chains")
        chains[fields[3]] = (int(fields[0]), fields[1], int(fields[2]))
    return chains


REGISTER_RANGE = re.compile(r"^# (\S+) registers (\d+) (.+): earliest (\S+) latest (\S+) ns$")


def read_arrivals(path):
    arrivals = {}
    ranges = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read arrivals {path}: {error.strerror}")
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            match = REGISTER_RANGE.match(line)
            if match:
                ranges.append(line[2:])
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["instance", "arrival_ns"]:
                raise ParseError(f"{path}:{number}: the header is not instance, arrival_ns")
            header = fields
            continue
        if len(fields) != 2:
            raise ParseError(f"{path}:{number}: cannot read: {line}")
        if fields[1] == "none":
            value = None
        else:
            try:
                value = float(fields[1])
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read the arrival: {line}")
        if fields[0] in arrivals:
            raise ParseError(f"{path}:{number}: {fields[0]} is listed twice")
        arrivals[fields[0]] = value
    if header is None:
        raise ParseError(f"{path}: no header")
    return arrivals, ranges


CONNECTION_ACTIONS = ("cut", "make")


def read_connections(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read connections {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["action", "instance", "pin", "net"]:
        raise ParseError(f"{path}:1: the header is not action, instance, pin, net")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in CONNECTION_ACTIONS or not all(fields[1:]):
            raise ParseError(f"{path}:{number}: cannot read: {line}")
        if tuple(fields) in rows:
            raise ParseError(f"{path}:{number}: listed twice: {line}")
        rows.append(tuple(fields))
    return rows


def micron(value, design):
    return value / design.dbu


def load(arguments):
    macros = {}
    sites = {}
    for path in arguments.lef:
        read_lef(path, macros, sites)
    design = read_def(arguments.def_file)
    design.macros = macros
    design.site_sizes = {}
    for row in design.rows:
        if row["site"] not in sites:
            raise ParseError(f"row {row['name']} has the site {row['site']}, which no LEF holds")
        design.site_sizes[row["site"]] = tuple(round(size * design.dbu) for size in sites[row["site"]])
    place_boxes(design, macros)

    # What the report and the checks read off the layout
    survey = SimpleNamespace()
    survey.design = design
    survey.chains = read_chains(arguments.chains) if arguments.chains else None
    survey.arrivals, survey.register_ranges = read_arrivals(arguments.arrivals) if arguments.arrivals else (None, [])
    survey.grid = Grid(core_area(design), arguments.columns, arguments.tile_rows)

    # Groups by the XX_YY of their names
    survey.spares = {name: component for name, component in design.components.items() if name.startswith("spare_")}
    survey.groups = defaultdict(dict)
    survey.misnamed = []
    for name, component in sorted(survey.spares.items()):
        match = SPARE_NAME.match(name)
        if not match or int(match.group(1)) >= arguments.columns or int(match.group(2)) >= arguments.tile_rows:
            survey.misnamed.append(name)
            continue
        if component.box is None:
            raise ParseError(f"spare cell {name} is unplaced")
        survey.groups[f"{match.group(1)}_{match.group(2)}"][match.group(3)] = component

    # Spares that a metal change has used, by the file's rows
    survey.connections = read_connections(arguments.used) if arguments.used else None
    grouped = {component.name for cells in survey.groups.values() for component in cells.values()}
    survey.used = {instance for _, instance, _, _ in survey.connections or [] if instance in grouped}

    survey.centres = {}
    survey.tiles = {}
    for group, cells in survey.groups.items():
        boxes = [component.box for component in cells.values()]
        survey.centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                 (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        survey.tiles[group] = survey.grid.tile_of(survey.centres[group])

    survey.flops = {component.name: component for cells in survey.groups.values()
                    for cell, component in cells.items() if cell.startswith("flop_")}
    survey.clocks = {flop: trace_clock(design, flop) for flop in survey.flops}

    # Logic cells and the nearest group to each
    survey.logic = []
    survey.left_out = defaultdict(int)
    for name, component in design.components.items():
        macro = macros[component.master]
        if not macro.kind.startswith("CORE"):
            survey.left_out[f"{macro.kind.split()[0].lower()} {component.master}"] += 1
        elif name in survey.spares:
            survey.left_out["spare cells"] += 1
        elif FILLER.match(component.master) or macro.kind == "CORE SPACER":
            survey.left_out["fill and decap cells"] += 1
        elif ANTENNA.match(component.master) or macro.kind == "CORE ANTENNACELL":
            survey.left_out["antenna diodes"] += 1
        elif TIE.match(component.master) or macro.kind in ("CORE TIEHIGH", "CORE TIELOW"):
            survey.left_out["tie cells"] += 1
        elif component.box is None:
            raise ParseError(f"logic cell {name} is unplaced")
        else:
            survey.logic.append((name, centre(component.box)))

    centres = list(survey.centres.items())
    survey.nearest = []
    for name, point in survey.logic:
        distance, group = min(((manhattan(point, spot), group) for group, spot in centres),
                              default=(float("inf"), "-"))
        survey.nearest.append((distance, name, group))
    survey.nearest.sort(reverse=True)

    flop_centres = [(name, centre(component.box)) for name, component in survey.flops.items()]
    survey.flop_worst = max(((min((manhattan(point, spot), flop) for flop, spot in flop_centres), name)
                             for name, point in survey.logic), default=None) if flop_centres else None

    # Free sites, and those outside the placement blockages
    survey.segments = row_segments(design)
    covering = [component.box for component in design.components.values()
                if component.box is not None and not FILLER.match(component.master)
                and macros[component.master].kind != "CORE SPACER"]
    survey.free_ranges = free_ranges(survey.segments, covering)
    survey.open_ranges = free_ranges(survey.segments, covering + [blockage[1:] for blockage in design.blockages])
    return survey


def write_survey(survey, arguments, out):
    design = survey.design
    macros = design.macros
    out.append(f"design {arguments.def_file}")

    out.append("")
    out.append("SPARE CELLS")
    out.append(f"{len(survey.groups)} groups, {len(survey.spares)} spare cells")
    out.append("")
    kinds = defaultdict(int)
    for component in survey.spares.values():
        kinds[component.master] += 1
    total_area = 0.0
    out.append(f"{'master':<24} {'cells':>6} {'area_um2':>10}")
    for master in sorted(kinds):
        width, height = macros[master].size
        area = kinds[master] * width * height
        total_area += area
        out.append(f"{master:<24} {kinds[master]:>6} {area:>10.2f}")
    out.append(f"{'total':<24} {len(survey.spares):>6} {total_area:>10.2f}")

    out.append("")
    out.append(f"{'group':<6} {'tile':<6} {'x_um':>9} {'y_um':>9} {'cells':>5} {'flops':>5}  clock gate")
    for group in sorted(survey.groups):
        cells = survey.groups[group]
        tile = survey.tiles[group]
        gates = sorted({gate_name(survey.clocks[component.name][0])
                        for cell, component in cells.items() if cell.startswith("flop_")})
        x, y = survey.centres[group]
        out.append(f"{group:<6} {'%02d_%02d' % tile if tile else '-':<6} {micron(x, design):>9.2f} "
                   f"{micron(y, design):>9.2f} {len(cells):>5} "
                   f"{sum(1 for cell in cells if cell.startswith('flop_')):>5}  {' '.join(gates) or '-'}")

    out.append("")
    out.append("DISTANCES")
    out.append(f"{len(survey.logic)} logic cells, measured from the centre of each. Left out: "
               + ", ".join(f"{kind} ({count})" for kind, count in sorted(survey.left_out.items())))
    if survey.nearest:
        distance, name, group = survey.nearest[0]
        out.append(f"largest distance to the nearest group centre: {micron(distance, design):.2f} um, "
                   f"from {plain(name)} to group {group}")
    if survey.flop_worst:
        (distance, flop), name = survey.flop_worst
        out.append(f"largest distance to the nearest spare flop: {micron(distance, design):.2f} um, "
                   f"from {plain(name)} to {flop}")
    else:
        out.append("largest distance to the nearest spare flop: no spare flops")

    out.append("")
    out.append("FREE SITES")
    total_sites = sum(segment[4] for segment in survey.segments)
    free_sites = sum(last - first + 1 for _, first, last in survey.free_ranges)
    open_sites = sum(last - first + 1 for _, first, last in survey.open_ranges)
    out.append(f"{free_sites} of {total_sites} sites free, {100.0 * free_sites / total_sites:.2f}% of the row area "
               f"(fill and decap cells count as free)")
    site_areas = {segment[3] * segment[1] for segment in survey.segments}
    if len(site_areas) == 1:
        area = site_areas.pop() / design.dbu / design.dbu
        out.append(f"{free_sites * area:.1f} of {total_sites * area:.1f} um2")
    out.append(f"{open_sites} of the free sites lie outside the {len(design.blockages)} placement blockages")

    out.append("")
    out.append("SPARE FLOPS")
    out.append(f"{'flop':<22} {'clock net':<28} {'gate':<30} {'levels':>6} {'chain':>5} {'pos':>5} {'arrival_ns':>10}")
    for flop in sorted(survey.flops):
        source, kind, passed = survey.clocks[flop]
        chain = survey.chains.get(flop) if survey.chains else None
        arrival = survey.arrivals.get(flop) if survey.arrivals is not None else None
        out.append(f"{flop:<22} {plain(passed[0]) if passed else '-':<28} "
                   f"{(gate_name(source) if kind in ('gate', 'port') else f'{kind}: {source}'):<30} "
                   f"{max(len(passed) - 1, 0):>6} "
                   f"{chain[0] if chain else '-':>5} {chain[2] if chain else '-':>5} "
                   f"{'%.4f' % arrival if arrival is not None else '-':>10}")
    out.extend(survey.register_ranges)


def write_used(survey, arguments, out):
    design = survey.design
    rows = defaultdict(dict)
    for action, instance, pin, net in survey.connections:
        rows[(instance, pin)][action] = plain(net)
    others = sum(1 for _, instance, _, _ in survey.connections if instance not in survey.used)
    out.append("")
    out.append("USED")
    out.append(f"{len(survey.used)} spare cells used, as {arguments.used} gives them "
               f"({len(survey.connections)} rows, {others} on other cells)")
    out.append(f"{'cell':<22} {'master':<18} {'pin':<8} {'net':<36} in the file")
    for name in sorted(survey.used):
        component = design.components[name]
        first = True
        for pin, fields in sorted(design.macros[component.master].pins.items()):
            if fields["use"] in ("POWER", "GROUND"):
                continue
            net = design.pin_net.get((name, pin))
            actions = rows.get((name, pin), {})
            change = ", ".join(part for part in ("made" if "make" in actions else "",
                                                 f"cut from {actions['cut']}" if "cut" in actions else "") if part)
            out.append(f"{name if first else '':<22} {component.master if first else '':<18} {pin:<8} "
                       f"{plain(net) if net else '-':<36} {change or '-'}")
            first = False


def write_spares_left(survey, out):
    # Logic cells by kind, the index dropped from the cell name
    kinds = list(dict.fromkeys(cell.rsplit("_", 1)[0] for cell in (*GATE_CELLS, *FLOP_CELLS)
                               if not cell.startswith("tie")))
    table = {}
    for group, cells in survey.groups.items():
        counts = {}
        for cell, component in cells.items():
            kind = cell.rsplit("_", 1)[0]
            if kind in kinds:
                left, used = counts.get(kind, (0, 0))
                counts[kind] = (left, used + 1) if component.name in survey.used else (left + 1, used)
        table[group] = counts
    left_total = sum(left for counts in table.values() for left, _ in counts.values())
    used_total = sum(used for counts in table.values() for _, used in counts.values())
    flops_left = sum(counts.get("flop", (0, 0))[0] for counts in table.values())
    flops_used = sum(counts.get("flop", (0, 0))[1] for counts in table.values())

    out.append("")
    out.append("SPARES LEFT")
    out.append(f"spare logic cells: {used_total} used, {left_total} left of {left_total + used_total} "
               f"(flops {flops_used} used, {flops_left} left)")
    out.append("cells left of each kind, written left/cells where some are used (tie cells not counted)")
    widths = [max(len(kind), 5) for kind in kinds]
    out.append(f"{'group':<6} " + " ".join(f"{kind:>{width}}" for kind, width in zip(kinds, widths))
               + f" {'used':>5} {'left':>5}")

    def entry(counts, kind):
        if kind not in counts:
            return "-"
        left, used = counts[kind]
        return f"{left}/{left + used}" if used else str(left)

    for group in sorted(table):
        counts = table[group]
        out.append(f"{group:<6} " + " ".join(f"{entry(counts, kind):>{width}}" for kind, width in zip(kinds, widths))
                   + f" {sum(used for _, used in counts.values()):>5} {sum(left for left, _ in counts.values()):>5}")
    for label, index, totals in (("left", 0, f"{'':>5} {left_total:>5}"), ("used", 1, f"{used_total:>5}")):
        column = [sum(counts.get(kind, (0, 0))[index] for counts in table.values()) for kind in kinds]
        out.append(f"{label:<6} " + " ".join(f"{value:>{width}}" for value, width in zip(column, widths))
                   + f" {totals}")


# CHECKS
def check_tiles(survey, arguments):
    # A tile that holds rows has exactly one group of its own name. The group
    # stands at the free sites nearest the centroid of the tile's rows, which
    # lie in the next tile where RAMs or pin strips take the tile's own, so a
    # group is matched to its tile by name and not by where it stands.
    row_ranges = [(index, 0, segment[4] - 1) for index, segment in enumerate(survey.segments)]
    row_tiles = {"%02d_%02d" % tile for tile in tiles_with_free_sites(survey.grid, survey.segments, row_ranges)}
    misses = [f"tile {tile} holds rows and has no group" for tile in sorted(row_tiles - set(survey.groups))]
    misses += [f"group {group} is named for a tile without rows" for group in sorted(set(survey.groups) - row_tiles)]
    displaced = sum(1 for group, tile in survey.tiles.items() if ("%02d_%02d" % tile if tile else "") != group)
    return misses, (f"{len(row_tiles)} tiles hold rows, each with one group of its own name "
                    f"({displaced} groups stand outside their tile)")


def check_distance(survey, arguments):
    design = survey.design
    limit = arguments.max_distance * design.dbu
    misses = [f"{plain(name)} lies {micron(distance, design):.2f} um from the nearest group centre ({group}), "
              f"over {arguments.max_distance:g} um" for distance, name, group in survey.nearest if distance > limit]
    largest = micron(survey.nearest[0][0], design) if survey.nearest else 0.0
    return misses, f"every logic cell within {arguments.max_distance:g} um of a group centre (largest {largest:.2f} um)"


def check_contents(survey, arguments):
    misses = [f"{name} does not match spare_XX_YY_CELL with XX below {arguments.columns} and YY below "
              f"{arguments.tile_rows}" for name in survey.misnamed]
    for group, cells in sorted(survey.groups.items()):
        expected = GROUP_CELLS_WITH_FLOPS if any(cell in FLOP_CELLS for cell in cells) else GROUP_CELLS
        missing = sorted(set(expected) - set(cells))
        extra = sorted(set(cells) - set(expected))
        if missing:
            misses.append(f"group {group} lacks {' '.join(missing)}")
        if extra:
            misses.append(f"group {group} has the unexpected cells {' '.join(extra)}")
        for cell, component in sorted(cells.items()):
            if cell in expected and component.master != expected[cell]:
                misses.append(f"spare_{group}_{cell} is {component.master} not {expected[cell]}")
    # The database's FIRM is written to the DEF as FIXED
    for name, component in sorted(survey.spares.items()):
        if component.status != "FIXED":
            misses.append(f"{name} is {component.status} not FIXED")
    with_flops = sum(1 for cells in survey.groups.values() if "flop_0" in cells)
    return misses, (f"{len(survey.groups)} groups, {with_flops} with flops ({len(GROUP_CELLS_WITH_FLOPS)} cells) "
                    f"and the others {len(GROUP_CELLS)} cells, names as the pattern, every spare cell FIXED")


def check_clocks(survey, arguments):
    misses = []
    for flop in sorted(survey.flops):
        source, kind, passed = survey.clocks[flop]
        if kind == "gate":
            if gate_name(source) not in ALLOWED_GATES:
                misses.append(f"{flop} is clocked by the leaf gate {gate_name(source)}")
        elif kind == "port":
            misses.append(f"{flop} is clocked from port {CLOCK_PORT} with no gate between")
        else:
            misses.append(f"{flop} has its clock {plain(passed[-1]) if passed else 'open'} {kind} {source or ''}".rstrip())
    return misses, f"{len(survey.flops)} spare flops, each clocked by an allowed unit gate"


def check_flops(survey, arguments):
    design = survey.design
    misses = []
    if survey.chains is None:
        misses.append("no scan chains given (--chains)")
    free = sorted(set(survey.flops) - survey.used)
    for flop in free:
        q_net = design.pin_net.get((flop, "Q"))
        if q_net is None or design.pin_net.get((flop, "D")) != q_net:
            misses.append(f"{flop} has D on {design.pin_net.get((flop, 'D'))} not on its Q net {q_net}")
        if survey.chains is not None:
            chain = survey.chains.get(flop)
            if chain is None:
                misses.append(f"{flop} is on no scan chain")
            elif chain[1] != CLOCK_PORT:
                misses.append(f"{flop} is on chain {chain[0]} of {chain[1]} not of {CLOCK_PORT}")
        scan_net = design.pin_net.get((flop, "SCD"))
        if scan_net is None or len(design.nets[scan_net]) < 2:
            misses.append(f"{flop} has SCD open")
        if not tie_net_of(design, design.pin_net.get((flop, "RESET_B")), group_of(flop), "sg13g2_tiehi"):
            misses.append(f"{flop} has RESET_B off the tie-high net of its group")
    return misses, (f"{len(free)} spare flops on clk chains, D on their own Q, reset tied high"
                    + used_left_out(survey, survey.flops))


def check_ties(survey, arguments):
    design = survey.design
    misses = []
    gates = 0
    for group, cells in sorted(survey.groups.items()):
        for cell, component in sorted(cells.items()):
            if cell.startswith("flop_") or component.name in survey.used:
                continue
            pins = [(pin, fields) for pin, fields in design.macros[component.master].pins.items()
                    if fields["use"] not in ("POWER", "GROUND")]
            if cell.startswith("tie"):
                for pin, fields in pins:
                    net = design.pin_net.get((component.name, pin))
                    if net is not None and not all(instance.startswith(f"spare_{group}_")
                                                   for instance, _ in design.nets[net]):
                        misses.append(f"{component.name}/{pin} ties cells outside group {group} on {plain(net)}")
                continue
            gates += 1
            for pin, fields in pins:
                net = design.pin_net.get((component.name, pin))
                if fields["direction"] == "OUTPUT":
                    if net is not None and len(design.nets[net]) > 1:
                        misses.append(f"{component.name}/{pin} drives {plain(net)}")
                elif not tie_net_of(design, net, group, "sg13g2_tielo", "sg13g2_tiehi"):
                    misses.append(f"{component.name}/{pin} is on {plain(net) if net else 'no net'} "
                                  f"and not on a tie net of group {group}")
    others = {component.name for cells in survey.groups.values() for cell, component in cells.items()
              if not cell.startswith("flop_")}
    return misses, (f"{gates} spare gates, outputs open, inputs on tie nets of their own group"
                    + used_left_out(survey, others))


def check_arrivals(survey, arguments):
    arrivals = survey.arrivals
    low, high = arguments.arrival_window if arguments.arrival_window else (None, None)
    misses = []
    for flop in sorted(survey.flops):
        if flop not in arrivals:
            misses.append(f"{flop} has no line in {arguments.arrivals}")
        elif arrivals[flop] is None:
            misses.append(f"{flop} has no arrival of {CLOCK_PORT}")
        elif low is not None and not low <= arrivals[flop] <= high:
            misses.append(f"{flop} arrives at {arrivals[flop]:.4f} ns outside {low:.4f} to {high:.4f} ns")
    for name in sorted(set(arrivals) - set(survey.flops)):
        misses.append(f"{name} has an arrival but is no spare flop of the layout")
    window = f"within {low:.4f} to {high:.4f} ns" if low is not None else "no window given"
    return misses, f"{len(survey.flops)} spare flops with an arrival, {window}"


def check_used(survey, arguments):
    # The file's rows as the layout has them, the pins that the rows leave
    # alone still wired as a spare's, and no input of a used cell floating
    design = survey.design
    misses = []
    touched = defaultdict(set)
    made = set()
    for action, instance, pin, net in survey.connections:
        component = design.components.get(instance)
        if component is None:
            misses.append(f"the file names {plain(instance)} but the layout holds no such cell")
            continue
        if pin not in design.macros[component.master].pins:
            misses.append(f"the file names {plain(instance)}/{pin} but {component.master} has no pin {pin}")
            continue
        touched[instance].add(pin)
        actual = design.pin_net.get((instance, pin))
        if action == "make":
            made.add(net)
            if actual != net:
                misses.append(f"{plain(instance)}/{pin} is on {plain(actual) if actual else 'no net'} "
                              f"and not on {plain(net)} as the file makes it")
        elif actual == net:
            misses.append(f"{plain(instance)}/{pin} is still on {plain(net)} although the file cuts it")

    for name in sorted(survey.used):
        component = design.components[name]
        group = group_of(name)
        is_flop = name in survey.flops
        for pin, fields in sorted(design.macros[component.master].pins.items()):
            if fields["use"] in ("POWER", "GROUND"):
                continue
            net = design.pin_net.get((name, pin))
            if fields["direction"] != "OUTPUT":
                if net is None:
                    misses.append(f"{name}/{pin} floats on no net")
                elif not driven(design, net):
                    misses.append(f"{name}/{pin} floats on {plain(net)} with nothing to drive it")
            if pin in touched[name]:
                continue
            if is_flop:
                if pin == "D" and (net is None or net != design.pin_net.get((name, "Q"))):
                    misses.append(f"{name} has D on {plain(net) if net else 'no net'} not on its Q net "
                                  f"while the file leaves D alone")
                elif pin == "RESET_B" and not tie_net_of(design, net, group, "sg13g2_tiehi"):
                    misses.append(f"{name} has RESET_B off the tie-high net of its group "
                                  f"while the file leaves RESET_B alone")
                elif pin == "Q_N" and net is not None and len(design.nets[net]) > 1:
                    misses.append(f"{name}/Q_N drives {plain(net)} with no row of the file to make it")
            elif fields["direction"] == "OUTPUT":
                if net is not None and len(design.nets[net]) > 1:
                    misses.append(f"{name}/{pin} drives {plain(net)} with no row of the file to make it")
            elif not tie_net_of(design, net, group, "sg13g2_tielo", "sg13g2_tiehi"):
                misses.append(f"{name}/{pin} is unused and on {plain(net) if net else 'no net'} "
                              f"not on a tie net of group {group}")
        if is_flop and survey.chains is not None:
            chain = survey.chains.get(name)
            if chain is None or chain[1] != CLOCK_PORT:
                misses.append(f"{name} is on no scan chain of {CLOCK_PORT}")

    # A free spare on a net that the file makes would be a connection the file
    # does not record. The tie nets are left out, because a used input may be
    # made onto one of them.
    for net in sorted(made):
        connections = design.nets.get(net, [])
        if any(instance in survey.spares and TIE.match(design.components[instance].master)
               for instance, _ in connections):
            continue
        for instance, pin in connections:
            if instance in survey.spares and instance not in survey.used:
                misses.append(f"the made net {plain(net)} reaches {instance}/{pin} "
                              f"although the file does not name {instance}")

    cuts = sum(1 for row in survey.connections if row[0] == "cut")
    return misses, (f"{len(survey.used)} used spare cells, the file's {len(survey.connections) - cuts} connections "
                    f"made and {cuts} cut as the layout has them, the other pins as a spare's, no input floating, "
                    f"no free spare on a net that the file makes")


def driven(design, net):
    # A port counts as a driver, since the DEF's pin directions are not read
    for instance, pin in design.nets[net]:
        if instance == "PIN":
            return True
        direction = design.macros[design.components[instance].master].pins.get(pin, {}).get("direction")
        if direction in ("OUTPUT", "INOUT"):
            return True
    return False


def used_left_out(survey, names):
    if survey.connections is None:
        return ""
    return f" ({len(survey.used & set(names))} used left out)"


def report(arguments):
    survey = load(arguments)
    out = []
    write_survey(survey, arguments, out)
    if survey.connections is not None:
        write_used(survey, arguments, out)
        write_spares_left(survey, out)
    out.append("")
    out.append("CHECKS")
    checks = Checks(out)
    for name, check in (("tiles", check_tiles), ("distance", check_distance), ("contents", check_contents),
                        ("clocks", check_clocks), ("flops", check_flops), ("ties", check_ties)):
        checks.record(name, *check(survey, arguments))
    if survey.arrivals is not None:
        checks.record("arrivals", *check_arrivals(survey, arguments))
    if survey.connections is not None:
        checks.record("used", *check_used(survey, arguments))
    out.append(checks.verdict())
    return out, checks


def group_of(name):
    return name[len("spare_"):len("spare_00_00")]


def tie_net_of(design, net, group, *masters):
    # A net driven by a tie cell of the group and loaded only inside it
    if net is None:
        return False
    connections = design.nets[net]
    prefix = f"spare_{group}_"
    if not all(instance.startswith(prefix) for instance, _ in connections):
        return False
    return any(design.components[instance].master in masters and pin in ("L_HI", "L_LO")
               for instance, pin in connections)


def main():
    parser = argparse.ArgumentParser(description="Reports and checks the spare cell groups of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and RAM LEF files")
    parser.add_argument("--chains", help="scan_chains.tsv of the layout")
    parser.add_argument("--arrivals", help="TSV of instance and arrival_ns at the slow corner")
    parser.add_argument("--arrival-window", nargs=2, type=float, metavar=("LOW", "HIGH"))
    parser.add_argument("--max-distance", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--columns", type=int, default=COLUMNS)
    parser.add_argument("--tile-rows", type=int, default=TILE_ROWS)
    parser.add_argument("--used", help="connections cut and made by a metal change (action, instance, pin, net); "
                        "the spare cells that it names are reported and checked as used")
    parser.add_argument("--out", help="report file; the checks also go to the terminal")
    arguments = parser.parse_args()
    if arguments.arrival_window and not arguments.arrivals:
        parser.error("--arrival-window needs --arrivals")

    # Status 1 is kept for misses, so that a crash never reads as one
    try:
        lines, checks = report(arguments)
    except ParseError as error:
        print(f"spare report: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        return 2

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        # The terminal gets each check and the first few misses of each
        if arguments.used:
            print(lines[lines.index("SPARES LEFT") + 1])
        shown = 0
        for line in lines[lines.index("CHECKS") + 1:]:
            if line.startswith("    "):
                shown += 1
                if shown <= 5:
                    print(line)
                elif shown == 6:
                    print(f"    ... more in {arguments.out}")
                continue
            shown = 0
            print(line)
    else:
        sys.stdout.write(text)
    return 0 if all(passed for _, passed in checks.results) else 1


if __name__ == "__main__":
    sys.exit(main())
