#!/usr/bin/env python3
"""Sort the hold buffers of a routed level into classes by the path they serve.

Reads the table that flow/lib/hold_causes.tcl writes (one line a hold buffer,
with the worst hold path through it at one corner) and prints, by class, the
count of buffers and endpoints, the clock skew between capture and launch, the
slack now and without the hold buffers' own delay, and how many buffers the
paths could give up at a given hold margin.

    hold_causes.py LEVEL TABLE [--netlist NETLIST] [--margin PS]

With --netlist, the count of hold buffers in that netlist (instances named
hold<N>) must equal the table's. Any line that cannot be read, a missing
column, an unknown kind or a count that does not match ends the script with
exit status 1.
"""

import argparse
import collections
import csv
import re
import statistics
import sys

COLUMNS = [
    "buffer", "master", "delay", "start", "start_kind", "end", "end_kind",
    "launch_arrival", "capture_arrival", "common_point", "launch_gate",
    "capture_gate", "launch_leaf", "capture_leaf", "slack", "hold_delay",
    "slack_before",
]
NUMBERS = ["delay", "launch_arrival", "capture_arrival", "slack", "hold_delay", "slack_before"]
KINDS = {"port", "partition", "macro", "scan_in", "latch", "gate", "register"}
HOLD_BUFFER = re.compile(r"^hold\d+$")
NETLIST_HOLD = re.compile(r"^\s*\S+\s+(hold\d+)\s*\(", re.MULTILINE)

# Partition pins by the bus they belong to, at the top
BUSES = [
    ("ring_", "ring"),
    ("load_", "load bus"),
    ("sched_", "schedule"),
    ("result_signs", "sign vector"),
    ("result_", "results"),
    ("perf_", "results"),
    ("scan_", "scan chain"),
    ("rst_n", "reset"),
]

ORDER = [
    "scan hops within a clock-gate group",
    "scan hops across groups or trees",
    "port inputs",
    "port outputs",
    "top-to-tile hops",
    "macro inputs",
    "register inputs",
    "clock-gate enables",
]


def fail(message):
    sys.exit(f"hold_causes.py: {message}")


def pin_name(pin):
    return pin.rsplit("/", 1)[-1]


def bus_of(pin):
    name = pin_name(pin)
    for prefix, bus in BUSES:
        if name.startswith(prefix):
            return bus
    fail(f"partition pin {pin} belongs to no known bus")


def classify(row):
    """Class and sub-class of one hold buffer's path."""
    start, end = row["start_kind"], row["end_kind"]
    if start == "partition" or end == "partition":
        pin = row["start"] if start == "partition" else row["end"]
        return "top-to-tile hops", bus_of(pin)
    if start == "port":
        return "port inputs", "scan input" if end == "scan_in" else "data input"
    if end == "port":
        return "port outputs", "scan output" if pin_name(row["end"]).startswith("scan_out") else "data output"
    if end == "scan_in" or start == "latch" or end == "latch":
        same_tree = row["common_point"] != "none"
        same_gate = row["launch_gate"] == row["capture_gate"]
        leaf = "same leaf" if row["launch_leaf"] == row["capture_leaf"] else "other leaf"
        if same_tree and same_gate:
            return "scan hops within a clock-gate group", leaf
        return "scan hops across groups or trees", "other tree" if not same_tree else "other gate"
    if end == "macro":
        return "macro inputs", pin_name(row["end"]).split("[")[0]
    if end == "gate":
        return "clock-gate enables", "enable"
    return "register inputs", "register"


def read_table(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: the header is {reader.fieldnames}, not {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                fail(f"{path}:{number}: the line has {len(row)} fields, not {len(COLUMNS)}")
            if not HOLD_BUFFER.match(row["buffer"]):
                fail(f"{path}:{number}: {row['buffer']} is not a hold buffer's name")
            if row["end_kind"] == "none":
                fail(f"{path}:{number}: {row['buffer']} serves no timed path")
            for kind in ("start_kind", "end_kind"):
                if row[kind] not in KINDS:
                    fail(f"{path}:{number}: unknown {kind} {row[kind]!r}")
            for column in NUMBERS:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path}:{number}: {column} {row[column]!r} is not a number")
            rows.append(row)
    if not rows:
        fail(f"{path} lists no hold buffer")
    return rows


def netlist_count(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return len(set(NETLIST_HOLD.findall(text)))


def surplus(rows, margin):
    """Buffers that the paths could give up, one endpoint at a time, largest
    delay first, while the worst path through them keeps the margin."""
    by_end = collections.defaultdict(list)
    for row in rows:
        by_end[row["end"]].append(row)
    count = 0
    for group in by_end.values():
        slack = min(row["slack"] for row in group)
        for row in sorted(group, key=lambda row: -row["delay"]):
            if slack - row["delay"] >= margin:
                slack -= row["delay"]
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("table")
    parser.add_argument("--netlist")
    parser.add_argument("--margin", type=float, default=10.0)
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    if arguments.netlist:
        found = netlist_count(arguments.netlist)
        if found != len(rows):
            fail(f"{arguments.netlist} holds {found} hold buffers, the table {len(rows)}")

    classes = collections.defaultdict(list)
    for row in rows:
        name, detail = classify(row)
        row["detail"] = detail
        classes[name].append(row)

    print(f"Hold buffers of {arguments.level}: {len(rows):,}, read from {arguments.table}")
    print()
    header = ["class", "buffers", "endpoints", "skew ps (median, max)", "slack now ps (median)",
              "slack before ps (median, min)", f"surplus at {arguments.margin:g} ps", "by kind"]
    lines = []
    for name in ORDER:
        group = classes.get(name, [])
        if not group:
            continue
        skews = [row["capture_arrival"] - row["launch_arrival"] for row in group]
        details = collections.Counter(row["detail"] for row in group)
        lines.append([
            name,
            f"{len(group):,}",
            f"{len({row['end'] for row in group}):,}",
            f"{statistics.median(skews):+.1f}, {max(skews):+.1f}",
            f"{statistics.median(row['slack'] for row in group):+.1f}",
            f"{statistics.median(row['slack_before'] for row in group):+.1f}, "
            f"{min(row['slack_before'] for row in group):+.1f}",
            f"{surplus(group, arguments.margin):,}",
            ", ".join(f"{detail} {count:,}" for detail, count in details.most_common()),
        ])
    lines.append(["all", f"{len(rows):,}", f"{len({row['end'] for row in rows}):,}", "", "", "",
                  f"{surplus(rows, arguments.margin):,}", ""])
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
