#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bus_plan.py
# Bus-plan table of the bank and return buses
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def fail(message):
    print(f"bus_plan: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_buses(path):
    csv.field_size_limit(sys.maxsize)
    with open(path, newline="") as handle:
        parasitics = handle.readline().removeprefix("# parasitics").strip()
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not parasitics:
        fail(f"{path} does not say how its parasitics were found")
    if len(rows) != 16:
        fail(f"{path} holds {len(rows)} buses, 16 expected")
    for row in rows:
        row["nets"] = row["nets"].split()
        row["cells"] = [cell.rsplit(":", 1) for cell in row["cells"].split()]
    return parasitics, rows


def instance_masters(path):
    masters = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match[1] not in ("module", "input", "output", "wire"):
                masters[plain(match[2].lstrip("\\"))] = match[1]
    if not masters:
        fail(f"no instances in {path}")
    return masters


# Wire length of the named nets by layer, from the NETS section of a DEF.
# Each ROUTED or NEW statement names its layer, then points and vias.
def net_layers(path, wanted):
    layers = {}
    units = None
    inside = False
    complete = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "NETS"]:
                complete = True
                break
            if words[0] == "-":
                current = words[1] if words[1] in wanted else None
                if current:
                    layers[current] = collections.Counter()
            if current:
                add_wires(layers[current], words)
            if words[-1] == ";":
                current = None
    if not complete or not units:
        fail(f"{path} has no units or no complete NETS section")
    missing = wanted - layers.keys()
    if missing:
        fail(f"{len(missing)} bus nets are not in {path}, for example {sorted(missing)[0]}")
    return layers, units


def add_wires(lengths, words):
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL":
            previous = None
            index += 1
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            x, y = words[index + 1:index + 3]
            if previous:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            else:
                point = (int(x), int(y))
            previous = point
            index = close + 1
            continue
        index += 1


def layer_shares(lengths):
    total = sum(lengths.values())
    if total == 0:
        return "not routed"
    ordered = sorted(lengths, key=lambda layer: (len(layer), layer))
    return ", ".join(f"{layer} {100 * lengths[layer] / total:.0f}%" for layer in ordered
                     if lengths[layer] >= 0.005 * total)


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--buses", required=True, help="bus table from bus_plan.tcl")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
parser.add_argument("--instances", required=True, help="instances and masters of the database")
parser.add_argument("--netlist", required=True, help="netlist that the layout started from")
parser.add_argument("--database", required=True, help="database named in the caption")
parser.add_argument("--output", required=True, help="reStructuredText table")
arguments = parser.parse_args()

try:
    parasitics, buses = read_buses(arguments.buses)
    synthesized = instance_masters(arguments.netlist)
    all_nets = {net for bus in buses for net in bus["nets"]}
    layers, units = net_layers(arguments.def_file, all_nets)
except (OSError, KeyError, ValueError) as error:
    fail(str(error))

# The layout keeps every register name of synthesis, so the two register sets
# must be equal, or the layout was built from another netlist.
database_registers = set()
try:
    with open(arguments.instances) as handle:
        for line in handle:
            name, master = line.split()
            if REGISTER.match(master):
                database_registers.add(plain(name))
except (OSError, ValueError) as error:
    fail(f"{arguments.instances}: {error}")
netlist_registers = {name for name, master in synthesized.items() if REGISTER.match(master)}
if database_registers != netlist_registers:
    extra = sorted(database_registers - netlist_registers)
    lost = sorted(netlist_registers - database_registers)
    fail(f"{arguments.database} was not built from {arguments.netlist}: {len(extra)} registers only in the"
         f" database ({extra[:1]}), {len(lost)} only in the netlist ({lost[:1]})")

# The return buses meet in one OR tree before their station. Its repeaters
# are counted once for the tree and not for each bank.
return_cells = [{cell for cell, master in bus["cells"]} for bus in buses if bus["kind"] == "return"]
tree_cells = {cell for cells in return_cells for cell in cells
                if sum(cell in other for other in return_cells) > 1}
tree_repeaters = {cell for bus in buses for cell, master in bus["cells"]
                    if cell in tree_cells and REPEATER.match(master) and plain(cell) not in synthesized}

routed_nets = sum(1 for net in all_nets if sum(layers[net].values()) > 0)
rows = []
for bus in buses:
    bank = bus["bank"]
    if bus["kind"] == "out":
        name = f"Bank {bank} out"
        launch = f"g_bank[{bank}].u_bank_queue.bus_word, bus_mask"
        station = f"g_bank[{bank}].u_bitmap_bank.station_word_q, station_mask_q"
    else:
        name = f"Bank {bank} return"
        launch = f"g_bank[{bank}].u_bitmap_bank.result"
        station = "u_frontier_merge.station_q"
    lengths = sum((layers[net] for net in bus["nets"]), collections.Counter())
    repeaters = [cell for cell, master in bus["cells"]
                 if REPEATER.match(master) and plain(cell) not in synthesized and cell not in tree_cells]
    launch_x, launch_y = bus["launch_at"].split()
    station_x, station_y = bus["station_at"].split()
    rows.append([
        name,
        bus["bits"],
        f"{launch} ({launch_x}, {launch_y})",
        f"{station} ({station_x}, {station_y})",
        f"{sum(lengths.values()) / units:.0f}",
        layer_shares(lengths),
        str(len(repeaters)),
        bus["slack"],
    ])

headers = ["Bus", "Bits", "Launch registers (x, y um)", "Station registers (x, y um)",
           "Wire (um)", "Wire by layer", "Repeaters", "Worst slack (ps)"]
widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)


def line(values):
    return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


state = "routed" if routed_nets == len(all_nets) else \
    "placed, not routed" if routed_nets == 0 else f"partly routed ({routed_nets} of {len(all_nets)} nets)"
with open(arguments.output, "w") as output:
    output.write(f"The bus plan below is read from {arguments.database} ({state}). Slack is the worst\n"
                 "setup slack at SS from the launch registers to the station registers, with\n"
                 f"parasitics {parasitics}. Positions are the mean of each register group, and\n"
                 "repeaters are the buffers and inverters that the layout added on those paths.\n"
                 "The wire of each return bus includes the OR tree that the return buses share,\n"
                 f"whose {len(tree_repeaters)} repeaters are left out of the bank rows.\n\n")
    output.write("\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n")

with open(arguments.output) as table:
    print(table.read(), end="")
worst = min(float(bus["slack"]) for bus in buses)
total = sum(int(row[6]) for row in rows) + len(tree_repeaters)
print(f"bus_plan: PASS 16 buses, {state}, {total} repeaters, worst slack {worst:.1f} ps")
