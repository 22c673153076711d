#!/usr/bin/env python3
# =============================================================================
# reset_reach_check.py : asynchronous resets only where they reset
# =============================================================================
"""Structural check of the RTL for reset races.

rst_n and reg_rst_n are asserted at any time, so a net that falls with them
changes inside the setup window of the flops that it reaches. Such a flop is
harmless only when the reset forces its next state, because it is then
written again at the next edge. The check elaborates the RTL with Yosys into
single-bit gates, follows every net that a pin changes without a clock edge
(through logic and through asynchronously cleared flops), and evaluates the
D input of every flop that such a net reaches with the pin asserted, the
functional case analysis (scan_en and test_mode at 0) and every other input
unknown. A D input that is not then a constant, and any macro or clock gate
input that such a net reaches, is a failure. A file given with --replace
takes the place of the RTL file that holds the same module.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "betanzos_dmc"
RESET_PINS = ("rst_n", "reg_rst_n")
CASE = {"test_mode": 0, "scan_en": 0}
UNKNOWN = "x"

COMBINATIONAL = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_ANDNOT_", "$_OR_", "$_NOR_",
                 "$_ORNOT_", "$_XOR_", "$_XNOR_", "$_MUX_"}
CLOCKED = {"$_DFF_P_", "$_DFF_N_"}
CLEARED = {"$_ALDFF_PN_", "$_ALDFF_PP_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DFF_PP0_", "$_DFF_PP1_"}


def fail(message):
    print(f"RESET_REACH ERROR: {message}")
    sys.exit(2)


# =============================================================================
# Elaboration
# =============================================================================

def module_of(path):
    with open(path) as source:
        match = re.search(r"^\s*module\s+([A-Za-z_]\w*)", source.read(), re.M)
    if not match:
        fail(f"no module in {path}")
    return match.group(1)


def elaborate(replacements, work):
    rtl = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                 if name.endswith(".sv"))
    for replacement in replacements:
        module = module_of(replacement)
        originals = [path for path in rtl if module_of(path) == module]
        if not originals:
            fail(f"module {module} of {replacement} is not in the RTL")
        rtl = [path for path in rtl if path != originals[0]] + [os.path.abspath(replacement)]
        print(f"Replacing {os.path.relpath(originals[0], ROOT)} by {replacement}")

    macros = sorted(os.path.join(ROOT, "rtl", "models", name)
                    for name in os.listdir(os.path.join(ROOT, "rtl", "models")))
    clock_gate = os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.v")
    netlist = os.path.join(work, "gates.json")
    script = os.path.join(work, "gates.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog -lib {' '.join(macros)}\n")
        out.write(f"read_verilog -sv -lib {clock_gate}\n")
        out.write(f"read_slang --no-implicit-memories -G QUEUE_DEPTH=2 --top {TOP} {' '.join(rtl)}\n")
        out.write(f"hierarchy -top {TOP}\nproc\nflatten\nopt_clean\ntechmap\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"yosys failed (log {log})")
    with open(netlist) as source:
        return json.load(source)


# =============================================================================
# Three-valued gates
# =============================================================================

def invert(value):
    return UNKNOWN if value == UNKNOWN else 1 - value


def gate(kind, a, b, s):
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return invert(a)
    if kind in ("$_ANDNOT_", "$_ORNOT_"):
        b = invert(b)
    if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        value = 0 if 0 in (a, b) else (1 if a == 1 and b == 1 else UNKNOWN)
        return invert(value) if kind == "$_NAND_" else value
    if kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        value = 1 if 1 in (a, b) else (0 if a == 0 and b == 0 else UNKNOWN)
        return invert(value) if kind == "$_NOR_" else value
    if kind in ("$_XOR_", "$_XNOR_"):
        value = UNKNOWN if UNKNOWN in (a, b) else a ^ b
        return invert(value) if kind == "$_XNOR_" else value
    if kind == "$_MUX_":
        if s == 0:
            return a
        if s == 1:
            return b
        return a if a == b else UNKNOWN
    fail(f"no model of cell type {kind}")


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, design):
        if TOP not in design.get("modules", {}):
            fail(f"module {TOP} not in the elaborated netlist")
        module = design["modules"][TOP]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = name
                    else:
                        self.readers[bit].append((name, pin))
            kind = cell["type"]
            if kind.startswith("$") and kind not in COMBINATIONAL | CLOCKED | CLEARED:
                fail(f"cell {name} of type {kind} is not modelled")
        self.names = {}
        for name, info in module["netnames"].items():
            width = len(info["bits"])
            for index, bit in enumerate(info["bits"]):
                label = name if width == 1 else f"{name}[{index}]"
                if isinstance(bit, int) and (bit not in self.names or self.names[bit].startswith("$")):
                    self.names[bit] = label

    def port_bit(self, name):
        if name not in self.ports:
            fail(f"no port {name}")
        return self.ports[name]["bits"][0]

    def evaluator(self, fixed, cleared_value):
        memo = {}

        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            if not isinstance(bit, int):
                return UNKNOWN
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in fixed:
                    memo[current] = fixed[current]
                if current in memo:
                    stack.pop()
                    continue
                name = self.driver.get(current)
                cell = self.cells[name] if name else None
                if cell is None or cell["type"] not in COMBINATIONAL:
                    if cell is not None and cell["type"] in CLEARED:
                        memo[current] = cleared_value(cell, value)
                    else:
                        memo[current] = UNKNOWN
                    stack.pop()
                    continue
                inputs = {}
                waiting = []
                for pin in ("A", "B", "S"):
                    if pin not in cell["connections"]:
                        continue
                    source = cell["connections"][pin][0]
                    if source in ("0", "1"):
                        inputs[pin] = int(source)
                    elif not isinstance(source, int):
                        inputs[pin] = UNKNOWN
                    elif source in fixed:
                        inputs[pin] = fixed[source]
                    elif source in memo:
                        inputs[pin] = memo[source]
                    else:
                        waiting.append(source)
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = gate(cell["type"], inputs.get("A"), inputs.get("B"), inputs.get("S"))
                stack.pop()
            return memo[bit]

        return value


# =============================================================================
# Reach of each reset pin
# =============================================================================

def cleared_value(cell, value):
    connections = cell["connections"]
    kind = cell["type"]
    if kind.startswith("$_ALDFF_"):
        active = 0 if kind == "$_ALDFF_PN_" else 1
        if value(connections["L"][0]) == active:
            return value(connections["AD"][0])
        return UNKNOWN
    active = 0 if kind[6] == "N" else 1
    if value(connections["R"][0]) == active:
        return int(kind[7])
    return UNKNOWN


def check(netlist):
    case = {netlist.port_bit(name): level for name, level in CASE.items()}
    case_value = netlist.evaluator(case, lambda cell, value: UNKNOWN)
    misses = 0
    for pin in RESET_PINS:
        source = netlist.port_bit(pin)
        reached = {source}
        frontier = [source]
        endpoints = set()
        while frontier:
            bit = frontier.pop()
            for name, cell_pin in netlist.readers[bit]:
                cell = netlist.cells[name]
                kind = cell["type"]
                if kind in COMBINATIONAL:
                    output = cell["connections"]["Y"][0]
                    if output in reached or case_value(output) != UNKNOWN:
                        continue
                    if kind == "$_MUX_" and cell_pin != "S":
                        select = case_value(cell["connections"]["S"][0])
                        if (select == 0 and cell_pin == "B") or (select == 1 and cell_pin == "A"):
                            continue
                    reached.add(output)
                    frontier.append(output)
                elif kind in CLEARED and cell_pin in ("L", "AD", "R"):
                    output = cell["connections"]["Q"][0]
                    if output not in reached:
                        reached.add(output)
                        frontier.append(output)
                elif kind not in CLEARED:
                    endpoints.add((name, cell_pin))

        asserted = dict(case)
        asserted[source] = 0
        value = netlist.evaluator(asserted, cleared_value)
        failures = defaultdict(int)
        forced = 0
        for name, cell_pin in sorted(endpoints):
            cell = netlist.cells[name]
            if cell["type"] in CLOCKED:
                if cell_pin != "D" or value(cell["connections"]["D"][0]) != UNKNOWN:
                    forced += 1
                    continue
                label = netlist.names.get(cell["connections"]["Q"][0], name).split("[")[0]
            else:
                label = f"{name} pin {cell_pin} ({cell['type']})"
            failures[label] += 1
        print(f"{pin}: {len(reached)} nets change with the pin, {len(endpoints)} flop or macro inputs, "
              f"{forced} reset by it")
        for label, bits in sorted(failures.items()):
            print(f"RESET_REACH FAIL {pin} reaches {label} ({bits} bits), which it does not reset")
            misses += 1
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--replace", action="append", default=[], help="file in place of an RTL file")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory(prefix="reset_reach_") as work:
        netlist = Netlist(elaborate(args.replace, work))
    misses = check(netlist)
    if misses:
        print(f"RESET_REACH FAIL: {misses} flops or macro inputs")
        sys.exit(1)
    print("RESET_REACH PASS")


if __name__ == "__main__":
    main()
