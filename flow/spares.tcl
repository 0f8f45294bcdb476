# ------------------------------------------------------------------
# spares.tcl  Spare cell groups at their planned points
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/8_scan_stitch.odb
source $spare_plan_file

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

# A spare flop is a sink of the leaf that clocks most flops around its
# group, behind the same gate or free-running, so that it stops with the
# logic beside it. On free-running core_clk throughout, the 127 spare
# flops each took a branch of their own into the gated regions and cost
# 0.45 mW at full load, three times the plan's estimate, which left the
# lanes 66.1% of full-load power (run R021).
set flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [clock_of $net] eq ""} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $net]
}
if {![llength $flops]} { fail "no clocked scan flops in the stitched database" }

# Clock net for a group: the one of most flops within the lanes' reach,
# else that of the nearest flop
proc group_clock {x y} {
    set reach [expr {round([lindex $::spare_reach 1] * [dbu])}]
    set votes {}
    set nearest ""
    set nearest_distance Inf
    foreach flop $::flops {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance <= $reach} { dict incr votes $net }
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set best $nearest
    set most 0
    dict for {net count} $votes {
        if {$count > $most} {
            set best $net
            set most $count
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# The cells of a group fill two rows that meet at the planned point,
# the widest first into the shorter row. They go onto legal sites clear
# of the taps and are set FIRM at once: legalised with the rest, a group
# spread over up to six rows as the logic around it took its sites.
set kinds {}
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name for the spare $kind" }
    lappend kinds [list $kind $master [$master getWidth]]
}
set kinds [lsort -integer -decreasing -index 2 $kinds]

# Fixed cells by row, so that a group's run of cells clears the taps
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Left end of a run of cells nearest to the one wanted, on sites of the
# row and clear of fixed cells
proc free_start {row wanted length} {
    set box [$row getBBox]
    set taken [expr {[dict exists $::fixed [$box yMin]] ? [dict get $::fixed [$box yMin]] : {}}]
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set start [expr {$wanted + $sign * $step * $::site_width}]
            if {$start < [$box xMin] || $start + $length > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {$start < [lindex $span 1] && [lindex $span 0] < $start + $length} { set clear 0; break }
            }
            if {$clear} { return $start }
        }
    }
    fail [format "no free run of %.3f um near %.3f um in row %s" [um $length] [um $wanted] [$row getName]]
}

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
    }
    fail [format "no row at %.3f %.3f um" [um $x] [um $y]]
}

set counts {}
set created 0
foreach {number x_um y_um unit} $spare_groups {
    set prefix [format spare_g%03d $number]
    set x [expr {round($x_um * [dbu])}]
    set boundary [expr {round($y_um * [dbu])}]
    set rows [list [expr {$boundary - $row_height}] $boundary]
    set lengths {0 0}
    set placed {{} {}}
    foreach item $kinds {
        lassign $item kind master width
        set side [expr {[lindex $lengths 1] < [lindex $lengths 0] ? 1 : 0}]
        lset placed $side [concat [lindex $placed $side] [list $item]]
        lset lengths $side [expr {[lindex $lengths $side] + $width}]
    }

    # The tie net may not take the tie cell's name, which a netlist
    # reader refuses for a wire and a cell in one module
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set clock_net [group_clock $x $boundary]
    set clock [clock_of $clock_net]
    set gated [expr {[llength [$clock_net getBTerms]] ? "free-running" : "gated"}]

    foreach side {0 1} {
        set y [lindex $rows $side]
        set row [row_at $x $y]
        set origin [[$row getBBox] xMin]
        set left [expr {$x - [lindex $lengths $side] / 2}]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        set left [free_start $row $left [lindex $lengths $side]]
        dict lappend fixed $y [list $left [expr {$left + [lindex $lengths $side]}]]
        foreach item [lindex $placed $side] {
            lassign $item kind master width
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            set left [expr {$left + $width}]
            incr created
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "tielo"} {
                    $iterm connect $tie_net
                } elseif {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            # Repair must leave the gates and ties alone. The flop stays
            # free of it, since the tree builder stops at a fixed sink.
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        }
    }
    $tie_net setDoNotTouch 1
    dict incr counts $unit
    dict lappend clocks "$clock, $gated" $number
}
global_connect
if {[check_supply_pins]} { fail "supply pins off their nets" }

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/8_spares.rpt w]
puts $report "[expr {[llength $spare_groups] / 4}] groups, $created cells"
dict for {unit count} $counts { puts $report [format "  %-28s %4d groups" $unit $count] }
dict for {clock numbers} $clocks { puts $report [format "  flops on %-26s %4d" $clock [llength $numbers]] }
close $report
puts [exec cat $build_dir/reports/8_spares.rpt]

save_stage 8_spares
