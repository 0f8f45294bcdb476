# ------------------------------------------------------------------
# settings.tcl  Layout settings of the rse_rf derivative, by stage
# ------------------------------------------------------------------

proc env_or {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $value
}

# ------------------------------------------------------------------
# Files and session
# ------------------------------------------------------------------

set platform_dir   [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir      [env_or BUILD_DIR build/rf/flow]
set netlist        [env_or NETLIST build/rf/synth/rse.v]
set sdc_file       [env_or SDC_FILE constraints/func.sdc]
set top            rse
set threads        4

set tech_lef       asap7_tech_1x_201209.lef
set site           asap7sc7p5t
set corner         SS
set signal_layers  M2-M7
set supply_layers  {M8 M9}
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Liberty releases by cell group, as the platform names them
set liberty_versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# ------------------------------------------------------------------
# 1 Floorplan
# ------------------------------------------------------------------

# Outline of the specification's rule from the derivative's synthesized
# netlist (make rf-outline), in um: 15,646 cells gave 54.11% starting
# utilization at height to width 1.5:1 in this core
set die_area          {0.000 0.000 115.020 172.530}
set core_area         {2.160 3.240 112.860 169.290}
# Die to core in x and y, as in rse: in the ratio of the aspect, and
# whole rows, sites and M4 pitches
set core_margin       {2.16 3.24}
set core_aspect       1.5
set core_aspect_tolerance 0.01
# Starting utilization of the specification: synthesized cells, taps
# and macros over the core area
set start_utilization 0.54

# ------------------------------------------------------------------
# 2 Macros
# ------------------------------------------------------------------

#   key    master              instance
set macros {
    a0     fakeram_256x128     *u_ram_a0*
    a1     fakeram_256x128     *u_ram_a1*
    b0     fakeram_256x128     *u_ram_b0*
    b1     fakeram_256x128     *u_ram_b1*
    r0     fakeram_256x64      *u_ram_r0*
    r1     fakeram_256x64      *u_ram_r1*
    queue  fakeregfile_128x64  *u_queues.u_ram.u_macro*
}

# Operand row across the south edge, A0 and B1 flush with the west and
# east edges, whose sides then carry no pins. The stream A pair faces
# into its channel, A1 and B0 stand back to back, and the stream B pair
# faces into its own channel. The lanes lie above A1 and B0. The result
# pair stands back to back at the north-west corner, the west macro facing
# the drain channel along the west edge, and the queue macro stands at
# the east edge facing the accumulator.
set macro_sides {
    a0 east  a1 west  b0 east  b1 west
    r0 west  r1 east
    queue west
}

# Origin of each macro in the core. x: west OFFSET (from the west edge),
# east (flush with the east edge) or after KEY GAP (GAP um east of KEY).
# y: south, north, or above KEY GAP. The operand row needs 106.88 um of
# the 110.70 um core, and each operand channel takes half of the rest.
# The queue macro stands midway up the logic above B1.
#   key    x               y
set macro_places {
    a0     {west 0.0}      {south}
    a1     {after a0 19.9} {south}
    b0     {after a1 4.0}  {south}
    b1     {east}          {south}
    r0     {west 18.0}     {north}
    r1     {after r0 4.0}  {north}
    queue  {east}          {above b1 24.0}
}

# Free space in front of every pin edge: 14 um rows between the halos
set macro_channel_min  18.0
set macro_halo         2.0
# Snap of macro origins: rows and M4 tracks meet every 2.16 um
set macro_grid         {0.054 2.16}
set tap_row_min        14.0
# Gaps between stacked macros narrower than this get no global routes on
# the layers that the macros obstruct
set macro_stack_sliver       1.0
set macro_obstructed_layers  {M1 M2 M3 M4}

# ------------------------------------------------------------------
# 3 Pins
# ------------------------------------------------------------------

set pin_layer_hor     M4
set pin_layer_ver     M5
set pin_centre_ports  {core_clk cfg_clk core_rst_n cfg_rst_n}
set pin_centre_pitch  1.152
set pin_corner_keep   5.0
# Committed abstract whose pins every layout keeps; the derivative has
# none yet, so the pins follow the groups below
set pin_abstract      [env_or PIN_ABSTRACT ""]

# Shares of the edge; an indexed group keeps its pins together, in the
# order of their bus index, so that scan_in[i] sits beside scan_out[i]
#   ports                 edge    from  to    order
set pin_groups {
    {fill_*}              left    0.54  0.72  wire
    {drain_*}             left    0.74  0.96  wire
    {s_axil_* done irq}   top     0.53  0.98  wire
    {scan_*}              bottom  0.02  0.98  index
}

# ------------------------------------------------------------------
# 4 Power grid
# ------------------------------------------------------------------

set pdn_power       VDD
set pdn_ground      VSS
set pdn_voltage     0.63
set pdn_rail_width  0.018
set pdn_pin_layer   M9

# M6 straps stand 10.8 um apart because at 5.4 um the gcell edges at the
# macro pin edges overflowed by one track, although M6 over a column is
# only about a sixth used. The wider pitch feeds the M5 stubs over the
# macros at the north and south edges from one side, about 2 mV more drop.
#   layer  width  spacing  pitch  offset
set pdn_straps {
    M5     0.120  0.072    5.40   0.300
    M6     0.288  0.096    10.80  0.513
    M7     0.544  4.856    10.80  1.000
    M8     1.600  3.800    10.80  2.000
    M9     1.600  3.800    10.80  2.000
}

# Cut pitches that keep the upper vias inside the deck's spacing
set pdn_cut_pitch {
    {M6 M7}  0.078
    {M7 M8}  0.078
    {M8 M9}  0.114
}

# Straps over the macros stay clear of the ends of their M4 stripes.
# No halo above and below: the grids of a stacked pair would overlap
# and cut each other short of the outer stripes.
set pdn_macro_halo    {2.0 0.0}
set pdn_macro_straps  {M5 0.120 0.072 3.24 1.08}

# Resistance of the top layers, which the platform leaves out, from the
# extraction rules
set layer_resistance  {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------
# 5 Taps
# ------------------------------------------------------------------

set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25.0
set tap_reach     30.0

# ------------------------------------------------------------------
# 6 and 8 Scan
# ------------------------------------------------------------------

set scan_enable        scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chains        8
set scan_clocks        {core_clk cfg_clk}
set scan_flop_map      {DFFHQN SDFH}
set scan_lockup        DLLx1_ASAP7_75t_R
set scan_passthrough   {BUF* HB*}

# ------------------------------------------------------------------
# 8 and 9 Spare cells
# ------------------------------------------------------------------

# One group of LVT cells, since a metal-only change cannot change a
# threshold. The flop is the scan swap's kind. The NOR3 joins the group
# because the saturation patch of release 1.1 used twelve, and a NOR3 on
# the flops' QN outputs also gives a three-input AND of their values.
#   kind     master
set spare_cells {
    flop     SDFHx1_ASAP7_75t_L
    inv      INVx1_ASAP7_75t_L
    buf      BUFx2_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_L
    nand2_2  NAND2x1_ASAP7_75t_L
    nor2_1   NOR2x1_ASAP7_75t_L
    nor2_2   NOR2x1_ASAP7_75t_L
    nor3     NOR3x1_ASAP7_75t_L
    aoi22    AOI22x1_ASAP7_75t_L
    oai22    OAI22x1_ASAP7_75t_L
    xor2     XOR2x1_ASAP7_75t_L
    ao22     AO22x1_ASAP7_75t_L
    tielo    TIELOx1_ASAP7_75t_L
}
set spare_plan_file   [file join [file dirname [info script]] spare_plan.tcl]

# Reach in um from a flop's origin to the nearest group centre, by the
# unit of netlist.py, with the lanes first. The AXI register file takes
# the lanes' reach, since both metal changes so far landed there. Then the
# clearance of a group from the macros' pin edges and the port regions,
# and the depth of a port region from the core edge. With rse's 5 um the
# AXI port registers in the first rows under their pins were out of the
# 8 um reach of every allowed point, and at 4 um they were reached only
# by groups planned on top of each other along the north edge, which
# legalisation could not place. The plan keeps groups this far apart.
set spare_reach       {lanes 8.0 registers 8.0 other 12.0}
set spare_clearance   3.0
set spare_port_depth  2.0
set spare_group_gap   0.3
set spare_group_rows  2

# ------------------------------------------------------------------
# 7 and 9 Placement
# ------------------------------------------------------------------

set place_density             0.60
set report_paths              5
# Scan, repair and buffers may add this much to the floorplan's share
set place_utilization_growth  0.10

# ------------------------------------------------------------------
# 10 Clock tree
# ------------------------------------------------------------------

set flow_sdc_file       [env_or FLOW_SDC_FILE constraints/flow.sdc]
set timing_corners      {SS FF}
set port_buffer         BUFx2_ASAP7_75t_R

set cts_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer     BUFx12_ASAP7_75t_SL
# The builder puts its root buffer at the head of every gated branch too,
# where a BUFx12 drove as few as seven tag flops. A branch root that
# drives at most this many registers and no buffer takes the smallest
# buffer. With the smallest root on every branch, the lanes' and queues'
# insertion rose to 349 ps of the 350 allowed.
set cts_small_branch    16
# Greatest distance of an SRAM clock pin's arrival from the registers'
# mean, in ps, and the least lead of an SRAM clock pin on that mean at
# the fast corner, which takes hold buffers off the macro inputs
set sram_clock_offset   80
set sram_clock_lead     35
# A pin that leads by more than the offset less this room, in ps, takes up
# to this many buffers of its own
set sram_clock_room     10
set sram_clock_late_buffers 4
# Buffers that an SRAM pin's own buffer leaves driving nothing are removed
# (release 1.4's layout keeps two such buffers, and is frozen)
set clock_tree_prune    1
set clock_wire_layer    M5
set clock_trunk_layers  M5-M7
#   rule       width  spacing  layers
set clock_ndr {
    clock_2w2s  *2     *2       M5:M7
}

# Scan chains reordered by clock arrival once the routes stand. Links whose
# capture clock trails the launch clock by more than this,
# in ps at FF with the common path's pessimism removed, are counted in
# the report. A lightly loaded link has about 20 ps of hold slack before
# skew, so past 10 ps it misses the 10 ps hold margin.
set scan_skew_limit      10.0
# Hold slack that a um of link wire adds at FF, through its delay and
# the launching flop's load
set scan_wire_delay      0.7
# The new links keep this much slack above the hold margin, in ps. The
# estimate held to about 1 ps before the repairs, but repair_design and
# setup repair then change the loads: with 3 ps, 48 links took hold
# cells, with 4 ps 26.
set scan_hold_guard      4.0
# Flops in one reordered run of a chain, the arrival band in ps within
# which the first order takes the nearest flops next, and the wire in um
# that a link short of the hold margin is worth when the order is improved
set scan_reorder_window  128
set scan_reorder_band    5.0
set scan_hold_cost       100.0

# cfg_clk's registers may lead core_clk's mean by this much at SS, in ps,
# before buffers go in at its root, and at most this many
set clock_balance_window   10
set clock_balance_buffers  8

# Descriptor registers, and the clock gates of the shadows and of the
# registers that load them, which take up to this many buffers each
set descriptor_registers    {u_regs.shadow_*}
set descriptor_gates        {u_regs.u_gate_shadow.u_cell u_regs.u_gate_registers.u_cell}
set descriptor_delay_buffers 6

# Insertion delay at SS, the specification's limits
set clock_latency_limits {core_clk 350 cfg_clk 420}

# Slack in ps that repair keeps in hand, behind the tree and on the
# global routes
set setup_margin        10
set hold_margin         10

# Extra options of the setup and hold repairs. The place and route
# command's hook sets them: setup repair then changes the cells of failing
# paths alone, where it would otherwise size every cell for slack and area
# (on met paths that took 1,214 cells up and flops to faster thresholds,
# which broke hold on their scan links), and hold repair pads no end that
# meets the margin (203 cells on the global routes).
set setup_repair_options {}
set hold_repair_options  {}
if {[env_or PNR_HOOKS ""] ne ""} { source $::env(PNR_HOOKS) }

# The kit's delay cells, which the stock dont_use pattern *xp* bars, are
# released for hold repair alone. Chains of BUFx2 built each delay
# before, about four cells a fill bit.
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ------------------------------------------------------------------
# 11 Global route
# ------------------------------------------------------------------

# Capacity held back for the detailed router. M2 and M3 take the pin
# access of every cell, M4 the macro pins. With 0.2 held back above M4,
# 18 gcell edges of M6 over the memory columns, where the macro straps
# stand, overflowed while M5 to M7 were a sixth used, so those keep 0.1.
#   layers  adjustment
set route_adjustments {
    M2      0.30
    M3      0.25
    M4      0.20
    M5-M7   0.10
}
set antenna_margin      10

# ------------------------------------------------------------------
# 12 and 13 Detailed route and ECO
# ------------------------------------------------------------------

# Worst setup slack on the global routes with which detailed routing starts
set route_setup_floor   -20
set eco_rounds          2
# Hold in ps that the routed layout keeps at every corner, on the
# router's extraction. Routing took the 10 ps of the repairs down to 3 ps
# at FF, and a parent's flat timing can read hold inside a block a few ps
# worse than the block alone, so sign-off is to read at least 5 ps at FF.
# Sign-off extracts the wires itself, and on release 1.2 it read the FF
# hold of the ends within 15 ps up to 2.6 ps below the router's figure
# (1.95 ps on the worst end). The floor stands 3 ps above 5 ps for that.
set eco_hold_floor      8
# The ECO repairs hold this much above the floor, in ps, as recovery then
# resizes cells and reroutes beside the repaired ends. Repaired to the
# floor itself, the worst FF end of a layout at the 833 ps grade went
# from 8.1 ps to just under 8 ps in recovery.
set eco_hold_guard      1

# ------------------------------------------------------------------
# 14 Recovery
# ------------------------------------------------------------------

# Share of the paths with slack that sizing and threshold recovery may
# slow, in percent
set recover_share       100
# Setup slack in ps that recovery leaves at SS. Sign-off's extraction read
# the flow's +1.9 ps as +8.5 ps on one layout, but not every layout need
# lean the same way.
set recover_setup_margin 5

# ------------------------------------------------------------------
# 15 Final
# ------------------------------------------------------------------

# Fill of each threshold flavor in use, since the implant layers of
# neighbours must match
set fill_cells          {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set report_corners      {SS TT FF}
set extraction_rules    rcx_patterns.rules
