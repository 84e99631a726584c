#!/usr/bin/env python3
"""SRAM accesses of a bench run, counted at the macro pins, against those that the function needs."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

PROBE = "tests/power/sram_access_probe.sv"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
FRAME_POINTS = 1024
BANK_ROWS = 512
STAGES = 10

HEADER = re.compile(r"^sram_access: (\d+) ports, counted from ([0-9.]+) ns to ([0-9.]+) ns$")
PORT_LINE = re.compile(r"^sram_access: (\S+) port ([AB]) select (\d+) read (\d+) write (\d+) neither (\d+) "
                       r"unknown (\d+) edges (\d+) deselected_enabled (\d+)$")
FIELDS = ["select", "read", "write", "neither", "unknown", "edges", "deselected_enabled"]


class CheckError(Exception):
    pass


def read_words(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing case file {path}")
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CheckError(f"{path}:{number}: not a hex word: {text}")
    return words


def case_figures(folder):
    params = read_words(os.path.join(folder, "params.hex"))
    setup = read_words(os.path.join(folder, "setup.hex"))
    events = read_words(os.path.join(folder, "events.hex"))
    if len(params) < 8:
        raise CheckError(f"{folder}/params.hex holds {len(params)} words, 8 expected")
    pairs, _, _, _, dumps, period, periods_per_dump, status = params[:8]

    # The counts below hold for a run that frames every sample and drops nothing.
    if events[:1] != [0xFFFFFFFF]:
        raise CheckError(f"{folder}/events.hex lists events; the needed counts are derived for a run without any")
    if status & 0xFFFF:
        raise CheckError(f"{folder} expects STATUS {status & 0xFFFF:04x}; the needed counts assume no error or drop")

    registers = {}
    for index in range(0, len(setup) - 1, 2):
        if setup[index] == 0xFFFFFFFF:
            break
        registers[setup[index]] = setup[index + 1]
    if registers.get(0x02) != period or registers.get(0x03) != periods_per_dump:
        raise CheckError(f"{folder}: setup.hex writes PERIOD {registers.get(0x02)} and DUMP_PERIODS "
                         f"{registers.get(0x03)}, params.hex gives {period} and {periods_per_dump}")

    if pairs % FRAME_POINTS:
        raise CheckError(f"{pairs} pairs are not whole frames")
    frames = pairs // FRAME_POINTS
    if frames % period:
        raise CheckError(f"{frames} frames are not whole periods of {period}")
    periods = frames // period
    if periods % periods_per_dump or periods // periods_per_dump != dumps:
        raise CheckError(f"{periods} periods of {periods_per_dump} a dump do not give the {dumps} dumps expected")
    return {"frames": frames, "period": period, "periods": periods, "dumps": dumps,
            "periods_per_dump": periods_per_dump}


def needed_counts(figures):
    """Reads and writes per macro port that the function needs, from the specification's schedules."""
    frames = figures["frames"]
    period = figures["period"]
    periods = figures["periods"]
    dumps = figures["dumps"]
    needed = {}

    # Forward sets
    # Set s takes frames s, s + 2 and so on. Each of the ten stages reads 512
    # words a bank, stages 1 to 9 write them back, and the fill writes the 1,024
    # samples at bitrev10(n), which keeps the parity, so 512 a bank.
    # (Delay-waveform correlator: specification, "Forward transform", "Memories
    # and banking", "Frame timeline" and "fft_engine".)
    for engine in ("u_direct_engine", "u_reflected_engine"):
        for set_index in range(2):
            set_frames = len(range(set_index, frames, 2))
            for bank in range(2):
                instance = f"{engine}.g_set[{set_index}].g_bank[{bank}].u_sram"
                needed[(instance, "A")] = {"read": set_frames * STAGES * BANK_ROWS, "write": 0}
                needed[(instance, "B")] = {"read": 0,
                                           "write": set_frames * (BANK_ROWS + (STAGES - 1) * BANK_ROWS)}

    # Accumulator sets
    # Set s is active in periods s, s + 2 and so on. A good frame writes 512
    # words a bank and reads them first, except the period's first good frame.
    # The inverse transform then reads 512 a bank in each of ten stages and
    # writes back in stages 1 to 9. (Delay-waveform correlator: specification,
    # "Steering, cross product and accumulation", "accumulator" and
    # "inverse_fft"; Interface of the delay-waveform correlator, "Frames,
    # periods and dumps".)
    for set_index in range(2):
        set_periods = len(range(set_index, periods, 2))
        accumulate_reads = (period - 1) * BANK_ROWS
        accumulate_writes = period * BANK_ROWS
        inverse_reads = STAGES * BANK_ROWS
        inverse_writes = (STAGES - 1) * BANK_ROWS
        for bank in range(2):
            instance = f"u_accumulator.u_set{set_index}_bank{bank}"
            needed[(instance, "A")] = {"read": set_periods * (accumulate_reads + inverse_reads),
                                       "write": set_periods * (accumulate_writes + inverse_writes)}

    # Power memory
    # Each period's pass writes 512 lags a bank and reads them first, except the
    # first pass of a dump interval. Each dump reads 512 words a bank.
    # (Delay-waveform correlator: specification, "Inverse transform and power"
    # and "power_detector"; Interface of the delay-waveform correlator,
    # "Frames, periods and dumps".)
    for bank in range(2):
        instance = f"u_power_detector.u_bank{bank}"
        needed[(instance, "A")] = {"read": (periods - dumps) * BANK_ROWS + dumps * BANK_ROWS,
                                   "write": periods * BANK_ROWS}

    for counts in needed.values():
        counts["select"] = counts["read"] + counts["write"]
        counts["neither"] = 0
        counts["unknown"] = 0
    return needed


def file_list(design, build):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "sg13g2_sram", "verilog")

    # Kit models for the clock gate cell and the macros, then the RTL, the bench and the probe
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    files += [os.path.join(memories, name + ".v") for name in design["macros"] + SRAM_CORES]
    files += design["files"] + design["bench"]["files"] + [PROBE]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")

    listing = os.path.join(build, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return listing


def simulate(design, build, test, timeout_s):
    command = os.environ.get("SIMULATE", "")
    if not command:
        raise CheckError("SIMULATE is not set (the simulator's command up to its file list)")
    os.makedirs(build, exist_ok=True)
    listing = file_list(design, build)
    log = os.path.join(build, "run.log")

    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(command) + ["-f", listing, f"+test={test}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_s)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation timed out after {timeout_s} s, see {log}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        raise CheckError(f"the simulation exited with {result.returncode}, see {log}")
    return log, seconds


def parse_log(log):
    if not os.path.isfile(log):
        raise CheckError(f"missing log {log}")
    measured = {}
    header = None
    bench = None
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                bench = line
            if not line.startswith("sram_access:"):
                continue
            match = HEADER.match(line)
            if match:
                header = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
                continue
            match = PORT_LINE.match(line)
            if not match:
                raise CheckError(f"{log}:{number}: unparsed probe line: {line}")
            key = (match.group(1), match.group(2))
            if key in measured:
                raise CheckError(f"{log}:{number}: second line for {key[0]} port {key[1]}")
            measured[key] = dict(zip(FIELDS, (int(value) for value in match.groups()[2:])))

    if bench != "BENCH PASS":
        raise CheckError(f"the bench did not pass ({bench or 'no verdict'}), see {log}")
    if header is None:
        raise CheckError(f"no probe header in {log}")
    return measured, header


def compare(measured, needed):
    problems = []
    for key in needed:
        if key not in measured:
            problems.append(f"missing: no probe line for {key[0]} port {key[1]}")
    for key in measured:
        if key not in needed:
            problems.append(f"unexpected: probe line for {key[0]} port {key[1]}, which has no needed count")
    differences = []
    for key, counts in needed.items():
        if key not in measured:
            continue
        for field in ("select", "read", "write", "neither", "unknown"):
            if measured[key][field] != counts[field]:
                differences.append(f"difference: {key[0]} port {key[1]} {field} measured {measured[key][field]}, "
                                   f"needed {counts[field]} ({measured[key][field] - counts[field]:+d})")
    return problems, differences


def table(measured, needed):
    columns = ["Macro", "Port", "Selects", "Reads", "Needed", "Writes", "Needed", "Neither", "Unknown",
               "Clock edges", "Deselected, enable high"]
    rows = []
    for key, counts in needed.items():
        found = measured.get(key)
        value = (lambda field: str(found[field])) if found else (lambda field: "missing")
        rows.append([key[0], key[1], value("select"), value("read"), str(counts["read"]), value("write"),
                     str(counts["write"]), value("neither"), value("unknown"), value("edges"),
                     value("deselected_enabled")])
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(columns, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload", help="bench run and its case folder")
    parser.add_argument("--build", default="build/sram_access")
    parser.add_argument("--log", help="read the probe's lines from this log instead of simulating")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        figures = case_figures(os.path.join("tests", "cases", arguments.test))
        needed = needed_counts(figures)
        print(f"sram access: {arguments.test}, {figures['frames']} frames, {figures['periods']} periods of "
              f"{figures['period']}, {figures['dumps']} dumps of {figures['periods_per_dump']} periods")

        if arguments.log:
            log = arguments.log
        else:
            log, seconds = simulate(design, arguments.build, arguments.test, arguments.timeout)
            print(f"sram access: simulation took {seconds:.1f} s, log {log}")
        measured, header = parse_log(log)
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL sram access: {error}")
        return 1

    print(f"sram access: {header[0]} ports counted from {header[1]:.1f} ns to {header[2]:.1f} ns")
    text = table(measured, needed)
    print(text)
    os.makedirs(arguments.build, exist_ok=True)
    with open(os.path.join(arguments.build, "sram_access.rst"), "w") as handle:
        handle.write(f"SRAM accesses of the {arguments.test} run, written by scripts/sram_access.py from {log}\n\n")
        handle.write(text + "\n")

    problems, differences = compare(measured, needed)
    if header[0] != len(measured):
        problems.append(f"missing: the probe names {header[0]} ports and prints {len(measured)}")
    for line in problems + differences:
        print(line)
    if problems or differences:
        print(f"FAIL sram access: {len(problems)} problems with the probe's lines, {len(differences)} differences "
              f"from the needed counts")
        return 1
    macros = len({key[0] for key in needed})
    print(f"PASS sram access: {len(needed)} ports of {macros} macros, every count as needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
