#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in a netlist or DEF
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

STANDARD_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Cells without logic, left out of the count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def masters_from_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}:{number}: component line without a master")
                masters.append(words[2])
            elif inside and not words[0].startswith("+"):
                fail(f"{path}:{number}: line not read: {line.strip()}")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components, {len(masters)} were read")
    return masters


def masters_from_verilog(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, one flat module was expected")
    masters = []
    for statement in modules[0][1].split(";"):
        words = statement.split()
        if not words or words[0] in VERILOG_KEYWORDS:
            continue
        if len(words) < 3 or not words[2].startswith("("):
            fail(f"{path}: statement not read: {' '.join(words)[:80]}")
        masters.append(words[0])
    return masters


# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("design", help="placed or routed DEF, or a flat Verilog netlist")
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
arguments = parser.parse_args()

try:
    if arguments.design.endswith(".def"):
        masters = masters_from_def(arguments.design)
    else:
        masters = masters_from_verilog(arguments.design)
except OSError as error:
    fail(str(error))

flavours = collections.Counter()
excluded = collections.Counter()
for master in masters:
    match = STANDARD_CELL.match(master)
    if not match:
        excluded["macros and other blocks"] += 1
    elif PHYSICAL_ONLY.match(match["base"]):
        excluded["tap, fill and decap cells"] += 1
    else:
        flavours[FLAVOUR_NAMES[match["flavour"]]] += 1

cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cells in {arguments.design}")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

print(f"design  {arguments.design}")
print(f"{'flavour':<10} {'cells':>8} {'share':>8}")
for name in ("RVT", "LVT", "SLVT", "SRAM"):
    if flavours[name] or name != "SRAM":
        print(f"{name:<10} {flavours[name]:>8} {100.0 * flavours[name] / cells:>7.1f}%")
print(f"{'counted':<10} {cells:>8}")
for name, count in sorted(excluded.items()):
    print(f"not counted: {count} {name}")

share = 100.0 * flavours["SLVT"] / cells
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"slvt_share: {verdict} {share:.1f}% SLVT ({flavours['SLVT']} of {cells} standard cells,"
      f" limit {arguments.limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
