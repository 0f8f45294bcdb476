.. ==========================================================================
.. r011_eco1.rst  Saturation status as an ECO on the 1.0 layout
.. ==========================================================================

=====================================================
R011 Engineering change 1: saturation status
=====================================================

Release 1.1 adds IRQ_STATUS bit 4 SATURATED, IRQ_ENABLE bit 4 and ID
version 0x02 (interface specification, revision 1.1, sections 5 and 6) as
a functional ECO on the routed layout of release 1.0. The 1.0 RTL,
constraints and layout scripts are unchanged, and make still rebuilds the
1.0 layout exactly: the final DEF of a clean rebuild at commit 137c487
has the same SHA-256 (b6e64849...) as those of the clean rebuilds of R009
and R010. The layout figures below come
from the ECO built at commit 9b22f95 and sign-off's run of
``signoff/rse_eco1.toml`` on it. The 1.0 figures are those of R009.

1 Change
========

The RTL patch adds four flops and their logic. The job's saturation flag
sits beside the result stage on the free core_clk leaf of
``u_result.rounded_valid``, set by a valid result whose rounding
overflowed and cleared in the cycle after START is taken, so that the
result stage's gates, which pass no edge in that cycle, cannot lose the
clear (ER-1). The saturation event rides with the job-done event on the
leaf of ``u_ctrl.job_done_event``. IRQ_STATUS[4] runs free on cfg_clk
beside bit 3, and IRQ_ENABLE[4] hangs on the IRQ_ENABLE gate's branch.

The netlist patch (eco/netlist.tcl) is written in kit cells against the
1.0 registers: 48 gates and 4 SDFHx1 flops. The overflow of the result in
W is computed again from the accumulator's QN outputs in 17 gates, as
(p47 ^ p46) ^ (&p[45:14] & ~p46), since the rounding carry matters only
when p[45:15] are all ones and is then p14. The read data bits 4, 8 and 9
and ``irq`` keep their 1.0 logic and gain one gate each on their D input,
because the addresses are exclusive. No 1.0 cell is removed, so no logic
is left dead. Synthesis of the patched RTL gave 23,930 cells; it is only
the reference for equivalence.

2 Bounds set before the routes
==============================

The ECO's goals were computed by scripts/eco_allowance.py from the patch
stage (placement and stitching, before any route) and the 1.0 layout, and
committed in 21cefe7. One trial of the three stages ran before that commit
while the scripts were written, and routed the same 52 cells without a
violation; the goals take none of its figures, and sign-off had not run
on it. The allowances and their use:

=================================  =========  ======
Allowance                          Bound      Used
=================================  =========  ======
Patch cells                        52         52
Hold buffers, 8 new scan links     16         0
Hold buffers, core_clk to cfg_clk  1          0
Refill sites in the runs taken     252        n/a
**cells_added**                    **313**    **52**
Nets whose pins the patch changes  136        136
Nets over the sites taken out      67         7
Rip-up margin (10%)                21         2
**nets_rerouted**                  **224**    **145**
=================================  =========  ======

The 1.0 layout has no hold buffer on a scan link between two flops of one
leaf, nor on the job-done crossing, so each link and the crossing were
allowed the floor of one buffer. Sign-off counts no fill cell as added,
so the refill allowance went unused. Besides the 136 nets of the patch,
the router rerouted 7 of the 67 nets with M1 or M2 over the 65 filler
and decap cells taken out, and 2 nets elsewhere (``net6619`` and
``u_regs._0461_``), which the rip-up margin covers.

3 Layout
========

Each new cell went to the mean of the pins it joins, and then to the
nearest run of filler and decap cells wide enough for it; the farthest
moved 4.6 um from that point. Every 1.0 instance was locked around
legalisation, which then moved nothing. The new flops joined chains 3
and 7 just ahead of a 1.0 flop on the same leaf net, 1.8 to 11.2 um
away, so no lockup latch was added::

  scan: u_datapath.u_result.saturation joins chain 3 ahead of u_datapath.u_result.rounded_valid, 11.2 um away
  scan: u_ctrl.saturated_event joins chain 3 ahead of u_ctrl.job_done_event, 3.3 um away
  scan: u_regs.irq_status[4] joins chain 7 ahead of u_regs.irq_status[3], 1.8 um away
  scan: u_regs.irq_enable[4] joins chain 7 ahead of u_regs.irq_enable[3], 3.9 um away

The touched nets were routed incrementally in 6 s with no violation of the
router's rules, and setup and hold met the 5 ps floor at once, so the
repair rounds added no buffer. The refill placed new fill on the 252 sites
left. The new cells are marked in the picture below.

.. image:: ../doc/images/eco1.png
   :width: 320
   :alt: Layout of release 1.1 with the new cells marked in red

4 Sign-off
==========

The sign-off command judged ``signoff/rse_eco1.toml``. Its lines for the
change::

  PASS  frozen       4 of 4 items passed, 92 s
  PASS  equiv        6 of 6 items passed, 232 s
  PASS  rtl          6 of 6 items passed, 342 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 838 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for rse_eco1: run once with --record, and commit it
  SIGNOFF FAIL rse_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check but the record passed; the record's rows were written by the
clean rebuild of R012. The equivalence tool also proved the ECO's final
netlist equal to the patched RTL (EQUIVALENT, 8 s), with scan_en at 0.

The worst paths of each mode at SS and FF, from sign-off's timing
reports of both layouts (scripts/worst_paths.py), are listed below::

  release 1.0 (R009)
  func   SS  setup    +29.7 ps  drain_ready -> u_drain.buffer_count[1]
  func   SS  hold     +38.9 ps  u_regs.write_error -> u_regs.g_iterator[3].g_bound[0].bound_value[13]
  func   FF  setup   +266.8 ps  drain_ready -> u_drain.buffer_count[1]
  func   FF  hold     +11.3 ps  u_datapath.g_queue[1].u_queue.g_entry[14].value[8] -> ...value[15]
  shift  SS  setup  +2240.4 ps  scan_lockup_7_0 -> u_regs.shadow_operand_bank
  shift  SS  hold     +38.9 ps  u_regs.write_error -> u_regs.g_iterator[3].g_bound[0].bound_value[13]
  shift  FF  setup  +2347.7 ps  scan_lockup_7_0 -> u_regs.shadow_operand_bank
  shift  FF  hold     +11.3 ps  u_datapath.g_queue[1].u_queue.g_entry[14].value[8] -> ...value[15]

  release 1.1 (R011)
  func   SS  setup    +32.7 ps  drain_ready -> u_drain.buffer_count[1]
  func   SS  hold     +40.9 ps  u_datapath.g_lane[4].u_lane.u_multiplier.save_sum[0] -> save_sum[1]
  func   FF  setup   +266.6 ps  drain_ready -> u_drain.buffer_count[1]
  func   FF  hold     +11.3 ps  u_datapath.g_queue[1].u_queue.g_entry[14].value[8] -> ...value[15]
  shift  SS  setup  +2240.6 ps  scan_lockup_7_0 -> u_regs.shadow_operand_bank
  shift  SS  hold     +40.9 ps  u_datapath.g_lane[4].u_lane.u_multiplier.save_sum[0] -> save_sum[1]
  shift  FF  setup  +2347.8 ps  scan_lockup_7_0 -> u_regs.shadow_operand_bank
  shift  FF  hold     +11.3 ps  u_datapath.g_queue[1].u_queue.g_entry[14].value[8] -> ...value[15]

The worst setup path is the same in both layouts. Its 3.0 ps gain is all
in the input delay, 0.7384 ns against 0.7414 ns, because the drain port's
budget counts from the mean clock arrival of its registers, which moved
with the rerouted clock leaves. The worst SS hold path of 1.0, into a REC
bound register, improved by 2 ps for the same reason and gave way to a
lane path.

5 Figures against 1.0
=====================

The figures of both layouts are listed below. Power and drop are estimates
that rest on the SRAM views and models.

====================================  ============  ============
Figure                                R009 (1.0)    R011 (1.1)
====================================  ============  ============
Cells added / nets rerouted           n/a           52 / 145
Cells removed, resized or moved       n/a           0
Setup slack func / shift, SS          +29.7 ps      +32.7 ps
Hold slack func / shift, FF           +11.3 ps      +11.3 ps
Hold buffers                          2,484         2,484
Insertion delay core_clk, SS          318.5 ps      318.5 ps
Insertion delay cfg_clk, SS           298.4 ps      299.2 ps
Full load, TT (estimate)              13.14 mW      13.16 mW
Idle, share (estimate)                6.3%          6.3%
Two lanes, share (estimate)           48.2%         48.3%
Lane share (estimate)                 67.3%         67.3%
Flops behind clock gates              98.5%         98.4%
SLVT share of cells                   8.2%          8.1%
Static drop, VDD                      0.73%         0.73%
Cell area                             5,683.6 um2   5,690.5 um2
Wire length                           307,746 um    308,494 um
Scan chains (flops)                   1,154-1,155   1,154-1,157
====================================  ============  ============

Chain 3 grew from 1,155 to 1,157 flops and chain 7 from 1,154 to 1,156
(420 core_clk and 736 cfg_clk flops), so a load takes 1,157 shift cycles.
The gated share fell by 0.1 points because three of the four new flops
run free, as ER-1 requires.

6 Tests
=======

The patched bench keeps the twelve runs, 19.7 s in Verilator in total, and
every run fails on the 1.0 RTL. It checks SATURATED at both limits, with
the only saturated result in the job's last word, results at the limits
without overflow, an overflow reached through the rounding alone, a clean
job after a saturating one, START right after JOB_DONE, the W1C race in
the set cycle and one cycle later, the core reset on each edge from two
before to one after the last result write, and cfg resets in mid-job and
in the set cycle. The mutant draw of the patched RTL with the main bench
alone caught 29 of 30 over all modules and 16 of 20 in control logic,
against bars of 26 and 14. One mutant fell in the new logic (number 3,
the saturation flag's clear stuck), caught by test=model. The survivors
24, 91, 96, 100 and 101 change only clock-gate activity in 1.0 logic, as
in R006 and R008, where the gate checks of the 1.0 extra bench catch them;
that bench is not part of the ECO's configuration. The draw with
``--seed 2`` caught 29 of 30 and 20 of 20. Its one survivor, 29, holds a
clock gate's test input high, which only raises clock activity; number
106, in the merge of IRQ_ENABLE's new bit, was caught by test=errors. No
survivor of either draw lies in the new logic. The two draws are listed
below.

=========  ================  ===============  ==========================
Draw       All modules       Control logic    Survivors
=========  ================  ===============  ==========================
default    29 of 30          16 of 20         24; 91, 96, 100, 101
seed 2     29 of 30          20 of 20         29
=========  ================  ===============  ==========================

The change's own checks were each seen to fail once on a bad input:
``make eco-views`` stopped with "the 1.1 abstract differs from
views/rse.lef" on a copy of the abstract whose width was 10 nm larger,
and the picture script stopped with "1 new cells are not placed" on a list
with one name that the DEF lacks.

7 Not run or open
=================

- A core reset's clear of the saturation flag cannot be seen at the ports,
  because the next START clears the flag too.
- The random run's jobs never saturate.
- The gate checks of the 1.0 extra bench were not run with the patched
  bench, and know nothing of the four new flops, which sit behind no gate
  but IRQ_ENABLE's.
- DRC ran on sign-off's sample of windows, as in R009; the SRAMs are
  black boxes; ASAP7 has no antenna rules.

8 Correction
============

The cells_added bound of section 2 counted the 252 refill sites, which
the sign-off command does not count as added cells. The bound that the
command could reach was therefore 61, and the goal of 313 left 261 cells
of room above the 52 used. The table of section 2 also gives 16 hold
buffers for the eight new scan links, where scripts/eco_allowance.py
allowed one a link, 8 in all, so its rows add up to 321 rather than the
313 committed. A later ECO bound counts only what the command counts.
The other figures of this record are unchanged.
