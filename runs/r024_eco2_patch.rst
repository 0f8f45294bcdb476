.. ==========================================================================
.. r024_eco2_patch.rst  Engineering change 2: patch, stage and findings
.. ==========================================================================

=====================================================================
R024 Engineering change 2: patch, metal-only stage and findings
=====================================================================

Release 1.5 adds a software-set interrupt (CONTROL bit 1, IRQ_STATUS and
IRQ_ENABLE bit 5, ID version 0x03) as a metal-only change on the spare
cells of release 1.4. This record covers the work before the change's
first routed run: the patched function and bench, the netlist patch and
its timing on the 1.4 database, the function mode and held-wire route of
the metal-only stage proved on the readiness patch, the own checks, the
targets, and the findings read from release 1.4. The routed change and
its sign-off are in R025.

1 Function and testbench
========================

The RTL, model, design description and testbench changes are patches in
``eco/`` that ``make eco2-src`` applies to a copy in ``build/eco2/src``.
The 1.4 sources are untouched and the lock check passes. The model's own
tests (151) pass on the patched copy.

The bench's interrupt reference spans bits 5:0 and expects version 0x03,
so the irq check of every run covers SOFT. The directed checks sit in the
existing runs, so the bench keeps its twelve runs: errors (SOFT_IRQ alone,
beside an accepted START and a refused one answered with SLVERR, both
WSTRB[0] rules, W1C of bit 5 alone and with REFUSED, irq edges with
IRQ_ENABLE[5] set and clear, read-back), conflicts (SOFT set on the edge
that sets JOB_DONE, a read beside SOFT_IRQ), core_reset (SOFT and irq stay),
cfg_reset (bits 5 of both registers clear, irq falls) and both_resets. The
random run adds SOFT_IRQ, IRQ_ENABLE and W1C writes between jobs. On the
1.4 RTL every run fails on the ID read (0x52530206), and with the error
limit raised every new check fails as well (``make eco2-tb-on-1.4``). A
read beside a SOFT_IRQ write gives 0 on both RTLs, so only the read after
it can fail on 1.4.

The function checks of the sign-off command on the patched design
(``--only bench,coverage,mutants``) gave the figures below.

===================  ===============  ==================================
Figure               1.4 bench, RTL   Patched bench, patched RTL
===================  ===============  ==================================
Runs passed          12 of 12         12 of 12
Simulation time      27.9 s           32.8 s
Lines, branches      100% (R023)      100%, 100% (488 and 140)
Mutants caught       all (R023)       30 of 30, 20 of 20 (own bench 28, 16)
===================  ===============  ==================================

No drawn mutant lies in the new SOFT logic, so the mutants say little of
it, and the bench's irq timing for SOFT is its own reading of "in the
cycle in which the write takes effect", the rule that the 1.4 W1C follows.

2 Register comparison
=====================

``make eco2-registers`` compares the synthesized netlists of 1.4 and of
the patched RTL by the function of each register's next state, reduced to
a form free of gate and net names. It finds the new registers
``u_regs.irq_status[5]`` and ``u_regs.irq_enable[5]``, and a changed
function for ``u_ctrl.irq``, ``s_axil_rdata[5]`` and ``s_axil_rdata[8]``
alone. 1,177 registers and 11 drain_data ports differ in structure only
(carry logic built another way) and agree on 4,096 simulated states, which
is no proof. The script fails on a netlist that it cannot read.

3 Patch onto the spares
=======================

``eco/soft_irq_patch.tcl`` names each spare, its term in a comment and its
pins on nets found by query from named 1.4 registers and clock gates. It
uses two spare flops and 20 spare gates of five register-file groups, and
replaces no 1.4 cell. The spares are listed by group below.

=====  ==================================================  =====
Group  Spares                                              Count
=====  ==================================================  =====
115    flop (IRQ_ENABLE[5]), inv, aoi22, nor2_1            4
121    nand2_1, nand2_2, nor3, inv, oai22, ao22            6
122    flop (IRQ_STATUS[5]), inv, nand2_1, nand2_2,        6
       nor2_1, ao22
123    nand2_1, nand2_2, nor3, ao22                        4
124    nand2_1, ao22                                       2
=====  ==================================================  =====

By kind they are 2 SDFHx1, 7 NAND2, 2 NOR2, 2 NOR3, 3 INV, 4 AO22, 1 AOI22
and 1 OAI22. The hold cells of the write path sit on the D pins of the
write data and strobe flops, so every net taken lies after them. SOFT's
flop takes the free-running leaf of IRQ_STATUS[4:0] and IRQ_ENABLE[5]'s
the leaf of the IRQ_ENABLE gate. Both join cfg_clk sections of chain 7
(after ``irq_enable[3]`` and after ``start_request``), which grows from
1,156 to 1,158 cells without a lockup latch. Three candidate nets were set
aside because their 1.4 wiring reaches V5 or above, one of them at the
cost of four gates that rebuild the read decode of 0x00C.

The patch was applied to ``final.odb`` by a probe of the stage's patch
interface and timed before it was committed. Untouched nets kept their
extracted wires, and the touched and new nets were estimated from
placement. Setup is at SS and hold at FF, in ps, in func mode.

====================================  ==============  ==============
Endpoint                              1.4 setup/hold  patched
====================================  ==============  ==============
u_ctrl.irq D (cfg_clk to core_clk)    346.7 / 74.8    257.9 / 68.8
s_axil_rdata[5] D                     817.8 / 71.1    728.4 / 41.5
s_axil_rdata[8] D                     897.6 / 68.4    822.3 / 83.1
IRQ_STATUS[5] D                       new             1086.9 / 48.6
IRQ_ENABLE[5] D                       new             1198.7 / 43.5
irq_status[1] SI                      1485.3 / 21.0   1472.5 / 25.7
base_value[0] SI                      1470.9 / 18.6   1464.2 / 23.1
====================================  ==============  ==============

In shift mode the four new scan links keep at least 4,798 ps of setup and
23.1 ps of hold. The worst slack of each clock group is unchanged.

4 Function mode and held-wire route
===================================

The metal-only stage gains a function mode (``METAL_MODE=function``,
``flow/metal_function.tcl``). The patch's queries run on the unchanged
netlist, its edits are applied afterwards, and the edited netlist is
checked for one driver per net, driven loads, used spares that drive a
load and spare flops on a clock net. Like-for-like moves are turned into
the same edits, and the replaced gate's inputs go to the nearest tie. A
replaced flop keeps its inputs: the first run of the trial tied them, and
sign-off's equivalence, which pairs registers by name, then found the old
register's next state changed and ten registers unproved.

The route holds every wire that the change does not touch
(``flow/metal_route.tcl``). In a session from the edited DEF every
untouched net becomes special with its own shapes, and the touched nets
are routed on M2 to M5. ``scripts/metal_splice.py`` first cuts each held
net that lost a pin (its wires on the pin's metal, then the dead ends
below M5) and then splices the routed wiring into the edited DEF, with the
supply ports last as in the database. ``flow/metal_final.tcl`` reads the
result and keeps every check of the 1.4 stage (base layers, the router's
rules, antennas, supply pins) and adds the router's wiring check, which
allows a dead end only on a held net that lost a pin, where the stub rose
to M5 or above and so stays.

The readiness patch of R022 ran through the function mode on a copy of
the release database (``make metal-trial``). Its 16 touched nets routed
in 6 s with 669,517 held shapes, and the stage's checks passed with no
violation. One held net (a scan_en branch) lost the old register's pin
and keeps a dead end that rose to M6. Sign-off's frozen check with V5 to
M9 kept::

  PASS  frozen       14 of 14 items passed, 133 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16

The move mode of 1.4 rerun on a copy of the same database gives the
lane path of R022 again, so tying the replaced inverter's input is worth
the difference below, on the flow's extraction at SS.

=============================================  ==============
Lane path through spare_g022_inv               Setup at SS
=============================================  ==============
Before the move                                +34.1 ps
Move mode, old input left on its net (R022)    +18.3 ps
Function mode, old input tied                  +25.3 ps
=============================================  ==============

The stage's slack through a spare took the first path that the timer
returned for the path groups, not the least. It was corrected to the
least; the move mode's figures above came out as in R022.

5 Own checks
============

The spare check holds only unused spares to their ties and reports the
spares used by kind and group and the pool left per unit. Used spare
flops count by their clock in the gated-flop share and must sit in a
chain for the floorplan check, and ``scripts/chain_listing.py`` traces the
chain listing from a routed netlist. On the 1.4 netlist it writes
``11_scan_chains.txt`` exactly, and on the trial it shows the spare flop
in place of the moved register, where the scan shift check with the 1.4
listing fails. Every changed check failed on its bad input
(``own-selftest-spares``, ``own-selftest-scan``).

6 Targets
=========

The targets of release 1.5 were committed in cdc229a, before the
change's first routed run: ``signoff/rse_eco2.toml`` with the frozen
layers V5 to M9 and the goals below, and the own checks at release 1.4's
limits.

``make eco2-allowance`` counted the edit stage's plan::

  tie nets                         5
  clock leaves                     4
  scan links and enables           3
  the change's own nets           44
  touched nets                    56  (56 routed anew, 0 held with a branch or a cut)
  margin for mends                 6  (10% of the touched nets, rounded up)
  nets_rerouted at most           62

==============================  ==========================================
Target                          Value
==============================  ==========================================
Sign-off                        SIGNOFF PASS at 833 ps
Frozen layers                   V5, M6, V6, M7, V7, M8, V8, M9
nets_rerouted                   at most 62
Standard-cell area              at most 5,700 um2
Full load, hold cells,          as release 1.4 (16.4 mW, 1,240, 350 and
insertion, ratios               420 ps, 12%, 50%, 66.7%, 92%, 25%, 3%)
==============================  ==========================================

7 Findings from release 1.4
===========================

Descriptor-load hold cells (64 on 1.3, 230 on 1.4). Nearly all go in at
the global-route stage, where the descriptor delay buffer is placed and
hold is repaired to 10 ps on global-route wires. A rebuild of that stage
from each layout's clock-tree database reproduced the stage's own report.
On 1.4 the cfg_clk root took four balance buffers instead of five and the
shadow branch, which took all 13 cfg_clk spare flops, came out one level
deeper, which left the shadow registers 6.7 ps earlier at FF (186.7 to
180.0 ps). On the global-route estimate the capturing iterator and issue
registers read 8.3 ps later, which the extracted wires do not show (the
iterator gate's clock is 89.2 and 89.1 ps on both). The loads under the
10 ps margin rose from 65 to 237, the worst from -3.5 to -19.8 ps. After
repair the 1.4 loads keep at least 34.2 ps of hold at FF against 16.5 ps
on 1.3, so most of the added cells answer an estimate error. The 1.4
base is frozen and nothing was changed.

Power summary. Leaving spare sinks out when a clock cell's unit is named
gives 256 clock cells a unit instead of "clock, shared", 105 of them
leaves, with 1.396 mW at full load (1.083 mW in the lanes). 255 are behind
a gate of that unit. The other, ``clkbuf_leaf_23_core_clk``, is a
free-running leaf of eight issue flops and ``spare_g119_flop``, which
runs with the issue flops whether the spare is on it or not. The summary
now reports the count and lists such cells.

Equivalence by the project's job. On the trial's netlist the job gave no
answer after 660 s, with the spare flop found without a partner. With the
stage's list of registers on spare flops (``metal_registers.txt``), which
names each spare after its register in the checked copy, it proved the
trial equal in 15.5 s. The patch's netlist, named so, was proved equal to
the patched RTL in 17 s; a copy with two QN nets swapped failed.

8 Not run or open
=================

The trial's sign-off after the flop fix is in R025. Shift patterns for
the new order of chain 7 were not generated; the scan shift check uses
its own flush. The flow's 1.4 SPEF has no parasitics for
``clknet_3_2__f_core_clk`` and ``clknet_3_3__f_core_clk``; sign-off
extracts its own and was not affected, but the flow's figures on those
two nets rest on no wire.
