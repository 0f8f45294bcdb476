# ------------------------------------------------------------------
# eco1.tcl  Saturation status patched into the 1.0 routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set release_db [env_or RELEASE_DB build/flow/final.odb]
set release_chains [env_or RELEASE_CHAINS build/flow/8_scan_chains.txt]
set patch_file [env_or ECO_PATCH eco/netlist.tcl]

# New registers are scan flops of the 1.0 kind, and filler and decap
# cells are taken out this far beyond each new cell's width
set eco_scan_flop      SDFHx1_ASAP7_75t_R
set eco_fill_reach_um  0.6
open_stage $release_db $timing_corners
set ::clock_tree_built 1
read_constraints eco1 $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] eco1_places.tcl]
global_route -start_incremental -allow_congestion

# Every 1.0 instance stays where it is; only new cells move
set release_insts {}
foreach inst [$block getInsts] {
    dict set release_insts [$inst getName] [$inst getPlacementStatus]
}
set channel [open $build_dir/eco1_release_insts.txt w]
puts $channel [join [dict keys $release_insts] \n]
close $channel

# Names without escapes, as the patch gives them
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc release_inst {name} {
    set key [string map {\\ {}} $name]
    if {[dict exists $::by_name $key]} { return [dict get $::by_name $key] }
    # Registers carry the suffix that synthesis gave them
    set found {}
    foreach candidate [dict keys $::by_name] {
        if {[string first "$key\$_" $candidate] == 0} { lappend found $candidate }
    }
    if {[llength $found] != 1} { fail "patch: [llength $found] 1.0 registers named $key" }
    return [dict get $::by_name [lindex $found 0]]
}

# ------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------

set new_insts {}
set new_flops {}
set touched_nets {}
set anchors {}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "patch: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "patch: [$inst getName]/$pin is not connected" }
    return $net
}

# A net of the patch: qn: and d: name a 1.0 register's pin net, as the
# 1.0 layout had it before any rewiring
proc patch_net {name} {
    if {[dict exists $::anchors $name]} { return [dict get $::anchors $name] }
    if {[regexp {^(qn|d):(.*)$} $name -> kind register]} {
        set net [pin_net [release_inst $register] [string toupper $kind]]
    } else {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    }
    dict set ::anchors $name $net
    return $net
}

proc new_cell {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { fail "patch: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { fail "patch: cannot create $name" }
    foreach {pin net_name} $connections {
        set net [patch_net $net_name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "patch: $master has no pin $pin" }
        $iterm connect $net
        dict set ::touched_nets [$net getName] 1
    }
    lappend ::new_insts $inst
    return $inst
}

# A new register: a scan flop on the clock net of a 1.0 neighbour
proc new_flop {name neighbour d qn} {
    set clock [pin_net [release_inst $neighbour] CLK]
    set inst [new_cell $name $::eco_scan_flop [list D $d QN $qn]]
    [$inst findITerm CLK] connect $clock
    dict set ::touched_nets [$clock getName] 1
    lappend ::new_flops $inst $neighbour
}

proc rewire {register pin net_name} {
    set inst [release_inst $register]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set ::touched_nets [$old getName] 1
    $iterm disconnect
    set net [patch_net $net_name]
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

source $patch_file

puts "patch: [llength $new_insts] cells, [expr {[llength $new_flops] / 2}] of them registers, [dict size $anchors] nets named"

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------

# Each new cell goes to the mean of the pins it connects to, found by
# repeated averaging from its register's neighbour
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {inst neighbour} $new_flops {
    lassign [inst_center [release_inst $neighbour]] x y
    dict set target [$inst getName] [list $x $y]
}
foreach inst $new_insts {
    if {![dict exists $target [$inst getName]]} {
        lassign [inst_center [release_inst [lindex $new_flops 1]]] x y
        dict set target [$inst getName] [list $x $y]
    }
}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::target [$inst getName]]} { return [dict get $::target [$inst getName]] }
    return [inst_center $inst]
}

# A new flop is drawn to the 1.0 flop whose clock net it shares
set neighbour_weight 4
set flop_neighbour {}
foreach {inst neighbour} $new_flops { dict set flop_neighbour [$inst getName] [release_inst $neighbour] }

set clock_nets {}
foreach {inst neighbour} $new_flops { dict set clock_nets [[[$inst findITerm CLK] getNet] getName] 1 }

for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[dict exists $clock_nets [$net getName]]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_point $other] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
        }
        if {[dict exists $flop_neighbour [$inst getName]]} {
            lassign [inst_center [dict get $flop_neighbour [$inst getName]]] x y
            set xs [expr {$xs + $neighbour_weight * $x}]
            set ys [expr {$ys + $neighbour_weight * $y}]
            incr count $neighbour_weight
        }
        if {$count} { dict set target [$inst getName] [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]] }
    }
}

# Each new cell takes the nearest run of filler and decap cells wide
# enough for it, widest cells first
set removed_fill [place_on_fill $new_insts $target]
puts "places: [dict size $removed_fill] filler and decap cells taken out"

legalize_new $release_insts
set moved {}
foreach inst $new_insts {
    lassign [dict get $target [$inst getName]] x y
    lassign [inst_center $inst] cx cy
    lappend moved [expr {abs($cx - $x) + abs($cy - $y)}]
}
puts [format "places: largest move from the target %.2f um" [um [tcl::mathfunc::max {*}$moved]]]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Each new flop joins the chain of the nearest 1.0 flop on its own clock
# net, just ahead of it: that flop's scan input feeds the new one, whose
# output feeds that flop. Both sit on one leaf, so the link adds no
# lockup latch.
set chain_lines {}
set channel [open $release_chains]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend chain_lines $line }
}
close $channel

set stitched {}
set scan_links {}
foreach {inst neighbour} $new_flops {
    set clock [[$inst findITerm CLK] getNet]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        if {[lsearch -exact $stitched [$other getName]] >= 0} continue
        set si [[$other findITerm SI] getNet]
        if {$si eq "NULL"} continue
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "scan: no 1.0 flop on the clock net of [$inst getName]" }
    set link [[$best findITerm SI] getNet]
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect $enable
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    foreach net [list $link $enable [[$inst findITerm QN] getNet]] { dict set touched_nets [$net getName] 1 }
    lappend stitched [$best getName]
    lappend scan_links [$inst getName] [$best getName] [$clock getName]

    # The chain listing gains the flop ahead of its neighbour
    set key [string map {\\ {}} [$best getName]]
    set position -1
    for {set i 0} {$i < [llength $chain_lines]} {incr i} {
        lassign [lindex $chain_lines $i] chain kind name
        if {[string map {\\ {}} $name] eq $key} { set position $i; break }
    }
    if {$position < 0} { fail "scan: [$best getName] is in no chain of $release_chains" }
    lassign [lindex $chain_lines $position] chain kind name
    set chain_lines [linsert $chain_lines $position "$chain $kind [$inst getName]"]
    puts [format "scan: %s joins chain %s ahead of %s, %.1f um away" [$inst getName] $chain [$best getName] [um $best_distance]]
}
set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel

# ------------------------------------------------------------------
# Global routes of the touched nets
# ------------------------------------------------------------------

# Wires of every net that gained or lost a pin are taken out and
# routed again; the rest keep theirs
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "routes: touched net $name is gone" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_connect
global_route -end_incremental -allow_congestion

set channel [open $build_dir/reports/eco1_patch.rpt w]
puts $channel "cells_added        [llength $new_insts]"
puts $channel "registers_added    [expr {[llength $new_flops] / 2}]"
puts $channel "nets_touched       $rerouted"
puts $channel "fill_taken_out     [dict size $removed_fill]"
puts $channel "largest_move_um    [format %.2f [um [tcl::mathfunc::max {*}$moved]]]"
close $channel
set channel [open $build_dir/eco1_nets.txt w]
puts $channel [join [lsort [dict keys $touched_nets]] \n]
close $channel
set channel [open $build_dir/eco1_removed_fill.txt w]
dict for {name master} $removed_fill { puts $channel "$name $master" }
close $channel
set channel [open $build_dir/eco1_links.txt w]
foreach {flop next clock} $scan_links { puts $channel "$flop $next $clock" }
close $channel
set channel [open $build_dir/eco1_cells.txt w]
foreach inst $new_insts { puts $channel "[$inst getName] [[$inst getMaster] getName]" }
close $channel
puts [exec cat $build_dir/reports/eco1_patch.rpt]
save_stage eco1_patch
