#!/usr/bin/env python3
# =============================================================================
# schedule_check.py : frame command table against LPDDR5X timing
# =============================================================================
"""Checks the read-frame and write-frame command tables of the specification
against the device timing rules, for every pair of consecutive frame types.
A read bundle's code-word bank closes either by its RD (miss) or by its PRE
(hit), so both are placed and both are checked.

Usage: schedule_check.py [TABLE.json]

With no argument the tables of the specification (section 3.3) are checked.
A JSON file replaces them, which is how the check is shown to fail.
Exit status 0 when every rule holds, 1 otherwise.
"""
import itertools
import json
import sys

FRAME = 96

# Device timing in clock cycles at 1.176 ns (specification, table 3.1)
T = {
    "tRCD": 16, "tRP": 16, "tRAS": 36, "tRTP": 7, "tWR": 29,
    "RL": 20, "WL": 9, "BL": 2, "tRRD": 5, "tFAW": 18,
    "tWTR": 6, "tAAD": 8, "tRFC": 239,
}
RD_TO_WR = T["RL"] + T["BL"] - T["WL"] + 3
WR_TO_RD = T["WL"] + T["BL"] + T["tWTR"]


def spec_tables():
    read_act = [0, 5, 10, 15, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 71, 77]
    read_act1 = {13: 63, 14: 69, 15: 75}
    read_pre = [67, 73, 79, 81, 83, 87, 97, 109]
    read = {}
    write = {}
    for slot in range(8):
        first = 2 * slot
        second = first + 1
        read[slot] = {
            "act1": [read_act1.get(first, read_act[first] - 1),
                     read_act1.get(second, read_act[second] - 1)],
            "act2": [read_act[first], read_act[second]],
            "col": [64 + 4 * slot, 66 + 4 * slot],
            "pre": read_pre[slot],
        }
        write[slot] = {
            "act1": [12 * slot - 1, 12 * slot + 5],
            "act2": [12 * slot, 12 * slot + 6],
            "col": [12 * slot + 19, 12 * slot + 25],
        }
    return {"R": read, "W": write}


def bank_ready(kind, bundle):
    """First cycle at which both banks of a bundle may be activated again."""
    ready = 0
    for act, col in zip(bundle["act2"], bundle["col"]):
        if kind == "W":
            precharge = max(col + T["WL"] + T["BL"] + T["tWR"], act + T["tRAS"])
        else:
            precharge = max(col + T["BL"] + T["tRTP"], act + T["tRAS"])
        ready = max(ready, precharge + T["tRP"])
    if "pre" in bundle:
        ready = max(ready, bundle["pre"] + T["tRP"])
    return ready


def check(tables):
    errors = []

    # Rules inside one bundle
    for kind in "RW":
        for slot in range(8):
            bundle = tables[kind][slot]
            for act1, act2 in zip(bundle["act1"], bundle["act2"]):
                if not 1 <= act2 - act1 <= T["tAAD"]:
                    errors.append(f"{kind} slot {slot}: ACT-1 at {act1} is not 1 to tAAD before ACT-2 at {act2}")
            for act2, col in zip(bundle["act2"], bundle["col"]):
                if col - act2 < T["tRCD"]:
                    errors.append(f"{kind} slot {slot}: column at {col} is under tRCD after ACT-2 at {act2}")
            if "pre" in bundle:
                if bundle["pre"] - bundle["act2"][0] < T["tRAS"]:
                    errors.append(f"{kind} slot {slot}: PRE at {bundle['pre']} is under tRAS after ACT-2 at {bundle['act2'][0]}")
                if bundle["pre"] <= bundle["col"][0]:
                    errors.append(f"{kind} slot {slot}: PRE at {bundle['pre']} before the hit is known")

    # Rules between consecutive frames of each pair of types
    for first, second in itertools.product("RW", repeat=2):
        commands = []
        for slot in range(8):
            for kind, base in ((first, 0), (second, FRAME)):
                bundle = tables[kind][slot]
                for cycle in bundle["act1"]:
                    commands.append((cycle + base, "ACT-1"))
                for cycle in bundle["act2"]:
                    commands.append((cycle + base, "ACT-2"))
                for cycle in bundle["col"]:
                    commands.append((cycle + base, "RD" if kind == "R" else "WR"))
                if "pre" in bundle:
                    commands.append((bundle["pre"] + base, "PRE"))
        name = f"{first}->{second}"

        # command bus
        cycles = [cycle for cycle, _ in commands]
        for cycle in sorted(set(cycles)):
            if cycles.count(cycle) > 1:
                errors.append(f"{name}: two commands in cycle {cycle}")

        # activation spacing
        acts = sorted(cycle for cycle, what in commands if what == "ACT-2")
        for earlier, later in zip(acts, acts[1:]):
            if later - earlier < T["tRRD"]:
                errors.append(f"{name}: tRRD between {earlier} and {later}")
        for index in range(len(acts) - 4):
            if acts[index + 4] - acts[index] < T["tFAW"]:
                errors.append(f"{name}: five activations from {acts[index]} to {acts[index + 4]} inside tFAW")

        # column spacing and bus turnaround
        columns = sorted((cycle, what) for cycle, what in commands if what in ("RD", "WR"))
        for (cycle_a, kind_a), (cycle_b, kind_b) in zip(columns, columns[1:]):
            need = {("RD", "RD"): T["BL"], ("WR", "WR"): T["BL"],
                    ("RD", "WR"): RD_TO_WR, ("WR", "RD"): WR_TO_RD}[(kind_a, kind_b)]
            if cycle_b - cycle_a < need:
                errors.append(f"{name}: {kind_a} at {cycle_a} then {kind_b} at {cycle_b}, need {need}")

        # each bank pair before its next activation
        for slot in range(8):
            ready = bank_ready(first, tables[first][slot])
            next_act = min(tables[second][slot]["act2"]) + FRAME
            if next_act < ready:
                errors.append(f"{name} slot {slot}: activation at {next_act} before the banks are ready at {ready}")
            last_act = max(tables[first][slot]["act2"])
            if next_act - last_act < T["tRAS"] + T["tRP"]:
                errors.append(f"{name} slot {slot}: tRC from {last_act} to {next_act}")

    # refresh in the maintenance period
    worst = max(bank_ready(kind, tables[kind][slot]) for kind in "RW" for slot in range(8))
    refresh_cycle = 72
    if FRAME + refresh_cycle < worst:
        errors.append(f"refresh at {refresh_cycle} of the first maintenance frame before banks are ready ({worst - FRAME})")
    first_act = min(min(tables[kind][slot]["act2"]) for kind in "RW" for slot in range(8))
    if refresh_cycle + T["tRFC"] > 4 * FRAME + first_act:
        errors.append("tRFC does not end inside four maintenance frames")
    return errors


def main():
    if len(sys.argv) > 1:
        with open(sys.argv[1]) as handle:
            raw = json.load(handle)
        tables = {kind: {int(slot): value for slot, value in raw[kind].items()} for kind in "RW"}
    else:
        tables = spec_tables()
    errors = check(tables)
    for line in errors:
        print("SCHEDULE FAIL", line)
    if errors:
        return 1
    print("SCHEDULE PASS 4 frame pairs, 8 slots, 16 activations a frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
