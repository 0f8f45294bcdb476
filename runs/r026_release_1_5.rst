.. ==========================================================================
.. r026_release_1_5.rst  Release 1.5 from a clean checkout
.. ==========================================================================

=====================================================
R026 Release 1.5 at c95ba2b
=====================================================

A clean clone of commit c95ba2b with an empty build folder rebuilt
release 1.4 from the RTL, applied engineering change 2 to its routed
database, and ran the sign-off command with the release bars and the own
checks on both layouts, then the hand-off. The run took 4,340 s. The 1.4
routed DEF equals that of R023 byte for byte (SHA-256 c7dae464...), and so
does the synthesized netlist (6382d2e3...), so make still rebuilds 1.4
exactly. The 1.5 DEF equals that of R025 (c8e3e67e...).

1 Sign-off
==========

After ``make layout-locked``, ``make eco2-src eco2-synth`` and ``make
eco2-routed``, the four halves of ``make signoff`` ran side by side:
``make signoff-command SIGNOFF_FLAGS=--release``, ``make signoff-own``,
``make eco2-signoff-command SIGNOFF_FLAGS=--release`` and ``make
eco2-own``, with four cores for each sign-off run::

  signoff run signoff/rse.toml -j 4 --release
  SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/rse_eco2.toml -j 4 --release
  PASS  rebuilt      5 of 5 items passed
  PASS  frozen       14 of 14 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS rse_eco2: 31 passed; not applicable: antenna, levels, faults

Release 1.4 reads setup +12.7 ps at SS and hold +7.4 ps at FF, release
1.5 +11.7 and +7.4 ps, with 56 nets rerouted and the layers from V5 up
kept. Both read 0.84% of IR drop and 5,682.3 um2 of standard cells. The
record item of rse_eco2 compared the rows of ``runs/signoff.csv`` that
R025 restored and found them within its bounds.

Every own check passed on both layouts: power at the grade (15.95 mW at
full load, idle 6.2%, two lanes 47.7%, lane share 67.2%, estimates), hold
cells 721, gated flops 97.1%, SLVT 5.4%, outline, the spare pool, the
reset from X and the scan shift through all eight chains (1,155 to 1,156
flops on 1.4, 1,155 to 1,157 on 1.5, with the listing traced from the
routed netlist).

2 Hand-off
==========

``make handoff`` wrote the 18 files of release 1.4 into
``build/handoff``, but not those of 1.5: the rule that adds them read
``HANDOFF`` before the hand-off rules set it. ``make eco2-handoff`` at the
same commit wrote the 18 files of release 1.5 into
``build/eco2/handoff``, and its abstract equals ``views/rse.lef``. The
rule is fixed after the release, so that ``make handoff`` builds both.

3 Other runs
============

The equivalence job proved the routed 1.5 netlist equal to the patched
RTL in 16.8 s with the stage's pairing of the two spare flops
(``make eco2-equivalence-final``). ``make own-power-1g0`` on the 1.5
layout gave 13.31 mW at full load at 1.0 GHz (idle 6.2%, two lanes
47.8%, lane share 67.2%, estimates), as for 1.4 (R023). The readiness
patch in the function mode ran through ``signoff/rse_metal_trial.toml``
with V5 to M9 frozen: 29 checks passed and the record failed, since a
trial has no row in ``runs/signoff.csv``, as in R022.

4 Not run
=========

``make tb-gates-selftest`` was not run at this commit; its planted
faults are in 1.4 logic, which the change leaves, and it ran at
release 1.4 (R023). Shift patterns for the new order of chain 7 were not
generated. DRC ran on sign-off's sample of windows, the SRAMs are black
boxes, and power figures are estimates.
