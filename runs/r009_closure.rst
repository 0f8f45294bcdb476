.. ==========================================================================
.. r009_closure.rst  Lane share, hold repair and sign-off at the fixed outline
.. ==========================================================================

=====================================================
R009 Closure at the fixed outline
=====================================================

R005 gave SIGNOFF PASS but left the lane share of full-load power at
65.3%, short of the specification's two thirds, and carried 3,442 hold
buffers with +6.0 ps of hold at FF. This record covers the three attempts
on the lane share, the hold repair and the closing sign-off, all at the
outline fixed in the layout settings (die 123.66 x 185.49 um). Power
figures are estimates at TT that rest on the SRAM views and leave the
macros out. Each was read from ``make own-power`` and the breakdown of
scripts/power_breakdown.py.

1 Lane share
============

The breakdown of R005 showed about 4.7 mW per step outside the lanes that
does not follow the lane mask. Three causes were fixed in turn.

1. The level-1 and level-2 counters and partial sums of the four iterators
   were clocked with every step, though they change once a row or a pass
   (commit de5c635). Each level got a gate of its own. Placed below the
   level-0 gate, three gates deep, the tree builder balanced those flops
   100 ps late, so the gates stand beside it. Iterators fell from 0.403 to
   0.185 mW. This layout also carried the scan and SRAM clock changes of
   section 2, which took 0.1 mW of hold buffers off the SRAM inputs.
2. The tree builder put a BUFx12 at the root of every gated branch, down to
   a stage's seven tag flops (commit 3419d0b). Roots that drive at most 16
   registers and no buffer now take a BUFx4, 32 of them. The stage tag
   branches fell from 0.102 to 0.054 mW. A BUFx4 on every root was tried
   first and raised the insertion delay to 349 ps of the 350 allowed.
3. Each push moved the D pins of all 16 entries of a queue (commit
   6aff775). Each half of the entries now has its own isolated write data.
   The queues fell from 1.48 to 1.26 mW.

The table gives the power by unit in the sustained run, in mW.

====================  =======  =========  =========  =========  =========
Unit                  R005     Attempt 1  Attempt 2  Attempt 3  Closing
====================  =======  =========  =========  =========  =========
Lanes                 8.900    8.797      8.811      8.850      8.85
Queues                1.485    1.475      1.479      1.261      1.26
Adder tree            0.568    0.538      0.541      0.578
Accumulator           0.415    0.402      0.398      0.405
RAM wrappers          0.454    0.339      0.343      0.348
Iterators             0.403    0.185      0.195      0.211
Other                 1.410    1.469      1.405      1.478
Total                 13.635   13.205     13.172     13.131     13.14
Idle share            5.5%     5.9%       6.0%       6.3%       6.3%
Two-lane share        49.6%    48.8%      48.6%      48.2%      48.2%
Lane share            65.3%    66.6%      66.9%      67.4%      67.3%
====================  =======  =========  =========  =========  =========

The closing layout adds the ECO hold floor of section 2 to attempt 3. Its
own checks gave::

  PASS rse_power_idle 6.3% of full load, 0.83 mW against 13.14 mW
  PASS rse_power_two_lane 48.2% of full load, 6.34 mW against 13.14 mW
  PASS rse_power_lane_share 67.3% of full-load power in the lanes and their own clock branches, 8.85 mW
  PASS rse_gated_flops 98.5% of 9238 flops behind clock gates; limit at least 92%

The budget is met by 0.6 points and the two-lane target by 1.8 points of
an estimate. The share counts only the lanes' own cells and branches, not
the part of the adder tree that follows the mask (0.58 against 0.43 mW).

2 Hold repair
=============

In R005 2,228 of the 3,442 hold buffers sat on scan inputs, every one on a
link between flops of two clock gates' branches. Ordering the chains by
location alone made 6,274 such links. The chains now run through the flops
of one gate at a time within each strip (commit 5d35d05). The remaining
causes were the SRAM inputs (50 ps of hold in the macro views, 10% derate),
and the descriptor loads from cfg_clk into the iterators, which took up to
1,350 buffers whenever the tree builder left cfg_clk's tree 37 ps ahead of
core_clk's. Each SRAM clock pin now leads the registers' mean by about
30 ps, and cfg_clk's tree is balanced to core_clk's mean by buffers at its
root (commit 658d7f0). Detailed routing took the repairs' 10 ps down to
+2.9 ps at FF, so the ECO stage keeps a floor of 5 ps (commit 889c07e),
which took 276 buffers.

The hold buffers of the closing layout sit as follows, against R005.

=================================  ======  =======
Hold buffers at                    R005    Closing
=================================  ======  =======
Scan inputs                        2,228   853
Fill port registers (D)            439     548
Iterators and REC (D)              329     690
Register file (D)                  156     204
SRAM inputs and the rest           290     189
Total                              3,442   2,484
=================================  ======  =======

The fill port's buffers follow from its budget: a minimum input delay of
0 at the registers' mean arrival, 10 ps of hold uncertainty and the
flow's 10 ps margin, against port registers behind a leaf gate. The scan
links left join queue entries, whose gated branches differ by a few ps.
The iterator count moves with the tree builder's choice between the two
trees and was 140 to 1,350 in the layouts of this record. No hold buffer
is left on an SRAM input. FF hold is
+11.3 ps in both modes, against +6.0 ps in R005, and the standard-cell area
fell from 5,700 to 5,684 um2.

3 Floorplan review items
========================

The drop at each macro's supply terminal, from sign-off's drop map
(scripts/macro_drop.py), shows the one-sided M5 stubs of FR-1 at the
result pair, which carries the block's worst VDD drop::

  net   instance                   x um     y um  drop mV  drop %
  VDD   u_ram_r0.u_macro          10.52   159.41     5.09   0.73%
  VDD   u_ram_r1.u_macro          10.52   116.21     4.87   0.70%
  VDD   u_ram_a0.u_macro          47.24   139.10     2.60   0.37%
  VDD   u_ram_a1.u_macro          47.24    46.22     2.84   0.41%

The routed nets across the stream A column for FR-2, by band and layer
(scripts/column_crossings.py)::

  band                     y from     y to     M2     M4     M6   nets
  u_ram_a1.u_macro           4.32    88.32      0      0    321    321
  gap                       88.32    97.20     32     86     60    176
  u_ram_a0.u_macro          97.20   181.20      0      0    317    317

About 1,260 M6 tracks cross each macro, so a quarter are used.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit
cfbad72 with an empty build folder. It rebuilt the block from the RTL to
GDS and gave these verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  placement    4 of 4 items passed, 11 s
  PASS  grid         7 of 7 items passed, 20 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  equiv        6 of 6 items passed, 67 s
  PASS  electrical   13 of 13 items passed, 81 s
  PASS  slack        36 of 36 items passed, 82 s
  PASS  lvs          7 of 7 items passed, 86 s
  PASS  crossings    2 of 2 items passed, 100 s
  PASS  ir           2 of 2 items passed, 336 s
  PASS  drc          3 of 3 items passed, 435 s
  PASS  gatesim      24 of 24 items passed, 462 s
  PASS  mutants      2 of 2 items passed, 466 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slacks by mode and corner are listed below.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +29.7       +38.9
func    FF      +266.8      +11.3
shift   SS      +2,240      +38.9
shift   FF      +2,348      +11.3
======  ======  ==========  =========

The worst hold path at FF is the same in both modes::

  Startpoint: u_regs.shadow_bound[4]$_DFFE_PP_
  Endpoint: u_regs.shadow_bound[2]$_DFFE_PP_
                                          0.0131   slack (MET)

Correction: the path above came from the flow's own timing report of the
final stage, not from sign-off, whose worst FF hold slack is the +11.3 ps
of the table, and this record quoted no setup path. Run R011 quotes
sign-off's worst setup and hold path of each mode at SS and FF for the
release 1.0 layout and for the layout of release 1.1.

The table compares the closing run with R005.

==============================  ==========  ==========
Figure                          R005        R009
==============================  ==========  ==========
Setup slack, SS                 +39.6 ps    +29.7 ps
Hold slack, FF                  +6.0 ps     +11.3 ps
Insertion delay core_clk, SS    297.4 ps    318.5 ps
Insertion delay cfg_clk, SS     265.7 ps    298.4 ps
Static drop                     0.73%       0.73%
Hold buffers                    3,442       2,484
Cells after synthesis           23,823      23,969
Cell area                       5,700 um2   5,684 um2
Wire length                     269,896 um  307,746 um
Lane share (estimate)           65.3%       67.3%
==============================  ==========  ==========

The insertion delay rose with the cfg_clk balance and the small-branch
roots, and stays under the limits of 350 and 420 ps. Wire grew by 14%,
mostly in the second copy of each queue's write data and the chains that
now follow the gates. DRC ran on 50 of the die's 247 windows, sign-off's
own sampling, and the SRAMs are black boxes without layout.
