.. ==========================================================================
.. r004_operand_channel.rst  Scan output fix and the operand channel
.. ==========================================================================

==============================================
R004 Scan outputs and the shared operand channel
==============================================

The first whole sign-off run on the routed database of R003 failed two
checks, structure and record. Structure reported::

  fail drivers: 8 nets with drivers that can fight not listed under
  [[allow]] what = "drivers": scan_out[0], scan_out[1], ...

The RTL ties each scan output low, and synthesis put a port buffer behind
the tie cell. The scan stitch disconnected the port from that net but left
the buffer driving it, and the net kept the port's name, so the written
netlist drove each scan output twice. The stitch now removes the dead cone
behind each scan output (eight buffers and the tie cell).

That change moved the placement slightly, and global routing then ended
with one gcell edge of M6 over by one track. Three attempts located the
cause. Every overflow lay over or at the edge of a macro column, first on
M4 in the 0.24 um sliver that the grid leaves between stacked macros, then
on M6, where a strap covered half of a gcell. Horizontal wires cross a
column on M6 alone, since the macros obstruct M1 to M4, and with both
operand pairs facing east the stream A read and write buses crossed the
stream B column. More rounds of rip-up and a lower M6 adjustment changed
nothing and were dropped. The fixes kept are these:

- The stream B pair faces west into a 26 um channel that it shares with
  the stream A pair, so the operand logic between them reads both streams
  without crossing a column.
- The M6 straps stand 10.8 um apart instead of 5.4 um. They took 14% of
  the layer's tracks, while sign-off read a drop of 0.8% of the 3% allowed.
- The slivers between stacked macros get no global routes below M5. A hard
  obstruction there broke spacing to the macros' corner pins (four router
  violations) and was replaced by a region adjustment.
- The SRAM clock pins may lie within 80 ps of the registers' mean arrival.
  The new placement clocks them 15 to 60 ps early at SS, which timing
  covers, while a separate macro tree would put them 150 ps or more apart.

The table compares the run of R003 with this one (commit 8d8772c).

==============================  ===========  ===========
Figure                          R003         R004
==============================  ===========  ===========
Placed setup, SS, ideal clocks  +19.1 ps     +41.4 ps
Global route overflow           0            0
Router violations               0            0
Routed setup core_clk, SS       +35.3 ps     +26.9 ps
Routed hold core_clk, FF        +8.7 ps      +3.0 ps
Insertion delay core_clk, SS    305.1 ps     294.0 ps
Hold buffers                    3,155        3,442
Utilization before fill         60.0%        60.1%
Wire length                     262,706 um   261,831 um
==============================  ===========  ===========

Setup after routing is lower than at placement, because the early SRAM
clocks take time from the paths into the SRAMs. Hold at FF keeps only
3.0 ps in the flow's own reading.
