# ------------------------------------------------------------------
# recover.tcl  Sizing and threshold recovery on the routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/13_eco.odb $timing_corners
set ::clock_tree_built 1
read_constraints 14_recover $flow_sdc_file
setup_clock_session
set rules $platform_dir/$extraction_rules
set block [ord::get_db_block]

proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build_dir/$name.spef
    read_parasitics $::build_dir/$name.spef
}

proc vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
    }
    return $counts
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / double([dbu] * [dbu])}]
}

proc latency_line {} {
    set line {}
    foreach clock {core_clk cfg_clk} {
        set latest [lindex [latency_figures [register_arrivals $clock $::corner]] 3]
        lappend line $clock [format %.1f $latest]
    }
    return $line
}

# Failing checks on the extracted wires, as in the ECO stage but with
# hold against the floor alone
proc violations {} {
    set found {}
    foreach scene $::session_corners {
        foreach delay {max min} floor [list 0 $::eco_hold_floor] {
            set slack [worst_slack -$delay -scene $scene]
            if {$slack < $floor} { lappend found [format "%s %s %.1f ps" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack] }
        }
    }
    foreach kind {max_slew max_capacitance max_fanout} {
        set count [limit_violations $kind]
        if {$count} { lappend found "$count $kind" }
    }
    return $found
}

extract 14_recover_start
set log [open $build_dir/reports/14_recover.rpt w]
set start_area [cell_area]
puts $log [format "start: cell area %.1f um2, flavors %s, latest arrival at %s %s" $start_area [vt_counts] $corner [latency_line]]

# ------------------------------------------------------------------
# Cells left alone
# ------------------------------------------------------------------

# Every tree buffer is SLVT and an LVT one is about 17% slower at SS,
# which the setup and hold checks cannot see as insertion delay, so the
# clock network stays as built. Hold cells, port buffers and the
# descriptor clock buffers stay too.
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [string match ICG* [$master getName]] || [regexp {^hold\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
puts $log "kept as they are: [llength $kept] clock, gate and hold cells"

# Spares keep their kind and threshold, which a later metal-only change
# counts on. The flops have no timing path, so recovery would take them
# to RVT for leakage; they are held here alone and left free again.
proc spare_masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { dict set found [$inst getName] [[$inst getMaster] getName] }
    }
    return $found
}
set spares_before [spare_masters]
set spare_flops {}
foreach name [dict keys $spares_before] {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend spare_flops $inst
    }
}

# ------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}

global_route -start_incremental
repair_timing -recover_power $recover_share -setup_margin $recover_setup_margin

set resized 0
set widened 0
set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set now [$inst getMaster]
    if {[$now getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
    }
    incr resized
    if {[$now getWidth] != [[[ord::get_db] findMaster $master] getWidth]} { incr widened }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/14_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/14_route_drc.rpt -verbose 0
global_connect
foreach inst $kept { $inst setDoNotTouch 0 }
foreach inst $spare_flops { $inst setDoNotTouch 0 }
set spares_after [spare_masters]
set spares_changed 0
dict for {name master} $spares_before {
    if {![dict exists $spares_after $name] || [dict get $spares_after $name] ne $master} { incr spares_changed }
}

extract 14_recover
set found [violations]
puts $log "recovery: $resized cells resized or swapped, $widened of them to another width"
puts $log "spares: [dict size $spares_before] before, [dict size $spares_after] after, $spares_changed changed"
puts $log [format "after: cell area %.1f um2 (%+.1f), flavors %s, latest arrival at %s %s" \
    [cell_area] [expr {[cell_area] - $start_area}] [vt_counts] $corner [latency_line]]
puts $log "violations: [expr {[llength $found] ? [join $found {, }] : {none}}]"

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

set over {}
foreach {clock latest} [latency_line] {
    if {$latest > [dict get $clock_latency_limits $clock]} { lappend over "$clock $latest ps" }
}
set drc [drc_count 14_drc]
puts $log "router violations $drc"
puts $log [utilization_line]
close $log
puts [exec cat $build_dir/reports/14_recover.rpt]

report_corner_timing $build_dir/reports/14_recover_timing.rpt 14_recover
puts [exec head -12 $build_dir/reports/14_recover_timing.rpt]
if {$drc} { fail "$drc violations of the router's rules after recovery" }
if {$spares_changed || [dict size $spares_after] != [dict size $spares_before]} { fail "recovery changed $spares_changed spares" }
if {[llength $found]} { fail "violations after recovery: [join $found {, }]" }
if {[llength $over]} { fail "insertion delay over the limit at $corner: [join $over {, }]" }
if {[check_supply_pins]} { fail "supply pins off their nets" }

save_stage 14_recover
