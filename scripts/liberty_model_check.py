#!/usr/bin/env python3
# =============================================================================
# liberty_model_check.py : timing models against the routed block
# =============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT_HOME = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
sys.dont_write_bytecode = True
from sdc_standalone_check import Word, commands  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SESSION_TCL = os.path.join(SCRIPTS, "liberty_model_check.tcl")
CORNER_LIBRARIES = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
SRAM_LIBRARY = re.compile(r"^fake(ram|regfile)")
SUPPLY_PINS = ("VDD", "VSS")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# =============================================================================
# Tolerances
# =============================================================================

# Model slack less flat slack, in ps, allowed either way. What a Liberty
# model of this block cannot hold:
#   clock pin   a lumped load whose arcs were timed from an ideal edge, with
#               no slew axis; the flat block's BUFx4 drives the clock root
#               through its wire. Up to about 10 ps at SS.
#   data pins   the same at each input and output pin, a few fF: 2 ps
#   tables      clock-to-output tables read between load points: 1 ps
#   margin      2 ps
# Nothing is allowed for the derates. The models carry the block's own, and
# the wrapper gives the model's instance the derates that the integration
# notes tell a top level to give it, and no other.
TOLERANCE = {
    "setup":   15.0,
    "hold":    15.0,
    "latency": 15.0,
}

# =============================================================================
# Port groups
# =============================================================================

GROUPS = [
    ("requestor", re.compile(r"^rq\d+_")),
    ("dfi",       re.compile(r"^dfi\d*_")),
    ("error",     re.compile(r"^err_")),
    ("register",  re.compile(r"^csr_")),
    ("scan",      re.compile(r"^scan_(in|out)\[\d+\]$")),
    ("test",      re.compile(r"^(scan_en|test_mode)$")),
    ("resets",    re.compile(r"^(rst_n|reg_rst_n)$")),
]
CLOCK_GROUP = "clocks"
RESET_PORTS = ["rst_n", "reg_rst_n"]


class CheckError(Exception):
    pass


# =============================================================================
# Hand-off SDC to wrapper constraints
# =============================================================================

# The flat block reads the hand-off SDC as written. The wrapper, whose only
# instance is the model, gets it with these changes, and any other command
# that names an object inside the block stops the check:
#   -reference_pin   an input delay counted from the clock arrival at that
#                    pin becomes the same delay plus the pin's latency on
#                    the flat block at this corner (late for -max, early for
#                    -min), counted from the clock port; an output delay the
#                    same less it. The model holds the block's own clock
#                    latency in its arcs.
#   current_design   dropped: it names the block, not the wrapper.
#   SRAM derates     dropped: they name the SRAM lib cells, whose instances
#                    are inside the model, which carries their derates.
#   model derates    added: the model's instance gets MODEL_DERATE as cell
#                    delay and cell check derates, which take the place of
#                    the SDC's global derates on its arcs. The global ones
#                    stay on the wrapper's drivers.
#   exceptions       dropped when they name pins, cells or nets inside the
#                    block, since the model was written under them.
#   reset budget     the set_max_delay from the reset ports loses its
#                    -ignore_clock_latency on both sides: the model's setup
#                    and recovery arcs hold the block's clock latency, which
#                    no exception can take out of them again, so both sides
#                    count it.
#   reset paths      on the flat block timed to register checks only: under
#                    the exception from the reset ports, OpenSTA also ends
#                    paths at gates that test_mode's case analysis blocks,
#                    which a model cannot hold.

# Kept as written
PORT_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_transition",
    "set_clock_latency", "set_clock_groups", "set_driving_cell", "set_load", "set_case_analysis",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_min_capacitance",
    "set_max_fanout", "set_fanout_load", "set_port_fanout_number", "set_units",
}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing"}
DELAYS = {"set_input_delay", "set_output_delay"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
DELAY_FLAGS = {"-clock_fall", "-rise", "-fall", "-max", "-min", "-add_delay", "-level_sensitive"}
INSIDE = {"get_pins", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins"}
QUERY = re.compile(r"^\[\s*(\w+)(.*)\]$", re.S)
CONTINUATION = re.compile(r"\\\n\s*")

REASONS = {
    "design":    "names the block; the wrapper is a design of its own",
    "sram":      "derate on SRAM lib cells, which are inside the model and carried by it",
    "exception": "names objects inside the block; the model was written under it",
    "latency":   "-ignore_clock_latency taken off, on both sides; the model's arcs hold the clock latency",
}


# What the integration notes give a top level for the model's instance,
# early and late, on cell delays and cell checks
MODEL_DERATE = (1.0, 1.0)
MODEL_INSTANCE = "block"


def word_text(word):
    return {"braced": "{%s}", "quoted": '"%s"'}.get(word.kind, "%s") % word.text


def queries(text):
    """(query, argument text) of each object query in a word, lists opened."""
    match = QUERY.match(text.strip())
    if not match:
        return []
    name, rest = match.groups()
    if name != "list":
        return [(name, rest.strip())]
    found = []
    for _, words in commands(rest):
        for word in words:
            inner = queries(word.text)
            if not inner:
                raise CheckError("list member '%s' is no object query" % word.text)
            found += inner
    return found


def query_names(text):
    """Names inside one [get_pins {name}] word, braces removed."""
    found = queries(text)
    if len(found) != 1:
        raise CheckError("'%s' is not one object query" % text)
    names = []
    for _, words in commands(found[0][1]):
        names += [word.text for word in words if not word.text.startswith("-")]
    if len(names) != 1:
        raise CheckError("'%s' names %d objects, not one" % (text, len(names)))
    return names[0]


class Entry:
    """One command of the hand-off SDC and what the wrapper gets of it."""

    def __init__(self, line, text, action, reason="", delay=None):
        self.line = line
        self.text = text
        self.action = action
        self.reason = reason
        self.delay = delay


def parse_delay(line, words):
    name = words[0].text
    options, flags, positional = {}, [], []
    index = 1
    while index < len(words):
        text = words[index].text
        if words[index].kind == "bare" and text in DELAY_OPTIONS:
            if index + 1 >= len(words):
                raise CheckError("line %d: %s without a value" % (line, text))
            options[text] = words[index + 1]
            index += 2
            continue
        if words[index].kind == "bare" and text in DELAY_FLAGS:
            flags.append(text)
        elif words[index].kind == "bare" and text.startswith("-") and not NUMBER.match(text):
            raise CheckError("line %d: %s option %s is not understood" % (line, name, text))
        else:
            positional.append(words[index])
        index += 1
    if len(positional) != 2 or not NUMBER.match(positional[0].text):
        raise CheckError("line %d: %s needs one number and one port list" % (line, name))
    value, targets = positional
    if {query for query, _ in queries(targets.text)} != {"get_ports"}:
        raise CheckError("line %d: %s on objects other than a port list" % (line, name))
    if "-clock" not in options:
        raise CheckError("line %d: %s without a clock" % (line, name))
    return {"command": name, "value": float(value.text), "clock": query_names(options["-clock"].text)
            if options["-clock"].text.startswith("[") else options["-clock"].text,
            "clock_word": word_text(options["-clock"]), "flags": flags, "targets": word_text(targets),
            "reference": query_names(options["-reference_pin"].text) if "-reference_pin" in options else None}


def derive(sdc_path):
    """Entries of the hand-off SDC and the clock ports it creates."""
    with open(sdc_path) as source:
        text = source.read()
    entries, clocks = [], []
    try:
        parsed = list(commands(text))
    except (ValueError, IndexError) as error:
        raise CheckError("%s cannot be parsed: %s" % (sdc_path, error))
    for line, words in parsed:
        if not words:
            continue
        words = [Word(CONTINUATION.sub(" ", word.text).strip(), word.kind) for word in words]
        name = words[0].text
        texts = [word.text for word in words]
        whole = " ".join(word_text(word) for word in words)
        found = [query for word in words[1:] for query, _ in queries(word.text)]
        inside = set(found) & INSIDE

        if name == "set" and len(words) == 3 and words[1].text == "sdc_version":
            entries.append(Entry(line, whole, "keep"))
        elif name == "current_design":
            entries.append(Entry(line, whole, "drop", REASONS["design"]))
        elif name in DELAYS:
            delay = parse_delay(line, words)
            entries.append(Entry(line, whole, "change" if delay["reference"] else "keep", delay=delay))
        elif name in PORT_COMMANDS and not inside:
            entries.append(Entry(line, whole, "keep"))
            if name == "create_clock":
                texts = [word.text for word in words]
                ports = [query_names(text) for text in texts if [q for q, _ in queries(text)] == ["get_ports"]]
                if "-name" not in texts or len(ports) != 1:
                    raise CheckError("SDC line %d: create_clock without a name or one port" % line)
                clocks.append((texts[texts.index("-name") + 1], ports[0]))
        elif name == "set_timing_derate" and not found:
            entries.append(Entry(line, whole, "keep"))
        elif name == "set_timing_derate" and set(found) == {"get_lib_cells"} and all(
                SRAM_LIBRARY.match(query_names(word.text).split("/")[-1])
                for word in words[1:] if queries(word.text)):
            entries.append(Entry(line, whole, "drop", REASONS["sram"]))
        elif name == "set_max_delay" and "-ignore_clock_latency" in texts and "-from" in texts and \
                {query for query, _ in queries(texts[texts.index("-from") + 1])} == {"get_ports"}:
            entry = Entry(line, whole, "latency", REASONS["latency"])
            entry.counted = " ".join(word_text(word) for word in words if word.text != "-ignore_clock_latency")
            entries.append(entry)
        elif name in EXCEPTIONS:
            entries.append(Entry(line, whole, "drop", REASONS["exception"]) if inside else Entry(line, whole, "keep"))
        else:
            raise CheckError("SDC line %d is not understood: %s" % (line, whole[:160]))
    if not any(entry.text.startswith("create_clock") for entry in entries):
        raise CheckError("%s creates no clock" % sdc_path)
    return entries, clocks


def delay_lines(delay, arrivals):
    """Wrapper lines of one port delay, the reference pin's arrival folded in."""
    sides = [flag for flag in delay["flags"] if flag in ("-max", "-min")] or ["-max", "-min"]
    edge = "v" if "-clock_fall" in delay["flags"] else "^"
    lines, notes = [], []
    for side in sides:
        value = delay["value"]
        if delay["reference"]:
            key = (delay["reference"], delay["clock"], edge)
            if key not in arrivals:
                raise CheckError("no arrival of %s %s at %s on the flat block" % (key[1], key[2], key[0]))
            latency = arrivals[key]["max" if side == "-max" else "min"]
            value = value + latency if delay["command"] == "set_input_delay" else value - latency
            notes.append("%s %+.4f" % (side, value - delay["value"]))
        flags = [flag for flag in delay["flags"] if flag not in ("-max", "-min")]
        lines.append(" ".join([delay["command"], "%.4f" % value, "-clock", delay["clock_word"], side] + flags +
                              [delay["targets"]]))
    return lines, notes


def write_flat_sdc(entries, source, path):
    """The hand-off SDC for the flat block, with the reset budget changed
    as for the wrapper."""
    with open(source) as text:
        lines = text.read().split("\n")
    changes = {entry.line: entry for entry in entries if entry.action == "latency"}
    written = 0
    with open(path, "w") as out:
        index = 0
        while index < len(lines):
            entry = changes.get(index + 1)
            if entry is None:
                out.write(lines[index] + "\n")
                index += 1
                continue
            while lines[index].endswith("\\"):
                index += 1
            out.write("# line %d: %s\n%s\n" % (entry.line, entry.reason, entry.counted))
            written += 1
            index += 1
    if written != len(changes):
        raise CheckError("%s: %d of %d reset budget lines found" % (source, written, len(changes)))


def write_wrapper_sdc(entries, arrivals, derate, path):
    kept = changed = dropped = 0
    log = []
    with open(path, "w") as out:
        for entry in entries:
            if entry.action == "drop":
                dropped += 1
                out.write("# dropped, line %d: %s\n#   %s\n" % (entry.line, entry.reason, entry.text))
                log.append("DROPPED line %d: %s (%s)" % (entry.line, entry.text[:100], entry.reason))
            elif entry.action == "latency":
                changed += 1
                out.write("# line %d: %s\n%s\n" % (entry.line, entry.reason, entry.counted))
                log.append("CHANGED line %d: %s (%s)" % (entry.line, entry.text[:100], entry.reason))
            elif entry.action == "change":
                changed += 1
                lines, notes = delay_lines(entry.delay, arrivals)
                out.write("# line %d, %s: from the clock port, reference latency %s\n" %
                          (entry.line, entry.delay["reference"], ", ".join(notes)))
                out.write("\n".join(lines) + "\n")
            else:
                kept += 1
                out.write(entry.text + "\n")
        out.write("# model instance: the derates of the integration notes\n")
        for side, value in zip(("-early", "-late"), derate):
            out.write("set_timing_derate -cell_delay -cell_check %s %.4f [get_cells {%s}]\n" %
                      (side, value, MODEL_INSTANCE))
    return kept, changed, dropped, log


# =============================================================================
# Liberty model
# =============================================================================

def read_model(path):
    with open(path) as source:
        text = source.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise CheckError("%s holds %d cells, not one" % (path, len(cells)))
    types = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', text, re.M | re.S):
        limits = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", body))
        if "bit_from" in limits and "bit_to" in limits:
            types[name] = (int(limits["bit_from"]), int(limits["bit_to"]))
    buses = {}
    for name, kind in re.findall(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text, re.M):
        if kind not in types:
            raise CheckError("%s: bus %s has no type %s" % (path, name, kind))
        buses[name] = types[kind]
    pins = dict(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M))
    if not pins:
        raise CheckError("%s has no pins" % path)

    # The supply pins come from the database's power nets and have no arc;
    # the netlist has no such ports, so the wrapper leaves them open.
    for name in SUPPLY_PINS:
        body = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{([^{}]*)\}' % name, text, re.M)
        if name in pins and not body:
            raise CheckError("supply pin %s of %s has timing groups" % (name, path))
        pins.pop(name, None)
    return cells[0], pins, buses


def write_wrapper(cell, pins, buses, path):
    top = cell + "_wrapper"
    ports = []
    for name in buses:
        members = [pin for pin in pins if re.match(re.escape(name) + r"\[\d+\]$", pin)]
        directions = {pins[pin] for pin in members}
        if len(directions) != 1:
            raise CheckError("bus %s of the model has bits of %s" % (name, directions or "no direction"))
        first, last = buses[name]
        if len(members) != abs(first - last) + 1:
            raise CheckError("bus %s of the model has %d of %d bits" % (name, len(members), abs(first - last) + 1))
        ports.append((name, directions.pop(), "[%d:%d] " % (first, last)))
    for name, direction in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base != name and base in buses:
            continue
        if base != name:
            raise CheckError("model pin %s is a bus bit without a bus" % name)
        ports.append((name, direction, ""))
    with open(path, "w") as out:
        out.write("module %s (%s);\n" % (top, ", ".join(name for name, _, _ in ports)))
        for name, direction, width in ports:
            if direction not in ("input", "output"):
                raise CheckError("model pin %s is %s" % (name, direction))
            out.write("  %s %s%s;\n" % (direction, width, name))
        connections = ", ".join(".%s(%s)" % (n, n) for n, _, _ in ports)
        out.write("  %s %s (%s);\nendmodule\n" % (cell, MODEL_INSTANCE, connections))
    return top


# =============================================================================
# Timing sessions
# =============================================================================

# ORFS lists the corner's files as its read_liberty.tcl reads them. Called
# from make, the check drops MAKEFLAGS, which would hand the caller's
# command-line variables on to ORFS.
def corner_libraries(corner, config, build):
    variable = CORNER_LIBRARIES[corner]
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS", "MAKELEVEL")}
    command = ["make", "--no-print-directory", "-C", FLOW_HOME, "DESIGN_CONFIG=" + config,
               "WORK_HOME=" + os.path.join(build, "orfs"), "print-" + variable]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, env=environment)
    found = [line for line in result.stdout.splitlines() if line.startswith(variable + ":")]
    if result.returncode != 0 or len(found) != 1:
        raise CheckError("ORFS gave no %s for %s" % (variable, config))
    libraries = found[0].split(":", 1)[1].split()
    missing = [library for library in libraries if not os.path.isfile(library)]
    if not libraries or missing:
        raise CheckError("Liberty files of %s missing: %s" % (corner, " ".join(missing) or "none listed"))
    return libraries


def tcl_list(items):
    return "[list %s]" % " ".join("{%s}" % item for item in items)


def run_session(build, label, settings, threads, timeout, kit):
    script = os.path.join(build, label + ".tcl")
    result = os.path.join(build, label + "_result.txt")
    log = os.path.join(build, label + ".log")
    for stale in (result, log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(script, "w") as out:
        for key, value in settings.items():
            out.write("set check(%s) %s\n" % (key, value if value.startswith("[list") else "{%s}" % value))
        out.write("set check(result) {%s}\n" % result)
        out.write("source {%s}\n" % SESSION_TCL)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    start = time.time()
    try:
        with open(log, "w") as out:
            finished = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=build)
    except subprocess.TimeoutExpired:
        raise CheckError("%s session timed out after %d s (%s)" % (label, timeout, log))
    except OSError as error:
        raise CheckError("%s session did not start: %s" % (label, error))

    # Warnings on the kit's own Liberty files and black boxes for tap and
    # filler cells are expected; any other warning or error, on the SDC,
    # SPEF, netlist or model, fails the session.
    errors = []
    with open(log) as source:
        for line in source:
            warning = re.match(r"^Warning \d+: (\S+?),? ", line)
            black_box = re.match(r"^Warning \d+: .* module (\S+) not found", line)
            expected = warning and (warning.group(1) in kit or black_box and PHYSICAL_ONLY.match(black_box.group(1)))
            if re.match(r"^\s*(Error|\[ERROR|Warning)", line) and not expected:
                errors.append(line.strip())
    if finished.returncode != 0 or errors:
        raise CheckError("%s session failed (exit %d): %s (%s)" %
                         (label, finished.returncode, errors[0] if errors else "no error line", log))
    if not os.path.isfile(result):
        raise CheckError("%s session wrote no result (%s)" % (label, log))
    return result, time.time() - start


ARRIVAL = re.compile(r"^ARRIVAL (\w+) (\d+) \((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
PORT = re.compile(r"^PORT (\w+) (input|output)\s+(\S+)\s+(\S+)\s+(pin|path|clock) (\S+)$")
SAMPLE = re.compile(r"^SAMPLE (\w+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
LATENCY = re.compile(r"^LATENCY (\w+) (.*)$")
LATENCY_CLOCK = re.compile(r"^Clock (\S+)$")
LATENCY_EDGES = re.compile(r"^(rise|fall) -> (rise|fall)$")
LATENCY_TOTAL = re.compile(r"^\s*(\S+)\s+(\S+)\s+latency$")
LATENCY_OTHER = re.compile(r"^\s*(min\s+max|-+|(\S+\s+)+(source latency|network latency \S+|"
                           r"internal clock latency|skew|CRPR))\s*$")


def slack(text, where):
    if text == "INF":
        return math.inf
    if text == "-INF":
        return -math.inf
    if not NUMBER.match(text):
        raise CheckError("%s: slack '%s' is not a number" % (where, text))
    return float(text)


class Timing:
    """One pass of a session: port slacks, samples and clock latency."""

    def __init__(self):
        self.arrivals = {}
        self.ports = {}
        self.samples = []
        self.latency = {}
        self.clock = None
        self.edges = None


def read_result(path, references):
    passes = {}
    ended = False
    with open(path) as source:
        lines = source.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = "%s line %d" % (os.path.basename(path), number)
        if ended:
            raise CheckError("%s: text after END" % where)
        if line == "END":
            ended = True
            continue
        match = ARRIVAL.match(line)
        if match:
            timing = passes.setdefault(match.group(1), Timing())
            index, name, edge = int(match.group(2)), match.group(3), match.group(4)
            column = match.group(5, 6) if edge == "^" else match.group(7, 8)
            key = (references[index], name, edge)
            if key in timing.arrivals:
                raise CheckError("%s: second arrival of %s %s at %s" % (where, name, edge, references[index]))
            if "---" not in column:
                timing.arrivals[key] = {"min": float(column[0]), "max": float(column[1])}
            continue
        match = PORT.match(line)
        if match:
            timing = passes.setdefault(match.group(1), Timing())
            timing.ports[match.group(6)] = (match.group(2), slack(match.group(3), where), slack(match.group(4), where))
            continue
        match = SAMPLE.match(line)
        if match:
            timing = passes.setdefault(match.group(1), Timing())
            timing.samples.append((match.group(6),) + tuple(slack(text, where) for text in match.group(2, 3, 4, 5)))
            continue
        match = LATENCY.match(line)
        if match:
            timing = passes.setdefault(match.group(1), Timing())
            text = match.group(2)
            clock = LATENCY_CLOCK.match(text)
            edges = LATENCY_EDGES.match(text)
            total = LATENCY_TOTAL.match(text)
            if clock:
                timing.clock, timing.edges = clock.group(1), None
                continue
            if edges and timing.clock:
                timing.edges = edges.groups()
                continue
            if total and timing.clock and timing.edges:
                if timing.edges == ("rise", "rise"):
                    timing.latency[timing.clock] = {"early": float(total.group(1)), "late": float(total.group(2))}
                continue
            if LATENCY_OTHER.match(text) and timing.clock:
                continue
        raise CheckError("%s is not understood: %s" % (where, line))
    if not ended:
        raise CheckError("%s ends before END" % path)
    return passes


# =============================================================================
# Comparison
# =============================================================================

KINDS = ("setup", "hold")
SAMPLE_EVERY = 50
SAMPLE_AGREEMENT = 0.01
SHOWN_FAILURES = 10


class Report:
    """Lines to stdout and report.txt; stdout shows the first FAIL lines of
    each topic only, because a bad model fails on thousands of ports."""

    def __init__(self, path):
        self.lines = []
        self.failed = 0
        self.path = path
        self.topics = {}

    def say(self, text, shown=True):
        if shown:
            print(text, flush=True)
        self.lines.append(text)

    def fail(self, text, topic=None):
        self.failed += 1
        count = self.topics[topic] = self.topics.get(topic, 0) + 1
        self.say("FAIL " + text, topic is None or count <= SHOWN_FAILURES)

    def close(self, verdict):
        for topic, count in self.topics.items():
            if topic is not None and count > SHOWN_FAILURES:
                print("%d FAIL lines of %s in all, in %s" % (count, topic, self.path))
        self.say(verdict)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def group_of(name, clock_ports):
    if name in clock_ports:
        return CLOCK_GROUP
    return next((group for group, pattern in GROUPS if pattern.match(name)), None)


def worst_text(worst, kind):
    if worst is None:
        return "worst %s none" % kind
    return "worst %s %+.2f ps of %.2f allowed (%s)" % (kind, worst[0], worst[1], worst[2])


def check_samples(report, corner, label, timing):
    """Pin slacks against path slacks on the sampled ports."""
    if not timing.samples:
        report.fail("slack method %s %s: no port sampled" % (corner, label))
    for name, pin_setup, path_setup, pin_hold, path_hold in timing.samples:
        for kind, by_pin, by_path in (("setup", pin_setup, path_setup), ("hold", pin_hold, path_hold)):
            same = by_pin == by_path if math.isinf(by_pin) or math.isinf(by_path) else \
                abs(by_pin - by_path) <= SAMPLE_AGREEMENT
            if not same:
                report.fail("slack method %s %s %s %s: pin slack %s, path slack %s" %
                            (corner, label, name, kind, by_pin, by_path), "slack method")
    return len(timing.samples)


def compare_ports(report, corner, flat, model, clock_ports, table):
    members = {group: [] for group, _ in GROUPS}
    for name in sorted(set(flat) | set(model)):
        if name not in model:
            report.fail("missing %s %s: port of the netlist, no pin of the model" % (corner, name), "missing")
            continue
        if name not in flat:
            report.fail("missing %s %s: pin of the model, no port of the netlist" % (corner, name), "missing")
            continue
        if flat[name][0] != model[name][0]:
            report.fail("direction %s %s: %s in the netlist, %s in the model" %
                        (corner, name, flat[name][0], model[name][0]))
        group = group_of(name, clock_ports)
        if group is None:
            report.fail("ungrouped %s %s: port of no port group" % (corner, name))
        elif group != CLOCK_GROUP:
            members[group].append(name)

    for group, _ in GROUPS:
        names = members[group]
        counts = {kind: [0, 0] for kind in KINDS}
        worst = {kind: None for kind in KINDS}
        bad = 0
        for name in names:
            for index, kind in enumerate(KINDS, 1):
                flat_slack, model_slack = flat[name][index], model[name][index]
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    counts[kind][1] += 1
                    continue
                if math.isinf(flat_slack) or math.isinf(model_slack):
                    bad += 1
                    report.fail("%s %s %s %s: %s" % (group, corner, name, kind,
                                "timed in the flat block only (slack %.2f ps), no path in the model" % flat_slack
                                if math.isinf(model_slack) else
                                "timed in the model only (slack %.2f ps), no path in the flat block" % model_slack),
                                "%s %s" % (group, kind))
                    continue
                counts[kind][0] += 1
                difference = model_slack - flat_slack
                allowed = TOLERANCE[kind]
                if worst[kind] is None or abs(difference) - allowed > abs(worst[kind][0]) - worst[kind][1]:
                    worst[kind] = (difference, allowed, name)
                table.append("%-9s %-6s %-5s %10.2f %10.2f %+9.2f %8.2f  %s" %
                             (group, flat[name][0], kind, flat_slack, model_slack, difference, allowed, name))
                if abs(difference) > allowed:
                    bad += 1
                    report.fail("%s %s %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps beyond %.2f ps" %
                                (group, corner, name, kind, model_slack, flat_slack, difference, allowed),
                                "%s %s" % (group, kind))
        if not names:
            bad += 1
            report.fail("%s %s: no port in the group" % (group, corner))
        report.say("GROUP %-9s %s: %4d ports; setup %d compared, %d no path on either side; "
                   "hold %d compared, %d no path on either side; %s; %s: %s" %
                   (group, corner, len(names), counts["setup"][0], counts["setup"][1], counts["hold"][0],
                    counts["hold"][1], worst_text(worst["setup"], "setup"), worst_text(worst["hold"], "hold"),
                    "FAIL" if bad else "PASS"))


def compare_clocks(report, corner, clocks, flat, model):
    worst = {"late": None, "early": None}
    bad = compared = 0
    for clock, port in clocks:
        for kind in worst:
            if clock not in flat or clock not in model:
                bad += 1
                report.fail("%s %s %s %s latency: %s" % (CLOCK_GROUP, corner, port, kind, "no latency in the model"
                            if clock not in model else "no latency in the flat block"))
                continue
            compared += 1
            difference = model[clock][kind] - flat[clock][kind]
            allowed = TOLERANCE["latency"]
            if worst[kind] is None or abs(difference) - allowed > abs(worst[kind][0]) - worst[kind][1]:
                worst[kind] = (difference, allowed, port)
            if abs(difference) > allowed:
                bad += 1
                report.fail("%s %s %s %s latency: model %.2f ps, flat %.2f ps, difference %+.2f ps beyond %.2f ps" %
                            (CLOCK_GROUP, corner, port, kind, model[clock][kind], flat[clock][kind], difference,
                             allowed))
    report.say("GROUP %-9s %s: %4d ports; latency %d compared, 0 no path on either side; %s; %s: %s" %
               (CLOCK_GROUP, corner, len(clocks), compared, worst_text(worst["late"], "late latency"),
                worst_text(worst["early"], "early latency"), "FAIL" if bad else "PASS"))


# =============================================================================
# Main
# =============================================================================

def check(args, report):
    stem = os.path.join(os.path.abspath(args.views), args.stem)
    files = {"netlist": stem + ".v", "sdc": stem + ".sdc", "spef": "%s_%s.spef" % (stem, args.corner),
             "model": os.path.abspath(args.model) if args.model else "%s_%s.lib" % (stem, args.corner),
             "early": os.path.abspath(args.early) if args.early else "%s_%s_early.lib" % (stem, args.corner)}
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing file: %s" % " ".join(missing))
    report.say("liberty model check %s %s: model %s, early model %s" %
               (args.stem, args.corner, files["model"], files["early"]))

    entries, clocks = derive(files["sdc"])
    clock_ports = {port for _, port in clocks}
    references = sorted({entry.delay["reference"] for entry in entries if entry.delay and entry.delay["reference"]})
    libraries = corner_libraries(args.corner, args.config, args.build)
    cell, pins, buses = read_model(files["model"])
    if read_model(files["early"])[:2] != (cell, pins):
        raise CheckError("early model %s has other cells or pins than %s" % (files["early"], files["model"]))
    with open(files["netlist"]) as source:
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", source.read(), re.M)
    if cell not in modules:
        raise CheckError("model cell %s is no module of %s" % (cell, files["netlist"]))
    wrapper_netlist = os.path.join(args.build, "wrapper.v")
    top = write_wrapper(cell, pins, buses, wrapper_netlist)

    # Flat block
    flat_sdc = os.path.join(args.build, "flat.sdc")
    write_flat_sdc(entries, files["sdc"], flat_sdc)
    flat_file, flat_time = run_session(args.build, "flat", {
        "libraries": tcl_list(libraries), "netlist": files["netlist"], "top": cell, "spef": files["spef"],
        "sdc": flat_sdc, "late_model": "", "early_model": "", "register_ends": tcl_list(RESET_PORTS), "reference_pins": tcl_list(references), "sample": str(SAMPLE_EVERY),
        "clock_ports": tcl_list(sorted(clock_ports))},
        args.threads, args.timeout, libraries)
    flat = read_result(flat_file, references)
    if set(flat) != {"handoff"}:
        raise CheckError("flat session result holds the passes %s" % " ".join(sorted(flat)))

    # Model in its wrapper
    wrapper_sdc = os.path.join(args.build, "wrapper.sdc")
    kept, changed, dropped, log = write_wrapper_sdc(entries, flat["handoff"].arrivals, args.model_derate,
                                                    wrapper_sdc)
    report.say("wrapper SDC from %s: %d commands kept, %d delays counted from the clock port, %d dropped" %
               (files["sdc"], kept, changed, dropped))
    report.say("model instance %s: cell delay and cell check derates %.4f early, %.4f late" %
               (MODEL_INSTANCE, args.model_derate[0], args.model_derate[1]))
    for line in log:
        report.say(line)
    standard = [library for library in libraries if not SRAM_LIBRARY.match(os.path.basename(library))]
    model_file, model_time = run_session(args.build, "model", {
        "libraries": tcl_list(standard), "late_model": files["model"], "early_model": files["early"],
        "netlist": wrapper_netlist, "top": top, "spef": "", "register_ends": tcl_list([]),
        "sdc": wrapper_sdc, "reference_pins": tcl_list([]), "sample": str(SAMPLE_EVERY),
        "clock_ports": tcl_list(sorted(clock_ports))},
        args.threads, args.timeout, standard)
    model = read_result(model_file, [])
    if set(model) != {"handoff"}:
        raise CheckError("model session result holds the passes %s" % " ".join(sorted(model)))

    sampled = sum(check_samples(report, args.corner, label, timing) for label, timing in
                  (("flat", flat["handoff"]), ("model", model["handoff"])))
    report.say("slack method %s: pin slacks, paths where no required time or a constant; %d ports timed both ways" %
               (args.corner, sampled))
    table = []
    compare_ports(report, args.corner, flat["handoff"].ports, model["handoff"].ports, clock_ports, table)
    with open(os.path.join(args.build, "ports.txt"), "w") as out:
        out.write("# group     direction kind  flat (ps)  model (ps)  difference  allowed  port\n")
        out.write("\n".join(table) + "\n")
    compare_clocks(report, args.corner, clocks, flat["handoff"].latency, model["handoff"].latency)
    report.say("TIME %s %s: flat %.0f s, model %.0f s" % (args.stem, args.corner, flat_time, model_time))


def main():
    parser = argparse.ArgumentParser(description="Liberty timing model of a revision against its routed block.")
    parser.add_argument("--views", required=True, help="views folder, e.g. build/views")
    parser.add_argument("--stem", required=True, help="file stem of the views, e.g. betanzos_dmc")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_LIBRARIES))
    parser.add_argument("--build", required=True, help="folder for the sessions and the report")
    parser.add_argument("--model", help="Liberty model to check instead of the views' own")
    parser.add_argument("--early", help="early Liberty model to check instead of the views' own")
    parser.add_argument("--model-derate", nargs=2, type=float, metavar=("EARLY", "LATE"), default=MODEL_DERATE,
                        help="derates of the model's instance instead of those of the integration notes")
    parser.add_argument("--config", default=os.path.join(PROJECT_HOME, "flow", "config.mk"),
                        help="ORFS design config that names the corner's Liberty files")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each timing session")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    args.build = os.path.abspath(args.build)
    for stale in ("report.txt", "ports.txt", "wrapper.v", "wrapper.sdc", "flat.sdc"):
        if os.path.exists(os.path.join(args.build, stale)):
            os.remove(os.path.join(args.build, stale))
    report = Report(os.path.join(args.build, "report.txt"))
    start = time.time()
    try:
        check(args, report)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        report.fail("%s %s: %s" % (args.stem, args.corner, error))
    except Exception as error:
        report.fail("%s %s: the check broke: %s: %s" % (args.stem, args.corner, type(error).__name__, error))
    report.say("TIME %s %s: %.0f s in all" % (args.stem, args.corner, time.time() - start))
    report.close("LIBERTY MODEL CHECK %s" % ("PASS" if report.failed == 0 else "FAIL"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
