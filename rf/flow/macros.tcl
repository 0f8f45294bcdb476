# ------------------------------------------------------------------
# macros.tcl  Operand row, result pair and queue macro, keep-outs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
lassign [core_box] cx0 cy0 cx1 cy1
lassign [die_box] dx0 dy0
lassign $macro_grid grid_x grid_y

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$origin + $steps * $step}]
}

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------

# Each master is mirrored or not by where its own pins lie, so that its
# pins face the side the settings give
set boxes {}
foreach {key x_rule y_rule} $macro_places {
    set inst [find_macro $key]
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    lassign $x_rule how reference gap
    switch $how {
        west    { set x [snap [expr {$cx0 + $reference}] $cx0 $grid_x up] }
        east    { set x [snap [expr {$cx1 - $width}] $cx0 $grid_x down] }
        after   {
            if {![dict exists $boxes $reference]} { fail "macro $key follows $reference, which is not placed before it" }
            set x [snap [expr {[lindex [dict get $boxes $reference] 2] + $gap}] $cx0 $grid_x up]
        }
        default { fail "macro $key: no x rule $x_rule" }
    }
    lassign $y_rule how reference gap
    switch $how {
        south   { set y [snap $cy0 $dy0 $grid_y up] }
        north   { set y [snap [expr {$cy1 - $height}] $dy0 $grid_y down] }
        above   {
            if {![dict exists $boxes $reference]} { fail "macro $key stands above $reference, which is not placed before it" }
            set y [snap [expr {[lindex [dict get $boxes $reference] 3] + $gap}] $dy0 $grid_y up]
        }
        default { fail "macro $key: no y rule $y_rule" }
    }
    set orient [expr {[master_pin_side $master] eq [dict get $macro_sides $key] ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set boxes $key [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
if {[dict size $boxes] != [llength $macros] / 3} { fail "[dict size $boxes] of [expr {[llength $macros] / 3}] macros have a place" }

if {[check_macros]} { fail "macro placement" }

# Free channel on each pin edge
foreach {key master pattern} $macros {
    set box [[find_macro $key] getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {[pin_side [find_macro $key]] eq "east"} {
        set strip [list $x1 $y0 [expr {$x1 + $macro_channel_min}] $y1]
    } else {
        set strip [list [expr {$x0 - $macro_channel_min}] $y0 $x0 $y1]
    }
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx0 < $cx0 || $sx1 > $cx1} { fail "macro $key has no $macro_channel_min um channel inside the core" }
    foreach {other omaster opattern} $macros {
        set obox [[find_macro $other] getBBox]
        if {$sx0 < [um [$obox xMax]] && [um [$obox xMin]] < $sx1 && $sy0 < [um [$obox yMax]] && [um [$obox yMin]] < $sy1} {
            fail "macro $other lies in the pin channel of $key"
        }
    }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Halos closed to placement

foreach {key master pattern} $macros {
    set box [[find_macro $key] getBBox]
    create_blockage -region [list \
        [expr {max($cx0, [um [$box xMin]] - $macro_halo)}] [expr {max($cy0, [um [$box yMin]] - $macro_halo)}] \
        [expr {min($cx1, [um [$box xMax]] + $macro_halo)}] [expr {min($cy1, [um [$box yMax]] + $macro_halo)}]]
}

# Row pieces too short for a tap are closed to placement, merged into
# one blockage for each run of rows of the same extent
set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [expr {[$box xMax] - [$box xMin]}]] >= $tap_row_min} continue
    dict lappend short [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set blocked 0
dict for {span heights} $short {
    lassign $span x0 x1
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] y0 y1
    foreach height [lrange $heights 1 end] {
        lassign $height low high
        if {$low > $y1} {
            create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]]
            incr blocked
            set y0 $low
        }
        set y1 $high
    }
    create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]]
    incr blocked
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/2_macros.rpt w]
foreach {key master pattern} $macros {
    set inst [find_macro $key]
    set box [$inst getBBox]
    puts $report [format "%-4s %-24s %-16s %-3s %9.3f %9.3f %9.3f %9.3f  pins %s" $key [$inst getName] $master \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [pin_side $inst]]
}
puts $report "short row blockages  $blocked"
puts $report "rows                 [llength [$block getRows]]"
close $report
puts [exec cat $build_dir/reports/2_macros.rpt]

save_stage 2_macros
