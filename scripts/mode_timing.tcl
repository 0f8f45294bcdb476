# ------------------------------------------------------------------
# mode_timing.tcl  Routed layout timed under one mode file and corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

foreach name {TIMING_ODB TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(TIMING_ODB) $::env(TIMING_SPEF) $::env(TIMING_SDC)] {
    if {![file exists $file]} { fail "missing $file" }
}
set out $::env(TIMING_OUT)

# One corner in the session, as sign-off times it
open_stage $::env(TIMING_ODB) [list $::env(TIMING_CORNER)]
set ::clock_tree_built 1
read_spef $::env(TIMING_SPEF)
read_constraints mode_timing $::env(TIMING_SDC)

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

set summary [open $out.txt w]
foreach delay {max min} check {setup hold} {
    # One path a group, so the worst of all is picked here
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { fail "no $check path" }
    set path_end [lindex $ends 0]
    foreach other $ends {
        if {[get_property $other slack] < [get_property $path_end slack]} { set path_end $other }
    }
    puts $summary [format "%-5s %+8.1f ps  %s -> %s" $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    with_output_to_variable text { report_checks -path_delay $delay -from [get_property $path_end startpoint] \
        -to [get_property $path_end endpoint] -format full_clock -digits 1 }
    set channel [open $out.$check.rpt w]
    puts $channel $text
    close $channel
}
puts $summary [format "failing  setup %d, hold %d" \
    [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
    [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
close $summary
puts [exec cat $out.txt]
