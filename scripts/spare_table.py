#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_table.py
# Spare and tie cells as CSV and RST tables
# -----------------------------------------------------------------------------

import argparse
import csv
import sys
import textwrap

from check_spares import InputError, input_pins, net_drivers, read_def, read_lefs, read_record


def fail(message):
    print(f"spare_table: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
parser.add_argument("--record", required=True, help="spare cells as inserted")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
parser.add_argument("--csv", required=True, help="table with one row for each input pin")
parser.add_argument("--rst", required=True, help="table with one row for each cell")
arguments = parser.parse_args()

try:
    spares = read_record(arguments.record)
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
except (InputError, OSError, ValueError) as error:
    fail(error)

# -----------------------------------------------------------------------------
# Cells and their inputs
# -----------------------------------------------------------------------------

KIND_ORDER = {"logic": 0, "flop": 1, "gate": 2, "tie": 3}
cells = []
for spare in sorted(spares.values(), key=lambda spare: (spare.group, KIND_ORDER[spare.kind], spare.instance)):
    component = layout.components.get(spare.instance)
    if component is None or component.x is None:
        fail(f"{spare.instance} is not placed in {arguments.def_file}")
    if component.master not in masters:
        fail(f"{component.master} of {spare.instance} has no LEF")
    inputs = []
    for pin in input_pins(masters[component.master]):
        net = layout.pin_nets.get((spare.instance, pin))
        if net is None:
            inputs.append((pin, "", "unconnected"))
            continue
        drivers = net_drivers(layout, masters, net)
        sources = [f"port {pin_name}" if instance == "PIN" else instance for instance, pin_name in drivers]
        inputs.append((pin, net, " and ".join(sources) or "no driver"))
    cells.append((spare, component, [f"{component.x / layout.units:.3f}", f"{component.y / layout.units:.3f}"],
                  inputs))

# -----------------------------------------------------------------------------
# CSV, one row for each input pin
# -----------------------------------------------------------------------------

with open(arguments.csv, "w", newline="") as handle:
    handle.write(f"# Written by scripts/spare_table.py from {arguments.def_file} and {arguments.record}\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["instance", "cell", "group", "region", "kind", "x_um", "y_um", "orient", "pin", "net",
                     "source"])
    for spare, component, place, inputs in cells:
        fields = [spare.instance, component.master, spare.group, spare.region, spare.kind, *place,
                  component.orient]
        for pin, net, source in inputs or [("", "", "")]:
            writer.writerow(fields + [pin, net, source])

# -----------------------------------------------------------------------------
# RST, one row for each cell with its pins on continuation lines
# -----------------------------------------------------------------------------

def literal(name):
    return f"``{name}``" if name else ""


headers = ["Instance", "Cell", "Group", "Region", "Kind", "X (um)", "Y (um)", "Orient", "Inputs"]
rows = []
for spare, component, place, inputs in cells:
    pins = [f"{pin} {literal(net)} ({literal(source) if net else source})," for pin, net, source in inputs]
    if pins:
        pins[-1] = pins[-1].rstrip(",")
    rows.append([literal(spare.instance), component.master, spare.group, literal(spare.region), spare.kind,
                 *place, component.orient, pins[0] if pins else ""])
    rows += [[""] * 8 + [pin] for pin in pins[1:]]
widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)


def line(values):
    return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


spare_count = sum(1 for spare, *_ in cells if spare.kind != "tie")
with open(arguments.rst, "w") as output:
    output.write(f".. Written by scripts/spare_table.py from {arguments.def_file} and {arguments.record}.\n\n")
    output.write(textwrap.fill(f"The {spare_count} spare cells and {len(cells) - spare_count} tie cells of the "
                               "layout are listed below by group, at their placed location. Each input pin is "
                               "given with its net and the cell that drives it, a tie cell for every pin but a "
                               "spare flop's clock, which is on a clock net of the tree.", 79) + "\n\n")
    output.write("\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n")

print(f"spare_table: {spare_count} spare cells and {len(cells) - spare_count} tie cells written to "
      f"{arguments.csv} and {arguments.rst}")
