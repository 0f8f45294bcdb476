.. ==========================================================================
.. r027_rf_rtl.rst  rse_rf: queue store, bench and trial synthesis
.. ==========================================================================

=====================================================================
R027 Derivative rse_rf: queue store, testbench and trial synthesis
=====================================================================

The derivative rse_rf holds the six recurrence queues of release 1.5 in
one two-port register file macro (specification, section 9). This record
covers its RTL, the testbench runs on it, the trial synthesis against the
plan's estimate, the equivalence of its netlist and the constraint change
for the macro's derate. The outline and floorplans are in R028.

1 RTL
=====

The derivative's own files in ``rf/rtl`` stand for the 1.5 files that
differ, and ``make rf-src`` lays them over release 1.5's patched copy in
``build/rf/src``. ``scripts/rf_design.py`` writes the design description
from 1.5's: ``rse_queue.sv`` gives way to ``rse_queue_ram.sv`` and
``rse_queue_store.sv``, and the macro list gains ``fakeregfile_128x64``.
``rse_datapath.sv`` and ``rse_accumulator.sv`` are replaced. ``rtl/``,
``eco/`` and the 1.4 scripts are unchanged.

The store keeps two four-bit pointers per queue and two port enables, 50
flops in all. The flop queues' counts are not kept, since no logic of the
derivative reads them. The head register in the accumulator loads the
macro's read data at the end of T2, or zero for a pass-0 step (RF-1). The
project's own two-port model of the macro, ``rf/sim/fakeregfile_128x64.sv``,
replaces the written bits of a word and gives unknown read data after a
clock edge without a read.

2 Testbench
===========

Release 1.5's locked testbench runs unchanged on the derivative.
``signoff run signoff/rse_rf.toml --only lock,design,bench`` passed with
the figures of release 1.5, to the picosecond of each window.

===============================  ==============  ==============
Figure                           Release 1.5     rse_rf
===============================  ==============  ==============
Runs passed                      12 of 12        12 of 12
bench_macs_per_cycle             7.967           7.967
bench_two_lane_macs_per_cycle    7.967           7.967
bench_lone_cycles_per_result     8.156           8.156
bench_cycles (workload)          4,113           4,113
===============================  ==============  ==============

``make rf-trace-compare`` binds a trace module (``rf/tb/rse_port_trace.sv``)
into ``rse`` that writes every port in four states before each rising
core_clk edge, which covers every cfg_clk edge too, and runs the twelve
runs and the drain-reset bench on the 1.5 RTL and on the derivative.
``scripts/port_trace_compare.py`` found the traces of all 13 runs equal,
edge for edge. ``make rf-trace-compare-selftest`` applies
``tests/cases/rf_late_read.patch``, which issues the read one stage late,
and the comparison then fails at edge 5,887 of the workload run on
``drain_data``. The script was also seen to fail on a missing, empty,
cut-short and unparsable trace and on a changed figure.

The derivative's gate-check bench (``rf/tb/rse_gate_checks.sv``) holds
the read, write, pointer and head gates to section 9.4 and binds a checker
to the queue macro: every read follows the last write of its word by at
least five cycles, no word is read twice without a write between, and the
head register is zero after the T2 edge of a pass-0 step. ``make
rf-gate-tb`` passed all twelve runs (4,080 reads and writes checked in the
workload run, 320,157 in the stalls run). ``make rf-gate-selftest``
applies seven bad variants from ``tests/cases/rf_*.patch``, and each
fails with its own message, the same-cycle read and the stale head among
them. A read one to four cycles after its write was never produced, so
that part of the five-cycle rule has not been seen to fail.

3 Trial synthesis
=================

The derivative's RTL through the release's synthesis script
(``make rf-synth``) gave the counts below, against the plan's estimate.

==========================  =========================  ====================
Figure                      Estimate                   rse_rf
==========================  =========================  ====================
Synthesized cells           about 16,400               15,646 and 7 macros
Flops                       about 4,400                4,354
Clock gates                 ..                         109 (1.5: 214)
Standard-cell area          about 2,550 um2            2,517.6 um2
Queue store                 about 350 cells            266 (50 flops,
                                                       3 gates, 1 macro)
Estimated worst slack       ..                         -53.2 ps (1.5: -57.3)
==========================  =========================  ====================

Release 1.5's synthesis counts 8,563 cells in its six queues, 4,980 of
them flops and 108 clock gates, against 266 in the queue store, so the
derivative has 8,297 cells fewer where the plan expected about 7,600.

The worst estimated paths are release 1.5's: the registered core reset
into the drain counters over a fanout of 77, which the layout's repair
buffers. The SLVT share is 2.8%. NUM_QUEUES stays 6. The synthesis
script now reads the Liberty and LEF of every macro that the design
description lists. Release 1.4's netlist from it is unchanged (sha256
6382d2e3).

The equivalence job (``make rf-equivalence``) proved the synthesized
netlist equal to the RTL in 6.2 s, with the seven macros compared at their
pins.

4 Derate of the queue macro
===========================

The constraints gave the 10% derate of a typical-only view to macros
named ``fakeram_*``, so the queue macro would have had 5% (RF-4). They now
give it to every memory of the kit. Release 1.4 synthesized and laid out
from these constraints in an empty folder gave the same netlist and the
same final DEF (sha256 c7dae464) as before.
