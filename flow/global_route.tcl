# ------------------------------------------------------------------
# global_route.tcl  Global routes, antennas and timing on the routes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/10_clock_tree.odb $timing_corners
set ::clock_tree_built 1
read_constraints 11_global_route $flow_sdc_file
setup_clock_session

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The sliver that the grid leaves between stacked macros gets no global
# routes below M5: the router counted its few M4 tracks, sent horizontal
# wires through it and overflowed there. An obstruction would do the same
# but breaks spacing to the macros' corner pins.
set block [ord::get_db_block]
foreach {key master pattern} $macros {
    set box [[find_macro $key] getBBox]
    foreach {other omaster opattern} $macros {
        set obox [[find_macro $other] getBBox]
        set gap [expr {[$obox yMin] - [$box yMax]}]
        if {$gap <= 0 || [um $gap] >= $macro_stack_sliver} continue
        if {[$obox xMin] >= [$box xMax] || [$box xMin] >= [$obox xMax]} continue
        set region [list [um [expr {max([$box xMin], [$obox xMin])}]] [um [$box yMax]] \
                         [um [expr {min([$box xMax], [$obox xMax])}]] [um [$obox yMin]]]
        foreach layer $macro_obstructed_layers {
            if {$layer eq "M1"} continue
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}

# Overflow of a route, from the total line of its last congestion table
proc route {name args} {
    set log $::build_dir/logs/$name.grt.log
    log_begin $log
    set failed [catch {global_route {*}$args} message]
    log_end
    if {$failed} { fail "global route: $message" }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text]
    if {![llength $totals]} { fail "no congestion table in $log" }
    lassign [lrange $totals end-2 end] horizontal vertical total
    # Edges over the adjusted capacity may still have free tracks, which
    # the detailed router uses; only an edge short of tracks is overflow
    set short [regexp -all -inline -line {GRT-9038\] Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short} $text]
    if {[llength $short]} {
        set short [lindex $short end]
    } elseif {$total == 0 || [regexp {GRT-9010\][^\n]*all have free tracks} $text]} {
        set short 0
    } else {
        fail "no count of edges short of tracks in $log"
    }
    return [list total $total horizontal $horizontal vertical $vertical short $short]
}

# ------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------

set overflow [route 11_first -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/11_congestion.rpt]
puts "overflow of the first route: $overflow"
if {[dict get $overflow short]} { fail "global route overflows: $overflow, see reports/11_congestion.rpt" }

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

set antennas [check_antennas -report_file $build_dir/reports/11_antennas.rpt]
if {$antennas} {
    repair_antennas -ratio_margin $antenna_margin
    set antennas [check_antennas -report_file $build_dir/reports/11_antennas.rpt]
    if {$antennas} { fail "$antennas antenna violations after repair" }
}

# ------------------------------------------------------------------
# Timing on the routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/11_global_route_estimate.rpt 11_global_route
puts [exec head -9 $build_dir/reports/11_global_route_estimate.rpt]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/11_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}
global_route -end_incremental -allow_congestion

# The repaired netlist is routed afresh, which takes seconds here and
# leaves one congestion table for the whole design
set overflow [route 11_final -allow_congestion -verbose -congestion_report_file $build_dir/reports/11_congestion_final.rpt]
if {[dict get $overflow short]} { fail "global route overflows after repair: $overflow" }
global_connect
if {[check_supply_pins]} { fail "supply pins off their nets" }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/11_global_route_timing.rpt 11_global_route
puts [exec head -12 $build_dir/reports/11_global_route_timing.rpt]

set channel [open $build_dir/reports/11_global_route.rpt w]
puts $channel "overflow          [dict get $overflow total] over the adjusted capacity, [dict get $overflow short] edges short of tracks"
puts $channel "antennas          $antennas"
puts $channel [utilization_line]
close $channel
puts [exec cat $build_dir/reports/11_global_route.rpt]

write_guides $build_dir/11_global_route.guide
save_stage 11_global_route
