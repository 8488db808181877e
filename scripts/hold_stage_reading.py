#!/usr/bin/env python3
"""Hold cells that the routed top needs at neither corner, read back on the stage that added them.

neither: from the hold reading's cell files at SS and FF (make hold-reading), the cells whose
         path meets the flow's hold margin at both corners without the hold cells on it
report:  for each path group and stage that added its cells, the median of the FF slack on that
         stage's database, of the same slack without the listed cells, of that on the routed
         layout, and of the changes from the stage to the routed layout in launch clock, capture
         clock and data (without the listed cells); then the effect of the output registers'
         clock buffers as they stood during the repairs
"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_reading  # noqa: E402
from hold_reading import Failure  # noqa: E402

STAGES = ("cts", "grt", "route", "final")


def read_stage(path):
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise Failure(f"{path}:{number}: unreadable line")
            name, start, end = fields[:3]
            slack, delay, launch, data, capture = (float(value) for value in fields[3:])
            rows[name] = dict(start=start, end=end, slack=slack, delay=delay, launch=launch, data=data,
                              capture=capture)
    return rows


def step_neither(options):
    cells = {corner: hold_reading.read_cells(path)[0] for corner, path in zip(("SS", "FF"), options.cells)}
    if set(cells["SS"]) != set(cells["FF"]):
        raise Failure("the SS and FF readings list different cells")
    names = sorted(name for name in cells["FF"]
                   if all(cells[corner][name]["slack"] - cells[corner][name]["delay"] >= options.margin
                          for corner in ("SS", "FF")))
    with open(options.out, "w") as out:
        out.write("".join(f"{name}\n" for name in names))
    print(f"stage reading: {len(names)} of {len(cells['FF'])} hold cells needed at neither corner")


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def step_report(options):
    names = [line.strip() for line in open(options.neither) if line.strip()]
    if not names:
        raise Failure(f"{options.neither}: no cells")
    ports = hold_reading.port_names(options.def_file)
    stage_sets = {stage: set(hold_reading.def_components(path)) for stage, path in zip(STAGES, options.stage_defs)}
    readings = {stage: read_stage(path) for stage, path in zip(STAGES, options.readings)}
    swapped = read_stage(options.output_buffer_reading)
    final = readings["final"]
    groups = {}
    for name in names:
        added = next((stage for stage in STAGES if name in stage_sets[stage]), None)
        if added is None:
            raise Failure(f"{name} is in no stage database")
        for stage in (added, "final"):
            if name not in readings[stage]:
                raise Failure(f"{name}: no path in the {stage} reading")
        at, end = readings[added][name], final[name]
        key = (f"{hold_reading.unit_of(end['start'], ports)} to {hold_reading.unit_of(end['end'], ports)}", added)
        row = dict(slack=at["slack"], free=at["slack"] - at["delay"], free_final=end["slack"] - end["delay"])
        if at["end"] == end["end"]:
            row.update(launch=end["launch"] - at["launch"], capture=end["capture"] - at["capture"],
                       data=(end["data"] - end["launch"] - end["delay"]) - (at["data"] - at["launch"] - at["delay"]))
        groups.setdefault(key, []).append(row)
    rows = []
    for (group, stage), items in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        same = [item for item in items if "launch" in item]
        rows.append([group, stage, str(len(items)), str(len(same)), median([item["slack"] for item in items]),
                     median([item["free"] for item in items]), median([item["free_final"] for item in items]),
                     median([item["launch"] for item in same]), median([item["capture"] for item in same]),
                     median([item["data"] for item in same])])
    under = sum(1 for items in groups.values() for item in items if item["free"] < options.margin)
    out = [".. table:: Cells needed at neither corner, by path group and the stage that added them (FF, ps)", "",
           hold_reading.indent(hold_reading.table(
               ["path group", "stage", "cells", "same end", "slack there", "without cells there",
                "without cells routed", "launch change", "capture change", "data change"], rows)), "",
           f"{len(names)} cells; {under} of them had less than the {options.margin:g} ps margin without the "
           f"listed cells on the stage that added them. Changes are routed less stage, on paths whose end "
           f"point is the same on both.", ""]
    outputs = [name for name in names if "out_dec" in final[name]["end"]]
    changes = [swapped[name]["slack"] - final[name]["slack"] for name in outputs if name in swapped]
    if len(changes) != len(outputs):
        raise Failure("the output-buffer reading misses cells into out_dec")
    if outputs:
        out.append(f"With the output registers' clock buffers as they stood during the repairs, the {len(outputs)} "
                   f"cells on paths into out_dec lose {-statistics.median(changes):.1f} ps of FF slack (median; "
                   f"{-max(changes):.1f} to {-min(changes):.1f} ps).")
    text = "\n".join(out) + "\n"
    with open(options.out, "w") as report:
        report.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    neither = steps.add_parser("neither")
    neither.add_argument("--cells", nargs=2, required=True, metavar=("SS", "FF"))
    neither.add_argument("--margin", type=float, required=True)
    neither.add_argument("--out", required=True)
    report = steps.add_parser("report")
    report.add_argument("--neither", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--stage-defs", nargs=4, required=True, metavar=STAGES)
    report.add_argument("--readings", nargs=4, required=True, metavar=STAGES)
    report.add_argument("--output-buffer-reading", required=True)
    report.add_argument("--margin", type=float, required=True)
    report.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        {"neither": step_neither, "report": step_report}[options.step](options)
    except (Failure, OSError, ValueError) as error:
        print(f"stage reading: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
