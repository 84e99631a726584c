#!/usr/bin/env python3
# Supply-to-ground capacitance of the decap cells, from ngspice AC analysis
import os
import re
import shutil
import subprocess
import sys

SUPPLY = 1.2
FREQUENCY = 1e6
CORNERS = ["mos_tt", "mos_ss", "mos_ff"]
EPSILON_OXIDE = 3.9 * 8.854e-12
SUFFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}


def fail(message):
    sys.exit(f"decap_capacitance: error: {message}")


def number(text):
    if text[-1] in SUFFIXES:
        return float(text[:-1]) * SUFFIXES[text[-1]]
    return float(text)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


# Kit paths
for variable in ["PDK_ROOT", "FLOW_HOME"]:
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
netlist = os.path.join(pdk, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
models = os.path.join(pdk, "libs.tech/ngspice")
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

if len(sys.argv) < 2:
    sys.exit("usage: decap_capacitance.py WORK_DIR [CELL ...]")
work = sys.argv[1]
cells = sys.argv[2:] or ["sg13g2_decap_4", "sg13g2_decap_8"]

# Oxide thickness per device
parameters = read(os.path.join(models, "models/sg13g2_moslv_parm.lib"))
thickness = {}
for device in ["nmos", "pmos"]:
    values = set(re.findall(rf"\btoxo\s*=\s*'([0-9.eE+-]+)\*sg13g2_lv_{device}_toxo'", parameters))
    if len(values) != 1:
        fail(f"expected one toxo for lv {device}, found {sorted(values)}")
    thickness[device] = float(values.pop())

# Cell netlists and sizes
spice = read(netlist)
layout = read(lef)
width = {}
area = {}
oxide_capacitance = {}
for cell in cells:
    body = re.search(rf"^\.subckt {cell} VDD VSS\s*$(.*?)^\.ends", spice, re.M | re.S | re.I)
    if not body:
        fail(f"no two-pin subcircuit {cell} in {netlist}")
    size = re.search(rf"^MACRO {cell}\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", layout, re.M | re.S)
    if not size:
        fail(f"no SIZE for {cell} in {lef}")
    width[cell] = float(size.group(1))
    area[cell] = width[cell] * float(size.group(2))

    # Gate area times oxide capacitance, in fF
    total = 0.0
    for line in body.group(1).splitlines():
        device = re.match(r"^X\S+ .* sg13_lv_(nmos|pmos) (.*)$", line)
        if not device:
            continue
        values = dict(re.findall(r"(\w+)=(\S+)", device.group(2)))
        gate = number(values["w"]) * number(values["l"]) * number(values.get("m", "1"))
        total += gate * EPSILON_OXIDE / thickness[device.group(1)] * 1e15
    if total == 0.0:
        fail(f"no lv transistors in {cell}")
    oxide_capacitance[cell] = total

# Work folder
# ngspice loads the PSP models through the kit's .spiceinit, which it only reads from its working folder.
os.makedirs(work, exist_ok=True)
shutil.copy(os.path.join(models, ".spiceinit"), work)
environment = dict(os.environ, PDK="ihp-sg13g2")

# One deck per corner, one source per cell
capacitance = {}
for corner in CORNERS:
    deck = [f"* decap capacitance, {corner}",
            f".lib cornerMOSlv.lib {corner}",
            f".include {netlist}",
            ".temp 25"]
    for index, cell in enumerate(cells):
        deck += [f"Vsupply{index} vdd{index} 0 DC {SUPPLY} AC 1",
                 f"Xdecap{index} vdd{index} 0 {cell}"]
    deck += [".control", f"ac lin 1 {FREQUENCY} {FREQUENCY}"]
    # The source current flows into its positive node, so the sign is inverted.
    for index in range(len(cells)):
        deck += [f"let c{index} = -imag(i(vsupply{index})) / (2 * pi * frequency)",
                 f"echo capacitance {index} $&c{index}"]
    deck += [".endc", ".end"]
    path = os.path.join(work, f"decap_{corner}.spice")
    with open(path, "w") as handle:
        handle.write("\n".join(deck) + "\n")

    try:
        run = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not run for {corner}: {error}")
    with open(path.replace(".spice", ".log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"ngspice exited with {run.returncode} for {corner}, see {path.replace('.spice', '.log')}")

    # Results
    for index, cell in enumerate(cells):
        match = re.search(rf"^capacitance {index} (\S+)\s*$", run.stdout, re.M)
        try:
            value = float(match.group(1)) * 1e15
        except (AttributeError, ValueError):
            fail(f"no capacitance for {cell} at {corner} in ngspice output")
        if not value > 0.0:
            fail(f"capacitance of {cell} at {corner} is {value} fF")
        capacitance[cell, corner] = value

# Report
print(f"{'cell':<16} {'width_um':>8} {'tt_fF':>8} {'ss_fF':>8} {'ff_fF':>8} {'tt_fF_per_um2':>13} {'oxide_fF':>8}")
for cell in cells:
    print(f"{cell:<16} {width[cell]:8.2f} {capacitance[cell, 'mos_tt']:8.2f} {capacitance[cell, 'mos_ss']:8.2f} "
          f"{capacitance[cell, 'mos_ff']:8.2f} {capacitance[cell, 'mos_tt'] / area[cell]:13.2f} "
          f"{oxide_capacitance[cell]:8.2f}")
