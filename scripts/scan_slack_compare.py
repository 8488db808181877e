#!/usr/bin/env python3
"""Scan port slacks of the top with the tile's shift views against flat timing."""

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--flat", nargs="+", required=True, help="scan_slack.tcl outputs of the flat sessions")
parser.add_argument("--views", nargs="+", required=True, help="the same of the sessions with the views")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--chains", required=True, help="the top's scan_chains.txt")
args = parser.parse_args()


def read(paths):
    slacks = {}
    for path in paths:
        try:
            lines = Path(path).read_text().split("\n")
        except OSError as error:
            sys.exit(f"scan slack: {error}")
        for line in filter(None, lines):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"scan slack: line not understood in {path}: {line}")
            slacks[(words[0], words[1])] = float(words[2])
    return slacks


flat = read(args.flat)
views = read(args.views)
if set(flat) != set(views):
    sys.exit(f"scan slack: the sessions time different ports, such as {sorted(set(flat) ^ set(views))[:3]}")
if not flat:
    sys.exit("scan slack: no port timed")


# Ports by chain: "tile PORT INSTANCE CHAIN" carries a tile's chain, "chain PORT CLOCK LENGTH" one of the top's
kinds = {}
try:
    for words in (line.split() for line in Path(args.chains).read_text().splitlines()):
        if words[:1] == ["tile"]:
            kinds[int(words[1])] = "tile chains"
        elif words[:1] == ["chain"]:
            kinds[int(words[1])] = "top chains" if words[2] == "clk_dsp" else f"{words[2]} chain"
except OSError as error:
    sys.exit(f"scan slack: {error}")


def group(port):
    bit = int(port.split("[")[1].rstrip("]"))
    if bit not in kinds:
        sys.exit(f"scan slack: {port} carries no chain of {args.chains}")
    return kinds[bit] + (" in" if port.startswith("scan_in") else " out")


rows = {}
for key in sorted(flat):
    name = (group(key[0]), key[1])
    worst = rows.setdefault(name, [key, key, 0.0, None])
    if flat[key] < flat[worst[0]]:
        worst[0] = key
    if views[key] < views[worst[1]]:
        worst[1] = key
    difference = views[key] - flat[key]
    if abs(difference) >= abs(worst[2]):
        worst[2] = difference
        worst[3] = key[0]

print(f"{'ports':<18} {'check':<6} {'flat (ps)':>10} {'views (ps)':>11} {'most apart (ps)':>16}  at")
largest = 0.0
for (name, check), (at_flat, at_views, difference, port) in sorted(rows.items()):
    print(f"{name:<18} {check:<6} {flat[at_flat]:>10.2f} {views[at_views]:>11.2f} {difference:>16.2f}  {port}")
    largest = max(largest, abs(difference))
if largest > args.tolerance:
    print(f"scan slack: FAIL, views and flat timing {largest:.2f} ps apart, over {args.tolerance:g} ps")
    sys.exit(1)
print(f"scan slack: pass, views and flat timing within {largest:.2f} ps (tolerance {args.tolerance:g} ps)")
