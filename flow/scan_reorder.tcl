# ------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock arrival
# ------------------------------------------------------------------

# Sourced by the global route stage once the routes stand, before the
# repairs, with scan_stage and scan_parasitics set

set block [ord::get_db_block]
set scan_dbu [dbu]
set scan_fast [lindex $timing_corners end]
set scan_slow [lindex $timing_corners 0]
set scan_scenes [list $scan_fast $scan_slow]

# ------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------

# Setup repair behind the tree puts inverter pairs on some links, so the
# links pass inverters as well as the stitching's buffers
proc scan_passes {inst} {
    foreach pattern [concat $::scan_passthrough INV*] {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Scan inputs and output ports that a net reaches through the buffers
# that repair put on the links, as {port name} or {pin iterm}
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        # Repair may have resized a lockup latch, so its drive is left out
        set lockup [regsub {x[0-9p]+_} [[$inst getMaster] getName] x_]
        if {$pin eq "SI" || ($lockup eq [regsub {x[0-9p]+_} $::scan_lockup x_] && $pin eq "D")} {
            lappend found [list pin $iterm]
        } elseif {[scan_passes $inst]} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
        }
    }
    return $found
}

# Instance that launches onto a scan input, behind those buffers
proc scan_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![scan_passes $driver]} { return $driver }
        set net [[input_iterm $driver] getNet]
    }
    return ""
}

# Chain from its scan_in to its scan_out: {clock flop} and {lockup latch}
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm "$::scan_in_port\[$chain\]"]
    set out_name "$::scan_out_port\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} { fail "chain $chain has no $::scan_in_port net" }
    set net [$in_port getNet]
    set items {}
    set seen {}
    while {1} {
        set loads [scan_loads $net]
        if {![llength $loads]} { fail "chain $chain stops after [llength $items] cells, short of $out_name" }
        if {[llength $loads] > 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[[lindex $load 1] getInst] getName]}
            }]
            fail "chain $chain after [llength $items] cells: [llength $loads] scan loads ($names)"
        }
        lassign [lindex $loads 0] type load
        if {$type eq "port"} {
            if {$load ne $out_name} { fail "chain $chain ends at $load, not at $out_name" }
            return $items
        }
        set inst [$load getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} { fail "chain $chain passes $name twice" }
        dict set seen $name 1
        if {[[$load getMTerm] getName] eq "D"} {
            lappend items [list lockup $name]
            set net [[$inst findITerm Q] getNet]
        } else {
            if {![info exists ::scan_clock($name)]} { fail "chain $chain: no clock arrives at $name" }
            lappend items [list $::scan_clock($name) $name]
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} { fail "chain $chain stops at $name" }
    }
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# Clock, early and late arrival of the rising edge at a pin
proc rise_arrival {iterm scene} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        fail "no rising clock at [get_full_name $pin] at $scene"
    }
    return [list $clock $early $late]
}

# Clock cells from the port down to a net, root first, with the spread
# of early and late arrival at each output
proc tree_path {net} {
    set key [$net getName]
    if {[info exists ::scan_tree($key)]} { return $::scan_tree($key) }
    set path {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && ![llength [$net getBTerms]]} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set upper [[$inst findITerm CLK] getNet]
        } else {
            set upper [[input_iterm $inst] getNet]
        }
        if {$upper ne "NULL"} { set path [tree_path $upper] }
        set node [$inst getName]
        if {![info exists ::scan_spread($::scan_fast,$node)]} {
            foreach scene $::scan_scenes {
                lassign [rise_arrival $driver $scene] clock early late
                set ::scan_spread($scene,$node) [expr {$late - $early}]
            }
        }
        lappend path $node
    }
    set ::scan_tree($key) $path
    return $path
}

estimate_parasitics $::scan_parasitics
set scan_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set scan_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    set scan_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SI] eq "NULL" || $clock_pin eq "NULL" || [string match spare_* $name]} continue
    foreach scene $scan_scenes {
        lassign [rise_arrival $clock_pin $scene] clock early late
        set scan_early($scene,$name) $early
        set scan_late($scene,$name) $late
    }
    set scan_clock($name) $clock
    set scan_path($name) [tree_path [$clock_pin getNet]]
    set scan_leaf($name) [[$clock_pin getNet] getName]
    incr scan_flops
}
puts "scan: arrivals of $scan_flops scan flops through [array size scan_tree] clock nets"

# ------------------------------------------------------------------
# Chains against their listing
# ------------------------------------------------------------------

proc is_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

proc check_scan_inputs {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm ne "NULL" && ![is_driven [$iterm getNet]]} { fail "[$inst getName]/SI is left undriven" }
    }
}

check_scan_inputs

# Listing of stage 8
set listed {}
set channel [open $build_dir/8_scan_chains.txt]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {![string length [string trim $line]]} continue
    if {![regexp {^(\d+) (\S+) (\S+)$} $line -> chain kind name]} {
        close $channel
        fail "8_scan_chains.txt line $number not understood: $line"
    }
    dict lappend listed $chain [list $kind $name]
}
close $channel

# Each chain as traced must match it
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set items [trace_chain $chain]
    if {![dict exists $listed $chain]} { fail "chain $chain is not in 8_scan_chains.txt" }
    set position 0
    foreach item $items row [dict get $listed $chain] {
        if {$item ne $row} {
            fail "chain $chain, position $position: the layout has '[join $item]', 8_scan_chains.txt '[join $row]'"
        }
        incr position
    }
    dict set chains $chain $items
}
if {[dict size $listed] != $scan_chains} { fail "8_scan_chains.txt lists [dict size $listed] chains, not $scan_chains" }

# ------------------------------------------------------------------
# Link figures
# ------------------------------------------------------------------

# Spread at the last clock cell that two flops share, which the hold
# check takes back as common path pessimism
proc shared_spread {launch capture scene} {
    set shared 0.0
    foreach upper $::scan_path($launch) lower $::scan_path($capture) {
        if {$upper ne $lower} break
        set shared $::scan_spread($scene,$upper)
    }
    return $shared
}

# Amount by which the capture clock trails the launch clock in the hold
# check: late capture less early launch, less the shared spread
proc link_trail {launch capture scene} {
    return [expr {$::scan_late($scene,$capture) - $::scan_early($scene,$launch) \
        - [shared_spread $launch $capture $scene]}]
}

proc link_length {from to} {
    return [expr {abs($::scan_x($from) - $::scan_x($to)) + abs($::scan_y($from) - $::scan_y($to))}]
}

# Hold slack of a link at the fast corner: the launching flop's own
# slack before skew and wire, from its link as stitched, with the wire
# of the new link added and its trail taken off
proc link_slack {launch capture} {
    return [expr {$::scan_launch($launch) + $::scan_wire_delay * [link_length $launch $capture] / $::scan_dbu \
        - [link_trail $launch $capture $::scan_fast]}]
}

# Arrival and required time of the hold check at every scan input at the
# fast corner
proc scan_checks {} {
    estimate_parasitics $::scan_parasitics
    set pins {}
    foreach name [array names ::scan_clock] {
        lappend pins [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm SI]]
    }
    set checks {}
    foreach end [find_timing_paths -to $pins -path_delay min -scenes $::scan_fast \
                     -group_path_count [llength $pins] -endpoint_path_count 1] {
        set name [[[sta::sta_to_db_pin [get_property $end endpoint]] getInst] getName]
        dict set checks $name [list [get_property $end arrival] [get_property $end required]]
    }
    if {[dict size $checks] != [llength $pins]} { fail "hold checks at [dict size $checks] of [llength $pins] scan inputs" }
    return $checks
}

# Scan inputs under the hold margin and the worst hold slack
proc hold_figures {checks} {
    set under 0
    set worst Inf
    dict for {name check} $checks {
        lassign $check arrival required
        set slack [expr {$arrival - $required}]
        if {$slack < $::hold_margin} { incr under }
        set worst [expr {min($worst, $slack)}]
    }
    return [list $under $worst]
}

# Slack of each launching flop before skew and wire. Its clock to QN
# and the hold time at the next SI both follow its own load, so the
# figure goes with the launching flop: from a link as stitched it
# foretold the slack of the new links within about 1 ps.
set checks_before [scan_checks]
dict for {chain items} $chains {
    foreach item [lrange $items 0 end-1] next [lrange $items 1 end] {
        lassign $item kind name
        lassign $next next_kind next_name
        if {$kind eq "lockup" || $kind ne $next_kind} continue
        lassign [dict get $checks_before $next_name] arrival required
        set scan_launch($name) [expr {$arrival - $required + [link_trail $name $next_name $scan_fast] \
            - $scan_wire_delay * [link_length $name $next_name] / $scan_dbu}]
    }
}

# Per chain: links over the skew limit, links short of the hold margin,
# worst trail at each corner and wire in um; lockups sit at their
# launching flop
proc chain_figures {items} {
    set over 0
    set short 0
    set worst [dict create]
    foreach scene $::scan_scenes { dict set worst $scene -Inf }
    set wire 0
    foreach item [lrange $items 0 end-1] next [lrange $items 1 end] {
        lassign $item kind name
        lassign $next next_kind next_name
        incr wire [link_length $name $next_name]
        if {$kind eq "lockup" || $kind ne $next_kind} continue
        foreach scene $::scan_scenes {
            set trail [link_trail $name $next_name $scene]
            dict set worst $scene [expr {max([dict get $worst $scene], $trail)}]
            if {$scene eq $::scan_fast && $trail > $::scan_skew_limit} { incr over }
        }
        if {[link_slack $name $next_name] < $::hold_margin} { incr short }
    }
    return [list $over $short {*}[lmap scene $::scan_scenes { dict get $worst $scene }] [um $wire]]
}

set figures_before {}
dict for {chain items} $chains { dict set figures_before $chain [chain_figures $items] }

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

# The flops of a run that share a clock net form a unit, in their
# present order or reversed. A first order takes as next unit one whose
# link from the current flop keeps the hold margin and guard, among
# those the nearest within the band below the latest clock, so that the
# run falls from later to earlier clocks and keeps later units in hand.
# With no such unit it takes the link of most slack. Units are then
# moved one at a time while that shortens the run, each link short of
# margin and guard counted as scan_hold_cost of wire. The run ends on
# the next flop when one is given.
proc reorder_run {previous flops next} {
    set groups [dict create]
    foreach name $flops { dict lappend groups $::scan_leaf($name) $name }
    set units [dict values $groups]
    set count [llength $units]
    set penalty [expr {round($::scan_hold_cost * $::scan_dbu)}]
    set floor [expr {$::hold_margin + $::scan_hold_guard}]

    # Link costs between unit ends: s is the previous flop, e the next
    set tail(s) $previous
    set unit 0
    foreach members $units {
        set sum 0.0
        foreach name $members {
            set sum [expr {$sum + $::scan_early($::scan_fast,$name) + $::scan_late($::scan_fast,$name)}]
        }
        set mean($unit) [expr {$sum / (2 * [llength $members])}]
        set head($unit,0) [lindex $members 0]
        set tail($unit,0) [lindex $members end]
        set head($unit,1) [lindex $members end]
        set tail($unit,1) [lindex $members 0]
        incr unit
    }
    foreach from [array names tail] {
        set from_unit [lindex [split $from ,] 0]
        for {set unit 0} {$unit < $count} {incr unit} {
            if {$unit eq $from_unit} continue
            foreach side {0 1} {
                set slack [link_slack $tail($from) $head($unit,$side)]
                set slacks($from,$unit,$side) $slack
                set cost($from,$unit,$side) [expr {[link_length $tail($from) $head($unit,$side)] + \
                    ($slack < $floor ? $penalty : 0)}]
            }
        }
        set cost($from,e) 0
        if {$next ne ""} {
            set cost($from,e) [expr {[link_length $tail($from) $next] + \
                ([link_slack $tail($from) $next] < $floor ? $penalty : 0)}]
        }
    }

    # First order
    set left {}
    for {set unit 0} {$unit < $count} {incr unit} { lappend left $unit }
    set sequence {}
    set from s
    while {[llength $left]} {
        set options {}
        foreach unit $left {
            foreach side [expr {[llength [lindex $units $unit]] > 1 ? {0 1} : {0}}] {
                lappend options [list $slacks($from,$unit,$side) $mean($unit) \
                    [link_length $tail($from) $head($unit,$side)] $unit $side]
            }
        }
        set pool {}
        foreach option $options {
            if {[lindex $option 0] >= $floor} { lappend pool $option }
        }
        if {![llength $pool]} { set pool [list [lindex [lsort -real -decreasing -index 0 $options] 0]] }
        set latest [lindex [lsort -real -decreasing -index 1 $pool] 0 1]
        set band {}
        foreach option $pool {
            if {[lindex $option 1] >= $latest - $::scan_reorder_band} { lappend band $option }
        }
        lassign [lindex [lsort -integer -index 2 $band] 0] slack arrival length unit side
        set from $unit,$side
        lappend sequence $from
        set left [lsearch -all -inline -exact -not $left $unit]
    }

    # Moves of one unit, the best first, while any shortens the run
    for {set pass 0} {$pass < 10 * $count} {incr pass} {
        set full [list s {*}$sequence e]
        set best 0
        for {set index 1} {$index <= $count} {incr index} {
            set before [lindex $full $index-1]
            set this [lindex $full $index]
            set after [lindex $full $index+1]
            set removed [expr {$cost($before,$this) + $cost($this,$after) - $cost($before,$after)}]
            set rest [lreplace $full $index $index]
            set unit [lindex [split $this ,] 0]
            for {set place 1} {$place <= $count} {incr place} {
                set upper [lindex $rest $place-1]
                set lower [lindex $rest $place]
                foreach side {0 1} {
                    set gain [expr {$removed - $cost($upper,$unit,$side) - $cost($unit,$side,$lower) \
                        + $cost($upper,$lower)}]
                    if {$gain > $best} {
                        set best $gain
                        set move [list $index $place $unit,$side]
                    }
                }
            }
        }
        if {!$best} break
        lassign $move index place moved
        set full [linsert [lreplace $full $index $index] $place $moved]
        set sequence [lrange $full 1 end-1]
    }

    set order {}
    foreach item $sequence {
        lassign [split $item ,] unit side
        set members [lindex $units $unit]
        lappend order {*}[expr {$side ? [lreverse $members] : $members}]
    }
    return $order
}

# Each clock's stretch of a chain keeps its first and last flop, so the
# ports and the lockup latch keep their neighbours, and is cut into
# runs of about the window's length
set reordered {}
dict for {chain items} $chains {
    set stretches {}
    set stretch {}
    foreach item $items {
        if {[lindex $item 0] eq "lockup"} {
            lappend stretches $stretch [list $item]
            set stretch {}
        } else {
            lappend stretch $item
        }
    }
    lappend stretches $stretch
    set new {}
    foreach stretch $stretches {
        set kind [lindex $stretch 0 0]
        if {$kind eq "lockup" || [llength $stretch] < 4} {
            lappend new {*}$stretch
            continue
        }
        set names [lmap item $stretch { lindex $item 1 }]
        set inner [lrange $names 1 end-1]
        set runs [expr {max(1, round(double([llength $inner]) / $scan_reorder_window))}]
        set size [expr {double([llength $inner]) / $runs}]
        set previous [lindex $names 0]
        set order [list $previous]
        for {set run 0} {$run < $runs} {incr run} {
            set first [expr {round($run * $size)}]
            set last [expr {round(($run + 1) * $size) - 1}]
            set next [expr {$run == $runs - 1 ? [lindex $names end] : ""}]
            lappend order {*}[reorder_run $previous [lrange $inner $first $last] $next]
            set previous [lindex $order end]
        }
        lappend order [lindex $names end]
        foreach name $order { lappend new [list $kind $name] }
    }
    if {[lsort [lmap item $new { lindex $item 1 }]] ne [lsort [lmap item $items { lindex $item 1 }]]} {
        fail "chain $chain lost or gained flops in its order"
    }
    dict set reordered $chain $new
}

# ------------------------------------------------------------------
# Rewire
# ------------------------------------------------------------------

# A net left without loads goes, and with it a link buffer behind it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set upper ""
    if {$driver ne "" && [scan_passes $driver]} {
        set upper [[input_iterm $driver] getNet]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    if {$upper ne "" && $upper ne "NULL"} { remove_unloaded $upper }
}

# Scan inputs onto the QN nets of their new launching flops
set rewired 0
set released {}
dict for {chain items} $reordered {
    foreach item [lrange $items 1 end] previous [lrange $items 0 end-1] {
        lassign $item kind name
        lassign $previous previous_kind previous_name
        if {$kind eq "lockup" || $previous_kind eq "lockup"} continue
        set iterm [[$block findInst $name] findITerm SI]
        set launch [$block findInst $previous_name]
        if {[scan_driver [$iterm getNet]] eq $launch} continue
        set feed [[$launch findITerm QN] getNet]
        if {$feed eq "NULL"} { fail "$previous_name has no QN net" }
        if {[$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
        $iterm disconnect
        $iterm connect $feed
        incr rewired
    }
}
# Nets that the moves left without loads
set removed_nets 0
foreach net_name [lsort -unique $released] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        remove_unloaded $net
        incr removed_nets
    }
}
puts "scan: $rewired scan inputs moved, $removed_nets nets left without loads removed"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_scan_inputs

# Chains traced again and their lengths
set lengths {}
dict for {chain items} $reordered {
    if {[trace_chain $chain] ne $items} { fail "chain $chain in the layout differs from its new order" }
    lappend lengths [llength [lsearch -all -not -index 0 $items lockup]]
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 2} { fail "chain lengths from [lindex $lengths 0] to [lindex $lengths end] flops" }

# Listing in the format of stage 8
set listing [open $build_dir/${scan_stage}_scan_chains.txt w]
dict for {chain items} $reordered {
    foreach item $items {
        lassign $item kind name
        puts $listing "$chain $kind $name"
    }
}
close $listing

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set figures_after {}
dict for {chain items} $reordered { dict set figures_after $chain [chain_figures $items] }
set hold_before [hold_figures $checks_before]
set hold_after [hold_figures [scan_checks]]

set report [open $build_dir/reports/${scan_stage}_scan_reorder.rpt w]
puts $report "Scan links at $scan_fast in runs of $scan_reorder_window flops. A link is over when its capture clock"
puts $report "trails the launch clock by more than $scan_skew_limit ps, short when its hold slack is under the"
puts $report "$hold_margin ps margin, estimated for the new order. The timer's own figures follow."
puts $report ""
set columns "%-6s %6s %8s %7s %7s %7s %7s %10s %10s"
puts $report [format $columns chain flops lockups over over short short wire_um wire_um]
puts $report [format $columns "" "" "" before after before after before after]
set sums {0 0 0 0 0.0 0.0}
dict for {chain items} $reordered {
    lassign [dict get $figures_before $chain] over_before short_before fast_before slow_before wire_before
    lassign [dict get $figures_after $chain] over_after short_after fast_after slow_after wire_after
    set lockups [llength [lsearch -all -index 0 $items lockup]]
    puts $report [format $columns $chain [expr {[llength $items] - $lockups}] $lockups \
        $over_before $over_after $short_before $short_after [format %.1f $wire_before] [format %.1f $wire_after]]
    set sums [lmap sum $sums value [list $over_before $over_after $short_before $short_after $wire_before $wire_after] {
        expr {$sum + $value}
    }]
}
lassign $sums over_before over_after short_before short_after wire_before wire_after
puts $report [format $columns all $scan_flops "" $over_before $over_after $short_before $short_after \
    [format %.1f $wire_before] [format %.1f $wire_after]]
puts $report ""

puts $report "Worst trail of a link in ps"
puts $report ""
set columns "%-6s %10s %10s %10s %10s"
puts $report [format $columns chain $scan_fast $scan_fast $scan_slow $scan_slow]
puts $report [format $columns "" before after before after]
dict for {chain items} $reordered {
    lassign [dict get $figures_before $chain] over_before short_before fast_before slow_before
    lassign [dict get $figures_after $chain] over_after short_after fast_after slow_after
    puts $report [format $columns $chain [format %.1f $fast_before] [format %.1f $fast_after] \
        [format %.1f $slow_before] [format %.1f $slow_after]]
}
puts $report ""

puts $report "Timer at $scan_fast, parasitics estimated $scan_parasitics_text"
puts $report ""
puts $report [format "%-34s %8s %8s" "" before after]
puts $report [format "%-34s %8d %8d" "scan inputs under the hold margin" [lindex $hold_before 0] [lindex $hold_after 0]]
puts $report [format "%-34s %8.1f %8.1f" "worst hold slack at a scan input" [lindex $hold_before 1] [lindex $hold_after 1]]
puts $report ""
puts $report [format "%-34s %8d" "scan inputs moved" $rewired]
puts $report [format "%-34s %8d" "nets removed" $removed_nets]
puts $report [format "%-34s %8s" "chain lengths" "[lindex $lengths 0] to [lindex $lengths end]"]
close $report
puts [exec cat $build_dir/reports/${scan_stage}_scan_reorder.rpt]
