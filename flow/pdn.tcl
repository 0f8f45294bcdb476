# ------------------------------------------------------------------
# pdn.tcl  Rails, macro straps and the M8/M9 supply mesh
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/3_pins.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net $pdn_power  -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn_power -ground $pdn_ground

proc cut_pitch {pair} {
    foreach {layers pitch} $::pdn_cut_pitch {
        if {$layers eq $pair} { return [list -cut_pitch $pitch] }
    }
    return {}
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

set stack {M1 M2}
foreach {layer width spacing pitch offset} $pdn_straps { lappend stack $layer }
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    add_pdn_connect -grid core -layers [list $lower $upper] {*}[cut_pitch [list $lower $upper]]
}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The core's M5 straps stop at the macros: the macro grid lays its own
# across their M4 supply stripes and joins them to M6 and up
lassign $pdn_macro_straps m5 m5_width m5_spacing m5_pitch m5_offset
define_pdn_grid -name macros -macro -cells [macro_masters] -voltage_domains CORE \
    -orient {R0 MY} -halo $pdn_macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer $m5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers [list M4 $m5]
add_pdn_connect -grid macros -layers [list $m5 M6]

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

foreach net [list $pdn_power $pdn_ground] {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/reports/4_pdn_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}
if {[check_supply_pins]} { fail "supply pins off their nets" }

# A via on every macro supply stripe; upright macros keep their heights
set report [open $build_dir/reports/4_pdn.rpt w]
foreach {key master pattern} $macros {
    set inst [find_macro $key]
    set box [$inst getBBox]
    foreach net [list $pdn_power $pdn_ground] {
        set heights {}
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                    lappend heights [expr {([$sbox yMin] + [$sbox yMax]) / 2 - [$box yMin]}]
                }
            }
        }
        set stripes 0
        set missed 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $net} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M4"} continue
                    incr stripes
                    set hit 0
                    foreach y $heights {
                        if {$y >= [$shape yMin] && $y <= [$shape yMax]} { set hit 1; break }
                    }
                    if {!$hit} { incr missed }
                }
            }
        }
        puts $report [format "%-4s %-4s stripes %4d  vias %5d  missed %d" $key $net $stripes [llength $heights] $missed]
        if {!$stripes || $missed} { close $report; fail "macro $key: $missed of $stripes $net stripes without a via" }
    }
}
close $report
puts [exec cat $build_dir/reports/4_pdn.rpt]

save_stage 4_pdn
