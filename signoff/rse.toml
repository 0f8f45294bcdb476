# ------------------------------------------------------------------
# rse.toml  Sign-off configuration of the rse block
# ------------------------------------------------------------------

include = "signoff/rse.limits.toml"

# Release 1.4's sources with engineering change 3 (make eco3-src)
design  = "build/eco3/rse/src/design.json"

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# files.synth is the patched RTL through the release's synthesis script,
# the reference for equivalence with the changed layout
[files]
synth = "build/eco3/rse/synth/rse.v"
def   = "build/eco3/rse/flow/final.def"
gds   = "build/eco3/rse/flow/final.gds"

# ------------------------------------------------------------------
# Change against the 1.4 routed layout
# ------------------------------------------------------------------

# Engineering change 3 is wired onto spare cells of release 1.4 by the
# held-wire route, which changes M1 to M5 and V1 to V4 alone
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "engineering change 3 is a metal-only change on spare cells of release 1.4, in the masks of M1 to M5 and V1 to V4"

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

# The testbench runs again with checkers bound to every clock gate cell
# and SRAM macro, which hold each gate to the specification's section 4.2,
# to the four flops of the saturation status, and to the resets' clear of
# the saturation flag, which the ports cannot show. It also asserts that
# scan_en stays low, which the layout's multicycle paths from scan_en
# rest on. The main bench may not reach inside the design, so these run here.
[[extra_bench]]
top      = "rse_gate_tb"
files    = ["build/eco3/rse/src/tb/rse_tb.sv", "build/eco3/rse/src/tb/rse_gate_checks.sv",
            "build/eco3/rse/src/tb/rse_saturation_checks.sv", "build/eco3/rse/src/tb/rse_gate_tb.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=two_lane", "+test=lone", "+test=random +seed=1",
            "+test=model +cases=build/eco3/rse/src/tests/cases/model_jobs.hex",
            "+test=conflicts", "+test=errors", "+test=stalls", "+test=core_reset", "+test=cfg_reset", "+test=both_resets"]

# A core reset acting on the edge of a drain's last transfer aborts the
# drain, and one acting on the next edge lets it complete (interface
# specification, sections 3 and 6). The main bench does not place a reset
# on these edges, so this bench does, with the last edge t in both cfg_clk
# phases.
[[extra_bench]]
top      = "rse_drain_reset_tb"
files    = ["build/eco3/rse/src/tb/rse_drain_reset_tb.sv"]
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
# Release targets
# ------------------------------------------------------------------

# Release 1.3 at 1.2 GHz: at most 5,700 um2 of standard cells, against
# release 1.2's 5,406.7 um2 at 1.0 GHz
[[goal]]
figure = "cell_area_um2"
max    = 5700

# Bound from the change's edit stage (make eco3-allowance-rse): 21
# touched nets, of them 6 tie nets, and 3 (10%) for mends in metal
[[goal]]
figure = "nets_rerouted"
max    = 24

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make eco3-views copies them from the build of make handoff
[[rebuilt]]
committed = "views/rse.lef"
built     = "build/eco3/rse/handoff/rse.lef"

[[rebuilt]]
committed = "views/rse_SS.lib"
built     = "build/eco3/rse/handoff/rse_SS.lib"

[[rebuilt]]
committed = "views/rse_TT.lib"
built     = "build/eco3/rse/handoff/rse_TT.lib"

[[rebuilt]]
committed = "views/rse_FF.lib"
built     = "build/eco3/rse/handoff/rse_FF.lib"

[[rebuilt]]
committed = "views/rse_spares.csv"
built     = "build/eco3/rse/handoff/rse_spares.csv"
