#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py : scan shift simulation of the placed netlist
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT          = Path(__file__).resolve().parent.parent
FLOW_BASE        = "asap7/betanzos_dmc/base"
DEFAULT_ODB      = PROJECT / "build/flow/results" / FLOW_BASE / "3_place.odb"
DEFAULT_CHAINS   = PROJECT / "build/flow/reports" / FLOW_BASE / "scan_chains.txt"
CELL_MODELS      = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODELS      = sorted((PROJECT / "rtl/models").glob("*.v"))
SYNC_MODULES     = ("dmc_sync2", "dmc_reset_sync")
PHYSICAL_CELLS   = [f"{cell}_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL")
                    for cell in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                                 "DECAPx4", "DECAPx6", "DECAPx10")]

EXTRA_BITS       = 64
PATTERN_SEED     = 7
SHIFT_PERIOD_NS  = 10
SYNC_DEPTH       = 3
TOOL_TIMEOUT     = 600

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# =============================================================================
# Verilog reading
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        escaped, identifier, constant, number, symbol = match.groups()
        if escaped is not None:
            result.append(("id", escaped))
        elif identifier is not None:
            result.append(("id", identifier))
        elif constant is not None:
            result.append(("const", constant))
        elif number is not None:
            result.append(("num", number))
        else:
            result.append(("sym", symbol))
    return result


def port_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                directions.setdefault(module, {})
                continue
            found = re.match(r"\s*(input|output|inout)\b(.*)", line)
            if module and found:
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]|[;)]", " ", found.group(2))
                for name in names.split(","):
                    if name.strip():
                        directions[module][name.strip()] = found.group(1)
    return directions


def read_netlist(path):
    netlist = Netlist()
    items = tokens(Path(path).read_text())
    position = 0

    def peek(offset=0):
        index = position + offset
        return items[index] if index < len(items) else ("eof", "")

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def expect(symbol):
        kind, value = take()
        if value != symbol:
            raise ValueError(f"{path}: expected '{symbol}', found '{value}'")

    def bits_of(name):
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression()
                if take()[1] == "}":
                    return bits
        if kind == "const":
            take()
            return ["const"]
        if kind == "id":
            take()
            if peek()[1] == "[":
                take()
                index = take()[1]
                expect("]")
                return [f"{value}[{index}]"]
            return bits_of(value)
        return []

    while peek()[0] != "eof":
        kind, value = take()
        if value == "module":
            netlist.top = take()[1]
            while take()[1] != ";":
                pass
        elif value in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take()
                msb = int(take()[1])
                expect(":")
                lsb = int(take()[1])
                expect("]")
                width = (msb, lsb)
            while True:
                name = take()[1]
                if width:
                    netlist.widths[name] = width
                if value != "wire":
                    netlist.ports[name] = value
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, source in zip(left, right):
                if source != "const" and netlist.net(target) != netlist.net(source):
                    netlist.alias[netlist.net(target)] = netlist.net(source)
        elif value == "endmodule":
            continue
        elif kind == "id":
            master = value
            name = take()[1]
            expect("(")
            pins = {}
            while peek()[1] == ".":
                take()
                pin = take()[1]
                expect("(")
                bits = expression() if peek()[1] != ")" else []
                expect(")")
                pins[pin] = bits
                if peek()[1] == ",":
                    take()
            expect(")")
            expect(";")
            netlist.insts[name] = (master, pins)
        else:
            raise ValueError(f"{path}: unexpected '{value}'")
    return netlist


def read_chain_list(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if found:
            current = int(found.group(1))
            chains[current] = {"domain": found.group(2), "length": int(found.group(3)), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise ValueError(f"{path}: instance before the first chain line: {line.strip()}")
    return chains


# =============================================================================
# Connectivity
# =============================================================================

def is_scan_flop(master):
    return re.match(r"SDF[HL]x\d", master) is not None


def buffer_kind(master):
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    return None


def is_register(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master) is not None


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.unknown_masters = set()
        self.outputs = {}
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(netlist.net(bit), []).append(("port", bit, None))
        for name, (master, pins) in netlist.insts.items():
            model = directions.get(FLAVOUR.sub("_ASAP7_75t_R", master))
            if model is None:
                self.unknown_masters.add(master)
                continue
            self.outputs[name] = [pin for pin in pins if model.get(pin) == "output"]
            for pin, bits in pins.items():
                table = self.drivers if model.get(pin) == "output" else self.loads
                for bit in bits:
                    if bit != "const":
                        table.setdefault(netlist.net(bit), []).append(("inst", name, pin))
        self.clock_cache = {}

    def port_bits(self, port):
        if port in self.netlist.widths:
            msb, lsb = self.netlist.widths[port]
            return [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [port]

    def master(self, name):
        return self.netlist.insts[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.insts[name][1].get(pin, [])
        if len(bits) != 1 or bits[0] == "const":
            return None
        return self.netlist.net(bits[0])

    # Scan successors of a net, through buffers and inverters
    def scan_successors(self, net, inverted=0, seen=None):
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for kind, name, pin in self.loads.get(net, []):
            if kind == "port":
                if name.startswith("scan_out["):
                    found.append(("port", name, inverted))
                continue
            master = self.master(name)
            if pin == "SI" and is_scan_flop(master):
                found.append(("flop", name, inverted))
            elif pin == "A" and buffer_kind(master):
                found += self.scan_successors(self.pin_net(name, "Y"),
                                              inverted ^ (buffer_kind(master) == "inverter"), seen)
        return found

    # Port that clocks a net, through clock gates, buffers and inverters
    def clock_source(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        self.clock_cache[net] = "loop"
        drivers = self.drivers.get(net, []) if net else []
        if len(drivers) != 1:
            source = f"{len(drivers)} drivers"
        else:
            kind, name, pin = drivers[0]
            if kind == "port":
                source = name
            elif self.master(name).startswith("ICG") and pin == "GCLK":
                source = self.clock_source(self.pin_net(name, "CLK"))
            elif buffer_kind(self.master(name)) and pin == "Y":
                source = self.clock_source(self.pin_net(name, "A"))
            else:
                source = f"{self.master(name)} {name}"
        self.clock_cache[net] = source
        return source

    # Net that a net is buffered from, through non-inverting buffers
    def buffered_from(self, net):
        while net is not None:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] != "inst" or buffer_kind(self.master(drivers[0][1])) != "buffer":
                return net
            net = self.pin_net(drivers[0][1], "A")
        return net

    def feeds_data_of(self, name, targets):
        frontier = [self.pin_net(name, "QN") or self.pin_net(name, "Q")]
        for _ in range(SYNC_DEPTH + 1):
            following = []
            for net in frontier:
                for kind, load, pin in self.loads.get(net, []) if net else []:
                    if kind != "inst":
                        continue
                    master = self.master(load)
                    if is_register(master):
                        if load in targets and pin == "D":
                            return True
                        continue
                    following += [self.pin_net(load, pin) for pin in self.outputs.get(load, [])]
            frontier = following
        return False


# =============================================================================
# Synchronizer first stages
# =============================================================================

# Instance paths of the synchronizers, from the module hierarchy of the RTL.
# Generate scopes do not appear in the RTL instance lines, so any number of
# them may stand between two path elements.
def synchronizer_paths():
    modules = {}
    for path in sorted((PROJECT / "rtl").glob("*.sv")):
        text = re.sub(r"//[^\n]*", " ", path.read_text())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[found.group(1)] = found.group(2)
    children = {}
    for module, body in modules.items():
        children[module] = []
        for found in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body, re.M):
            if found.group(1) in modules:
                children[module].append((found.group(1), found.group(2)))
    scope = r"(?:[\w$]+(?:\[\d+\])?\.)*"
    paths = []

    def walk(module, prefix):
        for child, instance in children.get(module, []):
            path = prefix + re.escape(instance) + r"\."
            if child in SYNC_MODULES:
                paths.append((child, re.compile("^" + path)))
            else:
                walk(child, path + scope)

    walk("betanzos_dmc", scope)
    return paths


def synchronizer_first_stages(connectivity):
    first_stages = {}
    found = 0
    for module, pattern in synchronizer_paths():
        members = {name for name, (master, pins) in connectivity.netlist.insts.items()
                   if is_register(master) and pattern.match(name)}
        if members:
            found += 1
        for name in members:
            if connectivity.feeds_data_of(name, members - {name}):
                first_stages[name] = module
    return first_stages, found


# =============================================================================
# Structural check
# =============================================================================

def trace_chains(connectivity, width, errors):
    chains = {}
    chained = set()
    for chain in range(width):
        flops = []
        inversion = 0
        net = connectivity.netlist.net(f"scan_in[{chain}]")
        where = f"scan_in[{chain}]"
        while True:
            successors = connectivity.scan_successors(net)
            if not successors:
                errors.append(f"chain {chain} breaks after {where}: no SI pin or scan_out follows")
                flops = None
                break
            if len(successors) > 1:
                names = ", ".join(name for kind, name, inverted in successors)
                errors.append(f"chain {chain} forks after {where} into {names}")
                flops = None
                break
            kind, name, inverted = successors[0]
            inversion ^= inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends on {name}")
                    flops = None
                break
            if name in chained:
                errors.append(f"chain {chain} reaches {name} a second time")
                flops = None
                break
            chained.add(name)
            flops.append(name)
            inversion ^= 1
            net = connectivity.pin_net(name, "QN")
            where = name
        if flops is not None:
            chains[chain] = {"flops": flops, "inversion": inversion}
    unchained = [name for name, (master, pins) in connectivity.netlist.insts.items()
                 if is_scan_flop(master) and name not in chained]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are in no chain, among them {unchained[0]}")
    return chains


def check_chain(chain, traced, listed, connectivity, first_stages, errors):
    flops = traced["flops"]
    if listed is None:
        errors.append(f"chain {chain} is missing from the chain list")
    else:
        if listed["length"] != len(listed["flops"]):
            errors.append(f"chain {chain} lists length {listed['length']} but {len(listed['flops'])} flops")
        if listed["flops"] != flops:
            mismatch = next((index for index, (a, b) in enumerate(zip(flops, listed["flops"])) if a != b),
                            min(len(flops), len(listed["flops"])))
            netlist_name = flops[mismatch] if mismatch < len(flops) else "scan_out"
            listed_name = listed["flops"][mismatch] if mismatch < len(listed["flops"]) else "scan_out"
            errors.append(f"chain {chain} differs from the chain list at element {mismatch}: "
                          f"netlist {netlist_name}, list {listed_name}")

    domains = {}
    for name in flops:
        source = connectivity.clock_source(connectivity.pin_net(name, "CLK"))
        domains.setdefault(source, name)
        if connectivity.buffered_from(connectivity.pin_net(name, "SE")) != connectivity.netlist.net("scan_en"):
            errors.append(f"chain {chain}: SE of {name} is not driven from scan_en through buffers")
    for source, example in domains.items():
        if source not in ("clk", "reg_clk"):
            errors.append(f"chain {chain}: {example} is clocked from {source}, not from clk or reg_clk")
    if len(domains) > 1:
        errors.append(f"chain {chain} crosses clock domains: " +
                      ", ".join(f"{source} ({example})" for source, example in domains.items()))
    domain = next(iter(domains)) if len(domains) == 1 else "mixed"
    if listed is not None and listed["domain"] != domain:
        errors.append(f"chain {chain} is clocked from {domain}, the chain list says {listed['domain']}")
    if flops and flops[-1] in first_stages:
        errors.append(f"chain {chain} ends on the first stage of a {first_stages[flops[-1]]}: {flops[-1]}")
    return domain


# =============================================================================
# Simulation
# =============================================================================

def run(command, log, timeout=TOOL_TIMEOUT):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


# Only RVT models ship with the platform. The LVT and SLVT cells have the
# same function, so each RVT file is copied with its modules renamed to the
# flavour, and without the UDPs, which the RVT file in place provides.
def flavour_models(masters, build):
    files = [CELL_MODELS / name for name in CELL_MODEL_FILES]
    flavours = sorted({found.group(1) for found in map(FLAVOUR.search, masters) if found} - {"R"})
    (build / "cells").mkdir(exist_ok=True)
    for flavour in flavours:
        for source in CELL_MODEL_FILES:
            text = (CELL_MODELS / source).read_text()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = build / "cells" / source.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text)
            files.append(target)
    return files


def write_testbench(netlist, width, cycles, build):
    # Both clocks take the one shift waveform, since no chain crosses domains
    drives = {"clk": "clk", "reg_clk": "clk", "rst_n": "1'b1", "reg_rst_n": "1'b1",
              "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        if port in drives:
            connections.append(f"    .{port} ({drives[port]})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
    half = SHIFT_PERIOD_NS // 2
    port_list = ",\n".join(connections)
    (build / "scan_shift_tb.v").write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg              clk = 1'b1;
  reg  [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer          cycle;
  integer          samples;

  always #{half} clk = !clk;

  {netlist.top} u_dut (
{port_list}
  );

  initial begin
    $readmemb("{build / 'pattern.mem'}", pattern);
    samples = $fopen("{build / 'scan_out.txt'}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(samples);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


def simulate(netlist_path, netlist, width, expected, pattern_bits, build, errors):
    longest = max(chain["length"] for chain in expected.values())
    cycles = pattern_bits + longest
    generator = random.Random(PATTERN_SEED)
    patterns = [[generator.randint(0, 1) for _ in range(pattern_bits)] + [0] * longest for _ in range(width)]
    with open(build / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    write_testbench(netlist, width, cycles, build)

    masters = {master for master, pins in netlist.insts.values()}
    sources = [str(build / "scan_shift_tb.v"), str(netlist_path)]
    sources += [str(path) for path in flavour_models(masters, build) + SRAM_MODELS]
    start = time.time()
    status = run(["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "scan_shift_tb"] + sources,
                 build / "iverilog.log")
    if status != 0:
        errors.append(f"iverilog did not build the simulation ({status}), log {build / 'iverilog.log'}")
        return None
    compiled = time.time()
    status = run(["vvp", "-n", str(build / "scan_shift.vvp")], build / "vvp.log")
    finished = time.time()
    if status != 0 or "SHIFT DONE" not in (build / "vvp.log").read_text():
        errors.append(f"vvp did not finish ({status}), log {build / 'vvp.log'}")
        return None

    samples = (build / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        errors.append(f"{len(samples)} scan_out samples, expected {cycles}")
        return None
    results = {}
    for chain, info in sorted(expected.items()):
        length = info["length"]
        column = width - 1 - chain
        mismatches = []
        unknown = 0
        for index in range(pattern_bits):
            seen = samples[length + index][column]
            wanted = str(patterns[chain][index] ^ info["inversion"])
            if seen != wanted:
                mismatches.append(length + index)
                unknown += seen not in "01"
        if mismatches:
            errors.append(f"chain {chain}: {len(mismatches)} of {pattern_bits} bits wrong on scan_out[{chain}] "
                          f"({unknown} unknown), first in cycle {mismatches[0]}")
        results[chain] = len(mismatches)
    print(f"Simulation: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, build {compiled - start:.0f} s, "
          f"run {finished - compiled:.0f} s")
    return results


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed netlist.")
    parser.add_argument("--odb", default=str(DEFAULT_ODB), help="placed database")
    parser.add_argument("--netlist", help="Verilog netlist to use instead of the database")
    parser.add_argument("--chains", default=str(DEFAULT_CHAINS), help="chain list of the scan stitch")
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--build", help="work directory")
    arguments = parser.parse_args()

    name = Path(arguments.netlist).stem if arguments.netlist else "place"
    build = Path(arguments.build or PROJECT / "build/owncheck/scan" / name).absolute()
    build.mkdir(parents=True, exist_ok=True)
    for tool in ["iverilog", "vvp"] + ([] if arguments.netlist else ["openroad"]):
        if shutil.which(tool) is None:
            print(f"SCAN FAIL: {tool} is not installed")
            return 1
    for path in [arguments.chains] + ([arguments.netlist] if arguments.netlist else [arguments.odb]):
        if not Path(path).is_file():
            print(f"SCAN FAIL: {path} does not exist")
            return 1
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        print(f"SCAN FAIL: Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is "
              f"{found.group(0) if found else 'of unknown version'}")
        return 1
    missing = [name for name in CELL_MODEL_FILES if not (CELL_MODELS / name).is_file()]
    if missing:
        print(f"SCAN FAIL: cell models missing in {CELL_MODELS}: {' '.join(missing)}")
        return 1
    start = time.time()

    # Netlist from the database
    if arguments.netlist:
        netlist_path = Path(arguments.netlist).absolute()
    else:
        netlist_path = build / "3_place.v"
        (build / "write_netlist.tcl").write_text(
            f"read_db {Path(arguments.odb).resolve()}\n"
            f"write_verilog -remove_cells {{{' '.join(PHYSICAL_CELLS)}}} {netlist_path}\n")
        status = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                      str(build / "write_netlist.tcl")], build / "openroad.log")
        if status != 0 or not netlist_path.is_file():
            print(f"SCAN FAIL: openroad did not write the netlist ({status}), log {build / 'openroad.log'}")
            return 1
        print(f"Netlist {netlist_path} from {arguments.odb}")

    # Structure
    errors = []
    try:
        netlist = read_netlist(netlist_path)
        listed = read_chain_list(arguments.chains)
    except (ValueError, IndexError) as problem:
        print(f"SCAN FAIL: {problem}")
        return 1
    directions = port_directions([CELL_MODELS / name for name in CELL_MODEL_FILES] + SRAM_MODELS)
    connectivity = Connectivity(netlist, directions)
    if connectivity.unknown_masters:
        errors.append("no model for " + " ".join(sorted(connectivity.unknown_masters)))
    width = None
    if "scan_in" in netlist.widths and "scan_out" in netlist.widths:
        width = abs(netlist.widths["scan_in"][0] - netlist.widths["scan_in"][1]) + 1
    for port in ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            errors.append(f"the netlist has no port {port}")
    if width is None or errors:
        print("\n".join(f"ERROR {error}" for error in errors))
        print("SCAN FAIL: the netlist cannot be shifted")
        return 1
    if width != arguments.expect_chains:
        errors.append(f"scan_in has {width} bits, {arguments.expect_chains} chains expected")
    for chain in sorted(set(listed) - set(range(width))):
        errors.append(f"chain {chain} of the chain list has no scan_in bit")

    first_stages, synchronizers = synchronizer_first_stages(connectivity)
    if synchronizers == 0:
        errors.append("no synchronizer of the RTL was found in the netlist")
    traced = trace_chains(connectivity, width, errors)

    # The simulation follows the netlist. A chain that could not be traced
    # is simulated against the list, with every element inverting.
    expected = {}
    domains = {}
    for chain in range(width):
        if chain in traced:
            domains[chain] = check_chain(chain, traced[chain], listed.get(chain), connectivity, first_stages, errors)
            expected[chain] = {"length": len(traced[chain]["flops"]), "inversion": traced[chain]["inversion"]}
        elif chain in listed:
            domains[chain] = listed[chain]["domain"] + " (list)"
            expected[chain] = {"length": listed[chain]["length"], "inversion": listed[chain]["length"] % 2}
        else:
            errors.append(f"chain {chain} is neither in the netlist nor in the chain list")
    print(f"Structure: {len(traced)} of {width} chains traced, {synchronizers} synchronizers, "
          f"{len(first_stages)} first stages, {time.time() - start:.0f} s")

    # Shift
    results = None
    if expected:
        pattern_bits = max(info["length"] for info in expected.values()) + EXTRA_BITS
        results = simulate(netlist_path, netlist, width, expected, pattern_bits, build, errors)

    print(f"{'chain':>5}  {'domain':<14} {'length':>6}  {'inversion':>9}  {'wrong bits':>10}")
    for chain, info in sorted(expected.items()):
        wrong = results.get(chain, "-") if results else "not run"
        print(f"{chain:>5}  {domains[chain]:<14} {info['length']:>6}  {info['inversion']:>9}  {wrong:>10}")
    for error in errors:
        print(f"ERROR {error}")
    elapsed = time.time() - start
    if errors:
        print(f"SCAN FAIL: {len(errors)} errors, {elapsed:.0f} s")
        return 1
    print(f"SCAN PASS: {width} chains, {sum(info['length'] for info in expected.values())} flops, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
