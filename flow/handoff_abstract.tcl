# ------------------------------------------------------------------
# handoff_abstract.tcl  Block abstract and physical netlist for integration
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set final_odb   $::env(HANDOFF_ODB)
set lef_out     $::env(HANDOFF_LEF)
set verilog_out $::env(HANDOFF_VERILOG)

open_stage $final_odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Supply pins on M8
# ------------------------------------------------------------------

# The grid's pins are its M9 straps alone. The M8 straps are added to
# each supply pin in this session, so that a parent can land its grid
# on either layer; the database on disk is left as it is.
foreach net [list $pdn_power $pdn_ground] {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { fail "no supply pin $net" }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {!$straps} { fail "$net has no M8 straps" }
    $bpin setPlacementStatus FIRM
    puts "supply pin $net: $straps M8 straps added"
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer in use is blocked over the whole die, so a parent routes
# no signal across the block and reaches it at the pins alone
write_abstract_lef -bloat_occupied_layers $lef_out.part

# Read back: every port a pin, every metal blocked
set channel [open $lef_out.part]
set text [read $channel]
close $channel
set missing {}
foreach bterm [$block getBTerms] {
    if {[string first "\n  PIN [$bterm getName]\n" $text] < 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { fail "[llength $missing] ports without a pin in the abstract, first [lindex $missing 0]" }
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} { fail "the abstract has no obstructions" }
set blocked [regexp -all -inline {LAYER (\S+) ;} $obstructions]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {"LAYER $layer ;" ni $blocked} { fail "the abstract leaves $layer open" }
}
file rename -force $lef_out.part $lef_out
puts "abstract $lef_out, [llength [$block getBTerms]] pins"

# ------------------------------------------------------------------
# Netlist with physical cells
# ------------------------------------------------------------------

# Taps, fill and decap have supply pins alone, so the supplies are
# written too
write_verilog -include_pwr_gnd $verilog_out.part
file rename -force $verilog_out.part $verilog_out
