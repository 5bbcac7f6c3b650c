"""Tests of the reference model."""

import random
import struct

import pytest

import sge_model as model


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


# fadd, hand-worked cases

ONE = 0x3F800000
TWO = 0x40000000
MINUS_ONE = 0xBF800000
MAX = 0x7F7FFFFF
INF = 0x7F800000
MINUS_INF = 0xFF800000
MIN_NORMAL = 0x00800000


@pytest.mark.parametrize("a, b, expected", [
    (ONE, ONE, TWO),
    (ONE, 0x33800000, ONE),                  # 1 + 2^-24 is a tie, even is 1.0
    (0x3F800001, 0x33800000, 0x3F800002),    # tie from an odd mantissa rounds up
    (ONE, 0x33800001, 0x3F800001),           # just above the tie rounds up
    (0x3FFFFFFF, 0x33800000, TWO),           # rounding carries into the exponent
    (MAX, MAX, INF),                         # overflow to Inf
    (MAX, 0x73000000, INF),                  # half an ulp above MAX ties to even, which overflows
    (MAX, 0x72FFFFFF, MAX),                  # below the tie stays at MAX
    (0xFF7FFFFF, 0xFF7FFFFF, MINUS_INF),
    (ONE, MINUS_ONE, 0x00000000),            # exact cancellation is +0
    (MINUS_ONE, ONE, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),    # -0 + -0
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, ONE, ONE),
    (0x40400000, 0xC0000000, ONE),           # 3 - 2
    (0x00C00000, 0x80800000, 0x00000000),    # 1.5 - 1.0 times 2^-126 is subnormal, flushed to +0
    (0x80C00000, 0x00800000, 0x80000000),    # the negative case flushes to -0
    (MIN_NORMAL, MIN_NORMAL, 0x01000000),
    (0x00000001, ONE, ONE),                  # DAZ
    (0x007FFFFF, 0x007FFFFF, 0x00000000),    # two subnormals read as +0
    (0x807FFFFF, 0x80000000, 0x80000000),    # -subnormal + -0 is -0
    (0x807FFFFF, 0x007FFFFF, 0x00000000),
    (0x807FFFFF, MINUS_ONE, MINUS_ONE),
    (0x7FC00001, ONE, 0x7FC00000),           # NaN payload is dropped
    (ONE, 0xFF800001, 0x7FC00000),           # signalling NaN
    (0x7FA00000, INF, 0x7FC00000),
    (INF, MINUS_INF, 0x7FC00000),            # Inf - Inf
    (MINUS_INF, INF, 0x7FC00000),
    (INF, INF, INF),
    (MINUS_INF, MAX, MINUS_INF),
    (INF, 0x007FFFFF, INF),
])
def test_fadd_cases(a, b, expected):
    assert model.fadd(a, b) == expected
    assert model.fadd(b, a) == expected


def test_widen():
    assert model.widen(0x3F80) == ONE
    assert model.widen(0xC2F7) == 0xC2F70000
    assert model.widen(0x8000) == 0x80000000


def test_first_row_adds_to_plus_zero():
    assert model.fadd(0, model.widen(0x8000)) == 0          # -0 becomes +0
    assert model.fadd(0, model.widen(0x0001)) == 0          # subnormal becomes +0
    assert model.fadd(0, model.widen(0x7F81)) == 0x7FC00000  # NaN becomes the canonical NaN


def _random_normal(rng, exponent):
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def test_fadd_against_ieee():
    rng = random.Random(20261224)
    checked = 0
    while checked < 200_000:
        exp_a = rng.randint(1, 254)
        choice = rng.random()
        if choice < 0.5:
            exp_b = exp_a + rng.randint(-2, 2)
        elif choice < 0.8:
            exp_b = exp_a + rng.randint(-30, 30)
        else:
            exp_b = rng.randint(1, 254)
        if not 1 <= exp_b <= 254:
            continue
        a = _random_normal(rng, exp_a)
        b = _random_normal(rng, exp_b)
        if rng.random() < 0.1:
            b = (b & 0xFF800000) | ((a + rng.randint(-4, 4)) & 0x7FFFFF)

        exact = value(a) + value(b)
        if exact == 0 or abs(exact) < 2.0 ** -126:
            continue
        try:
            expected = bits(exact)
        except OverflowError:
            continue
        if (expected >> 23) & 0xFF == 0xFF:
            continue
        assert model.fadd(a, b) == expected, (hex(a), hex(b))
        checked += 1


# LEB128 decoding

@pytest.mark.parametrize("encoded, expected", [
    (b"\x00", 0),
    (b"\x7f", 127),
    (b"\x80\x01", 128),
    (b"\xe5\x8e\x26", 624485),
    (b"\xff\xff\xff\xff\x0f", 0xFFFFFFFF),
    (b"\xff\xff\xff\xff\x7f", 0xFFFFFFFF),     # bits above 31 in the fifth byte are dropped
    (b"\x80\x80\x80\x80\x00", 0),
])
def test_varint_values(encoded, expected):
    assert model.decode_varints(encoded) == [expected]


def test_varint_round_trip():
    for number in (0, 1, 127, 128, 16383, 16384, 2 ** 21, 2 ** 28 - 1, 2 ** 28, 2 ** 32 - 1):
        assert model.decode_varints(model.encode_varint(number)) == [number]


def test_varint_sequence():
    assert model.decode_varints(b"\x05\x80\x01\x7f") == [5, 128, 127]


def test_varint_six_bytes_is_an_error():
    with pytest.raises(model.ListError, match="longer than 5"):
        model.decode_varints(b"\x80\x80\x80\x80\x80\x01")


def test_varint_cut_is_an_error():
    with pytest.raises(model.ListError, match="cut"):
        model.decode_varints(b"\x05\x80")


def test_range_cut_at_bag_end():
    data = b"\x01\x82\x01\x03"
    # bag 0 ends inside the two-byte varint 0x82 0x01
    decoded = model.decode_range([0, 2, 4], data)
    assert decoded.bags == []
    assert decoded.error_bag == 0


def test_range_clean():
    data = b"\x01\x02\x80\x01\x03"
    decoded = model.decode_range([0, 2, 2, 5], data)
    assert decoded.error is None
    assert decoded.bags == [[1, 2], [], [128, 3]]


def test_range_offsets_not_from_zero():
    data = b"\xaa\xbb\x07\x08"
    decoded = model.decode_range([2, 3, 4], data)
    assert decoded.bags == [[7], [8]]


def test_range_decreasing_offsets():
    data = b"\x01\x02\x03\x04"
    decoded = model.decode_range([0, 1, 3, 2, 4], data)
    assert decoded.error == "offsets decreasing"
    assert decoded.error_bag == 2
    assert decoded.bags == [[1], [2, 3]]


def test_range_long_varint_in_second_bag():
    data = b"\x01" + b"\x80" * 6 + b"\x01"
    decoded = model.decode_range([0, 1, 8], data)
    assert decoded.error_bag == 1
    assert decoded.bags == [[1]]


# Split over the slices

@pytest.mark.parametrize("num_bags, counts", [
    (0, [0, 0, 0, 0]),
    (1, [1, 0, 0, 0]),
    (3, [1, 1, 1, 0]),
    (4, [1, 1, 1, 1]),
    (5, [2, 1, 1, 1]),
    (65535, [16384, 16384, 16384, 16383]),
])
def test_split(num_bags, counts):
    ranges = model.split_bags(num_bags)
    assert [count for _, count in ranges] == counts
    first = 0
    for start, count in ranges:
        assert start == first
        first += count
    assert first == num_bags


def test_hops():
    assert [model.hops(s) for s in range(4)] == [1, 0, 0, 1]


# Whole descriptor

def _bf16(number):
    return bits(number) >> 16


def _element(index, e):
    return float(index % 16 + e % 4)


def _row(index):
    return [_bf16(_element(index, e)) for e in range(128)]


def _expected_result(indices):
    words = []
    for e in range(128):
        total = sum(_element(index, e) for index in indices)
        words.append(bits(total) if indices else 0)
    return b"".join(word.to_bytes(4, "little") for word in words)


BAGS = [[1, 2, 3], [], [7], [300, 2, 2, 9, 40000], [5], [0, 1]]


def _image():
    memory = model.MemoryImage()
    rows = {index: _row(index) for bag in BAGS for index in bag}
    descriptor = model.layout_descriptor(
        memory, rows, BAGS,
        table_base=0x10_0000_0000, off_base=0x2000, idx_base=0x3003, out_base=0x8000,
        first_offset=5)
    return memory, descriptor


def test_descriptor_words():
    _, descriptor = _image()
    words = descriptor.words()
    assert model.Descriptor.from_words(words) == descriptor
    stage = descriptor.stage_registers()
    assert stage[2] == 0x2000
    assert stage[3] == len(BAGS) << 16


def test_whole_descriptor():
    memory, descriptor = _image()
    outcome = model.pool_descriptor(memory, descriptor.words())
    assert not outcome.failed
    assert [(r.first_bag, r.bag_count) for r in outcome.ranges] == [(0, 2), (2, 2), (4, 1), (5, 1)]
    assert sorted(outcome.results) == list(range(len(BAGS)))
    for bag, indices in enumerate(BAGS):
        assert outcome.results[bag] == _expected_result(indices)
    assert outcome.results[1] == bytes(512)
    beats = model.result_beats(outcome.results[2])
    assert beats[0] & 0xFFFFFFFF == bits(7.0)
    assert (beats[15] >> 224) == bits(7.0 + 3)
    assert model.result_address(descriptor.out_base, 5) == 0x8000 + 5 * 512


def test_descriptor_from_bytes_memory():
    memory = model.MemoryImage()
    rows = {index: _row(index) for index in (0, 3, 4)}
    descriptor = model.layout_descriptor(memory, rows, [[3, 4, 3], [0]],
                                     table_base=0x1000, off_base=0x100, idx_base=0x200, out_base=0)
    flat = bytearray(0x2000)
    for address, byte in memory.data.items():
        flat[address] = byte
    outcome = model.pool_descriptor(bytes(flat), descriptor)
    assert outcome.results[0] == _expected_result([3, 4, 3])
    outcome = model.pool_descriptor(dict(memory.data), descriptor)
    assert outcome.results[1] == _expected_result([0])


def test_list_error_in_one_range():
    memory, descriptor = _image()
    # Bag 3 (slice 1's second bag): make its first varint six bytes long.
    start = int.from_bytes(memory.read(descriptor.off_base + 12, 4), "little")
    memory.write(descriptor.idx_base + start, b"\x80\x80\x80\x80\x80")
    outcome = model.pool_descriptor(memory, descriptor)
    assert outcome.failed
    assert outcome.cause == model.CAUSE_LIST
    slice1 = outcome.ranges[1]
    assert slice1.list_error is not None
    assert slice1.written_max == 1
    assert 2 in outcome.results
    assert 3 not in outcome.results
    assert outcome.must_write() == {0, 1, 4, 5}


def test_list_read_error_response():
    memory, descriptor = _image()
    outcome = model.pool_descriptor(memory, descriptor, list_read_errors=[descriptor.off_base + 16])
    # The beat at 0x2000 holds every offset word, so every range stops at its first bag.
    assert outcome.cause == model.CAUSE_LIST
    assert outcome.results == {}


def test_row_and_write_errors():
    memory, descriptor = _image()
    row = model.row_address(descriptor.table_base, 7)
    outcome = model.pool_descriptor(memory, descriptor, row_errors=[row])
    assert outcome.cause == model.CAUSE_ROW
    assert outcome.ranges[1].row_error
    assert outcome.results[2] == _expected_result([7])
    outcome = model.pool_descriptor(memory, descriptor, row_errors=[row], write_errors={0})
    assert outcome.cause == model.CAUSE_WRITE


def test_cause_order():
    memory, descriptor = _image()
    start = int.from_bytes(memory.read(descriptor.off_base + 12, 4), "little")
    memory.write(descriptor.idx_base + start, b"\x80\x80\x80\x80\x80")
    row = model.row_address(descriptor.table_base, 7)
    outcome = model.pool_descriptor(memory, descriptor, row_errors=[row])
    assert outcome.cause == model.CAUSE_LIST
    outcome = model.pool_descriptor(memory, descriptor, row_errors=[row], write_errors={0})
    assert outcome.cause == model.CAUSE_WRITE


def test_empty_descriptor():
    memory = model.MemoryImage()
    outcome = model.pool_descriptor(memory, model.Descriptor(0, 0, 0, 0, 0))
    assert outcome.ranges == []
    assert not outcome.failed


def test_list_beats():
    memory, descriptor = _image()
    offsets = [int.from_bytes(memory.read(descriptor.off_base + 4 * k, 4), "little") for k in range(3)]
    beats = model.range_list_beats(descriptor, 0, 2, offsets)
    assert beats[0] == 0x2000
    assert all(beat % 32 == 0 for beat in beats)


def test_beats_hex():
    memory = model.MemoryImage()
    memory.write(0x40, bytes(range(32)))
    line = memory.beats_hex(0x40, 1)[0]
    assert line.startswith("1f1e1d")
    assert line.endswith("020100")
