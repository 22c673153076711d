#!/usr/bin/env python3
# =============================================================================
# pin_compare.py : kept pins of the narrow revision against the base
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

KEPT_SIDES = ("north", "south", "west")


# =============================================================================
# Pins of a database, run inside openroad -python
# =============================================================================

def dump_database(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    data = {"dbu": block.getDbUnitsPerMicron(), "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "pins": {}}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        data["pins"][bterm.getName()] = sorted(shapes)
    with open(json_path, "w") as out:
        json.dump(data, out)


def read_database(path, build, label):
    os.makedirs(build, exist_ok=True)
    json_path = os.path.join(build, label + "_pins.json")
    if os.path.exists(json_path):
        os.remove(json_path)
    command = ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__),
               "--write-dump", json_path, "--odb", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(json_path):
        raise RuntimeError("pin dump of %s failed: %s" % (path, (result.stderr.strip().splitlines() or ["no output"])[-1]))
    with open(json_path) as source:
        return json.load(source)


# =============================================================================
# Pins of a DEF file
# =============================================================================

# Corner (x, y) of a shape relative to the pin's origin, by orientation
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+" + POINT + r"\s*" + POINT, text)
    section = re.search(r"\bPINS\s+\d+\s*;(.*?)\bEND\s+PINS\b", text, re.S)
    if not (units and die and section):
        raise RuntimeError("%s has no UNITS, DIEAREA or PINS section" % path)
    data = {"dbu": int(units.group(1)), "die": [int(v) for v in die.groups()], "pins": {}}
    for statement in re.findall(r"-\s+(.*?);", section.group(1), re.S):
        name = statement.split()[0].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+" + POINT + r"\s*" + POINT, port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s*(\w+)", port)
            if not layers:
                continue
            if not place:
                raise RuntimeError("pin %s of %s has shapes but no place" % (name, path))
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in layers:
                corners = [ORIENT[orient](int(x1), int(y1)), ORIENT[orient](int(x2), int(y2))]
                xs = sorted(origin_x + c[0] for c in corners)
                ys = sorted(origin_y + c[1] for c in corners)
                shapes.append([layer, xs[0], ys[0], xs[1], ys[1]])
        data["pins"][name] = sorted(shapes)
    return data


# =============================================================================
# Comparison
# =============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, passed, name, text):
        if not passed:
            self.failed += 1
        print("%-4s %-14s %s" % ("PASS" if passed else "FAIL", name, text))


def side_of(shapes, die):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x2 == die[2]:
            sides.add("east")
        elif x1 == die[0]:
            sides.add("west")
        elif y2 == die[3]:
            sides.add("north")
        elif y1 == die[1]:
            sides.add("south")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else "unplaced" if not sides else "mixed"


def microns(value, data):
    return "%.3f" % (value / data["dbu"])


def first(names):
    return " (%s)" % names[0] if names else ""


def compare(report, base, narrow):
    base_die, die = base["die"], narrow["die"]
    same_frame = base["dbu"] == narrow["dbu"] and base_die[0] == die[0] and base_die[1] == die[1] and base_die[3] == die[3]
    report.line(same_frame, "outline", "base %s x %s um, narrow %s x %s um, same west edge and height" %
                (microns(base_die[2] - base_die[0], base), microns(base_die[3] - base_die[1], base),
                 microns(die[2] - die[0], narrow), microns(die[3] - die[1], narrow)) if same_frame
                else "database unit, west edge or height differ")

    missing = sorted(set(base["pins"]) - set(narrow["pins"]))
    extra = sorted(set(narrow["pins"]) - set(base["pins"]))
    report.line(not missing and not extra, "pin names",
                "%d pins, %d missing, %d extra%s" % (len(base["pins"]), len(missing), len(extra), first(missing + extra)))

    names = sorted(set(base["pins"]) & set(narrow["pins"]))
    base_side = {n: side_of(base["pins"][n], base_die) for n in names}
    side = {n: side_of(narrow["pins"][n], die) for n in names}
    moved_side = [n for n in names if base_side[n] != side[n]]
    report.line(not moved_side and all(s in KEPT_SIDES + ("east",) for s in base_side.values()), "sides",
                "%d pins on another side or off the edge%s" % (len(moved_side), first(moved_side)))

    # North, south and west: every shape equal
    for kept in KEPT_SIDES:
        group = [n for n in names if base_side[n] == kept]
        moved = [n for n in group if base["pins"][n] != narrow["pins"][n]]
        text = "%d pins, %d differ in place, shape or layer" % (len(group), len(moved))
        if moved:
            text += ", first %s (base %s, narrow %s)" % (moved[0], base["pins"][moved[0]], narrow["pins"][moved[0]])
        report.line(bool(group) and not moved, kept, text)

    # East: order from south to north, and layers
    def east_order(data, sides):
        group = [n for n in names if sides[n] == "east"]
        return sorted(group, key=lambda n: (min(s[2] for s in data["pins"][n]), min(s[1] for s in data["pins"][n]), n))
    base_east = east_order(base, base_side)
    east = east_order(narrow, side)
    swapped = [a for a, b in zip(base_east, east) if a != b]
    report.line(bool(base_east) and base_east == east, "east order",
                "%d pins south to north%s" % (len(base_east), ", first difference%s" % first(swapped) if swapped or
                                              len(base_east) != len(east) else " in the base's order"))
    relayered = [n for n in base_east if sorted(s[0] for s in base["pins"][n]) != sorted(s[0] for s in narrow["pins"][n])]
    report.line(not relayered, "east layers", "%d pins on another layer%s" % (len(relayered), first(relayered)))

    # North and south clear of the east tenth of the narrow outline
    tenth = die[2] - (die[2] - die[0]) / 10.0
    inside = [n for n in names if side[n] in ("north", "south") and max(s[3] for s in narrow["pins"][n]) > tenth]
    report.line(not inside, "east tenth", "north and south pins east of %s um: %d%s" %
                (microns(tenth, narrow), len(inside), first(inside)))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Kept pins of betanzos_dmc_narrow against the base.")
    parser.add_argument("--base", help="base database (.odb) or DEF")
    parser.add_argument("--narrow", help="narrow database (.odb) or DEF")
    parser.add_argument("--build", default="build/owncheck/pin_compare", help="folder for the pin dumps")
    parser.add_argument("--odb", help=argparse.SUPPRESS)
    parser.add_argument("--write-dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.write_dump:
        dump_database(args.odb, args.write_dump)
        return 0

    report = Report()
    layouts = []
    for label, path in (("base", args.base), ("narrow", args.narrow)):
        try:
            if not path or not os.path.isfile(path):
                raise RuntimeError("%s database %s is missing" % (label, path))
            layouts.append(read_def(path) if path.endswith(".def") else read_database(path, args.build, label))
        except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            report.line(False, "inputs", str(error))
            print("PIN COMPARE FAIL (inputs)")
            return 1
    compare(report, *layouts)
    print("PIN COMPARE %s (%d failed)" % ("PASS" if report.failed == 0 else "FAIL", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
