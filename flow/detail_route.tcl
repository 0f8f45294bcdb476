# ------------------------------------------------------------------
# detail_route.tcl  Detailed routes, clean of the router's rules
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/11_global_route.odb $timing_corners
set ::clock_tree_built 1
read_constraints 12_detail_route $flow_sdc_file
setup_clock_session

# ------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------

# Detailed routing starts from global routes that nearly meet setup;
# a larger miss goes back to the earlier stages
estimate_parasitics -global_routing
foreach scene $session_corners {
    set slack [worst_slack -max -scene $scene]
    if {$slack < $route_setup_floor} {
        fail [format "setup misses by %.1f ps at %s on the global routes, more than %s ps" [expr {-$slack}] $scene [expr {-$route_setup_floor}]]
    }
}

# ------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------

set router_log $build_dir/logs/12_router.log
log_begin $router_log
set failed [catch {detailed_route -output_drc $build_dir/reports/12_route_drc.rpt -verbose 1} message]
log_end
if {$failed} { fail "detailed route: $message" }

set violations [drc_count 12_drc]
set antennas [check_antennas -report_file $build_dir/reports/12_antennas.rpt]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Wire by layer and vias, from the router's summary
set channel [open $router_log]
set summary [read $channel]
close $channel
set lengths [regexp -all -inline -line {^Total wire length on LAYER (\S+) = (\d+) um\.$} $summary]
if {![regexp -line {^Total number of vias = (\d+)\.$} $summary -> vias] || ![llength $lengths]} {
    fail "no wire summary in $router_log"
}

set channel [open $build_dir/reports/12_detail_route.rpt w]
puts $channel "drc_violations    $violations"
puts $channel "antennas          $antennas"
puts $channel "vias              $vias"
set total 0
foreach {line layer length} $lengths {
    if {!$length} continue
    puts $channel [format "wire_%-12s %d um" $layer $length]
    incr total $length
}
puts $channel "wire_total        $total um"
close $channel
puts [exec cat $build_dir/reports/12_detail_route.rpt]

if {$violations} { fail "$violations violations of the router's rules, see reports/12_drc.rpt" }
if {$antennas} { fail "$antennas antenna violations, see reports/12_antennas.rpt" }

save_stage 12_detail_route
