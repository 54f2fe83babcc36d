# ============================================================================
# otuc.py : reference model of the OTUC lane and top
# ============================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------- frame geometry
WORD_BYTES = 16
ROW_WORDS = 239
FRAME_WORDS = 956
ROW_STARTS = (0, 239, 478, 717)
OTU_OH_BYTES = 14
LANES = 8
MULTIFRAME = 64
TRACE_BYTES = 64

FAS = (0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28)
BYTE_MFAS = 6
BYTE_TTI = 7
BYTE_BIP = 8
BYTE_STATUS = 9
BYTE_GCC0_HI = 10
BYTE_GCC0_LO = 11
BYTE_TAG = 14

BEI_BIAE = 0b1011
AIS_BYTE = 0xFF
LCK_BYTE = 0x55

RECEIVE = 0
TRANSMIT = 1

MASK32 = 0xFFFFFFFF


# ---------------------------------------------------------------- word access
def get_byte(word, index):
    return (word >> (8 * (WORD_BYTES - 1 - index))) & 0xFF


def set_byte(word, index, value):
    shift = 8 * (WORD_BYTES - 1 - index)
    return (word & ~(0xFF << shift)) | ((value & 0xFF) << shift)


def word_from_bytes(values):
    word = 0
    for value in values:
        word = (word << 8) | (value & 0xFF)
    return word


def is_row_start(index):
    return index % ROW_WORDS == 0


# ---------------------------------------------------------------- payload
# The bench carries the same hash, so both sides agree on every payload word.
def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def payload_word(direction, lane, frame, index):
    seed = (direction * 0x27D4EB2F + lane * 0x9E3779B1 + frame * 0x85EBCA77
            + index * 0xC2B2AE3D) & MASK32
    word = 0
    for chunk in range(4):
        word = (word << 32) | mix32(seed + chunk * 0x165667B1)
    return word


def rx_trace_byte(lane, index):
    return (0x41 + 32 * lane + 3 * index) & 0xFF


def tx_trace_byte(lane, index):
    return (0x80 + 16 * lane + 5 * index) & 0xFF


def rx_gcc0(lane, frame):
    return (((7 * frame + 29 * lane) & 0xFF) << 8) | ((13 * frame + 0x5A + lane) & 0xFF)


# ---------------------------------------------------------------- BIP-8
def bip_word(word, index):
    first = OTU_OH_BYTES if is_row_start(index) else 0
    parity = 0
    for position in range(first, WORD_BYTES):
        parity ^= get_byte(word, position)
    return parity


def bip_frame(words):
    parity = 0
    for index, word in enumerate(words):
        parity ^= bip_word(word, index)
    return parity


def popcount(value):
    return bin(value).count("1")


def bei_value(field_value):
    """Far-end errors that one received BEI field stands for."""
    return field_value if field_value <= 8 else 0


# ---------------------------------------------------------------- line source
@dataclass
class LineSource:
    """One lane of the received line, as the far end would send it."""
    lane: int
    mfas_base: int = 0
    trace: list = None
    bei: dict = field(default_factory=dict)
    bdi: dict = field(default_factory=dict)
    iae: dict = field(default_factory=dict)
    fas_errors: set = field(default_factory=set)
    payload_flips: dict = field(default_factory=dict)
    bip_masks: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.trace is None:
            self.trace = [rx_trace_byte(self.lane, index) for index in range(TRACE_BYTES)]
        self._bip = {}

    def mfas(self, frame):
        return (self.mfas_base + frame) & 0xFF

    def clean_word(self, frame, index):
        word = payload_word(RECEIVE, self.lane, frame, index)
        if index == 0:
            word = set_byte(word, BYTE_TAG, (frame >> 8) & 0xFF)
            word = set_byte(word, BYTE_TAG + 1, frame & 0xFF)
        return word

    def frame_bip(self, frame):
        if frame not in self._bip:
            words = [self.clean_word(frame, index) for index in range(FRAME_WORDS)]
            self._bip[frame] = bip_frame(words)
        return self._bip[frame]

    def overhead_word(self, frame):
        """Row 0 word 0 before any line error."""
        word = self.clean_word(frame, 0)
        mfas = self.mfas(frame)
        values = list(FAS) + [
            mfas,
            self.trace[mfas % TRACE_BYTES],
            self.frame_bip(frame - 2),
            (self.bei.get(frame, 0) << 4) | (self.bdi.get(frame, 0) << 3) | (self.iae.get(frame, 0) << 2),
            rx_gcc0(self.lane, frame) >> 8,
            rx_gcc0(self.lane, frame) & 0xFF,
            0x00,
            0x00,
        ]
        for position, value in enumerate(values):
            word = set_byte(word, position, value)
        return word

    def frame(self, frame):
        """The 956 words sent on the line, line errors included."""
        words = [self.overhead_word(frame)]
        words += [self.clean_word(frame, index) for index in range(1, FRAME_WORDS)]
        if frame in self.fas_errors:
            for position in range(len(FAS)):
                words[0] = set_byte(words[0], position, 0x00)
        if frame in self.bip_masks:
            value = get_byte(words[0], BYTE_BIP) ^ self.bip_masks[frame]
            words[0] = set_byte(words[0], BYTE_BIP, value)
        for bit in range(self.payload_flips.get(frame, 0)):
            # Distinct bit positions in distinct payload words, one BIP error each
            index = 10 + 17 * bit
            words[index] ^= 1 << (8 * (bit % WORD_BYTES) + bit)
        return words


# ---------------------------------------------------------------- lane receive
@dataclass
class ReceiveCounters:
    bip_errors: int = 0
    bei: int = 0
    biae: int = 0
    oof: int = 0
    frames: int = 0


class LaneReceiver:
    """Frame-level receive side: framing, SM checks, counters and trace."""

    OOF_MISSES = 5
    IN_FRAME_HITS = 2

    def __init__(self, lof_frames=2580, expected_trace=None, tim_enable=False):
        self.lof_frames = lof_frames
        self.expected_trace = expected_trace or [0] * TRACE_BYTES
        self.tim_enable = tim_enable
        self.in_frame = False
        self.lof = False
        self.hits = 0
        self.misses = 0
        self.oof_frames = 0
        self.in_frames = 0
        self.counters = ReceiveCounters()
        self.last_mfas = None
        self.mfas_error = False
        self.bip_pending = []
        self.last_status = 0
        self.candidate = [0] * TRACE_BYTES
        self.previous_candidate = None
        self.same_count = 0
        self.accepted = [0] * TRACE_BYTES
        self.accepted_changes = 0
        self.gcc0 = []
        self.bei_returned = 0

    @property
    def tim(self):
        return self.tim_enable and self.accepted != self.expected_trace

    def receive(self, words):
        """Take one frame of line words (word 0 first)."""
        head = words[0]
        fas_ok = tuple(get_byte(head, position) for position in range(len(FAS))) == FAS

        if self.in_frame:
            self.misses = 0 if fas_ok else self.misses + 1
            if self.misses >= self.OOF_MISSES:
                self.in_frame = False
                self.counters.oof += 1
                self.hits = 0
                self.bip_pending = []
        else:
            self.hits = self.hits + 1 if fas_ok else 0
            if self.hits >= self.IN_FRAME_HITS:
                self.in_frame = True
                self.misses = 0
                self.oof_frames = 0
                self.in_frames = 0

        if not self.in_frame:
            self.oof_frames += 1
            if self.oof_frames >= self.lof_frames:
                self.lof = True
            self.last_mfas = None
            return

        # LOF clears after as many frame periods in frame as it took to raise
        self.in_frames += 1
        if self.in_frames >= self.lof_frames:
            self.lof = False

        self.counters.frames += 1
        mfas = get_byte(head, BYTE_MFAS)
        self.mfas_error = self.last_mfas is not None and mfas != ((self.last_mfas + 1) & 0xFF)
        self.last_mfas = mfas

        # SM BIP-8 of frame i arrives in frame i+2
        if len(self.bip_pending) == 2:
            errors = popcount(self.bip_pending.pop(0) ^ get_byte(head, BYTE_BIP))
            self.counters.bip_errors += errors
            self.bei_returned += errors
        self.bip_pending.append(bip_frame(words))

        status = get_byte(head, BYTE_STATUS)
        self.last_status = status
        bei = status >> 4
        if bei == BEI_BIAE:
            self.counters.biae += 1
        else:
            self.counters.bei += bei_value(bei)

        self.gcc0.append((get_byte(head, BYTE_GCC0_HI) << 8) | get_byte(head, BYTE_GCC0_LO))
        self._trace(mfas, get_byte(head, BYTE_TTI))

    def _trace(self, mfas, tti):
        self.candidate[mfas % TRACE_BYTES] = tti
        if mfas % MULTIFRAME != MULTIFRAME - 1:
            return
        if self.candidate == self.previous_candidate:
            self.same_count += 1
        else:
            self.same_count = 1
        self.previous_candidate = list(self.candidate)
        if self.same_count >= 3 and self.accepted != self.candidate:
            self.accepted = list(self.candidate)
            self.accepted_changes += 1

    def read_counter(self, name):
        value = getattr(self.counters, name)
        setattr(self.counters, name, 0)
        return min(value, MASK32)


# ---------------------------------------------------------------- lane transmit
class LaneTransmitter:
    """Frame-level transmit side: overhead regeneration over framer frames."""

    IAE_FRAMES = 16

    def __init__(self, lane, trace=None):
        self.lane = lane
        self.trace = trace or [tx_trace_byte(lane, index) for index in range(TRACE_BYTES)]
        self.sent_bip = []
        self.bei_accumulator = 0
        self.iae_frames = 0
        self.mfas = None
        self.mfas_errors = 0

    def realign(self):
        self.iae_frames = self.IAE_FRAMES

    def add_receive_errors(self, count):
        self.bei_accumulator += count

    def send(self, words, gcc0=0x0000, ais=False, lck=False, bdi=False, biae=False,
             iae_force=False, bip_invert=False):
        """Take one framer frame and give the line frame."""
        framer_mfas = get_byte(words[0], BYTE_MFAS)
        if self.mfas is not None and framer_mfas != ((self.mfas + 1) & 0xFF):
            self.mfas_errors += 1
        self.mfas = framer_mfas

        fill = AIS_BYTE if ais else LCK_BYTE if lck else None
        line = []
        for index, word in enumerate(words):
            if fill is not None:
                first = OTU_OH_BYTES if index == 0 else 0
                for position in range(first, WORD_BYTES):
                    word = set_byte(word, position, fill)
            line.append(word)

        if biae:
            bei = BEI_BIAE
        else:
            bei = min(self.bei_accumulator, 8)
            self.bei_accumulator -= bei
        iae = iae_force or self.iae_frames > 0
        self.iae_frames = max(self.iae_frames - 1, 0)

        bip = self.sent_bip[-2] if len(self.sent_bip) >= 2 else None
        values = list(FAS) + [
            framer_mfas,
            self.trace[framer_mfas % TRACE_BYTES],
            0 if bip is None else bip ^ (0xFF if bip_invert else 0x00),
            (bei << 4) | (int(bdi) << 3) | (int(iae) << 2),
            gcc0 >> 8,
            gcc0 & 0xFF,
        ]
        head = line[0]
        for position, value in enumerate(values):
            head = set_byte(head, position, value)
        line[0] = head

        self.sent_bip.append(bip_frame(line))
        return line


# ---------------------------------------------------------------- framer source
def framer_word(lane, frame, index, mfas_base):
    """Word that the ODUCn framer hands to lane k of the transmit port."""
    word = payload_word(TRANSMIT, lane, frame, index)
    if index == 0:
        word = set_byte(word, BYTE_MFAS, mfas_base + frame)
        word = set_byte(word, BYTE_TAG, (frame >> 8) & 0xFF)
        word = set_byte(word, BYTE_TAG + 1, frame & 0xFF)
    return word


def framer_frame(lane, frame, mfas_base):
    return [framer_word(lane, frame, index, mfas_base) for index in range(FRAME_WORDS)]


# ---------------------------------------------------------------- top: GCC0 rings
class GccRing:
    """Extract or insert ring of one lane: 64 entries, counts modulo 128."""

    ENTRIES = 64

    def __init__(self):
        self.write_count = 0
        self.read_count = 0
        self.entries = [0] * self.ENTRIES

    def level(self):
        return (self.write_count - self.read_count) & 0x7F

    def push(self, value):
        """Extract side: False when the ring is full and the bytes are dropped."""
        if self.level() == self.ENTRIES:
            return False
        self.entries[self.write_count % self.ENTRIES] = value
        self.write_count = (self.write_count + 1) & 0x7F
        return True

    def pop(self):
        """Insert side: None when the ring is empty and 0x0000 is sent."""
        if self.level() == 0:
            return None
        value = self.entries[self.read_count % self.ENTRIES]
        self.read_count = (self.read_count + 1) & 0x7F
        return value


# ---------------------------------------------------------------- top: trace memory address
def trace_address(lane, kind, byte_index):
    """APB byte address and bit offset of one trace byte (kind 0..3)."""
    row = 8 * lane + 2 * kind + byte_index // 32
    bit = 8 * (byte_index % 32)
    return 0x9000 + (row << 5) + 4 * (bit // 32), bit % 32


def gcc0_address(base, lane, entry):
    """APB byte address and bit offset of one GCC0 ring entry."""
    return base + 4 * (32 * lane + entry // 2), 16 * (entry % 2)
