"""Back-channel command frames, their CRC-8 and the receiver with its command FIFO."""

from collections import deque

SYNC = 0xD5
FIFO_ENTRIES = 8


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
    return [value >> 4 * index & 0xF for index in range(12)]


class BackChannelReceiver:
    def __init__(self):
        self.fifo = deque()
        self.crc_errors = 0
        self.command_drops = 0
        self.previous = None
        self.frame = None

    def bc_reset(self):
        # the FIFO is flushed and a cut frame is lost, but the counters clear only with the core
        self.fifo.clear()
        self.previous = None
        self.frame = None

    @property
    def free(self):
        return FIFO_ENTRIES - len(self.fifo)

    def nibble(self, value, valid=True):
        if not valid:
            return

        # sync hunt
        if self.frame is None:
            if self.previous == SYNC & 0xF and value == SYNC >> 4:
                self.frame = []
                self.previous = None
            else:
                self.previous = value
            return

        self.frame.append(value)
        if len(self.frame) < 10:
            return
        bits = sum(nibble << 4 * index for index, nibble in enumerate(self.frame))
        self.frame = None
        word, crc = bits & 0xFFFFFFFF, bits >> 32
        if crc8(word.to_bytes(4, "little")) != crc:
            self.crc_errors = (self.crc_errors + 1) & 0xFFFF
        elif len(self.fifo) == FIFO_ENTRIES:
            self.command_drops = (self.command_drops + 1) & 0xFFFF
        else:
            self.fifo.append(word)

    def feed(self, nibbles):
        for value in nibbles:
            self.nibble(value)
