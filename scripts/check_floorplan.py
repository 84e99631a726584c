#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    text = open(path).read()
    match = re.search(r"set scan_sync_patterns \{([^}]*)\}", text)
    values["scan_sync_patterns"] = match.group(1).split() if match else []
    for key in ("spare_cells", "spare_sites"):
        match = re.search(r"set %s \{([^}]*)\}" % key, text)
        values[key] = match.group(1).split() if match else []
    return values


def read_lefs(masters):
    folders = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"),
               os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")]
    files = [os.path.join(folders[0], "sg13g2_stdcell.lef")]
    for master in masters:
        if master.startswith("RM_IHPSG13"):
            files.append(next(os.path.join(f, master + ".lef") for f in folders
                              if os.path.exists(os.path.join(f, master + ".lef"))))
    cells = {}
    for path in files:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"pins": {}, "block": False}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                cells[name]["block"] = True
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                cells[name]["pins"][pin] = words[1]
    return cells


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(),
              "wire_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.split())
                statement = ""
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        entry = {"master": words[2]}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                entry["status"] = word
                entry["xy"] = (int(words[i + 2]), int(words[i + 3]))
                entry["orient"] = ORIENT[words[i + 5]]
            elif word == "HALO":
                entry["halo"] = [int(v) for v in words[i + 1:i + 5]]
        design["components"][words[1]] = entry
    elif section == "PINS":
        text = " ".join(words)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        pin = {"layer": layer.group(1) if layer else None,
               "supply": re.search(r"\+ USE (POWER|GROUND)", text) is not None}
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            pin["box"] = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)),
                          y + int(layer.group(5)))
        design["pins"][words[1]] = pin
    elif section == "BLOCKAGES":
        text = " ".join(words)
        rect = [int(n) for n in re.findall(r"-?\d+", text)]
        if "PLACEMENT" in text and "SOFT" in text and len(rect) >= 4:
            design["blockages"].append(rect[:4])
    elif section == "NETS":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(words)))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (\S+) \d+", " ".join(words)))


def port_order(interface):
    """West-to-east pin order from the interface's port table: I and Q bits interleaved, buses bit 0 first."""
    text = open(interface).read()
    table = re.search(r"\nPorts\n-+\n.*?\n(=+ .*?)\n(.*?)\n=+ [= ]+\n(.*?)\n=+ [= ]+\n", text, re.S)
    if not table:
        sys.exit("FAIL: no port table in " + interface)
    columns = [m.start() for m in re.finditer(r"=+", table.group(1))]
    order = []
    for line in table.group(3).splitlines():
        names = [n.strip() for n in line[:columns[1]].split(",")]
        widths = [int(w) for w in line[columns[2]:columns[3]].split(",")]
        names = [names[0]] + [names[0].rsplit("_", 1)[0] + n if n.startswith("_") else n for n in names[1:]]
        if len(names) == 2:
            order += [f"{name}[{bit}]" for bit in range(widths[0]) for name in names]
        else:
            order += [names[0]] if widths[0] == 1 else [f"{names[0]}[{bit}]" for bit in range(widths[0])]
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization tolerance in percent points")
    parser.add_argument("--target", type=float, help="utilization target in percent, default from the settings")
    args = parser.parse_args()

    flow = settings(args.settings)
    design = read_def(args.def_file)
    cells = read_lefs({c["master"] for c in design["components"].values()})
    dbu = design["dbu"]
    faults = []

    # Outline and utilization
    x0, y0, x1, y1 = design["die"]
    site_width = round(float(flow["site_width"]) * dbu)
    row_height = round(float(flow["row_height"]) * dbu)
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    macros = {n: c for n, c in design["components"].items() if cells[c["master"]]["block"]}
    macro_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in macros.values())
    cell_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                    for n, c in design["components"].items() if n not in macros)
    spare_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                     for n, c in design["components"].items() if n.startswith("spare_"))
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = args.target if args.target is not None else 100.0 * float(flow["target_utilization"])
    limit = 100.0 * float(flow["utilization_limit"])
    print(f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, core {(core[2] - core[0]) / dbu:.2f} x "
          f"{(core[3] - core[1]) / dbu:.2f} um, utilization {utilization:.2f}% with the spares, "
          f"{100.0 * (cell_area - spare_area) / (core_area - macro_area):.2f}% without (target {target:.0f} +- "
          f"{args.tolerance:g})")
    if abs(utilization - target) > args.tolerance:
        faults.append(f"utilization {utilization:.2f}% is outside {target:.0f} +- {args.tolerance:g}%")
    if utilization > limit:
        faults.append(f"utilization {utilization:.2f}% is over the limit of {limit:.0f}%")
    outline = (round(float(flow["die_width"]) * dbu), round(float(flow["die_height"]) * dbu))
    if (x1 - x0, y1 - y0) != outline:
        faults.append(f"the die is not the frozen outline of {flow['die_width']} x {flow['die_height']} um")
    if abs(2 * (x1 - x0) - 3 * (y1 - y0)) > 2:
        faults.append("the die is not 3:2 with the long edge north")

    # Pins: north edge, interface order, pin layer; supply pins on the TopMetal1 straps
    expected = port_order(args.interface)
    signals = {n: p for n, p in design["pins"].items() if not p["supply"]}
    if sorted(expected) != sorted(signals):
        faults.append(f"pins differ from the port table: {sorted(set(expected) ^ set(signals))[:6]}")
    for name, pin in design["pins"].items():
        if pin["supply"] and pin["layer"] != "TopMetal1":
            faults.append(f"supply pin {name} is on {pin['layer']}, not on the TopMetal1 straps")
    placed = {n: p for n, p in signals.items() if "box" in p}
    for name, pin in placed.items():
        if pin["box"][3] != y1:
            faults.append(f"pin {name} is not on the north edge")
        if pin["layer"] != flow["pin_layer"]:
            faults.append(f"pin {name} is on {pin['layer']}, not {flow['pin_layer']}")
    order = sorted(placed, key=lambda n: placed[n]["box"][0])
    if order != [n for n in expected if n in placed]:
        first = next(i for i, (a, b) in enumerate(zip(order, expected)) if a != b)
        faults.append(f"pin order differs from the port table at position {first}: {order[first]} "
                      f"where {expected[first]} belongs")

    # Macros: inside the core, on the placement grid, planned orientation, halo and rows kept out
    halo = round(float(flow["macro_halo"]) * dbu)
    boxes = {}
    for name, macro in macros.items():
        width, height = (round(v * dbu) for v in cells[macro["master"]]["size"])
        if macro["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = macro["xy"]
        boxes[name] = (x, y, x + width, y + height)
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            faults.append(f"macro {name} is not inside the core")
        if (x - core[0]) % site_width or (y - core[1]) % row_height:
            faults.append(f"macro {name} is off the placement grid")
        if min(macro.get("halo", [0])) < halo:
            faults.append(f"macro {name} has no halo of {flow['macro_halo']} um")
        for rx, ry, nx, sx in design["rows"]:
            if rx < x + width + halo and rx + nx * sx > x - halo and ry < y + height + halo and \
                    ry + row_height > y - halo:
                faults.append(f"a row enters the keep-out of macro {name}")
                break
    engine = [n for n in macros if macros[n]["master"] == flow["sram_2p"]]
    for side in ("direct", "reflected"):
        stack = [n for n in engine if side in n]
        middle = sum(boxes[n][0] + boxes[n][2] for n in stack) / 2 / max(1, len(stack))
        for name in stack:
            facing = "R90" if (boxes[name][0] + boxes[name][2]) / 2 < middle else "R270"
            if macros[name]["orient"] != facing:
                faults.append(f"macro {name} is {macros[name]['orient']}, planned {facing} (pins to the channel)")
    accumulator = sorted((n for n in macros if macros[n]["master"] == flow["sram_accumulator"]),
                         key=lambda n: boxes[n][1])
    for index, name in enumerate(accumulator):
        planned = "MX" if index % 2 == 0 else "R0"
        if macros[name]["orient"] != planned:
            faults.append(f"macro {name} is {macros[name]['orient']}, planned {planned}")
    for name in (n for n in macros if macros[n]["master"] == flow["sram_power"]):
        if macros[name]["orient"] != "MX":
            faults.append(f"macro {name} is {macros[name]['orient']}, planned MX (pins to the north strip)")
    if len(engine) != 8 or len(accumulator) != 4 or len(macros) != 14:
        faults.append(f"{len(macros)} macros, the plan has 14 (8 two-port, 4 accumulator, 2 power)")

    # Soft blockages over the wiring strips west and east of every accumulator macro
    for name in accumulator:
        box = boxes[name]
        for side, edge in (("east", box[2] + halo), ("west", box[0] - halo)):
            covered = [b for b in design["blockages"] if b[0] <= edge <= b[2] and b[2] - b[0] > halo and
                       min(b[3], box[3]) - max(b[1], box[1]) >= 0.9 * (box[3] - box[1])]
            if not covered:
                faults.append(f"no soft blockage over the {side} strip beside macro {name}")

    net_of_pin = {member: net for net, members in design["nets"].items() for member in members}

    # Spares: every group of the settings at its site, fixed, inputs tied low, outputs open
    sites = flow["spare_sites"]
    group_cells = flow["spare_cells"]
    if not sites or not group_cells:
        faults.append("the settings list no spare cells")
    drivers = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            master = design["components"].get(component, {}).get("master")
            if master and cells[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = component
    for group, x, y in zip(sites[0::3], sites[1::3], sites[2::3]):
        names = [f"spare_{group}_{index}" for index in range(len(group_cells))]
        missing = [n for n in names if n not in design["components"]]
        if missing:
            faults.append(f"spare group {group} lacks {missing[0]}")
            continue
        members = [design["components"][n] for n in names]
        if [m["master"] for m in members] != group_cells:
            faults.append(f"spare group {group} does not hold the settings' cells")
        if any(m.get("status") != "FIXED" for m in members):
            faults.append(f"spare group {group} is not fixed")
        west = min(m["xy"][0] for m in members)
        east = max(m["xy"][0] + round(cells[m["master"]]["size"][0] * dbu) for m in members)
        rows = {m["xy"][1] for m in members}
        centre = round(float(x) * dbu)
        abutted = all(b["xy"][0] == a["xy"][0] + round(cells[a["master"]]["size"][0] * dbu)
                      for a, b in zip(members, members[1:]))
        if not abutted or len(rows) != 1 or abs((west + east) / 2 - centre) > site_width or \
                not 0 <= round(float(y) * dbu) - rows.pop() < row_height:
            faults.append(f"spare group {group} is not at its site {x} {y}")
        for name, member in zip(names, members):
            for pin, direction in cells[member["master"]]["pins"].items():
                net = net_of_pin.get((name, pin))
                if direction == "INPUT" and not (net and drivers.get(net, "").startswith(f"spare_{group}_")
                                                 and design["components"][drivers[net]]["master"].startswith("sg13g2_tie")):
                    faults.append(f"spare {name} pin {pin} is not tied by its group's tie cell")
                elif direction == "OUTPUT" and net and not member["master"].startswith("sg13g2_tie"):
                    faults.append(f"spare {name} output {pin} drives {net}")

    # Routing layers
    for key in ("min_routing_layer", "max_routing_layer"):
        if flow.get(key) not in ALLOWED_LAYERS:
            faults.append(f"{key} is {flow.get(key)}, signals must stay on Metal1 to Metal5")
    if design["wire_layers"] - set(ALLOWED_LAYERS):
        faults.append(f"signal wires on {sorted(design['wire_layers'] - set(ALLOWED_LAYERS))}")
    if "TopMetal2" in design["special_layers"]:
        faults.append("the grid uses TopMetal2, which belongs to the chip")

    # Scan chains: the report's order must be the DEF's connectivity, with each chain on one clock
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    chains = defaultdict(list)
    for line in open(args.chains):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"FAIL: unreadable chain report line: {line.strip()}")
        chains[int(words[0])].append((words[1], words[2]))
    count = int(flow["scan_chain_count"])
    ring_chain = int(flow["scan_ring_chain"])
    if sorted(chains) != list(range(count)):
        faults.append(f"scan chains {sorted(chains)}, the plan has 0 to {count - 1}")

    def clock_of(component, pin):
        for _ in range(32):
            net = net_of.get((component, pin))
            members = design["nets"].get(net, [])
            ports = [p for c, p in members if c == "PIN"]
            if ports:
                return ports[0]
            drivers = [(c, p) for c, p in members if c != "PIN" and
                       cells[design["components"][c]["master"]]["pins"].get(p) == "OUTPUT"]
            if not drivers:
                return None
            component = drivers[0][0]
            pins = cells[design["components"][component]["master"]]["pins"]
            pin = "CLK" if "CLK" in pins else "A"
        return None

    def through_buffers(net):
        """The net that feeds this one through any buffers that repair put in."""
        for _ in range(64):
            drivers = [(c, p) for c, p in design["nets"].get(net, []) if c != "PIN" and
                       cells[design["components"][c]["master"]]["pins"].get(p) == "OUTPUT"]
            if len(drivers) != 1 or not design["components"][drivers[0][0]]["master"].startswith("sg13g2_buf_"):
                return net
            net = net_of.get((drivers[0][0], "A"))
        return net

    chained = set()
    for chain, flops in sorted(chains.items()):
        clock = "ring_clk" if chain == ring_chain else "clk"
        previous = ("PIN", f"scan_in[{chain}]")
        for reported_clock, flop in flops:
            if flop not in design["components"]:
                faults.append(f"chain {chain}: {flop} is not in the layout")
                break
            if flop.startswith("spare_"):
                faults.append(f"chain {chain} holds the spare {flop}")
            traced = clock_of(flop, "CLK")
            if reported_clock != clock or traced != clock:
                faults.append(f"chain {chain} holds {flop} on {traced}, not {clock}")
            if net_of.get((flop, "SCD")) is None or through_buffers(net_of.get((flop, "SCD"))) != net_of.get(previous):
                faults.append(f"chain {chain}: {flop} is not stitched after {previous[0]}")
            chained.add(flop)
            previous = (flop, "Q")
        if through_buffers(net_of.get(("PIN", f"scan_out[{chain}]"))) != net_of.get(previous):
            faults.append(f"chain {chain} does not end at scan_out[{chain}]")
        if any(fnmatch.fnmatch(flops[-1][1], p) for p in flow["scan_sync_patterns"]):
            faults.append(f"chain {chain} ends on synchronizer stage {flops[-1][1]}")
    scan_flops = {n for n, c in design["components"].items() if "SCD" in cells[c["master"]]["pins"]}
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flip-flops are in no chain, "
                      f"such as {sorted(scan_flops - chained)[0]}")

    print(f"{len(macros)} macros, {len(placed)} pins, {len(design['blockages'])} soft blockages, "
          f"{len(chains)} scan chains of {sum(len(f) for f in chains.values())} flip-flops")
    for fault in faults:
        print("FAIL: " + fault)
    if faults:
        sys.exit(1)
    print("PASS: floorplan and scan targets met")


if __name__ == "__main__":
    main()
