#!/usr/bin/env python3
"""Sum of the static IR drop of the tile and the top against the partition's 3% budget."""

import argparse
import json
import sys


def drop_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir_split: cannot read {path}: {error}")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        sys.exit(f"check_ir_split: {path} has no ir_drop_pct figure (did its ir check run?)")
    return report.get("name", path), float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", type=float, default=3.0, help="drop of both levels together, percent")
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    args = parser.parse_args()

    total = 0.0
    for path in args.reports:
        name, drop = drop_of(path)
        total += drop
        print(f"{name:12s} {drop:6.3f} %  ({path})")
    print(f"{'together':12s} {total:6.3f} %  (budget {args.budget:.1f} %)")
    if total > args.budget:
        print("IR SPLIT FAIL")
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
