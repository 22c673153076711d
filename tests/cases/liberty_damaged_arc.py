#!/usr/bin/env python3
# =============================================================================
# liberty_damaged_arc.py : model Liberty with one arc scaled
# =============================================================================

import argparse
import re
import sys

TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0 and "}" in lines[index]:
            return index
    raise ValueError("group at line %d is not closed" % (start + 1))


def find_arc(lines, pin, related, kind):
    start = next((index for index, line in enumerate(lines)
                  if re.match(r'^\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), line)), None)
    if start is None:
        return None
    end = group_end(lines, start)
    for index in range(start, end):
        if not re.match(r"^\s*timing\s*\(", lines[index]):
            continue
        arc_end = group_end(lines, index)
        body = "\n".join(lines[index:arc_end])
        if re.search(r'related_pin\s*:\s*"%s"' % re.escape(related), body) and \
                re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(kind), body):
            return index, arc_end
    return None


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty model with the tables of one arc scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="rq0_req_valid")
    parser.add_argument("--related", default="clk")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--factor", type=float, default=1.5)
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.read().split("\n")
    arc = find_arc(lines, args.pin, args.related, args.timing_type)
    if arc is None:
        print("ERROR %s has no %s arc from %s to %s" % (args.source, args.timing_type, args.related, args.pin))
        return 1

    # Every value of the arc's delay or constraint tables
    scaled = 0
    index = arc[0]
    while index < arc[1]:
        if TABLE.match(lines[index]):
            end = group_end(lines, index)
            table = "\n".join(lines[index:end + 1])
            table = VALUES.sub(lambda values: "values(%s);" % NUMBER.sub(
                lambda number: "%.5f" % (float(number.group(0)) * args.factor), values.group(1)), table)
            lines[index:end + 1] = table.split("\n")
            scaled += 1
            index = end
        index += 1
    if scaled == 0:
        print("ERROR the %s arc from %s to %s has no table" % (args.timing_type, args.related, args.pin))
        return 1

    with open(args.target, "w") as out:
        out.write("\n".join(lines))
    print("%s: %d tables of the %s arc from %s to %s scaled by %g" %
          (args.target, scaled, args.timing_type, args.related, args.pin, args.factor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
