#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_figures.py
# Cells per unit, channel density and hold buffers
# -----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys


def fail(message):
    print(f"unit_figures: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

Master = collections.namedtuple("Master", "width height kind pins")
Component = collections.namedtuple("Component", "master x y orient")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, kind, size, pins = words[1], "CORE", (0.0, 0.0), {}
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif macro is None and site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is None and site and words[:2] == ["END", site]:
                    site = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    masters[macro] = Master(size[0], size[1], kind, pins)
                    macro = None
    return masters, sites


def read_def(path):
    components = {}
    nets = {}
    rows = []
    declared = None
    units = None
    section = None
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # Header and rows
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11])))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END":
                section = None
                continue

            # Components, one or more lines each
            if section == "components":
                if words[0] == "-":
                    pending = words
                elif pending is not None:
                    pending = pending + words
                if pending is not None and pending[-1] == ";":
                    name = pending[1].replace("\\", "")
                    if "PLACED" in pending or "FIXED" in pending:
                        at = pending.index("PLACED" if "PLACED" in pending else "FIXED")
                        components[name] = Component(pending[2], int(pending[at + 2]), int(pending[at + 3]),
                                                     pending[at + 5])
                    else:
                        fail(f"{path}:{number}: {name} is not placed")
                    pending = None

            # Net connections, read up to the routing
            elif section == "nets":
                if words[0] == "-":
                    pending = [words[1].replace("\\", ""), [], False]
                    words = words[2:]
                if pending is None or pending[2]:
                    if words and words[-1] == ";":
                        pending = None
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word.startswith("+") or word == ";":
                        pending[2] = True
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        pending[1].append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                        index += 4
                        continue
                    index += 1
                nets[pending[0]] = pending[1]
                if words and words[-1] == ";":
                    pending = None
    if units is None or declared is None:
        fail(f"{path} has no UNITS or COMPONENTS section")
    if declared != len(components):
        fail(f"{path} declares {declared} components, {len(components)} were read")
    if not nets:
        fail(f"{path} has no NETS section")
    return units, rows, components, nets


# The unit table of the plan: module names and estimates, from the columns
# that the table's rule lines mark out.
def read_plan_units(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for start, line in enumerate(lines):
        if line.startswith("Module") and "Estimate" in line and start > 0:
            break
    else:
        fail(f"{path}: no table with a Module and an Estimate column")
    rule = lines[start - 1]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    heading = [lines[start][low:high].strip() for low, high in columns]
    estimate_column = columns[heading.index("Estimate")]
    units = {}
    for line in lines[start + 2:]:
        if line.startswith("="):
            break
        match = re.match(r"``(\w+)``", line)
        if match:
            figure = line[estimate_column[0]:estimate_column[1]].strip().replace(",", "")
            if not figure.isdigit():
                fail(f"{path}: estimate of {match.group(1)} not read: '{figure}'")
            units[match.group(1)] = int(figure)
    if not units:
        fail(f"{path}: the unit table has no rows")
    return units


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Cells that the layout adds, by the names that the flow and its repair give
# them. Order matters: an SRAM clock buffer carries its macro's unit name.
LAYOUT_GROUPS = [
    ("clock tree",     re.compile(r"^clkbuf_|_clock_buffer$")),
    ("hold buffers",   re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length)\d+$")),
    ("port buffers",   re.compile(r"^(input|output)\d+$")),
    ("scan buffers",   re.compile(r"^scan_(en_tree|out_buffer)_")),
    ("spare cells",    re.compile(r"^spare_g\d+_")),
]

# Logic that synthesis or the repair's remapping left without a unit name.
UNNAMED_LOGIC = re.compile(r"^(_\d+_|clockgate\$_\d+|remap\d+)$")

UNIT_PATH = re.compile(r"^(?:g_\w+\[\d+\]\.)?u_(\w+)\.")


def classify(name, master, plan_units):
    if master.kind.startswith("BLOCK"):
        return "group", "SRAM macros"
    if master.kind.startswith("CORE SPACER") or name.startswith("FILLER"):
        return "group", "fillers"
    if master.kind.startswith("CORE WELLTAP") or re.match(r"^(TAP_|PHY_EDGE_)", name):
        return "group", "taps and end caps"
    for group, pattern in LAYOUT_GROUPS:
        if pattern.search(name):
            return "group", group
    match = UNIT_PATH.match(name)
    if match and match.group(1) in plan_units:
        return "unit", match.group(1)
    if UNNAMED_LOGIC.match(name):
        return "logic", None
    return "group", "other unnamed cells"


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

def build_graph(components, nets, masters):
    drivers = {}
    sinks = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            direction = masters[components[instance].master].pins.get(pin)
            if direction is None:
                fail(f"{instance} ({components[instance].master}) has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, (instance, pin) in drivers.items():
        outputs[instance].append(net)
    for net, pins in sinks.items():
        for instance, pin in pins:
            inputs[instance].append(net)
    ports = {net for net, pins in nets.items() if any(instance == "PIN" for instance, _ in pins)}
    port_names = {net: [pin for instance, pin in pins if instance == "PIN"] for net, pins in nets.items()}
    return drivers, sinks, outputs, inputs, ports, port_names


# Final loads of an instance, passing through the buffers in `through`.
def final_loads(instance, outputs, sinks, through, port_names, ports):
    found = []
    seen = {instance}
    pending = list(outputs.get(instance, []))
    while pending:
        net = pending.pop()
        if net in ports:
            found.extend(("PIN", port) for port in port_names[net])
        for load, pin in sinks.get(net, []):
            if load in through:
                if load not in seen:
                    seen.add(load)
                    pending.extend(outputs.get(load, []))
            else:
                found.append((load, pin))
    return found


def final_sources(instance, inputs, drivers, through):
    found = []
    seen = {instance}
    pending = list(inputs.get(instance, []))
    while pending:
        net = pending.pop()
        if net not in drivers:
            continue
        source, _ = drivers[net]
        if source in through:
            if source not in seen:
                seen.add(source)
                pending.extend(inputs.get(source, []))
        else:
            found.append(source)
    return found


# Unnamed logic takes the unit of the nearest named cells that it drives,
# round by round back from the registers, and cells that drive none take the
# unit of the nearest named cells that drive them.
def attribute_logic(logic, units, neighbours):
    remaining = set(logic)
    while remaining:
        decided = {}
        for instance in remaining:
            votes = collections.Counter(units[other] for other in neighbours[instance] if other in units)
            if votes:
                best = max(votes.values())
                decided[instance] = min(unit for unit, count in votes.items() if count == best)
        if not decided:
            break
        units.update(decided)
        remaining -= decided.keys()
    return remaining


# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

def cell_box(component, master, dbu):
    width, height = master.width * dbu, master.height * dbu
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


# Channels lie between a mirrored column (pins east) and the unmirrored
# column east of it, over the height of the macros of both.
def find_channels(bitmap_boxes, dbu):
    columns = collections.defaultdict(list)
    for box, orient in bitmap_boxes:
        columns[box[0]].append((box, orient))
    ordered = [columns[x] for x in sorted(columns)]
    channels = []
    for west, east in zip(ordered, ordered[1:]):
        if {orient for _, orient in west} == {"FN"} and {orient for _, orient in east} == {"N"}:
            boxes = [box for box, _ in west + east]
            channels.append((max(box[2] for box, _ in west), min(box[1] for box in boxes),
                             min(box[0] for box, _ in east), max(box[3] for box in boxes)))
    return [column[0][0][0] / dbu for column in ordered], channels


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
parser.add_argument("--plan", required=True, help="plan with the unit table")
parser.add_argument("--channel-limit", type=float, required=True, help="highest channel density, percent")
parser.add_argument("--sram-hold-limit", type=int, required=True, help="most hold buffers on SRAM inputs")
parser.add_argument("--hold-target", type=int, help="most hold buffers in all, where the plan sets a target")
parser.add_argument("--output", required=True, help="folder for the report and tables")
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.plan] + arguments.lef:
    if not os.path.isfile(path):
        fail(f"{path} not found")
masters, sites = read_lefs(arguments.lef)
plan_units = read_plan_units(arguments.plan)
dbu, rows, components, nets = read_def(arguments.def_file)
missing = sorted({component.master for component in components.values()} - masters.keys())
if missing:
    fail(f"masters without a LEF: {' '.join(missing[:5])}")
os.makedirs(arguments.output, exist_ok=True)
failures = []

# Classes of cells
units = {}
groups = {}
logic = []
for name, component in components.items():
    kind, value = classify(name, masters[component.master], plan_units)
    if kind == "unit":
        units[name] = value
    elif kind == "group":
        groups[name] = value
    else:
        logic.append(name)

# Unnamed logic by its cone
drivers, sinks, outputs, inputs, ports, port_names = build_graph(components, nets, masters)
through = {name for name, group in groups.items()
           if group in ("clock tree", "hold buffers", "repair buffers", "port buffers", "scan buffers")}
loads = {name: [load for load, _ in final_loads(name, outputs, sinks, through, port_names, ports) if load != "PIN"]
         for name in logic}
voters = dict(units)
for name, group in groups.items():
    match = UNIT_PATH.match(name)
    if group == "SRAM macros" and match and match.group(1) in plan_units:
        voters[name] = match.group(1)
remaining = attribute_logic(logic, voters, loads)
sources = {name: final_sources(name, inputs, drivers, through) for name in remaining}
remaining = attribute_logic(remaining, voters, sources)
units.update((name, voters[name]) for name in logic if name in voters)
by_fanout = len(logic) - len(sources)
by_fanin = len(sources) - len(remaining)
for name in remaining:
    groups[name] = "logic reaching no unit"

# Cells and area by unit and group
def area_of(name):
    master = masters[components[name].master]
    return master.width * master.height

unit_cells = collections.Counter(units.values())
unit_area = collections.Counter()
unit_named = collections.Counter()
for name, unit in units.items():
    unit_area[unit] += area_of(name)
    if not UNNAMED_LOGIC.match(name):
        unit_named[unit] += 1
group_cells = collections.Counter(groups.values())
group_area = collections.Counter()
for name, group in groups.items():
    group_area[group] += area_of(name)

for unit in plan_units:
    if unit_named[unit] == 0:
        failures.append(f"unit {unit} has no named cell in the layout")
total = sum(unit_cells.values()) + sum(group_cells.values())
if total != len(components):
    failures.append(f"{total} cells counted, {len(components)} placed")
standard = [name for name in components if groups.get(name) not in ("SRAM macros", "fillers", "taps and end caps")]

# Channel boxes from the bitmap macros
bitmap_boxes = [(cell_box(components[name], masters[components[name].master], dbu), components[name].orient)
                for name, group in groups.items()
                if group == "SRAM macros" and UNIT_PATH.match(name) and UNIT_PATH.match(name).group(1) == "bitmap_bank"]
if len(bitmap_boxes) != 16:
    failures.append(f"{len(bitmap_boxes)} bitmap macros found, 16 expected")
column_x, channels = find_channels(bitmap_boxes, dbu)
if len(channels) != 3:
    fail(f"{len(channels)} channels between facing columns found at column x {column_x}, 3 expected")

# Channel density: standard cells over free row area, inside each box
channel_rows = []
content = collections.defaultdict(collections.Counter)
named = collections.defaultdict(collections.Counter)
for label, box in zip("ABC", channels):
    row_area = 0
    for site, x, y, count, _, step in rows:
        site_width, site_height = sites[site]
        row_area += overlap(box, (x, y, x + count * step, y + site_height * dbu))
    fixed_area = cell_area = 0
    cell_count = hold_count = 0
    for name, component in components.items():
        group = groups.get(name)
        if group in ("SRAM macros", "fillers"):
            continue
        part = overlap(box, cell_box(component, masters[component.master], dbu))
        if not part:
            continue
        if group == "taps and end caps":
            fixed_area += part
            continue
        cell_area += part
        cell_count += 1
        hold_count += group == "hold buffers"
        content[label][units.get(name, group)] += part
        match = UNIT_PATH.match(name)
        if match and not UNNAMED_LOGIC.match(name) and name not in groups:
            named[label][name[:match.end() - 1]] += 1
    free = (row_area - fixed_area) / dbu / dbu
    density = 100.0 * cell_area / dbu / dbu / free if free > 0 else float("inf")
    channel_rows.append((label, [value / dbu for value in box], free, cell_area / dbu / dbu, cell_count,
                         hold_count, density))
    if not density <= arguments.channel_limit:
        failures.append(f"channel {label} density {density:.1f}% over {arguments.channel_limit:g}%")

# Hold buffers by what they finally drive
hold_buffers = sorted(name for name, group in groups.items() if group == "hold buffers")
hold_classes = collections.Counter()
sram_inputs = set()
hold_lines = []
for name in hold_buffers:
    kinds = set()
    for load, pin in final_loads(name, outputs, sinks, through, port_names, ports):
        if load == "PIN":
            kinds.add("scan input" if pin.startswith("scan_out") else "functional")
            continue
        master = masters[components[load].master]
        if master.kind.startswith("BLOCK"):
            kinds.add("SRAM input")
            sram_inputs.add((load, pin))
        elif pin == "SI" and components[load].master.startswith("SDF"):
            kinds.add("scan input")
        elif pin == "SE" and components[load].master.startswith("SDF"):
            kinds.add("scan enable")
        else:
            kinds.add("functional")
    if not kinds:
        failures.append(f"hold buffer {name} drives nothing")
        kind = "none"
    else:
        kind = " and ".join(sorted(kinds))
    hold_classes[kind] += 1
    hold_lines.append(f"{name}\t{components[name].master}\t{kind}")
sram_hold = sum(count for kind, count in hold_classes.items() if "SRAM input" in kind)

# SRAM data and control inputs, the clock pins left out
sram_pins = 0
for net, pins in sinks.items():
    driver = drivers.get(net, ("PIN", ""))[0]
    if groups.get(driver) == "clock tree":
        continue
    sram_pins += sum(1 for load, _ in pins if groups.get(load) == "SRAM macros")
if sram_hold > arguments.sram_hold_limit:
    failures.append(f"{sram_hold} hold buffers on SRAM inputs, over {arguments.sram_hold_limit}")
if arguments.hold_target is not None and len(hold_buffers) > arguments.hold_target:
    failures.append(f"{len(hold_buffers)} hold buffers in all, over the plan's target of {arguments.hold_target}")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(headings, widths, rows_out):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:{width}}" for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows_out:
        lines.append("  ".join(f"{str(value):{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


digest = hashlib.sha256()
with open(arguments.def_file, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
report = [f"Unit figures of {arguments.def_file} (sha256 {digest.hexdigest()[:16]})",
          "Written by scripts/unit_figures.py", ""]

report.append(f"Cells by unit. Named cells carry the unit in their instance path; unnamed logic "
              f"takes the unit of the nearest named cells it drives ({by_fanout} cells), or that drive "
              f"it ({by_fanin} cells).")
report.append("")
unit_table = []
for unit, estimate in plan_units.items():
    cells = unit_cells[unit]
    unit_table.append((unit, f"{estimate:,}", f"{unit_named[unit]:,}", f"{cells:,}", f"{unit_area[unit]:,.1f}",
                       f"{cells / estimate:.2f}"))
unit_table.append(("units", f"{sum(plan_units.values()):,}", f"{sum(unit_named.values()):,}",
                   f"{sum(unit_cells.values()):,}", f"{sum(unit_area.values()):,.1f}", ""))
for group in sorted(group_cells, key=lambda group: -group_cells[group]):
    if group in ("fillers", "taps and end caps", "SRAM macros"):
        continue
    unit_table.append((group, "", "", f"{group_cells[group]:,}", f"{group_area[group]:,.1f}", ""))
standard_area = sum(area_of(name) for name in standard)
unit_table.append(("placed standard cells", "", "", f"{len(standard):,}", f"{standard_area:,.1f}", ""))
for group in ("SRAM macros", "taps and end caps", "fillers"):
    unit_table.append((group, "", "", f"{group_cells[group]:,}", f"{group_area[group]:,.1f}", ""))
unit_table.append(("all components", "", "", f"{len(components):,}", "", ""))
report += table(["Unit or group", "Estimate", "Named", "Cells", "Area (um2)", "Ratio"],
                [24, 8, 7, 8, 10, 5], unit_table)

report.append("")
report.append(f"Bank channels between the facing bitmap columns (column x at {', '.join(f'{x:.3f}' for x in column_x)} um). "
              f"Density is the standard-cell area inside the box over the row area inside it, less taps and end caps.")
report.append("")
report += table(["Channel", "Box (um)", "Free rows (um2)", "Cells (um2)", "Cells", "Hold", "Density"],
                [7, 32, 15, 11, 5, 4, 7],
                [(label, "{:.2f} {:.2f} {:.2f} {:.2f}".format(*box), f"{free:,.1f}", f"{area:,.1f}", count, holds,
                  f"{density:.1f}%") for label, box, free, area, count, holds, density in channel_rows])

report.append("")
report.append("Cell area in each channel by unit or group (um2), the largest first.")
report.append("")
for label, _, _, area, *_ in channel_rows:
    shares = sorted(content[label].items(), key=lambda item: -item[1])
    report.append(f"{label}: " + ", ".join(f"{key} {value / dbu / dbu:.1f}" for key, value in shares))
report.append("")
report.append("Named cells in each channel by instance, the most first.")
report.append("")
for label, *_ in channel_rows:
    counts = sorted(named[label].items(), key=lambda item: -item[1])
    report.append(f"{label}: " + ", ".join(f"{key} {value}" for key, value in counts))

report.append("")
report.append(f"Hold buffers by the pins that their output finally drives, through other buffers of the layout. "
              f"They reach {len(sram_inputs)} of the {sram_pins} SRAM data and control inputs.")
report.append("")
report += table(["Load", "Buffers"], [32, 7],
                [(kind, count) for kind, count in sorted(hold_classes.items(), key=lambda item: -item[1])]
                + [("all", len(hold_buffers))])

with open(os.path.join(arguments.output, "unit_figures.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
with open(os.path.join(arguments.output, "hold_buffers.tsv"), "w") as handle:
    handle.write("\n".join(hold_lines) + "\n")
with open(os.path.join(arguments.output, "cell_units.tsv"), "w") as handle:
    for cell in sorted(components):
        handle.write(f"{cell}\t{components[cell].master}\t{units.get(cell, groups.get(cell))}\n")
print("\n".join(report))

if failures:
    for failure in failures:
        print(f"unit_figures: FAIL {failure}")
    sys.exit(1)
densest = max(channel_rows, key=lambda row: row[-1])
print(f"unit_figures: PASS {len(standard)} placed standard cells in {len(plan_units)} units and "
      f"{len(group_cells)} groups, channel {densest[0]} densest at {densest[-1]:.1f}% (limit "
      f"{arguments.channel_limit:g}%), {sram_hold} hold buffers on SRAM inputs (limit {arguments.sram_hold_limit})"
      + (f", {len(hold_buffers)} in all (target {arguments.hold_target})" if arguments.hold_target is not None else ""))
