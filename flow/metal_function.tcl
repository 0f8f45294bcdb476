# ------------------------------------------------------------------
# metal_function.tcl  Change of function onto spare cells, edits
# ------------------------------------------------------------------

# Sourced by metal_eco.tcl in its function mode, with the routed
# database open. The patch names pins and nets found by query on the
# unchanged netlist; its edits are applied once it has been read. The
# touched nets then go to the held-wire route (metal_route.tcl).

set block [ord::get_db_block]
set edits {}
set new_nets {}

# ------------------------------------------------------------------
# Queries for the patch
# ------------------------------------------------------------------

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { fail "$inst_name/$pin is a supply pin" }
    return $iterm
}

proc net_on {inst_name pin} {
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} { fail "$inst_name/$pin is on no net" }
    return [$net getName]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc driver_of {name} {
    foreach iterm [[find_net $name] getITerms] {
        if {[$iterm isOutputSignal]} { return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    foreach bterm [[find_net $name] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list PIN [$bterm getName]] }
    }
    fail "net $name has no driver"
}

proc loads_of {name} {
    set loads {}
    foreach iterm [[find_net $name] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    return $loads
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || $name in $::new_nets} { fail "net $name exists" }
    lappend ::new_nets $name
    return $name
}

# ------------------------------------------------------------------
# Edits, recorded in order
# ------------------------------------------------------------------

proc connect {inst_name pin net} {
    set iterm [find_iterm $inst_name $pin]
    if {[$iterm isOutputSignal] && ![string match spare_* $inst_name]} {
        fail "$inst_name/$pin: only spare outputs may drive a new net"
    }
    if {$net ni $::new_nets} { find_net $net }
    lappend ::edits [list connect $inst_name $pin $net]
}

proc tie {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    if {![$iterm isInputSignal]} { fail "$inst_name/$pin is no input" }
    lappend ::edits [list tie $inst_name $pin {}]
}

proc cut {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    if {![$iterm isOutputSignal]} { fail "$inst_name/$pin is no output" }
    lappend ::edits [list cut $inst_name $pin {}]
}

# A replaced gate keeps no load on a live net: its outputs are cut and
# its inputs go to a tie. A replaced flop only loses its outputs, since
# equivalence pairs registers by name and the old flop must keep its
# next state, so that the spare that takes its loads is read as its copy.
proc retire {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no cell $inst_name" }
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            cut $inst_name $pin
        } elseif {!$flop} {
            tie $inst_name $pin
        }
    }
}

proc use_spare {spare_name pins} {
    if {![string match spare_g* $spare_name]} { fail "$spare_name is no spare" }
    foreach {pin net} $pins { connect $spare_name $pin $net }
}

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

source $patch_file

# Like-for-like moves of the 1.4 trial: the spare takes the old cell's
# nets pin for pin, and the old cell is retired
if {[info exists metal_moves]} {
    if {[llength $metal_moves] % 3} { fail "$patch_file: moves are cell, spare and pin map" }
    foreach {old_name spare_name pins} $metal_moves {
        set old [$block findInst $old_name]
        set spare [$block findInst $spare_name]
        if {$old eq "NULL"} { fail "no cell $old_name" }
        if {$spare eq "NULL" || ![string match spare_g* $spare_name]} { fail "no spare $spare_name" }
        if {[cell_family [$old getMaster]] ne [cell_family [$spare getMaster]]} {
            fail "$old_name and $spare_name differ in function"
        }
        if {[lsort [dict keys $pins]] ne [signal_pins $old] || [lsort [dict values $pins]] ne [signal_pins $spare]} {
            fail "the pin map of $old_name does not name every signal pin of both cells once"
        }
        set moved {}
        dict for {old_pin spare_pin} $pins {
            set net [[$old findITerm $old_pin] getNet]
            if {$net ne "NULL"} { lappend moved $spare_pin [$net getName] }
        }
        retire $old_name
        use_spare $spare_name $moved
        if {[$spare findITerm CLK] ne "NULL"} { lappend metal_registers $spare_name $old_name }
    }
}
if {![llength $edits]} { fail "$patch_file makes no edit" }

# ------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------

# Tie cells of the spare groups, for the nearest tie net of a pin
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_tielo$} [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL"} { fail "[$inst getName] drives no net" }
        lappend ties [list {*}[centre $inst] $net]
    }
}

proc nearest_tie {inst} {
    lassign [centre $inst] x y
    set best ""
    foreach tie $::ties {
        lassign $tie tie_x tie_y net
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Pins of every net before the edits, to tell added and removed pins
proc pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
    return [lsort $pins]
}

set touched {}
set pins_before {}
set changes {}
set untouchable {}

proc touch {net} {
    if {$net eq "NULL"} return
    set name [$net getName]
    if {![dict exists $::touched $name]} {
        dict set ::touched $name $net
        dict set ::pins_before $name [pin_set $net]
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::untouchable $name $net
    }
}

foreach edit $edits {
    lassign $edit kind inst_name pin target
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set was [$iterm getNet]
    switch $kind {
        connect {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $target]
                $net setSigType SIGNAL
                dict set pins_before $target {}
            }
        }
        tie { set net [nearest_tie $inst] }
        cut { set net NULL }
    }
    if {$was ne "NULL" && $net ne "NULL" && [$was getName] eq [$net getName]} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch $was
    touch $net
    if {$was ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch $kept
    lappend changes [format "%-7s %s/%s %s -> %s" $kind $inst_name $pin \
        [expr {$was eq "NULL" ? "open" : [$was getName]}] [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}
dict for {name net} $untouchable { $net setDoNotTouch 1 }

# ------------------------------------------------------------------
# Checks of the edited netlist
# ------------------------------------------------------------------

set faults {}
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { lappend faults "$name has $drivers drivers" }
    if {$loads && !$drivers} { lappend faults "$name has loads and no driver" }
    if {$name in $new_nets && (!$drivers || !$loads)} { lappend faults "new net $name has $drivers drivers and $loads loads" }
}

# A used spare has every input on a net, drives a load and, a flop,
# keeps its clock pin on a clock net
set used {}
foreach edit $edits {
    set inst_name [lindex $edit 1]
    if {[string match spare_g* $inst_name] && $inst_name ni $used} { lappend used $inst_name }
}
foreach inst_name $used {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL" || [llength [loads_of [$net getName]]] == 0} { lappend faults "$inst_name/$pin drives nothing" }
        } elseif {$net eq "NULL"} {
            lappend faults "$inst_name/$pin is open"
        } elseif {$pin eq "CLK" && [$net getSigType] ne "CLOCK"} {
            lappend faults "$inst_name/CLK is on [$net getName], no clock net"
        }
    }
}

# Every pin that an edit moved stays on a net, unless it was cut
foreach edit $edits {
    lassign $edit kind inst_name pin
    if {$kind eq "cut"} continue
    if {[[[$block findInst $inst_name] findITerm $pin] getNet] eq "NULL"} { lappend faults "$inst_name/$pin is open" }
}
if {[llength $faults]} {
    foreach fault $faults { puts "ERROR: $fault" }
    fail "[llength $faults] faults in the edited netlist"
}

# ------------------------------------------------------------------
# Touched nets for the held-wire route
# ------------------------------------------------------------------

# A net whose 1.4 wiring reaches V5 or above keeps its wiring: a removed
# pin is cut from it with the dead end that led there, and an added pin
# is reached by a branch from the nearest pin already on the net. Every other touched net is
# routed anew on M2 to M5.
proc upper_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set layer [[[$shape getVia] getTopLayer] getRoutingLevel] } else { set layer [[$via getTopLayer] getRoutingLevel] }
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        if {$layer >= 6} { return 1 }
    }
    return 0
}

# Metal shapes of a pin, placed
proc pin_boxes {name} {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin
    set inst [$::block findInst $inst_name]
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    if {![llength $boxes]} { fail "no metal shape on pin $name" }
    return $boxes
}

set plan [open $build_dir/metal_nets.txt w]
set routed 0
set held 0
dict for {name net} $touched {
    set net [$block findNet $name]
    set before [dict get $pins_before $name]
    set after [pin_set $net]
    set added {}
    set removed {}
    foreach pin $after { if {$pin ni $before} { lappend added $pin } }
    foreach pin $before { if {$pin ni $after} { lappend removed $pin } }
    if {![upper_wiring $net]} {
        puts $plan "route $name"
        destroy_wires [list $net]
        incr routed
        continue
    }
    incr held
    foreach pin $removed {
        foreach box [pin_boxes $pin] { puts $plan "cut $name $pin [join $box { }]" }
    }
    if {[llength $removed]} {
        foreach pin $after {
            if {[string match PIN/* $pin]} continue
            foreach box [pin_boxes $pin] { puts $plan "keep $name $pin [join $box { }]" }
        }
    }
    foreach pin $added {
        regexp {^(.*)/[^/]+$} $pin -> inst_name
        set best ""
        foreach other $after {
            if {$other in $added || [string match PIN/* $other]} continue
            regexp {^(.*)/[^/]+$} $other -> other_inst
            lassign [centre [$block findInst $other_inst]] x y
            lassign [centre [$block findInst $inst_name]] new_x new_y
            set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} { fail "$name gains $pin and has no pin to branch from" }
        puts $plan "branch $name $pin $best"
    }
}
close $plan
puts "touched nets: $routed routed anew, $held keep their wiring"

# Places of every instance, for the base-layer check after the route
set channel [open $build_dir/metal_places.txt w]
dict for {name place} [instance_places] { puts $channel [list $name {*}$place] }
close $channel

# Registers that now stand on spare flops, for equivalence by name
set channel [open $build_dir/metal_registers.txt w]
if {[info exists metal_registers]} {
    foreach {spare_name register} $metal_registers { puts $channel "$spare_name $register" }
}
close $channel

set channel [open $build_dir/metal_changes.txt w]
foreach line $changes { puts $channel $line }
close $channel

write_verilog $build_dir/metal_patched.v
write_def $build_dir/metal_patched.def
