import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.docdec_model import (  # noqa: E402
    HASH_CONSTANTS, MASK64, ROOT_ID, Float, Int, Kind, Lane, Map, Raw, Record, Simple, Tag, beats, child_id,
    encode_cbor, encode_msgpack, frame, parse_frame, split_records, table_entry,
)

C = HASH_CONSTANTS


def rotl(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64 if amount else value


def spread(byte):
    result = 0
    for bit in range(8):
        if byte >> bit & 1:
            result ^= C[bit]
    return result


def parent_mix(value):
    return rotl(value, 1) ^ (value >> 9)


def rank(vectors):
    basis = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = vector
                break
            vector ^= basis[top]
    return len(basis)


def values(records):
    return [(record.column, record.kind, record.value, record.last) for record in records if record.kind < Kind.END]


def end_of(records):
    assert records[-1].kind == Kind.END
    return records[-1]


def select(lane, path, column, bank=0):
    lane.load(bank, path, column)
    return path


def key_path(parent, *keys, encode=encode_cbor):
    for key in keys:
        parent = child_id(parent, encode(key))
    return parent


# hash

def test_parent_mix_and_its_sum_with_identity_are_invertible():
    columns = [parent_mix(1 << bit) for bit in range(64)]
    assert rank(columns) == 64
    assert rank([column ^ (1 << bit) for bit, column in enumerate(columns)]) == 64


def test_spread_is_injective():
    assert len({spread(byte) for byte in range(256)}) == 256


def test_no_rotation_of_one_spread_value_equals_another():
    spreads = {spread(byte) for byte in range(1, 256)}
    for amount in range(1, 64):
        rotated = {rotl(value, amount) for value in spreads}
        assert not rotated & spreads, amount


def test_child_id_by_hand():
    spread_a = C[0] ^ C[5] ^ C[6]
    assert child_id(0, b"\x61") == spread_a
    assert child_id(0, b"\x61\x61") == spread_a ^ rotl(spread_a, 1)
    parent = 0x8000_0000_0000_0201
    assert child_id(parent, b"") == rotl(parent, 1) ^ (parent >> 9) == 0x0000_0000_0000_0403 ^ 0x0040_0000_0000_0001


def test_child_id_matches_the_formula():
    generator = random.Random(3)
    for _ in range(200):
        parent = generator.getrandbits(64)
        key = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 100)))
        expected = parent_mix(parent)
        for position, byte in enumerate(key):
            expected ^= rotl(spread(byte), position)
        assert child_id(parent, key) == expected


def test_one_byte_differences_never_share_a_path_id():
    generator = random.Random(1)
    key = bytes(generator.randrange(256) for _ in range(20))
    parent = generator.getrandbits(64)
    ids = {child_id(parent, key)}
    for position in range(len(key)):
        for delta in range(1, 256):
            changed = bytearray(key)
            changed[position] ^= delta
            ids.add(child_id(parent, bytes(changed)))
    assert len(ids) == 1 + 20 * 255


def test_two_byte_differences_never_share_a_path_id():
    generator = random.Random(2)
    for _ in range(20000):
        length = generator.randrange(2, 65)
        key = bytes(generator.randrange(256) for _ in range(length))
        first, second = generator.sample(range(length), 2)
        changed = bytearray(key)
        changed[first] ^= generator.randrange(1, 256)
        changed[second] ^= generator.randrange(1, 256)
        assert child_id(7, key) != child_id(7, bytes(changed))


def test_keys_longer_than_64_bytes_can_collide():
    key = bytes(65)
    changed = bytes([5]) + bytes(63) + bytes([5])
    assert child_id(0, key) == child_id(0, changed)


# path tables

def test_table_entry_by_hand():
    path = 0x0123_4567_89AB_CDEF
    assert table_entry(path, 5, 0) == (0xEF, 0x8500_0000_0000_0000 | 0x01_2345_6789_ABCD)
    assert table_entry(path, 5, 1) == (0xCD, 0x8500_0000_0000_0000 | 0x01_2345_6789_ABEF)
    with pytest.raises(ValueError):
        table_entry(path, 128, 0)


def test_bank_zero_wins_when_both_banks_match():
    lane = Lane(0)
    path = select(lane, key_path(ROOT_ID, "a"), 3, bank=0)
    lane.load(1, path, 9)
    assert values(lane.decode(encode_cbor({"a": 1}))) == [(3, Kind.UNSIGNED, (1).to_bytes(8, "little"), True)]


def test_bank_one_alone_and_foreign_fingerprints():
    lane = Lane(0)
    path = select(lane, key_path(ROOT_ID, "a"), 9, bank=1)
    assert [record.column for record in lane.decode(encode_cbor({"a": 1}))][:-1] == [9]

    row, entry = table_entry(path ^ (1 << 40), 4, 0)
    lane.write_entry(0, row, entry)
    lane.write_entry(1, *table_entry(path, 9, 1))
    assert [record.column for record in lane.decode(encode_cbor({"a": 1}))][:-1] == [9]

    row, entry = table_entry(path, 9, 1)
    lane.write_entry(1, row, entry & ~(1 << 63))
    assert values(lane.decode(encode_cbor({"a": 1}))) == []


def colliding_key(base: bytes):
    # solve for a payload difference whose hash difference has its low 32 bits zero
    columns = [rotl(C[bit], 1 + position) for position in range(len(base)) for bit in range(8)]
    rows = {}
    for index, column in enumerate(columns):
        vector = (column & 0xFFFF_FFFF) | (1 << (32 + index))
        while vector & 0xFFFF_FFFF:
            top = (vector & 0xFFFF_FFFF).bit_length() - 1
            if top not in rows:
                rows[top] = vector
                break
            vector ^= rows[top]
        else:
            choice = vector >> 32
            difference = bytes((choice >> (8 * position)) & 0xFF for position in range(len(base)))
            changed = bytes(a ^ b for a, b in zip(base, difference))
            if child_id(0, encode_cbor(changed)) != child_id(0, encode_cbor(base)):
                return changed
    raise AssertionError("no colliding key")


@pytest.mark.parametrize("bank", [0, 1])
def test_r1_equal_low_32_bits_give_no_record(bank):
    loaded = b"order-17"
    sent = colliding_key(loaded)
    parent = key_path(ROOT_ID, "orders")
    loaded_id = child_id(parent, encode_cbor(loaded))
    sent_id = child_id(parent, encode_cbor(sent))
    assert loaded != sent
    assert loaded_id & 0xFFFF_FFFF == sent_id & 0xFFFF_FFFF
    assert loaded_id != sent_id

    lane = Lane(2)
    lane.load(bank, loaded_id, 11)
    assert values(lane.decode(encode_cbor({"orders": {sent: 5}}))) == []
    assert values(lane.decode(encode_cbor({"orders": {loaded: 5}}))) == [(11, 1, (5).to_bytes(8, "little"), True)]


def test_r2_128_paths_over_two_banks_all_extracted():
    lane = Lane(1)
    keys = [f"field{index:03d}" for index in range(128)]
    paths = [key_path(ROOT_ID, key) for key in keys]
    owner = [{}, {}]
    for column, path in enumerate(paths):
        entry = (column, path)
        bank = 0
        for _ in range(500):
            row = (entry[1] >> (8 * bank)) & 0xFF
            owner[bank][row], entry = entry, owner[bank].get(row)
            if entry is None:
                break
            bank ^= 1
        assert entry is None, "cuckoo placement failed"
    for bank in (0, 1):
        for column, path in owner[bank].values():
            lane.load(bank, path, column)
    assert owner[1], "every path fitted bank 0, so bank 1 went untested"

    document = encode_cbor({key: index * 3 for index, key in enumerate(keys)})
    got = values(lane.decode(document))
    assert got == [(index, Kind.UNSIGNED, (index * 3).to_bytes(8, "little"), True) for index in range(128)]


def test_r3_key_wait_in_one_word():
    lane = Lane(0, msgpack=True)
    document = encode_msgpack({"a": 1, "b": 2, "c": 3, "d": 4, "e": 5})
    assert document.hex() == "85a16101a16202a16303a16404a16505"
    for column, key in enumerate("abcde"):
        lane.load(0, key_path(ROOT_ID, key, encode=encode_msgpack), column)
    got = values(lane.decode(document))
    assert [(column, value[0]) for column, _, value, _ in got] == [(0, 1), (1, 2), (2, 3), (3, 4), (4, 5)]
    assert lane.max_key_wait == 9
    assert lane.last_steps == 11


def test_key_wait_counts_steps_since_the_head_entered_the_window():
    lane = Lane(0)
    lane.decode(encode_cbor({"k" * 20: "v" * 20, "x" * 20: 1}))
    assert lane.max_key_wait == 1
    lane.decode(encode_cbor({"a": 1, "b": 2}))
    assert lane.max_key_wait == 3


# records

def test_record_header_by_hand():
    record = Record(column=5, kind=1, last=True, dropped=False, lane=2, count=8, sequence=0x1234_5678,
                    value=bytes(range(1, 9)))
    assert record.units() == [0x1234_5678_0008_9105, 0x0807_0605_0403_0201]
    dropped = Record(0, Kind.END, True, True, 3, 0, 7)
    assert dropped.units() == [0x0000_0007_0000_F800]
    text = Record(1, Kind.TEXT, False, False, 0, 9, 1, b"abcdefghi")
    assert text.units() == [0x1_0009_0601, 0x6867_6665_6463_6261, 0x69]


CBOR_SCALARS = [
    ("1b0000000100000000", Kind.UNSIGNED, "0000000001000000"),
    ("17", Kind.UNSIGNED, "1700000000000000"),
    ("3863", Kind.SIGNED, "9cffffffffffffff"),
    ("3b7fffffffffffffff", Kind.SIGNED, "0000000000000080"),
    ("f93c00", Kind.FLOAT, "003c"),
    ("fa47c35000", Kind.FLOAT, "0050c347"),
    ("fb3ff199999999999a", Kind.FLOAT, "9a9999999999f13f"),
    ("f5", Kind.SIMPLE, "15"),
    ("e0", Kind.SIMPLE, "00"),
    ("f8ff", Kind.SIMPLE, "ff"),
    ("4401020304", Kind.BYTES, "01020304"),
    ("6449455446", Kind.TEXT, "49455446"),
    ("60", Kind.TEXT, ""),
]

MSGPACK_SCALARS = [
    ("05", Kind.UNSIGNED, "0500000000000000"),
    ("ccff", Kind.UNSIGNED, "ff00000000000000"),
    ("cfffffffffffffffff", Kind.UNSIGNED, "ffffffffffffffff"),
    ("e0", Kind.SIGNED, "e0ffffffffffffff"),
    ("d080", Kind.SIGNED, "80ffffffffffffff"),
    ("d005", Kind.SIGNED, "0500000000000000"),
    ("d1ff7f", Kind.SIGNED, "7fffffffffffffff"),
    ("d3fffffffffffffffe", Kind.SIGNED, "feffffffffffffff"),
    ("ca3fc00000", Kind.FLOAT, "0000c03f"),
    ("cb3ff8000000000000", Kind.FLOAT, "000000000000f83f"),
    ("c0", Kind.SIMPLE, "16"),
    ("c2", Kind.SIMPLE, "14"),
    ("c3", Kind.SIMPLE, "15"),
    ("c402abcd", Kind.BYTES, "abcd"),
    ("d903616263", Kind.TEXT, "616263"),
    ("a0", Kind.TEXT, ""),
]


@pytest.mark.parametrize("msgpack, item, kind, value",
                         [(False, *case) for case in CBOR_SCALARS] + [(True, *case) for case in MSGPACK_SCALARS])
def test_top_level_scalar_of_each_kind(msgpack, item, kind, value):
    lane = Lane(3, msgpack=msgpack)
    lane.load(0, ROOT_ID, 42)
    records = lane.decode(bytes.fromhex(item))
    assert records == [
        Record(42, kind, True, False, 3, len(value) // 2, 0, bytes.fromhex(value)),
        Record(0, Kind.END, True, False, 3, 0, 0),
    ]


def test_string_of_three_segments():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "s"), 1)
    document = encode_cbor({"s": "x" * 40})
    assert document[:5].hex() == "a161737828"
    got = values(lane.decode(document))
    assert [(len(value), last) for _, _, value, last in got] == [(14, False), (16, False), (10, True)]
    assert lane.last_steps == 5


def test_seventeen_byte_item_at_window_start():
    lane = Lane(0)
    lane.load(0, ROOT_ID, 2)
    got = values(lane.decode(encode_cbor("0123456789abcdef")))
    assert [(value, last) for _, _, value, last in got] == [(b"0123456789abcde", False), (b"f", True)]


def test_seventeen_byte_key_followed_by_a_map():
    lane = Lane(0)
    long_key = "k" * 16
    assert len(encode_cbor(long_key)) == 17
    select(lane, key_path(ROOT_ID, long_key, "x"), 6)
    select(lane, key_path(ROOT_ID, long_key, "y"), 7)
    got = values(lane.decode(encode_cbor({long_key: {"x": 1, "y": "why"}})))
    assert got == [(6, Kind.UNSIGNED, (1).to_bytes(8, "little"), True), (7, Kind.TEXT, b"why", True)]


def test_long_head_at_window_position_fifteen():
    lane = Lane(0)
    lane.load(0, ROOT_ID, 3)
    document = encode_cbor([b"t" * 29, Raw(bytes.fromhex("5b0000000000000003") + b"xyz")])
    assert document[32] == 0x5B
    got = values(lane.decode(document))
    assert [(len(value), last) for _, _, value, last in got] == [(14, False), (15, True), (3, True)]
    assert lane.last_steps == 4


def test_same_key_hashes_differently_per_format():
    assert key_path(ROOT_ID, "a") != key_path(ROOT_ID, "a", encode=encode_msgpack)
    lane = Lane(0, msgpack=True)
    select(lane, key_path(ROOT_ID, "a"), 1)
    assert values(lane.decode(encode_msgpack({"a": 1}))) == []
    select(lane, key_path(ROOT_ID, "a", encode=encode_msgpack), 2)
    assert [column for column, *_ in values(lane.decode(encode_msgpack({"a": 1})))] == [2]


def test_format_change_between_documents():
    lane = Lane(0)
    lane.load(0, ROOT_ID, 1)
    assert values(lane.decode(b"\xf5")) == [(1, Kind.SIMPLE, b"\x15", True)]
    lane.msgpack = True
    assert values(lane.decode(b"\xf5")) == [(1, Kind.SIGNED, (-11).to_bytes(8, "little", signed=True), True)]
    assert (lane.docs, lane.errors) == (2, 0)


def test_keys_and_unselected_values_make_no_records():
    lane = Lane(0)
    records = lane.decode(encode_cbor({"a": 1, "b": [1, 2], "c": {"d": "e"}}))
    assert records == [Record(0, Kind.END, True, False, 0, 0, 0)]
    assert lane.docs == 1


# tags

def test_self_described_prefix():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "a"), 1)
    document = encode_cbor(Tag(55799, {"a": 2}))
    assert document[:3].hex() == "d9d9f7"
    assert values(lane.decode(document)) == [(1, Kind.UNSIGNED, (2).to_bytes(8, "little"), True)]
    assert not end_of(lane.decode(document)).dropped


def test_tag_on_a_value():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "t"), 1)
    select(lane, key_path(ROOT_ID, "id"), 2)
    got = values(lane.decode(encode_cbor({"t": Tag(1, 1700000000), "id": 5})))
    assert got == [(1, Kind.UNSIGNED, (1700000000).to_bytes(8, "little"), True),
                   (2, Kind.UNSIGNED, (5).to_bytes(8, "little"), True)]


def test_tag_on_a_container_and_a_tag_of_a_tag():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "a"), 1)
    select(lane, key_path(ROOT_ID, "m", "x"), 2)
    select(lane, key_path(ROOT_ID, "z"), 3)
    document = encode_cbor({"a": Tag(4, [1, Tag(2, Tag(3, 7))]), "m": Tag(5, {"x": 8}), "z": Tag(6, Tag(7, 9))})
    got = values(lane.decode(document))
    assert [(column, value[0]) for column, _, value, _ in got] == [(1, 1), (1, 7), (2, 8), (3, 9)]


def test_tag_before_a_key_is_not_hashed():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "k"), 4)
    got = values(lane.decode(encode_cbor(Map(((Tag(9, "k"), 1),)))))
    assert got == [(4, Kind.UNSIGNED, (1).to_bytes(8, "little"), True)]


# arrays

def test_selected_array_of_scalars():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "tags"), 5)
    got = values(lane.decode(encode_cbor({"tags": ["x", "y"], "n": 1})))
    assert got == [(5, Kind.TEXT, b"x", True), (5, Kind.TEXT, b"y", True)]


def test_nested_arrays_and_top_level_array():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "m"), 5)
    got = values(lane.decode(encode_cbor({"m": [[1, 2], [], [[3]]], "n": 4})))
    assert [(column, value[0]) for column, _, value, _ in got] == [(5, 1), (5, 2), (5, 3)]
    lane.load(0, ROOT_ID, 6)
    got = values(lane.decode(encode_cbor([-1, [True]])))
    assert [(column, kind) for column, kind, _, _ in got] == [(6, Kind.SIGNED), (6, Kind.SIMPLE)]


def test_array_of_maps():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "rows"), 1)
    select(lane, key_path(ROOT_ID, "rows", "id"), 2)
    rows = [{"id": 1, "v": 2}, {"v": 3}, {"id": 4}]
    got = values(lane.decode(encode_cbor({"rows": rows})))
    assert [(column, value[0]) for column, _, value, _ in got] == [(2, 1), (2, 4)]


def test_sustained_array_of_integers():
    lane = Lane(0)
    lane.load(0, ROOT_ID, 1)
    got = values(lane.decode(encode_cbor(list(range(1000)))))
    assert [int.from_bytes(value, "little") for _, _, value, _ in got] == list(range(1000))
    assert lane.last_steps == 1001


# errors

GOOD = encode_cbor({"a": 1, "b": "hello"})

CBOR_ERRORS = {
    "reserved 28": "1c",
    "reserved 30": "7e",
    "indefinite bytes": "5f4101ff",
    "indefinite array": "9f01ff",
    "indefinite map": "bf616101ff",
    "break": "ff",
    "tag reserved": "dd01",
    "string length 2^32": "5b000000010000000041",
    "array count 2^32": "9b000000010000000001",
    "map count 2^32": "bb00000001000000000101",
    "negative argument 2^63": "3b8000000000000000",
    "map key that is a map": "a1a0" + "01",
    "map key that is an array": "a18001",
    "tagged map key that is an array": "a1c1800101",
    "ends inside a head": "1901",
    "ends inside a string": "a16161656162",
    "ends inside a container": "a2616101",
    "ends after a tag": "a16161c1",
    "lone tag": "d9d9f7",
    "bytes after the item": "0102",
    "tag after the item": "01c1",
    "second document in one": "a0a0",
}

MSGPACK_ERRORS = {
    "never used": "c1",
    "ext 8": "c7010001",
    "ext 16": "c800010001",
    "ext 32": "c90000000100aa",
    "fixext 1": "d40001",
    "fixext 2": "d5000102",
    "fixext 4": "d600",
    "fixext 8": "d700",
    "fixext 16": "d800",
    "map key that is a map": "8180" + "01",
    "ends inside a head": "cd01",
    "ends inside a container": "9201",
    "bytes after the item": "0101",
}


@pytest.mark.parametrize("msgpack, name", [(False, name) for name in CBOR_ERRORS]
                         + [(True, name) for name in MSGPACK_ERRORS])
def test_error_then_good_document(msgpack, name):
    encode = encode_msgpack if msgpack else encode_cbor
    bad = bytes.fromhex((MSGPACK_ERRORS if msgpack else CBOR_ERRORS)[name])
    good = encode({"a": 1, "b": "hello"})
    lane = Lane(1, msgpack=msgpack)
    select(lane, key_path(ROOT_ID, "b", encode=encode), 9)

    end = end_of(lane.decode(bad))
    assert (end.dropped, end.sequence, end.lane) == (True, 0, 1), lane.last_error
    assert (lane.docs, lane.errors) == (0, 1)

    records = lane.decode(good)
    assert values(records) == [(9, Kind.TEXT, b"hello", True)]
    assert (end_of(records).dropped, end_of(records).sequence) == (False, 1)
    assert (lane.docs, lane.errors) == (1, 1)


def test_tkeep_violation_drops_a_good_document():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "b"), 9)
    assert lane.decode(GOOD, keep_ok=False) == [Record(0, Kind.END, True, True, 0, 0, 0)]
    assert values(lane.decode(GOOD)) == [(9, Kind.TEXT, b"hello", True)]
    assert (lane.docs, lane.errors) == (1, 1)


def test_string_cut_by_one_byte_keeps_its_first_segment():
    lane = Lane(0)
    lane.load(0, ROOT_ID, 2)
    records = lane.decode(encode_cbor("0123456789abcdef")[:16])
    assert [(record.value, record.last) for record in records[:-1]] == [(b"0123456789abcde", False)]
    assert end_of(records).dropped


def test_records_before_an_error_are_sent():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "a"), 1)
    records = lane.decode(bytes.fromhex("a2616101616219"))
    assert values(records) == [(1, Kind.UNSIGNED, (1).to_bytes(8, "little"), True)]
    assert end_of(records).dropped


def test_truncated_string_sends_only_whole_segments():
    lane = Lane(0)
    select(lane, key_path(ROOT_ID, "s"), 1)
    document = encode_cbor({"s": "x" * 40})[:35]
    records = lane.decode(document)
    assert [(record.count, record.last) for record in records[:-1]] == [(14, False), (16, False)]
    assert end_of(records).dropped


@pytest.mark.parametrize("depth", [12, 16, 24])
def test_stack_depth_limit(depth):
    lane = Lane(0, stack_depth=depth)
    lane.load(0, ROOT_ID, 1)
    nested = 1
    for _ in range(depth):
        nested = [nested]
    assert values(lane.decode(encode_cbor(nested))) == [(1, Kind.UNSIGNED, (1).to_bytes(8, "little"), True)]
    assert lane.errors == 0
    assert end_of(lane.decode(encode_cbor([nested]))).dropped
    assert lane.errors == 1

    innermost_empty = []
    for _ in range(depth):
        innermost_empty = [innermost_empty]
    assert not end_of(lane.decode(encode_cbor(innermost_empty))).dropped


def test_empty_document_is_dropped():
    lane = Lane(0)
    assert end_of(lane.decode(b"")).dropped


def test_flipped_byte_changes_the_records():
    lane = Lane(0)
    for column, key in enumerate(["id", "name", "score"]):
        select(lane, key_path(ROOT_ID, key), column)
    document = encode_cbor({"id": 1234, "name": "widget", "score": Float(0.5, 4)})
    records = lane.decode(document)
    original = (values(records), end_of(records).dropped)
    assert len(original[0]) == 3 and not original[1]
    for position in range(len(document)):
        changed = bytearray(document)
        changed[position] ^= 0x01
        records = lane.decode(bytes(changed))
        assert (values(records), end_of(records).dropped) != original, position


# numbering and flush

def test_sequence_numbers_and_flush():
    lane = Lane(3)
    ends = [end_of(lane.decode(GOOD)).sequence for _ in range(3)]
    assert ends == [0, 1, 2]
    flushed = lane.flush()
    assert flushed == [Record(0, Kind.FLUSHED, True, False, 3, 0, 0)]
    assert flushed[0].units() == [0xD900]
    assert end_of(lane.decode(GOOD)).sequence == 0
    assert (lane.docs, lane.errors, lane.flushes) == (4, 0, 1)


def test_core_reset_clears_tables_format_and_counters():
    lane = Lane(0, msgpack=True)
    lane.load(0, ROOT_ID, 1)
    lane.decode(b"\x01")
    assert lane.core_reset() == [Record(0, Kind.FLUSHED, True, False, 0, 0, 0)]
    assert (lane.msgpack, lane.docs, lane.flushes) == (False, 0, 1)
    assert values(lane.decode(b"\x01")) == []


# unit streams, beats and frames

def test_split_records_round_trip():
    lane = Lane(2)
    lane.load(0, ROOT_ID, 1)
    records = lane.decode(encode_cbor(["a" * 40, 5, Float(2.0, 2), b"", Simple(7)]))
    units = [unit for record in records for unit in record.units()]
    assert split_records(units) == records


@pytest.mark.parametrize("units", [
    [1 << 7],
    [1 << 21],
    [17 << 16, 0, 0, 0],
    [8 << 16],
    [3 << 16, 0x01_0000_0000],
])
def test_split_records_rejects_malformed_streams(units):
    with pytest.raises(ValueError):
        split_records(units)


def test_beats():
    document = bytes(range(20))
    assert beats(document) == [
        (int.from_bytes(bytes(range(16)), "little"), 0xFFFF, False),
        (0x13121110, 0xF, True),
    ]
    assert beats(bytes(16)) == [(0, 0xFFFF, True)]


def test_frames():
    request = frame(2, True, 0x105, 0x1122_3344_5566_7788)
    assert request.hex() == "0a05018877665544332211"
    answer = frame(4, False, 0x001, response=True, status=1)
    assert answer[0] == 0x34
    assert parse_frame(request) == {"stop": 2, "write": True, "response": False, "status": 0, "address": 0x105,
                                    "data": 0x1122_3344_5566_7788}
    with pytest.raises(ValueError):
        parse_frame(request[:10])


# encoders

CBOR_KNOWN = [
    (0, "00"), (23, "17"), (24, "1818"), (100, "1864"), (1000, "1903e8"), (1000000, "1a000f4240"),
    (1000000000000, "1b000000e8d4a51000"), (18446744073709551615, "1bffffffffffffffff"),
    (-1, "20"), (-10, "29"), (-100, "3863"), (-1000, "3903e7"),
    (Float(0.0, 2), "f90000"), (Float(1.5, 2), "f93e00"), (Float(65504.0, 2), "f97bff"),
    (Float(100000.0, 4), "fa47c35000"), (1.1, "fb3ff199999999999a"), (-4.1, "fbc010666666666666"),
    (False, "f4"), (True, "f5"), (None, "f6"), (Simple(23), "f7"), (Simple(16), "f0"), (Simple(255), "f8ff"),
    (Tag(0, "2013-03-21T20:04:00Z"), "c074323031332d30332d32315432303a30343a30305a"),
    (Tag(1, 1363896240), "c11a514b67b0"), (b"", "40"), (b"\x01\x02\x03\x04", "4401020304"),
    ("", "60"), ("a", "6161"), ("IETF", "6449455446"), ("\u00fc", "62c3bc"),
    ([], "80"), ([1, 2, 3], "83010203"), ([1, [2, 3], [4, 5]], "8301820203820405"),
    (list(range(1, 26)), "98190102030405060708090a0b0c0d0e0f101112131415161718181819"),
    ({}, "a0"), ({1: 2, 3: 4}, "a201020304"), ({"a": 1, "b": [2, 3]}, "a26161016162820203"),
    (["a", {"b": "c"}], "826161a161626163"),
    (Int(1, 8), "1b0000000000000001"), (Int(-1, 2), "390000"),
]

MSGPACK_KNOWN = [
    (0, "00"), (127, "7f"), (128, "cc80"), (256, "cd0100"), (65536, "ce00010000"),
    (1 << 32, "cf0000000100000000"), (-1, "ff"), (-32, "e0"), (-33, "d0df"), (-129, "d1ff7f"),
    (-32769, "d2ffff7fff"), (-(1 << 31) - 1, "d3ffffffff7fffffff"),
    (None, "c0"), (False, "c2"), (True, "c3"), (Simple(22), "c0"),
    (Float(1.5, 4), "ca3fc00000"), (1.5, "cb3ff8000000000000"),
    ("", "a0"), ("a", "a161"), ("x" * 32, "d920" + "78" * 32), ("y" * 256, "da0100" + "79" * 256),
    (b"", "c400"), (b"\xab" * 256, "c50100" + "ab" * 256),
    ([], "90"), ([1, 2, 3], "93010203"), (list(range(16)), "dc0010" + bytes(range(16)).hex()),
    ({}, "80"), ({"a": 1}, "81a16101"), ({index: 0 for index in range(16)}, "de0010" + "".join(
        f"{index:02x}00" for index in range(16))),
    (Int(1, "uint32"), "ce00000001"), (Int(-1, "int8"), "d0ff"), (Int(5, "int64"), "d30000000000000005"),
]


@pytest.mark.parametrize("obj, expected", CBOR_KNOWN)
def test_cbor_known_encodings(obj, expected):
    assert encode_cbor(obj).hex() == expected


@pytest.mark.parametrize("obj, expected", MSGPACK_KNOWN)
def test_msgpack_known_encodings(obj, expected):
    assert encode_msgpack(obj).hex() == expected


@pytest.mark.parametrize("obj", [Tag(1, 2), Float(1.0, 2), Simple(7)])
def test_msgpack_refuses_what_it_lacks(obj):
    with pytest.raises((TypeError, ValueError, KeyError)):
        encode_msgpack(obj)
