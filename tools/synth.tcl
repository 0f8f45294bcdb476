# ============================================================================
# synth.tcl  Synthesis of rse at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set options [dict create -top rse -out build/synth/rse.v -sdc constraints/func.sdc \
                 -reports build/synth -stages "" -threads 4 -leak_price 0.04]
set lists [dict create -include {} -parameter {} -macro {}]
set sources {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  if {[dict exists $options $word]} {
    set argv [lassign $argv value]
    dict set options $word $value
  } elseif {[dict exists $lists $word]} {
    set argv [lassign $argv value]
    dict lappend lists $word $value
  } elseif {[string match -* $word]} {
    error "synth.tcl: unknown option $word"
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} {
  error "synth.tcl: no RTL files given"
}
set reports [dict get $options -reports]
file mkdir $reports [file dirname [dict get $options -out]]
set_thread_count [dict get $options -threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner in three thresholds, RVT first for the units. The SRAM views
# come last because their Liberty is in ns and pF.

set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macros [dict get $lists -macro]
if {![llength $macros]} {
  error "synth.tcl: no macros given (-macro NAME)"
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Cells barred as the platform bars them (the x1p and xp sizes and scan flops),
# plus flops without a scan twin: DFFHQx4 and DFFLQx4 have a Q pin where every
# SDFH has QN, and DFFASRHQN has resets that no scan flop has. The layout flow
# swaps each DFFHQN for the SDFH of its size. Clock gates stay free because
# the RTL instantiates them, and synthesis infers none of its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# The price of leaky twins steers the SLVT share, which is checked below
set_layout_estimate -figures [list leak_price [dict get $options -leak_price]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top [dict get $options -top]]
foreach folder [dict get $lists -include] { lappend read_options -include $folder }
foreach value [dict get $lists -parameter] { lappend read_options -parameter $value }
read_rtl {*}$read_options {*}$sources

set_reset_inputs {core_rst_n cfg_rst_n}

# Registers keep their names, polarity and twins, so the netlist pairs one to
# one with the RTL in the later equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its borders for naming only: logic is still optimised
# across them, and the flat netlist carries each cell's instance path
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Instantiated clock gates stay as placed, also those held open
set clock_gates [get_cells -hierarchical -filter "defined(liberty_cell) && ref_name =~ ICG*"]
set gate_count [llength $clock_gates]
if {$gate_count} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if {[dict get $options -stages] ne ""} {
  synthesize -provable -stages [dict get $options -stages]
} else {
  synthesize -provable
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 5 > $reports/paths.txt
report_worst_slack -max > $reports/worst_slack.txt
report_estimate > $reports/estimate.txt

# Clock gates, none removed or merged
set kept [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
if {$kept != $gate_count} {
  error "clock gates: $gate_count in the RTL, $kept in the netlist"
}

# Threshold mix, with the SLVT limit of the synthesis plan
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells -hierarchical *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total 0
dict for {vt count} $counts { incr total $count }
set slvt_share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
set report [open $reports/threshold.txt w]
puts $report [format "cells %d  RVT %d  LVT %d  SLVT %d  SLVT share %.3f" $total \
                  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share]
close $report
if {$slvt_share > 0.25} {
  error [format "SLVT share %.3f is over 0.25: raise -leak_price" $slvt_share]
}

write_netlist -flat -paths [dict get $options -out]
