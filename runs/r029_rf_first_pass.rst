.. ==========================================================================
.. r029_rf_first_pass.rst  rse_rf: first full pass to sign-off
.. ==========================================================================

=====================================================================
R029 Derivative rse_rf: first full pass
=====================================================================

The kept arrangement of R028 was taken from the committed scripts at
commit 22e1cdb through scan, the clock tree, the spare pool, routing and
GDS (``make rf-layout-final rf-layout-gds``, about 2.5 minutes from the
placed layout at four threads), and judged by ``signoff run
signoff/rse_rf.toml`` in both modes and by the project's own checks
(``make rf-own``). The targets of the specification's section 9.7 were
committed before this run.

1 Layout
========

The layout stages gave the figures below, the flow's own readings.

==============================  ============================
Figure                          Value
==============================  ============================
Spare pool                      101 groups, 1,313 cells
Overflow after global route     0
Router DRC, antennas            0, 0
Slew, capacitance, fanout       0 violations
Hold buffers and delay cells    283
Setup SS, core / cfg            +9.8 / +111.4 ps
Hold FF, core / cfg             +9.0 / +11.6 ps
==============================  ============================

The queue macro's read and write clocks come straight from their gates,
with no balance buffer (``10_sram_clock.rpt``), and its paths kept about
290 ps of slack, as at placement.

2 Sign-off
==========

The sign-off command passed 28 of its checks, with frozen, antenna,
rebuilt, levels and faults not applicable, and failed only the record
item, because ``runs/signoff.csv`` had no row for rse_rf yet::

    PASS  slack        36 of 36 items passed, 137 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  gatesim      24 of 24 items passed, 1211 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rse_rf: run once with --record, and commit it
    SIGNOFF FAIL rse_rf (not signed off): 28 passed; failed: record; ...

Its figures against the targets are listed below.

==============================  ====================  ====================
Figure                          Target                rse_rf (R029)
==============================  ====================  ====================
Setup slack, SS, both modes     at least 0            +14.7 ps (func)
Hold slack, FF, both modes      at least 0            +8.0 ps
Insertion delay at SS           350 / 420 ps          244.7 / 275.7 ps
Static IR drop                  at most 3%            1.90%
Clock skew, slew                ..                    48.1 ps, 33.5 ps
Standard-cell area              at most 4,300 um2     3,183.0 um2
Die area                        at most 19,845 um2    19,844.4 um2
Cells after synthesis           ceiling 33,000        15,646
Coverage, mutants               90%, 85% and 70%      100%, 100%, 30 of 30
                                                      and 20 of 20
DRC                             no error class        0 (26,965 stock
                                beyond stock blocks   markers in 13 rules)
==============================  ====================  ====================

The drop is larger than release 1.5's 0.84%. The die is smaller by 13.5%
at nearly the same standard-cell power, and the queue macro's 1.5 mW adds
to the current that the east straps carry. The DRC deck ran on 44 of the
die's 216 windows, as sign-off samples it.

3 Own checks
============

``make rf-own`` passed every check::

    NOTE rse_power_full 14.67 mW at TT, clock network 3.14 mW, standard cells only ...
    PASS rse_power_idle 5.5% of full load, 0.81 mW against 14.67 mW ...; limit 12%
    PASS rse_power_two_lane 41.2% of full load, 6.04 mW against 14.67 mW ...; limit 50%
    PASS rse_power_lane_share 75.7% of full-load power in the lanes ...; limit at least 66.7%
    NOTE rse_power_macros 11.90 mW in 7 macros beside 14.67 mW of standard cells at full load,
         26.57 mW together (...); release 1.5 10.40 mW in 6 macros beside 15.95 mW, 26.35 mW together
    PASS rse_power_at_grade 14.67 mW at full load ...; target at most 15.95 mW
    PASS rse_hold_buffers 283 hold buffers and delay cells ...; target at most 1,240
    PASS rse_gated_flops 94.5% of 4455 flops behind clock gates (96.7% of 4354 without
         the 101 unused spare flops ...); limit at least 92%
    PASS rse_slvt_share 3.3% of 19046 standard cells are SLVT ...; limit at most 25%
    PASS rse_outline die 115.02 x 172.53 um, core 110.70 x 166.05 um, height:width 1.500 ...
    PASS rse_spare_pool 101 groups, 1313 cells, 164.9 um2; farthest flop 7.29 um in the lanes ...
    PASS rse_reset_x no control output unknown from 2.75 to 202.75 ns ...
    PASS rse_scan_shift 8 of 8 chains shift with their listed length (544-545 flops) ...

Every power figure rests on the macros' typical views and models and is
an estimate. The standard cells at full load take 14.67 mW against
release 1.5's 15.95 mW. With the specification's macro figures beside
them, 11.90 mW for the seven macros against 10.40 mW for 1.5's six, the
block's estimate is 26.57 mW against 26.35 mW. The lanes' share rises to
75.7%, since the queues' flops and their clock branches are gone.

The routed netlist was proved equal to the RTL by the equivalence job
(``make rf-equivalence-final``, 8.1 s) and by sign-off's equiv item.

4 Not checked or open
=====================

- The record item, until the rows of a ``--record`` run are committed.
- The SRAMs and the queue macro are black boxes with typical views only,
  so the paths through them, their power and the drop are estimates.
- DRC on sign-off's sample of windows, and no antenna rules in the kit.
- The five-cycle read-after-write rule of the queue checker has been seen
  to fail only for a read in the cycle of its write.
