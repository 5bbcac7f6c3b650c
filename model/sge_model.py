"""Bit-exact reference model of the gather-and-pool engine."""

from dataclasses import dataclass, field

ADDR_MASK = (1 << 40) - 1
ROW_BYTES = 256
RESULT_BYTES = 512
ELEMENTS = 128
SLICES = 4
BEAT_BYTES = 32
VARINT_MAX_BYTES = 5

CANONICAL_NAN = 0x7FC00000
SIGN_BIT = 0x80000000

# Error causes as reported in ERR_INFO[10:8]
CAUSE_NONE = 0
CAUSE_LIST = 1
CAUSE_ROW = 2
CAUSE_WRITE = 3
CAUSE_RAIL = 4

# A failed descriptor reports the highest-ranked of its causes
CAUSE_RANK = {CAUSE_RAIL: 4, CAUSE_WRITE: 3, CAUSE_LIST: 2, CAUSE_ROW: 1, CAUSE_NONE: 0}


class ListError(Exception):
    """A fault in an offset or index list."""


# FP32 arithmetic

def widen(bf16):
    return (bf16 & 0xFFFF) << 16


def _fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fadd(a, b):
    """IEEE binary32 addition, round to nearest even, with DAZ, FTZ and one quiet NaN."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    sign_a, exp_a, frac_a = _fields(a)
    sign_b, exp_b, frac_b = _fields(b)

    # NaN and infinity
    if (exp_a == 0xFF and frac_a) or (exp_b == 0xFF and frac_b):
        return CANONICAL_NAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else CANONICAL_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # Subnormal inputs count as zero of their own sign.
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    if zero_a and zero_b:
        return SIGN_BIT if sign_a and sign_b else 0
    if zero_a:
        return b
    if zero_b:
        return a

    # Exact sum as a signed integer times 2^(low_exp - 150)
    mant_a = (1 << 23) | frac_a
    mant_b = (1 << 23) | frac_b
    low_exp = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - low_exp)
    value_b = mant_b << (exp_b - low_exp)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0

    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Round to 24 significant bits
    width = magnitude.bit_length()
    biased = width - 24 + low_exp
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                biased += 1
    else:
        kept = magnitude << (24 - width)

    # A sum below 2^-126 is exact, so flushing after rounding loses nothing.
    if biased <= 0:
        return sign << 31
    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# LEB128 index lists

def encode_varint(value):
    if not 0 <= value < 1 << 32:
        raise ValueError("index out of range: %d" % value)
    out = bytearray()
    while True:
        group = value & 0x7F
        value >>= 7
        if value:
            out.append(group | 0x80)
        else:
            out.append(group)
            return bytes(out)


def decode_varint(data, position, end):
    """One varint from data[position:end]; returns (value, next position)."""
    value = 0
    for count in range(VARINT_MAX_BYTES):
        if position + count >= end:
            raise ListError("varint cut by the end of its bag")
        byte = data[position + count]
        value |= (byte & 0x7F) << (7 * count)
        if not byte & 0x80:
            # Bits 6:4 of a fifth byte lie above bit 31 and are dropped.
            return value & 0xFFFFFFFF, position + count + 1
    raise ListError("varint longer than 5 bytes")


def decode_varints(data, start=0, end=None):
    end = len(data) if end is None else end
    values = []
    position = start
    while position < end:
        value, position = decode_varint(data, position, end)
        values.append(value)
    return values


@dataclass
class RangeDecode:
    bags: list                  # index lists of the bags before the first fault
    error: str = None           # fault text, None for a clean range
    error_bag: int = None       # position in the range of the failing bag


def decode_range(offsets, index_bytes):
    """Split a range's index bytes into bags.

    offsets holds bag_count + 1 words; index_bytes is addressed by byte offset from idx_base."""
    bags = []
    for position in range(len(offsets) - 1):
        start = offsets[position]
        end = offsets[position + 1]
        if end < start:
            return RangeDecode(bags, "offsets decreasing", position)
        try:
            bags.append(decode_varints(index_bytes, start, end))
        except ListError as fault:
            return RangeDecode(bags, str(fault), position)
    return RangeDecode(bags)


# Descriptors and the split over the slices

@dataclass
class Descriptor:
    table_base: int
    off_base: int
    num_bags: int
    idx_base: int
    out_base: int

    @classmethod
    def from_words(cls, words):
        return cls(
            table_base=words[0] & ADDR_MASK & ~0xFF,
            off_base=words[1] & ADDR_MASK & ~0x3,
            num_bags=(words[1] >> 48) & 0xFFFF,
            idx_base=words[2] & ADDR_MASK,
            out_base=words[3] & ADDR_MASK & ~0x1FF,
        )

    def words(self):
        return [
            self.table_base & ADDR_MASK,
            (self.off_base & ADDR_MASK) | (self.num_bags << 48),
            self.idx_base & ADDR_MASK,
            self.out_base & ADDR_MASK,
        ]

    def stage_registers(self):
        """Values for DESC_STAGE0..7, low half of each word first."""
        values = []
        for word in self.words():
            values.append(word & 0xFFFFFFFF)
            values.append(word >> 32)
        return values


def split_bags(num_bags):
    """(first_bag, bag_count) for slices 0..3; a range of 0 bags is not sent."""
    base = num_bags >> 2
    remainder = num_bags & 3
    ranges = []
    first = 0
    for slice_number in range(SLICES):
        count = base + (1 if slice_number < remainder else 0)
        ranges.append((first, count))
        first += count
    return ranges


def hops(slice_number):
    return 1 if slice_number in (0, 3) else 0


# Memory

class MemoryImage:
    """Sparse byte memory over the 40-bit address space; unwritten bytes read 0."""

    def __init__(self):
        self.data = {}

    def __getitem__(self, address):
        return self.data.get(address & ADDR_MASK, 0)

    def __setitem__(self, address, value):
        self.data[address & ADDR_MASK] = value & 0xFF

    def write(self, address, payload):
        for offset, byte in enumerate(payload):
            self[address + offset] = byte

    def read(self, address, length):
        return bytes(self[address + offset] for offset in range(length))

    def write_u32(self, address, value):
        self.write(address, (value & 0xFFFFFFFF).to_bytes(4, "little"))

    def write_row(self, table_base, index, elements):
        if len(elements) != ELEMENTS:
            raise ValueError("a row holds 128 BF16 elements")
        payload = b"".join((element & 0xFFFF).to_bytes(2, "little") for element in elements)
        self.write(table_base + index * ROW_BYTES, payload)

    def write_lists(self, off_base, idx_base, bags, first_offset=0):
        """Offset words and varint bytes for bags; returns the index list length in bytes."""
        offset = first_offset
        for bag, indices in enumerate(bags):
            self.write_u32(off_base + 4 * bag, offset)
            for index in indices:
                encoded = encode_varint(index)
                self.write(idx_base + offset, encoded)
                offset += len(encoded)
        self.write_u32(off_base + 4 * len(bags), offset)
        return offset - first_offset

    def beats_hex(self, address, count):
        """count 32-byte beats from a 32-byte aligned address, as 64-digit hex, for $readmemh."""
        lines = []
        for beat in range(count):
            payload = self.read(address + beat * BEAT_BYTES, BEAT_BYTES)
            lines.append(int.from_bytes(payload, "little").to_bytes(BEAT_BYTES, "big").hex())
        return lines


def _byte_reader(memory):
    if isinstance(memory, (bytes, bytearray, memoryview)):
        return lambda address: memory[address] if address < len(memory) else 0
    if isinstance(memory, dict):
        return lambda address: memory.get(address, 0)
    return lambda address: memory[address]


class _IndexView:
    """The index list seen by byte offset from idx_base."""

    def __init__(self, read_byte, idx_base):
        self.read_byte = read_byte
        self.idx_base = idx_base

    def __getitem__(self, offset):
        return self.read_byte((self.idx_base + offset) & ADDR_MASK)


def read_u32(read_byte, address):
    return sum(read_byte((address + k) & ADDR_MASK) << (8 * k) for k in range(4))


def row_elements(read_byte, address):
    return [
        read_byte((address + 2 * e) & ADDR_MASK) | (read_byte((address + 2 * e + 1) & ADDR_MASK) << 8)
        for e in range(ELEMENTS)
    ]


def pool_bag(read_byte, table_base, indices):
    """The 512-byte result of one bag: 128 FP32 sums, little endian."""
    sums = [0] * ELEMENTS
    for index in indices:
        elements = row_elements(read_byte, row_address(table_base, index))
        sums = [fadd(total, widen(element)) for total, element in zip(sums, elements)]
    return b"".join(total.to_bytes(4, "little") for total in sums)


def row_address(table_base, index):
    return (table_base + index * ROW_BYTES) & ADDR_MASK


def result_address(out_base, bag):
    return (out_base + RESULT_BYTES * bag) & ADDR_MASK


def result_beats(result):
    """The 16 W beats of a bag as 256-bit integers; beat k holds elements 8k..8k+7."""
    return [int.from_bytes(result[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], "little") for k in range(16)]


def range_list_beats(descriptor, first_bag, bag_count, offsets):
    """Addresses of the 32-byte beats that an error-free range reads as list reads."""
    off_start = descriptor.off_base + 4 * first_bag
    off_end = off_start + 4 * (bag_count + 1)
    idx_start = descriptor.idx_base + offsets[0]
    idx_end = descriptor.idx_base + offsets[-1]
    beats = []
    for start, end in ((off_start, off_end), (idx_start, idx_end)):
        beat = start & ~(BEAT_BYTES - 1)
        while beat < end:
            beats.append(beat & ADDR_MASK)
            beat += BEAT_BYTES
    return beats


# Whole descriptor

@dataclass
class RangeOutcome:
    slice_number: int
    first_bag: int
    bag_count: int
    written_max: int            # the range writes a prefix of its bags no longer than this
    list_error: str = None
    row_error: bool = False


@dataclass
class DescriptorOutcome:
    results: dict = field(default_factory=dict)    # bag -> 512 bytes, for every bag that may be written
    ranges: list = field(default_factory=list)
    failed: bool = False
    cause: int = CAUSE_NONE

    def must_write(self):
        """Bags that every correct run writes."""
        bags = set()
        for outcome in self.ranges:
            if outcome.list_error is None:
                bags.update(range(outcome.first_bag, outcome.first_bag + outcome.bag_count))
        return bags


def _first_bag_needing(beats_bad, descriptor, first_bag, offsets, bag_limit):
    """Position of the first bag whose offset words or index bytes lie in a failed list beat."""
    for position in range(bag_limit):
        addresses = [descriptor.off_base + 4 * (first_bag + position),
                     descriptor.off_base + 4 * (first_bag + position) + 3,
                     descriptor.off_base + 4 * (first_bag + position + 1),
                     descriptor.off_base + 4 * (first_bag + position + 1) + 3]
        start = descriptor.idx_base + offsets[position]
        end = descriptor.idx_base + offsets[position + 1]
        beat = start & ~(BEAT_BYTES - 1)
        while beat < end:
            addresses.append(beat)
            beat += BEAT_BYTES
        if any(((address & ADDR_MASK) >> 5) in beats_bad for address in addresses):
            return position
    return None


def _worse(cause, new_cause):
    return new_cause if CAUSE_RANK[new_cause] > CAUSE_RANK[cause] else cause


def pool_descriptor(memory, descriptor, row_errors=(), list_read_errors=(), write_errors=()):
    """Expected results and status of one descriptor.

    row_errors: row addresses whose reads return an error response (data as stored).
    list_read_errors: byte addresses whose 32-byte list beat returns an error response.
    write_errors: bags whose write burst gets an error response."""
    if isinstance(descriptor, (list, tuple)):
        descriptor = Descriptor.from_words(descriptor)
    read_byte = _byte_reader(memory)
    index_view = _IndexView(read_byte, descriptor.idx_base)
    bad_rows = {address & ADDR_MASK for address in row_errors}
    bad_beats = {(address & ADDR_MASK) >> 5 for address in list_read_errors}
    outcome = DescriptorOutcome()

    for slice_number, (first_bag, bag_count) in enumerate(split_bags(descriptor.num_bags)):
        if bag_count == 0:
            continue
        off_addr = descriptor.off_base + 4 * first_bag
        offsets = [read_u32(read_byte, off_addr + 4 * k) for k in range(bag_count + 1)]
        decoded = decode_range(offsets, index_view)

        # A list beat with an error response stops the range at the first bag that needs it.
        stop = decoded.error_bag
        error = decoded.error
        limit = bag_count if stop is None else stop
        read_stop = _first_bag_needing(bad_beats, descriptor, first_bag, offsets, limit) if bad_beats else None
        if read_stop is not None:
            stop = read_stop
            error = "list read error response"

        written = bag_count if stop is None else stop
        range_outcome = RangeOutcome(slice_number, first_bag, bag_count, written, error)
        for position in range(written):
            bag = first_bag + position
            indices = decoded.bags[position]
            outcome.results[bag] = pool_bag(read_byte, descriptor.table_base, indices)
            if any(row_address(descriptor.table_base, index) in bad_rows for index in indices):
                range_outcome.row_error = True
                outcome.cause = _worse(outcome.cause, CAUSE_ROW)
            if bag in write_errors:
                outcome.cause = _worse(outcome.cause, CAUSE_WRITE)
        if error is not None:
            outcome.cause = _worse(outcome.cause, CAUSE_LIST)
        outcome.ranges.append(range_outcome)

    outcome.failed = outcome.cause != CAUSE_NONE
    return outcome


def layout_descriptor(memory, rows, bags, table_base, off_base, idx_base, out_base, first_offset=0):
    """Write a table and the lists of bags into memory and return the descriptor."""
    for index, elements in rows.items():
        memory.write_row(table_base, index, elements)
    memory.write_lists(off_base, idx_base, bags, first_offset)
    return Descriptor(table_base, off_base, len(bags), idx_base, out_base)
