.. ==========================================================================
.. r023_release_1_4.rst  Release 1.4 from a clean checkout
.. ==========================================================================

=====================================================
R023 Release 1.4 at c36f068
=====================================================

A clean clone of commit c36f068 with an empty build folder rebuilt the
block from the RTL and ran the sign-off command with the release bars,
the own checks, the hand-off, the gate-check faults and the power at
1.0 GHz. Its routed DEF equals that of R021's layout B byte for byte
(SHA-256 c7dae464...), and so does its synthesized netlist (6382d2e3...).

1 Sign-off
==========

``make signoff-command SIGNOFF_FLAGS=--release`` and ``make signoff-own``
ran side by side, each reaching the layout through ``layout-locked``::

  signoff run signoff/rse.toml -j 8 --release
  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed: power at the grade (15.95 mW, idle 6.2%, two
lanes 47.7%, lane share 67.2%, estimates), hold cells 721, gated flops
97.1% (98.4% without the spare flops), SLVT 5.4%, outline, the spare
pool, the reset from X and the scan shift. ``make handoff`` wrote 18
files; ``views/rse.lef`` equals the rebuilt abstract. Release 1.4 is
signed off.

2 Other runs at the release commit
==================================

``make tb-gates-selftest`` (four jobs, 54 minutes 41 s) failed the gate
checks on all twelve planted faults, as it must, from ``flag_reset`` to
``drain_full``. ``make tb-drain-reset-selftest`` failed the drain reset
bench on release 1.2's abort term (``BENCH FAIL reset_t1``).

``make own-power-1g0`` first ran without a layout given and priced the
placed DEF, which the rule took by default (11.60 mW with a clock network
of 0.97 mW); that figure is wrong and is not used. Run again with the
routed DEF and SPEF on the command line, it gave the figures below, at
1.0 GHz with release 1.2's constraints and the bench at 1.0 ns (estimate).
The rule now takes the routed layout by default (commit e6f6b86, after
the release).

==========================  ==============  ==============
Workload                    1.3 (R019)      1.4
==========================  ==============  ==============
Full load                   13.14 mW        13.31 mW
Idle                        6.0%            6.2%
Two lanes                   47.6%           47.8%
Lane share                  n/a             67.2%
==========================  ==============  ==============

Release 1.2's target of 12.76 mW at 1.0 GHz belongs to that release and
is not met by the 1.4 layout either.

CI (``bash .ci/run`` with an empty HOME) passed on a clean clone of
c36f068 in 711 s, with the early check on the placed DEF and the
equivalence proof of the synthesized netlist.

3 Not run
=========

``make timing-1g0`` was not run on the 1.4 layout; the 1.0 GHz timing of
release 1.3 (R019) rests on a layout without spares. The readiness trial
(R022) ran in the main checkout, not in the clean one.
