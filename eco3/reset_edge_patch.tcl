# ------------------------------------------------------------------
# reset_edge_patch.tcl  Port handshakes low from a reset's first edge
# ------------------------------------------------------------------

# Spares and registers are found by query, so the one patch serves the
# routed layouts of 1.4, 1.5 and rse_rf. Each AO22 stands as an AND2:
# its B pins stay on their tie.

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# The register of the RTL name NAME, whatever cell synthesis gave it
proc register_named {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match "$name\$_*" [$inst getName]]} { lappend found [$inst getName] }
    }
    if {[llength $found] != 1} { fail "[llength $found] registers named $name" }
    return [lindex $found 0]
}

# The nearest spare of KIND to a point whose output drives nothing, and
# which this patch has not taken yet
set taken {}
proc free_spare_at {kind x y} {
    set best ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_g\\d+_${kind}(_\\d+)?\$" $name] || $name in $::taken} continue
        if {[[$inst findITerm [lindex [output_pins $inst] 0]] getNet] ne "NULL"} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free $kind spare" }
    lappend ::taken $best
    puts [format "reset_edge: %s at %.1f um from (%.1f, %.1f)" $best $best_distance $x $y]
    return $best
}

proc free_spare {kind near} {
    return [free_spare_at $kind {*}[centre [$::block findInst $near]]]
}

# The port's input buffer
proc input_buffer {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set loads [loads_of [[$bterm getNet] getName]]
    lassign [lindex $loads 0] inst_name pin
    if {[llength $loads] != 1 || [cell_family [[$::block findInst $inst_name] getMaster]] ne "BUF"} {
        fail "$port drives no single input buffer"
    }
    return $inst_name
}

# D of the registered reset, which must be the port inverted once behind
# buffers and hold cells
proc reset_copy_input {register port} {
    set net [net_on $register D]
    set inversions 0
    while 1 {
        lassign [driver_of $net] inst_name pin
        if {$inst_name eq "PIN"} break
        set family [cell_family [[$::block findInst $inst_name] getMaster]]
        if {$family eq "INV"} {
            incr inversions
        } elseif {![regexp {^(BUF|HB\d)} $family]} {
            fail "$register/D reaches $inst_name ($family) before $port"
        }
        set net [net_on $inst_name A]
    }
    if {$pin ne $port || $inversions != 1} { fail "$register/D is not $port inverted once" }
    return [net_on $register D]
}

# ------------------------------------------------------------------
# fill_ready
# ------------------------------------------------------------------

# The register sits at the west edge, far from the reset pin. Two spare
# buffers carry the port there, one beside its input buffer, which then
# drives a short branch rather than the long route, and one halfway. The
# route covers hold.
set fill_ready  [register_named u_fill.fill_ready]
set core_input  [input_buffer core_rst_n]
set core_near   [new_net reset_edge_core_rst_n_near]
set core_far    [new_net reset_edge_core_rst_n_far]
set fill_next   [new_net reset_edge_fill_ready_next]
set near_spare  [free_spare buf $core_input]
lassign [centre [$block findInst $near_spare]] near_x near_y
lassign [centre [$block findInst $fill_ready]] fill_x fill_y
set far_spare   [free_spare_at buf [expr {($near_x + $fill_x) / 2}] [expr {($near_y + $fill_y) / 2}]]
use_spare $near_spare [list A [net_on $core_input Y] Y $core_near]
use_spare $far_spare [list A $core_near Y $core_far]
use_spare [free_spare ao22 $fill_ready] [list A1 [net_on $fill_ready D] A2 $core_far Y $fill_next]
connect $fill_ready D $fill_next

# ------------------------------------------------------------------
# AXI4-Lite readies and valids
# ------------------------------------------------------------------

# These registers sit beside the cfg_rst_n pin. They take D of the
# registered reset, after any hold cells, inverted by a spare, so that the
# input buffer keeps its one load.
set cfg_reset  [register_named cfg_reset]
set cfg_port_n [new_net reset_edge_cfg_rst_n]
set handshakes {}
foreach name {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid} {
    lappend handshakes [register_named u_regs.$name]
}
use_spare [free_spare inv [lindex $handshakes 0]] [list A [reset_copy_input $cfg_reset cfg_rst_n] Y $cfg_port_n]

# Registers that share a next state share one gate
set next_states {}
foreach register $handshakes {
    dict lappend next_states [net_on $register D] $register
}
dict for {next registers} $next_states {
    set first [lindex $registers 0]
    set gated [new_net reset_edge_[string map {u_regs. ""} [lindex [split $first {$}] 0]]_next]
    use_spare [free_spare ao22 $first] [list A1 $next A2 $cfg_port_n Y $gated]
    foreach register $registers {
        connect $register D $gated
    }
}
