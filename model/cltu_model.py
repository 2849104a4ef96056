#!/usr/bin/env python3
import random
import sys

# CODE CONSTANTS
GENERATOR = 0b11000101  # x^7 + x^6 + x^2 + 1
PARITY_BITS = 7
INFO_BITS = 56
CODEBLOCK_BYTES = 8
INFO_BYTES = 7
START_SEQUENCE = bytes([0xEB, 0x90])
TAIL_SEQUENCE = bytes.fromhex("C5C5C5C5C5C5C579")
IDLE_BYTE = 0x55
FILL_BYTE = 0x55
BUFFER_BYTES = 1024
MAX_CODEBLOCKS = 147

# Decoder outcomes, as written to the case files
FRAME = 0
ABANDONED = 1
OVERSIZE = 2


# BCH(63,56)
def remainder(value, length):
    for bit in range(length - 1, PARITY_BITS - 1, -1):
        if value >> bit & 1:
            value ^= GENERATOR << (bit - PARITY_BITS)
    return value


def encode_codeblock(info):
    if len(info) != INFO_BYTES:
        raise ValueError("a codeblock carries 7 information bytes")
    message = int.from_bytes(info, "big")
    parity = remainder(message << PARITY_BITS, INFO_BITS + PARITY_BITS)
    parity ^= (1 << PARITY_BITS) - 1
    word = (message << (PARITY_BITS + 1)) | (parity << 1)
    return word.to_bytes(CODEBLOCK_BYTES, "big")


def syndrome(codeblock):
    word = int.from_bytes(codeblock, "big") >> 1
    word ^= (1 << PARITY_BITS) - 1
    return remainder(word, INFO_BITS + PARITY_BITS)


# Syndrome of a single error, keyed to its bit number from the first bit sent
SINGLE_ERROR = {}
for _position in range(INFO_BITS + PARITY_BITS):
    _error = 1 << (INFO_BITS + PARITY_BITS - 1 - _position)
    SINGLE_ERROR[remainder(_error, INFO_BITS + PARITY_BITS)] = _position


def decode_codeblock(codeblock):
    """Return (status, info bytes) with status ok, corrected or uncorrectable."""
    value = syndrome(codeblock)
    if value == 0:
        return "ok", bytes(codeblock[:INFO_BYTES])
    if value not in SINGLE_ERROR:
        return "uncorrectable", None
    word = int.from_bytes(codeblock, "big")
    word ^= 1 << (CODEBLOCK_BYTES * 8 - 1 - SINGLE_ERROR[value])
    return "corrected", word.to_bytes(CODEBLOCK_BYTES, "big")[:INFO_BYTES]


def flip_bits(data, positions):
    word = bytearray(data)
    for position in positions:
        word[position // 8] ^= 0x80 >> (position % 8)
    return bytes(word)


# TC TRANSFER FRAME
def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def build_frame(spacecraft_id, virtual_channel, sequence, data):
    length = 5 + len(data) + 2
    if length > BUFFER_BYTES:
        raise ValueError("a TC transfer frame holds at most 1,024 octets")
    header = bytes([
        (spacecraft_id >> 8) & 0x03,
        spacecraft_id & 0xFF,
        (virtual_channel & 0x3F) << 2 | ((length - 1) >> 8) & 0x03,
        (length - 1) & 0xFF,
        sequence & 0xFF,
    ])
    body = header + bytes(data)
    return body + crc16(body).to_bytes(2, "big")


# CLTU
def build_cltu(frame, codeblocks=None, errors=None):
    """Encode a frame into a CLTU.

    codeblocks forces the count, padding with fill. errors maps a codeblock
    number to the bit numbers (0 = first bit sent) to invert in it.
    """
    needed = -(-len(frame) // INFO_BYTES)
    count = needed if codeblocks is None else codeblocks
    if count < needed:
        raise ValueError("frame does not fit the codeblock count")
    padded = bytes(frame) + bytes([FILL_BYTE]) * (count * INFO_BYTES - len(frame))
    errors = errors or {}
    body = b""
    for index in range(count):
        block = encode_codeblock(padded[index * INFO_BYTES:(index + 1) * INFO_BYTES])
        body += flip_bits(block, errors.get(index, ()))
    return START_SEQUENCE + body + TAIL_SEQUENCE


def is_tail(codeblock):
    """The tail, or the tail with one error in its first 63 bits."""
    difference = int.from_bytes(codeblock, "big") ^ int.from_bytes(TAIL_SEQUENCE, "big")
    return bin(difference >> 1).count("1") <= 1


def decode_cltu(cltu):
    """Expected decoder result for one CLTU that starts on its start sequence.

    The selector alone finds the start sequence and the channel's polarity,
    so the decoder sees the CLTU in its sent polarity from the first
    codeblock on. The start sequence in front is only checked here, never
    searched for, and an inverted CLTU is refused.
    Returns (outcome, corrected codeblocks, frame bytes). The tail is checked
    before correction, and the 148th codeblock is oversize unless it is the
    tail. A tail straight after the start sequence gives an empty frame,
    which is counted but not sent.
    """
    if cltu[:2] != START_SEQUENCE:
        raise ValueError("CLTU does not begin with the start sequence")
    data = b""
    corrected = 0
    position = 2
    count = 0
    while position + CODEBLOCK_BYTES <= len(cltu):
        block = cltu[position:position + CODEBLOCK_BYTES]
        position += CODEBLOCK_BYTES
        if is_tail(block):
            return FRAME, corrected, data[:BUFFER_BYTES]
        count += 1
        if count > MAX_CODEBLOCKS:
            return OVERSIZE, corrected, b""
        status, info = decode_codeblock(block)
        if status == "uncorrectable":
            return ABANDONED, corrected, b""
        if status == "corrected":
            corrected += 1
        data += info
    raise ValueError("CLTU ends without a tail or an uncorrectable codeblock")


# START SEQUENCE SCREEN
def bits_of(data):
    for byte in data:
        for shift in range(7, -1, -1):
            yield byte >> shift & 1


def start_pattern_near(data, distance=1):
    """Bit offsets where EB90 or its complement lies within distance bits."""
    start = int.from_bytes(START_SEQUENCE, "big")
    window = 0
    found = []
    for index, bit in enumerate(bits_of(data)):
        window = ((window << 1) | bit) & 0xFFFF
        if index < 15:
            continue
        for pattern in (start, start ^ 0xFFFF):
            if bin(window ^ pattern).count("1") <= distance:
                found.append(index - 15)
    return found


def clean_cltu(frame_maker, data, rng, codeblocks=None, errors=None, attempts=2000):
    """Build a CLTU whose body holds no start pattern within one bit.

    A start pattern inside the codeblocks could start a false CLTU after an
    abandoned one, or a false alignment in the channel selector. frame_maker
    turns data bytes into a frame. Data bytes near each hit are drawn again
    until none is left.
    """
    data = bytearray(data)
    for _ in range(attempts):
        frame = frame_maker(bytes(data))
        cltu = build_cltu(frame, codeblocks, errors)
        guarded = bytes([IDLE_BYTE, IDLE_BYTE]) + cltu + bytes([IDLE_BYTE, IDLE_BYTE])
        hits = [bit for bit in start_pattern_near(guarded) if bit != 16]
        if not hits:
            return frame, cltu
        if not data:
            break
        codeblock = max(0, (hits[0] // 8 - 4) // CODEBLOCK_BYTES)
        first = max(0, codeblock * INFO_BYTES - 5 - INFO_BYTES)
        last = min(len(data), first + 3 * INFO_BYTES)
        if first >= last:
            first, last = max(0, len(data) - INFO_BYTES), len(data)
        data[rng.randrange(first, last)] = rng.randrange(256)
    raise RuntimeError("no clean frame found")


# SELF-CHECK
def self_check(rng=None):
    rng = rng or random.Random(1)
    failures = []

    for _ in range(200):
        info = bytes(rng.randrange(256) for _ in range(INFO_BYTES))
        block = encode_codeblock(info)
        if block[-1] & 1:
            failures.append("filler bit set")
        if decode_codeblock(block) != ("ok", info):
            failures.append("clean codeblock not accepted: %s" % block.hex())
        for position in range(INFO_BITS + PARITY_BITS):
            if decode_codeblock(flip_bits(block, [position])) != ("corrected", info):
                failures.append("single error at bit %d not corrected" % position)
        first, second = rng.sample(range(INFO_BITS + PARITY_BITS), 2)
        if decode_codeblock(flip_bits(block, [first, second]))[0] != "uncorrectable":
            failures.append("double error at bits %d, %d not detected" % (first, second))

    # All-zero information gives parity 1111111 and filler 0
    if encode_codeblock(bytes(INFO_BYTES)) != bytes.fromhex("00000000000000FE"):
        failures.append("all-zero codeblock is %s" % encode_codeblock(bytes(INFO_BYTES)).hex())
    if decode_codeblock(TAIL_SEQUENCE)[0] != "uncorrectable":
        failures.append("tail sequence decodes as a codeblock")
    for position in range(64):
        if is_tail(flip_bits(TAIL_SEQUENCE, [position])) != (True):
            failures.append("tail with bit %d inverted not taken as the tail" % position)
    if is_tail(flip_bits(TAIL_SEQUENCE, [3, 17])):
        failures.append("tail with two errors taken as the tail")
    outcome, _, data = decode_cltu(START_SEQUENCE + flip_bits(TAIL_SEQUENCE, [40]))
    if (outcome, data) != (FRAME, b""):
        failures.append("a lone tail with one error does not end an empty CLTU")

    frame = build_frame(0x2A5, 3, 7, bytes(range(40)))
    if crc16(frame) != 0:
        failures.append("frame check sequence does not verify")
    outcome, corrected, data = decode_cltu(build_cltu(frame, errors={1: [9], 4: [60]}))
    if (outcome, corrected, data[:len(frame)]) != (FRAME, 2, frame):
        failures.append("CLTU with two corrected codeblocks: %d %d" % (outcome, corrected))
    if decode_cltu(build_cltu(frame, errors={2: [3, 40]}))[0] != ABANDONED:
        failures.append("double error does not abandon the CLTU")
    if decode_cltu(build_cltu(bytes(1029), codeblocks=148))[0] != OVERSIZE:
        failures.append("148 codeblocks not oversize")
    outcome, _, data = decode_cltu(build_cltu(bytes(1029), codeblocks=147))
    if outcome != FRAME or len(data) != BUFFER_BYTES:
        failures.append("147 codeblocks do not give 1,024 bytes")
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems[:20]:
        print("FAIL", problem)
    print("model self-check: %s" % ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)
