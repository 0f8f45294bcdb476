#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py  Random job cases for the rse testbench
# ==========================================================================
"""Write random rse jobs and the results the reference model expects.

The output has one 32-bit word per line as 8 hex digits, readable by
$readmemh, after a first comment line naming this script and its options.

    J                                    number of jobs
    for each job:
      K                                  number of register writes
      K x (byte address, data)           in write order, CONTROL excluded
      F                                  number of fill beats
      F x (fill_addr, data[31:0], data[63:32], data[95:64], data[127:96])
      result bank                        0 or 1
      E                                  number of expected result words
      E x (word address, data[31:0], data[63:32])
      S                                  1 if the job saturated (sets
                                         IRQ_STATUS.SATURATED with JOB_DONE)

The random jobs are followed by one job that saturates: eight slots of
full-scale operands over 8,193 passes, which the model gives as saturated.

A job's fill beats cover every operand word it reads and must all be written
before its START. The expected words are the final contents of every result
address the job writes, in ascending address order.
"""

import argparse
import random
from pathlib import Path

from rse_model import (
    ERROR_NONE, QUEUE_DEPTH, Iterator, JobDescriptor, RseModel,
    descriptor_writes, pack_operands)

DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_jobs.hex"
JOBS           = 12
SEED           = 20240611
CYCLE_BUDGET   = 100000
LANE_MASKS     = (0x5F, 0xFF, 0x00, 0x01, 0x80, 0x0F, 0xA5)
LOOP_LATENCY   = 8
JOB_OVERHEAD   = 20
AXI_WRITE      = 6


def random_operand(rng):
    pick = rng.random()
    if pick < 0.25:
        return -0x8000
    if pick < 0.40:
        return 0x7FFF
    if pick < 0.50:
        return rng.randint(-4, 4)
    return rng.randrange(-0x8000, 0x8000)


def random_iterator(rng, largest_bounds):
    return Iterator(
        base=rng.randrange(256),
        strides=tuple(rng.randrange(256) for _ in range(3)),
        bounds=tuple(rng.randint(1, largest) for largest in largest_bounds))


def recurrence_bounds(rng, index, num_queues):
    capacity = QUEUE_DEPTH * num_queues
    if index == 0:
        return 1, 1, 6
    if index == 1:
        return 8, 5, 1 if 40 > capacity else rng.randint(2, 6)
    n0, n1, n2 = rng.randint(1, 8), rng.randint(1, 5), rng.randint(1, 6)
    while n2 > 1 and n0 * n1 > capacity:
        n1 -= 1
    return n0, n1, n2


def random_job(rng, index, num_queues):
    return JobDescriptor(
        opa=random_iterator(rng, (8, 4, 3)),
        opb=random_iterator(rng, (8, 4, 3)),
        res=random_iterator(rng, (6, 6, 6)),
        rec_bounds=recurrence_bounds(rng, index, num_queues),
        operand_bank=rng.randint(0, 1),
        result_bank=rng.randint(0, 1),
        emit=(1, 0)[index] if index < 2 else rng.randint(0, 1),
        lane_mask=LANE_MASKS[index] if index < len(LANE_MASKS) else rng.randrange(256))


def estimated_cycles(descriptor, fills, results):
    distance, passes = descriptor.distance, descriptor.passes
    steps = distance + (passes - 1) * max(distance, LOOP_LATENCY)
    writes = len(descriptor_writes(descriptor)) + 1
    return steps + JOB_OVERHEAD + fills + results + writes * AXI_WRITE


def saturating_job(rng):
    """A job of eight slots over 8,193 passes that reaches the limits."""
    words = rng.sample(range(256), 2)
    return JobDescriptor(
        opa=Iterator(base=words[0], strides=(1, 0, 0), bounds=(8, 1, 1)),
        opb=Iterator(base=words[1], strides=(1, 0, 0), bounds=(8, 1, 1)),
        res=random_iterator(rng, (6, 6, 6)),
        rec_bounds=(8, 1, 8193),
        operand_bank=rng.randint(0, 1),
        result_bank=rng.randint(0, 1),
        emit=0,
        lane_mask=0xFF)


def saturating_operand(rng, stream, word):
    """Stream A full negative; stream B per slot full negative (positive
    overflow), full positive (negative overflow at pass 8,193) or random."""
    if stream == 0:
        return pack_operands([-0x8000] * 8)
    pick = rng.random()
    value = -0x8000 if pick < 0.3 else 0x7FFF if pick < 0.6 else None
    return pack_operands([value if value is not None else rng.randrange(-0x8000, 0x8000) for _ in range(8)])


def build_job(rng, model, descriptor, operand=None):
    """Words of one job in the file layout; runs it on the model."""
    bank = descriptor.operand_bank
    steps = descriptor.steps
    reads = [sorted({descriptor.opa.value(t) for t in range(min(steps, descriptor.opa.length))}),
             sorted({descriptor.opb.value(t) for t in range(min(steps, descriptor.opb.length))})]

    words = []
    register_writes = descriptor_writes(descriptor)
    words.append(len(register_writes))
    for address, data in register_writes:
        assert model.write_register(address, data) == 0
        words += [address, data]

    if operand is None:
        operand = lambda rng, stream, word: pack_operands([random_operand(rng) for _ in range(8)])
    fills = [(stream << 9 | bank << 8 | word, operand(rng, stream, word))
             for stream in (0, 1) for word in reads[stream]]
    words.append(len(fills))
    for address, data in fills:
        model.fill(address, data)
        words += [address] + [data >> (32 * k) & 0xFFFFFFFF for k in range(4)]

    assert model.start() == ERROR_NONE
    model.run()
    outcome = model.last_outcome
    assert [sorted(outcome.reads_a), sorted(outcome.reads_b)] == reads

    final = dict(outcome.writes)
    words += [descriptor.result_bank, len(final)]
    for address in sorted(final):
        words += [address, final[address] & 0xFFFFFFFF, final[address] >> 32]
    words.append(int(outcome.saturated))

    return words, estimated_cycles(descriptor, len(fills), len(outcome.results))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--num-queues", type=int, default=4, choices=range(2, 7))
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    model = RseModel(arguments.num_queues)
    words = [arguments.jobs + 1]
    cycles = 0
    saturated = 0
    for index in range(arguments.jobs):
        job_words, job_cycles = build_job(rng, model, random_job(rng, index, arguments.num_queues))
        words += job_words
        cycles += job_cycles
        saturated += model.last_outcome.saturated
    job_words, job_cycles = build_job(rng, model, saturating_job(rng), saturating_operand)
    if not model.last_outcome.saturated:
        raise SystemExit("the saturating job does not saturate")
    words += job_words
    cycles += job_cycles
    saturated += 1

    if cycles >= CYCLE_BUDGET:
        raise SystemExit(f"jobs need about {cycles} core cycles, above {CYCLE_BUDGET}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(f"// generated by model/gen_cases.py --num-queues {arguments.num_queues}\n")
        for word in words:
            output.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"{arguments.output}: {arguments.jobs + 1} jobs, {saturated} saturated, {len(words)} words, "
          f"about {cycles} core cycles")


if __name__ == "__main__":
    main()
