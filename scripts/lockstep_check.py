#!/usr/bin/env python3
"""Bench runs with release 1.2's RTL in lockstep beside the design, every register compared at every cycle."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lockstep_registers  # noqa: E402

PREFIX = "r12_"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
MISMATCH = re.compile(r"^LOCKSTEP MISMATCH (\S+(?: \S+)?) at (\S+) cycle (\d+) \(([0-9.]+) ns\): new (\S+), "
                      r"release 1\.2 (\S+)$")
SUMMARY = re.compile(r"^lockstep: (\d+) registers, the outputs and (\d+) SRAM ports compared at (.*) falling edges, "
                     r"(\d+) accesses paired, (\d+) mismatches in (\d+) registers or ports$")


class CheckError(Exception):
    pass


def design_folder(files):
    folders = {os.path.dirname(path) for path in files}
    if len(folders) != 1:
        raise CheckError(f"the design's RTL is spread over {sorted(folders)}")
    return folders.pop()


def check_sources(patch, folder):
    """The patch's source lines must name exactly the files of folder with their checksums."""
    with open(patch) as handle:
        listed = dict(line.split()[1:3] for line in handle if line.startswith("source "))
    if not listed:
        raise CheckError(f"{patch} names no source files; make release-patches writes them")
    present = {f"rtl/{name}": hashlib.sha256(open(os.path.join(folder, name), "rb").read()).hexdigest()
               for name in sorted(os.listdir(folder))}
    stale = sorted(name for name in set(listed) | set(present) if listed.get(name) != present.get(name))
    if stale:
        verb = "differs" if len(stale) == 1 else "differ"
        raise CheckError(f"{patch} was made against other RTL ({', '.join(stale)} {verb}); "
                         "run make release-patches")


def apply_patch(patch, folder, what):
    """Applies patch to folder, which holds rtl/; no fuzz, and every hunk must land."""
    if not os.path.isfile(patch):
        raise CheckError(f"missing patch {patch}")
    with open(patch) as handle:
        text = handle.read()
    if not re.search(r"(?m)^@@ ", text):
        return f"{what}: {patch} holds no change"
    result = subprocess.run(["patch", "-p1", "-d", folder, "--batch", "--forward", "--fuzz=0",
                             "--no-backup-if-mismatch", "-r", "-", "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise CheckError(f"{what}: {patch} does not apply: " + " | ".join(lines[-4:]))
    hunks = len(re.findall(r"(?m)^@@ ", text))
    return f"{what}: {patch} applied ({hunks} {'hunk' if hunks == 1 else 'hunks'})"


def prepare(arguments, design):
    build = os.path.abspath(arguments.build)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)
    notes = []

    # the design's side, with a fault planted if asked
    source = design_folder(design["files"])
    new_folder = source
    if arguments.plant:
        copy = os.path.join(build, "new")
        new_folder = os.path.join(copy, os.path.basename(source))
        shutil.copytree(source, new_folder)
        notes.append(apply_patch(arguments.plant, copy, "planted fault"))

    # release 1.2: the design's RTL with the patch, every module renamed
    release = os.path.join(build, "release_1_2")
    shutil.copytree(source, os.path.join(release, os.path.basename(source)))
    notes.append(apply_patch(arguments.patch, release, "release 1.2"))
    check_sources(arguments.patch, source)
    release_folder = os.path.join(release, os.path.basename(source))
    renamed = lockstep_registers.rename_modules(release_folder, PREFIX)
    notes.append(f"release 1.2: {len(renamed)} modules and packages renamed with {PREFIX}")
    return build, new_folder, release_folder, notes


def pair_registers(new_folder, release_folder, allow, build):
    pairing = lockstep_registers.pair(new_folder, release_folder, allow, PREFIX)
    text = lockstep_registers.compare_module(pairing, PREFIX + "correlator", "correlator_tb.dut", "release_1_2",
                                             "lockstep_compare")
    module = os.path.join(build, "lockstep_compare.sv")
    with open(module, "w") as handle:
        handle.write(text)
    with open(os.path.join(build, "registers.txt"), "w") as handle:
        handle.write(lockstep_registers.register_table(pairing))
    return module, pairing["problems"], pairing["notes"]


def file_list(design, new_folder, release_folder, module, build):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    files += [os.path.join(memories, name + ".v") for name in design["macros"] + SRAM_CORES]
    files += [os.path.join(new_folder, os.path.basename(path)) for path in design["files"]]

    # packages ahead of the modules that import them
    release = lockstep_registers.rtl_files(release_folder)
    packages = []
    for path in release:
        with open(path) as handle:
            if re.search(r"(?m)^\s*package\s", handle.read()):
                packages.append(path)
    files += packages + [path for path in release if path not in packages]
    files += design["bench"]["files"] + [module]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    listing = os.path.join(build, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return listing


def simulate(command, listing, test, build, timeout_s, keep_going):
    log = os.path.join(build, f"{test}.log")
    arguments = shlex.split(command) + ["-f", listing, f"+test={test}"]
    if keep_going:
        arguments.append("+lockstep_keep_going")
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_s)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    return test, log, status, time.monotonic() - started


def judge(test, log, status, seconds, timeout_s):
    mismatches = []
    summary = None
    bench = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("LOCKSTEP MISMATCH"):
                match = MISMATCH.match(line)
                if not match:
                    return False, [f"FAIL {test}: unparsed line in {log}: {line}"]
                mismatches.append(line)
            elif line.startswith("lockstep:") and "falling edges" in line:
                summary = SUMMARY.match(line)
                if not summary:
                    return False, [f"FAIL {test}: unparsed line in {log}: {line}"]
            elif line.startswith("BENCH "):
                bench = line
    lines = []
    if mismatches:
        if len(mismatches) == 1:
            lines.append(f"FAIL {test} ({seconds:.1f} s): the first mismatch")
        else:
            lines.append(f"FAIL {test} ({seconds:.1f} s): {len(mismatches)} registers or array entries differ, each at its first mismatch")
        lines += [f"  {line}" for line in mismatches]
        return False, lines
    if status is None:
        return False, [f"FAIL {test}: the simulation timed out after {timeout_s} s, see {log}"]
    if status != 0:
        return False, [f"FAIL {test}: the simulation exited with {status} without a mismatch, see {log}"]
    if summary is None:
        return False, [f"FAIL {test}: no lockstep summary in {log}"]
    if bench != "BENCH PASS":
        return False, [f"FAIL {test}: the bench did not pass ({bench or 'no verdict'}), see {log}"]
    return True, [f"PASS {test} ({seconds:.1f} s): {summary.group(1)} registers and the outputs equal at "
                  f"{summary.group(3)} falling edges, {summary.group(4)} accesses of {summary.group(2)} SRAM ports"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", required=True, help="patch that turns the design's RTL into release 1.2's")
    parser.add_argument("--build", required=True)
    parser.add_argument("--allow", help="registers of one side only, each with its reason")
    parser.add_argument("--plant", help="patch of a fault, applied to a copy of the design's RTL")
    parser.add_argument("--tests", help="comma-separated bench runs; the design's plusargs by default")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--keep-going", action="store_true",
                        help="report the first mismatch of every register instead of stopping at the first")
    arguments = parser.parse_args()

    command = os.environ.get("SIMULATE", "")
    try:
        if not command:
            raise CheckError("SIMULATE is not set (the simulator's command up to its file list)")
        with open(arguments.design) as handle:
            design = json.load(handle)
        if arguments.tests:
            tests = arguments.tests.split(",")
        else:
            tests = []
            for plusarg in design["bench"]["plusargs"]:
                if not plusarg.startswith("+test="):
                    raise CheckError(f"plusarg {plusarg} of {arguments.design} names no bench run")
                tests.append(plusarg[len("+test="):])
        if not tests:
            raise CheckError("no bench runs to check")
        build, new_folder, release_folder, notes = prepare(arguments, design)
        for line in notes:
            print(f"lockstep: {line}")
        module, problems, notes = pair_registers(new_folder, release_folder, arguments.allow, build)
        for line in notes:
            print(f"lockstep: {line}")
        for line in problems:
            print(f"lockstep: {line}")
        listing = file_list(design, new_folder, release_folder, module, build)
    except (CheckError, lockstep_registers.ReadError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL lockstep: {error}")
        return 1

    started = time.monotonic()
    passed = []
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = [pool.submit(simulate, command, listing, test, build, arguments.timeout, arguments.keep_going)
                for test in tests]
        for run in runs:
            test, log, status, seconds = run.result()
            good, lines = judge(test, log, status, seconds, arguments.timeout)
            for line in lines:
                print(line, flush=True)
            (passed if good else failed).append(test)

    print(f"lockstep: {len(tests)} runs in {time.monotonic() - started:.0f} s, logs in {build}")
    if failed or problems:
        print(f"FAIL lockstep: {len(failed)} of {len(tests)} runs differ or failed"
              + (f", {len(problems)} pairing problems" if problems else ""))
        return 1
    print(f"PASS lockstep: the registers, outputs and SRAM accesses equal to release 1.2's in all {len(tests)} runs "
          f"(held and judged registers as the allow list says)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
