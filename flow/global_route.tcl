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

# ------------------------------------------------------------------
# Descriptor registers
# ------------------------------------------------------------------

# The descriptor loads from the shadow registers into the iterators and
# REC launch on cfg_clk and capture on core_clk at the same edge. At the
# fast corner the latest core_clk flops trail the earliest cfg_clk flops
# by about 36 ps, which took 690 hold buffers in release 1.1. Buffers
# ahead of the clock pins of the shadow gate and of the gate above the
# registers that load the shadows delay both alike, so the shadow loads
# keep their balance. The hold deficit moves onto the write data into
# those registers, where repair meets it once ahead of the fan-out. The
# delay is set here on the global routes: core_clk's tree reads about
# 20 ps later at FF than the placement's estimate, and cfg_clk's 3 ps.
proc descriptor_slacks {} {
    estimate_parasitics -global_routing
    set holds [find_timing_paths -from $::descriptor_cells -to [get_clocks core_clk] -path_delay min \
        -scenes [lindex $::timing_corners end] -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]
    set worst_hold [expr {[llength $holds] ? [get_property [lindex $holds 0] slack] : $::hold_margin}]
    set setup [find_timing_paths -from $::descriptor_cells -to [get_clocks core_clk] -path_delay max \
        -scenes $::corner -group_path_count 1]
    set worst_setup [get_property [lindex $setup 0] slack]
    set latest [lindex [latency_figures [register_arrivals cfg_clk $::corner]] 3]
    return [list [llength $holds] $worst_hold $worst_setup $latest]
}

set descriptor_cells [get_cells $descriptor_registers]
if {![llength $descriptor_cells]} { fail "no registers match $descriptor_registers" }
set late_pins {}
foreach pattern $descriptor_gates {
    set pin [get_pins $pattern/CLK]
    if {[llength $pin] != 1} { fail "expected one clock gate at $pattern" }
    lappend late_pins [get_full_name $pin]
}
set late_master [lindex $cts_buffers 0]
set report [open $build_dir/reports/11_descriptor_clock.rpt w]
puts $report "[llength $descriptor_cells] descriptor registers, gates delayed: [join $descriptor_gates {, }]"
puts $report [format "%7s %12s %14s %15s %15s" buffers hold_ends worst_hold_ps worst_setup_ps cfg_latest_ps]
set figures [descriptor_slacks]
puts $report [format "%7d %12d %14.1f %15.1f %15.1f" 0 {*}$figures]
for {set step 1} {$step <= $descriptor_delay_buffers && [lindex $figures 0]} {incr step} {
    set added {}
    foreach pin $late_pins {
        set cell [get_cells -of_objects [get_pins $pin]]
        regsub -all {[^A-Za-z0-9]} [get_full_name $cell] _ name
        set inst [$block findInst [get_full_name $cell]]
        set buffer_name clkbuf_late_${name}_$step
        insert_buffer -buffer_cell $late_master -load_pins [get_pins $pin] -location [lmap value [$inst getLocation] {um $value}] \
            -buffer_name $buffer_name -net_name clknet_late_${name}_$step
        set buffer [net_driver [[$inst findITerm CLK] getNet]]
        if {$buffer eq "" || ![string match ${late_master}* [[$buffer getMaster] getName]]} {
            fail "no buffer ahead of [get_full_name $cell] after insertion"
        }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        lappend added $buffer
    }
    set next [descriptor_slacks]
    # Setup of the loads at the slow corner and cfg_clk's insertion limit bound the delay
    if {[lindex $next 2] < $setup_margin || [lindex $next 3] > [dict get $clock_latency_limits cfg_clk]} {
        foreach buffer $added {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $buffer} continue
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        puts $report [format "%7d %12d %14.1f %15.1f %15.1f  taken out again" $step {*}$next]
        set figures [descriptor_slacks]
        break
    }
    set figures $next
    puts $report [format "%7d %12d %14.1f %15.1f %15.1f" $step {*}$figures]
}
close $report
puts [exec cat $build_dir/reports/11_descriptor_clock.rpt]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Links between flops of two gated branches took 853 hold buffers in
# release 1.1. Each chain is ordered again, within runs of nearby flops,
# so that its links run from later to earlier clocks. This is done here
# rather than behind the tree, and hold is first repaired here too,
# because the arrivals on the global routes differ from the placement's
# estimate by leaf: an order made on that estimate took more scan-link
# hold buffers on the routes than the stitched one.
set scan_stage 11
set scan_parasitics -global_routing
set scan_parasitics_text "from the global routes"
source [file join [file dirname [info script]] scan_reorder.tcl]

repair_design
repair_setup $setup_margin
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
