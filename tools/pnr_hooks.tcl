# ------------------------------------------------------------------
# pnr_hooks.tcl  Repair options of laypnr for the layout stages
# ------------------------------------------------------------------

set setup_repair_options {-few_cells}
set hold_repair_options  {-hold_missed_only}

# Opens, dead ends, rings and joints of the routed wiring by metal alone,
# from laypnr's check_wiring, as a list of {kind net layer} for the
# metal-only stage. A line that is not read is a fault of its own.
proc wiring_faults {log} {
    log_begin $log
    set count [check_wiring -verbose]
    log_end
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set faults {}
    foreach line $lines {
        if {$line eq "" || [string match {\[INFO*} $line] || [string match generated-by:* $line]} continue
        if {[regexp {^(\w+) (\S+) (M\d+) \(} $line -> kind net layer]} {
            lappend faults [list $kind $net $layer]
        } else {
            lappend faults [list Unread $line {}]
        }
    }
    if {[llength $faults] < $count} { lappend faults [list Uncounted "$count faults, [llength $faults] listed" {}] }
    return $faults
}
