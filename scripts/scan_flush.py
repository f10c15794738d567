#!/usr/bin/env python3
"""Scan flush simulation of a gate-level netlist."""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

from scan_chain_list import LIBRARY_DATES, LIBRARY_GROUPS, TraceError, read_list, read_netlist, trace_all

MACRO_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeram7_64x28.sv", "rtl/models/fakeregfile_128x64.sv"]
PERIOD_NS = 10


def progress(message):
    print(f"scan flush: {message}", flush=True)


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)\s", line)
            if not match:
                raise SystemExit(f"scan flush: FAIL, unparsed line in {path}: {line.strip()}")
            chains[int(match.group(1))] = int(match.group(2))
    if sorted(chains) != list(range(16)):
        raise SystemExit(f"scan flush: FAIL, {path} lists chains {sorted(chains)}, expected 0 to 15")
    return chains


def library_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ["LVT", "SLVT"]:
        for group in LIBRARY_GROUPS:
            name = f"asap7sc7p5t_{group}_{vt}_SS_nldm_{LIBRARY_DATES[group]}.lib"
            path = os.path.join(platform, name)
            if not os.path.exists(path):
                path += ".gz"
            if not os.path.exists(path):
                raise SystemExit(f"scan flush: FAIL, no Liberty file {name}")
            files.append(path)
    return files


def build_cell_models(out_dir):
    """Write Verilog models of the kit's cells from their Liberty functions."""
    models = os.path.join(out_dir, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in library_files()])
    script += f"; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"scan flush: FAIL, yosys could not model the cells\n{result.stderr[-2000:]}")
    return models


def netlist_ports(text):
    header = re.search(r"module\s+enamel_tmu\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("scan flush: FAIL, no module enamel_tmu in the netlist")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", text, re.M):
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def missing_cells(text, models_text):
    """Cells the netlist uses that have no model, such as clock gates and taps."""
    defined = set(re.findall(r"^module\s+(\w+)", models_text, re.M))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
    return sorted(used - defined)


def stub_models(cells):
    lines = []
    for cell in cells:
        if cell.startswith("ICG"):
            # Latch the enable while the clock is low, as the cell does
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  reg enable_latched;",
                      "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;",
                      "  assign GCLK = CLK & enable_latched;",
                      "endmodule", ""]
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            raise SystemExit(f"scan flush: FAIL, no model for cell {cell}")
    return "\n".join(lines)


def break_chain(text, chain):
    """Tie the SI of the middle flop of one chain low, for the failing run."""
    flops = {}
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        flops[pins["SI"].strip()] = (match.group(1), pins["QN"].strip(), match.start(2), match.end(2))
    order = []
    net = f"scan_in_buffered_{chain}" if f"scan_in_buffered_{chain}" in text else f"scan_in[{chain}]"
    while net in flops and len(order) <= len(flops):
        order.append(flops[net])
        net = flops[net][1]
    if len(order) < 3:
        raise SystemExit(f"scan flush: FAIL, chain {chain} could not be followed in the netlist")
    name, _, start, end = order[len(order) // 2]
    body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    progress(f"breaking chain {chain} at {name}, flop {len(order) // 2} of {len(order)}")
    return text[:start] + body + text[end:]


def write_bench(out_dir, ports, cycles, patterns):
    with open(os.path.join(out_dir, "patterns.txt"), "w") as handle:
        for word in patterns:
            handle.write(f"{word:016b}\n")
    declarations = []
    connections = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        initial = " = 0" if direction == "input" else ""
        declarations.append(f"  {kind} {width} {name}{initial};")
        connections.append(f"    .{name}({name})")
    half = PERIOD_NS // 2
    bench = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        *declarations,
        f"  reg [15:0] patterns [0:{cycles - 1}];",
        "  integer cycle;",
        "  enamel_tmu dut (",
        ",\n".join(connections),
        "  );",
        "  initial begin",
        f"    $readmemb(\"{os.path.join(out_dir, 'patterns.txt')}\", patterns);",
        "    rst_n = 1;",
        "    scan_en = 1;",
        "    clk = 0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = patterns[cycle];",
        f"      #{half} clk = 1;",
        f"      #{half} clk = 0;",
        "      $display(\"OBSERVED %0d %b\", cycle, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(out_dir, "scan_flush_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(bench) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the stitching run")
    parser.add_argument("out_dir")
    parser.add_argument("--chain-list", required=True, help="committed scan chain list")
    parser.add_argument("--list-source", action="store_true", help="the list must be written from this netlist")
    parser.add_argument("--break-chain", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    chains = read_chains(args.chains)
    progress(f"{len(chains)} chains, lengths {min(chains.values())} to {max(chains.values())}")
    try:
        listed, listed_digest = read_list(args.chain_list)
    except (OSError, TraceError) as error:
        raise SystemExit(f"scan flush: FAIL, cannot read the chain list: {error}")
    if sorted(listed) != sorted(chains):
        raise SystemExit(f"scan flush: FAIL, the chain list holds chains {sorted(listed)}, the report {sorted(chains)}")

    try:
        with open(args.netlist, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise SystemExit(f"scan flush: FAIL, cannot read the netlist: {error}")
    same_netlist = hashlib.sha256(data).hexdigest() == listed_digest
    text = data.decode()
    if args.break_chain is not None:
        text = break_chain(text, args.break_chain)

    # Trace the chains of the netlist as simulated
    progress("tracing the chains through the netlist")
    failures = {}
    try:
        traced, problems = trace_all(read_netlist(text))
    except TraceError as error:
        raise SystemExit(f"scan flush: FAIL, cannot trace the netlist: {error}")
    for chain, problem in problems:
        progress(f"{'chain ' + str(chain) if chain is not None else 'netlist'}: FAIL, {problem}")
        failures.setdefault(chain, []).append(problem)
    progress(f"{len(traced)} chains traced, {sum(record['length'] for record in traced.values())} flops on them")

    # Compare the traced chains with the list
    # The list is written from the final netlist. On any other netlist, such as
    # the stitched one before the clock tree, inverters that later stages put on
    # a chain would turn its polarity over, so there the polarity is compared
    # net of each netlist's own inverters.
    progress(f"comparing with {args.chain_list}, "
             f"{'the netlist it was written from' if same_netlist else 'written from another netlist'}")
    if args.list_source and not same_netlist:
        progress(f"netlist: FAIL, {args.chain_list} was not written from {args.netlist}")
        failures.setdefault(None, []).append("list written from another netlist")
    expected_inversion = {}
    for chain, row in sorted(listed.items()):
        inversion = int(row["polarity"] == "inverting")
        record = traced.get(chain)
        if record is None:
            expected_inversion[chain] = inversion
            continue
        if not same_netlist:
            inversion ^= (row["inverters"] ^ record["inverters"]) & 1
        expected_inversion[chain] = inversion
        differences = [f"{field} {record[field]} against {row[field]} listed"
                       for field in ("scan_in", "scan_out", "length", "first_flop", "last_flop")
                       if record[field] != row[field]]
        if same_netlist and record["inverters"] != row["inverters"]:
            differences.append(f"inverters {record['inverters']} against {row['inverters']} listed")
        traced_inversion = int(record["polarity"] == "inverting")
        if traced_inversion != inversion:
            differences.append(f"{record['polarity']} against {row['polarity']} listed")
        for difference in differences:
            progress(f"chain {chain:2d}: FAIL, netlist and list differ, {difference}")
            failures.setdefault(chain, []).append(difference)

    # Prefix the instance names, because the flow names some cells like nets
    text = re.sub(r"^(\s*\w+_ASAP7_75t_\w+\s+)(\\?)(\S)", r"\1\2cell_\3", text, flags=re.M)
    netlist = os.path.join(args.out_dir, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    progress("modelling the cells from Liberty")
    models = build_cell_models(args.out_dir)
    with open(models) as handle:
        models_text = handle.read()
    stubs = os.path.join(args.out_dir, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(stub_models(missing_cells(text, models_text)))

    # Drive a random bit into every chain in every cycle
    longest = max([*chains.values(), *(row["length"] for row in listed.values()),
                   *(record["length"] for record in traced.values())])
    cycles = longest + 64
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(16) for _ in range(cycles)]
    bench = write_bench(args.out_dir, netlist_ports(text), cycles, patterns)

    progress("compiling in Icarus")
    simulation = os.path.join(args.out_dir, "sim")
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_flush_tb",
                                  bench, netlist, models, stubs, *MACRO_MODELS],
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        raise SystemExit(f"scan flush: FAIL, compile failed\n{compile_run.stderr[-3000:]}")

    progress(f"shifting {cycles} cycles")
    try:
        run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise SystemExit("scan flush: FAIL, simulation timed out")
    observed = {}
    for line in run.stdout.splitlines():
        match = re.match(r"OBSERVED (\d+) ([01xz]{16})$", line)
        if match:
            observed[int(match.group(1))] = match.group(2)
    if len(observed) != cycles:
        raise SystemExit(f"scan flush: FAIL, {len(observed)} of {cycles} cycles observed\n{run.stdout[-2000:]}")

    def wrong_bits(chain, length, inverted):
        errors = []
        for cycle in range(length - 1, cycles):
            bit = observed[cycle][15 - chain]
            expected = str(((patterns[cycle - length + 1] >> chain) & 1) ^ inverted)
            if bit != expected:
                errors.append((cycle, bit, expected))
        return errors

    # Each chain returns its input after its length, inverted as the netlist
    # traces it, or when the length is odd if it cannot be traced
    for chain, length in sorted(chains.items()):
        record = traced.get(chain)
        inverted = int(record["polarity"] == "inverting") if record else length % 2
        errors = wrong_bits(chain, length, inverted)
        if errors:
            cycle, bit, expected = errors[0]
            progress(f"chain {chain:2d} length {length}: FAIL, {len(errors)} wrong bits, "
                     f"first in cycle {cycle} ({bit} for {expected})")
            failures.setdefault(chain, []).append("wrong bits")
            continue

        # The shift seen must also be the one the list gives
        row = listed[chain]
        listed_inverted = expected_inversion[chain]
        if row["length"] != length or listed_inverted != inverted:
            listed_errors = wrong_bits(chain, row["length"], listed_inverted)
            seen = f"{length} cycles, {'inverted' if inverted else 'not inverted'}"
            wanted = f"{row['length']} cycles, {'inverted' if listed_inverted else 'not inverted'}"
            progress(f"chain {chain:2d} length {length}: FAIL, shifts in {seen}, the list gives {wanted} "
                     f"({len(listed_errors)} wrong bits against it)")
            failures.setdefault(chain, []).append("shift differs from the list")
            continue
        progress(f"chain {chain:2d} length {length}: {cycles - length + 1} bits through, "
                 f"{'inverted' if inverted else 'not inverted'}, as listed")

    if failures:
        numbers = [str(chain) for chain in sorted(chain for chain in failures if chain is not None)]
        named = [f"chain{'s' if len(numbers) > 1 else ''} {', '.join(numbers)}"] if numbers else []
        if None in failures:
            named.append("the netlist as a whole")
        print(f"scan flush: FAIL on {' and on '.join(named)}")
        sys.exit(1)
    print(f"scan flush: PASS, {len(chains)} chains, as listed in {args.chain_list}")


if __name__ == "__main__":
    main()
