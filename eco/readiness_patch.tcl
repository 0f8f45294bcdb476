# ------------------------------------------------------------------
# readiness_patch.tcl  Like-for-like moves onto spares, release 1.4
# ------------------------------------------------------------------

# Each move names the cell whose function goes onto a spare, the spare,
# and the spare's pin for each pin of the cell. The cells were chosen on
# the routed layout of release 1.4 (run R021, layout B) with the flow's
# extraction at SS.
#
# Register file: an AOI22 ahead of a full adder of the register file,
# on cfg_clk with +464 ps of setup slack, 2.6 um from the AOI22 of group
# 126. Every nearer register-file gate is an inverter or a NOR2, and the
# AOI22 takes four input nets.
#
# Lane: an inverter of lane 1's multiplier on the path save_sum[0] to
# product[31], at +34.1 ps on the flow's extraction, the least slack of
# any lane path on this layout, 1.7 um from the inverter of group 22.
# No lane path of this layout lies within 20 ps of the worst (+0.5 ps, the
# drain's ready port). The SLVT x1 gate goes onto an LVT x1 spare.
#
# Register: bit 0 of iterator 3's first bound, cfg_clk, 0.49 um from the
# cfg_clk spare flop of group 125. Its scan link comes along: the spare
# takes the SI net from the chain's previous flop, and its QN takes the
# loads of the old QN, among them the SI of bound_value[2], next in
# chain 7. The spare's clock pin moves onto the register's own leaf.

#   cell                                                  spare               pins, cell then spare
set metal_moves {
    u_regs._2798_                                         spare_g126_aoi22    {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}
    u_datapath.g_lane[1].u_lane.u_multiplier._0997_       spare_g022_inv      {A A Y Y}
    u_regs.g_iterator[3].g_bound[0].bound_value[0]$_SDFFE_PP0P_
                                                          spare_g125_flop     {CLK CLK D D SE SE SI SI QN QN}
}
