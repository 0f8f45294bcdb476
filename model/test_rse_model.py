# ==========================================================================
# test_rse_model.py  Hand-worked checks of the rse reference model
# ==========================================================================

import dataclasses
import random

import pytest

from rse_model import (
    DRAIN_START_CYCLES, LOOP_LATENCY, ERROR_BOUND_ZERO, ERROR_CORE_RESET,
    ERROR_DRAIN_BUSY, ERROR_DRAIN_COUNT,
    ERROR_JOB_BUSY, ERROR_NONE, ERROR_QUEUE_CAPACITY, IRQ_ABORTED,
    IRQ_DRAIN_DONE, IRQ_JOB_DONE, IRQ_REFUSED, IRQ_SATURATED, REG_CONTROL, REG_DRAIN,
    REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_JOB, REG_LANE_MASK,
    REG_STATUS, RESP_OKAY, RESP_SLVERR, Iterator, JobDescriptor, RseModel,
    descriptor_writes, dot_product, pack_operands, result_of_partial,
    round_half_even, run_job, saturates, wrap48, drain_valid_edge)

FULL_NEGATIVE = -0x8000
FULL_POSITIVE = 0x7FFF


def make_job(rec=(1, 1, 1), opa=None, opb=None, res=None, **fields):
    return JobDescriptor(opa=opa or Iterator(), opb=opb or Iterator(),
                         res=res or Iterator(), rec_bounds=rec, **fields)


def load(model, descriptor):
    for address, data in descriptor_writes(descriptor):
        assert model.write_register(address, data) == RESP_OKAY


def run_one(descriptor, words_a, words_b, num_queues=4):
    """Fill bank 0 of both streams, run one job and return the model."""
    model = RseModel(num_queues)
    for word, data in words_a.items():
        model.fill(0x000 | word, data)
    for word, data in words_b.items():
        model.fill(0x200 | word, data)
    load(model, descriptor)
    assert model.start() == ERROR_NONE
    model.run()
    return model


def lane0(value):
    return pack_operands([value] + [0] * 7)


def status_bits(model):
    return model.read_register(REG_STATUS)


# --------------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------------

@pytest.mark.parametrize("num_queues", range(2, 7))
def test_id_register(num_queues):
    # revision 1.1: version 0x02
    assert RseModel(num_queues).read_register(REG_ID) == 0x52530200 | num_queues


@pytest.mark.parametrize("num_queues", (1, 7))
def test_num_queues_out_of_range(num_queues):
    with pytest.raises(ValueError):
        RseModel(num_queues)


def test_reset_values_and_unused_addresses():
    model = RseModel()
    assert model.read_register(REG_LANE_MASK) == 0xFF
    for address in (REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_JOB, REG_DRAIN,
                    0x040, 0x044, 0x048, 0x0A8, 0x0B0):
        assert model.read_register(address) == 0
    for address in (0x0A0, 0x0A4, 0x054, 0x100, 0xFFC):
        assert model.write_register(address, 0xFFFFFFFF) == RESP_OKAY
        assert model.read_register(address) == 0


def test_field_masks_and_strobes():
    model = RseModel()
    model.write_register(0x040, 0xFFFFFFFF)
    model.write_register(0x044, 0xFFFFFFFF)
    model.write_register(0x048, 0xFFFFFFFF)
    model.write_register(REG_JOB, 0xFFFFFFFF)
    model.write_register(REG_IRQ_ENABLE, 0xFFFFFFFF)
    assert model.read_register(0x040) == 0xFF
    assert model.read_register(0x044) == 0xFFFFFF
    assert model.read_register(0x048) == 0xFFFF
    assert model.read_register(REG_JOB) == 0x111
    assert model.read_register(REG_IRQ_ENABLE) == 0x1F

    model.write_register(0x064, 0x00332211)
    model.write_register(0x064, 0xAABBCCDD, strobe=0b0010)
    assert model.read_register(0x064) == 0x0033CC11


def test_descriptor_decode():
    model = RseModel()
    writes = {
        0x040: 0x12, 0x044: 0x030201, 0x048: 4, 0x04C: 5, 0x050: 6,
        0x060: 0x34, 0x064: 0xFF0100, 0x068: 7, 0x06C: 8, 0x070: 9,
        0x080: 0x56, 0x084: 0x800002, 0x088: 10, 0x08C: 11, 0x090: 12,
        0x0A8: 3, 0x0AC: 2, 0x0B0: 0xFFFF,
        REG_JOB: 0x111, REG_LANE_MASK: 0x5A,
    }
    for address, data in writes.items():
        model.write_register(address, data)
    descriptor = model.descriptor()
    assert descriptor.opa == Iterator(0x12, (1, 2, 3), (4, 5, 6))
    assert descriptor.opb == Iterator(0x34, (0, 1, 0xFF), (7, 8, 9))
    assert descriptor.res == Iterator(0x56, (2, 0, 0x80), (10, 11, 12))
    assert descriptor.rec_bounds == (3, 2, 0xFFFF)
    assert (descriptor.operand_bank, descriptor.result_bank, descriptor.emit) == (1, 1, 1)
    assert descriptor.lane_mask == 0x5A
    assert descriptor.distance == 6 and descriptor.steps == 6 * 0xFFFF


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def test_single_step():
    # 0.5 * 0.5 + 0.25 * 0.5 = 0.375 = 0x3000 at 15 fraction bits
    a = pack_operands([0x4000, 0x2000, 0, 0, 0, 0, 0, 0])
    b = pack_operands([0x4000, 0x4000, 0, 0, 0, 0, 0, 0])
    assert dot_product(a, b, 0xFF) == 0x18000000

    descriptor = make_job(res=Iterator(base=0x37))
    model = run_one(descriptor, {0: a}, {0: b})
    assert model.last_outcome.writes == [(0x37, 0x00003000)]
    assert model.result[0][0x37] == 0x00003000
    assert model.done_count == 1


def test_full_scale_products():
    negative = pack_operands([FULL_NEGATIVE] * 8)
    positive = pack_operands([FULL_POSITIVE] * 8)
    assert dot_product(negative, negative, 0xFF) == 1 << 33
    assert dot_product(negative, positive, 0xFF) == -8 * 0x8000 * 0x7FFF
    assert dot_product(positive, positive, 0xFF) == 8 * 0x7FFF * 0x7FFF


@pytest.mark.parametrize("lane_mask, expected", [
    (0xFF, 0x10000), (0xA5, 0x8000), (0x01, 0x2000), (0x80, 0x2000), (0x00, 0)])
def test_lane_mask(lane_mask, expected):
    word = pack_operands([0x4000] * 8)
    model = run_one(make_job(lane_mask=lane_mask), {0: word}, {0: word})
    assert model.result[0][0] == expected


@pytest.mark.parametrize("partial, expected", [
    (0x4000, 0), (0xC000, 2), (0x14000, 2), (0x1C000, 4),
    (-0x4000, 0), (-0xC000, -2), (-0x14000, -2),
    (0x4001, 1), (0xBFFF, 1), (-0x4001, -1), (0, 0), (-0x8000, -1)])
def test_round_half_even(partial, expected):
    assert round_half_even(partial) == expected


@pytest.mark.parametrize("a, expected", [
    (1, 0x00000000), (3, 0x00000002), (5, 0x00000002), (-1, 0x00000000), (-3, 0xFFFFFFFE)])
def test_rounding_ties_through_a_job(a, expected):
    # a * 0x4000 is an exact tie at 15 fraction bits for odd a
    model = run_one(make_job(), {0: lane0(a)}, {0: lane0(0x4000)})
    assert model.result[0][0] == expected


def test_result_saturation_limits():
    assert result_of_partial((1 << 46) - (1 << 15)) == 0x7FFFFFFF
    assert result_of_partial((1 << 46) - (1 << 14)) == 0x7FFFFFFF
    assert result_of_partial((1 << 46) - (3 << 14)) == 0x7FFFFFFE
    assert result_of_partial(-(1 << 46)) == 0x80000000
    assert result_of_partial(-(1 << 46) - (1 << 14)) == 0x80000000
    assert result_of_partial(-(1 << 46) - (1 << 15)) == 0x80000000


def accumulate(passes, b_value):
    """D = 1 job of full-scale words over the given number of passes."""
    a = pack_operands([FULL_NEGATIVE] * 8)
    b = pack_operands([b_value] * 8)
    model = run_one(make_job(rec=(1, 1, passes)), {0: a}, {0: b})
    return model.result[0][0], model.last_outcome.partials[-1]


@pytest.mark.parametrize("passes, expected", [
    (8191, 0x7FFC0000), (8192, 0x7FFFFFFF)])
def test_positive_saturation(passes, expected):
    result, partial = accumulate(passes, FULL_NEGATIVE)
    assert partial == passes << 33
    assert result == expected


@pytest.mark.parametrize("passes, expected", [
    (8192, 0x80010000), (8193, 0x80000000)])
def test_negative_saturation(passes, expected):
    result, partial = accumulate(passes, FULL_POSITIVE)
    assert partial == -passes * 8 * 0x8000 * 0x7FFF
    assert result == expected


@pytest.mark.parametrize("passes, partial, expected", [
    (16383, (1 << 47) - (1 << 33), 0x7FFFFFFF),
    (16384, -(1 << 47), 0x80000000),
    (24576, -(1 << 46), 0x80000000),
    (24577, -(1 << 46) + (1 << 33), 0x80040000)])
def test_accumulator_wrap(passes, partial, expected):
    assert accumulate(passes, FULL_NEGATIVE) == (expected, partial)


def test_wrap48():
    assert wrap48((1 << 47) - 1) == (1 << 47) - 1
    assert wrap48(1 << 47) == -(1 << 47)
    assert wrap48(1 << 48) == 0


# --------------------------------------------------------------------------
# Iterators
# --------------------------------------------------------------------------

def test_iterator_values_wrap():
    iterator = Iterator(base=0xF0, strides=(0x20, 0xFF, 0x01), bounds=(3, 2, 2))
    expected = [0xF0, 0x10, 0x30, 0xEF, 0x0F, 0x2F, 0xF1, 0x11, 0x31, 0xF0, 0x10, 0x30, 0xF0]
    assert [iterator.value(k) for k in range(13)] == expected
    assert iterator.length == 12


def test_iterators_wrap_on_own_bounds_in_a_job():
    # OPA repeats words 5 and 6, RES writes 0xFF, 0x00, 0xFF
    descriptor = make_job(
        rec=(6, 1, 1), emit=1,
        opa=Iterator(base=5, strides=(1, 0, 0), bounds=(2, 1, 1)),
        opb=Iterator(base=9),
        res=Iterator(base=0xFF, strides=(1, 0, 0), bounds=(2, 1, 1)))
    model = run_one(descriptor, {5: lane0(1), 6: lane0(2)}, {9: lane0(FULL_NEGATIVE)})
    outcome = model.last_outcome
    assert outcome.reads_a == {5, 6} and outcome.reads_b == {9}
    assert outcome.results == [0xFFFFFFFF, 0xFFFFFFFE] * 3
    assert [address for address, _ in outcome.writes] == [0xFF, 0x00, 0xFF]
    assert model.result[0][0xFF] == 0xFFFFFFFE_FFFFFFFF
    assert model.result[0][0x00] == 0xFFFFFFFE_FFFFFFFF


# --------------------------------------------------------------------------
# Recurrence, EMIT and pairing
# --------------------------------------------------------------------------

def counting_job(rec, emit, num_queues=4):
    """Step t reads A word t holding t + 1, so its dot product gives -(t + 1)."""
    steps = rec[0] * rec[1] * rec[2]
    descriptor = make_job(
        rec=rec, emit=emit,
        opa=Iterator(strides=(1, 0, 0), bounds=(steps, 1, 1)),
        res=Iterator(base=0x10, strides=(3, 0, 0), bounds=(8, 1, 1)))
    words_a = {t: lane0(t + 1) for t in range(steps)}
    return run_one(descriptor, words_a, {0: lane0(FULL_NEGATIVE)}, num_queues)


def test_emit0_accumulates_each_slot_across_passes():
    # slot s sums steps s, s + 4 and s + 8
    model = counting_job(rec=(2, 2, 3), emit=0)
    assert model.last_outcome.results == [(-15 - 3 * s) & 0xFFFFFFFF for s in range(4)]
    assert len(model.last_outcome.writes) == 2


def test_emit1_gives_every_partial():
    model = counting_job(rec=(2, 2, 3), emit=1)
    expected = []
    for t in range(12):
        expected.append(-sum(k + 1 for k in range(t % 4, t + 1, 4)) & 0xFFFFFFFF)
    assert model.last_outcome.results == expected


def test_pairing_with_odd_count():
    # running sums -1, -3, -6, -10, -15
    model = counting_job(rec=(1, 1, 5), emit=1)
    assert model.last_outcome.writes == [
        (0x10, 0xFFFFFFFD_FFFFFFFF),
        (0x13, 0xFFFFFFF6_FFFFFFFA),
        (0x16, 0x00000000_FFFFFFF1)]


@pytest.mark.parametrize("num_queues", range(2, 7))
@pytest.mark.parametrize("distance", (1, 5, 7, 13))
def test_queue_fill_by_slot(num_queues, distance):
    descriptor = make_job(rec=(distance, 1, 3))
    outcome = run_job(descriptor, [0] * 256, [0] * 256, num_queues)
    assert outcome.peak_queue_fill == -(-distance // num_queues)


def reference_results(descriptor, words_a, words_b):
    """Results by direct summation over passes, without queues."""
    distance, passes = descriptor.distance, descriptor.passes
    sums = [0] * distance
    results = []
    for step in range(descriptor.steps):
        slot = step % distance
        a = words_a[descriptor.opa.value(step)]
        b = words_b[descriptor.opb.value(step)]
        sums[slot] = wrap48(sums[slot] + dot_product(a, b, descriptor.lane_mask))
        if descriptor.emit or step // distance == passes - 1:
            results.append(result_of_partial(sums[slot]))
    return results


def random_iterator(rng):
    return Iterator(rng.randrange(256), tuple(rng.randrange(256) for _ in range(3)),
                    tuple(rng.randint(1, 5) for _ in range(3)))


@pytest.mark.parametrize("seed", range(20))
def test_matches_direct_summation(seed):
    rng = random.Random(seed)
    num_queues = rng.randint(2, 6)
    full_scale = (FULL_NEGATIVE, FULL_POSITIVE)
    words_a = [pack_operands([rng.choice(full_scale) if rng.random() < 0.3 else rng.randrange(-0x8000, 0x8000)
                              for _ in range(8)]) for _ in range(256)]
    words_b = [pack_operands([rng.choice(full_scale) for _ in range(8)]) for _ in range(256)]
    descriptor = make_job(
        rec=(rng.randint(1, 8), rng.randint(1, 4), rng.randint(1, 6)),
        opa=random_iterator(rng), opb=random_iterator(rng), res=random_iterator(rng),
        emit=rng.randint(0, 1), lane_mask=rng.randrange(256))
    outcome = run_job(descriptor, words_a, words_b, num_queues)
    assert outcome.results == reference_results(descriptor, words_a, words_b)


# --------------------------------------------------------------------------
# START checks
# --------------------------------------------------------------------------

def refused(model, code):
    assert model.write_register(REG_CONTROL, 1) == RESP_SLVERR
    assert status_bits(model) >> 8 & 0xF == code
    assert model.irq_status & IRQ_REFUSED


def test_start_core_reset():
    model = RseModel()
    load(model, make_job())
    model.set_core_reset(True)
    assert status_bits(model) & 0x10
    refused(model, ERROR_CORE_RESET)
    assert model.outstanding == []
    model.set_core_reset(False)
    assert model.write_register(REG_CONTROL, 1) == RESP_OKAY


def test_start_job_busy():
    model = RseModel()
    load(model, make_job())
    assert model.start() == ERROR_NONE
    assert status_bits(model) & 0x3 == 0x2
    refused(model, ERROR_JOB_BUSY)
    model.run()
    assert model.done_count == 1
    assert model.start() == ERROR_NONE


@pytest.mark.parametrize("address", [0x048, 0x04C, 0x050, 0x068, 0x06C, 0x070,
                                     0x088, 0x08C, 0x090, 0x0A8, 0x0AC, 0x0B0])
def test_start_bound_zero(address):
    model = RseModel()
    load(model, make_job())
    model.write_register(address, 0)
    refused(model, ERROR_BOUND_ZERO)
    assert model.run() == [] and model.done_count == 0


@pytest.mark.parametrize("num_queues", range(2, 7))
def test_start_queue_capacity(num_queues):
    model = RseModel(num_queues)
    limit = 16 * num_queues
    load(model, make_job(rec=(limit, 1, 2)))
    assert model.start() == ERROR_NONE
    model.run()
    assert model.last_outcome.peak_queue_fill == 16

    load(model, make_job(rec=(limit + 1, 1, 2)))
    refused(model, ERROR_QUEUE_CAPACITY)
    load(model, make_job(rec=(1, limit + 1, 65535)))
    refused(model, ERROR_QUEUE_CAPACITY)

    # a single pass pushes nothing
    load(model, make_job(rec=(limit + 1, 1, 1)))
    assert model.start() == ERROR_NONE


def test_start_error_ranking():
    # bound zero and capacity together, then reset or a busy job on top
    model = RseModel(2)
    bad = make_job(rec=(33, 1, 2), opa=Iterator(bounds=(1, 0, 1)))
    load(model, bad)
    model.set_core_reset(True)
    refused(model, ERROR_CORE_RESET)
    model.set_core_reset(False)

    load(model, make_job())
    assert model.start() == ERROR_NONE
    load(model, bad)
    refused(model, ERROR_JOB_BUSY)
    model.set_core_reset(True)
    refused(model, ERROR_CORE_RESET)
    model.set_core_reset(False)

    refused(model, ERROR_BOUND_ZERO)
    model.write_register(0x04C, 1)
    refused(model, ERROR_QUEUE_CAPACITY)
    assert model.outstanding == []


def test_descriptor_writes_during_a_job_take_effect_at_next_start():
    model = RseModel()
    model.fill(0x000, lane0(2))
    model.fill(0x200, lane0(FULL_NEGATIVE))
    load(model, make_job(res=Iterator(base=1)))
    assert model.start() == ERROR_NONE
    model.write_register(0x080, 2)
    model.run()
    assert model.last_outcome.writes == [(1, 0xFFFFFFFE)]
    assert model.start() == ERROR_NONE
    model.run()
    assert model.last_outcome.writes == [(2, 0xFFFFFFFE)]


# --------------------------------------------------------------------------
# Drain, fill and interrupts
# --------------------------------------------------------------------------

def test_drain_wraps_at_256():
    model = RseModel()
    model.result[1] = [0x1_0000_0000 * word + word for word in range(256)]
    assert model.write_register(REG_DRAIN, 1 << 24 | 10 << 8 | 250) == RESP_OKAY
    assert status_bits(model) & 0xC == 0x8
    words = model.run()
    assert [word & 0xFF for word in words] == [250, 251, 252, 253, 254, 255, 0, 1, 2, 3]
    assert words[6] == 0
    assert model.irq_status & IRQ_DRAIN_DONE

    assert model.drain(7, 256, 1) == ERROR_NONE
    assert model.run() == model.result[1][7:] + model.result[1][:7]


def test_drain_errors_and_ranking():
    model = RseModel()
    assert model.write_register(REG_DRAIN, 0 << 8) == RESP_SLVERR
    assert status_bits(model) >> 8 == ERROR_DRAIN_COUNT
    assert model.drain(0, 257, 0) == ERROR_DRAIN_COUNT

    assert model.drain(0, 4, 0) == ERROR_NONE
    assert model.drain(0, 0, 1) == ERROR_DRAIN_BUSY
    model.set_core_reset(True)
    assert model.irq_status & IRQ_ABORTED
    assert model.drain(0, 0, 1) == ERROR_CORE_RESET
    model.set_core_reset(False)
    assert model.run() == []


def test_refused_drain_start_leaves_drain_register():
    model = RseModel()
    assert model.write_register(REG_DRAIN, 1 << 24 | 4 << 8 | 3) == RESP_OKAY
    assert model.write_register(REG_DRAIN, 9 << 8 | 7) == RESP_SLVERR
    assert model.read_register(REG_DRAIN) == 1 << 24 | 4 << 8 | 3
    assert model.drain(0, 0, 0) == ERROR_DRAIN_BUSY
    assert model.read_register(REG_DRAIN) == 1 << 24 | 4 << 8 | 3


def test_drain_register_keeps_bits_23_to_17():
    model = RseModel()
    assert model.write_register(REG_DRAIN, 0xFFFE0105) == RESP_OKAY
    assert model.read_register(REG_DRAIN) == 0x01FE0105
    model.run()
    assert model.write_register(REG_DRAIN, 0x00000000) == RESP_SLVERR
    assert model.read_register(REG_DRAIN) == 0x01FE0105


def test_drain_waits_for_job_and_job_for_drain():
    model = RseModel()
    model.fill(0x000, lane0(1))
    model.fill(0x200, lane0(FULL_NEGATIVE))

    load(model, make_job(res=Iterator(base=3)))
    assert model.start() == ERROR_NONE
    assert model.drain(3, 1, 0) == ERROR_NONE
    assert status_bits(model) & 0xF == 0x6
    assert model.run() == [0xFFFFFFFF]

    model.result[1][3] = 0x1234
    assert model.drain(3, 1, 1) == ERROR_NONE
    load(model, make_job(res=Iterator(base=3), result_bank=1))
    assert model.start() == ERROR_NONE
    assert status_bits(model) & 0xF == 0x9
    assert model.run() == [0x1234]
    assert model.result[1][3] == 0xFFFFFFFF


def test_fills_overwrite_and_owned_bank_is_held():
    model = RseModel()
    model.fill(0x000, lane0(7))
    model.fill(0x000, lane0(1))
    model.fill(0x200, lane0(FULL_NEGATIVE))
    load(model, make_job())
    assert model.start() == ERROR_NONE

    model.fill(0x000, lane0(5))
    model.fill(0x100, lane0(9))
    assert model.operand[0][0][0] == lane0(1)
    assert model.operand[0][1][0] == lane0(9)
    model.run()
    assert model.result[0][0] == 0xFFFFFFFF
    assert model.operand[0][0][0] == lane0(5)


def test_core_reset_aborts_and_discards_held_fills():
    model = RseModel()
    load(model, make_job())
    assert model.start() == ERROR_NONE
    model.fill(0x000, lane0(5))
    model.set_core_reset(True)
    model.set_core_reset(False)
    assert model.irq_status & IRQ_ABORTED
    assert model.run() == [] and model.done_count == 0
    assert model.operand[0][0][0] == 0


def test_irq_status_and_enable():
    model = RseModel()
    load(model, make_job())
    model.start()
    model.run()
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE
    assert not model.irq
    model.write_register(REG_IRQ_ENABLE, IRQ_JOB_DONE)
    assert model.irq
    model.write_register(REG_IRQ_STATUS, IRQ_JOB_DONE)
    assert model.read_register(REG_IRQ_STATUS) == 0 and not model.irq


def test_cfg_reset_during_job():
    model = RseModel()
    load(model, make_job(rec=(2, 1, 1)))
    model.start()
    model.cfg_reset()
    assert model.read_register(REG_LANE_MASK) == 0xFF
    assert model.read_register(0x0A8) == 0
    model.run()
    assert model.done_count == 1 and model.irq_status == 0
    assert len(model.last_outcome.results) == 2


def test_cycle_figures():
    assert LOOP_LATENCY == 8
    assert drain_valid_edge(100) == 100 + DRAIN_START_CYCLES == 104


# --------------------------------------------------------------------------
# Saturation status (revision 1.1)
# --------------------------------------------------------------------------

@pytest.mark.parametrize("partial, expected", [
    ((1 << 46) - (1 << 15), False),            # 0x7FFFFFFF exactly
    ((1 << 46) - (1 << 14) - 1, False),        # rounds down to 0x7FFFFFFF
    ((1 << 46) - (1 << 14), True),             # tie, rounds to even 2^31
    ((1 << 46) - 1, True),
    (1 << 46, True),
    ((1 << 47) - 1, True),
    (-(1 << 46), False),                       # 0x80000000 exactly
    (-(1 << 46) - (1 << 14), False),           # tie, rounds to even -2^31
    (-(1 << 46) - (1 << 14) - 1, True),        # rounds to -2^31 - 1
    (-(1 << 46) - (1 << 15), True),
    (-(1 << 47), True),
    (0, False), (1 << 33, False), (-(1 << 33), False)])
def test_saturates_is_the_overflow_case(partial, expected):
    assert saturates(partial) == expected
    if expected:
        assert result_of_partial(partial) in (0x7FFFFFFF, 0x80000000)


def saturation_job(passes, b_value, emit=0, rec01=(1, 1)):
    """Full-scale job over the given passes; returns the model."""
    a = pack_operands([FULL_NEGATIVE] * 8)
    b = pack_operands([b_value] * 8)
    return run_one(make_job(rec=rec01 + (passes,), emit=emit), {0: a}, {0: b})


@pytest.mark.parametrize("emit", (0, 1))
@pytest.mark.parametrize("passes, b_value, expected", [
    (8191, FULL_NEGATIVE, False), (8192, FULL_NEGATIVE, True),
    (8192, FULL_POSITIVE, False), (8193, FULL_POSITIVE, True)])
def test_saturation_limits_set_the_flag(passes, b_value, expected, emit):
    model = saturation_job(passes, b_value, emit)
    assert model.last_outcome.saturated == expected
    irq = model.read_register(REG_IRQ_STATUS)
    assert irq & IRQ_JOB_DONE
    assert bool(irq & IRQ_SATURATED) == expected
    # with EMIT = 1 only the last result saturates at the limit
    if emit and expected:
        assert [saturates(p) for p in model.last_outcome.partials].count(True) == 1
        assert saturates(model.last_outcome.partials[-1])


def test_non_emitted_partials_never_count():
    # pass 8191 reaches 2^46, but with EMIT = 0 only the last pass is a
    # result, and the last pass takes 2^15 away: 0x7FFFFFFF without overflow
    a = {0: pack_operands([FULL_NEGATIVE] * 8), 1: lane0(1)}
    b = {0: pack_operands([FULL_NEGATIVE] * 8), 1: lane0(FULL_NEGATIVE)}
    job = make_job(rec=(1, 1, 8193), opa=Iterator(0, (0, 0, 1), (1, 8192, 2)),
                   opb=Iterator(0, (0, 0, 1), (1, 8192, 2)))
    model = run_one(job, a, b)
    assert saturates(model.last_outcome.partials[-2])
    assert model.last_outcome.results == [0x7FFFFFFF]
    assert not model.last_outcome.saturated
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE
    # the same job with EMIT = 1 writes the overflowed partial
    model = run_one(dataclasses.replace(job, emit=1), a, b)
    assert model.last_outcome.saturated
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED


def test_saturation_flag_belongs_to_one_job():
    model = saturation_job(8192, FULL_NEGATIVE)
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
    # a job without saturation leaves the bit as it was
    load(model, make_job(rec=(1, 1, 2)))
    assert model.start() == ERROR_NONE
    model.run()
    assert not model.last_outcome.saturated
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
    # cleared by software, it stays clear after the next clean job
    assert model.write_register(REG_IRQ_STATUS, IRQ_SATURATED) == RESP_OKAY
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE
    assert model.start() == ERROR_NONE
    model.run()
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE


def test_saturated_w1c_needs_strobe_0():
    model = saturation_job(8192, FULL_NEGATIVE)
    for strobe in (0b0010, 0b0100, 0b1000, 0b1110):
        model.write_register(REG_IRQ_STATUS, 0xFFFFFFFF, strobe)
        assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
    model.write_register(REG_IRQ_STATUS, IRQ_JOB_DONE, 0b0001)
    assert model.read_register(REG_IRQ_STATUS) == IRQ_SATURATED
    model.write_register(REG_IRQ_STATUS, IRQ_SATURATED, 0b0001)
    assert model.read_register(REG_IRQ_STATUS) == 0


def test_irq_enable_bit4_and_irq():
    model = saturation_job(8192, FULL_NEGATIVE)
    model.write_register(REG_IRQ_STATUS, IRQ_JOB_DONE)
    assert not model.irq
    model.write_register(REG_IRQ_ENABLE, 0xFFFFFFFF)
    assert model.read_register(REG_IRQ_ENABLE) == 0x1F
    assert model.irq
    model.write_register(REG_IRQ_ENABLE, 0x0F)
    assert not model.irq
    model.write_register(REG_IRQ_ENABLE, IRQ_SATURATED)
    assert model.read_register(REG_IRQ_ENABLE) == IRQ_SATURATED
    assert model.irq
    model.write_register(REG_IRQ_STATUS, IRQ_SATURATED)
    assert not model.irq


def saturating_descriptor():
    a = pack_operands([FULL_NEGATIVE] * 8)
    return make_job(rec=(1, 1, 8192)), {0: a}, {0: a}


def test_core_reset_aborts_a_saturating_job():
    descriptor, words_a, words_b = saturating_descriptor()
    model = RseModel()
    for word, data in words_a.items():
        model.fill(0x000 | word, data)
    for word, data in words_b.items():
        model.fill(0x200 | word, data)
    load(model, descriptor)
    assert model.start() == ERROR_NONE
    model.set_core_reset(True)
    model.set_core_reset(False)
    assert model.run() == [] and model.done_count == 0
    assert model.read_register(REG_IRQ_STATUS) == IRQ_ABORTED
    # the next accepted START begins clean
    load(model, make_job(rec=(1, 1, 3)))
    assert model.start() == ERROR_NONE
    model.run()
    assert model.read_register(REG_IRQ_STATUS) == IRQ_ABORTED | IRQ_JOB_DONE


def test_cfg_reset_during_a_saturating_job():
    descriptor, words_a, words_b = saturating_descriptor()
    model = RseModel()
    model.fill(0x000, words_a[0])
    model.fill(0x200, words_b[0])
    load(model, descriptor)
    assert model.start() == ERROR_NONE
    model.cfg_reset()
    model.run()
    assert model.done_count == 1 and model.last_outcome.saturated
    assert model.read_register(REG_IRQ_STATUS) == 0 and not model.irq
    # a later saturating job reports again
    load(model, descriptor)
    assert model.start() == ERROR_NONE
    model.run()
    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
