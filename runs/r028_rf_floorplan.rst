.. ==========================================================================
.. r028_rf_floorplan.rst  rse_rf: outline and two floorplans
.. ==========================================================================

=====================================================================
R028 Derivative rse_rf: outline and two floorplans
=====================================================================

This record fixes the derivative's outline from its synthesized netlist
(R027), places and globally routes two arrangements of its seven macros,
and keeps one. The figures come from ``make rf-outline``, ``make rf-layout
RF_SPARES=0`` (arrangement 1) and ``make rf-layout RF_VARIANT=queue_on_row``
(arrangement 2) at commit 43f7408.

1 Outline
=========

The rule of the specification's section 5 gives the core from the
synthesized cells, an estimate of the taps and the macros at 54% starting
utilization and height to width 1.5:1, with rse's die-to-core margins.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Synthesized cells          15,646 placeable, 2,517.6 um2
Taps (estimate)            4,305, 125.5 um2
Macros                     7, 7,303.3 um2
Core                       110.700 x 166.050 um (1.5000)
Starting utilization       54.11% (53.84% with the placed taps)
Die                        115.020 x 172.530 um, 19,844.4 um2
=========================  ==========================================

Before the outline was frozen, the plan's operand row was checked against
the core. It needs 106.88 um: four macros of 16.72 um, two channels of
18 um and 4 um of halos between A1 and B0, back to back. That leaves
3.82 um, which goes to the two channels (19.91 um each). The outline and
the die area goal were committed with the derivative's RTL freeze
(43f7408).

2 Arrangements
==============

Both arrangements keep the operand row across the south edge and the
result pair side by side at the north-west corner. Arrangement 1 is the
plan's, with the queue macro at the east edge beside the accumulator, its
pins facing west. Arrangement 2 stands the queue macro on the operand row,
directly on B1, so that the accumulator above the stream B channel reaches
it with shorter wires. Both were placed with scan flops swapped and
stitched, clock gates, the 5% OCV and the uncertainty of the functional
constraints, without spares, and globally routed before the clock tree.

.. image:: ../doc/images/rf_arrangement_1.png
   :width: 240

.. image:: ../doc/images/rf_arrangement_2.png
   :width: 240

The figures of the two are compared below. The timing is placed SS with
ideal clocks, and the slack into and out of each macro is read on the
global routes.

==================================  ==================  ==================
Figure                              Arrangement 1       Arrangement 2
==================================  ==================  ==================
Placed WNS core_clk / cfg_clk       +30.9 / +146.6 ps   +37.3 / +127.9 ps
Placed TNS                          0                   0
Utilization, placed                 56.03%              56.02%
Overflow after global route         0                   0
Edges short on the first routes     1,079               1,020
Edges short at the end              0                   1
Gcells over 70% / over 90%          4.91% / 0.19%       4.57% / 0.20%
Wire length                         172,472 um          171,719 um
Worst slack into A0, A1, B0, B1     +105, +129, +87,    +173, +173, +168,
                                    +65 ps              +127 ps
Worst slack into / out of queue     +291 / +488 ps      +295 / +489 ps
Floorplan check                     pass                pass
==================================  ==================  ==================

The worst paths of both lie inside a lane multiplier, between flops of
one lane, and do not depend on where the macros stand. The queue macro's
paths have about 290 ps in both, so the one-cycle read of section 9.2
holds either way. Arrangement 2 gives the operand macros' inputs more
slack, and arrangement 1 ends its global route with no edge short of
tracks. The two are equal within the spread that the placer's own
changes give, so arrangement 1 is kept: it has no short edge, it is the
arrangement that the review worked through (RF-2), and its spare plan
was built on it.

3 Kept layout
=============

The spare plan (``rf/flow/spare_plan.tcl``) was generated from
arrangement 1 placed without spares: 101 groups of 13 cells, 164.9 um2,
65 of them in the lanes and 18 in the register file and control. Every
flop is planned within its reach less 1 um (7 um in the lanes and the
register file, 11 um elsewhere). To bring the AXI port registers within
8 um, the derivative's keep-out under the port pins is 2 um deep instead
of 5 um, which still leaves the 3 um of clearance that section 7 asks
for, and its groups keep 0.3 um apart so that legalisation can place
them. rse's own plan is unchanged by these settings.

``make rf-layout-check`` passes every item of the floorplan check on the
kept layout: utilization, keep-outs, pin sides, macro orientation, the
queue macro facing the accumulator, chains and routing layers. ``make
rf-layout-check-selftest`` fails, as it must, on the outline moved by a
row and two sites, on an operand macro turned R90 and on the queue macro
mirrored to face away. A trial route of the kept arrangement with spares,
made before the targets were committed, only showed that it routes; the
first routed run on record is R029.

4 Shared scripts
================

The derivative's clock tree stage gives each clock pin of a macro
(``clk``, ``rclk``, ``wclk``) its own treatment, and climbs from a leaf
only where a buffer drives it, since the queue macro's clocks come
straight from their gates. It and the spare stage stand in ``rf/flow``,
so release 1.4's layout scripts in ``flow/`` are unchanged (since commit
6b49b5e; before it the same changes stood in ``flow/``, and release 1.4
rebuilt with them gave the same final DEF, c7dae464). The spare scripts
in ``scripts/`` take a finer reach for the register file when the
settings name one, and an optional gap between groups; rse's spare plan
regenerated with them is the committed one.
