# ------------------------------------------------------------------
# scan_stitch.tcl  Eight balanced chains ordered by gate and location
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/7_global_place.odb

set block [ord::get_db_block]
lassign $scan_flop_map plain scan

# Clock gate behind a clock pin, or the clock port for a free-running flop
proc gate_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

set domains {}
foreach clock $scan_clocks { dict set domains $clock {} }
foreach inst [$block getInsts] {
    if {![string match ${scan}* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_of $clock_net]
    if {![dict exists $domains $clock]} { fail "[$inst getName] is clocked from '$clock', not by $scan_clocks" }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { fail "[$inst getName] is already stitched" }
    # Free-running flops form a group each
    set gate [gate_of $clock_net]
    if {$gate eq ""} { set gate [$inst getName] }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gate]
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

# Flops behind one clock gate follow one another, since a link between
# two gates' branches sees their skew: with chains ordered by location
# alone, 6,274 links joined different gates and every hold buffer on a
# scan input sat on one of them. The gates' groups run up and down
# strips of the core that hold half a chain each, so that chains start
# and end at the south edge beside their pins. The clocks follow one
# another and the chains cut the whole run into equal lengths: only a
# chain that spans two clocks gets a lockup latch.
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }
set half [expr {max(1, $total / (2 * $scan_chains))}]
set order {}
set links 0
dict for {clock flops} $domains {
    set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
    # A gate's flops that lie in several strips form a group in each, so
    # that no link runs across a macro column
    set groups {}
    foreach flop $flops {
        set strip [expr {[lsearch -sorted -integer -bisect $xs [lindex $flop 1]] / $half}]
        dict lappend groups [list $strip [lindex $flop 3]] $flop
    }
    set keyed {}
    dict for {key members} $groups {
        lassign $key strip gate
        set sum_y 0
        foreach flop $members { incr sum_y [lindex $flop 2] }
        set y [expr {$sum_y / [llength $members]}]
        set sign [expr {$strip % 2 ? -1 : 1}]
        lappend keyed [list $strip [expr {$sign * $y}] $gate $members]
    }
    # Tcl's sort is stable: by height in the strip, then by strip. Inside
    # a group each flop is followed by the nearest one left, from the flop
    # nearest the end of the previous group.
    set at_x 0
    set at_y 0
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $group strip height gate members
        incr links
        while {[llength $members]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach flop $members {
                set distance [expr {abs([lindex $flop 1] - $at_x) + abs([lindex $flop 2] - $at_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $members $best] inst at_x at_y
            set members [lreplace $members $best $best]
            lappend order [list $strip $height $inst $clock $at_x $at_y]
        }
    }
}
puts "scan: $links groups of flops behind one gate or free-running"

if {$total < $scan_chains} { fail "$total scan flops for $scan_chains chains" }
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# A net that drives no pin and no port is removed with its driver, and
# so on back through the driver's inputs
proc remove_dead_cone {net} {
    if {[llength [$net getBTerms]]} { return }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        puts "scan: removed [$driver getName] ([[$driver getMaster] getName]) behind [$net getName]"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_cone $input }
}

# Chains and their report
set lockup_master [[ord::get_db] findMaster $scan_lockup]
if {$lockup_master eq "NULL"} { fail "no lockup cell $scan_lockup" }
set listing [open $build_dir/8_scan_chains.txt w]
set report [open $build_dir/reports/8_scan_chains.rpt w]
set columns "%-6s %8s[string repeat { %10s} [llength $scan_clocks]] %8s %10s"
puts $report [format $columns chain flops {*}$scan_clocks lockups wire_um]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "no ports for chain $chain" }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_port connect $net
    }

    set previous ""
    set lockups 0
    set wire 0
    set counts {}
    foreach member $members {
        lassign $member strip height inst clock x y
        dict incr counts $clock
        if {$previous ne ""} {
            lassign $previous pinst pclock px py
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
            if {$clock ne $pclock} {
                # Latch on the launching flop's clock, open while it is low
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$pinst findITerm CLK] getNet]
                $latch setLocation {*}[$pinst getLocation]
                $latch setPlacementStatus PLACED
                set net [output_net $latch Q]
                incr lockups
                puts $listing "$chain lockup [$latch getName]"
            }
        }
        [$inst findITerm SI] connect $net
        puts $listing "$chain $clock [$inst getName]"
        set net [output_net $inst QN]
        set previous [list $inst $clock $x $y]
    }

    # Scan output off its tie-off. The tie cell and the port buffer that
    # synthesis put behind it are removed with their nets, since a net
    # left with the port's name would drive the port a second time.
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        remove_dead_cone $tied
    }
    $out_port connect $net

    set split [lmap clock $scan_clocks { expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0} }]
    puts $report [format $columns $chain $length {*}$split $lockups [format %.1f [um $wire]]]
}
close $listing
close $report
global_connect
puts [exec cat $build_dir/reports/8_scan_chains.rpt]

save_stage 8_scan_stitch
