"""Host stream decoder: stored and fixed-Huffman DEFLATE blocks with the engine's limits."""

from bitstream import BitReader, OutOfData

UNIT_BYTES = 4096
WINDOW = 2048
HEADER_BYTES = 8

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 28)]


def fixed_code(symbol):
    """Return (code, length) of a literal/length symbol in the fixed code."""
    if symbol < 144:
        return 0x30 + symbol, 8
    if symbol < 256:
        return 0x190 + symbol - 144, 9
    if symbol < 280:
        return symbol - 256, 7
    return 0xC0 + symbol - 280, 8


def length_symbol(length):
    """Return (symbol, extra value) of a match length 3 to 258."""
    if length == 258:
        return 285, 0
    index = max(i for i in range(28) if LENGTH_BASE[i] <= length)
    return 257 + index, length - LENGTH_BASE[index]


def distance_symbol(distance):
    index = max(i for i in range(30) if DISTANCE_BASE[i] <= distance)
    return index, distance - DISTANCE_BASE[index]


class Malformed(Exception):
    pass


def read_fixed_symbol(reader):
    code = reader.read_reversed(7)
    if code <= 0x17:
        return 256 + code
    code = (code << 1) | reader.read(1)
    if 0x30 <= code <= 0xBF:
        return code - 0x30
    if 0xC0 <= code <= 0xC7:
        return 280 + code - 0xC0
    code = (code << 1) | reader.read(1)
    return 144 + code - 0x190


class DecodeResult:
    def __init__(self, data, error=None):
        self.data = bytes(data)
        self.error = error

    @property
    def malformed(self):
        return self.error is not None


def _fixed_block(reader, output):
    while True:
        symbol = read_fixed_symbol(reader)
        if symbol < 256:
            if len(output) >= UNIT_BYTES:
                raise Malformed("over-long output")
            output.append(symbol)
            continue
        if symbol == 256:
            return
        if symbol > 285:
            raise Malformed("length symbol 286 or 287")
        index = symbol - 257
        length = LENGTH_BASE[index] + reader.read(LENGTH_EXTRA[index])
        code = reader.read_reversed(5)
        if code >= 30:
            raise Malformed("distance symbol 30 or 31")
        distance = DISTANCE_BASE[code] + reader.read(DISTANCE_EXTRA[code])
        if distance > WINDOW:
            raise Malformed("distance over the window")
        if distance > len(output):
            raise Malformed("distance before the unit")
        if len(output) + length > UNIT_BYTES:
            raise Malformed("over-long output")
        for _ in range(length):
            output.append(output[-distance])


def _stored_block(reader, output):
    reader.align()
    length = reader.read(16)
    complement = reader.read(16)
    if complement != length ^ 0xFFFF:
        raise Malformed("bad NLEN")
    if len(output) + length > UNIT_BYTES:
        raise Malformed("over-long output")
    for _ in range(length):
        output.append(reader.read(8))


def decode_unit(unit):
    """Decode a host unit (header and stream, as whole words)."""
    reader = BitReader(unit, HEADER_BYTES)
    output = bytearray()
    try:
        while True:
            final = reader.read(1)
            block_type = reader.read(2)
            if block_type == 0:
                _stored_block(reader, output)
            elif block_type == 1:
                _fixed_block(reader, output)
            elif block_type == 2:
                raise Malformed("dynamic block")
            else:
                raise Malformed("block type 3")
            if final:
                break
        if len(output) != UNIT_BYTES:
            raise Malformed("final block short")
    except Malformed as error:
        return DecodeResult(output, str(error))
    except OutOfData:
        return DecodeResult(output, "truncated")
    return DecodeResult(output)


def header_crc(unit):
    return int.from_bytes(unit[0:4], "little")
