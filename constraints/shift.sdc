# ============================================================================
# shift.sdc  Scan shift mode constraints of rse
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# cfg_clk, shifted at the core rate with rising edges on core_clk's, so chains
# may cross between the two clocks
create_clock -name cfg_clk -period 5000 -waveform {0 2500} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free in this mode, so that its paths to every scan flop's
# SE pin and every clock gate's test pin are timed against its budget
# below, beside the chains from scan_in through every scan flop to scan_out.
# Its change between shift and capture is then timed at the test clock.

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# A BUFx4 at SS drives about 90 routed loads within the 320 ps slew limit
set_max_fanout 90 [current_design]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Every macro of the kit here, the SRAMs and the queue register file, has
# a typical view only, so each gets twice the derate. is_memory is tested
# first, so that synthesis reads no ref_name of a register it has not
# mapped yet.
set typical_macros [get_cells -hierarchical -filter "is_memory == 1 && ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers. Every port has
# 2000 ps outside the block in this mode.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# core_clk: operand fill, result drain and status
set core_inputs [get_ports {fill_valid fill_addr[*] fill_data[*] drain_ready}]
set core_outputs [get_ports {fill_ready drain_valid drain_data[*] done irq}]
set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# core_clk: reset and scan
set core_scan [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core -max 2000 $core_scan
set_input_delay  {*}$core -min 0    $core_scan
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[*]}]

# cfg_clk: AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                           s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                           s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                            s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$cfg -max 2000 $axi_inputs
set_input_delay  {*}$cfg -min 0    $axi_inputs
set_output_delay {*}$cfg -max 2000 $axi_outputs
set_output_delay {*}$cfg -min 0    $axi_outputs

# cfg_clk: reset
set_input_delay  {*}$cfg -max 2000 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg -min 0    [get_ports cfg_rst_n]
