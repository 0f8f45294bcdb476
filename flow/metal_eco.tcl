# ------------------------------------------------------------------
# metal_eco.tcl  Metal-only change onto spare cells of a routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set started [clock seconds]
set input_odb  [env_or METAL_INPUT $build_dir/start.odb]
set patch_file [env_or METAL_PATCH eco/readiness_patch.tcl]
if {![file exists $patch_file]} { fail "missing patch $patch_file" }

open_stage $input_odb $timing_corners
set ::clock_tree_built 1
read_constraints metal_eco $flow_sdc_file
setup_clock_session
set block [ord::get_db_block]
set rules $platform_dir/$extraction_rules

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set mode [env_or METAL_MODE move]
if {$mode ni {move function}} { fail "unknown METAL_MODE $mode" }

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc cell_family {master} {
    regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} [$master getName] {} family
    return $family
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins [[$iterm getMTerm] getName] }
    }
    return $pins
}

proc sta_pin {inst pin} {
    return [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"]
}

# Worst setup slack at the slow corner and hold slack at the fast one
# through the outputs of a cell
proc through_slacks {inst} {
    set found {}
    foreach pin [output_pins $inst] {
        set through [sta_pin $inst $pin]
        foreach delay {max min} scene [list [lindex $::session_corners 0] [lindex $::session_corners end]] {
            # One path comes back for each path group: the worst is the least
            set slack none
            foreach path [find_timing_paths -through $through -path_delay $delay -scenes $scene -group_path_count 1] {
                set value [format %.1f [get_property $path slack]]
                if {$slack eq "none" || $value < $slack} { set slack $value }
            }
            lappend found "$pin $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
        }
    }
    return [join $found {, }]
}

proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build_dir/$name.spef
    read_parasitics $::build_dir/$name.spef
}

# Master, place and status of every instance, fill and taps included
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------
# Change of function
# ------------------------------------------------------------------

# Pins on nets found by query, outputs cut and freed inputs tied; the
# route and the checks follow in metal_route.tcl and metal_final.tcl
if {$mode eq "function"} {
    source [file join [file dirname [info script]] metal_function.tcl]
    exit 0
}

# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

source $patch_file
if {![info exists metal_moves] || ![llength $metal_moves] || [llength $metal_moves] % 3} {
    fail "$patch_file gives no moves as cell, spare and pin map"
}

# A spare is taken only as it was placed: outputs open, inputs on its
# group's tie net and a flop's clock on a clock net
# Net on the output of a group's tie cell
proc group_tie {group} {
    set tie [$::block findInst ${group}_tielo]
    if {$tie eq "NULL"} { fail "no tie cell ${group}_tielo" }
    set net [[$tie findITerm L] getNet]
    if {$net eq "NULL"} { fail "${group}_tielo drives no net" }
    return $net
}

set moves {}
foreach {old_name spare_name pins} $metal_moves {
    set old [$block findInst $old_name]
    set spare [$block findInst $spare_name]
    if {$old eq "NULL"} { fail "no cell $old_name" }
    if {$spare eq "NULL" || ![regexp {^(spare_g\d+)_} $spare_name -> group]} { fail "no spare $spare_name" }
    if {[string match spare_g* $old_name]} { fail "$old_name is a spare" }
    if {[cell_family [$old getMaster]] ne [cell_family [$spare getMaster]]} {
        fail "$old_name ([[$old getMaster] getName]) and $spare_name ([[$spare getMaster] getName]) differ in function"
    }
    if {[lsort [dict keys $pins]] ne [signal_pins $old] || [lsort [dict values $pins]] ne [signal_pins $spare]} {
        fail "the pin map of $old_name does not name every signal pin of both cells once"
    }
    foreach iterm [$spare getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni [signal_pins $spare]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { fail "$spare_name/$pin is in use on [$net getName]" }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { fail "$spare_name/$pin is on no clock net" }
        } elseif {$net eq "NULL" || $net ne [group_tie $group]} {
            fail "$spare_name/$pin is not on the tie net of $group"
        }
    }
    if {$spare in [dict keys $moves]} { fail "$spare_name is taken twice" }
    dict set moves $spare [list $old $pins]
}

# Start figures on the input's own wires
set places_before [instance_places]
extract metal_start
set before {}
dict for {spare move} $moves {
    dict set before $spare [through_slacks [lindex $move 0]]
}

# The cell's output pins leave their nets, which the spare's outputs
# take. The spare's inputs leave the tie or their clock leaf for the
# cell's input nets. The cell keeps its inputs, which stay a load on
# those nets.
set touched {}
set changes {}
set untouchable {}
global_route -start_incremental
dict for {spare move} $moves {
    lassign $move old pins
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {old_pin spare_pin} $pins {
        set old_term [$old findITerm $old_pin]
        set spare_term [$spare findITerm $spare_pin]
        set net [$old_term getNet]
        set was [$spare_term getNet]
        # Tie nets are kept from repair, and odb will not reconnect a pin
        # on them until that is lifted
        foreach side [list $net $was] {
            if {$side ne "NULL" && [$side isDoNotTouch]} {
                $side setDoNotTouch 0
                dict set untouchable [$side getName] $side
            }
        }
        if {$was ne "NULL"} {
            $spare_term disconnect
            dict set touched [$was getName] $was
        }
        if {$net eq "NULL"} continue
        if {[$old_term isOutputSignal]} { $old_term disconnect }
        $spare_term connect $net
        dict set touched [$net getName] $net
        lappend changes "[$old getName]/$old_pin -> [$spare getName]/$spare_pin on [$net getName]"
    }
    $spare setDoNotTouch $kept
}
dict for {name net} $untouchable { $net setDoNotTouch 1 }

# The touched nets lose their wires before the incremental route ends,
# so that the router lays them anew and not from what is left of them
set destroyed [destroy_wires [dict values $touched]]
global_route -end_incremental -allow_congestion

# ------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------

# The router can stop on the pin access of a net that the change did not
# touch (DRT-1231). Such a net loses its wires too and the route is run
# again, a few times at most.
proc nets_named_in {text} {
    set found {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $text] {
        set net [[ord::get_db_block] findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set found [$net getName] $net }
    }
    return $found
}

set freed {}
set router_log $build_dir/logs/metal_router.log
set route_started [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    log_begin $router_log.$attempt
    set failed [catch {detailed_route -output_drc $build_dir/reports/metal_route_drc.rpt -verbose 1} message]
    log_end
    if {!$failed} break
    set channel [open $router_log.$attempt]
    set text [read $channel]
    close $channel
    set stuck {}
    foreach line [lsearch -all -inline -regexp [split "$text\n$message" \n] {DRT-1231}] {
        dict for {name net} [nets_named_in $line] {
            if {![dict exists $freed $name] && ![dict exists $touched $name]} { dict set stuck $name $net }
        }
    }
    if {![dict size $stuck] || $attempt >= 4} { fail "detailed route, attempt $attempt: $message" }
    puts "detailed route stopped on pin access of [dict size $stuck] nets, which are routed again"
    incr destroyed [destroy_wires [dict values $stuck]]
    set freed [dict merge $freed $stuck]
}
set route_seconds [expr {[clock seconds] - $route_started}]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Nothing in the base layers may change: no cell added, removed, moved,
# turned or swapped, fill and taps included
set places_after [instance_places]
set base_faults {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend base_faults "$name removed"
    } elseif {[lrange [dict get $places_after $name] 0 3] ne [lrange $place 0 3]} {
        lappend base_faults "$name was [lrange $place 0 3], is [lrange [dict get $places_after $name] 0 3]"
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} { lappend base_faults "$name added ([lindex $place 0])" }
}

set drc [drc_count metal_drc]
set antennas [check_antennas -report_file $build_dir/reports/metal_antennas.rpt]
set supply_faults [check_supply_pins]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc write_report {} {
    set report [open $::build_dir/reports/metal_eco.rpt w]
    puts $report "input    $::input_odb"
    puts $report "patch    $::patch_file"
    puts $report ""
    dict for {spare move} $::moves {
        set old [lindex $move 0]
        lassign [centre $old] x y
        lassign [centre $spare] spare_x spare_y
        puts $report [format "move     %s (%s) -> %s (%s), %.2f um" [$old getName] [[$old getMaster] getName] \
            [$spare getName] [[$spare getMaster] getName] [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
        puts $report "  before [dict get $::before $spare]"
        if {[dict exists $::after $spare]} { puts $report "  after  [dict get $::after $spare]" }
    }
    puts $report ""
    puts $report "cells_touched      [expr {2 * [dict size $::moves]}]"
    puts $report "pins_changed       [llength $::changes]"
    puts $report "nets_touched       [dict size $::touched]"
    puts $report "nets_freed         [dict size $::freed]"
    puts $report "wires_destroyed    $::destroyed"
    puts $report "route_attempts     $::attempt"
    puts $report "drc_violations     $::drc"
    puts $report "antennas           $::antennas"
    puts $report "supply_faults      $::supply_faults"
    puts $report "base_layer_faults  [llength $::base_faults]"
    puts $report "route_seconds      $::route_seconds"
    puts $report "stage_seconds      [expr {[clock seconds] - $::started}]"
    puts $report ""
    puts $report "pins:"
    foreach line $::changes { puts $report "  $line" }
    puts $report "nets touched:"
    foreach name [lsort [dict keys $::touched]] { puts $report "  $name" }
    if {[dict size $::freed]} {
        puts $report "nets routed again after DRT-1231:"
        foreach name [lsort [dict keys $::freed]] { puts $report "  $name" }
    }
    foreach line [lrange $::base_faults 0 19] { puts $report "base layers: $line" }
    close $report
    puts [exec cat $::build_dir/reports/metal_eco.rpt]
}

set after {}
write_report
if {[llength $base_faults]} { fail "[llength $base_faults] changes of the base layers, first: [lindex $base_faults 0]" }
if {$drc} { fail "$drc violations of the router's rules, see reports/metal_drc.rpt" }
if {$antennas} { fail "$antennas antenna violations, see reports/metal_antennas.rpt" }
if {$supply_faults} { fail "supply pins off their nets" }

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
save_stage final 1

extract final
report_corner_timing $build_dir/reports/metal_timing.rpt metal_eco
set paths $build_dir/reports/metal_paths.rpt
file delete -force $paths
dict for {spare move} $moves {
    dict set after $spare [through_slacks $spare]
    foreach pin [output_pins $spare] {
        report_checks -path_delay max -scenes [lindex $session_corners 0] -through [sta_pin $spare $pin] \
            -format full_clock -fields {slew capacitance fanout} -digits 1 >> $paths
    }
}

write_report
puts [exec head -10 $build_dir/reports/metal_timing.rpt]
