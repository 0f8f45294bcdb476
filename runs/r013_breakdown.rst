.. ==========================================================================
.. r013_breakdown.rst  Power and hold breakdown of release 1.1, and the plan
.. ==========================================================================

=====================================================
R013 Power and hold breakdown of release 1.1
=====================================================

Release 1.2 re-implements the function of release 1.1 with less power and
area. Its targets (specification, section 6.3) were committed in 3507e99
before any layout of 1.2 was routed. This record breaks down the routed
layout of release 1.1 and sets the recovery plan against those targets.

The layout was rebuilt from a clean checkout of 956bd0a with an empty
build folder, and its own checks were run on it (``make eco-own``,
4 threads, 1,498 s). The figures equal R011's: 13.16 mW at full load,
2,484 hold buffers, 30,589 placed standard cells and 5,690.5 um2. The
tables come from scripts/power_classes.py and scripts/hold_causes.py on
that layout's netlist and per-instance power.

1 Power by class and kind
=========================

Full-load power at TT, in mW, standard cells only (estimate, resting on
the SRAM views). The flops' row holds their whole internal power, since
the power tool gives internal power by instance and not by pin. Each
cell's switching power is that of the net it drives.

==============================  =========  ========  =======  ======
Class                           Switching  Internal  Leakage  Total
==============================  =========  ========  =======  ======
Clock tree buffers              1.401      1.156     0.035    2.592
Clock gates and port nets       0.050      0.089     0.000    0.139
Flops (clock pins included)     1.094      5.035     0.003    6.132
Logic, lanes                    1.497      1.046     0.001    2.544
Logic, other units              0.656      0.308     0.002    0.967
Hold buffers                    0.048      0.085     0.000    0.134
Other repair buffers            0.557      0.064     0.029    0.650
**Total**                       **5.304**  **7.785** **0.071** **13.159**
==============================  =========  ========  =======  ======

The other units' logic splits into queues 0.235, RAM wrappers 0.199,
adder tree 0.192, accumulator 0.155, result path 0.059 and the rest
0.127 mW. The instance sums agree with report_power's totals in each kind
within the rounding of its three-digit figures. Leakage is 0.5% of the
total, so a threshold swap alone recovers almost nothing at TT. The
flops take 47%: 8,789 SDFHx1 at 0.65 uW each are the floor of the scan
flop, and the 343 SDFHx2 and 90 LVT SDFHx1 that repair made cost 0.05
and 0.09 mW more than SDFHx1 in RVT would.

The idle run takes 0.835 mW (6.3% of full load), the two-lane run 6.353 mW
(48.3%), and the lanes with their own clock branches 8.852 mW (67.3%).

2 Hold buffers by cause
=======================

===================================  =======
Cause                                Buffers
===================================  =======
Scan links (chain ends on SI)        853
Fill port registers                  557
Descriptor loads, iterators and REC  687
Register file inputs                 204
SRAM inputs                          84
Other                                99
**Total**                            **2,484**
===================================  =======

The counts reconcile with R009's table. Nine fill buffers sit between a
fill port and its input buffer and have no register end, and three D pins
of the issue unit have no cfg_clk register in their cone, so the fill
class gains 9 and the descriptor class loses 3. The 84 on the SRAM inputs
drive the write data of the result pair (41 on u_ram_r0, 43 on u_ram_r1),
so R009's sentence that no hold buffer is left on an SRAM input was
wrong. All 2,484 are BUFx2 (1,481) or BUFx4 (1,003), 210.4 um2 in all.
The descriptor class counts every buffer that ends on an iterator or issue
flop with a cfg_clk register in its cone, which also takes in paths
between the iterators' own gated branches.

The own check ``rse_hold_buffers`` fails on this netlist, as it must::

  FAIL rse_hold_buffers 2,484 hold buffers and delay cells (scan 853, fill 557, descriptor 687, register file 204, sram 84, rest 99); target at most 1,240

3 Recovery plan
===============

Each fix was read from the paths of its class and judged on global
routes of the 1.2 netlist, from the same placement each time, before any
detailed route. The expected effect of each is given below against
release 1.1. Power figures are estimates from the breakdown, to be
measured on every routed layout.

=================================  ==================  ===========  ==========
Fix                                Hold buffers        Power (mW)   Area (um2)
=================================  ==================  ===========  ==========
Delay cells, longest first         fill 557 to 280,    -0.05        -100
                                   other classes too
Scan chains reordered by arrival   scan 853 to 400     in the row   in the row
                                                       above        above
Descriptor clocks late             descriptor 687      in the row   in the row
                                   to 200              above        above
Scan enable timed as in shift      none                -0.20        -80
Sizing and threshold recovery      none                -0.15        -10
**Sum**                            **about 1,150**     **-0.40**    **-190**
**Target**                         **at most 1,240**   **-0.40**    **-115.5**
=================================  ==================  ===========  ==========

Delay cells. The layout settings barred HB1xp67 to HB4xp67 with the
stock pattern ``*xp*``. Released, the repair took HB1xp67 for 1,676 of
1,978 cells, since it takes the smallest cell it may use. Offered
HB4xp67 alone first (34 ps at FF for 0.102 um2, against 13 ps for a
0.073 um2 BUFx2), the same placement took 1,439 cells at global route,
1,255 of them HB4xp67, and the fill registers took 283 where 1.1 had 557.

Descriptor loads. One buffer ahead of the clock gates of the shadow
registers and of the registers that load them left no shadow load under
the 10 ps margin on the placement's estimate, but on the global routes
core_clk's registers read 20.7 ps later at FF (mean 166.5 to 187.2 ps)
and cfg_clk's 3.4 ps, and 198 loads were under the margin again, the
worst at -8.1 ps. The delay is therefore chosen on the global routes:
three buffers leave none under the margin there, with the loads' worst
SS setup at 84.1 ps and cfg_clk's latest arrival at 382.6 ps (limit 420).
Part of the deficit moves onto the write data into the registers that
load the shadows, as the plan expects (register file class 59 to 133).
The iterators' own gated branches keep about 190 buffers in this class.

Scan enable. The layout's constraints leave scan_en free so that the
shift paths get hold repair, and they timed its 9,400 loads in one 1 GHz
cycle against a 500 ps input delay. That took a tree of 1,740 buffers
and 138 um2, and the repair behind the clock tree began from -903 ps on
the clock gates' test enables, resized 12,478 cells (3,739 up, 4,751 to a
faster threshold) and inserted 4,465 buffers. scan_en changes only
between shift and capture at the test clock's 200 MHz, which sign-off
times in the shift mode with 3,000 ps, and the functional mode holds it
low. Given three cycles in the layout's constraints, the tree took 513
buffers (50 um2), and the same repair resized 2,699 cells (1,185 up,
1,187 to a faster threshold) and inserted 78 buffers. The cells it no
longer upsizes and swaps lie on switching data paths, which gives the
estimate above.

Sizing and threshold recovery is a stage of its own on the routed layout
(flow/recover.tcl): logic cells are downsized and swapped to a slower
threshold where setup stays at 0 or more at SS and hold at the floor at
FF. Clock-tree cells, clock gates, hold cells and port buffers are left
as they are (design review PR-4), and the stage checks both insertion
limits. A trial of the same recovery on the global routes resized 1,389
cells and took out 12 um2.

Lane share. The lanes carry 8.85 mW of 13.16, and the plan takes power
from the lanes roughly in proportion, so the share stays near 67%. At
12.76 mW at most 0.34 mW can come out of the lanes. The own power check
measures the share and the two ratios on every routed layout.

4 Not run
=========

The breakdown is of 1.1's layout alone. The plan's power figures are
estimates from it and from the repair counts, not measurements of 1.2.
