#!/usr/bin/env python3
"""Reading of the top's hold cells on a routed layout.

list:    the hold cells of a final DEF (instances matching the cell-mix check's pattern), one a line
typical: from the per-corner cell readings, one typical cell of each path group over a count, as
         "CELL ENDPOINT" lines for the path step of scripts/hold_reading.tcl
report:  the tables (reStructuredText) by path group, end point, place, stage and corner, with count
         and area; the spare cells apart; every other cell that the layout inserted, by name; and
         each typical path clock-expanded at both corners, with the columns that add up to its slack

A cell's path is the worst hold path through its input at that corner. Its stage is the first of
the stage databases (cts, grt, route, final) that holds it. A corner needs it where the path's
slack less the delay of the hold cells on it falls below the flow's hold margin; "neither" marks a
cell that the routed layout would not need at either corner.
"""

import argparse
import fnmatch
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cell_mix  # noqa: E402
import power_by_unit  # noqa: E402

CORNERS = ("SS", "FF")
STAGES = ("cts", "grt", "route", "final")
DERATE_EARLY = 0.95
DERATE_LATE = 1.05


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def def_components(path):
    """Instance name to master, from a DEF's COMPONENTS."""
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    components[plain(words[1])] = words[2]
    if not components:
        raise Failure(f"{path}: no COMPONENTS")
    return components


def unit_of(name, ports):
    """Unit of a pin or port name: a port family, the tiles, or a unit of the top."""
    if name in ports or re.sub(r"\[\d+\]$", "", name) in ports:
        return re.sub(r"\[\d+\]$", "", name) + " (port)"
    prefix = re.split(r"[./]", name, 1)[0]
    for unit, patterns in power_by_unit.TOP_UNITS:
        for pattern in patterns:
            if fnmatch.fnmatchcase(prefix, pattern):
                return unit
    if prefix.startswith("u_tile_r"):
        return "tiles"
    raise Failure(f"{name}: in no unit of the top")


def end_kind(name, ports):
    if name in ports or re.sub(r"\[\d+\]$", "", name) in ports:
        return "output port"
    if re.match(r"u_tile_r\d_c\d/", name):
        return "tile pin"
    pin = name.rsplit("/", 1)[-1]
    return {"D": "D pin (functional)", "SI": "SI pin (shift)"}.get(pin, f"{pin} pin")


def read_cells(path):
    rows = {}
    header = ""
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                header = line.strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: unreadable line")
            name, master, start, end, slack, delay, ends = fields
            if start == "-":
                raise Failure(f"{path}:{number}: {name} lies on no hold path")
            rows[name] = dict(master=master, start=start, end=end, slack=float(slack), delay=float(delay),
                              ends=int(ends))
    if not rows:
        raise Failure(f"{path}: no cells")
    return rows, header


def port_names(def_path):
    names = set()
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(re.sub(r"\[\d+\]$", "", plain(line.split()[1])))
    return names


def table(header, rows, widths=None):
    columns = len(header)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(columns)), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) if i == 0 else str(row[i]).rjust(widths[i])
                               for i in range(columns)))
    lines.append(rule)
    return "\n".join(lines)


# Clock-expanded paths

ROW = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+([v^])?\s*(.*?)\s*$")


def parse_path(text):
    """Launch clock, data and capture clock of a full_clock_expanded min path report."""
    lines = text.splitlines()
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
    if start is None or end is None:
        raise Failure("path report without start or end point")
    rows = []
    body = False
    for line in lines:
        if re.match(r"^-+$", line.strip()):
            body = True
            continue
        if not body or not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            continue
        increment, time, _, text_ = match.groups()
        rows.append((float(increment) if increment else None, float(time), text_))
    # split at "data arrival time" and "data required time"
    arrival_at = next(i for i, row in enumerate(rows) if row[2] == "data arrival time")
    required_at = next(i for i, row in enumerate(rows) if row[2] == "data required time")
    slack_row = next(row for row in rows if row[2].startswith("slack"))
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:required_at]
    path = dict(start=start, end=end, arrival=rows[arrival_at][1], required=rows[required_at][1],
                slack=slack_row[1])

    def pin_of(text_):
        return text_.split(" (")[0].strip()

    # launch clock: up to the start register's clock pin, or up to the external delay of a port
    clock_end = None
    for i, row in enumerate(launch):
        if row[2].startswith("input external delay"):
            clock_end = i
            path["external"] = row[0]
            break
        if pin_of(row[2]) == f"{start}/CLK" or pin_of(row[2]).startswith(f"{start}/"):
            clock_end = i + 1
            break
    if clock_end is None:
        raise Failure(f"no launch clock pin of {start}")
    launch_clock = [(pin_of(r[2]), r[1]) for r in launch[:clock_end] if "(" in r[2] or r[2].endswith("(in)")]
    path["launch_clock"] = launch_clock
    path["launch_at"] = launch[clock_end - 1][1] if clock_end > 0 else 0.0
    path["data"] = path["arrival"] - path["launch_at"]
    capture_clock = []
    for row in capture:
        if row[2].startswith("clock uncertainty"):
            path["uncertainty"] = row[0]
        elif row[2].startswith("clock reconvergence pessimism"):
            path["crpr"] = row[0]
        elif row[2].startswith("library hold time"):
            path["hold"] = row[0]
        elif row[2].startswith("output external delay"):
            path["hold"] = row[0]
        elif "(" in row[2]:
            capture_clock.append((pin_of(row[2]), row[1]))
    path.setdefault("crpr", 0.0)
    path.setdefault("uncertainty", 0.0)
    path.setdefault("hold", 0.0)
    path["capture_clock"] = capture_clock
    path["capture_at"] = capture_clock[-1][1] if capture_clock else 0.0
    # common point: the last pin that both clock paths pass
    launch_pins = [pin for pin, _ in launch_clock]
    common = None
    for index, (pin, time) in enumerate(capture_clock):
        if index < len(launch_pins) and launch_pins[index] == pin:
            common = (pin, launch_clock[index][1], time)
        else:
            break
    path["common"] = common
    return path


def split_reports(path):
    """Sections of the path step's output: ('path' or 'leg', words, text, listed delay)."""
    sections = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== "):
                words = line.split()
                current = [words[1], words[2:], [], None]
                sections.append(current)
            elif current is not None and line.startswith("listed delay "):
                current[3] = float(line.split()[2])
            elif current is not None:
                current[2].append(line)
    return [(kind, words, "".join(text), delay) for kind, words, text, delay in sections]


def decompose(path, listed):
    """Columns that add up to the slack: launch and capture clock at their pins, the common point's
    early and late times, the CRPR credit, the derate on the part after the common point, data
    without the listed cells, the listed cells, hold time, uncertainty."""
    common = path["common"]
    early = late = 0.0
    name = "none"
    if common is not None:
        name, early, late = common
    launch_part = path["launch_at"] - early
    capture_part = path["capture_at"] - late
    derate = launch_part * (1 / DERATE_EARLY - 1) + capture_part * (1 - 1 / DERATE_LATE)
    nominal_lag = capture_part / DERATE_LATE - launch_part / DERATE_EARLY
    uncredited = (late - early) + path["crpr"]
    total = path["launch_at"] - path["capture_at"] + path["data"] - path["uncertainty"] - path["crpr"] - path["hold"]
    return dict(common=name, launch=path["launch_at"], capture=path["capture_at"], crpr=-path["crpr"],
                derate=derate, lag=nominal_lag, uncredited=uncredited, data=path["data"] - listed, listed=listed,
                hold=path["hold"], uncertainty=path["uncertainty"], slack=path["slack"], total=total)


# Steps

def hold_names(components, pattern):
    """Hold cells as the cell-mix check counts them: matching the pattern, and never a spare."""
    return sorted(name for name in components
                  if fnmatch.fnmatchcase(name, pattern) and not check_cell_mix.SPARE_NAME.match(name))


def step_list(options):
    components = def_components(options.def_file)
    names = hold_names(components, options.pattern)
    with open(options.out, "w") as out:
        out.write(f"# hold cells of {options.def_file}, instances matching {options.pattern}\n")
        for name in names:
            out.write(name + "\n")
    print(f"hold reading: {len(names)} hold cells listed")


def grouped(cells, ports):
    groups = {}
    for name, row in cells["FF"].items():
        key = f"{unit_of(row['start'], ports)} to {unit_of(row['end'], ports)}"
        groups.setdefault(key, []).append(name)
    return groups


def step_typical(options):
    ports = port_names(options.def_file)
    cells = {corner: read_cells(path)[0] for corner, path in zip(CORNERS, options.cells)}
    groups = grouped(cells, ports)
    with open(options.out, "w") as out:
        for key, names in sorted(groups.items(), key=lambda item: -len(item[1])):
            if len(names) <= options.typical_over and key not in options.also:
                continue
            ranked = sorted(names, key=lambda name: (cells["FF"][name]["slack"], name))
            name = ranked[len(ranked) // 2]
            out.write(f"{name} {cells['FF'][name]['end']}\n")
        for end in options.extra_end:
            out.write(f"- {end}\n")
    print(f"hold reading: typical paths of the groups over {options.typical_over} cells written")


def step_report(options):
    components = def_components(options.def_file)
    ports = port_names(options.def_file)
    stage_sets = {}
    for stage, path in zip(STAGES, options.stage_defs):
        stage_sets[stage] = set(def_components(path))
    readings = {corner: read_cells(path) for corner, path in zip(CORNERS, options.cells)}
    cells = {corner: reading[0] for corner, reading in readings.items()}
    names = hold_names(components, options.pattern)
    for corner in CORNERS:
        if set(cells[corner]) != set(names):
            raise Failure(f"the {corner} reading covers {len(cells[corner])} cells, the DEF holds {len(names)}")
    macros = check_cell_mix.read_lef(options.lef)
    size = {}
    cell_area = 0.0
    spares = {}
    for name, master in components.items():
        if master in options.block:
            continue
        if master not in macros:
            raise Failure(f"{name}: cell {master} in no LEF")
        area, physical = macros[master]
        if physical:
            continue
        size[name] = area
        if check_cell_mix.SPARE_NAME.match(name):
            count, spare_area = spares.get(master, (0, 0.0))
            spares[master] = (count + 1, spare_area + area)
        else:
            cell_area += area
    # the cell-mix check's own count of the same DEF
    _, instances = check_cell_mix.def_instances(options.def_file)
    mix_count = 0
    mix_area = 0.0
    for master, name in instances:
        if master in options.block or master not in macros or macros[master][1]:
            continue
        if fnmatch.fnmatchcase(name, options.pattern) and not check_cell_mix.SPARE_NAME.match(name):
            mix_count += 1
            mix_area += macros[master][0]

    def stage_of(name):
        for stage in STAGES:
            if name in stage_sets[stage]:
                return stage
        raise Failure(f"{name} is in no stage database")

    def corner_of(name):
        needs = [corner for corner in CORNERS
                 if cells[corner][name]["slack"] - cells[corner][name]["delay"] < options.margin]
        return {0: "neither", 1: needs[0] if needs else "", 2: "both"}[len(needs)]

    def place_of(name):
        ends = cells["FF"][name]["ends"]
        return "at its end point" if ends <= 1 else "on a net shared by several end points"

    groups = grouped(cells, ports)
    total_count = len(names)
    total_area = sum(size[name] for name in names)
    out = []
    title = f"Hold cells of {options.name}"
    out += [title, "-" * len(title), ""]
    for corner in CORNERS:
        out.append(f"{corner}: {readings[corner][1].lstrip('# ')}")
    out.append("")
    spare_count = sum(count for count, _ in spares.values())
    spare_area = sum(area for _, area in spares.values())
    out.append(f"{total_count} hold cells, {total_area:.1f} um2, {100 * total_area / cell_area:.2f}% of the "
               f"top's cell area without its {spare_count} spare cells ({cell_area:.1f} um2). The cell-mix check "
               f"counts {mix_count} cells and "
               f"{mix_area:.1f} um2 on the same DEF: "
               + ("equal." if mix_count == total_count and abs(mix_area - total_area) < 1e-6 else "NOT EQUAL."))
    out.append(f"Flow hold margin {options.margin:g} ps.")
    out.append("")
    rows = [[master, count, f"{area:.1f}"] for master, (count, area) in sorted(spares.items())]
    rows.append(["total", spare_count, f"{spare_area:.1f}"])
    out += [".. table:: Spare cells, counted apart from the hold cells and the cell area", "",
            indent(table(["master", "cells", "um2"], rows)), ""]

    def summary(key_of, label):
        buckets = {}
        for name in names:
            buckets.setdefault(key_of(name), []).append(name)
        rows = []
        for key, members in sorted(buckets.items(), key=lambda item: (-len(item[1]), item[0])):
            area = sum(size[name] for name in members)
            slack = statistics.median(cells["FF"][name]["slack"] for name in members)
            rows.append([key, len(members), f"{area:.1f}", f"{100 * area / cell_area:.2f}", f"{slack:.1f}"])
        rows.append(["total", total_count, f"{total_area:.1f}", f"{100 * total_area / cell_area:.2f}", ""])
        return table([label, "cells", "um2", "% of cell area", "median FF slack, ps"], rows)

    out += [".. table:: By path group, launch unit to capture unit", "", indent(
        summary(lambda name: f"{unit_of(cells['FF'][name]['start'], ports)} to "
                             f"{unit_of(cells['FF'][name]['end'], ports)}", "path group")), ""]
    out += [".. table:: By end point", "", indent(summary(lambda name: end_kind(cells["FF"][name]["end"], ports),
                                                           "end point")), ""]
    out += [".. table:: By place", "", indent(summary(place_of, "place")), ""]
    out += [".. table:: By the stage that inserted it", "", indent(summary(stage_of, "stage")), ""]
    out += [".. table:: By the corner that needs it on the routed layout", "", indent(summary(corner_of, "corner")),
            ""]
    # groups by stage and corner
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        stage_counts = [sum(1 for name in members if stage_of(name) == stage) for stage in STAGES[:3]]
        corner_counts = [sum(1 for name in members if corner_of(name) == corner)
                         for corner in ("FF", "SS", "both", "neither")]
        rows.append([key, len(members), *stage_counts, *corner_counts])
    out += [".. table:: Path groups by stage and by the corner that needs each cell", "", indent(
        table(["path group", "cells", "cts", "grt", "route", "FF", "SS", "both", "neither"], rows)), ""]

    # every other inserted cell
    synthesized = set()
    if options.synth_def:
        synthesized = set(def_components(options.synth_def))
    prefixes = {}
    for name, master in components.items():
        if (name in synthesized or name not in size or fnmatch.fnmatchcase(name, options.pattern)
                or check_cell_mix.SPARE_NAME.match(name)):
            continue
        if re.match(r"^_\d+_$", name) or "$" in name or name.startswith(("u_", "gen_")):
            continue
        prefix = re.match(r"^[A-Za-z]+(?:_[A-Za-z]+)*", name).group(0)
        count, area = prefixes.get(prefix, (0, 0.0))
        prefixes[prefix] = (count + 1, area + size[name])
    rows = [[prefix, count, f"{area:.1f}"] for prefix, (count, area) in
            sorted(prefixes.items(), key=lambda item: -item[1][1])]
    out += [".. table:: Other cells that the layout inserted, by name", "", indent(
        table(["name", "cells", "um2"], rows)), ""]

    # typical paths
    if options.paths:
        out += ["Typical paths", "", "Columns in ps. launch and capture: clock arrival at the start register "
                "(for a port, at the reference pin) and at the end register, each with its derate. common: the "
                "last pin that both clock paths pass. CRPR: the credit. derate: what the 5% early and late "
                "derates take on the parts after the common point. lag: the capture part less the launch "
                "part, underated. uncredited: the derate on the common part that no CRPR gives back (at a "
                "port). data: launch pin to end pin without the hold cells. hold cells: the delay of the "
                "hold cells on the path. slack = launch - capture + CRPR + data + hold cells - hold time - "
                "uncertainty, and equals the tool's slack. The flow repairs to its hold margin above zero.",
                ""]
        for corner, path_file in zip(CORNERS, options.paths):
            rows = []
            leg_rows = []
            for kind, words, text, listed in split_reports(path_file):
                path = parse_path(text)
                parts = decompose(path, listed or 0.0)
                if abs(parts["total"] - parts["slack"]) > 0.02:
                    raise Failure(f"{corner} {words}: columns add up to {parts['total']:.3f}, slack "
                                  f"{parts['slack']:.3f}")
                if kind == "path":
                    cell, end = words[0], words[1]
                    key = f"{unit_of(path['start'], ports)} to {unit_of(end, ports)}"
                    if cell == "-":
                        key += " (chosen end point)"
                    rows.append([key, path["start"], end, parts["common"], f"{parts['launch']:.1f}",
                                 f"{parts['capture']:.1f}", f"{parts['crpr']:.1f}", f"{parts['derate']:.1f}",
                                 f"{parts['lag']:.1f}", f"{parts['uncredited']:.1f}", f"{parts['data']:.1f}",
                                 f"{parts['listed']:.1f}", f"{parts['hold']:.1f}", f"{parts['uncertainty']:.1f}",
                                 f"{parts['slack']:.1f}"])
                    current_end = end
                else:
                    leg_rows.append([current_end, words[0], words[1], path["start"], f"{parts['data']:.1f}",
                                     f"{parts['listed']:.1f}", f"{parts['slack']:.1f}"])
            out += [f".. table:: Typical paths at {corner}", "", indent(table(
                ["group", "start", "end", "common point", "launch", "capture", "CRPR", "derate", "lag",
                 "uncredited", "data", "hold cells", "hold time", "uncertainty", "slack"], rows)), ""]
            out += [f".. table:: Launch legs into the typical end points at {corner}", "", indent(table(
                ["end", "start group", "starts", "worst start", "data", "hold cells", "slack"], leg_rows)), ""]
    with open(options.out, "w") as report:
        report.write("\n".join(out) + "\n")
    if mix_count != total_count or abs(mix_area - total_area) > 1e-6:
        raise Failure("the reading's total differs from the cell-mix check's count")


def indent(text):
    return "\n".join("   " + line if line else line for line in text.splitlines())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["list", "typical", "report"])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--pattern", default="hold*", help="hold cell names, as the cell-mix check takes them")
    parser.add_argument("--cells", nargs=2, metavar=("SS", "FF"), help="cell readings at SS and FF")
    parser.add_argument("--paths", nargs=2, metavar=("SS", "FF"), help="path readings at SS and FF")
    parser.add_argument("--stage-defs", nargs=4, metavar=STAGES, help="DEFs of the stages")
    parser.add_argument("--synth-def", help="DEF of the placed design before the tree, whose cells are not inserted")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell areas")
    parser.add_argument("--block", action="append", default=[], help="hardened block, counted apart")
    parser.add_argument("--margin", type=float, default=10.0, help="flow hold margin, ps")
    parser.add_argument("--typical-over", type=int, default=100, help="groups over this many cells get a path")
    parser.add_argument("--also", action="append", default=[], help="a path group that gets a path whatever its size")
    parser.add_argument("--extra-end", action="append", default=[],
                        help="an end point whose worst hold path and legs are read, with or without hold cells")
    parser.add_argument("--name", default="the layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        {"list": step_list, "typical": step_typical, "report": step_report}[options.step](options)
    except (Failure, check_cell_mix.ParseError, OSError, StopIteration, KeyError, ValueError) as error:
        print(f"hold reading: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
