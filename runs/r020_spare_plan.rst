.. ==========================================================================
.. r020_spare_plan.rst  Spare cell pool, its mix and its count
.. ==========================================================================

=====================================================
R020 Spare cell pool: mix, count and points
=====================================================

Release 1.4 adds spare cells to the base layers of release 1.3 so that a
later change can be made in metal alone. This record sets the group's mix
from the netlist patch of release 1.1, and the count and points of the
groups from the reach of the flops on the 1.3 placement. Both were
committed with the layout stage that places them, before the first routed
run of the committed plan.

1 Mix
=====

The saturation status of release 1.1 was a netlist patch of 52 cells on
the 1.0 layout (R011, ``git show 972a5bb^:eco/netlist.tcl``). Its cells by
kind, and the group kind that would carry each in a metal-only change, are
listed below.

============  =====  ===================================================
Kind          Cells  Carried on the planned group by
============  =====  ===================================================
NOR3          12     NOR2 and an OR (AO22 with both pairs joined): two
AND5          7      NAND2, NAND2, NOR2 and an AND (AO22): four
INV           7      INV
AND2          5      AO22 with one pair tied
NOR2          3      NOR2
AND4          3      NAND2, NAND2 and NOR2: three
AND3          2      two AO22
XOR2          2      XOR2
SDFHx1 flop   4      the spare flop
AO21          1      AO22 with B1 and B2 joined
OAI21         1      OAI22 with B2 tied
NAND2         1      NAND2
AOI22         1      AOI22
AO221         1      two AO22
OR2           1      AO22 with both pairs joined
AO31          1      two AO22 and an OR
============  =====  ===================================================

Every kind can be built from the planned group, so no kind is missing in
the strict sense. The NOR3 is the patch's most used gate, though, and each
takes two spares of the planned group, an AO22 among them, of which a
group holds one. The 26 wide gates (NOR3, AND3 to AND5, AO221, AO31) need
about 70 spare gates of the planned kinds against 26 of their own. One
NOR3x1 is added to each group (0.160 um2), since it also gives the
three-input AND of three QN outputs, which is how the patch's ones
detector and address decodes read registers. The group then holds twelve
logic cells and a tie cell, 1.633 um2.

2 Count and points
==================

``scripts/spare_plan.py`` read the placed DEF of release 1.3 (the build of
cf6aefd, ``9_place.def`` with SHA-256 a1e284f5...) and chose the points by
a greedy cover of the 9,241 flops, each planned 1 um inside its reach (7 um
in the lanes, 11 um elsewhere) to allow for legalisation. Points stand on
row boundaries, so that a group fills the two rows that meet there, and
are allowed only where the group's box keeps clear of the keep-outs: the
macros with their 2 um halo, their pin edges by 3 um, the port regions
(the pin runs of each edge, 5 um deep) by 3 um, and the empty south-west
corner (2.16 to 36.88 um by 3.24 to 35.64 um). Groups that others made
redundant were then dropped, and each unit was given at least two groups
in which its flops outnumber the next unit's by half again within 8 um.
No unit needed an extra group::

  spare_plan: 127 groups, 207.4 um2, 58028 allowed points
    register file and control      10 groups
    drain and result path           3 groups
    queues and accumulator         50 groups
    lanes                          57 groups
    iterators                       4 groups
    fill port                       3 groups

The count is above the 80 to 110 groups that the architecture plan
expected, and the area above its 120 to 160 um2, for two reasons. The
NOR3 adds 10% to each group, and the lanes take 57 groups. Lane flops sit
along both pin edges of the 22 um channel between the operand columns, 2
to 3 um from the edge, while a group's centre stays at least 4.7 um from
it (3 um of clearance and half the group's width). The 8 um reach then
leaves about 5 um along the channel for each group on each side. The plan
at the reach itself, without the 1 um margin, gave 119 groups; the margin
was kept, since flops move in legalisation and in every later stage,
while the groups stay FIRM.

A first attribution of a group to the unit of most flops within 12 um put
one of the two fill port groups under the queues after legalisation,
because the fill registers and the queues share the south-west quadrant.
Within 8 um the fill port's flops outnumber the queues' eight to one at
its groups, and the check and the plan count units that way.

3 Placement
===========

``flow/spares.tcl`` places the groups on the stitched database. The
cells of a group fill the two rows at its point, the widest first into the
shorter row, on sites clear of the taps, and are set FIRM at once. Legalised
with the rest instead, the groups spread over three to six rows, because
the logic around them took their sites, and the stage failed on its own
check. Detailed placement then legalised the design around them (largest
move 10.5 um and 0.2 um on average, as in release 1.3, at 59.0% of the
core against 57.9%), and every group filled
exactly two rows. The spare flops took core_clk in 118 groups and cfg_clk
in 9. The spare check passed on the placed layout::

  PASS rse_spare_pool 127 groups, 1651 cells, 207.4 um2; farthest flop 7.34 um
       in the lanes (limit 8), 11.02 um elsewhere (limit 12); at least 3 groups
       a unit; at most 2 rows a group

With the first group taken out of that DEF, it failed as it must::

  FAIL rse_spare_pool 126 groups, 1638 cells, 205.8 um2; farthest flop 11.23 um
       in the lanes (limit 8), ... 2 faults, first: group 1 is missing

One routed run of the scripts ran before this commit, with the 12 um
attribution above and otherwise the same 127 points. Its figures set no
target: the targets of release 1.4 are those of release 1.3, unchanged.
That run met setup at SS by 6.5 ps and hold at FF by 9.2 ps on the flow's
extraction, with 5,653.9 um2 of standard cells after recovery, 558 hold
cells and core_clk insertion of 322.6 ps at SS.
