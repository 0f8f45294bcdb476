# ------------------------------------------------------------------
# rse_eco2.limits.toml  Warbler-RSE ECO 2 sign-off limits
# ------------------------------------------------------------------

# The limits of rse at the 1.2 GHz grade, unchanged: engineering change
# 2 is a metal-only change on the routed layout of release 1.4.

kind = "block"
kit  = "asap7"

# Speed grade of release 1.3: core_clk at 1.2 GHz (833 ps) at SS and
# cfg_clk its divide-by-two. The port budgets stay in picoseconds, since
# they are the neighbours' own clock-to-output and wire. Release 1.2 is
# the 1.0 GHz part.

# Ceiling at twice the planned 24,000 standard cells, because
# synthesis settings alone move the count by about half. The plan first
# estimated 48,000; the full function at six queues synthesizes to about
# half of that, so the planned size was corrected to the measured count.
cells = 48000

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
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2 }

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

# Die fixed at RTL freeze: 123.66 x 185.49 um, height to width 1.5:1 at
# 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max    = 22938
