#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py
# Pins of an abstract against a reference layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys

def fail(message):
    print(f"compare_pins: FAIL {message}")
    sys.exit(1)


def lef_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                box = tuple(round(float(value), 3) for value in words[1:5])
                pins[name]["shapes"].append((layer, box))
            elif name and words[:2] == ["END", name]:
                pins[name]["shapes"].sort()
                name = None
    return pins


def def_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path}: no units or PINS section")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports = entry.split("+ PORT")[1:]
        if not direction or not ports:
            fail(f"{path}: pin {head.group(1)} not read")
        shapes = []
        for port in ports:
            boxes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not boxes or not place or port.count("+ LAYER") != len(boxes):
                fail(f"{path}: a port of pin {head.group(1)} not read")
            if place.group(3) != "N":
                fail(f"{path}: pin {head.group(1)} is placed {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in boxes:
                x0, y0, x1, y1 = (int(value) for value in corners)
                shapes.append((layer, tuple(round(value / scale, 3) for value in (x + x0, y + y0, x + x1, y + y1))))
        pins[head.group(1)] = {"direction": direction.group(1), "shapes": sorted(shapes)}
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of an abstract with a reference DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True, help="routed DEF of the reference layout")
    arguments = parser.parse_args()

    pins = lef_pins(arguments.lef)
    reference = def_pins(arguments.reference)
    if not pins:
        fail(f"{arguments.lef}: no pins read")
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing or extra:
        fail(f"{len(missing)} pins missing ({' '.join(missing[:5])}), {len(extra)} extra ({' '.join(extra[:5])})")
    differing = [name for name in sorted(pins) if pins[name] != reference[name]]
    for name in differing[:10]:
        print(f"compare_pins: {name} abstract {pins[name]} reference {reference[name]}")
    if differing:
        fail(f"{len(differing)} of {len(pins)} pins differ from {arguments.reference}")
    print(f"compare_pins: PASS {len(pins)} pins of {arguments.lef} equal those of {arguments.reference}")


if __name__ == "__main__":
    main()
