# ------------------------------------------------------------------
# load.tcl  Libraries, session set-up and checks for every stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir/reports $build_dir/logs

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Threshold flavors by cell suffix, R always for taps and lockups
proc netlist_flavors {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {R}
    foreach {match flavor} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
        if {$flavor ni $found} { lappend found $flavor }
    }
    return $found
}

proc block_flavors {} {
    set found {R}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor] && $flavor ni $found} {
                lappend found $flavor
            }
        }
    }
    return $found
}

proc cell_lef {flavor} {
    return $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

proc macro_masters {} {
    set masters {}
    foreach {key master pattern} $::macros {
        if {$master ni $masters} { lappend masters $master }
    }
    return $masters
}

proc liberty_file {group flavor corner} {
    set version [dict get $::liberty_versions $group]
    set files [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$version.lib*]
    if {[llength $files] != 1} { fail "expected one $group $flavor library at $corner, found [llength $files]" }
    return [lindex $files 0]
}

# The slow corner alone, or each named corner; the macros have one view
# for all corners
proc read_libraries {flavors {corners {}}} {
    if {![llength $corners]} {
        foreach flavor $flavors {
            foreach group [dict keys $::liberty_versions] { read_liberty [liberty_file $group $flavor $::corner] }
        }
        foreach master [macro_masters] { read_liberty $::platform_dir/lib/NLDM/$master.lib }
        set ::session_corners [list $::corner]
        return
    }
    define_corners {*}$corners
    set ::session_corners $corners
    foreach corner $corners {
        foreach flavor $flavors {
            foreach group [dict keys $::liberty_versions] { read_liberty -corner $corner [liberty_file $group $flavor $corner] }
        }
        foreach master [macro_masters] { read_liberty -corner $corner $::platform_dir/lib/NLDM/$master.lib }
    }
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

proc setup_session {{tracks 1}} {
    set_dont_use $::dont_use
    source $::platform_dir/setRC.tcl
    foreach {layer resistance} $::layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    if {$tracks} { set_routing_layers -signal $::signal_layers }
}

# Hold repair takes the smallest buffer that it may use. It first gets
# the longest delay cell alone, so that each path takes as few cells as
# it can, then every delay cell and buffer for what is left.
proc repair_hold {margin} {
    set buffers [get_lib_cells {*/BUF*_ASAP7_75t_* */HB*_ASAP7_75t_*}]
    set_dont_use $buffers
    unset_dont_use [lindex $::hold_cells end]
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    unset_dont_use $buffers
    set_dont_use $::dont_use
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $::hold_cells
}

# Setup repair takes LVT and RVT cells first, and SLVT only for the paths
# that these leave failing, which keeps the SLVT share and the leakage low
proc repair_setup {margin} {
    set leaky [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $leaky
    repair_timing -setup -setup_margin $margin {*}$::setup_repair_options
    unset_dont_use $leaky
    set_dont_use $::dont_use
    repair_timing -setup -setup_margin $margin {*}$::setup_repair_options
}

proc open_stage {odb {corners {}}} {
    if {![file exists $odb]} { fail "missing database $odb" }
    read_db $odb
    read_libraries [block_flavors] $corners
    setup_session
}

# Extracted wires for every corner of the session. Read once without a
# corner, the SPEF reached only the first corner in OpenROAD, which then
# timed FF on estimated wires (hold -0.1 ps where sign-off read +3.3 ps).
proc read_parasitics {file} {
    if {[llength $::session_corners] < 2} {
        read_spef $file
        return
    }
    foreach corner $::session_corners { read_spef -corner $corner $file }
}

# Clock wires priced on their own layer, trunks routed above the leaves
proc setup_clock_session {} {
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

proc save_stage {name {def 0}} {
    set odb $::build_dir/$name.odb
    write_db $odb.part
    file rename -force $odb.part $odb
    if {$def} {
        write_def $::build_dir/$name.def.part
        file rename -force $::build_dir/$name.def.part $::build_dir/$name.def
    }
}

# Constraints are read under a log of their own: any warning, such as
# a pattern that matches nothing, stops the stage
proc read_constraints {stage {file {}}} {
    if {$file eq ""} { set file $::sdc_file }
    if {![file exists $file]} { fail "missing constraints $file" }
    # The timing graph is built first, so that what the libraries report
    # while they are bound to the cells stays out of this log
    if {[info exists ::session_corners] && [llength $::session_corners] > 1} {
        with_output_to_variable graph { report_worst_slack -max }
    }
    set log $::build_dir/logs/$stage.sdc.log
    log_begin $log
    set failed [catch {read_sdc $file} message]
    log_end
    if {$failed} { fail "constraints: $message" }
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set bad [lsearch -all -inline -regexp $lines {WARNING|ERROR|Warning|Error}]
    if {[llength $bad]} {
        foreach line $bad { puts $line }
        fail "[llength $bad] warnings while reading $file"
    }
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }
proc um {value} { return [expr {double($value) / [dbu]}] }

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Clock port behind a clock pin
proc clock_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# One macro by master and name
proc find_macro {key} {
    foreach {name master pattern} $::macros {
        if {$name ne $key} continue
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} { fail "macro $key: [llength $found] instances of $master match $pattern" }
        return [lindex $found 0]
    }
    fail "macro $key is not in the settings"
}

# Pin edge of a master in R0
proc master_pin_side {master} {
    set width [$master getWidth]
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] <= 0} { incr west } elseif {[$box xMax] >= $width} { incr east }
            }
        }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    fail "[$master getName] has signal pins on both or neither vertical edge"
}

proc pin_side {inst} {
    set side [master_pin_side [$inst getMaster]]
    switch [$inst getOrient] {
        R0 { return $side }
        MY { return [expr {$side eq "west" ? "east" : "west"}] }
        default { return "" }
    }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Macros legal, upright and fixed
proc check_macros {} {
    lassign [core_box] cx0 cy0 cx1 cy1
    set boxes {}
    set faults 0
    foreach {key master pattern} $::macros {
        set inst [find_macro $key]
        set box [$inst getBBox]
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
        set name [$inst getName]
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { puts "ERROR: $name lies outside the core"; incr faults }
        if {[$inst getOrient] ni {R0 MY}} { puts "ERROR: $name is turned [$inst getOrient]"; incr faults }
        if {[pin_side $inst] ne [dict get $::macro_sides $key]} { puts "ERROR: $name has its pins on the [pin_side $inst] edge"; incr faults }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { puts "ERROR: $name is [$inst getPlacementStatus]"; incr faults }
        set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { puts "ERROR: $name is off the manufacturing grid"; incr faults }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { puts "ERROR: $name overlaps $other"; incr faults }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    return $faults
}

# Supply pins on their nets
proc check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$faults < 20} { puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
                incr faults
            }
        }
    }
    return $faults
}

# Cells, taps and macros over the core
proc utilization_line {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    lassign [core_box] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    return [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
        $cells $macros $core [expr {100 * ($cells + $macros) / $core}]]
}

# ------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------

proc report_timing_summary {file} {
    set report [open $file w]
    puts $report "corner  $::corner, ideal clocks, constraints [file tail $::sdc_file]"
    puts $report ""
    puts $report [format "%-10s %12s %12s %14s" clock setup_ps hold_ps setup_failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set slacks {}
        foreach delay {max min} {
            set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
            lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
        }
        set failing [llength [find_timing_paths -path_group $name -path_delay max -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        puts $report [format "%-10s %12s %12s %14d" $name {*}$slacks $failing]
    }
    puts $report ""
    puts $report "setup_tns_ps  [format %.1f [total_negative_slack -max]]"
    puts $report "hold_tns_ps   [format %.1f [total_negative_slack -min]]"
    puts $report ""
    close $report
    foreach clock [all_clocks] {
        report_checks -path_delay max -path_group [get_name $clock] -group_path_count $::report_paths \
            -format full -fields {slew capacitance fanout} -digits 1 >> $file
    }
    report_checks -path_delay min -group_path_count $::report_paths -digits 1 >> $file
}

# Worst slack, total negative slack and failing ends of one group
proc group_slacks {clock corner delay} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $worst]} { return {none 0.0 0} }
    set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
    return [list [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $failing]]
}

# Failing limit checks of one kind
proc limit_violations {kind} {
    with_output_to_variable text { report_check_types -$kind -violators -max_count 100000 }
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# Propagated timing at every corner of the session
proc report_corner_timing {file stage} {
    set report [open $file w]
    puts $report "stage $stage, corners $::session_corners, propagated clocks, constraints [file tail $::flow_sdc_file]"
    puts $report ""
    puts $report [format "%-10s %-6s %10s %12s %8s %10s %12s %8s" clock corner setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing]
    foreach corner $::session_corners {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            puts $report [format "%-10s %-6s %10s %12s %8s %10s %12s %8s" $name $corner \
                {*}[group_slacks $name $corner max] {*}[group_slacks $name $corner min]]
        }
    }
    puts $report ""
    foreach kind {max_slew max_capacitance max_fanout} {
        puts $report [format "%-16s %d" ${kind}_violations [limit_violations $kind]]
    }
    puts $report ""
    close $report
    foreach corner $::session_corners {
        report_checks -path_delay max -scenes $corner -group_path_count $::report_paths \
            -format full_clock -fields {slew capacitance fanout} -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -group_path_count $::report_paths \
            -format full_clock -digits 1 >> $file
    }
}

# Violations of the router's rules, afresh on the finished wires
proc drc_count {name} {
    set file $::build_dir/reports/$name.rpt
    file delete -force $file
    drt::check_drc -output_file $file
    if {![file exists $file]} { fail "the router's checker wrote no $file" }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Early and late arrival of the rising edge at each edge-triggered
# register of a clock; clock gates and macros are no registers here
proc register_arrivals {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $corner $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            fail "no rising arrival of $clock at [get_full_name $pin] in '$text'"
        }
        lappend found [get_full_name $pin] $early $late
    }
    return $found
}

# Count, least early, mean midway, greatest late arrival and the spread
# of the midway arrivals, in ps
proc latency_figures {arrivals} {
    set count 0
    set sum 0.0
    set low Inf
    set high -Inf
    set low_mid Inf
    set high_mid -Inf
    foreach {pin early late} $arrivals {
        set mid [expr {($early + $late) / 2}]
        incr count
        set sum [expr {$sum + $mid}]
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
        set low_mid [expr {min($low_mid, $mid)}]
        set high_mid [expr {max($high_mid, $mid)}]
    }
    if {!$count} { return {0 0 0 0 0} }
    return [list $count $low [expr {$sum / $count}] $high [expr {$high_mid - $low_mid}]]
}
