# ------------------------------------------------------------------
# final.tcl  Fill, final checks, netlist and timing on extracted wires
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/14_recover.odb $report_corners
set ::clock_tree_built 1
read_constraints final $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set placed [utilization_line]
set fill_masters {}
foreach flavor [block_flavors] {
    foreach cell $fill_cells { lappend fill_masters ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fill_masters
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $build_dir/reports/final_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}
if {[check_macros]} { fail "illegal macro placement" }
if {[check_supply_pins]} { fail "supply pins off their nets" }
foreach net [list $pdn_power $pdn_ground] {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/final_grid_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

# Every row full: cell widths on each row height add up to its length
set lengths {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr lengths [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict incr lengths [[$inst getBBox] yMin] [expr {-[[$inst getMaster] getWidth]}]
}
set gaps 0
dict for {y length} $lengths { if {$length} { incr gaps } }
if {$gaps} { fail "$gaps row heights are not filled exactly" }

set drc [drc_count final_drc]
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
if {$drc} { fail "$drc violations of the router's rules after fill, see reports/final_drc.rpt" }
if {$antennas} { fail "$antennas antenna violations, see reports/final_antennas.rpt" }

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

# Written before extraction, which may drop the router's patches
set physical [list $tap_master {*}$fill_masters]
write_verilog -remove_cells $physical $build_dir/final.v.part
file rename -force $build_dir/final.v.part $build_dir/final.v
save_stage final 1

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $build_dir/final.spef
read_parasitics $build_dir/final.spef
report_corner_timing $build_dir/reports/final_timing.rpt final
puts [exec head -14 $build_dir/reports/final_timing.rpt]

# Cell counts and area
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" :
        [string match spare_* [$inst getName]] ? "spare" :
        $master eq $tap_master ? "tap" :
        $master in $fill_masters ? "fill" :
        [string match ICG* $master] ? "clock_gate" :
        [regexp {^(SDF|DFF|DLL)} $master] ? "register" :
        [regexp {^(clkbuf|clkload)} [$inst getName]] ? "clock_buffer" :
        [regexp {^hold} [$inst getName]] ? "hold_buffer" : "logic"}]
    dict incr counts $kind
}
set channel [open $build_dir/reports/final_area.rpt w]
dict for {kind count} $counts { puts $channel [format "%-14s %6d" $kind $count] }
puts $channel "before fill: $placed"
puts $channel "with fill:   [utilization_line]"
close $channel
puts [exec cat $build_dir/reports/final_area.rpt]
