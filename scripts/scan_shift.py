#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

FLOP_DELAY_NS = "0.01"
FLAVOURS = ("_ASAP7_75t_R", "_ASAP7_75t_L")
EXTRA_SHIFTS = 64
MAX_REPORTS = 20
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class ScanError(Exception):
    pass


# CHAIN FILES
# A chain file is the scan step's report. FILE:INSTANCE:OFFSET places its
# chains under INSTANCE and adds OFFSET to their indices.
def read_chains(spec):
    path, _, placement = spec.partition(":")
    prefix, _, offset_text = placement.partition(":")
    offset = int(offset_text or 0)
    if not Path(path).is_file():
        raise ScanError(f"{path}: chain file missing")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            chains.append({"index": int(header[1]) + offset, "clock": header[2], "length": int(header[3]),
                           "prefix": prefix, "flops": [], "source": f"{path} chain {header[1]}"})
        elif member and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", member[1]))
        elif line.strip():
            raise ScanError(f"{path}:{number}: unexpected line: {line}")
    if not chains:
        raise ScanError(f"{path}: no chain")
    for chain in chains:
        if chain["length"] == 0 or len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{chain['source']}: header gives {chain['length']} flops, the list holds {len(chain['flops'])}")
    return chains


# NETLISTS
# Ports and instances of every module in the written netlists.
def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise ScanError(f"{path}: netlist missing")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        found = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
        if not found:
            raise ScanError(f"{path}: no module")
        for name, body in found:
            ports = {}
            for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, flags=re.M):
                ports[port] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
            instances = {}
            for cell, instance in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M):
                if cell not in KEYWORDS:
                    instances[instance.lstrip("\\")] = cell
            modules[name] = {"ports": ports, "instances": instances, "file": path}
    return modules


# CELL MODELS
# The kit's models exist for RVT only, so each file is copied once per
# flavour under the work folder. Flop outputs get one time step of delay, so a
# flop behind a clock gate or buffer never samples its neighbour's new value
# in the same step of a zero-delay simulation. The gates that only feed timing
# check conditions are dropped, since Icarus runs no timing checks and they
# cost a third of the run time.
def write_models(kit_dir, work):
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise ScanError(f"{kit_dir}: no cell models")
    output = work / "cells"
    output.mkdir(parents=True, exist_ok=True)
    written, names, delayed = [], set(), 0
    for source in sources:
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{FLOP_DELAY_NS} (\2, \3);",
                              source.read_text(), flags=re.M)
        delayed += count
        text = re.sub(r"(// Additional timing gates\n).*?(?=^\s*specify)", r"\1", text, flags=re.M | re.S)
        for flavour in FLAVOURS:
            copy = text.replace(FLAVOURS[0], flavour)
            target = output / source.name.replace("_RVT_", f"_{flavour[-1]}VT_")
            target.write_text(copy)
            written.append(target)
            names.update(re.findall(r"^module\s+(\S+)\s*\(", copy, flags=re.M))
    if delayed == 0:
        raise ScanError(f"{kit_dir}: no flop output found to delay")
    return written, names


# ONE-STAGE MODELS
# A hardened block can be shifted as one inverting flop per chain, which
# checks the parent's wiring of its chains and clock without simulating it.
def one_stage_model(name, ports, clock):
    if clock not in ports or "scan_in" not in ports or "scan_out" not in ports:
        raise ScanError(f"{name} lacks {clock}, scan_in or scan_out for a one-stage model")
    width = ports["scan_out"][1]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {port}" for port in sorted(ports)))
    lines.append(");")
    for port, (direction, port_width) in sorted(ports.items()):
        bits = f"[{port_width - 1}:0] " if port_width > 1 else ""
        lines.append(f"  {direction} {bits}{port};")
    lines += [f"  reg [{width - 1}:0] stage;",
              f"  always @(posedge {clock}) stage <= #{FLOP_DELAY_NS} ~scan_in;",
              "  assign scan_out = stage;",
              "endmodule", ""]
    return "\n".join(lines), width


# PATTERN
# Random runs of one to eight equal bits. A pattern that toggled on every
# shift would make the whole netlist toggle and double the run time, while
# runs still expose a lost, added or inverting stage at every run boundary.
def pattern_bits(generator, shifts):
    value, position, bit = 0, 0, generator.getrandbits(1)
    while position < shifts:
        run = generator.randint(1, 8)
        if bit:
            value |= ((1 << run) - 1) << position
        position += run
        bit ^= 1
    return value & ((1 << shifts) - 1)


# TESTBENCH
def testbench(top, ports, chains, width, shifts, seed):
    clocks = sorted({chain["clock"] for chain in chains})
    generator = random.Random(seed)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam integer SHIFTS = {shifts};",
        "",
        "  // SHIFT CLOCK",
        "  // Every scan clock is driven in phase at 10 ns.",
        "  reg clk = 1'b0;",
        "  always #5 clk = ~clk;",
        "",
        f"  reg  [{width - 1}:0] scan_in = {width}'d0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg  [SHIFTS-1:0] pattern [0:{width - 1}];",
        f"  integer first_known [0:{width - 1}];",
        f"  integer mismatches [0:{width - 1}];",
        f"  integer flops_wrong [0:{width - 1}];",
        "  integer reports = 0;",
        "  integer shift;",
        "  integer chain;",
        "",
        "  // DESIGN",
        f"  {top} dut (",
    ]
    connections = []
    for port, (direction, port_width) in sorted(ports.items()):
        if port in clocks:
            connections.append(f"    .{port}(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}({port_width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // OUTPUT STREAM",
        "  // Every flop starts unknown, so the output turns known after exactly",
        "  // as many shifts as the chain has stages.",
        "  task observe(input integer index, input integer length, input integer count);",
        "    reg value;",
        "    reg expected;",
        "    begin",
        "      value = scan_out[index];",
        "      if ((value === 1'b0 || value === 1'b1) && first_known[index] < 0) begin",
        "        first_known[index] = count;",
        "      end",
        "      if (count >= length) begin",
        "        expected = pattern[index][count - length] ^ length[0];",
        "        if (value !== expected) begin",
        "          mismatches[index] = mismatches[index] + 1;",
        f"          if (reports < {MAX_REPORTS}) $display(\"OUT %0d %0d %b %b\", index, count, value, expected);",
        "          reports = reports + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // FLOP CONTENTS",
        "  task check_flop(input integer index, input integer position, input value);",
        "    reg expected;",
        "    begin",
        "      expected = pattern[index][SHIFTS - position] ^ position[0];",
        "      if (value !== expected) begin",
        "        flops_wrong[index] = flops_wrong[index] + 1;",
        f"        if (reports < {MAX_REPORTS}) $display(\"FLOP %0d %0d %b %b\", index, position, value, expected);",
        "        reports = reports + 1;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // SHIFT",
        "  initial begin",
    ]
    for chain in chains:
        lines.append(f"    pattern[{chain['index']}] = {shifts}'h{pattern_bits(generator, shifts):x};")
    lines += [
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "      first_known[chain] = -1;",
        "      mismatches[chain] = 0;",
        "      flops_wrong[chain] = 0;",
        "    end",
        "    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin",
    ]
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = pattern[{chain['index']}][shift];")
    lines += ["      @(posedge clk);", "      #1;"]
    for chain in chains:
        lines.append(f"      observe({chain['index']}, {chain['length']}, shift + 1);")
    lines += ["      @(negedge clk);", "    end", ""]
    for chain in chains:
        base = f"dut.{chain['prefix']}." if chain["prefix"] else "dut."
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"    check_flop({chain['index']}, {position}, {base}\\{flop} .QN);")
    lines.append("")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"CHAIN {index} %0d %0d %0d\", first_known[{index}], mismatches[{index}], flops_wrong[{index}]);")
    lines += ["    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# CHECKS BEFORE SIMULATION
def check_structure(top, modules, chains, known_cells):
    if top not in modules:
        raise ScanError(f"the netlists hold no module {top}")
    ports = modules[top]["ports"]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            raise ScanError(f"{top} has no port {port}")
    width = ports["scan_out"][1]
    if ports["scan_in"][1] != width:
        raise ScanError(f"{top}: scan_in has {ports['scan_in'][1]} bits, scan_out {width}")

    indices = [chain["index"] for chain in chains]
    problems = []
    for index in sorted(set(indices)):
        if indices.count(index) > 1:
            problems.append(f"chain {index} is given twice")
        if index >= width:
            problems.append(f"chain {index} is not in the netlist, whose scan_out has {width} bits")
    for index in range(width):
        if index not in indices:
            problems.append(f"scan_out[{index}] of {top} has no chain in the chain files")
    for chain in chains:
        if chain["clock"] not in ports or ports[chain["clock"]][0] != "input":
            problems.append(f"{chain['source']}: clock {chain['clock']} is not an input of {top}")
        module = top
        if chain["prefix"]:
            module = modules[top]["instances"].get(chain["prefix"])
            if module not in modules:
                problems.append(f"{chain['source']}: instance {chain['prefix']} has no netlist")
                continue
        instances = modules[module]["instances"]
        for flop in chain["flops"]:
            cell = instances.get(flop)
            if cell is None:
                problems.append(f"chain {chain['index']}: {flop} is not in {module}")
            elif not cell.startswith("SDFH"):
                problems.append(f"chain {chain['index']}: {flop} is a {cell}, not a scan flop")
    used = {cell for module in modules.values() for cell in module["instances"].values()}
    for cell in sorted(used - known_cells - set(modules)):
        problems.append(f"no model for cell {cell}")
    if problems:
        more = [f"... {len(problems) - MAX_REPORTS} more"] if len(problems) > MAX_REPORTS else []
        raise ScanError("\n      ".join(problems[:MAX_REPORTS] + more))
    return width


def simulate(args, work, chains, modules, sources, model_names):
    width = check_structure(args.top, modules, chains, model_names)
    shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    bench = work / "scan_shift_tb.v"
    bench.write_text(testbench(args.top, modules[args.top]["ports"], chains, width, shifts, args.seed))

    compile_log = work / "compile.log"
    command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(work / "sim.vvp"), str(bench)]
    with compile_log.open("w") as log:
        if subprocess.run(command + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise ScanError(f"iverilog failed, see {compile_log}")

    simulation_log = work / "sim.log"
    try:
        with simulation_log.open("w") as log:
            finished = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                      timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"vvp ran past {args.timeout} s")
    output = simulation_log.read_text()
    if finished.returncode != 0 or "SHIFT DONE" not in output:
        raise ScanError(f"vvp did not finish, see {simulation_log}")
    return output, shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True, help="FILE or FILE:INSTANCE:OFFSET")
    parser.add_argument("--one-stage", action="append", default=[], help="INSTANCE:OFFSET:CLOCK")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "scan_shift.rpt"
    try:
        chains = [chain for spec in args.chains for chain in read_chains(spec)]
        cell_models, model_names = write_models(args.kit_models, work)
        for path in args.macro_model:
            if not Path(path).is_file():
                raise ScanError(f"{path}: model missing")
            model_names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise ScanError(f"the netlists hold no module {args.top}")

        # Blocks shifted as one stage per chain.
        replaced = {}
        for spec in args.one_stage:
            instance, offset, clock = spec.split(":")
            name = modules[args.top]["instances"].get(instance)
            if name not in modules:
                raise ScanError(f"{instance} of {args.top} has no netlist to take its ports from")
            if name not in replaced:
                replaced[name] = one_stage_model(name, modules[name]["ports"], clock)
            for bit in range(replaced[name][1]):
                chains.append({"index": int(offset) + bit, "clock": clock, "length": 1, "prefix": instance,
                               "flops": [], "source": f"one-stage model of {instance}"})
        netlists = []
        for path in args.netlist:
            kept = [name for name, module in modules.items() if module["file"] == path and name not in replaced]
            if kept:
                netlists.append(path)
        stage_file = work / "one_stage.v"
        stage_file.write_text("".join(text for text, _ in replaced.values()))
        for name in replaced:
            modules[name] = {"ports": modules[name]["ports"], "instances": {}, "file": str(stage_file)}
        chains.sort(key=lambda chain: chain["index"])

        sources = cell_models + args.macro_model + netlists + ([stage_file] if replaced else [])
        output, shifts = simulate(args, work, chains, modules, sources, model_names)
    except (ScanError, ValueError) as error:
        text = f"FAIL  {error}\nscan_shift: {args.top} FAIL\n"
        report.write_text(text)
        sys.stdout.write(text)
        return 1

    # VERDICT
    results = {int(fields[0]): [int(field) for field in fields[1:]]
               for fields in re.findall(r"^CHAIN (\d+) (-?\d+) (\d+) (\d+)$", output, flags=re.M)}
    by_index = {chain["index"]: chain for chain in chains}
    lines = [f"{'chain':>5} {'clock':<6} {'stages':>6} {'measured':>8} {'inverts':>7} {'mismatches':>10} {'wrong flops':>11}  result"]
    failed = 0
    for chain in chains:
        index = chain["index"]
        if index not in results:
            lines.append(f"{index:>5} {chain['clock']:<6} {chain['length']:>6}  no result  FAIL")
            failed += 1
            continue
        first, missed, wrong = results[index]
        good = first == chain["length"] and missed == 0 and wrong == 0
        failed += not good
        inverts = "yes" if chain["length"] % 2 else "no"
        lines.append(f"{index:>5} {chain['clock']:<6} {chain['length']:>6} {first:>8} {inverts:>7} {missed:>10} {wrong:>11}  "
                     f"{'pass' if good else 'FAIL'}")
    for kind, index, position, value, expected in re.findall(r"^(OUT|FLOP) (\d+) (\d+) (\S+) (\S+)$", output, flags=re.M):
        if kind == "OUT":
            lines.append(f"FAIL  chain {index}: scan_out after {position} shifts is {value}, expected {expected}")
        else:
            flop = by_index[int(index)]["flops"][int(position) - 1]
            lines.append(f"FAIL  chain {index}: flop {position} ({flop}) holds {value}, expected {expected}")
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"scan_shift: {args.top} {len(chains)} chains, {shifts} shifts, {verdict}")
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    sys.stdout.write(text)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
