# ------------------------------------------------------------------
# parent_load.tcl  Block views loaded and timed inside a parent
# ------------------------------------------------------------------

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {TECH_LEF BLOCK_LEF BLOCK_CORNER BLOCK_LIB PARENT_SDC PARENT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set block_name rse
set corner $::env(BLOCK_CORNER)
set out $::env(PARENT_OUT)
file mkdir $out
set summary [open $out/abstract.rpt w]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} { fail "$::env(BLOCK_LEF) has no macro $block_name" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts $summary "abstract $::env(BLOCK_LEF)"
puts $summary [format "  class %s, size %.3f x %.3f um" [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Signal pins by layer and edge, supply pins by layer
proc edge_of {box width height} {
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= $width} { return east }
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= $height} { return north }
    return inside
}

set signal_pins {}
set placements {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict incr supplies "$name [[$box getTechLayer] getName]" }
        }
        continue
    }
    lappend signal_pins $name
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes "[[$box getTechLayer] getName] [edge_of $box $width $height]"
        }
    }
    if {[llength [lsort -unique $shapes]] != 1} { fail "pin $name has shapes [lsort -unique $shapes]" }
    dict incr placements [lindex $shapes 0]
}
puts $summary "  signal pins [llength $signal_pins]"
puts $summary [format "    %-6s %-7s %6s" layer edge pins]
foreach key [lsort [dict keys $placements]] {
    puts $summary [format "    %-6s %-7s %6d" {*}$key [dict get $placements $key]]
}
foreach key [dict keys $placements] {
    if {[lindex $key 1] eq "inside"} { fail "signal pins on [lindex $key 0] inside the outline" }
}
puts $summary "  supply pins"
puts $summary [format "    %-6s %-6s %6s" pin layer shapes]
foreach key [lsort [dict keys $supplies]] {
    puts $summary [format "    %-6s %-6s %6d" {*}$key [dict get $supplies $key]]
}

# Each obstruction must cover the whole outline
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height} {
        fail "the obstruction on $layer leaves part of the outline open"
    }
    lappend blocked $layer
}
puts $summary "  obstructions over the whole outline on [join [lsort -unique $blocked] {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { fail "no obstruction on $layer" }
}
close $summary

# ------------------------------------------------------------------
# Parent with one instance
# ------------------------------------------------------------------

# Every port brought out under its own name, buses kept whole
set buses {}
foreach name $signal_pins {
    set direction [string tolower [[$master findMTerm $name] getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        if {[dict exists $buses $base]} {
            lassign [dict get $buses $base] direction low high
            dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
        } else {
            dict set buses $base [list $direction $index $index]
        }
    } else {
        dict set buses $name [list $direction {} {}]
    }
}
set top_file $out/${block_name}_parent.v
set channel [open $top_file w]
puts $channel "module ${block_name}_parent ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
    lassign $port direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $channel "  $direction $range$name;"
}
set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
puts $channel "  $block_name u_$block_name ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

# One corner a session: with several loaded, the timer takes the clock
# pins' insertion delay from the first library read at every corner
define_corners $corner
read_liberty -corner $corner $::env(BLOCK_LIB)
set summary [open $out/timing_$corner.txt w]

# The Liberty cell must have the abstract's pins, bit for bit
set lib_pins {}
foreach port [get_lib_pins */$block_name/*] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} { lappend lib_pins [get_name $port] }
}
if {[lsort -unique $lib_pins] ne [lsort $signal_pins]} {
    fail "the Liberty pins differ from the abstract's ([llength $lib_pins] against [llength $signal_pins])"
}
puts $summary "timing view $::env(BLOCK_LIB) at $corner, [llength $lib_pins] pins as in the abstract"

read_verilog $top_file
link_design ${block_name}_parent
read_sdc $::env(PARENT_SDC)

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set instance u_$block_name
set file $out/timing_$corner.rpt

# Insertion delay of each clock pin
report_clock_latency -include_internal_latency -digits 1 > $file
set channel [open $file]
set latency [read $channel]
close $channel
foreach clock {core_clk cfg_clk} {
    set at [string first "Clock $clock\n" $latency]
    if {$at < 0 || ![regexp {(\S+)\s+(\S+) internal clock latency} [string range $latency $at end] -> low high]} {
        fail "no insertion delay of $clock"
    }
    puts $summary [format "  %-18s %-22s %8.1f ps to %.1f ps" $clock insertion_delay $low $high]
}

# With the ports at the clock edge, a check's slack gives the block's
# own setup or hold requirement at the pin, and an output's arrival its
# clock-to-output delay, both counted from the clock at the block's port
set arcs {
    fill_valid       -to
    s_axil_awvalid   -to
    done             -through
    s_axil_rdata[0]  -through
}

foreach {pin option} $arcs {
    set selection [list $option [get_pins $instance/$pin]]
    foreach delay {max min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay]
        if {![llength $paths]} { fail "no $delay path through $instance/$pin" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$option eq "-to"} {
            set figure [expr {$delay eq "max" ? "setup" : "hold"}]
            set period [get_property [get_property $path endpoint_clock] period]
            set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
        } else {
            set figure "clock_to_output_$delay"
            set value [get_property [lindex [get_property $path points] end] arrival]
        }
        puts $summary [format "  %-18s %-22s %8.1f ps" $pin $figure $value]
        report_checks {*}$selection -path_delay $delay -format full_clock -digits 1 >> $file
    }
}
close $summary
puts [exec cat $out/abstract.rpt $out/timing_$corner.txt]
