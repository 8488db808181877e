#!/usr/bin/env python3
"""Counts the distinct 10 um windows that sign-off DRC runs have read, from the window clips
that each run leaves in its drc folder."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0

# ASAP7 stream layers of the cuts V1 to V6; a clip holds every shape that touches its
# window, and the cuts, being small, mark out the window itself.
CUT_LAYERS = [21, 25, 35, 45, 55, 65]


def window_of(path, columns, lines, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for number in CUT_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            box += top.bbox_per_layer(index)
    if box.empty():
        sys.exit(f"{path}: no cut shapes, so the window can't be placed")
    centre = box.to_dtype(layout.dbu).center()
    column = min(columns - 1, int(centre.x / (width / columns)))
    line = min(lines - 1, int(centre.y / (height / lines)))
    return column, line


def block_boxes(def_path, master, size):
    """Outlines, in um, of the placed instances of one master in a DEF."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{def_path}: no UNITS DISTANCE")
    scale = float(units.group(1))
    boxes = []
    pattern = r"-\s+\S+\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for x, y, orient in re.findall(pattern, text):
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append((left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit(f"{def_path}: no placed instance of {master}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to sort unread windows by block")
    parser.add_argument("--block", help="master of the hardened blocks in that DEF")
    parser.add_argument("--block-size", type=float, nargs=2, metavar=("W", "H"), help="block outline, um")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    lines = math.ceil(args.height / WINDOW_UM)
    seen = set()
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            sys.exit(f"{run}: no window clips")
        windows = {window_of(clip, columns, lines, args.width, args.height) for clip in clips}
        if len(windows) != len(clips):
            sys.exit(f"{run}: {len(clips)} clips fall on only {len(windows)} windows")
        seen |= windows
        print(f"{run}: {len(clips)} windows, {len(seen)} distinct so far")
    print(f"windows read: {len(seen)} of {columns * lines}")
    missing = sorted(set((c, l) for c in range(columns) for l in range(lines)) - seen)
    if missing:
        print("not read: " + " ".join(f"({c},{l})" for c, l in missing))

    # Unread windows that lie wholly inside a block hold only the level's wires over it
    if args.def_path:
        if not (args.block and args.block_size):
            sys.exit("--def needs --block and --block-size")
        boxes = block_boxes(args.def_path, args.block, args.block_size)
        step_x, step_y = args.width / columns, args.height / lines

        def inside(window):
            column, line = window
            x0, y0, x1, y1 = column * step_x, line * step_y, (column + 1) * step_x, (line + 1) * step_y
            return any(x0 >= bx0 and y0 >= by0 and x1 <= bx1 and y1 <= by1 for bx0, by0, bx1, by1 in boxes)

        within = [window for window in missing if inside(window)]
        elsewhere = [window for window in missing if not inside(window)]
        total = sum(inside((c, l)) for c in range(columns) for l in range(lines))
        print(f"not read, wholly inside {len(boxes)} {args.block}: {len(within)} of {total} such windows")
        print(f"not read, elsewhere: {len(elsewhere)}")


if __name__ == "__main__":
    main()
