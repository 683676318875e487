#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Equivalence of a feu netlist against the RTL
# -----------------------------------------------------------------------------

set -euo pipefail

netlist=$1
hints=$2
work_link=$3
file_list=$4
shift 4
parameters=("$@")

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs one level down.
mkdir -p "$work_link"
work=$(realpath "$work_link")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

cp -r "$hints" "$work/in/hints"

# The scan outputs carry chain data that the RTL ties low, so they leave both
# designs. The netlist copy keeps their drivers on internal wires.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+feu\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port and not port.startswith("scan_out")]
text = text[:header.start()] + "module feu (" + ", ".join(kept) + ");" + text[header.end():]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\])?\s*scan_out\s*;", r"wire \1 scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF

lib_args=()
lib_list=""
for lib in $SYNTH_LIBS; do
    lib_args+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

parameter_args=()
for parameter in "${parameters[@]}"; do
    parameter_args+=(-G "$parameter")
done

gatesyn ref --top feu "${lib_args[@]}" "${parameter_args[@]}"                \
    --remove-port scan_out                                                    \
    --findings "$work/in/findings.txt"                                        \
    -o "$work/in/ref.v"                                                       \
    $(cat "$file_list")

# An x in the RTL may take any value in the netlist only where the findings
# say that the RTL leaves one open.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# Only clk is a clock input. The bus clock is a gated branch of it, so the
# glitch rule on clocks is off. The gates that synthesis inferred stand for
# the enables of their registers.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'feu'
verilog_design2_top: 'feu'
liberty_files: [$lib_list]
mode:          replace
golden_x:      $golden_x
coarse_cells:  true
clock_gates:   as_enables
clock:         ['clk']
control_rule:  off
constants:     {scan_en: 0}
hints:         ['in/hints']
threads:       ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json:   'report.json'
log_file:      'equiv.log'
EOF

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

cd "$work"
exec eqcheck --config job.yaml
