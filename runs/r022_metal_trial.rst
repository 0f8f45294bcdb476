.. ==========================================================================
.. r022_metal_trial.rst  Readiness trial of the metal-only stage
.. ==========================================================================

=====================================================
R022 Metal-only readiness trial on the 1.4 layout
=====================================================

Release 1.4 holds 127 groups of spare cells in its base layers, so that the
next release can change function in metal alone. The trial moves the
function of three cells of a routed 1.4 database onto nearby spares, like
for like, through the metal-only stage (``flow/metal_eco.tcl``, run by
``make metal-trial`` on a copy of the database), and runs sign-off on the
result with ``signoff/rse_metal_trial.toml``, whose frozen check starts
from the 1.4 DEF and keeps its base layers. The function is unchanged, so
equivalence proves the change. The trial is not released, and no target
was set from its results.

The trial ran twice. Trial A ran on layout A of R021, whose lane paths
were within 2 ps of the worst; there the lane path failed at SS. Trial B
runs on the release layout, layout B of R021, with the committed patch;
every check of its sign-off passed but the record, which has no row for a
trial.

1 Trial B on the release layout
===============================

The committed patch (``eco/readiness_patch.tcl``, commit aa5d1c4) and
the stage of the same commit ran on a copy of the release database::

  move  u_regs._2798_ (AOI22x1_R) -> spare_g126_aoi22 (AOI22x1_L), 2.59 um
    before Y SS setup 465.5, Y FF hold 214.2
    after  Y SS setup 460.1, Y FF hold 214.1
  move  u_datapath.g_lane[1].u_lane.u_multiplier._0997_ (INVx1_SL) -> spare_g022_inv (INVx1_L), 1.67 um
    before Y SS setup 34.1, Y FF hold 43.4
    after  Y SS setup 18.3, Y FF hold 48.7
  move  u_regs.g_iterator[3].g_bound[0].bound_value[0] (SDFHx1_R) -> spare_g125_flop (SDFHx1_L), 0.43 um
    before QN SS setup 339.5, QN FF hold 34.6
    after  QN SS setup 375.0, QN FF hold 25.0

  cells_touched 6, pins_changed 12, nets_touched 16, wires_destroyed 16,
  route_attempts 1, drc_violations 0, antennas 0, base_layer_faults 0

The stage took 20 s and the GDS merge 13 s. No lane path of layout B lies
within 20 ps of the worst on the flow's extraction (+0.5 ps, the drain's
ready port; the lanes' least is +31.2 ps), so the lane gate was taken on
the lane path of least slack that has a spare inverter within 2 um.

``make signoff-metal-trial`` (four cores, 56 minutes, beside other runs)::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for rse_metal_trial
  SIGNOFF FAIL rse_metal_trial (not signed off): 29 passed; failed: record

Frozen: ports, pins, pin order, outline, placement, base layers and the
layers M8, V8 and M9 unchanged; cells added, removed, resized and moved 0,
nets rerouted 16. Sign-off's worst setup at SS is +12.7 ps, as on the
release layout, and its worst hold at FF +7.4 ps. The moved lane path
passes at SS. Timed in the flow's own session on sign-off's SS
parasitics, it went from +39.2 to +23.9 ps, 15.3 ps lost, as the flow's
extraction reads 15.8 ps.

2 Trial A on layout A
=====================

The rest of this record is trial A, on layout A of R021, with the
spare stage of commit e756a76. Its patch took the lane gate below, where
the committed patch takes trial B's; the other two moves are the same.

2.1 Moves
---------

The patch (``eco/readiness_patch.tcl``) names each cell, its spare and a
pin map. The old cell's outputs leave their nets, which the spare's
outputs take, and the spare's inputs leave the group's tie net for the old
cell's input nets. The old cell keeps its inputs. The spare flop's clock
pin leaves its free-running leaf for the register's own leaf. The
three moves are listed below, with the setup slack through the old cell at
SS on the flow's extraction of the 1.4 layout, whose worst is +8.7 ps.

==============  ========================================  ====================  ========  ============
Kind            Cell (master)                             Spare (master)        Distance  Slack before
==============  ========================================  ====================  ========  ============
Register file   ``u_regs._2798_`` (AOI22x1, RVT)          ``spare_g126_aoi22``  2.59 um   +464.3 ps
                                                          (AOI22x1, LVT)
Lane gate       ``u_datapath.g_lane[0].u_lane.``          ``spare_g011_inv``    0.32 um   +10.1 ps
                ``u_multiplier._1005_`` (INVx1, SLVT)     (INVx1, LVT)
Register        ``u_regs.g_iterator[3].g_bound[0].``      ``spare_g125_flop``   0.49 um   +333.3 ps
                ``bound_value[0]`` (SDFHx1, RVT)          (SDFHx1, LVT)
==============  ========================================  ====================  ========  ============

Distances are between cell centres. The lane gate is the one nearest a
spare of its own function among the lane gates on setup paths within
20 ps of the worst: an inverter of lane 0's multiplier carry chain on the
path from ``save_sum[0]`` to ``product[31]``, 1.4 ps from the worst. The
register-file gate is an AOI22 ahead of a full adder, chosen over nearer
inverters and NOR2s because it takes four input nets. The register is on
cfg_clk in chain 7 beside the cfg_clk spare flop of group 125. Its scan
link moved with it: the spare takes the SI net from the chain's previous
flop, and its QN drives the old QN's three loads, among them the SI of
``bound_value[2]``, next in the chain.

2.2 Metal-only stage
--------------------

The stage opens the routed database, checks that each spare is unused
(outputs open, inputs on its group's tie net, a flop's clock on a clock
net) and that the two cells share their function and every signal pin,
then makes the reconnections inside an incremental global route. The
touched nets lose their wires before the incremental route ends, and the
detailed router lays them anew. No placement step runs. The stage then
compares every instance with the start, fill and taps included, counts the
router's violations afresh, checks antennas and supply pins, extracts,
times SS and FF, and writes DEF, database, netlist and SPEF. Should the
router stop on the pin access of an untouched net (DRT-1231), that net
loses its wires too and the route runs again. The figures of the trial
are listed below::

  cells_touched      6
  pins_changed       12
  nets_touched       16
  nets_freed         0
  wires_destroyed    16
  route_attempts     1
  drc_violations     0
  antennas           0
  supply_faults      0
  base_layer_faults  0
  route_seconds      3
  stage_seconds      20

The 16 nets are the 12 nets of the moved pins, the three tie nets and the
spare flop's former clock leaf. The router began with 11 violations,
took them to 0 in its iterations, and its checker then found none. Sign-off
counted 17 nets rerouted, the 16 and ``u_regs._1042_``, which the router
moved to make way. The stage took 18 to 20 s, of which 3 s in the router,
and the GDS merge 13 s. Two runs of the stage wrote byte-identical DEFs
(SHA-256 f66345fe...).

2.3 Sign-off
------------

The sign-off command ran ``make signoff-metal-trial`` at four cores in
about 39 minutes and gave this verdict::

  SIGNOFF FAIL rse_metal_trial (not signed off): 18 passed; failed: gatesim,
  equiv, rtl, structure, crossings, frozen, power, ir, parasitics, slack,
  record; not applicable: lock, antenna, rebuilt, levels, faults

Its lines for the checks that the trial is about::

  ERROR frozen       0 of 1 items passed, 140 s
        error run: yosys exited with 1: .../frozen/start.v:90166: ERROR: Cannot
        add cell `\spare_g001_tielo' because a signal with the same name was
        already created at .../frozen/start.v:6621.7-6621.23!
  ERROR equiv        0 of 1 items passed, 74 s
        error run: yosys exited with 1: .../layout/final.v:41196: ERROR: Cannot
        add cell `\spare_g001_tielo' because a signal with the same name ...
  ERROR rtl          0 of 1 items passed, 18 s      (the same message)
  FAIL  parasitics   0 of 3 items passed, 866 s
        fail SS: 127 of 30365 loaded nets have no or partial parasitics
        (unrouted or open?): spare_g001_tielo, spare_g002_tielo, ... and 122 more
  FAIL  slack        35 of 36 items passed, 869 s
        fail setup/func/SS: -0.001005 ns (at least 0),
        u_datapath.g_lane[0].u_lane.u_multiplier.save_sum[0]$_DFF_P_/QN to
        u_datapath.g_lane[0].u_lane.u_multiplier.product[31]$_DFF_P_/D;
        1 of 19353 endpoints miss, by 0.001005 ns in all
  PASS  routing      6 of 6 items passed, 900 s
  PASS  placement    4 of 4 items passed, 42 s
  PASS  drc          3 of 3 items passed, 2139 s
        note: the deck ran on 50 of the die's 247 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 243 s

Every check that reads a netlist (frozen, equiv, rtl, structure, crossings,
gatesim, power and ir) stopped on the same fault, and it lay in the 1.4
base of that time and not in the change. Each spare group's tie cell and its tie net
share one name, ``spare_gNNN_tielo``, as the spare stage creates them. A
Verilog module has one name space for its nets and instances, so the
netlists written from both the 1.4 DEF and the trial's DEF are refused by
the netlist reader of sign-off. The parasitics check fails on the same
names, because the extracted SPEF's name map holds each name twice and the
timer reads the tie nets' nodes as pins of the tie cells (STA-1652, "pin
spare_g001_tielo:49 not found"). Sign-off of the 1.4 layout itself was
not run here, but it reads the same netlist and must fail in the same
way. The spare stage now names the tie net ``spare_gNNN_tie`` (commit
5455ec4), and the release layout and trial B read without it.

To read the trial past this fault, both DEFs were copied with the 127 tie
nets renamed (``spare_gNNN_tielo_net``), which changes no shape, and the
netlist checks ran on the copies from a configuration that differs from
the trial's in its two paths alone. They all passed::

  PASS  structure    7 of 7 items passed, 66 s
  PASS  frozen       9 of 9 items passed, 126 s
  PASS  equiv        6 of 6 items passed, 281 s
  PASS  rtl          6 of 6 items passed, 309 s
  PASS  parasitics   3 of 3 items passed, 393 s
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17

The frozen items that passed are ports, pins, pin order, outline,
placement, base layers and the layers M8, V8 and M9. Equivalence proved
9,291 of 9,291 registers' next states and 109 of 109 outputs against the
synthesized netlist, with ``scan_en`` at 0.

2.4 Lane path
-------------

The moved inverter's path misses setup at SS on both extractions. Its
slacks before and after are listed below, with sign-off's worst setup in
the functional mode at SS beside them.

===============================  ==========  ==========  ==========
Figure                           1.4 layout  Trial       Change
===============================  ==========  ==========  ==========
Lane path, flow's extraction     +10.1 ps    -4.1 ps     -14.2 ps
Lane path, sign-off              +13.3 ps    -1.0 ps     -14.3 ps
Worst setup, func SS, sign-off   +13.3 ps    -1.0 ps     -14.3 ps
Worst hold, func FF, sign-off    +7.3 ps     +7.3 ps     0.0 ps
===============================  ==========  ==========  ==========

The lane path was already the worst path of the design on sign-off's
extraction. Its other modes and corners did not change by more than
0.1 ps. The loss has two parts of about equal size, from the flow's
report of the path::

  before  _1004_/CON (FAx1_L)   27.3 ps   fanout 1   _1005_/Y  (INVx1_SL)  15.2 ps
  after   _1004_/CON (FAx1_L)   34.4 ps   fanout 2   spare_g011_inv/Y (INVx1_L)  21.5 ps

The full adder ahead of the inverter drives both the spare and the old
inverter's input, which stays on the net, for 7.1 ps, and the LVT spare
is 6.3 ps slower than the SLVT cell that it replaces. Distance plays no
part, since the spare stands 0.32 um away. A nearer spare or a larger
group would not carry this change. Two changes would, and both are metal
alone. With the old cell's inputs moved onto the group's tie net as well,
a variant of the stage run once by hand and not committed, the path read
+4.7 ps on the flow's extraction; sign-off did not run on it. A gate
whose path has 15 ps or more in hand takes the LVT penalty without that.

3 Equivalence tool
==================

The project's equivalence tool (``make equivalence`` with ``EQ_NETLIST``)
proved the routed 1.4 netlist equal to the RTL in 12 s, and a stage run
with the two gate moves alone in 14 s. On the trial's netlist it gave no
answer after 760 s (exit 2, "no relation between the registers was
found"), and none either after 843 s on a copy of that netlist with the
old register's D, SE and SI tied low. The moved register is the cause,
since the gate moves alone pass. The job's hints come from the synthesis
stages, which know the register by its old name, and its function now
sits on ``spare_g125_flop``. The tool's options for such a pairing belong
to the job under ``tools/`` and were not tried. Sign-off's equivalence,
which follows renamed and cloned registers, proved the same netlist on the
renamed copy.

4 Not run or failed
===================

Trial B failed only the record, which has no row for a trial that is not
released. Its lane path is not within 20 ps of the block's worst, since
the release layout has none there; trial A's is, and it failed at SS by
1.0 ps. Trial A's own sign-off failed on the tie-net names of its base, on
the lane path and on the record, and its frozen, equivalence and RTL
checks passed only on the renamed copies; gate simulation, power and drop
did not run on trial A. The lane path's figures of trial B on sign-off's
parasitics come from the flow's timing session, not from sign-off's
report, which lists only the ten worst paths. The retry of the route on
DRT-1231 was not needed in either trial, so its parsing of the router's
message is unproven. The stage's own checks were seen to fail once each
on a bad input: a spare of another function, a spare taken twice, a pin
map short of a pin, a spare already in use, and a filler moved after the
route. The variant that also ties the old cell's inputs is not in the
stage.
