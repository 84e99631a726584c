#!/usr/bin/env python3
"""Plants each listed fault in a copy of the placed design and expects the floorplan check to fail on it."""
import argparse
import os
import re
import shlex
import subprocess
import sys


def plant(fault, layout, chains, flow):
    if fault == "swap_pins":
        first = re.search(r"- direct_i\[0\] .*?FIXED \( (\d+) ", layout, re.S)
        second = re.search(r"- direct_q\[0\] .*?FIXED \( (\d+) ", layout, re.S)
        x1, x2 = first.group(1), second.group(1)
        layout = layout[:first.start(1)] + x2 + layout[first.end(1):second.start(1)] + x1 + layout[second.end(1):]
    elif fault == "pin_south":
        layout = re.sub(r"(- epoch .*?FIXED \( \d+ )\d+", r"\g<1>360", layout, count=1, flags=re.S)
    elif fault == "turn_macro":
        layout = re.sub(r"(RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( \d+ \d+ \) )W ", r"\1E ", layout, count=1)
    elif fault == "off_grid_macro":
        layout = re.sub(r"(RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( )(\d+)",
                        lambda m: m.group(1) + str(int(m.group(2)) + 100), layout, count=1)
    elif fault == "no_halo":
        layout = re.sub(r" \+ HALO \d+ \d+ \d+ \d+", "", layout, count=1)
    elif fault == "no_blockage":
        layout = re.sub(r"\n\s*- PLACEMENT \+ SOFT RECT[^;]*;", "", layout)
    elif fault == "core_too_large":
        flow = re.sub(r"set target_utilization \S+", "set target_utilization 0.55", flow)
    elif fault == "over_limit":
        flow = re.sub(r"set utilization_limit \S+", "set utilization_limit 0.50", flow)
    elif fault == "outline_moved":
        flow = re.sub(r"set die_width \S+", "set die_width 2260.00", flow)
    elif fault == "ring_flop_in_chain_0":
        lines = chains.splitlines()
        ring = next(line for line in lines if line.startswith("7 "))
        lines.remove(ring)
        last_of_0 = max(i for i, line in enumerate(lines) if line.startswith("0 "))
        lines.insert(last_of_0 + 1, "0 clk " + ring.split()[2])
        chains = "\n".join(lines) + "\n"
    elif fault == "top_layer":
        flow = re.sub(r"set max_routing_layer \S+", "set max_routing_layer TopMetal1", flow)
    elif fault == "grid_on_topmetal2":
        layout = re.sub(r"(ROUTED|NEW) TopMetal1 (\d+)", r"\1 TopMetal2 \2", layout, count=1)
    elif fault == "spare_moved":
        layout = re.sub(r"(- spare_bank1_3_5 \S+ .*?FIXED \( )(\d+)",
                        lambda m: m.group(1) + str(int(m.group(2)) + 20000), layout, count=1, flags=re.S)
    elif fault == "spare_untied":
        layout = layout.replace("( spare_north_4_0 D )", "", 1)
    else:
        sys.exit(f"unknown fault {fault}")
    return layout, chains, flow


def main():
    parser = argparse.ArgumentParser()
    for option in ("--cases", "--def", "--chains", "--settings", "--out", "--check"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    layout, chains, flow = (open(p).read() for p in (getattr(args, "def"), args.chains, args.settings))
    os.makedirs(args.out, exist_ok=True)
    caught = missed = 0
    for line in open(args.cases):
        if not line.strip() or line.startswith("#"):
            continue
        fault, expected = line.split(None, 1)
        expected = expected.strip()
        files = dict(zip(("placed.def", "scan_chains.rpt", "common.tcl"), plant(fault, layout, chains, flow)))
        for name, text in files.items():
            with open(os.path.join(args.out, f"{fault}.{name}"), "w") as handle:
                handle.write(text)
        command = shlex.split(args.check)
        command[command.index("--settings") + 1] = os.path.join(args.out, f"{fault}.common.tcl")
        command += ["--def", os.path.join(args.out, f"{fault}.placed.def"),
                    "--chains", os.path.join(args.out, f"{fault}.scan_chains.rpt")]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == 1 and expected in result.stdout:
            caught += 1
            print(f"caught   {fault}")
        else:
            missed += 1
            print(f"MISSED   {fault} (exit {result.returncode}, expected '{expected}')\n{result.stdout}{result.stderr}")
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed or not caught else 0)


if __name__ == "__main__":
    main()
