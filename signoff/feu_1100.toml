# -----------------------------------------------------------------------------
# feu_1100.toml
# Sign-off configuration of the 1.1 GHz speed grade
# -----------------------------------------------------------------------------

include = "signoff/feu_1100.limits.toml"
design  = "design_feu_1100.json"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

[files]
synth = "build/feu_1100/syn/feu.v"
def   = "build/feu_1100/route/final.def"
gds   = "build/feu_1100/route/feu.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/feu_1100/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/feu_1100/shift.sdc"]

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

# The grade is placed, clocked and routed afresh at 909 ps, so its placement
# and clock tree are its own and are not compared.
[frozen]
start  = "build/route/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade must drop into the tile of the 1.0 GHz grade, so it keeps release 1.0's ports, pins, pin order and outline; its placement and clock tree are laid out afresh for 909 ps and are not kept"
