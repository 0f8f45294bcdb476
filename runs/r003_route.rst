.. ==========================================================================
.. r003_route.rst  First clock tree, route and GDS
.. ==========================================================================

=====================================
R003 Clock tree, routing and GDS
=====================================

The placed design of R002 was taken through the clock tree, global and
detailed routing, the ECO stage and the final stage with ``make
layout-routed`` at commit 0ee0d5c. The whole flow from the netlist took
about 1.5 minutes on four threads. Sign-off's slack, electrical, clocks and
routing checks were then run on ``build/flow/final.def`` with extracted
parasitics, in both modes at SS, TT and FF.

The first sign-off run failed one item, ``port_buffers``. Nine inputs
(drain_ready, fill_valid, the AXI valids and readies and both resets) drove
logic with no buffer, since repair had removed the port buffers. The clock
tree stage now buffers every port and keeps those buffers, and the second
run passed all four checks.

The table gives worst slacks in ps from the flow's own reports (func mode)
and from sign-off.

====================  ========  ========  ========  ========  ========
Figure                Tree      Global    Routed    Sign-off  Sign-off
                      (est.)    route     (extr.)   func      shift
====================  ========  ========  ========  ========  ========
Setup core_clk SS     +23.4     +27.8     +35.3     +44.3     +2252
Setup cfg_clk SS      +32.5     +37.8     +49.8
Hold SS               +22.9     +37.6     +34.5     +37.0     +37.0
Hold FF               +8.1      +4.5      +8.7      +8.5      +8.5
Overflow                        0
Router violations                         0
====================  ========  ========  ========  ========  ========

Insertion delay at SS is 305.1 ps at most on core_clk (limit 350) and
280.7 ps on cfg_clk (limit 420), with 23.6 ps and 9.4 ps of skew. The
clock gates were moved to the centre of their loads, which took the latest
arrival from 306 to 296 ps before repair. The SRAM clock pins arrive within
the registers' spread (254 to 273 ps at SS), so they stay on the register
tree. Global routing first overflowed 18 edges of M6 over the macro columns
with 0.2 held back on M4 to M7. With 0.1 on M5 to M7 it has no overflow.

Utilization is 60.0% before fill. The final netlist has 17,216 logic cells,
9,239 registers, 205 clock gates, 802 clock buffers and 3,155 hold buffers.
The hold margin of 10 ps costs most of the hold buffers, and hold at FF
keeps only 8.5 ps. Wire length is 262,706 um with 314,299 vias, signals on
M2 to M7.

Not run in this record: drc, lvs, power, ir, gatesim and the logic checks.
The routed netlist was proved equal to the RTL with scan_en held at 0.
