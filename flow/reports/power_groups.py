#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import gzip
import json
import os
import re
import sys


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# UNITS
# The first matching pattern of an instance path names its unit. Partition paths have no
# prefix, top paths start with the top's instance names.
TARGET_CHANNEL = r"g_target\[\d+\]\.u_target_channel\."
UNIT_RULES = {
    "egs_partition": [
        (TARGET_CHANNEL + r"u_trajectory_ram\.", "trajectory memory"),
        (TARGET_CHANNEL + r"u_increment_multiplier\.", "increment multiplier"),
        (TARGET_CHANNEL + r"u_sine_cosine\.", "sine and cosine"),
        (TARGET_CHANNEL + r"u_rcs_scaler\.", "RCS scaler"),
        (TARGET_CHANNEL + r"(phase|doppler_phase|increment|active|valid_pipe|rcs_load_pipe|rcs|chirp_load|chirp_load_enable|segment_load|u_oscillator_gate)\b", "accumulators"),
        (TARGET_CHANNEL + r"(read_data|next_entry|current_entry|memory_address|memory_enable|memory_write)\b", "entry registers"),
        (TARGET_CHANNEL + r"(increment_next_chirp|increment_next_segment|increment_offset|offset_load|offset_restore|segment_due|chirp_due)\b", "increment results"),
        (r"u_table_port\.", "table port"),
        (r"u_partition_adder\.", "partition adder"),
        (r"(rst|seg_\w+_q|chirp_\w+_q|table_\w+_q|segment_slope|first_slope)\b", "input registers and slopes"),
    ],
    "egs_top": [
        (r"u_rx_capture\.", "receive capture"),
        (r"u_frequency_estimator\.", "frequency estimator"),
        (r"u_ramp_detector\.", "ramp detector"),
        (r"u_slope_fitter\.", "slope fitter"),
        (r"u_ramp_tracker\.u_profile_ram\d\.", "profile memories"),
        (r"u_ramp_tracker\.", "ramp tracker"),
        (r"u_segment_sequencer\.", "segment sequencer"),
        (r"u_ahb_slave\.", "AHB slave"),
        (r"u_access_handshake\.", "access handshake"),
        (r"u_register_file\.", "register file"),
        (r"u_sum_combiner\.", "sum combiner"),
        (r"u_echo_mixer\.", "echo mixer"),
        (r"u_partition\d$", "partitions"),
        (r"front_select\b", "ramp tracker"),
        (r"(u_core_reset\.|rst\b|partition_reset_n\b)", "top reset"),
    ],
}

# Output ports of each level, as endpoints of the logic that drives them
PORT_UNITS = [
    (r"sum_[iq]", "partition adder"),
    (r"table_(ready|error|rdata)", "table port"),
    (r"tx_", "echo mixer"),
    (r"(hrdata|hreadyout|hresp)", "AHB slave"),
    (r"scan_out", "scan ports"),
]


def unit_of(path, top):
    for pattern, unit in UNIT_RULES[top]:
        if re.match(pattern, path):
            return unit
    return None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, port):
            return unit
    return None


# CELL CLASSES
def cell_class(name, master):
    if master.startswith("fakeram") or master == "egs_partition":
        return "memories and macros"
    if re.match(r"(FILLER|TAP|PHY_EDGE|DECAP)", name) or re.match(r"(DECAP|FILLER|TAPCELL)", master):
        return "fill, taps and decaps"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", master):
        return "registers"
    leaf = name.rsplit("/", 1)[-1]
    if leaf.startswith("hold"):
        return "hold buffers"
    if re.match(r"(place|input|output|wire|rebuffer|split|max_|scan_in_buffer|scan_out_buffer)", leaf):
        return "repair and port buffers"
    return "logic"


# LIBERTY PIN DIRECTIONS
def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path):
    # Instances with their pin connections, each pin a list of net names (bits of a
    # concatenation in order), assign statements as aliases, and the module's ports.
    text = open(path).read()
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module")
    instances = {}
    aliases = []
    ports = {}
    for statement in module.group(1).split(";"):
        tokens = tokens_of(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name.strip("\\")] = (head, width)
            continue
        if head in ("wire", "reg", "supply0", "supply1", "(", "module", "endmodule"):
            continue
        if head == "assign":
            equal = tokens.index("=")
            aliases.append((net_name(tokens[1:equal]), net_name(tokens[equal + 1:])))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = split_bits(tokens[start:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (master, pins)
    return instances, aliases, ports


def net_name(tokens):
    return "".join(token.strip("\\") if token.startswith("\\") else token for token in tokens)


def split_bits(tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        current = []
        for token in tokens[1:-1]:
            if token == ",":
                bits.append(net_name(current))
                current = []
            else:
                current.append(token)
        if current:
            bits.append(net_name(current))
        return bits
    return [net_name(tokens)]


# ENDPOINT UNITS
def group_run(folder, libraries, level_name):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    netlist_path = os.path.join(folder, "layout", "final.v")
    for path in (report_path, table_path, netlist_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    figures = json.load(open(report_path))["figures"]
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{report_path}: no figure {key}")
    macro_libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    directions = read_directions(libraries + macro_libraries)
    instances, aliases, ports = read_netlist(netlist_path)

    rows = list(csv.DictReader(open(table_path), delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        fail(f"{table_path}: unexpected columns")
    power = {}
    for row in rows:
        try:
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
        except ValueError:
            fail(f"{table_path}: unparsed line for {row['instance']}")

    # Nets joined by assign statements are one net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = {}
    loads = collections.defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                unknown.add(f"{master}/{pin}")
                continue
            for bit in bits:
                if not bit or re.match(r"\d+'", bit):
                    continue
                net = find(bit)
                if direction == "output":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    if unknown:
        fail(f"no Liberty direction for {len(unknown)} pins, e.g. {sorted(unknown)[:3]}")

    output_ports = {}
    for port, (direction, width) in ports.items():
        if direction != "output":
            continue
        if width == 1:
            output_ports[find(port)] = port
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                output_ports[find(f"{port}[{bit}]")] = port

    # CLOCK TREE
    # Buffers and inverters reached from the clock ports through other buffers and clock gates
    # are the tree, or its dummy loads where their output drives nothing.
    tree = {}
    pending = [find(port) for port in ("clk_core", "hclk") if port in ports]
    if not pending:
        fail(f"{netlist_path}: no clock port")
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for load, pin in loads.get(net, []):
            master, pins = instances[load]
            outputs = [find(bit) for name, bits in pins.items() if directions[master].get(name) == "output" for bit in bits if bit]
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                driven = [net for net in outputs if loads.get(net)]
                tree[load] = "clock tree buffers" if driven else "clock dummy loads"
                pending.extend(driven)
            elif master.startswith("ICG") and pin == "CLK":
                pending.extend(outputs)

    def class_of(name, master):
        return tree.get(name) or cell_class(name, master)

    def is_endpoint(name):
        master = instances[name][0]
        return class_of(name, master) in ("registers", "memories and macros", "clock gates")

    top = json.load(open(report_path)).get("top")
    if top not in UNIT_RULES:
        fail(f"{report_path}: top {top} has no unit rules")

    def named_unit(name):
        path = re.sub(r"\$.*$", "", name).replace("/", ".")
        return unit_of(path, top)

    # Each cell takes the units of the registers, macros and ports that its outputs reach
    # through other combinational cells. Iterative depth-first walk with memo.
    memo = {}

    def endpoints(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            master, pins = instances[name]
            outputs = [find(bit) for pin, bits in pins.items() if directions[master].get(pin) == "output" for bit in bits if bit]
            if not expanded:
                stack.append((name, True))
                for net in outputs:
                    for load, pin in loads.get(net, []):
                        if load not in memo and not is_endpoint(load):
                            stack.append((load, False))
                continue
            units = set()
            for net in outputs:
                if net in output_ports:
                    units.add(port_unit(output_ports[net]) or f"port {output_ports[net]}")
                for load, pin in loads.get(net, []):
                    if is_endpoint(load):
                        load_unit = named_unit(load)
                        if load_unit and instances[load][0] != "egs_partition":
                            units.add(load_unit)
                        elif instances[load][0] == "egs_partition":
                            units.add("partition inputs")
                        else:
                            units.add("unmapped")
                    else:
                        units |= memo.get(load, set())
            memo[name] = frozenset(units)
        return memo[start]

    by_unit = collections.Counter()
    by_class = collections.Counter()
    cells_by_class = collections.Counter()
    unmapped = collections.Counter()
    mapped = collections.Counter()
    missing = 0
    for name, (master, value) in power.items():
        group = class_of(name, master)
        by_class[group] += value
        cells_by_class[group] += 1
        if group in ("clock tree buffers", "clock dummy loads"):
            by_unit["clock tree"] += value
            continue
        if group == "fill, taps and decaps":
            by_unit["fill, taps and decaps"] += value
            continue
        if group in ("registers", "clock gates", "memories and macros") or named_unit(name):
            unit = named_unit(name)
            if unit:
                mapped["by name"] += 1
                by_unit[unit] += value
            else:
                by_unit["unmapped"] += value
                unmapped[re.sub(r"\[\d+\]", "[]", name)] += value
            continue
        if name not in instances:
            missing += 1
            by_unit["unmapped"] += value
            continue
        units = endpoints(name)
        if not units or units == {"unmapped"}:
            by_unit["unmapped"] += value
            unmapped["logic reaching no register"] += value
            continue
        mapped["by endpoints" if len(units) == 1 else "by endpoints, shared"] += 1
        for unit in units:
            by_unit[unit] += value / len(units)
    if missing:
        fail(f"{missing} instances of the power table are not in {netlist_path}")

    # Macro power that the power check adds beyond the instance table (the locked memory figures,
    # and at the top each partition's own run)
    liberty_total = sum(value for master, value in power.values())
    locked = figures["power_mw"] - liberty_total
    return dict(level=level_name, folder=folder, figures=figures, by_unit=by_unit, by_class=by_class,
                cells=cells_by_class, unmapped=unmapped, mapped=mapped, liberty_total=liberty_total, locked=locked)


# TABLES
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=signoff run folder")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"))
    arguments = parser.parse_args()
    libraries = sorted(glob.glob(arguments.libraries))
    if not libraries:
        fail(f"no Liberty files at {arguments.libraries}")
    results = []
    for run in arguments.runs:
        if "=" not in run:
            fail(f"{run} is not NAME=FOLDER")
        name, folder = run.split("=", 1)
        results.append(group_run(folder, libraries, name))

    for result in results:
        total = result["figures"]["power_mw"]
        own = total - result["figures"]["macro_power_mw"]
        print(f"{result['level']}: {result['folder']}, power_mw {total:.3f}, macro_power_mw {result['figures']['macro_power_mw']:.3f}, "
              f"own logic {own:.3f}, instance table sum {result['liberty_total']:.3f}, added macro power {result['locked']:.3f}, "
              f"workload {result['figures']['workload_ns']:.1f} ns")
    names = [result["level"] for result in results]

    # Logic groups carry their share of the level's own logic (power_mw less macro_power_mw),
    # macro groups their power alone
    macro_groups = {"trajectory memory", "profile memories", "partitions", "memories and macros"}
    for key, title in (("by_unit", "unit"), ("by_class", "cell class")):
        groups = collections.Counter()
        for result in results:
            groups.update(result[key])
        header = [title] + [f"{name}, mW (share of own logic)" for name in names]
        rows = []
        for group, _ in sorted(groups.items(), key=lambda item: (item[0] in macro_groups, -item[1])):
            if all(result[key].get(group, 0.0) < 0.0005 for result in results):
                continue
            row = [group]
            for result in results:
                value = result[key].get(group, 0.0)
                own = result["figures"]["power_mw"] - result["figures"]["macro_power_mw"]
                row.append(f"{value:.3f}" if group in macro_groups else f"{value:.3f} ({100 * value / own:.1f}%)")
            rows.append(row)
        rows.append(["macro power added by the power check"] + [f"{result['locked']:.3f}" for result in results])
        rows.append(["own logic (power_mw less macro_power_mw)"] + [f"{result['figures']['power_mw'] - result['figures']['macro_power_mw']:.3f}" for result in results])
        rows.append(["total (power_mw)"] + [f"{result['figures']['power_mw']:.3f}" for result in results])
        print()
        print(rst_table(header, rows))

    print()
    for result in results:
        print(f"{result['level']}: instances mapped " + ", ".join(f"{key} {value}" for key, value in sorted(result["mapped"].items())))
        for name, value in result["unmapped"].most_common(10):
            print(f"unmapped {result['level']}: {name} {value:.4f} mW")


if __name__ == "__main__":
    main()
