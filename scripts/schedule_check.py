#!/usr/bin/env python3
# =============================================================================
# schedule_check.py : frame command table against LPDDR5X timing
# =============================================================================
"""Checks the read-frame and write-frame command tables of the specification
against the device timing rules, for every pair of consecutive frame types.
A read bundle's code-word bank closes either by its RD (miss) or by its PRE
(hit), so both are placed and both are checked.

Usage: schedule_check.py [TABLE.json] [--margins] [--no-slot-rule] [--derated]

--no-slot-rule drops the slot table rule of section 3.9 (requestors of
adjacent slots differ in parity). The tables of section 3.3 meet tCCD_L
without it; the table of release 1.0.1 did not.
--derated checks the tables with the core timings of the device above 85 C.

With no argument the tables of the specification (section 3.3) are checked.
A JSON file replaces them, which is how the check is shown to fail.
Exit status 0 when every rule holds, 1 otherwise.
"""
import itertools
import json
import sys

MARGINS = {}


def margin(rule, value, where):
    """Keeps the tightest margin of each rule, for the specification's table."""
    if rule not in MARGINS or value < MARGINS[rule][0]:
        MARGINS[rule] = (value, where)

FRAME = 96

# Device timing in clock cycles at 1.176 ns, bank-group mode (specification,
# section 3.1). BL is BL/n_min, the data bus time of a burst; BLMAX is
# BL/n_max, at which the end of a burst is counted.
T = {
    "tRCD": 16, "tRP": 16, "tRAS": 36, "tRTP": 7, "tWR": 29,
    "RL": 20, "WL": 9, "BL": 2, "BLMAX": 4, "tRRD": 5, "tFAW": 18,
    "tCCD_S": 2, "tCCD_L": 4, "tWTR_S": 6, "tWTR_L": 11,
    "tAAD": 8, "tRFC": 239, "tPPD": 2,
}

# Above 85 C the device refreshes twice as often (tREFI halved) and its core
# timings tRCD, tRPpb, tRAS and tRRD, and so tRC, grow by 1.875 ns each
# (specification, section 3.6). In cycles at 1.176 ns, rounded up:
# tRCD 19.875 ns, tRPpb 19.875 ns, tRAS 43.875 ns, tRRD 6.875 ns,
# tREFI 1.953 us. tRFCab, tFAW and the column rules are not derated.
DERATED = {"tRCD": 17, "tRP": 17, "tRAS": 38, "tRRD": 6}
TREFI = {"normal": 3321, "derated": 1660}
MAINTENANCE_FRAMES = 4
PHY_UPDATE_HOLD = 300


def derive():
    global RD_TO_WR, WR_TO_RD_S, WR_TO_RD_L
    RD_TO_WR = T["RL"] + T["BLMAX"] - T["WL"] + 3
    WR_TO_RD_S = T["WL"] + T["BLMAX"] + T["tWTR_S"]
    WR_TO_RD_L = T["WL"] + T["BLMAX"] + T["tWTR_L"]


derive()

# Commands of the maintenance period (section 3.10 and 3.6): CAS-WS_OFF in
# cycle 83 and REF in cycle 84 of its first frame
REFRESH_CYCLE = 84
MAINTENANCE_COMMANDS = {REFRESH_CYCLE - 1: "CAS-WS_OFF", REFRESH_CYCLE: "REF"}


def spec_tables():
    # Release 1.1 tables (section 3.3): every ACT-2 on the 6-cycle grid, in
    # slot order, each ACT-1 two cycles before its ACT-2. A read bundle opens
    # its code-word bank first; a write bundle its data bank first.
    read_pre = [50, 62, 68, 74, 86, 98, 110, 122]
    read = {}
    write = {}
    for slot in range(8):
        read[slot] = {
            "act1": [12 * slot - 2, 12 * slot + 4],
            "act2": [12 * slot, 12 * slot + 6],
            "col": [49 + 8 * slot, 51 + 8 * slot],
            "pre": read_pre[slot],
            "banks": ["code", "data"],
        }
        write[slot] = {
            "act1": [12 * slot - 2, 12 * slot + 4],
            "act2": [12 * slot, 12 * slot + 6],
            "col": [12 * slot + 35, 12 * slot + 29],
            "banks": ["data", "code"],
        }
    return {"R": read, "W": write}


def bank_ready(kind, bundle):
    """First cycle at which both banks of a bundle may be activated again."""
    ready = 0
    for act, col in zip(bundle["act2"], bundle["col"]):
        if kind == "W":
            precharge = max(col + T["WL"] + T["BLMAX"] + T["tWR"], act + T["tRAS"])
        else:
            precharge = max(col + T["BLMAX"] + T["tRTP"], act + T["tRAS"])
        ready = max(ready, precharge + T["tRP"])
    if "pre" in bundle:
        ready = max(ready, bundle["pre"] + T["tRP"])
    return ready


def check(tables, parity_rule=True):
    errors = []

    # Rules inside one bundle
    for kind in "RW":
        for slot in range(8):
            bundle = tables[kind][slot]
            for act1, act2 in zip(bundle["act1"], bundle["act2"]):
                if not 1 <= act2 - act1 <= T["tAAD"]:
                    errors.append(f"{kind} slot {slot}: ACT-1 at {act1} is not 1 to tAAD before ACT-2 at {act2}")
            for act2, col in zip(bundle["act2"], bundle["col"]):
                margin("tRCD", col - act2 - T["tRCD"], f"{kind} slot {slot}, ACT-2 at {act2}, column at {col}")
                if col - act2 < T["tRCD"]:
                    errors.append(f"{kind} slot {slot}: column at {col} is under tRCD after ACT-2 at {act2}")
            if "pre" in bundle:
                margin("tRAS (PRE of a hit)", bundle["pre"] - bundle["act2"][0] - T["tRAS"],
                       f"{kind} slot {slot}, ACT-2 at {bundle['act2'][0]}, PRE at {bundle['pre']}")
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

        # precharge spacing, counted over explicit PRE commands
        pres = sorted(cycle for cycle, what in commands if what == "PRE")
        for earlier, later in zip(pres, pres[1:]):
            margin("tPPD", later - earlier - T["tPPD"], f"{name}, PRE at {earlier} and {later}")
            if later - earlier < T["tPPD"]:
                errors.append(f"{name}: PRE at {earlier} then PRE at {later}, tPPD needs {T['tPPD']}")

        # activation spacing
        acts = sorted(cycle for cycle, what in commands if what == "ACT-2")
        for earlier, later in zip(acts, acts[1:]):
            margin("tRRD", later - earlier - T["tRRD"], f"{name}, ACT-2 at {earlier} and {later}")
            if later - earlier < T["tRRD"]:
                errors.append(f"{name}: tRRD between {earlier} and {later}")
        for index in range(len(acts) - 4):
            margin("tFAW", acts[index + 4] - acts[index] - T["tFAW"], f"{name}, ACT-2 at {acts[index]} to {acts[index + 4]}")
            if acts[index + 4] - acts[index] < T["tFAW"]:
                errors.append(f"{name}: five activations from {acts[index]} to {acts[index + 4]} inside tFAW")

        # column spacing, bank groups and bus turnaround. A column's bank group
        # is {b[3], b[0]} (section 3.9): b[3] tells the code-word bank from the
        # data bank of a bundle for a given half, and b[0] is the parity of the
        # slot's requestor, which alternates from slot to slot under the slot
        # table rule. Two columns can share a group unless they are the two
        # banks of one bundle, or of slots of different requestor parity in one
        # frame. Frames may differ in their table, so across frames any two
        # columns can share a group.
        columns = []
        for slot in range(8):
            for kind, base, frame in ((first, 0, 0), (second, FRAME, 1)):
                bundle = tables[kind][slot]
                for cycle, bank in zip(bundle["col"], bundle.get("banks", ["code", "data"])):
                    columns.append((cycle + base, "RD" if kind == "R" else "WR", frame, slot, bank))
        columns.sort()

        def may_share_group(a, b):
            if a[2] != b[2]:
                return True
            if a[3] == b[3]:
                return a[4] == b[4]
            if parity_rule:
                return (a[3] - b[3]) % 2 == 0
            return True

        for index, a in enumerate(columns):
            for b in columns[index + 1:]:
                distance = b[0] - a[0]
                same = may_share_group(a, b)
                if a[1] == b[1]:
                    need = T["tCCD_L"] if same else T["tCCD_S"]
                    rule = "tCCD_L" if same else "tCCD_S"
                elif a[1] == "RD":
                    need, rule = RD_TO_WR, "read to write"
                else:
                    need = WR_TO_RD_L if same else WR_TO_RD_S
                    rule = "tWTR_L" if same else "tWTR_S"
                margin(rule, distance - need, f"{name}, {a[1]} at {a[0]} then {b[1]} at {b[0]}")
                if distance < need:
                    errors.append(f"{name}: {a[1]} at {a[0]} then {b[1]} at {b[0]}, {rule} needs {need}")

        # each bank pair before its next activation
        for slot in range(8):
            ready = bank_ready(first, tables[first][slot])
            next_act = min(tables[second][slot]["act2"]) + FRAME
            margin("bank ready (tWR or tRTP, tRAS, tRPpb)", next_act - ready, f"{name} slot {slot}")
            if next_act < ready:
                errors.append(f"{name} slot {slot}: activation at {next_act} before the banks are ready at {ready}")
            last_act = max(tables[first][slot]["act2"])
            margin("tRC", next_act - last_act - T["tRAS"] - T["tRP"], f"{name} slot {slot}, ACT-2 at {last_act} and {next_act}")
            if next_act - last_act < T["tRAS"] + T["tRP"]:
                errors.append(f"{name} slot {slot}: tRC from {last_act} to {next_act}")

    # refresh in the maintenance period
    worst = max(bank_ready(kind, tables[kind][slot]) for kind in "RW" for slot in range(8))
    refresh_cycle = REFRESH_CYCLE
    # a maintenance period's commands share the bus with the last frame's
    # commands that fall into its first cycles
    for kind in "RW":
        for slot in range(8):
            bundle = tables[kind][slot]
            late = [c - FRAME for c in bundle["act1"] + bundle["act2"] + bundle["col"] + [bundle.get("pre", -1)]
                    if c >= FRAME]
            for cycle in late:
                if cycle in MAINTENANCE_COMMANDS:
                    errors.append(f"{MAINTENANCE_COMMANDS[cycle]} at {cycle} meets a command of {kind} slot {slot}")
    last_data = 0
    for slot in range(8):
        last_data = max(last_data, max(tables["R"][slot]["col"]) + T["RL"] + T["BLMAX"],
                        max(tables["W"][slot]["col"]) + T["WL"] + T["BLMAX"])
    if FRAME + min(MAINTENANCE_COMMANDS) <= last_data:
        errors.append(f"CAS-WS_OFF at {min(MAINTENANCE_COMMANDS)} before the last data of the frame before ends ({last_data - FRAME})")
    if FRAME + refresh_cycle < worst:
        errors.append(f"refresh at {refresh_cycle} of the first maintenance frame before banks are ready ({worst - FRAME})")
    first_act = min(min(tables[kind][slot]["act2"]) for kind in "RW" for slot in range(8))
    margin("bank ready at REF", FRAME + refresh_cycle - worst, "first maintenance frame")
    margin("tRFCab", 4 * FRAME + first_act - refresh_cycle - T["tRFC"], "maintenance period")
    if refresh_cycle + T["tRFC"] > 4 * FRAME + first_act:
        errors.append("tRFC does not end inside four maintenance frames")
    return errors


def dr14_bound():
    """DR-14 under the rules above: a table serving every mix of read and
    write bundles needs 32 activations (ACT-2) a frame, one data and one
    code-word bank per bundle and direction, at least tRRD apart, and no five
    within tFAW. Returns the cycles that they need against the frame."""
    acts = 32
    by_rrd = (acts - 1) * T["tRRD"]
    by_faw = ((acts - 1) // 4) * T["tFAW"] + ((acts - 1) % 4) * T["tRRD"]
    return max(by_rrd, by_faw)


def refresh_bound(trefi):
    """Largest REFRESH.interval (frames between maintenance periods) whose
    refresh interval stays within tREFI, without and with a PHY update hold."""
    plain = trefi // FRAME - MAINTENANCE_FRAMES
    held = (trefi - PHY_UPDATE_HOLD) // FRAME - MAINTENANCE_FRAMES
    return plain, held


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    parity_rule = "--no-slot-rule" not in sys.argv
    derated = "--derated" in sys.argv
    if derated:
        T.update(DERATED)
        derive()
        print("DERATED above 85 C: " + ", ".join(f"{k} {v}" for k, v in DERATED.items())
              + f", tREFI {TREFI['derated']} cycles")
    plain, held = refresh_bound(TREFI["derated" if derated else "normal"])
    print(f"REFRESH.interval within tREFI: {plain} frames or less, {held} or less with a PHY update hold of "
          f"{PHY_UPDATE_HOLD} cycles in the interval")
    if args:
        with open(args[0]) as handle:
            raw = json.load(handle)
        tables = {kind: {int(slot): value for slot, value in raw[kind].items()} for kind in "RW"}
    else:
        tables = spec_tables()
    errors = check(tables, parity_rule)
    need = dr14_bound()
    print(f"DR-14: a table for every mix needs {need} cycles of activations, the frame has {FRAME}: "
          + ("does not fit" if need > FRAME else "fits"))
    if "--margins" in sys.argv:
        for rule, (value, where) in sorted(MARGINS.items()):
            print(f"MARGIN {rule}: {value} cycles ({where})")
    for line in errors:
        print("SCHEDULE FAIL", line)
    if errors:
        return 1
    print("SCHEDULE PASS 4 frame pairs, 8 slots, 16 activations a frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
