#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a netlist for simulation
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# -----------------------------------------------------------------------------
# Pin directions
# -----------------------------------------------------------------------------

def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("no cells in the LEF files")
    return outputs


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+feu\b.*?;(.*)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module feu in {path}")
    header, body = text[:match.start(1)], match.group(1)

    statements = []
    instances = []
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            statements.append((None, statement))
            continue
        if len(words) < 3 or not words[2].lstrip().startswith("("):
            fail(f"{path}: statement not read: {statement.strip()[:80]}")
        master, name = words[0], plain(words[1])
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(words[2])}
        instances.append((master, name, pins))
        statements.append(((master, name, pins), statement))
    return header, statements, instances


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def trace_chains(instances, outputs):
    loads = {}
    for master, name, pins in instances:
        driven = outputs.get(master)
        if driven is None:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if pin not in driven:
                loads.setdefault(net, []).append((master, name, pin, pins))

    # Scan inputs reached from a net through buffers and inverters, with the
    # inversions on the way. The chain output port counts as an end too.
    def next_stages(net, inversions, depth=0):
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions, None))
        for master, name, pin, pins in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions, pins))
            elif (BUFFER.match(master) or INVERTER.match(master)) and depth < 16:
                inverts = 1 if INVERTER.match(master) else 0
                for out in outputs[master]:
                    if out in pins:
                        found += next_stages(pins[out], inversions + inverts, depth + 1)
        return found

    chains = []
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            stages = next_stages(net, 0)
            if len(stages) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                fail(f"chain {chain}: {len(stages)} scan paths leave {where}")
            kind, name, path_inversions, pins = stages[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if "QN" not in pins:
                fail(f"chain {chain}: {name} has no QN connection")
            flops.append(name)
            inversions += 1
            net = pins["QN"]
            if len(flops) > len(instances):
                fail(f"chain {chain} loops")
        chains.append((flops, inversions % 2))
    return chains


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="placed or routed netlist with scan")
parser.add_argument("--order", help="chain order written by the layout, to compare")
parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
parser.add_argument("--models", nargs="+", required=True, help="simulation models of the cells and macros")
parser.add_argument("--output", required=True, help="folder for the simulation inputs")
arguments = parser.parse_args()

try:
    outputs = output_pins(arguments.lef)
    header, statements, instances = read_netlist(arguments.netlist)
except OSError as error:
    fail(str(error))

# Cells without pins (taps, fill, decap) carry no logic and are left out.
instances = [instance for instance in instances if instance[2]]
chains = trace_chains(instances, outputs)

if arguments.order:
    listed = [[] for _ in range(CHAIN_COUNT)]
    try:
        with open(arguments.order) as handle:
            for line in handle:
                chain, name = line.split(None, 1)
                listed[int(chain)].append(plain(name))
    except (OSError, ValueError, IndexError) as error:
        fail(f"{arguments.order}: {error}")
    for chain, (flops, _) in enumerate(chains):
        if flops != listed[chain]:
            fail(f"chain {chain}: {len(flops)} flops in the netlist differ from the {len(listed[chain])}"
                 f" listed in {arguments.order}")

# The LVT and SLVT cells have the function of their RVT twins, whose models
# the kit provides, so the copy of the netlist names those.
modules = set()
for path in arguments.models:
    with open(path) as handle:
        modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
os.makedirs(arguments.output, exist_ok=True)
netlist_copy = os.path.join(arguments.output, "netlist.v")
with open(netlist_copy, "w") as handle:
    handle.write(header)
    for instance, statement in statements:
        if instance is None:
            handle.write(statement + ";")
            continue
        master, name, pins = instance
        if not pins:
            continue
        model = FLAVOUR.sub("_ASAP7_75t_R", master)
        if model not in modules:
            fail(f"no simulation model of {master} ({name})")
        handle.write(statement.replace(master, model, 1) + ";")
    handle.write("\nendmodule\n")

with open(os.path.join(arguments.output, "scan_chain_pkg.sv"), "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    handle.write(f"// Chains of {arguments.netlist}, written by scripts/scan_chains.py\n")
    handle.write("package scan_chain_pkg;\n")
    handle.write(f"    localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
    handle.write("    localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n"
                 % ", ".join(str(len(flops)) for flops, _ in chains))
    handle.write("    localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{%s};\n"
                 % ", ".join(str(inverts) for _, inverts in chains))
    handle.write("endpackage\n")

print(f"{'chain':<6} {'flops':>6}  inverts")
for chain, (flops, inverts) in enumerate(chains):
    print(f"{chain:<6} {len(flops):>6}  {'yes' if inverts else 'no'}")
