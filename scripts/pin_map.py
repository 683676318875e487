#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_map.py
# Pin map of the block from its LEF abstract
# -----------------------------------------------------------------------------

import argparse
import csv
import sys
from pathlib import Path

from check_views import base_name, bit_index, read_lef, tcl_value


def fail(message):
    print(f"pin_map: FAIL {message}")
    sys.exit(1)


def edge_of(shape, width, height):
    layer, x_low, y_low, x_high, y_high = shape
    if y_low == 0:
        return "south"
    if x_low == 0:
        return "west"
    if y_high == height:
        return "north"
    if x_high == width:
        return "east"
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--lef", type=Path, required=True, help="LEF abstract of the block")
parser.add_argument("--settings", type=Path, required=True, help="layout settings with the pin fields")
parser.add_argument("--run", required=True, help="run named in the caption")
parser.add_argument("--csv", type=Path, required=True, help="every pin, in order along its edge")
parser.add_argument("--output", type=Path, required=True, help="reStructuredText table of the fields")
arguments = parser.parse_args()

lef = read_lef(arguments.lef)
if not lef["size"]:
    fail(f"{arguments.lef}: no macro size")
width, height = lef["size"]
text = arguments.settings.read_text()
clock = tcl_value(text, "clock_port")
fields = {
    "south": [field for field in tcl_value(text, "south_west_fields") + tcl_value(text, "south_east_fields")
              if field != "-"] + [clock],
    "west": [field for field in tcl_value(text, "west_fields") if field != "-"],
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# South pins are counted west to east and west pins north to south, which is
# the order of the stream engine's and router's pins.
pins = []
for name, pin in lef["pins"].items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["shapes"]:
        fail(f"{name} has no shape")
    shape = pin["shapes"][0]
    edge = edge_of(shape, width, height)
    if base_name(name) not in fields.get(edge, []):
        fail(f"{name} is on the {edge or 'no'} edge, outside its planned fields")
    layer, x_low, y_low, x_high, y_high = shape
    x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
    pins.append({"port": name, "direction": pin["direction"], "edge": edge, "layer": layer,
                 "x": x, "y": y, "along": x if edge == "south" else height - y})
if not pins:
    fail(f"{arguments.lef}: no signal pins")

pins.sort(key=lambda pin: (["south", "west"].index(pin["edge"]), pin["along"]))
with open(arguments.csv, "w", newline="") as handle:
    handle.write(f"# Written by scripts/pin_map.py from {arguments.lef}, run {arguments.run}\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["order", "port", "direction", "edge", "layer", "x_um", "y_um"])
    for order, pin in enumerate(pins):
        writer.writerow([order, pin["port"], pin["direction"], pin["edge"], pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}"])

# -----------------------------------------------------------------------------
# Fields
# -----------------------------------------------------------------------------

# A field is a run of pins of one bus or signal along the edge. The clock
# splits the frontier field, so a bus can appear in two runs.
runs = []
for pin in pins:
    base = base_name(pin["port"])
    if runs and runs[-1]["base"] == base and runs[-1]["edge"] == pin["edge"]:
        runs[-1]["pins"].append(pin)
    else:
        runs.append({"base": base, "edge": pin["edge"], "pins": [pin]})

rows = []
for run in runs:
    members = run["pins"]
    first, last = members[0], members[-1]
    coordinate = "x" if run["edge"] == "south" else "y"
    if len(members) > 1:
        bits = [bit_index(pin["port"]) for pin in members]
        if bits != sorted(bits):
            fail(f"{run['base']} bits out of ascending order along the {run['edge']} edge")
        name = f"``{run['base']}[{bits[0]}..{bits[-1]}]``"
        pitch = f"{abs(last[coordinate] - first[coordinate]) / (len(members) - 1):.3f}"
    else:
        name = f"``{first['port']}``"
        pitch = ""
    rows.append([name, first["direction"], run["edge"].capitalize(), first["layer"], str(len(members)),
                 f"{first[coordinate]:.3f}", f"{last[coordinate]:.3f}", pitch])

headers = ["Port", "Direction", "Edge", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)"]
widths = [max(len(line[column]) for line in rows + [headers]) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)


def line(values):
    return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


# Supply straps, from the shapes of the supply pins
straps = []
for name, pin in sorted(lef["pins"].items()):
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    by_layer = {}
    for layer, x_low, y_low, x_high, y_high in pin["shapes"]:
        by_layer.setdefault(layer, []).append((x_low, y_low, x_high, y_high))
    for layer, shapes in sorted(by_layer.items()):
        vertical = all(y_high - y_low > x_high - x_low for x_low, y_low, x_high, y_high in shapes)
        axis = 0 if vertical else 1
        centres = sorted((shape[axis] + shape[axis + 2]) / 2 for shape in shapes)
        strap_widths = {round(shape[axis + 2] - shape[axis], 3) for shape in shapes}
        pitch = f"{(centres[-1] - centres[0]) / (len(centres) - 1):.3f}" if len(centres) > 1 else ""
        straps.append([name, pin["use"].lower(), layer, "vertical" if vertical else "horizontal", str(len(shapes)),
                       "/".join(f"{width:.3f}" for width in sorted(strap_widths)), pitch,
                       f"{centres[0]:.3f}", f"{centres[-1]:.3f}"])
if not straps:
    fail(f"{arguments.lef}: no supply pins")

south = sum(1 for pin in pins if pin["edge"] == "south")
with open(arguments.output, "w") as output:
    output.write(f".. Written by scripts/pin_map.py from {arguments.lef}, run {arguments.run}.\n\n")
    output.write(f"The pins are listed below in order along each edge, {south} on the south edge\n"
                 f"from west to east and {len(pins) - south} on the west edge from north to south.\n"
                 "Positions are the centres of the pin shapes, x on the south edge and y on the\n"
                 "west edge, in um from the block's lower left corner.\n\n")
    output.write("\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n")
    names = ["Net", "Use", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "First (um)", "Last (um)"]
    sizes = [max(len(row[column]) for row in straps + [names]) for column in range(len(names))]
    border = "  ".join("=" * size for size in sizes)

    def entry(values):
        return "  ".join(value.ljust(size) for value, size in zip(values, sizes)).rstrip()

    output.write("\nThe supply pins are the straps below. Positions are strap centres, x for\n"
                 "vertical straps, and each strap runs the height of the core.\n\n")
    output.write("\n".join([border, entry(names), border] + [entry(row) for row in straps] + [border]) + "\n")
print(f"pin_map: PASS {len(pins)} pins in {len(rows)} runs, {south} south, {len(pins) - south} west")
