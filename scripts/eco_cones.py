#!/usr/bin/env python3
"""Find the registers whose logic a functional change touched, and their new cones.

Both netlists are flat gate-level Verilog from the same synthesis settings.
Registers, clock gates and RAMs keep their names between the two, gates and
nets do not, and synthesis restructures logic far from the change. Every
endpoint (a data, clock or reset pin of a named cell, or an output port) is
therefore compared by its function: both netlists are simulated on the same
random words at ports, constants and the outputs of the named cells. An
endpoint whose words differ, or that is new, takes the whole fan-in cone of
the new netlist. A missed change is not silent: the equivalence proof of the
changed layout against the new netlist then fails.
"""

import argparse
import hashlib
import random
import json
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r'^sg13g2_buf_\d+$')
REGISTER = re.compile(r'^sg13g2_s?dfrbpq?_\d+$')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp_\d+$')
MACRO = re.compile(r'^RM_IHPSG13_')
TIE = {'sg13g2_tiehi': '1', 'sg13g2_tielo': '0'}


# NETLIST
def strip_name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.strip()


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'^module\s+(\S+)\s*\((.*?)\);', text, re.S | re.M)
    ports = {}
    for direction, width, names in re.findall(
            r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for cell, name, body in pattern.findall(text[module.end():]):
        if cell in ('input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            net = net.strip()
            if net.startswith('{'):
                bits = [strip_name(bit) for bit in re.findall(r'\\\S+\s|[^,{}\s]+', net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = strip_name(net)
        instances[strip_name(name)] = (cell, pins)
    return ports, instances


def read_outputs(liberty_paths):
    outputs = defaultdict(set)
    functions = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
            if match and cell and pin and match.group(1) == 'output':
                outputs[cell].add(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
            if match and cell and pin:
                expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions[(cell, pin)] = compile(expression, f'{cell}/{pin}', 'eval')
    return outputs, functions


def is_boundary(cell):
    return bool(REGISTER.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell))


def output_pin(cell, pin, outputs):
    if MACRO.match(cell):
        return pin.split('[')[0] in outputs.get(cell, ()) or 'DOUT' in pin
    return pin in outputs.get(cell, ())


class Netlist:
    def __init__(self, path, outputs, functions, words, salt='', parsed=None):
        self.ports, self.instances = parsed if parsed else read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.mask = (1 << words) - 1
        self.salt = salt
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if output_pin(cell, pin, outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)

    def value(self, net, values=None):
        if values is None:
            values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key, pending = self.leaf_or_inputs(current)
            if key is not None:
                if key.startswith('const:'):
                    values[current] = self.mask if key.endswith('1') else 0
                else:
                    seed = int.from_bytes(hashlib.sha1((self.salt + key).encode()).digest()[:8], 'little')
                    values[current] = random.Random(seed).getrandbits(self.mask.bit_length())
                stack.pop()
                continue
            missing = [n for n in pending if n not in values]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {p: values[n] for p, n in pins.items() if not output_pin(cell, p, self.outputs)}
            if (cell, pin) not in self.functions:
                sys.exit(f'no Liberty function for {cell}/{pin}')
            values[current] = eval(self.functions[(cell, pin)], {}, inputs) & self.mask
            stack.pop()
        return values[net]

    def leaf_or_inputs(self, net):
        if net in ("1'b0", "1'b1"):
            return f'const:{net[-1]}', None
        if net not in self.driver:
            return f'undriven:{net}', None
        name, pin = self.driver[net]
        if name == '<port>':
            return f'port:{pin}', None
        cell, pins = self.instances[name]
        if cell in TIE:
            return f'const:{TIE[cell]}', None
        if is_boundary(cell):
            return f'cell:{name}/{pin}', None
        return None, [n for p, n in pins.items() if not output_pin(cell, p, self.outputs)]

    def leaf(self, net):
        key, _ = self.leaf_or_inputs(net)
        return key

    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            if is_boundary(cell):
                for pin, net in pins.items():
                    if not output_pin(cell, pin, self.outputs):
                        points[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[f'<port>/{port}'] = port
        return points

    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key, pending = self.leaf_or_inputs(current)
            if key is not None:
                continue
            cells.append(self.driver[current][0])
            stack.extend(pending)
        return cells


# RECTIFICATION
# With --rectify, the old netlist is the one written from the layout itself,
# and the change is made where it starts rather than by copying whole cones.
# A group of layout nets of one function (with the group of its complement)
# is a rectification point when, on every pattern, the endpoints come out as
# in the new netlist with the group at 0 or at 1. The group then takes a new
# function that fits those patterns: an existing net, or one gate on the
# group's own root and a second function, itself an existing net or a new
# net's logic cut at existing nets. Every trial is checked on fresh patterns
# at every endpoint, and the layout's equivalence proof follows.
def combinational_fanout(netlist):
    fanout = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if is_boundary(cell) or cell in TIE:
            continue
        outs = [n for p, n in pins.items() if output_pin(cell, p, netlist.outputs)]
        for pin, net in pins.items():
            if not output_pin(cell, pin, netlist.outputs):
                fanout[net].extend(outs)
    return fanout


def reach(fanout, nets):
    seen = set(nets)
    stack = list(nets)
    while stack:
        for net in fanout.get(stack.pop(), ()):
            if net not in seen:
                seen.add(net)
                stack.append(net)
    return seen


def cone_nets(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key, pending = netlist.leaf_or_inputs(current)
        if key is None:
            stack.extend(pending)
    return seen


def fits(value, ones, zeros):
    return (value & ones) == ones and (value & zeros) == 0


class Rectifier:
    def __init__(self, old, new, old_points, new_points, changed, prefix, outputs):
        self.old = old
        self.new = new
        self.old_points = old_points
        self.new_points = new_points
        self.changed = changed
        self.prefix = prefix
        self.outputs = outputs
        self.mask = new.mask
        self.fanout = combinational_fanout(old)
        self.point_loads = defaultdict(list)
        for point, net in old_points.items():
            self.point_loads[net].append(point)
        self.by_value = defaultdict(list)
        for net in sorted(cone_nets(old, [old_points[p] for p in changed])):
            self.by_value[old.value(net)].append(net)
        self.new_values = {}
        for net in sorted(cone_nets(new, [new_points[p] for p in changed])):
            self.new_values.setdefault(new.value(net), net)

    def matching(self, overrides, points):
        values = dict(self.old.values)
        for net in reach(self.fanout, overrides):
            values.pop(net, None)
        values.update(overrides)
        agree = self.mask
        for point in points:
            agree &= ~(self.old.value(self.old_points[point], values) ^ self.new.value(self.new_points[point]))
        return agree & self.mask

    def plans(self):
        mask = self.mask
        for signature in sorted({v for v in self.by_value if v <= (mask ^ v)}):
            group = [n for n in self.by_value.get(signature, ()) if self.old.leaf(n) is None]
            inverse = [n for n in self.by_value.get(mask ^ signature, ()) if self.old.leaf(n) is None]
            if not group and not inverse:
                continue
            low_overrides = {**{n: 0 for n in group}, **{n: mask for n in inverse}}
            high_overrides = {**{n: mask for n in group}, **{n: 0 for n in inverse}}
            touched = reach(self.fanout, low_overrides)
            points = sorted({p for net in touched for p in self.point_loads.get(net, ()) if p in self.new_points}
                            | set(self.changed))
            low = self.matching(low_overrides, points)
            high = self.matching(high_overrides, points)
            if (low | high) != mask:
                continue
            yield signature, group, inverse, high & ~low & mask, low & ~high & mask, touched

    def options(self, signature, ones, zeros, touched):
        mask = self.mask
        found = []
        for value, nets in self.by_value.items():
            for net in nets:
                if net not in touched and net in self.old.driver and fits(value, ones, zeros):
                    found.append((0, 'net', net, False))
        for gate, need_ones, need_zeros, feasible in (
                ('and', ones, zeros & signature, (signature & ones) == ones),
                ('or', ones & ~signature & mask, zeros, (signature & zeros) == 0)):
            if not feasible:
                continue
            for value, nets in sorted(self.by_value.items(), key=lambda item: item[1][0]):
                for net in nets:
                    if net in touched or net not in self.old.driver:
                        continue
                    if fits(value, need_ones, need_zeros):
                        found.append((1, gate, net, False))
                    elif fits(mask ^ value, need_ones, need_zeros):
                        found.append((1, gate, net, True))
            for value, net in sorted(self.new_values.items(), key=lambda item: item[1]):
                if fits(value, need_ones, need_zeros):
                    found.append((2, gate, net, 'new'))
        return found

    def driver_source(self, net):
        instance, pin = self.old.driver[net]
        if instance == '<port>':
            return {'port': pin}
        cell = self.old.instances[instance][0]
        if cell in TIE:
            return {'const': int(TIE[cell])}
        return {'cell': instance, 'pin': pin}

    def name(self, text):
        return self.prefix + text.replace('\\', '').replace(' ', '').strip('_').replace('$', '_')

    def copy(self, target, later, cells, references):
        """A new netlist net as a source: its logic is copied and cut at layout nets."""
        if target in references:
            return references[target]
        key = self.new.leaf(target)
        if key is not None:
            kind, _, rest = key.partition(':')
            if kind == 'cell':
                instance, pin = rest.rsplit('/', 1)
                references[target] = {'cell': instance, 'pin': pin}
            elif kind == 'port':
                references[target] = {'port': rest}
            elif kind == 'const':
                references[target] = {'const': int(rest)}
            else:
                sys.exit(f'rectify: the new logic reaches an undriven net {target}')
            return references[target]
        for net in self.by_value.get(self.new.value(target), ()):
            if net not in later and net in self.old.driver:
                references[target] = self.driver_source(net)
                return references[target]
        references[target] = {'net': self.name('net' + target)}
        instance, _ = self.new.driver[target]
        cell, pins = self.new.instances[instance]
        entry = {'name': self.name(instance), 'master': cell, 'pins': {}}
        cells.append(entry)
        for pin, pin_net in sorted(pins.items()):
            if output_pin(cell, pin, self.outputs):
                entry['pins'][pin] = {'net': self.name('net' + pin_net)}
            else:
                entry['pins'][pin] = self.copy(pin_net, later, cells, references)
        return references[target]

    def build(self, signature, group, inverse, touched, option):
        old = self.old
        cost, gate, second, how = option
        later = touched - set(group) - set(inverse)

        # A group may be a buffer tree. Its root keeps the old function for
        # the new gate, and the tree's own buffers lose their loads and go.
        members = set(group) | set(inverse)
        tree = {old.driver[n][0] for n in members if n in old.driver}

        def inputs_of(net):
            cell, pins = old.instances[old.driver[net][0]]
            return [n for p, n in pins.items() if not output_pin(cell, p, self.outputs)]

        roots = [n for n in sorted(members) if n in old.driver and old.driver[n][0] != '<port>'
                 and not any(i in members for i in inputs_of(n))]
        if len(roots) != 1:
            return None
        root = roots[0]

        cells = []
        references = {}
        if gate == 'net':
            patched = self.driver_source(second)
        else:
            if how == 'new':
                operand = self.copy(second, later, cells, references)
                inverted = False
            else:
                operand = self.driver_source(second)
                inverted = how
            anchor = self.driver_source(root)
            if root not in group:
                anchor = {'net': self.prefix + 'root_inverse'}
                cells.append({'name': self.prefix + 'root_inverter', 'master': 'sg13g2_inv_1',
                              'pins': {'A': self.driver_source(root), 'Y': anchor}})
            patched = {'net': self.prefix + 'patch'}
            if gate == 'and' and inverted:
                master, pins = 'sg13g2_nor2b_1', {'A': operand, 'B_N': anchor, 'Y': patched}
            elif gate == 'and':
                master, pins = 'sg13g2_and2_1', {'A': anchor, 'B': operand, 'X': patched}
            elif inverted:
                master, pins = 'sg13g2_nand2b_1', {'A_N': anchor, 'B': operand, 'Y': patched}
            else:
                master, pins = 'sg13g2_or2_1', {'A': anchor, 'B': operand, 'X': patched}
            cells.append({'name': self.prefix + 'patch_gate', 'master': master, 'pins': pins})
        patched_inverse = None
        if any(instance not in tree for n in inverse for instance, _ in old.loads.get(n, ())):
            patched_inverse = {'net': self.prefix + 'patch_inverse'}
            cells.append({'name': self.prefix + 'patch_inverter', 'master': 'sg13g2_inv_1',
                          'pins': {'A': patched, 'Y': patched_inverse}})

        # The loads of the group move to the patched net.
        reconnect = []
        for nets, target in ((group, patched), (inverse, patched_inverse)):
            for net in sorted(nets):
                for instance, pin in sorted(old.loads.get(net, ())):
                    if instance not in tree:
                        reconnect.append({'cell': instance, 'pin': pin, 'to': target})
        if not self.check(cells, reconnect):
            return None
        return cells, reconnect, {'group': sorted(group), 'inverse': sorted(inverse), 'gate': gate,
                                  'operand': second, 'operand_kind': str(how)}

    def check(self, cells, reconnect):
        """The patched layout on fresh patterns against the new netlist, at every shared endpoint."""
        old = self.old

        def net_of(ref):
            if 'net' in ref:
                return ref['net']
            if 'port' in ref:
                return ref['port']
            if 'const' in ref:
                return f"1'b{ref['const']}"
            return old.instances[ref['cell']][1][ref['pin']]

        instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items()}
        for cell in cells:
            instances[cell['name']] = (cell['master'], {pin: net_of(ref) for pin, ref in cell['pins'].items()})
        for item in reconnect:
            instances[item['cell']][1][item['pin']] = net_of(item['to'])
        words = self.mask.bit_length()
        patched = Netlist(None, self.outputs, old.functions, words, 'check:', (old.ports, instances))
        fresh = Netlist(None, self.outputs, self.new.functions, words, 'check:', (self.new.ports, self.new.instances))
        for point, net in self.new_points.items():
            if point in self.old_points and not point.startswith('<port>/scan_out'):
                if patched.value(self.old_points[point]) != fresh.value(net):
                    return False
        return True


def rectify(old, new, old_points, new_points, changed, prefix, outputs):
    rectifier = Rectifier(old, new, old_points, new_points, changed, prefix, outputs)
    trials = []
    for order, (signature, group, inverse, ones, zeros, touched) in enumerate(rectifier.plans()):
        for option in rectifier.options(signature, ones, zeros, touched):
            trials.append((option[0], order, len(trials), (signature, group, inverse, touched, option)))
    if not trials:
        sys.exit('rectify: no group of layout nets can take the change')
    trials.sort(key=lambda trial: trial[:3])
    for _, _, _, trial in trials[:60]:
        result = rectifier.build(*trial)
        if result:
            return result
    sys.exit(f'rectify: none of the {min(len(trials), 60)} cheapest patches passed the check on fresh patterns')


# LAYOUT SCRIPT DATA
# Names go in braces, which keep their brackets and dollar signs. A pin's
# source is one of: net NAME, cell INSTANCE PIN, new_register INSTANCE PIN,
# port NAME, const 0|1.
def source(ref):
    for kind in ('net', 'port', 'const'):
        if kind in ref:
            return [kind, str(ref[kind])]
    if 'new_register' in ref:
        return ['new_register', ref['new_register'], ref['pin']]
    return ['cell', ref['cell'], ref['pin']]


def tcl_list(items):
    return ' '.join('{' + item + '}' if isinstance(item, str) else '{' + tcl_list(item) + '}'
                    for item in items)


def write_tcl(path, change, origin='the two synthesized netlists'):
    with open(path, 'w') as handle:
        handle.write(f'# Generated by scripts/eco_cones.py from {origin}.\n')
        handle.write('set eco_registers {\n')
        for register in change['new_registers']:
            handle.write(' {' + tcl_list([register['name'], register['master'], register['q_net'],
                                          source(register['D']),
                                          register['clock_twins'], register['reset_twins']]) + '}\n')
        handle.write('}\nset eco_cells {\n')
        for cell in change['cells']:
            pins = [[pin] + source(ref) for pin, ref in sorted(cell['pins'].items())]
            handle.write(' {' + tcl_list([cell['name'], cell['master'], pins]) + '}\n')
        handle.write('}\nset eco_reconnect {\n')
        for item in change['reconnect']:
            handle.write(' {' + tcl_list([item['cell'], item['pin'], source(item['to'])]) + '}\n')
        handle.write('}\n')


# CHANGE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the frozen design')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='eco_near_')
    parser.add_argument('--words', type=int, default=65536, help='random input words per leaf')
    parser.add_argument('--out', required=True, help='change list (JSON)')
    parser.add_argument('--tcl', required=True, help='the same change as Tcl lists for the layout script')
    parser.add_argument('--rectify', action='store_true',
                        help="the old netlist is the layout's own; patch where the change starts")
    args = parser.parse_args()

    outputs, functions = read_outputs(args.liberty)
    old = Netlist(args.old, outputs, functions, args.words)
    new = Netlist(args.new, outputs, functions, args.words)

    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    new_cells = sorted(name for name in new.instances if name not in old.instances)
    gone_cells = sorted(name for name, (cell, _) in old.instances.items()
                        if is_boundary(cell) and name not in new.instances)
    if gone_cells:
        sys.exit(f'named cells removed by the change, which the script does not handle: {gone_cells[:5]}')
    for name in new_cells:
        cell, _ = new.instances[name]
        if is_boundary(cell) and not REGISTER.match(cell):
            sys.exit(f'new clock gate or RAM {name} ({cell}), which the script does not handle')

    changed = []
    for point, net in sorted(new_points.items()):
        if point in old_points and new.value(net) == old.value(old_points[point]):
            continue
        changed.append(point)

    # New registers take their clock and reset from an existing register whose
    # pin has the same signature, so that they hang on the built trees.
    new_registers = [n for n in new_cells if REGISTER.match(new.instances[n][0])]
    pin_twins = {}
    by_signature = defaultdict(list)
    for point, net in old_points.items():
        if point.endswith('/CLK') or point.endswith('/RESET_B'):
            by_signature[(point.rsplit('/', 1)[1], old.value(net))].append(point.rsplit('/', 1)[0])
    for name in new_registers:
        _, pins = new.instances[name]
        for pin in ('CLK', 'RESET_B'):
            twins = by_signature.get((pin, new.value(pins[pin])), [])
            if not twins:
                sys.exit(f'no existing register shares the {pin} net of {name}')
            pin_twins[f'{name}/{pin}'] = sorted(twins)

    if args.rectify:
        # The layout's chains end on scan_out, which synthesis ties low.
        changed = [p for p in changed if not p.startswith('<port>/scan_out')]
        if new_registers:
            sys.exit('rectify: new registers, which this mode does not handle')
        cells, reconnect, where = rectify(old, new, old_points, new_points, changed, args.prefix, outputs)
        change = {'new_registers': [], 'cells': cells, 'reconnect': reconnect,
                  'removed_endpoints': removed, 'changed_endpoints': changed, 'rectified': where}
        with open(args.out, 'w') as handle:
            json.dump(change, handle, indent=1, sort_keys=True)
            handle.write('\n')
        write_tcl(args.tcl, change, "the layout's netlist and the synthesized one")
        print(f'{len(changed)} endpoints changed, {len(cells)} cells to add, {len(reconnect)} existing pins '
              f'to reconnect from {len(where["group"]) + len(where["inverse"])} layout nets of one function')
        for point in changed:
            print(f'  {point}')
        return

    cone_points = [p for p in changed if p not in pin_twins]
    cone_cells = []
    seen = set()
    for point in cone_points:
        for name in new.cone(new_points[point]):
            if name not in seen:
                seen.add(name)
                cone_cells.append(name)

    def reference(net):
        key = new.leaf(net)
        if key is None:
            return {'net': args.prefix + 'net' + net.replace('\\', '').replace(' ', '').rstrip('_')}
        kind, _, rest = key.partition(':')
        if kind == 'cell':
            instance, pin = rest.rsplit('/', 1)
            if instance in new_registers:
                return {'new_register': instance, 'pin': pin}
            return {'cell': instance, 'pin': pin}
        if kind == 'port':
            return {'port': rest}
        if kind == 'const':
            return {'const': int(rest)}
        sys.exit(f'cone reaches an undriven net {net}')

    cells = []
    for name in cone_cells:
        cell, pins = new.instances[name]
        cells.append({'name': args.prefix + name.strip('_').replace('$', '_'), 'master': cell,
                      'pins': {pin: reference(net) for pin, net in sorted(pins.items())}})
    driven = {ref['net'] for cell in cells for pin, ref in cell['pins'].items()
              if 'net' in ref and output_pin(cell['master'], pin, outputs)}
    for cell in cells:
        for pin, ref in cell['pins'].items():
            if 'net' in ref and ref['net'] not in driven:
                sys.exit(f'cone net {ref["net"]} of {cell["name"]} has no driver in the cone')

    registers = []
    for name in new_registers:
        cell, pins = new.instances[name]
        registers.append({'name': name, 'master': cell, 'q_net': pins['Q'],
                          'D': reference(pins['D']),
                          'clock_twins': pin_twins[f'{name}/CLK'],
                          'reset_twins': pin_twins[f'{name}/RESET_B']})
    reconnect = []
    for point in cone_points:
        instance, pin = point.rsplit('/', 1)
        if instance in new_registers and pin == 'D':
            continue
        if instance == '<port>':
            sys.exit(f'output port {pin} changed, which the script does not handle')
        reconnect.append({'cell': instance, 'pin': pin, 'to': reference(new_points[point])})

    change = {'new_registers': registers, 'cells': cells, 'reconnect': reconnect,
              'removed_endpoints': removed,
              'changed_endpoints': changed}
    with open(args.out, 'w') as handle:
        json.dump(change, handle, indent=1, sort_keys=True)
        handle.write('\n')

    write_tcl(args.tcl, change)

    print(f'{len(changed)} endpoints changed or new, {len(new_registers)} new registers, '
          f'{len(cells)} cone cells to add, {len(reconnect)} existing pins to reconnect')
    for point in changed:
        print(f'  {point}')


if __name__ == '__main__':
    main()
