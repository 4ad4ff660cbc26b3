"""Hash-chain match finder with four sub-chains per bucket."""

from deflate import UNIT_BYTES

WALKERS = 4
DEPTH_PER_WALKER = 4
MAX_MATCH = 258
MIN_MATCH = 3
LAST_HASHED = UNIT_BYTES - 3


def rotate_left(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def bucket_of(first, second, third):
    return first ^ rotate_left(second, 3) ^ rotate_left(third, 6)


def tag_of(first, second, third):
    return ((first >> 3) ^ (second & 0x1F) ^ (third >> 3)) & 0x1F


def make_entry(tag, position):
    return (1 << 15) | (tag << 10) | (position // WALKERS)


def entry_valid(entry):
    return (entry >> 15) & 1


def entry_tag(entry):
    return (entry >> 10) & 0x1F


def entry_position(entry, residue):
    return WALKERS * (entry & 0x3FF) + residue


class PositionRecord:
    def __init__(self, position, bucket, tag, candidates, tested, cycles):
        self.position = position
        self.bucket = bucket
        self.tag = tag
        self.candidates = candidates
        self.tested = tested
        self.cycles = cycles


class FinderResult:
    def __init__(self):
        self.tokens = []
        self.visited = []

    @property
    def cycles(self):
        return sum(record.cycles for record in self.visited)


def match_length(data, candidate, position):
    limit = min(MAX_MATCH, UNIT_BYTES - position)
    length = 0
    while length < limit and data[candidate + length] == data[position + length]:
        length += 1
    return length


def find_matches(data):
    """Tokens are a byte value for a literal or a (length, distance) pair."""
    assert len(data) == UNIT_BYTES
    head = [[0] * WALKERS for _ in range(256)]
    link = {}
    result = FinderResult()
    position = 0
    while position < UNIT_BYTES:
        if position > LAST_HASHED:
            result.tokens.append(data[position])
            position += 1
            continue
        window = data[position:position + 3]
        bucket = bucket_of(*window)
        tag = tag_of(*window)

        # walk the sub-chains
        candidates = []
        link_reads = []
        for residue in range(WALKERS):
            entry = head[bucket][residue]
            reads = 0
            for depth in range(DEPTH_PER_WALKER):
                candidate = entry_position(entry, residue)
                if not entry_valid(entry) or candidate >= position:
                    break
                candidates.append((candidate, entry_tag(entry)))
                if depth < DEPTH_PER_WALKER - 1:
                    entry = link.get(candidate, 0)
                    reads += 1
            link_reads.append(reads)

        # insert
        residue = position % WALKERS
        link[position] = head[bucket][residue]
        head[bucket][residue] = make_entry(tag, position)

        # select
        best_length = 0
        best_candidate = -1
        tested = 0
        for candidate, candidate_tag in candidates:
            if candidate_tag != tag:
                continue
            tested += 1
            length = match_length(data, candidate, position)
            if length > best_length or (length == best_length and candidate > best_candidate):
                best_length = length
                best_candidate = candidate

        cycles = max(2, 1 + max(link_reads))
        result.visited.append(PositionRecord(position, bucket, tag, len(candidates), tested, cycles))
        if best_length >= MIN_MATCH:
            result.tokens.append((best_length, position - best_candidate))
            position += best_length
        else:
            result.tokens.append(data[position])
            position += 1
    return result
