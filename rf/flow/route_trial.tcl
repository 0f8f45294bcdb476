# ------------------------------------------------------------------
# route_trial.tcl  Global routes of the placed layout, by layer
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/9_place.odb
read_constraints 9_route_trial

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------

# The clock nets route as signals here, since no tree is built yet
set log $build_dir/logs/9_route_trial.grt.log
log_begin $log
set failed [catch {global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/9_congestion.rpt} message]
log_end
if {$failed} { fail "global route: $message" }
set channel [open $log]
set text [read $channel]
close $channel

# The last congestion table, one line a layer and the total
set tables [regexp -all -indices -line {^Layer\s+Resource\s+Demand\s+Usage} $text]
if {![llength $tables]} { fail "no congestion table in $log" }
set table [string range $text [lindex [lindex $tables end] 0] end]
set lines {}
foreach line [split $table \n] {
    if {[regexp {^(M\d+|Total)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+\s*$} $line]} { lappend lines $line }
    if {[string match Total* $line]} break
}
if {![llength $lines] || ![string match Total* [lindex $lines end]]} { fail "congestion table of $log not understood" }
regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [lindex $lines end] -> usage horizontal vertical total
# Edges short of tracks, on the first routes and after the last round
set first [regexp -inline {GRT-9038\] Overflow of the first routes: (\d+) tracks on \d+ gcell edges, (\d+) edges short} $text]
set first [expr {[llength $first] ? "[lindex $first 1] tracks, [lindex $first 2] edges short" : "none"}]
set rounds [regexp -all -inline {GRT-9038\] Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short} $text]
set short [expr {[llength $rounds] ? [lindex $rounds end] : 0}]

# ------------------------------------------------------------------
# Timing on the routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/9_route_trial_timing.rpt

# Worst setup slack into and out of each macro
proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return none }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set macro_slacks {}
foreach {key master pattern} $macros {
    set name [[find_macro $key] getName]
    lappend macro_slacks [format "%-6s into %8s  out of %8s" $key \
        [worst_slack -to [get_cells $name]] [worst_slack -from [get_cells $name]]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/9_route_trial.rpt w]
puts $report "layer   resource  demand  usage  overflow h / v / total"
foreach line $lines { puts $report $line }
puts $report ""
puts $report "worst setup slack at SS on the routes, ps"
foreach line $macro_slacks { puts $report $line }
puts $report ""
puts $report "usage_pct        $usage"
puts $report "overflow_total   $total"
puts $report "first_routes     $first"
puts $report "edges_short      $short"
set length [regexp -all -inline {Total wirelength: ([0-9.]+) um} $text]
puts $report "wire_length_um   [expr {[llength $length] ? [lindex $length end] : "not reported"}]"
close $report
puts [exec cat $build_dir/reports/9_route_trial.rpt]
puts [exec head -10 $build_dir/reports/9_route_trial_timing.rpt]

save_stage 9_route_trial 1
