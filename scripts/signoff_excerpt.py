#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_excerpt.py
# Short excerpt of a sign-off report
# -----------------------------------------------------------------------------

import argparse
import json
import sys

FIGURES = [
    "synth_cells", "registers", "placed_cells", "die_width_um", "die_height_um",
    "core_area_um2", "cell_area_um2", "utilisation_pct", "wire_length_um",
    "router_violations", "drc_violations", "setup_slack_func_SS_ns",
    "hold_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns",
    "hold_slack_shift_FF_ns", "clock_arrival_clk_func_SS_ns", "power_mw",
    "macro_power_mw", "ir_drop_pct", "bench_updates_per_cycle",
    "bench_remote_latency_cycles", "bench_sweep_latency_cycles",
    "lines_percent", "branches_percent", "mutants_percent",
    "control_mutants_percent",
]

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--run", required=True, help="run name for the heading")
parser.add_argument("--commit", required=True, help="commit the run was made from")
arguments = parser.parse_args()

try:
    with open(arguments.report) as stream:
        report = json.load(stream)
    checks = report["checks"]
    figures = report["figures"]
    verdict = report["verdict"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"signoff_excerpt: cannot read {arguments.report}: {error}")

lines = [f"Sign-off excerpt, run {arguments.run}, commit {arguments.commit}",
         f"Written by scripts/signoff_excerpt.py from report.json", "",
         f"verdict: {verdict}", ""]

# Checks
for name, check in checks.items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    lines.append(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
    for item in items:
        if item.get("status") not in ("pass", "n/a"):
            lines.append(f"      {item['status']} {item['name']}: {item.get('text', '')}")

# Figures
lines.append("")
for name in FIGURES:
    if name not in figures:
        sys.exit(f"signoff_excerpt: figure {name} missing from {arguments.report}")
    value = figures[name]
    text = f"{value:.6g}" if isinstance(value, float) else str(value)
    lines.append(f"{name:32} {text}")

print("\n".join(lines))
