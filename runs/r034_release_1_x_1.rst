.. ==========================================================================
.. r034_release_1_x_1.rst  Releases 1.4.1, 1.5.1 and 1.6.1 from a clean checkout
.. ==========================================================================

=====================================================================
R034 Releases 1.4.1, 1.5.1 and 1.6.1 at fea8228
=====================================================================

A clean clone of commit fea8228 with an empty build folder, standing
beside the project's own folder so that sign-off's lock item runs, ran
``make signoff SIGNOFF_FLAGS=--release`` as one make, then ``make
handoff``. It rebuilt releases 1.4, 1.5 and rse_rf from their locked
sources, applied engineering change 3 to each routed database, and ran
the sign-off command with the release bars and the own checks on the
three changed layouts. ``make signoff`` took 4,000 s.

1 Layouts
=========

Every final DEF equals that of the working runs (R031 for the released
layouts, R033 for the changed ones) byte for byte.

==================  ====================  ===========
Layout              Final DEF (sha256)    Equal to
==================  ====================  ===========
1.4                 c7dae4640cfa...       R031
1.5                 c8e3e67ebd95...       R031
rse_rf (1.6)        06d2773e1212...       R031
1.4.1               89d1b542d11b...       R033
1.5.1               da30d2a7ca57...       R033
1.6.1               ec4064795b3a...       R033
==================  ====================  ===========

2 Sign-off
==========

The command gave, with the lock item run and passed (3 of 3) for each
level::

    signoff run signoff/rse.toml -j 8 --release
    SIGNOFF PASS rse: 31 passed; not applicable: antenna, levels, faults
    signoff run signoff/rse_eco2.toml -j 8 --release
    SIGNOFF PASS rse_eco2: 31 passed; not applicable: antenna, levels, faults
    signoff run signoff/rse_rf.toml -j 8 --release
    SIGNOFF PASS rse_rf: 31 passed; not applicable: antenna, levels, faults

Frozen (14 of 14), goals (5 of 5), record (24 of 24) and rebuilt (5 of 5)
passed for each level. The figures equal those of R033. Every own check
passed on the three layouts (12 results each, besides their notes), and
the port traces of rse_rf equal release 1.5.1's in all 13 runs.

3 Hand-off, selftests and CI
============================

``make handoff`` wrote 18 files for each level into
``build/eco3/LEVEL/handoff`` in 758 s, and its check of each level's file
list passed::

    [handoff] rse: 18 files in build/eco3/rse/handoff
    [handoff] rse_eco2: 18 files in build/eco3/rse_eco2/handoff
    [handoff] rse_rf: 18 files in build/eco3/rse_rf/handoff

The views in it equal the committed ones, as the rebuilt item found.

The own selftests ran on the changed layouts in the project's folder at
commit fea8228 (``make eco3-own-selftest-LEVEL``): 14 spoilt inputs each
for rse and rse_eco2 and 16 for rse_rf, every one failing as required.
``make tb-gates-selftest`` was not run: the gate checks and the released
RTL did not change.

CI (``bash .ci/run`` with an empty home folder) passed on a clean clone of
fea8228 in 345 s, with the placed netlists of rse and rse_rf proved equal
and the selftest's planted fault found. The lock item is not applicable
there, as that clone stands apart from the project's folder.
CI passed again on a clean clone of 25b7cdb, which adds only this record
and the documents' release names, in 336 s.
