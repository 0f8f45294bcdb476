# ------------------------------------------------------------------
# eco.tcl  Last timing and limit repairs on the routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/12_detail_route.odb $timing_corners
set ::clock_tree_built 1
read_constraints 13_eco $flow_sdc_file
setup_clock_session
set rules $platform_dir/$extraction_rules
set hold_aim [expr {$eco_hold_floor + $eco_hold_guard}]

proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build_dir/$name.spef
    read_parasitics $::build_dir/$name.spef
}

# Failing checks on the extracted wires: setup at each corner, hold
# under the floor and its guard, then slew, capacitance and fanout
proc violations {} {
    set found {}
    foreach scene $::session_corners {
        foreach delay {max min} floor [list 0 $::hold_aim] {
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
# Rounds
# ------------------------------------------------------------------

extract 13_eco_start
report_corner_timing $build_dir/reports/13_eco_start.rpt 13_eco
set found [violations]
set rounds 0
set log [open $build_dir/reports/13_eco.rpt w]
puts $log "start: [expr {[llength $found] ? [join $found {, }] : {no violations}}]"

while {[llength $found] && $rounds < $eco_rounds} {
    incr rounds
    set before [llength [[ord::get_db_block] getInsts]]

    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }

    global_route -start_incremental
    repair_design
    repair_setup 0
    repair_hold $hold_aim

    # Only new and resized cells move in legalisation
    set locked {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {[catch {check_placement -verbose -report_file_name $build_dir/reports/13_placement_faults.rpt} message]} {
        fail "placement is not legal: $message"
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/reports/13_route_drc.rpt -verbose 0
    global_connect

    extract 13_eco_round$rounds
    set found [violations]
    puts $log "round $rounds: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] new instances, [expr {[llength $found] ? [join $found {, }] : {no violations}}]"
}

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

set drc [drc_count 13_drc]
puts $log "rounds $rounds, router violations $drc"
puts $log [utilization_line]
close $log
puts [exec cat $build_dir/reports/13_eco.rpt]

report_corner_timing $build_dir/reports/13_eco_timing.rpt 13_eco
puts [exec head -12 $build_dir/reports/13_eco_timing.rpt]
if {$drc} { fail "$drc violations of the router's rules after the ECO" }
if {[llength $found]} { fail "violations left after $rounds rounds: [join $found {, }]" }
if {[check_supply_pins]} { fail "supply pins off their nets" }

save_stage 13_eco
