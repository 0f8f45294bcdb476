# ------------------------------------------------------------------
# rse_rf.toml  Sign-off of the derivative rse_rf
# ------------------------------------------------------------------

include = "signoff/rse_rf.limits.toml"
name    = "rse_rf"

# Release 1.5's copy with the queue store laid over it (make rf-src)
design  = "build/rf/src/design.json"

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rf/synth/rse.v"
def   = "build/rf/flow/final.def"
gds   = "build/rf/flow/final.gds"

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
files    = ["build/rf/src/tb/rse_tb.sv", "rf/tb/rse_gate_checks.sv",
            "build/rf/src/tb/rse_saturation_checks.sv", "build/rf/src/tb/rse_gate_tb.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=two_lane", "+test=lone", "+test=random +seed=1",
            "+test=model +cases=build/rf/src/tests/cases/model_jobs.hex",
            "+test=conflicts", "+test=errors", "+test=stalls", "+test=core_reset", "+test=cfg_reset", "+test=both_resets"]

# A core reset on the edge of a drain's last transfer aborts the drain,
# and one on the next edge lets it complete (interface specification,
# sections 3 and 6)
[[extra_bench]]
top      = "rse_drain_reset_tb"
files    = ["build/rf/src/tb/rse_drain_reset_tb.sv"]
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

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make rf-views copies them from the build of make rf-handoff
[[rebuilt]]
committed = "views/rse_rf.lef"
built     = "build/rf/handoff/rse.lef"

[[rebuilt]]
committed = "views/rse_rf_SS.lib"
built     = "build/rf/handoff/rse_SS.lib"

[[rebuilt]]
committed = "views/rse_rf_TT.lib"
built     = "build/rf/handoff/rse_TT.lib"

[[rebuilt]]
committed = "views/rse_rf_FF.lib"
built     = "build/rf/handoff/rse_FF.lib"

[[rebuilt]]
committed = "views/rse_rf_spares.csv"
built     = "build/rf/handoff/rse_spares.csv"
