# ------------------------------------------------------------------
# power.tcl  Power of a layout from simulated switching activity
# ------------------------------------------------------------------

# Session set-up of the level's layout scripts, the block's by default
set layout_scripts [file join [file dirname [info script]] .. flow]
if {[info exists ::env(LAYOUT_SCRIPTS)] && $::env(LAYOUT_SCRIPTS) ne ""} { set layout_scripts $::env(LAYOUT_SCRIPTS) }
source [file join $layout_scripts load.tcl]

foreach name {DEF VCD SCOPE SDC_FILE POWER_OUT POWER_VOLTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(POWER_OUT)
set volts $::env(POWER_VOLTS)
set spef [env_or SPEF ""]
foreach file [list $::env(DEF) $::env(VCD) $::env(SDC_FILE) {*}$spef] {
    if {![file exists $file]} { fail "missing $file" }
}

# ------------------------------------------------------------------
# Layout and libraries at the typical corner
# ------------------------------------------------------------------

set corner TT
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $::env(DEF)] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $::env(DEF)
read_libraries [block_flavors]
setup_session

set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(SDC_FILE)
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotation { report_activity_annotation }
set channel [open $out.annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} { fail "activity annotation not understood" }
set unannotated 0
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "activity from the simulation on %.1f%% of %d pins" $share [expr {$annotated + $unannotated}]]
if {$share < 95.0} { fail [format "only %.1f%% of the pins have simulated activity" $share] }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Nets driven by ports have no driving cell, so report_power leaves
# them out; before the clock tree that includes the clock roots
set channel [open $out.ports.tsv w]
puts $channel "port\tcapacitance_ff\tdensity_per_s\tswitching_w"
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    # The body runs in a scope of its own, so the name goes in as text
    with_output_to_variable text [list report_net -digits 6 $name]
    if {[regexp {No net} $text]} continue
    # One value, or the least and greatest over the pins' ranges
    if {![regexp {Total capacitance: (\S+)} $text -> value]} { fail "no capacitance for the net of port $name" }
    set femtofarads [lindex [regexp -all -inline {[0-9.]+(?:e[+-]?[0-9]+)?} $value] end]
    if {$femtofarads eq ""} { fail "capacitance '$value' of the net of port $name not understood" }
    set density [lindex [get_property $port activity] 0]
    set watts [expr {0.5 * $femtofarads * 1e-15 * $volts * $volts * $density}]
    puts $channel "$name\t$femtofarads\t$density\t$watts"
}
close $channel

report_power > $out.report.txt
report_power -format json > $out.design.json
report_power -instances [get_cells *] -format json > $out.instances.json.part
file rename -force $out.instances.json.part $out.instances.json
puts "power of [file tail $::env(VCD)] in $out.*"
