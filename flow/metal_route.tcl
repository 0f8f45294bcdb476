# ------------------------------------------------------------------
# metal_route.tcl  Held-wire route of the nets a metal change touched
# ------------------------------------------------------------------

# A session from the edited DEF, since the database's own wires cannot
# be held: the router moves every regular wire that is in its way. Each
# net that the change did not touch becomes special here, with its
# shapes as special wires, so that nothing of it moves. The touched
# nets are routed on M2 to M5 and their wiring is spliced into the
# edited DEF afterwards (scripts/metal_splice.py, which has already cut
# the held nets' wiring at their removed pins).

source [file join [file dirname [info script]] load.tcl]
set started [clock seconds]
set def $build_dir/metal_cut.def
if {![file exists $def]} { fail "missing $def" }
read_lef $platform_dir/lef/$tech_lef
foreach flavor [netlist_flavors $def] { read_lef [cell_lef $flavor] }
foreach master [macro_masters] { read_lef $platform_dir/lef/$master.lef }
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------
# Plan of the edit stage
# ------------------------------------------------------------------

set routed {}
set branches {}
set channel [open $build_dir/metal_nets.txt]
# Names keep their backslashes, so lines are split on spaces and never
# read as Tcl lists
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        route  { dict set routed [lindex $words 1] 1 }
        branch { lappend branches [lrange $words 1 end] }
        cut - keep {}
        default { fail "metal_nets.txt: unread line $line" }
    }
}
close $channel

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held with $held_shapes shapes"

# ------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------

# An added pin on a held net and the nearest pin already on it form a
# net of their own here; its route becomes a branch of the held net
set number 0
set branch_nets {}
foreach branch $branches {
    lassign $branch name pin anchor
    set net [odb::dbNet_create $block metal_branch_[incr number]]
    $net setSigType [[$block findNet $name] getSigType]
    foreach end [list $pin $anchor] {
        if {![regexp {^(.*)/([^/]+)$} $end -> inst_name pin_name]} { fail "bad pin $end" }
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $net
    }
    lappend branch_nets [$net getName] $name
    dict set routed [$net getName] 1
}
set channel [open $build_dir/metal_branches.txt w]
foreach {branch name} $branch_nets { puts $channel "$branch $name" }
close $channel

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set_routing_layers -signal M2-M5
set names [dict keys $routed]
set_net_routing -layers M2-M5 $names
puts "routing [llength $names] nets on M2 to M5"
global_route -allow_congestion -critical_nets_percentage 0 -verbose
detailed_route -output_drc $build_dir/reports/metal_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -no_timing -verbose 1

# Nothing above M5 in the routed nets
set high {}
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { lappend high "$name unrouted"; continue }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set top [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
            set level [$top getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 5} { lappend high $name; break }
    }
}
if {[llength $high]} { fail "routed nets above M5 or unrouted: [lrange $high 0 9]" }

write_def $build_dir/metal_routed.def
puts "held-wire route done in [expr {[clock seconds] - $started}] s"
