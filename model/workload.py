"""No-match units at chain depth 16, for the sustained workload."""

import random

from deflate import UNIT_BYTES
from match_finder import (tag_of, find_matches, rotate_left, WALKERS,
                          DEPTH_PER_WALKER, LAST_HASHED)

# Buckets whose bits 4:1 differ, so that the 16 choices of a position give 16 different tags
BUCKETS = [2 * index for index in range(16)]
FULL_DEPTH = WALKERS * DEPTH_PER_WALKER


def third_byte(first, second, bucket):
    # bucket = first ^ rotl(second, 3) ^ rotl(third, 6), solved for third
    return rotate_left(bucket ^ first ^ rotate_left(second, 3), 2)


def generate_unit(seed):
    """Byte p + 2 is picked so that position p lands in one of BUCKETS and its
    tag differs from every candidate the walkers will see there, stepping back
    where no bucket is left. Until every bucket holds four positions of each
    residue the emptiest bucket is taken, and after that the byte with the
    smallest bits 6:3, which skews the values enough for a literal code to
    shrink the unit."""
    generator = random.Random(seed)
    data = bytearray(UNIT_BYTES)
    data[0] = generator.randrange(256)
    data[1] = generator.randrange(256)
    chains = {(bucket, residue): [] for bucket in BUCKETS for residue in range(WALKERS)}
    options = [None] * (LAST_HASHED + 1)
    chosen = [None] * (LAST_HASHED + 1)
    position = 0
    while position <= LAST_HASHED:
        residue = position % WALKERS
        if options[position] is None:
            first = data[position]
            second = data[position + 1]
            choices = []
            for order, bucket in enumerate(BUCKETS):
                third = third_byte(first, second, bucket)
                tag = tag_of(first, second, third)
                if any(tag in chains[(bucket, walker)][-DEPTH_PER_WALKER:] for walker in range(WALKERS)):
                    continue
                filled = min(len(chains[(bucket, residue)]), DEPTH_PER_WALKER)
                rotation = (order - position // WALKERS) % len(BUCKETS)
                choices.append(((filled, rotation, (third >> 3) & 0xF), bucket, third))
            warming = any(len(chains[(bucket, residue)]) < DEPTH_PER_WALKER for bucket in BUCKETS)
            if warming:
                choices.sort(key=lambda choice: choice[0])
            else:
                choices.sort(key=lambda choice: choice[0][2])
            options[position] = [(bucket, third) for _, bucket, third in choices]

        # step back when no bucket is left
        if not options[position]:
            options[position] = None
            position -= 1
            chains[(chosen[position], position % WALKERS)].pop()
            continue

        bucket, third = options[position].pop(0)
        data[position + 2] = third
        chosen[position] = bucket
        chains[(bucket, residue)].append(tag_of(data[position], data[position + 1], third))
        position += 1
    return bytes(data)


class WorkloadCheck:
    def __init__(self, data):
        finder = find_matches(data)
        self.matches = sum(isinstance(token, tuple) for token in finder.tokens)
        self.tested = sum(record.tested for record in finder.visited)
        self.visited = len(finder.visited)
        self.buckets = sorted({record.bucket for record in finder.visited})
        shallow = [record.position for record in finder.visited if record.candidates < FULL_DEPTH]
        self.full_depth_from = shallow[-1] + 1 if shallow else 0
        self.cycles = finder.cycles
