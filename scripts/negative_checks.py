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
# Spare-cell layouts
# -----------------------------------------------------------------------------

# The spare cases run on a small layout written here, so that they need no
# layout with spares: two units, a clock tree with a delay-cell leaf and a
# clock gate, and two spare groups tied to their own tie cells.
SPARE_REGIONS = ["u_list_decoder", "g_bank[0].u_bank_queue"]
SPARE_FUNCTIONS = [("inv0", "INVx1_ASAP7_75t_R", "logic", ["A"]),
                   ("nand0", "NAND2xp5_ASAP7_75t_R", "logic", ["A", "B"]),
                   ("nor0", "NOR2xp33_ASAP7_75t_R", "logic", ["A", "B"]),
                   ("aoi0", "AOI21xp5_ASAP7_75t_R", "logic", ["A1", "A2", "B"]),
                   ("oai0", "OAI21xp5_ASAP7_75t_R", "logic", ["A1", "A2", "B"]),
                   ("xor0", "XOR2xp5_ASAP7_75t_R", "logic", ["A", "B"]),
                   ("buf0", "BUFx4_ASAP7_75t_R", "logic", ["A"])]
SPARE_WIDTHS = {"INVx1": 3, "NAND2xp5": 4, "NOR2xp33": 4, "AOI21xp5": 5, "OAI21xp5": 5, "XOR2xp5": 9,
                "BUFx4": 7, "ICGx1": 18, "TIELOx1": 3}
SITE = 54
ROW = 270


def spare_lefs():
    if "FLOW_HOME" not in os.environ:
        raise PrepareError("FLOW_HOME is not set")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
        [os.path.join(folder, "fakeram_256x64.lef")]


def spare_layout():
    components = []
    nets = {}
    record = ["# instance cell group region kind x_um y_um orient"]

    def place(name, master, site, row, status="PLACED"):
        orient = "N" if row % 2 == 0 else "FS"
        components.append((name, master, 2268 + site * SITE, 2160 + row * ROW, orient, status))
        return orient

    def join(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))

    # Clock tree: port, root buffer, delay-cell leaf and a clock gate
    join("clk", "PIN", "clk")
    place("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 200, 14)
    join("clk", "clkbuf_0_clk", "A")
    join("clknet_0_clk", "clkbuf_0_clk", "Y")
    place("clkbuf_leaf_0_clk", "HB1xp67_ASAP7_75t_L", 220, 10)
    join("clknet_0_clk", "clkbuf_leaf_0_clk", "A")
    join("clknet_leaf_0_clk", "clkbuf_leaf_0_clk", "Y")
    gate = "u_list_decoder.u_gate.u_cell"
    place(gate, "ICGx1_ASAP7_75t_R", 150, 20)
    join("clknet_0_clk", gate, "CLK")
    join("scan_en", "PIN", "scan_en")
    join("scan_en", gate, "SE")
    join("gclk_decoder", gate, "GCLK")

    # Units: a chain of logic and a few scan flops each
    for unit, first_site, clock in (("u_list_decoder", 40, "gclk_decoder"),
                                    (r"g_bank\[0\].u_bank_queue", 600, "clknet_leaf_0_clk")):
        previous = "scan_en"
        for index in range(12):
            name = f"{unit}.logic_{index}"
            master, pins = [("INVx1_ASAP7_75t_R", ["A"]), ("NAND2xp5_ASAP7_75t_R", ["A", "B"]),
                            ("AOI21xp5_ASAP7_75t_R", ["A1", "A2", "B"])][index % 3]
            place(name, master, first_site + (index % 4) * 110, 2 + (index // 4) * 11)
            for pin in pins:
                join(previous, name, pin)
            previous = f"{unit}_n{index}"
            join(previous, name, "Y")
        scan = "scan_en"
        for index in range(6 if unit == "u_list_decoder" else 7):
            name = f"{unit}.state_q\\[{index}\\]"
            place(name, "SDFHx2_ASAP7_75t_R" if index == 6 else "SDFHx1_ASAP7_75t_R",
                  first_site + 40 + (index % 3) * 140, 6 + (index // 3) * 16)
            join(f"{unit}_n{index}", name, "D")
            join(clock, name, "CLK")
            join("scan_en", name, "SE")
            join(scan, name, "SI")
            scan = f"{unit}_q{index}"
            join(scan, name, "QN")

    # Cells that the check leaves out: a macro, fillers and taps, far away
    place("u_segment_buffer.u_ram", "fakeram_256x64", 1600, 0, "FIXED")
    for row in range(0, 36, 7):
        place(f"TAP_{row}", "TAPCELL_ASAP7_75t_R", 0, row, "FIXED")
        place(f"FILLER_{row}_0", "FILLER_ASAP7_75t_R", 2200, row)

    # Spare groups, the first with the spare clock gate
    for number, (region, first_site, clock) in enumerate((("u_list_decoder", 220, "clknet_leaf_0_clk"),
                                                          ("g_bank[0].u_bank_queue", 780, "gclk_decoder"))):
        group = f"g{number:02d}"
        tie = f"spare_{group}_tie0"
        tie_net = f"{tie}_L"
        members = list(SPARE_FUNCTIONS) + [("flop0", "SDFHx1_ASAP7_75t_R", "flop", ["D", "SE", "SI"])]
        if number == 0:
            members.append(("gate0", "ICGx1_ASAP7_75t_R", "gate", ["ENA", "SE", "CLK"]))
        members.append(("tie0", "TIELOx1_ASAP7_75t_R", "tie", []))
        site = first_site
        for suffix, master, kind, pins in members:
            name = f"spare_{group}_{suffix}"
            row = 17 if kind == "flop" else 16
            orient = place(name, master, site, row)
            if number == 1:
                orient = {"N": "R0", "FS": "MX"}[orient]
            record.append(f"{name:<22} {master:<22} {group} {region:<24} {kind:<5} "
                          f"{(2268 + site * SITE) / 1000:.3f} {(2160 + row * ROW) / 1000:.3f} {orient}")
            site += 0 if kind == "flop" else SPARE_WIDTHS[master.split("_")[0]]
            for pin in pins:
                join(tie_net, name, pin)
            if kind == "flop":
                join(clock, name, "CLK")
            if kind == "tie":
                join(tie_net, name, "L")
            elif suffix in ("inv0", "nand0", "flop0"):
                join(f"{name}_out", name, "QN" if kind == "flop" else "Y")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN feu ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 180792 250560 ) ;"]
    for row in range(36):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2268 {2160 + row * ROW} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO 3264 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + FIXED ( 90000 0 ) N ;",
              "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + FIXED ( 0 40000 ) N ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                     + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n", "\n".join(record) + "\n"


def move_component(text, instance, dx, dy=0):
    pattern = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(instance), re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + dx} "
                                             f"{int(match.group(3)) + dy}{match.group(4)}", text)
    if count != 1:
        raise PrepareError(f"{count} placements of {instance} found")
    return text


def move_pin(text, instance, pin, net):
    text, count = re.subn(r" \( %s %s \)" % (re.escape(instance), re.escape(pin)), "", text)
    if count != 1:
        raise PrepareError(f"{count} connections of {instance} {pin} found")
    text, count = re.subn(r"^(\s*- %s)( .*;)$" % re.escape(net),
                          lambda match: f"{match.group(1)} ( {instance} {pin} ){match.group(2)}", text, flags=re.M)
    if count != 1:
        raise PrepareError(f"{count} nets named {net} found")
    return text


# The instance goes from the components, the nets and the record.
def drop_instance(text, record, instance):
    text, count = re.subn(r"^\s*- %s \S+ .*;\n" % re.escape(instance), "", text, flags=re.M)
    if count != 1:
        raise PrepareError(f"{count} components named {instance} found")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, flags=re.M)
    text = re.sub(r" \( %s \S+ \)" % re.escape(instance), "", text)
    record, count = re.subn(r"^%s .*\n" % re.escape(instance), "", record, flags=re.M)
    if count != 1:
        raise PrepareError(f"{count} record lines of {instance} found")
    return text, record


def spare_inputs(folder, text, record):
    write(os.path.join(folder, "final.def"), text)
    write(os.path.join(folder, "spare_cells.txt"), record)
    return ["--def", os.path.join(folder, "final.def"), "--record", os.path.join(folder, "spare_cells.txt"),
            "--lef", *spare_lefs()]


def spares_check(folder, text, record):
    return ["python3", "scripts/check_spares.py", *spare_inputs(folder, text, record), "--regions", *SPARE_REGIONS]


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


def prepare_shift_port(folder, arguments):
    return "routed layout timed in shift with scan_en held at its port (constraints/shift.sdc)", \
        make_command("check-shift-coverage", folder, CHECK_LAYOUT=f"{arguments.layout}/final",
                     SHIFT_SDC="constraints/shift.sdc"), {}


def prepare_spares_good(folder, arguments):
    return "layout with two spare groups that meet every rule", spares_check(folder, *spare_layout()), {}


def prepare_spares_moved(folder, arguments):
    text, record = spare_layout()
    text = move_component(text, "spare_g01_nand0", SITE)
    return "spare_g01_nand0 moved east by one site", spares_check(folder, text, record), {}


def prepare_spares_spread(folder, arguments):
    text, record = spare_layout()
    text = move_component(text, "spare_g01_xor0", 20000)
    lines = [line.split() for line in record.splitlines()]
    record = "\n".join(" ".join(words[:5] + [f"{float(words[5]) + 20:.3f}"] + words[6:])
                        if words[0] == "spare_g01_xor0" else " ".join(words) for words in lines) + "\n"
    return "spare_g01_xor0 placed 20 um east of its group, in the layout and the record", \
        spares_check(folder, text, record), {}


def prepare_spares_output(folder, arguments):
    text, record = spare_layout()
    text = move_pin(text, "u_list_decoder.logic_4", "A", "spare_g00_inv0_out")
    return "input A of u_list_decoder.logic_4 moved to the output of spare_g00_inv0", \
        spares_check(folder, text, record), {}


def prepare_spares_untied(folder, arguments):
    text, record = spare_layout()
    text = move_pin(text, "spare_g01_nor0", "B", r"g_bank\[0\].u_bank_queue_n3")
    return "input B of spare_g01_nor0 moved from its tie cell to a logic output", \
        spares_check(folder, text, record), {}


def prepare_spares_no_flop(folder, arguments):
    text, record = drop_instance(*spare_layout(), "spare_g01_flop0")
    return "spare flop of group g01 removed from the layout and the record", \
        spares_check(folder, text, record), {}


def prepare_spares_far(folder, arguments):
    text, record = spare_layout()
    text = move_component(text, "u_list_decoder.logic_2", 100000)
    return "u_list_decoder.logic_2 moved 100 um east, beyond the groups", spares_check(folder, text, record), {}


def prepare_spares_no_record(folder, arguments):
    text, record = spare_layout()
    return "record with its heading only", spares_check(folder, text, record.splitlines()[0] + "\n"), {}


def prepare_spare_table_no_record(folder, arguments):
    text, record = spare_layout()
    command = ["python3", "scripts/spare_table.py", *spare_inputs(folder, text, record.splitlines()[0] + "\n"),
               "--csv", os.path.join(folder, "spare_cells.csv"), "--rst", os.path.join(folder, "spare_cells.rst")]
    return "spare table from a record with its heading only", command, {}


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
    ("shift_port", prepare_shift_port,
     [r"^shift_coverage: FAIL [0-9]+ scan inputs lack a setup or hold check with constraints/shift\.sdc, such as "]),
    ("spares_good", prepare_spares_good,
     [r"^spare_cells: PASS 17 spares and 2 tie cells in 2 groups, "]),
    ("spares_moved", prepare_spares_moved,
     [r"^FAIL  unchanged: spare_g01_nand0 at \(44\.604, 6\.480\), recorded at \(44\.550, 6\.480\)$",
      r"^spare_cells: FAIL unchanged: spare_g01_nand0 "]),
    ("spares_spread", prepare_spares_spread,
     [r"^spare_cells: FAIL groups: g01 spreads [0-9.]+ um from its centre, over 10 um"]),
    ("spares_output", prepare_spares_output,
     [r"^spare_cells: FAIL outputs: spare_g00_inv0 Y on net spare_g00_inv0_out with 1 other pin$"]),
    ("spares_untied", prepare_spares_untied,
     [r"^spare_cells: FAIL ties: spare_g01_nor0 B on net g_bank\[0\]\.u_bank_queue_n3 driven by "
      r"g_bank\[0\]\.u_bank_queue\.logic_3 \(INVx1_ASAP7_75t_R\), not a tie cell$"]),
    ("spares_no_flop", prepare_spares_no_flop,
     [r"^spare_cells: FAIL groups: g01 has no scan flop SDFHx1_ASAP7_75t_R"]),
    ("spares_far", prepare_spares_far,
     [r"^spare_cells: FAIL distance: 1 cell over 30 um from a group centre, the farthest "
      r"u_list_decoder\.logic_2 at [0-9.]+ um from g01"]),
    ("spares_no_record", prepare_spares_no_record,
     [r"^spare_cells: FAIL \S+/spare_cells\.txt lists no spare cells$"]),
    ("spare_table_no_record", prepare_spare_table_no_record,
     [r"^spare_table: FAIL \S+/spare_cells\.txt lists no spare cells$"]),
]

# Cases on a good input, where the check must pass with the lines given, so
# that a check that always fails is caught as well.
PASSING_CASES = {"spares_good"}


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
    elif name in PASSING_CASES and status != 0:
        print(f"{name}: FAIL the check failed on a good input, see {log_path}")
        failures.append(name)
    elif name not in PASSING_CASES and status == 0:
        print(f"{name}: FAIL the check passed on a bad input, see {log_path}")
        failures.append(name)
    elif None in found:
        missing = [pattern for pattern, line in zip(expected, found) if line is None]
        outcome = "passed without its lines" if name in PASSING_CASES else "failed for another reason"
        print(f"{name}: FAIL the check {outcome}, expected /{'/, /'.join(missing)}/:")
        for line in lines[-15:]:
            print(f"    {line}")
        failures.append(name)
    else:
        for line in dict.fromkeys(found):
            print(f"    {line}")

if failures:
    print(f"negative_checks: FAIL {len(failures)} of {len(cases)} cases: {' '.join(failures)}")
    sys.exit(1)
passing = "" if PASSING_CASES.isdisjoint(name for name, _, _ in cases) else " and passed on its good one"
print(f"negative_checks: PASS {len(cases)} cases, each check failed on its bad input with its own line{passing}")
