# ------------------------------------------------------------------
# scan_swap.tcl  Flops to scan flops, enables on scan_en
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
open_stage $build_dir/5_taps.odb

set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { fail "no net on port $scan_enable" }
set enable [$enable_port getNet]
lassign $scan_flop_map plain scan

# Source port of a net through buffers
proc source_of {net} {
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
        set pass 0
        foreach pattern $::scan_passthrough {
            if {[string match $pattern [[$inst getMaster] getName]]} { set pass 1 }
        }
        if {!$pass} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

set swapped 0
set added 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp "^${plain}(.*)\$" [$master getName] -> rest]} continue
    set target [[ord::get_db] findMaster $scan$rest]
    if {$target eq "NULL"} { fail "no scan twin $scan$rest for [$master getName]" }

    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$target findMTerm [$mterm getName]] eq "NULL"} { fail "$scan$rest lacks pin [$mterm getName]" }
        dict set pins [$mterm getName] [$iterm getNet]
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set added [expr {$added + [um [expr {[$target getWidth] - [$master getWidth]}]] * [um [$master getHeight]]}]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $target $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
}
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Unscannable registers and loose clock gates
set stray {}
set gates 0
set loose {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} { lappend stray "[$inst getName] ($name)" }
    if {[string match ICG* $name]} {
        incr gates
        set from [source_of [[$inst findITerm SE] getNet]]
        if {$from ne $scan_enable} { lappend loose "[$inst getName] (from '$from')" }
    }
}
if {[llength $stray]} { fail "[llength $stray] registers without a scan twin, first [lrange $stray 0 4]" }
if {[llength $loose]} { fail "[llength $loose] clock gates with SE not on $scan_enable, first [lrange $loose 0 4]" }
if {[check_supply_pins]} { fail "supply pins off their nets" }

# Report
set report [open $build_dir/reports/6_scan_swap.rpt w]
puts $report "scan_flops        $swapped"
puts $report "added_area_um2    [format %.1f $added]"
puts $report "clock_gates       $gates"
puts $report "enable_loads      [llength [$enable getITerms]]"
close $report
puts [exec cat $build_dir/reports/6_scan_swap.rpt]

save_stage 6_scan_swap
