"""Host unit writer: stored, fixed-Huffman and deliberately malformed streams."""

import zlib

from bitstream import BitWriter
from crc32 import crc32
from deflate import fixed_code, length_symbol, distance_symbol, DISTANCE_EXTRA, LENGTH_EXTRA


class StreamWriter:
    """Tokens are a byte value for a literal or a (length, distance) pair."""

    def __init__(self):
        self.writer = BitWriter()

    def block_header(self, final, block_type):
        self.writer.write(final, 1)
        self.writer.write(block_type, 2)

    def symbol(self, symbol):
        code, length = fixed_code(symbol)
        self.writer.write_reversed(code, length)

    def distance_code(self, code, extra):
        self.writer.write_reversed(code, 5)
        if code < 30:
            self.writer.write(extra, DISTANCE_EXTRA[code])

    def match(self, length, distance):
        symbol, extra = length_symbol(length)
        self.symbol(symbol)
        self.writer.write(extra, LENGTH_EXTRA[symbol - 257])
        self.distance_code(*distance_symbol(distance))

    def tokens(self, tokens):
        for token in tokens:
            if isinstance(token, tuple):
                self.match(*token)
            else:
                self.symbol(token)

    def fixed_block(self, tokens, final):
        self.block_header(final, 1)
        self.tokens(tokens)
        self.symbol(256)

    def stored_block(self, data, final, complement=None):
        self.block_header(final, 0)
        self.writer.align()
        self.writer.write(len(data), 16)
        if complement is None:
            complement = len(data) ^ 0xFFFF
        self.writer.write(complement, 16)
        self.writer.write_bytes(data)

    def to_bytes(self):
        return self.writer.to_bytes()


def host_unit(data, stream, reserved=0, crc=None):
    if crc is None:
        crc = crc32(data)
    return crc.to_bytes(4, "little") + reserved.to_bytes(4, "little") + stream


def zlib_stream(data, level=6, strategy=zlib.Z_FIXED):
    # A window of 11 bits is the host compressor's 2 KiB
    compressor = zlib.compressobj(level, zlib.DEFLATED, -11, 9, strategy)
    return compressor.compress(data) + compressor.flush()


def stored_stream(data, block_bytes=4096):
    stream = StreamWriter()
    for start in range(0, len(data), block_bytes):
        stream.stored_block(data[start:start + block_bytes], start + block_bytes >= len(data))
    return stream.to_bytes()


def literal_stream(data):
    stream = StreamWriter()
    stream.fixed_block(list(data), 1)
    return stream.to_bytes()


def token_stream(tokens):
    stream = StreamWriter()
    stream.fixed_block(tokens, 1)
    return stream.to_bytes()


def expand_tokens(tokens):
    output = bytearray()
    for token in tokens:
        if isinstance(token, tuple):
            length, distance = token
            for _ in range(length):
                output.append(output[-distance])
        else:
            output.append(token)
    return bytes(output)


def greedy_tokens(data, start=0, window=2048, max_length=258):
    """A plain greedy parse of data[start:], which may copy from data[:start]."""
    tokens = []
    last_seen = {}
    for inserted in range(start):
        last_seen.setdefault(data[inserted:inserted + 3], []).append(inserted)
    position = start
    while position < len(data):
        key = data[position:position + 3]
        best_length = 0
        best_distance = 0
        if len(key) == 3:
            for candidate in reversed(last_seen.get(key, [])[-32:]):
                distance = position - candidate
                if distance > window:
                    break
                length = 0
                limit = min(max_length, len(data) - position)
                while length < limit and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_distance = distance
        step = best_length if best_length >= 3 else 1
        for inserted in range(position, position + step):
            last_seen.setdefault(data[inserted:inserted + 3], []).append(inserted)
        if best_length >= 3:
            tokens.append((best_length, best_distance))
        else:
            tokens.append(data[position])
        position += step
    return tokens


# Malformed streams

def dynamic_stream(data):
    return zlib_stream(data, 6, zlib.Z_DEFAULT_STRATEGY)


def block_type_3_stream(data):
    stream = StreamWriter()
    stream.fixed_block(greedy_tokens(data[:1000]), 0)
    stream.block_header(1, 3)
    stream.writer.write(0, 32)
    return stream.to_bytes()


def symbol_286_stream(data):
    stream = StreamWriter()
    stream.block_header(1, 1)
    stream.tokens(greedy_tokens(data[:600]))
    stream.symbol(286)
    stream.tokens(greedy_tokens(data, 600))
    stream.symbol(256)
    return stream.to_bytes()


def distance_30_stream(data):
    stream = StreamWriter()
    stream.block_header(1, 1)
    stream.tokens(list(data[:300]))
    stream.symbol(257)
    stream.distance_code(30, 0)
    stream.writer.write(0, 32)
    return stream.to_bytes()


def far_distance_stream(data):
    stream = StreamWriter()
    stream.block_header(1, 1)
    stream.tokens(greedy_tokens(data[:3000]))
    stream.match(8, 2049)
    stream.tokens(greedy_tokens(data, 3008))
    stream.symbol(256)
    return stream.to_bytes()


def early_distance_stream(data):
    stream = StreamWriter()
    stream.block_header(1, 1)
    stream.tokens(list(data[:10]))
    stream.match(5, 11)
    stream.tokens(greedy_tokens(data, 15))
    stream.symbol(256)
    return stream.to_bytes()


def bad_complement_stream(data):
    stream = StreamWriter()
    stream.fixed_block(greedy_tokens(data[:1024]), 0)
    stream.stored_block(data[1024:], 1, complement=(len(data) - 1024) ^ 0xFFFE)
    return stream.to_bytes()


def overlong_match_stream(data):
    # The last match runs 4 bytes past the unit's end
    tokens = greedy_tokens(data[:4090])
    tokens.append((10, 100))
    return token_stream(tokens)


def overlong_stored_stream(data):
    stream = StreamWriter()
    stream.stored_block(data[:2048], 0)
    stream.stored_block(data[2048:] + b"\x00", 1)
    return stream.to_bytes()


def short_final_stream(data):
    stream = StreamWriter()
    stream.fixed_block(greedy_tokens(data[:2048]), 0)
    stream.fixed_block(greedy_tokens(data[:4000], 2048), 1)
    return stream.to_bytes()


def truncated_stored_stream(data):
    return stored_stream(data)[:2100]


def truncated_fixed_stream(data):
    stream = literal_stream(data)
    return stream[:len(stream) - 300]
