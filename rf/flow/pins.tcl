# ------------------------------------------------------------------
# pins.tcl  Ports on edges clear of the macros, clocks north
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/2_macros.odb

set block [ord::get_db_block]
lassign [die_box] dx0 dy0 dx1 dy1
lassign [core_box] cx0 cy0 cx1 cy1

# ------------------------------------------------------------------
# Edges beside macros
# ------------------------------------------------------------------

# No pins where a macro abuts an edge: their wires would have to climb
# over it
set excluded {}
set north_excluded {}
foreach {key master pattern} $macros {
    set box [[find_macro $key] getBBox]
    set x0 [format %.3f [expr {max($dx0, [um [$box xMin]] - $macro_halo)}]]
    set x1 [format %.3f [expr {min($dx1, [um [$box xMax]] + $macro_halo)}]]
    set y0 [format %.3f [expr {max($dy0, [um [$box yMin]] - $macro_halo)}]]
    set y1 [format %.3f [expr {min($dy1, [um [$box yMax]] + $macro_halo)}]]
    if {[um [$box yMax]] > $cy1 - $macro_channel_min} {
        lappend excluded -exclude top:$x0-$x1
        lappend north_excluded [list $x0 $x1]
    }
    if {[um [$box yMin]] < $cy0 + $macro_channel_min} { lappend excluded -exclude bottom:$x0-$x1 }
    if {[um [$box xMin]] < $cx0 + 2 * $macro_halo} { lappend excluded -exclude left:$y0-$y1 }
    if {[um [$box xMax]] > $cx1 - 2 * $macro_halo} { lappend excluded -exclude right:$y0-$y1 }
}

# ------------------------------------------------------------------
# Clocks and resets
# ------------------------------------------------------------------

# Centred on the north edge, or moved east or west just clear of a macro
# there, within 5% of the die width of the centre
set layer [[ord::get_db_tech] findLayer $pin_layer_ver]
set pitch [um [$layer getPitchX]]
set offset [um [$layer getOffset]]
set count [llength $pin_centre_ports]
set centre [expr {($dx0 + $dx1) / 2}]
set half [expr {($count - 1) / 2.0 * $pin_centre_pitch + $pitch}]
set first [expr {$centre - $half}]
set last [expr {$centre + $half}]
foreach span $north_excluded {
    lassign $span x0 x1
    if {$first >= $x1 || $last <= $x0} continue
    if {$x1 - $first < $last - $x0} {
        set centre [expr {$x1 + $half}]
    } else {
        set centre [expr {$x0 - $half}]
    }
    set first [expr {$centre - $half}]
    set last [expr {$centre + $half}]
}
if {abs($centre - ($dx0 + $dx1) / 2) + $half > 0.05 * ($dx1 - $dx0)} {
    fail [format "no room for the clock pins within 5%% of the north centre, group centred at %.3f um" $centre]
}
set index 0
foreach name $pin_centre_ports {
    if {[$block findBTerm $name] eq "NULL"} { fail "no port $name" }
    set x [expr {$centre + ($index - ($count - 1) / 2.0) * $pin_centre_pitch}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $pin_layer_ver -location [list $x $dy1] -force_to_die_boundary
    incr index
}
puts [format "clock and reset pins centred at %.3f um, the die centre at %.3f um" $centre [expr {($dx0 + $dx1) / 2}]]

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

proc by_index {left right} {
    set a [expr {[regexp {\[(\d+)\]$} $left -> index] ? $index : -1}]
    set b [expr {[regexp {\[(\d+)\]$} $right -> index] ? $index : -1}]
    if {$a != $b} { return [expr {$a - $b}] }
    return [string compare $left $right]
}

set grouped $pin_centre_ports
foreach {patterns edge from to order} $pin_groups {
    set names {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {$name ni $grouped} { lappend names $name }
    }
    if {![llength $names]} { fail "pin group $patterns matches no port" }
    lappend grouped {*}$names
    if {$edge in {left right}} {
        set low [expr {$dy0 + $from * ($dy1 - $dy0)}]
        set high [expr {$dy0 + $to * ($dy1 - $dy0)}]
    } else {
        set low [expr {$dx0 + $from * ($dx1 - $dx0)}]
        set high [expr {$dx0 + $to * ($dx1 - $dx0)}]
    }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
    if {$order eq "index"} {
        set_io_pin_constraint -pin_names [lsort -command by_index $names] -group -order
    }
}

set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $grouped} { lappend stray [$bterm getName] }
}
if {[llength $stray]} { fail "ports in no pin group: $stray" }

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_corner_keep {*}$excluded

# ------------------------------------------------------------------
# Pins of the committed abstract
# ------------------------------------------------------------------

# The parent has integrated the committed abstract, and the wire order
# above follows the netlist and placement, so every signal pin goes back
# to the layer and box that the abstract gives it
set kept 0
if {$pin_abstract ne ""} {
    if {![file exists $pin_abstract]} { fail "missing abstract $pin_abstract" }
    set channel [open $pin_abstract]
    set text [read $channel]
    close $channel
    set pattern {PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;}
    foreach {match name layer x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        if {[$block findBTerm $name] eq "NULL"} { fail "abstract pin $name is no port" }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr kept
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$kept != $signals} { fail "the abstract places $kept of $signals signal pins" }
    puts "$kept pins placed as $pin_abstract has them"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/3_pins.rpt w]
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            puts $report [format "%-24s %-3s %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
                [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    if {!$placed} { incr unplaced }
}
close $report
if {$unplaced} { fail "$unplaced ports have no pin" }

save_stage 3_pins
