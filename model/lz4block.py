from dataclasses import dataclass, field

MIN_MATCH = 4
LAST_LITERALS = 5
MATCH_START_LIMIT = 12
MAX_OFFSET = 65535
CHUNK_BYTES = 4096
PARSE_WINDOW = 64


class Lz4Error(Exception):
    pass


@dataclass
class Sequence:
    token_at: int         # input offset of the token
    literals_at: int      # input offset of the first literal
    literal_count: int
    offset: int           # 0 for the last, literal-only sequence
    match_length: int
    end_at: int           # input offset after the sequence
    output_at: int        # output offset of the first literal


@dataclass
class Decoded:
    data: bytes
    error: str = None
    sequences: list = field(default_factory=list)
    overshoot: int = 0        # largest output end minus unread input, in place
    line_overshoot: int = 0   # the same with the output rounded up to its line
    end_rule: str = None      # end-of-block rule broken (format advice only)

    @property
    def ok(self):
        return self.error is None


# ENCODER

def _put_length(out, value):
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)


def put_sequence(out, literals, offset=0, match_length=0):
    literal_count = len(literals)
    token = min(literal_count, 15) << 4
    if offset:
        token |= min(match_length - MIN_MATCH, 15)
    out.append(token)
    if literal_count >= 15:
        _put_length(out, literal_count - 15)
    out += literals
    if offset:
        out += offset.to_bytes(2, "little")
        if match_length - MIN_MATCH >= 15:
            _put_length(out, match_length - MIN_MATCH - 15)


def encode(data, chain_depth=32):
    data = bytes(data)
    size = len(data)
    out = bytearray()
    last_start = size - MATCH_START_LIMIT
    match_end_limit = size - LAST_LITERALS
    head = {}
    previous = {}
    anchor = 0
    position = 0

    def insert(at):
        key = data[at:at + 4]
        previous[at] = head.get(key, -1)
        head[key] = at

    while position <= last_start:
        key = data[position:position + 4]
        candidate = head.get(key, -1)
        insert(position)
        best_length = 0
        best_source = -1
        depth = 0
        while candidate >= 0 and position - candidate <= MAX_OFFSET and depth < chain_depth:
            length = 0
            while position + length < match_end_limit and data[candidate + length] == data[position + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_source = candidate
            candidate = previous[candidate]
            depth += 1

        if best_length < MIN_MATCH:
            position += 1
            continue

        put_sequence(out, data[anchor:position], position - best_source, best_length)
        for inside in range(position + 1, min(position + best_length, last_start + 1)):
            insert(inside)
        position += best_length
        anchor = position

    put_sequence(out, data[anchor:])
    return bytes(out)


# DECODER

def _read_length(block, at):
    total = 0
    while True:
        if at >= len(block):
            return None, at
        byte = block[at]
        at += 1
        total += byte
        if byte != 255:
            return total, at


def decode(block, limit=CHUNK_BYTES, place=CHUNK_BYTES):
    """Decode one block, stopping at the first malformation.

    The overshoot figures assume the block sits at place - len(block) in a
    buffer whose output grows from byte 0, as in the lane's history buffer.
    """
    block = bytes(block)
    out = bytearray()
    sequences = []
    base = place - len(block)
    overshoot = 0
    line_overshoot = 0
    at = 0

    def measure(unread_at):
        nonlocal overshoot, line_overshoot
        unread = base + unread_at
        overshoot = max(overshoot, len(out) - unread)
        line_end = (len(out) + 15) & ~15
        line_overshoot = max(line_overshoot, line_end - unread)

    def fail(reason):
        return Decoded(bytes(out), reason, sequences, overshoot, line_overshoot)

    if not block:
        return fail("empty block")

    while True:
        token_at = at
        token = block[at]
        at += 1
        literal_count = token >> 4
        if literal_count == 15:
            extra, at = _read_length(block, at)
            if extra is None:
                return fail("literal length runs past the end")
            literal_count += extra
        literals_at = at
        if at + literal_count > len(block):
            return fail("literals run past the end")
        if len(out) + literal_count > limit:
            return fail("output longer than %d bytes" % limit)
        output_at = len(out)
        out += block[at:at + literal_count]
        at += literal_count
        measure(at)

        if at == len(block):
            sequences.append(Sequence(token_at, literals_at, literal_count, 0, 0, at, output_at))
            break

        if at + 2 > len(block):
            return fail("offset runs past the end")
        offset = block[at] | (block[at + 1] << 8)
        at += 2
        if offset == 0:
            return fail("offset 0")
        if offset > len(out):
            return fail("offset reaches before the output start")
        match_length = (token & 15) + MIN_MATCH
        if token & 15 == 15:
            extra, at = _read_length(block, at)
            if extra is None:
                return fail("match length runs past the end")
            match_length += extra
        if len(out) + match_length > limit:
            return fail("output longer than %d bytes" % limit)
        source = len(out) - offset
        for index in range(match_length):
            out.append(out[source + index])
        measure(at)
        sequences.append(Sequence(token_at, literals_at, literal_count, offset, match_length, at, output_at))

        # A block that ends right after a match has no last literals.
        if at == len(block):
            return fail("block ends after a match")

    result = Decoded(bytes(out), None, sequences, overshoot, line_overshoot)
    result.end_rule = end_rule(sequences, len(out))
    return result


def end_rule(sequences, size):
    """The format's advice on the end of a block, which a decoder may enforce."""
    matches = [sequence for sequence in sequences if sequence.offset]
    if not matches:
        return None
    last = matches[-1]
    match_start = last.output_at + last.literal_count
    if match_start > size - MATCH_START_LIMIT:
        return "last match starts within %d bytes of the end" % MATCH_START_LIMIT
    if match_start + last.match_length > size - LAST_LITERALS:
        return "last %d bytes are not all literals" % LAST_LITERALS
    return None


def decode_chunk(block, window=PARSE_WINDOW):
    """Decode a copy as the lane does: exactly 4096 bytes, in place."""
    if len(block) > CHUNK_BYTES:
        return Decoded(b"", "block longer than %d bytes" % CHUNK_BYTES)
    result = decode(block)
    if not result.ok:
        return result
    if len(result.data) != CHUNK_BYTES:
        result.error = "decodes to %d bytes" % len(result.data)
        return result
    if result.overshoot > window:
        result.error = "output overtakes unread input by %d bytes" % result.overshoot
    return result


def decompress(block, limit=CHUNK_BYTES):
    result = decode(block, limit)
    if not result.ok:
        raise Lz4Error(result.error)
    return result.data
