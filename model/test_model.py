"""Self-test of the model and of the vectors in tests/cases."""

import os
import random
import tempfile
import unittest
import zlib

import host_encoder as host
import make_cases
import unit_data
import workload
from body_decoder import decode_body
from crc32 import crc32
from deflate import decode_unit, header_crc, UNIT_BYTES, HEADER_BYTES
from hexfile import read_hex
from lane import run_unit, STATUS_GOOD, STATUS_CRC
from literal_codes import CodeSet, MAX_LENGTH, SYMBOLS, ESCAPE
from match_finder import find_matches, bucket_of, tag_of, match_length, LAST_HASHED
from top import Memory, Command, TopModel, parse_page, field, PAGE_BYTES, BEAT_BYTES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
STANDARD = make_cases.codes()


def case_path(name, file_name):
    return os.path.join(CASES, name, file_name)


def case_codes(name):
    return CodeSet.from_registers(read_hex(case_path(name, "table.hex"), 32),
                                  read_hex(case_path(name, "escape.hex"), 8))


def inflate(unit):
    """Host stream decoded by zlib, as a check independent of the model."""
    return zlib.decompressobj(-15).decompress(unit[HEADER_BYTES:])


def split_units(entries):
    units = []
    words = []
    for entry in entries:
        words.append((entry & ((1 << 64) - 1)).to_bytes(8, "little"))
        if entry >> 64:
            units.append(b"".join(words))
            words = []
    assert not words, "words after the last src_last"
    return units


def split_segments(entries):
    segments = []
    words = []
    for entry in entries:
        words.append((entry & ((1 << 64) - 1)).to_bytes(8, "little"))
        if entry >> 64:
            segments.append(b"".join(words))
            words = []
    assert not words, "words after the last dst_last"
    return segments


def reference_tokens(data):
    """The chain rules restated over plain lists of inserted positions."""
    inserted = {}
    tokens = []
    position = 0
    while position < UNIT_BYTES:
        if position > LAST_HASHED:
            tokens.append(data[position])
            position += 1
            continue
        key = bucket_of(*data[position:position + 3])
        tag = tag_of(*data[position:position + 3])
        chain = inserted.setdefault(key, [])
        candidates = []
        for residue in range(4):
            candidates += [q for q in chain if q % 4 == residue][-4:]
        best = (0, -1)
        for candidate in candidates:
            if tag_of(*data[candidate:candidate + 3]) == tag:
                best = max(best, (match_length(data, candidate, position), candidate))
        chain.append(position)
        if best[0] >= 3:
            tokens.append((best[0], position - best[1]))
            position += best[0]
        else:
            tokens.append(data[position])
            position += 1
    return tokens


class PrimitiveTest(unittest.TestCase):
    def test_crc(self):
        generator = random.Random(1)
        for size in (0, 1, 7, 4096):
            data = bytes(generator.randrange(256) for _ in range(size))
            self.assertEqual(crc32(data), zlib.crc32(data))

    def test_host_forms_decode(self):
        for data in (unit_data.text(1), unit_data.random_bytes(2), unit_data.runs(3), bytes(UNIT_BYTES)):
            for stream in (host.zlib_stream(data, 1), host.zlib_stream(data, 9), host.stored_stream(data, 1000),
                           host.literal_stream(data), host.token_stream(host.greedy_tokens(data))):
                unit = host.host_unit(data, stream)
                self.assertEqual(inflate(unit), data)
                result = decode_unit(unit)
                self.assertIsNone(result.error)
                self.assertEqual(result.data, data)

    def test_worst_case_length(self):
        data = unit_data.high_bytes(4)
        self.assertEqual(len(host.literal_stream(data)), 4610)

    def test_standard_codes(self):
        for code in STANDARD.codes:
            lengths = [code.length(symbol) for symbol in range(SYMBOLS)]
            self.assertTrue(all(1 <= length <= MAX_LENGTH for length in lengths))
            self.assertEqual(sum(2.0 ** -length for length in lengths), 1.0)
        self.assertEqual(CodeSet.from_registers(STANDARD.table_rows(), STANDARD.escape_entries()).table_rows(),
                         STANDARD.table_rows())

    def test_finder_against_restated_rules(self):
        samples = [unit_data.text(5), unit_data.runs(6), unit_data.records(7), unit_data.random_bytes(8),
                   bytes(UNIT_BYTES), host.expand_tokens(unit_data.near_repeat_tokens(9)),
                   make_cases.workload_unit(1)]
        for data in samples:
            self.assertEqual(find_matches(data).tokens, reference_tokens(data))

    def test_finder_depth_limit(self):
        # the triple at 0 starts the longest match but lies five deep in its sub-chain
        generator = random.Random(10)
        data = bytearray(generator.randrange(256) for _ in range(UNIT_BYTES))
        for start in (0, 4, 8, 12, 16, 100):
            data[start:start + 3] = b"XYZ"
        data[3] = data[103] = 0x11
        tokens = find_matches(bytes(data)).tokens
        starts = {}
        position = 0
        for token in tokens:
            starts[position] = token
            position += token[0] if isinstance(token, tuple) else 1
        self.assertEqual(starts[100], (3, 84))
        self.assertEqual(starts[16], (3, 4))


class LaneCaseTest(unittest.TestCase):
    names = ["lane_basic", "lane_runs", "lane_host_forms", "lane_errors", "lane_incompressible", "lane_workload",
             "lane_workload_stored"]

    def test_cases(self):
        for name in self.names:
            with self.subTest(case=name):
                self.check_case(name)

    def check_case(self, name):
        codes = case_codes(name)
        units = split_units(read_hex(case_path(name, "src.hex"), 17))
        dst = read_hex(case_path(name, "dst.hex"), 17)
        res = read_hex(case_path(name, "res.hex"), 16)
        self.assertEqual(len(units), len(res))

        # the model gives the same words
        results = [run_unit(unit, codes) for unit in units]
        self.assertEqual(res, [result.res for result in results])
        self.assertEqual(dst, [(last << 64) | word for result in results for last, word in result.dst_words()])

        # round trip from the files alone
        segments = split_segments(dst)
        for unit, record, result in zip(units, res, results):
            status = field(record, 49, 48)
            body_bytes = field(record, 44, 32)
            code = field(record, 46, 45)
            stored = field(record, 47, 47)
            if status == 2:
                self.assertEqual(record, 2 << 48)
                continue
            data = inflate(unit)
            self.assertEqual(len(data), UNIT_BYTES)
            self.assertEqual(field(record, 31, 0), zlib.crc32(data))
            if status == STATUS_CRC:
                self.assertNotEqual(header_crc(unit), zlib.crc32(data))
                self.assertEqual(body_bytes, 0)
                continue
            self.assertEqual(status, STATUS_GOOD)
            self.assertEqual(header_crc(unit), zlib.crc32(data))
            body = segments.pop(0)
            if result.aborted:
                # the aborted prefix has passed the limit, and the stored body follows
                self.assertGreaterEqual(len(body), UNIT_BYTES)
                body = segments.pop(0)
            self.assertEqual(len(body), (body_bytes + 7) // 8 * 8)
            self.assertEqual(decode_body(body[:body_bytes], codes.codes[code], stored), data)
            self.assertFalse(any(body[body_bytes:]))
        self.assertEqual(segments, [])


class TopCaseTest(unittest.TestCase):
    names = ["top_basic", "top_zero", "top_errors", "top_workload", "top_switch", "top_list_error"]

    def test_cases(self):
        for name in self.names:
            with self.subTest(case=name):
                self.check_case(name)

    def check_case(self, name):
        codes = case_codes(name)
        memory = Memory()
        for entry in read_hex(case_path(name, "mem.hex"), 74):
            address = entry >> 256
            self.assertEqual(address % BEAT_BYTES, 0)
            memory.write(address, (entry & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little"))
        commands = [Command.from_descriptor(value) for value in read_hex(case_path(name, "cmd.hex"), 32)]
        records = read_hex(case_path(name, "cpl.hex"), 16)
        beats = read_hex(case_path(name, "pages.hex"), 74)

        # the model gives the same records and pages
        model = TopModel(memory, codes)
        for command in commands:
            model.run(command)
        self.assertEqual(records, model.records)
        pages = {}
        for entry in beats:
            address = entry >> 256
            base = address // PAGE_BYTES * PAGE_BYTES
            pages.setdefault(base, bytearray())
            self.assertEqual(address, base + len(pages[base]))
            pages[base] += (entry & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little")
        self.assertEqual([entry >> 256 for entry in beats], sorted(entry >> 256 for entry in beats))
        self.assertEqual({base: bytes(data) for base, data in pages.items()}, model.pages)

        # every page parses and every mapping update names its unit
        parsed = {}
        for base, data in pages.items():
            self.assertEqual(len(data), PAGE_BYTES)
            units, tail = parse_page(bytes(data))
            self.assertFalse(any(tail))
            self.assertTrue(1 <= len(units) <= 128)
            parsed[base] = {slot: (fields, body) for slot, fields, body in units}
        remaining = list(records)
        for command in commands:
            placed = failed = 0
            used_pages = set()
            for index in range(command.unit_count):
                entry = int.from_bytes(memory.read(command.list_address + 16 * index, 16), "little")
                record = remaining.pop(0)
                self.assertEqual(field(record, 31, 0), field(entry, 95, 64))
                self.assertEqual(field(record, 61, 54), command.tag & 0xFF)
                if record >> 62 == 3:
                    failed += 1
                    continue
                self.assertEqual(record >> 62, 1)
                page = field(record, 53, 42)
                base = command.page_base + PAGE_BYTES * page
                fields, body = parsed[base].pop(field(record, 41, 32))
                unit = memory.read(field(entry, 39, 0), (field(entry, 52, 40) + 7) // 8 * 8)
                data = inflate(unit)
                self.assertEqual(fields["unit_number"], field(entry, 95, 64))
                self.assertEqual(fields["crc"], zlib.crc32(data))
                self.assertEqual(fields["tag"], command.tag)
                self.assertEqual(fields["zero"], 0)
                self.assertEqual(decode_body(body, codes.codes[fields["code"]], fields["stored"]), data)
                if fields["stored"]:
                    self.assertEqual(fields["code"], 0)
                used_pages.add(page)
                placed += 1
            completion = remaining.pop(0)
            self.assertEqual(completion >> 62, 2)
            self.assertEqual(completion & 0xFFFF, command.tag)
            self.assertEqual(field(completion, 57, 46), len(used_pages))
            self.assertEqual(sorted(used_pages), list(range(len(used_pages))))
            self.assertEqual(field(completion, 45, 34), failed)
            self.assertEqual(field(completion, 33, 22), placed)
        self.assertEqual(remaining, [])
        self.assertTrue(all(not slots for slots in parsed.values()))

    def test_header_tag(self):
        case = make_cases.TopCase("tag", STANDARD)
        case.command(0x4BD2, [(make_cases.zlib_unit(unit_data.text(61)), 7),
                              (make_cases.zlib_unit(unit_data.random_bytes(62)), 8)])
        case.command(0x2D87, [(make_cases.zlib_unit(unit_data.random_bytes(63)), 9),
                              (make_cases.zlib_unit(unit_data.text(64)), 10)])
        model = case.run()
        stored = set()
        for command, address in zip(case.commands, sorted(model.pages)):
            units, _ = parse_page(model.pages[address])
            self.assertEqual(len(units), 2)
            for slot, fields, _ in units:
                header = model.pages[address][16 * slot:16 * slot + 16]
                self.assertEqual(header[12:16], command.tag.to_bytes(2, "little") + bytes(2))
                stored.add(fields["stored"])
        self.assertEqual(stored, {0, 1})

    def test_case_tags(self):
        # both bytes nonzero and distinct, and neither shared with another command
        low_bytes = []
        high_bytes = []
        for name in self.names:
            for value in read_hex(case_path(name, "cmd.hex"), 32):
                tag = Command.from_descriptor(value).tag
                low_bytes.append(tag & 0xFF)
                high_bytes.append(tag >> 8)
        self.assertNotIn(0, low_bytes + high_bytes)
        self.assertEqual(len(set(low_bytes + high_bytes)), 2 * len(low_bytes))


class WorkloadTest(unittest.TestCase):
    def check_units(self, units):
        for unit in units:
            data = inflate(unit)
            check = workload.WorkloadCheck(data)
            self.assertEqual(check.matches, 0)
            self.assertEqual(check.tested, 0)
            self.assertEqual(check.visited, LAST_HASHED + 1)
            self.assertTrue(set(check.buckets) <= set(workload.BUCKETS))
            self.assertLessEqual(check.full_depth_from, 300)
            result = run_unit(unit, STANDARD)
            self.assertFalse(result.stored)

    def test_lane_workload(self):
        units = split_units(read_hex(case_path("lane_workload", "src.hex"), 17))
        self.assertEqual(len(units), 6)
        self.check_units(units)

    def test_lane_workload_stored(self):
        # the same units as the workload, each stopped by the limit and stored, never for lack of a code
        units = split_units(read_hex(case_path("lane_workload_stored", "src.hex"), 17))
        self.assertEqual(units, split_units(read_hex(case_path("lane_workload", "src.hex"), 17)))
        codes = case_codes("lane_workload_stored")
        usable = [code for code in codes.codes if code.length(ESCAPE)]
        self.assertTrue(usable)
        for code in usable:
            self.assertGreaterEqual(min(code.length(byte) for byte in range(256)), 9)
        for unit in units:
            result = run_unit(unit, codes)
            self.assertIsNotNone(result.code)
            self.assertTrue(result.aborted)
            self.assertTrue(result.stored)
            self.assertIn(len(result.segments[0]), (512, 513))

    def test_top_workload(self):
        memory = Memory()
        for entry in read_hex(case_path("top_workload", "mem.hex"), 74):
            memory.write(entry >> 256, (entry & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little"))
        command = Command.from_descriptor(read_hex(case_path("top_workload", "cmd.hex"), 32)[0])
        units = []
        for index in range(command.unit_count):
            entry = int.from_bytes(memory.read(command.list_address + 16 * index, 16), "little")
            units.append(memory.read(field(entry, 39, 0), field(entry, 52, 40)))
        self.assertEqual(len(units), 16)
        self.check_units(units)
        model = TopModel(memory, STANDARD)
        model.run(command)
        self.assertEqual([len(lane) for lane in model.lane_units], [4, 4, 4, 4])


class UpToDateTest(unittest.TestCase):
    def test_regenerated_cases_match(self):
        with tempfile.TemporaryDirectory() as directory:
            make_cases.write_cases(directory, None, "")
            for name in sorted(os.listdir(directory)):
                for file_name in sorted(os.listdir(os.path.join(directory, name))):
                    with open(os.path.join(directory, name, file_name)) as stream:
                        fresh = stream.read().split("\n", 1)[1]
                    with open(case_path(name, file_name)) as stream:
                        kept = stream.read().split("\n", 1)[1]
                    self.assertEqual(fresh, kept, "%s/%s differs from the model" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
