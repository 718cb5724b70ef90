import os
import random
import shutil
import subprocess
import tempfile
import unittest

import lz4block
import gen_cases
import lane_access
from dve_model import (Simulation, Timing, copy_verdict, MATCH, MISMATCH,
                       CAUSE_DATA, CAUSE_LZ4, CAUSE_LENGTH, CAUSE_FORMAT, CAUSE_NONE, LANES)
from gen_cases import Group, CHUNK, random_bytes, typical_mix, text_chunk, pattern_chunk, flip

# Frame header (magic, FLG 0x60, BD 0x40 and its checksum byte) as the lz4 tool writes it
FRAME_HEADER = bytes.fromhex("04224d18604082")


def structured_chunks(rng):
    yield bytes(CHUNK)
    yield pattern_chunk(rng)
    yield text_chunk(rng)
    yield typical_mix(rng)[0]
    yield (b"abcdefgh" * 600)[:CHUNK]
    yield bytes(range(256)) * 16


def lz4_tool():
    path = shutil.which("lz4")
    if path is None:
        raise AssertionError("the lz4 command is needed for the interchange tests and was not found")
    return path


class CodecTest(unittest.TestCase):
    def test_round_trip_random(self):
        rng = random.Random(11)
        for size in list(range(0, 40)) + [1000, 4095, 4096]:
            data = random_bytes(rng, size)
            self.assertEqual(lz4block.decompress(lz4block.encode(data), limit=8192), data)

    def test_round_trip_structured(self):
        rng = random.Random(12)
        for data in structured_chunks(rng):
            block = lz4block.encode(data)
            decoded = lz4block.decode_chunk(block)
            self.assertIsNone(decoded.error)
            self.assertEqual(decoded.data, data)
            self.assertIsNone(decoded.end_rule)
            self.assertLess(len(block), CHUNK)

    def test_round_trip_mixed_fragments(self):
        rng = random.Random(13)
        for _ in range(30):
            parts = []
            while sum(map(len, parts)) < CHUNK:
                choice = rng.randrange(3)
                if choice == 0:
                    parts.append(random_bytes(rng, rng.randint(1, 40)))
                elif choice == 1 and parts:
                    source = rng.choice(parts)
                    parts.append(source[:rng.randint(1, len(source))])
                else:
                    parts.append(bytes([rng.getrandbits(8)]) * rng.randint(1, 30))
            data = b"".join(parts)[:CHUNK]
            block = lz4block.encode(data)
            self.assertEqual(lz4block.decompress(block, limit=8192), data)
            self.assertIsNone(lz4block.decode(block, limit=8192).end_rule)

    def test_typical_blocks_decode(self):
        rng = random.Random(14)
        for _ in range(10):
            data, block = typical_mix(rng)
            self.assertEqual(lz4block.decode_chunk(block).data, data)
            self.assertTrue(1.5 <= CHUNK / len(block) <= 3.0)

    def test_lz4_tool_reads_our_blocks(self):
        tool = lz4_tool()
        rng = random.Random(15)
        for data in list(structured_chunks(rng)) + [random_bytes(rng, CHUNK)]:
            block = lz4block.encode(data)
            frame = FRAME_HEADER + len(block).to_bytes(4, "little") + block + bytes(4)
            result = subprocess.run([tool, "-d", "-c"], input=frame, capture_output=True, check=True)
            self.assertEqual(result.stdout, data)

    def test_we_read_lz4_tool_blocks(self):
        tool = lz4_tool()
        rng = random.Random(16)
        for data in structured_chunks(rng):
            result = subprocess.run([tool, "-c", "-B4", "-BI", "--no-frame-crc"], input=data,
                                    capture_output=True, check=True)
            frame = result.stdout
            self.assertEqual(frame[:7], FRAME_HEADER)
            size = int.from_bytes(frame[7:11], "little")
            self.assertFalse(size >> 31, "the tool stored the chunk uncompressed")
            self.assertEqual(lz4block.decode_chunk(frame[11:11 + size]).data, data)


class MalformationTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(21)
        self.data, self.block = typical_mix(rng)
        self.sequences = lz4block.decode(self.block).sequences

    def expect_error(self, block, text):
        result = lz4block.decode_chunk(block)
        self.assertIsNotNone(result.error)
        self.assertIn(text, result.error)

    def test_each_malformation(self):
        middle = self.sequences[5]
        offset_at = middle.literals_at + middle.literal_count
        last = self.sequences[-1]

        changed = bytearray(self.block)
        changed[offset_at:offset_at + 2] = b"\x00\x00"
        self.expect_error(changed, "offset 0")

        first = self.sequences[0]
        at = first.literals_at + first.literal_count
        changed = bytearray(self.block)
        changed[at:at + 2] = (first.literal_count + 1).to_bytes(2, "little")
        self.expect_error(changed, "before the output start")

        self.expect_error(self.block[:offset_at + 1], "offset runs past the end")
        self.expect_error(self.block[:last.literals_at + 2], "literals run past the end")
        self.expect_error(self.block[:offset_at + 2], "block ends after a match")
        self.expect_error(b"", "empty block")

        long_literals = bytearray()
        lz4block.put_sequence(long_literals, bytes(300))
        self.expect_error(long_literals[:2], "literal length runs past the end")

        long_match = bytearray()
        lz4block.put_sequence(long_match, b"ab", 1, 40)
        self.expect_error(long_match[:5], "match length runs past the end")

        longer = bytearray(self.block[:last.token_at])
        lz4block.put_sequence(longer, bytes(last.literal_count + 1))
        self.expect_error(longer, "output longer than 4096")

        shorter = bytearray(self.block[:last.token_at])
        lz4block.put_sequence(shorter, bytes(last.literal_count - 1))
        self.expect_error(shorter, "decodes to 4095 bytes")

        self.expect_error(lz4block.encode(random_bytes(random.Random(3), CHUNK)), "longer than 4096 bytes")

    def test_end_rule_reported(self):
        block = bytearray()
        lz4block.put_sequence(block, b"abcd", 4, 4088)
        lz4block.put_sequence(block, b"xxxx")
        result = lz4block.decode(block)
        self.assertTrue(result.ok)
        self.assertIsNotNone(result.end_rule)
        with self.assertRaises(ValueError):
            Group("end rule", 1).blob(bytes(block), 1)

    def test_generated_malformations(self):
        rng = random.Random(22)
        for kind in ["offset 0", "offset before start", "cut in literals", "cut in offset",
                     "cut in literal length", "longer than 4096", "shorter than 4096"]:
            data, bad = gen_cases.bad_block(kind, rng)
            self.assertFalse(lz4block.decode_chunk(bad).ok, kind)


class InPlaceTest(unittest.TestCase):
    def test_worst_case_overshoot(self):
        data, block = gen_cases.in_place_worst()
        result = lz4block.decode_chunk(block)
        self.assertTrue(result.ok)
        self.assertEqual(result.data, data)
        self.assertLessEqual(len(block), CHUNK)
        self.assertEqual(result.overshoot, 17)
        self.assertLess(result.line_overshoot, lz4block.PARSE_WINDOW)

    def test_small_window_reported(self):
        data, block = gen_cases.in_place_worst()
        result = lz4block.decode_chunk(block, window=16)
        self.assertIn("overtakes unread input", result.error)

    def test_overshoot_by_hand(self):
        # One literal, a match of 4090 at offset 1, and five literals: after the
        # match the output ends at 4091 while the last token sits at 4090.
        block = bytearray()
        lz4block.put_sequence(block, b"a", 1, 4090)
        lz4block.put_sequence(block, b"bcdef")
        result = lz4block.decode_chunk(bytes(block))
        self.assertTrue(result.ok)
        self.assertEqual(result.overshoot, 4091 - (CHUNK - 6))


class VerdictTest(unittest.TestCase):
    def setUp(self):
        self.group = Group("verdict", 31)
        rng = self.group.rng
        self.data, self.block = typical_mix(rng)
        self.good = self.group.store(self.data, "lz4", self.block)
        self.write = self.group.add(self.data, "write", hit_ref=self.good)

    def verdict(self, blob, first=True):
        return copy_verdict(self.write, self.group.blobs[blob], first)

    def test_match(self):
        self.assertEqual(self.verdict(self.good), (MATCH, CAUSE_NONE))

    def test_cause_order(self):
        raw_short = self.group.blob(self.data[:4000], 0)
        self.assertEqual(self.verdict(raw_short), (MISMATCH, CAUSE_FORMAT))
        self.assertEqual(self.verdict(raw_short, first=False), (MISMATCH, CAUSE_LENGTH))
        cut = self.group.blob(self.block[:-1], 1, len(self.block))
        self.assertEqual(self.verdict(cut, first=False), (MISMATCH, CAUSE_LENGTH))
        bad = self.group.blob(self.block[:-1], 1)
        self.assertEqual(self.verdict(bad, first=False), (MISMATCH, CAUSE_LZ4))
        other = self.group.store(flip(self.data, 9), "lz4")
        self.assertEqual(self.verdict(other, first=False), (MISMATCH, CAUSE_DATA))
        raw_cut = self.group.blob(self.data[:4000], 0, CHUNK)
        self.assertEqual(self.verdict(raw_cut), (MISMATCH, CAUSE_FORMAT))
        raw = self.group.store(self.data, "raw")
        self.assertEqual(self.verdict(raw, first=False), (MATCH, CAUSE_NONE))
        self.assertEqual(self.verdict(raw, first=True), (MISMATCH, CAUSE_FORMAT))


def run_group(build):
    group = Group("table", 41)
    named = build(group)
    simulation = Simulation(group.case(), Timing()).run()
    return group, named, simulation


def state_of(simulation, write):
    return simulation.states[simulation.case.writes.index(write)]


class TableTest(unittest.TestCase):
    def test_ownerless_entry(self):
        def build(group):
            data = typical_mix(group.rng)[0]
            other = flip(data, 5)
            fp = group.fingerprint(data)
            stored = group.store(data)
            a = group.add(data, "A", hit_ref=stored, ack_delay=4)
            b = group.add(data, "B", hit_ref=stored, ack_delay=4)
            c = group.add(other, "C", fp=fp, hit_ref=stored, ack_delay=24000)
            d = group.add(other, "D", fp=fp, hit_ref=stored, notice_gap=12000)
            return a, b, c, d
        group, (a, b, c, d), simulation = run_group(build)
        states = [state_of(simulation, write) for write in (a, b, c, d)]
        self.assertEqual([state.kind for state in states], [MATCH, MATCH, MISMATCH, MATCH])
        self.assertEqual(states[3].stage_ref, c.own_blob)
        self.assertTrue(states[3].waited)
        self.assertIs(states[3].entry, states[0].entry)

    def test_retired_while_waiting_for_lane(self):
        def build(group):
            for index in range(LANES):
                other = typical_mix(group.rng)[0]
                group.add(other, "holder", hit_ref=group.store(other), copy_delay=12000)
            data = typical_mix(group.rng)[0]
            a = group.add(data, "A", own=group.store(data, "lz4"), ack_delay=3000)
            w = group.add(data, "W", hit_ref=group.store(data, "raw"), notice=(1, 2000))
            return a, w
        group, (a, w), simulation = run_group(build)
        state = state_of(simulation, w)
        self.assertTrue(state.first)
        self.assertFalse(state.waited)
        self.assertEqual((state.kind, state.cause), (MISMATCH, CAUSE_FORMAT))
        self.assertIsNot(state.entry, state_of(simulation, a).entry)
        retired = [time for time, text in simulation.trace if "retired by tag %d" % a.tag in text]
        self.assertTrue(retired and retired[0] < state.copy_end)

    def test_released_miss_judged_by_tuser(self):
        def build(group):
            data = typical_mix(group.rng)[0]
            a = group.add(data, "A", own=group.store(data, "lz4"), ack_delay=2500)
            b = group.add(data, "B")
            return a, b
        group, (a, b), simulation = run_group(build)
        state = state_of(simulation, b)
        self.assertEqual(state.stage_ref, a.own_blob)
        self.assertEqual(group.blobs[a.own_blob].lz4, 1)
        self.assertEqual(b.lz4, 0)
        self.assertEqual(state.kind, MATCH)

    def test_waiters_fill_lanes_and_hit_waits(self):
        def build(group):
            data = typical_mix(group.rng)[0]
            owner = group.add(data, "owner", ack_delay=3000)
            waiters = [group.add(data, "waiter") for _ in range(4)]
            other = typical_mix(group.rng)[0]
            hit = group.add(other, "hit", hit_ref=group.store(other))
            return owner, waiters, hit
        group, (owner, waiters, hit), simulation = run_group(build)
        hit_state = state_of(simulation, hit)
        releases = [time for time, text in simulation.trace if "released" in text]
        self.assertEqual(len(releases), 4)
        self.assertGreater(hit_state.copy_end, min(releases))
        self.assertTrue(all(state.acked for state in simulation.states))

    def test_lane_reused_before_owner_ack(self):
        def build(group):
            data = typical_mix(group.rng)[0]
            owner = group.add(data, "owner", hit_ref=group.store(data), ack_delay=9000)
            others = []
            for index in range(3):
                other = typical_mix(group.rng)[0]
                others.append(group.add(other, "other", hit_ref=group.store(other),
                                        notice_gap=4000 if index == 0 else 0))
            waiter = group.add(data, "waiter")
            return owner, others, waiter
        group, (owner, others, waiter), simulation = run_group(build)
        owner_state = state_of(simulation, owner)
        self.assertEqual(state_of(simulation, others[0]).lane, owner_state.lane)
        waiter_state = state_of(simulation, waiter)
        self.assertEqual(waiter_state.stage_ref, owner.ref)
        self.assertEqual(waiter_state.kind, MATCH)
        for other in others:
            self.assertTrue(state_of(simulation, other).first)

    def test_final_records_in_arrival_order(self):
        group = Group("order", 42)
        data = pattern_chunk(group.rng)
        writes = [group.add(data, "owner", own="lz4", ack_delay=500)]
        writes += [group.add(data, "waiter %d" % index) for index in range(3)]
        tags = [write.tag for write in writes]
        rng = random.Random(43)
        overtaken = 0
        for _ in range(30):
            simulation = Simulation(group.case(), Timing.drawn(rng)).run()
            ready = [int(text.split()[-1]) for time, text in simulation.trace if text.startswith("ready")]
            final = [int(text.split()[-1]) for time, text in simulation.trace if text.startswith("final")]
            self.assertEqual(final, tags)
            overtaken += ready != tags
        self.assertGreater(overtaken, 0)

    def test_set_full_waits_for_a_way(self):
        def build(group):
            writes = []
            for index in range(5):
                data = random_bytes(group.rng, CHUNK)
                writes.append(group.add(data, "miss", fp=group.fingerprint(data, 9),
                                        ack_delay=2000 if index < 4 else 0))
            return writes
        group, writes, simulation = run_group(build)
        first_ack = min(time for time, text in simulation.trace
                        if any(text.endswith("retired by tag %d" % write.tag) for write in writes[:4]))
        fifth = state_of(simulation, writes[4])
        self.assertGreaterEqual(fifth.chunk_end - 256, first_ack)

    def test_stale_ack_counted(self):
        def build(group):
            data = random_bytes(group.rng, CHUNK)
            return group.add(data, "miss")
        group, write, simulation = run_group(build)
        simulation.states[0].acked = False
        simulation.now += 10
        simulation.acknowledge(simulation.states[0])
        self.assertEqual(simulation.counters["ACK_STALE"], 1)


class VectorTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp()
        cls.results = {}
        for name in ["waiters", "copy_errors"]:
            group = gen_cases.build(name)
            cls.results[name] = (group, gen_cases.write_group(group, os.path.join(cls.folder, name), runs=8))

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def lines(self, group, name):
        with open(os.path.join(self.folder, group, name)) as handle:
            lines = handle.read().splitlines()
        self.assertTrue(lines[0].startswith("//"))
        return [int(line, 16) for line in lines[1:]]

    def test_fields_read_back(self):
        for name, (group, result) in self.results.items():
            meta = self.lines(name, "meta.hex")[0]
            writes = self.lines(name, "writes.hex")
            blobs = self.lines(name, "blobs.hex")
            self.assertEqual(meta >> 64, len(writes))
            self.assertEqual(meta & 0xFFFFFFFF, len(blobs))
            self.assertEqual(((meta >> 32) & 0xFFFFFFFF) * 256, len(self.lines(name, "chunks.hex")))
            for index, (word, write) in enumerate(zip(writes, group.writes)):
                self.assertEqual(word >> 256, write.fp)
                self.assertEqual((word >> 248) & 0xFF, write.tag)
                self.assertEqual((word >> 210) & ((1 << 36) - 1), write.ref)
                self.assertEqual((word >> 197) & 0x1FFF, write.length)
                self.assertEqual((word >> 163) & 3, result.kinds[index])
                self.assertEqual((word >> 160) & 7, result.causes[index])
                self.assertEqual(word & ((1 << 96) - 1), 0)

    def test_blobs_decode_to_their_chunk(self):
        for name, (group, result) in self.results.items():
            chunks = self.lines(name, "chunks.hex")
            for lz4, payload in lane_access.read_blobs(os.path.join(self.folder, name))[0]:
                if lz4:
                    decoded = lz4block.decode_chunk(payload)
                    data = decoded.data if decoded.ok else None
                else:
                    data = payload if len(payload) == CHUNK else None
                if data is None:
                    continue
                index = group.chunk_index[data]
                beats = b"".join(word.to_bytes(16, "little") for word in chunks[index * 256:index * 256 + 256])
                self.assertEqual(beats, data)

    def test_review_cases_labelled(self):
        group, result = self.results["waiters"]
        for index, write in enumerate(group.writes):
            if write.name.startswith(("S1", "S2", "S3", "R1", "R2")):
                self.assertNotEqual(result.kinds[index], 0, write.name)


class WaitersGroupTest(unittest.TestCase):
    """The review scenarios as written to the vectors do what they are named for."""

    @classmethod
    def setUpClass(cls):
        cls.group = gen_cases.build("waiters")
        cls.simulation = Simulation(cls.group.case(), Timing()).run()

    def state(self, name):
        matches = [state for state in self.simulation.states if state.write.name == name]
        self.assertEqual(len(matches), 1, name)
        return matches[0]

    def test_s1_released_against_c(self):
        c = self.state("S1 C waiter with other data")
        d = self.state("S1 D released against C's address")
        self.assertTrue(d.waited)
        self.assertEqual(d.stage_ref, c.write.own_blob)

    def test_s2_waits_while_entry_in_flight(self):
        owner = self.state("S2 miss owner A")
        fresh = self.state("S2 hit looked up afresh, notice disagrees with copy")
        retired = [time for time, text in self.simulation.trace
                   if text.endswith("retired by tag %d" % owner.write.tag)][0]
        self.assertLess(fresh.accepted + 12, retired)
        self.assertTrue(fresh.first)
        self.assertEqual(fresh.stage_ref, fresh.write.ref)

    def test_s3_and_r10(self):
        owner = self.state("S3 miss owner stored as lz4")
        for name in ("S3 released miss, notice lz4 0", "S3 released hit, notice raw"):
            state = self.state(name)
            self.assertTrue(state.waited)
            self.assertEqual(state.stage_ref, owner.write.own_blob)

    def test_r1_hit_waits_for_waiters(self):
        hit = self.state("R1 hit queued for a lane")
        waiters = [self.state("R1 waiter %d" % index) for index in range(LANES)]
        self.assertTrue(all(state.waited for state in waiters))
        self.assertGreater(hit.copy_end, max(state.copy_end for state in waiters))

    def test_r2_lane_reused(self):
        owner = self.state("R2 hit owner")
        reuse = self.state("R2 hit reusing lanes 0")
        waiter = self.state("R2 waiter")
        self.assertEqual(reuse.lane, owner.lane)
        self.assertEqual(waiter.stage_ref, owner.write.ref)


class AccessTest(unittest.TestCase):
    def test_raw_and_worked_case(self):
        raw = lane_access.run_raw()
        self.assertEqual(raw.occupancy, 516)
        worked = lane_access.run_lz4(lane_access.worked_case())
        self.assertEqual(worked.ports.line_write, 256)
        self.assertEqual(worked.ports.compare, 256)
        self.assertEqual(worked.ports.fill, 256)
        source_lines = 0
        for sequence in lz4block.decode(lane_access.worked_case()).sequences:
            if sequence.offset:
                source = sequence.output_at + sequence.literal_count - sequence.offset
                source_lines += len(lane_access.lines_between(source, source + sequence.match_length))
        self.assertEqual(worked.ports.history_match + worked.ports.pending_match, source_lines)
        self.assertLess(worked.occupancy, 1100)

    def test_decoder_copies_every_line(self):
        rng = random.Random(51)
        for _ in range(3):
            data, block = typical_mix(rng)
            run = lane_access.run_lz4(block)
            self.assertEqual(run.ports.load, 256 - (CHUNK - len(block)) // 16)
            self.assertEqual(run.ports.line_write, 256)
            self.assertEqual(run.ports.compare, 256)


if __name__ == "__main__":
    unittest.main()
