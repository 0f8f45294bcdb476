# ============================================================================
# func.sdc  Functional mode constraints of rse
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period 833 -waveform {0 416.5} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# cfg_clk, divided by two outside the block with rising edges on core_clk's,
# so both are timed together and every crossing gets one core_clk period
create_clock -name cfg_clk -period 1666 -waveform {0 833} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects the scan input of every flop and opens every clock gate, so
# it is held low to time the functional paths alone
set_case_analysis 0 [get_ports scan_en]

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
# Delays count from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# core_clk: operand fill
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay  {*}$core -max 400 $fill_inputs
set_input_delay  {*}$core -min 0   $fill_inputs
set_output_delay {*}$core -max 400 [get_ports fill_ready]
set_output_delay {*}$core -min 0   [get_ports fill_ready]

# core_clk: result drain
set_input_delay  {*}$core -max 450 [get_ports drain_ready]
set_input_delay  {*}$core -min 0   [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$core -max 450 $drain_outputs
set_output_delay {*}$core -min 0   $drain_outputs

# core_clk: status
set_output_delay {*}$core -max 550 [get_ports {done irq}]
set_output_delay {*}$core -min 0   [get_ports {done irq}]

# core_clk: reset and scan. scan_en is held low in this mode, so its delay
# serves only the layout flow, which frees it (flow.sdc).
set core_half [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core -max 416.5 $core_half
set_input_delay  {*}$core -min 0   $core_half
set_output_delay {*}$core -max 416.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# cfg_clk: AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                           s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                           s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                            s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$cfg -max 1000 $axi_inputs
set_input_delay  {*}$cfg -min 0    $axi_inputs
set_output_delay {*}$cfg -max 1000 $axi_outputs
set_output_delay {*}$cfg -min 0    $axi_outputs

# cfg_clk: reset
set_input_delay  {*}$cfg -max 833  [get_ports cfg_rst_n]
set_input_delay  {*}$cfg -min 0    [get_ports cfg_rst_n]
