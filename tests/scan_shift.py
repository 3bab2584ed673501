#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist against the flow's chain file and writes the shift bench's inputs."""

import argparse
import gzip
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\S+)\s*$", re.S)
MODULE_PORT = re.compile(r"^\s*(input|output|inout)\b[^;]*?(\w+)\s*;", re.M)
CHAIN_LINE = re.compile(r"chain (\d+) clock (\w+) in (\S+) out (\S+) length (\d+)$")

FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCKS = ("clk", "pclk")
SCAN_ENABLE = "scan_en"
DRIVEN_PORTS = ("clk", "pclk", "rst_n", "presetn", SCAN_ENABLE, "scan_in", "scan_out")

# The latch takes its enable by a non-blocking assignment. With a blocking one, Verilator let the
# gated flops sample after the clk flops had shifted, and every clk chain failed where Icarus passed.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

# The macros are on no chain, so their read data only need to be defined
MACRO_STUBS = {
    "fakeram7_2048x39": """module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [38:0] rd_out;
  input [10:0] addr_in;
  input we_in;
  input [38:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 39'd0;
endmodule
""",
}

errors = []


def error(text):
    errors.append(text)
    print(f"scan_shift: {text}", file=sys.stderr)


def net_key(text):
    text = text.strip()
    return text if not text.startswith("\\") else text + " "


def inst_key(text):
    return text.strip().replace("\\", "")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# cell pin directions
def read_cells(paths):
    cells = {}
    for path in paths:
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", read_text(path), re.S | re.M):
            pins = {pin: direction for direction, pin in MODULE_PORT.findall(match.group(2))}
            cells[match.group(1)] = pins
    return cells


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        body = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*)^endmodule", self.text, re.S | re.M)
        if not body:
            raise ValueError(f"{path}: no module")
        self.name = body.group(1)
        offset = body.start(3)
        for statement in body.group(3).split(";"):
            start = offset
            offset += len(statement) + 1
            if not statement.strip() or re.match(r"\s*wire\b", statement):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                self.ports[net_key(name)] = (direction, width)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_key(assign.group(1))] = net_key(assign.group(2))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise ValueError(f"{path}: unparsed statement at character {start}: {statement.strip()[:120]}")
            master, name, connections = instance.groups()
            pins = {pin: net_key(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            self.instances[inst_key(name)] = {"master": master, "pins": pins, "span": (start, offset - 1)}

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction == direction:
                bits += [f"{name}[{index}]" for index in range(width)] if width else [name]
        return bits


def build_drivers(netlist, cells):
    drivers = {bit: ("port", bit) for bit in netlist.port_bits("input")}
    for name, instance in netlist.instances.items():
        directions = cells.get(instance["master"])
        if directions is None:
            continue
        for pin, net in instance["pins"].items():
            if directions.get(pin) == "output":
                if net in drivers:
                    error(f"net {net.strip()} has two drivers ({drivers[net][1]} and {name}/{pin})")
                drivers[net] = ("pin", name, pin)
    return drivers


# Back through buffers, inverters, aliases and (for clocks) clock gates to the first other driver
def source(net, netlist, drivers, cells, through_gates=False):
    inverted = 0
    for _ in range(10000):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net.strip(), inverted)
        if driver[0] == "port":
            return ("port", driver[1], inverted)
        _, name, pin = driver
        master = netlist.instances[name]["master"]
        inputs = [p for p, direction in cells[master].items() if direction == "input"]
        if FLOP.match(master) and pin == "QN":
            return ("flop", name, inverted)
        if through_gates and CLOCK_GATE.match(master):
            next_pin = "CLK"
        elif (BUFFER.match(master) or INVERTER.match(master)) and len(inputs) == 1:
            next_pin = inputs[0]
            inverted ^= bool(INVERTER.match(master))
        else:
            return ("cell", f"{name} ({master})", inverted)
        net = netlist.instances[name]["pins"].get(next_pin)
        if net is None:
            return ("undriven", f"{name}/{next_pin}", inverted)
    return ("loop", net.strip(), inverted)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN_LINE.match(line)
        if header:
            index, clock, scan_in, scan_out, length = header.groups()
            current = int(index)
            if current in chains:
                raise ValueError(f"{path}:{number}: chain {current} given twice")
            chains[current] = {"clock": clock, "in": scan_in, "out": scan_out, "length": int(length), "flops": []}
        elif line.startswith("  ") and current is not None and line.strip():
            chains[current]["flops"].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:120]}")
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def check_chains(chains, netlist, drivers, cells):
    flops = {name for name, instance in netlist.instances.items() if FLOP.match(instance["master"])}
    seen = {}
    for index, chain in sorted(chains.items()):
        label = f"chain {index}"
        if len(chain["flops"]) != chain["length"]:
            error(f"{label}: header says {chain['length']} flops, {len(chain['flops'])} listed")
        if chain["clock"] not in CLOCKS:
            error(f"{label}: clock {chain['clock']} is neither clk nor pclk")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            error(f"{label}: ports {chain['in']} and {chain['out']} do not match its number")

        # links, scan_in first
        inversions = 0
        previous = ("port", chain["in"])
        for flop in chain["flops"]:
            if flop in seen:
                error(f"{label}: {flop} is on chain {seen[flop]} already")
            seen[flop] = index
            if flop not in flops:
                error(f"{label}: {flop} is not a scan flop of the netlist")
                previous = None
                continue
            pins = netlist.instances[flop]["pins"]
            kind, name, inverted = source(pins.get("SI", ""), netlist, drivers, cells)
            if previous is not None and (kind, name) != previous:
                error(f"{label}: SI of {flop} comes from {kind} {name}, not from {previous[0]} {previous[1]}")
            inversions += inverted + 1
            previous = ("flop", flop)

            clock_kind, clock, clock_inverted = source(pins.get("CLK", ""), netlist, drivers, cells, through_gates=True)
            if clock_kind != "port" or clock != chain["clock"] or clock_inverted:
                inverted_text = " inverted" if clock_inverted else ""
                error(f"{label}: {flop} is clocked from {clock_kind} {clock}{inverted_text}, not from {chain['clock']}")

        kind, name, inverted = source(net_key(chain["out"]), netlist, drivers, cells)
        if previous is not None and (kind, name) != previous:
            error(f"{label}: {chain['out']} comes from {kind} {name}, not from {previous[0]} {previous[1]}")
        chain["inversions"] = inversions + inverted
        chain["inverting"] = chain["inversions"] % 2

    missing = sorted(flops - set(seen))
    if missing:
        error(f"{len(missing)} scan flops are on no chain, for example {' '.join(missing[:3])}")


# Every scan enable, on flops and clock gates, must come from the port without inversion
def check_enables(netlist, drivers, cells):
    wrong = []
    gates = 0
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if not (FLOP.match(master) or CLOCK_GATE.match(master)):
            continue
        gates += bool(CLOCK_GATE.match(master))
        kind, root, inverted = source(instance["pins"].get("SE", ""), netlist, drivers, cells)
        if (kind, root, inverted) != ("port", SCAN_ENABLE, 0):
            wrong.append(f"{name}/SE from {kind} {root}{' inverted' if inverted else ''}")
    if wrong:
        error(f"{len(wrong)} SE pins do not follow scan_en, for example {'; '.join(wrong[:3])}")
    return gates


def check_clock_gates(netlist, libraries):
    masters = sorted({instance["master"] for instance in netlist.instances.values() if CLOCK_GATE.match(instance["master"])})
    texts = [read_text(path) for path in libraries]
    for master in masters:
        kind = None
        for text in texts:
            found = re.search(r"cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
            if found:
                kind = found.group(1)
                break
        if kind != "latch_posedge_precontrol":
            error(f"clock gate {master} is {kind or 'in no library'}, and its model assumes latch_posedge_precontrol")
    return masters


# Bypass one flop in the middle of a chain: its successor takes the flop's own scan input
def break_chain(netlist, chains, index):
    if index not in chains or len(chains[index]["flops"]) < 2:
        raise ValueError(f"chain {index} does not exist or is too short to break")
    flops = chains[index]["flops"]
    middle = len(flops) // 2
    skipped, target = flops[middle - 1], flops[middle]
    new_net = netlist.instances[skipped]["pins"]["SI"]
    start, end = netlist.instances[target]["span"]
    statement = netlist.text[start:end]
    edited, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".SI({new_net})", statement)
    if count != 1:
        raise ValueError(f"{target} has {count} SI connections")
    print(f"scan_shift: chain {index} broken, SI of {target} now on {new_net.strip()}, so {skipped} is bypassed")
    return netlist.text[:start] + edited + netlist.text[end:]


def write_top(netlist, path):
    lines = [f"module scan_shift_top (clk, pclk, rst_n, presetn, scan_en, scan_in, scan_out);"]
    lines += ["  input clk;", "  input pclk;", "  input rst_n;", "  input presetn;", f"  input {SCAN_ENABLE};"]
    for name in ("scan_in", "scan_out"):
        direction, width = netlist.ports[name]
        lines.append(f"  {direction} [{width - 1}:0] {name};")
    connections = [f".{name}({name})" for name in DRIVEN_PORTS]
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in DRIVEN_PORTS:
            continue
        if direction == "input":
            connections.append(f".{name}({max(width, 1)}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_chains(chains, path):
    indices = sorted(chains)
    count = len(indices)
    if indices != list(range(count)):
        raise ValueError(f"chains are not numbered 0 to {count - 1}: {indices}")
    # Plain vectors and a case, which Icarus takes as well
    inverting = "".join(str(chains[index]["inverting"]) for index in reversed(indices))
    on_pclk = "".join(str(int(chains[index]["clock"] == "pclk")) for index in reversed(indices))
    cases = "".join(f"    {index}: return {chains[index]['length']};\n" for index in indices)
    Path(path).write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam bit [CHAINS-1:0] INVERTING = {count}'b{inverting};\n"
        f"localparam bit [CHAINS-1:0] ON_PCLK = {count}'b{on_pclk};\n"
        f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n"
        f"\n"
        f"function automatic int chain_length(int chain);\n"
        f"  case (chain)\n{cases}"
        f"    default: return 0;\n"
        f"  endcase\n"
        f"endfunction\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int)
    options = parser.parse_args()
    work = Path(options.work)

    try:
        netlist = Netlist(options.netlist)
        chains = read_chains(options.chains)
    except (OSError, ValueError) as problem:
        error(str(problem))
        return 1

    missing = [port for port in DRIVEN_PORTS if port not in netlist.ports]
    if missing:
        error(f"the netlist has no port {' '.join(missing)}")
        return 1
    for port in ("scan_in", "scan_out"):
        if netlist.ports[port][1] != len(chains):
            error(f"{port} has {netlist.ports[port][1]} bits for {len(chains)} chains")
            return 1

    # models
    gate_masters = check_clock_gates(netlist, options.libraries)
    cells = read_cells(options.cells)
    models = []
    for master in gate_masters:
        cells[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        models.append(CLOCK_GATE_MODEL.format(name=master))
    for master, stub in MACRO_STUBS.items():
        cells[master] = {pin: direction for direction, pin in MODULE_PORT.findall(stub)}
        models.append(stub)
    unknown = sorted({instance["master"] for instance in netlist.instances.values()} - set(cells))
    if unknown:
        error(f"no model for {' '.join(unknown)}")
        return 1
    (work / "models.v").write_text("\n".join(models))

    # structure
    drivers = build_drivers(netlist, cells)
    check_chains(chains, netlist, drivers, cells)
    gates = check_enables(netlist, drivers, cells)
    flops = sum(len(chain["flops"]) for chain in chains.values())
    print(f"scan_shift: {len(netlist.instances)} instances, {flops} flops on {len(chains)} chains, {gates} clock gates")
    for index, chain in sorted(chains.items()):
        polarity = "inverting" if chain.get("inverting") else "true"
        print(f"scan_shift: chain {index} on {chain['clock']}, {chain['length']} flops, "
              f"{chain.get('inversions', 0) - chain['length']} link inverters, {polarity}")
    if errors:
        return 1

    # bench inputs
    text = netlist.text
    if options.break_chain is not None:
        try:
            text = break_chain(netlist, chains, options.break_chain)
        except (KeyError, ValueError) as problem:
            error(str(problem))
            return 1
    (work / "netlist_sim.v").write_text(text)
    write_top(netlist, work / "scan_shift_top.v")
    write_chains(chains, work / "scan_shift_chains.svh")
    return 0


if __name__ == "__main__":
    sys.exit(main())
