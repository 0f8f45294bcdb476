.. ==========================================================================
.. r012_release_1_1.rst  Release 1.1 runs from clean checkouts
.. ==========================================================================

=====================================
R012 Release 1.1
=====================================

Release 1.1 is commit 956bd0a. Two clean checkouts, each with an empty
build folder, the locked limits beside it and an empty HOME, made the runs
below.

The first, of commit 137c487, ran ``make signoff SIGNOFF_FLAGS=--record``
in 2,897 s. It rebuilt release 1.0 from the RTL to GDS, whose final DEF was
byte-identical to R009's, and then the ECO of release 1.1 on it. Both
configurations passed and wrote the figures of runs/signoff.csv, which
956bd0a commits::

  SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS rse_eco1: 30 passed; not applicable: antenna, levels, faults, record

The second, of the release commit 956bd0a, ran ``make signoff``,
``make handoff`` and then ``signoff run --release`` on both configurations
side by side, in 4,048 s of wall time. ``make signoff`` gave SIGNOFF PASS
for rse (30 checks) and rse_eco1 (31 checks, the record included), and
all own checks passed on both layouts. ``make handoff`` wrote 13 files to
build/handoff and 13 to build/eco/handoff, each listed in its manifest;
the 1.1 abstract is the same file as views/rse.lef. The release runs
gave these lines for rse_eco1::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 119 s
  PASS  slack        36 of 36 items passed, 149 s
  PASS  equiv        6 of 6 items passed, 188 s
  PASS  bench        16 of 16 items passed, 724 s
  PASS  ir           2 of 2 items passed, 746 s
  PASS  drc          3 of 3 items passed, 1019 s
  PASS  gatesim      24 of 24 items passed, 1120 s
  PASS  mutants      2 of 2 items passed, 1192 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rse_eco1: 31 passed; not applicable: antenna, levels, faults

and for rse::

  SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the two layouts are listed below. Power figures are
estimates that rest on the SRAM views and models.

=======================  ==================  ==================
Check                    Release 1.0         Release 1.1
=======================  ==================  ==================
Idle, share of full      6.3% (0.83 mW)      6.3% (0.83 mW)
Two lanes, share         48.2% (6.34 mW)     48.3% (6.35 mW)
Lane share               67.3%               67.3%
Full load, TT            13.14 mW            13.16 mW
Gated flops              98.5% of 9,238      98.4% of 9,242
SLVT share of cells      8.2% of 30,537      8.1% of 30,589
Outline                  1.500, 60.0%        1.500, 60.1%
Four-state reset         pass                pass
Scan shift               1,154-1,155 flops   1,154-1,157 flops
=======================  ==================  ==================

At a release the mutant bars are met by the main bench alone. The
survivors of the default draw, 24, 91, 96, 100 and 101 in the ECO's
numbering, change only clock-gate activity in 1.0 logic, as in R011.
CI (``bash .ci/run``) passed in a third clean checkout of 956bd0a in
803 s, with three sign-off cores because the release run shared the
machine, the ECO's bench, coverage, mutants, equivalence and early check
included.

The DRC deck ran on sign-off's sample of windows, the SRAMs are black
boxes, and ASAP7 has no antenna rules, as in R009. The views were not
loaded into a parent for 1.1; the abstract is 1.0's, which R007 loaded.
