#!/usr/bin/env python3
"""A register counts for the unit of its hierarchical name, and the clock tree (clkbuf_* and every
buffer, inverter or clock gate on a clock net) for 'clock tree'. Every other cell counts for the unit
that owns most of the endpoints in its forward cone (register D, SE and SI pins, clock gate enables for
the unit of the gate's name, output ports as 'ports'), and a cell whose cone reaches none is listed
as 'unattributed'.

At the top a tile input pin is an endpoint of the unit that feeds it (TILE_INPUTS). A repeater is a
buffer or inverter that the layout inserted, so any but a synthesis _N_ cell, whose chain of such
buffers starts at a tile output or ends only on tile inputs of the row buses and decision returns.
The macro rows of the top's instances.tsv are zero, because sign-off counts each tile with the
power_mw of the tile's own run instead, and --tile-report adds that figure in the same way. The
spare cells of the layout (spare_N_*) count for 'spare cells' by name, ahead of every other rule;
with their inputs tied, they draw leakage only.
"""

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cell_mix  # noqa: E402

TILE_UNITS = [
    ("sample file", ["u_sample_rf"]),
    ("decision banks", ["u_decision_rf"]),
    ("rotators", ["g_rotator[[]*[]]"]),
    ("branch metrics", ["u_branch_metric"]),
    ("add-compare-select", ["u_acs"]),
    ("traceback", ["g_traceback[[]*[]]"]),
    ("control", ["u_ctrl"]),
    ("clock tree", []),
    ("spare cells", []),
]

TOP_UNITS = [
    ("input stage", ["u_input_stage"]),
    ("window buffer", ["u_window_buffer"]),
    ("scheduler and row buses", ["u_scheduler", "gen_row[[]*[]]"]),
    ("collector", ["u_collector"]),
    ("pass-through", ["u_pass_stage1", "u_pass_stage2"]),
    ("repeaters", []),
    ("configuration and resets", ["u_config_ring", "u_config_dsp", "u_ring_reset_dsp", "u_dsp_reset"]),
    ("clock tree", ["u_tile_gate_r[0-3]_c[0-3]"]),
    ("tiles", ["u_tile_r[0-3]_c[0-3]"]),
    ("spare cells", []),
]

# The scan inputs reach the tiles straight from the top's own ports.
TILE_INPUTS = {
    "win_valid": "scheduler and row buses",
    "win_slot": "scheduler and row buses",
    "win_chunk": "scheduler and row buses",
    "win_data": "scheduler and row buses",
    "win_cfg": "scheduler and row buses",
    "dec_req": "collector",
    "dec_slot": "collector",
    "rst_n": "configuration and resets",
    "scan_en": "ports",
    "scan_in": "ports",
}

# tile pins of the row buses and decision returns
REPEATED_PINS = {"win_valid", "win_slot", "win_chunk", "win_data", "win_cfg",
                 "dec_req", "dec_slot", "dec_avail", "dec_valid", "dec_data"}

LEVELS = {"mlse_tile": ("tile", TILE_UNITS), "mlse_top": ("top", TOP_UNITS)}
TILE_MODULE = "mlse_tile"
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
FILE_TOLERANCE_MW = 0.01
REPORT_TOLERANCE = 0.005


class Failure(Exception):
    pass


# LEF pins

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for words in (line.split() for line in lef):
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    masters[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise Failure("no MACRO in " + " ".join(paths))
    return masters


class Master:
    def __init__(self, name, lef):
        self.name = name
        self.pins = {re.sub(r"\[\d+\]$", "", pin): (direction, use)
                     for pin, (direction, use) in lef["pins"].items() if use not in ("POWER", "GROUND")}
        self.outputs = {pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"}
        self.inputs = {pin for pin, (direction, _) in self.pins.items() if direction == "INPUT"}
        self.clocks = {pin for pin, (_, use) in self.pins.items() if use == "CLOCK"}
        self.macro = lef["class"].startswith("BLOCK")
        self.gate = bool(self.clocks) and name.startswith("ICG")
        self.register = bool(self.clocks) and not self.gate and not self.macro
        self.buffer = not self.clocks and not self.macro and len(self.inputs) == 1 and len(self.outputs) == 1


# structural Verilog

def net_name(text):
    return text.strip().replace("\\", "")


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise Failure(f"{path}: does not end with endmodule")
    module = None
    ports = {}
    instances = []
    aliases = {}
    for statement in statements[:-1]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module" and module is None:
            module = re.match(r"module\s+(\w+)", statement)[1]
        elif head in ("module", "endmodule"):
            raise Failure(f"{path}: more than one module")
        elif head in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)", statement)
            if not match:
                raise Failure(f"{path}: unparsed declaration {statement[:60]!r}")
            direction, left, right, name = match.groups()
            if left is None:
                ports[name] = direction.upper()
            else:
                low, high = sorted((int(left), int(right)))
                ports.update({f"{name}[{bit}]": direction.upper() for bit in range(low, high + 1)})
        elif head == "assign":
            match = re.fullmatch(r"assign\s+(\\?\S+)\s*=\s*(\\?\S+)", statement)
            if not match:
                raise Failure(f"{path}: unparsed assignment {statement[:60]!r}")
            aliases[net_name(match[1])] = net_name(match[2])
        elif head != "wire":
            instances.append(read_instance(path, statement))
    if module is None:
        raise Failure(f"{path}: no module")
    return module, ports, instances, aliases


def read_instance(path, statement):
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
    if not match:
        raise Failure(f"{path}: unparsed statement {statement[:60]!r}")
    master, name, body = match.groups()
    pins = []
    position = 0
    for connection in re.finditer(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)", body):
        if connection.start() != position:
            break
        position = connection.end()
        pin, nets = connection[1], connection[2].strip()
        if nets.startswith("{") and nets.endswith("}"):
            pins.extend((pin, net_name(net)) for net in nets[1:-1].split(","))
        elif nets:
            pins.append((pin, net_name(nets)))
    if position != len(body):
        raise Failure(f"{path}: unparsed connections of {name}: {body[position:position + 60]!r}")
    return name.replace("\\", ""), master, pins


# DEF components

def read_components(path):
    components = {}
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                break
        else:
            raise Failure(f"{path}: no COMPONENTS section")
        for line in design:
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if words and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    raise Failure(f"{path}: COMPONENTS section without its END")


# instance power

def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not line.endswith("\n"):
                    raise ValueError
                values = list(map(float, fields[2:]))
                if min(values) < 0 or not math.isfinite(sum(values)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}") from None
            # The timer adds the parts in single precision.
            if abs(sum(values[:3]) - values[3]) > 1e-5 * values[3] + 1e-15:
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (number, fields[1], values)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def figures(path, names):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}") from None
    found = report.get("figures", {})
    for name in names:
        if not isinstance(found.get(name), (int, float)):
            raise Failure(f"{path}: no figure {name}")
    return report, [float(found[name]) for name in names]


# units by name

def unit_of_name(name, patterns, level):
    prefix = name.split(".", 1)[0]
    for pattern, unit in patterns:
        if fnmatch.fnmatchcase(prefix, pattern):
            return unit
    if "." in name:
        raise Failure(f"{name}: the instance prefix {prefix} belongs to no unit of the {level}")
    return "control" if level == "tile" else None


class Design:
    def __init__(self, ports, instances, aliases, masters, level, units):
        self.level = level
        self.patterns = [(pattern, unit) for unit, patterns in units for pattern in patterns]
        self.order = [unit for unit, _ in units] + ["ports"]
        self.aliases = aliases
        self.names = [name for name, _, _ in instances]
        self.masters = []
        known = {}
        for name, master, _ in instances:
            if master not in masters:
                raise Failure(f"{name}: no LEF for its cell {master}")
            if master not in known:
                known[master] = Master(master, masters[master])
            self.masters.append(known[master])
        self.outputs = {self.resolve(port) for port, direction in ports.items() if direction == "OUTPUT"}

        # drivers and loads
        self.driver = {self.resolve(port): (None, port) for port, direction in ports.items() if direction == "INPUT"}
        self.loads = {}
        self.inputs_of = [[] for _ in instances]
        self.outputs_of = [[] for _ in instances]
        for index, (name, _, pins) in enumerate(instances):
            master = self.masters[index]
            for pin, net in pins:
                if not net or net.startswith("1'b"):
                    continue
                net = self.resolve(net)
                if pin in master.outputs:
                    if self.driver.get(net, (index,))[0] != index:
                        raise Failure(f"net {net} has two drivers, the second {name}")
                    self.driver[net] = (index, pin)
                    self.outputs_of[index].append(net)
                elif pin in master.inputs:
                    self.loads.setdefault(net, []).append((index, pin))
                    self.inputs_of[index].append((pin, net))
                else:
                    raise Failure(f"{name}: {master.name} has no pin {pin}")

    def resolve(self, net):
        for _ in range(100):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net

    def fanout(self, index):
        return [load for net in self.outputs_of[index] for load in self.loads.get(net, [])]

    def attribute(self):
        count = len(self.names)
        unit = [None] * count

        # spares, whose flops' tie nets would otherwise join the clock tree
        for index, name in enumerate(self.names):
            if check_cell_mix.SPARE_NAME.match(name):
                unit[index] = "spare cells"

        # registers and tiles by name
        for index, master in enumerate(self.masters):
            if unit[index] is not None:
                continue
            named = unit_of_name(self.names[index], self.patterns, self.level)
            if master.register or master.macro:
                if named is None:
                    raise Failure(f"{self.names[index]}: a register outside every unit of the {self.level}")
                unit[index] = named

        # clock tree, back from the clock pins and then forward along the clock nets
        clock_nets = set()
        pending = [net for index, master in enumerate(self.masters) if master.clocks and unit[index] != "spare cells"
                   for pin, net in self.inputs_of[index] if pin in master.clocks]
        while pending:
            net = pending.pop()
            if net in clock_nets or net not in self.driver:
                continue
            clock_nets.add(net)
            index, _ = self.driver[net]
            if index is not None and (self.masters[index].buffer or self.masters[index].gate):
                unit[index] = "clock tree"
                pending.extend(net for pin, net in self.inputs_of[index]
                               if self.masters[index].buffer or pin in self.masters[index].clocks)
        pending = list(clock_nets)
        while pending:
            for index, pin in self.loads.get(pending.pop(), []):
                master = self.masters[index]
                if unit[index] is None and (master.buffer or (master.gate and pin in master.clocks)):
                    unit[index] = "clock tree"
                    pending.extend(self.outputs_of[index])
                    clock_nets.update(self.outputs_of[index])
        for index, name in enumerate(self.names):
            if name.startswith("clkbuf_"):
                if unit[index] not in (None, "clock tree"):
                    raise Failure(f"{name}: a clock buffer with the name of a {unit[index]} register")
                unit[index] = "clock tree"

        # endpoints as bits, numbered within each unit
        numbers = dict.fromkeys(self.order, 0)

        def endpoint(owner):
            numbers[owner] += 1
            return {owner: 1 << (numbers[owner] - 1)}

        ends = {}
        for index, master in enumerate(self.masters):
            if master.register or master.gate:
                owner = unit[index] if master.register else unit_of_name(self.names[index], self.patterns, self.level)
                if owner is None:
                    raise Failure(f"{self.names[index]}: a clock gate outside every unit of the {self.level}")
                for pin, net in self.inputs_of[index]:
                    if pin not in master.clocks:
                        ends[index, pin, net] = endpoint(owner)
            elif master.macro:
                for pin, net in self.inputs_of[index]:
                    if net in clock_nets:
                        continue
                    if pin not in TILE_INPUTS:
                        raise Failure(f"{self.names[index]}: no unit feeds the tile input {pin}")
                    ends[index, pin, net] = endpoint(TILE_INPUTS[pin])
        port_ends = {net: endpoint("ports") for net in self.outputs}

        # forward cones, loads before drivers
        logic = [unit[index] is None and not master.macro and bool(master.inputs or master.outputs)
                 for index, master in enumerate(self.masters)]
        cone = [None] * count
        state = [0] * count
        for start in range(count):
            if not logic[start] or state[start]:
                continue
            stack = [start]
            while stack:
                index = stack[-1]
                if state[index] == 0:
                    state[index] = 1
                    for load, _ in self.fanout(index):
                        if logic[load] and state[load] == 1:
                            raise Failure(f"combinational loop through {self.names[load]}")
                        if logic[load] and state[load] == 0:
                            stack.append(load)
                    continue
                stack.pop()
                if state[index] == 2:
                    continue
                merged = {}
                for net in self.outputs_of[index]:
                    reached = [port_ends[net]] if net in port_ends else []
                    for load, pin in self.loads.get(net, []):
                        reached.append(cone[load] if logic[load] else ends.get((load, pin, net), {}))
                    for end in reached:
                        for owner, bits in end.items():
                            merged[owner] = merged.get(owner, 0) | bits
                cone[index] = merged
                state[index] = 2

        # most endpoints wins, and a tie goes to the unit listed first
        for index in range(count):
            if logic[index]:
                counts = {owner: bits.bit_count() for owner, bits in cone[index].items()}
                unit[index] = min(counts, key=lambda owner: (-counts[owner], self.order.index(owner))) \
                    if counts else "unattributed"
        if self.level == "top":
            self.find_repeaters(unit)
        return unit

    def find_repeaters(self, unit):
        inserted = [unit[index] != "clock tree" and master.buffer and not SYNTHESIS_NAME.match(self.names[index])
                    for index, master in enumerate(self.masters)]

        def from_tile(index):
            while True:
                nets = self.inputs_of[index]
                driver, pin = self.driver.get(nets[0][1], (None, None)) if nets else (None, None)
                if driver is None or not inserted[driver]:
                    return driver is not None and self.masters[driver].macro and pin in REPEATED_PINS
                index = driver

        def to_tiles(index, seen):
            loads = self.fanout(index)
            if not loads or any(net in self.outputs for net in self.outputs_of[index]):
                return False
            for load, pin in loads:
                if inserted[load]:
                    if load not in seen:
                        seen.add(load)
                        if not to_tiles(load, seen):
                            return False
                elif not (self.masters[load].macro and pin in REPEATED_PINS):
                    return False
            return True

        for index in range(len(unit)):
            if inserted[index] and (from_tile(index) or to_tiles(index, {index})):
                unit[index] = "repeaters"


# table

def add_up(design, unit, rows, order):
    totals = {owner: [0, 0, 0.0, 0.0, 0.0, 0.0] for owner in order}
    listed = []
    index_of = {name: index for index, name in enumerate(design.names)}
    for name, (_, cell, values) in rows.items():
        index = index_of.get(name)
        owner = "unattributed" if index is None else unit[index]
        if owner == "unattributed":
            listed.append((name, cell, values[3], index is not None))
        row = totals[owner]
        row[0] += 1
        row[1] += index is not None and design.masters[index].register
        for column, watts in enumerate(values):
            row[2 + column] += watts * 1e3
    return totals, listed


def table_lines(totals, order, grand):
    for owner in order + ["total"]:
        row = grand if owner == "total" else totals[owner]
        share = 100 * row[5] / grand[5] if grand[5] else 0.0
        yield owner, row, share


def restructured_table(title, totals, order, grand):
    header = ["Unit", "Cells", "Registers", "Internal", "Switching", "Leakage", "Total", "Share, %"]
    lines = [[owner, str(row[0]), str(row[1])] + [f"{value:.2f}" for value in row[2:]] + [f"{share:.1f}"]
             for owner, row, share in table_lines(totals, order, grand)]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        return "  ".join([line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]).rstrip()

    return "\n".join([title, "", rule, text(header), rule] + [text(line) for line in lines[:-1]]
                     + [rule, text(lines[-1]), rule])


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of the tile or the top, summed by design unit.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout (final.v)")
    parser.add_argument("--def", dest="def_path", help="its DEF, for the physical cells (default: final.def beside it)")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"),
                        help="the kit's LEF folder (default: $PLATFORM_DIR/lef)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the tile's at the top")
    parser.add_argument("--report", help="report.json of the run, whose power_mw the table must match")
    parser.add_argument("--tile-report", help="at the top, report.json of the tile's run, whose power each tile adds")
    parser.add_argument("--tsv", help="also write the table here as TSV")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        lefs = [path for path in sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
                if "SRAM" not in path]
        if not lefs:
            raise Failure(f"no cell LEF in {arguments.lef_dir}")
        masters = read_lef(lefs + arguments.lef)
        module, ports, instances, aliases = read_verilog(arguments.netlist)
        if module not in LEVELS:
            raise Failure(f"{arguments.netlist}: module {module} is neither of {', '.join(LEVELS)}")
        level, units = LEVELS[module]
        def_path = arguments.def_path or os.path.join(os.path.dirname(arguments.netlist), "final.def")
        components = read_components(def_path)
        rows = read_power(arguments.instances)

        # one row for every instance
        logical = {name for name, _, _ in instances}
        for name, (number, _, values) in rows.items():
            if name not in logical and name not in components:
                raise Failure(f"{arguments.instances}:{number}: {name} is not in the netlist")
            if name not in logical and any(values):
                raise Failure(f"{arguments.instances}:{number}: {name} draws power but is not in {arguments.netlist}")
        for source, names in ((arguments.netlist, logical), (def_path, components.keys())):
            if missing := sorted(names - rows.keys()):
                raise Failure(f"{arguments.instances}: no row for {len(missing)} instances of {source}, such as {missing[0]}")

        design = Design(ports, instances, aliases, masters, level, units)
        unit = design.attribute()
        order = [owner for owner, _ in units] + ["ports", "unattributed"]
        totals, listed = add_up(design, unit, rows, order)
        file_mw = sum(values[3] for _, _, values in rows.values()) * 1e3
        units_mw = sum(totals[owner][5] for owner in order)
        if abs(units_mw - file_mw) > FILE_TOLERANCE_MW:
            raise Failure(f"the units add up to {units_mw:.4f} mW and {arguments.instances} to {file_mw:.4f} mW")

        # tiles at the power of their own run
        tiles = sum(master.macro for master in design.masters)
        if arguments.tile_report:
            if level != "top":
                raise Failure("--tile-report is for the top")
            names = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]
            tile_report, tile_mw = figures(arguments.tile_report, names)
            if tile_report.get("top") != TILE_MODULE:
                raise Failure(f"{arguments.tile_report}: not a run of {TILE_MODULE}")
            for column, milliwatts in enumerate(tile_mw):
                totals["tiles"][2 + column] += milliwatts * tiles
        grand = [sum(totals[owner][column] for owner in order) for column in range(6)]

        print(restructured_table(f"Power of {module} by unit, mW", totals, order, grand))
        if level == "top":
            added = f"the {tile_mw[3]:.4f} mW of {arguments.tile_report}" if arguments.tile_report else "nothing"
            print(f"\nEach of the {tiles} tiles adds {added} to its zero row in {arguments.instances}.")
        spare = totals["spare cells"]
        if spare[0]:
            print(f"\nThe {spare[0]} spare cells draw {spare[4] * 1e3:.3f} uW of leakage and "
                  f"{(spare[2] + spare[3]) * 1e3:.3f} uW internal and switching.")
        if listed:
            logic = [f"  {name} ({cell}, {watts * 1e3:.4f} mW)" for name, cell, watts, netlisted in listed if netlisted]
            physical = {}
            for _, cell, _, netlisted in listed:
                if not netlisted:
                    physical[cell] = physical.get(cell, 0) + 1
            print(f"\nUnattributed: {len(logic)} cells whose cone reaches no endpoint, and "
                  f"{sum(physical.values())} physical cells, which only the DEF holds")
            print("\n".join(logic + [f"  {count} {cell}" for cell, count in sorted(physical.items())]))

        if arguments.report:
            report, (power_mw,) = figures(arguments.report, ["power_mw"])
            apart = abs(grand[5] - power_mw) / power_mw if power_mw > 0 else math.inf
            print(f"\npower_mw of {arguments.report}: {power_mw:.4f}, and the table {grand[5]:.4f} ({100 * apart:.2f}% apart)")
            notes = [note for note in report.get("checks", {}).get("power", {}).get("notes", []) if TILE_MODULE in note]
            for note in notes:
                print(f"Its power check notes that {note}.")
            if apart > REPORT_TOLERANCE:
                hint = ", and the tiles count zero without --tile-report" if tiles and not arguments.tile_report else ""
                raise Failure(f"the table is over {100 * REPORT_TOLERANCE:g}% from power_mw{hint}")

        if arguments.tsv:
            with open(arguments.tsv, "w") as table:
                table.write("unit\tcells\tregisters\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
                for owner, row, share in table_lines(totals, order, grand):
                    table.write("\t".join([owner, str(row[0]), str(row[1])] + [f"{value:.6f}" for value in row[2:]]
                                          + [f"{share:.3f}"]) + "\n")
    except (Failure, OSError) as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1
    print(f"\n{len(rows)} rows in {time.monotonic() - started:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
