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
HOLD = re.compile(r"^hold[0-9]+$")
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


def planned_stations(path):
    text = open(path).read()
    match = re.search(r"^set\s+bank_slots\s+\{(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path}: no bank_slots setting")
    slots = {}
    for bank, slot in re.findall(r"(\d+)\s+\{(\w+\s+\d+)\}", match.group(1)):
        channel, row = slot.split()
        slots[bank] = f"Channel {channel}, row {row}"
    return slots


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--buses", required=True, help="bus table from bus_plan.tcl")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
parser.add_argument("--instances", required=True, help="instances and masters of the database")
parser.add_argument("--netlist", required=True, help="netlist that the layout started from")
parser.add_argument("--added-netlist", help="netlist of a functional ECO, whose new registers the layout may hold")
parser.add_argument("--database", required=True, help="database named in the caption")
parser.add_argument("--output", required=True, help="reStructuredText table")
parser.add_argument("--csv", help="the same figures as comma-separated values")
parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the bank slots")
parser.add_argument("--parasitics", help="SPEF that the slack must have been timed with")
parser.add_argument("--run", help="run named in the caption")
parser.add_argument("--routed", action="store_true", help="fail unless every bus net is routed")
arguments = parser.parse_args()

try:
    parasitics, buses = read_buses(arguments.buses)
    synthesized = instance_masters(arguments.netlist)
    all_nets = {net for bus in buses for net in bus["nets"]}
    layers, units = net_layers(arguments.def_file, all_nets)
    slots = planned_stations(arguments.settings)
except (OSError, KeyError, ValueError) as error:
    fail(str(error))
if arguments.parasitics and parasitics != f"read from {arguments.parasitics}":
    fail(f"{arguments.buses} was timed with parasitics {parasitics}, not {arguments.parasitics}")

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
if arguments.added_netlist:
    try:
        added = {name for name, master in instance_masters(arguments.added_netlist).items() if REGISTER.match(master)}
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))
    netlist_registers |= added - netlist_registers
# Spare flops and clock gates (spare_g<nn>_...) are placed by the layout
# and are in no netlist.
database_registers = {name for name in database_registers if not re.match(r"spare_g\d+_", name)}
if database_registers != netlist_registers:
    extra = sorted(database_registers - netlist_registers)
    lost = sorted(netlist_registers - database_registers)
    fail(f"{arguments.database} was not built from {arguments.netlist}: {len(extra)} registers only in the"
         f" database ({extra[:1]}), {len(lost)} only in the netlist ({lost[:1]})")


# Buffers and inverters that the layout added. Hold repair names its buffers
# hold<N>, so they are told from the repeaters that drive the wire.
def added(bus, kind):
    cells = []
    for cell, master in bus["cells"]:
        if not REPEATER.match(master) or plain(cell) in synthesized:
            continue
        if (kind == "hold") == bool(HOLD.match(plain(cell).rsplit(".", 1)[-1])):
            cells.append(cell)
    return cells


# The return buses meet in one OR tree before their station. Its cells are
# counted once for the tree and not for each bank.
return_cells = [{cell for cell, master in bus["cells"]} for bus in buses if bus["kind"] == "return"]
tree_cells = {cell for cells in return_cells for cell in cells
              if sum(cell in other for other in return_cells) > 1}
tree_added = {kind: {cell for bus in buses for cell in added(bus, kind) if cell in tree_cells}
              for kind in ("repeater", "hold")}

routed_nets = sum(1 for net in all_nets if sum(layers[net].values()) > 0)
used_layers = sorted({layer for net in all_nets for layer, length in layers[net].items() if length > 0},
                     key=lambda layer: (len(layer), layer))
rows = []
for bus in buses:
    bank = bus["bank"]
    if bus["kind"] == "out":
        name = f"Bank {bank}"
        plan = slots.get(bank, "not planned")
    else:
        name = f"Return {bank}"
        plan = "Centre, after the OR"
    lengths = sum((layers[net] for net in bus["nets"]), collections.Counter())
    launch_x, launch_y = bus["launch_at"].split()
    station_x, station_y = bus["station_at"].split()
    rows.append({
        "bus": name,
        "kind": bus["kind"],
        "bank": bank,
        "bits": bus["bits"],
        "station": plan,
        "station_x": station_x,
        "station_y": station_y,
        "launch_x": launch_x,
        "launch_y": launch_y,
        "distance_um": bus["distance"],
        "wire_um": f"{sum(lengths.values()) / units:.0f}",
        **{f"{layer}_um": f"{lengths[layer] / units:.0f}" for layer in used_layers},
        "repeaters": str(len([cell for cell in added(bus, "repeater") if cell not in tree_cells])),
        "hold_buffers": str(len([cell for cell in added(bus, "hold") if cell not in tree_cells])),
        "skew_ps": bus["skew"],
        "slack_ps": bus["slack"],
    })

state = "routed" if routed_nets == len(all_nets) else \
    "placed, not routed" if routed_nets == 0 else f"partly routed ({routed_nets} of {len(all_nets)} nets)"
if arguments.routed and state != "routed":
    fail(f"{arguments.database} is {state}")
run = f", run {arguments.run}" if arguments.run else ""

if arguments.csv:
    with open(arguments.csv, "w", newline="") as handle:
        handle.write(f"# Written by scripts/bus_plan.py from {arguments.database} ({state}{run}),"
                     f" parasitics {parasitics}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def table(headers, keys):
    cells = [[row[key] for key in keys] for row in rows]
    widths = [max(len(line[column]) for line in cells + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(values) for values in cells] + [rule]) + "\n"


for row in rows:
    row["station_at"] = f"{row['station_x']}, {row['station_y']}"
    row["launch_at"] = f"{row['launch_x']}, {row['launch_y']}"

with open(arguments.output, "w") as output:
    output.write(f".. Written by scripts/bus_plan.py from {arguments.database} ({state}{run}),\n"
                 f"   parasitics {parasitics}.\n\n")
    output.write("Each bus is listed below with its planned station, the mean place of its station\n"
                 "and launch registers, and the mean distance between the two registers of a bit.\n"
                 "Repeaters are the buffers and inverters that the layout added on the bus, and\n"
                 "hold buffers those that hold repair added. Skew is the most by which a station\n"
                 "register's clock arrives after its launch register's, and slack the worst setup\n"
                 "slack from launch to station, both at SS.\n\n")
    output.write(table(["Bus", "Bits", "Station", "Station (um)", "Launch (um)", "Apart (um)",
                        "Repeaters", "Hold buffers", "Skew (ps)", "Slack (ps)"],
                       ["bus", "bits", "station", "station_at", "launch_at", "distance_um",
                        "repeaters", "hold_buffers", "skew_ps", "slack_ps"]))
    output.write("\nThe routed wire of each bus is given below by layer, in um. The return rows\n"
                 "include the OR tree that the eight return buses share, whose "
                 f"{len(tree_added['repeater'])} repeaters\n"
                 f"and {len(tree_added['hold'])} hold buffers are left out of the rows above.\n\n")
    output.write(table(["Bus", "Wire"] + used_layers,
                       ["bus", "wire_um"] + [f"{layer}_um" for layer in used_layers]))

with open(arguments.output) as text:
    print(text.read(), end="")
worst = min(float(bus["slack"]) for bus in buses)
repeaters = sum(int(row["repeaters"]) for row in rows) + len(tree_added["repeater"])
holds = sum(int(row["hold_buffers"]) for row in rows) + len(tree_added["hold"])
print(f"bus_plan: PASS 16 buses, {state}, {repeaters} repeaters, {holds} hold buffers, "
      f"worst slack {worst:.1f} ps")
