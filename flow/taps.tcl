# ------------------------------------------------------------------
# taps.tcl  Well taps and end caps in every row
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/4_pdn.odb

set block [ord::get_db_block]
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# ------------------------------------------------------------------
# Reach along the wells
# ------------------------------------------------------------------

# A row shares its upper well with the row above and its lower well
# with the row below, so a point is served by a tap in its own row or
# in the neighbour on that side, within the same stretch of row
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covered {x0 y0 x1 y1} {
    foreach box $::blockages {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} { return 1 }
    }
    return 0
}

proc reach {x0 x1 positions} {
    set inside {}
    foreach x $positions {
        if {$x >= $x0 && $x <= $x1} { lappend inside $x }
    }
    set inside [lsort -integer $inside]
    if {![llength $inside]} { return Inf }
    set worst [expr {max([lindex $inside 0] - $x0, $x1 - [lindex $inside end])}]
    foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2.0)}]
    }
    return $worst
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit [expr {$tap_reach * [dbu]}]
set faults 0
set worst 0
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[covered $x0 $y0 $x1 $y1]} continue
    incr rows
    set own [expr {[dict exists $taps $y0] ? [dict get $taps $y0] : {}}]
    foreach neighbour [list [expr {$y0 + $row_height}] [expr {$y0 - $row_height}]] {
        set near [expr {[dict exists $taps $neighbour] ? [dict get $taps $neighbour] : {}}]
        set distance [reach $x0 $x1 [concat $own $near]]
        if {$distance > $limit} {
            if {$faults < 20} { puts "ERROR: row at ([um $x0], [um $y0]) reaches [um $distance] um from a tap" }
            incr faults
        } else {
            set worst [expr {max($worst, $distance)}]
        }
    }
}

# Report
set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    incr count
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}

set report [open $build_dir/reports/5_taps.rpt w]
puts $report "taps             $count"
puts $report "tap_area_um2     [format %.1f $area]"
puts $report "open_rows        $rows"
puts $report "worst_reach_um   [format %.2f [um $worst]]"
puts $report "reach_faults     $faults"
close $report
puts [exec cat $build_dir/reports/5_taps.rpt]
if {$faults} { fail "$faults well stretches beyond $tap_reach um of a tap" }
if {[check_supply_pins]} { fail "supply pins off their nets" }

save_stage 5_taps
