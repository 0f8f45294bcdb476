# ------------------------------------------------------------------
# rse_eco1.toml  Sign-off of engineering change 1 (release 1.1)
# ------------------------------------------------------------------

include = "signoff/rse_eco1.limits.toml"
name    = "rse_eco1"

# The patched copy that make eco-src writes: RTL, bench and model
design  = "build/eco/src/design.json"

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# files.synth is the patched RTL synthesized with the release's script,
# the reference for equivalence with the changed layout
[files]
synth = "build/eco/synth/rse.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------
# Change against the 1.0 routed layout
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional change on the routed layout of release 1.0, whose pins, outline and cells stay where they are"

# Bounds set before the change's routes from the patch and the counted
# allowances of runs/ R011: 52 patch cells, 2 hold buffers on each of
# the 8 new scan links and 1 on the core_clk to cfg_clk path, 252 sites
# left to the refill; 136 nets whose pins the patch changes, 67 more
# with M1 or M2 wires over the sites taken out, and 21 (10%) for rip-up
[[goal]]
figure = "cells_added"
max    = 313

[[goal]]
figure = "nets_rerouted"
max    = 224

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's model ORs each write into the old word
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout flow; the change's four flops join them"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to cfg_clk flops"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp", "s_axil_bresp[0]"]
reason = "reads always answer OKAY, and writes answer OKAY or SLVERR, so these bits stay low"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a field above bit 24"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The pins and outline are those of release 1.0, so its LEF stands
[[rebuilt]]
committed = "views/rse.lef"
built     = "build/eco/handoff/rse.lef"

[[rebuilt]]
committed = "views/rse_eco1_SS.lib"
built     = "build/eco/handoff/rse_SS.lib"

[[rebuilt]]
committed = "views/rse_eco1_TT.lib"
built     = "build/eco/handoff/rse_TT.lib"

[[rebuilt]]
committed = "views/rse_eco1_FF.lib"
built     = "build/eco/handoff/rse_FF.lib"
