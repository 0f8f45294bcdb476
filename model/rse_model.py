# ==========================================================================
# rse_model.py  Bit-exact reference model of the rse block
# ==========================================================================

from collections import deque
from dataclasses import dataclass, field

# --------------------------------------------------------------------------
# Sizes, register map and codes
# --------------------------------------------------------------------------

LANES       = 8
WORDS       = 256
QUEUE_DEPTH = 16
ID_PREFIX   = 0x52530200      # [15:8] version 0x02 (revision 1.1)

REG_ID         = 0x000
REG_CONTROL    = 0x004
REG_STATUS     = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_JOB        = 0x014
REG_LANE_MASK  = 0x018
REG_DRAIN      = 0x01C
REG_REC_BOUND  = (0x0A8, 0x0AC, 0x0B0)

ITERATOR_BASE = {"opa": 0x040, "opb": 0x060, "res": 0x080}
BASE_OFFSET   = 0x0
STRIDE_OFFSET = 0x4
BOUND_OFFSET  = (0x8, 0xC, 0x10)

ERROR_NONE           = 0
ERROR_BOUND_ZERO     = 1
ERROR_QUEUE_CAPACITY = 2
ERROR_JOB_BUSY       = 3
ERROR_CORE_RESET     = 4
ERROR_DRAIN_BUSY     = 5
ERROR_DRAIN_COUNT    = 6

IRQ_JOB_DONE   = 1 << 0
IRQ_DRAIN_DONE = 1 << 1
IRQ_REFUSED    = 1 << 2
IRQ_ABORTED    = 1 << 3
IRQ_SATURATED  = 1 << 4
IRQ_BITS       = 0x1F

RESP_OKAY   = 0
RESP_SLVERR = 2

# Cycle figures of the pipeline and the drain port, in core_clk cycles
LOOP_LATENCY       = 8
DRAIN_START_CYCLES = 4


def drain_valid_edge(bvalid_edge):
    """Core clock edge on which drain_valid rises for a drain-start whose
    write response rises on bvalid_edge, with the result bank free."""
    return bvalid_edge + DRAIN_START_CYCLES


def storage_registers():
    """Byte address -> (writable mask, reset value) of every RW register."""
    registers = {
        REG_IRQ_ENABLE: (IRQ_BITS, 0),
        REG_JOB:        (0x111, 0),
        REG_LANE_MASK:  (0xFF, 0xFF),
        # DRAIN also stores bits 23:17, which have no effect
        REG_DRAIN:      (0x1FFFFFF, 0),
    }
    for base in ITERATOR_BASE.values():
        registers[base + BASE_OFFSET] = (0xFF, 0)
        registers[base + STRIDE_OFFSET] = (0xFFFFFF, 0)
        for offset in BOUND_OFFSET:
            registers[base + offset] = (0xFFFF, 0)
    for address in REG_REC_BOUND:
        registers[address] = (0xFFFF, 0)
    return registers


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def operand_lanes(word):
    return [to_signed(word >> (16 * lane), 16) for lane in range(LANES)]


def dot_product(a_word, b_word, lane_mask):
    total = 0
    for lane, (a, b) in enumerate(zip(operand_lanes(a_word), operand_lanes(b_word))):
        if lane_mask >> lane & 1:
            product = a * b
            assert -(1 << 31) <= product < (1 << 31)
            total += product
    assert -(1 << 34) <= total < (1 << 34)
    return total


def wrap48(value):
    return to_signed(value, 48)


def round_half_even(value, shift=15):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def result_of_partial(partial):
    """Partial (signed, 30 fraction bits) to the 32-bit result field."""
    return saturate32(round_half_even(partial)) & 0xFFFFFFFF


def saturates(partial):
    """True when the partial's rounded value takes the overflow case of
    sat32, that is, lies outside the signed 32-bit range. A result of
    0x7FFFFFFF or 0x80000000 that is exact does not saturate."""
    rounded = round_half_even(partial)
    return rounded != saturate32(rounded)


# --------------------------------------------------------------------------
# Descriptors
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Iterator:
    base: int = 0
    strides: tuple = (0, 0, 0)
    bounds: tuple = (1, 1, 1)

    @property
    def length(self):
        n0, n1, n2 = self.bounds
        return n0 * n1 * n2

    def indices(self, advance):
        n0, n1, _ = self.bounds
        index = advance % self.length
        return index % n0, index // n0 % n1, index // (n0 * n1)

    def value(self, advance):
        i0, i1, i2 = self.indices(advance)
        s0, s1, s2 = self.strides
        return (self.base + s0 * i0 + s1 * i1 + s2 * i2) % WORDS


@dataclass(frozen=True)
class JobDescriptor:
    opa: Iterator
    opb: Iterator
    res: Iterator
    rec_bounds: tuple
    operand_bank: int = 0
    result_bank: int = 0
    emit: int = 0
    lane_mask: int = 0xFF

    @property
    def distance(self):
        return self.rec_bounds[0] * self.rec_bounds[1]

    @property
    def passes(self):
        return self.rec_bounds[2]

    @property
    def steps(self):
        return self.distance * self.passes

    def all_bounds(self):
        return self.opa.bounds + self.opb.bounds + self.res.bounds + tuple(self.rec_bounds)


def start_error(descriptor, num_queues, core_in_reset=False, job_busy=False):
    """Code of the first START refusal cause that applies, or ERROR_NONE."""
    if core_in_reset:
        return ERROR_CORE_RESET
    if job_busy:
        return ERROR_JOB_BUSY
    if 0 in descriptor.all_bounds():
        return ERROR_BOUND_ZERO
    if descriptor.passes > 1 and -(-descriptor.distance // num_queues) > QUEUE_DEPTH:
        return ERROR_QUEUE_CAPACITY
    return ERROR_NONE


# --------------------------------------------------------------------------
# Job computation
# --------------------------------------------------------------------------

@dataclass
class JobOutcome:
    writes: list = field(default_factory=list)
    results: list = field(default_factory=list)
    partials: list = field(default_factory=list)
    reads_a: set = field(default_factory=set)
    reads_b: set = field(default_factory=set)
    peak_queue_fill: int = 0
    # True when any result that the job wrote took the overflow case of
    # sat32 (IRQ_STATUS.SATURATED); partials that are not emitted never count
    saturated: bool = False


def run_job(descriptor, words_a, words_b, num_queues):
    """Run every step of a job on 256-word operand banks of streams A and B.

    The writes of the outcome are (RES address, 64-bit word) in write order.
    """
    n0, n1, n2 = descriptor.rec_bounds
    distance = n0 * n1
    queues = [deque() for _ in range(num_queues)]
    outcome = JobOutcome()
    pending = []
    step = 0

    for pass_index in range(n2):
        last_pass = pass_index == n2 - 1
        for slot in range(distance):

            # operand read and dot product
            address_a = descriptor.opa.value(step)
            address_b = descriptor.opb.value(step)
            outcome.reads_a.add(address_a)
            outcome.reads_b.add(address_b)
            dot = dot_product(words_a[address_a], words_b[address_b], descriptor.lane_mask)
            step += 1

            # re-injection
            queue = queues[slot % num_queues]
            incoming = queue.popleft() if pass_index > 0 else 0
            partial = wrap48(dot + incoming)
            outcome.partials.append(partial)
            if not last_pass:
                queue.append(partial)
                assert len(queue) <= QUEUE_DEPTH, "queue overflow"
                outcome.peak_queue_fill = max(outcome.peak_queue_fill, len(queue))

            # round, saturate and pair
            if descriptor.emit or last_pass:
                result = result_of_partial(partial)
                outcome.saturated |= saturates(partial)
                outcome.results.append(result)
                pending.append(result)
                if len(pending) == 2:
                    address = descriptor.res.value(len(outcome.writes))
                    outcome.writes.append((address, pending[0] | pending[1] << 32))
                    pending = []

    if pending:
        address = descriptor.res.value(len(outcome.writes))
        outcome.writes.append((address, pending[0]))

    assert all(not queue for queue in queues)
    return outcome


# --------------------------------------------------------------------------
# Block state
# --------------------------------------------------------------------------

@dataclass
class Request:
    kind: str
    descriptor: JobDescriptor = None
    first: int = 0
    count: int = 0
    bank: int = 0
    report: bool = True


class RseModel:
    """Register-level state of one rse block, without cycle timing.

    An accepted START or drain stays outstanding, as if the hardware were
    still busy with it, until run() carries out every outstanding request in
    the order it was accepted. A job waits for an earlier drain of its result
    bank and a drain for an earlier job, so acceptance order is that of the
    hardware.
    """

    def __init__(self, num_queues=4):
        if not 2 <= num_queues <= 6:
            raise ValueError("NUM_QUEUES must be 2 to 6")
        self.num_queues = num_queues
        self.storage = storage_registers()
        self.operand = [[[0] * WORDS for _ in range(2)] for _ in range(2)]
        self.result = [[0] * WORDS for _ in range(2)]
        self.core_in_reset = False
        self.outstanding = []
        self.held_fills = []
        self.done_count = 0
        self.last_outcome = None
        self.cfg_reset()

    # resets

    def cfg_reset(self):
        self.registers = {address: reset for address, (_, reset) in self.storage.items()}
        self.irq_status = 0
        self.error = ERROR_NONE
        for request in self.outstanding:
            request.report = False

    def set_core_reset(self, asserted):
        if asserted and self.outstanding:
            self.irq_status |= IRQ_ABORTED
        if asserted:
            self.outstanding = []
            self.held_fills = []
        self.core_in_reset = asserted

    # outstanding requests

    def _pending(self, kind):
        return next((r for r in self.outstanding if r.kind == kind), None)

    def _waiting(self, request):
        earlier = self.outstanding[:self.outstanding.index(request)]
        if request.kind == "job":
            return any(r.kind == "drain" and r.bank == request.descriptor.result_bank for r in earlier)
        return any(r.kind == "job" and r.descriptor.result_bank == request.bank for r in earlier)

    @property
    def status(self):
        value = self.error << 8
        job = self._pending("job")
        drain = self._pending("drain")
        if job:
            value |= 1 << 0 if self._waiting(job) else 1 << 1
        if drain:
            value |= 1 << 2 if self._waiting(drain) else 1 << 3
        if self.core_in_reset:
            value |= 1 << 4
        return value

    @property
    def irq(self):
        return bool(self.irq_status & self.registers[REG_IRQ_ENABLE])

    # AXI4-Lite registers

    def read_register(self, address):
        if address == REG_ID:
            return ID_PREFIX | self.num_queues
        if address == REG_STATUS:
            return self.status
        if address == REG_IRQ_STATUS:
            return self.irq_status
        return self.registers.get(address, 0)

    def write_register(self, address, data, strobe=0xF):
        """Write one register and return the write response."""
        byte_mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        code = ERROR_NONE

        if address in self.storage:
            mask = self.storage[address][0] & byte_mask
            previous = self.registers[address]
            self.registers[address] = previous & ~mask | data & mask
            if address == REG_DRAIN:
                code = self._request_drain()
                # A refused drain-start leaves DRAIN as it was
                if code:
                    self.registers[address] = previous
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~(data & byte_mask & IRQ_BITS)
        elif address == REG_CONTROL and data & byte_mask & 1:
            code = self._request_start()

        return RESP_SLVERR if code else RESP_OKAY

    def descriptor(self):
        """Descriptors as the registers hold them now."""
        def iterator(name):
            base = ITERATOR_BASE[name]
            stride = self.registers[base + STRIDE_OFFSET]
            return Iterator(
                base=self.registers[base + BASE_OFFSET],
                strides=tuple(stride >> (8 * k) & 0xFF for k in range(3)),
                bounds=tuple(self.registers[base + offset] for offset in BOUND_OFFSET))

        job = self.registers[REG_JOB]
        return JobDescriptor(
            opa=iterator("opa"), opb=iterator("opb"), res=iterator("res"),
            rec_bounds=tuple(self.registers[address] for address in REG_REC_BOUND),
            operand_bank=job & 1, result_bank=job >> 4 & 1, emit=job >> 8 & 1,
            lane_mask=self.registers[REG_LANE_MASK])

    def _refuse(self, code):
        self.error = code
        self.irq_status |= IRQ_REFUSED
        return code

    def _request_start(self):
        descriptor = self.descriptor()
        code = start_error(descriptor, self.num_queues,
                           self.core_in_reset, self._pending("job") is not None)
        if code:
            return self._refuse(code)
        self.outstanding.append(Request("job", descriptor=descriptor))
        return ERROR_NONE

    def _request_drain(self):
        value = self.registers[REG_DRAIN]
        count = value >> 8 & 0x1FF
        if self.core_in_reset:
            return self._refuse(ERROR_CORE_RESET)
        if self._pending("drain"):
            return self._refuse(ERROR_DRAIN_BUSY)
        if not 1 <= count <= WORDS:
            return self._refuse(ERROR_DRAIN_COUNT)
        self.outstanding.append(Request("drain", first=value & 0xFF, count=count, bank=value >> 24 & 1))
        return ERROR_NONE

    # software-level operations

    def start(self):
        """START as written to CONTROL; returns the error code, 0 if accepted."""
        return self._request_start()

    def drain(self, first, count, bank):
        """Drain-start through the DRAIN register; returns the error code."""
        previous = self.registers[REG_DRAIN]
        self.registers[REG_DRAIN] = (first & 0xFF) | (count & 0x1FF) << 8 | (bank & 1) << 24
        code = self._request_drain()
        if code:
            self.registers[REG_DRAIN] = previous
        return code

    def fill(self, address, data):
        """One fill beat: address {stream, bank, word[7:0]}, 128-bit data."""
        stream, bank, word = address >> 9 & 1, address >> 8 & 1, address & 0xFF
        data &= (1 << 128) - 1
        job = self._pending("job")
        if job and job.descriptor.operand_bank == bank:
            self.held_fills.append((stream, bank, word, data))
        else:
            self.operand[stream][bank][word] = data

    def run(self):
        """Carry out every outstanding request; returns the drained words."""
        drained = []
        while self.outstanding:
            request = self.outstanding.pop(0)
            if request.kind == "job":
                self._finish_job(request)
            else:
                drained.extend(self._finish_drain(request))
        return drained

    def _finish_job(self, request):
        descriptor = request.descriptor
        bank = descriptor.operand_bank
        outcome = run_job(descriptor, self.operand[0][bank], self.operand[1][bank], self.num_queues)
        for address, word in outcome.writes:
            self.result[descriptor.result_bank][address] = word
        for stream, fill_bank, word, data in self.held_fills:
            self.operand[stream][fill_bank][word] = data
        self.held_fills = []
        self.last_outcome = outcome
        self.done_count += 1
        # A job that a cfg reset found under way reports neither bit
        if request.report:
            self.irq_status |= IRQ_JOB_DONE
            if outcome.saturated:
                self.irq_status |= IRQ_SATURATED

    def _finish_drain(self, request):
        bank = self.result[request.bank]
        words = [bank[(request.first + k) % WORDS] for k in range(request.count)]
        if request.report:
            self.irq_status |= IRQ_DRAIN_DONE
        return words


# --------------------------------------------------------------------------
# Register helpers
# --------------------------------------------------------------------------

def descriptor_writes(descriptor):
    """(byte address, data) pairs that load a descriptor, iterators first."""
    writes = []
    for name in ("opa", "opb", "res"):
        iterator = getattr(descriptor, name)
        base = ITERATOR_BASE[name]
        s0, s1, s2 = iterator.strides
        writes.append((base + BASE_OFFSET, iterator.base))
        writes.append((base + STRIDE_OFFSET, s0 | s1 << 8 | s2 << 16))
        for offset, bound in zip(BOUND_OFFSET, iterator.bounds):
            writes.append((base + offset, bound))
    for address, bound in zip(REG_REC_BOUND, descriptor.rec_bounds):
        writes.append((address, bound))
    job = descriptor.operand_bank | descriptor.result_bank << 4 | descriptor.emit << 8
    writes.append((REG_JOB, job))
    writes.append((REG_LANE_MASK, descriptor.lane_mask))
    return writes


def pack_operands(values):
    """Eight signed 16-bit lane values to one 128-bit operand word."""
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word
