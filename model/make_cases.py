#!/usr/bin/env python3
"""Write the lane and top test vectors into tests/cases/<case>/."""

import os
import random
import sys

import host_encoder as host
import unit_data
import workload
from deflate import UNIT_BYTES
from hexfile import write_hex
from lane import histogram, run_unit, select_code, STATUS_GOOD, STATUS_CRC, STATUS_MALFORMED, CODED_LIMIT_BITS
from literal_codes import CodeSet, LiteralCode, ESCAPE, standard_codes
from top import Memory, Command, TopModel, list_entry, PAGE_BYTES, BEAT_BYTES

LANE_WORKLOAD_SEEDS = range(1, 7)
TOP_WORKLOAD_SEEDS = range(101, 117)
ZERO_UNITS = 260
STORED_MINIMUM_BITS = 9

_workload_units = {}


def workload_unit(seed):
    if seed not in _workload_units:
        _workload_units[seed] = workload.generate_unit(seed)
    return _workload_units[seed]


def codes():
    seeds = list(LANE_WORKLOAD_SEEDS) + list(TOP_WORKLOAD_SEEDS)
    return standard_codes([workload_unit(seed) for seed in seeds])


def words(unit):
    return unit + bytes(-len(unit) % 8)


def zlib_unit(data, **options):
    return host.host_unit(data, host.zlib_stream(data), **options)


class LaneUnit:
    def __init__(self, label, unit, **expect):
        self.label = label
        self.unit = words(unit)
        self.expect = expect


class LaneCase:
    def __init__(self, name, code_set, units):
        self.name = name
        self.codes = code_set
        self.units = units
        self.results = [run_unit(unit.unit, code_set) for unit in units]
        for unit, result in zip(units, self.results):
            check_expectation(name, unit, result)


def check_expectation(case, unit, result):
    found = {
        "status": result.status,
        "error": result.error,
        "code": result.code,
        "stored": result.stored,
        "aborted": result.aborted,
    }
    for key, wanted in unit.expect.items():
        if key == "error" and isinstance(wanted, set):
            ok = found[key] in wanted
        else:
            ok = found[key] == wanted
        if not ok:
            raise AssertionError("%s/%s: %s is %r, not %r" % (case, unit.label, key, found[key], wanted))


# Lane cases

def lane_basic(standard):
    # Code 2 keeps only the 34 byte values that it codes in 11 bits or fewer (so no 0x7F), and code 3 has
    # no escape. Eligibility decides two units, and a zero heavy unit loses code 2 as soon as the count of
    # any other byte value reads as non-zero.
    zero = standard.codes[2]
    variant = CodeSet([standard.codes[0], standard.codes[1],
                       zero.without([byte for byte in range(256) if not 0 < zero.length(byte) <= 11]),
                       standard.codes[3].without([ESCAPE])])
    return LaneCase("lane_basic", variant, [
        LaneUnit("text", zlib_unit(unit_data.text(1)), status=STATUS_GOOD, code=1, stored=False),
        LaneUnit("zero heavy", zlib_unit(unit_data.zero_heavy(2)), code=2, stored=False),
        LaneUnit("zero heavy with 0x7F", zlib_unit(unit_data.zero_heavy(3, b"\x7f")), code=0),
        LaneUnit("tie of codes 0 and 1", zlib_unit(tie_unit(variant)), code=0, stored=False),
        LaneUnit("records", zlib_unit(unit_data.records(4)), status=STATUS_GOOD, stored=False),
        LaneUnit("no match, depth 16, stopped", zlib_unit(workload_unit(1)), code=0, aborted=True, stored=True),
        LaneUnit("zero heavy", zlib_unit(unit_data.zero_heavy(5)), code=2, stored=False),
        LaneUnit("no match, depth 16, stopped", zlib_unit(workload_unit(2)), code=0, aborted=True, stored=True),
        LaneUnit("codes 0 and 1 tied over 223 byte values", zlib_unit(wide_tie_unit(variant, 7)), code=0,
                 stored=False),
    ])


def wide_tie_unit(code_set, seed):
    """Codes 0 and 1 at the same cost. The unit holds every byte value that code 0
    codes shorter, and the value that code 1 codes shortest makes up the difference,
    so that code 1 is cheaper without the count of any one of the former."""
    flat, text = code_set.codes[0], code_set.codes[1]
    favoured = [byte for byte in range(256) if 0 < flat.length(byte) < text.length(byte)]
    weight = min((byte for byte in range(256) if 0 < text.length(byte) < flat.length(byte)), key=text.length)
    neutral = [byte for byte in range(256) if flat.length(byte) == text.length(byte) > 0]
    gain = flat.length(weight) - text.length(weight)
    generator = random.Random(seed)
    counts = dict.fromkeys(favoured, 8)
    while sum(count * (text.length(byte) - flat.length(byte)) for byte, count in counts.items()) % gain:
        counts[generator.choice(favoured)] += 1
    counts[weight] = sum(count * (text.length(byte) - flat.length(byte)) for byte, count in counts.items()) // gain
    for index in range(UNIT_BYTES - sum(counts.values())):
        byte = neutral[index % len(neutral)]
        counts[byte] = counts.get(byte, 0) + 1
    data = [byte for byte, count in counts.items() for _ in range(count)]
    generator.shuffle(data)
    data = bytes(data)

    counts = histogram(data)
    assert len(data) == UNIT_BYTES and select_code(counts, code_set) == 0
    for byte in favoured:
        assert select_code(counts[:byte] + [0] + counts[byte + 1:], code_set) == 1
    return data


def tie_unit(code_set):
    """Two byte values whose counts give codes 0 and 1 the same cost, below the others."""
    flat, text = code_set.codes[0], code_set.codes[1]
    for first in range(256):
        for second in range(first + 1, 256):
            a0, a1 = flat.length(first), text.length(first)
            b0, b1 = flat.length(second), text.length(second)
            if a0 == a1 or b0 == b1 or (a0 - a1) * (b0 - b1) > 0:
                continue
            # count * (a0 - a1) + (4096 - count) * (b0 - b1) == 0
            numerator = UNIT_BYTES * (b1 - b0)
            denominator = (a0 - a1) - (b0 - b1)
            if numerator % denominator:
                continue
            count = numerator // denominator
            if not 0 < count < UNIT_BYTES:
                continue
            data = bytes([first] * count + [second] * (UNIT_BYTES - count))
            data = bytes(data[(7 * index) % UNIT_BYTES] for index in range(UNIT_BYTES))
            cost = sum(flat.length(byte) for byte in data)
            assert cost == sum(text.length(byte) for byte in data)
            others = [sum(code.length(byte) for byte in data) for code in code_set.codes[2:]
                      if all(code.length(byte) for byte in (first, second)) and code.length(ESCAPE)]
            if all(other > cost for other in others):
                return data
    raise AssertionError("no tie unit for these codes")


def lane_runs(standard):
    return LaneCase("lane_runs", standard, [
        LaneUnit("one value, length 258 at distance 1", token_unit(unit_data.run_tokens(0x41)),
                 status=STATUS_GOOD),
        LaneUnit("repeats nearer than 8 bytes", token_unit(unit_data.near_repeat_tokens(5)),
                 status=STATUS_GOOD),
        LaneUnit("runs of random lengths", zlib_unit(unit_data.runs(6)), status=STATUS_GOOD),
        LaneUnit("all zero", zlib_unit(bytes(UNIT_BYTES)), code=2),
        LaneUnit("repeats nearer than 8 bytes, second", token_unit(unit_data.near_repeat_tokens(7)),
                 status=STATUS_GOOD),
    ])


def token_unit(tokens, **options):
    return host.host_unit(host.expand_tokens(tokens), host.token_stream(tokens), **options)


def lane_host_forms(standard):
    # nonzero bits in the ignored fields of every entry
    junk = []
    for code in standard.codes:
        entries = [entry | ((symbol * 0x9E5 & 0xFFF) << 20) | ((symbol & 1) << 15)
                   for symbol, entry in enumerate(code.entries)]
        junk.append(LiteralCode(code.name, entries))
    variant = CodeSet(junk)

    text = unit_data.text(11)
    mixed = unit_data.records(12)
    stream = host.StreamWriter()
    stream.stored_block(mixed[:1000], 0)
    stream.fixed_block(host.greedy_tokens(mixed[:2500], 1000), 0)
    stream.stored_block(b"", 0)
    stream.fixed_block(host.greedy_tokens(mixed, 2500), 1)
    multi_block = host.host_unit(mixed, stream.to_bytes())

    late_final = host.StreamWriter()
    late_final.fixed_block(host.greedy_tokens(text), 0)
    late_final.fixed_block([], 1)

    worst = unit_data.high_bytes(13)
    worst_unit = host.host_unit(worst, host.literal_stream(worst))
    assert len(worst_unit) == 8 + 4610

    trailing = zlib_unit(unit_data.text(14), reserved=0xDEADBEEF)
    trailing = words(trailing) + bytes(range(0x80, 0x98))

    return LaneCase("lane_host_forms", variant, [
        LaneUnit("stored block", host.host_unit(text, host.stored_stream(text)), status=STATUS_GOOD),
        LaneUnit("worst-case fixed block", worst_unit, status=STATUS_GOOD),
        LaneUnit("short", zlib_unit(bytes(UNIT_BYTES)), status=STATUS_GOOD),
        LaneUnit("stored, fixed, empty stored and fixed blocks", multi_block, status=STATUS_GOOD),
        LaneUnit("every length symbol, distances to 2048",
                 token_unit(unit_data.coverage_tokens(15)), status=STATUS_GOOD),
        LaneUnit("words after the final block, reserved header bytes set", trailing,
                 status=STATUS_GOOD),
        LaneUnit("empty final block after 4096 bytes", host.host_unit(text, late_final.to_bytes()),
                 status=STATUS_GOOD),
    ])


def lane_errors(standard):
    good = [unit_data.text(21), unit_data.zero_heavy(22), unit_data.records(23), unit_data.text(24)]
    data = unit_data.text(25)
    crc_unit = zlib_unit(data, crc=0x12345678)
    malformed = [
        ("dynamic block", host.dynamic_stream(data), "dynamic block"),
        ("block type 3", host.block_type_3_stream(data), "block type 3"),
        ("length symbol 286", host.symbol_286_stream(data), "length symbol 286 or 287"),
        ("distance symbol 30", host.distance_30_stream(data), "distance symbol 30 or 31"),
        ("distance 2049", host.far_distance_stream(data), "distance over the window"),
        ("distance before the unit", host.early_distance_stream(data), "distance before the unit"),
        ("bad NLEN", host.bad_complement_stream(data), "bad NLEN"),
        ("copy past 4096 bytes", host.overlong_match_stream(data), "over-long output"),
        ("stored block past 4096 bytes", host.overlong_stored_stream(data), "over-long output"),
        ("final block at 4000 bytes", host.short_final_stream(data), "final block short"),
        ("stored block cut short", host.truncated_stored_stream(data), "truncated"),
        ("fixed block cut short", host.truncated_fixed_stream(data), {"truncated", "final block short"}),
    ]
    units = [LaneUnit("good", zlib_unit(good[0]), status=STATUS_GOOD)]
    for index, (label, stream, error) in enumerate(malformed):
        units.append(LaneUnit(label, host.host_unit(data, stream), status=STATUS_MALFORMED, error=error))
        if index % 4 == 3:
            units.append(LaneUnit("good", zlib_unit(good[index // 4 + 1]), status=STATUS_GOOD))
    units.append(LaneUnit("CRC mismatch", crc_unit, status=STATUS_CRC))
    units.append(LaneUnit("good", zlib_unit(good[0]), status=STATUS_GOOD))
    return LaneCase("lane_errors", standard, units)


def lane_incompressible(standard):
    # no code has 0xEE, so a random unit that holds it is stored without a coded attempt
    variant = CodeSet([code.without([0xEE]) for code in standard.codes])
    return LaneCase("lane_incompressible", variant, [
        LaneUnit("random", zlib_unit(unit_data.random_bytes(31, avoid=[0xEE])), aborted=True, stored=True),
        LaneUnit("text", zlib_unit(unit_data.text(32)), stored=False),
        LaneUnit("random with 0xEE", zlib_unit(unit_data.random_bytes(33)), code=None, stored=True),
        LaneUnit("zero heavy", zlib_unit(unit_data.zero_heavy(34)), stored=False),
        LaneUnit("32,761 bits, stopped on the last token",
                 zlib_unit(unit_data.exact_cost(variant, 3, CODED_LIMIT_BITS + 1, 37)), aborted=True, stored=True),
        LaneUnit("32,760 bits, coded", zlib_unit(unit_data.exact_cost(variant, 3, CODED_LIMIT_BITS, 38)),
                 code=3, stored=False),
        LaneUnit("random", zlib_unit(unit_data.random_bytes(35, avoid=[0xEE])), aborted=True, stored=True),
        LaneUnit("text", zlib_unit(unit_data.text(36)), stored=False),
    ])


def lane_workload(standard):
    return LaneCase("lane_workload", standard, [
        LaneUnit("no match, depth 16", zlib_unit(workload_unit(seed)), code=3, stored=False)
        for seed in LANE_WORKLOAD_SEEDS
    ])


def stored_codes(standard):
    return CodeSet([code.at_least(STORED_MINIMUM_BITS) for code in standard.codes])


def lane_workload_stored(standard):
    # every byte costs 9 bits or more, so each unit passes the limit near its end and is stored after the abort
    return LaneCase("lane_workload_stored", stored_codes(standard), [
        LaneUnit("no match, depth 16, stopped", zlib_unit(workload_unit(seed)), aborted=True, stored=True)
        for seed in LANE_WORKLOAD_SEEDS
    ])


# Top cases

# Every command's tag has two different nonzero bytes, and no byte is shared
# with another command's tag. A unit header with a swapped, dropped or stale
# tag byte then differs from the vectors.

LIST_BASE = 0x00_0004_0000
UNIT_BASE = 0x12_3400_0000
PAGE_BASE = 0xE0_0000_0000
MISALIGNED_OFFSET = 8


class TopCase:
    def __init__(self, name, code_set):
        self.name = name
        self.codes = code_set
        self.memory = Memory()
        self.commands = []
        self.list_cursor = LIST_BASE
        self.unit_cursor = UNIT_BASE

    def place(self, unit):
        address = self.unit_cursor
        self.memory.write(address, unit)
        self.unit_cursor += (len(unit) + BEAT_BYTES - 1) // BEAT_BYTES * BEAT_BYTES
        return address

    def command(self, tag, entries, reserved=False):
        """`entries` are (unit bytes, unit number) or (unit bytes, unit number, address, length)."""
        list_address = self.list_cursor
        for index, entry in enumerate(entries):
            unit, number = entry[0], entry[1]
            address = self.place(unit) if len(entry) < 3 or entry[2] is None else entry[2]
            length = len(unit) if len(entry) < 4 else entry[3]
            entry_reserved = (0x7FF << 53 | 0xC0FFEE << 96) if reserved else 0
            self.memory.write(list_address + 16 * index, list_entry(address, length, number, entry_reserved))
        self.list_cursor += 16 * len(entries) + 64
        page_base = PAGE_BASE + 0x10_0000 * len(self.commands)
        descriptor_reserved = (0xABC << 52 | 0x15 << 90 | 0x9876 << 112) if reserved else 0
        self.commands.append(Command(list_address, len(entries), page_base, tag, descriptor_reserved))

    def run(self):
        self.model = TopModel(self.memory, self.codes)
        for command in self.commands:
            self.model.run(Command.from_descriptor(command.descriptor()))
        return self.model


def top_basic(standard):
    case = TopCase("top_basic", standard)
    case.command(0x9C11, [
        (zlib_unit(unit_data.text(41)), 1000),
        (zlib_unit(unit_data.zero_heavy(42)), 1001),
        (zlib_unit(unit_data.runs(43)), 1002),
        (zlib_unit(unit_data.records(44)), 1003),
        (zlib_unit(unit_data.text(45)), 1004),
    ], reserved=True)
    # three stored bodies fill 771 slots, so the fourth starts a second page
    case.command(0xA722, [
        (zlib_unit(unit_data.random_bytes(46)), 2000),
        (zlib_unit(unit_data.random_bytes(47)), 2001),
        (zlib_unit(unit_data.text(48)), 2002),
        (zlib_unit(unit_data.random_bytes(49)), 2003),
        (zlib_unit(unit_data.random_bytes(50)), 2004),
    ])
    return case


def top_zero(standard):
    case = TopCase("top_zero", standard)
    unit = zlib_unit(bytes(UNIT_BYTES))
    case.command(0xB830, [(unit, 0x10000 + index) for index in range(ZERO_UNITS)])
    return case


def top_errors(standard):
    case = TopCase("top_errors", standard)
    data = unit_data.text(51)
    worst = unit_data.high_bytes(52)
    longest = host.host_unit(worst, host.literal_stream(worst)) + b"\x5a" * 6
    assert len(longest) == 4624
    too_long = longest + b"\x5a"
    misaligned = case.place(zlib_unit(unit_data.text(53))) + MISALIGNED_OFFSET
    case.command(0xE534, [
        (zlib_unit(unit_data.text(54)), 3000),
        (too_long, 3001),
        (zlib_unit(unit_data.zero_heavy(55)), 3002),
        (b"", 3003, misaligned, 1200),
        (zlib_unit(data, crc=0xCAFEF00D), 3004),
        (host.host_unit(data, host.far_distance_stream(data)), 3005),
        (zlib_unit(unit_data.records(56)), 3006),
        (zlib_unit(bytes(UNIT_BYTES))[:8], 3007),
        (longest, 3008),
        (host.host_unit(data, host.dynamic_stream(data)), 3009),
        (zlib_unit(unit_data.runs(57)), 3010),
        (b"", 3011, UNIT_BASE, 0),
    ])
    case.command(0xD64D, [])
    case.command(0xF75E, [
        (b"", 3100, misaligned, 600),
        (host.host_unit(data, host.truncated_stored_stream(data)), 3101),
    ])
    return case


def top_workload(standard):
    case = TopCase("top_workload", standard)
    case.command(0x8B40, [(zlib_unit(workload_unit(seed)), 0x20000 + seed) for seed in TOP_WORKLOAD_SEEDS])
    return case


def top_switch(standard):
    # A slow unit is followed by a fast one in the next command, whose result is
    # ready when the slow command ends, so the next header follows the end at once
    case = TopCase("top_switch", standard)
    zero = zlib_unit(bytes(UNIT_BYTES))
    case.command(0x2A15, [(zlib_unit(workload_unit(TOP_WORKLOAD_SEEDS[0])), 0x30000)])
    case.command(0x3C26, [(zero, 0x30001)])
    case.command(0x4E37, [(zlib_unit(workload_unit(TOP_WORKLOAD_SEEDS[1])), 0x30002)])
    case.command(0x5B48, [(zero, 0x30003)])
    case.command(0x6D59, [(zero, 0x30004)])
    return case


def top_list_error(standard):
    # Two units to each list beat, so a list error on a later beat leaves units placed before it.
    # The second unit's body takes an even number of slots, so the headers after it sit in a high half.
    case = TopCase("top_list_error", standard)
    zero = zlib_unit(bytes(UNIT_BYTES))
    case.command(0x6C1D, [
        (zero, 0x40000),
        (zlib_unit(unit_data.zero_heavy(73)), 0x40001),
        (zero, 0x40002),
        (zero, 0x40003),
        (zero, 0x40004),
        (zero, 0x40005),
    ])
    case.command(0x2F95, [(zero, 0x40100), (zero, 0x40101), (zero, 0x40102)])
    return case


LANE_CASES = [lane_basic, lane_runs, lane_host_forms, lane_errors, lane_incompressible, lane_workload,
              lane_workload_stored]
TOP_CASES = [top_basic, top_zero, top_errors, top_workload, top_switch, top_list_error]


# Files

def write_codes(directory, code_set, comment):
    write_hex(os.path.join(directory, "table.hex"), 32, code_set.table_rows(), comment)
    write_hex(os.path.join(directory, "escape.hex"), 8, code_set.escape_entries(), comment)


def write_lane_case(case, directory, comment):
    os.makedirs(directory, exist_ok=True)
    write_codes(directory, case.codes, comment)
    source = []
    for unit in case.units:
        unit_words = [int.from_bytes(unit.unit[i:i + 8], "little") for i in range(0, len(unit.unit), 8)]
        for index, word in enumerate(unit_words):
            source.append((int(index == len(unit_words) - 1) << 64) | word)
    destination = [(last << 64) | word for result in case.results for last, word in result.dst_words()]
    write_hex(os.path.join(directory, "src.hex"), 17, source, comment)
    write_hex(os.path.join(directory, "dst.hex"), 17, destination, comment)
    write_hex(os.path.join(directory, "res.hex"), 16, [result.res for result in case.results], comment)


def write_top_case(case, directory, comment):
    os.makedirs(directory, exist_ok=True)
    write_codes(directory, case.codes, comment)
    model = case.run()
    memory = [(address << 256) | int.from_bytes(beat, "little")
              for address, beat in sorted(case.memory.beats.items())]
    pages = []
    for address in sorted(model.pages):
        page = model.pages[address]
        for offset in range(0, PAGE_BYTES, BEAT_BYTES):
            pages.append(((address + offset) << 256) | int.from_bytes(page[offset:offset + BEAT_BYTES], "little"))
    write_hex(os.path.join(directory, "mem.hex"), 74, memory, comment)
    write_hex(os.path.join(directory, "cmd.hex"), 32, [command.descriptor() for command in case.commands], comment)
    write_hex(os.path.join(directory, "cpl.hex"), 16, model.records, comment)
    write_hex(os.path.join(directory, "pages.hex"), 74, pages, comment)


def build(names=None):
    standard = codes()
    built = []
    for builder in LANE_CASES + TOP_CASES:
        if names is None or builder.__name__ in names:
            built.append(builder(standard))
    return built


def write_cases(output, names, comment):
    directories = []
    for case in build(names):
        directory = os.path.join(output, case.name)
        if isinstance(case, LaneCase):
            write_lane_case(case, directory, comment)
        else:
            write_top_case(case, directory, comment)
        directories.append(directory)
    return directories


def main(arguments):
    if not arguments:
        sys.exit("usage: make_cases.py OUTPUT_DIRECTORY [CASE ...]")
    comment = "generated by model/make_cases.py %s; do not edit" % " ".join(arguments)
    for directory in write_cases(arguments[0], set(arguments[1:]) or None, comment):
        print("wrote", directory)


if __name__ == "__main__":
    main(sys.argv[1:])
