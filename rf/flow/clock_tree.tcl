# ------------------------------------------------------------------
# clock_tree.tcl  Clock trees and repair at the slow and fast corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/9_place.odb $timing_corners
read_constraints 10_clock_tree $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every switching port meets a buffer first. They are kept from the
# repairs, which would otherwise take some out again.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -buffer_cell $port_buffer
set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr port_buffers
}
puts "$port_buffers port buffers"

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Each gate is moved to the centre of the pins that it clocks, so that
# its own tree starts where that tree's root would stand. Gates behind
# other gates move first, their parents then centre on them.
proc gate_order {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {[llength [$net getBTerms]] ? 1 : 0}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [list [gate_order $inst] $inst] }
}
set moved 0.0
foreach item [lsort -integer -index 0 $gates] {
    set inst [lindex $item 1]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {!$loads} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {$sum_x / $loads - [$master getWidth] / 2}]
    set new_y [expr {$sum_y / $loads - [$master getHeight] / 2}]
    set moved [expr {$moved + [um [expr {abs($new_x - $x) + abs($new_y - $y)}]]}]
    $inst setLocation $new_x $new_y
}
detailed_placement
puts [format "clock gates moved %.0f um in all" $moved]

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The rule goes on the trunk nets below; the builder's own stays off
foreach {rule width spacing layers} $clock_ndr {
    create_ndr -name $rule -width [list $layers $width] -spacing [list $layers $spacing]
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none
report_cts -out_file $build_dir/reports/10_cts.rpt

# Roots of small gated branches
set small_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set resized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_0_* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || ![string match ICG* [$driver getName]]} continue
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set sinks Inf; break }
        incr sinks
    }
    if {$sinks > $cts_small_branch} continue
    $inst swapMaster $small_master
    incr resized
}
puts "$resized roots of gated branches with at most $cts_small_branch registers take [$small_master getName]"

# ------------------------------------------------------------------
# cfg_clk against core_clk
# ------------------------------------------------------------------

# The specification balances the two trees. The builder delays one of
# them for hold by its own choice, and when cfg_clk came out 30 ps ahead
# of core_clk about 1,300 hold buffers went onto the descriptor loads of
# the iterators. Buffers at cfg_clk's root bring its registers' mean up
# to core_clk's at the slow corner, since many more paths cross from
# cfg_clk to core_clk than back.
proc register_mean {clock scene} {
    estimate_parasitics -placement
    return [lindex [latency_figures [register_arrivals $clock $scene]] 2]
}

set slow_corner [lindex $timing_corners 0]
set delay_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set cfg_root [$block findInst clkbuf_0_cfg_clk]
if {$cfg_root eq "NULL"} { fail "no root buffer clkbuf_0_cfg_clk" }
set core_mean [register_mean core_clk $slow_corner]
set cfg_mean [register_mean cfg_clk $slow_corner]
set added 0
puts [format "cfg_clk mean %.1f ps, core_clk mean %.1f ps at %s" $cfg_mean $core_mean $slow_corner]
while {$cfg_mean < $core_mean - $clock_balance_window && $added < $clock_balance_buffers} {
    set feed [[$cfg_root findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_balance_cfg_clk_$added]
    set net [odb::dbNet_create $block clknet_balance_cfg_clk_$added]
    $net setSigType CLOCK
    $buffer setLocation {*}[$cfg_root getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$cfg_root findITerm A] disconnect
    [$cfg_root findITerm A] connect $net
    incr added
    set cfg_mean [register_mean cfg_clk $slow_corner]
}
puts [format "%d buffers at the cfg_clk root, its mean now %.1f ps" $added $cfg_mean]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The builder hangs each SRAM clock pin on a leaf of the register tree,
# at the registers' mean. The macros need 50 ps of hold on every input,
# with a derate of 10% on their typical-only view, which took about 400
# hold buffers on their address and data pins. Each pin gets a buffer of
# its own fed from higher up its branch, to the first level at which it
# leads the registers' mean by sram_clock_lead at the fast corner. The
# buffer keeps the pin's load off the upper nets, which moved onto them
# slowed the whole tree by 60 ps. The read and write paths of the macros
# have hundreds of ps to spare at the slow corner.
proc midway_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { fail "no clock at $pin" }
    return [expr {($early + $late) / 2}]
}

estimate_parasitics -placement
set fast_corner [lindex $timing_corners end]
set slow_corner [lindex $timing_corners 0]
set fast_mean [lindex [latency_figures [register_arrivals core_clk $fast_corner]] 2]
set slow_mean [lindex [latency_figures [register_arrivals core_clk $slow_corner]] 2]
set sram_buffer [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set sram_report [open $build_dir/reports/10_sram_clock.rpt w]
puts $sram_report [format "%-18s %-28s %-28s %9s %9s" macro leaf fed_from fast_lead slow_lead]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
# A register file has a read and a write clock pin, each handled alone
set sram_pins {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^[rw]?clk$} $pin_name] && [$iterm getNet] ne "NULL"} { lappend sram_pins [list $inst $pin_name] }
    }
}
foreach item $sram_pins {
    lassign $item inst pin_name
    set pin [$inst getName]/$pin_name
    set iterm [$inst findITerm $pin_name]
    set leaf [$iterm getNet]
    set leaf_name [$leaf getName]
    set leaf_driver [net_driver $leaf]
    set fast_lead [expr {$fast_mean - [midway_arrival $pin $fast_corner]}]
    set slow_lead [expr {$slow_mean - [midway_arrival $pin $slow_corner]}]
    set fed [$leaf getName]
    set name [$inst getName][expr {$pin_name eq "clk" ? "" : "_$pin_name"}]
    regsub -all {[^A-Za-z0-9]} $name _ name
    if {$fast_lead < $sram_clock_lead && $leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set own [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
        set own_net [odb::dbNet_create $block clknet_sram_$name]
        $own_net setSigType CLOCK
        $own setLocation {*}[$leaf_driver getLocation]
        $own setPlacementStatus PLACED
        $own setSourceType TIMING
        [$own findITerm Y] connect $own_net
        $iterm disconnect
        $iterm connect $own_net
        set feed [[$leaf_driver findITerm A] getNet]
        [$own findITerm A] connect $feed
        # Climb while the next level keeps the slow corner inside the offset
        while {1} {
            estimate_parasitics -placement
            set fast_lead [expr {$fast_mean - [midway_arrival $pin $fast_corner]}]
            set slow_lead [expr {$slow_mean - [midway_arrival $pin $slow_corner]}]
            set fed [$feed getName]
            if {$fast_lead >= $sram_clock_lead} break
            set upper_driver [net_driver $feed]
            if {$upper_driver eq "" || ![string match BUF* [[$upper_driver getMaster] getName]]} break
            set upper [[$upper_driver findITerm A] getNet]
            [$own findITerm A] disconnect
            [$own findITerm A] connect $upper
            estimate_parasitics -placement
            if {$slow_mean - [midway_arrival $pin $slow_corner] > $sram_clock_offset} {
                [$own findITerm A] disconnect
                [$own findITerm A] connect $feed
                break
            }
            set feed $upper
        }
        # The leaf left without loads goes with its net. With
        # clock_tree_prune set, so do the buffers above it that are left
        # driving nothing, which would otherwise switch every cycle.
        if {[llength [$leaf getITerms]] == 1} {
            set above [[$leaf_driver findITerm A] getNet]
            odb::dbInst_destroy $leaf_driver
            odb::dbNet_destroy $leaf
            while {[info exists clock_tree_prune] && $clock_tree_prune && [llength [$above getITerms]] == 1} {
                set driver [net_driver $above]
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
                set next [[$driver findITerm A] getNet]
                puts "clock buffer [$driver getName] left without loads, removed with [$above getName]"
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $above
                set above $next
            }
        }
    }
    # The builder can hang a pin on a leaf that leads the registers by more
    # than the offset. Such a pin takes buffers of its own until it is
    # back inside, with some room for the repairs that follow.
    set late 0
    set fed_base $fed
    while {$slow_lead > $sram_clock_offset - $sram_clock_room && $late < $sram_clock_late_buffers} {
        set pin_box [$iterm getBBox]
        insert_buffer -buffer_cell [$sram_buffer getName] -load_pins [get_pins $pin] \
            -location [list [um [$pin_box xMin]] [um [$pin_box yMin]]] \
            -buffer_name clkbuf_sram_late_${name}_$late -net_name clknet_sram_late_${name}_$late
        [$iterm getNet] setSigType CLOCK
        incr late
        estimate_parasitics -placement
        set fast_lead [expr {$fast_mean - [midway_arrival $pin $fast_corner]}]
        set slow_lead [expr {$slow_mean - [midway_arrival $pin $slow_corner]}]
        set fed "$fed_base +$late"
    }
    puts $sram_report [format "%-18s %-28s %-28s %9.1f %9.1f" [expr {$pin_name eq "clk" ? [$inst getName] : $pin}] \
        $leaf_name $fed $fast_lead $slow_lead]
}
close $sram_report
puts [exec cat $build_dir/reports/10_sram_clock.rpt]

# Trunks are the clock nets whose loads are all tree cells or gates
proc is_trunk {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set trunks 0
foreach net [$block getNets] {
    if {[is_trunk $net]} {
        assign_ndr -ndr [lindex $clock_ndr 0] -net [$net getName]
        incr trunks
    }
}
puts "non-default rule on $trunks trunk nets"

# ------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints 10_clock_tree_built $flow_sdc_file
estimate_parasitics -placement

repair_design
repair_setup $setup_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/10_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}
global_connect
if {[check_supply_pins]} { fail "supply pins off their nets" }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing $build_dir/reports/10_clock_tree_timing.rpt 10_clock_tree
puts [exec head -12 $build_dir/reports/10_clock_tree_timing.rpt]

# Latency at the registers, held to the limits at the slow corner. The
# builder takes the SRAM clock pins as leaves of the register tree, so
# each must lie near the registers' mean: a separate macro tree would
# clock them 150 ps or more apart. Offsets below that are timed like any
# other skew.
set report [open $build_dir/reports/10_clock_latency.rpt w]
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps spread_ps]
set strays {}
set over {}
foreach scene $session_corners {
    foreach clock {core_clk cfg_clk} {
        set figures [latency_figures [register_arrivals $clock $scene]]
        lassign $figures count low mean high spread
        puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $scene $count $low $mean $high $spread]
        if {$scene eq $corner && $high > [dict get $clock_latency_limits $clock]} {
            lappend over [format "%s %.1f ps" $clock $high]
        }
        if {$clock ne "core_clk"} continue
        foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "is_clock == 1"] {
            with_output_to_variable text { report_arrival -scene $scene $pin }
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { fail "no clock at [get_full_name $pin]" }
            puts $report [format "%-10s %-6s %-22s %9.1f %9.1f" "" $scene [get_full_name $pin] $early $late]
            if {abs(($early + $late) / 2 - $mean) > $sram_clock_offset} { lappend strays "[get_full_name $pin] at $scene" }
        }
    }
}
close $report
puts [exec cat $build_dir/reports/10_clock_latency.rpt]
if {[llength $strays]} { fail "SRAM clock pins outside the registers' arrivals: $strays" }
if {[llength $over]} { fail "insertion delay over the limit at $corner: [join $over {, }]" }

set channel [open $build_dir/reports/10_clock_tree_area.rpt w]
puts $channel [utilization_line]
close $channel
puts [utilization_line]

save_stage 10_clock_tree
