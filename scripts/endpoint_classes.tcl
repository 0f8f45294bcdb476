# ------------------------------------------------------------------
# endpoint_classes.tcl  Failing setup endpoints of a stage by class
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

foreach name {STAGE_ODB CLASSES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(CLASSES_OUT)
set parasitics [env_or PARASITICS placement]
# Paths up to this slack are read, so that a class that meets timing
# still shows its worst path and margin
set slack_limit [env_or SLACK_LIMIT_PS 150]
set sdc [env_or CLASSES_SDC $sdc_file]

open_stage $::env(STAGE_ODB)
setup_clock_session
set ::clock_tree_built 1
read_constraints endpoint_classes $sdc
if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    fail "PARASITICS is placement, global_routing or a SPEF file, not $parasitics"
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# The first rule that matches a path names its class. Each rule gives
# the class, then patterns on the endpoint and on the startpoint; an
# empty pattern matches anything.
set class_rules {
    drain_ready_port  {}                                   {^drain_ready$}
    ports_in          {}                                   {^[a-z_]+(\[\d+\])?$}
    ports_out         {^[a-z_]+(\[\d+\])?$}                {}
    core_to_cfg       {}                                   {}
    gate_enable       {/ENA$}                              {}
    step_a            {^u_datapath\.u_accum\.partial}      {}
    operand_read      {^u_datapath\.g_lane\[\d\]\.u_lane\.operand_} {}
    multiplier        {\.u_multiplier\.}                   {}
    tree              {^u_datapath\.u_tree\.}              {}
    queue             {^u_datapath\.g_queue\[}             {}
    result            {^u_datapath\.u_result\.}            {}
    stall_from_c      {}                                   {^u_(issue|datapath\.g_stage)}
    sram_pins         {^u_ram_}                            {}
    register_file     {}                                   {^u_regs\.}
    register_file     {^u_regs\.}                          {}
    iterators         {^u_iter_}                           {}
    fill_drain        {^u_(fill|drain)\.}                  {}
    other             {}                                   {}
}

proc path_class {start end start_clock end_clock} {
    foreach {class end_pattern start_pattern} $::class_rules {
        if {$class eq "core_to_cfg"} {
            if {$start_clock eq "core_clk" && $end_clock eq "cfg_clk"} { return $class }
            continue
        }
        if {$end_pattern ne "" && ![regexp $end_pattern $end]} continue
        if {$start_pattern ne "" && ![regexp $start_pattern $start]} continue
        return $class
    }
}

# ------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------

set corner [lindex $session_corners 0]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $slack_limit -unique_paths_to_endpoint]
set table [open $out.tsv w]
puts $table "class\tslack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
set count [dict create]
set seen [dict create]
set worst [dict create]
set failing 0
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    set class [path_class $start $end $start_clock $end_clock]
    puts $table [format "%s\t%.1f\t%s\t%s\t%s\t%s" $class $slack $start_clock $end_clock $start $end]
    dict incr seen $class
    if {$slack < 0} {
        dict incr count $class
        incr failing
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end $start_pin $end_pin]
    }
}
close $table

# ------------------------------------------------------------------
# Summary and each class's worst path
# ------------------------------------------------------------------

set report [open $out.rpt w]
puts $report "stage [file tail $::env(STAGE_ODB)], corner $corner, parasitics from $parasitics, constraints [file tail $sdc]"
puts $report [format "failing setup endpoints %d, worst %.1f ps, total %.1f ps" \
    $failing [worst_slack -max] [total_negative_slack -max]]
puts $report [format "endpoints read %d, those with less than %s ps of slack" [llength $ends] $slack_limit]
puts $report ""
puts $report [format "%-18s %8s %8s %10s  %s" class failing read worst_ps "worst path"]
foreach {class end_pattern start_pattern} $class_rules {
    if {[info exists listed($class)]} continue
    set listed($class) 1
    if {![dict exists $seen $class]} {
        puts $report [format "%-18s %8d %8d %10s" $class 0 0 "-"]
        continue
    }
    set failed [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    lassign [dict get $worst $class] slack start end
    puts $report [format "%-18s %8d %8d %10.1f  %s -> %s" $class $failed [dict get $seen $class] $slack $start $end]
}
foreach {class end_pattern start_pattern} $class_rules {
    if {![dict exists $worst $class] || [info exists shown($class)]} continue
    set shown($class) 1
    lassign [dict get $worst $class] slack start end start_pin end_pin
    puts $report ""
    puts $report "==== $class"
    with_output_to_variable text { report_checks -path_delay max -from $start_pin -to $end_pin \
        -format full_clock -fields {fanout capacitance} -digits 1 }
    puts $report $text
}
close $report
puts [exec head -30 $out.rpt]
