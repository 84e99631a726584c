#!/usr/bin/env python3
"""Power that sign-off adds to each SRAM macro, so that its macro group equals the counted access energy.

Sign-off charges a macro from its Liberty with the select and the read or write enable taken as
independent signals, and adds [power] macro_mw to each instance of a type. For each type:

    macro_mw = (counted * (1 + margin) - charged) / instances

where counted is the type's access energy over the workload from the probe's counts (reads,
writes and deselected edges with an enable high, at the typical Liberty's clock energies, as in
scripts/sram_energy.py), and charged is what a sign-off run's power/instances.tsv gave those
instances without the addition. The macros' Liberty energies are plain numbers, so a new layout
moves the charge only through the switching of the wires at the macros' pins (0.03 mW in all in
run r57); the margin keeps the group above the count for that.
"""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sram_access  # noqa: E402
import sram_energy  # noqa: E402

MARGIN = 0.001
DIGITS = 6


def fail(message):
    print(f"FAIL sram macro power: {message}")
    sys.exit(1)


def counted_by_type(log, liberty_dir):
    try:
        measured, header = sram_access.parse_log(log)
    except (sram_access.CheckError, OSError) as error:
        fail(str(error))
    if len(measured) != header[0]:
        fail(f"{len(measured)} ports in {log}, its header counts {header[0]}")
    seconds = (header[2] - header[1]) * 1e-9
    power = collections.Counter()
    macros = collections.defaultdict(set)
    for (macro, port), counts in sorted(measured.items()):
        unit = macro.split(".")[0]
        if unit not in sram_energy.MACROS:
            fail(f"no macro known for {macro}")
        master = sram_energy.MACROS[unit]
        liberty = os.path.join(liberty_dir, f"{master}_typ_1p20V_25C.lib")
        energies = sram_energy.clock_energies(liberty, port)
        enable = "deselected_read_enable" if port == "A" and "engine" in unit else "deselected_write_enable"
        joules = (counts["read"] * energies["read"] + counts["write"] * energies["write"]
                  + counts["deselected_enabled"] * energies[enable]) * 1e-12
        power[master] += joules / seconds * 1e3
        macros[master].add(macro)
    return power, {master: len(names) for master, names in macros.items()}


def charge_from_run(instances, run, level):
    charged = collections.Counter()
    count = collections.Counter()
    with open(instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13_"):
                charged[row["cell"]] += float(row["total_w"]) * 1e3
                count[row["cell"]] += 1
    if not charged:
        fail(f"no SRAM macro in {instances}")
    writer = csv.writer(sys.stdout, lineterminator="\n")
    for master in sorted(charged):
        writer.writerow([level, master, count[master], f"{charged[master]:.6f}", run])
    return 0


def read_charge(path, level):
    rows = {}
    with open(path) as table:
        for row in csv.reader(line for line in table if not line.startswith("#")):
            if not row:
                continue
            if len(row) != 5:
                fail(f"{path}: a row of {len(row)} fields: {','.join(row)}")
            if row[0] == level:
                rows[row[1]] = (int(row[2]), float(row[3]), row[4])
    if not rows:
        fail(f"{path} has no row for the level {level}")
    return rows


def check_run(arguments):
    """The run's SRAM group of each type must lie between the count and 1% above it."""
    if not (arguments.log and arguments.liberty_dir and arguments.part):
        fail("--check-run needs --log, --liberty-dir and --part")
    counted, instances = counted_by_type(arguments.log, arguments.liberty_dir)
    added = {}
    for line in open(arguments.part):
        if line.startswith("macro_mw."):
            name, value = line[len("macro_mw."):].split("=")
            added[name.strip()] = float(value)
    charged = collections.Counter()
    number = collections.Counter()
    with open(arguments.check_run) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13_"):
                charged[row["cell"]] += float(row["total_w"]) * 1e3
                number[row["cell"]] += 1
    if set(charged) != set(counted) or set(added) != set(counted):
        fail(f"types differ: counted {sorted(counted)}, run {sorted(charged)}, part {sorted(added)}")
    problems = 0
    print("================================ ========= ========= ========= ========= ======")
    print("Type                             Counted   Charged   Added     Group     Ratio")
    print("================================ ========= ========= ========= ========= ======")
    for master in sorted(counted):
        if number[master] != instances[master]:
            fail(f"{master}: {instances[master]} instances counted, {number[master]} in the run")
        group = charged[master] + number[master] * added[master]
        ratio = group / counted[master]
        print(f"{master:<32} {counted[master]:9.4f} {charged[master]:9.4f} {number[master] * added[master]:9.4f} "
              f"{group:9.4f} {ratio:6.4f}")
        if ratio < 1.0 or ratio > 1.01:
            print(f"outside: {master} group {group:.4f} mW against the count {counted[master]:.4f} mW")
            problems += 1
    print("================================ ========= ========= ========= ========= ======")
    if problems:
        print(f"FAIL sram macro power: {problems} types outside the count to 1% above it")
        return 1
    print("PASS sram macro power: every type's group between the count and 1% above it")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="the level's name, as in the charge table")
    parser.add_argument("--charge-from", help="a sign-off run's power/instances.tsv")
    parser.add_argument("--run", help="the run that wrote that table")
    parser.add_argument("--log", help="log of make sram-access, with the probe's lines")
    parser.add_argument("--liberty-dir", help="folder of the macros' typical Liberty")
    parser.add_argument("--charge", help="the charge table")
    parser.add_argument("--out", help="the configuration part to write")
    parser.add_argument("--check-run", help="a sign-off run's power/instances.tsv: its SRAM group by type "
                        "against the count, with the configuration part given by --part")
    parser.add_argument("--part", help="the configuration part that the run took")
    arguments = parser.parse_args()

    if arguments.check_run:
        return check_run(arguments)

    if arguments.charge_from:
        if not arguments.run:
            fail("--charge-from needs --run")
        return charge_from_run(arguments.charge_from, arguments.run, arguments.level)
    if not (arguments.log and arguments.liberty_dir and arguments.charge and arguments.out):
        fail("--log, --liberty-dir, --charge and --out are needed")

    counted, instances = counted_by_type(arguments.log, arguments.liberty_dir)
    charge = read_charge(arguments.charge, arguments.level)
    if set(counted) != set(charge):
        fail(f"counted types {sorted(counted)} differ from the charge table's {sorted(charge)}")
    lines = [
        "# Power added to each SRAM macro at sign-off (mW). Generated by scripts/sram_macro_power.py",
        f"# ('make sram-macro-power') from the workload's counted accesses and the charge table",
        f"# {arguments.charge}; do not edit. Per type: counted, charged by the run, instances, added.",
    ]
    values = {}
    for master in sorted(counted):
        number, charged, run = charge[master]
        if number != instances[master]:
            fail(f"{master}: {instances[master]} instances counted, {number} charged in run {run}")
        value = (counted[master] * (1 + MARGIN) - charged) / number
        value = round(value + 0.5 * 10 ** -DIGITS, DIGITS)
        if value <= 0:
            fail(f"{master}: the run charged {charged:.3f} mW, above the counted {counted[master]:.3f} mW")
        values[master] = value
        lines.append(f"# {master}: {counted[master]:.4f} counted, {charged:.4f} charged (run {run}), "
                     f"{number} instances, {value:.{DIGITS}f} each")
    lines.append("[power]")
    for master, value in values.items():
        lines.append(f"macro_mw.{master} = {value:.{DIGITS}f}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(counted.values())
    print(f"sram macro power: {total:.3f} mW counted, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
