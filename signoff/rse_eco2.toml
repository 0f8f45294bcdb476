# ------------------------------------------------------------------
# rse_eco2.toml  Sign-off of engineering change 2 (release 1.5)
# ------------------------------------------------------------------

include = "signoff/rse_eco2.limits.toml"
name    = "rse_eco2"

# Release 1.5's copy with engineering change 3 (make eco3-src)
design  = "build/eco3/rse_eco2/src/design.json"

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# files.synth is the patched RTL through the release's synthesis script,
# the reference for equivalence with the changed layout
[files]
synth = "build/eco3/rse_eco2/synth/rse.v"
def   = "build/eco3/rse_eco2/flow/final.def"
gds   = "build/eco3/rse_eco2/flow/final.gds"

# ------------------------------------------------------------------
# Change against the 1.4 routed layout
# ------------------------------------------------------------------

# The base layers of release 1.4 stay: the same cells in the same
# places, fill and spares included. Release 1.5's change and engineering
# change 3 on it are held-wire routes that change M1 to M5 and V1 to V4
# alone, so every layer from V5 up is kept.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.5 and engineering change 3 are metal-only changes on spare cells of release 1.4, in the masks of M1 to M5 and V1 to V4"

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
# Bench with gate checkers
# ------------------------------------------------------------------

# The patched testbench runs again with checkers bound to every clock
# gate cell and SRAM macro, to the four flops of the saturation status,
# and to the resets' clear of the saturation flag, which the ports
# cannot show. It also asserts that scan_en stays low, which the
# layout's multicycle paths from scan_en rest on.
[[extra_bench]]
top      = "rse_gate_tb"
files    = ["build/eco3/rse_eco2/src/tb/rse_tb.sv", "build/eco3/rse_eco2/src/tb/rse_gate_checks.sv",
            "build/eco3/rse_eco2/src/tb/rse_saturation_checks.sv", "build/eco3/rse_eco2/src/tb/rse_gate_tb.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=two_lane", "+test=lone", "+test=random +seed=1",
            "+test=model +cases=build/eco3/rse_eco2/src/tests/cases/model_jobs.hex",
            "+test=conflicts", "+test=errors", "+test=stalls", "+test=core_reset", "+test=cfg_reset", "+test=both_resets"]

# A core reset on the edge of a drain's last transfer aborts the drain,
# and one on the next edge lets it complete (interface specification,
# sections 3 and 6)
[[extra_bench]]
top      = "rse_drain_reset_tb"
files    = ["build/eco3/rse_eco2/src/tb/rse_drain_reset_tb.sv"]
plusargs = ["+case=all"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout flow; the change's two flops join them in metal"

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
# Release targets
# ------------------------------------------------------------------

# Release 1.4's standard-cell area target, spares included
[[goal]]
figure = "cell_area_um2"
max    = 5700

# Release 1.5's bound of 62, set before its route from its edit stage's
# plan (make eco2-allowance, run R024), and 26 for engineering change 3
# from its own (make eco3-allowance-rse_eco2): 23 touched nets, of them 8
# tie nets, and 3 (10%) for mends in metal
[[goal]]
figure = "nets_rerouted"
max    = 88

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The pins and outline are those of release 1.4, so its LEF stands. The
# timing views and the spare list of 1.5 have names of their own, so
# that release 1.4's stay as they are.
[[rebuilt]]
committed = "views/rse.lef"
built     = "build/eco3/rse_eco2/handoff/rse.lef"

[[rebuilt]]
committed = "views/rse_eco2_SS.lib"
built     = "build/eco3/rse_eco2/handoff/rse_SS.lib"

[[rebuilt]]
committed = "views/rse_eco2_TT.lib"
built     = "build/eco3/rse_eco2/handoff/rse_TT.lib"

[[rebuilt]]
committed = "views/rse_eco2_FF.lib"
built     = "build/eco3/rse_eco2/handoff/rse_FF.lib"

[[rebuilt]]
committed = "views/rse_eco2_spares.csv"
built     = "build/eco3/rse_eco2/handoff/rse_spares.csv"
