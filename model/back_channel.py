"""Back-channel command frames, their CRC-8 and the receiver with its command FIFO."""

from collections import deque

SYNC = 0xD5
FIFO_ENTRIES = 8
FRAME_NIBBLES = 12
COUNT_MODULO = 16


def crc8(data, crc=0):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc << 1 ^ (0x07 if crc & 0x80 else 0)) & 0xFF
    return crc


def command_nibbles(word, crc=None):
    """Twelve nibbles of one frame, low nibble of each byte first."""
    if crc is None:
        crc = crc8(word.to_bytes(4, "little"))
    value = SYNC | word << 8 | crc << 40
    return [value >> 4 * index & 0xF for index in range(FRAME_NIBBLES)]


class BackChannelReceiver:
    def __init__(self):
        self.fifo = deque()
        self.crc_errors = 0
        self.command_drops = 0
        # commands written into and read out of the FIFO, as sent in the frame header
        self.written = 0
        self.read = 0
        self.window = deque(maxlen=FRAME_NIBBLES)
        # valid nibbles since the last frame, held once past a full window; None until the first frame
        self.since_frame = None

    def bc_reset(self):
        # The FIFO is flushed and a cut frame is lost, but the counters clear only with the core.
        # Flushed commands count as read, so the far end's count of unread commands stays right.
        self.read = (self.read + len(self.fifo)) % COUNT_MODULO
        self.fifo.clear()
        self.window.clear()
        self.since_frame = None

    @property
    def free(self):
        return FIFO_ENTRIES - len(self.fifo)

    def read_command(self):
        self.read = (self.read + 1) % COUNT_MODULO
        return self.fifo.popleft()

    def nibble(self, value, valid=True):
        if not valid:
            return
        self.window.append(value & 0xF)
        if self.since_frame is not None:
            self.since_frame = min(self.since_frame + 1, FRAME_NIBBLES + 1)

        # window check
        if len(self.window) < FRAME_NIBBLES or self.window[0] != SYNC & 0xF or self.window[1] != SYNC >> 4:
            return
        bits = sum(nibble << 4 * index for index, nibble in enumerate(self.window))
        word, crc = bits >> 8 & 0xFFFFFFFF, bits >> 40
        if crc8(word.to_bytes(4, "little")) != crc:
            # Only the first full window after a frame is counted, so nothing is counted before the
            # first frame after a reset. A failed window is not cleared.
            if self.since_frame == FRAME_NIBBLES:
                self.crc_errors = (self.crc_errors + 1) & 0xFFFF
            return

        # frame found
        self.window.clear()
        self.since_frame = 0
        if len(self.fifo) == FIFO_ENTRIES:
            self.command_drops = (self.command_drops + 1) & 0xFFFF
        else:
            self.fifo.append(word)
            self.written = (self.written + 1) % COUNT_MODULO

    def feed(self, nibbles):
        for value in nibbles:
            self.nibble(value)
