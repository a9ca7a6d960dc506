#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# The specification's disturbance limit for the ECO, at each level
TOUCHED_LIMIT_PCT = 3.0
MOVE_LIMIT_UM = 5.0

# Fill is removed and placed again by every round, and stays out of the comparison. Taps and fill
# stay out of the instance count.
FILL_TYPES = {"CORE_SPACER"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
LOG_HEADER = ["round", "instance", "change", "master_before", "master_after", "x_before", "y_before",
              "x_after", "y_after", "move_um"]
LOG_CHANGES = {"added", "removed", "resized", "swapped", "rewired", "moved"}


class Failure(Exception):
    pass


def read_instances(path):
    instances = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"{path} unreadable: {error}")
    with stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise Failure(f"{path} line {number} unparsed: {line.strip()}")
            name, master, kind, x, y, orient, status, pins = fields
            try:
                place = (float(x), float(y))
            except ValueError:
                raise Failure(f"{path} line {number} unparsed: {line.strip()}")
            connections = dict(pin.split("=", 1) for pin in pins.split(" ") if pin)
            instances[name] = (master, kind, place, orient, connections)
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances


def vt_free(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def compare(base, eco):
    # Each touched instance with its changes and the distance it moved (Manhattan, um).
    touched = {}
    for name, (master, kind, place, orient, connections) in eco.items():
        if kind in FILL_TYPES:
            continue
        if name not in base:
            touched[name] = (["added"], 0.0)
            continue
        base_master, _, base_place, base_orient, base_connections = base[name]
        changes = []
        if master != base_master:
            changes.append("swapped" if vt_free(master) == vt_free(base_master) else "resized")
        # A swap of like pins moves the same nets between pins; a load that a new buffer drives is
        # counted through the buffer.
        if connections != base_connections and sorted(connections.values()) == sorted(base_connections.values()):
            changes.append("rewired")
        move = abs(place[0] - base_place[0]) + abs(place[1] - base_place[1])
        if move > 0.0005 or orient != base_orient:
            changes.append("moved")
        if changes:
            touched[name] = (changes, move)
    for name, (_, kind, _, _, _) in base.items():
        if kind not in FILL_TYPES and name not in eco:
            touched[name] = (["removed"], 0.0)
    return touched


def read_log(path):
    logged = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"{path} unreadable: {error}")
    with stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != LOG_HEADER:
            raise Failure(f"{path}: header {header}, expected {LOG_HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(LOG_HEADER):
                raise Failure(f"{path} line {number} unparsed: {' '.join(row)}")
            changes = set(row[2].split(","))
            if not changes or not changes <= LOG_CHANGES:
                raise Failure(f"{path} line {number}: unknown change {row[2]}")
            try:
                move = 0.0 if row[9] == "-" else float(row[9])
            except ValueError:
                raise Failure(f"{path} line {number} unparsed: {' '.join(row)}")
            entry = logged.setdefault(row[1], [set(), 0.0])
            entry[0] |= changes
            entry[1] = max(entry[1], move)
    return logged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="instances of the base database (instances.tcl)")
    parser.add_argument("--eco", required=True, help="instances of the ECO database (instances.tcl)")
    parser.add_argument("--log", required=True, help="the ECO's log of touched instances, all rounds")
    arguments = parser.parse_args()

    base = read_instances(arguments.base)
    eco = read_instances(arguments.eco)
    logged = read_log(arguments.log)
    touched = compare(base, eco)

    instances = sum(1 for (_, kind, _, _, _) in base.values() if kind not in PHYSICAL_TYPES)
    if instances == 0:
        raise Failure(f"{arguments.base} holds no logic instances")

    counts = {change: 0 for change in sorted(LOG_CHANGES)}
    for changes, _ in touched.values():
        for change in changes:
            counts[change] += 1
    unlogged = sorted(name for name in touched if name not in logged)
    reverted = sorted(name for name in logged if name not in touched)
    union = len(set(touched) | set(logged))
    moves = {name: move for name, (_, move) in logged.items()}
    for name, (_, move) in touched.items():
        moves[name] = max(move, moves.get(name, 0.0))
    far = sorted((move, name) for name, move in moves.items() if move > MOVE_LIMIT_UM)
    largest = max([move for _, move in touched.values()] + [0.0])

    print(f"{arguments.level}: {instances} instances in the base without fill and taps")
    print(f"{'change':<10} {'instances':>9}")
    for change, count in counts.items():
        print(f"{change:<10} {count:>9}")
    print(f"touched in the databases {len(touched)}, in the log {len(logged)}, either {union} "
          f"({100.0 * union / instances:.2f}%, limit {TOUCHED_LIMIT_PCT:.0f}%)")
    print(f"largest move {largest:.3f} um (limit {MOVE_LIMIT_UM:.0f} um)")
    if reverted:
        print(f"{len(reverted)} logged instances are as in the base again, first {reverted[:5]}")

    problems = []
    if unlogged:
        problems.append(f"{len(unlogged)} touched instances missing from the log, first {unlogged[:5]}")
    if 100.0 * union / instances > TOUCHED_LIMIT_PCT:
        problems.append(f"{union} instances touched, {100.0 * union / instances:.2f}% of {instances}")
    if far:
        problems.append(f"{len(far)} moves over {MOVE_LIMIT_UM:.0f} um, largest {far[-1][1]} {far[-1][0]:.3f} um")
    if problems:
        raise Failure("; ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco_disturbance: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"eco_disturbance: FAIL script error: {error!r}")
        sys.exit(1)
    print("eco_disturbance: PASS")
