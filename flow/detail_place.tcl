# ------------------------------------------------------------------
# detail_place.tcl  Legal placement, checks and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/8_spares.odb
read_constraints 9_place
if {[check_macros]} { fail "illegal macro placement" }
if {[check_supply_pins]} { fail "supply pins off their nets" }

# Repair of the new chain nets
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/9_placement_faults.rpt} message]} {
    fail "placement is not legal: $message"
}

# Spare groups stand FIRM on their sites, so that legalisation here and
# every later move, repair and hold cell goes around them
set spans {}
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    dict lappend spans $group [[$inst getBBox] yMin]
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose [$inst getName] }
}
set wide {}
dict for {group rows} $spans {
    set rows [lsort -unique -integer $rows]
    if {[llength $rows] > $spare_group_rows} { lappend wide "$group [llength $rows] rows" }
}
puts "[dict size $spans] spare groups"
if {[llength $loose]} { fail "spares not FIRM: [lrange $loose 0 9]" }
if {[llength $wide]} { fail "spare groups over $spare_group_rows rows: [join $wide {, }]" }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if {[check_macros]} { fail "illegal macro placement" }
if {[check_supply_pins]} { fail "supply pins off their nets" }
foreach net [list $pdn_power $pdn_ground] {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/9_grid_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

# Unconstrained endpoints
estimate_parasitics -placement
with_output_to_variable setup { check_setup -verbose }
set channel [open $build_dir/reports/9_check_setup.rpt w]
puts $channel $setup
close $channel
set open_ends 0
foreach line [split $setup \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} { set open_ends $count }
}
if {$open_ends} { fail "$open_ends unconstrained endpoints (reports/9_check_setup.rpt)" }
if {[regexp -nocase {unconstrained} $setup] && !$open_ends} { fail "check_setup output not understood" }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_timing_summary $build_dir/reports/9_place_timing.rpt
puts [exec head -10 $build_dir/reports/9_place_timing.rpt]

# Supply drop, vectorless, fed along the top straps
set channel [open $build_dir/reports/9_place_ir.rpt w]
foreach {net voltage} [list $pdn_power $pdn_voltage $pdn_ground 0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    with_output_to_variable drop { analyze_power_grid -net $net -source_type STRAPS }
    puts $channel $drop
}
close $channel

# Area
set channel [open $build_dir/reports/9_place_area.rpt w]
puts $channel [utilization_line]
close $channel
puts [utilization_line]

save_stage 9_place 1
