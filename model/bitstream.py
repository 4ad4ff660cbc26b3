"""Bit streams packed least significant bit first, as DEFLATE packs them."""


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.pending = 0
        self.pending_count = 0

    @property
    def length(self):
        return 8 * len(self.data) + self.pending_count

    def write(self, value, count):
        self.pending |= (value & ((1 << count) - 1)) << self.pending_count
        self.pending_count += count
        while self.pending_count >= 8:
            self.data.append(self.pending & 0xFF)
            self.pending >>= 8
            self.pending_count -= 8

    # Huffman codes of RFC 1951 go out most significant bit first
    def write_reversed(self, code, count):
        for shift in range(count - 1, -1, -1):
            self.write((code >> shift) & 1, 1)

    def align(self):
        if self.pending_count:
            self.write(0, 8 - self.pending_count)

    def write_bytes(self, data):
        self.align()
        self.data.extend(data)

    def to_bytes(self):
        if self.pending_count:
            return bytes(self.data) + bytes([self.pending])
        return bytes(self.data)


class OutOfData(Exception):
    pass


class BitReader:
    def __init__(self, data, start_byte=0):
        self.data = bytes(data)
        self.end = 8 * len(self.data)
        self.position = 8 * start_byte

    def read(self, count):
        if self.position + count > self.end:
            raise OutOfData()
        first = self.position >> 3
        last = (self.position + count + 7) >> 3
        window = int.from_bytes(self.data[first:last], "little")
        value = (window >> (self.position & 7)) & ((1 << count) - 1)
        self.position += count
        return value

    def read_reversed(self, count):
        code = 0
        for _ in range(count):
            code = (code << 1) | self.read(1)
        return code

    def align(self):
        self.position = (self.position + 7) // 8 * 8
