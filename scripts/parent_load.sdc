# ============================================================================
# parent_load.sdc  Parent clocks and ports around one rse instance
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name cfg_clk  -period 2000 -waveform {0 1000} [get_ports cfg_clk]

# Propagated, so that the block's insertion delay reaches its arcs; the
# parent itself has no tree
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# No external delay, so that the reports give the block's own figures.
# The hold checks at the inputs then fail by about the block's insertion
# delay, which the parent's tree, balanced to the block's, makes up.
set core_inputs  [get_ports {fill_valid fill_addr[*] fill_data[*] drain_ready core_rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {fill_ready drain_valid drain_data[*] done irq scan_out[*]}]
set cfg_inputs   [get_ports -filter "direction == input" {s_axil_* cfg_rst_n}]
set cfg_outputs  [get_ports -filter "direction == output" {s_axil_*}]

set_input_delay  0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_input_delay  0 -clock cfg_clk  $cfg_inputs
set_output_delay 0 -clock cfg_clk  $cfg_outputs

# The largest load that the integration notes allow
set_load 4 [all_outputs]
