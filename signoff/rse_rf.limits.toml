# ------------------------------------------------------------------
# rse_rf.limits.toml  Warbler-RSE register-file derivative limits
# ------------------------------------------------------------------

# The derivative rse_rf has the function of release 1.5 with the
# recurrence queues in one two-port register file macro. It keeps the
# limits of rse at the 1.2 GHz grade, with its own cell ceiling and the
# register file's power for the drop analysis, and the outline fixed at
# its RTL freeze.

kind = "block"
kit  = "asap7"

# Speed grade of release 1.3: core_clk at 1.2 GHz (833 ps) at SS and
# cfg_clk its divide-by-two. The port budgets stay in picoseconds, since
# they are the neighbours' own clock-to-output and wire. Release 1.2 is
# the 1.0 GHz part.

# Ceiling at twice the derivative's estimate of about 16,500 standard
# cells (release 1.5's 23,991 less the queues' 7,971, plus the queue
# store), because synthesis settings alone move the count by about half
cells = 33000

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# The register file reads and writes in every cycle at 1.2 GHz on half
# the bits of a 256x64 bank, taken above that bank's figure
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeregfile_128x64 = 1.5 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.060]

# ------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["drain_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["done", "irq"]
modes     = ["func"]
output_ns = [0.0, 0.550]

# Resets and scan outputs in functional mode: half their clock
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------
# Ports, scan shift mode
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Sustained workload, eight lanes, loaded banks, start to done
[[goal]]
figure = "bench_macs_per_cycle"
min    = 7.9

# Lone distance-1 recurrence: one result per loop latency
[[goal]]
figure = "bench_lone_cycles_per_result"
max    = 10

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Die fixed at the derivative's RTL freeze: 115.02 x 172.53 um, height to
# width 1.5:1 at 54% starting utilization of its own synthesized netlist
[[goal]]
figure = "die_area_um2"
max    = 19845
