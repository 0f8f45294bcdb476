# ------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of the routed clocks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage [env_or CLOCK_REPORT_ODB $build_dir/final.odb] $report_corners
set ::clock_tree_built 1
read_constraints clock_report $flow_sdc_file

# Extracted wires, every corner from the one set of rules
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
set spef $build_dir/clock_report.spef
write_spef $spef
read_parasitics $spef

# The limits may be lowered for a test of this report
set limits [env_or CLOCK_LATENCY_LIMITS $clock_latency_limits]
set report_file [env_or CLOCK_REPORT $build_dir/reports/clock_latency.rpt]

# ------------------------------------------------------------------
# Latency and skew at the registers
# ------------------------------------------------------------------

# Mean of the midway arrivals, greatest late arrival, and skew as the
# spread of the midway arrivals; the limit binds the greatest at SS
set slow $corner
set failures {}
set report [open $report_file w]
puts $report "limits_ps  $limits, at $slow on the greatest arrival"
puts $report ""
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s  %s" clock corner sinks min_ps mean_ps max_ps skew_ps verdict]
foreach clock [dict keys $limits] {
    foreach scene $session_corners {
        lassign [latency_figures [register_arrivals $clock $scene]] count low mean high skew
        if {!$count} {
            lappend failures "$clock reaches no register at $scene"
            continue
        }
        set verdict ""
        if {$scene eq $slow} {
            set verdict [expr {$high <= [dict get $limits $clock] ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                lappend failures [format "%s insertion delay %.1f ps over %s ps" $clock $high [dict get $limits $clock]]
            }
        }
        puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $scene $count $low $mean $high $skew $verdict]
    }
}
puts $report ""
foreach failure $failures { puts $report "FAIL: $failure" }
if {![llength $failures]} { puts $report "PASS" }
close $report
puts [exec cat $report_file]

if {[llength $failures]} { exit 1 }
