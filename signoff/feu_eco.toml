# -----------------------------------------------------------------------------
# feu_eco.toml
# Sign-off configuration of release 1.1 (SWEEP_EMPTY ECO)
# -----------------------------------------------------------------------------

include = "signoff/feu.limits.toml"
design  = "eco/design.json"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

[files]
synth = "build/eco/syn/feu.v"
def   = "build/eco/route/final.def"
gds   = "build/eco/route/feu.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The project models write plainly, where the kit model ORs a write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the eight chains, so the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and the low two address bits are ignored"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The two registers of the change are the only new sinks of the clock tree.
[frozen]
start  = "build/route/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_level_sweep.record_seen_q*", "u_level_sweep.sweep_empty*"]
reason = "release 1.1 adds STATUS.SWEEP_EMPTY by a functional ECO on release 1.0's routed database; its two new registers join a leaf of the core clock tree"

# -----------------------------------------------------------------------------
# ECO goals
# -----------------------------------------------------------------------------

# Bounds derived in runs/r12_eco.rst section 3: the 20 cells of the netlist
# patch and five repair buffers; the 50 nets that the patch joins or makes,
# five for repair buffers and five for neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 25

[[goal]]
figure = "nets_rerouted"
max    = 60
