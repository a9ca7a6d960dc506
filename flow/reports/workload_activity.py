#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import unit_of


def fail(message):
    print(f"workload_activity: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} ended with {result.returncode}, see {log}")


# KIT CELLS
# Yosys sees the clock gate and the memories as black boxes. The bench's memory models are
# used in simulation, and the clock gate gets a latch model of its own.
BLACK_BOXES = """
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule
"""

CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
"""


# REGISTER NAMES
# read_slang flattens the design, so a flip-flop cell is named by the named net that holds its
# output bits, taken from an instance of the module whose source line made the cell.
def register_names(module, rtl_files):
    instance_modules = collections.defaultdict(set)
    for path in rtl_files:
        text = open(path).read()
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, re.M):
            instance_modules[match.group(2)].add(match.group(1))

    def modules_of(name):
        parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
        for part in reversed(parts):
            if part.startswith("u_"):
                return instance_modules[part]
        return {"egs_top"}

    named = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                named[bit].append(name)

    def name_of(bits, source):
        source_module = os.path.basename(source.split(":")[0]).split(".")[0]
        counts = collections.Counter()
        for bit in bits:
            for name in named.get(bit, []):
                counts[name] += 1
        if not counts:
            return None
        return sorted(counts, key=lambda name: (source_module not in modules_of(name), -counts[name],
                                                -counts[name] / len(module["netnames"][name]["bits"]), len(name)))[0]

    def clock_of(bit):
        names = named.get(bit, [])
        return sorted(names, key=lambda name: (name.count("."), len(name)))[0] if names else str(bit)

    return name_of, clock_of


def annotate(design, rtl_files):
    # Each flip-flop cell gets nets mon_q_K, mon_en_K and mon_rst_K, and each clock mon_clk_K,
    # so that the monitor can reach them by name in the written netlist.
    module = design["modules"]["egs_top"]
    name_of, clock_of = register_names(module, rtl_files)
    cells = []
    clocks = {}
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if not (kind.startswith("$") and "dff" in kind):
            continue
        if kind not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"):
            fail(f"flip-flop type {kind} is not handled")
        index = len(cells)
        parameters = cell["parameters"]
        pins = cell["connections"]
        source = cell.get("attributes", {}).get("src", "")
        clock = pins["CLK"][0]
        if clock not in clocks:
            clocks[clock] = len(clocks)
            module["netnames"][f"mon_clk_{clocks[clock]}"] = {"hide_name": 0, "bits": [clock], "attributes": {}}
        module["netnames"][f"mon_q_{index}"] = {"hide_name": 0, "bits": pins["Q"], "attributes": {}}
        enable = ""
        if "EN" in pins:
            module["netnames"][f"mon_en_{index}"] = {"hide_name": 0, "bits": pins["EN"], "attributes": {}}
            enable = "1" if int(parameters["EN_POLARITY"], 2) else "0"
        reset = ""
        for key in ("SRST", "ARST"):
            if key in pins:
                module["netnames"][f"mon_rst_{index}"] = {"hide_name": 0, "bits": pins[key], "attributes": {}}
                reset = "1" if int(parameters[key + "_POLARITY"], 2) else "0"
        cells.append({"index": index, "type": kind, "width": len(pins["Q"]), "name": name_of(pins["Q"], source) or cell_name,
                      "clock": clocks[clock], "clock_name": clock_of(clock), "enable": enable, "reset": reset})
    gates = sorted(name for name, cell in module["cells"].items() if cell["type"] == "ICGx1_ASAP7_75t_R")
    memories = sorted(name for name, cell in module["cells"].items() if cell["type"].startswith("fakeram"))
    return cells, gates, memories


# MONITOR
# A second top beside the bench. At every edge of a flip-flop's own clock it counts the edges
# that load it (enable or synchronous reset active), the edges after which it holds another
# value, and the bits that toggle. Memories count reads and writes at their clock, clock gates
# the edges at which they are open.
def monitor_source(cells, gates, memories, counts_file):
    lines = ["module activity_monitor;", ""]
    count = len(cells)
    clocks = sorted({cell["clock"] for cell in cells})
    for array, size in (("edges", len(clocks)), ("loads", count), ("changes", count), ("toggles", count), ("ones", count),
                        ("gate_edges", len(gates)), ("gate_open", len(gates)),
                        ("memory_edges", len(memories)), ("memory_reads", len(memories)), ("memory_writes", len(memories))):
        lines.append(f"  longint {array} [{size}] = '{{default: 0}};")
    for cell in cells:
        lines.append(f"  logic [{cell['width'] - 1}:0] last_{cell['index']};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always @(posedge egs_tb.dut.mon_clk_{clock}) begin")
        lines.append(f"    edges[{clock}] <= edges[{clock}] + 1;")
        for cell in cells:
            if cell["clock"] != clock:
                continue
            index = cell["index"]
            conditions = []
            if cell["enable"]:
                conditions.append(f"egs_tb.dut.mon_en_{index} == 1'b{cell['enable']}")
                if cell["reset"] and cell["type"] != "$sdffce":
                    conditions.append(f"egs_tb.dut.mon_rst_{index} == 1'b{cell['reset']}")
            if conditions:
                lines.append(f"    if ({' || '.join(conditions)}) loads[{index}] <= loads[{index}] + 1;")
            else:
                lines.append(f"    loads[{index}] <= loads[{index}] + 1;")
            lines.append(f"    if (egs_tb.dut.mon_q_{index} != last_{index}) changes[{index}] <= changes[{index}] + 1;")
            lines.append(f"    toggles[{index}] <= toggles[{index}] + $countones(egs_tb.dut.mon_q_{index} ^ last_{index});")
            lines.append(f"    ones[{index}] <= ones[{index}] + $countones(egs_tb.dut.mon_q_{index});")
            lines.append(f"    last_{index} <= egs_tb.dut.mon_q_{index};")
        lines.append("  end")
        lines.append("")
    for index, gate in enumerate(gates):
        path = f"egs_tb.dut.\\{gate} "
        lines.append(f"  always @(posedge {path}.CLK) begin")
        lines.append(f"    gate_edges[{index}] <= gate_edges[{index}] + 1;")
        lines.append(f"    if ({path}.ENA || {path}.SE) gate_open[{index}] <= gate_open[{index}] + 1;")
        lines.append("  end")
        lines.append("")
    for index, memory in enumerate(memories):
        path = f"egs_tb.dut.\\{memory} "
        lines.append(f"  always @(posedge {path}.clk) begin")
        lines.append(f"    memory_edges[{index}] <= memory_edges[{index}] + 1;")
        lines.append(f"    if ({path}.ce_in && {path}.we_in) memory_writes[{index}] <= memory_writes[{index}] + 1;")
        lines.append(f"    if ({path}.ce_in && !{path}.we_in) memory_reads[{index}] <= memory_reads[{index}] + 1;")
        lines.append("  end")
        lines.append("")
    lines.append("  longint cycles = 0;")
    lines.append("")
    lines.append("  always @(posedge egs_tb.clk_core) cycles <= cycles + 1;")
    lines.append("")
    lines.append("  final begin")
    lines.append("    integer file;")
    lines.append(f'    file = $fopen("{counts_file}", "w");')
    lines.append('    $fdisplay(file, "cycles %0d %0.3f", cycles, $realtime);')
    lines.append(f'    foreach (edges[k]) $fdisplay(file, "clock %0d %0d", k, edges[k]);')
    lines.append(f'    for (int k = 0; k < {count}; k++) $fdisplay(file, "register %0d %0d %0d %0d %0d", k, loads[k], changes[k], toggles[k], ones[k]);')
    lines.append(f'    foreach (gate_edges[k]) $fdisplay(file, "gate %0d %0d %0d", k, gate_edges[k], gate_open[k]);')
    lines.append(f'    foreach (memory_edges[k]) $fdisplay(file, "memory %0d %0d %0d %0d", k, memory_edges[k], memory_reads[k], memory_writes[k]);')
    lines.append("    $fclose(file);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# TABLES
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def level_and_path(name):
    # The partition's own paths are those of u_partition0, whose activity the partition's
    # power check uses; the other three copies are left out of the partition's tables.
    match = re.match(r"u_partition(\d)\.(.*)", name)
    if match:
        return ("partition", match.group(2)) if match.group(1) == "0" else (None, None)
    return "top", name


def report(cells, gates, memories, counts):
    cycles = counts["cycles"]
    banks = collections.OrderedDict()
    for cell in cells:
        level, path = level_and_path(cell["name"])
        if level is None:
            continue
        loads, changes, toggles, ones = counts["register"][cell["index"]]
        gated = cell["clock_name"] not in ("clk_core", "hclk")
        kind = ("gated" if gated else cell["clock_name"]) + (", enable" if cell["enable"] else "")
        key = (level, re.sub(r"g_target\[\d\]", "g_target[*]", path))
        bank = banks.setdefault(key, {"bits": 0, "kinds": collections.Counter(), "loads": 0.0, "changes": 0.0, "toggles": 0,
                                      "ones": 0, "edges": 0, "unit": unit_of(path, "egs_partition" if level == "partition" else "egs_top") or "unmapped", "copies": set()})
        bank["bits"] += cell["width"]
        bank["kinds"][kind] += cell["width"]
        bank["loads"] += loads * cell["width"]
        bank["changes"] += changes * cell["width"]
        bank["toggles"] += toggles
        bank["ones"] += ones
        bank["edges"] += counts["clock"][cell["clock"]][0] * cell["width"]
        bank["copies"].add(re.search(r"g_target\[(\d)\]", path).group(1) if "g_target[" in path else "")

    print(f"workload: {cycles} clk_core cycles, {counts['end_ns']:.1f} ns")
    print()

    # MEMORY ACCESSES
    rows = []
    for index, memory in enumerate(memories):
        edges, reads, writes = counts["memory"][index]
        rows.append([memory.replace("u_trajectory_ram.u_memory", "memory").replace(".u_memory", ""), str(edges), str(reads), str(writes),
                     f"{1000 * reads / cycles:.3f}", f"{1000 * writes / cycles:.3f}", f"{100 * edges / cycles:.1f}%"])
    print(rst_table(["memory", "clock edges", "reads", "writes", "reads per 1,000 cycles", "writes per 1,000 cycles", "clocked cycles"], rows))
    print()

    # CLOCK GATES
    rows = []
    for index, gate in enumerate(gates):
        edges, opened = counts["gate"][index]
        rows.append([gate.replace(".u_gate", ""), f"{100 * opened / cycles:.2f}%"])
    print(rst_table(["clock gate", "open"], rows))
    print()

    # REGISTER KINDS BY UNIT
    kinds = ["clk_core", "clk_core, enable", "gated", "gated, enable", "hclk", "hclk, enable"]
    units = collections.OrderedDict()
    for (level, path), bank in banks.items():
        entry = units.setdefault((level, bank["unit"]), collections.Counter())
        entry.update(bank["kinds"])
    rows = []
    for (level, unit), entry in sorted(units.items(), key=lambda item: (item[0][0] != "partition", -sum(item[1].values()))):
        rows.append([level, unit] + [str(entry.get(kind, 0)) for kind in kinds] + [str(sum(entry.values()))])
    print(rst_table(["level", "unit"] + [f"bits: {kind}" for kind in kinds] + ["bits"], rows))
    print()

    # ENABLED BANKS ON AN UNGATED CLOCK
    rows = []
    for (level, path), bank in sorted(banks.items(), key=lambda item: -item[1]["bits"]):
        if not any(kind.endswith("enable") and not kind.startswith("gated") for kind in bank["kinds"]):
            continue
        rows.append([level, path, bank["unit"], str(bank["bits"]), f"{100 * bank['loads'] / bank['bits'] / cycles:.2f}%",
                     f"{100 * bank['changes'] / bank['bits'] / cycles:.2f}%"])
    print(rst_table(["level", "register", "unit", "bits", "load enable high", "value changes"], rows))
    print()

    # FREE-RUNNING BANKS THAT SELDOM CHANGE
    rows = []
    for (level, path), bank in sorted(banks.items(), key=lambda item: -item[1]["bits"]):
        if set(bank["kinds"]) - {"clk_core"} or bank["bits"] < 8:
            continue
        change = bank["changes"] / bank["bits"] / cycles
        if change < 0.05:
            rows.append([level, path, bank["unit"], str(bank["bits"]), f"{100 * change:.2f}%", f"{100 * bank['toggles'] / bank['bits'] / cycles:.3f}%"])
    print(rst_table(["level", "register", "unit", "bits", "value changes", "bit toggles"], rows))
    print()

    # ONE-BIT STROBES
    rows = []
    for (level, path), bank in banks.items():
        if bank["bits"] != len(bank["copies"]) or bank["edges"] == 0:
            continue
        rows.append([level, path, bank["unit"], f"{100 * bank['ones'] / bank['bits'] / cycles:.2f}%"])
    print(rst_table(["level", "register", "unit", "high"], sorted(rows)))
    print()

    # BANKS BEHIND A CLOCK GATE
    rows = []
    for (level, path), bank in sorted(banks.items(), key=lambda item: -item[1]["bits"]):
        if not any(kind.startswith("gated") for kind in bank["kinds"]) or bank["bits"] < 8:
            continue
        rows.append([level, path, bank["unit"], str(bank["bits"]), f"{100 * bank['loads'] / bank['bits'] / cycles:.2f}%"])
    print(rst_table(["level", "register", "unit", "bits", "loaded"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/reports/activity")
    parser.add_argument("--design", default="designs/egs_top.json")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--reuse", action="store_true", help="use the counts of the last run")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.design):
        fail(f"no {arguments.design}; run from the repository root")
    design_file = json.load(open(arguments.design))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    counts_file = os.path.join(work, "counts.txt")
    period = design_file["clocks"][0]["period_ns"]

    if not arguments.reuse:
        # RTL AS YOSYS READS IT
        with open(os.path.join(work, "black_boxes.v"), "w") as handle:
            handle.write(BLACK_BOXES)
        with open(os.path.join(work, "clock_gate_model.sv"), "w") as handle:
            handle.write(CLOCK_GATE_MODEL)
        with open(os.path.join(work, "rtl.ys"), "w") as handle:
            handle.write(f"read_verilog -lib {work}/black_boxes.v\n")
            handle.write(f"read_slang {' '.join(design_file['files'])} --top {design_file['top']}\n")
            handle.write(f"hierarchy -top {design_file['top']}\nproc\nmemory\nopt\nstat\nwrite_json {work}/rtl.json\n")
        run(["yosys", "-q", "-l", f"{work}/rtl.log", "-s", f"{work}/rtl.ys"], f"{work}/rtl.stdout")

        design = json.load(open(f"{work}/rtl.json"))
        cells, gates, memories = annotate(design, design_file["files"])
        json.dump(design, open(f"{work}/annotated.json", "w"))
        json.dump({"cells": cells, "gates": gates, "memories": memories}, open(f"{work}/cells.json", "w"), indent=1)
        with open(os.path.join(work, "netlist.ys"), "w") as handle:
            handle.write(f"read_json {work}/annotated.json\nwrite_verilog -noattr {work}/egs_top_rtl_netlist.v\n")
        run(["yosys", "-q", "-s", f"{work}/netlist.ys"], f"{work}/netlist.stdout")
        with open(os.path.join(work, "activity_monitor.sv"), "w") as handle:
            handle.write(monitor_source(cells, gates, memories, counts_file))

        # BENCH ON THE NETLIST
        package = [path for path in design_file["files"] if path.endswith("_pkg.sv")]
        sources = package + [f"{work}/egs_top_rtl_netlist.v"] + design_file["bench"]["files"] + [f"{work}/clock_gate_model.sv", f"{work}/activity_monitor.sv"]
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "-j", arguments.jobs, "--Mdir", f"{work}/obj", "-o", "bench"] + sources, f"{work}/build.log")
        if os.path.exists(counts_file):
            os.remove(counts_file)
        run([f"{work}/obj/bench"] + arguments.plusargs.split() + [f"+period_ns={period}"], f"{work}/bench.log")
        lines = open(f"{work}/bench.log").read().splitlines()
        if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
            fail(f"the bench did not pass on the yosys netlist, see {work}/bench.log")

    if not os.path.isfile(counts_file):
        fail(f"no counts in {counts_file}")
    saved = json.load(open(f"{work}/cells.json"))
    counts = {"register": {}, "gate": {}, "memory": {}, "clock": {}}
    for line in open(counts_file):
        fields = line.split()
        if fields[0] == "cycles":
            counts["cycles"] = int(fields[1])
            counts["end_ns"] = float(fields[2])
        elif fields[0] in ("register", "gate", "memory", "clock"):
            counts[fields[0]][int(fields[1])] = [int(value) for value in fields[2:]]
        else:
            fail(f"{counts_file}: unparsed line {line.strip()}")
    if len(counts["register"]) != len(saved["cells"]) or not counts.get("cycles"):
        fail(f"{counts_file}: counts for {len(counts['register'])} of {len(saved['cells'])} flip-flop cells")
    report(saved["cells"], saved["gates"], saved["memories"], counts)


if __name__ == "__main__":
    main()
