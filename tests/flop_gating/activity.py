#!/usr/bin/env python3
# Flop activity on the testbench's workload run, written to tests/flop_gating/activity.rst
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACROS = ["fakeram7_64x28", "fakeram_256x64", "fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_128x64"]
THREADS = 4

# Groups below this many flops or above this rate are not worth a gate of their own.
MIN_FLOPS = 8
MAX_RATE = 0.30


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"activity: failed: {' '.join(command[:3])} ...")
    return result.stdout


def export_rtl(revision, work):
    """Copy rtl/ and tb/ of a revision, or of the worktree when revision is None."""
    target = os.path.join(work, revision or "worktree")
    os.makedirs(target)
    if revision:
        archive = subprocess.run(["git", "-C", ROOT, "archive", revision, "rtl", "tb", "tests/cases"],
                                 capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", target], input=archive, check=True)
    else:
        for folder in ("rtl", "tb", "tests/cases"):
            os.makedirs(os.path.dirname(os.path.join(target, folder)), exist_ok=True)
            subprocess.run(["cp", "-r", os.path.join(ROOT, folder), os.path.join(target, folder)], check=True)
    return target


def inventory(tree, work):
    """Every flop of the block with its register name, source file and clock, from Yosys."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [f for f in design["files"] if not f.startswith("rtl/macros/")]
    netlist = os.path.join(work, os.path.basename(tree) + ".json")
    script = [f"read_verilog -sv -lib rtl/macros/ICGx1_ASAP7_75t_L.v"]
    script += [f"read_verilog -sv -lib rtl/macros/{macro}.v" for macro in MACROS]
    script += [f"read_slang --top colusa_bpd --single-unit --ignore-timing --ignore-assertions {' '.join(sources)}",
               "proc", "flatten", "memory -nomap", f"write_json {netlist}.memories", "memory_map", "opt_clean",
               f"write_json {netlist}"]
    run(["yosys", "-q", "-p", "; ".join(script)], cwd=tree)
    memories = json.load(open(netlist + ".memories"))["modules"]["colusa_bpd"]["cells"]
    module = json.load(open(netlist))["modules"]["colusa_bpd"]
    ports = {module["netnames"][name]["bits"][0]: name for name in ("clk", "ring_clk")}
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "ICGx1_ASAP7_75t_L":
            gates[cell["connections"]["GCLK"][0]] = name.rsplit(".", 1)[0]
    # Mapped memories carry no source, so they take it from the memory before mapping
    memory_files = {cell["parameters"]["MEMID"]: cell["attributes"]["src"].split(":")[0]
                    for cell in memories.values() if cell["type"] == "$mem_v2"}
    flops = []
    for name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        if "src" in cell["attributes"]:
            source = cell["attributes"]["src"].split(":")[0]
        else:
            source = memory_files[re.sub(r"\[\d+\]\$\d+$", "", name[len("$memory"):])]
        clock_bit = cell["connections"]["CLK"][0]
        clock = ports.get(clock_bit) or gates.get(clock_bit)
        if clock is None:
            sys.exit(f"activity: {name} has a clock that is neither a port nor a gate")
        width = len(cell["connections"]["Q"])
        if name.startswith("$driver$"):
            reference = name[len("$driver$"):]
        elif name.startswith("$memory\\"):
            reference = re.sub(r"\[\d+\]\$\d+$", "", name[len("$memory\\"):]) + "[]"
        else:
            sys.exit(f"activity: no register name for {name}")
        flops.append((reference, width, source, clock))
    return flops, sorted(set(gates.values()))


def split_reference(reference):
    """Instance path and register name, with struct fields, slices and array words dropped."""
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", reference)
    at = 0
    while at < len(parts) - 1 and re.match(r"(u|g)_", parts[at]):
        at += 1
    instance = ".".join(parts[:at])
    register = re.sub(r"\[.*", "", parts[at])
    return instance, register


def pattern(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def probe_source(flops, gates, top):
    """A module bound into colusa_bpd that counts, per register and per gate, the cycles of change."""
    leaves = collections.defaultdict(list)
    for reference, width, source, clock in flops:
        if clock != "clk" or "bpd_sync" in source:
            continue
        instance, register = split_reference(reference)
        if reference.endswith("[]"):
            reference = "{>>{" + f"{top}.{instance}.{register}".replace("..", ".") + "}}"
            if reference in leaves[(instance, register)]:
                continue
        else:
            reference = f"{top}.{reference}"
        leaves[(instance, register)].append(reference)
    lines = ["module flop_activity (",
             "  input logic clk,",
             "  input logic syn_valid,",
             "  input logic syn_ready,",
             "  input logic cor_valid,",
             "  input logic cor_ready,",
             "  input logic cor_last",
             ");",
             "",
             "  longint cycles = 0;",
             "  longint span_start = -1;",
             "  longint span_end = -1;",
             f"  localparam int Registers = {len(leaves)};",
             f"  localparam int Gates = {len(gates)};",
             "  longint changes [Registers];",
             "  longint changes_start [Registers];",
             "  longint changes_end [Registers];",
             "  longint enables [Gates];",
             "  longint enables_start [Gates];",
             "  longint enables_end [Gates];",
             "  bit [Registers-1:0] differ;",
             ""]
    keys = sorted(leaves)
    for index, key in enumerate(keys):
        value = leaves[key][0] if len(leaves[key]) == 1 else "{" + ", ".join(leaves[key]) + "}"
        lines.append(f"  wire [$bits({value})-1:0] value_{index} = {value};")
        lines.append(f"  logic [$bits({value})-1:0] last_{index};")
    lines += ["", "  initial begin",
              "    foreach (changes[i]) changes[i] = 0;",
              "    foreach (enables[i]) enables[i] = 0;",
              "  end", "",
              "  // Flops change on the rising edge, so the falling edge sees settled values",
              "  always @(negedge clk) begin"]
    for index in range(len(keys)):
        lines.append(f"    differ[{index}] = cycles > 0 && value_{index} != last_{index};")
        lines.append(f"    last_{index} = value_{index};")
    lines.append("    foreach (changes[i]) changes[i] += longint'(differ[i]);")
    for index, gate in enumerate(gates):
        lines.append(f"    enables[{index}] += longint'({top}.{gate}.enable);")
    lines += ["    cycles++;",
              "    if (span_start < 0 && syn_valid && syn_ready) begin",
              "      span_start = cycles;",
              "      changes_start = changes;",
              "      enables_start = enables;",
              "    end",
              "    if (cor_valid && cor_ready && cor_last) begin",
              "      span_end = cycles;",
              "      changes_end = changes;",
              "      enables_end = enables;",
              "    end",
              "  end", "",
              "  final begin",
              '    $display("ACTIVITY cycles %0d %0d %0d", cycles, span_start, span_end);']
    for index, (instance, register) in enumerate(keys):
        path = f"{instance}.{register}" if instance else register
        lines.append(f'    $display("ACTIVITY register {path} %0d %0d %0d %0d", $bits(value_{index}), '
                     f"changes[{index}], changes_start[{index}], changes_end[{index}]);")
    for index, gate in enumerate(gates):
        lines.append(f'    $display("ACTIVITY gate {gate} %0d %0d %0d", '
                     f"enables[{index}], enables_start[{index}], enables_end[{index}]);")
    lines += ["  end", "", "endmodule", "",
              "bind colusa_bpd flop_activity u_flop_activity (.*);", ""]
    return "\n".join(lines)


def simulate(tree, work, probe):
    """The workload run of the testbench, built as the sign-off bench builds it, with the probe bound in."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    probe_file = os.path.join(work, os.path.basename(tree) + "_probe.sv")
    with open(probe_file, "w") as handle:
        handle.write(probe)
    objects = os.path.join(work, os.path.basename(tree) + "_obj")
    sources = [os.path.join(tree, "rtl/macros/ICGx1_ASAP7_75t_L.v")]
    sources += [os.path.join(tree, f) for f in design["files"]]
    sources += [os.path.join(tree, f) for f in design["bench"]["files"]]
    run(["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
         "--Mdir", objects, "--cc", "--main", "--exe", "--build", "-j", str(THREADS), "--prefix", "Vbench",
         "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
         f"-I{tree}/tb", f"-I{tree}/rtl", f"-I{tree}/rtl/macros", *sources, probe_file], cwd=tree)
    output = run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=1"],
                 cwd=tree)
    if "BENCH PASS" not in output:
        sys.exit("activity: the workload run did not pass")
    cycles = None
    registers, gates = {}, {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["ACTIVITY", "cycles"]:
            cycles = [int(f) for f in fields[2:]]
        elif fields[:2] == ["ACTIVITY", "register"]:
            registers[fields[2]] = [int(f) for f in fields[3:]]
        elif fields[:2] == ["ACTIVITY", "gate"]:
            gates[fields[2]] = [int(f) for f in fields[3:]]
    if not cycles or min(cycles) <= 0:
        sys.exit("activity: the run gave no cycle count or no decoding span")
    return cycles, registers, gates


def rates(counts, cycles):
    """Share of all cycles, and of the decoding span from the first input beat to the last output beat."""
    total, start, end = counts[-3:]
    return total / cycles[0], (end - start) / (cycles[2] - cycles[1])


def unit_of(source):
    return os.path.splitext(os.path.basename(source))[0]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="revision whose clk registers are measured")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests/flop_gating/activity.rst"))
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="flop_activity.") as work:
        results = {}
        for label, revision in (("before", arguments.before), ("after", None)):
            tree = export_rtl(revision, work)
            flops, gates = inventory(tree, work)
            bench = open(os.path.join(tree, "tb/colusa_bpd_tb.sv")).read()
            top = "colusa_bpd_tb." + re.search(r"^\s*colusa_bpd\s+(\w+)\s*\(", bench, re.M).group(1)
            cycles, registers, gate_counts = simulate(tree, work, probe_source(flops, gates, top))
            results[label] = (flops, cycles, registers, gate_counts)

    # Registers on clk before
    flops, cycles, registers, _ = results["before"]
    units = {}
    kind = {}
    for reference, width, source, clock in flops:
        instance, register = split_reference(reference)
        path = f"{instance}.{register}" if instance else register
        units[path] = unit_of(source)
        kind[path] = "synchronizer" if "bpd_sync" in source else clock
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for path, counts in registers.items():
        width = counts[0]
        whole, span = rates(counts, cycles)
        group = groups[(pattern(path), units[path])]
        group[0] += width
        group[1] += whole * width
        group[2] += span * width
        group[3] += 1
    direct = {"clk": 0, "synchronizer": 0}
    for reference, width, source, clock in flops:
        if clock == "clk":
            direct["synchronizer" if "bpd_sync" in source else "clk"] += width
    rows = []
    for (path, unit), (width, whole, span, count) in sorted(groups.items(), key=lambda item: (-item[1][0], item[0])):
        mark = "yes" if width / count >= MIN_FLOPS and span / width < MAX_RATE else ""
        rows.append((f"``{path}``", unit, width, width // count, f"{100 * span / width:.1f}",
                     f"{100 * whole / width:.1f}", mark))
    clocked = sum(row[2] for row in rows)

    # Gates after
    flops_after, cycles_after, _, gate_counts = results["after"]
    behind = collections.Counter()
    gate_units = {}
    for reference, width, source, clock in flops_after:
        if clock not in ("clk", "ring_clk"):
            behind[clock] += width
            gate_units[clock] = unit_of(source)
    gate_groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, counts in gate_counts.items():
        if behind[gate] == 0:
            continue
        whole, span = rates(counts, cycles_after)
        group = gate_groups[(pattern(gate), gate_units[gate])]
        group[0] += 1
        group[1] += behind[gate]
        group[2] += whole * behind[gate]
        group[3] += span * behind[gate]
    gate_rows = []
    for (gate, unit), (count, width, whole, span) in sorted(gate_groups.items(), key=lambda item: (-item[1][1], item[0])):
        gate_rows.append((f"``{gate}``", unit, count, width, f"{100 * span / width:.1f}", f"{100 * whole / width:.1f}"))

    lines = [".. Generated by tests/flop_gating/activity.py --before " + arguments.before + ", do not edit",
             "",
             "=============================",
             "Flop activity on the workload",
             "=============================",
             "",
             f"The workload run (``+test=workload``) of the testbench takes {cycles[0]:,} core cycles, of which "
             f"{cycles[2] - cycles[1]:,} lie between the first input beat and the last output beat (the decoding "
             "span). The rest is mostly the graph load over the ring, while the core waits.",
             "",
             "Registers clocked by clk",
             "========================",
             "",
             f"These are the register groups clocked straight by ``clk`` at revision {arguments.before}, "
             f"{clocked:,} flops in all, with synchronizer stages ({direct['synchronizer']} flops) left out. A "
             "group is one RTL register summed over the instances of its unit. Its rate is the share of cycles "
             "in which at least one of its bits changes, averaged over the instances and weighted by width. "
             "A register loads at least that often, so a low rate marks a candidate, and the gate's own "
             "enable rate below gives the real load rate of a gated group. A group is marked when each instance has at "
             f"least {MIN_FLOPS} flops (one gate each) and changes in fewer than {int(100 * MAX_RATE)}% of the decoding span.",
             ""]
    lines += table(("group", "unit", "flops", "per instance", "span (%)", "run (%)", "candidate"), rows)
    lines += ["",
              "Clock gates",
              "===========",
              "",
              "Every clock gate of the worktree's RTL that drives flops, with the cycles in which its enable is "
              "asserted. A group of gates is one gate instance summed over the instances of its unit, and its "
              "rate is weighted by the flops behind each gate.",
              ""]
    lines += table(("gate", "unit", "gates", "flops", "span (%)", "run (%)"), gate_rows)
    after_direct = sum(width for reference, width, source, clock in flops_after if clock == "clk")
    lines += ["",
              f"The worktree's RTL leaves {after_direct:,} flops on ``clk`` (synchronizers included) and "
              f"{sum(behind.values()):,} behind gates, against {direct['clk'] + direct['synchronizer']:,} and "
              f"{sum(width for reference, width, source, clock in flops if clock not in ('clk', 'ring_clk')):,} "
              f"at {arguments.before}, as Yosys counts them before synthesis.",
              ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"activity: wrote {arguments.output}")


if __name__ == "__main__":
    main()
