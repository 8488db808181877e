#!/usr/bin/env python3
"""Copy of a SPEF file with the resistance and capacitance of some nets scaled."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="regular expression on net names")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    pattern = re.compile(arguments.nets)

    names = {}
    scaled = 0
    inside = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        section = ""
        for line in source:
            words = line.split()
            if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
            if section == "*D_NET" and len(words) == 3:
                inside = bool(pattern.search(names.get(words[1], words[1])))
                if inside:
                    scaled += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * arguments.factor:g}\n"
            elif inside and section in ("*CAP", "*RES") and len(words) >= 3 and words[0].isdigit():
                line = " ".join(words[:-1] + [f"{float(words[-1]) * arguments.factor:g}"]) + "\n"
            elif section == "*END":
                inside = False
            target.write(line)
    if scaled == 0:
        sys.exit(f"{arguments.source}: no net matches {arguments.nets}")
    print(f"{arguments.target}: {scaled} nets scaled by {arguments.factor:g}")


if __name__ == "__main__":
    main()
