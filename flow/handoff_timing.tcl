# ------------------------------------------------------------------
# handoff_timing.tcl  Liberty timing model of the block at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set final_odb   $::env(HANDOFF_ODB)
set final_spef  $::env(HANDOFF_SPEF)
set view_corner $::env(HANDOFF_CORNER)
set view_sdc    $::env(HANDOFF_SDC)
set lib_out     $::env(HANDOFF_LIB)

# One corner in the session: with several loaded, every view took the
# slow corner's clock-to-output, which hides hold misses at the parent
open_stage $final_odb [list $view_corner]
set ::clock_tree_built 1
read_spef $final_spef
read_constraints view_$view_corner $view_sdc

# ------------------------------------------------------------------
# Block timing
# ------------------------------------------------------------------

set report $build_dir/reports/view_$view_corner.rpt
report_tns > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_latency >> $report

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

write_timing_model -library_name rse_$view_corner -cell_name $top $lib_out.part
file rename -force $lib_out.part $lib_out
