# -----------------------------------------------------------------------------
# check_views.py
# Consistency check of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TOP = "feu"

# The clock enters at the centre of the south edge, outside the pin fields.
CLOCK_EDGE = "south"

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def base_name(port):
    return port.split("[")[0]


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def netlist_ports(path):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{TOP}\b", text, re.MULTILINE)
    if not start:
        fail(f"{path}: no module {TOP}")
        return {}, set()
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[start.end():end], flags=re.DOTALL)
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.DOTALL)
    for statement in body.split(";"):
        match = declaration.match(statement)
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            for bit in bit_names(name.lstrip("\\"), None if msb is None else int(msb),
                                 None if lsb is None else int(lsb)):
                ports[bit] = direction
    connected = set(re.findall(r"\.\w+\s*\(\s*\\?([^()\s,]+)\s*\)", body))
    return ports, connected


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty at offset {position}")
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


def parse_liberty(text):
    tokens = list(liberty_tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        if tokens[index] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[name] = " ".join(tokens[index + 1:end])
            index = end + 1
            continue
        if tokens[index] != "(":
            raise ValueError(f"unexpected token {tokens[index]!r} after {name}")
        close = tokens.index(")", index)
        args = [item for item in tokens[index + 1:close] if item != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, args)
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    return root


def table_first(group):
    values = group.attributes.get("values")
    return float(values[0].split(",")[0])


def read_liberty(path):
    root = parse_liberty(path.read_text())
    library = root.groups[0]
    types = {group.args[0]: group for group in library.children("type")}
    cells = [cell for cell in library.children("cell") if cell.args[0] == TOP]
    if not cells:
        fail(f"{path}: no cell {TOP}")
        return None
    ports = {}
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            ports[group.args[0]] = group.attributes.get("direction")
            pins[group.args[0]] = group
        elif group.kind == "bus":
            bus_type = types[group.attributes["bus_type"]]
            for bit in bit_names(group.args[0], int(bus_type.attributes["bit_from"]),
                                 int(bus_type.attributes["bit_to"])):
                ports[bit] = group.attributes.get("direction")
            for pin in group.children("pin"):
                ports[pin.args[0]] = pin.attributes.get("direction", group.attributes.get("direction"))
                pins[pin.args[0]] = pin
    return {"ports": ports, "pins": pins, "library": library}


# Clock to output at the first table point of the late arcs (those without
# an sdf_cond, which hold the early times), the larger of rise and fall.
def clock_to_output(pin):
    delays = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        if "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                delays.append(table_first(table))
    return max(delays) if delays else None


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and macro and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif keyword == "RECT" and pin is not None:
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif keyword == "END" and len(words) == 1:
            in_obstruction = False
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


# -----------------------------------------------------------------------------
# Floorplan settings and constraints
# -----------------------------------------------------------------------------

def tcl_value(text, name):
    match = re.search(rf"^set\s+{name}\s+(?:\{{([^}}]*)\}}|(\S+))", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"check_views: FAIL setting {name} not found")
    return match.group(1).split() if match.group(1) is not None else match.group(2)


def sdc_ports(text, command):
    names = []
    for line in text.splitlines():
        if line.strip().startswith(command):
            names += re.findall(r"get_ports\s+\{?(\w+(?:\[\d+\])?)", line)
    return names


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_ports(label, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing or extra:
        fail(f"{label}: ports differ from the netlist, missing {missing[:8]} extra {extra[:8]}")
    wrong = sorted(port for port in set(found) & set(expected) if found[port] != expected[port])
    if wrong:
        fail(f"{label}: direction differs from the netlist on {wrong[:8]}")


def check_lef(path, netlist, settings, clocks):
    lef = read_lef(path)
    if lef["macro"] != TOP or not lef["size"]:
        fail(f"{path}: no macro {TOP} with a size")
        return
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check_ports(str(path), {name: pin["direction"] for name, pin in signals.items()}, netlist)
    uses = {pin["use"] for pin in lef["pins"].values()}
    if not {"POWER", "GROUND"} <= uses:
        fail(f"{path}: no power or ground pin")
    missing_layers = [layer for layer in settings["blocked_layers"] if layer not in lef["obstructions"]]
    if missing_layers:
        fail(f"{path}: no obstruction on {missing_layers}")

    # Edge, layer and order of every signal pin
    width, height = lef["size"]
    edge_of = {}
    for edge, fields in settings["edges"].items():
        for field in fields:
            edge_of[field] = edge
    for clock in clocks:
        edge_of[clock] = CLOCK_EDGE
    misplaced = []
    for name, pin in signals.items():
        edge = edge_of.get(base_name(name))
        layer = settings["layers"].get(edge)
        for shape_layer, x_low, y_low, x_high, y_high in pin["shapes"]:
            on_edge = {"south": y_low == 0, "west": x_low == 0,
                       "north": y_high == height, "east": x_high == width}.get(edge, False)
            if not on_edge or shape_layer != layer:
                misplaced.append(f"{name} ({edge or 'no edge'}, {shape_layer})")
                break
        if not pin["shapes"]:
            misplaced.append(f"{name} (no shape)")
    if misplaced:
        fail(f"{path}: pins off their planned edge or layer: {misplaced[:8]}")

    # South pins run west to east and west pins north to south, each field
    # in ascending bit order, as the floorplan places them.
    for edge, fields in settings["edges"].items():
        ordered = []
        for field in fields:
            ordered += sorted((name for name in signals if base_name(name) == field), key=bit_index)
        axis = 1 if edge == "south" else 2
        sign = 1 if edge == "south" else -1
        places = [sign * signals[name]["shapes"][0][axis] for name in ordered if signals[name]["shapes"]]
        if any(later <= earlier for earlier, later in zip(places, places[1:])):
            fail(f"{path}: {edge} pins out of the planned order")
    print(f"{path}: {len(signals)} signal pins, "
          f"{len(lef['pins']) - len(signals)} supply pins, obstructions on {len(lef['obstructions'])} layers, "
          f"{width} x {height} um")


def check_liberty(path, model, netlist, clocks, held):
    check_ports(str(path), model["ports"], netlist)
    pins = model["pins"]
    for clock in clocks:
        if clock not in pins or pins[clock].attributes.get("clock") != "true":
            fail(f"{path}: {clock} is not a clock pin")
    unchecked = []
    undriven = []
    for name, direction in netlist.items():
        if name not in pins or name in clocks or name in held:
            continue
        kinds = {timing.attributes.get("timing_type") for timing in pins[name].children("timing")
                 if timing.attributes.get("related_pin") in clocks}
        if direction == "input" and not {"setup_rising", "hold_rising"} <= kinds:
            unchecked.append(name)
        if direction == "output" and not kinds & {"rising_edge", "falling_edge"}:
            undriven.append(name)
    if unchecked:
        fail(f"{path}: inputs without setup and hold arcs: {unchecked[:8]} ({len(unchecked)})")
    if undriven:
        fail(f"{path}: outputs without a clock arc: {undriven[:8]} ({len(undriven)})")
    library = model["library"]
    print(f"{path}: {len(model['ports'])} ports, clocks {sorted(clocks)}, "
          f"{library.attributes.get('nom_voltage')} V {library.attributes.get('nom_temperature')} C")


def check_corners(models, corners):
    outputs = None
    for corner in corners:
        delays = {name: clock_to_output(pin) for name, pin in models[corner]["pins"].items()}
        delays = {name: delay for name, delay in delays.items() if delay is not None}
        outputs = set(delays) if outputs is None else outputs & set(delays)
        models[corner]["delays"] = delays
    if not outputs:
        fail("no clock-to-output arc common to the corners")
        return
    for slower, faster in zip(corners, corners[1:]):
        reversed_arcs = sorted(name for name in outputs
                               if models[slower]["delays"][name] <= models[faster]["delays"][name])
        if reversed_arcs:
            fail(f"{slower} not slower than {faster} on {len(reversed_arcs)} outputs, "
                 f"e.g. {reversed_arcs[0]}")
    worst = max(outputs, key=lambda name: models[corners[0]]["delays"][name])
    figures = ", ".join(f"{corner} {models[corner]['delays'][worst]:.1f}" for corner in corners)
    print(f"clock to {worst} (ps): {figures}; order {' > '.join(corners)} holds on {len(outputs)} outputs")


# -----------------------------------------------------------------------------
# Stand-alone constraints
# -----------------------------------------------------------------------------

INSERTION = re.compile(r"^#\s+(\w+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+-clock\s+(\S+)\s+-(max|min)\s+(-?\d+\.\d+)\s+"
                        r"\[get_ports \{([^}]*)\}\]\s*$")


# Budget (ps) of a port in a mode: the first entry of the limits that names
# it, as [least, most] for its direction.
def port_budget(limits, port, mode, direction):
    for entry in limits:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode not in entry.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            key = "input_ns" if direction == "input" else "output_ns"
            return [1000 * value for value in entry[key]]
    return None


def check_standalone(path, mode, netlist, clocks, limits):
    text = path.read_text()
    insertion = {}
    delays = {}
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"^\s*source\b", line) or "/opt/" in line or re.search(r"at_mean_arrival|-reference_pin", line):
            fail(f"{path}:{number}: needs more than the file itself: {line.strip()}")
        match = INSERTION.match(line)
        if match:
            clock, early, late = match.group(1), float(match.group(2)), float(match.group(3))
            insertion[clock] = (early, late)
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = PORT_DELAY.match(line)
        if not match:
            fail(f"{path}:{number}: unread port delay: {line.strip()}")
            continue
        command, clock, side, value, names = match.groups()
        for name in names.split():
            ports = [port for port in netlist if base_name(port) == name[:-3]] if name.endswith("[*]") else [name]
            if not ports or any(port not in netlist for port in ports):
                fail(f"{path}:{number}: {name} names no port of the netlist")
            for port in ports:
                if (port, side) in delays:
                    fail(f"{path}:{number}: second {side} delay on {port}")
                delays[port, side] = (command, clock, float(value))
    if not insertion:
        fail(f"{path}: no clock insertion")
        return {}

    wrong = []
    for port, direction in netlist.items():
        if port in clocks:
            continue
        budget = port_budget(limits, port, mode, direction)
        for index, side in enumerate(("min", "max")):
            if (port, side) not in delays:
                wrong.append(f"{port} has no {side} delay")
                continue
            command, clock, value = delays[port, side]
            if command != ("set_input_delay" if direction == "input" else "set_output_delay"):
                wrong.append(f"{port} ({direction}) has a {command}")
                continue
            if clock not in insertion:
                wrong.append(f"{port}: no insertion of {clock}")
                continue
            arrival = insertion[clock][index]
            external = value - arrival if direction == "input" else value + arrival
            if budget is None or abs(external - budget[index]) > 0.002:
                wrong.append(f"{port} {side} {external:.3f} ps past {clock}'s arrival, "
                             f"budget {budget[index] if budget else 'none'}")
    if wrong:
        fail(f"{path}: {len(wrong)} port delays off the specification's budgets, e.g. {wrong[:3]}")
    figures = ", ".join(f"{clock} {early:.1f} to {late:.1f} ps" for clock, (early, late) in insertion.items())
    print(f"{path}: {len({port for port, side in delays})} ports at the specification's budgets, "
          f"insertion {figures}")
    return insertion


def check_insertion_order(insertions, corners):
    for slower, faster in zip(corners, corners[1:]):
        for clock, (early, late) in insertions.get(slower, {}).items():
            other = insertions.get(faster, {}).get(clock)
            if other is None or not late > other[1]:
                fail(f"{clock} insertion at {slower} ({late:.1f} ps) not above {faster} "
                     f"({other[1] if other else 'none'})")


# -----------------------------------------------------------------------------
# Bus plan and pin map
# -----------------------------------------------------------------------------

BUSES = [f"Bank {bank}" for bank in range(8)] + [f"Return {bank}" for bank in range(8)]


def check_bus_plan(path, blocked_layers):
    lines = path.read_text().splitlines()
    if not lines or not re.match(r"^# Written by \S+ from .*\(routed.*\), parasitics read from \S+", lines[0]):
        fail(f"{path}: the first line does not name a routed database and signed-off parasitics")
        return
    rows = list(csv.DictReader(lines[1:]))
    if [row.get("bus") for row in rows] != BUSES:
        fail(f"{path}: buses {[row.get('bus') for row in rows]}, expected {BUSES}")
        return
    layers = [key[:-3] for key in rows[0] if re.match(r"^M\d+_um$", key)]
    for row in rows:
        try:
            wire = float(row["wire_um"])
            by_layer = {layer: float(row[f"{layer}_um"]) for layer in layers}
            counts = [int(row["repeaters"]), int(row["hold_buffers"])]
            float(row["slack_ps"]), float(row["skew_ps"]), float(row["distance_um"])
        except (KeyError, ValueError) as error:
            fail(f"{path}: {row['bus']}: unreadable figure ({error})")
            continue
        outside = [layer for layer, length in by_layer.items() if length > 0 and layer not in blocked_layers]
        if outside:
            fail(f"{path}: {row['bus']} is routed on {outside}, outside the signal layers")
        if wire <= 0 or abs(sum(by_layer.values()) - wire) > len(layers):
            fail(f"{path}: {row['bus']}: {wire} um of wire against {sum(by_layer.values())} by layer")
        if min(counts) < 0:
            fail(f"{path}: {row['bus']}: negative cell count")
    worst = min(float(row["slack_ps"]) for row in rows)
    print(f"{path}: 16 buses on {', '.join(layers)}, "
          f"{sum(int(row['repeaters']) for row in rows)} repeaters and "
          f"{sum(int(row['hold_buffers']) for row in rows)} hold buffers in the rows, worst slack {worst} ps")


def check_pin_map(path, netlist, edges, clocks):
    lines = path.read_text().splitlines()
    rows = list(csv.DictReader(lines[1:])) if lines and lines[0].startswith("# Written by") else []
    if not rows:
        fail(f"{path}: no generator line or no pins")
        return
    ports = [row["port"] for row in rows]
    if sorted(ports) != sorted(netlist):
        fail(f"{path}: pins differ from the netlist's ports, missing {sorted(set(netlist) - set(ports))[:4]}, "
             f"extra {sorted(set(ports) - set(netlist))[:4]}")
    edge_of = {field: edge for edge, fields in edges.items() for field in fields}
    edge_of.update({clock: CLOCK_EDGE for clock in clocks})
    misplaced = [row["port"] for row in rows if edge_of.get(base_name(row["port"])) != row["edge"]]
    if misplaced:
        fail(f"{path}: pins on another edge than planned: {misplaced[:8]}")
    print(f"{path}: {len(rows)} pins in order along their edges")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with the port budgets")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()
    views = options.views

    expected = [views / name for name in ["feu.lef", "feu.v", "feu.spef", "feu.gds"]]
    expected += [views / f"feu_{corner}.lib" for corner in options.corners]
    expected += [views / f"feu_{mode}_{corner}.sdc" for mode in options.modes for corner in options.corners]
    expected += [views / "feu_bus_plan.csv", views / "feu_pins.csv"]
    for path in expected:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path}: missing or empty")
    if failures:
        return 1

    with open(views / "feu.gds", "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail(f"{views / 'feu.gds'}: no GDS header")
    with open(views / "feu.spef") as handle:
        head = handle.read(4096)
    if not re.search(rf'^\*DESIGN\s+"?{TOP}"?\s*$', head, re.MULTILINE):
        fail(f"{views / 'feu.spef'}: not the SPEF of {TOP}")

    text = options.settings.read_text()
    settings = {
        "edges": {
            "south": [field for field in tcl_value(text, "south_west_fields") + tcl_value(text, "south_east_fields")
                      if field != "-"],
            "west": [field for field in tcl_value(text, "west_fields") if field != "-"],
        },
        "layers": {"south": tcl_value(text, "south_pin_layer"), "west": tcl_value(text, "west_pin_layer")},
    }
    high = tcl_value(text, "signal_layers").split("-")[-1]
    settings["blocked_layers"] = [f"M{index}" for index in range(1, int(high[1:]) + 1)]

    func = (views / f"feu_func_{options.corners[0]}.sdc").read_text()
    clocks = set(sdc_ports(func, "create_clock"))
    held = set(sdc_ports(func, "set_case_analysis"))
    if not clocks:
        fail(f"feu_func_{options.corners[0]}.sdc: no clock port")
    try:
        limits = tomllib.loads(options.limits.read_text())["timing"]["port"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{options.limits}: no port budgets ({error})")
        return 1

    netlist, connected = netlist_ports(views / "feu.v")
    if not netlist:
        fail(f"{views / 'feu.v'}: no ports")
        return 1
    unloaded = sorted(port for port, direction in netlist.items()
                      if direction == "input" and port not in connected)
    print(f"{views / 'feu.v'}: {len(netlist)} ports, inputs without a load: {' '.join(unloaded) or 'none'}")

    check_lef(views / "feu.lef", netlist, settings, clocks)
    models = {}
    for corner in options.corners:
        path = views / f"feu_{corner}.lib"
        models[corner] = read_liberty(path)
        if models[corner]:
            check_liberty(path, models[corner], netlist, clocks, held | set(unloaded))
    if all(models.values()):
        check_corners(models, options.corners)
    for mode in options.modes:
        insertions = {corner: check_standalone(views / f"feu_{mode}_{corner}.sdc", mode, netlist, clocks, limits)
                      for corner in options.corners}
        check_insertion_order(insertions, options.corners)
    check_bus_plan(views / "feu_bus_plan.csv", settings["blocked_layers"])
    check_pin_map(views / "feu_pins.csv", netlist, settings["edges"], clocks)
    return 1 if failures else 0


if __name__ == "__main__":
    status = main()
    print(f"check_views: {'FAIL' if status else 'PASS'}")
    sys.exit(status)
