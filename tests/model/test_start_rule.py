# ============================================================================
# test_start_rule.py : start rule of the elastic store, release 1.1
# ============================================================================

import collections
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdlc_model as model
from test_model import known_limit, loaded_inserter, receive_unscrambled

LIMIT_FRAME = bytes(56) + bytes([0x7E] * 8)


# ============================================================================
# Helpers
# ============================================================================

def fixed_cm_line(segments, start_rule):
    """Line at a fixed Cm for the given stuffer segments: receiver, underruns and held positions per word."""
    holds = []
    sent, underruns = model.fixed_cm_answers(model.accumulator_words(segments + [b""] * 200),
                                             start_rule, holds)
    return receive_unscrambled(sent), underruns, collections.Counter(holds)


def control_line(frame, start_rule, interval=30, cycles=400):
    # ENABLE is cleared 20 cycles before the end, so that no frame is cut short
    inserter, config = loaded_inserter(frame, interval)
    writes = {0: (model.CONTROL_CONFIG, config), cycles - 20: (model.CONTROL_CONFIG, config & ~1)}
    frames, _, stage = model.run_issue([], inserter, cycles, writes=writes)
    receiver, underruns, holds = fixed_cm_line(stage.segments, start_rule)
    return [entry for _, entry, _ in frames], receiver, underruns, holds


def packet_segments(packet):
    """Stuffer segments of one client packet issued alone, trailing empty cycles removed."""
    _, _, stage = model.run_issue([(packet, False)], model.ControlInserter(), 12)
    segments = list(stage.segments)
    while segments and not segments[-1]:
        segments.pop()
    return segments


def client_line(packets, gaps, start_rule):
    """Client packets, each issued gaps[i] empty cycles after the one before."""
    segments = []
    for packet, gap in zip(packets, gaps):
        segments += [b""] * gap + packet_segments(packet)
    return fixed_cm_line(segments, start_rule)


def stuffed_frame(packet):
    """Stuffed bytes of a packet with its FCS and closing flag."""
    return model.stuff_octets(packet) + model.stuff_octets(model.fcs_octets(packet)) + bytes([model.FLAG])


def limit_contents(generator, length):
    """Few escapes before the last word's second half, many from it on."""
    border = 16 * ((length - 1) // 16) + 8
    low    = generator.choice((0, 0.02, 0.1, generator.random()))
    high   = generator.choice((1, 0.9, generator.random()))
    return bytes(generator.choice((0x7E, 0x7D)) if generator.random() < (low if index < border else high)
                 else generator.randrange(256) for index in range(length))


# ============================================================================
# Release 1.0 kept
# ============================================================================

def test_release_10_default_unchanged():
    frames, receiver, underruns, holds = control_line(LIMIT_FRAME, start_rule=False)
    assert underruns == len(frames) >= 10
    assert receiver.good == [] and not holds
    sent_default, _ = model.fixed_cm_answers(model.accumulator_words([LIMIT_FRAME[:16]] + [b""] * 4))
    sent_off, _     = model.fixed_cm_answers(model.accumulator_words([LIMIT_FRAME[:16]] + [b""] * 4), False)
    assert sent_default == sent_off


# ============================================================================
# Known-limit contents with the rule
# ============================================================================

def test_control_length_64_known_limit():
    frames, receiver, underruns, holds = control_line(LIMIT_FRAME, start_rule=True)
    assert known_limit(LIMIT_FRAME) and model.control_cycles(LIMIT_FRAME) == 5
    assert len(frames) >= 10
    assert underruns == 0 and receiver.aborts == 0
    assert receiver.good == frames
    assert len(holds) == len(frames) and max(holds.values()) <= 2


def test_client_packet_known_limit_after_idle_line():
    for start_rule, good in ((False, []), (True, [LIMIT_FRAME])):
        receiver, underruns, _ = client_line([LIMIT_FRAME], [3], start_rule)
        assert underruns == (0 if start_rule else 1)
        assert receiver.good == good


def test_control_known_limit_rule_removed():
    # The draw of test_control_fixed_cm_known_limit_rule, with the rule on
    generator = random.Random(9)
    seen = []
    for _ in range(600):
        length = generator.choice((2, 12, 16, 20, 28, 30, 32, 40, 44, 47, 48, 56, 60, 62, 64))
        border = 16 * ((length - 1) // 16) + 8
        low    = generator.choice((0, 0.02, 0.1, generator.random()))
        high   = generator.choice((1, 0.9, generator.random()))
        frame  = bytes(generator.choice((0x7E, 0x7D))
                       if generator.random() < (low if index < border else high) else generator.randrange(256)
                       for index in range(length))
        frames, receiver, underruns, holds = control_line(frame, True, interval=32, cycles=200)
        seen.append(known_limit(frame))
        assert len(frames) >= 4
        assert underruns == 0 and receiver.aborts == 0
        assert receiver.good == frames
        assert max(holds.values(), default=0) <= 2
    assert 40 < seen.count(True) < 560


def test_at_most_two_flag_words_per_frame():
    # Each held position sends one word of flags, and no frame's first word is held more than twice
    generator = random.Random(11)
    most = collections.Counter()
    for _ in range(300):
        length = generator.randint(2, 64)
        frames, receiver, underruns, holds = control_line(limit_contents(generator, length), True,
                                                          interval=generator.choice((0, 3, 32)), cycles=160)
        assert underruns == 0 and receiver.good == frames
        most[max(holds.values(), default=0)] += 1
    assert set(most) <= {0, 1, 2} and most[2] > 0


# ============================================================================
# Client packets: back to back, one word, random spacing
# ============================================================================

def test_back_to_back_behind_a_lone_last_word():
    # The second packet follows at every spacing, so at one of them it starts while the first's
    # last word is alone in the store
    generator = random.Random(12)
    for gap in range(8):
        for _ in range(20):
            first  = limit_contents(generator, generator.choice((28, 30, 32, 46, 48, 62, 64)))
            second = generator.choice((limit_contents(generator, 64), bytes([0x7E] * 16),
                                       bytes(generator.randrange(256) for _ in range(generator.randint(1, 11)))))
            receiver, underruns, holds = client_line([first, second], [4, gap], True)
            assert underruns == 0 and receiver.aborts == 0
            assert receiver.good == [first, second]
            assert max(holds.values(), default=0) <= 2


def test_one_word_frames():
    generator = random.Random(13)
    for length in range(1, 17):
        for escapes in range(length + 1):
            places = set(generator.sample(range(length), escapes))
            packet = bytes(generator.choice((0x7E, 0x7D)) if index in places else 0x41 for index in range(length))
            for start_rule in (False, True):
                receiver, underruns, holds = client_line([packet], [2], start_rule)
                assert underruns == 0 and receiver.good == [packet]
                assert max(holds.values(), default=0) <= 1


def test_client_runs_keep_up():
    # Packets whose source keeps up never underrun, whatever their spacing
    generator = random.Random(14)
    for _ in range(1500):
        count   = generator.randint(1, 5)
        packets = [limit_contents(generator, generator.choice((1, 9, 16, 28, 31, 32, 47, 48, 60, 64, 80, 100)))
                   for _ in range(count)]
        gaps    = [generator.choice((0, 1, 2, 5))] + [generator.choice((0, 0, 1, 2, 3, 4)) for _ in range(count - 1)]
        receiver, underruns, holds = client_line(packets, gaps, True)
        assert underruns == 0 and receiver.good == packets
        assert max(holds.values(), default=0) <= 2


def test_lone_first_word_with_a_flag_inside():
    # Frame Z ends on a word boundary with the store far from low, so the end of the short frame A is
    # not completed with flags and the first bytes of frame B fill its word before B's source stalls.
    # That word is alone behind Z's flag and holds A's closing flag, so it is taken, and B aborts once
    escapes = bytes([0x7E, 0x7D] * 120)
    z = next(escapes + bytes(tail) for tail in range(32) if len(stuffed_frame(escapes + bytes(tail))) % 16 == 0)
    a = bytes([0x41, 0x42, 0x43])

    # No partial word is completed here, so B's end lands on a word boundary too
    b = next(packet for packet in (bytes(range(0x20, 0x20 + length)) for length in range(64, 80))
             if (len(stuffed_frame(a)) + len(stuffed_frame(packet))) % 16 == 0)
    z_stream = stuffed_frame(z)
    b_stream = stuffed_frame(b)
    stream   = stuffed_frame(a) + b_stream
    word     = stream[:16]
    assert len(z_stream) % 16 == 0 and stream.index(model.FLAG) < 15
    assert model.FLAG not in stream[16:-1]

    # Stuffer: Z at two words a cycle, A, B's first bytes, 200 cycles of stall, the rest of B
    segments  = [z_stream[index:index + 32] for index in range(0, len(z_stream), 32)]
    segments += [stuffed_frame(a), b_stream[:16]] + [b""] * 200
    segments += [b_stream[index:index + 16] for index in range(16, len(b_stream), 16)] + [b""] * 60
    writes  = model.accumulator_words(segments, below_low=False)
    written = next(cycle for cycle, words in enumerate(writes) if word in words)

    # The store drains at one word a cycle, and at most Z's words are ahead of A's end
    bound = len(z_stream) // 16 + 1
    for start_rule in (False, True):
        holds = []
        sent, underruns = model.fixed_cm_answers(writes, start_rule, holds)
        receiver = receive_unscrambled(sent)
        delay    = sent.index(word) - written
        assert delay <= bound
        assert receiver.good == [z, a] and receiver.aborts == underruns == 1
        assert holds == []

    # East port: the same word first after a core reset, and B's other words 20 positions into frame 2,
    # the first with data
    words = model.pack_words(stream)
    configuration = {0: {"GMP_P": 40, "CM_MIN": 40, "CM_MAX": 40}}
    answers, _, mapper = model.east_port(words, [952, 40, 40], arrivals=[0] + [1012] * (len(words) - 1),
                                         configuration=configuration, start_rule=True)
    receiver = model.receive(answers[992:], [40], [40], positions=40)
    assert mapper.underruns == receiver.aborts == 1 and receiver.good == [a]


# ============================================================================
# East port
# ============================================================================

def test_held_word_counts_in_fill():
    # A lone first word is held at every position of frame 2 and reads 1 in F at its sample point,
    # where release 1.0 has taken it and aborted the frame
    word          = bytes([0x41] * 16)
    configuration = {0: {"GMP_P": 40, "CM_MIN": 40, "CM_MAX": 40}, 2: {"CM_MIN": 0, "CM_GAIN": 2}}
    for start_rule, cm, underruns in ((True, 4, 0), (False, 0, 1)):
        answers, _, mapper = model.east_port([word], [952, 40, 40], configuration=configuration,
                                             start_rule=start_rule)
        assert mapper.rate.cm_pending == cm and mapper.underruns == underruns
        receiver = model.receive(answers[992:], [40], [40], positions=40)
        assert receiver.aborts == underruns and receiver.errors == []
