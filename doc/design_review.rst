.. ==========================================================================
.. design_review.rst  Findings of the plan reviews and their coverage
.. ==========================================================================

=============================
Warbler-RSE design review
=============================

1 Findings
==========

The plan was reviewed twice by reviewers who had no part in it and were
given only the requirements and the plan. Each finding below was shown on a
concrete case. The table gives the failing case in short, its severity, the
fix now in the specification, and the testbench run or flow run that covers
it. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lone D = 1 recurrence: a stall that froze every lane stage left
       step 0 with a stale product while its tag moved on.
     - high
     - The stall reaches only the iterators, the SRAM read enables and the
       first lane stage. Later stages load on the valid bit of the step
       entering them, so a stall makes a bubble.
     - ``test=stalls`` (D = 1, 2, 7, 8, 9, all lanes and two lanes)
   * - DR-2
     - A core reset with a partial queued and the queue's gate closed left
       the pointers unchanged, and the next job popped the old partial.
     - high
     - The registered reset is ORed into every clock gate enable. Each
       reset lasts at least two cycles of its clock.
     - ``test=core_reset`` (reset with partials queued, then a D = 1 job),
       gate-level runs from random starts
   * - DR-3
     - A START waiting for a drain copied descriptors rewritten during the
       wait and overflowed the queues; after a cfg reset a second START was
       not refused.
     - high
     - Descriptors are checked and copied when START is accepted, and a
       waiting job counts as running.
     - ``test=cfg_reset``, ``test=conflicts``
   * - DR-4
     - The kit's SRAM model ORs each write into the old word and returns X
       after an idle cycle, so refills and reused result banks were wrong
       in simulation only.
     - high
     - The project's own overwriting models stand behind the wrappers in
       RTL and netlist runs. Read data is used only in the cycle after an
       enabled read.
     - ``test=conflicts`` (three jobs refilling words and reusing a bank)
   * - DR-5
     - Tags for C to W made a 10-cycle window against an 8-cycle loop, so
       D = 8 stalled two cycles in eight.
     - medium
     - Seven tags, I to T2, give L = 8.
     - ``test=stalls`` cycle counts at D = 7, 8, 9;
       ``bench_lone_cycles_per_result`` goal
   * - DR-6
     - Beats to the bank in use were accepted before the registered
       ``fill_ready`` fell.
     - medium
     - A two-entry fill buffer holds such beats until the job ends.
     - ``test=conflicts``
   * - DR-7
     - Throughput counted on results measured 1,000 cycles per result for
       a lone recurrence with 100 passes.
     - medium
     - The EMIT bit selects every partial or the last pass, and both
       figures are defined from START to ``done``.
     - ``test=workload``, ``test=lone``; the locked goals
   * - DR-8
     - A START written in the first cycle of a core reset completed with
       OKAY and was lost.
     - medium
     - START and drain-start during a core reset get SLVERR and code 4.
     - ``test=core_reset`` (every cycle of a reset and the first after)
   * - DR-9
     - With 12-bit bounds neither saturation limit nor the 48-bit wrap
       could be reached.
     - medium
     - 16-bit bounds.
     - ``test=stalls`` (8,192 and 8,193 passes, 16,384 passes, ties)
   * - DR-10
     - Fill and AXI input registers behind a gate enabled by ``fill_ready``
       clocked in every idle cycle.
     - medium
     - Leaf gates enabled by the port valids.
     - idle power estimate and the gated-flop share
   * - DR-11
     - Nearest 48,000 cells drove NUM_QUEUES to 6 and put the stated
       outline at 57% utilization.
     - medium
     - The outline is derived from the trial netlist at the chosen
       NUM_QUEUES.
     - trial synthesis record in runs/
   * - DR-12
     - Job 1 leaves a product in lane 7; job 2 disables lane 7 and waits
       for a drain. A flush timed from START ran while no step was issued,
       and the stale product was added to every dot product.
     - high
     - A disabled lane's stages load with the job's first issued step,
       which carries zeros through the lane.
     - ``test=conflicts`` (disabled lane after a waiting START)
   * - DR-13
     - A job accepted but waiting for a drain did not own its operand bank,
       so the next block's fill overwrote its operands.
     - high
     - The job owns its operand bank from START acceptance to its end.
     - ``test=conflicts`` (fill while the job waits)
   * - DR-14
     - A drain-start during another drain had no defined outcome and could
       lose the first drain's words.
     - medium
     - Refused with code 5, leaving the first drain unchanged; STATUS
       shows drain busy.
     - ``test=conflicts``, ``test=errors``
   * - DR-15
     - The comparator matched x while partials follow the slot, so a job
       with D >= L whose x repeats inside a pass stalled at half rate.
     - medium
     - Tags hold the low seven bits of the slot, and only steps that push
       are tagged. REC has no base or strides.
     - ``test=stalls`` (n0 = n1 = 4, and a single-pass job with small D)

2 Floorplan findings
====================

The findings below concern the floorplan and its description in the block
specification, section 5. Each is of low severity, because the routed layout
meets every limit with it, and none changes the layout. R009 is the final
closure run, whose record carries the drop excerpt and the global-route
usage that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - With M6 straps every 10.8 um, the M5 stubs over a macro flush with
       the north or south core edge are fed from one side. The drop is
       about 2.5 mV under an operand macro and 3.0 mV under a result macro,
       against about 0.6 mV at 5.4 um. The specification gave as the
       reason that M6 carries every wire that crosses a column, which does
       not hold as a total, since about 17% of M6 over a column is used.
     - low
     - No change to the grid. The specification and the grid settings give
       the real reason, local overflow at the gcell edges of the macro pin
       edges (R004). The drop at the edge macros' supply pins is read from
       sign-off's drop map into the run record.
     - R009 (drop at the supply pins of the edge macros), sign-off's ir
       check
   * - FR-2
     - The specification said that the corridor through a split operand
       column takes the wires from the west side. The corridor holds about
       160 M6 tracks at 11 um, and about 125 at the 8.88 um left between
       the placed macros, while 224 to 300 wires cross the stream A column
       (the fill bus of 139, the result write data of up to 150, and
       control).
     - low
     - The specification and the macro settings say where the nets cross,
       from the routed layout. About 820 nets cross the stream A column:
       about 320 over each macro on M6, a quarter of its tracks there, and
       about 180 through the corridor on M2, M4 and M6. The fill write data
       crosses over the south macro, and the result path sits west of the
       column, so the result write data crosses none.
     - R009 (routed nets across each column by band and layer)
   * - FR-3
     - "54% starting utilization, measured after placement" reads as
       (5,700 + 7,022) / 21,363 = 59.6% on the routed layout of R005, so
       the figure could not be checked as written.
     - low
     - The starting figure is the synthesized netlist's cells, the taps
       and the macros over the core area (specification, section 5). The
       floorplan check reports the placed figure beside it, and the routed
       layout reaches about 60% before fill.
     - the floorplan check's figures ``utilization_start`` and
       ``utilization_placed`` in ``make ci``; R009

3 Findings on engineering change 1
==================================

The saturation status of release 1.1 is an ECO on the routed layout of
release 1.0, and its plan was reviewed in the same way. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Job 1 saturates and software clears SATURATED. Job 2, of ten
       passes without overflow, starts, but in its START cycle no emitting
       step is in stage A or W, so a flag behind the result stage's root
       gate sees no edge and keeps its set. Job 2 ends with SATURATED set.
       A gate-level run from all ones fails the same way on its first job.
     - high
     - The job's flag runs free on core_clk beside the result stage and
       IRQ_STATUS[4] free on cfg_clk (specification, section 4.2). The gated
       share and the gate table stay.
     - test=conflicts (a clean job after a saturating one, START right
       after JOB_DONE); sign-off's gate-level runs from all ones; R011
   * - ER-2
     - New flops mid-chain add scan links that may take hold buffers, and
       new cells on filler sites need pin access under wires of other nets,
       so the cells added and nets rerouted exceed a bound taken from the
       patch alone, and a target is never raised after a run.
     - medium
     - Both bounds are counted before any route from the patch stage and
       the 1.0 layout (scripts/eco_allowance.py): hold buffers of the new
       links and the crossing, nets over the sites taken out, and a 10%
       rip-up margin.
     - the goals of the ECO's sign-off run; R011 (each allowance against
       its use)
   * - ER-3
     - A repair that resizes a 1.0 driver lets legalisation move it, since
       the 1.0 ECO stage locked only cells whose type did not change, and
       the frozen placement fails.
     - low
     - Every 1.0 instance is locked around each legalisation of the ECO
       stages, and the repair rounds may add buffers only, with every 1.0
       instance untouchable.
     - the frozen check of the ECO's sign-off run (no cell moved, resized
       or removed); R011

4 Findings on release 1.2
=========================

Release 1.2 lays out the function of 1.1 anew for less power and area,
and its plan was reviewed in the same way. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The 138 fill input registers take about 50 ps of hold a bit. Clocked
       50 ps early, every path out of them into the SRAM write pins and the
       entry registers loses the same 50 ps, so the deficit returns there,
       and a lead over 30 ps fails sign-off's port-register check.
     - high
     - The fill class stays; its cost is cut with the kit's delay cells.
     - the hold cells by class in R014 (fill 557 to 277)
   * - PR-2
     - The register means of the two trees are already balanced at FF, yet
       the latest core_clk flop trails the earliest cfg_clk flop by 36 ps,
       so balancing the means removes none of the 690 descriptor-load
       buffers.
     - high
     - Buffers ahead of the clock gates of the shadows and of the
       registers that load them, chosen on the global routes within SS
       setup of the loads and cfg_clk's insertion limit; no hold exception.
     - the descriptor class in R014 (687 to 0); setup and hold of both
       modes in R015
   * - PR-3
     - A hand-off SDC resolved at one corner is wrong by about 107 ps at
       the other, since core_clk's register mean moves from 269 to 162 ps.
     - medium
     - One resolved file a mode and corner, each timed again against the
       mode file within 0.1 ps.
     - make handoff and make handoff-sdc-selftest (R015)
   * - PR-4
     - An LVT tree buffer is about 17% slower at SS, with 31.5 ps left to
       the 350 ps limit; setup and hold cannot see insertion delay.
     - medium
     - The recovery stage leaves clock cells and gates alone and checks
       both insertion limits.
     - flow/recover.tcl's report; the clock report in R015
   * - PR-5
     - Removing 1,244 buffers saves at most about 0.3 mW, and 0.40 mW taken
       from the lanes leaves them 66.2% of full load.
     - medium
     - A breakdown and a plan before the first routed run, at most 0.34 mW
       from the lanes, the ratios measured on every routed layout.
     - R013 and R014 (lane share 67.4% to 67.7%); the power target is
       missed, R014 section 3
   * - PR-6
     - The stock dont_use pattern ``*xp*`` bars HB1xp67 to HB4xp67, so hold
       repair builds each delay from BUFx2 cells.
     - low
     - The delay cells are released for hold repair alone, longest first;
       the router reached their pins with no violation.
     - the router's violation count of each routed layout in R014 and R015

5 Findings on release 1.3
=========================

Release 1.3 closes the block at 1.2 GHz, and its plan was reviewed in the
same way. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Scaled to 1.2 GHz, release 1.2 spends 10.54 mW in the lanes and
       5.12 mW outside. Two thirds in the lanes allows 5.27 mW outside, so
       the 0.35 mW that the plan allowed outside gives a lane share of
       65.8% and a two-lane run of about 50.6%.
     - high
     - Growth outside the lanes at most 0.15 mW plus half of the lanes'
       growth, paid for by recovery outside the lanes; both ratios at the
       trial and every routed run.
     - the own power check at the grade; R016 and R018 (outside the
       lanes 4.77 to 5.01 mW, lane share 67.8% to 69.0%)
   * - SR-2
     - Port budgets scaled by 0.833 (fill 333 ps, done and irq 458 ps)
       give the block time that the neighbours do not give up, and change
       locked figures that releases 1.0 to 1.2 were signed off against.
     - medium
     - The budgets stay in picoseconds; only the two periods change in
       the limits. The drain's ready path, which then fails, is registered
       at its pin.
     - sign-off's sdc and slack checks at the grade (R018)
   * - SR-3
     - A stage added between the operand read and step A makes L = 9, and
       a job with D = 8 then runs at 7.1 MACs per cycle instead of the full
       rate that the interface promises.
     - medium
     - L stays 8; no stage is added before A.
     - the locked testbench's sustained, lone and conflict runs on the
       RTL and netlist of 1.3
   * - SR-4
     - A root gate's clock leads the leaves by about 200 ps at either
       period, so its enable keeps about 133 ps at 833 ps; clocking the
       enable's flop 40 ps early takes 40 ps of SS setup from its input
       path from the comparator.
     - medium
     - A failing enable gets a copy of its flop beside the gate; a flop
       clocked early is counted for SS setup on its input and FF hold on
       its fan-out.
     - sign-off's gating checks at SS in both modes; the enable class in
       R016 and R018 (no enable failed, worst +83.5 ps on the trial)
   * - SR-5
     - A queue holds at most ceil(D / NUM_QUEUES) partials whatever L is,
       so a START check tightened for a longer loop would refuse jobs that
       1.1 accepts (NUM_QUEUES 6, D 96, n2 2).
     - low
     - The START check stays as it is.
     - the locked testbench's error and random runs

6 Findings on release 1.4
=========================

Release 1.4 adds a pool of spare cells to release 1.3, and its plan was
reviewed in the same way, with the flow's stage order, the scan scripts
and the sign-off command's notes on frozen checks and spares. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - A spare flop clocked from a tie cell has a clock pin without a
       clock. Timing lists such a register as unclocked, so sign-off's
       constrained check fails in both modes at every corner, in CI's
       early check from the first landing with spares.
     - high
     - Each spare flop's clock pin is a sink of a leaf of the tree beside
       it; its data, scan-in and scan-enable pins are tied low. The plan
       put every spare flop on free-running core_clk (cfg_clk in the
       register file); that cost 0.45 mW and the lane share (R021), so
       each takes the leaf of most flops around it, gated or free.
     - sign-off's constrained and clock checks in CI's early check and
       the release run (R021); the readiness trial moves a register with
       its scan link onto a spare flop (R022)
   * - SC-2
     - Spares created before the scan stitch would be taken into the
       chains by cell type, which changes the chains' lengths and order.
     - medium
     - Spares are created after the stitch, and the stitch, the reorder
       and the project's checks that find flops by cell type skip
       ``spare_*``.
     - the scan shift check against the listed order, and the chain
       lengths of 1,155 to 1,156 flops (R021)
   * - SC-3
     - A metal change cannot change a threshold, and an RVT spare costs
       25 to 40 ps on a lane path against about 10 ps of margin at 833 ps.
     - medium
     - Spares are LVT, and every lane flop has a group within 8 um.
     - the spare check's reach in the lanes (R021); the readiness trial's
       lane gate on a path within 20 ps of the worst, judged at SS (R022)
   * - SC-4
     - Groups in proportion to the flops put most of them in the queues,
       while reach in the operand channel needs far more there, so count,
       reach and proportion cannot all hold.
     - low
     - The count follows from reach on the 1.3 placement, each unit holds
       at least two groups, and groups keep 3 um from the macros' pin
       edges and the port regions; the count was committed before the
       first routed run of the committed plan.
     - the spare check's reach, units and area (R020, R021)
   * - SC-5
     - After their first legalisation the groups would drift, since later
       stages move clock gates and add and resize thousands of cells.
     - low
     - Spares are FIRM from their placement on; the check measures each
       group's row span.
     - the spare check's row spans (at most two rows, R021)

7 Findings on release 1.5
=========================

Release 1.5 makes a software-set interrupt as a metal-only change on the
spare cells of release 1.4, and its plan was reviewed with the register
file and control RTL, the interface specification's registers and
meeting rules, the metal-only stage and its trial, the spare list and
the project's spare, scan and gated-flop checks. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The metal-only stage of 1.4 destroys every wire of a touched net
       and routes it on M2 to M7, and the router moves neighbours too, so
       a frozen list of V5 to M9 fails. Only M8, V8 and M9 were shown
       unchanged by the 1.4 trial.
     - high
     - Held-wire route: every untouched net is made special from the DEF
       with its own shapes, the touched nets route on M2 to M5, and their
       wiring is spliced into the edited DEF. A touched net with wiring
       at V5 or above keeps it, loses a removed pin below M5 and gains an
       added pin by a branch from its nearest pin.
     - sign-off's frozen check with V5 to M9 on the readiness patch
       (R024) and on the change (R025)
   * - RV-2
     - The stage moves only like-for-like functions with a full pin map
       and leaves the old cell's inputs connected, so new terms,
       spare-to-spare nets, cut outputs and tied inputs cannot be made.
     - medium
     - A function mode: pins to nets found by query, outputs cut, freed
       inputs to the nearest tie, spare flops' clock and scan pins
       reconnected, with every check of the 1.4 stage kept. The 1.4
       readiness patch runs through it first.
     - the readiness patch in the function mode, signed off (R024), and
       the change's stage log (R025)
   * - RV-3
     - The own checks reject every used spare: the spare check flags any
       spare input off its tie, the floorplan check skips spare flops in
       chains, the scan shift check reads 1.4's chain listing, and the
       gated-flop count takes IRQ_ENABLE[5] for a spare.
     - medium
     - Used spares count as functional cells. The spare check holds only
       unused spares to their ties, used spare flops count by their
       clock, and the chain listing is traced from the routed netlist.
     - the spare, floorplan, gated-flop and scan shift checks on the
       change's layout, each seen to fail on a bad input (R024, R025)
   * - RV-4
     - rse.toml compares the 1.4 timing views and spare list with 1.4's
       build, so 1.5's views under the same names fail one configuration
       or the other at the release commit.
     - medium
     - The 1.5 views have names of their own (``rse_eco2_``), compared by
       the change's configuration; 1.4's views stay.
     - the rebuilt items of both configurations in the release run
       (R026)
   * - RV-5
     - IRQ_ENABLE[5]'s data taken straight from the write data and strobe
       flops would skip the register file's hold cells, and the pool has
       no delay cell.
     - low
     - The write data and strobe are taken after the existing hold cells,
       traced from IRQ_ENABLE[4]'s D, and the new paths were timed at SS
       and FF on the 1.4 database before the patch was committed.
     - the pre-patch timing (R024) and sign-off's hold at FF in both
       modes (R025)

8 Findings on the derivative rse_rf
===================================

The derivative rse_rf holds release 1.5's recurrence queues in one
two-port register file macro, in a new layout. Its plan was reviewed with
the queue, accumulator, datapath and issue RTL, the specification, the
floorplan, macro, pin and grid scripts, the constraints, the trial
synthesis and power breakdown of the earlier releases and the kit's views
of the register file. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - In rse the pass-0 zero comes from an all-zero head select. With one
       head register and no select, a job that ends on a read leaves its
       last head there, and the next job's first pass-0 step adds it to
       dot(0).
     - high
     - The head register loads zero for a pass-0 step in T2
       (specification, section 9.2).
     - the testbench's runs of several jobs in a row (``test=random``,
       ``test=model``) on the derivative, and the port-trace comparison
       with release 1.5 (R027)
   * - RF-2
     - The flow keeps a 2 um halo round every macro, at least 18 um of
       rows in front of every pin edge and no row piece under 14 um. A
       portrait core with three channels needs 120.9 um of a 112 um
       width, and a landscape one 174 to 182 um of 167 um.
     - high
     - One portrait arrangement that fits: the operand row with A1 and B0
       back to back and A0 and B1 flush with the core edges (106.9 um),
       the logic above it and the result pair side by side at the
       north-west. The row is checked against the derived core before
       the outline is frozen.
     - the floorplan record with both arrangements placed and globally
       routed (R028), and the floorplan check on the kept one
   * - RF-3
     - The requirements ask for flop-based queues and six SRAM macros, so
       the derivative fails them as written.
     - high
     - The specification (section 9.1) and the README state that the
       derivative departs in these two items, which define it, and that
       every other item holds. No target is eased.
     - the specification's section 9 and the README's table for rse_rf
   * - RF-4
     - The constraints gave the 10% derate only to macros named
       ``fakeram_*``, so the register file, with a typical view only,
       got 5%. The kit's Verilog model of the register file is
       single-port, ORs writes and does not match its pins.
     - medium
     - The 10% derate on every macro of the kit, with release 1.4's
       layout rebuilt byte for byte from the changed constraints. The
       project's own two-port model, named in the configuration.
     - sign-off's sdc and macros items on rse_rf, and the 1.4 rebuild's
       DEF hash (R027, R029, R030)
   * - RF-5
     - The outline rule fixes height to width at 1.5:1 within 1%, so a
       landscape core reads 0.67 and fails.
     - medium
     - The landscape arrangement is dropped, and the outline stays
       portrait by the rule of the specification's section 5.
     - the outline check on the derivative's layout (R029, R030)
