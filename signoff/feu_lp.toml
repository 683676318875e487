# -----------------------------------------------------------------------------
# feu_lp.toml
# Sign-off configuration of the power-recovered 1.0 GHz layout
# -----------------------------------------------------------------------------

include = "signoff/feu_lp.limits.toml"
design  = "eco/design.json"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

[files]
synth = "build/feu_lp/syn/feu.v"
def   = "build/feu_lp/route/final.def"
gds   = "build/feu_lp/route/feu.gds"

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
# Drop-in against release 1.0
# -----------------------------------------------------------------------------

# The layout is placed, clocked and routed afresh to recover the standard
# cells' power and area: the chains are ordered by the clock tree, which is
# sized anew, so its placement and clock tree are its own and are not compared.
[frozen]
start  = "build/route/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the power-recovered layout must drop into the tile of release 1.0, so it keeps release 1.0's ports, pins, pin order and outline; its cells are placed afresh and its clock tree and scan chains are rebuilt in the order of the tree to cut the standard cells' power and area, so placement and clock tree are not kept"
