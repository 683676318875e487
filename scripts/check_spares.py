#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py
# Spare cells of the final layout against their record
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

KINDS = ("logic", "flop", "gate", "tie")

NOT_STANDARD = re.compile(r"^(FILLER|TAPCELL|fakeram)")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
# Clock leaves of the power-recovered layouts may be delay cells (HB1xp67),
# so those count as clock buffers too.
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
KIND_CELLS = {"tie": TIE_CELL, "flop": re.compile(r"^SDF"), "gate": CLOCK_GATE}

# Cells that every group must hold, besides its scan flop and tie cell.
GROUP_FUNCTIONS = [
    ("an inverter",          lambda cell: cell.startswith("INV")),
    ("a two-input NAND",     lambda cell: cell.startswith("NAND2")),
    ("a two-input NOR",      lambda cell: cell.startswith("NOR2")),
    ("an AOI",               lambda cell: cell.startswith("AOI")),
    ("an OAI",               lambda cell: cell.startswith("OAI")),
    ("an XOR or XNOR",       lambda cell: re.match(r"^X(N)?OR2", cell) is not None),
    ("a buffer of x4 or up", lambda cell: (match := re.match(r"^BUFx(\d+)", cell)) is not None
                                          and int(match.group(1)) >= 4),
]

DEFAULT_REGIONS = [f"g_bank[{bank}].u_bank_queue" for bank in range(8)] + \
                  ["u_list_decoder", "u_scatter_xbar", "u_level_sweep", "u_csr_axi"]

# The database names orientations as R0, MX and so on, and the DEF as N, FS
# and so on. The record may hold either, so both are compared in DEF terms.
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEF_ORIENTS = set(DATABASE_ORIENTS.values())

# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

Master = collections.namedtuple("Master", "width height pins")
Component = collections.namedtuple("Component", "master x y orient")
Spare = collections.namedtuple("Spare", "instance cell group region kind x y orient number")
Layout = collections.namedtuple("Layout", "units components nets pin_nets")

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} not found")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, size, pins = words[1], None, {}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: size of {macro} not read: {line.strip()}")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if size is None:
                        raise InputError(f"{path}: {macro} has no SIZE")
                    masters[macro] = Master(size[0], size[1], pins)
                    macro = None
    if not masters:
        raise InputError(f"no cells in {' '.join(paths)}")
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    pending = None
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):

            # Routing of a net, skipped up to its end
            if net is not None and not connecting:
                if line.rstrip().endswith(";"):
                    net = None
                continue

            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] in DEF_SECTIONS:
                    section = words[0]
                    if section in ("COMPONENTS", "NETS"):
                        declared[section] = int(words[1])
                continue
            if words[0] == "END" and pending is None and net is None:
                if words[1:2] == [section]:
                    section = None
                continue

            # Components, one or more lines each
            if section == "COMPONENTS":
                if words[0] == "-":
                    pending = words
                elif pending is not None:
                    pending = pending + words
                else:
                    raise InputError(f"{path}:{number}: line not read: {line.strip()[:80]}")
                if pending[-1] != ";":
                    continue
                name = plain(pending[1])
                place = next((index for index, word in enumerate(pending)
                              if word in ("PLACED", "FIXED", "COVER")), None)
                try:
                    if place is None:
                        components[name] = Component(pending[2], None, None, None)
                    else:
                        components[name] = Component(pending[2], int(pending[place + 2]), int(pending[place + 3]),
                                                     pending[place + 5])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: component {name} not read")
                pending = None

            # Net connections, up to the first property or the end
            elif section == "NETS":
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise InputError(f"{path}:{number}: line not read: {line.strip()[:80]}")
                    net = plain(words[1])
                    if net in nets:
                        raise InputError(f"{path}:{number}: net {net} listed twice")
                    nets[net] = []
                    connecting = True
                    words = words[2:]
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise InputError(f"{path}:{number}: connection of {net} not read")
                        if words[index + 1] != "*":
                            nets[net].append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                        continue
                    if word.startswith("+"):
                        connecting = False
                        break
                    if word == ";":
                        break
                    raise InputError(f"{path}:{number}: connection of {net} not read: {word}")
                if words and words[-1] == ";":
                    net = None
                    connecting = False
                elif not connecting and line.rstrip().endswith(";"):
                    net = None

    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
    if declared["COMPONENTS"] != len(components):
        raise InputError(f"{path} declares {declared['COMPONENTS']} components, {len(components)} were read")
    if declared["NETS"] != len(nets):
        raise InputError(f"{path} declares {declared['NETS']} nets, {len(nets)} were read")

    pin_nets = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if (instance, pin) in pin_nets:
                raise InputError(f"{path}: {instance}/{pin} is on nets {pin_nets[instance, pin]} and {name}")
            pin_nets[instance, pin] = name
    return Layout(units, components, nets, pin_nets)


def read_record(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 8:
                raise InputError(f"{path}:{number}: {len(words)} fields, 8 expected")
            instance, cell, group, region, kind, x, y, orient = words
            instance = plain(instance)
            if kind not in KINDS:
                raise InputError(f"{path}:{number}: kind {kind} is none of {', '.join(KINDS)}")
            orient = DATABASE_ORIENTS.get(orient, orient)
            if orient not in DEF_ORIENTS:
                raise InputError(f"{path}:{number}: orientation {words[7]} not read")
            try:
                x, y = float(x), float(y)
            except ValueError:
                raise InputError(f"{path}:{number}: location {words[5]} {words[6]} not read")
            if instance in spares:
                raise InputError(f"{path}:{number}: {instance} listed twice")
            spares[instance] = Spare(instance, cell, group, plain(region), kind, x, y, orient, number)
    if not spares:
        raise InputError(f"{path} lists no spare cells")
    return spares


# -----------------------------------------------------------------------------
# Geometry and connectivity
# -----------------------------------------------------------------------------

def cell_box(master, x, y, orient):
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(point, targets):
    return min(((abs(point[0] - where[0]) + abs(point[1] - where[1]), name) for name, where in targets),
               default=(float("inf"), None))


# Drivers of a net: output pins of cells and the block's ports.
def net_drivers(layout, masters, net):
    drivers = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            drivers.append(("PIN", pin))
            continue
        master = masters.get(layout.components[instance].master) if instance in layout.components else None
        if master is not None and master.pins.get(pin) == "OUTPUT":
            drivers.append((instance, pin))
    return drivers


# The port that a clock net comes from, back through buffers, inverters and
# clock gates, or None with the reason where it stops.
def clock_root(layout, masters, net, known, depth=0):
    if net in known:
        return known[net]
    drivers = net_drivers(layout, masters, net)
    if len(drivers) != 1:
        root = (None, f"net {net} has {count(len(drivers), 'driver')}")
    elif drivers[0][0] == "PIN":
        root = (drivers[0][1], None)
    else:
        instance, pin = drivers[0]
        cell = layout.components[instance].master
        inputs = input_pins(masters[cell])
        if depth > 64:
            root = (None, f"net {net} is over 64 stages from a port")
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            root = clock_root(layout, masters, layout.pin_nets.get((instance, "CLK")), known, depth + 1)
        elif CLOCK_BUFFER.match(cell) and len(inputs) == 1:
            root = clock_root(layout, masters, layout.pin_nets.get((instance, inputs[0])), known, depth + 1)
        else:
            root = (None, f"net {net} is driven by {instance} ({cell})")
    known[net] = root
    return root


def input_pins(master):
    return [pin for pin, direction in master.pins.items() if direction == "INPUT"]


def output_pins(master):
    return [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--record", required=True, help="spare cells as inserted")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--min-share", type=float, default=1.0, help="least share of spares, percent of cells")
    parser.add_argument("--max-distance", type=float, default=30.0, help="farthest cell from a group, um")
    parser.add_argument("--max-spread", type=float, default=10.0, help="farthest spare from its group's centre, um")
    parser.add_argument("--regions", nargs="+", default=DEFAULT_REGIONS, help="units that need a group of their own")
    arguments = parser.parse_args()

    try:
        spares = read_record(arguments.record)
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
    except (InputError, OSError, ValueError) as error:
        print(f"spare_cells: FAIL {error}")
        sys.exit(1)
    units = layout.units
    components = layout.components

    failures = collections.defaultdict(list)

    def fail(rule, message):
        failures[rule].append(message)

    for spare in spares.values():
        if spare.cell not in masters:
            print(f"spare_cells: FAIL {arguments.record}:{spare.number}: {spare.cell} has no LEF")
            sys.exit(1)
        expected = KIND_CELLS.get(spare.kind)
        if (expected and not expected.match(spare.cell)) or \
                (spare.kind == "logic" and any(cells.match(spare.cell) for cells in KIND_CELLS.values())):
            fail("record", f"{spare.instance} is a {spare.cell}, not of kind {spare.kind}")

    # Unchanged since insertion
    named = {name for name in components if name.startswith("spare_")}
    for name in sorted(named - spares.keys()):
        fail("unchanged", f"{name} is in the DEF but not in the record")
    for spare in spares.values():
        component = components.get(spare.instance)
        if component is None:
            fail("unchanged", f"{spare.instance} is not in the DEF")
            continue
        if component.master != spare.cell:
            fail("unchanged", f"{spare.instance} is a {component.master}, recorded as {spare.cell}")
        if component.x is None:
            fail("unchanged", f"{spare.instance} is not placed")
            continue
        placed = (round(component.x * 1000 / units), round(component.y * 1000 / units))
        recorded = (round(spare.x * 1000), round(spare.y * 1000))
        if placed != recorded:
            fail("unchanged", f"{spare.instance} at ({placed[0] / 1000:.3f}, {placed[1] / 1000:.3f}), "
                              f"recorded at ({spare.x:.3f}, {spare.y:.3f})")
        if component.orient != spare.orient:
            fail("unchanged", f"{spare.instance} is {component.orient}, recorded as {spare.orient}")

    # Cell boxes in um, the final placement first
    def box_of(name):
        component = components.get(name)
        if component is not None and component.x is not None:
            return cell_box(masters[component.master], component.x / units, component.y / units, component.orient)
        spare = spares[name]
        return cell_box(masters[spare.cell], spare.x, spare.y, spare.orient)

    # Placed standard cells and the design's own cell types
    standard = []
    design_flops = collections.Counter()
    design_gates = collections.Counter()
    for name, component in components.items():
        if NOT_STANDARD.match(component.master):
            continue
        standard.append(name)
        if name in spares or name in named:
            continue
        if SCAN_FLOP.match(component.master):
            design_flops[component.master] += 1
        elif CLOCK_GATE.match(component.master):
            design_gates[component.master] += 1
    missing = sorted({components[name].master for name in standard} - masters.keys())
    if missing:
        print(f"spare_cells: FAIL masters without a LEF: {' '.join(missing[:5])}")
        sys.exit(1)
    unplaced = [name for name in standard if components[name].x is None]
    if unplaced:
        print(f"spare_cells: FAIL {len(unplaced)} standard cells not placed, the first {unplaced[0]}")
        sys.exit(1)
    if not design_flops or not design_gates:
        print("spare_cells: FAIL the design has no scan flop (SDFH) or no clock gate (ICG) of its own")
        sys.exit(1)
    flop_cell = design_flops.most_common(1)[0][0]
    gate_cell = design_gates.most_common(1)[0][0]

    # Counts and area
    counted = [spare for spare in spares.values() if spare.kind != "tie"]
    ties = [spare for spare in spares.values() if spare.kind == "tie"]
    by_cell = collections.Counter(spare.cell for spare in spares.values())

    def area(cell):
        return masters[cell].width * masters[cell].height

    spare_area = sum(area(spare.cell) for spare in counted)
    tie_area = sum(area(spare.cell) for spare in ties)
    share = 100.0 * len(counted) / len(standard) if standard else 0.0
    if not share >= arguments.min_share:
        fail("share", f"{len(counted)} spares are {share:.2f}% of {len(standard)} placed standard cells, "
                      f"under {arguments.min_share:g}%")

    # Groups and their content
    groups = collections.defaultdict(list)
    for spare in spares.values():
        groups[spare.group].append(spare)
    centres = {}
    regions = {}
    widest = (0.0, None)
    for group, members in sorted(groups.items()):
        points = [centre(box_of(spare.instance)) for spare in members]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(abs(x - centres[group][0]) + abs(y - centres[group][1]) for x, y in points)
        widest = max(widest, (spread, group))
        if spread > arguments.max_spread:
            fail("groups", f"{group} spreads {spread:.1f} um from its centre, over {arguments.max_spread:g} um")
        names = sorted({spare.region for spare in members})
        if len(names) > 1:
            fail("groups", f"{group} is recorded for regions {' and '.join(names)}")
        regions[group] = names[0]
        cells = [spare.cell for spare in members]
        for function, test in GROUP_FUNCTIONS:
            if not any(test(cell) for cell in cells):
                fail("groups", f"{group} has no {function.split(' ', 1)[1]}")
        if not any(spare.kind == "flop" and spare.cell == flop_cell for spare in members):
            fail("groups", f"{group} has no scan flop {flop_cell}")
        if not any(spare.kind == "tie" for spare in members):
            fail("groups", f"{group} has no tie cell")
    gate_groups = sorted({spare.group for spare in counted if spare.kind == "gate" and spare.cell == gate_cell})
    if not gate_groups:
        fail("groups", f"no group holds a clock gate {gate_cell}")

    # Distance from each placed cell to the nearest group and spare flop
    flops = [(spare.instance, centre(box_of(spare.instance))) for spare in counted if spare.kind == "flop"]
    group_points = list(centres.items())
    farthest = (0.0, None, None)
    farthest_flop = (0.0, None, None)
    over = over_flop = 0
    for name in standard:
        if name in spares or name in named:
            continue
        component = components[name]
        point = centre(cell_box(masters[component.master], component.x / units, component.y / units,
                                component.orient))
        distance, group = nearest(point, group_points)
        flop_distance, flop = nearest(point, flops)
        over += distance > arguments.max_distance
        over_flop += flop_distance > arguments.max_distance
        if distance > farthest[0]:
            farthest = (distance, name, group)
        if flop_distance > farthest_flop[0]:
            farthest_flop = (flop_distance, name, flop)
    if over:
        fail("distance", f"{count(over, 'cell')} over {arguments.max_distance:g} um from a group centre, the farthest "
                         f"{farthest[1]} at {farthest[0]:.1f} um from {farthest[2]}")
    if over_flop:
        fail("distance", f"{count(over_flop, 'cell')} over {arguments.max_distance:g} um from a spare flop, the farthest "
                         f"{farthest_flop[1]} at {farthest_flop[0]:.1f} um from {farthest_flop[2]}")

    # Required regions: a group of the unit, centred inside the unit's cells
    unit_boxes = {}
    prefixes = {region: (region + ".", region + "/") for region in arguments.regions}
    for name, component in components.items():
        if component.x is None or component.master.startswith(("FILLER", "TAPCELL")):
            continue
        for region, starts in prefixes.items():
            if name.startswith(starts):
                box = cell_box(masters[component.master], component.x / units, component.y / units,
                               component.orient) if component.master in masters else None
                if box is None:
                    continue
                known = unit_boxes.get(region, box)
                unit_boxes[region] = (min(known[0], box[0]), min(known[1], box[1]),
                                      max(known[2], box[2]), max(known[3], box[3]))
    found = {}
    for region in arguments.regions:
        box = unit_boxes.get(region)
        if box is None:
            fail("regions", f"{region} has no cells in the DEF")
            continue
        candidates = [group for group in sorted(groups) if regions[group] == region]
        inside = [group for group in candidates
                  if box[0] <= centres[group][0] <= box[2] and box[1] <= centres[group][1] <= box[3]]
        if inside:
            found[region] = inside
        elif candidates:
            fail("regions", f"{region}: group {candidates[0]} centred at ({centres[candidates[0]][0]:.2f}, "
                            f"{centres[candidates[0]][1]:.2f}) outside its cells' box "
                            f"({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
        else:
            fail("regions", f"{region} has no group")

    # Inputs tied, and flop clocks on clock nets
    known_roots = {}
    design_roots = set()
    for name, component in components.items():
        if SCAN_FLOP.match(component.master) and name not in spares and name not in named:
            net = layout.pin_nets.get((name, "CLK"))
            if net is not None:
                design_roots.add(clock_root(layout, masters, net, known_roots)[0])
    design_roots.discard(None)
    clock_drivers = collections.Counter()
    for spare in counted:
        if spare.instance not in components:
            continue
        for pin in input_pins(masters[spare.cell]):
            net = layout.pin_nets.get((spare.instance, pin))
            if net is None:
                fail("ties", f"{spare.instance} {pin} is unconnected")
                continue
            drivers = net_drivers(layout, masters, net)
            if len(drivers) != 1:
                fail("ties", f"{spare.instance} {pin} on net {net} with {count(len(drivers), 'driver')}")
                continue
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                fail("ties", f"{spare.instance} {pin} on net {net} driven by port {driver_pin}")
                continue
            driver_cell = components[driver].master
            if spare.kind == "flop" and pin == "CLK":
                root, reason = clock_root(layout, masters, net, known_roots)
                if driver in spares or driver in named:
                    fail("ties", f"{spare.instance} CLK on net {net} driven by spare {driver}")
                elif root not in design_roots:
                    if reason is None:
                        reason = f"from port {root}, which clocks no flop of the design"
                    elif reason.startswith(f"net {net} "):
                        reason = ""
                    fail("ties", f"{spare.instance} CLK on net {net} driven by {driver} ({driver_cell}), "
                                 f"not a clock net" + (f", {reason}" if reason else ""))
                elif CLOCK_GATE.match(driver_cell) and driver_pin == "GCLK":
                    clock_drivers[f"clock-gate outputs from {root}"] += 1
                else:
                    clock_drivers[f"buffer or inverter outputs from {root}"] += 1
            elif not TIE_CELL.match(driver_cell):
                fail("ties", f"{spare.instance} {pin} on net {net} driven by {driver} ({driver_cell}), "
                             f"not a tie cell")

    for spare in ties:
        if spare.instance not in components:
            continue
        for pin in output_pins(masters[spare.cell]):
            net = layout.pin_nets.get((spare.instance, pin))
            for load, load_pin in layout.nets.get(net, []):
                if (load, load_pin) == (spare.instance, pin):
                    continue
                load_spare = spares.get(load)
                if load_spare is None or load_spare.kind == "tie" or \
                        masters[load_spare.cell].pins.get(load_pin) != "INPUT":
                    fail("ties", f"tie {spare.instance} drives {'port' if load == 'PIN' else load} {load_pin} "
                                 f"on net {net}, not a spare input")

    # Outputs left open
    for spare in counted:
        if spare.instance not in components:
            continue
        for pin in output_pins(masters[spare.cell]):
            net = layout.pin_nets.get((spare.instance, pin))
            others = len(layout.nets[net]) - 1 if net is not None else 0
            if others:
                fail("outputs", f"{spare.instance} {pin} on net {net} with {count(others, 'other pin')}")

    # -------------------------------------------------------------------------
    # Summary
    # -------------------------------------------------------------------------

    print(f"Spare cells of {arguments.def_file} against {arguments.record}")
    print()
    print(f"{'Cell':<26} {'Kind':<6} {'Cells':>6} {'Area (um2)':>11}")
    kinds = {spare.cell: spare.kind for spare in spares.values()}
    for cell in sorted(by_cell, key=lambda cell: (kinds[cell] == "tie", cell)):
        print(f"{cell:<26} {kinds[cell]:<6} {by_cell[cell]:>6} {by_cell[cell] * area(cell):>11.3f}")
    print(f"{'spares':<33} {len(counted):>6} {spare_area:>11.3f}")
    print(f"{'tie cells':<33} {len(ties):>6} {tie_area:>11.3f}")
    print()
    print(f"{'Group':<8} {'Region':<28} {'Spares':>6} {'Ties':>5} {'Flops':>6} {'Gates':>6}  Centre (um)")
    for group, members in sorted(groups.items()):
        counts = collections.Counter(spare.kind for spare in members)
        print(f"{group:<8} {regions[group]:<28} {len(members) - counts['tie']:>6} {counts['tie']:>5} "
              f"{counts['flop']:>6} {counts['gate']:>6}  {centres[group][0]:.2f} {centres[group][1]:.2f}")
    print()
    print(f"share           {len(counted)} spares in {len(standard)} placed standard cells, {share:.2f}% "
          f"(at least {arguments.min_share:g}%)")
    holders = ", ".join(gate_groups[:4]) + (f" and {len(gate_groups) - 4} more" if len(gate_groups) > 4 else "")
    print(f"design cells    scan flop {flop_cell}, clock gate {gate_cell} (in {holders or 'no group'})")
    print(f"group distance  {farthest[0]:.1f} um from {farthest[1]} to {farthest[2]} "
          f"(at most {arguments.max_distance:g} um)")
    print(f"flop distance   {farthest_flop[0]:.1f} um from {farthest_flop[1]} to {farthest_flop[2]} "
          f"(at most {arguments.max_distance:g} um)")
    print(f"group spread    {widest[0]:.1f} um from the centre of {widest[1]} (at most {arguments.max_spread:g} um)")
    print(f"flop clocks     " + (", ".join(f"{count} on {kind}" for kind, count in sorted(clock_drivers.items()))
                                 or "none on a clock net"))
    print(f"regions         {len(found)} of {len(arguments.regions)} with a group inside: "
          + ", ".join(f"{region} {'/'.join(groups_in)}" for region, groups_in in found.items()))
    print()

    if failures:
        for rule, messages in failures.items():
            for message in messages[:10]:
                print(f"FAIL  {rule}: {message}")
            if len(messages) > 10:
                print(f"FAIL  {rule}: {len(messages) - 10} more")
        print("spare_cells: FAIL " + ", ".join(
            f"{rule}: {messages[0]}" + (f" and {len(messages) - 1} more" if len(messages) > 1 else "")
            for rule, messages in failures.items()))
        sys.exit(1)
    print(f"spare_cells: PASS {len(counted)} spares and {len(ties)} tie cells in {len(groups)} groups, "
          f"{share:.2f}% of cells, farthest cell {farthest[0]:.1f} um from a group and "
          f"{farthest_flop[0]:.1f} um from a spare flop, {len(found)} regions")


if __name__ == "__main__":
    main()
