#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a stitched netlist in Verilator: chain lengths and order."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAIN_COUNT = 8
RING_CHAIN = 7
SRAM_MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
               "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The Liberty reader leaves out the integrated clock gates, whose function is a state table.
CLOCK_GATE_MODELS = """\
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL scan shift simulation: {message}")
    sys.exit(1)


def read_chains(path):
    chains = [[] for _ in range(CHAIN_COUNT)]
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"([0-9]+) (clk|ring_clk) (\S+)", line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line")
        chain, clock, name = int(match.group(1)), match.group(2), match.group(3)
        if chain >= CHAIN_COUNT:
            fail(f"{path}:{number}: chain {chain} out of range")
        if clock != ("ring_clk" if chain == RING_CHAIN else "clk"):
            fail(f"{path}:{number}: chain {chain} on {clock}")
        chains[chain].append(name.replace("\\", ""))
    for chain, members in enumerate(chains):
        if not members:
            fail(f"chain {chain} is missing from {path}")
    return chains


def netlist_instances(path):
    """Each instance's cell and its pin connections, by instance name without the escape."""
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    # continuous assignments act as buffers
    for number, (target, source) in enumerate(re.findall(r"^\s*assign\s+(\\\S+ |[^=\s]+)\s*=\s*(\\\S+ |[^;\s]+)\s*;",
                                                         text, re.M)):
        instances[f"assign {number}"] = ("sg13g2_buf_assign", {"A": source.strip().lstrip("\\"),
                                                              "X": target.strip().lstrip("\\")})
    return instances


def trace_chains(instances):
    """Each chain from scan_in[k] to scan_out[k] through the flip-flops' SCD and Q pins, with the
    buffers and inverters between them. The router's timing repair may reorder a chain or take an
    inverted copy of a Q for the next SCD, so the order is read from the netlist itself."""
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                sinks.setdefault(net, []).append((name, pin))
    chains = []
    for chain in range(CHAIN_COUNT):
        members = []
        parity = 0
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        visited = set()
        while True:
            # nets reached from this one through buffers and inverters, with their inversion
            frontier = [(net, 0)]
            reached = []
            seen = {net}
            while frontier:
                current, inverted = frontier.pop()
                if current == target:
                    reached.append(("port", inverted))
                for sink, pin in sinks.get(current, []):
                    cell, pins = instances[sink]
                    if pin == "SCD" and "SCE" in pins:
                        reached.append((sink, inverted))
                    elif pin == "A" and len(pins) == 2 and re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                        output = pins.get("X", pins.get("Y"))
                        if output and output not in seen:
                            seen.add(output)
                            frontier.append((output, inverted ^ cell.startswith("sg13g2_inv")))
            if len(reached) != 1:
                fail(f"chain {chain}: after {len(members)} flip-flops the chain reaches {len(reached)} scan inputs "
                     f"or outputs from {net}")
            sink, inverted = reached[0]
            parity ^= inverted
            if sink == "port":
                chains.append((members, parity))
                break
            if sink in visited:
                fail(f"chain {chain}: {sink} is reached twice")
            visited.add(sink)
            members.append((sink, parity))
            net = instances[sink][1].get("Q")
            if not net:
                fail(f"chain {chain}: {sink} has no Q net")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan report of the layout flow")
    parser.add_argument("--build", required=True, help="work folder, emptied first")
    parser.add_argument("--liberty", required=True, help="cell library from which the cell models are made")
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and the run each")
    args = parser.parse_args()
    started = time.time()

    for path in (args.netlist, args.chains, args.liberty, args.testbench):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sram_files = [os.path.join(sram_dir, name) for name in [m + ".v" for m in SRAM_MACROS] + SRAM_CORES]
    for path in sram_files:
        if not os.path.isfile(path):
            fail(f"missing memory model {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")

    # Chains as stitched in the netlist, each flip-flop on the clock that the scan report gives it
    reported = read_chains(args.chains)
    domain = {name: (RING_CHAIN if chain == RING_CHAIN else 0) for chain, members in enumerate(reported)
              for name in members}
    instances = netlist_instances(args.netlist)
    traced = trace_chains(instances)
    chains = [[name for name, _ in members] for members, _ in traced]
    for chain, members in enumerate(chains):
        for name in members:
            if name not in domain:
                fail(f"chain {chain}: {name} is in no chain of the scan report")
            if domain[name] != (RING_CHAIN if chain == RING_CHAIN else 0):
                fail(f"chain {chain}: {name} belongs to the other clock's chains")
    stitched = {name for members in chains for name in members}
    if stitched != set(domain):
        fail(f"{len(set(domain) - stitched)} flip-flops of the scan report are in no chain of the netlist")
    scan_masters = {instances[name][0] for name in stitched}
    unstitched = sorted(name for name, (cell, _) in instances.items() if cell in scan_masters and name not in stitched)
    if unstitched:
        fail(f"{len(unstitched)} scan flip-flops in no chain, {unstitched[0]} first")
    moved = sum(1 for chain, members in enumerate(chains) if members != reported[chain])
    inverted = sum(parity for members, _ in traced for _, parity in members)
    print(f"scan: {moved} chains reordered since placement, {inverted} positions inverted")

    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)

    # Cell models
    cells = os.path.join(args.build, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                             f"write_verilog -noattr {cells}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models: {result.stderr.strip()[-400:]}")
    with open(cells, "a") as models:
        models.write(CLOCK_GATE_MODELS)
    modelled = set(re.findall(r"^module (\w+)", open(cells).read(), re.M)) | set(SRAM_MACROS)
    missing = sorted({cell for cell, _ in instances.values() if cell != "sg13g2_buf_assign"} - modelled)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Chain lengths and taps
    with open(os.path.join(args.build, "scan_chains.svh"), "w") as taps:
        lengths = ", ".join(str(len(members)) for members in chains)
        longest = max(len(members) for members in chains)
        taps.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        taps.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        taps.write(f"localparam int LONGEST = {longest};\n")
        taps.write("wire chain_state [CHAIN_COUNT][LONGEST];\n")
        taps.write("wire chain_out_inverted [CHAIN_COUNT];\n")
        for chain, (members, out_parity) in enumerate(traced):
            for position, (name, parity) in enumerate(members):
                taps.write(f"assign chain_state[{chain}][{position}] = dut.\\{name} .Q ^ 1'b{parity};\n")
            for position in range(len(members), longest):
                taps.write(f"assign chain_state[{chain}][{position}] = 1'b0;\n")
            taps.write(f"assign chain_out_inverted[{chain}] = 1'b{out_parity};\n")

    # Build and run
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
               "-I" + args.build, "--Mdir", os.path.join(args.build, "obj"), "-o", "scan_shift_tb",
               cells, *sram_files, args.netlist, args.testbench]
    with open(os.path.join(args.build, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"build timed out after {args.timeout} s")
    if result.returncode != 0:
        fail(f"build failed, see {args.build}/build.log")
    built = time.time()

    binary = os.path.join(args.build, "obj", "scan_shift_tb")
    try:
        result = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+7"], capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    open(os.path.join(args.build, "run.log"), "w").write(result.stdout + result.stderr)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith("scan:")))
    summaries = re.findall(r"^scan: chain (\d+) length (\d+) bits_out (\d+) out_errors (\d+) state_errors (\d+)$",
                           result.stdout, re.M)
    if result.returncode != 0 or len(summaries) != CHAIN_COUNT or "scan: all chains shifted" not in result.stdout:
        fail(f"see {args.build}/run.log (exit {result.returncode})")
    for chain, length, bits_out, out_errors, state_errors in summaries:
        length, bits_out = int(length), int(bits_out)
        if length != len(chains[int(chain)]) or bits_out <= length or int(out_errors) or int(state_errors):
            fail(f"chain {chain} in {args.build}/run.log")
    timing = f"build {built - started:.0f} s, run {time.time() - built:.0f} s"
    print(f"PASS scan shift simulation: {CHAIN_COUNT} chains, {sum(len(m) for m in chains)} flip-flops ({timing})")


if __name__ == "__main__":
    main()
