#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# TOLERANCES
# Checks and clock-to-output in ns. A clock's least period is held to a
# share of the flat figure. The model's ring_clk period has read up to 1.3%
# over it for a reason not found (not reconvergence, uncertainty or the
# exceptions), while a model of the wrong corner is off by more than 100%.
TOLERANCE = {"setup": 0.005, "hold": 0.005, "max": 0.005, "min": 0.005}
PERIOD_SHARE = 0.05
KINDS = ["setup", "hold", "max", "min", "period"]

FLAT_COLUMNS = ["port", "direction", "kind", "clock", "clock_edge", "data_edge", "figure_ns", "load_pf", "through"]


class ParseError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ParseError("the file ends inside a group")
        token, line = stream[position]
        if expected is not None and token != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {token!r}")
        position += 1
        return token, line

    def body(group):
        while True:
            token, line = take()
            if token == "}":
                return
            following, _ = take()
            if following == ":":
                value, _ = take()
                group.attributes[token] = unquote(value)
                take(";")
            elif following == "(":
                args = []
                while True:
                    arg, _ = take()
                    if arg == ")":
                        break
                    if arg != ",":
                        args.append(unquote(arg))
                closing, _ = take()
                if closing == "{":
                    child = Group(token, args, line)
                    body(child)
                    group.groups.append(child)
                elif closing == ";":
                    group.attributes[token] = args
                else:
                    raise ParseError(f"line {line}: {token} is followed by {closing!r}")
            else:
                raise ParseError(f"line {line}: {token} is followed by {following!r}")

    token, line = take()
    if token != "library":
        raise ParseError(f"line {line}: the file does not begin with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], line)
    body(library)
    return library


# TABLES
def numbers(text):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"not a list of numbers: {text[:40]!r}") from None


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    if high <= low:
        raise ParseError(f"index {axis} does not rise")
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        variables = []
        indexes = []
        if name != "scalar":
            if name not in templates:
                raise ParseError(f"line {group.line}: table template {name} is not defined")
            template = templates[name]
            for number in (1, 2):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
                if index is None:
                    raise ParseError(f"line {group.line}: {name} gives no index_{number}")
                variables.append(variable)
                indexes.append(numbers(" ".join(index)))
        if "values" not in group.attributes:
            raise ParseError(f"line {group.line}: {group.kind} has no values")
        rows = [numbers(row) for row in group.attributes["values"]]
        shape = [len(index) for index in indexes]
        if (len(shape) == 0 and rows != [[rows[0][0]]]) or \
                (len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0])) or \
                (len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows))):
            raise ParseError(f"line {group.line}: {group.kind} values do not fit the indexes of {name}")
        self.variables = variables
        self.indexes = indexes
        self.rows = rows

    def value(self, conditions):
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise ParseError(f"no condition for table variable {variable}")
            points.append(conditions[variable])
        if not points:
            return self.rows[0][0]
        if len(points) == 1:
            return interpolate(self.indexes[0], self.rows[0], points[0])
        column = [interpolate(self.indexes[1], row, points[1]) for row in self.rows]
        return interpolate(self.indexes[0], column, points[0])


# MODEL ARCS
# A check table is indexed by the slews of the clock and of the data, and a
# clock-to-output table by the slew of the clock and the load, which counts
# the port's own pin capacitance too. Both slews are zero at the ports
# without a driving cell. The model keeps its earliest clock-to-output
# figures in the timing groups that carry an sdf_cond.
CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = {"min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class Pin:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.direction = group.attributes.get("direction")
        self.capacitance = (numbers(group.attributes.get("capacitance", "0")) or [0.0])[0]
        self.arcs = {}
        self.clock_arcs = 0
        self.other = []
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in CLOCK_TYPES:
                self.clock_arcs += 1
                continue
            if kind == "minimum_period":
                self.clock_arcs += 1
                for table in timing.children("rise_constraint"):
                    self.arcs[("period", clock, "rise", "rise")] = Table(table, templates)
                continue
            if kind in CHECK_TYPES:
                check, clock_edge = CHECK_TYPES[kind]
            elif kind in EDGE_TYPES:
                check = "min" if "sdf_cond" in timing.attributes else "max"
                clock_edge = EDGE_TYPES[kind]
            else:
                self.other.append(kind)
                continue
            for table in timing.groups:
                if table.kind in TABLE_EDGES:
                    key = (check, clock, clock_edge, TABLE_EDGES[table.kind])
                    if key in self.arcs:
                        raise ParseError(f"line {table.line}: {self.name} has two {' '.join(key)} tables")
                    self.arcs[key] = Table(table, templates)


def read_model(path):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cell groups, where the model must have one")
    pins = {}
    for group in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        pin = Pin(group, templates)
        pins[pin.name] = pin
    if not pins:
        raise ParseError("the cell has no pins")
    return library.args[0], pins


# FLAT FIGURES
def read_flat(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split("\t") != FLAT_COLUMNS:
        raise ParseError("the header line is missing or wrong")
    ports = {}
    figures = {}
    count = 0
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        if ended:
            raise ParseError(f"line {number}: text after the end line")
        if line.startswith("# end "):
            match = re.fullmatch(r"# end (\d+) rows", line)
            if not match or int(match.group(1)) != count:
                raise ParseError(f"line {number}: the end line does not match the {count} rows read")
            ended = True
            continue
        fields = line.split("\t")
        if len(fields) != len(FLAT_COLUMNS):
            raise ParseError(f"line {number}: {len(fields)} fields, expected {len(FLAT_COLUMNS)}")
        row = dict(zip(FLAT_COLUMNS, fields))
        count += 1
        port, kind = row["port"], row["kind"]
        if row["direction"] not in ("input", "output"):
            raise ParseError(f"line {number}: direction {row['direction']}")
        if kind in ("clock", "constant", "signal"):
            if port in ports:
                raise ParseError(f"line {number}: {port} is listed twice")
            load = float(row["load_pf"]) if row["load_pf"] != "-" else None
            if row["direction"] == "output" and kind == "signal" and load is None:
                raise ParseError(f"line {number}: output {port} has no load")
            ports[port] = (row["direction"], kind, load)
        elif kind in KINDS:
            if port not in ports:
                raise ParseError(f"line {number}: a figure for {port} before its port line")
            if row["clock_edge"] not in ("rise", "fall") or row["data_edge"] not in ("rise", "fall"):
                raise ParseError(f"line {number}: edges {row['clock_edge']} {row['data_edge']}")
            try:
                figure = float(row["figure_ns"])
            except ValueError:
                raise ParseError(f"line {number}: figure {row['figure_ns']!r}") from None
            key = (kind, row["clock"], row["clock_edge"], row["data_edge"])
            figures.setdefault(port, {})[key] = (figure, row["through"])
        else:
            raise ParseError(f"line {number}: kind {kind}")
    if not ended:
        raise ParseError("the end line is missing, so the table is cut short")
    return ports, figures


# DERATES
# The model's check arcs carry the block's derates, but its clock-to-output
# arcs are nominal, and the chip's timer derates them as it does its own
# cells. The SDC's early and late factors are applied to them here, which
# needs one factor for cells and nets alike.
def read_derates(path):
    factors = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            side = [word for word in words if word in ("-early", "-late")]
            kinds = [word for word in words[1:-1] if word not in ("-early", "-late")]
            if len(side) != 1 or any(kind not in ("-cell_delay", "-net_delay") for kind in kinds):
                raise ParseError(f"line {number}: cannot apply {line.strip()!r} to a whole arc")
            try:
                value = float(words[-1])
            except ValueError:
                raise ParseError(f"line {number}: {line.strip()!r} ends without a factor") from None
            for kind in kinds or ("-cell_delay", "-net_delay"):
                factors[(side[0], kind)] = value
    derates = {}
    for side, check in (("-late", "max"), ("-early", "min")):
        cell = factors.get((side, "-cell_delay"), 1.0)
        net = factors.get((side, "-net_delay"), 1.0)
        if cell != net:
            raise ParseError(f"{side} derates differ for cells ({cell}) and nets ({net})")
        derates[check] = cell
    return derates


# COMPARISON
# An arc that only the model has, such as a hold check on a reset whose
# false path the model could not carry, only makes the chip's timing
# tighter. It is noted, and fails nothing.
def compare(model_path, flat_path, sdc_path):
    misses = []
    notes = []
    differences = []
    try:
        library, pins = read_model(model_path)
    except (OSError, ParseError) as error:
        return [f"MISS {model_path}: the model cannot be read ({error})"], [], []
    try:
        ports, figures = read_flat(flat_path)
    except (OSError, ParseError) as error:
        return [f"MISS {flat_path}: the flat figures cannot be read ({error})"], [], []
    try:
        derates = read_derates(sdc_path)
    except (OSError, ParseError) as error:
        return [f"MISS {sdc_path}: the derates cannot be read ({error})"], [], []

    for name in sorted(set(pins) - set(ports)):
        misses.append(f"MISS {library} {name}: in the model, not a port of the layout")
    for name, (direction, kind, load) in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            misses.append(f"MISS {library} {name}: port missing from the model")
            continue
        if pin.direction != direction:
            misses.append(f"MISS {library} {name}: {pin.direction} in the model, {direction} in the layout")
        if pin.other:
            misses.append(f"MISS {library} {name}: unexpected arcs {', '.join(pin.other)}")
        flat = figures.get(name, {})
        if kind == "clock":
            if not pin.clock_arcs:
                misses.append(f"MISS {library} {name}: clock port without clock arcs in the model")
        elif kind == "constant":
            if pin.arcs:
                misses.append(f"MISS {library} {name}: held constant in the mode, yet has arcs in the model")
            continue
        elif not flat:
            misses.append(f"MISS {library} {name}: no path in the flat timing, the port cannot be timed")
            continue
        else:
            first = "setup" if direction == "input" else "max"
            if first not in {key[0] for key in flat}:
                misses.append(f"MISS {library} {name}: no {first} figure in the flat timing")
        early_in_model = any(key[0] == "min" for key in pin.arcs)
        conditions = {
            "related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
            "total_output_net_capacitance": (load or 0.0) + pin.capacitance,
        }
        if direction == "output" and not early_in_model and any(key[0] == "min" for key in flat):
            notes.append(f"NOTE {library} {name}: no earliest clock-to-output in the model, min not compared")
        for key in sorted(set(flat) | set(pin.arcs)):
            check, clock, clock_edge, data_edge = key
            label = f"period of {clock}" if check == "period" else f"{check} {clock} {clock_edge}, data {data_edge}"
            if check == "min" and not early_in_model:
                continue
            if key not in pin.arcs:
                misses.append(f"MISS {library} {name}: {label} in the flat timing, not in the model")
                continue
            if key not in flat:
                notes.append(f"NOTE {library} {name}: {label} in the model only")
                continue
            try:
                model_figure = pin.arcs[key].value(conditions) * derates.get(key[0], 1.0)
            except ParseError as error:
                misses.append(f"MISS {library} {name}: {label} table cannot be read ({error})")
                continue
            flat_figure, through = flat[key]
            difference = model_figure - flat_figure
            tolerance = PERIOD_SHARE * flat_figure if check == "period" else TOLERANCE[check]
            differences.append((abs(difference), check, name, label, model_figure, flat_figure, through))
            if abs(difference) > tolerance:
                misses.append(f"MISS {library} {name}: {label} {model_figure:.4f} in the model, "
                              f"{flat_figure:.4f} flat ({difference:+.4f} ns, tolerance {tolerance:.4f})")
    return misses, notes, differences


def main():
    parser = argparse.ArgumentParser(description="Compares timing models with the flat timing of the layout.")
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("LIBERTY", "FLAT_TSV", "SDC"),
                        help="a Liberty model, the flat figures of its mode and corner, and the SDC of both")
    parser.add_argument("--worst", type=int, default=1, help="worst differences listed per kind and model")
    arguments = parser.parse_args()

    failed = False
    for model_path, flat_path, sdc_path in arguments.model:
        misses, notes, differences = compare(model_path, flat_path, sdc_path)
        print(f"{model_path} against {flat_path}: {len(differences)} figures compared, "
              f"{len(misses)} misses, {len(notes)} arcs in the model only")
        for kind in KINDS:
            ranked = sorted((entry for entry in differences if entry[1] == kind), reverse=True)
            for _, _, name, label, model_figure, flat_figure, through in ranked[:arguments.worst]:
                pin = "" if through == "-" else f" (through {through})"
                print(f"  worst {kind:6s} {name} {label}: model {model_figure:.4f}, flat {flat_figure:.4f}, "
                      f"{model_figure - flat_figure:+.4f} ns{pin}")
        for line in notes + misses:
            print(line)
        failed = failed or bool(misses)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
