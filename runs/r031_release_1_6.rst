.. ==========================================================================
.. r031_release_1_6.rst  Release 1.6 from a clean checkout
.. ==========================================================================

=====================================================
R031 Release 1.6 at bb0f16f
=====================================================

A clean clone of commit bb0f16f with an empty build folder rebuilt
release 1.4 from the RTL, applied engineering change 2 to its routed
database, built the derivative rse_rf from its RTL, and ran the sign-off
command with the release bars and the own checks on all three layouts,
then the hand-off. The clone stood beside the project's own folder, where
sign-off's lock item finds the specification's locked limits, and the
lock item ran and passed for each level (3 of 3 items). The run took
6,623 s from the clone to the last selftest.

Before the run, the outline of rse_rf joined its locked limits (die area
at most 19,845 um2), and rse_rf.toml dropped its own copy of that goal.
The own checks of each level now report under keys of its own
(``rse_``, ``rse_eco2_``, ``rse_rf_``), the spare check prints the
register file's farthest flop beside the lanes' and the rest, and the
gate selftest of rse_rf gained a copy that writes the queue macro four
cycles late.

1 Layouts
=========

``make layout-locked`` and ``make rf-routed`` ran side by side, four
threads each, and took 246 s together. The final DEFs equal the records
byte for byte, so no stage differs. The synthesized netlist of 1.4 equals
that of R023 (6382d2e3).

==============  ====================  ======================  ==========
Level           Final DEF (sha256)    Record                  Equal
==============  ====================  ======================  ==========
rse (1.4)       c7dae4640cfa...       R023, R026              yes
rse_eco2 (1.5)  c8e3e67ebd95...       R025, R026              yes
rse_rf          06d2773e1212...       R030                    yes
==============  ====================  ======================  ==========

2 Sign-off
==========

The halves of ``make signoff`` then ran side by side with four sign-off
cores each: ``make signoff-command SIGNOFF_FLAGS=--release`` followed by
``make signoff-own``, ``make eco2-signoff SIGNOFF_FLAGS=--release`` and
``make rf-signoff SIGNOFF_FLAGS=--release``. The first start of the
release 1.5 command stopped before it ran, because the rse_rf rules
checked the same copy of release 1.5 at the same moment and one make
removed the other's temporary stamp::

    rm: cannot remove 'build/eco2/src.sha256.new': No such file or directory
    make[1]: *** [mk/eco2.mk:26: build/eco2/src.sha256] Error 1

The own checks of release 1.5 went on and passed. ``make
eco2-signoff-command SIGNOFF_FLAGS=--release`` ran again, alone on that
copy, once the rse_rf rules had ended. The stamp rule is fixed after the
release (commit 48c3af7), so that each shell writes a stamp file of its
own. The sign-off command gave::

    signoff run signoff/rse.toml -j 4 --release
    SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/rse_eco2.toml -j 6 --release
    PASS  frozen       14 of 14 items passed
    SIGNOFF PASS rse_eco2: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/rse_rf.toml -j 4 --release
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS rse_rf: 30 passed; not applicable: frozen, antenna, levels, faults

rse_rf's goals now hold the die area from the locked limits. The rebuilt
item of each level compared its committed views with the rebuilt ones,
5 of 5 equal for each. The figures read by sign-off are listed below.

==============================  ==============  ==============  ==============
Figure                          rse (1.4)       rse_eco2 (1.5)  rse_rf
==============================  ==============  ==============  ==============
Setup slack, SS                 +12.7 ps        +11.7 ps        +12.8 ps
Hold slack, FF                  +7.4 ps         +7.4 ps         +8.6 ps
Static IR drop                  0.84%           0.84%           1.90%
Standard-cell area              5,682.3 um2     5,682.3 um2     3,183.2 um2
Nets rerouted                   n/a             56              n/a
DRC windows (sample)            50 of 247       50 of 247       44 of 216
Mutants killed                  96.7%           96.7%           96.7%
==============================  ==============  ==============  ==============

3 Own checks
============

Every own check passed on all three layouts, each under its level's keys.
The figures of rse_rf against its targets (specification, section 9.7)
are listed below. Power figures are estimates that rest on the SRAM and
register file views.

==============================  ======================  ======================
Figure                          rse_rf target           R031
==============================  ======================  ======================
Full-load power, TT, 1.2 GHz    at most 15.95 mW        14.67 mW
Macros beside it (estimate)     reported                11.90 mW in 7 macros,
                                                        26.57 mW together;
                                                        1.5: 26.35 mW
Idle, share of full load        at most 12%             5.4%
Two lanes, share of full load   at most 50%             41.1%
Lane share of full load         at least 66.7%          75.8%
Hold cells                      at most 1,240           292
Flops behind clock gates        at least 92%            94.5%
SLVT share of cells             at most 25%             3.2%
Outline height to width         1.5:1 within 1%         1.500
Spare reach, lanes              at most 8 um            7.29 um
Spare reach, register file      at most 8 um            7.48 um
Spare reach, other              at most 12 um           11.93 um
Reset from X                    no control output X     passed
Scan shift                      8 chains                8 of 8, 544 to 545
                                                        flops
Port traces against 1.5         equal                   13 of 13 runs equal
==============================  ======================  ======================

Release 1.4 read 15.95 mW at full load, idle 6.2%, two lanes 47.7%, lane
share 67.2%, 721 hold cells, 97.1% gated flops and 5.4% SLVT, and release
1.5 the same with 22 spare cells used, as in R026.

4 Hand-off and selftests
========================

``make handoff`` wrote 18 files for each level, into ``build/handoff``
(rse), ``build/eco2/handoff`` (rse_eco2) and ``build/rf/handoff``
(rse_rf), and its check of each level's file list passed::

    [handoff] rse: 18 files in build/handoff
    [handoff] rse_eco2: 18 files in build/eco2/handoff
    [handoff] rse_rf: 18 files in build/rf/handoff

The rse_rf SPEF lists 27 nets without wire or load with zero
parasitics, 1.4's and 1.5's 17, as in R030.

At the release commit ``make rf-gate-selftest`` showed each of its eight
bad copies failing with the text of its check. In the new late-write
copy the bench passed its data checks (BENCH PASS in the lone run) and
every printed report was the queue checker's::

    late_write    fails as required: ERROR: rf/tb/rse_gate_checks.sv:633: queue macro
                  u_datapath.u_queues.u_ram.u_macro: word 0 read 1 cycles after its write,
                  under the 5 of the specification, core_clk edge at 1271.5 ns

``make rf-own-selftest`` (16 spoilt inputs), ``make eco2-own-selftest``
and the own selftest of release 1.4 (14 each) passed, each miss under
its level's keys. The rse_rf spare check failed with the register file's
reach cut to 5 um::

    FAIL rse_rf_spare_pool 101 groups, 1313 cells, 164.9 um2; farthest flop 7.29 um in the
         lanes (limit 8), 7.48 um in the register file (limit 5), 11.93 um elsewhere ...

5 Continuous integration
========================

``bash .ci/run`` with an empty home folder passed on a clean clone of
bb0f16f in 772 s, and on a clean clone of d3b3c17, which adds the stamp
fix and these records, in 858 s, against the aim of 20 minutes. That clone stood outside
the project's folder, so its lock item was not applicable, as in R030;
the release clone above ran the lock item.

6 Not run or in part
====================

No file that ``make tb-gates-selftest`` reads (``rtl/``, ``tb/``,
``sim/``, ``design.json``) changed since release 1.4, where it ran
(R023). It was still run in the release clone, beside the hand-off, and
each of its twelve planted faults failed with the text of its check
(2,848 s). The queue checker's own limit of 20 printed reports applies
to the late-write case, so its claim that no other check fails rests on
the printed reports and the bench's verdict. DRC ran on sign-off's sample
of windows, the SRAMs and the queue macro are black boxes with typical
views, there are no antenna rules, and power and drop are estimates.
