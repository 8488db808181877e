#!/usr/bin/env python3
"""Spare cell clusters of a placed, scan-stage or routed level, read from its DEF and the kit's LEF.

check: every cluster complete and tied to its own tie cells, the spares' share of the cells, every
       cell of the level within reach of a complete cluster, and every cluster on its planned site
break: a copy of a DEF with one fault, for the self test (removed, moved or retied)
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cell_mix  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE_NAME = re.compile(r"^u_tile_r(\d+)_c(\d+)$")
REGIONS = {"tile": ["core"], "top": ["west strip", "east strip", "channels", "crossings", "margins"]}
WORST_LISTED = 3


class Failure(Exception):
    pass


# LEF: sizes, classes and signal pins of the macros, sizes of the sites

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = pin = site = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) > 1 and name is None:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    macros[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure(f"{path}:{number}: unreadable SIZE of {name}")
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if macros[name]["size"] is None:
                            raise Failure(f"{path}:{number}: macro {name} has no SIZE")
                        name = None
    if not macros:
        raise Failure("no MACRO in " + " ".join(paths))
    for macro in macros.values():
        macro["physical"] = any(macro["class"].startswith(prefix) for prefix in check_cell_mix.PHYSICAL_CLASSES)
        macro["block"] = macro["class"].startswith("BLOCK")
        macro["area"] = macro["size"][0] * macro["size"][1]
        macro["pins"] = {pin: direction for pin, (direction, use) in macro["pins"].items()
                         if use not in ("POWER", "GROUND")}
    return macros, sites


# DEF: units, rows, components and the connections of the nets

def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": None, "rows": [], "components": {}, "nets": {}, "name": None}
    section = None
    statement = []
    skipping = False
    expected = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise Failure(f"{path}:{number}: unparsed ROW")
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    expected = int(words[1])
                    statement = []
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Failure(f"{path}:{number}: {section} statement without its semicolon")
                found = len(design["components" if section == "COMPONENTS" else "nets"])
                if found != expected:
                    raise Failure(f"{path}: {section} says {expected}, found {found}")
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if len(statement) < 4 or statement[0] != "-":
                    raise Failure(f"{path}:{number}: unparsed component {' '.join(statement)[:60]!r}")
                name, master = plain(statement[1]), statement[2]
                place = None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        if statement[at + 1] != "(" or statement[at + 4] != ")":
                            raise Failure(f"{path}:{number}: unparsed placement of {name}")
                        place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                design["components"][name] = (master, place)
                statement = []
            else:
                if words[0] == "-":
                    if statement or skipping:
                        raise Failure(f"{path}:{number}: net statement without its semicolon")
                    statement = [plain(words[1]), []]
                    words = words[2:]
                elif not statement:
                    raise Failure(f"{path}:{number}: unparsed line in NETS")
                if skipping:
                    if words and words[-1] == ";":
                        design["nets"][statement[0]] = statement[1]
                        statement, skipping = [], False
                    continue
                position = 0
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        if position + 3 >= len(words) or words[position + 3] != ")":
                            raise Failure(f"{path}:{number}: unparsed connection of {statement[0]}")
                        statement[1].append((plain(words[position + 1]), plain(words[position + 2])))
                        position += 4
                    elif word in ("+", ";"):
                        break
                    else:
                        raise Failure(f"{path}:{number}: unparsed connection of {statement[0]}")
                if position < len(words):
                    if words[-1] == ";":
                        design["nets"][statement[0]] = statement[1]
                        statement = []
                    else:
                        skipping = True
    if design["units"] is None or not design["rows"] or not design["components"] or not design["nets"]:
        raise Failure(f"{path}: no UNITS, ROW, COMPONENTS or NETS section")
    return design


# Geometry

def box_of(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / units, y / units
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def core_box(design, sites):
    box = None
    units = design["units"]
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Failure(f"site {site} of the rows is in no LEF")
        width, height = sites[site]
        row = (x / units, y / units, x / units + max(columns * step_x / units, width),
               y / units + max(rows * step_y / units, height))
        box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]),
                                       max(box[2], row[2]), max(box[3], row[3]))
    return box


def tile_ranges(tiles):
    """Column and row extents of the tile array, west to east and south to north."""
    columns, rows = {}, {}
    for (row, column), box in tiles.items():
        west, east = columns.get(column, (box[0], box[2]))
        columns[column] = (min(west, box[0]), max(east, box[2]))
        south, north = rows.get(row, (box[1], box[3]))
        rows[row] = (min(south, box[1]), max(north, box[3]))
    return sorted(columns.values()), sorted(rows.values())


def region_of(point, columns, rows):
    x, y = point
    if not columns:
        return "core"
    if x < columns[0][0]:
        return "west strip"
    if x > columns[-1][1]:
        return "east strip"
    if y < rows[0][0] or y > rows[-1][1]:
        return "margins"
    between_columns = not any(west <= x <= east for west, east in columns)
    between_rows = not any(south <= y <= north for south, north in rows)
    return "crossings" if between_columns and between_rows else "channels"


# Check

def read_sites(path):
    sites = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or words[0] != "cluster":
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
            index = int(words[1])
            if index in sites:
                raise Failure(f"{path}:{number}: cluster {index} planned twice")
            sites[index] = (float(words[2]), float(words[3]), words[4])
    if not sites:
        raise Failure(f"{path}: no cluster")
    return sites


def check(options):
    mix = check_cell_mix.read_spare_mix(options.mix)
    macros, lef_sites = read_lef(options.lef)
    design = read_def(options.def_file)
    sites = read_sites(options.sites)
    units = design["units"]
    failures = []

    # instances by kind
    cells = {}
    spares = {}
    tiles = {}
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in macros:
            raise Failure(f"cell {master} (instance {name}) is in no LEF")
        macro = macros[master]
        if macro["physical"]:
            continue
        if place is None:
            unplaced.append(name)
            continue
        box = box_of(place, macro["size"], units)
        if macro["block"]:
            match = TILE_NAME.match(name)
            if not match:
                raise Failure(f"block {name} ({master}) is not a tile of the array")
            tiles[int(match.group(1)), int(match.group(2))] = box
            continue
        cells[name] = (master, box)
        spare = check_cell_mix.SPARE_NAME.match(name)
        if spare:
            spares.setdefault(int(spare.group(1)), {})[spare.group(2)] = name
    if unplaced:
        failures.append(f"{len(unplaced)} cells not placed, such as {unplaced[0]}")
    if options.level == "top" and len(tiles) != 16:
        failures.append(f"{len(tiles)} tiles placed, 16 expected")

    # pins of the spares on their nets
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in cells and check_cell_mix.SPARE_NAME.match(instance):
                net_of[instance, pin] = net
    driver_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in cells and macros[cells[instance][0]]["pins"].get(pin) == "OUTPUT":
                driver_of.setdefault(net, []).append(f"{instance}/{pin}")

    # clusters
    complete = {}
    deviations = {}
    for index in sorted(set(spares) | set(sites)):
        members = spares.get(index, {})
        if index not in sites:
            failures.append(f"cluster {index} has no planned site")
        if index not in spares:
            failures.append(f"cluster {index} is planned and has no cells")
            continue
        whole = True
        for suffix, master in mix.items():
            name = f"spare_{index}_{suffix}"
            if suffix not in members:
                failures.append(f"cluster {index} is incomplete: no {name} ({master})")
                whole = False
            elif cells[name][0] != master:
                failures.append(f"cluster {index} is incomplete: {name} is a {cells[name][0]}, not a {master}")
                whole = False
        for suffix in sorted(set(members) - set(mix)):
            failures.append(f"cluster {index}: spare_{index}_{suffix} is not in the cluster mix")
            whole = False

        # ties
        ties = {f"spare_{index}_lo": f"spare_{index}_tielo/L", f"spare_{index}_hi": f"spare_{index}_tiehi/H"}
        for net, tie in ties.items():
            if driver_of.get(net) != [tie]:
                failures.append(f"cluster {index}: {net} is driven by {', '.join(driver_of.get(net, [])) or 'nothing'}, "
                                f"not by {tie} alone")
                whole = False
        tied = dict.fromkeys(ties, 0)
        for suffix, name in sorted(members.items()):
            master = cells[name][0]
            for pin, direction in sorted(macros[master]["pins"].items()):
                net = net_of.get((name, pin))
                if direction == "INPUT":
                    if net not in ties:
                        failures.append(f"{name}/{pin} is on {net or 'no net'}, not on a tie net of its own cluster")
                        whole = False
                    else:
                        tied[net] += 1
                elif direction == "OUTPUT" and f"{name}/{pin}" not in ties.values() and net is not None:
                    loads = [f"{instance}/{other}" for instance, other in design["nets"][net]
                             if (instance, other) != (name, pin)]
                    if loads:
                        failures.append(f"{name}/{pin} drives {net}, loaded by {loads[0]}")
                        whole = False
        for net, count in tied.items():
            if count == 0:
                failures.append(f"cluster {index}: {ties[net]} drives no spare input")
                whole = False

        boxes = [cells[name][1] for name in members.values()]
        points = [centre(box) for box in boxes]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if index in sites:
            site = sites[index]
            deviations[index] = abs(middle[0] - site[0]) + abs(middle[1] - site[1])
            if deviations[index] > options.site_tolerance:
                failures.append(f"cluster {index} centre ({middle[0]:.3f}, {middle[1]:.3f}) is "
                                f"{deviations[index]:.3f} um from its planned site ({site[0]:.3f}, {site[1]:.3f})")
        if whole:
            complete[index] = middle

    # share of the cells and of the core
    spare_names = {name for members in spares.values() for name in members.values()}
    spare_count = len(spare_names)
    spare_area = sum(macros[cells[name][0]]["area"] for name in spare_names)
    cell_area = sum(macros[master]["area"] for master, _ in cells.values())
    tap_area = sum(macros[master]["area"] for master, _ in design["components"].values()
                   if macros[master]["class"].startswith("CORE WELLTAP"))
    share = 100.0 * spare_count / len(cells) if cells else 0.0
    if share < options.share_min:
        failures.append(f"spares are {share:.2f}% of the placed cells, below {options.share_min:g}%")
    core = core_box(design, lef_sites)
    free_area = (core[2] - core[0]) * (core[3] - core[1])
    for box in tiles.values():
        free_area -= (box[2] - box[0]) * (box[3] - box[1])

    # reach from every other cell to the nearest complete cluster
    columns, rows = tile_ranges(tiles)
    worst = {region: [] for region in REGIONS[options.level]}
    far = 0
    centres = sorted(complete.items())
    for name, (master, box) in cells.items():
        if name in spare_names:
            continue
        point = centre(box)
        if centres:
            distance, index = min((abs(point[0] - x) + abs(point[1] - y), index) for index, (x, y) in centres)
        else:
            distance, index = float("inf"), None
        region = region_of(point, columns, rows)
        worst.setdefault(region, []).append((distance, name, index))
        if distance > options.reach:
            far += 1
            if far <= 5:
                failures.append(f"{name} ({region}) is {distance:.2f} um from the nearest complete cluster"
                                f"{'' if index is None else f' ({index})'}, over {options.reach:g} um")
    if far > 5:
        failures.append(f"{far} cells beyond {options.reach:g} um of a complete cluster")

    # report
    by_master = {}
    for name in spare_names:
        master = cells[name][0]
        count, area = by_master.get(master, (0, 0.0))
        by_master[master] = (count + 1, area + macros[master]["area"])
    worst_reach = max(((*entry, region) for region, entries in worst.items() for entry in entries),
                      default=(0.0, "no cell", None, "core"))
    worst_site = max(deviations.items(), key=lambda item: item[1], default=(None, 0.0))
    area_label = "core" if options.level == "tile" else "core outside the tiles"
    utilization = 100.0 * (cell_area + tap_area) / free_area
    rows_out = [
        ("design", f"{options.def_file} ({design['name']}), {options.level}"),
        ("clusters", f"{len(sites)} planned, {len(spares)} found, {len(complete)} complete"),
        ("spare cells", f"{spare_count} of {len(cells)} placed cells, {share:.2f}% (at least {options.share_min:g}%)"),
        ("spare area", f"{spare_area:.1f} um2 of {cell_area:.1f} um2 of cells, "
                       f"{100.0 * spare_area / cell_area:.2f}% of the cell area"),
        ("utilization", f"{utilization:.2f}% of the {area_label} with spares, "
                        f"{100.0 * (cell_area + tap_area - spare_area) / free_area:.2f}% without "
                        f"(cells and taps); the spares add {100.0 * spare_area / free_area:.2f} points"),
        ("reach", f"worst {worst_reach[0]:.1f} um (at most {options.reach:g} um), {worst_reach[1]} "
                  f"({worst_reach[3]}) to cluster {worst_reach[2]}"),
        ("site deviation", f"worst {worst_site[1]:.3f} um, cluster {worst_site[0]} "
                           f"(at most {options.site_tolerance:g} um)"),
    ]
    for label, value in rows_out:
        print(f"{label:<18} {value}")
    print("Reach is the Manhattan distance from a cell's centre to the centre of the nearest complete cluster, "
          "the mean of its cells' centres. The site deviation is the same distance from a cluster's centre to "
          "its planned site. Cells are every placed cell of the level but the spares, taps, fillers, decaps "
          "and tiles.")
    print("\nSpares by master")
    for master in sorted(by_master):
        count, area = by_master[master]
        print(f"  {master:<24} {count:>5} {area:>9.2f} um2")
    print(f"  {'total':<24} {spare_count:>5} {spare_area:>9.2f} um2")
    print("\nWorst reach by region")
    for region, entries in worst.items():
        entries.sort(reverse=True)
        if not entries:
            print(f"  {region:<12} no cells")
            continue
        for distance, name, index in entries[:WORST_LISTED]:
            print(f"  {region:<12} {distance:6.1f} um  {name} (cluster {index})")
    for failure in failures:
        print("error: " + failure)
    print("SPARE REACH FAIL" if failures else "SPARE REACH PASS")
    return 1 if failures else 0


# Faults for the self test

def break_def(options):
    with open(options.def_file) as source:
        lines = source.readlines()
    cluster = options.cluster
    changed = 0
    out = []
    if options.fault == "removed":
        name = f"spare_{cluster}_xor2"
        pattern = re.compile(r"\( " + re.escape(name) + r" \S+ \) ?")
        for line in lines:
            words = line.split()
            if words[:2] == ["-", name]:
                changed += 1
                continue
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) - 1} ;\n"
            out.append(pattern.sub("", line))
    elif options.fault == "moved":
        shift = int(round(5.0 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:20])).group(1))))
        placed = re.compile(r"^(\s*- spare_" + str(cluster) + r"_\S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
        for line in lines:
            match = placed.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}\n"
                changed += 1
            out.append(line)
    else:
        pin = f"( spare_{cluster}_nand2 A ) "
        target = f"- spare_{cluster + 1}_hi "
        for line in lines:
            if pin in line:
                line = line.replace(pin, "", 1)
                changed += 1
            if line.lstrip().startswith(target):
                line = line.replace(target, target + pin, 1)
                changed += 1
            out.append(line)
    expected = {"removed": 1, "moved": 19, "retied": 2}[options.fault]
    if changed != expected:
        raise Failure(f"the fault {options.fault} changed {changed} lines of {options.def_file}, not {expected}")
    with open(options.out, "w") as copy:
        copy.writelines(out)
    print(f"spare reach: {options.fault} fault of cluster {cluster} written to {options.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["check", "break"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed, scan-stage or routed DEF")
    parser.add_argument("--level", choices=sorted(REGIONS), help="tile or top")
    parser.add_argument("--sites", help="spare_sites.txt of the placement stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF, the kit's and at the top the tile's")
    parser.add_argument("--mix", default=os.path.join(ROOT, "flow", "spare_cells.tcl"),
                        help="the placement stage's spare cell script, for the cluster mix")
    parser.add_argument("--reach", type=float, help="um from any cell to a complete cluster, at most")
    parser.add_argument("--site-tolerance", type=float, default=2.0, help="um from a cluster to its site, at most")
    parser.add_argument("--share-min", type=float, default=1.0, help="percent of the placed cells, at least")
    parser.add_argument("--fault", choices=["removed", "moved", "retied"], help="fault to write (break)")
    parser.add_argument("--cluster", type=int, default=5, help="cluster of the fault (break)")
    parser.add_argument("--out", help="faulty copy (break)")
    options = parser.parse_args()
    try:
        if options.step == "break":
            if not options.fault or not options.out:
                raise Failure("break needs --fault and --out")
            return break_def(options)
        for name in ("level", "sites", "reach"):
            if getattr(options, name) is None:
                raise Failure(f"check needs --{name}")
        if not options.lef:
            raise Failure("check needs --lef")
        for path in options.lef + [options.def_file, options.sites, options.mix]:
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")
        return check(options)
    except (Failure, check_cell_mix.ParseError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("SPARE REACH FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
