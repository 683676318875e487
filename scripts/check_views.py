# -----------------------------------------------------------------------------
# check_views.py
# Consistency check of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import re
import sys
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


def check_constraints(views, constraints, modes):
    for mode in modes:
        view = views / f"feu_{mode}.sdc"
        source = constraints / f"{mode}.sdc"
        if not view.is_file() or not source.is_file():
            continue
        kept = [line for line in source.read_text().splitlines()
                if not line.strip().startswith("set_driving_cell")]
        if view.read_text().splitlines() != kept:
            fail(f"{view}: not {source} without its set_driving_cell lines")
        print(f"{view}: {len(source.read_text().splitlines()) - len(kept)} set_driving_cell lines left out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()
    views = options.views

    expected = [views / name for name in ["feu.lef", "feu.v", "feu.spef", "feu.gds"]]
    expected += [views / f"feu_{corner}.lib" for corner in options.corners]
    expected += [views / f"feu_{mode}.sdc" for mode in options.modes]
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

    func = (views / "feu_func.sdc").read_text()
    clocks = set(sdc_ports(func, "create_clock"))
    held = set(sdc_ports(func, "set_case_analysis"))
    if not clocks:
        fail("feu_func.sdc: no clock port")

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
    check_constraints(views, options.constraints, options.modes)
    return 1 if failures else 0


if __name__ == "__main__":
    status = main()
    print(f"check_views: {'FAIL' if status else 'PASS'}")
    sys.exit(status)
