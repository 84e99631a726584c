#!/usr/bin/env python3
"""COUNTS and FRAMES of bench runs, read at every dump and at the end, against the reference model."""
import argparse
import bisect
import concurrent.futures
import importlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

PROBE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "status_counters_probe.sv")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

# A value reaches the ring node within 64 ring cycles, four core cycles each.
CROSSING_CYCLES = 256

# The model times events from nominal latencies, and the RTL's headers come 10
# to 12 cycles ahead of its dump starts. A read is judged only where no count
# changes within this many cycles of its window, and a header further off fails.
TOLERANCE_CYCLES = 100

# The bench reads COUNTS and FRAMES at its end after a quiet spell, so the last
# change must come well before the probe's end.
END_MARGIN_CYCLES = 2000

FIRST_SAMPLE = re.compile(r"^status_counters: first direct sample at [0-9.]+ ns$")
DUMP_READ = re.compile(r"^status_counters: dump header ([0-9a-f]{8}) at cycle (-?\d+), read at cycle (-?\d+): "
                       r"COUNTS ([0-9a-f]{8}) FRAMES ([0-9a-f]{8})$")
NOT_READ = re.compile(r"^status_counters: (\d+) dump reads not made before the end$")
END_READ = re.compile(r"^status_counters: end at cycle (-?\d+) after (\d+) dumps started: "
                      r"COUNTS ([0-9a-f]{8}) FRAMES ([0-9a-f]{8})$")
BENCH_FINAL = re.compile(r"^final: STATUS ([0-9a-f]{8}) COUNTS ([0-9a-f]{8}) FRAMES ([0-9a-f]{8}) PERF ([0-9a-f]{8})$")

FIELDS = [
    ("dump intervals ended (COUNTS 15:0)", lambda counts, frames: counts & 0xFFFF),
    ("passes dropped (COUNTS 23:16)", lambda counts, frames: counts >> 16 & 0xFF),
    ("COUNTS 31:24", lambda counts, frames: counts >> 24),
    ("frames accumulated (FRAMES)", lambda counts, frames: frames),
]


class CheckError(Exception):
    pass


# model

def load_model(model_dir):
    sys.path.insert(0, os.path.abspath(model_dir))
    modules = {"base": (importlib.import_module("generate_cases"), importlib.import_module("correlator_model"))}
    if os.path.isfile(os.path.join(model_dir, "doppler_cases.py")):
        modules["doppler"] = (importlib.import_module("doppler_cases"), importlib.import_module("doppler_model"))
    return modules


def model_run(modules, test, width):
    """The model's timeline of a run: its dumps, cut dumps, count changes and resets."""
    for kind, (cases, model_module) in modules.items():
        for builder in cases.CASE_BUILDERS:
            if builder.__name__ != test:
                continue
            case = builder(width)
            model, dumps = model_module.run_case(case, width)
            folder = os.path.join("tests", "cases", test) if kind == "base" \
                else os.path.join("tests", "cases", kind, test)
            return {"case": case, "model": model, "dumps": dumps, "folder": folder}
    raise CheckError(f"the model has no case {test}")


def check_case_files(run):
    """The committed case that the bench reads must be the one that the model runs."""
    path = os.path.join(run["folder"], "params.hex")
    if not os.path.isfile(path):
        raise CheckError(f"missing case file {path}")
    with open(path) as handle:
        params = [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]
    if len(params) < 5 or params[0] != run["case"].pairs or params[4] != len(run["dumps"]):
        raise CheckError(f"{path} does not match the model's case ({run['case'].pairs} pairs, "
                         f"{len(run['dumps'])} dumps); make cases-check")


def counts_at(model, moment):
    """COUNTS and FRAMES of the core after every change up to moment."""
    times = [entry[0] for entry in model.counts]
    position = bisect.bisect_right(times, moment)
    if position == 0:
        return 0, 0
    _, intervals, dropped, frames = model.counts[position - 1]
    return (dropped << 16) | intervals, frames


def margin(model, moment):
    """Cycles between the read's window and the nearest change or reset."""
    low = moment - CROSSING_CYCLES
    edges = [entry[0] for entry in model.counts]
    edges += [edge for _, start, end in model.reset_times for edge in (start, end)]
    distances = [low - edge if edge < low else edge - moment for edge in edges if not low <= edge <= moment]
    return min(distances, default=10 ** 9)


def unsettled(model, moment):
    """Changes and resets that fall where a read at moment could see either side of them."""
    low = moment - CROSSING_CYCLES - TOLERANCE_CYCLES
    high = moment + TOLERANCE_CYCLES
    found = [f"count change at cycle {entry[0]}" for entry in model.counts if low <= entry[0] <= high]
    for kind, start, end in model.reset_times:
        if start - TOLERANCE_CYCLES <= moment and low <= end:
            found.append(f"{kind} reset at cycles {start} to {end}")
    return found


# simulation

def file_list(design, rtl, bench, build):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "sg13g2_sram", "verilog")

    # Kit models for the clock gate cell and the macros, then the RTL, the bench and the probe
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    files += [os.path.join(memories, name + ".v") for name in design["macros"] + SRAM_CORES]
    files += [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    files += [bench, PROBE]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")

    listing = os.path.join(build, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return listing


def simulate(command, listing, test, build, timeout_s):
    log = os.path.join(build, f"{test}.log")
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(command) + ["-f", listing, f"+test={test}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_s)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    return log, status, time.monotonic() - started


def parse_log(log):
    parsed = {"first": False, "reads": [], "end": None, "final": None, "bench": None, "not_read": 0}
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                parsed["bench"] = line
            match = BENCH_FINAL.match(line)
            if match:
                parsed["final"] = (int(match.group(2), 16), int(match.group(3), 16))
            if not line.startswith("status_counters:"):
                continue
            if FIRST_SAMPLE.match(line):
                parsed["first"] = True
            elif DUMP_READ.match(line):
                match = DUMP_READ.match(line)
                parsed["reads"].append({"header": int(match.group(1), 16), "header_cycle": int(match.group(2)),
                                        "cycle": int(match.group(3)), "counts": int(match.group(4), 16),
                                        "frames": int(match.group(5), 16)})
            elif NOT_READ.match(line):
                parsed["not_read"] = int(NOT_READ.match(line).group(1))
            elif END_READ.match(line):
                match = END_READ.match(line)
                parsed["end"] = {"cycle": int(match.group(1)), "started": int(match.group(2)),
                                 "counts": int(match.group(3), 16), "frames": int(match.group(4), 16)}
            else:
                raise CheckError(f"{log}:{number}: unparsed probe line: {line}")
    return parsed


# comparison

def differences(label, counts, frames, model_counts, model_frames):
    lines = []
    for name, field in FIELDS:
        read = field(counts, frames)
        expected = field(model_counts, model_frames)
        if read != expected:
            lines.append(f"  MISMATCH {label}: {name} {read}, model {expected}")
    return lines


def judge(test, run, log, status, seconds):
    """Problems that stop the comparison, mismatches, and the number of reads compared."""
    if status is None:
        return [f"{test}: the simulation timed out, see {log}"], [], 0
    if status != 0:
        return [f"{test}: the simulation exited with {status}, see {log}"], [], 0
    parsed = parse_log(log)

    # A bench failure fails the check, but the registers are still compared.
    bench = [] if parsed["bench"] == "BENCH PASS" \
        else [f"{test}: the bench did not pass ({parsed['bench'] or 'no verdict'}), see {log}"]
    problems = []
    if not parsed["first"]:
        problems.append(f"{test}: the probe saw no direct sample, see {log}")
    if parsed["end"] is None:
        problems.append(f"{test}: no end line of the probe, see {log}")
    if parsed["final"] is None:
        problems.append(f"{test}: no final register line of the bench, see {log}")
    if parsed["not_read"]:
        problems.append(f"{test}: {parsed['not_read']} dump reads were not made before the end")
    if problems:
        return bench + problems, [], 0

    model = run["model"]
    started = sorted(run["dumps"] + model.cut_dumps, key=lambda dump: dump["start"])
    if len(parsed["reads"]) != len(started) or parsed["end"]["started"] != len(started):
        return bench + [f"{test}: the probe saw {parsed['end']['started']} dumps start, the model "
                        f"{len(started)}, see {log}"], [], 0

    mismatches = []
    smallest = None
    for number, (read, dump) in enumerate(zip(parsed["reads"], started)):
        label = f"{test} dump {number} (index {dump['index']}), read at cycle {read['cycle']}"
        if read["header"] != int(dump["words"][0]):
            problems.append(f"{label}: header {read['header']:08x}, model {int(dump['words'][0]):08x}")
            continue
        offset = read["header_cycle"] - dump["start"]
        if abs(offset) > TOLERANCE_CYCLES:
            problems.append(f"{label}: header at cycle {read['header_cycle']}, {offset:+d} from the model's "
                            f"dump start, more than the {TOLERANCE_CYCLES} cycles that the read windows allow")
            continue
        near = unsettled(model, read["cycle"])
        if near:
            problems.append(f"{label}: undecided, {', '.join(near)} within the read's window")
            continue
        model_counts, model_frames = counts_at(model, read["cycle"])
        found = differences(label, read["counts"], read["frames"], model_counts, model_frames)
        mismatches += found
        spare = margin(model, read["cycle"])
        smallest = spare if smallest is None else min(smallest, spare)
        if not found:
            print(f"  {label}: COUNTS {read['counts']:08x} FRAMES {read['frames']:08x} as the model "
                  f"(margin {spare} cycles)")

    # the end of the run, from the probe and from the bench's own ring read
    end = parsed["end"]
    last_change = max((entry[0] for entry in model.counts), default=0)
    if end["cycle"] - last_change < END_MARGIN_CYCLES:
        problems.append(f"{test}: the last count change at cycle {last_change} comes less than "
                        f"{END_MARGIN_CYCLES} cycles before the end at cycle {end['cycle']}")
    else:
        model_counts, model_frames = counts_at(model, end["cycle"])
        for label, (counts, frames) in ((f"{test} end of run", (end["counts"], end["frames"])),
                                        (f"{test} end of run, ring read", parsed["final"])):
            found = differences(label, counts, frames, model_counts, model_frames)
            mismatches += found
            if not found:
                print(f"  {label}: COUNTS {counts:08x} FRAMES {frames:08x} as the model")
    print(f"status counters: {test} simulated in {seconds:.1f} s, {len(started)} dumps, smallest margin "
          f"{smallest if smallest is not None else 'none'} cycles")
    return bench + problems, mismatches, len(started) + 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder of the RTL files; the design's own by default")
    parser.add_argument("--bench", help="bench file; the design's own by default")
    parser.add_argument("--model", default="model", help="folder of the reference model and case generators")
    parser.add_argument("--tests", required=True, help="comma-separated bench runs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        command = os.environ.get("SIMULATE", "")
        if not command:
            raise CheckError("SIMULATE is not set (the simulator's command up to its file list)")
        with open(arguments.design) as handle:
            design = json.load(handle)
        rtl = arguments.rtl or os.path.dirname(design["files"][0])
        bench = arguments.bench or design["bench"]["files"][0]
        tests = [test for test in arguments.tests.split(",") if test]
        known = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
        for test in tests:
            if test not in known:
                raise CheckError(f"{test} is not a bench run of {arguments.design}")

        modules = load_model(arguments.model)
        width = modules["base"][1].read_fft_width(os.path.join(rtl, "correlator_pkg.sv"))
        runs = {test: model_run(modules, test, width) for test in tests}
        for run in runs.values():
            check_case_files(run)

        os.makedirs(arguments.build, exist_ok=True)
        listing = file_list(design, rtl, bench, arguments.build)
        print(f"status counters: {len(tests)} runs on {rtl}, FFT_WIDTH {width}, logs in {arguments.build}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            simulations = {test: pool.submit(simulate, command, listing, test, arguments.build, arguments.timeout)
                           for test in tests}
            results = {test: simulations[test].result() for test in tests}

        problems = []
        mismatches = []
        compared = 0
        for test in tests:
            found_problems, found_mismatches, reads = judge(test, runs[test], *results[test])
            problems += found_problems
            mismatches += found_mismatches
            compared += reads
    except (CheckError, OSError, json.JSONDecodeError, KeyError, ValueError) as error:
        print(f"FAIL status counters: {error}")
        return 1

    for line in mismatches:
        print(line)
    for line in problems:
        print(f"  {line}")
    seconds = time.monotonic() - started
    if problems or mismatches:
        print(f"FAIL status counters: {len(mismatches)} mismatches and {len(problems)} problems in "
              f"{len(tests)} runs ({seconds:.0f} s)")
        return 1
    print(f"PASS status counters: COUNTS and FRAMES equal to the model at {compared} reads of {len(tests)} runs, "
          f"every dump and each run's end ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
