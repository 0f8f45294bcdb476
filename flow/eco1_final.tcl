# ------------------------------------------------------------------
# eco1_final.tcl  Refill, checks and outputs of the changed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/eco1_route.odb $report_corners
set ::clock_tree_built 1
read_constraints eco1_final $flow_sdc_file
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
# The sites that the new cells left of each run get fill of their own
filler_placement -prefix ECO1_FILLER_ $fill_masters
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $build_dir/reports/eco1_final_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}
if {[check_macros]} { fail "illegal macro placement" }
if {[check_supply_pins]} { fail "supply pins off their nets" }
foreach net [list $pdn_power $pdn_ground] {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/eco1_final_grid_$net.rpt} message]} {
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

set drc [drc_count eco1_final_drc]
set antennas [check_antennas -report_file $build_dir/reports/eco1_final_antennas.rpt]
if {$drc} { fail "$drc violations of the router's rules after fill, see reports/eco1_final_drc.rpt" }
if {$antennas} { fail "$antennas antenna violations, see reports/eco1_final_antennas.rpt" }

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
read_spef $build_dir/final.spef
report_corner_timing $build_dir/reports/eco1_final_timing.rpt eco1_final
puts [exec head -14 $build_dir/reports/eco1_final_timing.rpt]

# Cell counts and area
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" :
        $master eq $tap_master ? "tap" :
        $master in $fill_masters ? "fill" :
        [string match ICG* $master] ? "clock_gate" :
        [regexp {^(SDF|DFF|DLL)} $master] ? "register" :
        [regexp {^(clkbuf|clkload)} [$inst getName]] ? "clock_buffer" :
        [regexp {^hold} [$inst getName]] ? "hold_buffer" : "logic"}]
    dict incr counts $kind
}
set channel [open $build_dir/reports/eco1_final_area.rpt w]
dict for {kind count} $counts { puts $channel [format "%-14s %6d" $kind $count] }
puts $channel "before refill: $placed"
puts $channel "with refill:   [utilization_line]"
close $channel
puts [exec cat $build_dir/reports/eco1_final_area.rpt]
