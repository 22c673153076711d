#!/usr/bin/env python3
# =============================================================================
# mode_exception_check.py : clock-crossing hold exceptions per mode
# =============================================================================
"""Each mode's hold exceptions between clk and reg_clk carry that mode's reason.

The hold checks between the two clocks are dropped for a different reason in
each mode: the handshake holds address and data in func, scan_en deselects
every D input that such a path reaches in shift, and a capture cycle pulses
one clock only in capture. The check reads each mode's SDC with the files that
it sources, finds every set_false_path between the two clocks, and requires
the comment block just above it to give the reason of that mode. The capture
rule is a condition on the test program, so the integration notes' section
Test must state it too.
"""

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CLOCKS = {"clk", "reg_clk"}
REASONS = {
    "func":    ("held",),
    "shift":   ("deselects",),
    "capture": ("pulses clk or reg_clk, never both",),
}
CAPTURE_RULE = re.compile(r"capture\s+cycle\s+must\s+pulse\s+``clk``\s+or\s+``reg_clk``,\s+never\s+both")


def fail(message):
    print(f"MODE_EXCEPTION ERROR: {message}")
    sys.exit(2)


def lines_of(path, seen=None):
    """Lines of an SDC with sourced files inlined, as (file, number, text)."""
    seen = seen or set()
    if path in seen:
        fail(f"{path} sources itself")
    seen.add(path)
    if not os.path.exists(path):
        fail(f"no file {path}")
    result = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            match = re.search(r"source\s+\[file join \[file dirname \[info script\]\] (\S+?)\]", text)
            if match:
                result.extend(lines_of(os.path.join(os.path.dirname(path), match.group(1)), seen))
                continue
            result.append((path, number, text.rstrip("\n")))
    return result


def comment_above(lines, index):
    """The comment block above line index, across blank lines and the other
    exception lines of the same group."""
    words = []
    position = index - 1
    while position >= 0 and (lines[position][2].strip() == "" or
                             lines[position][2].lstrip().startswith("set_false_path")):
        position -= 1
    while position >= 0 and lines[position][2].lstrip().startswith("#"):
        words.insert(0, lines[position][2].lstrip("# ").strip())
        position -= 1
    return " ".join(words)


def check_mode(mode, path):
    lines = lines_of(path)
    misses = 0
    found = 0
    for index, (file_name, number, text) in enumerate(lines):
        if "set_false_path" not in text:
            continue
        clocks = re.findall(r"-(from|to)\s+\[get_clocks\s+(\S+?)\]", text)
        names = {name for _, name in clocks}
        if len(clocks) != 2 or names != CLOCKS:
            continue
        found += 1
        reason = comment_above(lines, index)
        where = f"{os.path.relpath(file_name, ROOT)}:{number}"
        if not any(key in reason for key in REASONS[mode]):
            print(f"FAIL {mode} {where}: exception between the clocks without the reason of this mode "
                  f"({' or '.join(REASONS[mode])}): {reason or 'no comment'}")
            misses += 1
        else:
            print(f"PASS {mode} {where}: {text.strip()}")
    if found == 0:
        print(f"NOTE {mode}: no exception between the clocks")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"))
    args = parser.parse_args()

    misses = 0
    for mode in REASONS:
        misses += check_mode(mode, os.path.join(args.constraints, f"{mode}.sdc"))

    if not os.path.exists(args.notes):
        fail(f"no file {args.notes}")
    with open(args.notes) as notes:
        text = re.sub(r"\s+", " ", notes.read())
    if CAPTURE_RULE.search(text):
        print("PASS notes: the capture rule is stated")
    else:
        print("FAIL notes: the integration notes do not state that a capture cycle pulses one clock")
        misses += 1

    if misses:
        print(f"MODE_EXCEPTION FAIL: {misses}")
        sys.exit(1)
    print("MODE_EXCEPTION PASS")


if __name__ == "__main__":
    main()
