.. ==========================================================================
.. r025_eco2_layout.rst  Engineering change 2 on the 1.4 routed layout
.. ==========================================================================

=====================================================================
R025 Engineering change 2 routed and signed off
=====================================================================

The patch of R024 ran through the function mode of the metal-only stage
on a copy of the 1.4 release database (``make eco2-layout``, commit
cdc229a for the patch and targets, ed19a6d for the stage and views), and
the sign-off command and the own checks judged the result. Every target
of release 1.5 is met on this layout, and every layer from V5 up is that
of release 1.4.

1 Stage
=======

The edit took 2 flops and 20 gates, touched 56 nets (none with wiring at
V5 or above, so no held net needed a branch or a cut) and created none
outside the patch. The route held 30,419 nets with 669,517 shapes and
routed the 56 nets in 6 s, on M2 (146 um), M3 (300 um), M4 (198 um) and
M5 (91 um) with 1,132 vias. The whole stage took 27 s and the GDS 12 s.
The stage's report::

  drc_violations     0
  antennas           0
  supply_faults      0
  wiring_faults      0
  dead_ends_kept     0
  base_layer_faults  0

The least slack through a used spare on the flow's extraction is +248.3
ps at SS (the reset NOR2 of group 122 and the AO22 of group 123 into the
``irq`` register) and +25.0 ps of hold at FF (the IRQ_ENABLE[5] flop).
Chain 7 traced from the routed netlist holds 1,157 flops with the two
spare flops at positions 772 and 908, as the patch planned. Insertion
delay at SS is 324.3 ps on core_clk and 316.1 ps on cfg_clk (1.4: 324.3
and 315.7 ps).

The first views showed the abstract out of order: the DEF lists the
supply ports first, so a design read from it did too, and the abstract
came out with the same pins in another order. The splice now writes the
supply ports last, as the routed database holds them, and the abstract
equals ``views/rse.lef``.

2 Sign-off
==========

``make eco2-signoff-command SIGNOFF_FLAGS=--record`` (six cores, 40
minutes)::

  signoff run signoff/rse_eco2.toml -j 6 --record
  PASS  frozen       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rse_eco2: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept the ports, pins, pin order, outline, placement,
base layers and V5 to M9, with cells_added, cells_removed, cells_resized
and cells_moved at 0 and nets_rerouted at 56 against the goal of 62.
The worst setup path at SS is a descriptor load, ``shadow_stride[64]``
to ``u_iter_res.value[7]``, at +11.7 ps (1.4: +12.7 ps; no touched net
lies on it, so the change comes through the extraction of the nets
beside the new wires). Hold at FF is +7.4 ps, as in 1.4. The rows of
``runs/signoff.csv`` were taken back by mistake after the run and
restored from the run's own report, figure for figure; the release run
compares them (R026).

3 Own checks
============

``make eco2-own`` on the changed layout, with the patched bench for the
power runs and the chain listing of the stage::

  PASS rse_power_at_grade 15.95 mW at full load (estimate); target at most 16.4 mW
  PASS rse_power_idle 6.2% of full load; limit 12%
  PASS rse_power_two_lane 47.7% of full load; limit 50%
  PASS rse_power_lane_share 67.2% of full-load power in the lanes; limit at least 66.7%
  PASS rse_hold_buffers 721 hold buffers and delay cells; target at most 1,240
  PASS rse_gated_flops 97.1% of 9368 flops (98.4% of 9243 without the 125 unused spare flops,
       1 of 2 used ones gated)
  PASS rse_slvt_share 5.4% of 29847 standard cells are SLVT; limit at most 25%
  PASS rse_outline height:width 1.500, utilization 60.0%
  PASS rse_spare_pool 127 groups, 1651 cells, 207.4 um2; 7.51 and 11.29 um
  PASS rse_reset_x no control output unknown after reset
  PASS rse_scan_shift 8 of 8 chains shift with their listed length (1155-1157 flops)

The spare check reports the pool left below, besides the tie cells.

===============================  ======  =====  =====  =====
Unit                             Groups  Whole  Cells  Flops
===============================  ======  =====  =====  =====
Register file and control        10      5      98     8
Drain and result path            3       3      36     3
Queues and accumulator           50      50     600    50
Lanes                            57      57     684    57
Iterators                        4       4      48     4
Fill port                        3       3      36     3
===============================  ======  =====  =====  =====

The unused cells of each kind still reach every lane flop within 7.51
um, but outside the lanes an unused AO22 now lies up to 25.9 um from a
flop of the register file, against 11.3 um for the full pool. This is
reported, not judged: the reach limits of the specification bind the
placed pool.

4 Release 1.2's clock
=====================

``make timing-1g0`` on the changed layout with sign-off's extraction
found no failing endpoint: func setup +101.8 ps at SS and hold +7.4 ps at
FF, shift setup +2,250.8 ps and hold +7.4 ps. Release 1.4 was not timed
so; release 1.3 gave +117.4 and +7.7 ps (R019).

5 Readiness patch
=================

The readiness patch of R022 in the function mode, with the replaced
flop keeping its inputs, ran through sign-off with the trial
configuration, whose frozen check now keeps V5 to M9. Frozen (14 of
14), equivalence and rtl (6 of 6 each), slack (36 of 36) and routing
passed; the run's last items are in R026.

6 Not run
=========

Shift patterns for the new chain order were not generated. DRC ran on
sign-off's sample of 50 of 247 windows, with 37,053 stock markers not
judged; the SRAMs are black boxes; power figures are estimates that
rest on the SRAM views.
