#!/usr/bin/env python3
"""Scan shift testbench for a stitched netlist of the tile or the top, and a broken copy for its self-test."""

import argparse
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
PATTERN_CYCLES = 320


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = {}
        self.drivers = {}


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def read_netlist(path):
    with open(path) as file:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def signal():
        name = plain(take())
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                take()
                step = 1 if low > index else -1
                return [bit_name(name, bit) for bit in range(index, low + step, step)]
            take()
            return [bit_name(name, index)]
        return [name]

    def expression(module):
        if tokens[position] == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in tokens[position]:
            literal = take()
            width, value = literal.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        bits = signal()
        if len(bits) == 1 and bits[0] in module.ports and module.ports[bits[0]][1] is not None:
            direction, msb, lsb = module.ports[bits[0]]
            step = 1 if lsb > msb else -1
            return [bit_name(bits[0], bit) for bit in range(msb, lsb + step, step)]
        return bits

    module = None
    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(plain(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
            while True:
                name = plain(take())
                if token != "wire":
                    module.ports[name] = (token, msb, lsb)
                    module.port_order.append(name)
                if take() == ";":
                    break
        elif token == "assign":
            left = expression(module)
            take()
            right = expression(module)
            take()
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            cell = plain(token)
            name = plain(take())
            take()
            pins = {}
            while tokens[position] != ")":
                if take() == ",":
                    continue
                pin = plain(take())
                take()
                pins[pin] = expression(module) if tokens[position] != ")" else []
                take()
            take()
            take()
            module.instances[name] = (cell, pins)
    return modules


def index_drivers(module, blocks):
    for name, (cell, pins) in module.instances.items():
        block = blocks.get(cell)
        for pin, bits in pins.items():
            if block is not None:
                direction, msb, lsb = block.ports[pin]
                if direction != "output":
                    continue
                indices = [None] if msb is None else list(range(msb, lsb + (1 if lsb > msb else -1), 1 if lsb > msb else -1))
                for net, index in zip(bits, indices):
                    module.drivers[net] = (name, bit_name(pin, index))
            elif pin in CELL_OUTPUTS and bits:
                module.drivers[bits[0]] = (name, pin)


def trace(module, net):
    """Source of a net through buffers and inverters: (kind, name, inverters)."""
    inverters = 0
    for _ in range(10000):
        if net in module.ports and module.ports[net][0] == "input":
            return "port", net, inverters
        if net.startswith("1'b"):
            return "constant", net, inverters
        base = net.split("[")[0]
        if base in module.ports and module.ports[base][0] == "input":
            return "port", net, inverters
        if net in module.drivers:
            instance, pin = module.drivers[net]
            cell, pins = module.instances[instance]
            if BUFFERS.match(cell):
                net = pins["A"][0]
                continue
            if INVERTERS.match(cell):
                inverters += 1
                net = pins["A"][0]
                continue
            return "pin", f"{instance}/{pin}", inverters
        if net in module.assigns:
            net = module.assigns[net]
            continue
        return "open", net, inverters
    return "loop", net, inverters


def read_chains(path):
    chains = []
    tiles = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"port": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif words[0] == "tile":
                tiles.append({"port": int(words[1]), "instance": words[2], "chain": int(words[3])})
            else:
                chains[-1]["flops"].append(words[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['port']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains, tiles


def sink_net(module, instance, pin):
    cell, pins = module.instances[instance]
    bits = pins.get(pin)
    if not bits:
        return None
    return bits[0]


def link(module, notes, label, net, expected):
    """Inverters between a sink net and its expected source; a different source goes into the notes."""
    if net is None:
        notes.append(f"{label}: unconnected, expected {expected}")
        return 0
    kind, source, inverters = trace(module, net)
    if source != expected:
        notes.append(f"{label}: reached {kind} {source}, expected {expected}")
    return inverters


def chain_inversions(module, chain, notes):
    """Inversions from scan_in[port] to scan_out[port] along the listed flops."""
    port = chain["port"]
    inversions = 0
    source = f"scan_in[{port}]"
    for flop in chain["flops"]:
        if flop not in module.instances:
            notes.append(f"chain {port}: no flop {flop} in the netlist")
            return inversions
        cell, pins = module.instances[flop]
        inversions += link(module, notes, f"chain {port} {flop}/SI", sink_net(module, flop, "SI"), source)
        output = "QN" if "QN" in pins else "Q"
        inversions += output == "QN"
        source = f"{flop}/{output}"
    inversions += link(module, notes, f"chain {port} scan_out", f"scan_out[{port}]", source)
    return inversions


def chain_table(level, netlist, chain_file, tile_netlist, tile_chain_file):
    modules = read_netlist(netlist)
    if level not in modules:
        sys.exit(f"{netlist} has no module {level}")
    blocks = {}
    tile_rows = {}
    notes = []
    if level == "mlse_top":
        tile_modules = read_netlist(tile_netlist)
        if "mlse_tile" not in tile_modules:
            sys.exit(f"{tile_netlist} has no module mlse_tile")
        tile = tile_modules["mlse_tile"]
        index_drivers(tile, {})
        blocks["mlse_tile"] = tile
        for chain in read_chains(tile_chain_file)[0]:
            tile_notes = []
            tile_rows[chain["port"]] = (chain["length"], chain_inversions(tile, chain, tile_notes))
            notes += [f"mlse_tile {note}" for note in tile_notes]
    module = modules[level]
    index_drivers(module, blocks)
    chains, tiles = read_chains(chain_file)
    rows = []
    for chain in chains:
        rows.append((chain["port"], chain["length"], chain_inversions(module, chain, notes), chain["clock"]))
    for entry in tiles:
        port = entry["port"]
        instance = entry["instance"]
        if entry["chain"] not in tile_rows:
            sys.exit(f"{tile_chain_file} has no chain {entry['chain']}")
        if instance not in module.instances:
            sys.exit(f"{netlist} has no instance {instance}")
        length, inversions = tile_rows[entry["chain"]]
        cell, pins = module.instances[instance]
        direction, msb, lsb = blocks["mlse_tile"].ports["scan_in"]
        order = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
        inward = pins["scan_in"][order.index(entry["chain"])]
        inversions += link(module, notes, f"chain {port} {instance}/scan_in[{entry['chain']}]", inward, f"scan_in[{port}]")
        inversions += link(module, notes, f"chain {port} scan_out", f"scan_out[{port}]",
                           f"{instance}/scan_out[{entry['chain']}]")
        rows.append((port, length, inversions, f"{instance} chain {entry['chain']}"))
    return module, sorted(rows), notes


def write_bench(path, module, rows, sources):
    scan_width = module.ports["scan_in"][1] + 1
    ports = [row[0] for row in rows]
    if sorted(ports) != list(range(scan_width)):
        sys.exit(f"the chain files cover scan ports {len(set(ports))} of {scan_width}")
    longest = max(row[1] for row in rows)
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if name in ("clk_dsp", "clk_ring"):
            value = "clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    table = ",\n".join(f"    '{{{port}, {length}, {inversions}}}" for port, length, inversions, _ in rows)
    names = ",\n".join(f'    "{label}"' for _, _, _, label in rows)
    instance_pins = ",\n".join(connections)
    text = f"""// Generated by scripts/scan_shift.py from {' and '.join(sources)}
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(rows)};
  localparam int CYCLES = {longest + PATTERN_CYCLES};

  // port, length, inversions
  localparam int CHAIN [CHAINS][3] = '{{
{table}
  }};
  localparam string DOMAIN [CHAINS] = '{{
{names}
  }};

  logic clock = 1'b0;
  logic [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;

  {module.name} dut (
{instance_pins}
  );

  always #5 clock = ~clock;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] pattern [CHAINS];

  // Shift
  // Outputs are sampled and new inputs driven at each falling edge, so the bit
  // driven at falling edge n reaches scan_out at falling edge n + length.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[CHAIN[chain][0]];
        pattern[chain] = {{pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]}};
        sent[chain][cycle] = pattern[chain][0];
        scan_in[CHAIN[chain][0]] = pattern[chain][0];
      end
    end
    check();
    $finish;
  end

  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN[chain][1];
      logic inverted = CHAIN[chain][2] % 2;
      int wrong = 0;
      int first = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          wrong++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      $display("CHAIN %0d %s: length %0d, inversions %0d, %0d of %0d bits wrong, %s", CHAIN[chain][0],
               DOMAIN[chain], length, CHAIN[chain][2], wrong, CYCLES - length, wrong == 0 ? "pass" : "FAIL");
      if (wrong != 0) begin
        $error("scan_out[%0d] differs from scan_in[%0d] delayed by %0d cycles%s, first at cycle %0d",
               CHAIN[chain][0], CHAIN[chain][0], length, inverted ? " and inverted" : "", first);
        failed++;
      end
    end
    $display("SUMMARY %0d chains, %0d failed, %0d shift cycles", CHAINS, failed, CYCLES);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chains", failed);
    end
  endtask

endmodule
"""
    with open(path, "w") as file:
        file.write(text)


def bench(arguments):
    module, rows, notes = chain_table(arguments.level, arguments.netlist, arguments.chains,
                                      arguments.tile_netlist, arguments.tile_chains)
    sources = [arguments.netlist, arguments.chains]
    if arguments.level == "mlse_top":
        sources += [arguments.tile_netlist, arguments.tile_chains]
    write_bench(arguments.out, module, rows, sources)
    lengths = [row[1] for row in rows]
    print(f"scan shift bench {arguments.out}: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops")
    for note in notes[:20]:
        print(f"note: the netlist differs from the chain file at {note}")
    if len(notes) > 20:
        print(f"note: {len(notes) - 20} more differences")


# Self-test
# The copy has the scan inputs of two flops in different chains exchanged, so
# each chain continues in the other one from that point on.
def broken_copy(arguments):
    chains, _ = read_chains(arguments.chains)
    first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    second = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    with open(arguments.netlist) as file:
        text = file.read()
    nets = []
    spans = []
    for flop in (first, second):
        escaped = re.escape(flop) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else r"\\" + re.escape(flop) + " "
        header = re.search(r"\s" + escaped + r"\s*\(", text)
        if header is None:
            sys.exit(f"{arguments.netlist} has no flop {flop}")
        end = text.index(";", header.end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end(), end)
        nets.append(pin.group(1))
        spans.append(pin.span(1))
    for (start, stop), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[stop:]
    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"broken copy {arguments.out}: SI of {first} and {second} exchanged ({nets[0]} and {nets[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("bench")
    writer.add_argument("--level", required=True, choices=["mlse_tile", "mlse_top"])
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--chains", required=True)
    writer.add_argument("--tile-netlist")
    writer.add_argument("--tile-chains")
    writer.add_argument("--out", required=True)
    breaker = commands.add_parser("break")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--chains", required=True)
    breaker.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        if arguments.level == "mlse_top" and not (arguments.tile_netlist and arguments.tile_chains):
            parser.error("the top needs --tile-netlist and --tile-chains")
        bench(arguments)
    else:
        broken_copy(arguments)


if __name__ == "__main__":
    main()
