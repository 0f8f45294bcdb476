.. ==========================================================================
.. r005_power_and_signoff.rst  Power estimates and the first passing sign-off
.. ==========================================================================

==============================================
R005 Power of the three workloads and sign-off
==============================================

The project's own power check simulates the layout netlist with the
testbench's sustained (``test=workload``), idle and two-lane runs, takes
the activity of each run's own window, and prices it at TT (0.7 V, 25 C)
with the extracted parasitics. The SRAM macros are left out. Every figure
here is an estimate, since it rests on the SRAM views and models.

The first figures came from the placed design of R002. The two-lane run
took 51.9% of full-load power against the specification's 50%, and the
lanes 61.4% against the budget of two thirds. The table of power by unit
showed the queues at 1.7 mW in both runs, with another 1.1 mW in repair
buffers on the partial bus. That bus fed the D pins of all 96 queue
entries and six heads, so every partial moved them all, whatever the lane
mask. Each queue now ANDs the partial with its own push (commit 6569e63),
and the netlist was proved equal to the RTL. The resynthesized netlist then
needed the split operand columns of the same commit to route without
overflow.

On the routed layout the fill bus then showed 0.3 mW in every window. The
testbench drove random values on ``fill_addr`` and ``fill_data`` between
beats, to check that the block ignores them. The three power runs now hold
that bus between beats, as a DMA engine does, while the other runs keep the
random values (commit c67bbed).

The table gives the figures in mW on the routed layout of 6569e63.

====================  ==========  ==========  ==========
Unit                  Sustained   Idle        Two lanes
====================  ==========  ==========  ==========
Lanes                 8.900       0.032       2.225
Queues                1.485       0.072       1.478
Adder tree            0.568       0.001       0.406
SRAM wrappers         0.454       0.129       0.448
Accumulator           0.415       0.001       0.410
Iterators             0.403       0.002       0.403
Other                 1.410       0.519       1.398
Total                 13.635      0.756       6.768
Share of full load    100%        5.5%        49.6%
====================  ==========  ==========  ==========

Idle is 5.5% of full load (limit 12%) and the two-lane run 49.6% (limit
50%). The margin of the two-lane run is 0.4 points of an estimate, so it
must be watched at every change. The lanes carry 65.3% of full-load power,
short of the two-thirds budget, which stays open in signoff/pending. About
4.7 mW per step of queues, accumulator, iterators and SRAM address buffers
does not scale with the lane mask.

Flops behind clock gates are 98.5% of 9,238, and SLVT cells 6.1% of
31,116 after repair. No control output is unknown after both resets at
their minimum lengths from an all-X start, and all eight scan chains shift
a pattern with their listed length.

The whole sign-off command gave ``SIGNOFF PASS rse: 28 passed`` at commit
6569e63, with setup +39.6 ps at SS, hold +6.0 ps at FF, insertion delay
263 ps and skew 25 ps, and a static drop of 0.73%.

The whole sign-off was run again on the final tree (commit c67bbed, the
layout unchanged since 6569e63), with the record of runs/signoff.csv. Its
verdict lines were::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 17 s
  PASS  grid         7 of 7 items passed, 27 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 45 s
  PASS  lvs          7 of 7 items passed, 101 s
  PASS  crossings    2 of 2 items passed, 161 s
  PASS  electrical   13 of 13 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 199 s
  PASS  slack        36 of 36 items passed, 201 s
  PASS  corners      11 of 11 items passed, 201 s
  PASS  coverage     3 of 3 items passed, 213 s
  PASS  macros       11 of 11 items passed, 306 s
  PASS  equiv        6 of 6 items passed, 323 s
  PASS  exceptions   3 of 3 items passed, 416 s
  PASS  constrained  19 of 19 items passed, 416 s
  PASS  clocks       16 of 16 items passed, 416 s
  PASS  sdc          21 of 21 items passed, 416 s
  PASS  routing      6 of 6 items passed, 443 s
  PASS  power        4 of 4 items passed, 477 s
  PASS  rtl          6 of 6 items passed, 478 s
  PASS  bench        16 of 16 items passed, 480 s
  PASS  ir           2 of 2 items passed, 527 s
  PASS  gatesim      24 of 24 items passed, 644 s
  PASS  drc          3 of 3 items passed, 666 s
  PASS  mutants      2 of 2 items passed, 727 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` was then run in a fresh clone at commit 4a92ff5 with an
empty build folder. It rebuilt the block from the RTL to GDS, gave
SIGNOFF PASS (28 checks; lock was not applicable there, since the clone had
no locked limits beside it), and the own checks repeated every figure
above, with the lane share as the one miss. The whole run took 19 minutes.
