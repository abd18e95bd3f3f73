# RCN node reference model tests

import random
import struct
from fractions import Fraction
from itertools import permutations
from pathlib import Path

import pytest

import gen_fp_vectors
from rcn_model import (
    ALREADY_OPEN, CFG_RD, CFG_RSP, CFG_WR, DATA, DESC_A, DESC_B, DONE, ENTRY_BUSY, ERR_CLEAR,
    ERR_DUP, ERR_GEN, ERR_MEMBER, ERR_OPEN, ERR_RANGE, ERR_TYPE, ERR_UNOPEN, IDLE, OCT_VALID, OPEN,
    OPENED, QNAN16, QNAN32, RESULT, WINDOW_OVERLAP, WINDOW_RANGE, Flit, Node,
    acceptable_results, bf16_to_fp32, descriptor_word, fp32_add, fp32_to_bf16, join_elements,
    reduce_bf16, reduce_flit, split_elements,
)

ROOT = Path(__file__).resolve().parent.parent


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# FP32 addition

@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0x3F800000, 0x40000000),   # 1 + 1
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2**-24 ties to even
    (0x3F800001, 0x33800000, 0x3F800002),   # odd significand ties up
    (0x3F800000, 0x33800001, 0x3F800001),   # just above the tie
    (0x3F800000, 0xBF800000, 0x00000000),   # exact cancellation
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x40400000, 0x40400000),
    (0x00800001, 0x80800000, 0x00000000),   # denormal sum flushes to +0
    (0x00800000, 0x80800001, 0x80000000),   # and to -0
    (0x00000001, 0x3F800000, 0x3F800000),   # denormal input is zero
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # tie at the top rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F800000, 0xFF800000, QNAN32),       # opposite infinities
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800001, 0x3F800000, QNAN32),       # any NaN becomes the quiet NaN
    (0x3F800000, 0xFFC12345, QNAN32),
])
def test_fp32_add_cases(a, b, expected):
    assert fp32_add(a, b) == expected
    assert fp32_add(b, a) == expected


def test_fp32_add_against_host_float():
    rng = random.Random(1)
    checked = 0
    for _ in range(20000):
        exponents = [rng.randint(1, 254), rng.randint(1, 254)]
        if rng.random() < 0.7:
            exponents[1] = max(1, min(254, exponents[0] + rng.randint(-30, 30)))
        a, b = ((rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23) for e in exponents)
        exact = to_float(a) + to_float(b)
        # struct rounds a double to nearest even; skip overflow and denormal results
        try:
            expected = to_bits(exact)
        except OverflowError:
            continue
        if (expected >> 23) & 0xFF in (0, 0xFF):
            continue
        assert fp32_add(a, b) == expected, (hex(a), hex(b))
        checked += 1
    print(f"checked {checked} sums against the host")
    assert checked > 15000


# BF16 conversion and rounding

@pytest.mark.parametrize("value, expected", [
    (0x3F80, 0x3F800000),
    (0x8000, 0x80000000),
    (0x0001, 0x00000000),
    (0x807F, 0x80000000),
    (0x0080, 0x00800000),
    (0x7F80, 0x7F800000),
    (0x7F81, QNAN32),
    (0xFFC0, QNAN32),
])
def test_bf16_to_fp32(value, expected):
    assert bf16_to_fp32(value) == expected


@pytest.mark.parametrize("value, expected", [
    (0x3F808000, 0x3F80),   # tie, even stays
    (0x3F818000, 0x3F82),   # tie, odd rounds up
    (0x3F808001, 0x3F81),
    (0x3F807FFF, 0x3F80),
    (0x3FFF8000, 0x4000),   # carry into the exponent
    (0x7F7F8000, 0x7F80),   # overflow to infinity
    (0xFF7F8000, 0xFF80),
    (0x7F7F7FFF, 0x7F7F),
    (0x7F7FFFFF, 0x7F80),
    (0x00000000, 0x0000),
    (0x80000000, 0x8000),
    (0x00400000, 0x0000),   # denormal flushes
    (0x807FFFFF, 0x8000),
    (0x7FC00001, QNAN16),
    (0xFF800000, 0xFF80),
])
def test_fp32_to_bf16_cases(value, expected):
    assert fp32_to_bf16(value) == expected


def exact_value(bits, width):
    exponent_bits = 8
    fraction_bits = width - 1 - exponent_bits
    sign = -1 if bits >> (width - 1) else 1
    exponent = (bits >> fraction_bits) & 0xFF
    fraction = bits & ((1 << fraction_bits) - 1)
    return sign * Fraction((1 << fraction_bits) | fraction, 1 << fraction_bits) * Fraction(2) ** (exponent - 127)


def test_fp32_to_bf16_against_fractions():
    rng = random.Random(2)
    for _ in range(5000):
        value = (rng.getrandbits(1) << 31) | (rng.randint(1, 253) << 23) | rng.getrandbits(23)
        if rng.random() < 0.3:
            value = (value & ~0xFFFF) | 0x8000
        result = fp32_to_bf16(value)
        exact = exact_value(value, 32)
        error = abs(exact_value(result, 16) - exact)
        # compare with both BF16 neighbours
        truncated = value >> 16
        for neighbour in (truncated, truncated + 1):
            other = abs(exact_value(neighbour, 16) - exact)
            assert error < other or (error == other and result & 1 == 0) or neighbour == result


# reductions in every order

def test_order_decides_rounding():
    values = [0x3F80, 0x3B80, 0x3380, 0x3380]
    assert reduce_bf16(values) == 0x3F80
    assert reduce_bf16(values[2:] + values[:2]) == 0x3F81


def test_single_member_passes_through():
    assert reduce_bf16([0x4049]) == 0x4049
    assert reduce_bf16([0x8001]) == 0x8000
    assert reduce_bf16([0xFF81]) == QNAN16


def test_flit_uses_one_order_for_every_lane():
    # lanes 0 to 7 and 8 to 15 depend on the order in different ways
    low = [0x3F80, 0x3B80, 0x3380, 0x3380]
    high = [0x3380, 0x3B80, 0x3F80, 0x3380]
    datas = [join_elements([low[die]] * 8 + [high[die]] * 8) for die in range(4)]
    pairs = set()
    for order in permutations(range(4)):
        pairs.add((reduce_bf16([low[die] for die in order]), reduce_bf16([high[die] for die in order])))
    lows = {pair[0] for pair in pairs}
    highs = {pair[1] for pair in pairs}
    mixed = [(a, b) for a in lows for b in highs if (a, b) not in pairs]
    assert mixed
    results = acceptable_results(datas)
    assert results == {join_elements([a] * 8 + [b] * 8) for a, b in pairs}
    for a, b in mixed:
        assert join_elements([a] * 8 + [b] * 8) not in results


def test_vector_file_is_current():
    committed = (ROOT / "tests" / "cases" / "fp_vectors.txt").read_text()
    assert committed == gen_fp_vectors.generate(), "run python3 model/gen_fp_vectors.py"


def test_vector_file_orders():
    orders = list(permutations(range(4)))
    rows = [row.split() for row in gen_fp_vectors.generate().splitlines() if not row.startswith("#")]
    assert 350 <= len(rows) <= 500
    dependent = 0
    for row in rows:
        mask = int(row[0], 16)
        inputs = [int(value, 16) for value in row[1:5]]
        outputs = [int(value, 16) for value in row[5:]]
        assert mask and len(outputs) == 24
        for die in range(4):
            assert (mask >> die) & 1 or inputs[die] == 0
        for order, output in zip(orders, outputs):
            assert output == reduce_bf16([inputs[die] for die in order if (mask >> die) & 1])
        dependent += len(set(outputs)) > 1
    print(f"{len(rows)} vectors, {dependent} depend on the order")
    assert dependent >= 20


# node helpers

def write(node, die, address, value, coll=0):
    outputs = node.die_in(die, Flit(CFG_WR, coll, address, value))
    assert len(outputs) == 1 and outputs[0][0] == die
    answer = outputs[0][1]
    assert (answer.type, answer.coll, answer.chunk) == (CFG_RSP, coll, address)
    return answer.data


def read(node, die, address, coll=0):
    outputs = node.die_in(die, Flit(CFG_RD, coll, address))
    assert len(outputs) == 1 and outputs[0][0] == die
    return outputs[0][1].data


def setup(node, coll, member=0xF, chunks=8, base=0, window_log2=0, root=False, multicast=None):
    word = descriptor_word(member, chunks, base, window_log2, root)
    assert write(node, 0, DESC_A, word, coll) == DONE
    assert write(node, 0, DESC_B, member if multicast is None else multicast, coll) == DONE


def open_collective(node, coll, entry, die=0):
    return write(node, die, OPEN, entry, coll)


def payload(die, chunk):
    # small integers keep the sums exact in every order
    return join_elements(bf16_from_int(die + 4 * chunk + lane) for lane in range(16))


def bf16_from_int(value):
    return to_bits(float(value)) >> 16


# OPEN rules

def test_open_statuses():
    node = Node()
    setup(node, 1, base=0, window_log2=2)
    setup(node, 2, base=4, window_log2=2)
    setup(node, 3, base=2, window_log2=2)
    setup(node, 4, base=124, window_log2=3)
    setup(node, 5, base=8, window_log2=0)

    assert open_collective(node, 1, 0) == DONE | OPENED
    assert open_collective(node, 2, 0) == ENTRY_BUSY
    assert open_collective(node, 1, 1) == ALREADY_OPEN
    assert open_collective(node, 3, 1) == WINDOW_OVERLAP
    assert open_collective(node, 4, 1) == WINDOW_RANGE
    assert open_collective(node, 2, 1) == DONE | OPENED
    assert read(node, 1, OCT_VALID) == DONE | 0b11

    # lowest code wins, a refusal changes only ERR_OPEN
    assert open_collective(node, 1, 0) == ENTRY_BUSY
    assert open_collective(node, 3, 2) == WINDOW_OVERLAP
    assert read(node, 0, ERR_OPEN) == DONE | 6
    assert read(node, 0, OCT_VALID) == DONE | 0b11
    assert open_collective(node, 5, 7) == DONE | OPENED
    assert read(node, 0, OCT_VALID) == DONE | 0b1000_0011


def test_open_keeps_its_copy_of_half_a():
    node = Node()
    setup(node, 9, member=0b0011, chunks=4)
    assert open_collective(node, 9, 3) == DONE | OPENED
    setup(node, 9, member=0b0001, chunks=1)
    assert node.die_in(0, Flit(DATA, 9, 0, payload(0, 0))) == []
    assert node.die_in(1, Flit(DATA, 9, 0, payload(1, 0)))[0][0] == "up"


def test_register_access():
    node = Node()
    assert write(node, 2, DESC_A, (1 << 64) - 1, 7) == DONE
    assert read(node, 3, DESC_A, 7) == DONE | ((1 << 64) - 1)
    assert read(node, 0, OPEN) == 0
    assert write(node, 0, OCT_VALID, 1) == 0
    assert read(node, 0, 0x100) == 0
    assert write(node, 0, 0x0FF, 5) == 0
    assert write(node, 1, DESC_B, 0x1234_5678_9ABC_DEF0, 7) == DONE
    assert read(node, 0, DESC_B, 7) == DONE | 0x1234_5678_9ABC_DEF0


# error counting

def test_data_checks_in_order():
    node = Node()
    setup(node, 3, member=0b0101, chunks=2, window_log2=0)
    assert node.die_in(0, Flit(DATA, 3, 0, 0)) == []
    assert open_collective(node, 3, 0) == DONE | OPENED
    node.die_in(1, Flit(DATA, 3, 5, 0))     # range before member
    node.die_in(1, Flit(DATA, 3, 0, 0))     # not a member
    node.die_in(0, Flit(DATA, 3, 0, 0))
    node.die_in(0, Flit(DATA, 3, 0, 0))     # duplicate
    node.die_in(0, Flit(DATA, 3, 1, 0))     # other slice, accepted
    setup(node, 6, member=0b0101, chunks=9, base=1, window_log2=0)
    assert open_collective(node, 6, 1) == DONE | OPENED
    node.die_in(2, Flit(DATA, 6, 4, 0))     # generation 1 at a slot of generation 0
    counts = {address: read(node, 0, address) & 0xFFFF
              for address in (ERR_UNOPEN, ERR_RANGE, ERR_MEMBER, ERR_DUP, ERR_GEN)}
    assert counts == {ERR_UNOPEN: 1, ERR_RANGE: 1, ERR_MEMBER: 1, ERR_DUP: 1, ERR_GEN: 1}


def test_type_errors():
    node = Node()
    assert node.die_in(0, Flit(IDLE)) == []
    node.die_in(0, Flit(RESULT))
    node.die_in(1, Flit(CFG_RSP))
    node.die_in(2, Flit(9))
    node.up_in(Flit(DATA))
    node.up_in(Flit(IDLE))
    assert read(node, 0, ERR_TYPE) == DONE | 4


def test_counters_saturate_and_clear():
    node = Node()
    for _ in range(0x10005):
        node.up_in(Flit(CFG_WR))
    assert read(node, 0, ERR_TYPE) == DONE | 0xFFFF
    assert write(node, 0, ERR_TYPE, 0) == DONE
    assert read(node, 0, ERR_TYPE) == DONE


COUNTERS = (ERR_UNOPEN, ERR_RANGE, ERR_MEMBER, ERR_DUP, ERR_GEN, ERR_OPEN, ERR_TYPE)


def counts(node):
    return {address: read(node, 0, address) for address in COUNTERS}


def fill_counters(node):
    # every kind of drop, three times each, with collective 3 left open
    setup(node, 3, member=0b0011, chunks=8, window_log2=0)
    setup(node, 4, base=4, window_log2=2)
    assert open_collective(node, 3, 0) == DONE | OPENED
    assert node.die_in(1, Flit(DATA, 3, 0, payload(1, 0))) == []
    for _ in range(3):
        node.die_in(2, Flit(DATA, 9, 0, 0))     # unopened
        node.die_in(0, Flit(DATA, 3, 8, 0))     # out of range
        node.die_in(2, Flit(DATA, 3, 0, 0))     # not a member
        node.die_in(1, Flit(DATA, 3, 0, 0))     # duplicate
        node.die_in(0, Flit(DATA, 3, 4, 0))     # generation 1 at a slot of generation 0
        node.up_in(Flit(CFG_RD))
        assert open_collective(node, 4, 0) == ENTRY_BUSY


def test_err_clear_write_clears_every_counter():
    node = Node()
    fill_counters(node)
    assert counts(node) == {address: DONE | 3 for address in COUNTERS}
    oct_valid = read(node, 0, OCT_VALID)
    descriptor = read(node, 0, DESC_A, 3)
    assert write(node, 2, ERR_CLEAR, (1 << 64) - 1, coll=77) == DONE
    assert counts(node) == {address: DONE for address in COUNTERS}
    assert read(node, 0, OCT_VALID) == oct_valid
    assert read(node, 0, DESC_A, 3) == descriptor

    # counting goes on after the clear
    node.up_in(Flit(DATA))
    assert read(node, 0, ERR_TYPE) == DONE | 1


def test_err_clear_read_changes_nothing():
    node = Node()
    fill_counters(node)
    before = counts(node)
    assert read(node, 1, ERR_CLEAR, coll=5) == 0
    assert counts(node) == before


def test_err_clear_at_saturation():
    node = Node()
    for _ in range(0x10002):
        node.up_in(Flit(DATA))
    assert read(node, 0, ERR_TYPE) == DONE | 0xFFFF
    assert write(node, 0, ERR_CLEAR, 0) == DONE
    assert read(node, 0, ERR_TYPE) == DONE


@pytest.mark.parametrize("address", [ERR_TYPE, ERR_CLEAR])
def test_drop_in_the_cycle_of_a_clear_is_lost(address):
    # the drop of the clear's cycle goes in first, the drop of the next cycle after
    node = Node()
    node.up_in(Flit(DATA))
    assert write(node, 0, address, 0) == DONE
    node.up_in(Flit(DATA))
    assert read(node, 0, ERR_TYPE) == DONE | 1


def test_reset_keeps_descriptors():
    node = Node()
    setup(node, 1, chunks=3)
    assert open_collective(node, 1, 0) == DONE | OPENED
    node.up_in(Flit(DATA))
    node.reset()
    assert read(node, 0, OCT_VALID) == DONE
    assert read(node, 0, ERR_TYPE) == DONE
    assert read(node, 0, DESC_A, 1) == DONE | descriptor_word(0xF, 3, 0, 0)


# collectives end to end

def run_collective(node, coll, members, chunks, window_log2, seed):
    # dies send in increasing order, chunk k only after the RESULT of k - 4*window
    rng = random.Random(seed)
    slots = 4 << window_log2
    next_chunk = {die: 0 for die in members}
    received = {die: set() for die in members}
    upstream = []
    while any(chunk < chunks for chunk in next_chunk.values()) or upstream:
        ready = [die for die in members
                 if next_chunk[die] < chunks
                 and (next_chunk[die] < slots or next_chunk[die] - slots in received[die])]
        assert ready or upstream, "collective hangs"
        if upstream and (not ready or rng.random() < 0.3):
            # the parent answers one partial sum, in any order
            flit = upstream.pop(rng.randrange(len(upstream)))
            outputs = node.up_in(Flit(RESULT, flit.coll, flit.chunk, flit.data))
        else:
            die = rng.choice(ready)
            chunk = next_chunk[die]
            next_chunk[die] += 1
            outputs = node.die_in(die, Flit(DATA, coll, chunk, payload(die, chunk)))
        for port, flit in outputs:
            if port == "up":
                assert flit.type == DATA
                assert flit.data in acceptable_results([data for _, data in flit.sources])
                assert sorted(die for die, _ in flit.sources) == sorted(members)
                upstream.append(flit)
            else:
                assert flit.type == RESULT and flit.chunk not in received[port]
                received[port].add(flit.chunk)
                if flit.sources:
                    assert flit.data in acceptable_results([data for _, data in flit.sources])
    return received


def test_collective_through_parent():
    node = Node()
    members = [0, 1, 3]
    setup(node, 12, member=0b1011, chunks=40, base=6, window_log2=1)
    assert open_collective(node, 12, 2) == DONE | OPENED
    received = run_collective(node, 12, members, 40, 1, seed=3)
    assert all(received[die] == set(range(40)) for die in members)
    assert read(node, 0, OCT_VALID) == DONE
    assert all(read(node, 0, address) == DONE for address in (ERR_DUP, ERR_GEN, ERR_UNOPEN))
    assert node.die_in(0, Flit(DATA, 12, 0, 0)) == []
    assert read(node, 0, ERR_UNOPEN) == DONE | 1


def test_root_collective_and_reopen():
    node = Node()
    setup(node, 20, member=0b1111, chunks=13, base=0, window_log2=0, root=True)
    setup(node, 21, member=0b0110, chunks=6, base=0, window_log2=0, root=True)
    assert open_collective(node, 20, 0) == DONE | OPENED
    assert open_collective(node, 21, 1) == WINDOW_OVERLAP
    received = run_collective(node, 20, [0, 1, 2, 3], 13, 0, seed=4)
    assert all(received[die] == set(range(13)) for die in range(4))
    assert node.slices[1][0].gen == 3

    # the window's generations start again from 0
    assert open_collective(node, 21, 1, die=2) == DONE | OPENED
    assert all(node.slices[index][0].gen == 0 for index in range(4))
    received = run_collective(node, 21, [1, 2], 6, 0, seed=5)
    assert received[1] == received[2] == set(range(6))


def test_window_overrun_is_caught():
    node = Node()
    setup(node, 2, member=0b0011, chunks=16, window_log2=0, root=True)
    assert open_collective(node, 2, 0) == DONE | OPENED
    node.die_in(0, Flit(DATA, 2, 0, payload(0, 0)))
    node.die_in(0, Flit(DATA, 2, 4, payload(0, 4)))     # before the RESULT of chunk 0
    assert read(node, 0, ERR_GEN) == DONE | 1
    node.die_in(1, Flit(DATA, 2, 0, payload(1, 0)))
    node.die_in(0, Flit(DATA, 2, 0, payload(0, 0)))     # chunk 0 again, slot now at chunk 4
    node.die_in(0, Flit(DATA, 2, 4, payload(0, 4)))
    node.die_in(0, Flit(DATA, 2, 4, payload(0, 4)))
    assert read(node, 0, ERR_GEN) == DONE | 2
    assert read(node, 0, ERR_DUP) == DONE | 1


def test_multicast_uses_half_b():
    node = Node()
    setup(node, 30, member=0b1111, multicast=0b0101)
    data = reduce_flit([payload(0, 1)])
    outputs = node.up_in(Flit(RESULT, 30, 77, data))
    assert [port for port, _ in outputs] == [0, 2]
    assert all(flit == Flit(RESULT, 30, 77, data) for _, flit in outputs)
