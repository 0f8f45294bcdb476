.. ==========================================================================
.. r032_scan_enable_and_placed_proof.rst  scan_en timing, CI's placed proof
.. ==========================================================================

=====================================================================
R032 scan_en timed in the shift mode, and CI's proof of placement
=====================================================================

Two checks were weaker than the records and documents said. Both are
mended at commits c473fb6 (constraints) and 9ffda01 (CI), and neither
changes a layout.

1 scan_en
=========

R013 states that sign-off times the paths from ``scan_en`` in the shift
mode within 3,000 ps. It did not. The functional mode held ``scan_en`` at
0 and the shift mode at 1, both by case analysis, so no signed-off mode
and no hand-off SDC, which are resolved from the two mode files, timed a
path from it. Only the layout's own constraints (``flow.sdc``) timed the
scan-enable tree, with three core_clk cycles, and a parent got no
constraint for it. The interface table gave ``scan_en`` the functional
budget of 416.5 ps, which nothing applied.

The shift mode now leaves ``scan_en`` free. Its 2,000 ps budget, the
mode's for every port, then bounds the paths to every scan flop's SE pin
and every clock gate's test enable pin, and the six hand-off SDC files of
the shift mode carry it. The functional mode still holds it low, which the
gate bench asserts. The layouts did not change: 1.4, 1.5 and rse_rf
rebuilt to the DEFs of R031 (c7dae464, c8e3e67e, 06d2773e).

Sign-off's timing check (``--only timing``) on the released layouts with
the new mode file passed. The paths from ``scan_en`` read as below, taken
from sign-off's endpoint listing of the shift mode.

==========  =========  ===========================  ===========================
Layout      Endpoints  Setup at SS (worst)          Hold at FF (worst)
==========  =========  ===========================  ===========================
rse (1.4)   9,455      +1,635 ps,                   +53.9 ps, a multiplier
                       ``u_fill.hold_addr0[9]``      term's SE pin
rse_rf      4,463      +1,729 ps, a multiplier      +26.0 ps, a lane operand's
                       save-carry SE pin            SE pin
==========  =========  ===========================  ===========================

The worst slack over all paths stayed that of R031 in both modes (rse
+12.7 ps setup, +7.4 ps hold; rse_rf +12.8 and +8.6 ps), since the
functional paths in the shift mode have its 5,000 ps period.

2 CI's equivalence proof
========================

CI proved the synthesized netlist equal to the RTL, while the
requirement is the last netlist of CI's flow, the placed one. Scan swap
and stitch, the spare groups and their ties, and the buffers and sizes of
placement were proved only by ``make signoff``. CI now writes the netlist
of each placed DEF (taps left out, as in the final netlist) and proves it
with ``scan_en`` held at 0.

=========================================  ===========  =========  ==================
Rule                                       Instances    Proof      Verdict
=========================================  ===========  =========  ==================
``make equivalence-placed`` (1.4)          27,747       4.8 s      equal, 6 macros
``make rf-equivalence-placed``             18,069       2.8 s      equal, 7 macros
``make equivalence-placed-selftest``       27,747       15.4 s     not equal
=========================================  ===========  =========  ==================

The selftest changes the first AND2 or OR2, by instance name, that drives
a register's D pin into the other gate, in a copy of the placed 1.4
netlist::

    fault: u_ctrl._074_ AND2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_R, D input of u_ctrl.drain_running$_SDFFE_PP0P_

and passes only on a verdict of inequality, not on a time-out. An XOR2
made XNOR2 before a multiplier register was tried first, and the proof
gave no answer after 386 s (exit 2), so that fault would fail CI only at
the end of the proof's budget (600 s). With a budget of 2 s the selftest
fails as undecided, as it must.

Not run here: CI as a whole on a clean clone with these rules. That run is
in R033.
