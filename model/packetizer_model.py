"""Reference model of the video link packetizer."""

import os
import sys
from dataclasses import dataclass

# The sibling modules are imported by name, so this folder must be on the path
# when the model is loaded from a file path rather than run from here.
_HERE = os.path.dirname(os.path.abspath(__file__))
if _HERE not in sys.path:
    sys.path.insert(0, _HERE)

from back_channel import BackChannelReceiver, command_nibbles, crc8  # noqa: E402
from csi2 import (CLEAN, CORRECTED, ECC_SYNDROMES, UNCORRECTABLE, check_header, crc16,  # noqa: E402
                  header_bytes, header_ecc, long_packet, pack_words, short_packet, unpack_words)
from lane import (FLAG_CRC, FLAG_ECC_CORRECTED, FLAG_MISMATCH, IDLE, TUNNEL_SOURCE,  # noqa: E402
                  FrameHeader, LaneFramer, LaneReceiver, Segment, build_frame, frame_from_words,
                  keystream, lane_words, open_frame, packet_segments, scramble, tunnel_segment)
from rs import encode as rs_encode, is_codeword, parity as rs_parity, syndromes  # noqa: E402
from scheduler import Scheduler, quanta_from_weights  # noqa: E402

STREAMS = 3
MAX_WORD_COUNT = 4088
SHORT_PACKET_TYPES = 0x10

# Register bits of streams that are not built read zero, so their reset values are zero too.
STREAM_ENABLES = (1 << STREAMS) - 1
DEFAULT_WEIGHTS = sum(4 << 8 * stream for stream in range(min(STREAMS, 4)))


@dataclass(frozen=True)
class Config:
    """Core copy of the configuration registers, and the revision of the block: 0 for the base,
    1 for packetizer_eco1 (ECO 1) and 2 for packetizer_eco2 (ECO 1 and ECO 2)."""
    control: int = 0x00001300 | STREAM_ENABLES
    vc_map: int = 0x00000688
    weight_a: int = DEFAULT_WEIGHTS
    weight_b: int = 0x00000400 | (4 if STREAMS > 4 else 0)
    ingress_control: int = 0
    streams: int = STREAMS
    revision: int = 0

    def weight(self, stream):
        return (self.weight_a >> 8 * stream if stream < 4 else self.weight_b) & 0xFF

    def stream_on(self, stream):
        return stream < self.streams and bool(self.control >> stream & 1) and self.weight(stream) != 0

    def stream_of_vc(self, vc):
        return self.vc_map >> 3 * vc & 7

    @property
    def tunnel_weight(self):
        return self.weight_b >> 8 & 0xFF

    @property
    def drop_corrected(self):
        return bool(self.ingress_control & 2)

    @property
    def drop_crc(self):
        # Bit 0 is reserved before ECO 2, so a write of it never reaches the core copy.
        return self.revision >= 2 and bool(self.ingress_control & 1)

    @property
    def tunnel_wait_limit(self):
        return self.revision >= 1

    @property
    def scramble(self):
        return bool(self.control >> 12 & 1)

    def lane_enabled(self, lane):
        return bool(self.control >> 8 + lane & 1)

    def scheduler(self):
        quanta = quanta_from_weights([self.weight(stream) for stream in range(self.streams)],
                                     [self.control >> stream & 1 for stream in range(self.streams)],
                                     self.tunnel_weight)
        return Scheduler(quanta, self.tunnel_wait_limit)


@dataclass(frozen=True)
class IngressResult:
    stream: int | None
    stored: bytes
    flags: int
    counters: tuple


def ingress(received, config=Config(), later=()):
    """Outcome of one received packet given as bytes; see ingress_words."""
    if len(received) < 4:
        # The header is bytes 0 to 3 of the first word whatever csi_keep says, so such a packet needs its words.
        raise ValueError("a packet shorter than its header must be given as words")
    return ingress_words(pack_words(received), config, later)


def ingress_words(words, config=Config(), later=()):
    """Outcome of one packet of (csi_data, csi_keep, csi_last) words: stream (None when dropped),
    stored bytes, flags, counters. config is the core copy at the header word, and later holds it
    for each following word as that word is taken, the last entry standing for the rest. The
    commit, one cycle after the last word, counts as one more step."""
    received = unpack_words(words)
    first = words[0][0].to_bytes(8, "little")
    ecc_class, header = check_header(first[0] | first[1] << 8 | first[2] << 16, first[3])

    # header decisions
    if ecc_class == UNCORRECTABLE:
        return IngressResult(None, b"", 0, ("DROP_ECC",))
    corrected = ecc_class == CORRECTED
    # A corrected header is counted even when its packet is dropped later for another reason.
    counters = ["ECC_CORRECTED"] if corrected else []

    def dropped(reason):
        return IngressResult(None, b"", 0, tuple(counters + [reason]))

    if corrected and config.drop_corrected:
        return dropped("DROP_ECC")
    stream = config.stream_of_vc(header >> 6 & 3)
    if not config.stream_on(stream):
        return dropped("DROP_STREAM_OFF")
    data_type, word_count = header & 0x3F, header >> 8
    long = data_type >= SHORT_PACKET_TYPES
    if long and word_count > MAX_WORD_COUNT:
        return dropped("DROP_OVERSIZE")
    expected = word_count + 6 if long else 4

    # later words, in table order at each word
    needed = -(-expected // 8) if long else len(words)
    for index in range(1, len(words)):
        if index >= needed:
            return dropped("DROP_OVERSIZE")
        setting = later[min(index, len(later)) - 1] if later else config
        if not setting.stream_on(stream):
            return dropped("DROP_STREAM_OFF")

    # stored packet and its flags
    stored = header_bytes(header) + (bytes(received[4:]) if long else b"")
    flags = FLAG_ECC_CORRECTED if corrected else 0
    if len(received) != expected:
        flags |= FLAG_MISMATCH
    if long:
        # A long packet too short to hold a CRC is flagged as failing it.
        if len(received) < 6 or crc16(received[4:-2]) != received[-2] | received[-1] << 8:
            flags |= FLAG_CRC
    if flags & FLAG_MISMATCH:
        counters.append("LENGTH_MISMATCH")
    if flags & FLAG_CRC:
        counters.append("CRC_ERRORS")

    # ECO 2 drops at the commit, with the setting of that cycle, and counts as for a stored packet
    commit = later[min(len(words), len(later)) - 1] if later else config
    if flags & FLAG_CRC and commit.drop_crc:
        return IngressResult(None, b"", 0, tuple(counters))
    counters.append(f"STREAM{stream}_PACKETS")
    return IngressResult(stream, stored, flags, tuple(counters))


__all__ = [
    "BackChannelReceiver", "command_nibbles", "crc8",
    "CLEAN", "CORRECTED", "ECC_SYNDROMES", "UNCORRECTABLE", "check_header", "crc16", "header_bytes", "header_ecc",
    "long_packet", "pack_words", "short_packet", "unpack_words",
    "FLAG_CRC", "FLAG_ECC_CORRECTED", "FLAG_MISMATCH", "IDLE", "TUNNEL_SOURCE", "FrameHeader",
    "LaneFramer", "LaneReceiver", "Segment", "build_frame", "frame_from_words", "keystream",
    "lane_words", "open_frame", "packet_segments", "scramble", "tunnel_segment",
    "rs_encode", "is_codeword", "rs_parity", "syndromes",
    "Scheduler", "quanta_from_weights",
    "Config", "IngressResult", "ingress", "ingress_words", "STREAMS", "MAX_WORD_COUNT",
]
