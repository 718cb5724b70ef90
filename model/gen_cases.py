#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import sys

import lz4block
from dve_model import (Blob, Case, Write, Timing, Simulation, classify_blob, decode_cycles, expect,
                       COUNTERS, KIND_NAMES, CAUSE_NAMES, MATCH, UNIQUE, MISMATCH,
                       CAUSE_DATA, CAUSE_LZ4, CAUSE_LENGTH, CAUSE_FORMAT, CAUSE_NONE, LANES)

HEADER = "// written by model/gen_cases.py"
CHUNK = lz4block.CHUNK_BYTES
GROUPS = ["workload", "misses", "waiters", "mismatch", "raw", "copy_errors",
          "backpressure", "reset_main", "reset_reg", "registers", "random", "stale_ack"]

# Engine latencies at the slow end of the drawn range, used to space scenarios apart
SLOW = Timing(route=12, unique=400, chunk=420, copy_beat=1.6, copy_gap=3, decode_rate=2.5,
              compare_tail=300, readout=1500, record=120, ack=30)


# CHUNK DATA

def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def typical_block(rng, literals=(1, 5), matches=(8, 30), short_share=0.15, far=2048):
    """An LZ4 block built sequence by sequence, and the chunk it decodes to."""
    out = bytearray()
    block = bytearray()
    while True:
        literal_count = rng.randint(*literals)
        match_length = rng.randint(*matches)
        match_start = len(out) + literal_count
        if match_start > CHUNK - lz4block.MATCH_START_LIMIT:
            break
        if match_start + match_length > CHUNK - lz4block.LAST_LITERALS:
            break
        text = random_bytes(rng, literal_count)
        if match_start < 8 or rng.random() < short_share:
            offset = rng.randint(1, min(7, match_start))
        else:
            offset = rng.randint(8, min(match_start, far))
        out += text
        for _ in range(match_length):
            out.append(out[-offset])
        lz4block.put_sequence(block, text, offset, match_length)
    tail = random_bytes(rng, CHUNK - len(out))
    out += tail
    lz4block.put_sequence(block, tail)
    return bytes(out), bytes(block)


def typical_mix(rng):
    """A typical chunk whose block compresses by a ratio drawn from 1.5 to 3."""
    target = rng.uniform(1.5, 3.0)
    while True:
        literals = (1, rng.randint(3, 22))
        matches = (8, rng.randint(12, 30))
        data, block = typical_block(rng, literals, matches)
        ratio = CHUNK / len(block)
        if 1.5 <= ratio <= 3.0 and abs(ratio - target) < 0.1:
            return data, block


def worked_block(rng, nearest=64, far=2048):
    """The specification's worked case: 3 literals and an 8-byte match at an offset from nearest to far.

    The first sequence has 64 literals, so that the first match finds its offset.
    """
    out = bytearray()
    block = bytearray()
    literal_count = 64
    while len(out) + literal_count + 8 <= CHUNK - lz4block.LAST_LITERALS:
        text = random_bytes(rng, literal_count)
        out += text
        offset = rng.randint(nearest, min(len(out), far))
        for _ in range(8):
            out.append(out[-offset])
        lz4block.put_sequence(block, text, offset, 8)
        literal_count = 3
    tail = random_bytes(rng, CHUNK - len(out))
    out += tail
    lz4block.put_sequence(block, tail)
    return bytes(out), bytes(block)


def text_chunk(rng):
    words = [random_bytes(rng, rng.randint(2, 9)) for _ in range(40)]
    out = bytearray()
    while len(out) < CHUNK:
        out += rng.choice(words) + b" "
    return bytes(out[:CHUNK])


def pattern_chunk(rng):
    period = rng.randint(1, 7)
    unit = random_bytes(rng, period)
    return (unit * (CHUNK // period + 1))[:CHUNK]


def flip(data, position, mask=0x5A):
    changed = bytearray(data)
    changed[position] ^= mask
    return bytes(changed)


def in_place_block(literal_tail):
    """One literal, one long match at offset 1, then a literal-only tail."""
    rng = random.Random(literal_tail)
    tail = random_bytes(rng, literal_tail)
    match_length = CHUNK - 1 - literal_tail
    block = bytearray()
    lz4block.put_sequence(block, b"\x41", 1, match_length)
    lz4block.put_sequence(block, tail)
    return b"\x41" * (1 + match_length) + tail, bytes(block)


def in_place_worst():
    """The block of at most 4096 bytes whose output runs furthest over its unread input.

    A literal-only tail is the only part of a block whose input outruns its
    output, by its token and its length bytes, so the overshoot is largest
    when the longest tail that still fits follows one long match. Among
    those, the tail is chosen whose match ends furthest into its line.
    """
    best = None
    for literal_tail in range(CHUNK - 1 - lz4block.MIN_MATCH, CHUNK - 400, -1):
        data, block = in_place_block(literal_tail)
        if len(block) > CHUNK:
            continue
        decoded = lz4block.decode(block)
        overshoot = (decoded.overshoot, decoded.line_overshoot)
        if best is None or overshoot > best[0]:
            best = (overshoot, data, block)
        if len(block) < CHUNK - 64:
            break
    return best[1], best[2]


def overtaking_block(rng, matches=40, tail=200):
    """A block whose output passes its unread input in place by far more than the parse window.

    A long match brings the output to within 4 * matches bytes of 4096
    while its input still holds that many 4-byte matches and a literal tail,
    which then runs past 4096 bytes. The overtake is the first fault, and the
    tail lies beyond what the parser reads ahead, so a lane without the
    overtake check would wait for input that it never reads.
    """
    head = random_bytes(rng, 16)
    block = bytearray()
    lz4block.put_sequence(block, head, 16, CHUNK - 16 - 4 * matches)
    for _ in range(matches):
        lz4block.put_sequence(block, b"", 1, lz4block.MIN_MATCH)
    lz4block.put_sequence(block, random_bytes(rng, tail))
    block = bytes(block)
    decoded = lz4block.decode(block)
    assert len(decoded.data) == CHUNK and not decoded.ok
    assert decoded.overshoot > lz4block.PARSE_WINDOW
    return decoded.data, block


# GROUP BUILDER

class Group:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.chunks = []
        self.chunk_index = {}
        self.blobs = {}
        self.writes = []
        self.tags = set()
        self.counters_known = True
        self.streams = []        # name, first write and count of each measured stream

    def chunk(self, data):
        assert len(data) == CHUNK
        if data not in self.chunk_index:
            self.chunk_index[data] = len(self.chunks)
            self.chunks.append(data)
        return self.chunk_index[data]

    def address(self):
        while True:
            value = self.rng.getrandbits(36)
            if value and value not in self.blobs:
                return value

    def blob(self, payload, lz4, length=None):
        """Store bytes at a new address; the tuser length defaults to what is sent."""
        address = self.address()
        blob = Blob(address, lz4, len(payload) if length is None else length, bytes(payload))
        classify_blob(blob, self.chunk)
        decoded = lz4block.decode(blob.payload) if lz4 else None
        if decoded is not None and decoded.ok and len(decoded.data) == CHUNK and decoded.end_rule:
            raise ValueError("%s: block breaks the end rule (%s)" % (self.name, decoded.end_rule))
        self.blobs[address] = blob
        return address

    def store(self, data, form="auto", block=None):
        """Store a chunk as firmware does: LZ4 when the block fits in 4096 bytes."""
        self.chunk(data)
        if form != "raw":
            block = block or lz4block.encode(data)
            if form == "lz4" or len(block) <= CHUNK:
                return self.blob(block, 1)
        return self.blob(data, 0)

    def fingerprint(self, data, set_index=None):
        value = int.from_bytes(hashlib.sha256(data).digest(), "little")
        if set_index is not None:
            value = (value & ~63) | set_index
        return value

    def next_tag(self):
        tag = (len(self.writes) * 37 + 11) & 0xFF
        assert tag not in self.tags
        self.tags.add(tag)
        return tag

    def add(self, data, name, hit_ref=None, fp=None, own="auto", expect=None, notice=None, **timing):
        """A write of data; a hit when hit_ref names the stored copy in its notice."""
        chunk = self.chunk(data)
        own_blob = self.store(data, own) if isinstance(own, str) else own
        hit = hit_ref is not None
        lz4 = length = ref = 0
        if hit:
            stored = self.blobs[hit_ref]
            lz4, length, ref = stored.lz4, stored.length, hit_ref
        if notice:
            lz4, length = notice
        write = Write(tag=self.next_tag(), fp=fp if fp is not None else self.fingerprint(data),
                      hit=int(hit), lz4=lz4, ref=ref, length=length, chunk=chunk, own_blob=own_blob,
                      name=name, **timing)
        if expect:
            write.expect_kind, write.expect_cause = expect
        self.writes.append(write)
        return write

    def case(self):
        return Case(self.writes, self.blobs, self.chunks)

    def quiet_after(self):
        """Notice gap that lets everything so far finish, even at slow engine timing."""
        if not self.writes:
            return 0
        simulation = Simulation(self.case(), SLOW).run()
        last_ack = simulation.now
        last_accept = simulation.states[-1].accepted
        return min(0xFFFF, last_ack - last_accept + 200)


# GROUPS

def group_workload(group):
    # STREAMS
    # Each stream starts once everything before it has finished, and the bench
    # measures its chunk interval alone.
    rng = group.rng

    def stream(name, count, make):
        gap = group.quiet_after()
        group.streams.append((name, len(group.writes), count))
        for index in range(count):
            write = make("%s %d" % (name, index))
            write.copy_delay = 0
            write.ack_delay = 8
            if index == 0:
                write.notice_gap = gap

    def lz4_hit(name, chunk):
        data, block = chunk
        return group.add(data, name, hit_ref=group.store(data, "lz4", block), expect=(MATCH, CAUSE_NONE))

    def raw_hit(name):
        data = random_bytes(rng, CHUNK)
        return group.add(data, name, hit_ref=group.store(data, "raw"), expect=(MATCH, CAUSE_NONE))

    def miss(name):
        return group.add(random_bytes(rng, CHUNK), name, expect=(UNIQUE, CAUSE_NONE))

    stream("typical", 48, lambda name: lz4_hit(name, typical_mix(rng)))
    stream("worked_case", 40, lambda name: lz4_hit(name, worked_block(rng)))
    stream("worked_case_offset_8", 40, lambda name: lz4_hit(name, worked_block(rng, nearest=8)))
    stream("general", 40, lambda name: lz4_hit(name, typical_block(rng, literals=(1, 12), matches=(6, 40))))
    stream("raw_hits", 40, raw_hit)
    stream("misses", 40, miss)


def mixed_chunk(rng):
    choice = rng.randrange(5)
    if choice == 0:
        return random_bytes(rng, CHUNK)
    if choice == 1:
        return text_chunk(rng)
    if choice == 2:
        return pattern_chunk(rng)
    return typical_mix(rng)[0]


def group_misses(group):
    rng = group.rng
    for index in range(32):
        data = mixed_chunk(rng)
        group.add(data, "miss %d" % index, ack_delay=rng.randint(0, 12),
                  notice_gap=rng.choice([0, 0, 0, 1, 3]), expect=(UNIQUE, CAUSE_NONE))


def group_mismatch(group):
    rng = group.rng
    positions = [0, 1, 15, 16, 255, 2047, 2048, 4079, 4080, 4095]
    for position in positions:
        data, block = typical_mix(rng)
        other = flip(data, position)
        stored = group.store(other, "lz4")
        group.add(data, "lz4 copy differs at byte %d" % position, hit_ref=stored,
                  expect=(MISMATCH, CAUSE_DATA))
        if position in (0, 2048, 4095):
            data, block = typical_mix(rng)
            group.add(data, "match between mismatches", hit_ref=group.store(data, "lz4", block),
                      expect=(MATCH, CAUSE_NONE))

    data, block = typical_mix(rng)
    literal_at = lz4block.decode(block).sequences[10].literals_at
    changed = bytearray(block)
    changed[literal_at] ^= 0x01
    stored = group.blob(changed, 1)
    group.add(data, "lz4 copy with one literal changed", hit_ref=stored, expect=(MISMATCH, CAUSE_DATA))

    data = pattern_chunk(rng)
    stored = group.store(flip(data, 3000), "lz4")
    group.add(data, "short-offset run broken at byte 3000", hit_ref=stored,
              expect=(MISMATCH, CAUSE_DATA))

    data = random_bytes(rng, CHUNK)
    stored = group.store(text_chunk(rng), "lz4")
    group.add(data, "copy of other data", hit_ref=stored, expect=(MISMATCH, CAUSE_DATA))

    for position in (0, 4095):
        data = random_bytes(rng, CHUNK)
        stored = group.store(flip(data, position), "raw")
        group.add(data, "raw copy differs at byte %d" % position, hit_ref=stored,
                  expect=(MISMATCH, CAUSE_DATA))

    data = text_chunk(rng)
    first = group.add(data, "owner mismatched", hit_ref=group.store(flip(data, 100), "lz4"),
                      ack_delay=600, expect=(MISMATCH, CAUSE_DATA))
    group.add(data, "waiter behind a mismatched owner", hit_ref=first.ref,
              expect=(MATCH, CAUSE_NONE))


def group_raw(group):
    rng = group.rng
    for index in range(8):
        data = random_bytes(rng, CHUNK) if index % 2 == 0 else typical_mix(rng)[0]
        group.add(data, "raw copy %d" % index, hit_ref=group.store(data, "raw"),
                  expect=(MATCH, CAUSE_NONE))
    for position in (0, 17, 2049, 4095):
        data = random_bytes(rng, CHUNK)
        group.add(data, "raw copy differs at byte %d" % position,
                  hit_ref=group.store(flip(data, position, 0x80), "raw"), expect=(MISMATCH, CAUSE_DATA))

    data = random_bytes(rng, CHUNK)
    group.add(data, "miss stored raw", own="raw", ack_delay=1500, expect=(UNIQUE, CAUSE_NONE))
    group.add(data, "waiter released against a raw copy", expect=(MATCH, CAUSE_NONE))
    group.add(data, "second waiter released against a raw copy", expect=(MATCH, CAUSE_NONE))

    for index in range(3):
        data = typical_mix(rng)[0]
        group.add(data, "lz4 between raw %d" % index, hit_ref=group.store(data, "lz4"),
                  expect=(MATCH, CAUSE_NONE))

    decode_rate_writes(group)


def bad_block(kind, rng):
    """A block with one malformation, and the chunk it was meant to give."""
    if kind == "cut in match length":
        data, block = typical_block(rng, matches=(19, 30))
    else:
        data, block = typical_mix(rng)
    decoded = lz4block.decode(block)
    sequences = decoded.sequences
    middle = sequences[len(sequences) // 2]
    changed = bytearray(block)
    offset_at = middle.literals_at + middle.literal_count
    if kind == "offset 0":
        changed[offset_at:offset_at + 2] = b"\x00\x00"
    elif kind == "offset before start":
        first_match = sequences[0]
        at = first_match.literals_at + first_match.literal_count
        reach = first_match.output_at + first_match.literal_count + 1
        changed[at:at + 2] = reach.to_bytes(2, "little")
    elif kind == "offset above 4095":
        # its low 12 bits reach 16 bytes back into the output
        reach = middle.output_at + middle.literal_count - 16
        changed[offset_at:offset_at + 2] = (4096 + reach).to_bytes(2, "little")
    elif kind == "cut in literals":
        last = sequences[-1]
        changed = changed[:last.literals_at + last.literal_count // 2]
    elif kind == "cut in offset":
        changed = changed[:offset_at + 1]
    elif kind == "cut in match length":
        cut_at = middle.literals_at + middle.literal_count + 2
        changed = changed[:cut_at]
    elif kind == "cut before the last token":
        changed = changed[:sequences[-1].token_at]
    elif kind == "cut in literal length":
        text = random_bytes(rng, 300)
        changed = bytearray(block[:sequences[-1].token_at])
        lz4block.put_sequence(changed, text)
        changed = changed[:sequences[-1].token_at + 2]
    elif kind == "longer than 4096":
        extra = bytearray(block[:sequences[-1].token_at])
        lz4block.put_sequence(extra, random_bytes(rng, sequences[-1].literal_count + 4))
        changed = extra
    elif kind == "shorter than 4096":
        changed = bytearray(block[:sequences[-40].token_at])
        lz4block.put_sequence(changed, random_bytes(rng, 8))
    else:
        raise ValueError(kind)
    changed = bytes(changed)
    result = lz4block.decode_chunk(changed)
    assert not result.ok, kind
    return data, changed


def long_length_blocks(rng):
    """Blocks whose literal or match length, summed over its extra bytes, passes 8191."""
    extra = bytes([255] * 40)
    literal = bytearray([0xF0]) + extra + bytes([0]) + random_bytes(rng, 100)
    match = bytearray([0x1F]) + random_bytes(rng, 1) + (1).to_bytes(2, "little") + extra + bytes([0])
    match += bytes([0x50]) + random_bytes(rng, 5)
    for block in (literal, match):
        assert not lz4block.decode_chunk(bytes(block)).ok
    return [("literal length over 8191", bytes(literal)), ("match length over 8191", bytes(match))]


def group_copy_errors(group):
    rng = group.rng

    def good(name):
        data, block = typical_mix(rng)
        group.add(data, name, hit_ref=group.store(data, "lz4", block), expect=(MATCH, CAUSE_NONE))

    data, block = typical_mix(rng)
    group.add(data, "notice lz4, copy raw", hit_ref=group.store(data, "raw"),
              notice=(1, len(block)), expect=(MISMATCH, CAUSE_FORMAT))
    data, block = typical_mix(rng)
    group.add(data, "notice raw, copy lz4", hit_ref=group.store(data, "lz4", block),
              notice=(0, CHUNK), expect=(MISMATCH, CAUSE_FORMAT))
    data, block = typical_mix(rng)
    group.add(data, "notice length one more than the copy", hit_ref=group.store(data, "lz4", block),
              notice=(1, len(block) + 1), expect=(MISMATCH, CAUSE_FORMAT))
    good("match after format errors")

    data, block = typical_mix(rng)
    short_raw = group.blob(data[:4000], 0)
    group.add(data, "format and length both wrong", hit_ref=short_raw, notice=(1, len(block)),
              expect=(MISMATCH, CAUSE_FORMAT))

    data = random_bytes(rng, CHUNK)
    group.add(data, "raw copy of 4000 bytes", hit_ref=group.blob(data[:4000], 0),
              expect=(MISMATCH, CAUSE_LENGTH))
    data = random_bytes(rng, CHUNK)
    group.add(data, "raw copy sends 4080 of 4096 bytes", hit_ref=group.blob(data[:4080], 0, CHUNK),
              expect=(MISMATCH, CAUSE_LENGTH))
    data = random_bytes(rng, CHUNK)
    group.add(data, "raw copy sends 4112 of 4096 bytes",
              hit_ref=group.blob(data + random_bytes(rng, 16), 0, CHUNK), expect=(MISMATCH, CAUSE_LENGTH))
    data = random_bytes(rng, CHUNK)
    group.add(data, "raw copy of 4112 bytes", hit_ref=group.blob(data + random_bytes(rng, 16), 0),
              expect=(MISMATCH, CAUSE_LENGTH))
    good("match after raw length errors")

    data, block = typical_mix(rng)
    group.add(data, "lz4 copy sends 16 bytes less", hit_ref=group.blob(block[:-16], 1, len(block)),
              expect=(MISMATCH, CAUSE_LENGTH))
    data, block = typical_mix(rng)
    group.add(data, "lz4 copy sends 5 bytes more",
              hit_ref=group.blob(block + random_bytes(rng, 5), 1, len(block)), expect=(MISMATCH, CAUSE_LENGTH))
    data = random_bytes(rng, CHUNK)
    block = lz4block.encode(data)
    group.add(data, "lz4 copy of %d bytes" % len(block), hit_ref=group.blob(block, 1),
              expect=(MISMATCH, CAUSE_LENGTH))
    data, bad = bad_block("offset 0", rng)
    group.add(data, "malformed block sends one byte less",
              hit_ref=group.blob(bad[:-1], 1, len(bad)), expect=(MISMATCH, CAUSE_LENGTH))
    good("match after lz4 length errors")

    for kind in ["offset 0", "offset before start", "cut in literals", "cut in offset", "cut in match length",
                 "cut in literal length", "cut before the last token", "longer than 4096", "shorter than 4096"]:
        data, bad = bad_block(kind, rng)
        group.add(data, "block %s" % kind, hit_ref=group.blob(bad, 1), expect=(MISMATCH, CAUSE_LZ4))
    for name, block in long_length_blocks(rng):
        data = random_bytes(rng, CHUNK)
        group.add(data, "block with a %s" % name, hit_ref=group.blob(block, 1), expect=(MISMATCH, CAUSE_LZ4))
    good("match after malformed blocks")

    data = random_bytes(rng, CHUNK)
    group.add(data, "raw copy sends 8208 of 4096 bytes",
              hit_ref=group.blob(data + random_bytes(rng, 4112), 0, CHUNK), expect=(MISMATCH, CAUSE_LENGTH))
    good("match after a copy of twice the buffer")

    data, block = typical_mix(rng)
    group.add(data, "miss stored as lz4", ack_delay=1500, own=group.store(data, "lz4", block),
              expect=(UNIQUE, CAUSE_NONE))
    group.add(data, "released hit whose notice says raw", hit_ref=group.store(data, "raw"),
              expect=(MATCH, CAUSE_NONE))

    short_blocks_after_fill(group)

    data, block = overtaking_block(rng)
    group.add(data, "block overtaking its unread input", hit_ref=group.blob(block, 1), expect=(MISMATCH, CAUSE_LZ4))
    good("match after an overtaking block")

    data, bad = bad_block("offset above 4095", rng)
    group.add(data, "block with an offset above 4095", hit_ref=group.blob(bad, 1), expect=(MISMATCH, CAUSE_LZ4))
    good("match after an offset above 4095")


def group_waiters(group):
    rng = group.rng

    def gap():
        return group.quiet_after()

    # OWNER KINDS
    data = typical_mix(rng)[0]
    stored = group.store(data)
    group.add(data, "hit owner", hit_ref=stored, notice_gap=gap(), ack_delay=400, expect=(MATCH, CAUSE_NONE))
    group.add(data, "waiter (miss) behind a hit", expect=(MATCH, CAUSE_NONE))
    group.add(data, "waiter (hit) behind a hit", hit_ref=stored, expect=(MATCH, CAUSE_NONE))

    data = text_chunk(rng)
    group.add(data, "miss owner", notice_gap=gap(), ack_delay=400, expect=(UNIQUE, CAUSE_NONE))
    group.add(data, "waiter (miss) behind a miss", expect=(MATCH, CAUSE_NONE))
    group.add(data, "waiter (hit) behind a miss", hit_ref=group.store(data, "raw"), expect=(MATCH, CAUSE_NONE))

    data = typical_mix(rng)[0]
    group.add(data, "mismatch owner", hit_ref=group.store(flip(data, 1234)), notice_gap=gap(),
              ack_delay=400, expect=(MISMATCH, CAUSE_DATA))
    group.add(data, "waiter (miss) behind a mismatch", expect=(MATCH, CAUSE_NONE))
    group.add(data, "second waiter behind a mismatch", expect=(MATCH, CAUSE_NONE))

    # R1: WAITERS FILL EVERY LANE, A HIT WAITS FOR ONE
    data = typical_mix(rng)[0]
    group.add(data, "R1 miss owner", notice_gap=gap(), ack_delay=3000, expect=(UNIQUE, CAUSE_NONE))
    for index in range(LANES):
        group.add(data, "R1 waiter %d" % index, expect=(MATCH, CAUSE_NONE))
    other = typical_mix(rng)[0]
    group.add(other, "R1 hit queued for a lane", hit_ref=group.store(other), expect=(MATCH, CAUSE_NONE))

    # R2: OWNER ACKNOWLEDGED AFTER ITS LANE IS REUSED
    data = typical_mix(rng)[0]
    stored = group.store(data)
    group.add(data, "R2 hit owner", hit_ref=stored, notice_gap=gap(), ack_delay=9000,
              expect=(MATCH, CAUSE_NONE))
    for index in range(3):
        other = typical_mix(rng)[0]
        group.add(other, "R2 hit reusing lanes %d" % index, hit_ref=group.store(other),
                  notice_gap=4000 if index == 0 else 0, expect=(MATCH, CAUSE_NONE))
    group.add(data, "R2 waiter", expect=(MATCH, CAUSE_NONE))

    # R3: ACKNOWLEDGE AND NOTICE OF ONE FINGERPRINT IN THE SAME CYCLES
    first_gap = gap()
    for step in range(8):
        data = typical_mix(rng)[0]
        own = group.store(data, "lz4")
        group.add(data, "R3 miss, acknowledged at once", own=own, ack_delay=0,
                  notice_gap=first_gap if step == 0 else 1500)
        group.add(data, "R3 hit %d cycles behind" % (2 * step), hit_ref=own, notice_gap=2 * step,
                  expect=(MATCH, CAUSE_NONE))

    # S1: OWNERLESS ENTRY
    data = typical_mix(rng)[0]
    other = flip(data, 77)
    fp = group.fingerprint(data)
    stored = group.store(data)
    group.add(data, "S1 A hit owner", hit_ref=stored, notice_gap=gap(), ack_delay=4,
              expect=(MATCH, CAUSE_NONE))
    group.add(data, "S1 B waiter, new owner", hit_ref=stored, ack_delay=4, expect=(MATCH, CAUSE_NONE))
    group.add(other, "S1 C waiter with other data", fp=fp, hit_ref=stored, ack_delay=24000,
              expect=(MISMATCH, CAUSE_DATA))
    group.add(other, "S1 D released against C's address", fp=fp, hit_ref=stored, notice_gap=12000,
              expect=(MATCH, CAUSE_NONE))

    # S2: A WRITE WAITS FOR A LANE WHILE ITS ENTRY RETIRES
    first_gap = gap()
    for index in range(LANES):
        other = typical_mix(rng)[0]
        group.add(other, "S2 lane holder %d" % index, hit_ref=group.store(other),
                  notice_gap=first_gap if index == 0 else 0, copy_delay=12000,
                  expect=(MATCH, CAUSE_NONE))
    data_hit = typical_mix(rng)[0]
    data_miss = text_chunk(rng)
    group.add(data_hit, "S2 miss owner A", own=group.store(data_hit, "lz4"), ack_delay=3000,
              expect=(UNIQUE, CAUSE_NONE))
    group.add(data_miss, "S2 miss owner B", ack_delay=3000, expect=(UNIQUE, CAUSE_NONE))
    fresh_hit = group.add(data_hit, "S2 hit looked up afresh, notice disagrees with copy",
                          hit_ref=group.store(data_hit, "raw"), notice=(1, 2000),
                          expect=(MISMATCH, CAUSE_FORMAT))
    fresh_miss = group.add(data_miss, "S2 miss looked up afresh", expect=(UNIQUE, CAUSE_NONE))
    fresh_hit.planned_lanes_only = True
    fresh_miss.planned_lanes_only = True

    # S3 AND R10: RELEASED MISS WITH AN LZ4 COPY
    data = typical_mix(rng)[0]
    group.add(data, "S3 miss owner stored as lz4", own=group.store(data, "lz4"), notice_gap=gap(),
              ack_delay=2500, expect=(UNIQUE, CAUSE_NONE))
    group.add(data, "S3 released miss, notice lz4 0", expect=(MATCH, CAUSE_NONE))
    group.add(data, "S3 released hit, notice raw", hit_ref=group.store(data, "raw"),
              expect=(MATCH, CAUSE_NONE))

    # SETS ONE ADDRESS BIT APART
    # Sets A and B differ in one fingerprint bit. A's way 1 is used once and retired, then B's way
    # 1 is taken, and A's old fingerprint comes back as a new miss. If a meta address bit of way 1
    # is wrong, A's lookup reads B's live meta beside its own stale fingerprint and makes the miss
    # a waiter of B's write. Each bit is tried in both directions.
    first = True
    for bit in range(6):
        for upward in (True, False):
            low = (bit * 2 + (0 if upward else 1) + 16) % 64 & ~(1 << bit)
            set_a, set_b = (low, low | 1 << bit) if upward else (low | 1 << bit, low)
            name = "sets %d and %d" % (set_a, set_b)
            keep = random_bytes(rng, CHUNK)
            group.add(keep, name + ": A way 0", fp=group.fingerprint(keep, set_a),
                      notice_gap=gap() if first else 600, ack_delay=1500, expect=(UNIQUE, CAUSE_NONE))
            first = False
            old = random_bytes(rng, CHUNK)
            group.add(old, name + ": A way 1, retired at once", fp=group.fingerprint(old, set_a), ack_delay=0,
                      expect=(UNIQUE, CAUSE_NONE))
            for way in range(2):
                data = random_bytes(rng, CHUNK)
                group.add(data, name + ": B way %d" % way, fp=group.fingerprint(data, set_b), ack_delay=1500,
                          expect=(UNIQUE, CAUSE_NONE))
            group.add(old, name + ": A's retired fingerprint again", fp=group.fingerprint(old, set_a),
                      notice_gap=700, expect=(UNIQUE, CAUSE_NONE))


def mixed_write(group, name_prefix, rng, fresh=True):
    """One write of a random kind with data not seen before in the group."""
    choice = rng.randrange(10)
    data, block = typical_mix(rng)
    if choice < 4:
        return group.add(data, name_prefix + "lz4 hit", hit_ref=group.store(data, "lz4", block),
                         expect=(MATCH, CAUSE_NONE))
    if choice < 6:
        return group.add(data, name_prefix + "miss", expect=(UNIQUE, CAUSE_NONE))
    if choice < 7:
        raw = random_bytes(rng, CHUNK)
        return group.add(raw, name_prefix + "raw hit", hit_ref=group.store(raw, "raw"),
                         expect=(MATCH, CAUSE_NONE))
    if choice < 9:
        position = rng.randrange(CHUNK)
        return group.add(data, name_prefix + "mismatch at %d" % position,
                         hit_ref=group.store(flip(data, position), "lz4"), expect=(MISMATCH, CAUSE_DATA))
    data, bad = bad_block(rng.choice(["offset 0", "cut in literals", "shorter than 4096"]), rng)
    return group.add(data, name_prefix + "malformed copy", hit_ref=group.blob(bad, 1),
                     expect=(MISMATCH, CAUSE_LZ4))


def group_distinct(group, count=40):
    rng = group.rng
    for index in range(count):
        write = mixed_write(group, "%d " % index, rng)
        write.notice_gap = rng.choice([0, 0, 0, 2, 8])
        write.ack_delay = rng.randint(0, 20)


def group_reset_main(group):
    # The bench resets the main domain in mid-traffic, which clears the counters.
    group_distinct(group)
    group.counters_known = False


def group_stale_ack(group):
    # As reset_main, shorter; the bench adds the writes that meet the stale acknowledge.
    group_distinct(group, count=16)
    group.counters_known = False


def group_backpressure(group):
    rng = group.rng
    for index in range(36):
        write = mixed_write(group, "%d " % index, rng)
        write.notice_gap = rng.choice([0, 0, 1, 5])
        write.ack_delay = rng.randint(0, 40)
        if index % 6 == 5:
            source = group.writes[-1]
            if source.hit and source.expect_kind == MATCH:
                copy = group.add(group.chunks[source.chunk], "%d repeat" % index, hit_ref=source.ref,
                                 fp=source.fp, expect=(source.expect_kind, source.expect_cause))
                copy.ack_delay = rng.randint(0, 40)

    # CROSSED LANES
    # Two waiters of one fingerprint are released together, the older in lane m and the younger
    # in a lower lane k, for every such pair. While m_vrd_ready is held low both verdicts wait,
    # and the older final record must still leave first.
    pairs = [(older, younger) for older in range(1, LANES) for younger in range(older)]
    for older, younger in pairs:
        name = "crossed %d over %d" % (older, younger)
        data = random_bytes(rng, CHUNK)
        owner = group.add(data, name + ": miss owner", notice_gap=group.quiet_after(), ack_delay=4000,
                          expect=(UNIQUE, CAUSE_NONE))
        for lane in range(older):
            other, block = typical_mix(rng)
            group.add(other, name + ": hit holding lane %d" % lane, hit_ref=group.store(other, "lz4", block),
                      expect=(MATCH, CAUSE_NONE))
        group.add(flip(data, 4000), name + ": older waiter", fp=owner.fp, expect=(MISMATCH, CAUSE_DATA))
        for lane in range(younger):
            other, block = typical_mix(rng)
            group.add(other, name + ": later hit holding lane %d" % lane, hit_ref=group.store(other, "lz4", block),
                      notice_gap=2500 if lane == 0 else 0, expect=(MATCH, CAUSE_NONE))
        group.add(data, name + ": younger waiter", fp=owner.fp, notice_gap=0 if younger else 2500,
                  expect=(MATCH, CAUSE_NONE))


def group_random(group):
    rng = group.rng
    pool = []
    for index in range(6):
        data, block = typical_mix(rng)
        pool.append((data, group.store(data, "lz4", block)))
    for index in range(44):
        if rng.random() < 0.35:
            data, stored = rng.choice(pool)
            kind = rng.randrange(3)
            if kind == 0:
                write = group.add(data, "%d pool hit" % index, hit_ref=stored)
            elif kind == 1:
                write = group.add(data, "%d pool miss" % index)
            else:
                write = group.add(flip(data, rng.randrange(CHUNK)), "%d pool collision" % index,
                                  fp=group.fingerprint(data), hit_ref=stored)
        else:
            write = mixed_write(group, "%d " % index, rng)
            write.expect_kind = None
        write.notice_gap = rng.choice([0, 0, 0, 3, 20, 300])
        write.ack_delay = rng.choice([0, 2, 10, 50, 400])
        write.copy_delay = rng.choice([0, 0, 4, 60])
        write.chunk_delay = rng.choice([4, 4, 6, 40])

    # SET FULL: five misses of one set, the fifth waits for a way
    # Waiters of the second, third and fourth misses find their entries in ways 1, 2 and 3.
    set_index = 37
    first = True
    filling = []
    for index in range(5):
        if index == 4:
            for way in (1, 2, 3):
                group.add(filling[way], "set %d waiter of miss %d" % (set_index, way),
                          fp=group.fingerprint(filling[way], set_index), expect=(MATCH, CAUSE_NONE))
        data = random_bytes(rng, CHUNK)
        filling.append(data)
        group.add(data, "set %d miss %d" % (set_index, index), fp=group.fingerprint(data, set_index),
                  ack_delay=2000 if index < 4 else 0, notice_gap=group.quiet_after() if first else 0,
                  expect=(UNIQUE, CAUSE_NONE))
        first = False
    data = typical_mix(rng)[0]
    group.add(data, "set %d hit behind the full set" % set_index, fp=group.fingerprint(data, set_index),
              hit_ref=group.store(data), expect=(MATCH, CAUSE_NONE))
    zero = bytes(CHUNK)
    group.add(zero, "edge: all-zero chunk hit", hit_ref=group.store(zero, "lz4"), expect=(MATCH, CAUSE_NONE))
    worst, block = in_place_worst()
    group.add(worst, "edge: worst in-place overshoot", hit_ref=group.store(worst, "lz4", block),
              expect=(MATCH, CAUSE_NONE))
    exact = exactly_full_block(rng)
    group.add(exact[0], "edge: lz4 copy of 4096 bytes", hit_ref=group.store(exact[0], "lz4", exact[1]),
              expect=(MATCH, CAUSE_NONE))
    shapes = [("long far matches", dict(literals=(1, 4), matches=(64, 300), short_share=0.0)),
              ("long literal runs", dict(literals=(64, 400), matches=(4, 12))),
              ("long short-offset matches", dict(literals=(1, 3), matches=(40, 200), short_share=1.0))]
    for name, shape in shapes:
        data, block = typical_block(rng, **shape)
        group.add(data, "edge: " + name, hit_ref=group.store(data, "lz4", block), expect=(MATCH, CAUSE_NONE))


def short_blocks_after_fill(group):
    """Blocks of a few beats that arrive after the chunk, so the load ends before any line is decoded
    and the compare starts with no written line to read back."""
    rng = group.rng
    for index, period in enumerate([1, 2, 3, 5, 16, 24, 40, 64, 100, 7]):
        unit = random_bytes(rng, period)
        data = (unit * (CHUNK // period + 1))[:CHUNK]
        group.add(data, "%d-byte pattern, short block after the fill" % period,
                  hit_ref=group.store(data, "lz4"), copy_delay=290 + 7 * index, notice_gap=100,
                  expect=(MATCH, CAUSE_NONE))
    data = pattern_chunk(rng)
    group.add(data, "miss owner of a short block", own=group.store(data, "lz4"), notice_gap=100,
              ack_delay=3000, expect=(UNIQUE, CAUSE_NONE))
    group.add(data, "waiter released to a short block", expect=(MATCH, CAUSE_NONE))


def one_source_block(rng, source, head=48, match_length=16):
    """Far matches of 16 bytes that all copy one pair of source lines, with no literals between them.

    Every match after the first three finds both its lines still in its
    source buffer, so no match waits for a read and the block decodes at
    the parser and output rates alone.
    """
    out = bytearray(random_bytes(rng, head))
    block = bytearray()
    lz4block.put_sequence(block, bytes(out), len(out) - source, match_length)
    out += out[source:source + match_length]
    while len(out) + match_length <= CHUNK - lz4block.MATCH_START_LIMIT:
        lz4block.put_sequence(block, b"", len(out) - source, match_length)
        out += out[source:source + match_length]
    tail = random_bytes(rng, CHUNK - len(out))
    out += tail
    lz4block.put_sequence(block, tail)
    return bytes(out), bytes(block)


def decode_rate_writes(group):
    """Lone writes whose verdicts the bench times against the decode rate."""
    # The chunk is held back so that its fill ends when the decode is due
    # to end (the copy starts about 8 cycles after the notice). A slower
    # decode then delays every read-back for the compare, and the verdict.
    rng = group.rng
    for source in [15, 13, 9, 7]:
        data, block = one_source_block(rng, source)
        cycles = decode_cycles(block)
        chunk_delay = (len(block) + 15) // 16 + cycles - 256 + 8
        group.add(data, "far matches from bytes %d to %d, chunk %d cycles behind" % (source, source + 15, chunk_delay),
                  hit_ref=group.store(data, "lz4", block), notice_gap=group.quiet_after(), copy_delay=0,
                  chunk_delay=chunk_delay, ack_delay=8, decode_cycles=cycles, expect=(MATCH, CAUSE_NONE))


def exactly_full_block(rng):
    """Random data with one match, sized so that its block is exactly 4096 bytes."""
    for repeat in range(4, 200):
        data = bytearray(random_bytes(rng, CHUNK))
        data[2000:2000 + repeat] = data[1000:1000 + repeat]
        block = lz4block.encode(bytes(data))
        if len(block) == CHUNK:
            return bytes(data), block
    raise RuntimeError("no block of exactly 4096 bytes")


BUILDERS = {
    "workload": group_workload,
    "misses": group_misses,
    "waiters": group_waiters,
    "mismatch": group_mismatch,
    "raw": group_raw,
    "copy_errors": group_copy_errors,
    "backpressure": group_backpressure,
    "reset_main": group_reset_main,
    "reset_reg": group_distinct,
    "registers": group_distinct,
    "random": group_random,
    "stale_ack": group_stale_ack,
}


# FILES

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def write_group(group, folder, runs):
    result = expect(group.case(), runs=runs, seed=hash_seed(group.name))
    kinds, causes = result.kinds, result.causes

    for index, write in enumerate(group.writes):
        if write.expect_kind is not None and kinds[index] != write.expect_kind:
            raise RuntimeError("%s: write %d (%s) built for %s, model gives %s" % (
                group.name, index, write.name, KIND_NAMES[write.expect_kind], KIND_NAMES[kinds[index]]))
        if write.expect_kind == MISMATCH and causes[index] != write.expect_cause:
            raise RuntimeError("%s: write %d (%s) built for cause %s, model gives %s" % (
                group.name, index, write.name, CAUSE_NAMES[write.expect_cause], CAUSE_NAMES[causes[index]]))

    blob_list = list(group.blobs.values())
    blob_index = {blob.address: index for index, blob in enumerate(blob_list)}

    write_words = []
    for index, write in enumerate(group.writes):
        word = write.fp << 256
        word |= write.tag << 248
        word |= write.hit << 247
        word |= write.lz4 << 246
        word |= write.ref << 210
        word |= write.length << 197
        word |= write.chunk << 181
        word |= blob_index[write.own_blob] << 165
        word |= kinds[index] << 163
        word |= causes[index] << 160
        word |= write.notice_gap << 144
        word |= write.chunk_delay << 128
        word |= write.ack_delay << 112
        word |= write.copy_delay << 96
        word |= write.decode_cycles << 80
        write_words.append(word)

    chunk_words = []
    for data in group.chunks:
        for beat in range(256):
            chunk_words.append(int.from_bytes(data[beat * 16:beat * 16 + 16], "little"))

    blob_words = []
    data_words = []
    payload_line = {}
    for blob in blob_list:
        if blob.payload not in payload_line:
            payload_line[blob.payload] = len(data_words)
            for start in range(0, len(blob.payload), 16):
                data_words.append(int.from_bytes(blob.payload[start:start + 16], "little"))
        first_line = payload_line[blob.payload]
        chunk = 0xFFFF if blob.chunk is None else blob.chunk
        word = blob.address << 92
        word |= blob.lz4 << 91
        word |= blob.length << 78
        word |= len(blob.payload) << 64
        word |= first_line << 48
        word |= chunk << 32
        blob_words.append(word)

    counter_words = []
    for number, name in enumerate(COUNTERS):
        value = result.counters[name] if group.counters_known else None
        known = value is not None
        counter_words.append(((0x40 + 4 * number) << 40) | (int(known) << 32) | (value or 0))

    meta = (len(group.writes) << 64) | (len(group.chunks) << 32) | len(blob_list)
    files = {
        "meta.hex": hex_lines([meta], 24),
        "writes.hex": hex_lines(write_words, 128),
        "chunks.hex": hex_lines(chunk_words, 32),
        "blobs.hex": hex_lines(blob_words, 32),
        "blobdata.hex": hex_lines(data_words, 32),
        "counters.hex": hex_lines(counter_words, 12),
    }
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(HEADER + "\n" + text)

    if group.streams:
        with open(os.path.join(folder, "streams.txt"), "w") as handle:
            handle.write(HEADER + "\n")
            for name, first, count in group.streams:
                handle.write("%s %d %d\n" % (name, first, count))

    with open(os.path.join(folder, "scenarios.txt"), "w") as handle:
        handle.write("index tag kind cause lanes scenario\n")
        for index, write in enumerate(group.writes):
            lanes = ",".join(str(count) for count in result.holds_at[index]) or "-"
            handle.write("%d %d %s %s %s %s\n" % (index, write.tag, KIND_NAMES[kinds[index]],
                                                 CAUSE_NAMES[causes[index]], lanes, write.name))
    return result


def hash_seed(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest()[:4], "little")


def build(name):
    group = Group(name, hash_seed("cases " + name))
    BUILDERS[name](group)
    return group


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases/.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--runs", type=int, default=40, help="drawn timings per group")
    parser.add_argument("groups", nargs="*", default=GROUPS)
    arguments = parser.parse_args()

    for name in arguments.groups:
        group = build(name)
        result = write_group(group, os.path.join(arguments.out, name), arguments.runs)
        unknown = sum(1 for kind in result.kinds if kind == 0)
        print("%-13s writes %3d  chunks %3d  blobs %3d  unknown kinds %2d  last ack at cycle %d" % (
            name, len(group.writes), len(group.chunks), len(group.blobs), unknown, result.nominal.now))
    return 0


if __name__ == "__main__":
    sys.exit(main())
