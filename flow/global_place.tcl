# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and first repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/6_scan_swap.odb
read_constraints 7_global_place

# Placement, spread where the routes would crowd: horizontal wires cross
# the macro columns on M6 alone, since the macros obstruct M1 to M4
global_placement -timing_driven -routability_driven -density $place_density

# First repair and timing
estimate_parasitics -placement
repair_design
global_connect

report_timing_summary $build_dir/reports/7_global_place.rpt
puts [exec head -12 $build_dir/reports/7_global_place.rpt]
puts [utilization_line]

save_stage 7_global_place
