# ------------------------------------------------------------------
# eco1_route.tcl  Routes of the change and repairs of its paths
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco1_places.tcl]
set release_db [env_or RELEASE_DB build/flow/final.odb]
open_stage $build_dir/eco1_patch.odb $timing_corners
set ::clock_tree_built 1
read_constraints eco1_route $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]
set rules $platform_dir/$extraction_rules

# Repairs keep the hold floor of the 1.0 layout and add at most this
# many rounds
set eco1_rounds 2

set release_insts {}
set channel [open $build_dir/eco1_release_insts.txt]
foreach name [split [read -nonewline $channel] \n] { dict set release_insts $name 1 }
close $channel

proc route_changes {log_name} {
    set log $::build_dir/logs/$log_name.router.log
    log_begin $log
    set failed [catch {detailed_route -output_drc $::build_dir/reports/$log_name.route_drc.rpt -verbose 1} message]
    log_end
    if {$failed} { fail "detailed route: $message" }
}

proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
}

# Setup and hold under the floor at each corner, then limits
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

# ------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------

route_changes eco1_route
extract eco1_route
report_corner_timing $build_dir/reports/eco1_route_start.rpt eco1_route
set found [violations]
set log [open $build_dir/reports/eco1_route.rpt w]
puts $log "routed: [expr {[llength $found] ? [join $found {, }] : {no violations}}]"

# ------------------------------------------------------------------
# Repairs with new buffers alone
# ------------------------------------------------------------------

# No 1.0 cell may be resized, moved or removed, so all are untouchable
# and only buffers on the failing paths are added
set rounds 0
close [open $build_dir/eco1_buffers.txt w]
while {[llength $found] && $rounds < $eco1_rounds} {
    incr rounds
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $release_insts [$inst getName]]} { set_dont_touch [$inst getName] }
    }

    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_floor
    set added {}
    set targets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        lappend added $inst
        lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
        dict set targets [$inst getName] [list $x $y]
    }
    set removed [place_on_fill $added $targets]
    legalize_new $release_insts
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    route_changes eco1_round$rounds
    extract eco1_round$rounds
    set found [violations]
    puts $log "round $rounds: [llength $added] buffers, [dict size $removed] fill cells taken out, [expr {[llength $found] ? [join $found {, }] : {no violations}}]"
    set channel [open $build_dir/eco1_buffers.txt a]
    foreach inst $added { puts $channel "[$inst getName] [[$inst getMaster] getName]" }
    close $channel
}

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

set drc [drc_count eco1_drc]
puts $log "rounds $rounds, router violations $drc"
close $log
puts [exec cat $build_dir/reports/eco1_route.rpt]
report_corner_timing $build_dir/reports/eco1_route_timing.rpt eco1_route
puts [exec head -12 $build_dir/reports/eco1_route_timing.rpt]
if {$drc} { fail "$drc violations of the router's rules after the change" }
if {[llength $found]} { fail "violations left after $rounds rounds: [join $found {, }]" }

save_stage eco1_route
