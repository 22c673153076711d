#!/usr/bin/env python3
# =============================================================================
# sdc_standalone_check.py : hand-off SDC without Tcl or tool files
# =============================================================================

import argparse
import re
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock", "set_clock_gating_check",
    "set_clock_sense", "set_sense", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_drive",
    "set_load", "set_fanout_load", "set_port_fanout_number", "set_max_transition", "set_max_capacitance",
    "set_min_capacitance", "set_max_fanout", "set_max_area", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "set_disable_timing", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_max_time_borrow", "set_min_pulse_width", "set_timing_derate",
    "set_data_check", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
    "set_wire_load_min_block_size", "set_wire_load_selection_group", "set_resistance", "set_units",
    "set_hierarchy_separator", "current_design", "current_instance", "group_path", "set_voltage",
    "set_max_dynamic_power", "set_max_leakage_power",
}
QUERY_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
DELAY_VALUE_OPTIONS = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
VARIABLE = re.compile(r"\$(\{[^}]*\}|[A-Za-z0-9_:]+)")


# =============================================================================
# Tcl words
# =============================================================================

class Word:
    def __init__(self, text, kind):
        self.text = text
        self.kind = kind


def skip_braces(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def skip_brackets(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            index = skip_braces(text, index)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced brackets")


def read_word(text, index):
    expand = text.startswith("{*}", index) and index + 3 < len(text) and not text[index + 3].isspace()
    if expand:
        index += 3
    if text[index] == "{":
        end = skip_braces(text, index)
        return Word(text[index + 1:end - 1], "expand" if expand else "braced"), end
    if text[index] == '"':
        end = index + 1
        while end < len(text) and text[end] != '"':
            if text[end] == "\\":
                end += 2
            elif text[end] == "[":
                end = skip_brackets(text, end)
            else:
                end += 1
        if end >= len(text):
            raise ValueError("unbalanced quotes")
        return Word(text[index + 1:end], "expand" if expand else "quoted"), end + 1
    end = index
    while end < len(text) and not text[end].isspace() and text[end] != ";":
        if text[end] == "\\":
            end += 2
        elif text[end] == "[":
            end = skip_brackets(text, end)
        else:
            end += 1
    return Word(text[index:end], "expand" if expand else "bare"), end


def commands(text, first_line=1):
    """Yield (line, words) for each command of a Tcl script."""
    index = 0
    line = first_line
    while index < len(text):
        char = text[index]
        if char == "\n":
            line += 1
            index += 1
            continue
        if char.isspace() or char == ";":
            index += 1
            continue
        if char == "#":
            while index < len(text) and text[index] != "\n":
                index += 2 if text[index] == "\\" else 1
            continue
        start_line = line
        words = []
        while index < len(text) and text[index] not in "\n;":
            if text.startswith("\\\n", index):
                line += 1
                index += 2
                continue
            if text[index].isspace():
                index += 1
                continue
            word, end = read_word(text, index)
            line += text.count("\n", index, end)
            index = end
            words.append(word)
        yield start_line, words


def substitutions(word):
    """Variables and bracketed scripts of a word that Tcl would substitute."""
    if word.kind == "braced":
        return [], []
    text = word.text
    variables = []
    scripts = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "[":
            end = skip_brackets(text, index)
            scripts.append(text[index + 1:end - 1])
            index = end
            continue
        if char == "$":
            match = VARIABLE.match(text, index)
            if match:
                variables.append(match.group(0))
                index = match.end()
                continue
        index += 1
    return variables, scripts


# =============================================================================
# Checks
# =============================================================================

def check_command(line, words, errors, nested=False):
    if not words:
        return
    name = words[0].text
    if words[0].kind != "bare" or not re.match(r"^[A-Za-z_][A-Za-z0-9_:]*$", name):
        errors.append(f"line {line}: command name '{name}' is substituted")
    elif name == "source":
        target = words[1].text if len(words) > 1 else ""
        errors.append(f"line {line}: source of {target}")
    elif nested and name not in QUERY_COMMANDS:
        errors.append(f"line {line}: procedure call [{name}] is not an SDC object query")
    elif not nested and name == "set" and len(words) == 3 and words[1].text == "sdc_version":
        pass
    elif not nested and name not in SDC_COMMANDS:
        errors.append(f"line {line}: procedure call {name} is not an SDC command")

    for word in words:
        if word.kind == "expand":
            errors.append(f"line {line}: argument expansion {{*}}{word.text}")
        variables, scripts = substitutions(word)
        for variable in variables:
            errors.append(f"line {line}: unresolved variable {variable}")
        for script in scripts:
            for _, inner in commands(script, line):
                check_command(line, inner, errors, nested=True)

    if name in DELAY_COMMANDS and not nested:
        check_delay(line, name, words[1:], errors)


def check_delay(line, name, words, errors):
    values = []
    skip = False
    for word in words:
        if skip:
            skip = False
            continue
        if word.kind == "bare" and word.text.startswith("-") and not NUMBER.match(word.text):
            skip = word.text in DELAY_VALUE_OPTIONS
            continue
        values.append(word)
    if not values:
        errors.append(f"line {line}: {name} without a delay")
        return
    delay = values[0]
    if delay.kind == "expand" or not NUMBER.match(delay.text.strip()):
        errors.append(f"line {line}: {name} delay '{delay.text}' is not a number")


def main():
    parser = argparse.ArgumentParser(description="Check that an SDC reads without Tcl variables, procedures or tool files.")
    parser.add_argument("sdc")
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            text = handle.read()
    except OSError as error:
        print(f"SDC FAIL {args.sdc}: {error}")
        return 1

    errors = []
    count = 0
    try:
        for line, words in commands(text):
            count += 1
            check_command(line, words, errors)
    except (ValueError, IndexError) as error:
        errors.append(f"cannot parse: {error}")
    if count == 0:
        errors.append("no command")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"SDC FAIL {args.sdc}: {len(errors)} errors in {count} commands")
        return 1
    print(f"SDC PASS {args.sdc}: {count} commands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
