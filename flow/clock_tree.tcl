# ------------------------------------------------------------------
# clock_tree.tcl  Clock trees and repair at the slow and fast corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/9_place.odb $timing_corners
read_constraints 10_clock_tree $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every switching port meets a buffer first. They are kept from the
# repairs, which would otherwise take some out again.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -buffer_cell $port_buffer
set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr port_buffers
}
puts "$port_buffers port buffers"

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Each gate is moved to the centre of the pins that it clocks, so that
# its own tree starts where that tree's root would stand. Gates behind
# other gates move first, their parents then centre on them.
proc gate_order {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {[llength [$net getBTerms]] ? 1 : 0}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [list [gate_order $inst] $inst] }
}
set moved 0.0
foreach item [lsort -integer -index 0 $gates] {
    set inst [lindex $item 1]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {!$loads} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {$sum_x / $loads - [$master getWidth] / 2}]
    set new_y [expr {$sum_y / $loads - [$master getHeight] / 2}]
    set moved [expr {$moved + [um [expr {abs($new_x - $x) + abs($new_y - $y)}]]}]
    $inst setLocation $new_x $new_y
}
detailed_placement
puts [format "clock gates moved %.0f um in all" $moved]

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The rule goes on the trunk nets below; the builder's own stays off
foreach {rule width spacing layers} $clock_ndr {
    create_ndr -name $rule -width [list $layers $width] -spacing [list $layers $spacing]
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none
report_cts -out_file $build_dir/reports/10_cts.rpt

# Trunks are the clock nets whose loads are all tree cells or gates
proc is_trunk {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set trunks 0
foreach net [$block getNets] {
    if {[is_trunk $net]} {
        assign_ndr -ndr [lindex $clock_ndr 0] -net [$net getName]
        incr trunks
    }
}
puts "non-default rule on $trunks trunk nets"

# ------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints 10_clock_tree_built $flow_sdc_file
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/10_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}
global_connect
if {[check_supply_pins]} { fail "supply pins off their nets" }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing $build_dir/reports/10_clock_tree_timing.rpt 10_clock_tree
puts [exec head -12 $build_dir/reports/10_clock_tree_timing.rpt]

# Latency at the registers, held to the limits at the slow corner. The
# builder takes the SRAM clock pins as leaves of the register tree, so
# each must lie near the registers' mean: a separate macro tree would
# clock them 150 ps or more apart. Offsets below that are timed like any
# other skew.
set report [open $build_dir/reports/10_clock_latency.rpt w]
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps spread_ps]
set strays {}
set over {}
foreach scene $session_corners {
    foreach clock {core_clk cfg_clk} {
        set figures [latency_figures [register_arrivals $clock $scene]]
        lassign $figures count low mean high spread
        puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $scene $count $low $mean $high $spread]
        if {$scene eq $corner && $high > [dict get $clock_latency_limits $clock]} {
            lappend over [format "%s %.1f ps" $clock $high]
        }
        if {$clock ne "core_clk"} continue
        foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "is_clock == 1"] {
            with_output_to_variable text { report_arrival -scene $scene $pin }
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { fail "no clock at [get_full_name $pin]" }
            puts $report [format "%-10s %-6s %-22s %9.1f %9.1f" "" $scene [get_full_name $pin] $early $late]
            if {abs(($early + $late) / 2 - $mean) > $sram_clock_offset} { lappend strays "[get_full_name $pin] at $scene" }
        }
    }
}
close $report
puts [exec cat $build_dir/reports/10_clock_latency.rpt]
if {[llength $strays]} { fail "SRAM clock pins outside the registers' arrivals: $strays" }
if {[llength $over]} { fail "insertion delay over the limit at $corner: [join $over {, }]" }

set channel [open $build_dir/reports/10_clock_tree_area.rpt w]
puts $channel [utilization_line]
close $channel
puts [utilization_line]

save_stage 10_clock_tree
