#!/usr/bin/env python3
# =============================================================================
# early_model.py : early timing model from the late one
# =============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
PIN = re.compile(r'^(\s*)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$')
EDGES = {"rising_edge": "^", "falling_edge": "v"}


def read_spread(path):
    spread = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError("%s line %d: %d fields, 7 expected" % (path, number, len(fields)))
            port, clock, edge = fields[:3]
            numbers = {}
            for key, text in zip(("rise_min", "rise_max", "fall_min", "fall_max"), fields[3:]):
                numbers[key] = float(text) if NUMBER.match(text) else None
            spread[(port.strip("{}").replace("\\", ""), clock, edge)] = numbers
    return spread


def shift(numbers, transition, where):
    low, high = numbers[transition + "_min"], numbers[transition + "_max"]
    if low is None or high is None:
        raise ValueError("%s: no %s arrival at the port" % (where, transition))
    if high < low:
        raise ValueError("%s: %s latest arrival %.4f before earliest %.4f" % (where, transition, high, low))
    return high - low


def main():
    parser = argparse.ArgumentParser(description="Lower each clock-to-output arc by its path spread.")
    parser.add_argument("late", help="timing model from write_timing_model")
    parser.add_argument("spread", help="earliest and latest arrival at each output")
    parser.add_argument("early", help="early model to write")
    args = parser.parse_args()

    try:
        spread = read_spread(args.spread)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 1
    with open(args.late) as source:
        lines = source.read().split("\n")

    # Walk the groups: library name, pin, timing group and its tables
    out = []
    pin = related = kind = table = None
    depth = 0
    pin_depth = timing_depth = None
    lowered = 0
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
            found = re.match(r"^\s*(cell_rise|cell_fall)\s*\(", line)
            if found:
                table = found.group(1)
            found = re.match(r'^(\s*library\s*\(\s*)"?([^")\s]+)"?(\s*\)\s*\{.*)$', line)
            if found:
                line = "%s%s_early%s" % (found.group(1), found.group(2), found.group(3))
            values = VALUES.match(line)
            if values and table and kind in EDGES and pin:
                where = "%s from %s %s" % (pin, related, EDGES[kind])
                key = (pin, related, EDGES[kind])
                if key not in spread:
                    raise ValueError("%s: no arrival of that clock edge at the port" % where)
                amount = shift(spread[key], "rise" if table == "cell_rise" else "fall", where)
                numbers = [float(text) - amount for text in values.group(2).split(",")]
                line = values.group(1) + ",".join("%.5f" % number for number in numbers) + values.group(3)
                lowered += 1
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
    if lowered == 0:
        print("ERROR %s has no clock-to-output table" % args.late)
        return 1
    with open(args.early, "w") as target:
        target.write("\n".join(out))
    print("early model %s: %d clock-to-output tables lowered" % (args.early, lowered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
