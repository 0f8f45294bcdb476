.. ==========================================================================
.. spec.rst  Warbler-RSE block specification
.. ==========================================================================

==========================================
Warbler-RSE recurrence stream engine (rse)
==========================================

1 Design
========

The recurrence stream engine computes eight-lane dot products of two operand
streams held in on-block SRAM, adds each dot product to a partial from an
earlier step of the same recurrence, and writes rounded results to a result
bank. One engine serves each of the four DSP coprocessors of the radio SoC.
The block ``rse`` is hardened in ASAP7 as one flat block at 1.2 GHz in the
slow corner (SS, 0.63 V, 100 C), with six SRAM macros and, at NUM_QUEUES = 6,
about 24,000 standard cells after synthesis. The first estimate of 48,000
cells is corrected in section 6.4.

This is revision 1.7 of the specification. The revisions and the releases
that implement them are listed below.

========  ==========================================================  ==========
Revision  Change                                                      Release
========  ==========================================================  ==========
1.0       the block at 1.0 GHz                                        1.0
1.1       saturation status (sections 2.4, 4.2 and 4.3, and the       1.1
          interface specification's sections 5 and 6)
1.2       clock schedule of the descriptor registers (section 4.1)    1.2
          and a maximum fanout (section 6.1), at 1.0 GHz
1.3       the 1.2 GHz speed grade (section 6.1) with the abstract,    1.3
          loop latency L = 8 and cycle behaviour of 1.1, except that
          ``drain_ready`` is registered at its pin, which ends a
          drain one cycle later (section 2.6), and the targets of
          section 6.3
1.4       a pool of spare cells for metal-only changes (section 7),   1.4
          nothing else
1.5       a software-set interrupt and the ID version 0x03            1.5
          (interface specification, sections 5 and 6), as a
          metal-only change on the spare cells of release 1.4
          (section 8)
1.6       the derivative ``rse_rf``, which holds the recurrence       1.6
          queues in a register file macro (section 9) and has the
          function of revision 1.5
1.7       ``fill_ready`` and the AXI4-Lite readies and valids low     1.4.1,
          from the first edge of a reset (section 4.3), as a          1.5.1,
          metal-only change on the spare cells of releases 1.4, 1.5   1.6.1
          and 1.6 (section 10)
========  ==========================================================  ==========

Release 1.1 is an engineering change on the layout of release 1.0, and
release 1.5 one on the layout of release 1.4. Release 1.2 is the 1.0 GHz
part. Release 1.6 is a layout of its own, beside releases 1.4 and 1.5,
which it leaves unchanged. Releases 1.4.1, 1.5.1 and 1.6.1 are one
engineering change on the layouts of releases 1.4, 1.5 and 1.6, and are
the levels ``rse``, ``rse_eco2`` and ``rse_rf`` of the hand-off.

Software loads descriptors and the lane mask over AXI4-Lite, fills the
operand banks over the fill port, writes START, and reads the results over
the drain port once ``done`` has risen. Ports, registers and the outcome of
requests that meet on one resource are specified in the interface
specification. The integration notes give the hand-off views and the
conditions of use.

The main sizes are listed below.

=============================  ===========================================
Item                           Value
=============================  ===========================================
Lanes                          8, signed Q1.15 x Q1.15, 32-bit products
Dot product                    35 bits, exact
Partial and accumulator        48 bits, two's complement, wrapping
Results                        rounded half to even to 15 fraction bits,
                               saturated to signed 32 bits
Recurrence queues              NUM_QUEUES (2 to 6) of 16 entries x 48 bits
Loop latency L                 8 cycles
Operand banks                  2 streams x 2 banks of 256 x 128 bits
Result banks                   2 banks of 256 x 64 bits
Clocks                         core_clk 1.2 GHz, cfg_clk 600 MHz
=============================  ===========================================

2 Function
==========

2.1 Jobs and steps
------------------

A job runs N steps, at most one per core_clk cycle. Each step reads word a
from the job's operand bank of stream A and word b from the same bank of
stream B. A word holds eight signed Q1.15 operands, lane l in bits
16l+15 to 16l. The step forms

    dot(t) = sum over enabled lanes l of a[l] * b[l]

where each product is an exact 32-bit Q2.30 value and the sum is an exact
35-bit value. A disabled lane contributes zero.

2.2 Iterators
-------------

Four affine iterators step through three nested loop levels. Iterators OPA,
OPB and RES each have a base, three strides and three bounds, and give the
value

    v = (base + s0*i0 + s1*i1 + s2*i2) mod 256

with i0 innermost, 0 <= ik < nk and each bound nk from 1 to 65535. Values are
formed by adding strides, never by multiplying. OPA and OPB give the operand
word addresses of streams A and B and advance once per issued step. RES gives
the result word address and advances once per result word written. Each of
them wraps on its own bounds, so after n0*n1*n2 advances it starts again at
its base.

The recurrence iterator REC has three bounds and defines the job:

    N    = n0 * n1 * n2        steps
    pass = i2                  (0 to n2 - 1)
    slot = i0 + n0 * i1        position within the pass (0 to D - 1)
    D    = n0 * n1             dependence distance

The recurrence index of a step is its slot. REC has no base or strides,
because the queue that holds a partial is chosen by slot, and any other
index could match a step that does not depend on it or miss one that does.

2.3 Recurrence
--------------

The partial of step t is

    p(t) = dot(t) + in(t)          (48 bits, wrapping)

where in(t) is zero in pass 0 and otherwise the head popped from queue
q = slot mod NUM_QUEUES. In every pass but the last, p(t) is pushed to queue
q. Each queue therefore holds the partials of its slots for one pass, in slot
order, and never more than ceil(D / NUM_QUEUES) of them.

2.4 Results
-----------

The job's EMIT bit selects which partials become results: those of the last
pass (EMIT = 0, accumulation across passes, D results) or every partial
(EMIT = 1, a running recurrence, N results). A result is p(t) taken as a
value with 30 fraction bits, rounded half to even to 15 fraction bits and
saturated to the signed 32-bit range:

    r = sat32( round_half_even( p(t) / 2^15 ) )

Results are packed in emission order, even results in bits 31:0 and odd ones
in bits 63:32 of a result word. A word is written to the result bank at the
RES address when it is full or, for the last result of an odd count, with a
zero upper half. ``done`` is high for the core_clk cycle after the edge that
writes the job's last result word.

A job saturates when any result that it writes to its result bank takes
the overflow case of sat32, whatever its EMIT bit. Partials that are not
emitted never count. The job's saturation is reported by
IRQ_STATUS.SATURATED, which is set together with JOB_DONE (interface
specification, section 5). The flag is cleared when the core takes the job's
START, so it always describes one job. The reference model gives it for each
job as ``saturated``.

With bounds of 16 bits every limit of the arithmetic is reachable. Eight
products of -1.0 by -1.0 add 2^33 per pass, so positive saturation is
reached from 8,192 passes and the 48-bit wrap from 16,384 passes. Eight
products of -1.0 by 1 - 2^-15 subtract slightly less than 2^33 per pass, so
negative saturation is reached from 8,193 passes.

2.5 START
---------

The descriptors are the four iterators, the JOB register (operand bank,
result bank, EMIT) and the lane mask. They are checked and copied into
shadow registers when START is accepted, so later register writes take
effect at the next START. START is refused when:

- the core is in reset (error code 4),
- a job is waiting or running (error code 3),
- any of the twelve bounds is zero (error code 1),
- n2 > 1 and ceil(n0 * n1 / NUM_QUEUES) > 16, because the queues would
  overflow (error code 2).

The first cause in this list that applies gives the code. A refused START
starts nothing and is answered with SLVERR.

An accepted job waits while a drain of its result bank is waiting or
running, and then runs. From its acceptance until it ends the job owns its
operand bank in both streams and its result bank. A job ends on the edge on
which ``done`` rises, or on the first edge on which a core reset acts.

2.6 Drain
---------

A write to the DRAIN register starts a drain of COUNT words (1 to 256) of
one result bank from word FIRST, in address order and wrapping at 256. The
drain waits while a job that writes that bank is waiting or running. It is
refused with SLVERR while the core is in reset (code 4), while another drain
is waiting or running (code 5), or when COUNT is 0 or above 256 (code 6).

When no job that writes the bank is waiting or running, ``drain_valid``
rises on the fourth rising core_clk edge after the edge on which
``s_axil_bvalid`` rises for the accepted drain-start write, whatever the
level of ``drain_ready``. The reference model gives the same latency as
DRAIN_START_CYCLES.

``drain_ready`` is registered once and read by nothing but that flop, so
the drain engine learns whether a word was taken in the cycle after the
transfer. The engine reads the result bank ahead of the port into a queue
of three 64-bit entries, each behind its own clock gate. Entry 0 holds the
word shown in the previous cycle, and entries 1 and 2 the words after it in
order. The port shows entry 1 when the registered ready shows that the word
of entry 0 was taken, or when entry 0 is empty, and entry 0 otherwise.
``drain_valid`` and ``drain_data`` thus come from flops through one 2:1
select, and every register of the drain is loaded from registered signals
alone. The word count and the end of the drain follow the registered
transfer, so the drain ends one cycle after its last transfer.

A read is issued only while the queue can hold its word even if the word
shown now is not taken. Three entries are the fewest that keep one word per
cycle. A read issued while a word is shown needs room for that word, for the
word read in the cycle before and for its own, since the engine learns only
in the next cycle whether the shown word left. In a stream, entry 0 holds
the word just taken, entry 1 the word shown and one read is in flight, so a
read is issued in every cycle.

3 Pipeline
==========

3.1 Stages
----------

A step passes the stages below. The stage names are used throughout the
RTL.

======  =====  ==========================================================
Stage   Cycle  Work
======  =====  ==========================================================
C       0      next step's slot compared with the in-flight tags, issue
               decision registered
I       1      iterators step, SRAM addresses and read enables applied
R       2      SRAM data, bank select, operand isolation, operand
               registers
M1      3      radix-4 Booth recoding, partial products
M2      4      compressor tree to carry-save form
M3      5      carry-propagate add, 32-bit product register
T1      6      adder tree of eight products to carry-save form
T2      7      carry-propagate add, 35-bit dot product register
A       8      queue head select, zeroing in pass 0, 48-bit add (the
               re-injection step)
W       9      push to the queue, or round and saturate
P       10     pairing of results into words
S       11     result bank write at the RES address
======  =====  ==========================================================

The back end from R onwards never stalls. A step that is not issued leaves
a bubble, and every lane stage loads only when the valid bit of the step
entering it is set.

3.2 Hazard comparator
---------------------

Each step from I to T2 carries a tag: a valid bit set when the step will push
its partial, and the low seven bits of its slot. In stage C the next step is
held back while it pops a queue (pass > 0) and any valid tag equals its slot.
A queue is pushed only while D <= 16 * NUM_QUEUES <= 96, so seven bits hold
every slot and only a true dependence can match.

A producer issued from C in cycle c is in I to T2 during cycles c+1 to c+7
and reaches A in cycle c+8. Its consumer is decided in cycle c+8 at the
earliest and reaches A in cycle c+16, while the producer's partial is pushed
at the end of W in cycle c+9. The loop latency is therefore L = 8 cycles from
the issue of a step to the earliest issue of a step that uses its partial.
There is no bypass from the accumulator to its input. A dependence of
distance D >= 8 never stalls, and a lone distance-1 recurrence gives one
result every 8 cycles. The path from the SRAM read in I to the re-entry at A
is 8 cycles, within the 10 that the queues and comparator are sized for.

3.3 Stall distribution
----------------------

The issue decision is registered in C and used in I. The iterators, each SRAM
read enable and the first lane stage's clock gate have their own copy of that
register. SRAM read data is used only in the cycle after an enabled read.

3.4 Lane flush
--------------

A disabled lane has its 32 multiplier input bits forced to zero at R. Its
stages load only with the job's first issued step, which carries zeros
through the lane to its product register. The flush is timed from that
step, not from START, so that a job which waits for a drain still clears a
product left by the previous job.

3.5 Queues
----------

Each queue is a FIFO of 16 flop entries of 48 bits, with a registered head so
that stage A selects among NUM_QUEUES registers. A queue entry loads only on
its own push, through its own clock gate. Consecutive pops of one queue occur
when D mod NUM_QUEUES = 1, so the head is reloaded in one cycle.

3.6 Throughput
--------------

From loaded banks, a job with D >= 8 issues one step per cycle and performs
eight multiply-accumulates per cycle. The figure ``macs_per_cycle`` is eight
times the steps over the core_clk cycles from the START write to ``done``.
For 4,096 steps the fixed overhead of about 20 cycles gives 7.96. The figure
``lone_cycles_per_result`` is the cycles from START to ``done`` over the
results for n0 = n1 = 1, EMIT = 1 and at least 64 steps. It is 8 plus the
overhead shared over the results.

4 Clocks and resets
===================

4.1 Clocks
----------

cfg_clk is a synchronous divide-by-two of core_clk made outside the block. It
arrives on its own port with rising edges aligned to core_clk. Both clocks
are created on their ports and timed together, and every path between them
is timed in one core_clk period, so no synchronizer is used. The AXI4-Lite
registers, shadow descriptors and their handshakes run on cfg_clk. All other
logic, including ``done`` and ``irq``, runs on core_clk.

A request from cfg_clk to core_clk is a flop held for one cfg_clk cycle, which
core_clk samples on two edges. The core takes its rising edge, compared with
a copy that has no reset, so that a reset ending in the middle of a request
does not start it. An event from core_clk to cfg_clk is a flop held for two
core_clk cycles, which exactly one cfg_clk edge samples.

The two trees are balanced at their register means. The descriptor loads
launch from the shadow registers on cfg_clk and are captured by the
iterators and REC on core_clk at the same edge, so the spread inside the
trees decides their hold. The clock gate of the shadow registers and the
gate above the registers that load them therefore take a delay buffer
ahead of their clock pins, which moves both sets of registers later by
the same amount. The loads then meet hold without buffers, and the hold
repair moves onto the write data into those registers, ahead of its
fan-out. The delay is bounded by setup of the loads at SS and by cfg_clk's
insertion limit. No hold exception is used, since a scan capture cycle
launches and captures at one edge from any loaded state.

4.2 Clock gating
----------------

Flops are gated in two levels. Root gates near the tree root serve each
lane, the adder tree and accumulator, each queue, the iterators, the shadow
descriptors, the fill path, and the drain and result path. Each root gate's
enable comes straight from a flop computed one cycle ahead, because the
gate's clock arrives about 200 ps before the leaves. Second-level gates below
them serve each lane stage, each queue entry and head, each iterator level
and each descriptor register. The fill and AXI input registers sit behind
leaf gates enabled by their port valids, so they do not clock in idle.
Control, the issue registers, the stage valid bits, the comparator tags,
the handshakes and the registered ``drain_ready`` run free, and stay under
8% of the flops.

Clock activity sets the power targets, so each gate's enable is part of the
function. A gate passes a clock edge exactly in the cycles listed below, and
in every cycle of a registered reset of its clock domain, since the
registered reset is ORed into every enable so that a synchronous reset
reaches every gated flop. Every gate takes ``scan_en`` on its test input,
which is low in functional use.

======================  ======================================================
Gate                    Passes an edge in a cycle where
======================  ======================================================
Lane root (each lane)   the lane loaded one of its stages I to M2 in the
                        previous cycle
Lane stage R, M1, M2,   a valid step enters the stage, and the lane is enabled
M3 (each lane)          or the step is the job's first issued step
Stage tags R to W       a valid step enters the stage
Adder tree root         a valid step was in M3, T1 or T2 in the previous cycle
Tree T1, T2 registers   a valid step enters the stage
Accumulator select, A   a valid step enters the stage
Queue root (each)       the queue is pushed or popped
Queue entry i           the queue is pushed while its write pointer is i
Queue head              the queue is popped while it holds another entry or is
                        pushed in the same cycle, or it is pushed while empty
Iterators root          a job is waiting or running
Iterator level 0        the iterator loads at START or steps (OPA and OPB
(OPA, OPB, RES)         with each issued step, RES with each result word)
Iterator level 1        it loads, or it steps while level 0 is at its last
                        count
Iterator level 2        it loads, or it steps while levels 0 and 1 are both
                        at their last count
REC level 0             START is accepted or a step is issued
REC level 1             START is accepted, or a step is issued while level 0
                        is at its last count
REC level 2             START is accepted, or a step is issued while levels 0
                        and 1 are both at their last count
Result root             an emitting step was in A or W in the previous cycle
Result rounding (W)     an emitting step is in W
Result word, low half   an even result is paired
Result word, high half  an odd result is paired, or the job's last result is
                        even
Drain root              a drain is waiting or running, up to the cycle after
                        its last transfer
Drain queue entry 0     entry 1 holds a word, and the word shown in the
                        previous cycle was taken or none was shown
Drain queue entry 1     a word arrives from the bank and does not go to
                        entry 2, or entry 2 holds a word and the word shown
                        in the previous cycle was taken
Drain queue entry 2     a word arrives from the bank, and the word shown in
                        the previous cycle was not taken
Fill input              a fill beat transfers
Fill holding register   a beat is in the fill input register
Fill buffer entry k     a held beat is pushed into entry k
AXI AW, W, AR inputs    the port's valid is high
Register file root      an AXI write is pending
Each storage register   an AXI write to its address is pending
DRAIN register          a drain-start is accepted
Shadow descriptors      START is accepted
AXI read data           an AXI read is pending
======================  ======================================================

Revision 1.1 adds four flops outside this table, and leaves every gate as
listed. The job's saturation flag sits beside the result stage and runs free
on core_clk. It must see both its set, by a valid result with overflow in W,
and its clear in the cycle after the core accepts START, and the result
stage's gates pass no edge in that cycle. The saturation event, which
crosses to the register file with the job-done event and is stretched like
it to two core_clk cycles, runs free on core_clk. IRQ_STATUS[4] runs free on
cfg_clk like bits 3:0, and IRQ_ENABLE[4] sits behind the IRQ_ENABLE
register's gate.

Revision 1.5 adds two more flops in the same way. IRQ_STATUS[5] (SOFT)
runs free on cfg_clk, and IRQ_ENABLE[5] sits behind the IRQ_ENABLE
register's gate, so that its write and the registered cfg reset reach it.

4.3 Resets
----------

Both resets are synchronous and active low, and each is registered once on
its own clock before use. Each can be asserted alone, with the effects below.

==========  ==========================================  ==================
Reset       Effect                                      Minimum length
==========  ==========================================  ==================
core_rst_n  aborts a waiting or running job and drain,  2 core_clk cycles
            clears valids, iterators, queue pointers
            and the fill buffer, holds ``fill_ready``
            low from the first edge that samples it
            low, and ``drain_valid`` low. Registers
            keep their values; IRQ_STATUS.ABORTED is
            set if a job or drain was aborted. The
            job's saturation flag is cleared, and an
            aborted job never sets SATURATED.
cfg_rst_n   resets the registers and IRQ state, holds   2 cfg_clk cycles
            every AXI ready and valid low from the
            first edge that samples it low, and drives
            ``irq`` low. A waiting or running job and
            drain finish, and ``done`` still rises.
            SOFT and IRQ_ENABLE[5] are cleared; a core
            reset leaves them as they are.
both        power-up state                              2 cfg_clk cycles
==========  ==========================================  ==================

``fill_ready`` and the AXI handshake flops take the reset pin as well as
its registered copy, which reaches the logic behind them one edge later.
They fall on the first edge that samples the reset low, so no transfer
completes on the edge where the registered reset clears that logic.

The core reset must last two core_clk cycles so that a cfg_clk edge sees it
and refuses a START or drain-start that would otherwise be lost. The cfg
reset must last two cfg_clk cycles, which clears the AXI handshake and the
registered reset copy used by ``irq``. SRAM contents are kept through both.
After scan shift both resets are applied before functional use.

5 Floorplan
===========

The outline is a rectangle with height to width of 1.5:1, derived from the
synthesized netlist at the chosen NUM_QUEUES and fixed at RTL freeze. It is
sized for 54% starting utilization, which is the area of the synthesized
netlist's cells, the taps and the macros over the core area. Scan flops,
repair and hold buffers and the clock tree are added later, so the placed
utilization is higher. The floorplan check reports the placed figure beside
the starting one, and the routed layout reaches about 60% before fill. The
sizes are listed in section 6.4.

The macros are four fakeram_256x128 (16.72 x 84 um) and two fakeram_256x64
(16.72 x 42 um). Their signal pins lie on M4 along one vertical edge and M1
to M4 are obstructed, so they stay upright, face the logic with their pin
edge and are crossed on M5 to M7. Of these, M6 is the only horizontal layer,
which sets the arrangement below.

The macros stand in three columns from the west edge. The result pair lies
at the west edge beside the drain pins, flush with the north edge, and faces
east into a 20 um channel. The stream A pair faces east and the stream B
pair faces west, into a 26 um channel that they share, so that the operand
registers and lanes there read both streams without crossing a column. Each
operand pair is split, one macro at the north edge and one at the south
edge. The corridor between them is 8.88 um, the 11 um that the core height
leaves less the snap of the macro origins to the 2.16 um grid. Fill and
drain pins are on the west edge, AXI4-Lite, ``done``, ``irq`` and the
clocks on the north edge, and scan on the south edge.

Only the macros, pins and grid are fixed. The units are placed by timing and
wire length without fences, and they settle as listed below (run R009, the
middle 80% of each unit's cells).

==============================  ==================  ==================
Unit                            x (um)              y (um)
==============================  ==================  ==================
Lanes                           67 to 117           12 to 108
Adder tree                      105 to 112          52 to 70
Queues                          13 to 74            48 to 126
Accumulator                     23 to 72            75 to 95
Result path                     21 to 32            93 to 125
Drain                           22 to 31            138 to 179
Fill                            3 to 34             51 to 84
Registers, iterators, issue     59 to 110           140 to 180
==============================  ==================  ==================

The lanes fill the shared channel and the strip east of the stream B
column in the southern two thirds, with the adder tree beside them. The
queues and the accumulator sit at mid-height on both sides of the stream A
column, between the result path and the lanes, so the partial and head
buses cross that column. About 820 nets cross the middle line of the
stream A column: about 320 over each macro on M6, the only horizontal
layer there, and about 180 through the corridor on M2, M4 and M6. Most are
queue and accumulator nets. The fill write data to the four operand macros
crosses over the south macro, beside the fill path in the south-west
corner. The result path and the drain stay west of the stream A column,
beside the result pair, so the result write data crosses no column. Run
R009 gives the counts by band and layer.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
rails, M5 straps every 5.4 um and M6 straps every 10.8 um that reach the
macros' M4 supply pins, and an M8 and M9 mesh whose top stripes are the
block's supply pins. The M6 straps are sparser to avoid local overflow. At
5.4 um the gcell edges at the macro pin edges overflowed by one track (run
R004), although only about 17% of M6 over a column is used. At 10.8 um the
M5 stubs over a macro at the north or south core edge are fed from one side,
which gives about 2.5 mV of drop under an operand macro and 3.0 mV under a
result macro, against about 0.6 mV at 5.4 um. Static drop is at most 3% per
rail (21 mV at TT, 0.7 V), with 2.0 mW for each 256x128 macro and 1.2 mW for
each 256x64 macro.

6 Budgets and margins
=====================

6.1 Timing
----------

The speed grade is 1.2 GHz, the coprocessor clock of the SoC's faster
variant. core_clk has a period of 833 ps at SS, and cfg_clk, its synchronous
divide-by-two, 1,666 ps with rising edges aligned. The port budgets stay in
picoseconds (fill 400 ps, drain 450 ps, AXI4-Lite 1.0 ns, done and irq
550 ps, minimum delays 0), because they are the neighbours' own
clock-to-output and wire, which a faster clock does not shorten. The resets
and the scan ports keep half their clock, 416.5 ps on core_clk and 833 ps
for cfg_rst_n. The uncertainties (30 and 60 ps for setup, 10 ps for hold),
the insertion limits, the derates, the shift mode at 200 MHz and the fanout
limit are those of release 1.2. The grade's constraints thus cover those
of 1.0 GHz, with the same budgets in a shorter period and hold checks that
do not depend on the period, so a layout closed at 833 ps also serves
1.0 GHz.

A core_clk path at SS has 833 ps less 30 ps of uncertainty, with 5% derate
on cells and nets and 10% on the SRAMs. The SRAM read stage R starts with
the macro's 218 ps clock-to-output (240 ps with derate) and leaves about
480 ps for the bank select, isolation and register setup. The re-injection
step A stays one cycle, with the select of registered one-hot heads, the
pass-0 zeroing and the 48-bit add together, and no stage is added before
it, so L stays 8. A root gate's enable keeps about 133 ps after its flop,
because its clock arrives about 200 ps before the leaves. ``drain_ready``
has 833 ps less its 450 ps budget and the uncertainty, 353 ps, from which
the early clock of the drain's gated registers is also taken, so it drives
one register beside its pin (section 2.6). Cells are taken in LVT or RVT
first, and SLVT only where these miss.

Every net of both modes is limited to a fanout of 90. The kit's Liberty
sets no fanout limit, only a 320 ps slew limit, which a BUFx4 reaches at
87 fF at SS. At 0.95 fF a load, the 90th percentile of the routed nets
with 16 or more loads, that is 92 loads. The routed layout's largest
fanout is 63 on a signal net and 36 on a clock net, so the limit costs no
repair. The limit rests on the kit's slew limit and the buffer's drive,
not on the period, so it holds at the grade (R018 gives the largest
fanouts of the layout at 833 ps).

6.2 Sizes derived
-----------------

===========================  ============================================
Size                         Derivation
===========================  ============================================
Dot product, 35 bits         eight products of magnitude at most 2^30
Accumulator, 48 bits         the wrap is reached from 16,384 passes
Queue depth, 16              ceil(D / NUM_QUEUES) <= 16 by the START check
Tag, 7 bits                  pushing slots are below 16 * 6 = 96 < 128
Tags, 7 (I to T2)            L = 8 with the decision cycle
Fill buffer, 2 entries       ``fill_ready`` is registered, so two beats can
                             arrive after the first held one
Drain output queue, 3        a word shown, the word read the cycle before
                             and the word read now, since the registered
                             ``drain_ready`` tells one cycle late whether
                             the word shown left
Minimum core reset, 2        one cfg_clk edge must see it
===========================  ============================================

6.3 Power
---------

Idle power (root clock, free-running flops and leakage) must stay under 12%
of full-load power, and the two-lane run under 50%. Everything that scales
with the lane count (the lanes, their operand registers and clock branches,
and the first tree level) must therefore carry at least two thirds of
full-load power. At least 92% of the flops sit behind clock gates.

Release 1.3 keeps these ratios at 1.2 GHz and must also meet the targets
below, set against release 1.2 before any layout at the grade was routed.
Power is at TT from the testbench's workloads run at the grade's clock
(``+period_ns=0.833``), so that the activity matches the constraints, and
is an estimate, because it rests on the SRAM views.

=============================  ========================  ==========================
Figure                         Release 1.2 (R015)        Release 1.3 target
=============================  ========================  ==========================
core_clk period at SS          1,000 ps                  833 ps, both modes signed
                                                         off
Full-load power, TT            13.05 mW at 1.0 GHz       at most 16.4 mW at 1.2 GHz
                               (13.05 pJ a cycle)        (13.67 pJ a cycle)
Standard-cell area             5,406.7 um2               at most 5,700 um2
Hold buffers and delay cells   410                       at most 1,240
=============================  ========================  ==========================

Release 1.2 spends 8.78 mW in the lanes and 4.27 mW outside them at
1.0 GHz, 10.54 and 5.12 mW scaled to 1.2 GHz. A lane share of two thirds
allows at most half the lane power outside, 5.27 mW, so speed fixes
outside the lanes may add at most 0.15 mW plus half of what the lanes
gain, and are paid for by recovery outside the lanes. Release 1.2's own
target of 12.76 mW at 1.0 GHz, which it missed, belongs to that release.

6.4 Size and outline
--------------------

The planned size is about 24,000 standard cells after synthesis at
NUM_QUEUES = 6. The first estimate was 48,000 cells (41,000 at four queues),
which expected larger lanes and queues than synthesis builds, and the
planned size is corrected to the synthesized count. Nothing is padded to
reach a size. The cell ceiling is twice the planned size, because synthesis
settings alone move the count by about half. The core and die were fixed
at RTL freeze from the starting utilization and the aspect of section 5,
and the die area ceiling holds them there.

The sizes are listed below.

=========================  ================================================
Item                       Value
=========================  ================================================
Standard cells, planned    about 24,000 after synthesis at NUM_QUEUES = 6
Standard cells, ceiling    48,000
Starting utilization       54%
Height to width            1.5:1
Core                       119.34 x 179.01 um
Die to core margin         2.16 um east and west, 3.24 um north and south
Die                        123.66 x 185.49 um (22,937.7 um2)
Die area, ceiling          22,938 um2
=========================  ================================================

7 Spare cells
=============

7.1 Pool
--------

Release 1.4 adds a pool of spare cells to the base layers, so that a later
functional change can be made in the metal and via layers alone. The spares
are LVT, because a metal-only change cannot change a threshold, and an RVT
gate costs 25 to 40 ps on a lane path against the lanes' margin of about
10 ps at 833 ps. They stand in groups, each with its own tie-low cell, whose
output holds every spare input low. A change frees an input by cutting the
metal beside it, and a combinational output is left open until a change
uses it.

Each group holds the cells listed below. The mix was checked against the
netlist patch of release 1.1, whose 52 cells are counted by kind in run
R020. Twelve of its 48 gates were NOR3, which two-input gates build only
in pairs, so the group gains a NOR3 beside the eleven cells first planned.
A NOR3 on the QN outputs of the scan flops also gives a three-input AND of
their values.

==============================  ==================================  =======
Kind (instance suffix)          Cell                                Count
==============================  ==================================  =======
Scan flop (``flop``)            SDFHx1_ASAP7_75t_L                  1
Inverter (``inv``)              INVx1_ASAP7_75t_L                   1
Buffer (``buf``)                BUFx2_ASAP7_75t_L                   1
NAND2 (``nand2_1``, ``_2``)     NAND2x1_ASAP7_75t_L                 2
NOR2 (``nor2_1``, ``_2``)       NOR2x1_ASAP7_75t_L                  2
NOR3 (``nor3``)                 NOR3x1_ASAP7_75t_L                  1
AOI22 (``aoi22``)               AOI22x1_ASAP7_75t_L                 1
OAI22 (``oai22``)               OAI22x1_ASAP7_75t_L                 1
XOR2 (``xor2``)                 XOR2x1_ASAP7_75t_L                  1
AO22 (``ao22``)                 AO22x1_ASAP7_75t_L                  1
Tie-low (``tielo``)             TIELOx1_ASAP7_75t_L                 1
==============================  ==================================  =======

An instance is named ``spare_g``, the group number in three digits and the
kind, for example ``spare_g017_nand2_1`` and ``spare_g017_tielo``. The
spare flop is the scan swap's kind, so that a register added later can be
stitched into a chain in metal. Its data, scan-in and scan-enable pins are
tied low, and its clock pin is a sink of the leaf that clocks most flops
around the group, behind the same clock gate or free-running, so that the
spare stops with the logic beside it (cfg_clk in the register file,
core_clk elsewhere). A clock pin without a clock would leave the register
unclocked in timing. A change that uses the flop may move its clock pin to
another leaf. On free-running core_clk throughout, as first planned, the
spare flops took branches of their own into the gated regions and cost
0.45 mW at full load, three times the estimate, which left the lanes under
two thirds of full-load power (run R021). The spare flops are in no scan
chain, so the chains keep 1,155 to 1,156 flops.

7.2 Count and spread
--------------------

The count follows from reach, measured on the placement of release 1.3.
Every flop of the design has a group centre within 12 um (Manhattan
distance from the flop's origin), and every lane flop one within 8 um,
since a change on a lane path has the least slack to pay for wire. Every
unit (register file and control, drain and result path, queues and
accumulator, lanes, iterators, fill port) holds at least two groups, a
group counting for the unit of most flops within 8 um of its centre. A
group keeps 3 um clear of the macros' pin edges and of the port regions
(the pin runs of each edge, 5 um into the core), where a change finds no
free tracks, and none stands in the empty south-west corner under the
result pair. A group fills at most two rows.

The points were chosen by a greedy cover of the flops, planned 1 um inside
each reach to allow for legalisation, and are committed with the layout
settings. The lane flops set most of the count: those along the pin edges
of the shared channel lie 2 to 3 um from it, so a group 3 um off the edge
reaches only about 5 um along the channel. The figures below are the
targets of the pool, which the spare check of the own checks holds the
layout to.

==============================  ==========================================
Figure                          Release 1.4 target
==============================  ==========================================
Groups                          127, at the committed points
Cells                           1,651 (13 a group), 207.4 um2
Reach, lane flops               at most 8 um to a group centre
Reach, other flops              at most 12 um
Groups in each unit             at least 2
Rows a group spans              at most 2
Clearance                       3 um from macro pin edges and port regions
==============================  ==========================================

7.3 Cost and targets
--------------------

The spares join the layout after the scan stitch and before detailed
placement. Their area counts against the standard-cell area, and the spare
flops' clock pins (an estimated 0.15 mW at 1.2 GHz) and every spare's
leakage count in power. The targets of release 1.3 (section 6.3) hold for
release 1.4 unchanged: SIGNOFF PASS at 833 ps in both modes at SS and FF,
full-load power at most 16.4 mW at 1.2 GHz, standard-cell area at most
5,700 um2 with the spares, hold buffers and delay cells at most 1,240,
insertion delay at most 350 ps on core_clk and 420 ps on cfg_clk with the
spare sinks, and every ratio of section 6.3. The checks count spares as
follows. The gated-flop share counts the spare flops as flops that no gate
serves, and gives the share without them beside it. The SLVT share and the
area count every spare, the hold-cell count leaves them out, and the
synthesized cell count does not change, since the spares join in layout.

8 Engineering change 2
======================

8.1 Change
----------

Release 1.5 adds a software-set interrupt, so that driver bring-up and the
SoC's interrupt controller can raise ``irq`` without running a job. CONTROL
bit 1 sets IRQ_STATUS bit 5, IRQ_ENABLE bit 5 enables it, and ID[15:8]
reads 0x03 (interface specification, revision 1.5). Nothing else changes
in function, cycle behaviour, timing budgets, outline, pins or base layers.

The change is made in metal alone on the routed database of release 1.4,
using spare cells only. The RTL, model and testbench changes are patches
applied to a copy, and the 1.4 sources and scripts still rebuild the 1.4
database and views exactly. The patched RTL, synthesized by the release's
script, is the reference for equivalence.

8.2 Logic
---------

The register file gains the terms below. Every register is read through its
scan flop's QN, so each term is built on complemented values, and a new flop
holds the RTL value on D and gives its complement on QN.

==========================  ================================================
Term                        Function
==========================  ================================================
SOFT set                    write pending to CONTROL, WSTRB[0] and WDATA[1]
SOFT clear                  write pending to IRQ_STATUS, WSTRB[0] and WDATA[5]
IRQ_STATUS[5] next          not cfg reset, and set, or held and not cleared
IRQ_ENABLE[5] next          not cfg reset, and WDATA[5] with WSTRB[0], or
                            held without it
``irq`` pending             the 1.4 term, or IRQ_STATUS[5] and IRQ_ENABLE[5]
Read data bit 5             the 1.4 term, or bit 5 of the addressed register
                            for IRQ_STATUS and IRQ_ENABLE
Read data bit 8             the 1.4 term, or the ID address
==========================  ================================================

The write data and strobe are taken from the nets after their existing hold
cells, since the pool has no delay cell. Both new flops join a cfg_clk
section of a scan chain in metal, between two cfg_clk flops, so no lockup
latch is needed. A gate whose output the change replaces has its output
cut and its inputs moved to the nearest tie net, so that no dead input
loads a live net.

8.3 Masks
---------

The change may re-spin the masks of M1 to M5 and V1 to V4 alone. Every net
that the change does not touch keeps its wiring exactly, and the touched
nets are routed on M2 to M5. A touched net whose 1.4 wiring reaches V5 or
above keeps that wiring. A pin that it loses is cut from it below M5,
together with the wire that led only there, and where that wire rose to M5
or above, the part from M5 up stays in place as a dead end. A pin that it
gains is reached by a branch on M2 to M5 from the nearest pin already on
the net. Fill, cells and their places do not change.

8.4 Targets
-----------

The targets of release 1.5 were set before the first routed run of the
change. They are those of release 1.4 on the changed layout.

==============================  ==========================================
Figure                          Release 1.5 target
==============================  ==========================================
Sign-off                        SIGNOFF PASS at 833 ps, both modes, SS and
                                FF
Layers kept from release 1.4    V5, M6, V6, M7, V7, M8, V8 and M9
Rerouted nets                   the touched nets of the patch and a margin
                                of 10% for mends, counted before the route
Full-load power                 at most 16.4 mW at 1.2 GHz (TT, estimate)
Standard-cell area              at most 5,700 um2
Hold buffers and delay cells    at most 1,240
Insertion delay                 at most 350 ps (core_clk), 420 ps (cfg_clk)
Idle, two lanes, lane share     at most 12%, at most 50%, at least 66.7%
Gated flops, SLVT, IR drop      at least 92%, at most 25%, at most 3%
Own checks                      scan shift through all eight chains with
                                their new lengths, four-state reset,
                                spare pool, floorplan
==============================  ==========================================

9 Derivative rse_rf
===================

9.1 Part
--------

The derivative ``rse_rf`` has the function of revision 1.5 with the
recurrence queues held in one two-port register file macro
(``fakeregfile_128x64``) in place of flops. In release 1.5 the six queues
took 8,563 of the 23,991 synthesized standard cells and 4,980 of the
9,243 flops (R027).
The derivative keeps the module name ``rse``, every port, the registers,
ID 0x52530306, the loop latency L = 8 and the cycle behaviour at every
port, so software and the SoC's integration see release 1.5 (interface
specification, revision 1.6). It is a new layout with all masks new, at the
1.2 GHz grade, in its own outline derived by the rule of section 5.
Releases 1.4 and 1.5 do not change.

The derivative departs from the requirements in two items, and these
define it. The queues are held in a register file macro instead of flops,
and the block has seven macros instead of six. Every other item of the
requirements holds for it unchanged, among them the outline rule, the
grade's clocks and port budgets, the power ratios, the drop limit and the
throughput.

9.2 Queue store
---------------

Queue q, entry e is word 16q + e of the macro. Words 96 to 127 are unused
and bits 63:48 are written as zero. Each queue keeps a write pointer and a
read pointer of four bits in flops. The flop queues' counts are not kept,
because no logic of the derivative reads them: the comparator of section
3.2 alone orders pushes and pops.

A push writes the partial register at the end of W to word {q, write
pointer} and advances the write pointer. A pop is read one stage ahead.
The address {q, read pointer} is formed in T1 from the tag of the step
there, the macro is read on the edge that ends T1, and its data is
captured in one 48-bit head register on the edge that ends T2. The read
pointer advances at the read. Every step after pass 0 pops its queue, and
pass-0 steps read nothing. For a pass-0 step in T2 the head register loads
zero instead, since it would otherwise hold the last head read, from this
job or the one before. Stage A adds the head register to the dot product,
so its path starts at a flop, and the macro's clock-to-output of 218 ps
(240 ps with the typical-view derate) has T2 to itself.

9.3 Read after write
--------------------

The comparator holds a step in C while any tag from I to T2 equals its
slot, so a dependent step is issued no earlier than the cycle in which its
producer is in A. With the producer issued in cycle c, it is in A in cycle
c+8 and writes on the edge that ends W, cycle c+9. The dependent step is
issued in cycle c+8 at the earliest and is in T1 in cycle c+14, so its read
edge ends cycle c+14. Every read of a word follows its write by at least
five cycles, and the macro's behaviour on a read of a word written in the
same cycle is never used. A word is read once per write, because the read
pointer passes each entry once per push.

9.4 Clocks, gating and resets
-----------------------------

The read and write clock pins are sinks of core_clk behind two gates. Each
gate's enable is a flop loaded a cycle ahead: by a valid step after pass 0
in M3 for the read, and by a valid pushing step in A for the write. An idle
block clocks neither port. The gates below replace the queue and
accumulator select rows of the table in section 4.2.

======================  ======================================================
Gate                    Passes an edge in a cycle where
======================  ======================================================
Queue read port         a valid step after pass 0 is in T1
Queue write port        a valid pushing step is in W
Queue pointers          a read or a write as above, or a core reset
Head register (T2)      a valid step is in T2
Accumulator A           a valid step enters A
======================  ======================================================

A core reset clears the pointers, the two port enables and the head
register. The macro's contents are kept, like the SRAMs'. The two port
gates are the exception to the rule of section 4.2: a reset clears their
enables instead of opening them, since it has nothing to clear in the
macro.

The macro is a black box to scan, like the SRAMs. Its read data is captured
by the head register's scan flops. The pointer selects that drive its
address pins end at the black box, so scan capture does not observe them.
That gap is listed with the SRAM wrappers' own.

9.5 Size and outline
--------------------

The derivative's synthesis gave 15,646 standard cells with 4,354 flops in
2,517.6 um2, against the plan's estimate of about 16,400 cells,
4,400 flops and 2,550 um2 (R027). The outline was fixed at the derivative's
RTL freeze from that netlist by the rule of section 5, and the die area
ceiling holds it there. Its cell ceiling is the specification's 33,000.

=========================  ================================================
Item                       rse_rf
=========================  ================================================
Standard cells             15,646 after synthesis at NUM_QUEUES = 6
Macros                     7, 7,303.3 um2 by their LEF boxes
Starting utilization       54.1%
Height to width            1.5:1
Core                       110.70 x 166.05 um
Die to core margin         2.16 um east and west, 3.24 um north and south
Die                        115.02 x 172.53 um (19,844.4 um2)
Die area, ceiling          19,845 um2
=========================  ================================================

9.6 Floorplan
-------------

The core is narrower than two operand macros with their halos, so the
columns of section 5 do not carry over. The four operand macros stand in
one row across the south edge. From the west, A0 faces east and A1 west
into the stream A channel, A1 and B0 stand back to back, and B0 faces east
and B1 west into the stream B channel. A0 and B1 are flush with the west
and east core edges, whose sides then carry no pins. The row needs
106.88 um (four macros of 16.72 um, two channels of 18 um and 4 um of
halos between A1 and B0) of the 110.70 um core, and each channel takes half
of the rest.

The lanes lie above A1 and B0 and take the selected words from the north
ends of the two channels. The tree and accumulator lie east of them, with
the queue macro at the east edge facing the accumulator. The result pair
stands side by side at the north-west corner, flush north and back to
back: the west macro faces a drain channel along the west edge beside the
drain pins, and the east one faces the logic. The registers, iterators
and control lie in the north-east under the AXI pins.

Pins keep the sides of section 5, fill and drain on the west edge,
AXI4-Lite, ``done`` and ``irq`` on the north edge and scan on the south
edge. Signals route on M1 to M7, and M8 and M9 carry power. The grid keeps
the scheme of section 5, and its M5 straps reach the queue macro's supply
pins. The static drop is analysed with 1.5 mW for the queue macro beside
the requirements' figures for the SRAMs. The spare pool follows section 7,
except that the register file's groups reach its flops within 8 um, like
the lanes'.

9.7 Targets
-----------

The targets of rse_rf were set before its first routed run. Every figure
that rests on the macros' views is an estimate.

==============================  ==========================================
Figure                          rse_rf target
==============================  ==========================================
Sign-off                        SIGNOFF PASS at 833 ps, both modes, SS and
                                FF
Throughput                      at least 7.9 MACs per cycle, at most 10
                                cycles per lone result, and both equal to
                                release 1.5's
Port behaviour                  every port equal to release 1.5's at every
                                core_clk edge of every bench run
Standard-cell area              at most 4,300 um2 with the spare pool
Hold buffers and delay cells    at most 1,240
Full-load power                 at most 15.95 mW at 1.2 GHz (TT, standard
                                cells, release 1.5's figure), with the
                                seven macros' estimates beside it
Insertion delay                 at most 350 ps (core_clk), 420 ps (cfg_clk)
Idle, two lanes, lane share     at most 12%, at most 50%, at least 66.7%
Gated flops, SLVT, IR drop      at least 92%, at most 25%, at most 3%
Die area                        at most 19,845 um2
Own checks                      scan shift through all eight chains,
                                four-state reset, spare pool, outline,
                                floorplan
==============================  ==========================================

10 Engineering change 3
=======================

10.1 Change
-----------

The fill port's ready and the AXI4-Lite slave's readies and valids fall on
the first edge of their clock that samples their reset low (section 4.3,
interface specification, revision 1.7). Each of the five flops of the
slave's handshake (``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready`` and ``s_axil_rvalid``) and ``fill_ready`` loads its
next state ANDed with the reset pin. Nothing else changes in function,
cycle behaviour, timing budgets, outline, pins or base layers.

The change is made in metal alone on the routed databases of releases 1.4,
1.5 and 1.6, as releases 1.4.1, 1.5.1 and 1.6.1, using spare cells only.
The RTL and testbench changes are patches applied to a copy of each
release's sources, which still rebuild the released databases and views
exactly. Each patched RTL, synthesized by its release's script, is the
reference for equivalence.

10.2 Logic
----------

One patch script serves the three layouts. It finds the registers and the
spares by query, and an AO22 spare with its B inputs left on their tie
stands for each AND2. The terms are listed below.

==========================  ================================================
Term                        Function
==========================  ================================================
``fill_ready`` next         the released term, and core_rst_n
Handshake flop next         the released term, and cfg_rst_n; ``awready``
                            and ``wready`` share one term
core_rst_n                  the input buffer's output, carried to the fill
                            port by two spare buffers, one beside the input
                            buffer and one halfway
cfg_rst_n                   the registered reset's input after its hold
                            cells, inverted by a spare
==========================  ================================================

The two spare buffers keep the long route to the fill port off the input
buffer's net, whose other load is the registered reset's path. The slave's
flops sit beside the cfg_rst_n pin, and its registered reset's input
reaches them with that path's hold cells in it. The masks are those of
section 8.3: M1 to M5 and V1 to V4 alone.

10.3 Targets
------------

The targets of each release are those of the release that it changes, on
the changed layout. The bound on rerouted nets is the touched nets of the
patch with a margin of 10% for mends, counted by the edit stage from the
patch alone. For release 1.5.1 it adds to release 1.5's own bound, since
both changes are counted against the layout of release 1.4.

