# ------------------------------------------------------------------
# congestion_image.tcl  Congestion map of the placed layout's routes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The router's database is no input of the picture tool, so the routes
# are made again from the DEF with the same adjustments
set def $build_dir/9_route_trial.def
if {![file exists $def]} { fail "missing $def" }
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $def] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $def
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

# The heat map is filled only inside the viewer, which runs off screen
set width [env_or IMAGE_WIDTH 1600]
set picture [env_or IMAGE_OUT $build_dir/9_congestion.png]
proc draw_congestion {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::dump_heatmap Routing $::build_dir/reports/9_congestion_map.csv
    save_image -width $::width $::build_dir/9_congestion.part.png
}
file delete -force $build_dir/9_congestion.part.png $build_dir/reports/9_congestion_map.csv
gui::show draw_congestion false
if {![file exists $build_dir/9_congestion.part.png]} { fail "no picture written" }
file rename -force $build_dir/9_congestion.part.png $picture

# Share of the gcells by their worst layer's usage, outside the macros
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set channel [open $build_dir/reports/9_congestion_map.csv]
gets $channel
set counts {0 0 0 0}
set cells 0
set worst 0.0
while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set inside 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set inside 1; break }
    }
    if {$inside} continue
    incr cells
    set worst [expr {max($worst, $value)}]
    foreach limit {50 70 90 100} index {0 1 2 3} {
        if {$value > $limit} { lset counts $index [expr {[lindex $counts $index] + 1}] }
    }
}
close $channel
set report [open $build_dir/reports/9_congestion_map.rpt w]
puts $report "gcells outside the macros  $cells"
puts $report [format "worst usage               %.1f%%" $worst]
foreach limit {50 70 90 100} count $counts {
    puts $report [format "over %3d%%                 %d (%.2f%%)" $limit $count [expr {100.0 * $count / max(1, $cells)}]]
}
close $report
puts [exec cat $build_dir/reports/9_congestion_map.rpt]
