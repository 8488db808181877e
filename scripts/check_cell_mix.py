#!/usr/bin/env python3
"""Cell count, SLVT share, spare cells and hold buffer area of a netlist or DEF, sized from the kit's LEF."""

import argparse
import fnmatch
import glob
import os
import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
# spare cells of the layout flow, spare_CLUSTER_SUFFIX
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+\d*)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class ParseError(Exception):
    pass


# Spare cluster mix, as the placement stage builds it: instance suffix to master

def read_spare_mix(path):
    with open(path) as script:
        text = script.read()
    mix = re.search(r"^set spare_mix \{(.*?)^\}", text, re.S | re.M)
    suffix = re.search(r"findMaster \$\{master_name\}(_ASAP7_75t_\w+)\]", text)
    if not mix or not suffix:
        raise ParseError(f"{path}: no spare_mix or master suffix found")
    words = mix.group(1).split()
    if not words or len(words) % 2:
        raise ParseError(f"{path}: spare_mix is not a list of suffix and master pairs")
    return {words[i]: words[i + 1] + suffix.group(1) for i in range(0, len(words), 2)}


# LEF sizes

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        size = None
        kind = ""
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, size, kind = words[1], None, ""
                elif name is None:
                    continue
                elif words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: unreadable SIZE of {name}")
                    size = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if size is None:
                        raise ParseError(f"{path}:{number}: macro {name} has no SIZE")
                    physical = any(kind.startswith(prefix) for prefix in PHYSICAL_CLASSES)
                    if name in macros and abs(macros[name][0] - size) > 1e-9:
                        raise ParseError(f"{path}:{number}: macro {name} is sized twice, differently")
                    macros[name] = (size, physical)
                    name = None
    if not macros:
        raise ParseError("no macro found in " + " ".join(paths))
    return macros


# structural Verilog

def verilog_statements(text):
    statement = []
    start = 1
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"line {line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind in ("space", "comment", "directive"):
            line += value.count("\n")
            continue
        if not statement:
            start = line
        if kind == "escaped":
            value = value[1:]
        statement.append((kind, value))
        if value == "endmodule" and len(statement) == 1:
            yield start, statement
            statement = []
        elif kind == "symbol" and value == ";":
            yield start, statement
            statement = []
    if statement:
        raise ParseError(f"line {start}: statement without its semicolon")


def balanced_end(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        value = tokens[position][1]
        if tokens[position][0] == "symbol" and value == "(":
            depth += 1
        elif tokens[position][0] == "symbol" and value == ")":
            depth -= 1
            if depth == 0:
                return position
    return -1


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    modules = {}
    current = None
    for line, tokens in verilog_statements(text):
        head = tokens[0][1]
        if tokens[0][0] == "word" and head == "module":
            if current is not None or len(tokens) < 3 or tokens[1][0] not in ("word", "escaped"):
                raise ParseError(f"{path}:{line}: unparsed module header")
            current = tokens[1][1]
            modules[current] = []
            continue
        if tokens[0][0] == "word" and head == "endmodule":
            if current is None:
                raise ParseError(f"{path}:{line}: endmodule outside a module")
            current = None
            continue
        if current is None:
            raise ParseError(f"{path}:{line}: statement outside a module")
        if tokens[0][0] == "word" and (head in DECLARATIONS or head == "assign"):
            continue

        # instance: MASTER [#(...)] NAME (...) ;
        index = 1
        if len(tokens) > 2 and tokens[1][1] == "#":
            index = balanced_end(tokens, 2) + 1
            if index <= 0:
                raise ParseError(f"{path}:{line}: unparsed parameter list")
        if (tokens[0][0] not in ("word", "escaped") or index + 1 >= len(tokens)
                or tokens[index][0] not in ("word", "escaped") or tokens[index + 1][1] != "("):
            raise ParseError(f"{path}:{line}: unparsed statement starting {head!r}")
        close = balanced_end(tokens, index + 1)
        if close != len(tokens) - 2:
            raise ParseError(f"{path}:{line}: unparsed connections of {tokens[index][1]}")
        modules[current].append((head, tokens[index][1]))
    if current is not None:
        raise ParseError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise ParseError(f"{path}: no module found")
    return modules


def flatten(modules, top, prefix=""):
    for master, name in modules[top]:
        if master in modules:
            yield from flatten(modules, master, prefix + name + ".")
        else:
            yield master, prefix + name


def netlist_instances(path, top):
    modules = read_verilog(path)
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ParseError(f"{path}: top module is ambiguous ({', '.join(roots)}), give --top")
        top = roots[0]
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return top, list(flatten(modules, top))


# DEF components

def def_instances(path):
    with open(path) as source:
        lines = source.readlines()
    design = None
    expected = None
    instances = []
    statement = ""
    start = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if expected is None:
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            if words[:1] == ["COMPONENTS"]:
                if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                    raise ParseError(f"{path}:{number}: unparsed COMPONENTS line")
                expected = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            if statement.strip():
                raise ParseError(f"{path}:{start}: component without its semicolon")
            if len(instances) != expected:
                raise ParseError(f"{path}: COMPONENTS says {expected}, found {len(instances)}")
            return design, instances
        if not statement.strip():
            start = number
        statement += " " + line.strip()
        while ";" in statement:
            text, statement = statement.split(";", 1)
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-" or (len(fields) > 3 and fields[3] != "+"):
                raise ParseError(f"{path}:{start}: unparsed component {text.strip()[:60]!r}")
            instances.append((fields[2], fields[1].replace("\\", "")))
            start = number
    raise ParseError(f"{path}: no complete COMPONENTS section")


# report

def vt_of(master):
    for vt in ("SRAM", "SL", "L", "R"):
        if master.endswith("_" + vt):
            return vt
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, instead of a folder")
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--block", action="append", default=[], help="hardened block, counted apart")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of hold buffers (glob)")
    parser.add_argument("--spare-mix", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                            "flow", "spare_cells.tcl"),
                        help="the placement stage's spare cell script, for the cluster mix")
    parser.add_argument("--slvt-max", type=float, required=True, help="SLVT share of cells, percent")
    parser.add_argument("--hold-max", type=float,
                        help="hold buffer area share, percent, below; without it the share is only reported")
    options = parser.parse_args()

    try:
        lefs = list(options.lef)
        if not lefs:
            folder = options.lef_dir
            if folder is None and os.environ.get("FLOW_HOME"):
                folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            if folder is None:
                raise ParseError("no LEF given: use --lef-dir, --lef or set FLOW_HOME")
            lefs = sorted(glob.glob(os.path.join(folder, "*.lef")))
            if not lefs:
                raise ParseError(f"no LEF in {folder}")
        for path in lefs + [options.design]:
            if not os.path.isfile(path):
                raise ParseError(f"missing file {path}")
        macros = read_lef(lefs)
        spare_mix = read_spare_mix(options.spare_mix)

        if options.design.endswith(".def"):
            top, instances = def_instances(options.design)
        elif options.design.endswith((".v", ".sv")):
            top, instances = netlist_instances(options.design, options.top)
        else:
            raise ParseError(f"{options.design}: expected a .v or .def file")
    except (ParseError, ValueError, OSError) as error:
        print(f"error: {error}")
        print("CELL MIX FAIL")
        return 1

    # tally
    count = 0
    area = 0.0
    by_vt = {}
    physical = 0
    blocks = 0
    hold_count = 0
    hold_area = 0.0
    hold_masters = {}
    spare_count = 0
    spare_area = 0.0
    spare_masters = {}
    unknown = {}
    false_spares = []
    for master, name in instances:
        if master in options.block:
            blocks += 1
            continue
        if master not in macros:
            unknown.setdefault(master, name)
            continue
        size, is_physical = macros[master]
        if is_physical:
            physical += 1
            continue
        count += 1
        area += size
        by_vt[vt_of(master)] = by_vt.get(vt_of(master), 0) + 1
        spare = SPARE_NAME.match(name)
        if spare and spare_mix.get(spare.group(2)) != master:
            false_spares.append(f"{name} ({master})")
        elif spare:
            spare_count += 1
            spare_area += size
            spare_masters[master] = spare_masters.get(master, 0) + 1
        elif fnmatch.fnmatchcase(name, options.hold_pattern):
            hold_count += 1
            hold_area += size
            hold_masters[master] = hold_masters.get(master, 0) + 1

    failures = []
    for master, name in sorted(unknown.items()):
        failures.append(f"cell {master} (instance {name}) is in no LEF and is not a --block")
    if false_spares:
        failures.append(f"{len(false_spares)} cells are named as spares and are no cell of the spare mix, "
                        f"such as {false_spares[0]}")
    if count == 0:
        failures.append("no standard cell found")
    slvt_share = 100.0 * by_vt.get("SL", 0) / count if count else 0.0
    # Spares stand outside the hold share on both sides, so they never dilute it.
    working_area = area - spare_area
    hold_share = 100.0 * hold_area / working_area if working_area else 0.0
    spare_share = 100.0 * spare_count / count if count else 0.0
    if slvt_share > options.slvt_max:
        failures.append(f"SLVT share {slvt_share:.1f}% is above {options.slvt_max:g}%")
    if options.hold_max is not None and hold_share >= options.hold_max:
        failures.append(f"hold buffer area {hold_share:.2f}% is not below {options.hold_max:g}%")

    rows = [
        ("design", f"{options.design} ({top})"),
        ("cells", f"{count}"),
        ("cells by Vt", ", ".join(f"{vt} {by_vt[vt]}" for vt in sorted(by_vt)) or "none"),
        ("fill, tap, decap", f"{physical} (not counted)"),
        ("blocks", f"{blocks}"),
        ("cell area", f"{area:.1f} um2"),
        ("SLVT share", f"{slvt_share:.1f}% of cells (limit {options.slvt_max:g}%)"),
        ("spare cells", f"{spare_count} instances spare_N_*, {spare_area:.1f} um2, {spare_share:.2f}% of cells, "
                        f"{100.0 * spare_area / area if area else 0.0:.2f}% of cell area"),
    ]
    for master in sorted(spare_masters):
        rows.append(("  " + master, f"{spare_masters[master]}"))
    rows += [
        ("hold buffers", f"{hold_count} instances matching {options.hold_pattern}, {hold_area:.1f} um2"),
        ("hold share", f"{hold_share:.2f}% of the cell area without spares ({working_area:.1f} um2)"
                       + (f" (below {options.hold_max:g}%)" if options.hold_max is not None else " (no limit)")),
    ]
    for master in sorted(hold_masters):
        rows.append(("  " + master, f"{hold_masters[master]}"))
    for label, value in rows:
        print(f"{label:<18} {value}")
    for failure in failures:
        print("error: " + failure)
    print("CELL MIX FAIL" if failures else "CELL MIX PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
