# ------------------------------------------------------------------
# rse_rf.toml  Sign-off of the derivative rse_rf
# ------------------------------------------------------------------

include = "signoff/rse_rf.limits.toml"
name    = "rse_rf"

# The derivative's copy with engineering change 3 (make eco3-src)
design  = "build/eco3/rse_rf/src/design.json"

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# files.synth is the patched RTL through the derivative's synthesis, the
# reference for equivalence with the changed layout
[files]
synth = "build/eco3/rse_rf/synth/rse.v"
def   = "build/eco3/rse_rf/flow/final.def"
gds   = "build/eco3/rse_rf/flow/final.gds"

# ------------------------------------------------------------------
# Change against the routed layout of rse_rf
# ------------------------------------------------------------------

# Engineering change 3 is wired onto spare cells of rse_rf by the
# held-wire route, which changes M1 to M5 and V1 to V4 alone
[frozen]
start  = "build/rf/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "engineering change 3 is a metal-only change on spare cells of rse_rf, in the masks of M1 to M5 and V1 to V4"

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

# The kit's SRAM models OR each write into the old word. Its model of the
# register file has one port and none of the macro's pins.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rf/sim/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Bench with gate checkers
# ------------------------------------------------------------------

# Release 1.5's testbench with checkers bound to every clock gate cell
# and macro of the derivative, the queue macro's read-after-write and
# stale-head checker among them
[[extra_bench]]
top      = "rse_gate_tb"
files    = ["build/eco3/rse_rf/src/tb/rse_tb.sv", "rf/tb/rse_gate_checks.sv",
            "build/eco3/rse_rf/src/tb/rse_saturation_checks.sv", "build/eco3/rse_rf/src/tb/rse_gate_tb.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=two_lane", "+test=lone", "+test=random +seed=1",
            "+test=model +cases=build/eco3/rse_rf/src/tests/cases/model_jobs.hex",
            "+test=conflicts", "+test=errors", "+test=stalls", "+test=core_reset", "+test=cfg_reset", "+test=both_resets"]

# A core reset on the edge of a drain's last transfer aborts the drain,
# and one on the next edge lets it complete (interface specification,
# sections 3 and 6)
[[extra_bench]]
top      = "rse_drain_reset_tb"
files    = ["build/eco3/rse_rf/src/tb/rse_drain_reset_tb.sv"]
plusargs = ["+case=all"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout flow"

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
# Targets
# ------------------------------------------------------------------

# Standard cells with the spare pool, against 1.5's 5,700 um2 with a
# third of its cells gone into the queue macro
[[goal]]
figure = "cell_area_um2"
max    = 4300

# Bound from the change's edit stage (make eco3-allowance-rse_rf): 21
# touched nets, of them 6 tie nets, and 3 (10%) for mends in metal
[[goal]]
figure = "nets_rerouted"
max    = 24

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make eco3-views copies them from the build of make handoff
[[rebuilt]]
committed = "views/rse_rf.lef"
built     = "build/eco3/rse_rf/handoff/rse.lef"

[[rebuilt]]
committed = "views/rse_rf_SS.lib"
built     = "build/eco3/rse_rf/handoff/rse_SS.lib"

[[rebuilt]]
committed = "views/rse_rf_TT.lib"
built     = "build/eco3/rse_rf/handoff/rse_TT.lib"

[[rebuilt]]
committed = "views/rse_rf_FF.lib"
built     = "build/eco3/rse_rf/handoff/rse_FF.lib"

[[rebuilt]]
committed = "views/rse_rf_spares.csv"
built     = "build/eco3/rse_rf/handoff/rse_spares.csv"
