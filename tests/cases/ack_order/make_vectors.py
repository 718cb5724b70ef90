#!/usr/bin/env python3
"""Write the vectors of the bench's ack_order runs into this folder.

The runs build their own writes. The vectors give them chunks, and a raw
stored copy of each chunk that a released write can be checked against.
Chunks are random bytes, which an LZ4 block would not shorten, so firmware
stores them raw. The output is the same on every run.
"""
import os
import random
import sys

HEADER = "// written by tests/cases/ack_order/make_vectors.py"
CHUNKS = 8
CHUNK_BYTES = 4096


def lines(data):
    return [int.from_bytes(data[start:start + 16], "little") for start in range(0, len(data), 16)]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    rng = random.Random(23)
    chunk_words = []
    blob_words = []
    data_words = []
    addresses = set()
    for index in range(CHUNKS):
        data = bytes(rng.getrandbits(8) for _ in range(CHUNK_BYTES))
        address = rng.getrandbits(32) << 4
        while address == 0 or address in addresses:
            address = rng.getrandbits(32) << 4
        addresses.add(address)
        chunk_words += lines(data)
        first_line = len(data_words)
        data_words += lines(data)
        # address, lz4 0, length 4096, bytes sent 4096, first data line, chunk it decodes to
        blob_words.append((address << 92) | (CHUNK_BYTES << 78) | (CHUNK_BYTES << 64) | (first_line << 48)
                          | (index << 32))
    meta = (0 << 64) | (CHUNKS << 32) | CHUNKS
    files = {
        "meta.hex": ["%024x" % meta],
        "writes.hex": [],
        "chunks.hex": ["%032x" % word for word in chunk_words],
        "blobs.hex": ["%032x" % word for word in blob_words],
        "blobdata.hex": ["%032x" % word for word in data_words],
    }
    os.makedirs(out, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join([HEADER] + text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
