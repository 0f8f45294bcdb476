# ------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed or routed DEF
# ------------------------------------------------------------------

# Session set-up of the level's layout scripts, the block's by default
set layout_scripts [file join [file dirname [info script]] .. flow]
if {[info exists ::env(LAYOUT_SCRIPTS)] && $::env(LAYOUT_SCRIPTS) ne ""} { set layout_scripts $::env(LAYOUT_SCRIPTS) }
source [file join $layout_scripts load.tcl]

set def $::env(DEF)
set out $::env(NETLIST_OUT)
if {![file exists $def]} { fail "missing $def" }
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $def] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $def

# Nets that carry a port's name but not its pin
# A port moved to another net can leave its old net behind under the
# port's name, which the Verilog writer then joins to the port. Such a
# net is renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set name "[$bterm getName]_detached"
    $net rename $name
    puts "WARNING: net [$bterm getName] is not on its port; written as $name"
    incr renamed
}

# Taps and fill left out on request, as in the final stage's netlist
set physical {}
if {[info exists ::env(LOGIC_ONLY)] && $::env(LOGIC_ONLY)} {
    set physical [list $tap_master]
    foreach flavor [netlist_flavors $def] {
        foreach cell $fill_cells { lappend physical ${cell}_ASAP7_75t_$flavor }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}

write_verilog -remove_cells $physical $out.part
file rename -force $out.part $out
puts "netlist $out, [expr {[llength [$block getInsts]] - $left_out}] instances, $left_out taps and fill left out,\
    $renamed nets renamed"
