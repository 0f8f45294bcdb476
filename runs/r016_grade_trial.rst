.. ==========================================================================
.. r016_grade_trial.rst  Trial of the 1.2 netlist at 833 ps
.. ==========================================================================

=====================================================
R016 Trial of release 1.2's netlist at 833 ps
=====================================================

Release 1.3 closes the block at 1.2 GHz (core_clk 833 ps, cfg_clk
1,666 ps). Before any RTL change, release 1.2's synthesized netlist
(23,964 cells, the one that R015 signed off at 1.0 GHz) was taken through
floorplan, placement and clock tree at 833 ps with every constraint of the
grade: the functional SDC of commit 74fcd4c, scan flops swapped in and
stitched, the clock gates, 5% OCV and the uncertainties. The stage's own
setup repair ran as in release 1.2. ``scripts/endpoint_classes.tcl`` then
read every path with less than 150 ps of setup slack at SS in the
functional mode (placement parasitics) and sorted them by class.

1 Failing endpoints by class
============================

The table gives the endpoints that fail setup in each class, the
endpoints read, and the class's worst slack.

==================  =======  ====  =========  ==========================================
Class               Failing  Read  Worst ps   Worst path
==================  =======  ====  =========  ==========================================
Drain ready port    47       84    -42.7      drain_ready -> u_drain.words_left[7]
Other inputs        0        1     +45.9      fill_valid -> u_fill input gate enable
Outputs             1        75    -6.6       bound_value[15] of iterator 1 -> scan_out[7]
core_clk to cfg_clk 0        1     +99.1      lockup latch of chain 7 -> a bound register
Gate enables        0        32    +83.5      core reset -> a queue entry's gate
Step A              0        29    +8.2       queue 4 head[9] -> u_accum.partial[46]
Operand read R      0        0     over 150
Multiplier          10       109   -32.0      lane 6 save_sum[0] -> product[15] (M3)
Adder tree          0        57    +40.2      u_tree.save_carry[0] -> u_tree.dot[34]
Queues              0        74    +71.8      u_accum.partial[30] -> queue 3 head[30]
Result path         0        32    +34.0      u_accum.partial[14] -> u_result.rounded[14]
Stall from C        0        4     +113.6     u_issue.count0 -> u_issue.count0
SRAM pins           0        266   +82.2      u_fill.hold_addr0[8] -> u_ram_b0 wd_in[34]
Register file, AXI  0        6     +64.2      shadow_stride[64] -> u_iter_res.value[6]
==================  =======  ====  =========  ==========================================

In all, 58 endpoints failed by 855.4 ps, worst -42.7 ps. The drain's 47 are
the 41 enables of drain_data, three bits of words_left, buffer_count and the
two buffer gates' enables, all behind drain_ready.

2 Worst paths
=============

Drain ready. The port's 450 ps budget leaves 353 ps of the cycle, and the
drain's registers sit on an early branch, 42 ps before the registers' mean
from which the budget counts. The port then passes twelve gates, the
``taken`` term and the borrow chain of the word counter, before
words_left[7]::

  450.0  761.4   input external delay
         864.1 ^ u_drain._0831_/Y (AND3x1_ASAP7_75t_SL)
         ...     (nine more gates of the counter's borrow chain)
        1082.9 ^ u_drain.words_left[7]/D (SDFHx1_ASAP7_75t_R)
        1040.2   data required time           -42.7 slack (VIOLATED)

The cause is the logic that the port reaches within the cycle. The plan's
fix, a register for drain_ready beside its pin with the output buffer
holding the words sent while the registered ready lags, is the RTL change
that follows.

Multiplier. Each of the ten is the final carry-propagate add of a lane's
product (stage M3), from a save_sum register at 375 ps to product[15] at
1,103 ps, an RVT netlist synthesized for 1,000 ps. scan_out[7] leaves the
last register of chain 7, a cfg_clk register placed away from the north
edge, with half of core_clk as its budget.

Step A (+8.2 ps) is the queue head through the one-hot select, the OR of
six heads and the 48-bit add. The root gate enables keep 83.5 ps; none of
the stall, operand read, register file or core_clk to cfg_clk classes
comes near.

3 Power of the trial
====================

The bench ran at ``+period_ns=0.833`` (the dump's period is 0.834 ns, each
half period rounded to 1 ps) on the clock-tree stage with placement
parasitics and no hold repair, so these are estimates ahead of routing.

=======================  =======================
Figure                   Trial at 833 ps
=======================  =======================
Full load, TT            15.37 mW
Lanes                    10.61 mW
Outside the lanes        4.77 mW
Lane share               69.0% (limit 66.7%)
Two lanes                46.8%, 7.19 mW (limit 50%)
Idle                     5.5%, 0.84 mW (limit 12%)
Clock network            2.83 mW
Flops and latches        7.61 mW
Repair buffers           0.67 mW
=======================  =======================

4 The same flow with a netlist synthesized at 833 ps
====================================================

Synthesis with the grade's SDC gave 24,120 cells (RVT 22,945, LVT 775,
SLVT 394). With setup repair taking LVT and RVT cells first and SLVT only
for what they leave failing (commit after this trial), the clock-tree
stage meets setup at SS with placement parasitics: worst +3.2 ps, on the
drain ready class (drain_ready -> the enable of a buffer gate), then the
adder tree (+11.7 ps), the multiplier (+13.6 ps) and step A (+35.2 ps).
The drain class keeps the least margin ahead of routing and stays the
first RTL change.
