#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys
from pathlib import Path

RAY_RAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
BANK_RAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# DEF names the turns: W is R90, E is R270, FS is MX and N is R0.
PLANNED_ORIENTATIONS = {
    "g_ray_ram[0].u_ray_ram.u_macro": "W",
    "g_ray_ram[1].u_ray_ram.u_macro": "E",
    "g_bank_ram[0].u_bank_ram.u_macro": "FS",
    "g_bank_ram[1].u_bank_ram.u_macro": "FS",
    "g_bank_ram[2].u_bank_ram.u_macro": "N",
    "g_bank_ram[3].u_bank_ram.u_macro": "N",
}

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLANNED_UTILIZATION_PCT = 53.0
BANK_CHANNEL_UM = 180.0
CHAINS_ON_CLK = 7
CHAINS_ON_RING_CLK = 1

# Physical cells that carry no logic, left out of the utilization
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

# Repair may put buffers and delay cells into a chain link.
LINK_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def covers(self, other):
        return self.x1 <= other.x1 and self.y1 <= other.y1 and self.x2 >= other.x2 and self.y2 >= other.y2

    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


class Design:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = Box(*[value / self.dbu for value in die])
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            site, x, y, orient, count, _, step, _ = match.groups()
            x, y = float(x) / self.dbu, float(y) / self.dbu
            self.rows.append(Box(x, y, x + int(count) * float(step) / self.dbu, y + sizes[site][1]))
        self.core = Box(min(row.x1 for row in self.rows), min(row.y1 for row in self.rows),
                        max(row.x2 for row in self.rows), max(row.y2 for row in self.rows))

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement, re.S)
            if not match:
                raise ValueError(f"unplaced component: {statement.split()[1]}")
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / self.dbu, float(y) / self.dbu
            self.components[plain(name)] = (master, orient, Box(x, y, x + width, y + height))

        self.pins = {}
        self.pin_shapes = {}
        for statement in statements(section(text, "PINS")):
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            name = plain(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
            if not layer or not place:
                raise ValueError(f"pin {name} is not placed")
            if place.group(3) != "N":
                raise ValueError(f"pin {name} has orientation {place.group(3)}")
            x, y = float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu
            self.pins[name] = (layer.group(1), x, y)
            x1, y1, x2, y2 = [float(value) / self.dbu for value in layer.groups()[1:]]
            self.pin_shapes[name] = Box(x + x1, y + y1, x + x2, y + y2)

        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (\S+) DO (\d+) STEP (\S+) LAYER (\S+) ;", text, re.M):
            self.tracks[(layer, axis)] = (float(start) / self.dbu, int(count), float(step) / self.dbu)

        self.placement_blockages = []
        self.layer_blockages = {}
        for statement in statements(section(text, "BLOCKAGES")):
            box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            box = Box(*[float(value) / self.dbu for value in box.groups()])
            layer = re.search(r"- LAYER (\S+)", statement)
            if layer:
                self.layer_blockages.setdefault(layer.group(1), []).append(box)
            elif statement.startswith("- PLACEMENT") and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                self.placement_blockages.append(box)

        self.connections = {}
        self.loads = {}
        self.wires = []
        self.routed = []
        self.vias = []
        for statement in statements(section(text, "NETS")):
            net = plain(statement.split()[1])
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                self.connections[(plain(instance), pin)] = net
                self.loads.setdefault(net, []).append((plain(instance), pin))
            for layer, points, tail in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]* \))+)( RECT \( [^)]* \)| \S+)?", statement):
                self.wires.append((net, layer, self.wire_box(points)))
                self.routed.append((net, layer, self.wire_box(points, HALF_WIDTH_UM)))
                patch = re.match(r" RECT \( (\S+) (\S+) (\S+) (\S+) \)", tail)
                box = self.wire_box(points)
                if patch:
                    x1, y1, x2, y2 = [float(value) / self.dbu for value in patch.groups()]
                    self.routed.append((net, layer, Box(box.x2 + x1, box.y2 + y1, box.x2 + x2, box.y2 + y2)))
                elif tail.strip() and not tail.strip().startswith("+"):
                    self.vias.append((net, tail.strip(), box.x2, box.y2))

        self.straps = []
        for statement in statements(section(text, "SPECIALNETS")):
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?: \( [^)]* \))+)", statement):
                box = self.wire_box(points)
                half = float(width) / self.dbu / 2
                if box.x1 == box.x2:
                    box = Box(box.x1 - half, box.y1, box.x2 + half, box.y2)
                else:
                    box = Box(box.x1, box.y1 - half, box.x2, box.y2 + half)
                self.straps.append((layer, box))

    def wire_box(self, points, half_width=0.0):
        """The box of a path's points, grown by half a wire width all round,
        which covers the default extension at its ends."""
        xs, ys = [], []
        for x, y in re.findall(r"\( (\S+) (\S+)", points):
            if x != "*":
                xs.append(float(x) / self.dbu)
            if y != "*":
                ys.append(float(y) / self.dbu)
        return Box(min(xs) - half_width, min(ys) - half_width, max(xs) + half_width, max(ys) + half_width)


class Abstract:
    """The signal pins of the block's LEF abstract, on the layout's tracks."""

    def __init__(self, path, tracks):
        text = Path(path).read_text()
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
        if not size:
            raise ValueError(f"{path} gives no SIZE")
        self.die = Box(0.0, 0.0, float(size.group(1)), float(size.group(2)))
        self.tracks = tracks
        self.pins = {}
        self.pin_shapes = {}
        for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
            name, body = match.groups()
            if re.search(r"USE (POWER|GROUND)", body):
                continue
            shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
            if len(shapes) != 1:
                raise ValueError(f"abstract pin {name} has {len(shapes)} shapes")
            layer, *corners = shapes[0]
            box = Box(*[float(value) for value in corners])
            self.pins[plain(name)] = (layer, (box.x1 + box.x2) / 2, (box.y1 + box.y2) / 2)
            self.pin_shapes[plain(name)] = box

        self.obstructions = {}
        obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
        if not obs:
            raise ValueError(f"{path} has no OBS section")
        layer = None
        for line in obs.group(1).splitlines():
            named = re.match(r"\s*LAYER (\S+) ;", line)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if named:
                layer = named.group(1)
            elif rect and layer:
                self.obstructions.setdefault(layer, []).append(Box(*[float(value) for value in rect.groups()]))
            elif line.strip():
                raise ValueError(f"unparsed OBS line in {path}: {line.strip()}")


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def check_placement(design, sizes, check, limit, routed, pin_contract=None):
    core_width = design.core.x2 - design.core.x1
    core_height = design.core.y2 - design.core.y1
    keepout = Box(design.core.x2 - core_width / 5, design.core.y1, design.core.x2, design.core.y1 + core_height / 4)
    print(f"core {core_width:.2f} x {core_height:.2f} um, keep-out {keepout.x2 - keepout.x1:.2f} x {keepout.y2 - keepout.y1:.2f} um")

    # KEEP-OUT
    check.expect(any(box.covers(keepout) for box in design.placement_blockages),
                 "no hard placement blockage covers the keep-out")
    for layer in SIGNAL_LAYERS:
        check.expect(any(box.covers(keepout) for box in design.layer_blockages.get(layer, [])),
                     f"no {layer} obstruction covers the keep-out")
    inside = [name for name, (_, _, box) in design.components.items() if box.overlaps(keepout)]
    check.expect(not inside, f"{len(inside)} cells lie in the keep-out, such as {inside[:1]}")
    crossing = [net for net, _, box in design.wires if box.overlaps(keepout)]
    check.expect(not crossing, f"{len(crossing)} signal wires cross the keep-out, such as {crossing[:1]}")
    straps = [layer for layer, box in design.straps if box.overlaps(keepout)]
    check.expect(not straps, f"{len(straps)} supply shapes lie in the keep-out")
    pins = [name for name, (_, x, y) in design.pins.items() if keepout.x1 < x and y < keepout.y2]
    check.expect(not pins, f"pins lie at the keep-out: {pins[:3]}")

    # MACROS
    macros = {name: entry for name, entry in design.components.items() if entry[0] in (RAY_RAM, BANK_RAM)}
    check.expect(sorted(macros) == sorted(PLANNED_ORIENTATIONS), f"the RAMs are {sorted(macros)}")
    for name, orient in PLANNED_ORIENTATIONS.items():
        if name in macros:
            check.expect(macros[name][1] == orient,
                         f"{name} has orientation {macros[name][1]}, planned {orient}")
            check.expect(design.core.covers(macros[name][2]), f"{name} leaves the core")
    if len(macros) == len(PLANNED_ORIENTATIONS):
        ray = [macros[f"g_ray_ram[{index}].u_ray_ram.u_macro"][2] for index in range(2)]
        bank = [macros[f"g_bank_ram[{index}].u_bank_ram.u_macro"][2] for index in range(4)]
        middle_x = (design.core.x1 + design.core.x2) / 2
        middle_y = (design.core.y1 + design.core.y2) / 2
        check.expect(all(box.x2 < middle_x and box.y1 > middle_y - 100 for box in ray),
                     "the ray RAMs are not in the north-west corner")
        check.expect(ray[0].x2 < ray[1].x1, "ray RAM 0 is not west of ray RAM 1")
        check.expect(all(box.x1 > ray[1].x2 for box in bank), "a bank lies west of the ray RAMs")
        check.expect(bank[2].y1 > bank[0].y2 and bank[3].y1 > bank[1].y2, "banks 2 and 3 are not above banks 0 and 1")
        check.expect(bank[0].x2 < bank[1].x1 and bank[2].x2 < bank[3].x1, "banks 0 and 2 are not west of banks 1 and 3")
        channel = bank[2].y1 - bank[0].y2
        check.expect(abs(channel - BANK_CHANNEL_UM) <= 0.1 * BANK_CHANNEL_UM,
                     f"the bank channel is {channel:.1f} um, planned {BANK_CHANNEL_UM:.0f}")
        check.expect(all(not box.overlaps(keepout) for box in bank), "a bank lies in the keep-out")

    # PINS
    west_column = min(macros[name][2].x1 for name in macros if macros[name][0] == BANK_RAM) if macros else design.core.x2
    for name, (layer, x, y) in sorted(design.pins.items()):
        check.expect(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        if name.startswith("depth_"):
            check.expect(x <= design.die.x1 + 1, f"pin {name} is not on the west edge")
        elif name.startswith(("point_", "rect_")):
            check.expect(x >= design.die.x2 - 1 and y > keepout.y2, f"pin {name} is not on the east edge north of the keep-out")
        else:
            check.expect(y >= design.die.y2 - 1 and x < west_column,
                         f"pin {name} is not on the north edge over the west column")

    if pin_contract is not None:
        check_pin_contract(design, pin_contract, keepout, check)
        if routed:
            check_band_wiring(design, pin_contract, check)

    # UTILIZATION
    # The limit holds for the placed netlist; a routed layout also carries the
    # clock tree and repair, so its figure is only reported.
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in design.components.values()
                    if not master.startswith(PHYSICAL_ONLY))
    utilization = 100 * cell_area / (design.core.area() - keepout.area())
    print(f"utilization {utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells and RAMs over "
          f"{(design.core.area() - keepout.area()) / 1e6:.3f} mm2 of core outside the keep-out)")
    if not routed:
        check.expect(utilization <= limit, f"utilization {utilization:.1f}% is over {limit:.1f}%")


# PIN CONTRACT
# Positions count along the edge from the die's south-west corner: y on the
# west and east edges, x on the north edge. Each row names its ports in order,
# a bus as name[low:high] from bit low.
EDGE_AXES = {"west": "Y", "east": "Y", "north": "X"}
PIN_WIDTH_UM = 0.20
PIN_LENGTH_UM = 0.72
ACCESS_DEPTH_UM = 0.72
LAYER_SPACING_UM = 0.21
HALF_WIDTH_UM = 0.10
RAIL_BAND_UM = 0.22
TOLERANCE_UM = 0.0005


def contract_ports(field):
    names = []
    for word in field.split():
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if bus:
            names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        else:
            names.append(word)
    return names


def read_pin_contract(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows.append({"interface": row["interface"], "edge": row["edge"], "layer": row["layer"],
                         "first": float(row["first_um"]), "pitch": float(row["pitch_um"]),
                         "ports": contract_ports(row["ports"]), "field": row["ports"]})
    if not rows:
        raise ValueError(f"the pin contract {path} has no rows")
    return rows


def read_specified_pins(path):
    """Reads the pin assignment table of the specification's floorplan section."""
    text = Path(path).read_text()
    match = re.search(r"^Pin assignment\n~+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no pin assignment section")
    table = re.search(r"^(=+(?:  +=+)+)\n(.*?)\n\1\n(.*?)\n\1$", match.group(1), re.S | re.M)
    if not table:
        raise ValueError(f"{path} has no pin assignment table")
    rows = []
    starts = [column.start() for column in re.finditer(r"=+", table.group(1))]
    for line in table.group(3).splitlines():
        cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
        rows.append(cells)
    return rows


def check_pin_contract(design, rows, keepout, check, view="pin"):
    expected = {}
    for row in rows:
        edge, layer, axis = row["edge"], row["layer"], EDGE_AXES.get(row["edge"])
        if not check.expect(axis is not None, f"interface {row['interface']} has edge {edge}"):
            continue
        track = design.tracks.get((layer, axis))
        if not check.expect(track is not None, f"interface {row['interface']}: {layer} has no {axis} tracks"):
            continue
        start, count, step = track
        steps = row["pitch"] / step
        check.expect(abs(steps - round(steps)) < 1e-6 and round(steps) >= 2,
                     f"interface {row['interface']}: pitch {row['pitch']} um is not two or more {layer} tracks")
        for index, name in enumerate(row["ports"]):
            position = row["first"] + index * row["pitch"]
            on_track = (position - start) / step
            check.expect(abs(on_track - round(on_track)) < 1e-6 and 0 <= round(on_track) < count,
                         f"contract puts {name} at {position:.2f} um, off the {layer} tracks")
            check.expect(name not in expected, f"the contract names {name} twice")
            expected[name] = (row["interface"], edge, layer, position)

    # Groups on one edge keep clear of each other by more than one pitch.
    for edge in EDGE_AXES:
        spans = sorted((row["first"], row["first"] + (len(row["ports"]) - 1) * row["pitch"], row)
                       for row in rows if row["edge"] == edge)
        for (_, low_end, low), (high_start, _, high) in zip(spans, spans[1:]):
            gap = high_start - low_end
            check.expect(gap > max(low["pitch"], high["pitch"]) + TOLERANCE_UM,
                         f"interfaces {low['interface']} and {high['interface']} are {gap:.2f} um apart")

    unlisted = sorted(set(design.pins) - set(expected))
    check.expect(not unlisted, f"{len(unlisted)} {view}s are not in the contract, such as {unlisted[:3]}")
    missing = sorted(set(expected) - set(design.pins))
    check.expect(not missing, f"{len(missing)} contract ports have no {view}, such as {missing[:3]}")

    misplaced = {}
    for name, (interface, edge, layer, position) in expected.items():
        if name not in design.pins:
            continue
        shape = design.pin_shapes[name]
        if edge == "west":
            touches, along, width = abs(shape.x1 - design.die.x1) < TOLERANCE_UM, (shape.y1 + shape.y2) / 2, shape.y2 - shape.y1
        elif edge == "east":
            touches, along, width = abs(shape.x2 - design.die.x2) < TOLERANCE_UM, (shape.y1 + shape.y2) / 2, shape.y2 - shape.y1
        else:
            touches, along, width = abs(shape.y2 - design.die.y2) < TOLERANCE_UM, (shape.x1 + shape.x2) / 2, shape.x2 - shape.x1
        length = (shape.x2 - shape.x1) * (shape.y2 - shape.y1) / width if width > 0 else 0.0
        problems = []
        if design.pins[name][0] != layer:
            problems.append(f"on {design.pins[name][0]}, contract {layer}")
        if not touches:
            problems.append(f"not at the {edge} edge")
        if abs(along - position) > TOLERANCE_UM:
            problems.append(f"at {along:.3f} um, contract {position:.2f}")
        if abs(width - PIN_WIDTH_UM) > TOLERANCE_UM or abs(length - PIN_LENGTH_UM) > TOLERANCE_UM:
            problems.append(f"{width:.3f} by {length:.3f} um")
        if problems:
            misplaced.setdefault(interface, []).append(name)
            check.expect(False, f"{view} {name} ({interface}) is {', '.join(problems)}")
    for row in rows:
        last = row["first"] + (len(row["ports"]) - 1) * row["pitch"]
        state = "in order" if row["interface"] not in misplaced else f"{len(misplaced[row['interface']])} misplaced"
        print(f"{row['interface']}: {len(row['ports'])} {view}s, {row['edge']} {row['layer']}, "
              f"{row['first']:.2f} to {last:.2f} um at {row['pitch']:.2f} um, {state}")


def union_area(boxes):
    """Area of the union of boxes, slab by slab between their x edges."""
    xs = sorted({value for box in boxes for value in (box.x1, box.x2)})
    by_left = sorted(boxes, key=lambda box: box.x1)
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((box.y1, box.y2) for box in by_left if box.x1 <= x1 and x2 <= box.x2)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (x2 - x1)
    return area


def access_band(die, edge, low, high):
    low, high = round(low, 4), round(high, 4)
    if edge == "west":
        return Box(die.x1, low, die.x1 + ACCESS_DEPTH_UM, high)
    if edge == "east":
        return Box(die.x2 - ACCESS_DEPTH_UM, low, die.x2, high)
    return Box(low, die.y2 - ACCESS_DEPTH_UM, high, die.y2)


def check_abstract_obstructions(abstract, rows, keepout, check):
    """Every layer is obstructed over the die but for the keep-out and the
    pin access bands, and nothing obstructs a pin's outer part. The keep-out
    is the layout's own hard blockage. On Metal1 its top 0.22 um holds half
    of a rail, which stays obstructed."""
    bands = [access_band(abstract.die, row["edge"], row["first"] - row["pitch"] / 2,
                         row["first"] + (len(row["ports"]) - 0.5) * row["pitch"]) for row in rows]
    check.expect(set(SIGNAL_LAYERS) <= set(abstract.obstructions),
                 f"the abstract obstructs only {sorted(abstract.obstructions)}")
    for layer, boxes in sorted(abstract.obstructions.items()):
        free_keepout = keepout if layer != "Metal1" else Box(keepout.x1, keepout.y1, keepout.x2, keepout.y2 - RAIL_BAND_UM)
        check.expect(not any(box.overlaps(free_keepout) for box in boxes), f"{layer} is obstructed in the keep-out")
        for band in bands:
            check.expect(not any(box.overlaps(band) for box in boxes),
                         f"{layer} is obstructed in the pin band at {band.x1:.2f} {band.y1:.2f}")
        pieces = [box for box in boxes] + bands + [free_keepout]
        uncovered = abstract.die.area() - union_area([Box(max(box.x1, abstract.die.x1), max(box.y1, abstract.die.y1),
                                                          min(box.x2, abstract.die.x2), min(box.y2, abstract.die.y2))
                                                      for box in pieces])
        check.expect(uncovered < 1.0, f"{layer} leaves {uncovered:.1f} um2 of the block open outside the free areas")
    blocked_pins = []
    for name, shape in abstract.pin_shapes.items():
        reach = Box(shape.x1 - LAYER_SPACING_UM, shape.y1 - LAYER_SPACING_UM,
                    shape.x2 + LAYER_SPACING_UM, shape.y2 + LAYER_SPACING_UM)
        outer = [Box(max(reach.x1, band.x1), max(reach.y1, band.y1), min(reach.x2, band.x2), min(reach.y2, band.y2))
                 for band in bands if reach.overlaps(band)]
        if not outer or any(box.overlaps(part) for boxes in abstract.obstructions.values() for box in boxes for part in outer):
            blocked_pins.append(name)
    check.expect(not blocked_pins, f"{len(blocked_pins)} abstract pins are obstructed at the edge, such as {blocked_pins[:3]}")
    print(f"abstract: {len(abstract.obstructions)} layers obstructed but for the keep-out and {len(bands)} pin bands, "
          f"{len(abstract.pin_shapes) - len(blocked_pins)} of {len(abstract.pin_shapes)} pins clear at the edge")


def check_band_wiring(design, rows, check):
    """No wire or via of the block lies in a pin access band, but for a
    pin's own wire on its own track, inside the pin."""
    bands = [access_band(design.die, row["edge"], row["first"] - row["pitch"] / 2,
                         row["first"] + (len(row["ports"]) - 0.5) * row["pitch"]) for row in rows]
    intruders = []
    for net, layer, box in design.routed:
        for band in bands:
            if not box.overlaps(band):
                continue
            part = Box(max(box.x1, band.x1), max(box.y1, band.y1), min(box.x2, band.x2), min(box.y2, band.y2))
            pin = design.pins.get(net)
            inside = pin is not None and pin[0] == layer and design.pin_shapes[net].covers(
                Box(part.x1 + TOLERANCE_UM, part.y1 + TOLERANCE_UM, part.x2 - TOLERANCE_UM, part.y2 - TOLERANCE_UM))
            if not inside:
                intruders.append(f"{net} on {layer}")
    for net, via, x, y in design.vias:
        if any(band.x1 < x < band.x2 and band.y1 < y < band.y2 for band in bands):
            intruders.append(f"{net} via {via}")
    check.expect(not intruders, f"{len(intruders)} wires or vias lie in the pin access bands, such as {intruders[:3]}")
    print(f"pin access bands: {len(bands)}, {len(intruders)} wires or vias of the block inside them")


def check_specification(rows, specified, check):
    """The specification's table and the contract file state the same rows."""
    stated = [[row["interface"], row["edge"], row["layer"], f"{row['first']:.2f}", f"{row['pitch']:.2f}",
               f"{row['first'] + (len(row['ports']) - 1) * row['pitch']:.2f}", row["field"]] for row in rows]
    specified = [cells[:6] + [" ".join(cells[6:]).replace(",", "")] for cells in specified]
    check.expect(len(specified) == len(stated),
                 f"the specification lists {len(specified)} interfaces, the contract {len(stated)}")
    for spec_row, contract_row in zip(specified, stated):
        check.expect(spec_row == contract_row,
                     f"the specification states {spec_row}, the contract {contract_row}")


def check_chains(design, chains_path, check, routed):
    chains = {}
    with open(chains_path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), (row["clock"], []))[1].append(row["instance"])
    clocks = [chains[index][0] for index in sorted(chains)]
    check.expect(sorted(chains) == list(range(CHAINS_ON_CLK + CHAINS_ON_RING_CLK)), f"chains {sorted(chains)}")
    check.expect(clocks.count("clk") == CHAINS_ON_CLK and clocks.count("ring_clk") == CHAINS_ON_RING_CLK,
                 f"chain clocks are {clocks}")

    scan_flops = {name for name, (master, _, _) in design.components.items() if master.startswith("sg13g2_sdf")}
    chained = [flop for _, flops in chains.values() for flop in flops]
    check.expect(len(chained) == len(set(chained)), "a flop stands in two chains")
    check.expect(set(chained) == scan_flops,
                 f"{len(scan_flops - set(chained))} scan flops are in no chain, {len(set(chained) - scan_flops)} chain entries are no scan flop")
    unscanned = [name for name, (master, _, _) in design.components.items() if master.startswith("sg13g2_df")]
    check.expect(not unscanned, f"{len(unscanned)} flops were not replaced, such as {unscanned[:1]}")

    for index, (clock, flops) in sorted(chains.items()):
        if not flops:
            check.expect(False, f"chain {index} is empty")
            continue
        check.expect("stage1" not in flops[-1], f"chain {index} ends on the synchronizer stage {flops[-1]}")
        print(f"chain {index} on {clock}: {len(flops)} flops")

        # Repair after the tree may drive a link from an equal signal through
        # logic, so a routed layout's links are proved by the scan shift
        # simulation instead.
        if routed:
            continue
        previous = design.connections.get(("PIN", f"scan_in[{index}]"))
        for flop in flops:
            check.expect(link_reaches(design, previous, design.connections.get((flop, "SCD"))),
                         f"chain {index} is broken before {flop}")
            previous = design.connections.get((flop, "Q"))
        check.expect(link_reaches(design, previous, design.connections.get(("PIN", f"scan_out[{index}]"))),
                     f"chain {index} does not end on scan_out[{index}]")


def link_reaches(design, start, target):
    """Follows a chain link from net start through buffer trees to net target."""
    if start is None or target is None:
        return False
    frontier = [start]
    for _ in range(16):
        if target in frontier:
            return True
        frontier = [design.connections.get((instance, "X"))
                    for net in frontier
                    for instance, pin in design.loads.get(net, [])
                    if pin == "A" and design.components.get(instance, ("",))[0].startswith(LINK_CELLS)]
        frontier = [net for net in frontier if net is not None]
    return False


def check_settings(flow_dir, check):
    layers = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        layers += re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read_text())
    check.expect(bool(layers), "the flow sets no signal layers")
    for low, high in layers:
        check.expect(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                     f"signal layers {low} to {high}, planned up to {SIGNAL_LAYERS[-1]}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF, its scan chains and the flow settings against the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--utilization", type=float, default=PLANNED_UTILIZATION_PCT,
                        help="largest utilization in percent")
    parser.add_argument("--pins", required=True, help="pin contract (CSV)")
    parser.add_argument("--specification", required=True,
                        help="the specification, whose floorplan section states the pin assignment")
    parser.add_argument("--lef", help="the block's abstract, whose pins are held to the contract too")
    parser.add_argument("--routed", action="store_true",
                        help="a layout after the clock tree: utilization is reported, not held to the limit")
    arguments = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sizes = read_lef_sizes([kit / "sg13g2_stdcell/lef/sg13g2_tech.lef",
                            kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                            kit / f"sg13g2_sram/lef/{RAY_RAM}.lef",
                            kit / f"sg13g2_sram/lef/{BANK_RAM}.lef"])
    design = Design(arguments.def_file, sizes)
    check = Check()
    pin_contract = read_pin_contract(arguments.pins)
    check_specification(pin_contract, read_specified_pins(arguments.specification), check)
    check_placement(design, sizes, check, arguments.utilization, arguments.routed, pin_contract)
    if arguments.lef:
        abstract = Abstract(arguments.lef, design.tracks)
        check.expect(abs(abstract.die.x2 - design.die.x2) < TOLERANCE_UM and abs(abstract.die.y2 - design.die.y2) < TOLERANCE_UM,
                     f"the abstract is {abstract.die.x2} x {abstract.die.y2} um")
        check_pin_contract(abstract, pin_contract, None, check, view="abstract pin")
        core_width = design.core.x2 - design.core.x1
        planned = Box(design.core.x2 - core_width / 5, design.core.y1,
                      design.core.x2, design.core.y1 + (design.core.y2 - design.core.y1) / 4)
        blockages = [box for box in design.placement_blockages if box.covers(planned)]
        if check.expect(len(blockages) == 1, f"{len(blockages)} hard blockages cover the keep-out"):
            check_abstract_obstructions(abstract, pin_contract, blockages[0], check)
    check_chains(design, arguments.chains, check, arguments.routed)
    check_settings(arguments.flow, check)

    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"floorplan check: {len(check.misses)} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"floorplan check could not run: {error!r}")
        sys.exit(2)
