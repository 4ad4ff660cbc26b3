"""Reader of recompressed bodies, used to check round trips."""

from bitstream import BitReader
from deflate import UNIT_BYTES
from literal_codes import ESCAPE, entry_length, entry_code
from match_finder import MIN_MATCH


class BodyError(Exception):
    pass


def decode_body(body, code, stored):
    if stored:
        if len(body) != UNIT_BYTES:
            raise BodyError("stored body of %d bytes" % len(body))
        return bytes(body)
    lookup = {}
    for symbol, entry in enumerate(code.entries):
        length = entry_length(entry)
        if length:
            key = (length, entry_code(entry))
            if key in lookup:
                raise BodyError("code is not prefix free")
            lookup[key] = symbol
    reader = BitReader(body)
    output = bytearray()
    while len(output) < UNIT_BYTES:
        value = 0
        length = 0
        while (length, value) not in lookup:
            if length == 15:
                raise BodyError("no code at byte %d" % len(output))
            value |= reader.read(1) << length
            length += 1
        symbol = lookup[(length, value)]
        if symbol != ESCAPE:
            output.append(symbol)
            continue
        match_length = reader.read(8) + MIN_MATCH
        distance = reader.read(12) + 1
        if distance > len(output) or len(output) + match_length > UNIT_BYTES:
            raise BodyError("bad match at byte %d" % len(output))
        for _ in range(match_length):
            output.append(output[-distance])
    if reader.position > 8 * len(body) or (reader.position + 7) // 8 != len(body):
        raise BodyError("body length %d for %d bits" % (len(body), reader.position))
    if len(body) * 8 > reader.position and body[-1] >> (reader.position % 8 or 8):
        raise BodyError("padding bits not zero")
    return bytes(output)
