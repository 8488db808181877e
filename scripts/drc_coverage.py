#!/usr/bin/env python3
"""Counts the distinct 10 um windows that sign-off DRC runs have read, from the window clips
that each run leaves in its drc folder."""

import argparse
import glob
import math
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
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


if __name__ == "__main__":
    main()
