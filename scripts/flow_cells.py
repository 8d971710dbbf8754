#!/usr/bin/env python3
"""Cells that the layout flow added to a level, took out of it or changed, by kind.

    flow_cells.py [--synth FILE] [--routed FILE] [--signoff REPORT | --no-signoff] BUILD LEVEL
"""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit conventions: buffer and inverter pins, tie and inverter masters, scan pins
REPEATER_PINS = {"A", "Y"}
TIE_MASTER = re.compile(r"^TIE")
INVERTER_MASTER = re.compile(r"^INV")
SCAN_PINS = {"SI", "SE"}
MASTER_PARTS = re.compile(r"^(?P<function>[A-Za-z0-9]+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<variant>[a-z]*)_(?P<library>.+)_(?P<vt>[A-Z]+)$")
VT_SPEED = {"R": 0, "L": 1, "SL": 2}

# Instance names that the flow gives
CLOCK_TREE = re.compile(r"^(clkbuf|clkinv|clkload|delaybuf)_")
MACRO_LEAF = re.compile(r"^clkbuf_macro_\d+$")
PORT_DELAY = re.compile(r"^clkbuf_(?P<port>.+)_delay_\d+$")
PARTITION_STEP = re.compile(r"^clkbuf_(?P<partition>.+)_\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(?P<step>rebuffer|split|wire|load_slew|max_length|max_cap|max_slew|fanout)\d+$")
LOCKUP_LATCH = re.compile(r"^scan_lockup_\d+(_\d+)?$")

# Nets by the partition pins or ports they reach, first match wins
NET_GROUPS = [
    ("load bus", re.compile(r"^load_")),
    ("ring", re.compile(r"^ring_")),
    ("sign vector", re.compile(r"^result_signs$")),
    ("schedule broadcast", re.compile(r"^sched_")),
    ("results", re.compile(r"^(result_|perf_)")),
    ("scan", re.compile(r"^scan_")),
    ("reset", re.compile(r"rst|reset")),
]
PORT = "port"
PLACE_ORDER = [label for label, pattern in NET_GROUPS] + ["macro pins", "ports"]
PLACE_NAMES = {"ports": "port paths"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class ParseError(Exception):
    pass


class Instance:
    def __init__(self, master):
        self.master = master
        self.pins = {}

    def net(self, pin):
        bits = self.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def nets(self):
        return [bit for bits in self.pins.values() for bit in bits if bit is not None]

    def is_repeater(self):
        return set(self.pins) == REPEATER_PINS and all(len(bits) == 1 and bits[0] for bits in self.pins.values())


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_of_bit = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(Path(path).read_text())

    # tokens
    def parse(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                self.fail(position, f"unexpected character {text[position]!r}")
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, position))
            position = match.end()
        self.index = 0
        self.read_modules()
        self.join_aliases()

    # Nets joined by assigns become one net, named by one of their bits
    def join_aliases(self):
        if not self.aliases:
            return
        nets = Joined()
        for left, right in self.aliases.items():
            nets.join(left, right)
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                instance.pins[pin] = [None if bit is None else nets.find(bit) for bit in bits]
        self.port_of_bit = {nets.find(bit): port for bit, port in self.port_of_bit.items()}

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: ends inside module {self.module}, no endmodule")
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, position = self.peek()
        if expected is not None and value != expected:
            self.fail(position, f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, position = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(position, f"expected a name, found {value!r}")
        self.index += 1
        return value

    def take_number(self):
        kind, value, position = self.peek()
        if kind != "number" or "'" in value:
            self.fail(position, f"expected a number, found {value!r}")
        self.index += 1
        return int(value)

    # structure
    def read_modules(self):
        count = 0
        while self.index < len(self.tokens):
            self.take("module")
            count += 1
            if count > 1:
                self.fail(self.tokens[self.index - 1][2], "more than one module: only flat netlists are read")
            self.module = self.take_name()
            self.take("(")
            while self.peek()[1] != ")":
                self.take_name()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.read_body()
        if self.module is None:
            raise ParseError(f"{self.path}: no module")

    def read_body(self):
        while True:
            kind, value, position = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return
            if value in ("input", "output", "inout", "wire") and kind == "name":
                self.read_declaration()
            elif value == "assign" and kind == "name":
                self.read_assign()
            elif kind in ("name", "escaped"):
                self.read_instance()
            else:
                self.fail(position, f"unexpected {value!r}")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return high, low

    def read_declaration(self):
        way = self.take()
        span = self.read_range()
        while True:
            name = self.take_name()
            if span:
                self.ranges[name] = span
            if way != "wire":
                self.ports[name] = way
                for bit in self.bits(name, span):
                    self.port_of_bit[bit] = name
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(self.tokens[self.index - 1][2], f"unexpected {separator!r} in a declaration")

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            bits = self.read_expression()
            while self.take() == ",":
                bits += self.read_expression()
            self.index -= 1
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.take_name()
        if self.peek()[1] != "[":
            return self.bits(name, self.ranges.get(name))
        self.take("[")
        high = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
            self.take("]")
            return self.bits(name, (high, low))
        self.take("]")
        return [f"{name}[{high}]"]

    def read_assign(self):
        self.take("assign")
        target = self.read_expression()
        self.take("=")
        source = self.read_expression()
        self.take(";")
        if len(target) != len(source):
            self.fail(self.tokens[self.index - 1][2], "assign of unequal widths")
        for left, right in zip(target, source):
            if left is not None and right is not None:
                self.aliases[left] = right

    def read_instance(self):
        master = self.take_name()
        name = self.take_name()
        if name in self.instances:
            self.fail(self.tokens[self.index - 1][2], f"instance {name} appears twice")
        instance = Instance(master)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            if self.peek()[1] != ")":
                instance.pins[pin] = self.read_expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = instance


class Joined:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def net_group(name):
    for label, pattern in NET_GROUPS:
        if pattern.match(name):
            return label
    return None


def master_parts(master):
    match = MASTER_PARTS.match(master)
    if not match:
        return None
    drive = match["drive"].replace("p", ".")
    return match["function"], float(drive if not drive.startswith(".") else "0" + drive), match["variant"], match["vt"]


def macro_masters(level):
    settings = ROOT / "signoff" / f"{level}.toml"
    try:
        with open(settings, "rb") as stream:
            entries = tomllib.load(stream).get("macro", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"cannot read the macros of {level}: {error}")
    return {entry["name"] for entry in entries}


def counted(netlist, macros):
    cells = {}
    physical = 0
    for name, instance in netlist.instances.items():
        if instance.master in macros:
            continue
        if not instance.nets():
            physical += 1
            continue
        cells[name] = instance
    return cells, physical


def pin_label(pin):
    return net_group(pin) or "macro pins"


class Places:
    """Where an added buffer sits: the groups of pins and ports on its tree,
    at the tree's root and downstream of the buffer."""

    def __init__(self, netlist, macros, repeaters):
        self.netlist = netlist
        self.driver = {netlist.instances[name].net("Y"): name for name in repeaters}
        self.loads = collections.defaultdict(list)
        for name in repeaters:
            self.loads[netlist.instances[name].net("A")].append(name)
        self.labels = collections.defaultdict(set)
        self.scan_loads = set()
        for name, instance in netlist.instances.items():
            if name in repeaters:
                continue
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    if instance.master in macros:
                        self.labels[bit].add(pin_label(pin))
                    elif pin in SCAN_PINS:
                        self.scan_loads.add(bit)
        for bit, port in netlist.port_of_bit.items():
            self.labels[bit] |= {net_group(port) or "ports", PORT}
        self.below = {}

    def downstream(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.below:
                pending.pop()
                continue
            after = [self.netlist.instances[name].net("Y") for name in self.loads.get(current, [])]
            waiting = [next_net for next_net in after if next_net not in self.below]
            if waiting:
                if set(waiting) & set(pending):
                    sys.exit(f"{self.netlist.path}: buffers form a loop through {current}")
                pending.extend(waiting)
                continue
            found = set(self.labels.get(current, set()))
            if current in self.scan_loads:
                found.add("scan")
            for next_net in after:
                found |= self.below[next_net]
            self.below[current] = found
            pending.pop()
        return self.below[net]

    def root(self, net):
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            net = self.netlist.instances[self.driver[net]].net("A")
        return net

    # A flop's output also feeds the next flop's scan input, so scan pins at the
    # root would claim every buffer on the flop's logic fan-out. Only scan pins
    # downstream of the buffer count.
    def reached(self, name):
        instance = self.netlist.instances[name]
        return self.labels.get(self.root(instance.net("A")), set()) | self.downstream(instance.net("Y"))

    def place(self, name):
        labels = self.reached(name)
        return next((label for label in PLACE_ORDER if label in labels), "inside the level")


def classify_added(names, routed, macros):
    partitions = {name.replace("u_", "") for name, instance in routed.instances.items() if instance.master in macros}
    kinds = {}
    for name in names:
        instance = routed.instances[name]
        repeater = instance.is_repeater()
        if repeater and MACRO_LEAF.match(name):
            kinds[name] = "clock tree, macro leaves"
        elif repeater and (match := PORT_DELAY.match(name)) and match["port"] in routed.ports:
            kinds[name] = f"clock tree, {match['port']} root delay"
        elif repeater and (match := PARTITION_STEP.match(name)) and match["partition"] in partitions:
            kinds[name] = "clock tree, partition balance"
        elif CLOCK_TREE.match(name):
            kinds[name] = "clock tree, built"
        elif repeater and PORT_BUFFER.match(name):
            kinds[name] = "port buffers"
        elif repeater and HOLD_BUFFER.match(name):
            kinds[name] = "hold buffers"
        elif repeater and REPAIR_BUFFER.match(name):
            kinds[name] = "repair"
        elif TIE_MASTER.match(instance.master) and len(instance.nets()) == 1:
            kinds[name] = "tie cells"
        elif LOCKUP_LATCH.match(name):
            kinds[name] = "scan lockup latches"
        else:
            kinds[name] = "other"

    # buffers by the nets they sit on
    buffers = {name for name, kind in kinds.items() if kind in ("port buffers", "hold buffers", "repair")}
    places = Places(routed, macros, buffers)
    where = {}
    for name in sorted(buffers):
        where[name] = places.place(name)
        if kinds[name] == "port buffers" and PORT not in places.reached(name):
            kinds[name] = "other"
            del where[name]
        elif kinds[name] == "repair":
            kinds[name] = f"repair buffers, {PLACE_NAMES.get(where[name], where[name])}"
    return kinds, where


def classify_removed(names, synth):
    nets = Joined()
    for name in names:
        instance = synth.instances[name]
        if instance.is_repeater():
            nets.join(instance.net("A"), instance.net("Y"))
    outputs = collections.defaultdict(set)
    for bit, port in synth.port_of_bit.items():
        if synth.ports[port] == "output":
            outputs[nets.find(bit)].add(bit)
    kinds = {}
    ports = set()
    for name in names:
        instance = synth.instances[name]
        driven = set()
        for bit in instance.nets():
            driven |= outputs.get(nets.find(bit), set())
        tie_or_buffer = TIE_MASTER.match(instance.master) or (instance.is_repeater() and not INVERTER_MASTER.match(instance.master))
        if driven and tie_or_buffer:
            kinds[name] = "ties and buffers of rewired outputs"
            ports |= driven
        elif instance.is_repeater():
            kinds[name] = "synthesized buffers and inverters"
        else:
            kinds[name] = "other"
    return kinds, sorted(ports)


def classify_changed(names, synth, routed):
    scan = 0
    scan_sized = 0
    other = collections.Counter()
    drive = collections.Counter()
    vt = collections.Counter()
    for name in names:
        old, new = synth.instances[name], routed.instances[name]
        before, after = master_parts(old.master), master_parts(new.master)
        if SCAN_PINS <= set(new.pins) and not SCAN_PINS & set(old.pins):
            scan += 1
            if before and after and (before[1:] != after[1:]):
                scan_sized += 1
            continue
        if not before or not after or before[0] != after[0]:
            other[f"{old.master} to {new.master}"] += 1
            continue
        drive["up" if after[1] > before[1] else "down" if after[1] < before[1] else "same"] += 1
        if before[3] in VT_SPEED and after[3] in VT_SPEED:
            change = VT_SPEED[after[3]] - VT_SPEED[before[3]]
            vt["lower" if change > 0 else "higher" if change < 0 else "same"] += 1
        else:
            vt[f"{before[3]} to {after[3]}"] += 1
    return scan, scan_sized, drive, vt, other


def prefix(name):
    return re.sub(r"\d+.*$", "", name) or name


def read_netlists(arguments):
    build = Path(arguments.build)
    paths = {"synthesized": arguments.synth or build / arguments.level / "synth" / f"{arguments.level}.v",
             "routed": arguments.routed or build / arguments.level / "final" / f"{arguments.level}.v"}
    netlists = []
    for stage, path in paths.items():
        try:
            netlist = Netlist(path)
        except OSError as error:
            sys.exit(f"cannot read the {stage} netlist: {error}")
        except ParseError as error:
            sys.exit(f"cannot parse the {stage} netlist: {error}")
        if netlist.module != arguments.level:
            sys.exit(f"the {stage} netlist {path} holds module {netlist.module}, not {arguments.level}")
        netlists.append(netlist)
    return netlists


def signoff_figures(arguments):
    path = Path(arguments.signoff or Path(arguments.build) / "signoff" / arguments.level / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
        return path, {name: figures[name] for name in ("synth_cells", "logic_cells", "placed_cells")}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cannot read sign-off's cell figures from {path} ({error}); --no-signoff skips the comparison")


def main():
    parser = argparse.ArgumentParser(description="Cells that the layout flow added, took out or changed.")
    parser.add_argument("build", help="build folder of a run")
    parser.add_argument("level", help="layout level, such as sbe_tile")
    parser.add_argument("--synth", help="synthesized netlist, instead of BUILD/LEVEL/synth/LEVEL.v")
    parser.add_argument("--routed", help="routed netlist, instead of BUILD/LEVEL/final/LEVEL.v")
    parser.add_argument("--signoff", help="sign-off report of the level, instead of BUILD/signoff/LEVEL/report.json")
    parser.add_argument("--no-signoff", action="store_true", help="do not compare the counts with sign-off's figures")
    arguments = parser.parse_args()

    synth, routed = read_netlists(arguments)
    macros = macro_masters(arguments.level)
    synth_cells, synth_physical = counted(synth, macros)
    routed_cells, routed_physical = counted(routed, macros)
    added = sorted(set(routed_cells) - set(synth_cells))
    removed = sorted(set(synth_cells) - set(routed_cells))
    changed = sorted(name for name in set(synth_cells) & set(routed_cells)
                     if synth_cells[name].master != routed_cells[name].master)

    added_kinds, where = classify_added(added, routed, macros)
    removed_kinds, rewired = classify_removed(removed, synth)
    scan, scan_sized, drive, vt, other_changes = classify_changed(changed, synth, routed)

    # counts
    blocks = collections.Counter(instance.master for instance in routed.instances.values() if instance.master in macros)
    print(f"{arguments.level}: {len(synth_cells):,} synthesized cells, {len(routed_cells):,} routed cells")
    print(f"  synthesized {synth.path}")
    print(f"  routed      {routed.path}")
    print("  not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
          + f", and cells without a signal connection ({synth_physical} synthesized, {routed_physical} routed)")
    print()

    total = len(routed_cells)
    kept = len(synth_cells) - len(removed)
    width = 44
    print(f"{'kind':{width}}{'cells':>8}{'share':>9}")
    print(f"{'synthesized cells kept':{width}}{kept:>8,}{100 * kept / total:>8.1f}%")
    added_counts = collections.Counter(added_kinds.values())
    for kind, count in sorted(added_counts.items(), key=lambda item: (item[0] == "other", -item[1], item[0])):
        print(f"{'+ ' + kind:{width}}{count:>8,}{100 * count / total:>8.1f}%")
    print(f"{'routed cells':{width}}{total:>8,}{100.0:>8.1f}%")
    print()

    print("taken out of the synthesized netlist")
    removed_counts = collections.Counter(removed_kinds.values())
    for kind, count in sorted(removed_counts.items(), key=lambda item: (item[0] == "other", -item[1], item[0])):
        print(f"{'- ' + kind:{width}}{count:>8,}")
    if rewired:
        print(f"  rewired outputs: {', '.join(rewired)}")
    if not removed:
        print("  none")
    print()

    balance = len(synth_cells) + len(added) - len(removed)
    print(f"synthesized {len(synth_cells):,} + added {len(added):,} - removed {len(removed):,} = {balance:,}, routed {total:,}")
    print()

    print("same instance, other master (the count does not change)")
    print(f"{'  scan flops':{width}}{scan:>8,}   {scan_sized:,} of them also resized")
    print(f"{'  resized':{width}}{sum(drive.values()):>8,}   drive "
          + ", ".join(f"{key} {drive[key]:,}" for key in ("up", "down", "same"))
          + "; threshold voltage " + ", ".join(f"{key} {vt[key]:,}" for key in sorted(vt)))
    for change, count in sorted(other_changes.items()):
        print(f"{'  other: ' + change:{width}}{count:>8,}")
    print()

    print("added buffers by the nets they sit on")
    columns = ["port buffers", "hold buffers", "repair buffers"]
    rows = collections.defaultdict(collections.Counter)
    for name, place in where.items():
        kind = added_kinds[name]
        rows[place]["repair buffers" if kind.startswith("repair") else kind] += 1
    print(f"{'nets':{width}}" + "".join(f"{column:>16}" for column in columns))
    for place in [place for place in PLACE_ORDER + ["inside the level"] if place in rows]:
        print(f"{'  ' + PLACE_NAMES.get(place, place):{width}}" + "".join(f"{rows[place][column]:>16,}" for column in columns))
    steps = collections.Counter(REPAIR_BUFFER.match(name)["step"] for name, kind in added_kinds.items() if kind.startswith("repair"))
    print("  repair buffers by name: " + (", ".join(f"{step} {count:,}" for step, count in steps.most_common()) or "none"))
    print()

    others = collections.Counter(f"added {prefix(name)}*" for name, kind in added_kinds.items() if kind == "other")
    others.update(f"removed {prefix(name)}*" for name, kind in removed_kinds.items() if kind == "other")
    print("other, by name prefix")
    for name, count in sorted(others.items()):
        print(f"  {name} {count:,}")
    if not others:
        print("  none")

    # checks
    failures = []
    if sum(added_counts.values()) != len(added) or sum(removed_counts.values()) != len(removed):
        failures.append("the kinds do not add up to the added and removed cells")
    if balance != total:
        failures.append(f"the balance {balance:,} is not the routed count {total:,}")
    if not arguments.no_signoff:
        report, expected = signoff_figures(arguments)
        drivers = sum(1 for instance in synth_cells.values() if TIE_MASTER.match(instance.master)
                      or instance.is_repeater() and not INVERTER_MASTER.match(instance.master))
        found = {"synth_cells": len(synth_cells), "logic_cells": len(synth_cells) - drivers, "placed_cells": total}
        print()
        print(f"sign-off's figures in {report}")
        for figure, value in found.items():
            print(f"  {figure} {expected[figure]:,}, counted here {value:,}")
            if value != expected[figure]:
                failures.append(f"sign-off's {figure} is {expected[figure]:,}, counted here {value:,}")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
