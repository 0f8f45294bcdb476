.. ==========================================================================
.. r001_trial_synthesis.rst  Trial synthesis and the queue count
.. ==========================================================================

=====================================
R001 Trial synthesis and NUM_QUEUES
=====================================

The full RTL was synthesized at the slow corner with ``make synth`` at commit
61b64cd (NUM_QUEUES = 4) and again at db06219 (NUM_QUEUES = 6). Both runs
keep every register, and every flop maps to a DFFHQN cell with a scan twin.
The cell counts per unit below come from ``scripts/cell_count.py``.

============================  ===========  ===========
Unit                          4 queues     6 queues
============================  ===========  ===========
Lanes (eight)                 8,009        8,331
Adder tree                    550          565
Accumulator                   312          420
Queues                        5,302        7,971
Result path                   280          288
Datapath, other               214          217
Registers (AXI and shadows)   2,448        2,620
Control                       61           63
Issue and comparator          496          524
Iterators                     1,202        1,250
Fill                          580          582
Drain                         615          671
SRAM wrappers                 72           72
Top                           679          677
Total cells                   20,820       24,251
Flops                         7,576        9,238
Clock gates                   169          205
Cell area (um2, with macros)  10,596       11,263
============================  ===========  ===========

Each queue adds about 1,330 cells. Six queues, the most the specification
allows, come nearest the planned 48,000 cells, so NUM_QUEUES is set to 6. The
block is still about half the planned size. The plan's estimate of 41,000
cells at four queues expected 14,400 cells for the lanes and 7,000 for the
queues, while synthesis maps the lanes in 8,009 cells with full adders and
the queues in 5,302. The planned size is to be corrected to the measured
count and breakdown, and no logic is added to reach it.

The SLVT share is 1.4% of cells at six queues, far under the limit of 25%.
Synthesis estimates that the 1,000 ps clock is met with 2 ps to spare, with
the latest path from the accumulator's partial register into rounding. Its
plain report without wire buffering reads -643 ps, which the placement run
(R002) replaces with placed figures.

The synthesis log excerpt of the six-queue run is kept with the tool
scripts, in tools/synth_excerpt.txt.
