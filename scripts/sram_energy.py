#!/usr/bin/env python3
"""SRAM energy of a bench run from the access counts of the probe and the macros' Liberty."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sram_access  # noqa: E402

# The macro of each wrapper instance, by its unit
MACROS = {
    "u_direct_engine": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_reflected_engine": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_accumulator": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_power_detector": "RM_IHPSG13_1P_512x32_c2_bm_bist",
}

# Conditions of the clock pin's internal power, as the Liberty writes them
CONDITIONS = {
    "read": "{p}_MEN & !{p}_WEN & {p}_REN",
    "write": "{p}_MEN & {p}_WEN & !{p}_REN",
    "deselected_read_enable": "!{p}_MEN & !{p}_WEN & {p}_REN",
    "deselected_write_enable": "!{p}_MEN & {p}_WEN & !{p}_REN",
}


def fail(message):
    print(f"FAIL sram energy: {message}")
    sys.exit(1)


def clock_energies(path, port):
    """Rise energy of the port's clock pin in pJ for each condition."""
    text = open(path).read()
    start = text.find(f"pin({port}_CLK)")
    if start < 0:
        fail(f"no pin {port}_CLK in {path}")
    end = text.find("pin(", start + 1)
    block = text[start:end]
    found = {}
    for when, body in re.findall(r'when\s*:\s*"([^"]+)"\s*;(.*?)(?=when\s*:|\Z)', block, re.S):
        values = re.search(r'rise_power\([^)]*\)\s*\{\s*values\s*\(\s*"?([0-9.eE+-]+)', body)
        if values:
            found[" ".join(when.split())] = float(values.group(1))
    energies = {}
    for name, pattern in CONDITIONS.items():
        key = " ".join(pattern.format(p=port).split())
        matches = [value for when, value in found.items() if when.replace(" ", "") == key.replace(" ", "")]
        if not matches:
            fail(f"no rise energy for '{key}' on {port}_CLK in {path}")
        energies[name] = matches[0]
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of make sram-access, with the probe's lines")
    parser.add_argument("--liberty-dir", required=True, help="folder of the macros' typical Liberty")
    arguments = parser.parse_args()

    try:
        measured, header = sram_access.parse_log(arguments.log)
    except (sram_access.CheckError, OSError) as error:
        fail(str(error))
    if len(measured) != header[0]:
        fail(f"{len(measured)} ports in {arguments.log}, its header counts {header[0]}")
    seconds = (header[2] - header[1]) * 1e-9

    total = 0.0
    rows = []
    for (macro, port), counts in sorted(measured.items()):
        unit = macro.split(".")[0]
        if unit not in MACROS:
            fail(f"no macro known for {macro}")
        liberty = os.path.join(arguments.liberty_dir, f"{MACROS[unit]}_typ_1p20V_25C.lib")
        energies = clock_energies(liberty, port)
        enable = "deselected_read_enable" if port == "A" and "engine" in unit else "deselected_write_enable"
        joules = (counts["read"] * energies["read"] + counts["write"] * energies["write"]
                  + counts["deselected_enabled"] * energies[enable]) * 1e-12
        total += joules
        rows.append((macro, port, counts["read"], counts["write"], counts["deselected_enabled"],
                     joules * 1e9, joules / seconds * 1e3))

    rule = "============================================ ==== ====== ====== ========== ======== ======"
    print(rule)
    print("Macro                                        Port Reads  Writes Deselected nJ       mW")
    print(rule)
    for macro, port, reads, writes, deselected, nanojoules, milliwatts in rows:
        print(f"{macro:<44} {port:<4} {reads:<6} {writes:<6} {deselected:<10} {nanojoules:<8.1f} {milliwatts:.3f}")
    print(rule)
    print(f"sram energy: {total * 1e6:.3f} uJ in {seconds * 1e6:.1f} us, {total / seconds * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
