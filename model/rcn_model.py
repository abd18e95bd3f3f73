# RCN node reference model

from dataclasses import dataclass, field
from itertools import permutations

IDLE, DATA, RESULT, CFG_WR, CFG_RD, CFG_RSP = range(6)

DIES = 4
SLICES = 4
SLOTS = 128
OCT_ENTRIES = 8
COLLECTIVES = 256
LANES = 16

SIGN32 = 0x8000_0000
QNAN32 = 0x7FC0_0000
QNAN16 = 0x7FC0
MASK64 = (1 << 64) - 1
DONE = 1 << 64

# register addresses
DESC_A = 0x000
DESC_B = 0x001
OPEN = 0x010
OCT_VALID = 0x011
ERR_UNOPEN = 0x020
ERR_RANGE = 0x021
ERR_MEMBER = 0x022
ERR_DUP = 0x023
ERR_GEN = 0x024
ERR_OPEN = 0x025
ERR_TYPE = 0x026
ERR_CLEAR = 0x027
ERROR_ADDRESSES = range(ERR_UNOPEN, ERR_TYPE + 1)
ERROR_MAX = 0xFFFF

# OPEN status codes
OPENED = 0
ENTRY_BUSY = 1
ALREADY_OPEN = 2
WINDOW_OVERLAP = 3
WINDOW_RANGE = 4


# FP32 and BF16 arithmetic

def fp32_is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7F_FFFF != 0


def fp32_is_inf(x):
    return x & 0x7FFF_FFFF == 0x7F80_0000


def fp32_flush(x):
    if (x >> 23) & 0xFF == 0:
        return x & SIGN32
    return x


def bf16_to_fp32(h):
    x = (h & 0xFFFF) << 16
    if fp32_is_nan(x):
        return QNAN32
    return fp32_flush(x)


def round_half_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def fp32_units(x):
    # value of a finite FP32 number as a signed multiple of 2**-149
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7F_FFFF
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = ((1 << 23) | fraction) << (exponent - 1)
    return -magnitude if x & SIGN32 else magnitude


def fp32_pack(negative, magnitude):
    # round a magnitude in units of 2**-149 to FP32, flushing denormals
    sign = SIGN32 if negative else 0
    width = magnitude.bit_length()
    if width < 24:
        return sign
    exponent = width - 23
    significand = round_half_even(magnitude, width - 24)
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent >= 0xFF:
        return sign | 0x7F80_0000
    return sign | (exponent << 23) | (significand & 0x7F_FFFF)


def fp32_add(a, b):
    a = fp32_flush(a)
    b = fp32_flush(b)

    # handle NaN and infinity
    if fp32_is_nan(a) or fp32_is_nan(b):
        return QNAN32
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else QNAN32
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    # add exactly, then round once
    total = fp32_units(a) + fp32_units(b)
    if total == 0:
        # -0 + -0 keeps its sign, every other zero sum is +0
        return a & b & SIGN32
    return fp32_pack(total < 0, abs(total))


def fp32_to_bf16(x):
    if fp32_is_nan(x):
        return QNAN16
    x = fp32_flush(x)
    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    if (upper >> 7) & 0xFF == 0:
        upper &= 0x8000
    return upper


def reduce_fp32(values):
    total = bf16_to_fp32(values[0])
    for value in values[1:]:
        total = fp32_add(total, bf16_to_fp32(value))
    return total


def reduce_bf16(values):
    return fp32_to_bf16(reduce_fp32(values))


# flit data of sixteen BF16 elements

def split_elements(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def join_elements(elements):
    data = 0
    for lane, element in enumerate(elements):
        data |= (element & 0xFFFF) << (16 * lane)
    return data


def reduce_flit(datas):
    lanes = zip(*(split_elements(data) for data in datas))
    return join_elements(reduce_bf16(list(values)) for values in lanes)


def acceptable_results(datas):
    # every order of the contributions, one order for all lanes of a flit
    return {reduce_flit([datas[i] for i in order])
            for order in permutations(range(len(datas)))}


# flits

@dataclass(frozen=True)
class Flit:
    type: int
    coll: int = 0
    chunk: int = 0
    data: int = 0
    # contributions (die, data) in the order the slice accepted them
    sources: tuple = field(default=(), compare=False)

    @property
    def header(self):
        return (self.type << 20) | (self.coll << 12) | self.chunk

    @classmethod
    def from_header(cls, header, data=0):
        return cls((header >> 20) & 0xF, (header >> 12) & 0xFF, header & 0xFFF, data)


# node state

@dataclass
class Descriptor:
    member: int
    root: bool
    chunks: int
    base: int
    window_log2: int

    @classmethod
    def decode(cls, word):
        return cls(member=word & 0xF,
                   root=bool((word >> 4) & 1),
                   chunks=(word >> 8) & 0x1FFF,
                   base=(word >> 24) & 0x7F,
                   window_log2=(word >> 32) & 0x7)

    @property
    def window(self):
        return 1 << self.window_log2


def descriptor_word(member, chunks, base, window_log2, root=False):
    return ((member & 0xF) | (int(root) << 4) | ((chunks & 0x1FFF) << 8)
            | ((base & 0x7F) << 24) | ((window_log2 & 0x7) << 32))


@dataclass
class OctEntry:
    coll: int
    descriptor: Descriptor
    left: int = 0


@dataclass
class Slot:
    bits: int = 0
    gen: int = 0
    sum: list = field(default_factory=lambda: [0] * LANES)
    sources: list = field(default_factory=list)


class Node:
    def __init__(self):
        self.descriptor_a = [0] * COLLECTIVES
        self.descriptor_b = [0] * COLLECTIVES
        self.reset()

    def reset(self):
        # the descriptor table keeps its contents
        self.oct = [None] * OCT_ENTRIES
        self.slices = [[Slot() for _ in range(SLOTS)] for _ in range(SLICES)]
        self.errors = {address: 0 for address in ERROR_ADDRESSES}

    # ports

    def die_in(self, die, flit):
        if flit.type == IDLE:
            return []
        if flit.type == DATA:
            return self._data(die, flit)
        if flit.type in (CFG_WR, CFG_RD):
            return [(die, self._config(flit))]
        self._count(ERR_TYPE)
        return []

    def up_in(self, flit):
        if flit.type == IDLE:
            return []
        if flit.type != RESULT:
            self._count(ERR_TYPE)
            return []
        return self._multicast(flit)

    # inspection

    def oct_valid(self):
        return sum(1 << entry for entry, item in enumerate(self.oct) if item)

    def slot(self, coll, chunk):
        entry = self._lookup(coll)
        if entry is None:
            raise KeyError(f"collective {coll} is not open")
        return self._place(self.oct[entry].descriptor, chunk)

    # configuration decoder

    # A drop in the cycle of a counter write is lost. Give the model the drops
    # of a cycle ahead of its write to match.
    def _config(self, flit):
        write = flit.type == CFG_WR
        value = flit.data & MASK64
        address = flit.chunk
        done = True
        answer = 0

        if address == DESC_A:
            if write:
                self.descriptor_a[flit.coll] = value
            else:
                answer = self.descriptor_a[flit.coll]
        elif address == DESC_B:
            if write:
                self.descriptor_b[flit.coll] = value
            else:
                answer = self.descriptor_b[flit.coll]
        elif address == OPEN:
            if write:
                answer = self._open(flit.coll, value & 0x7)
                done = answer == OPENED
            else:
                done = False
        elif address == OCT_VALID and not write:
            answer = self.oct_valid()
        elif address in ERROR_ADDRESSES:
            if write:
                self.errors[address] = 0
            else:
                answer = self.errors[address]
        elif address == ERR_CLEAR and write:
            for counter in ERROR_ADDRESSES:
                self.errors[counter] = 0
        else:
            done = False

        data = answer | (DONE if done else 0)
        return Flit(CFG_RSP, flit.coll, flit.chunk, data)

    def open_status(self, coll, entry):
        descriptor = Descriptor.decode(self.descriptor_a[coll])
        low = descriptor.base
        high = descriptor.base + descriptor.window
        reasons = []
        if self.oct[entry]:
            reasons.append(ENTRY_BUSY)
        if any(item and item.coll == coll for item in self.oct):
            reasons.append(ALREADY_OPEN)
        for item in self.oct:
            if item:
                other = item.descriptor
                if low < other.base + other.window and other.base < high:
                    reasons.append(WINDOW_OVERLAP)
        if high > SLOTS:
            reasons.append(WINDOW_RANGE)
        return min(reasons, default=OPENED)

    def _open(self, coll, entry):
        status = self.open_status(coll, entry)
        if status != OPENED:
            self._count(ERR_OPEN)
            return status

        # copy half A, then clear the window in every slice
        descriptor = Descriptor.decode(self.descriptor_a[coll])
        self.oct[entry] = OctEntry(coll, descriptor)
        for slots in self.slices:
            for index in range(descriptor.base, descriptor.base + descriptor.window):
                slots[index].bits = 0
                slots[index].gen = 0
                slots[index].sources = []
        return OPENED

    # reduction

    def _lookup(self, coll):
        for entry, item in enumerate(self.oct):
            if item and item.coll == coll:
                return entry
        return None

    @staticmethod
    def _place(descriptor, chunk):
        slice_index = chunk & 3
        slot = descriptor.base + ((chunk >> 2) & (descriptor.window - 1))
        gen = (chunk >> (2 + descriptor.window_log2)) & 3
        return slice_index, slot, gen

    def _data(self, die, flit):
        # check in the order of the specification
        entry = self._lookup(flit.coll)
        if entry is None:
            self._count(ERR_UNOPEN)
            return []
        item = self.oct[entry]
        descriptor = item.descriptor
        if flit.chunk >= descriptor.chunks:
            self._count(ERR_RANGE)
            return []
        if not (descriptor.member >> die) & 1:
            self._count(ERR_MEMBER)
            return []
        slice_index, index, gen = self._place(descriptor, flit.chunk)
        slot = self.slices[slice_index][index]
        if slot.gen != gen:
            self._count(ERR_GEN)
            return []
        if (slot.bits >> die) & 1:
            self._count(ERR_DUP)
            return []

        # store the first arrival, add the later ones
        values = [bf16_to_fp32(element) for element in split_elements(flit.data)]
        if slot.bits == 0:
            slot.sum = values
            slot.sources = []
        else:
            slot.sum = [fp32_add(a, b) for a, b in zip(slot.sum, values)]
        slot.sources.append((die, flit.data))
        slot.bits |= 1 << die

        if slot.bits != descriptor.member:
            return []

        # complete the slot and free it at once
        data = join_elements(fp32_to_bf16(value) for value in slot.sum)
        sources = tuple(slot.sources)
        slot.bits = 0
        slot.gen = (slot.gen + 1) & 3
        slot.sources = []
        item.left += 1
        if item.left == descriptor.chunks:
            self.oct[entry] = None

        if descriptor.root:
            return self._multicast(Flit(RESULT, flit.coll, flit.chunk, data, sources))
        return [("up", Flit(DATA, flit.coll, flit.chunk, data, sources))]

    # multicast

    def _multicast(self, flit):
        mask = self.descriptor_b[flit.coll] & 0xF
        return [(die, flit) for die in range(DIES) if (mask >> die) & 1]

    def _count(self, address):
        self.errors[address] = min(self.errors[address] + 1, ERROR_MAX)
