#!/usr/bin/env python3
"""Worst setup and hold slack by path group, from sign-off's timing facts.

    margin_table.py SIGNOFF_DIR [SIGNOFF_DIR ...] > table.rst

Each SIGNOFF_DIR is a level's sign-off output (build/signoff/NAME). Sign-off
keeps the worst path of each endpoint with its startpoint, for the endpoints
with the least slack, so an endpoint counts in the group of its own worst
path. A group in which no kept endpoint has its worst path shows "--".
"""

import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
FOLD_HOPS = {(3, 4), (7, 0)}

TILE_GROUPS = [
    "register to register",
    "inputs to registers",
    "registers to outputs",
    "inputs to outputs",
    "macro pins",
    "clock-gate enables",
    "scan",
]
TOP_GROUPS = [
    "register to register",
    "inputs to registers",
    "registers to outputs",
    "crossings (max-delay bounds)",
    "strip to tiles",
    "tiles to strip",
    "ring hops",
    "fold hops",
    "ports to tiles",
    "scan",
]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def tile_of(pin):
    match = re.match(r"u_tile(\d+)/", pin)
    return int(match.group(1)) if match else None


def is_scan(pin):
    name = pin.rsplit("/", 1)[-1]
    return name.startswith("scan_") or name == "SI" or pin.startswith("scan_lockup")


def is_macro(pin):
    return ".u_macro/" in pin


def tile_group(kind, end, start):
    if is_scan(end) or is_scan(start):
        return "scan"
    if is_macro(end) or is_macro(start):
        return "macro pins"
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and end_port:
        return "inputs to outputs"
    if end_port:
        return "registers to outputs"
    if end.endswith("/ENA"):
        return "clock-gate enables"
    if start_port:
        return "inputs to registers"
    return "register to register"


def top_group(kind, end, start, clocks):
    if kind == "latch" or is_scan(end) or is_scan(start):
        return "scan"
    start_tile = tile_of(start)
    end_tile = tile_of(end)
    if start_tile is not None and end_tile is not None:
        if end.split("/")[-1].startswith("ring_in") and start.split("/")[-1].startswith("ring_out"):
            return "fold hops" if (start_tile, end_tile) in FOLD_HOPS else "ring hops"
        return None
    start_port = "/" not in start
    end_port = "/" not in end
    if end_tile is not None:
        return "ports to tiles" if start_port else "strip to tiles"
    if start_tile is not None:
        return "ports to tiles" if end_port else "tiles to strip"
    if kind == "recovery":
        return "crossings (max-delay bounds)"
    start_clock = clocks.get(instance_of(start)) if not start_port else None
    end_clock = clocks.get(instance_of(end)) if not end_port else None
    if start_clock and end_clock and start_clock != end_clock:
        return "crossings (max-delay bounds)"
    if start_port and end_port:
        return "ports to tiles"
    if end_port:
        return "registers to outputs"
    if start_port:
        return "inputs to registers"
    return "register to register"


def read_facts(path):
    slacks = []
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: a slack row with {len(fields)} fields")
            side, kind, _, slack, end, start = fields[1:]
            slacks.append((side, kind, float(slack) * 1000.0, end, start))
        elif fields[0] == "sink":
            clocks[instance_of(fields[2])] = fields[1]
    if not slacks:
        raise SystemExit(f"{path}: no slack rows")
    return slacks, clocks


def worst_by_group(path, top):
    slacks, clocks = read_facts(path)
    worst = {}
    for side, kind, slack, end, start in slacks:
        group = top_group(kind, end, start, clocks) if top else tile_group(kind, end, start)
        if group is None:
            raise SystemExit(f"{path}: no group for {start} to {end}")
        key = (group, side)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    return worst


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    out = []
    worst_paths = []
    for folder in map(Path, sys.argv[1:]):
        level = folder.name
        top = level != "sbe_tile"
        groups = TOP_GROUPS if top else TILE_GROUPS
        modes = sorted(path.name for path in (folder / "timing").iterdir() if path.is_dir())
        if not modes:
            raise SystemExit(f"{folder}: no timing modes")
        for mode in modes:
            found = {}
            for corner in CORNERS:
                facts = folder / "timing" / mode / corner / "sta.tsv"
                if not facts.is_file():
                    raise SystemExit(f"{facts} is missing")
                found[corner] = worst_by_group(facts, top)
            rows = []
            for group in groups:
                cells = []
                for corner in CORNERS:
                    for side in ("max", "min"):
                        entry = found[corner].get((group, side))
                        cells.append(f"{entry[0]:+.1f}" if entry else "--")
                if any(cell != "--" for cell in cells):
                    rows.append([group] + cells)
            title = f"{level}, {mode} mode"
            out.append(title + "\n" + "-" * len(title) + "\n")
            out.append(table(rows, ["group"] + [f"{c} {s}" for c in CORNERS for s in ("setup", "hold")]) + "\n")
            if mode == "func":
                candidates = [(entry, group) for (group, side), entry in found["SS"].items()
                              if side == "max" and group != "scan"]
                (slack, start, end), group = min(candidates)
                worst_paths.append(f"* {level}: {slack:+.1f} ps at SS, {start} to {end} ({group})")
    out.append("Worst functional data path at SS, scan paths left out\n"
               "------------------------------------------------------\n")
    out.append("\n".join(worst_paths) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
