#!/usr/bin/env python3
"""Distinct DRC windows that sign-off's drc runs have drawn.

    drc_windows.py DRC_DIR [DRC_DIR ...]

Each DRC_DIR is the drc folder of a run (OUT/drc), which holds the clip of
each window it checked (windowN.gds). A clip keeps the die's boundary and the
long supply straps whole, so a window is known by the box of its most
populated layer, whose center is rounded to 2 um (windows are about 10 um
apart). Two windows over an empty macro can share that box, so the count is a
lower bound. Prints the windows of each folder, how many of them no earlier
folder had, and the count over all.
"""

import sys
from pathlib import Path

import klayout.db as db


def window_boxes(folder):
    boxes = set()
    clips = sorted(Path(folder).glob("window*.gds"))
    if not clips:
        sys.exit(f"no window clips in {folder}")
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        densest = None
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if densest is None or region.count() > densest.count():
                densest = region
        if densest is None or densest.is_empty():
            sys.exit(f"{clip} holds no shapes")
        box = densest.bbox().to_dtype(layout.dbu)
        center = box.center()
        boxes.add((round(center.x / 2), round(center.y / 2)))
    return boxes


def main(folders):
    if not folders:
        sys.exit(__doc__)
    seen = set()
    for folder in folders:
        boxes = window_boxes(folder)
        new = boxes - seen
        seen |= boxes
        print(f"{folder}: {len(boxes)} windows, {len(new)} new, {len(seen)} so far")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])
