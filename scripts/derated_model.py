#!/usr/bin/env python3
# =============================================================================
# derated_model.py : block derates carried into a timing model
# =============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
PIN = re.compile(r'^(\s*)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(")
COMMENT = re.compile(r'^(\s*comment\s*:\s*)"[^"]*"(\s*;\s*)$')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rising_edge": "^"}
TREES = {"max_clock_tree_path": "latest", "min_clock_tree_path": "earliest"}

# The clock tree values must be those of the block without derates, to
# the digits that write_timing_model gives them
TREE_AGREEMENT = 0.001

NOTE = ("Carries the derates of the block's own SDC. A top level sets -cell_delay and "
        "-cell_check derates of 1.0, early and late, on each instance of this cell.")


def number(text, where):
    if not NUMBER.match(text):
        raise ValueError("%s: '%s' is not a number" % (where, text))
    return float(text)


def read_derates(path):
    inputs, outputs, clocks = {}, {}, {}
    with open(path) as source:
        for count, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip("{}").replace("\\", "") for field in line.split()]
            where = "%s line %d" % (path, count)
            kind = fields[0]
            if kind == "input" and len(fields) == 6:
                port, clock, transition, setup, hold = fields[1:]
                inputs[(port, clock, transition)] = {
                    "setup": None if setup == "-" else number(setup, where),
                    "hold": None if hold == "-" else number(hold, where)}
            elif kind == "output" and len(fields) == 9:
                port, clock, edge, transition = fields[1:5]
                values = [number(text, where) if NUMBER.match(text) else None for text in fields[5:]]
                outputs[(port, clock, edge, transition)] = dict(zip(
                    ("earliest", "latest", "earliest_derated", "latest_derated"), values))
            elif kind == "clock" and len(fields) == 7:
                clock, transition = fields[1:3]
                values = [number(text, where) for text in fields[3:]]
                clocks[(clock, transition)] = dict(zip(
                    ("earliest", "latest", "earliest_derated", "latest_derated"), values))
            else:
                raise ValueError("%s: not understood: %s" % (where, line.strip()))
    return inputs, outputs, clocks


def check_shift(inputs, pin, related, kind, table):
    transition = "rise" if table == "rise_constraint" else "fall"
    where = "%s %s %s from %s" % (pin, transition, kind, related)
    figure = inputs.get((pin, related, transition))
    if figure is None or figure[kind] is None:
        raise ValueError("%s: no %s figure of the block" % (where, kind))
    return figure[kind]


def output_ratio(outputs, pin, related, edge, table, side):
    transition = "rise" if table == "cell_rise" else "fall"
    where = "%s %s from %s %s" % (pin, transition, related, edge)
    figure = outputs.get((pin, related, edge, transition))
    if figure is None:
        raise ValueError("%s: no arrival of the block" % where)
    plain, derated = figure[side], figure[side + "_derated"]
    if plain is None or derated is None or plain <= 0:
        raise ValueError("%s: no %s arrival with and without derates" % (where, side))
    return derated / plain


def tree_value(clocks, pin, side, table, value):
    transition = "rise" if table == "cell_rise" else "fall"
    figure = clocks.get((pin, transition))
    if figure is None:
        raise ValueError("clock %s %s: no latency of the block" % (pin, transition))
    if abs(figure[side] - value) > TREE_AGREEMENT:
        raise ValueError("clock %s %s: %s latency %.5f in the model, %.5f on the block" %
                         (pin, transition, side, value, figure[side]))
    return figure[side + "_derated"]


def main():
    parser = argparse.ArgumentParser(description="Move the arcs of a timing model by the block's derates.")
    parser.add_argument("model", help="timing model without derates")
    parser.add_argument("derates", help="what the derates change in each arc, from views.tcl")
    parser.add_argument("derated", help="model to write")
    parser.add_argument("--side", required=True, choices=("late", "early"),
                        help="late: clock-to-output arcs of the latest paths; early: of the earliest")
    args = parser.parse_args()

    try:
        inputs, outputs, clocks = read_derates(args.derates)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 1
    with open(args.model) as source:
        lines = source.read().split("\n")

    side = "latest" if args.side == "late" else "earliest"
    out = []
    pin = related = kind = table = None
    depth = 0
    pin_depth = timing_depth = None
    counts = {"setup": 0, "hold": 0, "output": 0, "tree": 0}
    largest = {"setup": 0.0, "hold": 0.0}
    noted = False
    try:
        for line in lines:
            match = PIN.match(line)
            if match:
                pin, pin_depth = match.group(2), depth
            if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                related = kind = None
                timing_depth = depth
            found = re.match(r'^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;', line)
            if found and timing_depth is not None:
                related = found.group(1)
            found = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found and timing_depth is not None:
                kind = found.group(1)
                if kind not in CHECKS and kind not in EDGES and kind not in TREES:
                    raise ValueError("%s: timing type %s is not handled" % (pin, kind))
            found = TABLE.match(line)
            if found:
                table = found.group(1)
            found = COMMENT.match(line)
            if found and depth == 1 and not noted:
                line = '%s"%s"%s' % (found.group(1), NOTE, found.group(2))
                noted = True

            values = VALUES.match(line)
            if values and table and pin and timing_depth is not None:
                numbers = [float(text) for text in values.group(2).split(",")]
                if kind in CHECKS and table in ("rise_constraint", "fall_constraint"):
                    shift = check_shift(inputs, pin, related, CHECKS[kind], table)
                    numbers = [value + shift for value in numbers]
                    counts[CHECKS[kind]] += 1
                    if abs(shift) > abs(largest[CHECKS[kind]]):
                        largest[CHECKS[kind]] = shift
                elif kind in EDGES and table in ("cell_rise", "cell_fall"):
                    ratio = output_ratio(outputs, pin, related, EDGES[kind], table, side)
                    numbers = [value * ratio for value in numbers]
                    counts["output"] += 1
                elif kind in TREES and table in ("cell_rise", "cell_fall"):
                    if len(numbers) != 1:
                        raise ValueError("%s %s: clock tree table of %d values" % (pin, kind, len(numbers)))
                    numbers = [tree_value(clocks, pin, TREES[kind], table, numbers[0])]
                    counts["tree"] += 1
                elif table not in ("rise_transition", "fall_transition"):
                    raise ValueError("%s %s: table %s is not handled" % (pin, kind, table))
                line = values.group(1) + ",".join("%.5f" % value for value in numbers) + values.group(3)
            if values:
                table = None
            depth += line.count("{") - line.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = related = kind = None
            if pin_depth is not None and depth <= pin_depth:
                pin = pin_depth = None
            out.append(line)
    except ValueError as error:
        print("ERROR %s" % error)
        return 1
    if not noted:
        print("ERROR %s has no library comment to note the derates in" % args.model)
        return 1
    if min(counts.values()) == 0:
        print("ERROR %s: no %s tables" % (args.model, ", ".join(name for name in counts if counts[name] == 0)))
        return 1
    with open(args.derated, "w") as target:
        target.write("\n".join(out))
    print("derated model %s: %d setup and %d hold tables shifted (largest %+.2f and %+.2f ps), "
          "%d clock-to-output tables scaled to the %s arrival, %d clock tree values" %
          (args.derated, counts["setup"], counts["hold"], largest["setup"], largest["hold"], counts["output"],
           side, counts["tree"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
