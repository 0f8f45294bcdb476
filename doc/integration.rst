.. ==========================================================================
.. integration.rst  Warbler-RSE integration notes
.. ==========================================================================

==============================
Warbler-RSE integration notes
==============================

1 Block
=======

``rse`` is one flat hard block with six SRAM macros inside. It has no
hierarchy of hardened partitions, so its timing views cover every path and
there is no separate flat timing run across levels. The ports and registers
are given in the interface specification, and the function in the block
specification.

2 Clocks
========

core_clk (1.0 GHz) and cfg_clk (500 MHz) must come from one source, with
cfg_clk a divide-by-two of core_clk whose rising edges are aligned with
core_clk's at the block's ports. Paths between the clocks are timed in one
core_clk period and the block has no synchronizer, so the two clocks must
never be treated as asynchronous. The insertion delay inside the block is
at most 350 ps on core_clk and 420 ps on cfg_clk, and the two trees are
balanced to each other.

3 Reset and start-up
====================

Both resets are synchronous and active low. At power-up, and after scan
shift, both must be asserted together for at least two cfg_clk cycles with
both clocks running. Each reset can also be asserted alone, with the effects
and minimum lengths given in the block specification, section 4.3.

A job is run as follows:

1. Fill the operand words of one bank of each stream over the fill port.
2. Write the four iterators, JOB and LANE_MASK.
3. Write CONTROL.START and check the write response (SLVERR means refused,
   with the reason in STATUS.ERROR).
4. Wait for ``done``, or for ``irq`` with IRQ_ENABLE.JOB_DONE set.
5. Write DRAIN with the result bank, first word and count, and take the
   words from the drain port.

The next job may use the other banks while the drain runs.

4 Port timing
=============

Every port is registered inside the block. The external budgets of the
functional mode are the interface specification's port table. They count
from the mean clock arrival at the block's registers. The neighbouring
coprocessor logic must drive each input through no less than a
BUFx2_ASAP7_75t_R and load each output with no more than 4 fF.

5 Scan
======

The block has full scan with eight chains from ``scan_in[i]`` to
``scan_out[i]``, shifted at 200 MHz with ``scan_en`` high. Every clock gate
is open while ``scan_en`` is high. core_clk and cfg_clk flops are on separate
chains, so both clocks must pulse during shift.

6 Power
=======

Supply pins are the top stripes of the M8 and M9 mesh. The static IR drop is
held to 3% per rail with 2.0 mW for each 256x128 macro and 1.2 mW for each
256x64 macro. The power figures of the three workloads rest on these SRAM
estimates and are marked as estimates.
