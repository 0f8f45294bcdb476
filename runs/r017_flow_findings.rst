.. ==========================================================================
.. r017_flow_findings.rst  Layout stamp race and the FF hold floor
.. ==========================================================================

=====================================================
R017 Layout stamp race and the FF hold floor
=====================================================

Two faults of the flow came to light in release 1.2. Both were worked
out on the release layout of R015 and on layouts at 833 ps, and both are
fixed in the flow of release 1.3.

1 A layout stamp with two owners
================================

Each layout stage has a stamp that a rule rewrites, through a ``.new``
file, on every make call, so that a stage reruns on changed content and
never on a date. The two halves of ``make signoff`` each depended on the
routed layout. Started as two makes side by side, as in R015, both ran
the same stamp recipes and could both run a stage at once. A single
``make -j4 signoff`` from an empty build folder also failed, because
``8_scan_chains.txt`` had no rule and the hand-off views could start
before the routed database existed.

The fix gives the layout one owner. Both halves reach the netlist and
the routed layout through ``layout-locked``, which holds a lock on the
layout folder (``flock``) while it runs ``make synth layout-routed``; a
make that waited finds every stamp unchanged and runs no stage again.
``signoff-command`` makes the hand-off views after the layout, and the
chain list has its rule.

It was shown on copies of the checkout with the place and route command
replaced by a stand-in that logs each stage, and the sign-off command and
own checks by echo lines.

=========================================  ==========================  ======================
Test                                       Before                      After
=========================================  ==========================  ======================
Two halves side by side, 6 starts, clean   4 failed on a .new stamp;   6 passed, each stage
                                           in 3 each stage ran twice   once, none overlapped
``make -j4 signoff``, clean                failed (no rule for the     passed, each stage once
                                           chain list)
``make -j4 signoff`` again                 not run                     no stage ran
``touch`` of scripts, settings, netlist    not run                     no stage ran
Content of ``flow/eco.tcl`` changed        not run                     13_eco onward reran
=========================================  ==========================  ======================

A ``make layout-routed`` or ``make ci`` started by hand beside a half does
not take the lock and can still race with it.

2 FF hold, +3.3 ps at sign-off against the flow's 5 ps
======================================================

The ECO stage repaired hold to a floor of 5 ps at every corner, and the
flow read +5.23 ps at FF on the worst end of release 1.2 (queue 5 entry
10 value[40] to the fill port's input_data[63], a scan link). Sign-off
read +3.27 ps on the same path. One factor at a time was changed on that
path, in the flow's session and in one built as sign-off builds it.

===========================================================  ===========
Session                                                      Hold, ps
===========================================================  ===========
Flow: SS, TT, FF loaded, its own SPEF, flow.sdc              5.227
Flow, SPEF read per corner, FF alone, func.sdc, or           5.227 each
sign-off's copies of the sequential libraries
Flow with sign-off's SPEF                                    3.282
Sign-off's way: FF alone, sign-off's SPEF, func.sdc          3.273
Sign-off's way with the flow's SPEF                          5.221
Sign-off's way with flow.sdc, or with the kit's libraries    3.273
Sign-off's way, SS and FF in one session, SPEF read once     -0.061
Sign-off's way, SS and FF, SPEF read per corner              3.273
===========================================================  ===========

The gap is extraction: 1.94 of the 1.95 ps. Sign-off extracts the wires
itself from the same rules, and on this path gives the launching flop
0.31 fF less load (1.20 ps less clock-to-output), the capture clock
0.96 ps more delay, 1.45 ps of it at the fill port's input gate, and
0.20 ps more library hold time. Over the 512 FF hold ends within 15 ps,
the router's extraction read 0.50 ps high on average, 1.70 ps at the
95th percentile and 2.56 ps at most; two layouts at 833 ps showed 2.49
and 2.52 ps at most. Other extraction options of the router left its
figure at 5.227 ps. Derates, libraries and the SDC play no part, and no
generated clock is involved.

The ECO's floor is therefore 8 ps on the router's extraction, the
intended 5 ps at sign-off plus 3 ps for the gap, and the ECO repairs to
the floor plus a guard of 1 ps, because recovery then resizes and
reroutes beside the repaired ends: repaired to 8 ps exactly, a layout's
worst FF end went to just under 8 ps in recovery and the stage stopped.
Recovery checks the floor alone. Every stage now reads a SPEF for each
corner of its session (``read_parasitics``), since OpenROAD, read once
without a corner, applied it to the first corner alone and timed FF on
estimated wires (-0.061 ps above).

On two layouts at 833 ps made for this comparison, the same sign-off
style session read the FF hold below.

==============================  ============  ==================  ==========
Layout at 833 ps                Flow, FF      Sign-off's way, FF  Hold cells
==============================  ============  ==================  ==========
Floor 5 ps                      6.1 ps        5.06 ps             470
Floor 8 ps, guard 1 ps          8.5 ps        8.49 ps             485
==============================  ============  ==================  ==========

The floor rests on these three layouts, and another layout could lean
further; each release record compares the flow's FF hold with sign-off's.
