.. ==========================================================================
.. r030_rf_clock_prune.rst  rse_rf: loadless clock buffers, record run
.. ==========================================================================

=====================================================================
R030 Derivative rse_rf: loadless clock buffers and the record run
=====================================================================

The hand-off of R029 wrote three clock nets with zero parasitics,
``clknet_3_3__f_core_clk``, ``clknet_4_0__f_core_clk`` and
``clknet_5_3__f_core_clk``, because their buffers drove nothing. Releases
1.4 and 1.5 carry two such nets. The cause lies in the clock tree stage.
Where it gives an SRAM clock pin a buffer of its own from higher up the
branch, it removes the leaf buffer that is left without loads, and it left
the buffers above that leaf in place, driving nothing and switching every
cycle.

With ``clock_tree_prune`` set, the stage now also removes each buffer
above that is left without loads, up the branch. rse_rf sets it, and its
clock tree stage removed four buffers, one of them driving only another::

    clock buffer clkbuf_4_0__f_core_clk left without loads, removed with clknet_4_0__f_core_clk
    clock buffer clkbuf_5_3__f_core_clk left without loads, removed with clknet_5_3__f_core_clk
    clock buffer clkbuf_4_3_0_core_clk left without loads, removed with clknet_4_3_0_core_clk
    clock buffer clkbuf_3_3__f_core_clk left without loads, removed with clknet_3_3__f_core_clk

Release 1.4's settings leave it unset, and 1.4 rebuilt in an empty
folder gave the same final DEF (c7dae464). Since commit 6b49b5e the
derivative's clock tree stage stands in ``rf/flow`` and release 1.4's is
as it was; the derivative's assembled scripts, and so its layout, did not
change. The layout of this record was
made at commit d48f5b4 and judged with ``signoff run signoff/rse_rf.toml
--record``, whose rows were committed, and with ``make rf-own``. Sign-off
gave::

    SIGNOFF PASS rse_rf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures before and after are listed below.

==============================  ==================  ==================
Figure                          R029                R030
==============================  ==================  ==================
Clock buffers without loads     4                   0
Sign-off                        FAIL, record only   PASS, 29 checks
Setup slack, SS (func)          +14.7 ps            +12.8 ps
Hold slack, FF                  +8.0 ps             +8.6 ps
Insertion delay core/cfg (SS)   244.7 / 275.7 ps    244.3 / 258.1 ps
Clock skew                      48.1 ps             32.6 ps
Static IR drop                  1.90%               1.90%
Standard-cell area              3,183.0 um2         3,183.2 um2
Hold cells                      283                 292
Full-load power (estimate)      14.67 mW            14.67 mW
Clock network (estimate)        3.14 mW             3.12 mW
Idle, two lanes, lane share     5.5%, 41.2%, 75.7%  5.4%, 41.1%, 75.8%
Gated flops, SLVT               94.5%, 3.3%         94.5%, 3.2%
Spare pool reach, lanes/other   7.29 / 11.45 um     7.29 / 11.93 um
DRC stock markers (sample)      26,965              27,080
==============================  ==================  ==================

Every own check passed. The hand-off (``make rf-handoff``) built its 18
files, and its SPEF now lists no clock net without load; its remaining 27
zero entries are 16 unused read data outputs of the queue macro (bits 63
to 48) and 11 unused adder and iterator outputs. The committed views were
renewed from this layout (``make rf-views``) and sign-off's rebuilt
item compared them, 5 of 5 equal. The spare pool's farthest flop outside
the lanes moved to 11.93 um, within its 12 um.

Continuous integration
======================

CI now runs the three levels side by side, three recipes at a time with
five cores for each sign-off run, and rse_rf's lock, design, bench,
coverage and mutants, synthesis and equivalence, layout through detailed
placement with the floorplan check and its selftest, and early check.
``bash .ci/run`` on a clean clone of commit dad3734 with an empty home
folder passed in 693 s, and on a clean clone of 9912b0a in 955 s, against
1,046 to 1,279 s for the two levels of release 1.5 run one after the
other. The lock item was not applicable
there, as in every clone outside the project's own folder.

Release 1.5 on the same commit: the metal-only stage (``make
eco2-routed``) on release 1.4's unchanged database gave the same final DEF
as R025 and R026 (c8e3e67e).

Rebuild from a clean checkout
=============================

A clean clone of commit d4c0148, with an empty build folder, ran ``make
rf-signoff`` in 3,004 s at six sign-off cores. It rebuilt release 1.5's
copy, the derivative's sources, synthesis and layout from the RTL, and
gave the same final DEF as this record (sha256 06d2773e). Sign-off gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rse_rf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with the committed rows and views. The lock item was not applicable in
the clone. Every own check passed with the figures above, and the port
traces of all 13 bench runs were equal to release 1.5's.
