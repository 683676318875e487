#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py
# Sign-off's instance power and cell area by group
# -----------------------------------------------------------------------------
"""Groups the instance table of a sign-off power run (power/instances.tsv)
by the kind of cell and the name that the flow gives it, adds the cell area
from the LEF views, and compares the sum with the run's power_mw less
macro_power_mw."""

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

NAMED_GROUPS = [
    ("clock-tree buffers", re.compile(r"^clkbuf_|_clock_buffer$")),
    ("hold buffers",       re.compile(r"^hold\d+$")),
    ("repair buffers",     re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$")),
    ("logic remapped by repair", re.compile(r"^remap\d+$")),
    ("port buffers",       re.compile(r"^(input|output)\d+$")),
    ("scan buffers",       re.compile(r"^scan_(en_tree|out_buffer)_")),
]


# Spare cells carry the prefix spare_ and their group (spare_g07_nand2_0).
SPARE_NAME = re.compile(r"^spare_g\d+_")


REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")


# Clock-tree buffers whose output drives register clock pins alone, read from
# the connections of a DEF. Names are compared without escapes.
def tree_leaves(def_path):
    text = open(def_path).read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no COMPONENTS section")
    cells = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        cells[found.group(1).replace("\\", "")] = found.group(2)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no NETS section")
    leaves = set()
    for net in text[start:end].split("\n    - ")[1:]:
        head = net.split(";", 1)[0].split("+", 1)[0]
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        drivers = [instance for instance, pin in pins if pin == "Y" and instance.startswith("clkbuf_")]
        loads = [cells.get(instance, "") for instance, pin in pins if pin != "Y" and instance != "PIN"]
        if len(drivers) == 1 and loads and all(REGISTER_CELL.match(cell) for cell in loads):
            leaves.add(drivers[0])
    if not leaves:
        sys.exit(f"{def_path}: no clock-tree buffer drives registers alone")
    return leaves


def group_of(name, cell, leaves):
    if SPARE_NAME.match(name):
        return "spare flops" if cell.startswith("SDF") else "spare gates and ties"
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.replace("\\", "") in leaves:
        return "clock-tree leaves"
    for group, pattern in NAMED_GROUPS:
        if pattern.search(name):
            return group
    return "other logic"


def cell_areas(lef_dir):
    areas = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    if not files:
        sys.exit(f"no cell LEF files in {lef_dir}")
    for path in files:
        master = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if found and master:
                areas[master] = float(found.group(1)) * float(found.group(2))
    return areas


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run", help="folder of a sign-off run with a power check")
parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
parser.add_argument("--registers", help="table of register_clock_power.tcl, which splits the "
                    "registers' internal power into clock pins and other pins")
parser.add_argument("--def", dest="def_file", help="final DEF of the run, which splits the clock-tree "
                    "buffers that drive registers alone (the leaves) from the rest of the tree")
arguments = parser.parse_args()
leaves = tree_leaves(arguments.def_file) if arguments.def_file else set()

areas = cell_areas(arguments.lef_dir)
figures = json.load(open(os.path.join(arguments.run, "report.json")))["figures"]
for key in ("power_mw", "macro_power_mw"):
    if key not in figures:
        sys.exit(f"{key} missing from the run's report")

power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
leakage_by_vt = collections.defaultdict(float)
rows = 0
with open(os.path.join(arguments.run, "power", "instances.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        rows += 1
        group = group_of(row["instance"], row["cell"], leaves)
        if group is None:
            continue
        if group != "SRAM macros" and row["cell"] not in areas:
            sys.exit(f"no LEF size for {row['cell']}")
        entry = power[group]
        entry[0] += 1
        entry[1] += float(row["internal_w"])
        entry[2] += float(row["switching_w"])
        entry[3] += float(row["leakage_w"])
        entry[4] += areas.get(row["cell"], 0.0)
        vt = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
        if vt:
            leakage_by_vt[vt.group(1)] += float(row["leakage_w"])
if not rows:
    sys.exit("the instance table is empty")

split = None
if arguments.registers:
    with open(arguments.registers) as table:
        rows_read = list(csv.DictReader(table, delimiter="\t"))
    if len(rows_read) != 1:
        sys.exit(f"{arguments.registers}: one row expected, {len(rows_read)} read")
    split = {key: float(rows_read[0][key]) for key in ("internal_w", "clock_pins_w", "other_pins_w")}
    if abs(split["internal_w"] - power["registers"][1]) > 0.01 * power["registers"][1]:
        sys.exit(f"{arguments.registers}: register internal power {split['internal_w']:.6f} W differs "
                 f"from the run's {power['registers'][1]:.6f} W by more than 1%")

print(f"{'group':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'area um2':>9s}")
logic_power = logic_area = 0.0
for group, entry in sorted(power.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3])):
    count, internal, switching, leakage, area = entry
    total = internal + switching + leakage
    if group != "SRAM macros":
        logic_power += total
        logic_area += area
    print(f"{group:26s} {count:7d} {1e3 * internal:9.3f} {1e3 * switching:9.3f} {1e3 * leakage:8.3f} "
          f"{1e3 * total:9.3f} {area:9.1f}")
    if group == "registers" and split:
        share = internal / split["internal_w"]
        for part, key in (("clock pins", "clock_pins_w"), ("other pins", "other_pins_w")):
            print(f"  {part:24s} {'':7s} {1e3 * share * split[key]:9.3f}")
print(f"{'standard cells':26s} {'':7s} {'':9s} {'':9s} {'':8s} {1e3 * logic_power:9.3f} {logic_area:9.1f}")
for vt in ("R", "L", "SL"):
    print(f"leakage of {vt} cells: {1e3 * leakage_by_vt[vt]:.3f} mW")
goal = figures["power_mw"] - figures["macro_power_mw"]
print(f"sign-off power_mw - macro_power_mw: {goal:.3f} mW, table less SRAM macros: {1e3 * logic_power:.3f} mW, "
      f"difference {goal - 1e3 * logic_power:+.3f} mW")
