# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import hdlc_model as model


# ============================================================================
# FCS-32
# ============================================================================

def test_crc32_check_value():
    # CRC-32 check value of the nine ASCII digits
    assert model.fcs32(b"123456789") == 0xCBF43926


def test_fcs_octet_order_and_residue():
    octets = model.fcs_octets(b"123456789")
    assert octets == bytes([0x26, 0x39, 0xF4, 0xCB])
    assert model.crc32_update(0xFFFFFFFF, b"123456789" + octets) == 0xDEBB20E3
    assert model.fcs_good(b"123456789" + octets)


def test_errored_fcs_fails():
    octets = model.fcs_octets(b"123456789", errored=True)
    assert octets == bytes([0xD9, 0xC6, 0x0B, 0x34])
    assert not model.fcs_good(b"123456789" + octets)


def test_empty_and_one_byte():
    assert model.fcs32(b"") == 0x00000000
    assert model.fcs32(b"a") == 0xE8B7BE43


# ============================================================================
# Stuffing and frames
# ============================================================================

def test_escape_octets():
    assert model.stuff_octets(bytes([0x7E, 0x7D, 0x5E, 0x00])) == bytes([0x7D, 0x5E, 0x7D, 0x5D, 0x5E, 0x00])


def test_frame_layout():
    frame = model.hdlc_frame(b"123456789")
    assert frame == b"123456789" + bytes([0x26, 0x39, 0xF4, 0xCB, 0x7E])


def test_frame_escapes_fcs():
    generator = random.Random(1)
    for _ in range(2000):
        packet = bytes(generator.randrange(256) for _ in range(generator.randint(1, 40)))
        frame  = model.hdlc_frame(packet)
        assert frame[-1] == model.FLAG
        assert model.FLAG not in frame[:-1]
        body = frame[:-1]
        for index, octet in enumerate(body):
            if octet == model.ESCAPE:
                assert body[index + 1] in (0x5E, 0x5D)


# ============================================================================
# Ingress delineation
# ============================================================================

def test_ingress_delineation():
    port = model.IngressPort()
    word = bytes(range(16))
    port.transfer(word, sop=False, eop=False)
    port.transfer(word, sop=False, eop=True)
    port.transfer(word, sop=True, eop=False)
    port.transfer(word, sop=True, eop=True, empty=15)
    port.transfer(word, sop=True, eop=True, empty=0, err=True)
    assert port.dropped_words == 2
    assert port.packets == [(word, True), (bytes([0]), False), (word, True)]
    assert port.errored_packets == 2


# ============================================================================
# Justification control
# ============================================================================

def test_crc8_by_hand():
    # x^8 mod (x^8 + x^3 + x^2 + 1) = x^3 + x^2 + 1
    assert model.jc_crc8([0x01]) == 0x0D
    # Cm = 1: JC2 = 0x04, x^10 = x^2 (x^3 + x^2 + 1) = x^5 + x^4 + x^2
    assert model.jc_word(1) == 0x000434
    # Cm = 64: JC1 = 0x01, x^16 = (x^3 + x^2 + 1)^2 = x^6 + x^4 + 1
    assert model.jc_word(64) == 0x010051


def test_jc_zero_and_round_trip():
    assert model.jc_word(0) == 0
    for cm in (1, 700, 710, 900, 952, 16383):
        assert model.jc_decode(model.jc_word(cm)) == (cm, True, 0, 0)


# ============================================================================
# GMP distribution
# ============================================================================

def test_gmp_counts():
    assert model.gmp_data_positions(952, 952) == [True] * 952
    assert model.gmp_data_positions(0, 952) == [False] * 952
    assert model.gmp_data_positions(2000, 952) == [True] * 952
    half = model.gmp_data_positions(476, 952)
    assert half[:4] == [False, True, False, True]
    for cm in (1, 3, 700, 710, 951):
        assert sum(model.gmp_data_positions(cm, 952)) == cm


# ============================================================================
# Scrambler
# ============================================================================

def test_scrambler_single_bit():
    # Bit 0 comes back 43 and 86 bits later: byte 5 bit 4 and byte 10 bit 1
    word = model.Scrambler().word(bytes([0x80] + [0] * 15))
    assert word == bytes([0x80, 0, 0, 0, 0, 0x10, 0, 0, 0, 0, 0x02, 0, 0, 0, 0, 0])


def test_scrambler_round_trip():
    generator   = random.Random(2)
    scrambler   = model.Scrambler()
    descrambler = model.Scrambler(descramble=True)
    for _ in range(50):
        word = bytes(generator.randrange(256) for _ in range(16))
        assert descrambler.word(scrambler.word(word)) == word


# ============================================================================
# Mapper and receiver
# ============================================================================

def test_east_port_round_trip():
    generator = random.Random(3)
    packets = [(bytes(generator.randrange(256) for _ in range(generator.randint(1, 300))), index % 7 == 3)
               for index in range(40)]
    words   = model.pack_words(model.stuffed_stream(packets))
    lengths = [952] * 6
    answers, jcs, mapper = model.east_port(words, lengths, configuration={0: {"CM_MIN": 900, "CM_MAX": 900}})
    assert [model.jc_decode(jc)[0] for jc in jcs] == [0, 900, 900, 900, 900, 900]
    cms      = [0] + [model.jc_decode(jc)[0] for jc in jcs[:-1]]
    receiver = model.receive(answers, lengths, cms)
    assert receiver.errors == []
    assert receiver.good == [packet for packet, errored in packets if not errored]
    assert len(receiver.bad) == sum(errored for _, errored in packets)
    assert mapper.underruns == 0


def test_underrun_abort():
    packets = [(bytes(range(1, 200)), False)]
    words   = model.pack_words(model.stuffed_stream(packets))
    arrivals = [0] * len(words)
    for index in range(5, len(words)):
        arrivals[index] = 2500
    answers, jcs, mapper = model.east_port(words, [952] * 5, arrivals=arrivals,
                                           configuration={0: {"CM_MIN": 952, "CM_MAX": 952}})
    receiver = model.receive(answers, [952] * 5, [0, 0, 952, 952, 952])
    assert mapper.underruns == 1
    assert receiver.aborts == 1
    assert receiver.good == []
    assert len(receiver.bad) == 1


def test_underrun_after_escape_octet():
    # The stored stream stops on 0x7D, so the fill of flags completes the abort
    packets = [(bytes([0x01] * 14 + [0x7D] * 20), False)]
    words   = model.pack_words(model.stuffed_stream(packets))
    assert words[1][-1] == model.ESCAPE
    arrivals = [0, 0] + [2500] * (len(words) - 2)
    answers, _, mapper = model.east_port(words, [952] * 5, arrivals=arrivals,
                                         configuration={0: {"CM_MIN": 952, "CM_MAX": 952}})
    receiver = model.receive(answers, [952] * 5, [0, 0, 952, 952, 952])
    assert mapper.underruns == 1
    assert receiver.aborts == 1
    assert receiver.good == []


def test_frame_errors_and_short_frame():
    answers, jcs, mapper = model.east_port([], [952, 951, 953, 952, 100, 952, 952],
                                           configuration={0: {"CM_MIN": 700, "CM_MAX": 700},
                                                          3: {"CM_MIN": 710, "CM_MAX": 710},
                                                          4: {"CM_MIN": 720, "CM_MAX": 720}})
    assert mapper.frame_errors == 3
    # The frame of 100 requests has no sample point, so the frame after it repeats its JC
    assert [model.jc_decode(jc)[0] for jc in jcs] == [0, 700, 700, 700, 710, 710, 720]


def test_gmp_p_change_and_frame_errors():
    # GMP_P written before the sample point of frame 1 governs frame 2 onwards
    _, _, mapper = model.east_port([], [952, 952, 900, 900], configuration={1: {"GMP_P": 900}})
    assert mapper.frame_errors == 0
    _, _, mapper = model.east_port([], [952, 952, 952, 900], configuration={1: {"GMP_P": 900}})
    assert mapper.frame_errors == 1


def test_transmit_counts_and_errored_close():
    word  = bytes(range(16))
    first = bytes(range(16, 32))
    stream, counters = model.transmit([
        (word, False, True, 0, False),
        (first, True, False, 0, False),
        (word, True, True, 12, True),
        (word, True, True, 15, False),
    ])
    assert counters == {"PACKETS": 3, "ERRORED_PACKETS": 2, "DROPPED_WORDS": 1}
    expected = (bytes([model.FLAG]) + model.hdlc_frame(first, errored=True)
                + model.hdlc_frame(word[:4], errored=True) + model.hdlc_frame(word[:1]))
    assert stream == expected
