#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py : floorplan, pin, layer, scan and Vt checks
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SCAN_CHAINS = 16
SLVT_SHARE_LIMIT = 25.0
PIN_CHANNEL_UM = 10.0
EDGE_TOLERANCE_UM = 1.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# =============================================================================
# Database dump, run inside openroad -python
# =============================================================================

def dump_database(odb_path, keepout, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    def overlaps(a, b):
        return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]

    data = {"die": rect(block.getDieArea()), "core": rect(block.getCoreArea()),
            "insts": [], "pins": [], "keepout_supply_shapes": 0, "keepout_signal_wires": 0}

    for inst in block.getInsts():
        master = inst.getMaster()
        data["insts"].append({"name": inst.getName(), "master": master.getName(),
                              "block": master.isBlock(), "orient": inst.getOrient(),
                              "placed": inst.isPlaced(), "box": rect(inst.getBBox())})

    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append({"layer": box.getTechLayer().getName(), "box": rect(box)})
        data["pins"].append({"name": bterm.getName(), "signal": bterm.getSigType() not in ("POWER", "GROUND"),
                             "shapes": shapes})

    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if overlaps(rect(shape), keepout):
                        data["keepout_supply_shapes"] += 1
        elif net.getWire() is not None:
            # dbWire.getBBox returns an optional that the Python binding
            # cannot read, so the wire's shapes are walked instead.
            paths.begin(net.getWire())
            inside = False
            while not inside and paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    if overlaps(rect(path_shape.shape.getBox()), keepout):
                        inside = True
                        break
            data["keepout_signal_wires"] += inside

    data["chains"] = trace_chains(block)
    with open(json_path, "w") as out:
        json.dump(data, out)


def trace_chains(block):
    import odb

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    clock_ports = {}

    def clock_port(net):
        key = net.getName()
        if key in clock_ports:
            return clock_ports[key]
        port = ""
        for bterm in net.getBTerms():
            port = bterm.getName()
        if not port:
            driver = driver_of(net)
            if driver is not None:
                inst = driver.getInst()
                master = inst.getMaster().getName()
                source = "CLK" if master.startswith("ICG") else "A"
                if re.match(r"^(ICG|BUF|INV|CKINV|HB)", master):
                    pin = inst.findITerm(source)
                    if pin is not None and pin.getNet() is not None:
                        port = clock_port(pin.getNet())
        clock_ports[key] = port
        return port

    def is_register(inst):
        return re.match(r"^(SDF|DFF|DHL|DLL)", inst.getMaster().getName()) is not None

    def crossing_sources(inst, domain):
        # Registers of other clock domains within four gates of the flop's
        # data input; which of them a synchronizer takes is decided against
        # the declared crossings when the dump is judged
        sources = set()
        frontier = [inst.findITerm("D").getNet()]
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None:
                    continue
                driver = driver_of(net)
                if driver is None:
                    continue
                source = driver.getInst()
                if is_register(source):
                    clock = source.findITerm("CLK")
                    if clock is not None and clock.getNet() is not None and clock_port(clock.getNet()) != domain:
                        sources.add(source.getName())
                    continue
                for pin in source.getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        following.append(pin.getNet())
            frontier = following
        return sorted(sources)

    def through_buffers(net):
        # The net and every net behind buffers on it, as repair and port
        # buffering leave them
        nets = [net]
        names = {net.getName()}
        for current in nets:
            if len(nets) > 64:
                break
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                    output = inst.findITerm("Y").getNet()
                    if output is not None and output.getName() not in names:
                        names.add(output.getName())
                        nets.append(output)
        return nets

    scan_flops = [inst for inst in block.getInsts() if re.match(r"^SDF[HL]x", inst.getMaster().getName())]
    chained = set()
    chains = []
    for index in range(SCAN_CHAINS):
        chain = {"index": index, "length": 0, "domains": [], "last": "", "last_crossing_sources": [],
                 "ends_at_scan_out": False}
        bterm = block.findBTerm("scan_in[%d]" % index)
        net = bterm.getNet() if bterm is not None else None
        members = []
        while net is not None and len(members) <= len(scan_flops):
            following = None
            for candidate in through_buffers(net):
                for iterm in candidate.getITerms():
                    if iterm.getMTerm().getName() == "SI" and re.match(r"^SDF", iterm.getInst().getMaster().getName()):
                        following = iterm.getInst()
                        break
                if following is not None:
                    break
            if following is None or following.getName() in chained:
                break
            members.append(following)
            chained.add(following.getName())
            net = following.findITerm("QN").getNet()
        if members:
            last = members[-1]
            domains = sorted({clock_port(m.findITerm("CLK").getNet()) for m in members})
            chain["length"] = len(members)
            chain["domains"] = domains
            chain["last"] = last.getName()
            chain["last_crossing_sources"] = crossing_sources(last, domains[0])
            ends = [b.getName() for n in through_buffers(last.findITerm("QN").getNet()) for b in n.getBTerms()]
            chain["ends_at_scan_out"] = ("scan_out[%d]" % index) in ends
        chains.append(chain)
    return {"chains": chains, "scan_flops": len(scan_flops), "chained": len(chained)}


# =============================================================================
# Settings
# =============================================================================

def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def evaluate(value, settings):
    # Expands $(NAME) and the awk products of config.mk that the check needs
    def expand(match):
        return evaluate(settings.get(match.group(1), ""), settings)
    return re.sub(r"\$\(([A-Z0-9_]+)\)", expand, value)


def outline(settings):
    width = float(evaluate(settings.get("DIE_WIDTH", "0"), settings))
    height = float(evaluate(settings.get("DIE_HEIGHT", "0"), settings))
    return width, height


def numbers(name, settings, count):
    # A setting of plain numbers, or None where it is computed by make
    try:
        values = [float(v) for v in evaluate(settings.get(name, ""), settings).split()]
    except ValueError:
        return None
    return values if len(values) == count else None


# =============================================================================
# Checks
# =============================================================================

# A miss whose key (floorplan_check_ITEM, with _narrow for the narrow
# revision) stands in the pending list is printed as OPEN and does not fail
# the run, as sign-off treats its own pending items. Every other miss fails.
class Report:
    def __init__(self, pending=(), suffix=""):
        self.failed = 0
        self.open = 0
        self.pending = set(pending)
        self.suffix = suffix

    def line(self, passed, name, text):
        key = "floorplan_check_" + name.replace(" ", "_").replace("-", "_") + self.suffix
        if passed:
            status = "PASS"
        elif key in self.pending:
            status = "OPEN"
            self.open += 1
            text += " (pending: %s)" % key
        else:
            status = "FAIL"
            self.failed += 1
        print("%-4s %-22s %s" % (status, name, text))


def read_pending(path):
    keys = []
    if os.path.isfile(path):
        with open(path) as source:
            for line in source:
                if line.strip() and not line.startswith("#"):
                    keys.append(line.split()[0])
    return keys


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def intersection(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def check_utilization(report, data, settings, keepout, routed):
    cells = sum(area(i["box"]) for i in data["insts"] if not i["block"] and not NOT_COUNTED.match(i["master"]))
    macros = sum(area(i["box"]) for i in data["insts"] if i["block"])
    free = area(data["core"]) - area(intersection(data["core"], keepout))
    percent = 100.0 * (cells + macros) / free
    text = "%.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" % (percent, cells, macros, free)
    if settings.get("DMC_TRIAL_OUTLINE", "0") == "1":
        report.line(True, "utilization", text + ", trial outline, not judged")
    elif routed:
        report.line(True, "utilization", text + ", routed layout, judged on the placed one")
    else:
        target = float(settings.get("DMC_UTILIZATION_TARGET", "50"))
        report.line(abs(percent - target) <= 1.0, "utilization", text + ", target %.0f%% +-1" % target)


def check_keepout(report, data, keepout):
    cells = [i["name"] for i in data["insts"] if overlap(i["box"], keepout)]
    pins = [p["name"] for p in data["pins"] for s in p["shapes"] if overlap(s["box"], keepout)]
    report.line(not cells, "keep-out cells", "%d instances inside" % len(cells) + (" (%s)" % cells[0] if cells else ""))
    report.line(not pins, "keep-out pins", "%d pins inside" % len(pins) + (" (%s)" % pins[0] if pins else ""))
    report.line(data["keepout_supply_shapes"] == 0, "keep-out grid",
                "%d supply shapes inside" % data["keepout_supply_shapes"])
    report.line(data["keepout_signal_wires"] == 0, "keep-out wires",
                "%d signal nets with wires inside" % data["keepout_signal_wires"])


def pin_side(shape, die):
    box = shape["box"]
    distances = {"north": die[3] - box[3], "south": box[1] - die[1], "west": box[0] - die[0], "east": die[2] - box[2]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def check_pins(report, data, keepout, east_limit):
    die = data["die"]
    height = die[3] - die[1]
    groups = {}
    for pin in data["pins"]:
        if not pin["signal"]:
            continue
        if not pin["shapes"]:
            groups.setdefault("unplaced", []).append((pin["name"], None, None, None))
            continue
        shape = pin["shapes"][0]
        x = (shape["box"][0] + shape["box"][2]) / 2
        y = (shape["box"][1] + shape["box"][3]) / 2
        name = pin["name"]
        match = re.match(r"^(rq\d|dfi\d)_", name)
        if match:
            key = match.group(1)
        elif name in ("clk", "rst_n"):
            key = "clock"
        elif re.match(r"^(csr_|err_|reg_clk$|reg_rst_n$)", name):
            key = "register"
        elif re.match(r"^(scan_|test_mode$)", name):
            key = "test"
        else:
            key = "other"
        groups.setdefault(key, []).append((name, pin_side(shape, die), x, y, shape["layer"]))

    def judge(name, keys, side, rule, text):
        members = [m for k in keys for m in groups.get(k, [])]
        if not members:
            report.line(False, name, "no pins found")
            return
        wrong = [m for m in members if m[1] != side or not rule(m)]
        report.line(not wrong, name, "%d pins, %s" % (len(members), text) +
                    ("; %d misplaced, first %s" % (len(wrong), wrong[0][0]) if wrong else ""))

    report.line(not groups.get("unplaced") and not groups.get("other"), "pins placed",
                "%d unplaced, %d of no interface" % (len(groups.get("unplaced", [])), len(groups.get("other", []))))
    judge("pins north", ["rq%d" % n for n in range(8)], "north",
          lambda m: m[2] < east_limit and m[4] in ("M5", "M7"), "west of %.2f um on M5 and M7" % east_limit)
    order = [(max(m[2] for m in groups.get("rq%d" % n, [(0, 0, 0, 0)])),
              min(m[2] for m in groups.get("rq%d" % n, [(0, 0, 0, 0)]))) for n in range(8)]
    ordered = all(order[n][0] <= order[n + 1][1] for n in range(7))
    report.line(ordered, "pins north groups", "requestor groups %s west to east" % ("in order" if ordered else "not in order"))
    judge("pins south DFI", ["dfi0", "dfi1"], "south",
          lambda m: keepout[2] <= m[2] < east_limit, "between %.2f and %.2f um" % (keepout[2], east_limit))
    dfi_ordered = max([m[2] for m in groups.get("dfi0", [(0, 0, 0, 0)])]) <= min([m[2] for m in groups.get("dfi1", [(0, 0, 1e9, 0)])])
    report.line(dfi_ordered, "pins south order", "dfi0 %s of dfi1" % ("west" if dfi_ordered else "not west"))
    judge("pins clock", ["clock"], "south",
          lambda m: keepout[2] <= m[2] <= keepout[2] + 10.0, "within 10 um east of the keep-out")
    judge("pins east", ["register"], "east",
          lambda m: 0.3 * height <= m[3] <= 0.7 * height, "register port and errors at mid-height")
    judge("pins west", ["test"], "west",
          lambda m: m[3] >= keepout[3], "test ports above the keep-out")


def check_macros(report, data, keepout):
    die = data["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    macros = [i for i in data["insts"] if i["block"]]
    problems = []

    def channel_of(inst):
        match = re.search(r"u_channel([01])", inst["name"])
        return int(match.group(1)) if match else -1

    # The channels meet at the spine, between the two stacks of way macros.
    # It is the die's centre line in the base and lies east of it in the
    # narrow revision.
    ways = {c: [m["box"] for m in macros if m["master"] == "fakeram7_64x256" and channel_of(m) == c] for c in (0, 1)}
    centre = (max(b[2] for b in ways[0]) + min(b[0] for b in ways[1])) / 2 if ways[0] and ways[1] else width / 2

    expected = {"fakeram7_64x256": 4, "fakeram7_64x21": 4, "fakeregfile_128x64": 4}
    for master, count in expected.items():
        found = [m for m in macros if m["master"] == master]
        if len(found) != count:
            problems.append("%d %s, %d expected" % (len(found), master, count))
    for macro in macros:
        box = macro["box"]
        channel = channel_of(macro)
        west = box[2] <= centre + EDGE_TOLERANCE_UM
        east = box[0] >= centre - EDGE_TOLERANCE_UM
        if not macro["placed"]:
            problems.append(macro["name"] + " not placed")
            continue
        if abs(round(box[1] / 0.048) * 0.048 - box[1]) > 1e-4:
            problems.append(macro["name"] + " pins off the M4 tracks")
        if channel not in (0, 1):
            problems.append(macro["name"] + " in no channel")
            continue
        pins_west = macro["orient"] == "R0"
        if macro["master"] == "fakeram7_64x256":
            if not (0.17 * height - EDGE_TOLERANCE_UM <= box[1] and box[3] <= 0.80 * height + EDGE_TOLERANCE_UM):
                problems.append(macro["name"] + " outside the spine band 0.17 H to 0.80 H")
            if (channel == 0) != pins_west or not (west if channel == 0 else east):
                problems.append(macro["name"] + " in the wrong half or orientation " + macro["orient"])
        elif macro["master"] == "fakeram7_64x21":
            if box[3] > 0.17 * height + EDGE_TOLERANCE_UM:
                problems.append(macro["name"] + " not south of the spine")
            if (channel == 0) != pins_west or not (west if channel == 0 else east):
                problems.append(macro["name"] + " in the wrong half or orientation " + macro["orient"])
        elif macro["master"] == "fakeregfile_128x64":
            middle = (box[1] + box[3]) / 2
            if channel == 0 and (macro["orient"] != "MY" or box[0] > data["core"][0] + EDGE_TOLERANCE_UM or box[1] < keepout[3]):
                problems.append(macro["name"] + " not on the west edge above the keep-out, pins east")
            if channel == 1 and (macro["orient"] != "R0" or box[2] < data["core"][2] - EDGE_TOLERANCE_UM):
                problems.append(macro["name"] + " not on the east edge, pins west")
            if not 0.25 * height <= middle <= 0.75 * height:
                problems.append(macro["name"] + " not at mid-height")
        if macro["orient"] not in ("R0", "MY"):
            problems.append(macro["name"] + " orientation " + macro["orient"])
            continue
        channel_box = ([box[0] - PIN_CHANNEL_UM, box[1], box[0], box[3]] if pins_west
                       else [box[2], box[1], box[2] + PIN_CHANNEL_UM, box[3]])
        for other in macros:
            if other is not macro and overlap(channel_box, other["box"]):
                problems.append("%s blocks the pin channel of %s" % (other["name"], macro["name"]))
            if other is not macro and overlap(box, other["box"]):
                problems.append("%s overlaps %s" % (other["name"], macro["name"]))
    report.line(not problems, "macros", "%d macros, orientation, regions and %.0f um pin channels" % (len(macros), PIN_CHANNEL_UM) +
                ("; %s" % problems[0] + (" and %d more" % (len(problems) - 1) if len(problems) > 1 else "") if problems else ""))


def check_layers(report, data, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.line(top == "M7", "routing layer", "MAX_ROUTING_LAYER %s, M7 required" % (top or "not set"))
    above = [p["name"] for p in data["pins"] if p["signal"] for s in p["shapes"]
             if s["layer"] in LAYER_ORDER and LAYER_ORDER.index(s["layer"]) > LAYER_ORDER.index("M7")]
    report.line(not above, "pin layers", "%d signal pins above M7" % len(above) + (" (%s)" % above[0] if above else ""))


def check_scan(report, data, qualified):
    scan = data.get("chains")
    if not scan:
        report.line(False, "scan chains", "no scan data in the dump")
        return
    chains = scan["chains"]
    complete = [c for c in chains if c["length"] and c["ends_at_scan_out"]]
    report.line(len(complete) == SCAN_CHAINS and scan["chained"] == scan["scan_flops"], "scan chains",
                "%d of %d chains from scan_in to scan_out, %d of %d scan flops chained" %
                (len(complete), SCAN_CHAINS, scan["chained"], scan["scan_flops"]))
    mixed = [c["index"] for c in chains if len(c["domains"]) != 1]
    report.line(not mixed, "scan domains", "chains with more than one clock domain: %s" % (mixed or "none"))
    register_chains = [c["index"] for c in chains if c["domains"] == ["reg_clk"]]
    report.line(len(register_chains) >= 1, "scan reg_clk chain", "reg_clk chains: %s" % (register_chains or "none"))
    # A chain must not end on a synchronizer's first stage (specification,
    # Scan). The last flop's data input is followed back four gates; a
    # register of another clock domain found there makes the flop a
    # synchronizer's first stage unless that register is the source of a
    # declared qualified crossing into it. Such data are held while the
    # receiving domain samples them, so the receiver is no synchronizer.
    # Four gates take in a synchronizer's reset gate and a buffered input.
    # The stitcher (flow/hooks/scan_procs.tcl) reads no declarations and so
    # keeps both kinds of receiver off the chain ends; this check holds the
    # chains to the specification's rule, and the same flop no longer passes
    # or fails by the buffering that a revision's repair put in front of it.
    ends = []
    for chain in chains:
        if "last_crossing_sources" not in chain:
            report.line(False, "scan chain ends", "chain %d has no crossing sources in the dump" % chain["index"])
            return
        unqualified = [source for source in chain["last_crossing_sources"]
                       if not qualified_source(source, chain["last"], qualified)]
        if unqualified:
            ends.append("%d (%s from %s)" % (chain["index"], chain["last"], unqualified[0]))
    report.line(not ends, "scan chain ends", "chains ending on a synchronizer first stage: %s" % (", ".join(ends) or "none"))


def register_match(name, prefix):
    # A flop of a declared register: the name itself, one of its bits or a
    # flop that synthesis named after it
    name = name.replace("\\", "")
    return name == prefix or any(name.startswith(prefix + mark) for mark in ("[", "$", ".", "_reg"))


def qualified_source(source, receiver, qualified):
    for crossing in qualified:
        if any(register_match(source, prefix) for prefix in crossing["from"]):
            if not crossing.get("to") or any(register_match(receiver, prefix) for prefix in crossing["to"]):
                return True
    return False


def read_crossings(path):
    # The qualified crossings of the sign-off configuration
    import tomllib
    with open(path, "rb") as source:
        data = tomllib.load(source)
    return [c for c in data.get("crossing", []) if c.get("scheme") == "qualified"]


def check_slvt(report, data):
    cells = [i["master"] for i in data["insts"] if not i["block"] and not NOT_COUNTED.match(i["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.line(bool(cells) and share <= SLVT_SHARE_LIMIT, "SLVT share",
                "%.1f%% (%d of %d cells), limit %.0f%%" % (share, slvt, len(cells), SLVT_SHARE_LIMIT))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, layer, scan and Vt checks of betanzos_dmc.")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--dump", help="JSON dump to check in place of a database")
    parser.add_argument("--config", required=True, action="append",
                        help="flow/config.mk; a revision gives the base's file and then its own")
    parser.add_argument("--build", default="build/flow/check", help="folder for the dump")
    parser.add_argument("--crossings", help="sign-off configuration whose [[crossing]] entries name the qualified crossings")
    parser.add_argument("--routed", action="store_true", help="routed database: utilization is not judged")
    parser.add_argument("--write-dump", help=argparse.SUPPRESS)
    parser.add_argument("--keepout", help=argparse.SUPPRESS)
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"),
                        help="pending list whose floorplan_check_* rows are reported as open")
    args = parser.parse_args()

    if args.write_dump:
        dump_database(args.odb, [float(v) for v in args.keepout.split()], args.write_dump)
        return 0

    narrow = any("/narrow/" in os.path.abspath(path) for path in args.config)
    report = Report(read_pending(args.pending), "_narrow" if narrow else "")
    settings = {}
    for path in args.config:
        if not os.path.isfile(path):
            report.line(False, "inputs", "config %s is missing" % path)
            return 1
        settings.update(read_config(path))
    width, height = outline(settings)
    if not args.crossings or not os.path.isfile(args.crossings):
        report.line(False, "inputs", "crossing declarations missing: %s" % (args.crossings or "--crossings not given"))
        return 1
    try:
        qualified = read_crossings(args.crossings)
    except Exception as error:
        report.line(False, "inputs", "crossing declarations %s unreadable: %s" % (args.crossings, error))
        return 1

    # A revision states the keep-out and the pin line of the base outline;
    # the base derives them from its own outline.
    keepout = numbers("DMC_KEEPOUT", settings, 4) or [0.0, 0.0, width / 5, height / 4]
    east_limit = (numbers("DMC_PIN_EAST_LIMIT", settings, 1) or [0.82 * width])[0]

    if args.dump:
        json_path = args.dump
    elif args.odb and os.path.isfile(args.odb):
        os.makedirs(args.build, exist_ok=True)
        json_path = os.path.join(args.build, "floorplan_dump.json")
        command = ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__), "--config", args.config[0],
                   "--odb", args.odb, "--write-dump", json_path, "--keepout", " ".join(str(v) for v in keepout)]
        if os.path.exists(json_path):
            os.remove(json_path)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(json_path):
            report.line(False, "inputs", "database dump failed: %s" % (result.stderr.strip().splitlines() or ["no output"])[-1])
            return 1
    else:
        report.line(False, "inputs", "database %s is missing" % args.odb)
        return 1
    if not os.path.isfile(json_path):
        report.line(False, "inputs", "dump %s is missing" % json_path)
        return 1
    with open(json_path) as source:
        data = json.load(source)

    die = data["die"]
    if abs(die[2] - die[0] - width) > 0.01 or abs(die[3] - die[1] - height) > 0.01:
        report.line(False, "outline", "die %.2f x %.2f um, config %.2f x %.2f um" % (die[2] - die[0], die[3] - die[1], width, height))
    else:
        report.line(True, "outline", "die %.2f x %.2f um, keep-out %.2f x %.2f um" % (width, height, keepout[2], keepout[3]))
    check_utilization(report, data, settings, keepout, args.routed)
    check_keepout(report, data, keepout)
    check_pins(report, data, keepout, east_limit)
    check_macros(report, data, keepout)
    check_layers(report, data, settings)
    check_scan(report, data, qualified)
    check_slvt(report, data)
    verdict = "FAIL" if report.failed else ("OPEN" if report.open else "PASS")
    print("FLOORPLAN CHECK %s (%d failed, %d open)" % (verdict, report.failed, report.open))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
