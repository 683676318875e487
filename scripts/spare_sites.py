#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_sites.py
# Places of the spare-cell groups over the logic
# -----------------------------------------------------------------------------

import argparse
import collections
import statistics
import sys


def fail(message):
    print(f"spare_sites: FAIL {message}")
    sys.exit(1)


def read_cells(path):
    cells = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                fail(f"{path}:{number}: expected name, x and y")
            try:
                cells.append((words[0], float(words[1]), float(words[2])))
            except ValueError:
                fail(f"{path}:{number}: unreadable place")
    if not cells:
        fail(f"{path}: no cells")
    return cells


def in_unit(name, unit):
    return name.startswith(unit + ".") or name.startswith(unit + "/")


# The seed of a unit is its cell nearest to the median of its cells, so that
# the group stands among the unit's own logic.
def unit_seed(cells, unit):
    members = [(x, y) for name, x, y in cells if in_unit(name, unit)]
    if not members:
        fail(f"no cell of {unit}")
    median_x = statistics.median(x for x, y in members)
    median_y = statistics.median(y for x, y in members)
    return min(members, key=lambda point: abs(point[0] - median_x) + abs(point[1] - median_y))


# ---------------------------------------------------------------------------
# Greedy cover
# ---------------------------------------------------------------------------

# Cells are counted in square bins. A bin counts as covered by a site when its
# farthest corner lies within the reach, so the cover errs on the near side.
def cover(cells, seeds, reach, bin_size):
    bins = collections.Counter()
    representative = {}
    for name, x, y in cells:
        key = (int(x // bin_size), int(y // bin_size))
        bins[key] += 1
        centre = ((key[0] + 0.5) * bin_size, (key[1] + 0.5) * bin_size)
        distance = abs(x - centre[0]) + abs(y - centre[1])
        if key not in representative or distance < representative[key][0]:
            representative[key] = (distance, x, y)

    def bins_within(x, y):
        span = int(reach // bin_size) + 1
        home_x, home_y = int(x // bin_size), int(y // bin_size)
        found = []
        for step_x in range(-span, span + 1):
            for step_y in range(-span, span + 1):
                key = (home_x + step_x, home_y + step_y)
                if key not in bins:
                    continue
                far_x = max(abs(key[0] * bin_size - x), abs((key[0] + 1) * bin_size - x))
                far_y = max(abs(key[1] * bin_size - y), abs((key[1] + 1) * bin_size - y))
                if far_x + far_y <= reach:
                    found.append(key)
        return found

    uncovered = set(bins)
    sites = []
    for region, (x, y) in seeds:
        sites.append((region, x, y))
        uncovered -= set(bins_within(x, y))

    candidates = {key: bins_within(x, y) for key, (distance, x, y) in representative.items()}
    while uncovered:
        best = max(sorted(candidates), key=lambda key: sum(bins[b] for b in candidates[key] if b in uncovered))
        gained = [b for b in candidates[best] if b in uncovered]
        if not gained:
            fail(f"{len(uncovered)} bins cannot be covered at a reach of {reach} um")
        distance, x, y = representative[best]
        sites.append(("cover", x, y))
        uncovered -= set(gained)
    return sites


def farthest(cells, sites):
    worst = (0.0, None)
    for name, x, y in cells:
        distance = min(abs(x - site_x) + abs(y - site_y) for region, site_x, site_y in sites)
        if distance > worst[0]:
            worst = (distance, name)
    return worst


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="places of the spare-cell groups")
parser.add_argument("--cells", required=True, help="placed logic cells: name, x and y (um) a line")
parser.add_argument("--units", nargs="*", default=[], help="units that get a group of their own")
parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a group (um)")
parser.add_argument("--min-groups", type=int, default=1, help="fewest groups")
parser.add_argument("--bin", type=float, default=2.0, help="bin size (um)")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

cells = read_cells(arguments.cells)
seeds = [(unit, unit_seed(cells, unit)) for unit in arguments.units]

# A group count below the floor shortens the reach until it is met.
reach = arguments.reach
while True:
    sites = cover(cells, seeds, reach, arguments.bin)
    if len(sites) >= arguments.min_groups:
        break
    reach -= 1.0
    if reach < 4 * arguments.bin:
        fail(f"no reach gives {arguments.min_groups} groups")

distance, name = farthest(cells, sites)
with open(arguments.output, "w") as file:
    file.write(f"# group region x_um y_um, reach {reach:.1f} um, farthest cell {name} at {distance:.1f} um\n")
    for number, (region, x, y) in enumerate(sites):
        file.write(f"g{number:02d} {region} {x:.3f} {y:.3f}\n")
print(f"spare_sites: {len(sites)} groups at a reach of {reach:.1f} um, farthest cell {distance:.1f} um ({name})")
