"""What one lane sends for one host unit."""

from bitstream import BitWriter
from crc32 import crc32
from deflate import decode_unit, header_crc, UNIT_BYTES
from literal_codes import ESCAPE, entry_length, entry_code
from match_finder import find_matches, MIN_MATCH

STATUS_GOOD = 0
STATUS_CRC = 1
STATUS_MALFORMED = 2
CODED_LIMIT_BITS = 8 * (UNIT_BYTES - 1)
STORED_WORDS = UNIT_BYTES // 8


def histogram(data):
    counts = [0] * 256
    for byte in data:
        counts[byte] += 1
    return counts


def select_code(counts, codes):
    """Return the chosen code number, or None when no code is eligible."""
    best = None
    best_cost = None
    for number, code in enumerate(codes.codes):
        if code.length(ESCAPE) == 0:
            continue
        if any(counts[byte] and code.length(byte) == 0 for byte in range(256)):
            continue
        cost = sum(counts[byte] * code.length(byte) for byte in range(256))
        if best is None or cost < best_cost:
            best = number
            best_cost = cost
    return best


def write_entry(writer, entry):
    writer.write(entry_code(entry), entry_length(entry))


def encode_token(writer, code, token):
    if isinstance(token, tuple):
        length, distance = token
        write_entry(writer, code.entries[ESCAPE])
        writer.write(length - MIN_MATCH, 8)
        writer.write(distance - 1, 12)
    else:
        write_entry(writer, code.entries[token])


def to_words(data):
    padded = data + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def res_record(status, crc, body_bytes=0, code=0, stored=0):
    return crc | (body_bytes << 32) | (code << 45) | (stored << 47) | (status << 48)


class UnitResult:
    def __init__(self):
        self.status = STATUS_GOOD
        self.error = None
        self.data = b""
        self.crc = 0
        self.code = None
        self.stored = False
        self.aborted = False
        self.body = b""
        self.body_bits = 0
        self.segments = []
        self.finder = None
        self.res = 0

    @property
    def good(self):
        return self.status == STATUS_GOOD

    def dst_words(self):
        """Every dst word of the unit as (last, data)."""
        words = []
        for segment in self.segments:
            for index, word in enumerate(segment):
                words.append((int(index == len(segment) - 1), word))
        return words

    def estimated_cycles(self):
        """Expansion at two cycles a byte, a 256-cycle scan, and the finder's cycles."""
        expansion = 2 * len(self.data) + 256
        matching = self.finder.cycles if self.finder else 0
        if self.stored:
            matching += STORED_WORDS
        return expansion, matching


def run_unit(unit, codes):
    """`unit` is the unit's bytes as the lane receives them (whole words)."""
    result = UnitResult()
    decoded = decode_unit(unit)
    if decoded.malformed:
        result.status = STATUS_MALFORMED
        result.error = decoded.error
        result.res = res_record(STATUS_MALFORMED, 0)
        return result
    result.data = decoded.data
    result.crc = crc32(result.data)
    if result.crc != header_crc(unit):
        result.status = STATUS_CRC
        result.res = res_record(STATUS_CRC, result.crc)
        return result

    result.code = select_code(histogram(result.data), codes)
    if result.code is not None:
        code = codes.codes[result.code]
        result.finder = find_matches(result.data)
        writer = BitWriter()
        for token in result.finder.tokens:
            encode_token(writer, code, token)
            if writer.length > CODED_LIMIT_BITS:
                result.aborted = True
                break
        prefix = writer.to_bytes()
        if not result.aborted:
            result.body = prefix
            result.body_bits = writer.length
            result.segments = [to_words(prefix)]
            result.res = res_record(STATUS_GOOD, result.crc, len(prefix), result.code)
            return result
        result.segments.append(to_words(prefix))

    # stored body
    result.stored = True
    result.body = result.data
    result.segments.append(to_words(result.data))
    result.res = res_record(STATUS_GOOD, result.crc, UNIT_BYTES, 0, 1)
    return result
