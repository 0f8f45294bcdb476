# ------------------------------------------------------------------
# floorplan.tcl  Fixed outline, rows and tracks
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

# The outline is fixed, so a changed netlist moves the utilization
# only. Taps are estimated per row for the starting figure.
lassign $core_area x0 y0 x1 y1
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_margin margin_x margin_y
if {abs($x0 - $die_x0 - $margin_x) > 1e-6 || abs($die_x1 - $x1 - $margin_x) > 1e-6 ||
    abs($y0 - $die_y0 - $margin_y) > 1e-6 || abs($die_y1 - $y1 - $margin_y) > 1e-6} {
    fail "core_area is not die_area less core_margin"
}
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set rows [expr {round($height / $row_height)}]
if {abs($rows * $row_height - $height) > 1e-6} { fail "core height $height is not a whole number of rows" }
set taps [expr {$rows * (ceil($width / $tap_distance) + 2)}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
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
puts $report "die_um           [format {%.3f x %.3f} [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]"
puts $report "rows             [llength [$block getRows]]"
puts $report "utilization_pct  [format %.2f [expr {100 * $utilization}]] starting, target [format %.0f [expr {100 * $start_utilization}]]"
close $report
puts [exec cat $build_dir/reports/1_floorplan.rpt]

save_stage 1_floorplan 1
