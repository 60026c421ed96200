#!/usr/bin/env python3
# ============================================================================
# generate_cases.py : packet case files of the top-level testbench
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hdlc_model import ESCAPE, FLAG, WORD_BYTES, fcs32, fcs_octets

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SEED   = 20261220

# Set numbers, in the order the testbench indexes them
SETS = [
    "workload",
    "escapes",
    "edges",
    "random",
    "minimum",
    "underrun",
    "long",
    "gaps",
]


# ============================================================================
# Packet makers
# ============================================================================

def plain_bytes(generator, length):
    return bytes(generator.choice([value for value in range(256) if value not in (FLAG, ESCAPE)])
                 for _ in range(length))


def word_with_escapes(generator, count, length=WORD_BYTES):
    octets = bytearray(plain_bytes(generator, length))
    for position in generator.sample(range(length), min(count, length)):
        octets[position] = generator.choice((FLAG, ESCAPE))
    return bytes(octets)


def forge_fcs(packet, offset, target):
    """Set four bytes at offset so that the FCS octets of the packet equal target."""
    packet = bytearray(packet)
    packet[offset:offset + 4] = bytes(4)
    base    = fcs32(bytes(packet))
    columns = []
    for bit in range(32):
        trial = bytearray(packet)
        trial[offset + bit // 8] ^= 1 << (bit % 8)
        columns.append(fcs32(bytes(trial)) ^ base)

    # Gaussian elimination over GF(2), one row per FCS bit
    wanted = int.from_bytes(target, "little") ^ base
    rows   = []
    for row in range(32):
        mask = 0
        for bit in range(32):
            mask |= ((columns[bit] >> row) & 1) << bit
        rows.append([mask, (wanted >> row) & 1])
    for column in range(32):
        pivot = next(index for index in range(column, 32) if (rows[index][0] >> column) & 1)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(32):
            if index != column and (rows[index][0] >> column) & 1:
                rows[index][0] ^= rows[column][0]
                rows[index][1] ^= rows[column][1]
    solution = 0
    for column in range(32):
        solution |= rows[column][1] << column
    packet[offset:offset + 4] = solution.to_bytes(4, "little")
    assert fcs_octets(bytes(packet)) == bytes(target)
    return bytes(packet)


def workload_set(generator):
    packets = []
    while len(packets) < 64:
        packet = plain_bytes(generator, 64)
        if not set(fcs_octets(packet)) & {FLAG, ESCAPE}:
            packets.append(packet)
    return packets


def escape_set(generator):
    packets = []

    # Words of 0 to 16 escapes, each count in every word of a packet
    for count in range(WORD_BYTES + 1):
        words  = [word_with_escapes(generator, count) for _ in range(3)]
        last   = generator.randint(1, WORD_BYTES)
        packets.append(b"".join(words) + word_with_escapes(generator, min(count, last), last))

    # Counts mixed word by word
    for _ in range(12):
        length = generator.randint(17, 200)
        octets = b"".join(word_with_escapes(generator, generator.randint(0, 16)) for _ in range(length // 16 + 1))
        packets.append(octets[:length])

    # Flag and escape bursts
    packets.append(bytes([FLAG] * 16))
    packets.append(bytes([FLAG] * 64))
    packets.append(bytes([FLAG] * 257))
    packets.append(bytes([ESCAPE] * 33))
    packets.append(bytes([FLAG, ESCAPE] * 40))
    packets.append(bytes([FLAG]))
    packets.append(bytes([ESCAPE]))

    # FCS octets that all need escapes, behind a last word of 16 or fewer flags
    for last in (16, 12, 1):
        body = plain_bytes(generator, 16) + bytes([FLAG] * last)
        packets.append(forge_fcs(body, 4, bytes([FLAG, ESCAPE, ESCAPE, FLAG])))
    body = bytes([ESCAPE] * 20)
    packets.append(forge_fcs(plain_bytes(generator, 8) + body, 0, bytes([ESCAPE] * 4)))
    return packets


def edge_set(generator):
    packets = []
    for length in range(1, 49):
        packets.append(bytes(generator.randrange(256) for _ in range(length)))
    for value in (FLAG, ESCAPE, 0x00, 0xFF, 0x5E, 0x5D):
        packets.append(bytes([value]))
    for length in (255, 256, 257, 512, 513):
        packets.append(bytes(generator.randrange(256) for _ in range(length)))
    return packets


def random_set(generator):
    packets = []
    for index in range(160):
        length = generator.choice((generator.randint(1, 64), generator.randint(1, 400)))
        if index % 5 == 0:
            octets = bytes(generator.choice((FLAG, ESCAPE, generator.randrange(256))) for _ in range(length))
        else:
            octets = bytes(generator.randrange(256) for _ in range(length))
        packets.append(octets)
    return packets


def minimum_set(generator):
    return [bytes([value]) for value in range(256)]


def underrun_set(generator):
    # A stuffed stream of escapes alternates 0x7D with its second octet, so the two
    # phases between them put 0x7D last in a stored word at either alignment of the frame
    return [
        bytes([ESCAPE] * 1024),
        bytes([0x00] + [ESCAPE] * 1023),
        plain_bytes(generator, 1024),
        bytes(generator.randrange(256) for _ in range(1020)),
    ]


def long_set(generator):
    return [bytes(generator.randrange(256) for _ in range(600 * WORD_BYTES)),
            bytes(generator.randrange(256) for _ in range(200 * WORD_BYTES - 5))]


def gap_set(generator):
    packets = []
    for words in (2, 5, 12, 20, 40, 63, 64, 65, 80, 100, 150, 30, 70, 90, 8, 120):
        length = words * WORD_BYTES - generator.randrange(WORD_BYTES)
        packets.append(bytes(generator.randrange(256) for _ in range(length)))
    return packets


MAKERS = {
    "workload": workload_set,
    "escapes":  escape_set,
    "edges":    edge_set,
    "random":   random_set,
    "minimum":  minimum_set,
    "underrun": underrun_set,
    "long":     long_set,
    "gaps":     gap_set,
}


# ============================================================================
# Files
# ============================================================================

def banner(name, description):
    rule = "// " + "=" * 76
    return [rule, "// %s : %s, generated by model/generate_cases.py" % (name, description), rule]


def main():
    generator = random.Random(SEED)
    words     = []
    table     = []
    sets      = []
    for name in SETS:
        packets = MAKERS[name](generator)
        sets.append((len(table), len(packets), name))
        for packet in packets:
            table.append((len(words), len(packet), fcs32(packet)))
            for index in range(0, len(packet), WORD_BYTES):
                chunk = packet[index:index + WORD_BYTES]
                words.append(int.from_bytes(chunk, "little"))

    os.makedirs(OUTPUT, exist_ok=True)
    lines = banner("packet_words.hex", "packet bytes, byte 0 lowest")
    lines += ["%032x" % word for word in words]
    write(os.path.join(OUTPUT, "packet_words.hex"), lines)

    lines = banner("packet_table.hex", "first word, length, FCS-32")
    lines += ["%04x%04x%08x" % entry for entry in table]
    write(os.path.join(OUTPUT, "packet_table.hex"), lines)

    lines = banner("packet_sets.hex", "first packet and count of each set")
    for first, count, name in sets:
        lines.append("%04x%04x  // %s" % (first, count, name))
    write(os.path.join(OUTPUT, "packet_sets.hex"), lines)

    print("%d words, %d packets, %d sets" % (len(words), len(table), len(sets)))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
