.. ==========================================================================
.. r008_gate_checks.rst  Clock gate and drain latency checks
.. ==========================================================================

=================================================
R008 Clock gate and drain start latency checks
=================================================

The mutant check of R006 left survivors that change only clock activity,
and one that starts a drain a core cycle late. Both are specified behaviour
now. The specification, section 4.2, lists the cycles in which each clock
gate passes an edge, and section 2.6 fixes the drain start latency. This
record covers the checks added for them and the mutant check that followed.

The testbench checks the drain start latency on its ports. For every
accepted drain-start whose bank no job writes, ``drain_valid`` must rise on
the fourth core_clk edge after the edge that raised ``s_axil_bvalid``, and
on no earlier edge. The twelve runs check 185 drain-starts, of which 40 see
``drain_ready`` low on that edge.

The gate checks run in a second testbench, ``rse_gate_tb``, which runs the
testbench again with a checker bound to each of the 213 clock gate cells
(at NUM_QUEUES = 6) and to each SRAM macro. A monitor rebuilds from the
ports and the SRAM enables what the specification defines. This covers the
steps in stages I to S with their slot, pass, queue, emit flag and lane
mask, and the queue pointers and counts. It also covers the iterator and
REC counts, the result parity, the fill and drain buffers, and the register
writes and reads on AXI4-Lite. In every cycle it compares each gate's
enable, its test input and the edge it passed with the rule of the table,
ORed with the registered reset of the gate's domain. A gate that no rule
names fails the run, and so does a missing gate or macro.

The testbench must not reach inside the design, so the checks stand in a
testbench of their own, listed as an extra bench of the sign-off
configuration. The mutant check simulates the design flattened to one
module, in which only the gate cells and the SRAM macros keep their
instance paths. The checkers are therefore bound to those and not to the
RTL modules, which take no part in a mutant run. The twelve runs take
about 9 s under the checks.

Where the table leaves a cycle open, the checks read it as follows. A
datapath stage's gate passes the edge that loads its registers, which ends
the cycle that the step spends in the stage, and a tag gate passes the
edge on which the step enters the stage. The iterator root must open within
four cycles of an accepted START's write response and the drain root
within four cycles of a drain-start's, and both are then held exactly. The
shadow gate passes one edge for an accepted START, in the cycle in which
the write is pending or in the next.

=============================
Mutant check
=============================

The mutant check ran with the extra bench listed, with the default draw
and with ``--seed 2``. Its lines follow.

.. code-block:: text

   default draw
   PASS  mutants      2 of 2 items passed, 119 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

   --seed 2
   PASS  mutants      2 of 2 items passed, 138 s
   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

The survivors of R006 are listed below with what catches them now. Their
numbers moved with the RTL, so 22 is 23 and 27 is 29 in the new draws.

=======  ======================================  ========  ===================================
Mutant   Change                                  R006      Now
=======  ======================================  ========  ===================================
22       lane 2's stage load with the lane       survived  caught, lane 2 operand gate enable
         enable stuck at 1                                 with the lane disabled
91       reset inverted in the M3 tag gate       survived  caught, M3 tag gate enable
96       lane product gate enable with reset     survived  caught, product gate enable
         inverted
100      lane product gate enable stuck at 1     survived  caught, product gate enable
101      W-stage valid stuck at 1 in queue 1's   survived  caught, queue 1 entry gate enable
         push                                              with W idle
27       lane 4 M2 gate test pin stuck at 1      survived  caught, test input against scan_en
109      drain request edge taken one cycle      survived  caught by the testbench, drain
         late                                              start latency
=======  ======================================  ========  ===================================

No mutant survives either draw. Each former survivor was also rebuilt by
hand in a scratch copy of the RTL and failed the runs, as did deliberate
faults in the iterator and REC level gates, the tree, queue head, result
word, fill and drain buffer, iterator and drain root, AXI input, storage
register and shadow gates.

=============================
Not checked
=============================

Every run holds ``scan_en`` low, so the test inputs are only seen to follow
a low ``scan_en``, and clock activity in scan shift is not checked. Cycles
before the first registered reset of a domain are not judged. The fill and
drain buffer rules depend on when a beat or word passes the buffer, which
the table does not say. The checks take a first-in first-out buffer that is
passed when it is empty and its output is free, with entries used in turn.
The checks run on the RTL alone, because gate cell names differ in the
netlists. At a release only the testbench counts, and it alone catches
93.3% and 80.0% of the default draw, above the bars of 85% and 70%.
