# ------------------------------------------------------------------
# floorplan.tcl  Outline, rows and tracks sized from the netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------

if {![file exists $netlist]} { fail "missing netlist $netlist" }
set flavors [netlist_flavors $netlist]
read_lef $platform_dir/lef/$tech_lef
foreach flavor $flavors { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_libraries $flavors
read_verilog $netlist
link_design $top
setup_session 0
read_constraints 1_floorplan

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

# Smallest step of sites and rows at the aspect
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

# Outline nearest the target, with taps estimated per row
proc outline_use {steps} {
    set width [expr {$steps * $::step_width}]
    set height [expr {$steps * $::step_height}]
    set rows [expr {round($height / $::row_height)}]
    set taps [expr {$rows * (ceil($width / $::tap_distance) + 2)}]
    set used [expr {$::cell_area + $::macro_area + $taps * $::tap_area}]
    return [list $width $height $taps [expr {$used / ($width * $height)}]]
}

set steps 1
while {[lindex [outline_use $steps] 3] > $core_utilization} { incr steps }
if {$steps > 1 && abs([lindex [outline_use [expr {$steps - 1}]] 3] - $core_utilization) <
                  abs([lindex [outline_use $steps] 3] - $core_utilization)} {
    incr steps -1
}
lassign [outline_use $steps] width height taps utilization

# Die, core, rows and tracks
lassign $core_margin x0 y0
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set die [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]]
initialize_floorplan -site $site -die_area $die -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/1_floorplan.rpt w]
puts $report "netlist          $netlist"
puts $report "constraints      $sdc_file"
puts $report "flavors          $flavors"
puts $report "cells            $cells"
puts $report "cell_area_um2    [format %.1f $cell_area]"
puts $report "macro_area_um2   [format %.1f $macro_area]"
puts $report "taps_estimate    [format %.0f $taps]"
puts $report "core_um          [format {%.3f x %.3f} $width $height]"
puts $report "die_um           [format {%.3f x %.3f} [lindex $die 2] [lindex $die 3]]"
puts $report "rows             [llength [$block getRows]]"
puts $report "utilization_pct  [format %.2f [expr {100 * $utilization}]]"
close $report
puts [exec cat $build_dir/reports/1_floorplan.rpt]

save_stage 1_floorplan 1
