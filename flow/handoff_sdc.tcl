# ------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off constraints of one mode at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set view_corner $::env(HANDOFF_CORNER)
set netlist     $::env(HANDOFF_NETLIST)
set figures_out $::env(HANDOFF_FIGURES)

# Worst slacks of the session, in ps
proc write_figures {file} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set channel [open $file w]
    foreach {name delay selection} [list \
        setup_ps         max {} \
        hold_ps          min {} \
        input_setup_ps   max [list -from $inputs] \
        input_hold_ps    min [list -from $inputs] \
        output_setup_ps  max [list -to $outputs] \
        output_hold_ps   min [list -to $outputs]] {
        set worst [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
        puts $channel [format "%-16s %s" $name $slack]
    }
    close $channel
}

# ------------------------------------------------------------------
# Routed netlist at one corner
# ------------------------------------------------------------------

# The netlist and its SPEF alone, as a parent reads the block. The
# database is not read, so that the session runs in the tool that
# sign-off runs the helper in.
set flavors [netlist_flavors $netlist]
read_lef $platform_dir/lef/$tech_lef
foreach flavor $flavors { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_libraries $flavors [list $view_corner]
read_verilog $netlist
link_design $top
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------
# Hand-off file as read
# ------------------------------------------------------------------

if {$::env(HANDOFF_SDC_STEP) eq "time"} {
    set sdc $::env(HANDOFF_SDC)
    read_constraints time_[file tail [file rootname $figures_out]] $sdc
    if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
        fail "$sdc loads the sign-off helper"
    }
    write_figures $figures_out
    exit 0
}

# ------------------------------------------------------------------
# Mean arrivals
# ------------------------------------------------------------------

set view_mode $::env(HANDOFF_MODE)
set mode_sdc  $::env(HANDOFF_MODE_SDC)
set sdc_out   $::env(HANDOFF_SDC_OUT)
set ::clock_tree_built 1
read_constraints resolve_${view_mode}_$view_corner $mode_sdc
write_figures $figures_out

set channel [open $mode_sdc]
set text [read $channel]
close $channel

# Each 'set name [at_mean_arrival clock]' of the mode file becomes the
# rising arrival, early and late, at the register that the helper picks
set mean_pattern {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set arrivals {}
foreach {line variable clock} [regexp -all -inline -line $mean_pattern $text] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        fail "no register of $clock is nearest its mean: '$words'"
    }
    set pin [lindex $words 3]
    set head "($clock ^) r "
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene $view_corner -digits 6 $pin} message]
    set report [sta::redirect_string_end]
    if {$failed} { fail $message }
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $variable [list $clock [mean_clock_arrival $clock] [get_full_name $pin] $early $late]
}
if {![dict size $arrivals]} { fail "$mode_sdc takes no mean arrival" }

# ------------------------------------------------------------------
# Header
# ------------------------------------------------------------------

proc digest {file} { return [lindex [exec sha256sum $file] 0] }

# Comment lines of at most 76 characters
proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 76} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

set header [list "#"]
lappend header {*}[comment_lines "Resolved from $mode_sdc in mode $view_mode at $view_corner alone, on the\
    routed netlist $netlist with its SPEF and propagated clocks:"]
lappend header \
    "#   DEF      sha256 [digest $::env(HANDOFF_DEF)]" \
    "#   netlist  sha256 [digest $netlist]" \
    "#   SPEF     sha256 [digest $::env(HANDOFF_SPEF)]"
lappend header {*}[comment_lines "The port budgets of a clock count from the register nearest its mean\
    register arrival, -max from that register's late arrival and -min from its early one."]
lappend header "#" [format "#   %-10s %9s  %s" clock mean_ps register]
dict for {variable figures} $arrivals {
    lassign $figures clock mean pin
    lappend header [format "#   %-10s %9.3f  %s" $clock $mean $pin]
}
lappend header ""
dict for {variable figures} $arrivals {
    lassign $figures clock mean pin early late
    lappend header [format "set %-12s %8.3f" ${variable}_early $early] [format "set %-12s %8.3f" ${variable}_late $late]
}

# ------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------

set propagated "# Propagated once the tree is built\nif {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}\n"
if {[string first $propagated $text] < 0} { fail "$mode_sdc propagates its clocks in another form" }
set text [string map [list $propagated "# Propagated, as on the routed layout\nset_propagated_clock \[all_clocks\]\n"] $text]

set budget_pattern {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$}
set lines {}
set banner 0
foreach line [split [string trimright $text \n] \n] {
    if {!$banner && [regexp {^# \S+\.sdc\s+(.*)$} $line -> title]} {
        lappend lines "# [file tail $sdc_out]  $title at $view_corner"
        set banner 1
    } elseif {$banner == 1 && [string match {# Times in ps*} $line]} {
        lappend lines $line {*}$header
        set banner 2
    } elseif {[regexp {^source\s+\S+/sdc\.tcl\s*$} $line] || [regexp $mean_pattern $line]} {
        continue
    } elseif {[regexp $budget_pattern $line -> command gap variable side budget rest]} {
        if {![dict exists $arrivals $variable]} { fail "\$$variable in '$line' is no mean arrival" }
        set clock [lindex [dict get $arrivals $variable] 0]
        set edge [expr {$side eq "max" ? "late" : "early"}]
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend lines "$command$gap-clock $clock -$side \[expr {$budget $sign \$${variable}_$edge}\] $rest"
    } else {
        lappend lines $line
    }
}
if {$banner != 2} { fail "$mode_sdc lacks its banner or units line" }
set text "# $::env(HANDOFF_SDC_HEADER)\n[join $lines \n]\n"
regsub -all {\n\n\n+} $text "\n\n" text

foreach pattern {{\{\*\}\$} {at_mean_arrival} {mean_clock_arrival} {clock_tree_built} {(?n)^\s*source\M}} {
    if {[regexp $pattern $text]} { fail "the $view_mode file at $view_corner still matches '$pattern'" }
}
set channel [open $sdc_out.part w]
puts -nonewline $channel $text
close $channel
file rename -force $sdc_out.part $sdc_out
