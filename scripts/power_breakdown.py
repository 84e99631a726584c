#!/usr/bin/env python3
"""Workload power of a signed-off layout, by unit, clock gate and clock tree.

Reads sign-off's per-instance power table, the activity that it was computed with, the final
netlist and the standard cell Liberty, and prints reStructuredText tables.
"""
import argparse
import collections
import csv
import json
import re
import sys

CLOCK_PORTS = ("clk", "ring_clk")
REGISTER_PREFIX = "sg13g2_sdfrbp"
GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty_pins(path):
    directions = {}
    capacitance = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[(cell, pin)] = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin:
                capacitance[(cell, pin)] = float(match.group(1))
    if not directions:
        fail(f"no pins read from {path}")
    return directions, capacitance


def read_netlist(path):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
    bus = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.lstrip("\\").strip() for pin, net in connection.findall(body)}
        for pin, nets in bus.findall(body):
            for index, net in enumerate(reversed(nets.split(","))):
                pins[f"{pin}[{index}]"] = net.strip().lstrip("\\").strip()
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = line_pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        fail(f"no clock activity in {path}")
    return activity


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="per-instance power table")
    parser.add_argument("--activity", required=True, help="activity of the workload")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--groups", type=int, default=0, help="list this many register groups")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--sram-power", help="configuration part with the power added to each SRAM macro")
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    directions, capacitance = read_liberty_pins(args.liberty)
    instances = read_netlist(args.netlist)
    activity = read_activity(args.activity)

    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["total_w"]))
    added = {}
    if args.sram_power:
        for line in open(args.sram_power):
            match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)", line)
            if match:
                added[match.group(1)] = float(match.group(2)) * 1e-3
        if not added:
            fail(f"no macro_mw in {args.sram_power}")
        for name, (cell, pins) in instances.items():
            if cell in added and name in power:
                internal, switching, total = power[name]
                power[name] = (internal + added[cell], switching, total + added[cell])
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, e.g. {missing[0]}")

    # pin kinds and net sinks
    def is_output(cell, pin):
        if cell.startswith(MACRO_PREFIX):
            return pin.endswith("DOUT") or "_DOUT" in pin
        direction = directions.get((cell, pin))
        if direction is None:
            fail(f"no direction for {cell}/{pin}")
        return direction == "output"

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = name
            else:
                sinks[net].append((name, pin))

    def is_register(cell):
        return cell.startswith(REGISTER_PREFIX) or cell.startswith("sg13g2_dfrbp")

    def is_buffer(cell):
        return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None

    # clock network: buffers from the clock ports to the clock pins
    clock_cells = set()
    gate_of_register = {}
    sinks_below = collections.defaultdict(collections.Counter)
    gate_root = {}
    level_of = {}
    gated_cells = set()
    frontier = [(net, None, [], net) for net in CLOCK_PORTS]
    while frontier:
        net, gate, path, root = frontier.pop()
        for name, pin in sinks[net]:
            cell, pins = instances[name]
            if cell == GATE_CELL and pin == "CLK":
                for cell_name in path:
                    sinks_below[cell_name][unit_of(name)] += 1
                gate_root[name] = root
                level_of[name] = len(path) + (level_of[gate] if gate in level_of else 0)
                frontier.append((pins["GCLK"], name, [], root))
            elif is_buffer(cell) and pin == "A":
                clock_cells.add(name)
                level_of[name] = len(path) + 1 + (level_of[gate] if gate in level_of else 0)
                if gate is not None:
                    gated_cells.add(name)
                output = pins.get("X", pins.get("Y"))
                frontier.append((output, gate, path + [name], root))
            elif pin in ("CLK", "A_CLK", "B_CLK"):
                if is_register(cell):
                    gate_of_register[name] = gate
                for cell_name in path:
                    sinks_below[cell_name][unit_of(name)] += 1

    # logic cells follow the unit of the registers and macros that they feed
    unit_memo = {}

    def logic_unit(name, depth=0):
        if name in unit_memo:
            return unit_memo[name]
        unit_memo[name] = None
        cell, pins = instances[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if not is_output(cell, pin):
                continue
            for sink, _ in sinks.get(net, []):
                sink_unit = unit_of(sink)
                if sink_unit is None and depth < 200:
                    sink_unit = logic_unit(sink, depth + 1)
                if sink_unit:
                    votes[sink_unit] += 1
        unit_memo[name] = votes.most_common(1)[0][0] if votes else "ports"
        return unit_memo[name]

    sys.setrecursionlimit(20000)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, pins) in instances.items():
        total = power[name][2]
        if name in clock_cells:
            below = sinks_below[name]
            count = sum(below.values())
            for unit, share in below.items():
                by_unit[unit or "top"]["clock_tree"] += total * share / count
            continue
        unit = unit_of(name)
        if cell.startswith(MACRO_PREFIX):
            by_unit[unit]["macros"] += total
        elif is_register(cell):
            by_unit[unit]["registers"] += total
            by_unit[unit]["register_count"] += 1
        elif cell == GATE_CELL:
            by_unit[unit]["gates"] += total
        elif unit is not None:
            by_unit[unit]["logic"] += total
        else:
            by_unit[logic_unit(name)]["logic"] += total

    total_power = figures["power_mw"]
    summed = sum(value for unit in by_unit.values()
                 for key, value in unit.items() if key != "register_count") * 1e3
    if abs(summed - total_power) > 0.01:
        fail(f"units sum to {summed:.3f} mW against power_mw {total_power:.3f}")

    # power groups
    print("Power groups")
    print()
    print("============== ========")
    print("Group          mW")
    print("============== ========")
    for key in ("clock", "sequential", "combinational", "macro", "leakage", "internal",
                "switching"):
        print(f"{key:<14} {figures[key + '_power_mw']:8.3f}")
    print(f"{'total':<14} {total_power:8.3f}")
    print("============== ========")
    print()

    # units
    print("Units")
    print()
    header = "Unit                     Registers  Reg mW  Logic mW  Gates mW  Macro mW  Tree mW  Total mW  Share"
    rule = "======================== ========= ======= ========= ========= ========= ======== ========= ======"
    print(rule)
    print(header)
    print(rule)
    unit_rows = []
    for unit, values in by_unit.items():
        total = sum(value for key, value in values.items() if key != "register_count") * 1e3
        unit_rows.append((total, unit, values))
    for total, unit, values in sorted(unit_rows, reverse=True):
        print(f"{unit:<24} {int(values['register_count']):9d} {values['registers']*1e3:7.3f} "
              f"{values['logic']*1e3:9.3f} {values['gates']*1e3:9.3f} {values['macros']*1e3:9.3f} "
              f"{values['clock_tree']*1e3:8.3f} {total:9.3f} {100*total/total_power:5.1f}%")
    print(rule)
    print()

    # clock gates
    gates = {name: pins for name, (cell, pins) in instances.items() if cell == GATE_CELL}
    registers_behind = collections.Counter(gate_of_register.values())
    loads = collections.Counter()
    for name, gate in gate_of_register.items():
        q_rate = activity.get(f"{name}.Q")
        if q_rate is None:
            fail(f"no activity on {name}.Q")
        loads[gate] += q_rate
    print("Clock gates")
    print()
    rule = "=================================================== ========= ====== ============="
    print(rule)
    print("Gate                                                Registers Open   Q changes/open")
    print(rule)
    for gate in sorted(gates, key=lambda name: -registers_behind[name]):
        clock_toggles = activity[gate_root[gate]]
        open_share = activity.get(f"{gate}.GCLK", 0.0) / clock_toggles
        count = registers_behind[gate]
        per_open = loads[gate] / (count * open_share * clock_toggles / 2) if count and open_share else 0.0
        print(f"{gate:<51} {count:9d} {open_share:6.3f} {per_open:13.3f}")
    ungated = registers_behind[None]
    print(f"{'(no gate)':<51} {ungated:9d}")
    print(rule)
    unit_gates = {name for name in gates if re.match(r"u_\w+\.u_(clock|ring)_gate\.", name)}
    finer = sum(count for gate, count in registers_behind.items()
                if gate is not None and gate not in unit_gates)
    register_total = len(gate_of_register)
    print()
    print(f"Registers behind a gate other than the unit's own: {finer} of {register_total} "
          f"({100*finer/register_total:.1f}%)")
    print()

    # clock tree
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in clock_cells:
        cell = instances[name][0]
        tree[cell][0] += 1
        tree[cell][1] += capacitance.get((cell, "A"), 0.0)
        tree[cell][2] += power[name][2]
    tree_power = sum(values[2] for values in tree.values()) * 1e3
    print("Clock tree")
    print()
    rule = "==================== ======= ============ ========"
    print(rule)
    print("Cell                 Count   Input pF     mW")
    print(rule)
    for cell, (count, cap, watts) in sorted(tree.items()):
        print(f"{cell:<20} {count:7d} {cap:12.3f} {watts*1e3:8.3f}")
    print(f"{'total':<20} {sum(v[0] for v in tree.values()):7d} "
          f"{sum(v[1] for v in tree.values()):12.3f} {tree_power:8.3f}")
    print(rule)
    print()
    print(f"Clock tree buffers: {tree_power:.3f} mW, {100*tree_power/figures['clock_power_mw']:.1f}% "
          f"of clock power ({figures['clock_power_mw']:.3f} mW) and {100*tree_power/total_power:.1f}% of the total")

    # clock tree by level from the clock port, gates counted as levels, free or behind a gate
    levels = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in clock_cells:
        entry = levels[level_of[name]]
        column = 2 if name in gated_cells else 0
        entry[column] += 1
        entry[column + 1] += power[name][2]
    print()
    print("Clock tree by level")
    print()
    rule = "===== ====== ======== ====== ========"
    print(rule)
    print("Level Free   Free mW  Gated  Gated mW")
    print(rule)
    for level in sorted(levels):
        free, free_watts, gated, gated_watts = levels[level]
        print(f"{level:5d} {free:6d} {free_watts*1e3:8.3f} {gated:6d} {gated_watts*1e3:8.3f}")
    print(rule)

    # register groups: a register's name without its bit indices
    if args.groups:
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, gate in gate_of_register.items():
            group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            root = gate_root.get(gate, "clk") if gate else None
            clock_toggles = activity[root] if root else activity["clk"]
            entry = groups[group]
            entry[0] += 1
            entry[1] += power[name][2]
            entry[2] += activity[f"{name}.CLK"] / clock_toggles
            entry[3] += activity[f"{name}.Q"] / (clock_toggles / 2)
        print()
        print("Register groups")
        print()
        rule = "=================================================== ==== ======= ====== ==========="
        print(rule)
        print("Group                                               Bits mW      Open   Loads/open")
        print(rule)
        ranked = sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]
        for group, (count, watts, open_sum, load_sum) in ranked:
            per_open = load_sum / open_sum if open_sum else 0.0
            print(f"{group[:51]:<51} {count:4d} {watts*1e3:7.3f} {open_sum/count:6.3f} {per_open:11.3f}")
        print(rule)

    if args.json:
        json.dump({"units": {unit: {key: value for key, value in values.items()}
                             for unit, values in by_unit.items()},
                   "tree_mw": tree_power, "finer_registers": finer,
                   "registers": register_total}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
