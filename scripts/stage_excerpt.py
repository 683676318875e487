#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_excerpt.py
# Key lines of each layout stage's log
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Each stage's log and the lines kept from it. Every pattern must match at
# least once, so that a stage that stopped early is seen.
STAGES = [
    ("synthesis", "syn/summary.txt", [r"^cells\s", r"^registers\s", r"^clock_gates\s", r"^cell_area\s"]),
    ("floorplan", "pnr/floorplan.log", [r"^core\s", r"^die\s", r"^utilization\s"]),
    ("placement", "pnr/place.log", [r"^worst slack", r"^tns max", r"^Design area", r"^place: \d+ s"]),
    ("clock tree", "route/cts.log", [r"^tree built:", r"^cts: setup", r"^cts: \d+ s"]),
    ("global route", "route/route.log", [r"Overflow: .*", r"^global route( repaired)?: setup"]),
    ("detailed route", "route/route.log", [r"^detailed route: \d+ violations", r"^route: \d+ s"]),
    ("finish", "route/finish.log", [r"^final: setup", r"^Design area"]),
    ("GDS", "route/gds.log", [r"^wrote "]),
]

parser = argparse.ArgumentParser()
parser.add_argument("build", help="build folder")
parser.add_argument("--run", required=True, help="run name for the heading")
parser.add_argument("--commit", required=True, help="commit the run was made from")
arguments = parser.parse_args()

lines = [f"Layout stage excerpt, run {arguments.run}, commit {arguments.commit}",
         "Written by scripts/stage_excerpt.py from the stage logs", ""]
missing = []
for stage, log, patterns in STAGES:
    path = pathlib.Path(arguments.build) / log
    if not path.is_file():
        missing.append(f"{stage}: no {path}")
        continue
    text = path.read_text(errors="replace").splitlines()
    lines.append(f"{stage} ({log})")
    for pattern in patterns:
        found = [line.strip() for line in text if re.search(pattern, line)]
        if not found:
            missing.append(f"{stage}: no line matches {pattern!r} in {path}")
            continue
        # The overflow is reported after each pass, and only the last counts.
        if pattern.startswith("Overflow"):
            numbers = re.search(r"Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short", found[-1])
            if not numbers:
                missing.append(f"{stage}: overflow line not read: {found[-1]}")
                continue
            found = ["global route overflow: %s tracks on %s gcell edges, %s edges short of tracks"
                     % numbers.groups()]
        lines.extend(f"    {line}" for line in found)
    lines.append("")

print("\n".join(lines).rstrip())
if missing:
    print("\n".join(f"stage_excerpt: {item}" for item in missing), file=sys.stderr)
    sys.exit(1)
