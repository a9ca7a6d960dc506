#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys

# The IR drop of a partition and that of the top add on each rail. The specification shares 2.5% out
# as 1.0% to the partition and 1.5% to the top.
LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The report's drop in percent is rounded, so the drop read from the voltages may differ by this much.
AGREEMENT_PCT = 0.02


class Failure(Exception):
    pass


def rail_voltages(path, rail):
    if not os.path.isfile(path):
        raise Failure(f"no {path}")
    voltages = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Failure(f"{path}: header {header}, expected {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER) or row[1] != rail:
                raise Failure(f"{path} line {number} unparsed: {','.join(row)}")
            try:
                voltages.append(float(row[5]))
            except ValueError:
                raise Failure(f"{path} line {number} unparsed: {','.join(row)}")
    if not voltages:
        raise Failure(f"{path} holds no voltages")
    return voltages


def report_figures(path):
    if not os.path.isfile(path):
        raise Failure(f"no {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} unreadable: {error}")
    check = report.get("checks", {}).get("ir")
    # 'open' is a miss that tb/pending lists: the check ran and its figures stand.
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise Failure(f"{path}: the ir check did not run ({check.get('status') if check else 'absent'})")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    for name in ("ir_drop_pct", "ir_drop_mv"):
        # signoff 1.6 writes a check's figure as {"value": ..., "recorded": ..., "scale": ...}
        if isinstance(figures.get(name), dict):
            figures[name] = figures[name].get("value")
        if not isinstance(figures.get(name), (int, float)) or isinstance(figures.get(name), bool):
            raise Failure(f"{path}: no figure {name}")
    if figures["ir_drop_pct"] <= 0:
        raise Failure(f"{path}: ir_drop_pct is {figures['ir_drop_pct']}")
    return check["status"], figures


# signoff's power and IR checks run at the typical corner unless [power] names another.
def liberty_supply(flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*")))
    if not files:
        raise Failure(f"no typical Liberty files under {flow_home}")
    supplies = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", stream.read(20000))
        if not found:
            raise Failure(f"{path}: no voltage_map for VDD")
        supplies.add(float(found.group(1)))
    if len(supplies) != 1:
        raise Failure(f"typical Liberty files disagree on VDD: {sorted(supplies)}")
    return supplies.pop()


def level_drops(name, folder, supply):
    status, figures = report_figures(os.path.join(folder, "report.json"))

    # The report gives the worst rail's drop in mV and in percent, so also the supply it judged against.
    reported_supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    if abs(reported_supply - supply) > 0.01 * supply:
        raise Failure(f"{name}: report's supply {reported_supply:.3f} V, Liberty's {supply:.3f} V")

    drops = {}
    for rail in RAILS:
        voltages = rail_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail)
        drop = supply - min(voltages) if rail == "VDD" else max(voltages)
        drops[rail] = (1000.0 * drop, 100.0 * drop / supply, len(voltages))

    worst = max(drop[1] for drop in drops.values())
    if abs(worst - figures["ir_drop_pct"]) > AGREEMENT_PCT:
        raise Failure(f"{name}: worst drop {worst:.3f}% from the voltages, {figures['ir_drop_pct']}% in the report")
    return status, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/signoff/egs_partition")
    parser.add_argument("--top", default="build/signoff/egs_top")
    arguments = parser.parse_args()

    supply = liberty_supply(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    levels = {}
    for name, folder in (("egs_partition", arguments.partition), ("egs_top", arguments.top)):
        if not os.path.isdir(os.path.join(folder, "ir")):
            raise Failure(f"no IR run for {name}: {folder}/ir is missing")
        levels[name] = level_drops(name, folder, supply)

    print(f"supply {supply:.3f} V (typical Liberty, agreeing with both reports)")
    print(f"{'level':<14} {'ir check':<9} {'rail':<5} {'pins':>8} {'drop mV':>8} {'drop %':>7}")
    for name, (status, drops) in levels.items():
        for rail in RAILS:
            millivolts, percent, count = drops[rail]
            print(f"{name:<14} {status:<9} {rail:<5} {count:>8} {millivolts:>8.2f} {percent:>7.3f}")
    print()
    print(f"{'rail':<5} {'partition %':>12} {'top %':>7} {'sum %':>7} {'limit %':>8}")
    over = []
    for rail in RAILS:
        partition = levels["egs_partition"][1][rail][1]
        top = levels["egs_top"][1][rail][1]
        total = partition + top
        print(f"{rail:<5} {partition:>12.3f} {top:>7.3f} {total:>7.3f} {LIMIT_PCT:>8.1f}")
        if total > LIMIT_PCT:
            over.append(f"{rail} {total:.3f}%")
    if over:
        raise Failure(f"drop over {LIMIT_PCT}% of the supply: {', '.join(over)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"ir_sum: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"ir_sum: FAIL script error: {error!r}")
        sys.exit(1)
    print("ir_sum: PASS")
