#!/usr/bin/env python3
# Scan shift testbench and check

import argparse
import glob
import os
import re
import sys

TOOL = "scan_shift"
CLOCKS = ("core_clk", "ctl_clk", "ring_clk")
HIGH_INPUTS = ("scan_en", "test_mode", "core_rst_n", "ctl_rst_n", "ring_rst_n")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SEED = 1


class InputError(Exception):
    pass


def read_chains(path):
    # Parse the stitching report
    # Every line must be a chain header, a flip-flop or a lockup latch, so a changed format stops the test.
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[4].isdigit():
                index = int(fields[1])
                if index != len(chains):
                    raise InputError(f"{where}: chain {index} out of order")
                if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]":
                    raise InputError(f"{where}: chain {index} names ports {fields[2]} and {fields[3]}")
                chains.append({"index": index, "length": int(fields[4]), "elements": []})
            elif fields[0] == "flop" and len(fields) == 3 and fields[2] in CLOCKS and chains:
                chains[-1]["elements"].append(("flop", fields[1], fields[2]))
            elif (fields[0] == "lockup" and len(fields) == 4 and fields[2] in CLOCKS and fields[3] in CLOCKS
                  and chains):
                chains[-1]["elements"].append(("lockup", fields[1], fields[2], fields[3]))
            else:
                raise InputError(f"{where}: cannot parse '{line.strip()}'")
    if not chains:
        raise InputError(f"{path}: no chains")

    # Derive latency and inversion from the flip-flop count
    # Each flip-flop drives the chain from QN and a lockup latch adds no cycle.
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        if flops != chain["length"]:
            raise InputError(f"{path}: chain {chain['index']} lists {flops} flip-flops but its header says "
                             f"{chain['length']}")
        if flops == 0:
            raise InputError(f"{path}: chain {chain['index']} is empty")
        chain["inverted"] = flops % 2 == 1
    return chains


def verilog_name(name):
    # The database escapes brackets in instance names, the netlist writes them plainly
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*module\s+hje\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no module hje")
    body = match.group(1)

    # Collect the ports
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)

    # Collect the cell types and the pins of physical-only cells
    cells = {}
    for cell, statement in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*);",
                                      body, re.M):
        if cell in KEYWORDS:
            continue
        pins = cells.setdefault(cell, set())
        if PHYSICAL_CELLS.match(cell):
            pins.update(re.findall(r"\.([A-Za-z_]\w*)\s*\(", statement))
    return text, ports, cells


def write_cell_library(work, kit_dir):
    # Trim the kit's functional models for zero-delay simulation
    # The specify blocks and timing-only gates go, and each delayed_ net becomes its pin. The outputs of
    # flip-flops and latches get 50 ps so that data never races the zero-delay clock network, gated clocks
    # included.
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        raise InputError(f"expected 5 RVT cell model files in {kit_dir}, found {len(sources)}")
    trimmed = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        text = re.sub(r"^\t// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        text = re.sub(r"^(\tbuf) (\((?:Q|QN), int_fwire_IQN?\);)", r"\1 #(0.05) \2", text, flags=re.M)
        if "specify" in text or "delayed_" in text:
            raise InputError(f"{source}: timing constructs left after trimming")
        trimmed.append(text)
    library = "".join(trimmed)

    # Copy the RVT models under the LVT and SLVT names
    # The primitive tables are guarded by defines, so only the first copy declares them.
    modules = set()
    paths = []
    for flavor in ("R", "L", "SL"):
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", library)
        path = os.path.join(work, f"cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(text)
        modules.update(re.findall(r"^module\s+(\w+)", text, re.M))
        paths.append(path)
    return modules, paths


def write_physical_cells(work, cells, known):
    # Give physical-only cells empty modules
    lines = ["// Physical-only cells", "`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(cells):
        if cell in known:
            continue
        if not PHYSICAL_CELLS.match(cell):
            missing.append(cell)
            continue
        pins = sorted(cells[cell])
        header = f"module {cell}" + (f" ({', '.join(pins)})" if pins else "") + ";"
        lines.append(header)
        for pin in pins:
            lines.append(f"  inout {pin};")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise InputError(f"no simulation model for cell types {', '.join(missing)}")
    path = os.path.join(work, "cells_physical.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def write_testbench(work, ports, chains):
    # Check the ports that the test drives
    for name in CLOCKS + HIGH_INPUTS:
        if ports.get(name) != ("input", 1):
            raise InputError(f"hje has no 1-bit input {name}")
    width = len(chains)
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name) != (direction, width):
            raise InputError(f"hje has no {width}-bit {direction} {name} to match the {width} chains")

    cycles = 2 * max(chain["length"] for chain in chains) + 8
    trace = os.path.abspath(os.path.join(work, "trace.txt"))
    connections = [f"    .{name}(tester_clk)" for name in CLOCKS]
    connections += [f"    .{name}(1'b1)" for name in HIGH_INPUTS]
    connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input" and name not in CLOCKS + HIGH_INPUTS + ("scan_in",):
            connections.append(f"    .{name}({bits}'b0)")

    port_list = ",\n".join(connections)

    # Shift with one tester clock on every domain
    # Each cycle drives scan_in after the falling edge and samples scan_out just before the rising edge. Each
    # scan input takes the top bit of its own $random call, because low bits of a congruential generator repeat
    # with short periods.
    text = f"""// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CYCLES = {cycles};

  reg tester_clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  integer cycle;
  integer chain;
  integer seed;
  reg [31:0] word;
  integer trace;

  hje dut (
{port_list}
  );

  initial begin
    seed = {SEED};
    trace = $fopen("{trace}", "w");
    $display("{TOOL}: shifting {width} chains for %0d cycles", CYCLES);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #0.5;
      for (chain = 0; chain < {width}; chain = chain + 1) begin
        word = $random(seed);
        scan_in[chain] = word[31];
      end
      #1.5 $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #0.5 tester_clk = 1'b1;
      #2.5 tester_clk = 1'b0;
      if ((cycle + 1) % 250 == 0)
        $display("{TOOL}: cycle %0d of %0d", cycle + 1, CYCLES);
    end
    $fclose(trace);
    $display("{TOOL}: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, cycles


def break_chain(text, chains, work):
    # Pick a flip-flop in the middle of the middle chain whose scan input comes straight from a flip-flop
    chain = chains[len(chains) // 2]
    elements = chain["elements"]
    position = len(elements) // 2
    while position < len(elements) and not (
            elements[position][0] == "flop" and position >= 1 and elements[position - 1][0] == "flop"):
        position += 1
    if position == len(elements):
        raise InputError(f"chain {chain['index']} has no flip-flop fed by a flip-flop after its middle")
    target = elements[position][1]
    skipped = elements[position - 1][1]

    # Find the scan input nets of both
    def si_pin(instance):
        name = re.escape(verilog_name(instance))
        pattern = re.compile(r"^\s*SDFH\w+\s+\\?" + name + r"\s+\((.*?)\);", re.S | re.M)
        found = pattern.search(text)
        if not found:
            raise InputError(f"no scan flip-flop {instance} in the netlist")
        pin = re.search(r"\.SI\((\\\S+\s*|[^)\s]+\s*)\)", found.group(1))
        if not pin:
            raise InputError(f"{instance} has no SI connection")
        start = found.start(1) + pin.start(1)
        return start, start + len(pin.group(1)), pin.group(1).strip()

    target_start, target_end, target_net = si_pin(target)
    _, _, skipped_net = si_pin(skipped)
    if skipped_net == target_net:
        raise InputError(f"{target} and {skipped} share the scan input net {target_net}")

    # Feed the target from the skipped flip-flop's scan input, which shortens the chain by one
    text = text[:target_start] + skipped_net + " " + text[target_end:]
    path = os.path.join(work, "hje_broken.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{TOOL}: broke chain {chain['index']}: {verilog_name(target)} SI now takes {skipped_net}, "
          f"bypassing {verilog_name(skipped)}")
    with open(os.path.join(work, "broken_chain.txt"), "w") as handle:
        handle.write(f"{chain['index']}\n")
    return path


def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    chains = read_chains(arguments.chains)
    lengths = [chain["length"] for chain in chains]
    print(f"{TOOL}: {len(chains)} chains, {sum(lengths)} flip-flops, lengths {min(lengths)} to {max(lengths)}")

    text, ports, cells = read_netlist(arguments.netlist)
    print(f"{TOOL}: netlist has {len(ports)} ports and {len(cells)} cell types")
    netlist = arguments.netlist
    if arguments.break_chain:
        netlist = break_chain(text, chains, arguments.work)

    modules, libraries = write_cell_library(arguments.work, arguments.kit)
    macros = sorted(glob.glob(os.path.join(arguments.macros, "fake*.v")))
    for path in macros:
        with open(path) as handle:
            modules.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    physical = write_physical_cells(arguments.work, cells, modules)
    testbench, cycles = write_testbench(arguments.work, ports, chains)

    # List the sources, testbench first so its timescale covers the netlist
    with open(os.path.join(arguments.work, "sources.txt"), "w") as handle:
        for path in [testbench, netlist] + libraries + [physical] + macros:
            handle.write(os.path.abspath(path) + "\n")
    print(f"{TOOL}: wrote the testbench for {cycles} cycles in {arguments.work}")


def check(arguments):
    chains = read_chains(arguments.chains)
    width = len(chains)
    cycles = 2 * max(chain["length"] for chain in chains) + 8

    # Read the trace
    inputs, outputs = [], []
    with open(arguments.trace) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if (len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != width
                    or len(fields[2]) != width):
                raise InputError(f"{arguments.trace}:{number + 1}: cannot parse '{line.strip()}'")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    if len(inputs) != cycles:
        raise InputError(f"{arguments.trace} has {len(inputs)} cycles, expected {cycles}")

    # Compare each scan_out with its scan_in delayed by the chain length
    failing = []
    for chain in chains:
        index, length = chain["index"], chain["length"]
        first = None
        for cycle in range(length, cycles):
            driven = inputs[cycle - length][index]
            if driven not in "01":
                raise InputError(f"scan_in[{index}] was {driven} in cycle {cycle - length}")
            expected = str(int(driven) ^ chain["inverted"])
            if outputs[cycle][index] != expected:
                first = (cycle, expected, outputs[cycle][index])
                break
        polarity = "inverted" if chain["inverted"] else "true"
        if first is None:
            print(f"{TOOL}: chain {index:2d} PASS  length {length}, {polarity}, "
                  f"{cycles - length} cycles compared")
        else:
            cycle, expected, seen = first
            print(f"{TOOL}: chain {index:2d} FAIL  length {length}, {polarity}, first mismatch in cycle {cycle} "
                  f"(expected {expected}, saw {seen})")
            failing.append(index)
    print(f"scan shift: {width - len(failing)} of {width} chains pass")

    # Judge a broken netlist by its one failing chain
    if arguments.broken is not None:
        if failing == [arguments.broken]:
            print(f"{TOOL}: the broken chain {arguments.broken} fails and every other chain passes, as expected")
            return 0
        print(f"{TOOL}: expected chain {arguments.broken} alone to fail, but failing chains are {failing or 'none'}")
        return 1
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--chains", required=True)
    prepare_parser.add_argument("--work", required=True)
    prepare_parser.add_argument("--kit", required=True)
    prepare_parser.add_argument("--macros", required=True)
    prepare_parser.add_argument("--break", dest="break_chain", action="store_true")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--trace", required=True)
    check_parser.add_argument("--broken", type=int)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (InputError, OSError) as error:
        print(f"{TOOL}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
