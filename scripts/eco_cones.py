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
    def __init__(self, path, outputs, functions, words):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.mask = (1 << words) - 1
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

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key, pending = self.leaf_or_inputs(current)
            if key is not None:
                if key.startswith('const:'):
                    self.values[current] = self.mask if key.endswith('1') else 0
                else:
                    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], 'little')
                    self.values[current] = random.Random(seed).getrandbits(self.mask.bit_length())
                stack.pop()
                continue
            missing = [n for n in pending if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {p: self.values[n] for p, n in pins.items() if not output_pin(cell, p, self.outputs)}
            if (cell, pin) not in self.functions:
                sys.exit(f'no Liberty function for {cell}/{pin}')
            self.values[current] = eval(self.functions[(cell, pin)], {}, inputs) & self.mask
            stack.pop()
        return self.values[net]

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


def write_tcl(path, change):
    with open(path, 'w') as handle:
        handle.write('# Generated by scripts/eco_cones.py from the two synthesized netlists.\n')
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
