#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# negative_checks.py
# Own checks run on deliberately bad inputs
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time


class PrepareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# DEF edits
# -----------------------------------------------------------------------------

def swap_pin_places(text, first, second):
    places = {}
    for pin in (first, second):
        match = re.search(r"^\s*- %s \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
                          % re.escape(pin), text, re.M | re.S)
        if not match:
            raise PrepareError(f"pin {pin} not found in the PINS section")
        places[pin] = match
    first_match, second_match = places[first], places[second]

    def placed(match, source):
        start, end = match.span(1)[0], match.span(3)[1]
        return start, end, f"{source.group(1)} {source.group(2)} ) {source.group(3)}"

    edits = sorted([placed(first_match, second_match), placed(second_match, first_match)], reverse=True)
    for start, end, value in edits:
        text = text[:start] + value + text[end:]
    return text


def set_orientation(text, instance, orientation):
    pattern = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)"
                         % re.escape(instance), re.M)
    text, count = pattern.subn(lambda match: match.group(1) + orientation + match.group(3), text)
    if count != 1:
        raise PrepareError(f"{count} placements of {instance} found")
    return text


def rename_to_slvt(text, share):
    component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L|SL)( .*)$", re.M)
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    counts = {"R": 0, "L": 0, "SL": 0}
    for match in component.finditer(text):
        if not physical.match(match.group(2)):
            counts[match.group(3)] += 1
    cells = sum(counts.values())
    needed = math.ceil(share * cells) - counts["SL"]
    if needed <= 0 or needed > counts["R"]:
        raise PrepareError(f"{needed} RVT cells to rename, {counts['R']} present")

    renamed = 0

    def rename(match):
        nonlocal renamed
        if renamed >= needed or match.group(3) != "R" or physical.match(match.group(2)):
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    return component.sub(rename, text), renamed, cells


# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

def instance_span(text, instance):
    name = plain(instance)
    for token in ("\\" + name + " ", " " + name + " "):
        start = text.find(token)
        if start >= 0:
            end = text.find(");", start)
            if end < 0:
                break
            return start, end + 2
    raise PrepareError(f"instance {name} not found in the netlist")


def connection(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
    if not match:
        raise PrepareError(f"{plain(instance)} has no {pin} connection")
    return match.group(1)


def connect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", text[start:end])
    if count != 1:
        raise PrepareError(f"{count} {pin} connections on {plain(instance)}")
    return text[:start] + statement + text[end:]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            chain, name = line.split(None, 1)
            chains.setdefault(int(chain), []).append(name.strip())
    return chains


# -----------------------------------------------------------------------------
# LEF edits
# -----------------------------------------------------------------------------

def swap_pin_shapes(text, first, second):
    shapes = {}
    for pin in (first, second):
        match = re.search(r"^\s*PIN %s\n.*?^(\s*RECT [^;]*;)" % re.escape(pin), text, re.M | re.S)
        if not match:
            raise PrepareError(f"pin {pin} has no shape in the LEF")
        shapes[pin] = match
    edits = sorted([(shapes[first].span(1), shapes[second].group(1)),
                    (shapes[second].span(1), shapes[first].group(1))], reverse=True)
    for (start, end), value in edits:
        text = text[:start] + value + text[end:]
    return text


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# The layout's own settings come first, so that a case's variables win.
def make_command(target, folder, **variables):
    command = ["make", "--no-print-directory", target, *arguments.settings, f"CHECK_DIR={folder}"]
    return command + [f"{name}={value}" for name, value in variables.items()]


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def prepare_pin_order(folder, arguments):
    text = swap_pin_places(read(arguments.placed + ".def"), "ro_data[0]", "ro_data[1]")
    write(os.path.join(folder, "place.def"), text)
    return "ro_data[0] and ro_data[1] swapped on the south edge", \
        make_command("check-layout-floorplan", folder, CHECK_LAYOUT=f"{folder}/place"), {}


def prepare_macro_flip(folder, arguments):
    text = set_orientation(read(arguments.placed + ".def"), r"g_bank\[3\].u_bitmap_bank.u_seen.u_ram", "N")
    write(os.path.join(folder, "place.def"), text)
    return "seen macro of bank 3 unmirrored", \
        make_command("check-layout-floorplan", folder, CHECK_LAYOUT=f"{folder}/place"), {}


def prepare_utilization(folder, arguments):
    return "placed design against a repair limit of 50%", \
        make_command("check-layout-floorplan", folder, CHECK_LAYOUT=arguments.placed), \
        {"CHECK_MAX_UTILIZATION": "50"}


def prepare_scan_swap(folder, arguments):
    chains = read_chains(arguments.order)
    first, second = chains[0][10], chains[1][10]
    text = read(arguments.netlist)
    first_net, second_net = connection(text, first, "SI"), connection(text, second, "SI")
    text = connect(text, first, "SI", second_net)
    text = connect(text, second, "SI", first_net)
    write(os.path.join(folder, "final.v"), text)
    return f"scan inputs of {plain(first)} (chain 0) and {plain(second)} (chain 1) swapped", \
        make_command("check-scan-shift", folder, CHECK_LAYOUT=f"{folder}/final"), {}


def prepare_scan_enable(folder, arguments):
    flop = read_chains(arguments.order)[5][100]
    text = connect(read(arguments.netlist), flop, "SE", "1'b0")
    write(os.path.join(folder, "final.v"), text)
    return f"scan enable of {plain(flop)} (chain 5) tied low", \
        make_command("check-scan-shift", folder, CHECK_LAYOUT=f"{folder}/final"), {}


def prepare_xprop(folder, arguments):
    source = next((path for path in arguments.rtl if os.path.basename(path) == "remote_egress.sv"), None)
    if source is None:
        raise PrepareError("remote_egress.sv is not in the RTL list")
    text, count = re.subn(r"(if \(!rst_n\) begin\s*\n\s*)ro_valid <= 1'b0;", r"\1ro_valid <= ro_valid;", read(source))
    if count != 1:
        raise PrepareError(f"{count} resets of ro_valid found in {source}")
    copy = os.path.join(folder, "remote_egress.sv")
    write(copy, text)
    files = [copy if path == source else path for path in arguments.rtl]
    return "ro_valid kept through reset in a copy of remote_egress.sv", \
        make_command("check-xprop", folder, CHECK_RTL=" ".join(files)), {}


def prepare_latency(folder, arguments):
    return "latency bounds lowered to 3 cycles", \
        make_command("check-latency", folder, CHECK_RTL=" ".join(arguments.rtl),
                     LATENCY_ARGS="+remote_latency_max=3 +sweep_latency_max=3"), {}


def prepare_decoder_stall(folder, arguments):
    source = next((path for path in arguments.rtl if os.path.basename(path) == "list_decoder.sv"), None)
    if source is None:
        raise PrepareError("list_decoder.sv is not in the RTL list")
    text, count = re.subn(r"assign advance = ~group_valid \| group_ready;", "assign advance = group_ready;",
                          read(source))
    if count != 1:
        raise PrepareError(f"{count} advance terms found in {source}")
    copy = os.path.join(folder, "list_decoder.sv")
    write(copy, text)
    files = [copy if path == source else path for path in arguments.rtl]
    return "decoder held whenever the split is full, in a copy of list_decoder.sv", \
        make_command("check-latency", folder, CHECK_RTL=" ".join(files)), {}


def prepare_slvt(folder, arguments):
    text, renamed, cells = rename_to_slvt(read(arguments.placed + ".def"), 0.30)
    write(os.path.join(folder, "place.def"), text)
    return f"{renamed} of {cells} placed cells renamed from RVT to SLVT", \
        make_command("check-slvt", folder, CHECK_LAYOUT=f"{folder}/place"), {}


def prepare_clock_bounds(folder, arguments):
    return "insertion bound lowered to 200 ps and skew bound to 20 ps", \
        make_command("check-clock-report", folder, CLOCK_INSERTION_PS=200, CLOCK_SKEW_PS=20), {}


def prepare_unit_bounds(folder, arguments):
    return "channel density limit lowered to 30% and SRAM hold buffers to 100", \
        make_command("check-unit-figures", folder, UNIT_FIGURES_DIR=folder, CHANNEL_DENSITY_PCT=30,
                     SRAM_HOLD_LIMIT=100), {}


def prepare_unit_channels(folder, arguments):
    text = set_orientation(read(arguments.placed + ".def"), r"g_bank\[3\].u_bitmap_bank.u_seen.u_ram", "N")
    write(os.path.join(folder, "place.def"), text)
    return "seen macro of bank 3 unmirrored, so channel B has no facing columns", \
        make_command("check-unit-figures", folder, UNIT_FIGURES_DIR=folder, CHECK_LAYOUT=f"{folder}/place"), {}


# The views target of make would build the views into the case's folder, so
# the check is run here with the arguments that make gives it.
def prepare_views(folder, arguments):
    for name in os.listdir(arguments.views):
        if name.startswith("feu") and name != "feu.lef":
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(folder, name))
    text = swap_pin_shapes(read(os.path.join(arguments.views, "feu.lef")), "ro_data[0]", "ro_data[1]")
    write(os.path.join(folder, "feu.lef"), text)
    return "ro_data[0] and ro_data[1] swapped in the LEF abstract", views_check(folder), {}


def views_check(folder):
    return ["python3", "scripts/check_views.py", "--views", folder, "--settings", "flow/settings.tcl",
            "--limits", "signoff/feu.limits.toml", "--corners", "ss", "tt", "ff", "--modes", "func", "shift"]


# Adds to the delay of the first line of a stand-alone SDC that sets the
# given delay on a port group.
def shift_delay(text, command, side, port, offset):
    pattern = re.compile(r"^(%s\s+-clock\s+\S+\s+-%s\s+)(-?\d+\.\d+)(\s+\[get_ports \{[^}]*%s)"
                         % (command, side, re.escape(port)), re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + offset:9.3f}{match.group(3)}",
                               text, count=1)
    if count != 1:
        raise PrepareError(f"no {command} -{side} line on {port}")
    return text


def prepare_views_budget(folder, arguments):
    for name in os.listdir(arguments.views):
        if name.startswith("feu") and name != "feu_func_ff.sdc":
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(folder, name))
    text = shift_delay(read(os.path.join(arguments.views, "feu_func_ff.sdc")), "set_input_delay", "max", "ri_data", 50)
    write(os.path.join(folder, "feu_func_ff.sdc"), text)
    return "ri_ input delay 50 ps over its budget in feu_func_ff.sdc", views_check(folder), {}


# The stand-alone file is timed as make times it, then compared with the
# project's constraints at the same corner.
def prepare_port_slack(folder, arguments):
    slack = os.path.join(arguments.views, "slack")
    text = shift_delay(read(os.path.join(arguments.views, "feu_func_ss.sdc")), "set_input_delay", "max", "seg_data", 20)
    sdc = os.path.join(folder, "feu_func_ss.sdc")
    write(sdc, text)
    os.symlink(os.path.abspath(os.path.join(slack, "func_ss_project.tsv")), os.path.join(folder, "func_ss_project.tsv"))
    timing = (f"HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_NETLIST={arguments.views}/feu.v "
              f"HANDOFF_SPEF={arguments.views}/feu.spef HANDOFF_SDC={sdc} "
              f"HANDOFF_SLACK={folder}/func_ss_standalone.tsv sta -no_init -exit scripts/handoff_sdc.tcl "
              f"> {folder}/timing.log 2>&1")
    compare = (f"python3 scripts/port_slack.py --folder {folder} --cases func_ss --tolerance 0.5 --run bad "
               f"--csv {folder}/port_slack.csv --output {folder}/port_slack.rst")
    return "seg_ input delay 20 ps over the generated one in feu_func_ss.sdc", \
        ["sh", "-c", f"{timing} && {compare}"], {}


# A sign-off folder with its parasitics but another layout's DEF, here the
# head of the routed one.
def prepare_signed_layout(folder, arguments):
    signoff = os.path.join(folder, "signoff")
    os.makedirs(os.path.join(signoff, "parasitics"))
    os.makedirs(os.path.join(signoff, "layout"))
    os.symlink(os.path.abspath(os.path.join(arguments.views, "feu.spef")),
               os.path.join(signoff, "parasitics", "SS.spef"))
    with open(os.path.join(arguments.layout, "final.def")) as source:
        write(os.path.join(signoff, "layout", "final.def"), "".join(next(source) for _ in range(200)))
    return "bus plan with a sign-off folder of another layout", \
        ["make", "--no-print-directory", f"{folder}/feu_bus_plan.csv", *arguments.settings, f"VIEWS_DIR={folder}",
         f"SIGNOFF_DIR={signoff}"], {}


def prepare_signed_parasitics(folder, arguments):
    return "bus plan with a sign-off folder that holds no parasitics", \
        ["make", "--no-print-directory", f"{folder}/feu_bus_plan.csv", *arguments.settings, f"VIEWS_DIR={folder}",
         f"SIGNOFF_DIR={folder}/signoff"], {}


# Name, preparation and the lines that the check must print.
# The abstract of the 1.1 GHz grade must keep release 1.0's pins, which the
# routed DEF of the layout that the case names holds.
def prepare_abstract_pins(folder, arguments):
    text = swap_pin_shapes(read(os.path.join(arguments.views, "feu.lef")), "ro_data[0]", "ro_data[1]")
    write(os.path.join(folder, "feu.lef"), text)
    command = ["python3", "scripts/compare_pins.py", "--lef", os.path.join(folder, "feu.lef"),
               "--reference", os.path.join(arguments.layout, "final.def")]
    return "ro_data[0] and ro_data[1] swapped in the LEF abstract, against the layout's pins", command, {}


CASES = [
    ("pin_order", prepare_pin_order,
     [r"^FAIL  south pins in order", r"^check_floorplan: FAIL"]),
    ("macro_flip", prepare_macro_flip,
     ["^FAIL  " + re.escape(r"g_bank\[3\].u_bitmap_bank.u_seen.u_ram is MY (R0)"), r"^check_floorplan: FAIL"]),
    ("utilization", prepare_utilization,
     [r"^FAIL  utilization [0-9.]+% within the repair limit of 50%", r"^check_floorplan: FAIL"]),
    ("scan_swap", prepare_scan_swap,
     [r"^scan_shift: FAIL chain 0 ends at scan_out\[1\]"]),
    ("scan_enable", prepare_scan_enable,
     [r"^chain 5: .* [1-9][0-9]* wrong", r"^scan_shift: FAIL 1 of 8 chains"]),
    ("xprop_reset", prepare_xprop,
     [r"^xprop: FAIL .* first seg_ready ri_ready fr_valid ro_valid scan_out = 0000[01]{3}x[01]{8} "]),
    ("latency_bounds", prepare_latency,
     [r"remote latency [0-9]+ cycles exceeds 3", r"sweep latency [0-9]+ cycles exceeds 3"]),
    ("decoder_stall", prepare_decoder_stall,
     [r"decoder stall with [0-9]+ empty lists between IDs: [0-8] records on consecutive edges after ro_ready rose, "
      r"expected 9", r"^latency: FAIL exit status 1"]),
    ("slvt", prepare_slvt,
     [r"^slvt_share: FAIL 30\.[0-9]% SLVT .* limit 28%"]),
    ("clock_bounds", prepare_clock_bounds,
     [r"^clock_report: FAIL .*clk SS insertion [0-9.]+ ps over 200 ps",
      r"^clock_report: FAIL .*clk SS (setup|hold) skew -?[0-9.]+ ps over 20 ps"]),
    ("unit_bounds", prepare_unit_bounds,
     [r"^unit_figures: FAIL channel [ABC] density [0-9.]+% over 30%",
      r"^unit_figures: FAIL [0-9]+ hold buffers on SRAM inputs, over 100"]),
    ("unit_channels", prepare_unit_channels,
     [r"^unit_figures: FAIL 2 channels between facing columns found"]),
    ("views_pin_order", prepare_views,
     [r"^check_views: FAIL .*feu\.lef: south pins out of the planned order", r"^check_views: FAIL$"]),
    ("views_budget", prepare_views_budget,
     [r"^check_views: FAIL .*feu_func_ff\.sdc: 97 port delays off the specification's budgets", r"^check_views: FAIL$"]),
    ("port_slack", prepare_port_slack,
     [r"^port_slack: FAIL func_ss seg_\S+ setup .* 20\.0\d\d ps apart, over 0\.5 ps",
      r"^port_slack: FAIL 1 differences"]),
    ("abstract_pins", prepare_abstract_pins,
     [r"^compare_pins: FAIL 2 of [0-9]+ pins differ from "]),
    ("signed_parasitics", prepare_signed_parasitics,
     [r"^views: FAIL no signed-off parasitics .*signoff/parasitics/SS\.spef"]),
    ("signed_layout", prepare_signed_layout,
     [r"^views: FAIL \S+/final\.def is not the layout signed off in \S+/signoff$"]),
]


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

# The check runner of make starts its tool under timeout, which leaves the
# process group, so a case that runs too long is stopped down its whole tree.
def stop_tree(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                parent = int(handle.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))
    pending = [root]
    while pending:
        pid = pending.pop()
        pending += children.get(pid, [])
        try:
            os.kill(pid, signal.SIGTERM)
        except ProcessLookupError:
            pass


parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True, help="folder for the bad inputs and logs")
parser.add_argument("--placed", required=True, help="placed layout, without the .def")
parser.add_argument("--netlist", required=True, help="routed netlist with scan")
parser.add_argument("--order", required=True, help="chain order written by the layout")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the design")
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--layout", default="build/route", help="folder of the routed layout")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each case")
parser.add_argument("--only", nargs="+", help="cases to run, all by default")
parser.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE settings of the layout for make")
arguments = parser.parse_args()

# The inner make runs get their settings on the command line only, so
# options and variables of the calling make are dropped.
environment = {name: value for name, value in os.environ.items()
               if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

failures = []
cases = [case for case in CASES if not arguments.only or case[0] in arguments.only]
if not cases:
    print(f"negative_checks: FAIL no case named {' '.join(arguments.only)}")
    sys.exit(1)

for name, prepare, expected in cases:
    folder = os.path.join(arguments.output, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.monotonic()
    try:
        description, command, extra_environment = prepare(folder, arguments)
    except (OSError, PrepareError, IndexError, KeyError) as error:
        print(f"{name}: input not made: {error}")
        failures.append(name)
        continue

    log_path = os.path.join(folder, "check.log")
    shown = " ".join(command)
    process = subprocess.Popen(command, env={**environment, **extra_environment}, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        stop_tree(process.pid)
        output, _ = process.communicate()
        status = None
    write(log_path, shown + "\n" + output)
    seconds = time.monotonic() - started

    lines = output.splitlines()
    found = [next((line for line in lines if re.search(pattern, line)), None) for pattern in expected]
    print(f"{name}: {description}, {seconds:.0f} s")
    print(f"    {shown if len(shown) < 150 else shown[:150] + ' ...'}")
    if status is None:
        print(f"{name}: FAIL the check ran past {arguments.timeout} s, see {log_path}")
        failures.append(name)
    elif status == 0:
        print(f"{name}: FAIL the check passed on a bad input, see {log_path}")
        failures.append(name)
    elif None in found:
        missing = [pattern for pattern, line in zip(expected, found) if line is None]
        print(f"{name}: FAIL the check failed for another reason, expected /{'/, /'.join(missing)}/:")
        for line in lines[-15:]:
            print(f"    {line}")
        failures.append(name)
    else:
        for line in dict.fromkeys(found):
            print(f"    {line}")

if failures:
    print(f"negative_checks: FAIL {len(failures)} of {len(cases)} cases: {' '.join(failures)}")
    sys.exit(1)
print(f"negative_checks: PASS {len(cases)} cases, each check failed on its bad input with its own line")
