#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py
# Worst setup and hold paths of a sign-off run
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import textwrap


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Path reports
# -----------------------------------------------------------------------------

# A pin line ends with the delay, the time, the edge and the pin; slew, cap
# and fanout may stand before them.
PIN_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<edge>[v^])\s+"
                      r"(?P<pin>\S+)(?:\s+\((?P<cell>[^)]*)\))?\s*$")
TERM_LINE = re.compile(r"^\s*(?:(?P<delay>-?[\d.]+)\s+)?(?P<time>-?[\d.]+)\s+(?:[v^]\s+)?(?P<text>[a-z][a-z ]+?)(?:\s+\((?P<note>[^)]*)\))?\s*$")


class Path:
    def __init__(self):
        self.start = self.end = self.group = self.kind = ""
        self.slack = None
        self.launch = []
        self.data = []
        self.capture = []
        self.terms = {}


def read_paths(path, scale):
    paths = []
    current = None
    part = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            current = Path()
            current.start = line.split(None, 1)[1].split(" (")[0]
            part = "launch"
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current.end = line.split(None, 1)[1].split(" (")[0]
            note = line.split(" (", 1)[1] if " (" in line else lines[index + 1].strip()
            current.kind = "gating" if "gating" in note else "port" if "output port" in note else "register"
            continue
        if line.startswith("Path Group:"):
            current.group = line.split(":", 1)[1].strip()
            continue
        pin = PIN_LINE.match(line)
        if pin:
            entry = (pin.group("pin"), pin.group("cell") or "", scale * float(pin.group("delay")),
                     scale * float(pin.group("time")))
            if part == "launch" and (entry[0].rsplit("/", 1)[0] == current.start or entry[0] == current.start):
                part = "data"
            getattr(current, part).append(entry)
            continue
        term = TERM_LINE.match(line)
        if term:
            text = term.group("text").strip()
            time = scale * float(term.group("time"))
            delay = scale * float(term.group("delay")) if term.group("delay") else None
            if text == "data arrival time":
                part = "capture"
            elif text == "slack":
                current.slack = time
                paths.append(current)
                current = None
            elif text in ("input external delay", "output external delay"):
                current.terms[text] = delay
                if text == "input external delay":
                    part = "data"
                    current.data.append(("input external delay", "", delay, time))
            elif delay is not None and text not in ("clock source latency",):
                current.terms.setdefault(text, delay)
            if text.startswith("clock ") and "edge" in (term.group("note") or ""):
                current.terms.setdefault("launch edge" if part == "launch" else "capture edge", time)
    return paths


# Cell stages of the data path: wire into the cell and the cell's own arc.
# Ports and the endpoint's input wire are left out.
def stages(path):
    result = []
    for pin, cell, delay, _ in path.data:
        if pin == "input external delay" or cell in ("in", "out") or pin.rsplit("/", 1)[0] == path.end:
            continue
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if result and result[-1][0] == instance:
            result[-1][2] += delay
        else:
            result.append([instance, cell, delay])
    return result


def summary(path, check, corner):
    launch_edge = path.terms.get("launch edge", 0.0)
    capture_edge = path.terms.get("capture edge", 0.0)
    if path.data and path.data[0][0] == "input external delay":
        launch_arrival = path.data[0][3] - path.data[0][2] - launch_edge
    elif path.data:
        launch_arrival = path.data[0][3] - launch_edge
    else:
        launch_arrival = 0.0
    capture_arrival = (path.capture[-1][3] - capture_edge) if path.capture else 0.0
    arrival = path.data[-1][3] - launch_edge if path.data else 0.0
    external = path.terms.get("output external delay", path.terms.get("input external delay"))
    from_port = bool(path.data) and path.data[0][0] == "input external delay"
    data_delay = arrival - launch_arrival - (path.data[0][2] if from_port else 0.0)
    cells = stages(path)
    holds = [stage for stage in cells if re.match(r"^hold\d+$", stage[0])]
    # Setup time and uncertainty are taken off the required time, hold's added
    sign = -1.0 if check == "setup" else 1.0
    library = sign * path.terms.get(f"library {check} time", path.terms.get(f"clock gating {check} time", 0.0))
    uncertainty = sign * path.terms.get("clock uncertainty", 0.0)
    credit = -sign * path.terms.get("clock reconvergence pessimism", 0.0)
    skew = capture_arrival - launch_arrival
    side = "after" if skew >= 0 else "before"

    lines = [f"{check} {corner}, group {path.group}, slack {path.slack:+.1f} ps",
             f"    start    {path.start}",
             f"    end      {path.end}" + (" (clock gate enable)" if path.kind == "gating" else ""),
             f"    clock    {'port reference' if from_port else 'launch'} "
             f"{launch_arrival:.1f} ps, capture {capture_arrival:.1f} ps, "
             f"skew {skew:+.1f} ps"
             + (f", shared path credit {credit:.1f} ps" if abs(credit) >= 0.05 else ""),
             f"    data     {data_delay:.1f} ps through {len(cells)} cell{'s' if len(cells) != 1 else ''}"
             + (f", {len(holds)} hold buffers ({sum(stage[2] for stage in holds):.1f} ps)" if holds else "")
             + (f", port budget {external:.1f} ps" if external else ""),
             f"    {check:8} time {library:.1f} ps, uncertainty {uncertainty:.1f} ps"]

    # Largest stages, in path order
    largest = sorted(range(len(cells)), key=lambda index: -cells[index][2])[:4]
    lines.append("    stages   " + ", ".join(f"{cells[index][0]} ({cells[index][1]}) {cells[index][2]:.1f}"
                                          for index in sorted(largest)))

    # What limits the path
    top = cells[largest[0]] if cells else ["", "", 0.0]
    if check == "setup":
        if path.kind == "gating":
            reason = (f"The clock gate's clock arrives {-skew:.1f} ps before the launching register's, "
                      f"which shortens the cycle by {-skew - credit:.1f} ps after the shared path credit, "
                      f"and {len(cells)} cells of logic fill the rest.")
        elif from_port:
            reason = (f"An input path: the port budget of {external:.1f} ps, the uncertainty and a capture "
                      f"clock {abs(skew):.1f} ps {side} the mean arrival leave the block's {len(cells)} cells "
                      f"{data_delay + path.slack:.1f} ps, of which they take {data_delay:.1f} ps.")
        elif top[2] > 0.3 * data_delay:
            reason = (f"One stage dominates: {top[0]} ({top[1]}) takes {top[2]:.1f} of the "
                      f"{data_delay:.1f} ps.")
        elif skew < -20:
            reason = (f"The capture clock arrives {-skew:.1f} ps before the launch clock, on top of "
                      f"{len(cells)} cells of logic.")
        else:
            reason = (f"Logic depth: {len(cells)} cells, none over {top[2]:.1f} ps, fill the "
                      f"{data_delay:.1f} ps.")
    else:
        need = skew + library + uncertainty - credit
        if from_port:
            reason = (f"An input path, timed from the mean clock arrival with no external hold delay: "
                      f"{data_delay:.1f} ps of port buffer and wire cover a capture clock {abs(skew):.1f} ps {side} "
                      f"that mean, the hold time and the uncertainty, less the shared path credit ({need:.1f} ps in all).")
        else:
            reason = (f"The data path of {data_delay:.1f} ps covers a capture clock {abs(skew):.1f} ps "
                      f"{side} the launch clock, the hold time and the uncertainty, less the shared "
                      f"path credit ({need:.1f} ps in all).")
        if holds:
            reason += f" Hold buffers give {sum(stage[2] for stage in holds):.1f} ps of it."
    lines.append(f"    limit    {reason}")
    return [wrapped for line in lines
            for wrapped in textwrap.wrap(line, 100, subsequent_indent=" " * 13, break_on_hyphens=False)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("run_dir", help="output folder of a sign-off run")
parser.add_argument("--run", required=True, help="run name for the heading")
parser.add_argument("--count", type=int, default=3, help="paths of each func check")
arguments = parser.parse_args()

# The sign-off's reports are in ns
scale = 1000.0
timing = os.path.join(arguments.run_dir, "timing")
if not os.path.isdir(timing):
    fail(f"{timing} not found")


def worst(mode, corners, check, count):
    found = []
    for corner in corners:
        report = os.path.join(timing, mode, corner, f"{check}.rpt")
        if not os.path.isfile(report):
            fail(f"{report} not found")
        paths = read_paths(report, scale)
        if not paths:
            fail(f"{report} holds no path")
        for path in paths:
            if not path.data or not path.capture:
                fail(f"{report}: path to {path.end} not read")

        # The report must hold the corner's worst slack
        side = "max" if check == "setup" else "min"
        facts = os.path.join(timing, mode, corner, "sta.tsv")
        worst_slack = None
        if os.path.isfile(facts):
            with open(facts) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[:2] == ["worst", side]:
                        worst_slack = scale * float(fields[2])
        if worst_slack is None:
            fail(f"{facts} gives no worst {side} slack")
        if abs(min(path.slack for path in paths) - worst_slack) > 0.05:
            fail(f"{report}: worst path {min(path.slack for path in paths):.2f} ps, run's worst {worst_slack:.2f} ps")
        found += [(path, corner) for path in paths]
    found.sort(key=lambda item: item[0].slack)
    return found[:count]


selected = [("func", worst("func", ["SS"], "setup", arguments.count), "setup"),
            ("func", worst("func", ["FF"], "hold", arguments.count), "hold"),
            ("shift", worst("shift", sorted(os.listdir(os.path.join(timing, "shift"))), "hold", 1), "hold")]

layout = os.path.join(arguments.run_dir, "layout", "final.def")
digest = "not kept"
if os.path.isfile(layout):
    hasher = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    digest = hasher.hexdigest()[:16]

lines = [f"Worst paths, run {arguments.run}",
         f"Written by scripts/worst_paths.py from the sign-off's timing reports (final DEF sha256 {digest})",
         "Clock arrivals are from the clock edge, and stages are the four largest cell stages in path",
         "order with the wire into each (ps).", ""]
for mode, paths, check in selected:
    lines.append(f"{mode} mode, worst {check}")
    lines.append("")
    for path, corner in paths:
        lines += summary(path, check, corner)
        lines.append("")
print("\n".join(lines).rstrip())
