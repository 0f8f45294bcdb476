.. ==========================================================================
.. integration.rst  Warbler-RSE integration notes
.. ==========================================================================

==============================
Warbler-RSE integration notes
==============================

1 Block
=======

``rse`` is one flat hard block for ASAP7 with six SRAM macros inside and,
at NUM_QUEUES = 6, 24,064 standard cells after synthesis (R021), and 1,651 spare cells
join them in layout. It runs at
1.2 GHz in the slow corner (SS, 0.63 V, 100 C), and its layout also meets
the 1.0 GHz constraints of release 1.2 (section 9). It contains no hardened
partition, so its timing views cover every path and no flat timing run
across levels is needed. The ports and registers are given in the interface
specification, and the function in the block specification.

Every figure in these notes names the run in ``runs/`` that made it.
Release 1.4 is release 1.3 with a pool of spare cells in its base layers
for later metal-only changes; its layout is R021's layout B. Release 1.3
closed the function of release 1.1 at the 1.2 GHz grade with the same
abstract. Sections 9 and 10 list what each changed for integration.
Section 12 gives the derivative ``rse_rf``, a block of its own with the
ports and registers of release 1.5 and its queues in a register file.
It is release 1.6 (commit bb0f16f, signed off in R031 beside releases 1.4
and 1.5). Releases 1.4.1, 1.5.1 and 1.6.1 are those three layouts with one
metal-only change, which stops the port handshakes on the first edge of a
reset (section 13). They are the levels ``rse``, ``rse_eco2`` and
``rse_rf`` of the hand-off.

2 Hand-off views
================

``make handoff`` builds the views below from each level's routed layout
into ``build/eco3/LEVEL/handoff/``, and lists them with their checksums in
``manifest.sha256``. Each level of the hand-off has its own folder and
list of files, and ``make handoff`` fails unless every file of every
level is present, not empty and as its manifest lists it. ``make
handoff-check`` runs this check alone, and ``make handoff-check-selftest``
shows it failing on a copy of a level with one file taken out and one
emptied.
``make eco3-views`` copies the abstract, the three timing views and the
list of spare cells of each level into ``views/``, where they are
committed under the level's prefix (``rse_eco2`` keeps the abstract of
``rse``, which it must equal), and sign-off checks the committed copies
equal to the build.

======================  ====================  ===========================================
View                    File                  Content and how it is built
======================  ====================  ===========================================
Layout                  ``rse.gds``           GDS merged from the routed DEF, with the
                                              SRAMs as abstracts as in sign-off. A merge
                                              older than the DEF is refused.
Abstract                ``rse.lef``           outline, signal pins on their layer and
                                              edge, supply pins on M8 and M9, and
                                              obstructions over every used layer (M1
                                              to M9), so the parent reaches the block
                                              at its pins alone
Timing                  ``rse_SS.lib``,       functional mode from the extracted
                        ``rse_TT.lib``,       layout, one corner for each session, with
                        ``rse_FF.lib``        the insertion delay of both clocks
Netlist                 ``rse.v``             final netlist without fill, decap and taps
Physical netlist        ``rse_physical.v``    final netlist with every physical-only cell
Parasitics              ``rse_SS.spef``,      the final extraction, one file for each
                        ``rse_TT.spef``,      corner. The kit has one set of extraction
                        ``rse_FF.spef``       rules, so the three files are equal.
                                              Every net of the DEF has a ``*D_NET``;
                                              nets with neither wire nor load get
                                              zero parasitics.
Constraints             ``rse_func_SS.sdc``   the functional and scan shift modes at
                        to                    each corner, six files
                        ``rse_shift_FF.sdc``
Power                   ``rse_power_TT.rpt``  power of the three workloads by unit at
                                              TT. The figures are estimates that rest on
                                              the SRAM views and leave the SRAMs out.
Spare cells             ``rse_spares.csv``    every spare cell with its master, group,
                                              kind, origin, orientation and, for a
                                              flop, its clock leaf (section 10)
======================  ====================  ===========================================

The extraction leaves out nets that have neither wire nor load. In
release 1.4 there are 17: the outputs of two clock buffers that the clock
tree stage left without loads (``clkbuf_3_2__f_core_clk`` and
``clkbuf_3_3__f_core_clk``, whose leaves it removed when it gave two SRAM
clock pins buffers of their own) and 15 unused carry outputs of full
adders. The hand-off SPEF adds them with zero capacitance, so that a
parent finds every net annotated, and the hand-off fails where a routed
or loaded net has no parasitics. ``make handoff-spef-selftest`` shows that
failure on a copy of the extraction with one net taken out.

The timing views are written without an input drive, because the model
would otherwise count the driving cell of the clock port into every arc.
The parent's own drivers apply instead.

Each SDC file holds one mode at one corner. Its budgets count from the
mean clock arrival at the block's registers, which was resolved on the
routed netlist and its SPEF in a session with that corner's libraries
alone. The file's header gives the early and late arrival of the register
nearest the mean, and a budget's -max counts from the late arrival and its
-min from the early one. The files set propagated clocks and need no other
file. core_clk's mean differs by about 110 ps between SS and FF, so a file
must only be read at its own corner. Each file is timed again in a fresh
session on the routed netlist and must give the same worst setup and hold
slacks, overall and on the port paths, as the mode file within 0.1 ps.

``make handoff-parent`` reads the committed views in a parent with one
instance of the block.

3 Outline and pins
==================

3.1 Outline
-----------

The outline is listed below (R009). Coordinates are in um from the
south-west corner of the die.

================  ==========================================================
Item              Value
================  ==========================================================
Die               123.66 x 185.49 um (22,937.7 um2)
Core              119.34 x 179.01 um, from (2.16, 3.24) to (121.50, 182.25)
Signal routing    M2 to M7
Signal pins       M4 on the west edge, M5 on the north and south edges, at
                  the die edge. Shapes are 0.084 x 0.024 um on M4 and
                  0.024 x 0.084 um on M5.
Supply            M8 and M9 only, and no signal above M7
East edge         no pins
================  ==========================================================

3.2 Signal pins
---------------

The 335 signal pins are listed below by edge. Each group may use the span
given by its pin constraints, and the last column gives where its pins lie
in R009. Spans run along the edge from the south-west corner, in y on the
west edge and in x on the north and south edges.

================================  =====  =====  =====  ===============  ===============
Ports                             Edge   Layer  Pins   Span allowed     Span in R009
================================  =====  =====  =====  ===============  ===============
fill_valid, fill_ready,           west   M4     140    3.71 to 89.04    75.66 to 89.00
fill_addr, fill_data
drain_valid, drain_ready,         west   M4     66     96.45 to 181.78  133.74 to 172.14
drain_data
s_axil_*, done, irq               north  M5     108    2.47 to 121.19   20.94 to 118.48
core_clk                          north  M5     1      fixed            60.108
cfg_clk                           north  M5     1      fixed            61.260
core_rst_n                        north  M5     1      fixed            62.412
cfg_rst_n                         north  M5     1      fixed            63.564
scan_en, scan_in, scan_out        south  M5     17     2.47 to 121.19   75.66 to 77.20
================================  =====  =====  =====  ===============  ===============

No pin stands where a macro abuts the north or south edge, 2 um either side
included. On the north edge this excludes x from 0.16 to 20.88, 36.88 to
57.60 and 79.65 to 100.37, and on the south edge the last two. Pins also
keep 5 um from each corner. The clocks and resets are fixed at the north
centre on a 1.152 um pitch. ``scan_in[i]`` stands beside ``scan_out[i]``.

From release 1.0 on, the pin map is the parent's. The pins are those of
the committed abstract ``views/rse.lef``, and every rebuild repeats them
exactly: sign-off proves the rebuilt abstract equal to the committed one.
Releases 1.1 and 1.2 keep the same pins, pin order and outline, and
their abstract is the same file, as does release 1.3. Since release 1.2
the layout places every pin where the committed abstract has it, since
the netlist would otherwise move the pins that follow the wire order.

3.3 Supply pins
---------------

The supply pins are listed below (R009). In the routed layout the pins are
the M9 stripes. The abstract adds the M8 stripes to each pin, so a parent
can land its grid on either layer.

=====  =====  =======  ==========  ===================  ===================
Net    Layer  Stripes  Width (um)  Centres (um)         Extent (um)
=====  =====  =======  ==========  ===================  ===================
VDD    M9     11       1.6         x = 9.56 to 117.56   y = 3.23 to 182.26
VSS    M9     11       1.6         x = 4.16 to 112.16   y = 3.23 to 182.26
VDD    M8     16       1.6         y = 10.64 to 172.64  x = 8.29 to 118.36
VSS    M8     17       1.6         y = 5.24 to 178.04   x = 2.89 to 112.96
=====  =====  =======  ==========  ===================  ===================

Stripes of one net and layer stand 10.8 um apart, and VDD and VSS
alternate at 5.4 um. The block's drop in section 7 assumes every M9 stripe
held at the supply, so the parent must connect every stripe of both nets.

4 Clocks
========

core_clk runs at 1.2 GHz (833 ps). cfg_clk is core_clk divided by two
outside the block (1,666 ps), and its rising edges must be aligned with
core_clk's at the block's ports. Both clocks are timed together, every path
between them is timed in one core_clk period, and the block has no
synchronizer, so the parent must never treat them as asynchronous. An
offset between the two edges at the ports counts against the crossing
paths, whose hold slack is at least the block's worst at FF (R021).

The block is timed with 30 ps of setup uncertainty on core_clk, 60 ps on
cfg_clk and 10 ps of hold uncertainty on both, and with derates of 5% on
cells and nets and 10% on the SRAMs. Sign-off's slacks of the release
layout are given in R021.

The insertion delay from each clock port to the registers is listed below
for balancing with the neighbouring coprocessors (R021, layout B, the
flow's clock report, with the spare flops among the sinks). Skew is the spread of the midway arrivals. The
specification limits the greatest arrival at SS to 350 ps on core_clk and
420 ps on cfg_clk. The timing views carry the same insertion delay.

========  ======  =========  =========  =========  ============  =========
Clock     Corner  Registers  Least      Mean       Greatest      Skew
                             (ps)       (ps)       (ps)          (ps)
========  ======  =========  =========  =========  ============  =========
core_clk  SS      8,619      239.1      276.9      324.3         38.8
core_clk  FF      8,619      142.7      167.1      204.5         35.7
cfg_clk   SS      749        246.2      284.2      315.7         30.8
cfg_clk   FF      749        150.9      172.0      189.0         17.2
========  ======  =========  =========  =========  ============  =========

cfg_clk's mean lies 7 ps after core_clk's at SS. The shadow registers and
the registers that load them take delay buffers ahead of their clock gates
(specification, section 4.1), and the other cfg_clk registers, the AXI
port registers among them, lie earlier.

The SRAM clock pins are on the core_clk tree, each on a buffer of its own,
and lead the registers' mean at FF to ease their input hold. cfg_clk's
tree is balanced to core_clk's mean at SS. In the scan shift mode both
clocks run at 200 MHz, as section 8 describes.

5 Resets and start-up
=====================

Both resets are synchronous and active low, and each is registered once on
its own clock before use, so both clocks must run while a reset is
asserted. The resets are listed below. Their effects are given in full in
the block specification, section 4.3.

==========  ========  ==================  ===============================================
Reset       Clock     Minimum length      Effect
==========  ========  ==================  ===============================================
core_rst_n  core_clk  2 core_clk cycles   aborts a waiting or running job and drain,
                                          clears the pipeline, iterators, queues and
                                          fill buffer, and holds ``fill_ready`` low from
                                          the first edge that samples it low. The
                                          registers keep their values.
cfg_rst_n   cfg_clk   2 cfg_clk cycles    resets the registers and interrupt state,
                                          holds every AXI ready and valid low from the
                                          first edge that samples it low, and drives
                                          ``irq`` low. A job or drain runs to its end.
both        both      2 cfg_clk cycles    power-up state
==========  ========  ==================  ===============================================

SRAM contents are kept through both resets. The block starts up as follows:

1. Start both clocks, with the rising edges of cfg_clk aligned with
   core_clk's, and hold ``scan_en`` low.
2. Assert both resets together for at least two cfg_clk cycles, and release
   them.
3. Fill the operand words of one bank of each stream over the fill port.
4. Write the four iterators, JOB and LANE_MASK.
5. Write CONTROL.START and check the write response. SLVERR means that the
   START was refused, and STATUS.ERROR gives the reason.
6. Wait for ``done``, or for ``irq`` with IRQ_ENABLE.JOB_DONE set.
7. Write DRAIN with the result bank, first word and count, and take the
   words from the drain port.

The next job can use the other banks while the drain runs. After scan
shift, step 2 is repeated before functional use.

6 Port timing
=============

Every port except the clocks is registered inside the block; drain_valid
and drain_data leave their flops through one 2:1 select. The budgets
below are the specification's limits for the functional mode, the same
picoseconds as at 1.0 GHz except for the resets and scan ports, which
keep half their clock. Each is the external delay allowed outside the
block, counted from the mean clock arrival at the block's registers, which
is 276.9 ps after the port edge for core_clk and 284.2 ps for cfg_clk at
SS (R021, layout B). The hand-off SDC
files give the arrival of each corner. The minimum external delay is 0 on
every port.

==================================  ====  ========  ===========
Ports                               Dir   Clock     Budget (ps)
==================================  ====  ========  ===========
fill_valid, fill_addr, fill_data    in    core_clk  400
fill_ready                          out   core_clk  400
drain_ready                         in    core_clk  450
drain_valid, drain_data             out   core_clk  450
done, irq                           out   core_clk  550
core_rst_n, scan_in                 in    core_clk  416.5
scan_out                            out   core_clk  416.5
s_axil_* inputs                     in    cfg_clk   1,000
cfg_rst_n                           in    cfg_clk   833
s_axil_* outputs                    out   cfg_clk   1,000
==================================  ====  ========  ===========

``scan_en`` is held low in the functional mode, so the functional files
time no path from it. In the scan shift mode every port has a budget of
2,000 ps, and the shift files time ``scan_en`` to every scan flop and
clock gate within it. In both modes
every input is timed with a BUFx2_ASAP7_75t_R driving it and every output
with a load of 4 fF, so the parent must drive each input no weaker and load
each output no more.

7 Power and supply drop
=======================

The power of the three workloads at TT (0.7 V, 25 C) on the routed layout
of release 1.4 is listed below (R021). The testbench runs at the
clock's period, and the power is computed with the functional
constraints of that clock. The figures are estimates, because
they leave the SRAM macros out and rest on the SRAM views and models. The
breakdown by unit is in the hand-off power report, and by cell class and
kind in ``build/own/power_classes.rpt``. The spare cells draw 0.105 mW at
full load and 0.003 mW in idle at 1.2 GHz.

==========================  =================
Workload                    1.2 GHz, mW
==========================  =================
Sustained, eight lanes      15.95 (100%)
Idle                        0.99 (6.2%)
Two lanes                   7.61 (47.7%)
==========================  =================

The target of 16.4 mW at full load at 1.2 GHz is met. At 1.0 GHz, with
release 1.2's constraints and the bench at 1.0 ns, the layout draws
13.31 mW at full load, 6.2% in idle and 47.8% with two lanes (R023).
Release 1.2's own target of 12.76 mW, which it missed at 13.05 mW, is not
met by the 1.4 layout either.

The static drop is analysed at TT with ideal supplies on the M9 pins, and
with 2.0 mW for each fakeram_256x128 and 1.2 mW for each fakeram_256x64
(10.4 mW for the six). At 1.2 GHz the block's own drop is 0.84%
(5.86 mV) on VDD, at an SRAM clock buffer beside the south stream A
macro, and 0.81% (5.70 mV) on VSS (R021), against the specification's
limit of 3% (21 mV). In a hierarchy the limit is shared between the
levels, and the parent's share, from its supply to the block's M9 pins,
is what remains, 2.16% (15.1 mV) with these figures.

8 Scan
======

The block has full scan with eight chains from ``scan_in[i]`` to
``scan_out[i]`` and 9,241 scan flops (R021). The 127 spare flops are in no
chain. The chains are shifted
at 200 MHz with ``scan_en`` high, which opens every clock gate. ``scan_en``
changes between shift and capture within its 2,000 ps budget of the shift
mode, which times its buffer tree to the 9,455 SE and test enable pins
(R032). Both clocks
must pulse at 200 MHz during shift, with aligned rising edges, because
chain 7 passes from core_clk to cfg_clk flops. The chains are listed below.

======  =====================  ========  =======  ==============
Chain   Flops                  core_clk  cfg_clk  Lockup latches
======  =====================  ========  =======  ==============
0       1,156                  1,156     0        0
1 to 6  1,155 in each chain    1,155     0        0
7       1,155                  419       736      1
======  =====================  ========  =======  ==============

Chain 7 shifts its 419 core_clk flops first and then its 736 cfg_clk flops.
Between them a lockup latch on core_clk (``scan_lockup_7_0``) holds the last
core_clk bit through the next rising edge. A load takes 1,156 shift cycles.
Since release 1.2 the layout orders each chain again on the global routes,
within runs of nearby flops, so that its links run from later to earlier
clock arrival. The order is written to ``build/flow/11_scan_chains.txt``,
and the scan shift check holds that listing to the netlist.
Each scan output shows the last flop of
its chain in functional use too, so it has no functional meaning. Both
resets are applied after shift, as section 5 describes.

9 Release 1.3
=============

Release 1.3 has the function of release 1.1 (interface specification,
revision 1.1, which added the saturation status) at the 1.2 GHz grade. For
integration it changes the items below; the outline, pins, pin order and
resets are those of releases 1.0 to 1.2.

======================  =====================================================
Item                    Change in release 1.3
======================  =====================================================
Clocks                  core_clk 833 ps and cfg_clk 1,666 ps; uncertainties,
                        derates and insertion limits unchanged (section 4)
Port budgets            unchanged in picoseconds; resets and scan ports at
                        half their clock, 416.5 ps and 833 ps (section 6)
Drain                   ``drain_ready`` is registered at its pin; a drain
                        ends, and DRAIN_DONE follows, one core_clk cycle
                        later than in 1.2 (interface specification,
                        section 3)
Abstract                ``views/rse.lef``, the same file as 1.0's to 1.2's
Timing views            ``views/rse_SS.lib``, ``views/rse_TT.lib`` and
                        ``views/rse_FF.lib`` of the new layout at 833 ps,
                        which replace 1.2's
Constraints             one resolved file a mode and corner
                        (``rse_func_SS.sdc`` to ``rse_shift_FF.sdc``) at the
                        grade (section 2)
Scan chains             1,155 or 1,156 flops a chain; the listing is
                        ``build/flow/11_scan_chains.txt`` (section 8)
Power (estimate)        at both clocks, section 7
Hold cells              538, against 410 in 1.2
======================  =====================================================

The grade's constraints cover those of 1.0 GHz, since the budgets are the
same and hold does not depend on the period. Timed with release 1.2's
mode files (1.0 GHz) on sign-off's extraction of the release layout, one
session for each mode and corner (``make timing-1g0``), the layout has
the slacks below (R019), so integration may use release 1.3 at either
clock.

=====  ======  ===========  ===========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ===========
func   SS      +117.4       +23.0
func   FF      +289.4       +7.7
shift  SS      +2,273.6     +23.0
shift  FF      +2,365.8     +7.7
=====  ======  ===========  ===========

Release 1.2 (commit a30175b) is the 1.0 GHz part and rebuilds from its
own commit, as the README says.

10 Release 1.4
==============

Release 1.4 is release 1.3 with a pool of spare cells in its base layers
(specification, section 7). The function, the cycle behaviour, the
outline, the pins, the pin order and the resets are those of release 1.3.
For integration it changes the items below.

======================  =====================================================
Item                    Change in release 1.4
======================  =====================================================
Spare cells             127 groups, 1,651 LVT cells, 207.4 um2, listed in
                        ``views/rse_spares.csv``
Abstract                ``views/rse.lef``, the same file as 1.0's to 1.3's
Timing views            ``views/rse_SS.lib``, ``views/rse_TT.lib`` and
                        ``views/rse_FF.lib`` of the new layout, which
                        replace 1.3's
Clocks                  the spare flops are sinks of the trees, on the leaf
                        of the flops beside them (section 4)
Scan chains             unchanged in length, 1,155 or 1,156 flops; the spare
                        flops are in no chain (section 8)
Power (estimate)        15.95 mW at full load at 1.2 GHz, the spares 0.105 mW
                        of it (section 7)
Hold cells              721, against 538 in 1.3
======================  =====================================================

A later functional change that fits the pool is made in the metal and via
layers alone, so that only those masks are made again. Each group holds a
scan flop, an inverter, a buffer, two NAND2, two NOR2, a NOR3, an AOI22,
an OAI22, an XOR2 and an AO22, all LVT at x1 size, and a tie-low cell whose
net holds every spare input low. A change is written as a patch file of
moves in the form of ``eco/readiness_patch.tcl``: each move names the
cell whose function goes onto a spare, or a new function's spare, with a
pin map. The metal-only stage (``flow/metal_eco.tcl``, ``make metal-trial``
with ``METAL_PATCH`` and ``METAL_START``) runs on a copy of the routed
database. It checks that each spare is unused and of the cell's function,
moves the connections inside an incremental global route, takes the wires
off every touched net and routes them anew with the detailed router. No
placement step runs, and the stage fails if any instance, fill and taps
included, has moved, gone or changed its master. A spare flop's clock pin
may move to another leaf of the same clock, and its scan pins may join a
chain in metal.

The change may touch the signal layers M1 to M7 and their vias; the
cells, the fill, the taps and the supply straps of M8 and M9 stay as
release 1.4 has them. It is judged by a sign-off configuration of its
own with the same limits (``signoff/rse_metal_trial.toml`` is the
pattern), whose frozen check starts from the 1.4 DEF and keeps the ports,
pins, pin order, outline, placement and base layers, and by equivalence
with the new function's synthesized netlist, timing in both modes at
every corner, routing, DRC and LVS. The spare check of the own checks
holds the unused groups to their ties.

A change on a lane path costs setup. Moving a lane inverter from SLVT to
an LVT spare 0.3 to 1.7 um away cost 14 to 16 ps at SS in the readiness
trial (R022), because the old cell's input stays a load on its net and the
spare is slower. A lane path with less margin than that needs the old
cell's inputs cut and tied as well, which is also metal.

11 Release 1.5
==============

Release 1.5 adds a software-set interrupt to release 1.4 as a metal-only
change on its spare cells (specification, section 8). The cells, their
places, the fill, the pins, the outline and the masks from V5 up are
those of release 1.4.

For software it changes the items below (interface specification,
revision 1.5).

======================  =====================================================
Item                    Change in release 1.5
======================  =====================================================
ID                      version 0x03 (reads 0x5253_0306)
CONTROL                 bit 1 SOFT_IRQ: a write of 1 with WSTRB[0] sets SOFT
IRQ_STATUS              bit 5 SOFT, W1C with WSTRB[0], cleared by cfg reset
                        and kept through a core reset
IRQ_ENABLE              bit 5 enables SOFT onto ``irq``
======================  =====================================================

A driver tells release 1.5 from 1.3 and 1.4 by the ID version. On those
releases CONTROL bit 1 is ignored and bit 5 of both registers reads as
zero.

For the SoC it changes the items below.

======================  =====================================================
Item                    Change in release 1.5
======================  =====================================================
Masks                   M1 to M5 and V1 to V4 are made again; V5 to M9, the
                        cells and the fill stay as in release 1.4
Spare cells used        22 of 1,651: 2 flops and 20 gates of five groups in
                        the register file, marked in
                        ``views/rse_eco2_spares.csv``; 1,502 cells (125 of
                        them flops) are left besides the tie cells, 122
                        groups whole
Abstract                ``views/rse.lef``, unchanged
Timing views            ``views/rse_eco2_SS.lib``, ``views/rse_eco2_TT.lib``
                        and ``views/rse_eco2_FF.lib``; 1.4's views stay
                        under their own names
Scan chains             chain 7 holds 1,157 flops (two more, no lockup
                        latch added); every flop after a new one sees its
                        scan data inverted once more, so the patterns are
                        made again for the listing that the stage writes
Clocks, power           insertion 324.3 and 316.1 ps at SS; 15.95 mW at
                        full load at 1.2 GHz (estimate), as in 1.4
======================  =====================================================

``make eco2-handoff`` builds the views of release 1.5 in
``build/eco2/handoff`` under the file names of section 2. The power report
counts each of the 22 used spares with the unit whose function it took,
that of the cells it drives: 19 with the register file (both flops among
them) and 3 with control. The committed views under ``rse_eco2`` are
those of release 1.5.1 (section 13).

The change was made with the function mode of the metal-only stage
(``make eco2-layout``). A patch file (``eco/soft_irq_patch.tcl``) names
each spare and its pins on nets found by query on the 1.4 netlist. The
stage applies it to a copy of the routed database, routes the touched
nets on M2 to M5 while every other wire is held, and splices their wiring
into the 1.4 DEF. It is judged by ``signoff/rse_eco2.toml``, whose frozen
check keeps the base layers and V5 to M9, and by the own checks on the
changed layout. The next change of this kind has the pool listed above.
The register file has five whole groups left of its ten, so a register
there now finds an unused AO22 up to 25.9 um away, where 1.4 had every
kind within 11.3 um (run R025).

12 Derivative rse_rf
====================

The derivative ``rse_rf`` has the ports, registers, ID and cycle behaviour
of release 1.5, so a driver and the SoC's interconnect see release 1.5
(interface specification, revision 1.6). It holds the recurrence queues in
one register file macro (specification, section 9) and is a block of its
own, with a new outline, new pins and all masks new. Its views carry the
module name ``rse`` under file names of their own.

======================  =====================================================
Item                    rse_rf
======================  =====================================================
Die                     115.02 x 172.53 um (19,844.4 um2); core 110.70 x
                        166.05 um from (2.16, 3.24)
Macros                  four fakeram_256x128 in a row across the south edge,
                        two fakeram_256x64 side by side at the north-west
                        corner, one fakeregfile_128x64 at the east edge; all
                        upright, black boxes in the GDS
Signal pins             west edge on M4: fill 93.2 to 107.2 um, drain 127.9
                        to 137.9 um (y); north edge on M5: clocks and resets
                        59.7 to 63.2 um, AXI4-Lite, ``done`` and ``irq`` 61.0
                        to 109.4 um (x); south edge on M5: scan 91.7 to
                        93.2 um (x); east edge none
Supply pins             VDD and VSS on M8 and M9
Abstract                ``views/rse_rf.lef``
Timing views            ``views/rse_rf_SS.lib``, ``views/rse_rf_TT.lib`` and
                        ``views/rse_rf_FF.lib``
Spare cells             101 groups, 1,313 cells, ``views/rse_rf_spares.csv``
Scan chains             eight, 544 or 545 flops each
Insertion delay (SS)    244.3 ps core_clk, 258.1 ps cfg_clk (R030)
Power (estimate)        14.67 mW of standard cells at full load (TT, 1.2
                        GHz), with 11.90 mW for the seven macros beside it
                        by the specification's figures (R030)
Static drop             1.90% with 1.5 mW for the queue macro (R030)
======================  =====================================================

The derivative takes 13.5% less die area than release 1.5 but no less
power by these estimates. At full load its standard cells and seven macros
draw 26.57 mW together (R029 to R031), and release 1.5's standard cells
and six macros 26.35 mW (15.95 and 10.40 mW, R026), because the queue
macro's 1.5 mW is more than the 1.28 mW saved in standard cells. A parent
that budgets power by block must take 0.22 mW more for rse_rf than for
release 1.5.

``make handoff`` builds the hand-off files of release 1.6.1 into
``build/eco3/rse_rf/handoff`` under the names of section 2, as its level
``rse_rf``. ``make rf-handoff`` builds those of release 1.6 into
``build/rf/handoff``.

13 Releases 1.4.1, 1.5.1 and 1.6.1
==================================

Releases 1.4.1, 1.5.1 and 1.6.1 are releases 1.4, 1.5 and 1.6 with
engineering change 3, made in metal on each one's routed layout
(specification, section 10). ``fill_ready`` falls after the first
core_clk edge that samples core_rst_n low, and every ready and valid of
the AXI4-Lite slave after the first cfg_clk edge that samples cfg_rst_n
low (interface specification, revision 1.7). A DMA or AXI master that
stops on a low ready then transfers nothing on the edge where the reset
takes effect. Everything else that a parent sees is that of the release
below it, as listed. The three are commit fea8228, signed off from a
clean checkout in R034.

======================  =====================================================
Item                    Change in releases 1.4.1, 1.5.1 and 1.6.1
======================  =====================================================
Function, ID            as releases 1.4, 1.5 and 1.6 (ID version 0x02, 0x03
                        and 0x03), but for the handshakes above
Pins, outline           unchanged; the abstracts differ from those of the
                        releases below in their header line alone
Masks                   M1 to M5 and V1 to V4; cells, places, fill and every
                        layer from V5 up are kept (21, 76 and 21 nets
                        rerouted against releases 1.4, 1.4 and 1.6)
Spare cells             8 used in each: five AO22 as AND2, two buffers and
                        one inverter, marked in each level's spare list
Timing views            renewed: ``views/rse_*.lib``, ``views/rse_eco2_*.lib``
                        and ``views/rse_rf_*.lib``
Slack inside            setup +3.5, +2.4 and +12.8 ps at SS, hold +7.4, +7.4
                        and +8.6 ps at FF (R033)
Clocks, power           as releases 1.4, 1.5 and 1.6 (R033)
======================  =====================================================

The setup slack of 1.4.1 and 1.5.1 lies on the path from core_rst_n to its
registered copy, inside the block. The port budget of core_rst_n is
unchanged.

14 What sign-off did not check
==============================

The sign-off command's verdict on the release layout is given in R021
and R023.
The items below were not checked, or were checked only in part.

=========================  =================================================
Item                       Extent and reason
=========================  =================================================
Design rules               The deck ran on 50 of the die's 247 windows,
                           drawn by sign-off's own sampling. Another seed
                           draws other windows.
Design rules of the kit    37,235 markers in 14 rules that stock blocks
                           also break were not judged.
SRAM layout                The SRAMs are black boxes without layout. Design
                           rules and LVS take them as their LEF pins.
SRAM timing                The SRAMs have a typical view only, which is
                           used at every corner with a derate of 10%.
Antenna                    not checked, because ASAP7 has no antenna rules
Power and drop             estimates, resting on the SRAM views and the
                           assumed SRAM power of section 7. Sign-off's
                           activity comes from a simulation without cell
                           delays, so glitch power is left out.
Levels of hierarchy        not applicable, because the block is flat
Committed views            the LEF and Liberty under views/ are proved
                           equal to the build; a parent was loaded with
                           them but not placed or routed (R007)
=========================  =================================================

The project's own checks all pass on the release layout (R021); the lanes
carry 67.2% of full-load power against a budget of two thirds
(estimate). The readiness trial of a metal-only change (R022) is not
part of the release.

The same items apply to the levels after engineering change 3 (R033),
where the deck ran on 50 of the 247 windows of rse and rse_eco2 and 44 of
the 216 of rse_rf and found no violation.

For rse_rf the same items apply (R030, R031). The deck ran on 44 of its 216
windows, and 27,080 stock markers in 13 rules were not judged. The queue
macro is a black box with a typical view only, like the SRAMs, and its
power is the specification's 1.5 mW. Scan capture does not observe the
pointer selects that drive its address pins.
