#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass

import lz4block
from dve_model import LANES
from gen_cases import GROUPS, in_place_worst, worked_block

CHUNK = lz4block.CHUNK_BYTES
LINES = CHUNK // 16
OUTPUT_BYTES_PER_CYCLE = 8
PARSE_WINDOW = lz4block.PARSE_WINDOW
VERDICT_CYCLES = 4


@dataclass
class PortCount:
    load: int = 0            # history: copy lines written
    refill: int = 0          # history: input window refills
    line_write: int = 0      # history: decoded lines written
    readback: int = 0        # history: lines decoded during the fill, read for the compare
    history_match: int = 0   # history: match source lines
    fill: int = 0            # pending: chunk lines written
    compare: int = 0         # pending: compare reads
    pending_match: int = 0   # pending: match source lines
    history_after_fill: int = 0
    pending_after_fill: int = 0

    @property
    def history(self):
        return self.load + self.refill + self.line_write + self.readback + self.history_match

    @property
    def pending(self):
        return self.fill + self.compare + self.pending_match


@dataclass
class LaneRun:
    copy_bytes: int
    occupancy: int
    ports: PortCount


@dataclass
class Phase:
    kind: str                # "literal" or "match"
    length: int
    input_end: int           # input bytes that must be in the window before it starts
    offset: int = 0
    done: int = 0


def phases_of(block):
    decoded = lz4block.decode(block)
    if not decoded.ok or len(decoded.data) != CHUNK:
        raise ValueError("block does not decode to a chunk: %s" % decoded.error)
    phases = []
    for sequence in decoded.sequences:
        literals_end = sequence.literals_at + sequence.literal_count
        if sequence.literal_count:
            phases.append(Phase("literal", sequence.literal_count, literals_end))
        if sequence.offset:
            phases.append(Phase("match", sequence.match_length, sequence.end_at, sequence.offset))
    return phases


def lines_between(first, end):
    return range(first >> 4, ((end - 1) >> 4) + 1) if end > first else range(0)


def run_lz4(block, fill_start=0, copy_start=0):
    """Cycle by cycle, one access per buffer port per cycle, fill and load from cycle 0.

    The decoder emits up to 8 bytes a cycle from one literal run or one
    match. Each port serves, in order: the fill or load, decoded line writes,
    the decoder's need (window refill or match source line), then compare
    traffic. Lines decoded before the fill ends are read back from history.
    """
    phases = phases_of(block)
    count = PortCount()
    run = LaneRun(len(block), 0, count)
    base = CHUNK - len(block)
    load_lines = list(lines_between(base, CHUNK))
    fill_end = fill_start + LINES

    window_end = base            # input fetched into the window
    consumed = 0                 # input bytes parsed
    output = 0
    written = set()              # decoded lines in the history buffer
    write_queue = []
    compare_queue = []           # lines waiting for their pending read
    readback_queue = []          # lines decoded during the fill
    held_lines = {}              # readback lines waiting for their pending read
    source_lines = []            # the last two match source lines fetched
    compared = 0
    phase_index = 0
    cycle = 0

    while compared < LINES or write_queue:
        history_free = True
        pending_free = True

        # FILL AND LOAD
        if fill_start <= cycle < fill_end:
            pending_free = False
            count.fill += 1
        load_index = cycle - copy_start
        decoding = load_index >= len(load_lines)
        if 0 <= load_index < len(load_lines):
            history_free = False
            count.load += 1

        # DECODED LINE WRITES
        if history_free and write_queue:
            written.add(write_queue.pop(0))
            history_free = False
            count.line_write += 1
            if cycle >= fill_end:
                count.history_after_fill += 1

        # DECODER
        if decoding and phase_index < len(phases):
            phase = phases[phase_index]
            absolute_need = base + phase.input_end
            emit = 0
            if window_end < absolute_need or window_end - (base + consumed) <= PARSE_WINDOW - 16:
                if history_free and window_end < CHUNK:
                    history_free = False
                    count.refill += 1
                    if cycle >= fill_end:
                        count.history_after_fill += 1
                    window_end = min(CHUNK, ((window_end >> 4) + 1) << 4)
            if window_end >= absolute_need and len(write_queue) < 2 and len(compare_queue) < 4:
                step = min(OUTPUT_BYTES_PER_CYCLE, phase.length - phase.done)
                if phase.kind == "literal" or phase.offset < OUTPUT_BYTES_PER_CYCLE:
                    emit = step
                else:
                    window_start = max(0, (output & ~15) - 16)
                    source = output - phase.offset
                    emit = step
                    for line in lines_between(source, source + step):
                        if (line + 1) << 4 <= window_start and line not in source_lines:
                            if pending_free and cycle >= fill_end:
                                pending_free = False
                                count.pending_match += 1
                                count.pending_after_fill += 1
                            elif history_free and line in written:
                                history_free = False
                                count.history_match += 1
                                if cycle >= fill_end:
                                    count.history_after_fill += 1
                            else:
                                emit = max(0, (line << 4) - source)
                                break
                            source_lines = (source_lines + [line])[-2:]
            if emit:
                first_line = output >> 4
                output += emit
                phase.done += emit
                for line in range(first_line, output >> 4):
                    write_queue.append(line)
                    if cycle >= fill_end:
                        compare_queue.append(line)
                    else:
                        readback_queue.append(line)
                if phase.done == phase.length:
                    consumed = phase.input_end
                    phase_index += 1
                    source_lines = []

        # COMPARE
        if pending_free and cycle >= fill_end:
            if compare_queue:
                compare_queue.pop(0)
                pending_free = False
            elif held_lines:
                held_lines.pop(min(held_lines))
                pending_free = False
            if not pending_free:
                count.compare += 1
                count.pending_after_fill += 1
                compared += 1
        if history_free and readback_queue and readback_queue[0] in written and len(held_lines) < 4:
            line = readback_queue.pop(0)
            held_lines[line] = True
            count.readback += 1
            if cycle >= fill_end:
                count.history_after_fill += 1

        cycle += 1
        if cycle > 100_000:
            raise RuntimeError("lane model does not finish")

    run.occupancy = cycle + VERDICT_CYCLES
    return run


def run_raw():
    """A raw copy: load beside the fill, then one history and one pending read per line."""
    count = PortCount(load=LINES, fill=LINES, readback=LINES, compare=LINES,
                      history_after_fill=LINES, pending_after_fill=LINES)
    return LaneRun(CHUNK, 2 * LINES + VERDICT_CYCLES, count)


def worked_case(seed=1):
    """The specification's worked case: 3 literals and an 8-byte match at offset 64 or more."""
    return worked_block(random.Random(seed))[1]


def read_blobs(folder, stream=None):
    """Every blob of a vector folder, and the copies staged for its hits, or for one stream's hits."""
    def words(name):
        with open(os.path.join(folder, name)) as handle:
            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]

    data_lines = words("blobdata.hex")
    blobs = {}
    for word in words("blobs.hex"):
        address = word >> 92
        lz4 = (word >> 91) & 1
        sent = (word >> 64) & 0x3FFF
        first = (word >> 48) & 0xFFFF
        payload = b"".join(data_lines[first + index].to_bytes(16, "little") for index in range((sent + 15) // 16))
        blobs[address] = (lz4, payload[:sent])
    writes = words("writes.hex")
    if stream is not None:
        with open(os.path.join(folder, "streams.txt")) as handle:
            rows = [line.split() for line in handle if not line.startswith("//")]
        first, count = next((int(row[1]), int(row[2])) for row in rows if row[0] == stream)
        writes = writes[first:first + count]
    staged = []
    for word in writes:
        if (word >> 247) & 1:
            staged.append(blobs[(word >> 210) & ((1 << 36) - 1)])
    return list(blobs.values()), staged


def summary(runs):
    def mean(values):
        return sum(values) / len(values)
    return {
        "chunks": len(runs),
        "copy bytes": mean([run.copy_bytes for run in runs]),
        "history": mean([run.ports.history for run in runs]),
        "history after fill": mean([run.ports.history_after_fill for run in runs]),
        "pending": mean([run.ports.pending for run in runs]),
        "pending after fill": mean([run.ports.pending_after_fill for run in runs]),
        "load": mean([run.ports.load for run in runs]),
        "refill": mean([run.ports.refill for run in runs]),
        "line write": mean([run.ports.line_write for run in runs]),
        "readback": mean([run.ports.readback for run in runs]),
        "history match": mean([run.ports.history_match for run in runs]),
        "compare": mean([run.ports.compare for run in runs]),
        "pending match": mean([run.ports.pending_match for run in runs]),
        "occupancy": mean([run.occupancy for run in runs]),
        "occupancy max": max(run.occupancy for run in runs),
    }


def main():
    parser = argparse.ArgumentParser(description="Lane buffer accesses and occupancy per chunk.")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--cases", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=LANES)
    arguments = parser.parse_args()

    workload = [run_lz4(payload) if lz4 else run_raw()
                for lz4, payload in read_blobs(os.path.join(arguments.cases, "workload"), "typical")[1]]
    rows = [("workload", summary(workload)), ("worked case", summary([run_lz4(worked_case())])),
            ("raw copy", summary([run_raw()]))]
    names = list(rows[0][1])
    print("%-20s" % "" + "".join("%14s" % name for name, _ in rows))
    for key in names:
        print("%-20s" % key + "".join("%14.0f" % figures[key] for _, figures in rows))
    occupancy = rows[0][1]["occupancy"]
    required = lz4block.CHUNK_BYTES / min(16, 5 * arguments.lanes)
    print("cycles per chunk at %d lanes: %.0f (at most %.0f required)" % (
        arguments.lanes, max(256, occupancy / arguments.lanes), required))

    built_data, built_block = in_place_worst()
    worst = None
    for group in GROUPS:
        for lz4, payload in read_blobs(os.path.join(arguments.cases, group))[0]:
            if not lz4 or payload == built_block:
                continue
            decoded = lz4block.decode(payload)
            if decoded.ok and (worst is None or decoded.overshoot > worst[0]):
                worst = (decoded.overshoot, decoded.line_overshoot, group, len(payload))
    print("largest in-place overshoot over the other vector blocks: %d bytes (%d to the line end), "
          "group %s, block of %d bytes" % worst)
    decoded = lz4block.decode(built_block)
    tail = decoded.sequences[-1].literal_count
    print("block built for the largest overshoot: %d bytes (%d to the line end), block of %d bytes "
          "ending in %d literals, parse window %d" % (decoded.overshoot, decoded.line_overshoot,
                                                     len(built_block), tail, PARSE_WINDOW))
    return 0


if __name__ == "__main__":
    sys.exit(main())
