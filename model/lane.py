"""Lane scrambler, frame and segment formats, lane framer and far-end receiver."""

from collections import deque
from dataclasses import dataclass

import rs

IDLE = 0xFF
FRAME_MARKER = 0x25
TUNNEL_SOURCE = 7
FRAME_BYTES = rs.CODEWORD_BYTES
SCRAMBLED_BYTES = rs.MESSAGE_BYTES
HEADER_BYTES = 4
PAYLOAD_BYTES = SCRAMBLED_BYTES - HEADER_BYTES
LANE_WORD_BYTES = 5
MAX_SEGMENT_DATA = 64
SEEDS = (0xACE1, 0x1D0F)

FLAG_CRC = 1
FLAG_ECC_CORRECTED = 2
FLAG_MISMATCH = 4


# scrambler keystream
def keystream(lane, count=SCRAMBLED_BYTES):
    state = SEEDS[lane]
    stream = bytearray()
    for _ in range(count):
        byte = 0
        for bit in range(8):
            byte |= (state & 1) << bit
            feedback = (state ^ state >> 2 ^ state >> 3 ^ state >> 5) & 1
            state = state >> 1 | feedback << 15
        stream.append(byte)
    return bytes(stream)


_KEYSTREAMS = (keystream(0), keystream(1))


def scramble(message, lane, enable=True):
    if not enable:
        return bytes(message)
    return bytes(byte ^ key for byte, key in zip(message, _KEYSTREAMS[lane]))


# frame header
@dataclass(frozen=True)
class FrameHeader:
    number: int
    offset: int
    written: int
    read: int
    lane: int
    marker: int = FRAME_MARKER

    def to_bytes(self):
        counts = (self.written & 0xF) << 4 | self.read & 0xF
        return bytes((self.number & 0xFF, self.offset, counts, (self.lane & 1) << 7 | self.marker & 0x7F))

    @classmethod
    def from_bytes(cls, data):
        return cls(data[0], data[1], data[2] >> 4, data[2] & 0xF, data[3] >> 7, data[3] & 0x7F)


# segment header
@dataclass(frozen=True)
class Segment:
    source: int
    first: bool
    last: bool
    sequence: int
    data: bytes
    flags: int = 0

    def to_bytes(self):
        if not 1 <= len(self.data) <= MAX_SEGMENT_DATA:
            raise ValueError(f"segment data must be 1 to {MAX_SEGMENT_DATA} bytes")
        control = self.source | self.first << 3 | self.last << 4
        return bytes((control, self.sequence & 0xFF, len(self.data) - 1, self.flags)) + self.data

    @classmethod
    def from_bytes(cls, data):
        control, sequence, length, flags = data[:4]
        if control & 0xE0 or length & 0xC0 or flags & 0xF8:
            raise ValueError(f"reserved segment header bits set: {bytes(data[:4]).hex()}")
        if len(data) != HEADER_BYTES + length + 1:
            raise ValueError("segment length disagrees with its header")
        return cls(control & 7, bool(control & 8), bool(control & 16), sequence,
                   bytes(data[4:]), flags)


def segment_length(header):
    return HEADER_BYTES + (header[2] & 0x3F) + 1


def packet_segments(stored, source, sequence, flags=0):
    """Cut a stored packet into segments, sequence numbers counting from `sequence`."""
    segments = []
    for start in range(0, len(stored), MAX_SEGMENT_DATA):
        segments.append(Segment(source, start == 0, start + MAX_SEGMENT_DATA >= len(stored),
                                (sequence + len(segments)) & 0xFF,
                                bytes(stored[start:start + MAX_SEGMENT_DATA]), flags))
    return segments


def tunnel_segment(responses, sequence):
    if not 1 <= len(responses) <= 8:
        raise ValueError("a tunnel segment carries 1 to 8 responses")
    data = b"".join(response.to_bytes(4, "little") for response in responses)
    return Segment(TUNNEL_SOURCE, True, True, sequence & 0xFF, data)


# frames and lane words
def build_frame(header, payload, lane, scramble_enable=True):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError(f"payload must be {PAYLOAD_BYTES} bytes")
    message = scramble(header.to_bytes() + bytes(payload), lane, scramble_enable)
    return rs.encode(message)


def open_frame(frame, lane, scramble_enable=True):
    """Return (header, payload), or None when the codeword check fails."""
    if not rs.is_codeword(frame):
        return None
    message = scramble(frame[:SCRAMBLED_BYTES], lane, scramble_enable)
    return FrameHeader.from_bytes(message[:HEADER_BYTES]), message[HEADER_BYTES:]


def lane_words(frame):
    return [int.from_bytes(frame[start:start + LANE_WORD_BYTES], "little")
            for start in range(0, FRAME_BYTES, LANE_WORD_BYTES)]


def frame_from_words(words):
    return b"".join(word.to_bytes(LANE_WORD_BYTES, "little") for word in words)


class LaneFramer:
    """Places queued segments and idle bytes into the frames of one lane."""

    def __init__(self, lane, scramble_enable=True):
        self.lane = lane
        self.scramble_enable = scramble_enable
        self.number = 0
        # each queued byte with the bytes left in its segment (0 for idle) and whether it opens it
        self.queue = deque()
        self.words = deque()

    def add_idle(self, count):
        self.queue.extend((IDLE, 0, False) for _ in range(count))

    def add_segment(self, segment):
        data = segment.to_bytes() if isinstance(segment, Segment) else bytes(segment)
        self.queue.extend((byte, len(data) - index, index == 0) for index, byte in enumerate(data))

    def next_frame(self, written=0, read=0):
        """Next frame; written and read are the command FIFO's counts for the header."""
        offset = 0
        if self.queue:
            _, left, opens = self.queue[0]
            if left and not opens:
                offset = left
        payload = bytearray()
        while len(payload) < PAYLOAD_BYTES:
            payload.append(self.queue.popleft()[0] if self.queue else IDLE)
        header = FrameHeader(self.number, offset, written, read, self.lane)
        self.number = (self.number + 1) & 0xFF
        return build_frame(header, payload, self.lane, self.scramble_enable)

    def next_word(self, written=0, read=0):
        """One lane word a cycle; the scrambler setting and the counts are taken at byte 0 of each frame."""
        if not self.words:
            self.words.extend(lane_words(self.next_frame(written, read)))
        return self.words.popleft()


class LaneReceiver:
    """Far end of one lane: checks frames, finds segments and resynchronizes."""

    def __init__(self, lane, scramble_enable=True):
        self.lane = lane
        self.scramble_enable = scramble_enable
        self.in_place = False
        self.partial = bytearray()
        self.errors = []
        self.headers = []

    def receive(self, frame):
        opened = open_frame(frame, self.lane, self.scramble_enable)
        if opened is None:
            self.errors.append("codeword check failed")
            self.in_place = False
            self.partial.clear()
            return []
        header, payload = opened
        self.headers.append(header)
        if header.marker != FRAME_MARKER or header.lane != self.lane:
            self.errors.append(f"frame {header.number}: bad marker or lane")

        # resynchronize from the offset, or check it
        start = 0
        if not self.in_place:
            start = header.offset
            self.in_place = True
        elif len(self.partial) not in (1, 2):
            # A running segment with one or two header bytes in hand has no known length yet, so it is skipped here.
            running_in = segment_length(self.partial) - len(self.partial) if self.partial else 0
            if header.offset != running_in:
                self.errors.append(f"frame {header.number}: offset {header.offset}, expected {running_in}")

        segments = []
        for byte in payload[start:]:
            if not self.partial and byte == IDLE:
                continue
            self.partial.append(byte)
            if len(self.partial) >= 3 and len(self.partial) == segment_length(self.partial):
                try:
                    segments.append(Segment.from_bytes(self.partial))
                except ValueError as error:
                    self.errors.append(f"frame {header.number}: {error}")
                self.partial.clear()
        return segments
