#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_added_cells.py
# Cells that synthesis adds for a functional change
# -----------------------------------------------------------------------------
"""Counts the cells that the patched synthesis spends on the change: the new
registers, the gates that feed only them, and the gates between a new
register and a changed register's input. The counts bound the ECO."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    cells = {}
    for master, name, body in CELL.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\").rstrip()] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    return cells


def register_name(name):
    return name.split("$", 1)[0]


def is_register(master):
    return "DFF" in master or "SDF" in master


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True, help="netlist of the release")
parser.add_argument("--after", required=True, help="netlist of the patched RTL")
parser.add_argument("--changed", nargs="*", default=[], help="registers whose input the change extends")
arguments = parser.parse_args()

before = read_netlist(arguments.before)
after = read_netlist(arguments.after)
if not before or not after:
    sys.exit("eco_added_cells: FAIL a netlist holds no cells")

old_registers = {register_name(name) for name, (master, _) in before.items() if is_register(master)}
new_registers = sorted(name for name, (master, _) in after.items()
                       if is_register(master) and register_name(name) not in old_registers)
by_register = {register_name(name): name for name, (master, _) in after.items() if is_register(master)}
changed = []
for register in arguments.changed:
    if register not in by_register:
        sys.exit(f"eco_added_cells: FAIL register {register} is not in {arguments.after}")
    changed.append(by_register[register])

driver = {}
loads = collections.defaultdict(list)
for name, (master, pins) in after.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = name
        else:
            loads[net].append(name)


def fan_in(net, found):
    name = driver.get(net)
    if name is None or name in found or is_register(after[name][0]):
        return
    found.add(name)
    for pin, source in after[name][1].items():
        if pin not in OUTPUT_PINS:
            fan_in(source, found)


def fan_out(name, found):
    for pin, net in after[name][1].items():
        if pin not in OUTPUT_PINS:
            continue
        for load in loads[net]:
            if load not in found and not is_register(after[load][0]):
                found.add(load)
                fan_out(load, found)


# Gates that feed only the new registers
cone = set()
for name in new_registers:
    fan_in(after[name][1]["D"], cone)
own = set(cone)
while True:
    shared = {name for name in own
              if any(load not in own and load not in new_registers
                     for pin, net in after[name][1].items() if pin in OUTPUT_PINS for load in loads[net])}
    if not shared:
        break
    own -= shared

# Gates between a new register and a changed register's input
path = set()
for register in changed:
    inputs = set()
    fan_in(after[register][1]["D"], inputs)
    reached = set()
    for name in new_registers:
        fan_out(name, reached)
    path |= inputs & reached

print(f"new registers      {len(new_registers)}  {' '.join(new_registers)}")
print(f"cone of new        {len(cone)}")
print(f"feeding only new   {len(own)}")
print(f"read path          {len(path)}")
print(f"added cells        {len(new_registers) + len(own) + len(path)}")
