.. ==========================================================================
.. r033_eco3_reset_edge.rst  Engineering change 3 on the three layouts
.. ==========================================================================

=====================================================================
R033 Engineering change 3: handshakes low from a reset's first edge
=====================================================================

``fill_ready`` and the five handshake flops of the AXI4-Lite slave were
cleared only by the registered copy of their reset, which acts one edge
after the port first samples it. On the edge where the registered core
reset cleared ``input_valid``, a fill beat could transfer and was never
written, and the slave kept ``bvalid`` and ``rvalid`` high for one more
cfg_clk edge and could complete a write whose response never came. The
same RTL stands in releases 1.4, 1.5 and 1.6. Each of these flops now
also loads its next state ANDed with the reset pin (``eco3/rtl.patch``),
made in metal on the three routed layouts as releases 1.4.1, 1.5.1 and
1.6.1. The drain's transfer on the edge where a core reset acts is
specified, and stays. ``done`` and ``irq`` carry no handshake.

1 Tests
=======

The bench (``eco3/tb.patch``, one patch for the three copies) checks in
every run that ``fill_ready``, and each AXI ready and valid, are low after
any edge that samples their reset low. The core_reset run adds 14 fill
streams whose reset's first edge meets beats 0 to 5 in both cfg_clk
phases (two of them with a reset of 4 cycles), each followed by a job
over the streamed words, and the cfg_reset run 8 AXI cases with a
response and read data pending, or with the valids raised from three
cycles before to three after the reset's first edge. On the released RTL
of each level both runs fail (``make eco3-tb-before``)::

    core_reset     5.06 s  fails as required, 107 checks
        80  fill_ready 1 after a core_clk edge that sampled core_rst_n low
        14  core reset of 2 cycles, 0 cycles into a fill stream: the job over the streamed words differs from the model
    cfg_reset      2.84 s  fails as required, 8 checks
         3  awready 0, wready 0, bvalid 1, arready 0, rvalid 1 after a cfg_clk edge that sampled cfg_rst_n low
         1  cfg reset with the valids raised at point 0: 1 writes accepted after its first edge, 0 write responses after that edge

The errors run fails there too, through the port rule alone, because its
long core reset meets an idle fill port with ``fill_ready`` high. On the
changed copies every run of the three levels passes (``make eco3-tb``,
36 runs). The core_reset run grew from 4.4 to 4.8 s and cfg_reset from
2.6 to 2.7 s.

2 Layouts
=========

One patch (``eco3/reset_edge_patch.tcl``) finds the six registers and the
nearest free spares by query and serves all three layouts. Three
versions were routed before the one kept; the slacks below are the
metal stage's own, on its extraction.

=====================================  =================================  ===========================
Version                                Result                             Cause
=====================================  =================================  ===========================
1 port's buffer net to the AO22 at     core_clk -158.9 ps at SS, one      the 140 um route loaded the
``fill_ready``                         slew fault (1.4)                   input buffer with 32 fF
                                                                          (266 ps slew), which also
                                                                          drives the path to the
                                                                          registered reset
2 two spare buffers, one beside the    core_clk +1.5 ps (1.4), -0.6 ps    the buffer beside the pin
input buffer and one halfway (kept)    (1.5), +9.6 ps (rse_rf); the       adds 1.8 fF to the input
                                       ``fill_ready`` path +92 ps         buffer
3 the registered reset's inverter      core_clk -3.1 ps (1.4), -44.8 ps   the inverter's load, and
output, turned back by a spare         (1.5)                              in 1.5 the nearest free
                                                                          inverter far off
=====================================  =================================  ===========================

Sign-off reads version 2 as met. Its worst path on 1.4 and 1.5 is now
core_rst_n to the registered core reset, whose two hold cells make it the
slowest from that pin: +15.9 ps before the change and +3.5 ps after it on
1.4, from 26.7 to 33.5 ps in the input buffer and 35.8 to 41.2 ps in the
inverter behind it. rse_rf keeps 130 ps on that path.

The spares used and the nets touched are listed below for each level.

==========  ============================================  ============  =======
Level       Spares (group and kind)                       Touched nets  Stage
==========  ============================================  ============  =======
rse         g059 ao22, g107 buf, g121 ao22, g121 buf,      21           13 s
            g122 ao22, g123 ao22, g123 inv, g124 ao22
rse_eco2    g059 ao22, g107 buf, g115 ao22, g117 ao22,     23           13 s
            g118 ao22, g121 buf, g123 inv, g125 ao22
rse_rf      g050 ao22, g077 buf, g094 ao22, g094 buf,      21           9 s
            g095 ao22, g095 inv, g096 ao22, g097 ao22
==========  ============================================  ============  =======

In release 1.5 the register file's spares of groups 121 to 124 carry its
own change, so the slave's AO22 gates stand up to 40.2 um from their
flops there. The goals on rerouted nets were set from the edit stage's
count of each level (``make eco3-allowance-LEVEL``): 24 for rse and
rse_rf, and 62 + 26 = 88 for rse_eco2, whose frozen start is still the
layout of release 1.4.

3 Sign-off
==========

The ``scan_en`` constraint of R032 moved the record's exceptions (2 to 1)
and timed endpoints (38,930 to 48,385 on rse), so ``signoff run
--only timing --record`` renewed the timing figures of each level first.
Then ``make eco3-signoff-command-LEVEL`` ran the whole command on each
changed layout at commit 9963376, four cores each, side by side, and
``make eco3-own-LEVEL`` the own checks::

    SIGNOFF PASS rse: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rse_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rse_rf: 31 passed; not applicable: antenna, levels, faults

Frozen (14 of 14), goals (5 of 5), record (24 of 24), rebuilt (5 of 5)
and lock (3 of 3) passed for each level, and the mutants were all caught
(30 of 30 and 20 of 20). The figures are listed below.

==============================  ==============  ==============  ==============
Figure                          rse (1.4.1)     rse_eco2        rse_rf (1.6.1)
                                                (1.5.1)
==============================  ==============  ==============  ==============
Setup slack, SS                 +3.5 ps         +2.4 ps         +12.8 ps
Hold slack, FF                  +7.4 ps         +7.4 ps         +8.6 ps
Nets rerouted (goal)            21 (24)         76 (88)         21 (24)
Static IR drop                  0.84%           0.84%           1.90%
Standard-cell area              5,682.3 um2     5,682.3 um2     3,183.2 um2
Synthesized cells (reference)   24,051          24,055          15,626
Insertion core/cfg (SS)         324.3/315.7 ps  324.3/316.2 ps  289.4/287.9 ps
DRC windows (sample)            50 of 247       50 of 247       44 of 216
Full-load power (estimate)      15.95 mW        15.95 mW        14.67 mW
Idle, two lanes, lane share     6.2, 47.7,      6.2, 47.7,      5.4, 41.1,
                                67.2%           67.2%           75.8%
Hold cells, gated flops, SLVT   721, 97.1%,     721, 97.1%,     292, 94.5%,
                                5.4%            5.4%            3.2%
==============================  ==============  ==============  ==============

The insertion delays are the greatest arrivals of the clock report, as in
the release records. Every own check passed on the three layouts, the
spare reach included (7.51 and 11.29 um for rse and rse_eco2; 7.29, 7.48
and 11.93 um for rse_rf), and the port traces of rse_rf equal those of
release 1.5.1 in all 13 runs (``make eco3-trace-compare``). The hand-off
views were renewed by ``make eco3-views``.

Not run here: the own selftests (the checks did not change) and ``make
tb-gates-selftest``. The release run from a clean checkout follows in
R034.
