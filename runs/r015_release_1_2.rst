.. ==========================================================================
.. r015_release_1_2.rst  Release 1.2 run from a clean checkout
.. ==========================================================================

=====================================
R015 Release 1.2
=====================================

Release 1.2 is commit a30175b. A clean checkout of it, with an empty build
folder, the locked limits beside it and HOME set to an empty folder, made
the runs below on 15 cores. Synthesis and the layout to GDS ran first
(``make synth layout-routed handoff-views``); the final DEF, the abstract
and the three Liberty views were byte-identical to those of the record
run of R014 (layout D), and the abstract to the committed
``views/rse.lef``. The two halves of ``make signoff`` then ran side by
side, ``make signoff-command`` with five sign-off cores and ``make
signoff-own``, beside ``signoff run signoff/rse.toml --release`` with five
more, and ``make handoff`` after the own checks. A first start of the two
halves together failed in ``make signoff-command`` on a layout stamp that
both wrote at once; no stage ran again, and the command half was started
once more on its own.

The release check gave these lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  slack        36 of 36 items passed, 338 s
  PASS  clocks       16 of 16 items passed, 843 s
  PASS  bench        16 of 16 items passed, 847 s
  PASS  drc          3 of 3 items passed, 2040 s
  PASS  gatesim      24 of 24 items passed, 2053 s
  PASS  mutants      2 of 2 items passed, 2232 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rse: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are those of runs/signoff.csv: setup +12.3 ps at SS and hold
+3.3 ps at FF, both modes, standard-cell area 5,406.7 um2, 23,964 cells
after synthesis. ``make signoff-command``, run
again on its own, also gave ``SIGNOFF PASS rse: 30 passed; not
applicable: frozen, antenna, levels, faults``, and ``make signoff-own``
ended with status 2 for the one own check that misses. The whole run took 2,429 s of wall
time.

The own checks gave the figures below (power at TT, estimate, resting on
the SRAM views and models).

=======================  ==================  ==================
Check                    Release 1.1         Release 1.2
=======================  ==================  ==================
Full load, TT            13.16 mW            13.05 mW (miss)
Idle, share of full      6.3% (0.83 mW)      6.8% (0.88 mW)
Two lanes, share         48.3% (6.35 mW)     48.1% (6.28 mW)
Lane share               67.3%               67.3%
Hold cells               2,484               410
Gated flops              98.4% of 9,242      98.4% of 9,242
SLVT share of cells      8.1% of 30,589      4.5% of 27,569
Outline                  1.500, 60.1%        1.500, 58.7%
Four-state reset         pass                pass
Scan shift               1,154-1,157 flops   1,155-1,156 flops, order
=======================  ==================  ==================

``make handoff`` wrote 18 files to build/handoff, listed in its manifest,
among them the six resolved SDC files, each timed again against its mode
file within 0.1 ps. CI (``bash .ci/run``, empty HOME, three sign-off
cores) passed on a clean checkout of ec25d7c in 18 minutes; the commits
after it change documents, records, the pending list and a self-test
of the own checks, which ``make own-selftest`` ran with every check
missing on its bad input.

The DRC deck ran on sign-off's sample of 50 of 247 windows and did not
judge 35,466 markers in 14 rules that stock blocks also break; the SRAMs
are black boxes; ASAP7 has no antenna rules. The views were not loaded
into a parent for 1.2; the abstract is the file that R007 loaded.

Release 1.2 is not signed off: the own check of full-load power misses its
target, 13.05 mW against 12.76 mW (estimate), and stands in
``signoff/pending`` with its cause (R014, section 3).

Correction: worst paths
-----------------------

The record above gave no paths. The worst setup and hold path of each
mode at SS and FF, read from the timing reports of the release check
(``scripts/worst_paths.py`` on its ``timing`` folder), were these::

  func   SS  setup    +12.3 ps  core_clk u_datapath.g_lane[5].u_lane.u_multiplier.save_sum[0] -> ...u_multiplier.product[31]
  func   SS  hold     +21.9 ps  core_clk u_datapath.g_lane[0].u_lane.root_enable -> u_datapath.u_tree.save_carry[1]
  func   FF  setup   +272.8 ps  core_clk u_regs.g_iterator[1].g_bound[0].bound_value[13] -> scan_out[7]
  func   FF  hold      +3.3 ps  core_clk u_datapath.g_queue[5].u_queue.g_entry[10].value[40] -> u_fill.input_data[63]
  shift  SS  setup  +2287.8 ps  cfg_clk  scan_lockup_7_0 -> u_regs.g_iterator[0].g_bound[0].bound_value[3]
  shift  SS  hold     +21.9 ps  core_clk u_datapath.g_lane[0].u_lane.root_enable -> u_datapath.u_tree.save_carry[1]
  shift  FF  setup  +2372.1 ps  cfg_clk  scan_lockup_7_0 -> u_regs.g_iterator[0].g_bound[0].bound_value[3]
  shift  FF  hold      +3.3 ps  core_clk u_datapath.g_queue[5].u_queue.g_entry[10].value[40] -> u_fill.input_data[63]

The functional setup path is the final carry-propagate add of a lane's
multiplier (stage M3). The FF hold path in both modes is a scan link
from a queue entry to the fill port's input register, whose scan input
is timed in the functional mode too. The shift mode's setup paths leave
the lockup latch of chain 7 on core_clk's falling edge.
