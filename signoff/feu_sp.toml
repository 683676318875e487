# -----------------------------------------------------------------------------
# feu_sp.toml
# Sign-off configuration of the tape-out base with spare cells
# -----------------------------------------------------------------------------

include = "signoff/feu_sp.limits.toml"
design  = "eco/design.json"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

[files]
synth = "build/feu_sp/syn/feu.v"
def   = "build/feu_sp/route/final.def"
gds   = "build/feu_sp/route/feu.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/feu_sp/shift.sdc"]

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
# Drop-in against release 1.0
# -----------------------------------------------------------------------------

# The tape-out base is placed, clocked and routed afresh with spare cells
# among the logic, so its placement and clock tree are its own.
[frozen]
start  = "build/route/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the tape-out base must drop into the tile of release 1.0, so it keeps release 1.0's ports, pins, pin order and outline; it is laid out afresh with spare-cell groups placed among the logic before the clock tree, which also hangs the spare flops and takes buffers in place of delay cells at its leaves, so placement and clock tree are not kept"
