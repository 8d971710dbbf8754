#!/usr/bin/env python3
"""Write the D-pin fan-in cones of registers in a structural netlist as Tcl data for the patch stage."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


class ConeError(Exception):
    pass


# Liberty

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
SEQUENTIAL_GROUPS = {'ff', 'ff_bank', 'latch', 'latch_bank', 'statetable'}

# ASAP7 families that must come out of the Liberty as sequential
SEQUENTIAL_FAMILIES = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')


class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.flop = False
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def kind(self, tile_master):
        if self.name == tile_master:
            return 'tile'
        if self.macro or self.name.startswith('fakeram'):
            return 'macro'
        if self.clock_gate:
            return 'clock_gate'
        if self.flop:
            return 'register'
        if self.sequential:
            return 'sequential'
        return 'combinational'


def read_liberty(path, masters):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = re.sub(r'/\*.*?\*/', '', stream.read(), flags=re.S)

    types = {}
    bus_types = []
    stack = []
    master = None
    for line in text.splitlines():
        opens = line.count('{')
        closes = line.count('}')
        if opens:
            match = LIBERTY_GROUP.match(line)
            group, name = (match.group(1), match.group(2).strip().strip('"')) if match else ('', '')
            parent = stack[-1][0] if stack else ''
            if group == 'cell' and parent == 'library':
                master = Master(name)
                masters[name] = master
            elif group == 'type' and parent == 'library':
                types[name] = {}
            elif master is not None and parent == 'cell':
                if group in SEQUENTIAL_GROUPS:
                    master.sequential = True
                    master.flop |= group.startswith('ff')
                elif group == 'memory':
                    master.macro = True
                elif group == 'pin':
                    master.pins.setdefault(name, None)
                elif group == 'bus':
                    master.buses[name] = {'direction': None}
            stack.append((group, name))
        elif stack and len(stack) <= 4:
            match = LIBERTY_ATTRIBUTE.match(line)
            if match:
                attribute, value = match.groups()
                group, name = stack[-1]
                parent = stack[-2][0] if len(stack) > 1 else ''
                if group == 'type' and attribute in ('bit_from', 'bit_to'):
                    types[name][attribute] = int(value)
                elif group == 'cell' and master is not None:
                    if attribute == 'clock_gating_integrated_cell':
                        master.clock_gate = True
                        master.sequential = True
                    elif attribute == 'is_macro_cell' and value == 'true':
                        master.macro = True
                elif group == 'pin' and parent == 'cell' and attribute == 'direction':
                    master.pins[name] = value
                elif group == 'pin' and parent == 'bus' and attribute == 'direction':
                    master.pins[name] = value
                elif group == 'bus' and parent == 'cell':
                    if attribute == 'direction':
                        master.buses[name]['direction'] = value
                    elif attribute == 'bus_type':
                        bus_types.append((master.buses[name], value))
        for _ in range(closes):
            if stack:
                group, _name = stack.pop()
                if group == 'cell':
                    master = None

    for bus, type_name in bus_types:
        if type_name in types:
            bus['range'] = (types[type_name].get('bit_from'), types[type_name].get('bit_to'))


# Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group()
        if kind == 'escaped':
            kind = 'name'
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width, base, digits = match.groups()
    digits = digits.replace('_', '').lower()
    per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base.lower())
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ''.join(digit * per_digit if digit in 'xz?' else format(int(digit, 16), f'0{per_digit}b')
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ('end', '')

    def take(self, expected=None):
        token = self.peek()
        if token[0] == 'end' or (expected is not None and token[1] != expected):
            raise ConeError(f'netlist: expected {expected or "more text"} near token {self.position}, found {token[1]!r}')
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value:
            self.position += 1
            return True
        return False

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        if not self.accept('['):
            return None
        first = int(self.take())
        self.take(':')
        second = int(self.take())
        self.take(']')
        return first, second

    def expression(self):
        if self.accept('{'):
            if self.peek()[0] == 'number' and self.peek(1)[1] == '{':
                count = int(self.take())
                self.take('{')
                items = [self.expression()]
                while self.accept(','):
                    items.append(self.expression())
                self.take('}')
                self.take('}')
                return ('repeat', count, items)
            items = [self.expression()]
            while self.accept(','):
                items.append(self.expression())
            self.take('}')
            return ('concat', items)
        kind, value = self.peek()
        if kind == 'constant':
            self.take()
            return ('constant', constant_bits(value))
        if kind == 'number':
            self.take()
            return ('constant', constant_bits(f"32'd{value}"))
        if kind != 'name':
            raise ConeError(f'netlist: unexpected {value!r} in a connection')
        self.take()
        select = None
        if self.accept('['):
            first = int(self.take())
            if self.accept(':'):
                select = (first, int(self.take()))
            else:
                select = (first,)
            self.take(']')
        return ('name', value, select)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def declare(self, names, span, direction=None):
        for name in names:
            if span is not None:
                self.vectors[name] = span
            if direction is not None:
                self.ports[name] = direction

    def bits(self, expression):
        kind = expression[0]
        if kind == 'constant':
            return list(expression[1])
        if kind == 'concat':
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == 'repeat':
            return [bit for _ in range(expression[1]) for item in expression[2] for bit in self.bits(item)]
        _, name, select = expression
        if select is None:
            span = self.vectors.get(name)
            if span is None:
                return [name]
            select = span
        if len(select) == 1:
            return [f'{name}[{select[0]}]']
        first, last = select
        step = -1 if first > last else 1
        return [f'{name}[{index}]' for index in range(first, last + step, step)]


def read_netlist(path):
    with open(path) as stream:
        parser = Parser(tokenize(stream.read()))
    modules = {}
    while parser.peek()[0] != 'end':
        if parser.take() != 'module':
            continue
        module = Module(parser.take().lstrip('\\'))
        modules[module.name] = module
        if parser.accept('('):
            direction = None
            span = None
            while not parser.accept(')'):
                token = parser.take()
                if token in ('input', 'output', 'inout'):
                    direction = token
                    span = None
                elif token in ('wire', 'logic', 'reg', 'signed'):
                    continue
                elif token == '[':
                    parser.position -= 1
                    span = parser.range()
                elif token != ',':
                    if direction is not None:
                        module.declare([token], span, direction)
        parser.take(';')

        while not parser.accept('endmodule'):
            keyword = parser.take()
            if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg', 'logic'):
                while parser.peek()[1] in ('wire', 'reg', 'logic', 'signed'):
                    parser.take()
                span = parser.range()
                names = [parser.take()]
                while parser.accept(','):
                    names.append(parser.take())
                parser.take(';')
                direction = keyword if keyword in ('input', 'output', 'inout') else None
                module.declare(names, span, direction)
            elif keyword == 'assign':
                while True:
                    left = parser.expression()
                    parser.take('=')
                    right = parser.expression()
                    module.assigns.append((left, right))
                    if not parser.accept(','):
                        break
                parser.take(';')
            elif keyword in ('parameter', 'localparam', 'defparam'):
                parser.skip_to(';')
            else:
                master = keyword.lstrip('\\')
                if parser.accept('#'):
                    parser.take('(')
                    depth = 1
                    while depth:
                        token = parser.take()
                        depth += {'(': 1, ')': -1}.get(token, 0)
                name = parser.take()
                parser.take('(')
                connections = {}
                while not parser.accept(')'):
                    if parser.accept(','):
                        continue
                    if not parser.accept('.'):
                        raise ConeError(f'netlist: instance {name} connects by position, which is not read')
                    pin = parser.take()
                    parser.take('(')
                    if parser.accept(')'):
                        continue
                    connections[pin] = parser.expression()
                    parser.take(')')
                parser.take(';')
                module.instances.append((name, master, connections))
    return modules


def top_module(modules, name):
    if name:
        if name not in modules:
            raise ConeError(f'netlist: no module {name}')
        return modules[name]
    used = {master for module in modules.values() for _, master, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise ConeError(f'netlist: {len(tops)} top modules, give one with --top')
    return tops[0]


# Connectivity

def base_name(instance):
    return instance.lstrip('\\').split('$', 1)[0]


def pin_bits(master, pin, count):
    """Pin names of each bit of a connection, in connection order (most significant first)."""
    if master is not None and pin in master.buses:
        span = master.buses[pin].get('range') or (count - 1, 0)
        first, last = span
        if first is None or last is None:
            first, last = count - 1, 0
        step = -1 if first > last else 1
        names = [f'{pin}[{index}]' for index in range(first, last + step, step)]
        if len(names) != count:
            raise ConeError(f'bus {pin} of {master.name} has {len(names)} bits, the netlist connects {count}')
        return names
    if count == 1:
        return [pin]
    return [f'{pin}[{index}]' for index in range(count - 1, -1, -1)]


class Design:
    def __init__(self, module, masters, tile_master):
        self.module = module
        self.masters = masters
        self.tile_master = tile_master
        self.parent = {}
        self.drivers = defaultdict(list)
        self.instances = {}
        self.by_base = defaultdict(list)

        for left, right in module.assigns:
            left_bits = module.bits(left)
            right_bits = module.bits(right)
            if len(left_bits) != len(right_bits):
                raise ConeError(f'assign of {len(right_bits)} bits to {len(left_bits)}')
            for target, source in zip(left_bits, right_bits):
                if source.startswith("1'b"):
                    self.drivers[self.find(target)].append(('constant', source[3:], ''))
                else:
                    self.union(target, source)

        pending = []
        for name, master_name, connections in module.instances:
            master = masters.get(master_name)
            pins = {}
            for pin, expression in connections.items():
                bits = module.bits(expression)
                for bit_pin, net in zip(pin_bits(master, pin, len(bits)), bits):
                    pins[bit_pin] = net
            self.instances[name] = (master_name, pins)
            self.by_base[base_name(name)].append(name)
            pending.append((name, master_name, master, pins))

        for port, direction in module.ports.items():
            if direction in ('input', 'inout'):
                for net in module.bits(('name', port, None)):
                    self.drivers[self.find(net)].append(('port', net, ''))

        for name, master_name, master, pins in pending:
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                root = self.find(net)
                if master is None:
                    self.drivers[root].append(('unknown', name, pin))
                    continue
                direction = self.direction(master, pin)
                if direction is None:
                    self.drivers[root].append(('unknown', name, pin))
                elif direction in ('output', 'inout'):
                    self.drivers[root].append(('cell', name, pin))

    def root(self, net):
        return net if net.startswith("1'b") else self.find(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second
            self.drivers[second].extend(self.drivers.pop(first, []))

    @staticmethod
    def direction(master, pin):
        if pin in master.pins and master.pins[pin] is not None:
            return master.pins[pin]
        bus = re.fullmatch(r'(.+)\[\d+\]', pin)
        if bus and bus.group(1) in master.buses:
            return master.buses[bus.group(1)]['direction']
        return None

    def kind(self, instance):
        master_name = self.instances[instance][0]
        master = self.masters.get(master_name)
        if master is None:
            raise ConeError(f'cannot classify {instance}: no Liberty cell {master_name}')
        kind = master.kind(self.tile_master)
        if SEQUENTIAL_FAMILIES.match(master_name) and kind == 'combinational':
            raise ConeError(f'cannot classify {instance}: {master_name} is sequential by name but not in its Liberty')
        return kind

    def driver(self, net):
        if net.startswith("1'b"):
            if net[3:] not in '01':
                raise ConeError(f'constant {net} has no logic value')
            return ('constant', net[3:], '')
        found = self.drivers.get(self.find(net), [])
        unknown = [entry for entry in found if entry[0] == 'unknown']
        if unknown:
            _, instance, pin = unknown[0]
            raise ConeError(f'cannot classify pin {pin} of {instance} ({self.instances[instance][0]}) on net {net}')
        if not found:
            raise ConeError(f'net {net} has no driver')
        if len(found) > 1:
            names = ', '.join(f'{source} {pin}'.strip() for _, source, pin in found)
            raise ConeError(f'net {net} has {len(found)} drivers: {names}')
        return found[0]

    def register(self, base):
        names = self.by_base.get(base, [])
        if not names:
            raise ConeError(f'register {base} is not in the netlist')
        if len(names) > 1:
            raise ConeError(f'register {base} matches {len(names)} instances: {", ".join(names)}')
        name = names[0]
        if self.kind(name) not in ('register', 'sequential'):
            raise ConeError(f'{base} is an instance of {self.instances[name][0]}, not a register')
        if 'D' not in self.instances[name][1]:
            raise ConeError(f'register {base} has no D connection')
        return name


# Cones

def tag(base):
    return re.sub(r'\W+', '_', base).strip('_')


def cone(design, base):
    register = design.register(base)
    prefix = tag(base)
    start = design.root(design.instances[register][1]['D'])

    roles = {start: None}
    queue = [start]
    cells = []
    seen = set()
    while queue:
        net = queue.pop(0)
        kind, source, pin = design.driver(net)
        if kind == 'cell' and design.kind(source) == 'combinational':
            roles[net] = 'internal'
            if source in seen:
                continue
            seen.add(source)
            master_name, pins = design.instances[source]
            master = design.masters[master_name]
            unconnected = [name for name, direction in master.pins.items()
                           if direction == 'input' and name not in pins]
            if unconnected:
                raise ConeError(f'input {unconnected[0]} of {source} ({master_name}) is unconnected')
            for input_pin, input_net in sorted(pins.items()):
                root = design.root(input_net)
                if design.direction(master, input_pin) == 'input' and root not in roles:
                    roles[root] = None
                    queue.append(root)
            cells.append((source, master_name, pins))
        elif kind == 'cell':
            roles[net] = (design.kind(source), base_name(source), pin)
        else:
            roles[net] = (kind, source, '')

    # Names in the layout
    names = {}
    counts = {'n': 0, 'l': 0}
    for net, role in roles.items():
        letter = 'n' if role == 'internal' else 'l'
        names[net] = f'{prefix}_{letter}{counts[letter]}'
        counts[letter] += 1

    records = []
    for index, (source, master_name, pins) in enumerate(cells):
        mapping = []
        for pin, net in sorted(pins.items()):
            root = design.root(net)
            if root in names:
                mapping += [pin, names[root]]
        records.append((f'{prefix}_{index}', master_name, mapping, source))

    leaves = [(names[net], *role, net) for net, role in roles.items() if role != 'internal']
    return {
        'register': base,
        'instance': register,
        'd_net': names[start],
        'cells': records,
        'leaves': leaves,
    }


# Buffers and inverters inside a cone only repeat or invert a signal, and a
# copy of a chain of them would stand beside the chain that the layout already
# has. Each chain is replaced by a straight connection, or by its first
# inverter where it inverts.

def sense(master):
    if re.match(r'(BUF|HB)', master):
        return 1
    if re.match(r'INV', master):
        return -1
    return 0


def simplify(entry):
    drives = {}
    others = []
    for record in entry['cells']:
        name, master, mapping, source = record
        pins = dict(zip(mapping[::2], mapping[1::2]))
        if sense(master) and set(pins) == {'A', 'Y'}:
            drives[pins['Y']] = (pins['A'], sense(master), record)
        else:
            others.append(record)

    inverters = {}
    kept = []

    def use(net):
        polarity = 1
        first = None
        while net in drives:
            net, step, record = drives[net]
            polarity *= step
            if step < 0:
                first = record
        if polarity > 0:
            return net
        if net not in inverters:
            name, master, _, source = first
            inverters[net] = f'{name}_y'
            kept.append((name, master, ['A', net, 'Y', inverters[net]], source))
        return inverters[net]

    cells = []
    for name, master, mapping, source in others:
        pins = mapping[::2]
        nets = [use(net) for net in mapping[1::2]]
        cells.append((name, master, [item for pair in zip(pins, nets) for item in pair], source))
    d_net = use(entry['d_net'])
    used = {net for _, _, mapping, _ in cells + kept for net in mapping[1::2]} | {d_net}
    entry['cells'] = cells + kept
    entry['d_net'] = d_net
    entry['leaves'] = [leaf for leaf in entry['leaves'] if leaf[0] in used]
    return entry


# Tcl

def tcl_word(text):
    if text == '' or re.search(r'[\s{}\\"$\[\];]', text):
        if re.search(r'[{}\\]', text):
            raise ConeError(f'name {text!r} cannot be written as Tcl data')
        return '{' + text + '}'
    return text


def count(items, noun):
    plural = 'leaves' if noun == 'leaf' else noun + 's'
    return f'{len(items)} {noun if len(items) == 1 else plural}'


def write_tcl(path, netlist, cones):
    lines = [
        f'# D-pin fan-in cones from {netlist}, written by scripts/eco_cones.py',
        '# Each cone lists its cells (name, master, pin and net pairs) and its leaves',
        '# (net, kind, source, pin), where kind is register, clock_gate, sequential,',
        '# macro, tile, port or constant.',
        '',
        'set patch_cones {}',
    ]
    for entry in cones:
        lines.append('')
        lines.append(f'# {entry["instance"]}: {count(entry["cells"], "cell")}, {count(entry["leaves"], "leaf")}')
        for name, master, _, source in entry['cells']:
            lines.append(f'#   {name} is {source} ({master})')
        for name, kind, source, pin, net in entry['leaves']:
            lines.append(f'#   {name} is {net}, from {kind} {source} {pin}'.rstrip())
        lines.append('lappend patch_cones [dict create \\')
        lines.append(f'  register {tcl_word(entry["register"])} \\')
        lines.append(f'  d_net {entry["d_net"]} \\')
        lines.append('  cells {')
        for name, master, mapping, _ in entry['cells']:
            pins = ' '.join(tcl_word(item) for item in mapping)
            lines.append(f'    {{{name} {master} {{{pins}}}}}')
        lines.append('  } \\')
        lines.append('  leaves {')
        for name, kind, source, pin, _ in entry['leaves']:
            lines.append(f'    {{{name} {kind} {tcl_word(source)} {tcl_word(pin)}}}')
        lines.append('  }]')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='synthesized structural Verilog')
    parser.add_argument('registers', nargs='*', help='register base names, without the $ suffix')
    parser.add_argument('--register-file', action='append', default=[],
                        help='file of register base names, one a line, # for comments')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files of every cell, macro and block')
    parser.add_argument('--output', '-o', required=True, help='Tcl data file to write')
    parser.add_argument('--top', help='top module, by default the one that nothing instantiates')
    parser.add_argument('--tile-master', default='sbe_tile', help='master of the hardened partitions')
    arguments = parser.parse_args()

    registers = list(arguments.registers)
    for path in arguments.register_file:
        with open(path) as stream:
            registers += [line.strip() for line in stream if line.strip() and not line.lstrip().startswith('#')]
    if not registers:
        print('eco_cones: error: no register named', file=sys.stderr)
        return 1

    try:
        masters = {}
        for path in arguments.liberty:
            read_liberty(path, masters)
        module = top_module(read_netlist(arguments.netlist), arguments.top)
        design = Design(module, masters, arguments.tile_master)
        cones = [simplify(cone(design, register)) for register in registers]
    except ConeError as error:
        print(f'eco_cones: error: {error}', file=sys.stderr)
        return 1

    write_tcl(arguments.output, arguments.netlist, cones)
    for entry in cones:
        leaves = ', '.join(f'{kind} {source} {pin}'.strip() for _, kind, source, pin, _ in entry['leaves'])
        print(f'eco_cones: {entry["register"]}: {count(entry["cells"], "cell")}, leaves {leaves}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
