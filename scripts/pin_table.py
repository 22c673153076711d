#!/usr/bin/env python3
# =============================================================================
# pin_table.py : pin tables by edge for the integration notes
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

EDGE_TOLERANCE_UM = 0.01
EDGES = [("north", "x", "west to east"), ("east", "y", "south to north"),
         ("south", "x", "west to east"), ("west", "y", "south to north")]


# =============================================================================
# Database dump, run inside openroad -python
# =============================================================================

def dump_database(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    data = {"block": block.getName(), "die": rect(block.getDieArea()), "core": rect(block.getCoreArea()),
            "pins": [], "obstructions": []}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append({"layer": box.getTechLayer().getName(), "box": rect(box)})
        data["pins"].append({"name": bterm.getName(), "type": bterm.getSigType(),
                             "direction": bterm.getIoType(), "shapes": shapes})
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        data["obstructions"].append({"layer": box.getTechLayer().getName(), "box": rect(box)})
    with open(json_path, "w") as out:
        json.dump(data, out)


# =============================================================================
# Tables
# =============================================================================

def number(value):
    return f"{value:.3f}"


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def series(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def edge_of(box, die):
    if box[3] >= die[3] - EDGE_TOLERANCE_UM:
        return "north"
    if box[1] <= die[1] + EDGE_TOLERANCE_UM:
        return "south"
    if box[2] >= die[2] - EDGE_TOLERANCE_UM:
        return "east"
    if box[0] <= die[0] + EDGE_TOLERANCE_UM:
        return "west"
    return "inside"


def bus_name(base, indices):
    if not indices:
        return f"``{base}``"
    low, high = min(indices), max(indices)
    if high == low:
        return f"``{base}[{low}]``"
    if sorted(indices) == list(range(low, high + 1)):
        return f"``{base}[{high}:{low}]``"
    return f"``{base}[...]`` ({len(indices)} bits)"


def signal_sections(data):
    die = data["die"]
    groups = defaultdict(lambda: {"names": set(), "indices": [], "layers": set(), "positions": [], "direction": ""})
    shapes = defaultdict(int)
    stray = []
    for pin in data["pins"]:
        if pin["type"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        for shape in pin["shapes"]:
            edge = edge_of(shape["box"], die)
            if edge == "inside":
                stray.append(pin["name"])
                continue
            axis = 0 if edge in ("north", "south") else 1
            box = shape["box"]
            group = groups[(edge, base)]
            if index is not None and pin["name"] not in group["names"]:
                group["indices"].append(index)
            group["names"].add(pin["name"])
            group["layers"].add(shape["layer"])
            group["positions"].append((box[axis] + box[axis + 2]) / 2)
            group["direction"] = pin["direction"].lower()
            across = box[2] - box[0] if axis == 0 else box[3] - box[1]
            depth = box[3] - box[1] if axis == 0 else box[2] - box[0]
            shapes[(shape["layer"], round(across, 3), round(depth, 3))] += 1

    lines = []
    for edge, axis, order in EDGES:
        rows = []
        count = 0
        layers = set()
        positions = []
        for (group_edge, base), group in groups.items():
            if group_edge != edge:
                continue
            pins = len(group["names"])
            count += pins
            layers |= group["layers"]
            positions += group["positions"]
            rows.append((min(group["positions"]), [bus_name(base, group["indices"]), group["direction"], str(pins),
                                                   ", ".join(sorted(group["layers"])),
                                                   number(min(group["positions"])), number(max(group["positions"]))]))
        if not rows:
            lines += [f"The {edge} edge carries no signal pin.", ""]
            continue
        rows.sort(key=lambda item: (item[0], item[1][0]))
        lines += [f"The {edge} edge carries {count} signal pins on {series(sorted(layers))}, with centres from "
                  f"{axis} = {number(min(positions))} um to {number(max(positions))} um. They are listed from "
                  f"{order} by their first pin in the following table.", ""]
        lines += list_table(["Pins", "Direction", "Count", "Layers", f"First {axis} (um)", f"Last {axis} (um)"],
                            [row for _, row in rows], [34, 12, 10, 12, 16, 16])

    lines += ["The signal pin shapes are given in the following table, as width along the edge and depth into the "
              "block.", ""]
    lines += list_table(["Layer", "Width (um)", "Depth (um)", "Pins"],
                        [[layer, number(across), number(depth), str(total)]
                         for (layer, across, depth), total in sorted(shapes.items())], [25, 25, 25, 25])
    return lines, stray


def supply_section(data):
    rows = []
    for pin in sorted(data["pins"], key=lambda item: item["name"]):
        if pin["type"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape["layer"]].append(shape["box"])
        for layer, boxes in sorted(by_layer.items()):
            horizontal = sum(b[2] - b[0] > b[3] - b[1] for b in boxes) * 2 > len(boxes)
            axis = 1 if horizontal else 0
            centres = sorted((b[axis] + b[axis + 2]) / 2 for b in boxes)
            widths = sorted(round(b[axis + 2] - b[axis], 3) for b in boxes)
            pitches = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            span = (min(b[1 - axis] for b in boxes), max(b[3 - axis] for b in boxes))
            pitch = number(pitches[len(pitches) // 2]) if pitches else "single"
            width = number(widths[len(widths) // 2])
            if widths[0] != widths[-1]:
                width += f" ({number(widths[0])} to {number(widths[-1])})"
            direction = "horizontal" if horizontal else "vertical"
            rows.append([f"``{pin['name']}``", layer, direction, str(len(boxes)), width, pitch,
                         f"{'y' if horizontal else 'x'} = {number(centres[0])} to {number(centres[-1])}",
                         f"{'x' if horizontal else 'y'} = {number(span[0])} to {number(span[1])}"])
    if not rows:
        return ["The block has no supply pins in this database.", ""]
    lines = ["The supply pins are given in the following table. Width and pitch are the median of the straps, "
             "and the pitch is between straps of the same net.", ""]
    return lines + list_table(["Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Centres (um)",
                               "Extent (um)"], rows, [10, 8, 12, 8, 14, 10, 19, 19])


def outline_section(data):
    die, core = data["die"], data["core"]
    rows = [["Outline", f"{number(die[0])}, {number(die[1])}", f"{number(die[2])}, {number(die[3])}",
             f"{number(die[2] - die[0])} x {number(die[3] - die[1])}", "cell boundary"],
            ["Core", f"{number(core[0])}, {number(core[1])}", f"{number(core[2])}, {number(core[3])}",
             f"{number(core[2] - core[0])} x {number(core[3] - core[1])}", "rows"]]
    boxes = defaultdict(list)
    for obstruction in data["obstructions"]:
        boxes[tuple(round(v, 3) for v in obstruction["box"])].append(obstruction["layer"])
    for box, layers in sorted(boxes.items()):
        layers = sorted(set(layers), key=lambda name: (len(name), name))
        rows.append(["Obstruction", f"{number(box[0])}, {number(box[1])}", f"{number(box[2])}, {number(box[3])}",
                     f"{number(box[2] - box[0])} x {number(box[3] - box[1])}", " ".join(layers)])
    lines = [f"The outline of ``{data['block']}``, its core and the obstructions of the layout are given in the "
             "following table, in um from the south-west corner of the outline.", ""]
    return lines + list_table(["Item", "Lower left", "Upper right", "Size", "Layers"], rows, [16, 20, 20, 22, 22])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of a routed block as an .rst include.")
    parser.add_argument("--odb", required=True, help="database with placed pins")
    parser.add_argument("--name", required=True, help="revision name; the include is doc/generated/pins_NAME.rst")
    parser.add_argument("--out", help="include to write in place of doc/generated/pins_NAME.rst")
    parser.add_argument("--write-dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.write_dump:
        dump_database(args.odb, args.write_dump)
        return 0

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if not os.path.isfile(args.odb):
        print(f"PIN TABLE FAIL: database {args.odb} is missing")
        return 1
    with tempfile.TemporaryDirectory() as work:
        json_path = os.path.join(work, "pins.json")
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                   "--odb", os.path.abspath(args.odb), "--name", args.name, "--write-dump", json_path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"PIN TABLE FAIL: openroad did not run: {error}")
            return 1
        if result.returncode != 0 or not os.path.isfile(json_path):
            tail = (result.stderr.strip() or result.stdout.strip() or "no output").splitlines()[-1]
            print(f"PIN TABLE FAIL: database dump failed: {tail}")
            return 1
        with open(json_path) as source:
            data = json.load(source)

    source = os.path.relpath(os.path.abspath(args.odb), project)
    signals, stray = signal_sections(data)
    if stray:
        print(f"PIN TABLE FAIL: {len(stray)} pins lie on no edge, first {stray[0]}")
        return 1

    lines = [f".. Generated by scripts/pin_table.py --name {args.name}; run it again rather than editing.", "",
             f"The tables of this part are generated by ``scripts/pin_table.py`` from ``{source}``, "
             f"revision ``{args.name}``.", ""]
    lines += outline_section(data) + supply_section(data) + signals
    out = args.out or os.path.join(project, "doc", "generated", f"pins_{args.name}.rst")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    signal_count = sum(1 for pin in data["pins"] if pin["type"] not in ("POWER", "GROUND"))
    print(f"PIN TABLE {args.name}: {signal_count} signal pins written to {os.path.relpath(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
