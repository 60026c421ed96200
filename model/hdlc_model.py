# ============================================================================
# hdlc_model.py : reference model of the hdlc_mapper transmit path
# ============================================================================

from collections import deque

FLAG               = 0x7E
ESCAPE             = 0x7D
ESCAPE_XOR         = 0x20
WORD_BYTES         = 16
FCS_RESIDUE        = 0xDEBB20E3
CRC32_REFLECTED    = 0xEDB88320
JC_GENERATOR       = 0x0D
SCRAMBLER_TAPS     = 43
SCRAMBLER_MASK     = (1 << SCRAMBLER_TAPS) - 1
FLAG_WORD          = bytes([FLAG] * WORD_BYTES)
ABORT_WORD         = bytes([ESCAPE, FLAG] + [FLAG] * (WORD_BYTES - 2))
ZERO_WORD          = bytes(WORD_BYTES)

RESET_VALUES = {
    "GMP_P":            952,
    "CM_MIN":           0,
    "CM_MAX":           952,
    "CM_GAIN":          2,
    "ES_LOW_WATERMARK": 32,
    "START_THRESHOLD":  64,
}


# ============================================================================
# FCS-32
# ============================================================================

def _crc32_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ CRC32_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC32_TABLE = _crc32_table()


def crc32_update(crc, data):
    for octet in data:
        crc = (crc >> 8) ^ _CRC32_TABLE[(crc ^ octet) & 0xFF]
    return crc


def fcs32(data):
    return crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def fcs_octets(data, errored=False):
    value = fcs32(data)
    if errored:
        value ^= 0xFFFFFFFF
    return value.to_bytes(4, "little")


def fcs_good(frame_octets):
    return crc32_update(0xFFFFFFFF, frame_octets) == FCS_RESIDUE


# ============================================================================
# HDLC framing
# ============================================================================

def stuff_octets(data):
    result = bytearray()
    for octet in data:
        if octet in (FLAG, ESCAPE):
            result.append(ESCAPE)
            result.append(octet ^ ESCAPE_XOR)
        else:
            result.append(octet)
    return bytes(result)


def hdlc_frame(packet, errored=False):
    return stuff_octets(bytes(packet) + fcs_octets(packet, errored)) + bytes([FLAG])


def stuffed_stream(packets):
    # Stream modulo idle flags: one leading flag, then each frame with its closing flag
    result = bytearray([FLAG])
    for packet, errored in packets:
        result += hdlc_frame(packet, errored)
    return bytes(result)


# ============================================================================
# Ingress port
# ============================================================================

class IngressPort:
    """Packet delineation of the west port, one call per transferred word."""

    def __init__(self):
        self.in_packet       = False
        self.current         = bytearray()
        self.packets         = []
        self.dropped_words   = 0
        self.errored_packets = 0

    def transfer(self, data, sop, eop, empty=0, err=False):
        data = bytes(data)
        if sop and self.in_packet:
            self._close(errored=True)
        if not sop and not self.in_packet:
            self.dropped_words += 1
            return
        if sop:
            self.in_packet = True
            self.current   = bytearray()
        if eop:
            self.current += data[:WORD_BYTES - empty]
            self._close(errored=err)
        else:
            self.current += data

    def _close(self, errored):
        self.packets.append((bytes(self.current), errored))
        if errored:
            self.errored_packets += 1
        self.in_packet = False
        self.current   = bytearray()


def transmit(transfers):
    """Stuffed stream and counters of a sequence of ingress transfers.

    Each transfer is (data, sop, eop, empty, err). Returns the stream modulo
    idle flags and the expected PACKETS, ERRORED_PACKETS and DROPPED_WORDS.
    """
    port = IngressPort()
    for data, sop, eop, empty, err in transfers:
        port.transfer(data, sop, eop, empty, err)
    counters = {
        "PACKETS":         len(port.packets),
        "ERRORED_PACKETS": port.errored_packets,
        "DROPPED_WORDS":   port.dropped_words,
    }
    return stuffed_stream(port.packets), counters


def packet_words(packet):
    """Ingress words of a packet as (data, sop, eop, empty)."""
    words = []
    count = max(1, (len(packet) + WORD_BYTES - 1) // WORD_BYTES)
    for index in range(count):
        chunk = bytes(packet[index * WORD_BYTES:(index + 1) * WORD_BYTES])
        empty = WORD_BYTES - len(chunk)
        chunk = chunk + bytes(empty)
        words.append((chunk, index == 0, index == count - 1, empty if index == count - 1 else 0))
    return words


# ============================================================================
# Justification control
# ============================================================================

def jc_crc8(octets):
    crc = 0
    for octet in octets:
        crc ^= octet
        for _ in range(8):
            crc = ((crc << 1) ^ JC_GENERATOR) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def jc_word(cm):
    jc1 = (cm >> 6) & 0xFF
    jc2 = (cm & 0x3F) << 2
    return (jc1 << 16) | (jc2 << 8) | jc_crc8([jc1, jc2])


def jc_decode(word):
    jc1 = (word >> 16) & 0xFF
    jc2 = (word >> 8) & 0xFF
    jc3 = word & 0xFF
    cm  = (jc1 << 6) | (jc2 >> 2)
    return cm, jc_crc8([jc1, jc2]) == jc3, (jc2 >> 1) & 1, jc2 & 1


# ============================================================================
# GMP distribution
# ============================================================================

def gmp_data_positions(cm, positions):
    step    = min(cm, positions)
    total   = 0
    pattern = []
    for _ in range(positions):
        total += step
        if total >= positions:
            total -= positions
            pattern.append(True)
        else:
            pattern.append(False)
    return pattern


# ============================================================================
# x^43 + 1 scrambler
# ============================================================================

class Scrambler:
    """Self-synchronous scrambler; the state holds the last 43 bits sent."""

    def __init__(self, descramble=False):
        self.state      = 0
        self.descramble = descramble

    def word(self, octets):
        result = bytearray()
        for octet in octets:
            out = 0
            for bit in range(7, -1, -1):
                value   = (octet >> bit) & 1
                delayed = (self.state >> (SCRAMBLER_TAPS - 1)) & 1
                result_bit = value ^ delayed
                line_bit   = value if self.descramble else result_bit
                self.state = ((self.state << 1) | line_bit) & SCRAMBLER_MASK
                out |= result_bit << bit
            result.append(out)
        return bytes(result)


# ============================================================================
# Rate controller and configuration
# ============================================================================

class RateController:
    """Shadowed registers, sample point and Cm of each frame."""

    def __init__(self):
        self.written = dict(RESET_VALUES)
        self.pending = dict(RESET_VALUES)
        self.active  = dict(RESET_VALUES)
        self.cm_next    = 0
        self.cm_current = 0
        self.cm_pending = 0
        self.sampled    = False

    def write(self, name, value):
        self.written[name] = value

    def sample(self, fill):
        self.pending = dict(self.written)
        gain = self.pending["CM_GAIN"] & 7
        self.cm_pending = min(self.pending["CM_MAX"], self.pending["CM_MIN"] + (fill << gain))
        self.sampled = True

    def frame_start(self):
        # The announced Cm governs this frame, and the one computed at the last sample point is announced
        self.cm_current = self.cm_next
        self.cm_next    = self.cm_pending
        self.active     = dict(self.pending)

    def jc(self):
        return jc_word(self.cm_next)


# ============================================================================
# Mapper
# ============================================================================

class Mapper:
    """East port: one answer per request.

    The elastic store is given as a callable that returns the next stuffed
    word, or None while the store is empty, and the fill F as a second one.
    When a word reaches the store depends on the pipeline timing, which the
    specification leaves open, so the caller supplies it. The answers then
    follow from the specification alone: fill words for an empty store,
    GMP positions from Cm, scrambling of data positions only, and JC.
    """

    def __init__(self, store, fill=lambda: 0):
        self.store      = store
        self.fill       = fill
        self.rate       = RateController()
        self.scrambler  = Scrambler()
        self.position   = None
        self.pattern    = []
        self.positions  = RESET_VALUES["GMP_P"]
        self.requests   = 0
        self.last_octet = FLAG
        self.underruns  = 0
        self.frame_errors = 0
        self.frames     = 0
        self.jc         = jc_word(0)

    def request(self, frame_start=False):
        if frame_start:
            if self.frames and self.requests != self.positions:
                self.frame_errors += 1
            self.rate.frame_start()
            self.positions = self.rate.active["GMP_P"]
            self.pattern   = gmp_data_positions(self.rate.cm_current, self.positions)
            self.position  = 0
            self.requests  = 0
            self.frames   += 1
            self.jc        = self.rate.jc()

        if self.position is None:
            return ZERO_WORD
        position = self.position
        self.position += 1
        self.requests += 1
        if position == self.positions - 16:
            self.rate.sample(self.fill())
        if position >= self.positions or not self.pattern[position]:
            return ZERO_WORD

        word = self.store()
        if word is None:
            word, underrun = empty_store_word(self.last_octet)
            self.underruns += underrun
        self.last_octet = word[-1]
        return self.scrambler.word(word)


def empty_store_word(last_octet):
    """Word sent on a data position that finds the elastic store empty, and whether it counts as an underrun."""
    if last_octet == FLAG:
        return FLAG_WORD, False
    if last_octet == ESCAPE:
        return FLAG_WORD, True
    return ABORT_WORD, True


def pack_words(stream, complete=True):
    """Stuffed stream into 16-byte words; the last partial word completed with flags.

    The block also completes a partial word that ends in a closing flag while
    its elastic store is low, which inserts flags between frames at times the
    specification leaves open. The model packs the stream densely instead, and
    its receiver, like any receiver, accepts any number of flags between frames.
    """
    words = [bytes(stream[index:index + WORD_BYTES]) for index in range(0, len(stream), WORD_BYTES)]
    if words and len(words[-1]) < WORD_BYTES and complete:
        words[-1] = words[-1] + bytes([FLAG] * (WORD_BYTES - len(words[-1])))
    return words


def east_port(words, frame_lengths, arrivals=None, configuration=None, start_rule=False):
    """Answers to back-to-back frames of the given request counts.

    words        stuffed words in store order
    arrivals     request index at which each word reaches the store (default: all at 0)
    configuration  {frame index: {register: value}} writes made before that frame's first request
    start_rule   release 1.1: a lone first word of a frame waits (start_held)
    Returns (answers, jc per frame, mapper).
    """
    arrivals = arrivals or [0] * len(words)
    state    = {"next": 0, "request": 0, "after_flag": True}

    def stored(index):
        return index < len(words) and arrivals[index] <= state["request"]

    def store():
        index = state["next"]
        if not stored(index):
            return None
        if start_rule and state["after_flag"] and not stored(index + 1) and FLAG not in words[index]:
            return None
        state["next"]      += 1
        state["after_flag"] = words[index][-1] == FLAG
        return words[index]

    def fill():
        index = state["next"]
        count = 0
        while index < len(words) and arrivals[index] <= state["request"]:
            count += 1
            index += 1
        return min(count, 256)

    mapper  = Mapper(store, fill)
    answers = []
    jcs     = []
    for frame, length in enumerate(frame_lengths):
        for name, value in (configuration or {}).get(frame, {}).items():
            mapper.rate.write(name, value)
        for position in range(length):
            answers.append(mapper.request(frame_start=position == 0))
            state["request"] += 1
            if position == 0:
                jcs.append(mapper.jc)
    return answers, jcs, mapper


# ============================================================================
# Receiver
# ============================================================================

class Receiver:
    """Descrambler, deframer and destuffer of the east port."""

    def __init__(self):
        self.descrambler = Scrambler(descramble=True)
        self.escaped     = False
        self.current     = bytearray()
        self.good        = []
        self.bad         = []
        self.aborts      = 0
        self.errors      = []

    def data_word(self, word):
        for octet in self.descrambler.word(word):
            self.octet(octet)

    def octet(self, octet):
        if octet == FLAG:
            if self.escaped:
                self.aborts  += 1
                self.current  = bytearray()
            elif self.current:
                if len(self.current) >= 4 and fcs_good(self.current):
                    self.good.append(bytes(self.current[:-4]))
                else:
                    self.bad.append(bytes(self.current))
                self.current = bytearray()
            self.escaped = False
            return
        if self.escaped:
            if octet not in (FLAG ^ ESCAPE_XOR, ESCAPE ^ ESCAPE_XOR):
                self.errors.append("escape followed by 0x%02X" % octet)
            self.current.append(octet ^ ESCAPE_XOR)
            self.escaped = False
        elif octet == ESCAPE:
            self.escaped = True
        else:
            self.current.append(octet)


def receive(answers, frame_lengths, cms, positions=952):
    """Receive answers of back-to-back frames, Cm of each frame given."""
    receiver = Receiver()
    index    = 0
    for frame, length in enumerate(frame_lengths):
        pattern = gmp_data_positions(cms[frame], positions)
        for position in range(length):
            word = answers[index]
            index += 1
            if position < positions and pattern[position]:
                receiver.data_word(word)
            elif word != ZERO_WORD:
                receiver.errors.append("stuff position %d of frame %d not zero" % (position, frame))
    return receiver


# ============================================================================
# Control-frame inserter, final revision
# ============================================================================

CONTROL_DATA           = 0x20
CONTROL_CONFIG         = 0x30
CONTROL_INTERVAL       = 0x31
CONTROL_STATUS         = 0x32
CONTROL_FRAMES         = 0x33
CONTROL_WORDS          = 16
CONTROL_CONFIG_RESET   = 0x00003F00
CONTROL_INTERVAL_RESET = 1125000
REQUESTED_BIT          = 1 << 0
CORE_RESET_BIT         = 1 << 1


def escape_count(octets):
    return sum(octet in (FLAG, ESCAPE) for octet in octets)


def client_split(data, eop, empty, escape_slots=16):
    """Split rule of the head scheduler for a client word."""
    if eop:
        expanded = 25 - empty + escape_count(data[:WORD_BYTES - empty])
    else:
        expanded = 16 + escape_count(data)
    return expanded > 16 + escape_slots


class ControlInserter:
    """Registers at 0x20 to 0x3F and the words of the control frame."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.data       = [0] * CONTROL_WORDS
        self.config     = CONTROL_CONFIG_RESET
        self.interval   = CONTROL_INTERVAL_RESET
        self.frames     = 0
        self.requested  = False
        self.core_reset = True

    @property
    def enable(self):
        return bool(self.config & 1)

    @property
    def length(self):
        # A LENGTH field of 0 reads back as written and gives a frame of 2 bytes
        return max((self.config >> 8) & 0x3F, 1) + 1

    def write(self, address, value):
        """Perform a write, and return True when it sets ENABLE from 0."""
        value &= 0xFFFFFFFF
        was_enabled = self.enable
        if CONTROL_DATA <= address < CONTROL_DATA + CONTROL_WORDS:
            self.data[address - CONTROL_DATA] = value
            self.config &= ~1
        elif address == CONTROL_CONFIG:
            self.config = value & 0x00003F01
            if self.core_reset:
                self.config &= ~1
        elif address == CONTROL_INTERVAL:
            self.interval = value
        elif address == CONTROL_STATUS:
            if value & CORE_RESET_BIT:
                self.core_reset = False
        elif address == CONTROL_FRAMES:
            self.frames = 0
        return self.enable and not was_enabled

    def read(self, address):
        if address == CONTROL_CONFIG:
            return self.config
        if address == CONTROL_INTERVAL:
            return self.interval
        if address == CONTROL_STATUS:
            return (REQUESTED_BIT if self.requested else 0) | (CORE_RESET_BIT if self.core_reset else 0)
        if address == CONTROL_FRAMES:
            return self.frames & 0xFFFFFFFF
        return 0

    def frame(self):
        buffer = b"".join(word.to_bytes(4, "little") for word in self.data)
        return buffer[:self.length]

    def cycles(self, escape_slots=16):
        """Issue-stage cycles of one control frame: a word, or None for a second half.

        A word is (data, sop, eop, empty). Every word but the last goes whole.
        The last word takes the client rule: two halves when r + c + 9 exceeds
        16 + escape_slots, c being its escape bytes, so a frame of W words
        takes W or W + 1 cycles.
        """
        frame  = self.frame()
        count  = (len(frame) + WORD_BYTES - 1) // WORD_BYTES
        result = []
        for index in range(count):
            chunk = frame[index * WORD_BYTES:(index + 1) * WORD_BYTES]
            empty = WORD_BYTES - len(chunk)
            last  = index == count - 1
            data  = chunk + bytes(empty)
            result.append((data, index == 0, last, empty))
            if last and client_split(data, True, empty, escape_slots):
                result.append(None)
        return result


def control_cycles(frame, escape_slots=16):
    """Issue-stage cycles N of a control frame with the given bytes."""
    words = (len(frame) + WORD_BYTES - 1) // WORD_BYTES
    last  = frame[WORD_BYTES * (words - 1):]
    empty = WORD_BYTES - len(last)
    return words + client_split(last + bytes(empty), True, empty, escape_slots)


class IssueStage:
    """Issue stage in front of the FCS unit in the final revision, one call per clk_core cycle.

    Whether the head could issue a client word in a cycle (front word, ingress
    credit and start rules) and whether the elastic store has 32 free words
    depend on pipeline timing that the specification leaves open, so the
    caller gives both for each cycle. Register writes to 0x20 to 0x3F are given
    in the cycle in which they reach the core.
    """

    def __init__(self, inserter, escape_slots=16):
        self.inserter     = inserter
        self.escape_slots = escape_slots
        self.in_packet    = False
        self.bubble       = False
        self.timer        = 0
        self.occupied     = deque()
        self.writes       = deque()
        self.performed    = []
        self.cycle_index  = 0

    def reset_core(self):
        """Core reset. A write not yet performed stays queued and is performed after it."""
        self.inserter.reset_core()
        self.in_packet = False
        self.bubble    = False
        self.timer     = 0
        self.occupied  = deque()

    def requested(self):
        return self.inserter.enable and self.timer == 0 and not self.occupied

    def cycle(self, client=None, control_credit=True, write=None):
        """Run one cycle. client is (data, sop, eop, empty, err) or None.

        Returns (issued, taken): issued is ("client" or "control", word) or
        None, and taken tells whether the client word was issued.
        """
        if write is not None:
            self.writes.append(write)
        requested = self.requested()
        self.inserter.requested = requested

        # Writes wait while a control frame occupies the stage
        performed = None
        if self.writes and not self.occupied:
            performed = self.writes.popleft()
            self.performed.append((self.cycle_index, performed))

        hold  = bool(self.occupied) or (requested and not self.in_packet)
        start = requested and not self.in_packet and not self.bubble and control_credit and performed is None

        issued = None
        taken  = False
        load   = False
        if start:
            self.occupied = deque(self.inserter.cycles(self.escape_slots))
        if self.occupied:
            entry = self.occupied.popleft()
            if entry is not None:
                issued = ("control", entry)
            if not self.occupied:
                load = True
                self.inserter.frames += 1
        elif self.bubble:
            self.bubble = False
        elif client is not None and not hold:
            data, sop, eop, empty, err = client
            issued = ("client", client)
            taken  = True
            self.in_packet = not eop
            self.bubble    = client_split(data, eop, empty, self.escape_slots)

        # Interval timer
        rise = False
        if performed is not None:
            rise = self.inserter.write(*performed)
        if load or rise:
            self.timer = self.inserter.interval
        elif self.timer > 0:
            self.timer -= 1

        self.cycle_index += 1
        return issued, taken

    def split_pending(self, kind):
        """Whether the word just issued goes to the stuffer as two halves."""
        if kind == "control":
            return bool(self.occupied) and self.occupied[0] is None
        return self.bubble


def run_issue(packets, inserter, cycles, head_ready=None, control_credit=None, writes=None,
              escape_slots=16, resets=()):
    """Frames in issue order from stored client packets and the inserter.

    packets         client packets (bytes, errored), all stored from cycle 0
    head_ready      cycle -> whether the head can issue its front word (default always)
    control_credit  cycle -> whether 32 elastic-store words are free (default always)
    writes          {cycle: (address, value)} writes reaching the core
    resets          cycles that begin with a core reset
    Returns (frames, log, stage): frames as (kind, bytes, errored), and the log
    as (cycle, kind, sop, eop) for every issued word. stage.segments holds
    the stuffed bytes that each cycle hands to the stuffer's accumulator.
    """
    queue = deque()
    for packet, errored in packets:
        for data, sop, eop, empty in packet_words(packet):
            queue.append((data, sop, eop, empty, errored and eop))

    stage    = IssueStage(inserter, escape_slots)
    frames   = []
    log      = []
    segments = []
    second   = b""
    current  = {"client": bytearray(), "control": bytearray()}
    for index in range(cycles):
        if index in resets:
            stage.reset_core()
            queue.clear()
            current = {"client": bytearray(), "control": bytearray()}
            second  = b""
        ready  = queue and (head_ready is None or head_ready(index))
        credit = control_credit is None or control_credit(index)
        client = queue[0] if ready else None
        issued, taken = stage.cycle(client, credit, (writes or {}).get(index))
        if taken:
            queue.popleft()
        segments.append(second)
        second = b""
        if issued is None:
            continue
        kind, word = issued
        data, sop, eop, empty = word[:4]
        log.append((index, kind, sop, eop))
        if sop:
            current[kind] = bytearray()
        octets = data[:WORD_BYTES - empty] if eop else data
        current[kind] += octets

        # Segments, the FCS and closing flag going with the last bytes
        tail = b""
        if eop:
            errored = kind == "client" and word[4]
            frames.append((kind, bytes(current[kind]), errored))
            tail = stuff_octets(fcs_octets(bytes(current[kind]), errored)) + bytes([FLAG])
        if stage.split_pending(kind):
            segments[-1] = stuff_octets(octets[:8])
            second       = stuff_octets(octets[8:]) + tail
        else:
            segments[-1] = stuff_octets(octets) + tail
    stage.segments = segments
    return frames, log, stage


# ============================================================================
# Accumulator and elastic store, fixed Cm
# ============================================================================

def accumulator_words(segments, below_low=True):
    """Elastic-store words written in each cycle for the given segments.

    The accumulator writes every whole word it holds, and completes with
    flags a partial word that ends in a closing flag while the store is below
    its low watermark, if it writes fewer than two words in that cycle.
    """
    residue   = bytearray()
    ends_flag = True
    writes    = []
    for segment in segments:
        if segment:
            ends_flag = segment[-1] == FLAG
        held    = residue + segment
        count   = len(held) // WORD_BYTES
        words   = [bytes(held[index * WORD_BYTES:(index + 1) * WORD_BYTES]) for index in range(count)]
        residue = held[count * WORD_BYTES:]
        if residue and ends_flag and below_low and count < 2:
            words.append(bytes(residue) + bytes([FLAG] * (WORD_BYTES - len(residue))))
            residue = bytearray()
        writes.append(words)
    return writes


def start_held(store, after_flag):
    """Whether the start rule of release 1.1 keeps the head word in the store.

    The head word starts a frame when the last word taken ended in a flag
    (after_flag, set after a core reset), so a flag in any of its bytes ends
    that frame. It waits while it is the only word stored and holds no flag.
    """
    return after_flag and len(store) == 1 and FLAG not in store[0]


def fixed_cm_answers(writes, start_rule=False, holds=None):
    """Words sent, before scrambling, when every position carries data and the framer requests in every cycle.

    The delay from the stuffer to the mapper's read is the same for every
    word, so only the order of writes and reads matters. A word written in a
    cycle is read from the next cycle on. start_rule selects release 1.1,
    and holds, when given, gets the store index of the head word at each
    position that finds it held. Returns (words, underruns).
    """
    store      = deque()
    last       = FLAG
    after_flag = True
    taken      = 0
    underruns  = 0
    sent       = []
    for words in writes:
        held = start_rule and start_held(store, after_flag)
        if store and not held:
            word       = store.popleft()
            after_flag = word[-1] == FLAG
            taken     += 1
        else:
            word, underrun = empty_store_word(last)
            underruns += underrun
            if held and holds is not None:
                holds.append(taken)
        last = word[-1]
        sent.append(word)
        store.extend(words)
    return sent, underruns


# ============================================================================
# Counters and ID
# ============================================================================

COUNTER_ADDRESSES = {
    "PACKETS":         0x10,
    "ERRORED_PACKETS": 0x11,
    "DROPPED_WORDS":   0x12,
    "UNDERRUNS":       0x13,
    "FRAME_ERRORS":    0x14,
}
COUNTER_ALL_ONES = 0xFFFFFFFF

# ID of each level, metal revision in bits 15 to 8 and revision in bits 7 to 0
BLOCK_IDS = {
    "base":  0x484D0001,
    "final": 0x484D0002,
    "metal": 0x484D0101,
}


class EventCounters:
    """The five event counters, one call of cycle() per clk_core cycle.

    A write to a counter's address clears it, whatever the data, and wins
    over an event in its cycle. A counter wraps at all ones, or on the metal
    level (stop set) stays there until a write or a core reset.
    """

    def __init__(self, stop=False):
        self.stop = stop
        self.reset_core()

    def reset_core(self):
        self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)

    def cycle(self, events=(), write=None):
        for name, address in COUNTER_ADDRESSES.items():
            if write == address:
                self.values[name] = 0
            elif name in events and not (self.stop and self.values[name] == COUNTER_ALL_ONES):
                self.values[name] = (self.values[name] + 1) & COUNTER_ALL_ONES

    def read(self, address):
        for name, counter_address in COUNTER_ADDRESSES.items():
            if address == counter_address:
                return self.values[name]
        return 0


def block_id(level):
    return BLOCK_IDS[level]
