"""Sample unit contents, each 4096 bytes and fixed by its seed."""

import random

from deflate import UNIT_BYTES, LENGTH_BASE, LENGTH_EXTRA, DISTANCE_BASE, DISTANCE_EXTRA

WORDS = ("the of and to in is was that for on with as by at from this which be are an or "
         "it has had not but were they page block erase write read flash host unit data "
         "table value count field queue command entry free valid stale mapping garbage "
         "collection controller drive sector channel die plane wear level retry").split()


def text(seed):
    generator = random.Random(seed)
    output = []
    size = 0
    while size < UNIT_BYTES:
        words = [generator.choice(WORDS) for _ in range(generator.randrange(4, 16))]
        words[0] = words[0].capitalize()
        if generator.randrange(5) == 0:
            words.insert(generator.randrange(len(words)), str(generator.randrange(100000)))
        sentence = " ".join(words) + generator.choice([". ", ". ", ", ", ".\n", "; "])
        output.append(sentence)
        size += len(sentence)
    return "".join(output).encode()[:UNIT_BYTES]


def zero_heavy(seed, extra=b""):
    generator = random.Random(seed)
    data = bytearray(UNIT_BYTES)
    for _ in range(40):
        start = generator.randrange(UNIT_BYTES - 8)
        for offset in range(generator.randrange(1, 8)):
            data[start + offset] = generator.choice([1, 2, 3, 4, 7, 8, 15, 0xFF])
    for offset, byte in enumerate(extra):
        data[1000 + 37 * offset] = byte
    return bytes(data)


def records(seed):
    """Fixed-size binary records with counters, flags and padding."""
    generator = random.Random(seed)
    data = bytearray()
    number = generator.randrange(1 << 20)
    while len(data) < UNIT_BYTES:
        number += generator.randrange(1, 4)
        record = number.to_bytes(4, "little") + bytes([generator.randrange(4), 0, 0xA5, 0x5A])
        record += generator.randrange(1 << 16).to_bytes(2, "little") + bytes(6)
        data += record
    return bytes(data[:UNIT_BYTES])


def runs(seed):
    generator = random.Random(seed)
    data = bytearray()
    while len(data) < UNIT_BYTES:
        length = generator.choice([1, 2, 3, 5, 8, 9, 16, 100, 258, 259, 600])
        data += bytes([generator.randrange(256)]) * length
    return bytes(data[:UNIT_BYTES])


def random_bytes(seed, avoid=()):
    generator = random.Random(seed)
    values = [value for value in range(256) if value not in avoid]
    return bytes(generator.choice(values) for _ in range(UNIT_BYTES))


def high_bytes(seed):
    """Bytes 0x90 to 0xFF only, which take 9 bits each in the fixed code."""
    generator = random.Random(seed)
    return bytes(generator.randrange(0x90, 0x100) for _ in range(UNIT_BYTES))


def run_tokens(value):
    """One byte value: a literal, then copies of length 258 at distance 1."""
    tokens = [value]
    remaining = UNIT_BYTES - 1
    while remaining:
        length = min(258, remaining)
        tokens.append((length, 1))
        remaining -= length
    return tokens


def near_repeat_tokens(seed):
    """Copies at distances 1 to 7, most of them longer than their distance."""
    generator = random.Random(seed)
    tokens = []
    size = 0
    while size < UNIT_BYTES:
        distance = generator.randrange(1, 8)
        literals = min(distance, UNIT_BYTES - size)
        tokens += [generator.randrange(256) for _ in range(literals)]
        size += literals
        length = min(generator.choice([3, 4, 5, 7, 8, 9, 11, 15, 16, 17, 31, 64, 100, 258]),
                     UNIT_BYTES - size)
        if length >= 3:
            tokens.append((length, distance))
            size += length
    return tokens


def coverage_tokens(seed):
    """Text, then copies that use every length symbol and distance symbols 0 to 21."""
    generator = random.Random(seed)
    tokens = list(text(seed)[:2100])
    size = len(tokens)
    index = 0
    while True:
        length_index = index % 29
        distance_index = index % 22
        length = LENGTH_BASE[length_index] + generator.randrange(1 << LENGTH_EXTRA[length_index])
        distance = DISTANCE_BASE[distance_index] + generator.randrange(1 << DISTANCE_EXTRA[distance_index])
        if index == 21:
            distance = 2048
        if size + length > UNIT_BYTES:
            break
        tokens.append((length, distance))
        size += length
        tokens.append(generator.randrange(256))
        size += 1
        index += 1
    tokens += [generator.randrange(256) for _ in range(UNIT_BYTES - size)]
    return tokens


def exact_cost(code_set, chosen, target_bits, seed):
    """A unit with no repeated 3-byte sequence, so that it codes as literals only,
    whose cost in code `chosen` is exactly `target_bits`. Every other code costs
    at least 8 bits a byte on it, so `chosen` wins for any target under 32,768."""
    lengths = [code_set.codes[chosen].length(byte) for byte in range(256)]
    pool = [byte for byte in range(256) if lengths[byte]
            and all(code.length(byte) == 0 or code.length(byte) >= 8
                    for number, code in enumerate(code_set.codes) if number != chosen)]
    generator = random.Random(seed)
    data = [generator.choice(pool), generator.choice(pool)]
    seen = set()
    total = lengths[data[0]] + lengths[data[1]]
    while len(data) < UNIT_BYTES:
        remaining = UNIT_BYTES - len(data)
        wanted = (target_bits - total) / remaining
        fresh = [byte for byte in pool if (data[-2], data[-1], byte) not in seen]
        best = min(abs(lengths[byte] - wanted) for byte in fresh)
        if remaining == 1:
            fresh = [byte for byte in fresh if total + lengths[byte] == target_bits]
        else:
            fresh = [byte for byte in fresh if abs(lengths[byte] - wanted) < best + 1]
        byte = generator.choice(fresh)
        seen.add((data[-2], data[-1], byte))
        data.append(byte)
        total += lengths[byte]
    return bytes(data)
