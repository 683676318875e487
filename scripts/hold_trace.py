#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_trace.py
# Hold buffers of a layout by the stage that added them and by their load
# -----------------------------------------------------------------------------

"""Tables of a layout's hold buffers by the stage that added them.

Reads the lists that hold_trace.tcl writes for each stage database, in the
flow's order, and the unit figures' table of hold buffers with the load that
each one finally drives. A buffer belongs to the first stage whose database
holds it. Fails when a list or the table is missing or has a line that is
not read, or when the last stage's buffers are not those of the table.
"""

import argparse
import collections
import os
import sys


def fail(message):
    print(f"hold_trace: FAIL {message}")
    sys.exit(1)


def read_stage(path):
    if not os.path.isfile(path):
        fail(f"no list {path}")
    buffers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].startswith("hold"):
                fail(f"{path}:{number}: line not read: {line.rstrip()!r}")
            buffers[fields[0]] = [] if fields[1] == "-" else fields[1].split(",")
    return buffers


def read_loads(path):
    if not os.path.isfile(path):
        fail(f"no table {path} (run the unit figures on the layout first)")
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: line not read: {line.rstrip()!r}")
            loads[fields[0]] = fields[2]
    return loads


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--folder", required=True, help="folder of the stage lists, STAGE.txt each")
parser.add_argument("--stages", nargs="+", required=True, help="stages in the flow's order, the last one final")
parser.add_argument("--loads", required=True, help="hold_buffers.tsv of the unit figures")
parser.add_argument("--output", required=True, help="table to write (reStructuredText)")
arguments = parser.parse_args()

stages = {stage: read_stage(os.path.join(arguments.folder, f"{stage}.txt")) for stage in arguments.stages}
final = stages[arguments.stages[-1]]
loads = read_loads(arguments.loads)
if set(final) != set(loads):
    fail(f"{len(set(final) ^ set(loads))} hold buffers differ between the last stage "
         f"({len(final)}) and the unit figures ({len(loads)})")

first = {}
for stage in arguments.stages:
    for name in stages[stage]:
        first.setdefault(name, stage)
added_stages = [stage for stage in arguments.stages if any(first[name] == stage for name in final)]

kinds = sorted(set(loads.values()))
counts = collections.Counter((first[name], loads[name]) for name in final)
rows = [[stage] + [counts[(stage, kind)] for kind in kinds] + [sum(counts[(stage, kind)] for kind in kinds)]
        for stage in added_stages]
rows.append(["all"] + [sum(counts[(stage, kind)] for stage in added_stages) for kind in kinds] + [len(final)])

srams = collections.Counter()
sram_stage = collections.Counter()
for name, reached in final.items():
    for sram in reached:
        srams[sram] += 1
        sram_stage[(sram, first[name])] += 1
sram_rows = [[f"``{sram.replace(chr(92), '')}``"] + [sram_stage[(sram, stage)] for stage in added_stages] + [srams[sram]]
             for sram in sorted(srams)]

with open(arguments.output, "w") as handle:
    handle.write("Hold buffers of the last stage by the first stage whose database holds them, "
                 "and by the load that they finally drive.\n\n")
    handle.write(table(["Stage"] + kinds + ["all"], rows) + "\n\n")
    handle.write("Hold buffers whose output reaches an SRAM, through other hold buffers, by SRAM and stage.\n\n")
    handle.write(table(["SRAM"] + added_stages + ["all"], sram_rows or [["none"] + [0] * len(added_stages) + [0]]) + "\n")

print(f"hold_trace: {len(final)} hold buffers, "
      + ", ".join(f"{stage} {sum(counts[(stage, kind)] for kind in kinds)}" for stage in added_stages)
      + f"; {sum(1 for reached in final.values() if reached)} reach an SRAM")
