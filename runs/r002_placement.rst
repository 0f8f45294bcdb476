.. ==========================================================================
.. r002_placement.rst  First placement of the six-queue netlist
.. ==========================================================================

=================================
R002 Placement at six queues
=================================

The six-queue netlist of R001 (commit db06219) was taken through the layout
stages 1 to 9 with ``make layout``: floorplan, macros, pins, power grid,
taps, scan flop swap, global placement, scan stitching and detailed
placement. The whole run took 17 s on four threads.

The floorplan derives the outline from the netlist. At 54% utilization and
height to width of 1.5:1 the core is 119.34 x 179.01 um and the die
123.66 x 185.49 um. The six macros stand in three columns from the west
edge (result pair, stream A pair, stream B pair), mirrored so that every pin
edge faces east, with 20 um channels. After scan swap and repair the
utilization is 57.9%.

Timing at SS uses ideal clocks, the scan flops and clock gates, 5% derates
(10% on the SRAMs) and the specification's uncertainty, in the func mode.

===============  ===========  ===========
Figure           Global       Detailed
                 placement    placement
===============  ===========  ===========
core_clk setup   +33.8 ps     +19.1 ps
cfg_clk setup    +381.2 ps    +211.2 ps
Setup TNS        0            0
Hold (ideal)     -6.9 ps      -7.0 ps
Utilization      54.0%        57.9%
===============  ===========  ===========

Setup is met in the func mode with ideal clocks, within the 5% of the period
that the trial netlist allows. The latest path is the carry-propagate add of
stage M3 in a lane (911 ps of 970), which synthesis built as a ripple of
full adders. It has little margin for the clock tree and is watched in the
next run. Hold is not yet repaired, since the clock tree is not built.

The eight scan chains hold 1,154 or 1,155 flops each. Chain 7 holds the 734
cfg_clk flops after 420 core_clk flops, joined through one lockup latch.
The floorplan check passes every item, and the placement stage fails, as it
must, on an unconstrained endpoint, an unmatched constraint, an illegal
macro and an unconnected supply pin (each shown once on a damaged copy).
A vectorless drop estimate along the top straps reads 10.2 mV (1.6%).
