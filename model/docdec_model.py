import struct
from bisect import bisect_right
from dataclasses import dataclass, field
from enum import IntEnum

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
WINDOW = 16
UNIT_BYTES = 8
MAX_SEGMENT = 16

ROOT_ID = 0
HASH_CONSTANTS = [
    0xFBD4A203E4C409DB,
    0x583956D7E450298D,
    0x0AD405E1DC10C575,
    0x01ABDE40C1812D79,
    0x1512562CB02B570D,
    0x4CC05C866CBA6E50,
    0xD5A8F44C7AF1BC15,
    0x91B632D6FF5D9D60,
]

# ring addresses
FORMAT = 0x000
DOCS = 0x001
ERRORS = 0x002
FLUSHES = 0x003
KEY_DELAY = 0x004
BANK0 = 0x100
BANK1 = 0x200
BLOCK_STOP = 4
BLOCK_ID = 0x000
BLOCK_STATUS = 0x001
BLOCK_SCRATCH = 0x002
ID_VALUE = 0x646F6364

STATUS_DONE = 0
STATUS_BUSY = 1
STATUS_BAD_ADDRESS = 2


class Kind(IntEnum):
    UNSIGNED = 1
    SIGNED = 2
    FLOAT = 3
    SIMPLE = 4
    BYTES = 5
    TEXT = 6
    END = 8
    FLUSHED = 9


# hash

def rotl(value: int, amount: int) -> int:
    """64-bit left rotation."""
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64 if amount else value


def spread(byte: int) -> int:
    """S(b): xor of the constants selected by the bits of b."""
    result = 0
    for bit in range(8):
        if byte >> bit & 1:
            result ^= HASH_CONSTANTS[bit]
    return result


SPREAD = [spread(byte) for byte in range(256)]


def mix_parent(parent: int) -> int:
    """P(x) = rotl(x, 1) xor (x >> 9)."""
    return rotl(parent, 1) ^ (parent >> 9)


def key_hash(key: bytes) -> int:
    """G(k) over the whole encoded key item."""
    result = 0
    for position, byte in enumerate(key):
        result ^= rotl(SPREAD[byte], position % 64)
    return result


def child_id(parent: int, key: bytes) -> int:
    """Path ID of a map key: P(parent) xor G(key), key being the whole encoded key item."""
    return mix_parent(parent) ^ key_hash(bytes(key))


# path tables

def bank_row(path_id: int, bank: int) -> int:
    """Row that a path ID indexes in bank 0 (bits 7:0) or bank 1 (bits 15:8)."""
    if bank not in (0, 1):
        raise ValueError(f"bank {bank}")
    return (path_id >> (8 * bank)) & 0xFF


def fingerprint(path_id: int, bank: int) -> int:
    """56-bit fingerprint of the path ID bits that the bank does not index."""
    if bank == 0:
        return path_id >> 8
    return ((path_id >> 16) << 8) | (path_id & 0xFF)


def table_entry(path_id: int, column: int, bank: int) -> tuple[int, int]:
    """(row index, 64-bit entry) that selects path_id into column in bank 0 or 1."""
    if not 0 <= column < 128:
        raise ValueError(f"column {column}")
    path_id &= MASK64
    return bank_row(path_id, bank), 1 << 63 | column << 56 | fingerprint(path_id, bank)


# encoder objects

@dataclass(frozen=True)
class Tag:
    """CBOR tag number on an item."""
    number: int
    item: object


@dataclass(frozen=True)
class Float:
    """Float of a forced width in bytes: 2, 4 or 8 in CBOR, 4 or 8 in MessagePack."""
    value: float
    width: int = 8


@dataclass(frozen=True)
class Simple:
    """CBOR simple value; MessagePack accepts only 20 (false), 21 (true) and 22 (nil)."""
    value: int


@dataclass(frozen=True)
class Int:
    """Integer of a forced encoding: CBOR argument bytes 0, 1, 2, 4 or 8, or a MessagePack
    name ('fixint', 'uint8' to 'uint64', 'int8' to 'int64')."""
    value: int
    form: object


@dataclass(frozen=True)
class Raw:
    """Bytes copied unchanged into the encoding, for malformed or unusual items."""
    data: bytes


@dataclass(frozen=True)
class Map:
    """Map given as (key, value) pairs, for keys a dict cannot hold (containers, repeats)."""
    pairs: tuple


def _pairs(obj):
    return obj.pairs if isinstance(obj, Map) else tuple(obj.items())


# cbor encoder

def _cbor_head(major: int, argument: int, size: int | None = None) -> bytes:
    if argument < 0 or argument > MASK64:
        raise ValueError(f"argument {argument}")
    if size is None:
        size = 0 if argument < 24 else next(width for width in (1, 2, 4, 8) if argument < 1 << (8 * width))
    if size == 0:
        if argument >= 24:
            raise ValueError(f"argument {argument} does not fit the head")
        return bytes([major << 5 | argument])
    code = {1: 24, 2: 25, 4: 26, 8: 27}[size]
    return bytes([major << 5 | code]) + argument.to_bytes(size, "big")


def encode_cbor(obj) -> bytes:
    """Definite-length CBOR with the shortest heads unless Int forces one: int, bool, None, float (width 8),
    Float, Int, Simple, str, bytes, list, tuple, dict (insertion order), Map, Tag and Raw."""
    if isinstance(obj, Raw):
        return bytes(obj.data)
    if obj is False:
        return b"\xf4"
    if obj is True:
        return b"\xf5"
    if obj is None:
        return b"\xf6"
    if isinstance(obj, Int):
        major, argument = (0, obj.value) if obj.value >= 0 else (1, -1 - obj.value)
        return _cbor_head(major, argument, obj.form)
    if isinstance(obj, int):
        return _cbor_head(0, obj) if obj >= 0 else _cbor_head(1, -1 - obj)
    if isinstance(obj, float):
        return b"\xfb" + struct.pack(">d", obj)
    if isinstance(obj, Float):
        code, fmt = {2: (0xF9, ">e"), 4: (0xFA, ">f"), 8: (0xFB, ">d")}[obj.width]
        return bytes([code]) + struct.pack(fmt, obj.value)
    if isinstance(obj, Simple):
        if obj.value < 24:
            return bytes([0xE0 | obj.value])
        return bytes([0xF8, obj.value])
    if isinstance(obj, str):
        data = obj.encode()
        return _cbor_head(3, len(data)) + data
    if isinstance(obj, (bytes, bytearray)):
        return _cbor_head(2, len(obj)) + bytes(obj)
    if isinstance(obj, (list, tuple)):
        return _cbor_head(4, len(obj)) + b"".join(encode_cbor(item) for item in obj)
    if isinstance(obj, (dict, Map)):
        pairs = _pairs(obj)
        body = b"".join(encode_cbor(key) + encode_cbor(value) for key, value in pairs)
        return _cbor_head(5, len(pairs)) + body
    if isinstance(obj, Tag):
        return _cbor_head(6, obj.number) + encode_cbor(obj.item)
    raise TypeError(f"no CBOR encoding for {type(obj).__name__}")


# messagepack encoder

MSGPACK_INTS = {
    "uint8": (0xCC, ">B"),
    "uint16": (0xCD, ">H"),
    "uint32": (0xCE, ">I"),
    "uint64": (0xCF, ">Q"),
    "int8": (0xD0, ">b"),
    "int16": (0xD1, ">h"),
    "int32": (0xD2, ">i"),
    "int64": (0xD3, ">q"),
}


def _msgpack_int(value: int, form: str) -> bytes:
    if form == "fixint":
        if not -32 <= value < 128:
            raise ValueError(f"{value} is no fixint")
        return bytes([value & 0xFF])
    code, fmt = MSGPACK_INTS[form]
    return bytes([code]) + struct.pack(fmt, value)


def _msgpack_smallest(value: int) -> str:
    if -32 <= value < 128:
        return "fixint"
    for bits in (8, 16, 32, 64):
        if value >= 0 and value < 1 << bits:
            return f"uint{bits}"
        if value < 0 and value >= -(1 << (bits - 1)):
            return f"int{bits}"
    raise ValueError(f"{value} does not fit 64 bits")


def _msgpack_sized(length: int, fix_base: int, fix_limit: int, codes: tuple) -> bytes:
    if fix_base is not None and length < fix_limit:
        return bytes([fix_base | length])
    for code, size in zip(codes, (1, 2, 4) if len(codes) == 3 else (2, 4)):
        if length < 1 << (8 * size):
            return bytes([code]) + length.to_bytes(size, "big")
    raise ValueError(f"length {length}")


def encode_msgpack(obj) -> bytes:
    """MessagePack in the smallest encoding unless Int or Float forces one: the objects of encode_cbor
    except Tag, Float of width 2 and Simple other than 20, 21 and 22."""
    if isinstance(obj, Raw):
        return bytes(obj.data)
    if obj is False or obj == Simple(20):
        return b"\xc2"
    if obj is True or obj == Simple(21):
        return b"\xc3"
    if obj is None or obj == Simple(22):
        return b"\xc0"
    if isinstance(obj, Int):
        return _msgpack_int(obj.value, obj.form)
    if isinstance(obj, int):
        return _msgpack_int(obj, _msgpack_smallest(obj))
    if isinstance(obj, float):
        return b"\xcb" + struct.pack(">d", obj)
    if isinstance(obj, Float):
        code, fmt = {4: (0xCA, ">f"), 8: (0xCB, ">d")}[obj.width]
        return bytes([code]) + struct.pack(fmt, obj.value)
    if isinstance(obj, str):
        data = obj.encode()
        return _msgpack_sized(len(data), 0xA0, 32, (0xD9, 0xDA, 0xDB)) + data
    if isinstance(obj, (bytes, bytearray)):
        return _msgpack_sized(len(obj), None, 0, (0xC4, 0xC5, 0xC6)) + bytes(obj)
    if isinstance(obj, (list, tuple)):
        return _msgpack_sized(len(obj), 0x90, 16, (0xDC, 0xDD)) + b"".join(encode_msgpack(item) for item in obj)
    if isinstance(obj, (dict, Map)):
        pairs = _pairs(obj)
        body = b"".join(encode_msgpack(key) + encode_msgpack(value) for key, value in pairs)
        return _msgpack_sized(len(pairs), 0x80, 16, (0xDE, 0xDF)) + body
    raise TypeError(f"no MessagePack encoding for {obj!r}")


# column records

@dataclass
class Record:
    """One column record: header fields and the value bytes (count of them)."""
    column: int
    kind: int
    last: bool
    dropped: bool
    lane: int
    count: int
    sequence: int
    value: bytes = b""

    def header(self) -> int:
        """64-bit header unit."""
        return (self.column | self.kind << 8 | int(self.last) << 12 | int(self.dropped) << 13
                | self.lane << 14 | self.count << 16 | (self.sequence & MASK32) << 32)

    def units(self) -> list[int]:
        """Header unit followed by the little-endian value units."""
        padded = self.value + bytes(-len(self.value) % UNIT_BYTES)
        values = [int.from_bytes(padded[start:start + UNIT_BYTES], "little")
                  for start in range(0, len(padded), UNIT_BYTES)]
        return [self.header()] + values


def split_records(units: list[int]) -> list[Record]:
    """Parse the unit stream of one lane into records; raises ValueError on a malformed one."""
    records = []
    position = 0
    while position < len(units):
        header = units[position]
        if header >> 64 or header & 0xFFE0_0080:
            raise ValueError(f"unit {position}: reserved header bits set in {header:#018x}")
        count = header >> 16 & 0x1F
        if count > MAX_SEGMENT:
            raise ValueError(f"unit {position}: count {count}")
        length = -(-count // UNIT_BYTES)
        if position + 1 + length > len(units):
            raise ValueError(f"unit {position}: record runs past the stream")
        data = b"".join(unit.to_bytes(UNIT_BYTES, "little") for unit in units[position + 1:position + 1 + length])
        if any(data[count:]):
            raise ValueError(f"unit {position}: unused value bytes not zero")
        records.append(Record(column=header & 0x7F, kind=header >> 8 & 0xF, last=bool(header >> 12 & 1),
                              dropped=bool(header >> 13 & 1), lane=header >> 14 & 3, count=count,
                              sequence=header >> 32, value=data[:count]))
        position += 1 + length
    return records


# head decode

class DocumentError(Exception):
    """Malformed or unsupported document; the lane drops it."""


@dataclass
class Head:
    kind: str
    size: int
    payload: int = 0
    items: int = 0
    value: bytes = b""


SCALAR_KINDS = {"unsigned": Kind.UNSIGNED, "signed": Kind.SIGNED, "float": Kind.FLOAT, "simple": Kind.SIMPLE,
                "bytes": Kind.BYTES, "text": Kind.TEXT}


def _argument(document: bytes, position: int, size: int, length: int) -> int:
    if position + size > length:
        raise DocumentError("document ends inside an item")
    return int.from_bytes(document[position:position + size], "big")


def _integer(value: int) -> bytes:
    return (value & MASK64).to_bytes(8, "little")


def _counted(count: int) -> int:
    if count >= 1 << 32:
        raise DocumentError("length or count of 2^32 or more")
    return count


def cbor_head(document: bytes, position: int, length: int | None = None) -> Head:
    """Decode the CBOR head at position."""
    length = len(document) if length is None else length
    initial = document[position]
    major = initial >> 5
    info = initial & 0x1F
    if info >= 28:
        raise DocumentError(f"additional information {info}")
    extra = {24: 1, 25: 2, 26: 4, 27: 8}.get(info, 0)
    argument = _argument(document, position + 1, extra, length) if extra else info
    size = 1 + extra

    if major == 0:
        return Head("unsigned", size, value=_integer(argument))
    if major == 1:
        if argument >= 1 << 63:
            raise DocumentError("negative integer argument of 2^63 or more")
        return Head("signed", size, value=_integer(-1 - argument))
    if major in (2, 3):
        return Head("bytes" if major == 2 else "text", size, payload=_counted(argument))
    if major == 4:
        return Head("array", size, items=_counted(argument))
    if major == 5:
        return Head("map", size, items=2 * _counted(argument))
    if major == 6:
        return Head("tag", size)
    if info <= 24:
        return Head("simple", size, value=bytes([argument]))
    return Head("float", size, value=argument.to_bytes(extra, "little"))


def msgpack_head(document: bytes, position: int, length: int | None = None) -> Head:
    """Decode the MessagePack head at position."""
    length = len(document) if length is None else length
    code = document[position]

    def argument(size):
        return _argument(document, position + 1, size, length)

    if code < 0x80:
        return Head("unsigned", 1, value=_integer(code))
    if code >= 0xE0:
        return Head("signed", 1, value=_integer(code - 0x100))
    if code < 0x90:
        return Head("map", 1, items=2 * (code & 0x0F))
    if code < 0xA0:
        return Head("array", 1, items=code & 0x0F)
    if code < 0xC0:
        return Head("text", 1, payload=code & 0x1F)
    if code in (0xC0, 0xC2, 0xC3):
        return Head("simple", 1, value=bytes([{0xC0: 22, 0xC2: 20, 0xC3: 21}[code]]))
    if code in (0xC4, 0xC5, 0xC6):
        size = 1 << (code - 0xC4)
        return Head("bytes", 1 + size, payload=argument(size))
    if code in (0xCA, 0xCB):
        size = 4 if code == 0xCA else 8
        return Head("float", 1 + size, value=argument(size).to_bytes(size, "little"))
    if 0xCC <= code <= 0xCF:
        size = 1 << (code - 0xCC)
        return Head("unsigned", 1 + size, value=_integer(argument(size)))
    if 0xD0 <= code <= 0xD3:
        size = 1 << (code - 0xD0)
        raw = argument(size)
        signed = raw - (1 << (8 * size)) if raw >> (8 * size - 1) else raw
        return Head("signed", 1 + size, value=_integer(signed))
    if 0xD9 <= code <= 0xDB:
        size = 1 << (code - 0xD9)
        return Head("text", 1 + size, payload=argument(size))
    if code in (0xDC, 0xDD):
        size = 2 if code == 0xDC else 4
        return Head("array", 1 + size, items=argument(size))
    if code in (0xDE, 0xDF):
        size = 2 if code == 0xDE else 4
        return Head("map", 1 + size, items=2 * argument(size))
    raise DocumentError(f"unsupported MessagePack code {code:#04x}")


# nesting stack

@dataclass
class Level:
    is_map: bool
    remaining: int
    path: int
    key_path: int = 0

    @property
    def expects_key(self) -> bool:
        return self.is_map and self.remaining % 2 == 0


class Stack:
    """Open containers, level 1 being the top-level container."""

    def __init__(self, depth: int):
        self.depth = depth
        self.levels: list[Level] = []

    def __len__(self):
        return len(self.levels)

    @property
    def top(self) -> Level | None:
        return self.levels[-1] if self.levels else None

    def push(self, is_map: bool, items: int, path: int):
        if len(self.levels) >= self.depth:
            raise DocumentError(f"more than {self.depth} open containers")
        self.levels.append(Level(is_map, items, path))

    def close(self):
        while self.levels and self.levels[-1].remaining == 0:
            self.levels.pop()


# lane

@dataclass
class OpenString:
    start: int
    end: int
    kind: int
    column: int | None


@dataclass
class Lane:
    """One decode lane with its path tables and counters."""
    lane: int
    msgpack: bool = False
    stack_depth: int = 16
    docs: int = 0
    errors: int = 0
    flushes: int = 0
    max_key_wait: int = 0
    sequence: int = 0
    last_error: str | None = None
    last_steps: int | None = None
    banks: list = field(default_factory=lambda: [[0] * 256, [0] * 256], repr=False)

    def load(self, bank: int, path_id: int, column: int):
        """Write the entry that selects path_id into column."""
        row, entry = table_entry(path_id, column, bank)
        self.banks[bank][row] = entry

    def write_entry(self, bank: int, index: int, entry: int):
        """Raw table write, as a ring write to BANK0 or BANK1."""
        self.banks[bank][index] = entry & MASK64

    def lookup(self, path_id: int) -> int | None:
        """Column selected for path_id, bank 0 first, or None."""
        for bank in (0, 1):
            entry = self.banks[bank][bank_row(path_id, bank)]
            if entry >> 63 and entry & ((1 << 56) - 1) == fingerprint(path_id, bank):
                return entry >> 56 & 0x7F
        return None

    def decode(self, document: bytes, keep_ok: bool = True) -> list[Record]:
        """Records of one document, ending with its end-of-document record."""
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & MASK32
        records = []
        self.last_error = None if keep_ok else "tkeep pattern"
        self.last_steps = None
        if keep_ok:
            try:
                self.last_steps = self._walk(bytes(document), sequence, records)
            except DocumentError as error:
                self.last_error = str(error)
        if self.last_error is None:
            self.docs = (self.docs + 1) & MASK32
        else:
            self.errors = (self.errors + 1) & MASK32
        records.append(Record(0, Kind.END, True, self.last_error is not None, self.lane, 0, sequence))
        return records

    def flush(self) -> list[Record]:
        """The lane-flushed record; document numbering restarts at 0."""
        self.sequence = 0
        self.flushes = (self.flushes + 1) & MASK32
        return [Record(0, Kind.FLUSHED, True, False, self.lane, 0, 0)]

    def core_reset(self) -> list[Record]:
        """Core reset: tables, FORMAT and counters cleared, then the lane-flushed record."""
        self.banks = [[0] * 256, [0] * 256]
        self.msgpack = False
        self.docs = self.errors = self.flushes = self.max_key_wait = 0
        return self.flush()

    def _walk(self, document: bytes, sequence: int, records: list):
        length = len(document)
        read_head = msgpack_head if self.msgpack else cbor_head
        stack = Stack(self.stack_depth)
        window = 0
        head = 0
        starts = []
        string = None
        tagged = False
        finished = False

        def emit(kind, column, value, last=True):
            records.append(Record(column, kind, last, False, self.lane, len(value), sequence, value))

        def segment():
            # a segment that would reach past the document end is partial and never sent
            nonlocal string
            first = max(string.start, window)
            end = min(string.end, window + WINDOW)
            if end <= first and string.end > string.start:
                return
            if end > length:
                raise DocumentError("document ends inside an item")
            if string.column is not None:
                emit(string.kind, string.column, document[first:end], last=end == string.end)
            if end == string.end:
                string = None

        while True:
            if string is None and head >= length:
                if finished:
                    return len(starts)
                raise DocumentError("document ends after a tag" if tagged else "document ends inside a container")

            starts.append(window)
            if string is not None:
                segment()

            if head < length and head < window + WINDOW:
                if finished:
                    raise DocumentError("bytes after the top-level item")
                item = read_head(document, head, length)
                end = head + item.size + item.payload
                if item.kind == "tag":
                    tagged = True
                else:
                    tagged = False
                    string, finished = self._step(stack, item, document, head, end, starts, emit)
                    if string is not None:
                        segment()
                head = end

            window += min(WINDOW, head - window, length - window)

    def _step(self, stack: Stack, item: Head, document: bytes, head: int, end: int, starts: list, emit):
        level = stack.top
        is_container = item.kind in ("array", "map")
        is_key = level is not None and level.expects_key

        if is_key:
            if is_container:
                raise DocumentError("map key that is a map or an array")
            level.key_path = child_id(level.path, document[head:end])
            entered = bisect_right(starts, head - WINDOW)
            self.max_key_wait = max(self.max_key_wait, len(starts) - 1 - entered)
        path = ROOT_ID if level is None else level.key_path if level.is_map else level.path
        if level is not None:
            level.remaining -= 1

        string = None
        if is_container and item.items:
            stack.push(item.kind == "map", item.items, path)
            return None, False
        if not is_container:
            column = None if is_key else self.lookup(path)
            kind = SCALAR_KINDS[item.kind]
            if item.kind in ("bytes", "text"):
                string = OpenString(head + item.size, end, kind, column)
            elif column is not None:
                emit(kind, column, item.value)

        stack.close()
        return string, len(stack) == 0


# lane input

def beats(document: bytes) -> list[tuple[int, int, bool]]:
    """(tdata, tkeep, tlast) of the lane input beats of one document, byte 0 in tdata[7:0]."""
    if not document:
        raise ValueError("empty document")
    result = []
    for start in range(0, len(document), WINDOW):
        chunk = document[start:start + WINDOW]
        last = start + WINDOW >= len(document)
        result.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last))
    return result


# ring frames

def frame(stop: int, write: bool, address: int, data: int = 0, response: bool = False, status: int = 0) -> bytes:
    """11-byte ring frame."""
    if not 0 <= stop < 8 or not 0 <= status < 4 or not 0 <= address < 1 << 16:
        raise ValueError("field out of range")
    control = stop | int(write) << 3 | int(response) << 4 | status << 5
    return bytes([control]) + address.to_bytes(2, "little") + (data & MASK64).to_bytes(8, "little")


def parse_frame(frame: bytes) -> dict:
    """Fields of an 11-byte ring frame: stop, write, response, status, address, data."""
    if len(frame) != 11:
        raise ValueError(f"frame of {len(frame)} bytes")
    control = frame[0]
    if control & 0x80:
        raise ValueError("bit 7 of byte 0 set")
    return {
        "stop": control & 7,
        "write": bool(control >> 3 & 1),
        "response": bool(control >> 4 & 1),
        "status": control >> 5 & 3,
        "address": int.from_bytes(frame[1:3], "little"),
        "data": int.from_bytes(frame[3:11], "little"),
    }
