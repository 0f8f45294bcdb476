.. ==========================================================================
.. r010_release.rst  Release 1.0 run from a clean checkout
.. ==========================================================================

=====================================
R010 Release 1.0
=====================================

Release 1.0 is commit de3f35d. In a fresh clone of that commit, with an
empty build folder and the locked limits beside it, ``make signoff``,
``make handoff`` and ``signoff run signoff/rse.toml --release`` ran one
after the other in 1,730 s of wall time. The layout, the own checks and
the hand-off views came out as in R009.

``make signoff`` gave ``SIGNOFF PASS rse: 30 passed; not applicable:
frozen, antenna, levels, faults``, the record check passing against
runs/signoff.csv. All eight own checks passed, with the lane share at
67.3%, idle at 6.3% and the two-lane run at 48.2% of full load (estimates
that rest on the SRAM views). The release run gave these lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 103 s
  PASS  equiv        6 of 6 items passed, 109 s
  PASS  bench        16 of 16 items passed, 498 s
  PASS  drc          3 of 3 items passed, 516 s
  PASS  ir           2 of 2 items passed, 528 s
  PASS  gatesim      24 of 24 items passed, 546 s
  PASS  mutants      2 of 2 items passed, 586 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutant bars are met by the testbench alone, so the
survivors that only the gate checks of R008 catch are listed again there,
among them 23, 91, 96, 100 and 101.

``make handoff`` wrote 13 files to build/handoff, listed in its manifest:
the merged GDS with the SRAMs as abstracts, the LEF abstract, Liberty at
SS, TT and FF, the netlist with and without physical cells, SPEF for each
corner (one extraction, since the kit has one set of rules), the SDC of the
func and shift modes, and the power of the three workloads by unit at TT,
marked as estimates. The LEF and Liberty equal the committed views/.

Every figure of the README's target table was compared with this run and
agrees with it. DRC ran on 50 of the die's 247 windows by sign-off's own
sampling, and the SRAMs are black boxes without layout.
