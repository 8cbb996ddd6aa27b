#!/usr/bin/env python3
import argparse
import os
import sys
import time
import traceback
from collections import Counter

import klayout.db as db

# LAYERS OF THE KIT
# Names and numbers of IHP SG13G2 as the KLayout layer properties of the
# kit give them (sg13g2.lyp in libs.tech/klayout/tech).
LAYER_NAMES = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 9: "Passiv", 10: "Metal2",
    13: "BasPoly", 14: "pSD", 15: "NLDB", 16: "DigiBnd", 19: "Via1", 20: "BackMetal1", 24: "RES", 25: "SRAM",
    26: "TRANS", 27: "IND", 28: "SalBlock", 29: "Via2", 30: "Metal3", 31: "NWell", 32: "nBuLay", 33: "EmWind",
    35: "DeepCo", 36: "MIM", 39: "EdgeSeal", 40: "Substrate", 41: "dfpad", 44: "ThickGateOx", 45: "PLDB",
    46: "PWell", 48: "IC", 49: "Via3", 50: "Metal4", 51: "HeatTrans", 52: "HeatRes", 55: "EmPoly", 60: "DigiSub",
    62: "NoDRC", 63: "TEXT", 66: "Via4", 67: "Metal5", 68: "RadHard", 69: "MemCap", 70: "Varicap", 90: "EmWind3",
    91: "EmWiHV3", 92: "RedBuLay", 93: "SMOS", 99: "Recog", 101: "ColOpen", 111: "EXTBlock", 112: "NLDD",
    113: "PLDD", 114: "NExt", 115: "PExt", 116: "NExtHV", 117: "PExtHV", 125: "TopVia1", 126: "TopMetal1",
    127: "INLDPWL", 128: "PolyRes", 129: "Vmim", 131: "nBuLayCut", 133: "TopVia2", 134: "TopMetal2",
    139: "ColWind", 146: "ThinFilmRes", 148: "NoRCX", 152: "DeepVia", 156: "EmWiHV", 160: "NoMetFiller",
    189: "prBoundary", 257: "isoNWell",
}
PURPOSES = {
    0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 10: "drawing0", 19: "lvs", 20: "mask",
    21: "block", 22: "filler", 23: "nofill", 24: "slit", 25: "text", 26: "OPC", 27: "iOPC", 28: "noqrc",
    29: "res", 30: "esd", 31: "diode", 32: "tsv", 33: "iprobe", 34: "diffprb", 35: "pillar", 36: "sbump",
}

# Every datatype of the wells, implants, device layers and contacts, that
# is all the kit draws below Metal1.
BASE_LAYERS = [
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
    "ThickGateOx", "Cont", "BiWind", "BasPoly", "EmWind", "DeepCo", "EmPoly", "Varicap", "EmWind3", "EmWiHV3",
    "ColOpen", "ColWind", "EmWiHV", "NLDB", "PLDB", "RedBuLay", "NLDD", "PLDD", "NExt", "PExt", "NExtHV",
    "PExtHV", "INLDPWL", "nBuLayCut", "isoNWell",
]

# Wires and vias a metal-only change may redraw, with the pins and labels
# on the metals. The top metals are allowed but not expected.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
TOP_METALS = ["TopMetal1", "TopMetal2"]
TOP_VIAS = ["TopVia1", "TopVia2"]
METAL_PURPOSES = (0, 1, 2, 25)
NUMBERS = {name: number for number, name in LAYER_NAMES.items()}
ROUTING = {(NUMBERS[name], purpose) for name in METALS for purpose in METAL_PURPOSES} | \
    {(NUMBERS[name], 0) for name in VIAS}
TOP_ROUTING = {(NUMBERS[name], purpose) for name in TOP_METALS for purpose in METAL_PURPOSES} | \
    {(NUMBERS[name], 0) for name in TOP_VIAS}


class ReadError(Exception):
    pass


def layer_name(key):
    number, datatype = key
    name = LAYER_NAMES.get(number, "unnamed")
    return f"{name}.{PURPOSES.get(datatype, datatype)} {number}/{datatype}"


def base_layer_set(text):
    layers = set()
    for item in filter(None, (word.strip() for word in text.split(","))):
        number, _, datatype = item.partition("/")
        if number in NUMBERS:
            number = NUMBERS[number]
        elif number.isdigit():
            number = int(number)
        else:
            raise ReadError(f"base layer {item!r} is neither a layer of the kit nor a number")
        if datatype and not datatype.isdigit():
            raise ReadError(f"base layer {item!r} has no datatype number")
        layers.add((number, int(datatype) if datatype else None))
    return layers


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise ReadError(f"no file {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ReadError(f"cannot read {path}: {error}") from None
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.tops = [cell.name for cell in self.layout.top_cells()]
        if top_name is None:
            if not self.tops:
                raise ReadError(f"{path} has no top cell")
            top_name = max(self.tops, key=lambda name: self.layout.cell(name).bbox().area())
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise ReadError(f"{path} has no cell {top_name}")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.area_cache = {}
        self.cell_layers = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            found = {key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                found |= self.cell_layers[child]
            self.cell_layers[index] = found

    def region(self, cell, key, merged=True):
        region = db.Region()
        if key in self.layers:
            region.insert(cell.shapes(self.layers[key]))
        region.merged_semantics = merged
        return region

    def texts(self, cell, key):
        if key not in self.layers:
            return Counter()
        return Counter((shape.text_string, shape.text_trans.to_s())
                       for shape in cell.shapes(self.layers[key]).each(db.Shapes.STexts))

    def instances(self, cell):
        placed = Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            name = self.names[array.cell_index]
            base = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s(self.layout.dbu)
            if not array.is_regular_array():
                placed[(name, base)] += 1
                continue
            for row in range(array.na):
                for column in range(array.nb):
                    offset = array.a * row + array.b * column
                    placed[(name, f"{base} +{offset.to_s(self.layout.dbu)}")] += 1
        return placed

    # Area a cell covers on one layer, its children included
    def cell_area(self, name, key):
        if (name, key) not in self.area_cache:
            area = 0
            if key in self.layers:
                region = db.Region(self.cells[name].begin_shapes_rec(self.layers[key]))
                area = region.area()
            self.area_cache[(name, key)] = area
        return self.area_cache[(name, key)]


class Report:
    def __init__(self, base):
        self.base = base
        self.lines = []
        self.misses = 0
        self.diffs = 0

    def miss(self, text):
        self.misses += 1
        self.lines.append(f"MISS {text}")

    def diff(self, text):
        self.diffs += 1
        self.lines.append(f"DIFF {text}")

    def kind(self, key):
        if key in self.base or (key[0], None) in self.base:
            return "base"
        if key in ROUTING:
            return "routing"
        if key in TOP_ROUTING:
            return "top routing"
        return "other"


def um2(area, dbu):
    return area * dbu * dbu


def compare_cell(reference, target, name, keys):
    ours, theirs = reference.cells[name], target.cells[name]
    differing = []
    for key in keys:
        mine = reference.region(ours, key)
        other = target.region(theirs, key)
        if not (mine ^ other).is_empty() or reference.texts(ours, key) != target.texts(theirs, key):
            differing.append(key)
    return differing, reference.instances(ours) != target.instances(theirs)


def compare(arguments, report):
    reference = Side(arguments.reference, arguments.top)
    target = Side(arguments.target, arguments.top or reference.top.name)
    dbu = reference.layout.dbu

    # LAYOUT
    if reference.layout.dbu != target.layout.dbu:
        report.miss(f"database unit {reference.layout.dbu} in reference, {target.layout.dbu} in target")
        return None
    for side, label in ((reference, "reference"), (target, "target")):
        if len(side.tops) != 1:
            report.miss(f"{len(side.tops)} top cells in {label}: {', '.join(sorted(side.tops))}")
    keys = sorted(set(reference.layers) | set(target.layers))

    # LIBRARY CELLS
    # Every cell below the top must be the same. A cell in one layout only
    # is a new via when it holds nothing but routing layers.
    cells_differing = 0
    for name in sorted(set(reference.cells) | set(target.cells)):
        if name == reference.top.name or name == target.top.name:
            continue
        if name not in target.cells or name not in reference.cells:
            side, label = (reference, "reference") if name in reference.cells else (target, "target")
            layers = side.cell_layers[side.cells[name].cell_index()]
            names = ", ".join(layer_name(key) for key in sorted(layers)) or "no layer"
            text = f"cell {name} only in {label}, on {names}"
            if all(report.kind(key) in ("routing", "top routing") for key in layers):
                report.diff(text)
            else:
                report.miss(text)
            continue
        differing, instances = compare_cell(reference, target, name, keys)
        if differing or instances:
            cells_differing += 1
            parts = [layer_name(key) for key in differing] + (["its instances"] if instances else [])
            report.miss(f"cell {name} differs on {', '.join(parts)}")

    # TOP CELL SHAPES
    shapes = {}
    for key in keys:
        mine = reference.region(reference.top, key, merged=False)
        other = target.region(target.top, key, merged=False)
        texts = reference.texts(reference.top, key), target.texts(target.top, key)
        only_reference = mine.not_in(other).count()
        only_target = other.not_in(mine).count()
        text_count = sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())
        if only_reference or only_target or text_count:
            mine.merged_semantics = True
            other.merged_semantics = True
            shapes[key] = (only_reference, only_target, um2((mine ^ other).area(), dbu), text_count)

    # TOP CELL INSTANCES
    # An instance placed in one layout only counts on every layer its cell
    # has. Those of cells with any layer but routing must not differ.
    placed = reference.instances(reference.top), target.instances(target.top)
    moved = {}
    library_moved = Counter()
    first = {}
    for side, found, label, other in ((reference, placed[0], "reference", placed[1]),
                                      (target, placed[1], "target", placed[0])):
        for (name, where), count in (found - other).items():
            layers = side.cell_layers[side.cells[name].cell_index()]
            for key in layers:
                entry = moved.setdefault(key, {"reference": [0, 0], "target": [0, 0]})
                entry[label][0] += count
                entry[label][1] += count * side.cell_area(name, key)
            if any(report.kind(key) not in ("routing", "top routing") for key in layers):
                library_moved[label] += count
                first.setdefault(label, f"{name} at {where}")
    for label in ("reference", "target"):
        if library_moved[label]:
            report.miss(f"{library_moved[label]} top instances of cells with layers other than routing only in "
                        f"{label}, such as {first[label]}")

    # LAYERS
    differing = Counter()
    for key in sorted(set(shapes) | set(moved)):
        kind = report.kind(key)
        differing[kind] += 1
        parts = []
        if key in shapes:
            only_reference, only_target, area, text_count = shapes[key]
            parts.append(f"top shapes {only_reference} only in reference, {only_target} only in target, "
                         f"{area:.3f} um2 apart")
            if text_count:
                parts.append(f"{text_count} texts differ")
        if key in moved:
            entry = moved[key]
            parts.append(f"instances {entry['reference'][0]} only in reference "
                         f"({um2(entry['reference'][1], dbu):.3f} um2), {entry['target'][0]} only in target "
                         f"({um2(entry['target'][1], dbu):.3f} um2)")
        text = f"layer {layer_name(key)} {kind}: {'; '.join(parts)}"
        if kind in ("base", "other"):
            report.miss(text)
        elif kind == "top routing":
            report.diff(f"{text} (top metals, not expected)")
        else:
            report.diff(text)
    return differing, cells_differing, sum((placed[0] - placed[1]).values()), sum((placed[1] - placed[0]).values())


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS layouts layer by layer and below the top cell.")
    parser.add_argument("reference")
    parser.add_argument("target")
    parser.add_argument("--top", help="top cell, by default the largest top cell of the reference")
    parser.add_argument("--base-layers", default=",".join(BASE_LAYERS),
                        help="layers that must not differ: kit names or numbers, each as L or L/D")
    parser.add_argument("--out", help="report file; the misses and the summary also go to the terminal")
    arguments = parser.parse_args()

    started = time.time()
    # Status 1 is kept for misses, so that a crash never reads as one
    try:
        report = Report(base_layer_set(arguments.base_layers))
        counts = compare(arguments, report)
    except ReadError as error:
        print(f"gds layers: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        return 2

    if counts is None:
        summary = "no layer compared"
    else:
        differing, cells_differing, only_reference, only_target = counts
        summary = (f"{sum(differing.values())} layers differ ({differing['base']} base, {differing['routing']} "
                   f"routing, {differing['top routing']} top routing, {differing['other']} other), "
                   f"{cells_differing} cells below the top differ, top instances {only_reference} only in "
                   f"reference, {only_target} only in target")
    report.lines.append(f"SUMMARY {summary}, MISS {report.misses}, DIFF {report.diffs}, "
                        f"{time.time() - started:.1f} s")

    text = "\n".join(report.lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        misses = [line for line in report.lines if line.startswith("MISS")]
        for line in misses[:10]:
            print(line)
        if len(misses) > 10:
            print(f"... {len(misses) - 10} more in {arguments.out}")
        print(report.lines[-1])
    else:
        sys.stdout.write(text)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
