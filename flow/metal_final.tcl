# ------------------------------------------------------------------
# metal_final.tcl  Checks and outputs of a held-wire metal change
# ------------------------------------------------------------------

# A session from the spliced DEF. It keeps every check of the like-for-
# like stage: the base layers, the router's rules, antennas, supply
# pins, the wiring itself, and the timing through the used spares.

source [file join [file dirname [info script]] load.tcl]
set started [clock seconds]
set def $build_dir/metal_spliced.def
if {![file exists $def]} { fail "missing $def" }
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $def] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $def
read_libraries [block_flavors] $timing_corners
setup_session
set ::clock_tree_built 1
read_constraints metal_final $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]
set rules $platform_dir/$extraction_rules

# ------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------

# No cell added, removed, moved, turned or swapped, fill and taps
# included, against the places that the edit stage read
set before {}
set channel [open $build_dir/metal_places.txt]
foreach line [split [read $channel] \n] {
    if {$line ne ""} { dict set before [lindex $line 0] [lrange $line 1 4] }
}
close $channel
set base_faults {}
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend base_faults "$name added"
    } elseif {[dict get $before $name] ne $place} {
        lappend base_faults "$name was [dict get $before $name], is $place"
    }
}
dict for {name place} $before {
    if {![dict exists $seen $name]} { lappend base_faults "$name removed" }
}

# ------------------------------------------------------------------
# Rules and wiring
# ------------------------------------------------------------------

set drc [drc_count metal_drc]
set antennas [check_antennas -report_file $build_dir/reports/metal_antennas.rpt]
set supply_faults [check_supply_pins]

# A held net that lost a pin keeps the stub that led there where it
# rose to M5 or above, so that the upper layers stay as they were. Such
# a stub ends in nothing; every other wiring fault counts.
if {[info commands wiring_faults] eq ""} { fail "no wiring check among the hooks" }
set cut_nets {}
set channel [open $build_dir/metal_nets.txt]
foreach line [split [read $channel] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "cut"} { dict set cut_nets [lindex $words 1] 1 }
}
close $channel
set wiring_faults {}
set dead_ends {}
foreach fault [wiring_faults $build_dir/logs/metal_wiring.log] {
    lassign $fault kind net layer
    if {$kind eq "DeadEnd" && [dict exists $cut_nets $net]} {
        lappend dead_ends "$net $layer"
    } else {
        lappend wiring_faults $fault
    }
}

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

set fill_masters {}
foreach flavor [block_flavors] {
    foreach cell $fill_cells { lappend fill_masters ${cell}_ASAP7_75t_$flavor }
}
set physical [list $tap_master {*}$fill_masters]
write_verilog -remove_cells $physical $build_dir/final.v.part
file rename -force $build_dir/final.v.part $build_dir/final.v
file copy -force $def $build_dir/final.def
write_db $build_dir/final.odb.part
file rename -force $build_dir/final.odb.part $build_dir/final.odb

extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
read_parasitics $build_dir/final.spef
report_corner_timing $build_dir/reports/metal_timing.rpt metal_final

# Worst setup at the slow corner and hold at the fast one through each
# used spare's outputs
set used {}
set channel [open $build_dir/metal_changes.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\S+\s+(spare_g\d+_\w+)/} $line -> name] && $name ni $used} { lappend used $name }
}
close $channel
set paths $build_dir/reports/metal_paths.rpt
file delete -force $paths
set spare_lines {}
foreach name [lsort $used] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
        set line $name
        foreach delay {max min} scene [list [lindex $session_corners 0] [lindex $session_corners end]] {
            # One path comes back for each path group: the worst is the least
            set worst ""
            foreach path [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            append line [format "  %s %s %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
                [expr {$worst ne "" ? [format %.1f $worst] : "none"}]]
        }
        lappend spare_lines $line
        report_checks -path_delay max -scenes [lindex $session_corners 0] -through $pin \
            -format full_clock -fields {slew capacitance fanout} -digits 1 >> $paths
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build_dir/reports/metal_eco.rpt w]
puts $report "input    $def"
puts $report ""
puts $report "drc_violations     $drc"
puts $report "antennas           $antennas"
puts $report "supply_faults      $supply_faults"
puts $report "wiring_faults      [llength $wiring_faults]"
puts $report "dead_ends_kept     [llength $dead_ends]"
puts $report "base_layer_faults  [llength $base_faults]"
puts $report "stage_seconds      [expr {[clock seconds] - $started}]"
puts $report ""
puts $report "used spares, worst slack through each output:"
foreach line $spare_lines { puts $report "  $line" }
puts $report ""
puts $report "pins:"
set channel [open $build_dir/metal_changes.txt]
foreach line [split [string trim [read $channel]] \n] { puts $report "  $line" }
close $channel
foreach line [lrange $base_faults 0 19] { puts $report "base layers: $line" }
foreach line $dead_ends { puts $report "dead end kept: $line" }
close $report
puts [exec cat $build_dir/reports/metal_eco.rpt]
puts [exec head -10 $build_dir/reports/metal_timing.rpt]

if {[llength $base_faults]} { fail "[llength $base_faults] changes of the base layers, first: [lindex $base_faults 0]" }
if {$drc} { fail "$drc violations of the router's rules, see reports/metal_drc.rpt" }
if {$antennas} { fail "$antennas antenna violations, see reports/metal_antennas.rpt" }
if {$supply_faults} { fail "supply pins off their nets" }
if {[llength $wiring_faults]} { fail "[llength $wiring_faults] wiring faults, first: [lindex $wiring_faults 0]" }
