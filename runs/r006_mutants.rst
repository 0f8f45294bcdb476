.. ==========================================================================
.. r006_mutants.rst  Surviving mutants and why no test catches them
.. ==========================================================================

=============================
R006 Surviving mutants
=============================

Sign-off's mutant check passes its bars with the default draw: 29 of 30
mutants over all modules and 16 of 20 in control logic are caught. A second
draw (``--seed 2``) caught 29 of 30 and 19 of 20. Each survivor was worked
through against the RTL and the specification, and a stress copy of the
bench (distances 1 to 26, 3 to 12 passes, disabled lanes and core resets of
two cycles in mid-job, 24 random seeds, three start states) caught none of
them, while it caught three mutants that the bench already catches.

=======  =========================================  =================================
Mutant   Change                                     Why no port shows it
=======  =========================================  =================================
22       lane 2's stage load with the lane enable   a disabled lane's operands are
         stuck at 1                                 isolated to zero, so reloading
                                                    them writes the zeros it holds
91       reset inverted in the M3 tag gate enable   the tag register has no reset
                                                    value, and every reader qualifies
                                                    it with the M3 valid bit
96, 100  lane product gate enable with reset        the product is read only with a
         inverted, or stuck at 1                    valid step in T1, which loaded it
101      W-stage valid stuck at 1 in queue 1's      queue 1's clock gate opens only
         push                                       when queue 1 is pushed or popped,
                                                    and an idle W stage then holds the
                                                    tag of a queue-0 step
27       lane 4 M2 gate test pin stuck at 1         as 100 (second draw)
109      drain request edge taken one cycle late    drains start one core cycle later,
                                                    which the specification leaves
                                                    open (second draw)
=======  =========================================  =================================

All but 109 change only clock activity, that is power. Mutant 101 is caught
by a core reset of one cycle, which is below the specification's minimum
of two, so no test is built on it. No RTL or testbench change was made for
these survivors.
