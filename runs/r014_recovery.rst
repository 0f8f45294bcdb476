.. ==========================================================================
.. r014_recovery.rst  Power and area recovery of release 1.2
.. ==========================================================================

=====================================================
R014 Power and area recovery of release 1.2
=====================================================

This record follows the plan of R013 through the routed layouts of
release 1.2. Every layout below was built from the same netlist of the
folded RTL of 1.1, and each idea was first judged on the global routes.
Power is the own check's full-load figure at TT (estimate, resting on the
SRAM views), and hold cells are counted by scripts/hold_causes.py.

1 Routed layouts
================

The routed layouts, in order, are listed below against release 1.1.

=====  ========================================  =====  =========  ========  =======
Run    Change on the run above                   Hold   Area um2   Power mW  Lanes
=====  ========================================  =====  =========  ========  =======
1.1    release 1.1 (R011)                        2,484  5,690.5    13.16     67.3%
A      delay cells, descriptor clocks late,      1,727  5,638.1    12.97     67.4%
       scan_en timed as in shift, recovery
B      chains reordered on the global routes,    439    5,514.3    12.95     67.5%
       setup repair on failing paths alone,
       no hold padding
C      timing-driven placement buffers only      301    5,462.5    13.02     67.7%
       weight the nets (taken back)
D      B with 5 ps kept by recovery and the      410    5,526.7    13.05     67.3%
       abstract's pins kept (release)
=====  ========================================  =====  =========  ========  =======

All four met setup and hold at both corners in the flow's own timing,
with 5 ps of hold at FF after the ECO stage. Layout D is the release
layout; section 5 gives its sign-off.

2 Hold cells
============

The hold cells of each class are listed below.

===================================  =====  =====  =====  =====
Class                                1.1    A      B      D
===================================  =====  =====  =====  =====
Scan links                           853    867    74     67
Fill port registers                  557    278    272    277
Descriptor loads, iterators and REC  687    193    0      0
Register file inputs                 204    134    60     58
SRAM inputs                          84     120    0      0
Other                                99     135    33     8
**Total**                            2,484  1,727  439    410
===================================  =====  =====  =====  =====

The delay cells halved the fill class, two HB4xp67 a bit where 1.1 took
four BUFx2: the class itself stays, since the parent's minimum input
delay of 0 sets it (design review PR-1). The descriptor delay, three
BUFx4 ahead of the clock gates of the shadows and of the registers that
load them, chosen on the global routes, left no shadow load under the
margin. The deficit moved onto the write data into those registers as
the plan expected, but took no more than the register file class of 1.1.

The scan links did not fall in A. The chains were first reordered on the
placement's clock estimate behind the tree, where the order left 3 links
short of the margin; on the global routes core_clk's registers read
20.7 ps later at FF and the spread changed by leaf, and the repair put
939 cells on scan inputs, more than the stitched order took. Moved to
the global routes, the order left 20 inputs under the margin, yet the
repair still took 595 cells there. The cause was in the setup repairs:
behind the tree and on the global routes they sized every cell for slack
and area, met paths included, and on the global routes alone took 585
cells up in drive and 478 to a faster threshold. Among them were about
690 flops (SDFHx2 to SDFHx4 and LVT), whose shorter clock-to-output then
broke hold on their scan links. Held to the failing paths (B), they changed 2 cells, and the
hold repair, which no longer pads ends that meet the margin (203 cells
in A), put 74 cells on the scan links and none on the descriptor loads
or the SRAM inputs.

3 Power
=======

Full-load power of B by class, against 1.1, is listed below (mW at TT,
estimate).

==============================  =======  =======
Class                           1.1      B
==============================  =======  =======
Clock network                   2.732    2.724
Flops                           6.132    6.140
Logic, lanes                    2.544    2.542
Logic, other units              0.967    0.974
Hold buffers                    0.134    0.011
Other repair buffers            0.650    0.562
Leakage (in the rows above)     0.071    0.037
**Total**                       13.16    12.95
==============================  =======  =======

The hold and repair buffers gave 0.21 mW, as planned (0.25), but the
sizing and threshold recovery gave almost nothing: at TT leakage is
0.04 mW, and on layout B recovery resized 1,010 cells for 16.5 um2. The
plan had set 0.15 mW on it. Three further attempts on the clock network
and the placement buffers, the largest pools left, each gave more power,
not less:

- Timing-driven placement kept its buffers, 1,564 cells that took
  0.56 mW. With them only weighting the nets (C), the repair buffers fell
  by 0.14 mW, but the clock tree that the builder made on that placement
  took 1,010 buffers against 966 and 0.20 mW more. C was taken back.
- Leaf clusters of up to 30 registers and 60 um, where the builder's own
  held 12 on average, gave 999 tree buffers and 5% more clock power by
  the timer's estimate.
- A tree of BUFx4 and BUFx8 alone took 1,263 buffers and 14% more clock
  power, and a skew bound of 150 ps left the tree as it was with
  insertion at 341.6 ps.

The full-load target of 12.76 mW is therefore missed. The best layout, B,
took 12.95 mW, but its pins had followed the wire order away from the
committed abstract. With every pin where views/rse.lef has it (D), the
placement and the tree changed, and the clock network took 2.87 mW and
the total 13.05 mW, 0.29 mW over the target. A fourth attempt, trunk
clock wires at single width and double spacing, overflowed one gcell edge
at global route and was dropped. The cause is that 88% of the power lies in the
flops' clock pins (6.1 mW), the clock tree (2.7 mW) and the lanes' logic
(2.5 mW), which the methods of the plan do not reach: the scan flops are
at their smallest size and RVT already, and the tree's cells are left as
built (design review PR-4). The row stays in signoff/pending.

4 Area
======

The standard-cell area of D is 5,526.7 um2 with the taps, as the flow
counts it, and 5,406.7 um2 without them, as sign-off's goal counts it,
against the target of 5,575.
The scan_en tree (1,740 buffers, 138 um2 in 1.1, 513 and 50 um2 now) and
the hold cells (210.4 um2 in 1.1, 41.8 um2 in D) gave most of it.

5 Sign-off of the release layout
================================

The sign-off command ran on layout D with ``--record`` (``make signoff``,
8 cores) and passed every check but goals, whose one miss was the pending
row of the area goal, then met (5,406.7 um2 as sign-off counts it,
without the taps); the row was taken out. Its slacks are +12.3 ps of
setup at SS and +3.3 ps of hold at FF, and the drop is 0.73% on VDD and
VSS. The own checks all passed but the power target (13.05 mW). CI
(``bash .ci/run``, empty HOME, 3 sign-off cores) passed in a clean
checkout of ec25d7c in 18 minutes. The release run
from a clean checkout is R015.

6 Not run or open
=================

- The power target is missed (section 3).
- Chain order is now checked against the netlist by the scan shift check;
  it was blind to order before, which the listing of a reordered layout
  showed.
- The clock-tree trials of section 3 were judged by the timer's
  vectorless estimate of the clock group on the tree stage alone, not
  routed.
- tb-gates-selftest (ten planted faults, 37 minutes) ran once, outside CI.
