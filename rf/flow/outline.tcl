# ------------------------------------------------------------------
# outline.tcl  Outline of the specification's rule from the netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

if {![file exists $netlist]} { fail "missing netlist $netlist" }
set flavors [netlist_flavors $netlist]
read_lef $platform_dir/lef/$tech_lef
foreach flavor $flavors { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_libraries $flavors
read_verilog $netlist
link_design $top

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set tech_site NULL
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set tech_site $found; break }
}
if {$tech_site eq "NULL"} { fail "no site $site in the libraries" }
set site_width [um [$tech_site getWidth]]
set row_height [um [$tech_site getHeight]]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Smallest step of whole sites and rows at the aspect
set best {}
for {set rows 1} {$rows <= 100 && $best eq ""} {incr rows} {
    for {set sites 1} {$sites <= 1000} {incr sites} {
        if {abs($rows * $row_height - $core_aspect * $sites * $site_width) < 1e-6} {
            set best [list $sites $rows]
            break
        }
    }
}
if {$best eq ""} { fail "no whole rows and sites give an aspect of $core_aspect" }
lassign $best step_sites step_rows
set step_width [expr {$step_sites * $site_width}]
set step_height [expr {$step_rows * $row_height}]

# Taps estimated per row, as the floorplan stage reports them
proc outline_use {steps} {
    set width [expr {$steps * $::step_width}]
    set height [expr {$steps * $::step_height}]
    set rows [expr {round($height / $::row_height)}]
    set taps [expr {$rows * (ceil($width / $::tap_distance) + 2)}]
    set used [expr {$::cell_area + $::macro_area + $taps * $::tap_area}]
    return [list $width $height $taps [expr {$used / ($width * $height)}]]
}

# The step nearest the starting utilization, from either side
set steps 1
while {[lindex [outline_use $steps] 3] > $start_utilization} { incr steps }
if {$steps > 1 && abs([lindex [outline_use [expr {$steps - 1}]] 3] - $start_utilization) <
                  abs([lindex [outline_use $steps] 3] - $start_utilization)} {
    incr steps -1
}
lassign [outline_use $steps] width height taps utilization
lassign $core_margin margin_x margin_y
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

# ------------------------------------------------------------------
# Operand row
# ------------------------------------------------------------------

# The macros at the south edge from west to east, with the least gap
# between neighbours: a channel where either faces the other, two halos
# where they stand back to back, nothing at a core edge
proc master_width {key} {
    foreach {name master pattern} $::macros {
        if {$name eq $key} { return [um [[[ord::get_db] findMaster $master] getWidth]] }
    }
    fail "macro $key is not in the settings"
}

set row {}
foreach {key x_rule y_rule} $macro_places {
    if {[lindex $y_rule 0] eq "south"} { lappend row $key }
}
set ordered {}
foreach {key x_rule y_rule} $macro_places {
    if {$key in $row && [lindex $x_rule 0] eq "west"} { lappend ordered $key }
}
while {[llength $ordered] < [llength $row]} {
    set last [lindex $ordered end]
    set next ""
    foreach {key x_rule y_rule} $macro_places {
        if {$key in $row && [lindex $x_rule 0] eq "after" && [lindex $x_rule 1] eq $last} { set next $key }
    }
    if {$next eq ""} {
        foreach {key x_rule y_rule} $macro_places {
            if {$key in $row && [lindex $x_rule 0] eq "east"} { set next $key }
        }
    }
    if {$next eq "" || $next in $ordered} { fail "the south row $row is no chain from the west edge" }
    lappend ordered $next
}

set needed 0.0
set terms {}
foreach {key x_rule y_rule} $macro_places {
    if {$key eq [lindex $ordered 0] && [llength $x_rule] > 1 && [lindex $x_rule 1] > 0} {
        set needed [lindex $x_rule 1]
        lappend terms [format %.2f $needed]
    }
}
set channels 0
foreach key $ordered right [concat [lrange $ordered 1 end] {{}}] {
    set needed [expr {$needed + [master_width $key]}]
    lappend terms [format %.2f [master_width $key]]
    if {$right eq ""} break
    if {[dict get $macro_sides $key] eq "east" || [dict get $macro_sides $right] eq "west"} {
        set gap $macro_channel_min
        incr channels
    } else {
        set gap [expr {2 * $macro_halo}]
    }
    set needed [expr {$needed + $gap}]
    lappend terms [format %.2f $gap]
}
set spare_width [expr {$width - $needed}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/outline.rpt w]
puts $report "netlist              $netlist"
puts $report "cells                $cells"
puts $report "cell_area_um2        [format %.1f $cell_area]"
puts $report "macro_area_um2       [format %.1f $macro_area]"
puts $report "taps_estimate        [format %.0f $taps] ([format %.1f [expr {$taps * $tap_area}]] um2)"
puts $report "utilization_pct      [format %.2f [expr {100 * $utilization}]] starting, target [format %.0f [expr {100 * $start_utilization}]]"
puts $report "core_um              [format {%.3f x %.3f} $width $height] (height to width [format %.4f [expr {$height / $width}]])"
puts $report "die_um               [format {%.3f x %.3f} [lindex $die 2] [lindex $die 3]] ([format %.1f [expr {[lindex $die 2] * [lindex $die 3]}]] um2)"
puts $report ""
puts $report "operand_row          $ordered"
puts $report "operand_row_um       [format %.2f $needed] = [join $terms { + }]"
puts $report "core_width_um        [format %.3f $width]"
puts $report "operand_row_spare_um [format %.3f $spare_width] ([expr {$spare_width >= 0 ? "fits" : "does not fit"}])"
if {$channels} {
    puts $report "channel_um           [format %.3f [expr {$macro_channel_min + $spare_width / $channels}]] each if the spare width goes to the $channels channels"
}
puts $report ""
puts $report "set die_area          {[format {%.3f %.3f %.3f %.3f} {*}$die]}"
puts $report "set core_area         {[format {%.3f %.3f %.3f %.3f} {*}$core]}"
close $report
puts [exec cat $build_dir/reports/outline.rpt]
if {$spare_width < 0} { fail "the operand row needs [format %.2f $needed] um of a [format %.3f $width] um core" }
