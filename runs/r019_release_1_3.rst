.. ==========================================================================
.. r019_release_1_3.rst  Release 1.3 run from a clean checkout
.. ==========================================================================

=====================================
R019 Release 1.3
=====================================

Release 1.3 is commit cf6aefd. A clean checkout of it, with an empty build
folder, the locked limits beside it and HOME set to an empty folder, ran
``make signoff`` with six sign-off cores and, once its layout and views
stood, ``signoff run signoff/rse.toml --release`` with five more beside
it, then ``make handoff``. The final DEF, the abstract and the three
Liberty views were byte-identical to those of layout B of R018, and the
abstract to the committed ``views/rse.lef``.

The release check gave these lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 311 s
  PASS  slack        36 of 36 items passed, 845 s
  PASS  bench        16 of 16 items passed, 1023 s
  PASS  clocks       16 of 16 items passed, 1451 s
  PASS  drc          3 of 3 items passed, 2191 s
  PASS  gatesim      24 of 24 items passed, 2273 s
  PASS  mutants      2 of 2 items passed, 2368 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff``'s command half gave the same verdict, ``SIGNOFF PASS
rse: 30 passed``, with the record, and all its own checks passed. ``make
signoff`` took 3,649 s of wall time and the release check 2,377 s beside
it. The two did not collide, since the layout has one owner (R017).
``make handoff`` then wrote 17 files to build/handoff, listed in its
manifest, among them the six resolved SDC files at the grade, each timed
again against its mode file within 0.1 ps. ``make handoff-parent`` read
the committed abstract and the three timing views in a one-instance
parent: 335 pins as in the abstract, and each view with its own corner's
figures (``done`` clock-to-output 438.0 ps at SS and 250.2 ps at FF).

CI (``bash .ci/run`` with an empty HOME and six sign-off cores) passed
on a clean checkout of cf6aefd in 647 s.

1 Figures
=========

The sign-off figures are those of runs/signoff.csv; power is at TT with
the bench at 0.833 ns (estimate, resting on the SRAM views and models).

=======================  ==================  ==================
Check                    Release 1.2 (R015)  Release 1.3
=======================  ==================  ==================
core_clk period          1,000 ps            833 ps
Setup, SS, both modes    +12.3 ps            +13.2 ps
Hold, FF, both modes     +3.3 ps             +7.7 ps
Standard-cell area       5,406.7 um2         5,436.8 um2
Cells after synthesis    23,964              24,064
Full load, TT            13.05 mW (1.0 GHz)  15.74 mW (1.2 GHz)
Idle, share of full      6.8%                6.0% (0.94 mW)
Two lanes, share         48.1%               47.5% (7.48 mW)
Lane share               67.3%               68.2%
Hold cells               410                 538
Gated flops              98.4% of 9,242      98.4% of 9,241
SLVT share of cells      4.5% of 27,569      5.0% of 27,975
Static drop              0.73%               0.98% (VSS), 0.94% (VDD)
Outline                  1.500, 58.7%        1.500, 58.9%
Four-state reset         pass                pass
Scan shift               1,155-1,156 flops   1,155-1,156 flops, order
=======================  ==================  ==================

The worst paths of each mode at SS and FF are those of R018, section 2:
the lanes' M3 add at SS (+13.2 ps) and a scan link from a queue entry to
a lane's multiplier at FF (+7.7 ps). The flow's own timing read +9.1 ps
of FF hold on this layout, 1.4 ps above sign-off, inside the extraction
gap of R017. The largest fanout, counted as input pins on each net of
the final DEF, is 64 on a signal net and 45 on a clock net, against the
limit of 90.

2 Release 1.2's clock
=====================

``make timing-1g0`` timed the layout with release 1.2's func and shift
mode files (1.0 GHz), read from commit a30175b, on this run's sign-off
SPEF of each corner, one session each.

=====  ======  ===========  ===========  ==============================
Mode   Corner  Setup (ps)   Hold (ps)    Worst setup path
=====  ======  ===========  ===========  ==============================
func   SS      +117.4       +23.0        bound register -> scan_out[7]
func   FF      +289.4       +7.7         bound register -> scan_out[7]
shift  SS      +2,273.6     +23.0        lockup latch of chain 7
shift  FF      +2,365.8     +7.7         lockup latch of chain 7
=====  ======  ===========  ===========  ==============================

No endpoint fails in either mode. The same script with 1.3's func.sdc
read sign-off's +13.2 ps (R018). ``make own-power-1g0``, run on the
byte-identical layout of R018.B, ran the bench at 1.0 ns
with release 1.2's functional constraints: 13.14 mW at full load, idle
0.79 mW (6.0%), two lanes 6.25 mW (47.6%), lane share 68.2% (estimate),
against release 1.2's own target of 12.76 mW, which belongs to that
release and stays its miss.

3 Not run or checked in part
============================

The DRC deck ran on sign-off's sample of 50 of 247 windows and did not
judge 36,932 markers in 14 rules that stock blocks also break; the SRAMs
are black boxes; ASAP7 has no antenna rules. The parent that read the
views was not placed or routed. The gate-check
fault self-test (``make tb-gates-selftest``, twelve faults) ran before the
release commit on the RTL of fed56bb, not in this run.
