.. ==========================================================================
.. interface.rst  Warbler-RSE ports and registers
.. ==========================================================================

===================================
Warbler-RSE interface specification
===================================

Revision 1.7 sets when the port handshakes stop at a reset. ``fill_ready``
falls after the first core_clk edge that samples core_rst_n low, and every
ready and valid of the AXI4-Lite slave after the first cfg_clk edge that
samples cfg_rst_n low (sections 2 and 4), so that no transfer completes on
the edge where a reset acts inside the block. Releases 1.4.1, 1.5.1
and 1.6.1 implement this revision on releases 1.4, 1.5 and 1.6, whose
function they otherwise keep. In those three releases the readies and
valids fall one edge of their clock later.

Revision 1.6 adds the derivative ``rse_rf``, which implements revision 1.5
exactly: the same ports, registers and ID (0x52530306), and the same
cycle behaviour at every port. Its recurrence queues are held in a
register file macro, which nothing at the ports or registers shows
(block specification, section 9). Release 1.6 is ``rse_rf`` at this
revision.

Revision 1.5. Software can raise the interrupt without running a job: a
write of CONTROL bit 1 (SOFT_IRQ) sets IRQ_STATUS bit 5 (SOFT), which
IRQ_ENABLE bit 5 enables, and the ID version reads 0x03 (section 5, and the
rows on SOFT in section 6). Release 1.5 implements this revision as a
metal-only change of release 1.4. Releases 1.3 and 1.4 implement revision
1.3, which lacks the software interrupt: there the ID version reads 0x02,
CONTROL bit 1 is ignored, and bit 5 of IRQ_STATUS and IRQ_ENABLE reads as
zero and ignores writes.

Revision 1.3 runs the block at 1.2 GHz (core_clk 833 ps, cfg_clk
1,666 ps), and ``drain_ready`` is registered at its pin, which moves the end
of a drain by one core_clk cycle (section 3). Everything else in it is
unchanged from revision 1.1, which added the saturation status: IRQ_STATUS
and IRQ_ENABLE bit 4 and ID version 0x02 (section 5), and the rows on
SATURATED in section 6. Release 1.2 implements revision 1.2, the same
interface at 1.0 GHz with the drain's end one cycle earlier. Release 1.0 implements
revision 1.0, which lacks the saturation status: there the ID version reads
0x01, bit 4 of IRQ_STATUS and IRQ_ENABLE reads as zero and ignores writes,
and software cannot tell whether a job saturated.

1 Ports
=======

Every port except the clocks is registered inside the block. Only
``drain_valid`` and ``drain_data`` pass logic after their flops, a 2:1
select whose select comes from two flops (section 3). Budgets are
external delays against the mean clock arrival at the registers. In the scan
shift mode every port has a 2.0 ns budget. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 4 fF.

The ports are listed below by interface.

==================  =====  ======  ========  ========  =========================
Port                Dir    Width   Clock     Budget    Description
==================  =====  ======  ========  ========  =========================
core_clk            in     1                           core clock, 1.2 GHz
cfg_clk             in     1                           configuration clock,
                                                       core_clk / 2, aligned
core_rst_n          in     1       core_clk  416.5 ps  core reset, active low
cfg_rst_n           in     1       cfg_clk   833 ps    register reset, active low
fill_valid          in     1       core_clk  400 ps    fill beat valid
fill_ready          out    1       core_clk  400 ps    fill beat accepted
fill_addr           in     10      core_clk  400 ps    {stream, bank, word[7:0]}
fill_data           in     128     core_clk  400 ps    eight Q1.15 operands
drain_valid         out    1       core_clk  450 ps    result word valid
drain_ready         in     1       core_clk  450 ps    result word taken
drain_data          out    64      core_clk  450 ps    result word
s_axil_aw*          in     12      cfg_clk   1000 ps   write address, valid
s_axil_awready      out    1       cfg_clk   1000 ps
s_axil_w*           in     32, 4   cfg_clk   1000 ps   write data, strobes, valid
s_axil_wready       out    1       cfg_clk   1000 ps
s_axil_b*           out    2       cfg_clk   1000 ps   write response, valid
s_axil_bready       in     1       cfg_clk   1000 ps
s_axil_ar*          in     12      cfg_clk   1000 ps   read address, valid
s_axil_arready      out    1       cfg_clk   1000 ps
s_axil_r*           out    32, 2   cfg_clk   1000 ps   read data, response, valid
s_axil_rready       in     1       cfg_clk   1000 ps
done                out    1       core_clk  550 ps    job finished, one cycle
irq                 out    1       core_clk  550 ps    interrupt, level, high
scan_en             in     1       core_clk  2.0 ns    scan shift enable, timed in
                                                       the scan shift mode
scan_in             in     8       core_clk  416.5 ps  scan chain inputs
scan_out            out    8       core_clk  416.5 ps  scan chain outputs
==================  =====  ======  ========  ========  =========================

``scan_en`` must be low in functional use, where the constraints hold it
low, so its budget is that of the scan shift mode. The scan ports are stitched by the
layout flow. ``scan_out`` is low in the RTL, while in the layout each scan
output shows the last flop of its chain in functional use too, so it has
no functional meaning.

2 Operand fill port
===================

A beat transfers on a rising core_clk edge where ``fill_valid`` and
``fill_ready`` are both high. ``fill_addr`` bit 9 selects the stream (0 = A,
1 = B), bit 8 the bank and bits 7:0 the word. The beat's 128 bits are written
to that word, replacing it.

A beat to an operand bank that a job owns (from START acceptance to the end
of the job) is held in a two-entry fill buffer and written when the job ends.
``fill_ready`` is low while the buffer holds a beat and during a core reset,
from the first core_clk edge that samples core_rst_n low, and rises in the
cycle after both have cleared. A beat that transfers on that first edge is
written, or, to the operand bank of a waiting or running job, held and
discarded by the reset. Because ``fill_ready`` is registered, up to two
beats can transfer after the first held beat. Beats to the other bank are
written at once. A beat that transfers before the cycle in
which the core accepts START is written before the job's first read. Held
beats are written one per core_clk cycle on the edges after the one on which
``done`` rises, and a core reset discards those not written by the first edge
on which it acts.

3 Result drain port
===================

A drain started over AXI4-Lite presents COUNT words of the chosen result bank
from word FIRST, in address order, wrapping at 256. A word transfers on a
rising core_clk edge where ``drain_valid`` and ``drain_ready`` are both high,
and ``drain_data`` holds the word while ``drain_valid`` is high and the word
is not taken. The drain streams one word per cycle while ``drain_ready``
stays high. After its last word IRQ_STATUS.DRAIN_DONE is set. A core reset
ends a drain and drops ``drain_valid``.

``drain_ready`` drives one flop and no other logic, so the block learns of
a transfer in the cycle after its edge. The words behind the one shown wait
in a three-word queue (specification, section 2.6), and the word after a
transfer is shown from the transfer edge on, so the lag costs no
throughput.

Release 1.3 registers ``drain_ready``, which ends the drain and sets
DRAIN_DONE one core_clk cycle later than release 1.2 did. The start of a
drain (specification, section 2.6) and its stream are unchanged. The end of
a drain is listed below in core_clk edges, with the edge of the last word's
transfer as edge t.

=============================  ===================================  =====================
Event                          Edge, release 1.3                    Release 1.2
=============================  ===================================  =====================
Drain stops running            t + 1                                t
(STATUS.DRAIN_RUN)
A job waiting for the bank     t + 2                                t + 1
starts running
IRQ_STATUS.DRAIN_DONE set      the cfg_clk edge among t + 2         the cfg_clk edge
                               and t + 3                            among t + 1 and t + 2
=============================  ===================================  =====================

DRAIN_DONE therefore comes on the same cfg_clk edge as in release 1.2 when
edge t is a cfg_clk edge, and one cfg_clk cycle later when it is not. The
drain-start that follows a drain is refused with code 5 up to one core_clk
cycle longer. A core reset that acts on edge t still aborts the drain, and
one that acts on edge t + 1 still lets it complete (section 6).

4 AXI4-Lite slave
=================

The slave has a 12-bit byte address and 32-bit data, without PROT. A write
is accepted when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high:
``s_axil_awready`` and ``s_axil_wready`` then rise together for one cycle.
One write and one read may be outstanding. The write response follows the
handshake after one cfg_clk cycle and is held until ``s_axil_bready``. The
read data follows the address handshake after one cfg_clk cycle and is held
until ``s_axil_rready``. A read and a write in the same cycle are both
accepted, and the read returns the register's value from before the write.
A write takes effect on the cfg_clk edge after its handshake, on which its
response rises, and also when that edge is the first to sample cfg_rst_n low
and the response stays low. A START or drain-start is checked on that edge,
against the state before it.
Read data, the live bits of STATUS included, is the state just before the
cfg_clk edge on which it rises.

WSTRB selects the bytes written to a storage register. START acts when
WSTRB[0] is set and WDATA[0] is 1, SOFT_IRQ when WSTRB[0] is set and
WDATA[1] is 1, and IRQ_STATUS bits clear only with WSTRB[0]. Every write to DRAIN starts a drain with the fields that the
strobes merge in, and a refused drain-start leaves DRAIN as it was. An
address that no register uses, including one whose bits 1:0 are not zero,
reads as zero and ignores writes, with OKAY. The next write is accepted only
after the previous write's response has completed, and the same holds for
reads. A refused START or
drain-start is answered with SLVERR (``bresp`` = 2). While cfg_rst_n is
asserted every ready and valid of the slave is low, from the first cfg_clk
edge that samples it low.

5 Registers
===========

The registers are listed below. Reset values apply after cfg_rst_n. Bits
outside a register's fields read as zero and ignore writes, except DRAIN bits
23:17, which an accepted drain-start writes like the fields and which have no
effect.

======  ============  ======  =====================================  ==========
Offset  Name          Access  Fields                                 Reset
======  ============  ======  =====================================  ==========
0x000   ID            RO      [31:16] 0x5253, [15:8] version 0x03,   0x5253030N
                              [7:0] NUM_QUEUES
0x004   CONTROL       WO      [0] START (write 1),                   0
                              [1] SOFT_IRQ (write 1)
0x008   STATUS        RO      see below                              0
0x00C   IRQ_STATUS    W1C     [0] JOB_DONE, [1] DRAIN_DONE,          0
                              [2] REFUSED, [3] ABORTED,
                              [4] SATURATED, [5] SOFT
0x010   IRQ_ENABLE    RW      [5:0], one for each IRQ_STATUS bit     0
0x014   JOB           RW      [0] OPERAND_BANK, [4] RESULT_BANK,     0
                              [8] EMIT
0x018   LANE_MASK     RW      [7:0], bit l enables lane l            0xFF
0x01C   DRAIN         RW      [7:0] FIRST, [16:8] COUNT, [24] BANK;  0
                              a write starts a drain
0x040   OPA_BASE      RW      [7:0]                                  0
0x044   OPA_STRIDE    RW      [7:0] s0, [15:8] s1, [23:16] s2        0
0x048   OPA_BOUND0    RW      [15:0] n0                              0
0x04C   OPA_BOUND1    RW      [15:0] n1                              0
0x050   OPA_BOUND2    RW      [15:0] n2                              0
0x060   OPB_*         RW      as OPA, at 0x060 to 0x070              0
0x080   RES_*         RW      as OPA, at 0x080 to 0x090              0
0x0A8   REC_BOUND0    RW      [15:0] n0                              0
0x0AC   REC_BOUND1    RW      [15:0] n1                              0
0x0B0   REC_BOUND2    RW      [15:0] n2                              0
======  ============  ======  =====================================  ==========

Strides are taken modulo 256, so a stride of 0xFF steps back by one word.
REC has no base or stride registers, and 0x0A0 and 0x0A4 read as zero.

STATUS shows the live state of the core and the last refusal. An accepted
START reaches the core within four core_clk cycles of its write response,
and JOB_WAITING or JOB_RUNNING rises then. A second START in that window is
still refused with code 3, and the same holds for drains and code 5.

=====  ============  ======================================================
Bits   Field         Meaning
=====  ============  ======================================================
0      JOB_WAITING   a job is accepted and waits for a drain of its bank
1      JOB_RUNNING   a job is running, until the edge on which ``done``
                     rises
2      DRAIN_WAIT    a drain waits for the job that writes its bank
3      DRAIN_RUN     a drain is streaming
4      CORE_RESET    set after the first core_clk edge that samples
                     core_rst_n low, clear after the first that samples it
                     high
11:8   ERROR         code of the last refused START or drain-start
=====  ============  ======================================================

The error codes are listed below.

====  ===============  ==================================================
Code  Name             Cause
====  ===============  ==================================================
0     NONE             no request has been refused since cfg reset
1     BOUND_ZERO       START with a bound of zero
2     QUEUE_CAPACITY   START with n2 > 1 and ceil(n0 * n1 / NUM_QUEUES)
                       above 16
3     JOB_BUSY         START while a job is waiting or running
4     CORE_RESET       START or drain-start while the core is in reset
5     DRAIN_BUSY       drain-start while a drain is waiting or running
6     DRAIN_COUNT      drain-start with COUNT of 0 or above 256
====  ===============  ==================================================

For START the codes rank 4, 3, 1, 2, and for a drain-start 4, 5, 6. A
refusal sets IRQ_STATUS.REFUSED.

SATURATED is set in the cfg_clk cycle in which JOB_DONE is set, when any
result that the job wrote to its result bank was saturated, that is, took
the overflow case of rounding (specification, section 2.4), with EMIT 0 or
1 alike. A job without such a result leaves the bit as it was. The flag
belongs to one job: every accepted START begins a job with it clear, so the
bit reports the jobs that ended since software last cleared it. A job that a
core reset aborts sets ABORTED and never SATURATED, and a job that a cfg
reset found under way sets neither JOB_DONE nor SATURATED. SATURATED is
cleared like the other bits, by a write of 1 to bit 4 with WSTRB[0].

SOFT is set by a write to CONTROL with WSTRB[0] set and WDATA[1] = 1, in
the cfg_clk cycle in which the write takes effect, as an event sets the
other bits. START and SOFT_IRQ act independently in one write: a START that
is refused is still answered with SLVERR, and SOFT is still set. SOFT is
cleared by a write of 1 to bit 5 of IRQ_STATUS with WSTRB[0] and by a cfg
reset. A core reset leaves it as it is. CONTROL reads as zero.

``irq`` is high while any of IRQ_STATUS bits 5:0 is set together with its
IRQ_ENABLE bit. It follows the registers one core_clk cycle later. JOB_DONE,
with SATURATED, is set on the first cfg_clk edge after the edge on which
``done`` rises, and ABORTED on the first cfg_clk edge after the first edge on
which the core reset acts. When the first core_clk edge that samples
core_rst_n low comes at most four core_clk edges after the write response of
an accepted START, or at most two after that of an accepted drain-start,
ABORTED is set on the first cfg_clk edge after that edge instead.

6 Requests that meet on one resource
====================================

The outcomes below hold wherever two requests meet on one address or
resource. Every other pair of requests is independent. A reset acts on the
edge after the first edge that samples it low. From that edge on, the logic
behind it is reset on every edge that follows an edge sampling it low.

======================================  =====================================
Request and what it meets               Outcome
======================================  =====================================
Fill beat to the operand bank of a      held in the fill buffer and written
waiting or running job                  when the job ends; ``fill_ready`` low
                                        while the buffer holds a beat
Fill beat to the other operand bank     written at once
during a job
Drain of the result bank that a         the drain waits until the job ends
waiting or running job writes
START whose result bank is being        accepted and checked; the job waits
drained, or has a drain waiting         until the drain ends
Descriptor, JOB or LANE_MASK write      accepted; used by the next START
during a job
START during a waiting or running job   refused, code 3
Drain-start during a waiting or         refused, code 5; the first drain is
running drain                           unchanged
START or drain-start while the core     refused with SLVERR, code 4
is in reset
START or drain-start in the first       handled as at any other time; the
cycle after a core reset ends           core is out of reset
AXI read and write in the same cycle    both accepted; the read returns the
                                        value from before the write
Write to IRQ_STATUS in the cycle in     the new event's bit stays set
which an event sets a bit
cfg reset during a waiting or running   the job runs to its end and ``done``
job                                     rises; IRQ_STATUS stays clear
cfg reset during a waiting or running   the drain runs to its end;
drain                                   DRAIN_DONE stays clear
Core reset during a job or drain        both end; IRQ_STATUS.ABORTED is set
START accepted in the cycle before a    the job is aborted by the reset, and
core reset acts                         IRQ_STATUS.ABORTED is set
Core reset acting on the edge of a      the job or drain counts as aborted:
job's last result write or a drain's    ``done`` does not rise, DRAIN_DONE
last word transfer                      stays clear and ABORTED is set
Write of 1 to IRQ_STATUS bit 4 in the   SATURATED stays set
cycle in which SATURATED is set
Core reset during a job that has        ABORTED is set; JOB_DONE and
written a saturated result              SATURATED stay clear
Core reset acting on the edge of the    the job is aborted: ABORTED is set,
last result write of a saturating job   SATURATED stays clear
cfg reset during a waiting or running   the job runs to its end and ``done``
job that saturates                      rises; JOB_DONE and SATURATED stay
                                        clear
cfg reset in effect in the cycle in     IRQ_STATUS stays clear, SATURATED
which JOB_DONE and SATURATED would be   included
set
START accepted in the cycle after       the new job begins with its flag
JOB_DONE is set for a saturating job    clear; SATURATED stays set until
                                        software clears it, and the new job
                                        sets it again only if it saturates
CONTROL write of START and SOFT_IRQ     both act: SOFT is set, and the START
together                                is accepted or refused as alone; a
                                        refused one is answered with SLVERR
                                        and also sets REFUSED
SOFT_IRQ write in the cycle in which    both bits are set
an event sets another IRQ_STATUS bit
SOFT_IRQ write while SOFT is set        SOFT stays set
Write of 1 to IRQ_STATUS bit 5 and a    cannot meet, since one write is
SOFT_IRQ write                          accepted at a time
IRQ_STATUS write of 1 to bit 5 with     only the bits written with 1 clear;
other bits                              SOFT clears with them
SOFT_IRQ write or IRQ_STATUS write      no effect on SOFT
with WSTRB[0] low
SOFT_IRQ write while the core is in     SOFT is set; a START in the same
reset                                   write is refused with SLVERR, code 4
Core reset while SOFT is set            SOFT stays set, and ``irq`` stays high
                                        while IRQ_ENABLE bit 5 is set
cfg reset while SOFT is set             SOFT and IRQ_ENABLE bit 5 clear, and
                                        ``irq`` falls
SOFT_IRQ write in the first cycle       handled as at any other time
after a cfg reset ends
IRQ_ENABLE write in the cycle in which  ``irq`` follows both registers one
SOFT is set                             core_clk cycle later
Read of IRQ_STATUS in the cycle of a    returns the value from before the
SOFT_IRQ write                          write, as for any read beside a write
======================================  =====================================
