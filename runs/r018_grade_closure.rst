.. ==========================================================================
.. r018_grade_closure.rst  Closure at 833 ps, class by class
.. ==========================================================================

=====================================================
R018 Closure at 833 ps, class by class
=====================================================

The trial of R016 failed three classes at 833 ps: the drain's ready port,
the lanes' M3 add and scan_out[7]. Each was taken at its cause, in the
order of the plan. Two routed layouts decided the release.

- Layout A, commit 92fa655: the RTL of 1.2, synthesized at 833 ps (24,120
  cells, RVT 22,945, LVT 775, SLVT 394), setup repair taking LVT and RVT
  first and SLVT only for what they leave failing, and the ECO's FF hold
  floor of R017.
- Layout B, commit fed56bb: the same flow with ``drain_ready`` registered
  at its pin (24,070 cells). A clean rebuild of fed56bb gave a
  byte-identical final DEF; it is the layout of release 1.3.

1 Classes before and after
==========================

Worst setup slack of each class at SS in the functional mode, in ps. The
trial and the clock-tree stage have placement parasitics, and A and B the
flow's extraction of the routed layout; ``scripts/endpoint_classes.tcl``
read every path within 150 ps of failing.

====================  ========  =============  =========  =========
Class                 Trial     Synthesized    Routed A   Routed B
                      (R016)    at 833, tree
====================  ========  =============  =========  =========
Drain ready port      -42.7     +3.2           +3.4       +25.2
Outputs               -6.6      +54.3          +73.4      +37.2
Multiplier (M3)       -32.0     +13.6          +17.6      +9.6
Adder tree            +40.2     +11.7          +19.7      +11.6
Step A                +8.2      +35.2          +25.5      +39.9
Gate enables          +83.5     +61.8          +88.1      +91.4
Stall from C          +113.6    +140.2         +120.3     +48.2
Operand read R        over 150  +74.9          +95.1      +89.9
Queues                +71.8     +89.0          +68.7      +25.3
Register file, AXI    +64.2     +53.2          +57.7      +25.9
SRAM pins             +82.2     +41.5          +57.1      +9.9
Failing endpoints     58        0              0          0
====================  ========  =============  =========  =========

Multiplier and outputs. Synthesis for 833 ps took the lanes' final add
and the scan output paths to LVT and larger cells, and the setup repair
after it did the rest; no RTL change or placement change was needed for
them. The lanes' stage count is unchanged.

Drain ready. With the RTL of 1.2 the class met by only 3 to 5 ps, on an
early clock branch, and sign-off read +5.5 ps on it (layout A). The
specification's fix registers the port at its pin: the port now drives
one flop (+25.2 ps), and drain_valid and drain_data leave flops through a
2:1 select whose select is a flop (+37.2 ps on the outputs).

Step A and the gate enables keep 25 to 40 ps and 88 to 91 ps, so the
plan's options for them (a carry-select upper add, copies of enable flops
beside the gates) were not needed, and step A, the comparator, the START
check and L = 8 stay as in 1.2. No flop is clocked early.

2 Sign-off timing
=================

Sign-off's timing checks (``signoff run --only timing``) passed on both
layouts at 833 ps in both modes and all corners.

==========================  =================  =================
Figure                      Layout A           Layout B
==========================  =================  =================
Setup, SS, worst            +5.5 ps            +13.2 ps
Hold, FF, worst             +8.3 ps            +7.7 ps
Setup path                  drain_ready ->     lane 5 save_sum[0]
                            words_left[7]      -> product[31]
==========================  =================  =================

The worst path of each mode at SS and FF on layout B, from sign-off's
timing reports::

  func   SS  setup    +13.2 ps  lane 5 u_multiplier.save_sum[0] -> u_multiplier.product[31]
  func   SS  hold     +23.0 ps  u_ctrl.irq -> u_iter_opb.plane[5] (scan link)
  func   FF  setup   +166.6 ps  u_ctrl.irq -> irq
  func   FF  hold      +7.7 ps  queue 1 entry 5 value[23] -> lane 6 u_multiplier.terms[110] (scan link)
  shift  SS  setup  +2272.9 ps  scan_lockup_7_0 -> u_regs.shadow_stride[7]
  shift  SS  hold     +23.0 ps  u_ctrl.irq -> u_iter_opb.plane[5]
  shift  FF  setup  +2365.7 ps  scan_lockup_7_0 -> u_regs.shadow_stride[7]
  shift  FF  hold      +7.7 ps  queue 1 entry 5 value[23] -> lane 6 u_multiplier.terms[110]

The flow read +8.5 to +9.1 ps of FF hold on these layouts, and sign-off
+7.7 to +8.3 ps, inside the gap that R017 measured.

3 Hold cells, area and recovery
===============================

Hold cells by class, from ``scripts/hold_causes.py``, against release
1.2's 410 (R015):

=====================================  ==========  =========  =========
Class                                  1.2 (R015)  Layout A   Layout B
=====================================  ==========  =========  =========
Scan links                             67          85         121
Fill port registers                    277         277        277
Descriptor loads                       0           2          64
Register file inputs                   58          57         57
SRAM inputs                            0           52         0
Other                                  8           14         19
Total (target at most 1,240)           410         487        538
=====================================  ==========  =========  =========

The higher FF floor of R017 (8 ps on the router's extraction, repaired
to 9 ps) and the faster cells at the grade add most of the growth.

The recovery stage ran after closure on both layouts. On A its first
pass took WNS from 9.4 to 4.1 ps, under its 5 ps margin, and was taken
back whole, so A kept 5,448.4 um2. On B it resized or swapped 1,755 cells
(938 to another width) and saved 15.9 um2, to 5,436.8 um2 in the flow's
count without taps; LVT cells went from 1,372 to 992 and SLVT from 1,574
to 1,399.

4 Power at the grade
====================

The bench ran at ``+period_ns=0.833`` on each layout; TT, standard cells
only, estimates that rest on the SRAM views and models. The trial has
placement parasitics and no hold repair.

=======================  ==========  ==========  ==========
mW                       Trial       Layout A    Layout B
=======================  ==========  ==========  ==========
Lanes                    10.607      10.680      10.736
Queues                   1.420       1.562       1.493
Adder tree               0.674       0.704       0.666
Accumulator              0.503       0.498       0.524
RAM wrappers             0.489       0.474       0.457
Result path              0.365       0.386       0.366
Issue                    0.299       0.312       0.311
Clock, shared            0.288       0.360       0.461
Other units              0.727       0.775       0.731
Full load                15.373      15.763      15.744
Idle                     0.843       0.918       0.945
Two lanes                7.194       7.539       7.483
Lane share               69.0%       67.8%       68.2%
Two-lane ratio           46.8%       47.8%       47.5%
Idle ratio               5.5%        5.8%        6.0%
=======================  ==========  ==========  ==========

By class, layout B spends 3.30 mW in the clock network, 7.42 mW in flops
and latches, 4.21 mW in logic (3.03 mW of it in the lanes) and 0.82 mW
in repair buffers. Against release 1.2 scaled to 1.2 GHz (10.54 mW in the
lanes, 5.12 mW outside), the lanes grew by 0.20 mW and the rest fell to
5.01 mW, inside the allowance of 0.15 mW plus half the lanes' growth. The
drain change adds 0.005 mW. Full load is 15.74 mW against the target of
16.4 mW, 13.12 pJ a cycle against 13.67 pJ.

5 Not run
=========

The closure layouts were judged by sign-off's timing checks alone; the
full sign-off and the own checks ran on the release layout (R019). The
classes rest on the flow's extraction, which reads FF hold up to 2.6 ps
high (R017) and setup a few ps low against sign-off's.
