#!/usr/bin/env python3
"""Find the nets and pins of revision B1's metal-only change in revision B's final netlist.

Synthesis gives the gates between registers names of its own, so the change is located by logic
function: every net of the netlist is simulated on random register states, and a net is taken when
it equals the signal that the change needs, written in terms of registers, which keep their RTL
names. The result is a Tcl file for the ECO stage.
"""
import argparse
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|.*lgcp)|^RM_")


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
                    functions.setdefault(match.group(1), {})[pin.group(1)] = (expression, names)
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = {}
    loads = defaultdict(list)
    for match in instance.finditer(body):
        connections = {p.group(1): p.group(2).strip() for p in pin.finditer(match.group(3))}
        name = match.group(2).strip()
        instances[name] = (match.group(1), connections)
        for pin_name, net in connections.items():
            loads[net].append((name, pin_name))
    return instances, loads


class Netlist:
    def __init__(self, netlist, liberty):
        self.functions = read_functions(liberty)
        self.instances, self.pins = read_netlist(netlist)
        self.drivers = {}
        for name, (cell, connections) in self.instances.items():
            for pin_name, net in connections.items():
                if pin_name in self.functions.get(cell, {}):
                    self.drivers[net] = (name, pin_name)

    def combinational(self, net):
        driver = self.drivers.get(net)
        return driver is not None and not SEQUENTIAL.search(self.instances[driver[0]][0])

    def register_output(self, register, pin="Q"):
        matches = [name for name in self.instances if name.lstrip("\\").split("$")[0] == register]
        if len(matches) != 1:
            sys.exit(f"eco_nets: register {register} found {len(matches)} times")
        return self.instances[matches[0]][1][pin]

    def register_instance(self, register):
        return [name for name in self.instances if name.lstrip("\\").split("$")[0] == register][0]

    def fanout(self, net):
        return sum(1 for inst, pin in self.pins[net] if (inst, pin) != self.drivers.get(net))


class Simulation:
    """Bit-parallel simulation: each net is an integer holding one bit for each sample."""

    def __init__(self, netlist, samples, fixed, seed):
        self.netlist = netlist
        self.mask = (1 << samples) - 1
        self.samples = samples
        self.fixed = fixed
        self.random = random.Random(seed)
        self.values = {}
        self.sources = {}

    def value(self, net, override=None, memo=None):
        memo = self.values if memo is None else memo
        if net in memo:
            return memo[net]
        if net in self.fixed:
            result = self.fixed[net]
        elif net == "1'b0":
            result = 0
        elif net == "1'b1":
            result = self.mask
        elif self.netlist.combinational(net):
            name, pin_name = self.netlist.drivers[net]
            cell, connections = self.netlist.instances[name]
            expression, names = self.netlist.functions[cell][pin_name]
            inputs = {}
            for input_pin in names:
                if override is not None and (name, input_pin) in override:
                    inputs[input_pin] = override[(name, input_pin)](
                        self.value(connections[input_pin], override, memo))
                else:
                    inputs[input_pin] = self.value(connections[input_pin], override, memo)
            result = eval(expression, {}, inputs) & self.mask
        else:
            if net not in self.sources:
                self.sources[net] = self.random.getrandbits(self.samples)
            result = self.sources[net]
        memo[net] = result
        return result

    def cone(self, net, depth):
        """Input pins of the gates within depth levels of a net's driver."""
        pins = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if not self.netlist.combinational(item):
                    continue
                name, _ = self.netlist.drivers[item]
                cell, connections = self.netlist.instances[name]
                for pin_name, input_net in connections.items():
                    if pin_name not in self.netlist.functions[cell]:
                        pins.append((name, pin_name))
                        following.append(input_net)
            frontier = following
        return pins


def tcl_name(name):
    """The layout database's name: no Verilog escape, brackets escaped."""
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def biased(samples, generator, probability):
    value = 0
    for bit in range(samples):
        if generator.random() < probability:
            value |= 1 << bit
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=2048)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    netlist = Netlist(args.netlist, args.liberty)
    generator = random.Random(1)
    samples = args.samples
    register = netlist.register_output

    # Registers named by the RTL; the sampled states favour the conditions under test
    ring = "u_ring_node."
    fixed = {}
    for name, probability in [(ring + "stage_valid", 0.8), (ring + "request", 0.8),
                              (ring + "request_write", 0.8), ("u_frame_control.reflected_fill_valid", 0.8),
                              ("u_doppler_nco.waiting", 0.8)]:
        fixed[register(name)] = biased(samples, generator, probability)
    for bit in range(10):
        fixed[register(f"u_frame_control.reflected_fill_index[{bit}]")] = biased(samples, generator, 0.2)
    for bit, level in enumerate([1, 0, 1]):
        fixed[register(f"{ring}stage_index[{bit}]")] = biased(samples, generator, 0.8 if level else 0.2)
    addresses = [generator.choice([0x00, 0x0D, generator.randrange(64)]) for _ in range(samples)]
    request_addresses = [generator.choice([0x0D, generator.randrange(64)]) for _ in range(samples)]
    for bit in range(6):
        fixed[register(f"{ring}stage_data[{bit}]")] = sum(
            1 << index for index, address in enumerate(addresses) if address >> bit & 1)
        fixed[register(f"{ring}request_address[{bit}]")] = sum(
            1 << index for index, address in enumerate(request_addresses) if address >> bit & 1)
    simulation = Simulation(netlist, samples, fixed, seed=2)
    mask = simulation.mask

    def q(name):
        return simulation.value(register(name))

    def equals(bits, value):
        result = mask
        for index, bit in enumerate(bits):
            result &= bit if value >> index & 1 else ~bit & mask
        return result

    stage_index = [q(f"{ring}stage_index[{bit}]") for bit in range(3)]
    stage_address = [q(f"{ring}stage_data[{bit}]") for bit in range(6)]
    request_address = [q(f"{ring}request_address[{bit}]") for bit in range(6)]
    write_strobe = q(ring + "stage_valid") & equals(stage_index, 5) & q(ring + "request") & q(ring + "request_write")
    take = q(ring + "u_status_crossing.u_request_sync.q") & ~q(ring + "u_status_crossing.acknowledge") & mask
    load = q("u_frame_control.reflected_fill_valid") & q("u_doppler_nco.waiting") & equals(
        [q(f"u_frame_control.reflected_fill_index[{bit}]") for bit in range(10)], 0)

    # Signals of the change, from the interface's registers
    wanted = {
        "load": load,
        "status_write_n": ~(write_strobe & equals(request_address, 0x0D)) & mask,
        "status_write_data_6_n": ~q(ring + "stage_data[6]") & mask,
        "take_n": ~take & mask,
        "read_status": equals(stage_address, 0x0D),
        "read_identity": equals(stage_address, 0x00),
    }
    for name, value in wanted.items():
        if value in (0, mask):
            sys.exit(f"eco_nets: {name} is constant on the samples")
    found = defaultdict(list)
    for net in list(netlist.drivers):
        try:
            value = simulation.value(net)
        except KeyError:
            continue
        for name, target in wanted.items():
            if value == target:
                found[name].append(net)

    # Points where a term joins the read value: a pin in the fan-in of read_shift[bit] whose net,
    # once ORed with (or, for an inverted net, ANDed with the inverse of) a new term, makes the
    # register load its old value ORed with that term, and keep every other value.
    select = q(ring + "stage_valid") & equals(stage_index, 1)
    term = generator.getrandbits(samples)
    joins = {}
    for bit in (6, 0):
        data = netlist.instances[netlist.register_instance(f"{ring}read_shift[{bit}]")][1]["D"]
        before = simulation.value(data)
        expected = (before | (select & term)) & mask
        joins[bit] = []
        for pin in simulation.cone(data, 4):
            for kind, change in [("or", lambda value: value | term), ("and_not", lambda value: value & ~term & mask)]:
                after = simulation.value(data, {pin: change}, {})
                if after == expected:
                    joins[bit].append((pin, kind))
        if not joins[bit]:
            sys.exit(f"eco_nets: no pin of read_shift[{bit}]'s fan-in takes a term")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_nets.py from %s; do not edit\n" % args.netlist)
        for name in wanted:
            if not found[name]:
                sys.exit(f"eco_nets: no net computes {name}")
            out.write("set eco_nets(%s) {%s}\n" % (name, " ".join("{%s}" % tcl_name(net) for net in found[name])))
        for bit, items in joins.items():
            (instance, pin_name), kind = items[0]
            out.write("set eco_join(%d) {{%s} %s %s}\n" % (bit, tcl_name(instance), pin_name, kind))
        for name in wanted:
            print(f"eco_nets: {name}: " + ", ".join(f"{net} ({netlist.fanout(net)} loads)" for net in found[name]))
        for bit, items in joins.items():
            print(f"eco_nets: read value bit {bit} joins at " + ", ".join(
                f"{instance}/{pin_name} ({kind})" for (instance, pin_name), kind in items))


if __name__ == "__main__":
    main()
