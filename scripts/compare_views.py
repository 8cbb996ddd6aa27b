#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys
import traceback

DEFAULT_PATTERNS = ("glasseye_ldc_*_slow.lib", "glasseye_ldc_*_fast.lib")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0, "10ns": 10.0, "100ns": 100.0}
CAPACITANCE_UNITS = {"ff": 0.001, "pf": 1.0}
VARIABLE_UNITS = {
    "related_pin_transition": "time", "constrained_pin_transition": "time", "input_net_transition": "time",
    "total_output_net_capacitance": "capacitance",
}

# Differences up to this many ns, or this share of an index value, are
# float noise from the units
ROUNDING_NS = 1e-9


class ParseError(Exception):
    pass


# LIBERTY SUBSET
# The statements read in each group: simple attributes, complex attributes,
# child groups and the number of arguments the group takes. Anything else is
# an error, so that a statement the comparison does not know can never pass
# as equal.
LIBRARY_SIMPLE = {
    "comment", "delay_model", "simulation", "leakage_power_unit", "current_unit", "pulling_resistance_unit",
    "time_unit", "voltage_unit", "slew_derate_from_library", "nom_process", "nom_temperature", "nom_voltage",
    "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
    "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
}
SUBSET = {
    "library": (LIBRARY_SIMPLE, {"capacitive_load_unit", "library_features", "voltage_map"},
                {"lu_table_template", "type", "cell"}, 1),
    "lu_table_template": ({"variable_1", "variable_2"}, {"index_1", "index_2"}, set(), 1),
    "type": ({"base_type", "data_type", "bit_width", "bit_from", "bit_to"}, set(), set(), 1),
    "cell": ({"area", "is_macro_cell", "timing_model_type"}, set(), {"pg_pin", "pin", "bus"}, 1),
    "pg_pin": ({"pg_type", "voltage_name"}, set(), set(), 1),
    "bus": ({"bus_type", "direction", "capacitance"}, set(), {"pin"}, 1),
    "pin": ({"direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance", "max_transition",
             "max_capacitance"}, {"rise_capacitance_range", "fall_capacitance_range"}, {"timing"}, 1),
    "timing": ({"related_pin", "timing_type", "timing_sense", "sdf_cond"}, set(), set(TABLES), 0),
}
for table_kind in TABLES:
    SUBSET[table_kind] = (set(), {"values"}, set(), 1)


# TOKENS
TOKEN = re.compile(r'(?P<space>[ \t\r\n]+)|(?P<comment>/\*.*?\*/)|(?P<join>\\\r?\n)'
                   r'|(?P<string>"[^"\\\n]*")|(?P<punct>[(){}:;,])|(?P<word>[A-Za-z0-9_.+\-\[\]!\']+)', re.S)


def tokenize(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        token = match.group(0)
        if kind not in ("space", "join"):
            yield kind, token, line
        line += token.count("\n")
        position = match.end()


# GROUPS
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []
        self.comments = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def value_text(kind, token):
    return token[1:-1] if kind == "string" else token


def parse_liberty(text):
    stream = list(tokenize(text))
    position = 0
    top_comments = []

    def peek():
        return stream[position] if position < len(stream) else (None, None, None)

    def take(*expected):
        nonlocal position
        if position >= len(stream):
            raise ParseError("the file ends inside a statement")
        kind, token, line = stream[position]
        if expected and token not in expected and kind not in expected:
            raise ParseError(f"line {line}: expected {' or '.join(expected)}, found {token!r}")
        position += 1
        return kind, token, line

    def arguments():
        args = []
        kind, token, _ = take("word", "string", ")")
        if token == ")":
            return args
        args.append(value_text(kind, token))
        while True:
            _, token, _ = take(",", ")")
            if token == ")":
                return args
            kind, token, _ = take("word", "string")
            args.append(value_text(kind, token))

    def group_body(group):
        simple, complex_names, group_names, _ = SUBSET[group.kind]
        while True:
            kind, token, line = take()
            if kind == "comment":
                group.comments.append(token)
                continue
            if token == "}":
                return
            if kind != "word":
                raise ParseError(f"line {line}: a statement cannot begin with {token!r}")
            name = token
            _, token, _ = take(":", "(")
            if token == ":":
                value_kind, value, _ = take("word", "string")
                take(";")
                if name not in simple:
                    raise ParseError(f"line {line}: attribute {name} is not read in a {group.kind} group")
                if name in group.simple:
                    raise ParseError(f"line {line}: attribute {name} is given twice")
                group.simple[name] = value_text(value_kind, value)
                continue
            args = arguments()
            _, token, _ = take(";", "{")
            if token == ";":
                if name not in complex_names:
                    raise ParseError(f"line {line}: attribute {name}(...) is not read in a {group.kind} group")
                group.complex.setdefault(name, []).append(args)
                continue
            if name not in group_names:
                raise ParseError(f"line {line}: group {name} is not read in a {group.kind} group")
            if len(args) != SUBSET[name][3]:
                raise ParseError(f"line {line}: group {name} takes {SUBSET[name][3]} arguments, not {len(args)}")
            child = Group(name, args, line)
            group_body(child)
            group.groups.append(child)

    while peek()[0] == "comment":
        top_comments.append(take()[1])
    kind, token, line = take()
    if token != "library":
        raise ParseError(f"line {line}: the file does not begin with a library group")
    take("(")
    args = arguments()
    take("{")
    if len(args) != 1:
        raise ParseError(f"line {line}: library takes one argument")
    library = Group("library", args, line)
    group_body(library)
    while position < len(stream):
        kind, token, line = take()
        if kind != "comment":
            raise ParseError(f"line {line}: {token!r} after the end of the library")
        library.comments.append(token)
    library.comments = top_comments + library.comments
    return library


# TABLES
def numbers(text, line):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ParseError(f"line {line}: not a list of numbers: {text[:40]!r}") from None


class Table:
    def __init__(self, group, templates, scale):
        name = group.args[0]
        self.variables = []
        self.indexes = []
        if name != "scalar":
            if name not in templates:
                raise ParseError(f"line {group.line}: table template {name} is not defined")
            self.variables, self.indexes = templates[name]
        rows = group.complex.get("values")
        if rows is None or len(rows) != 1:
            raise ParseError(f"line {group.line}: {group.kind} must have exactly one values attribute")
        self.rows = [[value * scale for value in numbers(row, group.line)] for row in rows[0]]
        shape = [len(index) for index in self.indexes]
        fits = {
            0: len(self.rows) == 1 and len(self.rows[0]) == 1,
            1: len(shape) == 1 and len(self.rows) == 1 and len(self.rows[0]) == shape[0],
            2: len(shape) == 2 and len(self.rows) == shape[0] and all(len(row) == shape[1] for row in self.rows),
        }[len(shape)]
        if not fits:
            raise ParseError(f"line {group.line}: {group.kind} values do not fit the indexes of {name}")

    def points(self):
        if not self.indexes:
            yield (), self.rows[0][0]
        elif len(self.indexes) == 1:
            for first, value in zip(self.indexes[0], self.rows[0]):
                yield (first,), value
        else:
            for first, row in zip(self.indexes[0], self.rows):
                for second, value in zip(self.indexes[1], row):
                    yield (first, second), value

    def value(self, point):
        if not point:
            return self.rows[0][0]
        if len(point) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[0])
        column = [interpolate(self.indexes[1], row, point[1]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[0])


# Beyond either end the nearest two points are carried on, as timing
# analysis does with a table.
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    if high <= low:
        raise ParseError(f"index {axis} does not rise")
    return values[index] + (point - low) / (high - low) * (values[index + 1] - values[index])


# MODEL
class Model:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}") from None
        try:
            self.library = parse_liberty(text)
            self.build()
        except ParseError as error:
            raise ParseError(f"{path}: {error}") from None

    def build(self):
        library = self.library
        unit = library.simple.get("time_unit")
        if unit not in TIME_UNITS:
            raise ParseError(f"time_unit {unit!r} is not one of {', '.join(TIME_UNITS)}")
        self.scale = TIME_UNITS[unit]
        load_unit = library.complex.get("capacitive_load_unit")
        if load_unit is None or len(load_unit) != 1 or len(load_unit[0]) != 2 \
                or load_unit[0][1].lower() not in CAPACITANCE_UNITS:
            raise ParseError(f"capacitive_load_unit {load_unit!r} is not a number of pF or fF")
        # Indexes are held in ns and pF, so that tables of libraries in other
        # units still meet at the same points.
        unit_scale = {"time": self.scale,
                      "capacitance": float(load_unit[0][0]) * CAPACITANCE_UNITS[load_unit[0][1].lower()]}
        templates = {}
        for group in library.children("lu_table_template"):
            variables = [group.simple[name] for name in ("variable_1", "variable_2") if name in group.simple]
            indexes = []
            for number in range(1, len(variables) + 1):
                index = group.complex.get(f"index_{number}")
                if index is None or len(index) != 1 or len(index[0]) != 1:
                    raise ParseError(f"line {group.line}: template {group.args[0]} needs one index_{number}")
                variable = variables[number - 1]
                if variable not in VARIABLE_UNITS:
                    raise ParseError(f"line {group.line}: table variable {variable} is not read")
                indexes.append([value * unit_scale[VARIABLE_UNITS[variable]]
                                for value in numbers(index[0][0], group.line)])
            if len(group.complex) != len(variables) or not variables:
                raise ParseError(f"line {group.line}: template {group.args[0]} has indexes without variables")
            if group.args[0] in templates:
                raise ParseError(f"line {group.line}: template {group.args[0]} is defined twice")
            templates[group.args[0]] = (variables, indexes)
        self.templates = templates
        self.types = unique(library.children("type"), "type")
        self.cells = {}
        for cell in library.children("cell"):
            if cell.args[0] in self.cells:
                raise ParseError(f"line {cell.line}: cell {cell.args[0]} is defined twice")
            self.cells[cell.args[0]] = self.read_cell(cell)

    def read_cell(self, cell):
        pins = {}
        for group in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
            if group.args[0] in pins:
                raise ParseError(f"line {group.line}: pin {group.args[0]} is defined twice")
            pins[group.args[0]] = (attributes(group), self.read_arcs(group))
        return {
            "attributes": attributes(cell),
            "pg_pins": {name: attributes(group) for name, group in unique(cell.children("pg_pin"), "pg_pin").items()},
            "buses": {name: attributes(group) for name, group in unique(cell.children("bus"), "bus").items()},
            "pins": pins,
        }

    def read_arcs(self, pin):
        arcs = {}
        for timing in pin.children("timing"):
            key = arc_name(timing.simple)
            repeat = 1
            while (key if repeat == 1 else f"{key} #{repeat}") in arcs:
                repeat += 1
            key = key if repeat == 1 else f"{key} #{repeat}"
            tables = {}
            for table in timing.groups:
                if table.kind in tables:
                    raise ParseError(f"line {table.line}: {table.kind} is given twice in one timing group")
                tables[table.kind] = Table(table, self.templates, self.scale)
            arcs[key] = tables
        return arcs


def unique(groups, kind):
    named = {}
    for group in groups:
        if group.args[0] in named:
            raise ParseError(f"line {group.line}: {kind} {group.args[0]} is defined twice")
        named[group.args[0]] = group
    return named


def attributes(group):
    found = dict(group.simple)
    for name, values in group.complex.items():
        found[name] = "; ".join("(" + ", ".join(args) + ")" for args in values)
    return found


def arc_name(simple):
    name = f"{simple.get('related_pin', '-')} {simple.get('timing_type', 'combinational')}"
    if "timing_sense" in simple:
        name += f" {simple['timing_sense']}"
    if "sdf_cond" in simple:
        name += f' sdf_cond "{simple["sdf_cond"]}"'
    return name


# COMPARISON
def same_value(reference, target):
    try:
        return float(reference) == float(target)
    except ValueError:
        return reference == target


def same_index(reference, target):
    return len(reference) == len(target) and \
        all(abs(ours - theirs) <= ROUNDING_NS * max(1.0, abs(ours)) for ours, theirs in zip(reference, target))


def point_text(point):
    return "(" + ", ".join(f"{value:g}" for value in point) + ")"


class Comparison:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.lines = []
        self.misses = 0
        self.diffs = 0
        self.near = 0
        self.arcs = 0
        self.tables = 0
        self.largest = (0.0, "")

    def miss(self, text):
        self.misses += 1
        self.lines.append(f"MISS {text}")

    def diff(self, text):
        self.diffs += 1
        self.lines.append(f"DIFF {text}")

    def attributes(self, where, reference, target):
        for name in sorted(set(reference) | set(target)):
            if name not in target:
                self.diff(f"{where} {name} {reference[name]!r} only in reference")
            elif name not in reference:
                self.diff(f"{where} {name} {target[name]!r} only in target")
            elif not same_value(reference[name], target[name]):
                self.diff(f"{where} {name} {reference[name]!r} in reference, {target[name]!r} in target")

    def models(self, file_name, reference, target):
        where = f"{file_name}:"
        self.header(where, reference, target)
        for name in sorted(set(reference.cells) | set(target.cells)):
            if name not in target.cells:
                self.miss(f"{where} cell {name} only in reference")
            elif name not in reference.cells:
                self.miss(f"{where} cell {name} only in target")
            else:
                self.cell(f"{where} cell {name}", reference.cells[name], target.cells[name])

    def header(self, where, reference, target):
        ours, theirs = reference.library, target.library
        if ours.args != theirs.args:
            self.diff(f"{where} library {ours.args[0]} in reference, {theirs.args[0]} in target")
        for number in range(max(len(ours.comments), len(theirs.comments))):
            mine = ours.comments[number] if number < len(ours.comments) else "none"
            other = theirs.comments[number] if number < len(theirs.comments) else "none"
            if mine != other:
                self.diff(f"{where} comment {number + 1} {mine} in reference, {other} in target")
        self.attributes(f"{where} library", attributes(ours), attributes(theirs))
        if len(reference.templates) != len(target.templates):
            self.diff(f"{where} {len(reference.templates)} table templates in reference, "
                      f"{len(target.templates)} in target")
        for name in sorted(set(reference.types) | set(target.types)):
            if name not in target.types:
                self.diff(f"{where} type {name} only in reference")
            elif name not in reference.types:
                self.diff(f"{where} type {name} only in target")
            else:
                self.attributes(f"{where} type {name}", attributes(reference.types[name]),
                                attributes(target.types[name]))

    def cell(self, where, reference, target):
        self.attributes(where, reference["attributes"], target["attributes"])
        for kind in ("pg_pins", "buses"):
            label = {"pg_pins": "pg_pin", "buses": "bus"}[kind]
            for name in sorted(set(reference[kind]) | set(target[kind])):
                if name not in target[kind]:
                    self.miss(f"{where} {label} {name} only in reference")
                elif name not in reference[kind]:
                    self.miss(f"{where} {label} {name} only in target")
                else:
                    self.attributes(f"{where} {label} {name}", reference[kind][name], target[kind][name])
        for name in sorted(set(reference["pins"]) | set(target["pins"])):
            if name not in target["pins"]:
                self.miss(f"{where} pin {name} only in reference")
            elif name not in reference["pins"]:
                self.miss(f"{where} pin {name} only in target")
            else:
                ours, theirs = reference["pins"][name], target["pins"][name]
                self.attributes(f"{where} pin {name}", ours[0], theirs[0])
                self.pin_arcs(f"{where} pin {name}", ours[1], theirs[1])

    def pin_arcs(self, where, reference, target):
        for name in sorted(set(reference) | set(target)):
            if name not in target:
                self.miss(f"{where} arc {name} only in reference")
                continue
            if name not in reference:
                self.miss(f"{where} arc {name} only in target")
                continue
            self.arcs += 1
            for kind in TABLES:
                label = f"{where} arc {name} {kind}"
                if kind in reference[name] and kind not in target[name]:
                    self.miss(f"{label} only in reference")
                elif kind in target[name] and kind not in reference[name]:
                    self.miss(f"{label} only in target")
                elif kind in reference[name]:
                    self.table(label, reference[name][kind], target[name][kind])

    def table(self, label, reference, target):
        self.tables += 1
        if reference.variables != target.variables:
            self.miss(f"{label} is indexed by {', '.join(reference.variables) or 'nothing'} in reference, "
                      f"{', '.join(target.variables) or 'nothing'} in target")
            return
        note = ""
        if all(same_index(ours, theirs) for ours, theirs in zip(reference.indexes, target.indexes)) \
                and len(reference.indexes) == len(target.indexes):
            pairs = [(point, value, target_value) for (point, value), (_, target_value)
                     in zip(reference.points(), target.points())]
        else:
            # Tables on different indexes are compared at the points of both,
            # the other side read between its own points.
            for number, (ours, theirs) in enumerate(zip(reference.indexes, target.indexes), start=1):
                if not same_index(ours, theirs):
                    self.diff(f"{label} index_{number} {point_text(ours)} in reference, "
                              f"{point_text(theirs)} in target")
            pairs = [(point, value, target.value(point)) for point, value in reference.points()]
            pairs += [(point, reference.value(point), value) for point, value in target.points()]
            note = ", read between points"
        point, ours, theirs = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
        delta = abs(theirs - ours)
        if delta > self.largest[0]:
            self.largest = (delta, label)
        if delta <= ROUNDING_NS:
            return
        where = f" at {point_text(point)}" if point else ""
        text = (f"{label} {delta * 1000:.3f} ps apart{where}, "
                f"{ours:.5f} ns in reference, {theirs:.5f} ns in target{note}")
        if delta > self.tolerance + ROUNDING_NS:
            self.miss(text)
        else:
            self.near += 1
            self.diff(f"{text}, within tolerance")


# FILES
def file_names(reference_dir, target_dir, names):
    if names:
        return names
    found = set()
    for folder in (reference_dir, target_dir):
        for pattern in DEFAULT_PATTERNS:
            found |= {os.path.basename(path) for path in glob.glob(os.path.join(folder, pattern))}
    if not found:
        raise ParseError(f"no {' or '.join(DEFAULT_PATTERNS)} in {reference_dir} or {target_dir}")
    return sorted(found)


def compare(arguments):
    names = file_names(arguments.reference, arguments.target, arguments.files)
    comparison = Comparison(arguments.tolerance)
    for name in names:
        paths = [os.path.join(folder, name) for folder in (arguments.reference, arguments.target)]
        for path in paths:
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        comparison.models(name, Model(paths[0]), Model(paths[1]))
    largest, where = comparison.largest
    comparison.lines.append(
        f"SUMMARY {len(names)} libraries, {comparison.arcs} arcs and {comparison.tables} tables in both, "
        f"MISS {comparison.misses}, DIFF {comparison.diffs} ({comparison.near} tables within "
        f"{arguments.tolerance * 1000:g} ps), largest arc difference {largest * 1000:.3f} ps"
        + (f" ({where})" if largest > ROUNDING_NS else ""))
    return comparison


def main():
    parser = argparse.ArgumentParser(description="Compares the timing models of two layouts arc by arc.")
    parser.add_argument("reference", help="folder of the reference models")
    parser.add_argument("target", help="folder of the models under comparison")
    parser.add_argument("files", nargs="*", help="file names in both folders; by default every "
                        + " and ".join(DEFAULT_PATTERNS))
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns, largest arc difference that passes")
    parser.add_argument("--out", help="report file; the misses and the summary also go to the terminal")
    arguments = parser.parse_args()

    # Status 1 is kept for misses, so that a crash never reads as one
    try:
        comparison = compare(arguments)
    except ParseError as error:
        print(f"compare views: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        return 2

    text = "\n".join(comparison.lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        misses = [line for line in comparison.lines if line.startswith("MISS")]
        for line in misses[:10]:
            print(line)
        if len(misses) > 10:
            print(f"... {len(misses) - 10} more in {arguments.out}")
        print(comparison.lines[-1])
    else:
        sys.stdout.write(text)
    return 1 if comparison.misses else 0


if __name__ == "__main__":
    sys.exit(main())
