"""Commands, unit lists, page packing and completion records of the top."""

from lane import run_unit

BEAT_BYTES = 32
PAGE_BYTES = 16384
SLOT_BYTES = 16
PAGE_SLOTS = PAGE_BYTES // SLOT_BYTES
PAGE_UNITS = 128
LANES = 4
MIN_UNIT_BYTES = 9
MAX_UNIT_BYTES = 4624

REASON_CRC = 1
REASON_MALFORMED = 2
REASON_TOO_LONG = 3
REASON_MISALIGNED = 4
REASON_AXI_ERROR = 5
REASON_LOST = 6


class Memory:
    """Sparse DRAM image in 32-byte beats, unwritten bytes zero."""

    def __init__(self):
        self.beats = {}

    def write(self, address, data):
        for offset, byte in enumerate(data):
            beat = (address + offset) // BEAT_BYTES * BEAT_BYTES
            if beat not in self.beats:
                self.beats[beat] = bytearray(BEAT_BYTES)
            self.beats[beat][(address + offset) % BEAT_BYTES] = byte

    def read(self, address, count):
        data = bytearray()
        for offset in range(count):
            beat = (address + offset) // BEAT_BYTES * BEAT_BYTES
            data.append(self.beats.get(beat, bytes(BEAT_BYTES))[(address + offset) % BEAT_BYTES])
        return bytes(data)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Command:
    def __init__(self, list_address, unit_count, page_base, tag, reserved=0):
        self.list_address = list_address
        self.unit_count = unit_count
        self.page_base = page_base
        self.tag = tag
        self.reserved = reserved

    def descriptor(self):
        return (self.list_address | (self.unit_count << 40) | ((self.page_base >> 14) << 64)
                | (self.tag << 96) | self.reserved)

    @classmethod
    def from_descriptor(cls, value):
        return cls(field(value, 39, 0), field(value, 51, 40), field(value, 89, 64) << 14,
                   field(value, 111, 96))


def list_entry(unit_address, unit_bytes, unit_number, reserved=0):
    value = unit_address | (unit_bytes << 40) | (unit_number << 64) | reserved
    return value.to_bytes(16, "little")


def unit_header(unit_number, body_bytes, code, stored, crc, tag):
    return (unit_number.to_bytes(4, "little") + body_bytes.to_bytes(2, "little")
            + bytes([code | (stored << 7), 0]) + crc.to_bytes(4, "little") + tag.to_bytes(2, "little")
            + bytes(2))


def mapping_record(tag, page, slot, unit_number):
    return (1 << 62) | ((tag & 0xFF) << 54) | (page << 42) | (slot << 32) | unit_number


def failure_record(tag, reason, unit_number):
    return (3 << 62) | ((tag & 0xFF) << 54) | (reason << 48) | unit_number


def completion_record(tag, pages, failed, placed, aborted=0, list_error=0):
    return ((2 << 62) | (aborted << 61) | (list_error << 60) | (pages << 46) | (failed << 34)
            | (placed << 22) | (tag & 0xFFFF))


def rejection(unit_address, unit_bytes):
    if unit_bytes > MAX_UNIT_BYTES or unit_bytes < MIN_UNIT_BYTES:
        return REASON_TOO_LONG
    if unit_address % 32:
        return REASON_MISALIGNED
    return None


class PlacedUnit:
    def __init__(self, index, unit_number, lane, result, page, slot):
        self.index = index
        self.unit_number = unit_number
        self.lane = lane
        self.result = result
        self.page = page
        self.slot = slot


class TopModel:
    def __init__(self, memory, codes):
        self.memory = memory
        self.codes = codes
        self.next_lane = 0
        self.records = []
        self.pages = {}
        self.placed = []
        self.lane_units = [[] for _ in range(LANES)]
        self.cache = {}

    def lane_result(self, unit):
        if unit not in self.cache:
            self.cache[unit] = run_unit(unit, self.codes)
        return self.cache[unit]

    def run(self, command):
        page = None
        pages_written = 0
        failed = 0
        placed = 0
        for index in range(command.unit_count):
            # a page also closes after 128 units taken, failed ones too, so that
            # failures queued behind its updates can never fill the mapping FIFO
            if page is not None and page["taken"] == PAGE_UNITS:
                self.close(page)
                pages_written += 1
                page = None
            if page is not None:
                page["taken"] += 1
            entry = int.from_bytes(self.memory.read(command.list_address + 16 * index, 16), "little")
            unit_address = field(entry, 39, 0)
            unit_bytes = field(entry, 52, 40)
            unit_number = field(entry, 95, 64)
            reason = rejection(unit_address, unit_bytes)
            if reason is not None:
                self.records.append(failure_record(command.tag, reason, unit_number))
                failed += 1
                continue

            # the lane sees whole words, the last one as fetched
            words = (unit_bytes + 7) // 8
            unit = self.memory.read(unit_address, 8 * words)
            lane = self.next_lane
            self.next_lane = (self.next_lane + 1) % LANES
            result = self.lane_result(unit)
            self.lane_units[lane].append(unit)
            if not result.good:
                self.records.append(failure_record(command.tag, result.status, unit_number))
                failed += 1
                continue

            # page placement
            body_slots = (len(result.body) + SLOT_BYTES - 1) // SLOT_BYTES
            if page is not None and page["slots"] + 1 + body_slots > PAGE_SLOTS:
                self.close(page)
                pages_written += 1
                page = None
            if page is None:
                address = command.page_base + PAGE_BYTES * pages_written
                page = {"address": address, "data": bytearray(PAGE_BYTES), "units": 0, "slots": 0, "taken": 1}
            slot = page["slots"]
            code = 0 if result.stored else result.code
            header = unit_header(unit_number, len(result.body), code, int(result.stored), result.crc, command.tag)
            start = SLOT_BYTES * slot
            page["data"][start:start + SLOT_BYTES] = header
            page["data"][start + SLOT_BYTES:start + SLOT_BYTES + len(result.body)] = result.body
            page["units"] += 1
            page["slots"] += 1 + body_slots
            self.records.append(mapping_record(command.tag, pages_written, slot, unit_number))
            self.placed.append(PlacedUnit(index, unit_number, lane, result, pages_written, slot))
            placed += 1
        if page is not None:
            self.close(page)
            pages_written += 1
        self.records.append(completion_record(command.tag, pages_written, failed, placed))

    def close(self, page):
        assert page["address"] not in self.pages
        self.pages[page["address"]] = bytes(page["data"])


def parse_page(data):
    """Split a page into (slot, header fields, body) for every unit in it."""
    units = []
    slot = 0
    while slot < PAGE_SLOTS:
        header = data[SLOT_BYTES * slot:SLOT_BYTES * (slot + 1)]
        body_bytes = int.from_bytes(header[4:6], "little")
        if body_bytes == 0:
            break
        fields = {
            "unit_number": int.from_bytes(header[0:4], "little"),
            "body_bytes": body_bytes,
            "code": header[6] & 3,
            "stored": header[6] >> 7,
            "crc": int.from_bytes(header[8:12], "little"),
            "tag": int.from_bytes(header[12:14], "little"),
            "zero": header[6] & 0x7C | header[7] | int.from_bytes(header[14:16], "little"),
        }
        start = SLOT_BYTES * (slot + 1)
        units.append((slot, fields, data[start:start + body_bytes]))
        slot += 1 + (body_bytes + SLOT_BYTES - 1) // SLOT_BYTES
    return units, data[SLOT_BYTES * slot:]
