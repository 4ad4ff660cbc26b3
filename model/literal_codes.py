"""Literal codes for the encode table: 256 byte values and the escape, at most 15 bits."""

ESCAPE = 256
SYMBOLS = 257
MAX_LENGTH = 15


def limited_lengths(weights, limit=MAX_LENGTH):
    """Optimal code lengths of at most `limit` bits (package-merge)."""
    symbols = [symbol for symbol, weight in enumerate(weights) if weight > 0]
    lengths = [0] * len(weights)
    if len(symbols) == 1:
        lengths[symbols[0]] = 1
        return lengths
    leaves = sorted(((weights[symbol], [symbol]) for symbol in symbols), key=lambda item: item[0])
    current = leaves
    for _ in range(limit - 1):
        packages = [(current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1])
                    for i in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages, key=lambda item: item[0])
    for _, members in current[:2 * len(symbols) - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


def reverse_bits(value, count):
    result = 0
    for _ in range(count):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def canonical_entries(lengths):
    """Encode table entries: bits 14:0 the code as sent (bit 0 first), bits 19:16 its length."""
    count = [0] * (MAX_LENGTH + 2)
    for length in lengths:
        count[length] += 1
    count[0] = 0
    next_code = [0] * (MAX_LENGTH + 2)
    code = 0
    for bits in range(1, MAX_LENGTH + 1):
        code = (code + count[bits - 1]) << 1
        next_code[bits] = code
    entries = []
    for length in lengths:
        if length == 0:
            entries.append(0)
            continue
        entries.append((length << 16) | reverse_bits(next_code[length], length))
        next_code[length] += 1
    return entries


def entry_length(entry):
    return (entry >> 16) & 0xF


def entry_code(entry):
    return entry & ((1 << entry_length(entry)) - 1)


class LiteralCode:
    def __init__(self, name, entries):
        self.name = name
        self.entries = list(entries)

    @classmethod
    def from_weights(cls, name, weights):
        return cls(name, canonical_entries(limited_lengths(weights)))

    def length(self, symbol):
        return entry_length(self.entries[symbol])

    def without(self, symbols):
        entries = list(self.entries)
        for symbol in symbols:
            entries[symbol] = 0
        return LiteralCode(self.name, entries)

    def at_least(self, bits):
        """The same code with every length raised to `bits`, which keeps it a prefix code."""
        lengths = [max(bits, self.length(symbol)) if self.length(symbol) else 0 for symbol in range(SYMBOLS)]
        return LiteralCode(self.name, canonical_entries(lengths))


class CodeSet:
    """The four codes as the encode table and escape registers hold them."""

    def __init__(self, codes):
        assert len(codes) == 4
        self.codes = list(codes)

    def entry(self, code, symbol):
        return self.codes[code].entries[symbol]

    def table_rows(self):
        rows = []
        for byte in range(256):
            row = 0
            for code in range(4):
                row |= self.entry(code, byte) << (32 * code)
            rows.append(row)
        return rows

    def escape_entries(self):
        return [self.entry(code, ESCAPE) for code in range(4)]

    @classmethod
    def from_registers(cls, rows, escapes):
        codes = []
        for code in range(4):
            entries = [(rows[byte] >> (32 * code)) & 0xFFFFFFFF for byte in range(256)]
            codes.append(LiteralCode("code%d" % code, entries + [escapes[code]]))
        return cls(codes)


# Weights of the standard codes

ENGLISH = {
    " ": 180, "e": 100, "t": 72, "a": 64, "o": 61, "i": 57, "n": 56, "s": 52,
    "h": 48, "r": 48, "d": 34, "l": 32, "c": 22, "u": 22, "m": 19, "w": 18,
    "f": 18, "g": 16, "y": 15, "p": 14, "b": 12, "v": 8, "k": 6, "\n": 20,
    ".": 10, ",": 10, "x": 2, "j": 1, "q": 1, "z": 1,
}


def flat_weights():
    return [1] * 256 + [16]


def text_weights():
    weights = [1] * 256
    for byte in range(0x20, 0x7F):
        weights[byte] = 30
    for character, weight in ENGLISH.items():
        weights[ord(character)] = 100 * weight
    for letter in "abcdefghijklmnopqrstuvwxyz":
        weights[ord(letter.upper())] = 5 * ENGLISH[letter] + 30
    return weights + [3000]


def zero_weights():
    weights = [1] * 256
    weights[0] = 50000
    weights[0xFF] = 400
    for byte in range(1, 16):
        weights[byte] = 40
    return weights + [8000]


def histogram_weights(units):
    weights = [1] * 256
    for unit in units:
        for byte in unit:
            weights[byte] += 1
    return weights + [1]


def standard_codes(workload_units):
    return CodeSet([
        LiteralCode.from_weights("flat", flat_weights()),
        LiteralCode.from_weights("text", text_weights()),
        LiteralCode.from_weights("zero", zero_weights()),
        LiteralCode.from_weights("workload", histogram_weights(workload_units)),
    ])
