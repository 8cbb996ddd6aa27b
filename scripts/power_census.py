import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import CheckError, Netlist  # noqa: E402

# Hold multiplexers are looked for this many cells back from a flop's D pin,
# with at most this many cut nets, so that a cone stays a small truth table.
MUX_DEPTH = 4
MUX_LEAVES = 12


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pin = None      # a flip-flop's clock
        self.data_pin = None       # a flip-flop's functional data
        self.gate = False          # integrated clock gate
        self.memory = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    @property
    def flop(self):
        return self.clock_pin is not None and not self.gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            opened = text.endswith("{")
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and opened and depth == 1:
                cell = cells.setdefault(match[1], Cell(match[1]))
            elif cell:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", text)
                if match and opened and pin_depth is None:
                    pin = match[2]
                    pin_depth = depth
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and pin:
                    cell.direction.setdefault(pin, match[1])
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin:
                    cell.function.setdefault(pin, match[1])
                match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell.clock_pin = match[1].strip()
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell.data_pin = match[1].strip()
                if re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell.gate = True
                if re.match(r"memory\s*\(", text):
                    cell.memory = True
            depth += text.count("{") - text.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if depth <= 1:
                cell = None
    for cell in cells.values():
        if cell.gate:
            cell.clock_pin = "CLK"
    return cells


# Liberty functions become Python expressions over bit-parallel integers
def python_function(text, mask):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = f"(~{primary()} & {mask})"
        elif token == "(":
            value = expression()
            position += 1
        elif token == "0":
            value = "0"
        elif token == "1":
            value = str(mask)
        else:
            value = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(~{value} & {mask})"
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in "*&^" or tokens[position] not in "+|)"):
            if tokens[position] in "*&":
                position += 1
                value = f"({value} & {primary()})"
            elif tokens[position] == "^":
                position += 1
                value = f"({value} ^ {primary()})"
            else:
                value = f"({value} & {primary()})"
        return value

    def expression():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            value = f"({value} | {product()})"
        return value

    return expression()


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells, clock_ports):
        self.netlist = netlist
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell_name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"cell {cell_name} of {name} has no Liberty view")
            self.instances[name] = (cell, dict(pins))
            for pin, net in pins:
                if cell.direction.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_ports = clock_ports
        self._trace_clocks()

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.memory:
            return "macro"
        if cell.gate:
            return "gate"
        if cell.flop:
            return "flop"
        if len(cell.outputs) == 1 and len(cell.direction) == 2:
            function = cell.function.get(cell.outputs[0], "").replace(" ", "")
            if function in ("A", "(A)"):
                return "buffer"
            if function in ("!A", "!(A)"):
                return "inverter"
        return "logic"

    # Each clock net knows its root and the clock gate nearest above it
    def _trace_clocks(self):
        self.clock_net = {}
        pending = [(port, port, None) for port in self.clock_ports]
        while pending:
            net, root, gate = pending.pop()
            if net in self.clock_net:
                continue
            self.clock_net[net] = (root, gate)
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                cell, pins = self.instances[name]
                if kind in ("buffer", "inverter"):
                    pending.append((pins[cell.outputs[0]], root, gate))
                elif kind == "gate" and pin == cell.clock_pin:
                    pending.append((pins[cell.outputs[0]], root, name))

    def clock_of(self, name):
        cell, pins = self.instances[name]
        net = pins.get(cell.clock_pin)
        return self.clock_net.get(net, (None, None))


# HOLD MULTIPLEXERS
# A flop holds through its D cone when one net of the cone, at one level,
# makes D equal to Q for every value of the cut nets. Synthesis merges the
# multiplexer into the logic around it, so every net of a small cone is a
# candidate select, and a register takes the select that most of its bits
# share. The cells between Q and D are the multiplexer.
def hold_candidates(design, name):
    cell, pins = design.instances[name]
    q_net = pins.get(cell.outputs[0]) if cell.outputs else None
    d_net = pins.get(cell.data_pin)
    if q_net is None or d_net is None:
        return [], []
    for depth in range(MUX_DEPTH, 0, -1):
        leaves, order = cone(design, d_net, q_net, depth)
        if len(leaves) <= MUX_LEAVES:
            break
    if q_net not in leaves or len(leaves) > MUX_LEAVES:
        return [], []

    size = 1 << len(leaves)
    mask = (1 << size) - 1
    values = {}
    for index, net in enumerate(leaves):
        values[net] = sum(1 << row for row in range(size) if row >> index & 1)
    # Cells are evaluated inputs first
    inside = {design.instances[instance][1][design.instances[instance][0].outputs[0]]: instance for instance in order}

    def evaluate(net):
        if net not in values:
            instance_cell, instance_pins = design.instances[inside[net]]
            output = instance_cell.outputs[0]
            inputs = {pin: evaluate(input_net) for pin, input_net in instance_pins.items() if pin != output}
            values[net] = eval(python_function(instance_cell.function[output], mask), {}, {"v": inputs})
        return values[net]

    if any(design.instances[instance][0].outputs[0] not in design.instances[instance][0].function for instance in order):
        return [], []
    for net in inside:
        evaluate(net)
    holds = ~(values[d_net] ^ values[q_net]) & mask
    if holds == mask:
        return [], []
    candidates = []
    for net, value in values.items():
        if net in (d_net, q_net):
            continue
        for level, rows in ((0, ~value & mask), (1, value)):
            if rows and rows & ~holds == 0:
                candidates.append((enable_root(design, net, level), bin(rows).count("1") / size))
    mux = [instance for instance in order if depends_on(design, instance, q_net, leaves)]
    return candidates, mux


def cone(design, d_net, q_net, depth_limit):
    leaves, order = [], []
    depth_of = {d_net: 0}
    frontier = [d_net]
    while frontier:
        net = frontier.pop(0)
        driver = design.driver.get(net)
        if net == q_net or driver is None or depth_of[net] >= depth_limit \
                or design.kind(driver[0]) in ("flop", "macro", "gate"):
            leaves.append(net)
            continue
        if driver[0] in order:
            continue
        order.append(driver[0])
        driver_cell, driver_pins = design.instances[driver[0]]
        for pin, input_net in driver_pins.items():
            if driver_cell.direction.get(pin) == "input" and input_net not in depth_of:
                # Buffers and inverters add no depth, so that copies of one net meet as one variable
                step = 0 if design.kind(driver[0]) in ("buffer", "inverter") else 1
                depth_of[input_net] = depth_of[net] + step
                frontier.append(input_net)
    return leaves, order


def depends_on(design, instance, q_net, leaves):
    cell, pins = design.instances[instance]
    seen = set()
    pending = [pins[pin] for pin in pins if cell.direction.get(pin) == "input"]
    while pending:
        net = pending.pop()
        if net == q_net:
            return True
        if net in seen or net in leaves:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver:
            driver_cell, driver_pins = design.instances[driver[0]]
            pending.extend(driver_pins[pin] for pin in driver_pins if driver_cell.direction.get(pin) == "input")
    return False


def enable_root(design, net, level):
    """Follow buffers and inverters back, so that copies of one enable meet."""
    while True:
        driver = design.driver.get(net)
        if not driver or design.kind(driver[0]) not in ("buffer", "inverter"):
            return net, level
        cell, pins = design.instances[driver[0]]
        if design.kind(driver[0]) == "inverter":
            level ^= 1
        net = next(pins[pin] for pin in pins if cell.direction.get(pin) == "input")


def register_name(name):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", name)


# INPUTS
def read_power_table(path):
    """Per-instance power in watts, from a table of instance, cell, internal, switching, leakage, total."""
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise CheckError(f"{path}: no header of instance and cell")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:6])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        table[fields[0].replace("\\", "")] = {"internal": internal, "switching": switching, "leakage": leakage,
                                              "total": total}
    return table


def read_shares(path):
    """Share of clk edges with each unit's enable low."""
    shares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"ENABLE (\w+) low (\d+(?:\.\d+)?)% of \d+ edges", text) \
            or re.fullmatch(r"(\w+)\s+(\d+(?:\.\d+)?)%", text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        shares[match[1]] = float(match[2]) / 100.0
    return shares


def read_activity(path):
    """Pin activity from an activity file: (instance, pin) -> (toggles, high share), and its duration."""
    activity = {}
    duration = None
    scope = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.fullmatch(r"\(DURATION (\d+)\)", text)
            if match:
                duration = int(match[1])
                continue
            match = re.fullmatch(r"\(INSTANCE (\S+)", text)
            if match:
                scope.append(match[1].replace("\\", ""))
                continue
            match = re.fullmatch(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TC (\d+)\)\)", text)
            if match and duration:
                activity[(scope[-1], match[1].replace("\\", ""))] = (int(match[4]), int(match[3]) / duration)
                continue
            if text == ")" and scope and not line.startswith("    )"):
                scope.pop()
    if duration is None:
        raise CheckError(f"{path}: no DURATION")
    return activity, duration


# GROUPS
# Instances are grouped by hierarchy, first pattern first. Cells with no
# hierarchy of their own take a group from what they drive.
def group_of(name, patterns):
    for group, pattern in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return group
    return None


def census(args):
    netlist = Netlist(args.netlist)
    cells = read_liberty(args.liberty)
    design = Design(netlist, cells, args.clock)
    patterns = []
    for entry in args.unit:
        group, _, pattern = entry.partition("=")
        if not pattern:
            raise CheckError(f"--unit {entry}: GROUP=PATTERN expected")
        patterns.append((group, pattern))
    groups = list(dict.fromkeys(group for group, _ in patterns)) + ["other"]

    # FLOPS BY CLOCK
    # Every clocked cell is kept: flops, clock gates and macros.
    flops = {}
    for name in design.instances:
        kind = design.kind(name)
        if kind in ("flop", "gate", "macro"):
            root, gate = design.clock_of(name) if kind != "macro" else (None, None)
            if kind == "macro":
                cell, pins = design.instances[name]
                for pin, net in pins.items():
                    if net in design.clock_net:
                        root, gate = design.clock_net[net]
            flops[name] = {"kind": kind, "group": group_of(name, patterns) or "other", "root": root, "gate": gate}
    for name, flop in flops.items():
        if flop["kind"] == "flop" and flop["root"] is None:
            raise CheckError(f"the clock of {name} was not traced to a clock port")

    # HOLD MULTIPLEXERS
    candidates = {}
    for name, flop in flops.items():
        if flop["kind"] == "flop":
            found, mux = hold_candidates(design, name)
            if found:
                candidates[name] = dict(found)
                flop["mux"] = mux
    registers = defaultdict(list)
    for name in candidates:
        registers[register_name(name)].append(name)
    for register, names in registers.items():
        shared = defaultdict(int)
        for name in names:
            for key in candidates[name]:
                shared[key] += 1
        for name in names:
            key = max(candidates[name], key=lambda key: (shared[key], candidates[name][key]))
            flops[name]["hold"] = key
            flops[name]["register"] = register

    # GATES ABOVE EACH FLOP
    # A flop counts behind every gate on its clock path, the unit gate above a
    # leaf gate included.
    for name, flop in flops.items():
        chain = []
        gate = flop["gate"]
        while gate:
            chain.append(gate)
            gate = design.clock_of(gate)[1]
        flop["gates"] = chain
    return design, flops, groups


# POWER BY GROUP
# Clock buffers share their power among the groups of the sinks below them,
# down to the next gate. Logic takes the groups of the flop inputs that it
# reaches, in equal parts. Scan and reset inputs count as test.
def clock_sinks(design, flops, net, memo):
    if net in memo:
        return memo[net]
    counts = defaultdict(float)
    for name, pin in design.loads.get(net, []):
        kind = design.kind(name)
        cell, pins = design.instances[name]
        if kind in ("buffer", "inverter") and pins[cell.outputs[0]] in design.clock_net:
            for group, count in clock_sinks(design, flops, pins[cell.outputs[0]], memo).items():
                counts[group] += count
        elif name in flops:
            counts[flops[name]["group"]] += 1
        else:
            counts["other"] += 1
    memo[net] = counts
    return counts


def logic_groups(design, flops, groups):
    bits = {group: 1 << index for index, group in enumerate(groups + ["test", "ports"])}
    port_nets = set(design.netlist.nets()[:sum(width for _, width in design.netlist.ports.values())])
    masks = {}
    sys.setrecursionlimit(100000)

    def mask_of(net):
        if net in masks:
            return masks[net]
        masks[net] = 0
        mask = bits["ports"] if net in port_nets and design.netlist.ports.get(net.split("[")[0], ("",))[0] == "output" \
            else 0
        for name, pin in design.loads.get(net, []):
            cell, pins = design.instances[name]
            if name in flops:
                flop = flops[name]
                if flop["kind"] == "flop" and pin == cell.data_pin or flop["kind"] != "flop" and pin != "SCE":
                    mask |= bits[flop["group"]]
                else:
                    mask |= bits["test"]
            else:
                for output in cell.outputs:
                    if output in pins:
                        mask |= mask_of(pins[output])
        masks[net] = mask
        return mask

    shares = {}
    for name, (cell, pins) in design.instances.items():
        if name in flops or any(pins.get(output) in design.clock_net for output in cell.outputs):
            continue
        mask = 0
        for output in cell.outputs:
            if output in pins:
                mask |= mask_of(pins[output])
        members = [group for group, bit in bits.items() if mask & bit] or ["other"]
        shares[name] = members
    return shares


def group_power(design, flops, groups, table):
    rows = {group: defaultdict(float) for group in groups + ["test", "ports"]}
    seen = set()
    users = defaultdict(int)
    for flop in flops.values():
        for instance in flop.get("mux", []):
            users[instance] += 1
    for name, flop in flops.items():
        power = table.get(name)
        if power is None:
            raise CheckError(f"{name} has no power in the table")
        seen.add(name)
        row = rows[flop["group"]]
        if flop["kind"] == "flop":
            row["flops"] += power["total"]
            row["flops_internal"] += power["internal"]
        elif flop["kind"] == "gate":
            row["gates"] += power["total"]
        else:
            row["macros"] += power["total"]
        for instance in flop.get("mux", []):
            row["mux"] += table.get(instance, {"total": 0.0})["total"] / users[instance]

    memo = {}
    for name, (cell, pins) in design.instances.items():
        if name in flops or not cell.outputs:
            continue
        output = pins.get(cell.outputs[0])
        if output not in design.clock_net or design.kind(name) not in ("buffer", "inverter"):
            continue
        power = table.get(name)
        if power is None:
            raise CheckError(f"{name} has no power in the table")
        seen.add(name)
        counts = clock_sinks(design, flops, output, memo)
        total = sum(counts.values()) or 1.0
        below_gate = design.clock_net[output][1] is not None
        for group, count in counts.items():
            rows[group]["tree_gated" if below_gate else "tree_free"] += power["total"] * count / total

    for name, members in logic_groups(design, flops, groups).items():
        power = table.get(name)
        if power is None:
            raise CheckError(f"{name} has no power in the table")
        seen.add(name)
        for group in members:
            rows[group]["logic"] += power["total"] / len(members)

    rest = sum(power["total"] for name, power in table.items() if name not in seen)
    rows["other"]["unplaced"] += rest
    return rows


# EXPECTED WORKLOAD POWER
# A unit gate removes, on the edges with its enable low, the clock power of
# the unit's flops on the free clock, of its share of the free tree and of
# its existing gates' clock pins. A leaf gate removes its group's clock
# power on the edges when the unit is open and the group does not load, and
# the hold multiplexer, and adds a gate. Clock power is a flop's or gate's power in
# the idle run, where only its clock pin toggles, else its internal power on
# the workload, which is high by its data part.
def net_duty(design, activity, net, level):
    """Share of time that a net sits at a level, from its driver's pin or its port."""
    driver = design.driver.get(net)
    if driver:
        found = activity.get(driver)
    else:
        found = next((value for (scope, pin), value in activity.items()
                      if pin == net and scope not in design.instances), None)
    if found is None:
        return None
    return found[1] if level == 1 else 1.0 - found[1]


def estimate(design, flops, groups, rows, table, idle, shares, activity, args):
    def clock_power(name):
        if idle is not None and name in idle:
            return idle[name]["total"]
        return table[name]["internal"]

    units = []
    for group in groups:
        share = shares.get(group, 0.0)
        if not share:
            continue
        free = [name for name, flop in flops.items() if flop["group"] == group and flop["kind"] == "flop" and not flop["gate"]]
        gates = [name for name, flop in flops.items() if flop["group"] == group and flop["kind"] == "gate"]
        clock = sum(clock_power(name) for name in free) + sum(clock_power(name) for name in gates)
        saving = share * (clock + rows[group]["tree_free"])
        units.append((group, share, len(free), clock, rows[group]["tree_free"], saving))

    gate_cost = 0.0
    gate_names = [name for name, flop in flops.items() if flop["kind"] == "gate"]
    if gate_names:
        gate_cost = sum(clock_power(name) for name in gate_names) / len(gate_names)

    leaves = []
    for key, members in hold_groups(flops).items():
        group = flops[members[0]]["group"]
        root = flops[members[0]]["root"]
        gated = any(flops[name]["gate"] for name in members)
        share = shares.get(group, 0.0)
        load = net_duty(design, activity, key[0], 1 - key[1]) if activity is not None else None
        # A select that never holds on the workload is a hold condition, such as a halt, and no load enable
        planned = len(members) >= args.leaf_bits and root == args.clock[0] and not gated \
            and group not in args.free and (load is None or load < 0.99)
        clock = sum(clock_power(name) for name in members)
        mux = sum(table[cell]["total"] for cell in set(cell for name in members for cell in flops[name].get("mux", [])))
        saving = None
        if planned:
            idle_edges = max(0.0, 1.0 - share - load) if load is not None else 0.0
            saving = idle_edges * clock + mux - (1.0 - share) * gate_cost
        leaves.append({"group": group, "select": key[0], "level": key[1], "bits": len(members), "root": root,
                       "gated": gated, "planned": planned, "load": load, "clock": clock, "mux": mux,
                       "saving": saving, "registers": sorted(set(flops[name]["register"] for name in members))})
    return units, leaves, gate_cost


def hold_groups(flops):
    found = defaultdict(list)
    for name, flop in flops.items():
        if "hold" in flop:
            found[flop["hold"]].append(name)
    return found


# REPORT
def milliwatts(value):
    return f"{value * 1e3:.3f}" if value is not None else "--"


def table_lines(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(header and row, widths))]
        lines.append("  ".join(cells))
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def clock_edges_removed(design, flops, activity, root):
    root_toggles = activity.get(next((key for key in activity if key[1] == root and key[0] not in design.instances),
                                     None))
    if not root_toggles or not root_toggles[0]:
        return None
    clocked = [name for name, flop in flops.items() if flop["kind"] == "flop" and flop["root"] == root]
    edges = 0
    for name in clocked:
        cell = design.instances[name][0]
        found = activity.get((name, cell.clock_pin))
        if found is None:
            raise CheckError(f"the activity file has no clock pin of {name}")
        edges += found[0]
    return 1.0 - edges / (len(clocked) * root_toggles[0]), len(clocked)


def report(args, design, flops, groups, rows, shares, activity, extra):
    lines = [f"netlist   {args.netlist}"]
    if args.power:
        lines.append(f"power     {args.power}")
        lines.append(f"clock     {args.idle_power or 'internal power of the workload (high by its data part)'}")
    if args.shares:
        lines.append(f"shares    {args.shares}")
    if args.activity:
        lines.append(f"activity  {args.activity}")

    # FLOPS BY CLOCK
    header = ["group", "flops", f"{args.clock[0]} free", "behind a gate", "gates", *args.clock[1:], "hold bits",
              f"hold groups >= {args.leaf_bits}"]
    body = []
    holds = hold_groups(flops)
    for group in groups:
        members = [flop for flop in flops.values() if flop["group"] == group and flop["kind"] == "flop"]
        if not members and group == "other":
            continue
        gates = [name for name, flop in flops.items() if flop["group"] == group and flop["kind"] == "gate"]
        body.append([group, len(members),
                     sum(1 for flop in members if flop["root"] == args.clock[0] and not flop["gates"]),
                     sum(1 for flop in members if flop["gates"]), len(gates),
                     *[sum(1 for flop in members if flop["root"] == clock) for clock in args.clock[1:]],
                     sum(1 for flop in members if "hold" in flop),
                     sum(1 for names in holds.values() if flops[names[0]]["group"] == group and len(names) >= args.leaf_bits)])
    total = [sum(row[index] for row in body) for index in range(1, len(header))]
    body.append(["total", *total])
    lines += ["", "FLOPS BY CLOCK", *table_lines(header, body)]

    # FLOPS BEHIND EACH GATE
    behind = defaultdict(int)
    for flop in flops.values():
        if flop["kind"] == "flop":
            for gate in flop["gates"]:
                behind[gate] += 1
    gate_rows = [[name, flops[name]["group"], behind.get(name, 0)]
                 for name, flop in sorted(flops.items()) if flop["kind"] == "gate"]
    lines += ["", "FLOPS BEHIND EACH GATE", *table_lines(["gate", "group", "flops"], gate_rows)]

    # HOLD MULTIPLEXERS
    if extra.get("leaves") is not None:
        leaf_rows = []
        for leaf in sorted(extra["leaves"], key=lambda leaf: (groups.index(leaf["group"]), -leaf["bits"])):
            if leaf["bits"] < 2:
                continue
            names = ", ".join(register.split(".")[-1] for register in leaf["registers"][:3])
            if len(leaf["registers"]) > 3:
                names += f" and {len(leaf['registers']) - 3} more"
            leaf_rows.append([leaf["group"], names, leaf["bits"], ("!" if leaf["level"] else "") + leaf["select"],
                              f"{leaf['load']:.1%}" if leaf["load"] is not None else "--",
                              "yes" if leaf["planned"] else ("behind a gate" if leaf["gated"] else
                                                            "free clock" if leaf["group"] in args.free else "no"),
                              milliwatts(leaf["saving"])])
        singles = sum(1 for leaf in extra["leaves"] if leaf["bits"] < 2)
        lines += ["", "REGISTERS ON HOLD MULTIPLEXERS (load when the select is not at the level shown)",
                  *table_lines(["group", "registers", "bits", "select holds at", "load share", "leaf gate",
                                "saving mW"], leaf_rows),
                  f"{singles} single flops hold on a select of their own."]
        untraced = extra["untraced"]
        if untraced:
            lines.append(f"{sum(untraced.values())} flops that synthesis mapped with a load enable hold through "
                         f"logic too deep to trace ({', '.join(f'{name} {bits}' for name, bits in sorted(untraced.items()))}).")

    # POWER BY GROUP
    if rows:
        columns = ["flops", "gates", "tree_free", "tree_gated", "logic", "macros", "unplaced"]
        power_rows = []
        for group, row in rows.items():
            total = sum(row[column] for column in columns)
            if total == 0.0:
                continue
            power_rows.append([group, *[milliwatts(row[column]) for column in columns], milliwatts(row["mux"]),
                               milliwatts(total)])
        grand = sum(sum(row[column] for column in columns) for row in rows.values())
        power_rows.append(["total", *[milliwatts(sum(row[column] for row in rows.values())) for column in columns],
                           milliwatts(sum(row["mux"] for row in rows.values())), milliwatts(grand)])
        lines += ["", "POWER BY GROUP (mW; hold multiplexers are part of logic)",
                  *table_lines(["group", "flops", "gates", "free tree", "gated tree", "logic", "macros", "other",
                                "hold mux", "total"], power_rows)]
        extra["total"] = grand

    # EXPECTED FIGURE
    if extra.get("units") is not None:
        unit_rows = [[group, f"{share:.1%}", count, milliwatts(clock), milliwatts(tree), milliwatts(saving)]
                     for group, share, count, clock, tree, saving in extra["units"]]
        unit_saving = sum(unit[-1] for unit in extra["units"])
        leaf_saving = sum(leaf["saving"] for leaf in extra["leaves"] if leaf["saving"] is not None)
        unit_gates = len(extra["units"]) * extra["gate_cost"]
        expected = extra["total"] - unit_saving - leaf_saving + unit_gates
        lines += ["", "UNIT GATES ON THE WORKLOAD",
                  *table_lines(["unit", "enable low", "free flops", "clock mW", "free tree mW", "saving mW"],
                               unit_rows),
                  "",
                  f"workload power, as measured  {extra['total'] * 1e3:8.3f} mW",
                  f"unit gates                   {-unit_saving * 1e3:8.3f} mW",
                  f"leaf gates on hold groups    {-leaf_saving * 1e3:8.3f} mW",
                  f"clock pins of the unit gates {unit_gates * 1e3:8.3f} mW",
                  f"expected workload power      {expected * 1e3:8.3f} mW"]
        extra["expected"] = expected
    if extra.get("edges"):
        removed, count = extra["edges"]
        lines += ["", f"clock edges removed on the activity run: {removed:.1%} of {args.clock[0]} edges "
                      f"at {count} flops"]
    return lines


def top_level(name, instance):
    return name == instance or name.startswith(instance + ".")


# CHECK
# On a gated netlist every planned unit gate must exist and have flops
# behind it, and every register planned for a leaf gate must sit behind a
# gate.
def check_gates(args, flops):
    failures = []
    lines = ["", "PLANNED GATES"]
    for pattern in args.expect_gate:
        matched = [name for name, flop in flops.items() if flop["kind"] == "gate" and top_level(name, pattern)]
        if not matched:
            failures.append(f"no gate {pattern}")
            lines.append(f"{pattern}: missing")
            continue
        count = sum(1 for flop in flops.values() if flop["kind"] == "flop" and set(flop["gates"]) & set(matched))
        lines.append(f"{pattern}: {len(matched)} gate(s), {count} flops behind")
        if count == 0:
            failures.append(f"no flop behind {pattern}")
    if args.plan:
        planned = json.loads(Path(args.plan).read_text())["leaf_registers"]
        by_register = defaultdict(list)
        for name, flop in flops.items():
            if flop["kind"] == "flop":
                by_register[register_name(name)].append(flop)

        def leaf_gated(flop):
            return any(not any(top_level(gate, pattern) for pattern in args.expect_gate) for gate in flop["gates"])

        free = [register for register in planned if not by_register.get(register)
                or not all(leaf_gated(flop) for flop in by_register[register])]
        lines.append(f"registers planned for a leaf gate: {len(planned) - len(free)} of {len(planned)} "
                     f"behind a leaf gate")
        if free:
            failures.append(f"{len(free)} planned registers behind no leaf gate, such as {free[0]}")
    clocked = [flop for flop in flops.values() if flop["kind"] == "flop" and flop["root"] == args.clock[0]]
    gated = sum(1 for flop in clocked if flop["gates"])
    lines.append(f"flops behind a gate: {gated} of {len(clocked)} on {args.clock[0]} ({gated / len(clocked):.1%})")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Flops by clock, hold multiplexers and power by unit of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock ports, the core clock first")
    parser.add_argument("--unit", action="append", default=[], help="GROUP=PATTERN on instance names, first match")
    parser.add_argument("--power", help="per-instance power of the workload")
    parser.add_argument("--idle-power", help="per-instance power of an idle run, for clock power")
    parser.add_argument("--shares", help="share of core clock edges with each unit's enable low")
    parser.add_argument("--activity", help="activity file of the workload, for load shares and clock edges")
    parser.add_argument("--leaf-bits", type=int, default=8)
    parser.add_argument("--free", action="append", default=[], help="group that stays on the free clock")
    parser.add_argument("--expect-gate", action="append", default=[], help="gate that must have flops behind it")
    parser.add_argument("--plan", help="registers planned for leaf gates, from the census of the ungated netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        inputs = [args.netlist] + args.liberty + [path for path in (args.power, args.idle_power, args.shares,
                                                                     args.activity, args.plan) if path]
        missing = [path for path in inputs if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing file {missing[0]}")
        design, flops, groups = census(args)
        activity = read_activity(args.activity)[0] if args.activity else None
        shares = read_shares(args.shares) if args.shares else {}
        unknown = [unit for unit in shares if unit not in groups]
        if unknown:
            raise CheckError(f"the shares name {unknown[0]}, which is no group")
        extra = {}
        untraced = defaultdict(int)
        for name, flop in flops.items():
            if flop["kind"] == "flop" and "hold" not in flop and "$_DFFE_" in name:
                untraced[register_name(name)] += 1
        extra["untraced"] = untraced
        rows = None
        if args.power:
            table = read_power_table(args.power)
            idle = read_power_table(args.idle_power) if args.idle_power else None
            rows = group_power(design, flops, groups, table)
            units, leaves, gate_cost = estimate(design, flops, groups, rows, table, idle, shares, activity, args)
            extra.update({"leaves": leaves, "gate_cost": gate_cost})
            if shares:
                extra["units"] = units
        if activity is not None:
            extra["edges"] = clock_edges_removed(design, flops, activity, args.clock[0])
        lines = report(args, design, flops, groups, rows, shares, activity, extra)
        failures = []
        if extra.get("leaves") is not None:
            # Single flops that share a planned select are listed, but only registers of two bits or more are held to it
            bits = defaultdict(int)
            for flop_name, flop in flops.items():
                if "register" in flop:
                    bits[flop["register"]] += 1
            planned = sorted(set(register for leaf in extra["leaves"] if leaf["planned"]
                                 for register in leaf["registers"] if bits[register] >= 2))
            (Path(args.out)).mkdir(parents=True, exist_ok=True)
            (Path(args.out) / "plan.json").write_text(json.dumps({"leaf_registers": planned}, indent=1) + "\n")
        if args.expect_gate or args.plan:
            gate_lines, failures = check_gates(args, flops)
            lines += gate_lines
        verdict = f"CENSUS FAIL: {'; '.join(failures)}" if failures else "CENSUS DONE"
        lines += ["", verdict]
    except CheckError as error:
        lines = [f"CENSUS FAIL: {error}"]
        failures = [str(error)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "census.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
