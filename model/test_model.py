"""Unit tests of the packetizer reference model."""

import os
import random
import re
import tempfile
import unittest

import gen_cases
import packetizer_model as model
from lane import PAYLOAD_BYTES

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
CASES = os.path.join(ROOT, "tests", "cases")
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
CSI2_EXAMPLE_1 = bytes.fromhex("FF 00 00 02 B9 DC F3 72 BB D4 B8 5A C8 75 C2 7C 81 F8 05 DF FF 00 00 01")
CSI2_EXAMPLE_2 = bytes.fromhex("FF 00 00 00 1E F0 1E C7 4F 82 78 C5 82 E0 8C 70 D2 3C 78 E9 FF 00 00 01")
RAW12_LINE = 0x2C | 2880 << 8


class ReedSolomonTest(unittest.TestCase):
    def setUp(self):
        self.codeword = bytearray(model.rs_encode(random.Random(7).randbytes(239)))

    def test_codeword_syndromes_zero(self):
        self.assertEqual(model.syndromes(self.codeword), [0] * 16)
        self.assertTrue(model.is_codeword(self.codeword))

    def test_corrupted_codeword_syndromes_nonzero(self):
        self.codeword[250] ^= 0x10
        self.assertTrue(all(model.syndromes(self.codeword)))
        self.assertFalse(model.is_codeword(self.codeword))


class Crc16Test(unittest.TestCase):
    def test_specification_examples(self):
        self.assertEqual(model.crc16(CSI2_EXAMPLE_1), 0x00F0)
        self.assertEqual(model.crc16(CSI2_EXAMPLE_2), 0xE569)


class HeaderEccTest(unittest.TestCase):
    headers = (RAW12_LINE, 0x37 | 0x01F0 << 8, 0x00 | 0x0001 << 8, 0xFFFFFF)

    def test_every_single_bit_error_corrected(self):
        for header in self.headers:
            ecc = model.header_ecc(header)
            self.assertEqual(model.check_header(header, ecc), (model.CLEAN, header))
            for bit in range(24):
                self.assertEqual(model.check_header(header ^ 1 << bit, ecc), (model.CORRECTED, header))
            for bit in range(6):
                self.assertEqual(model.check_header(header, ecc ^ 1 << bit), (model.CORRECTED, header))

    def test_two_bit_error_flagged(self):
        ecc = model.header_ecc(RAW12_LINE)
        received = RAW12_LINE ^ 0xC00000
        self.assertEqual(received >> 8, 0xCB40)
        self.assertEqual(model.check_header(received, ecc), (model.UNCORRECTABLE, received))


class ScramblerTest(unittest.TestCase):
    def test_start_values(self):
        self.assertEqual(model.keystream(0)[:2], bytes((0xE1, 0xAC)))
        self.assertEqual(model.keystream(1)[:2], bytes((0x0F, 0x1D)))
        self.assertEqual(len(model.keystream(0)), 239)

    def test_maximal_length(self):
        state, period = 0xACE1, 0
        while True:
            feedback = (state ^ state >> 2 ^ state >> 3 ^ state >> 5) & 1
            state = state >> 1 | feedback << 15
            period += 1
            if state == 0xACE1:
                break
        self.assertEqual(period, 65535)


class SchedulerTest(unittest.TestCase):
    def test_hand_worked_grants(self):
        # weights 1, 4, 4, 4 and tunnel 4 give quanta 16, 64, 64, 64 and 64
        scheduler = model.Scheduler([16, 64, 64, 64, 64])
        steps = [
            ({0: 68, 1: 68}, {0: 68, 1: 68}, None, None, (0, 1), {0: -52, 1: -4, 2: 64, 3: 64, 7: 64}),
            ({0: 68, 1: 68}, {0: 68, 1: 20}, None, None, (1, 1), {0: -20, 1: 36, 2: 64, 3: 64, 7: 64}),
            ({0: 68, 7: 12}, None, {0, 1, 7}, None, (7, None), {0: -20, 1: 36, 2: 64, 3: 64, 7: 52}),
            ({0: 68}, {0: 68}, None, None, (None, 0), {0: -56, 1: 64, 2: 64, 3: 64, 7: 64}),
            ({0: 68, 1: 68}, {0: 68}, None, {0, 1}, (1, None), {0: -40, 1: 60, 2: 64, 3: 64, 7: 64}),
        ]
        for cycle, (lane0, lane1, waiting0, waiting1, grants, credits) in enumerate(steps, 1):
            with self.subTest(cycle=cycle):
                self.assertEqual(scheduler.cycle(lane0, lane1, waiting0, waiting1), grants)
                self.assertEqual(scheduler.credits, credits)
        self.assertEqual(scheduler.refills, 6)

    def test_quanta_from_registers(self):
        scheduler = model.Config().scheduler()
        self.assertEqual(scheduler.quanta, {**{stream: 64 for stream in range(model.STREAMS)}, 7: 64})
        self.assertEqual((scheduler.pointer, set(scheduler.credits.values())), (0, {0}))

        # weight 0, an enable bit clear and a tunnel weight of 0 all give 16
        config = model.Config(control=0x130D, weight_a=0x04000304, weight_b=0, streams=4)
        self.assertEqual(config.scheduler().quanta, {0: 64, 1: 16, 2: 16, 3: 64, 7: 16})
        self.assertEqual([config.stream_on(stream) for stream in range(5)], [True, False, False, True, False])

        # built streams only; stream 3 is off while not built, whatever its bits say
        config = model.Config(control=0x130D, weight_a=0x04000304, weight_b=0)
        self.assertEqual(config.scheduler().quanta,
                         {**{stream: (64 if stream in (0, 3) else 16) for stream in range(model.STREAMS)}, 7: 16})
        self.assertEqual([config.stream_on(stream) for stream in range(5)],
                         [stream < model.STREAMS and stream in (0, 3) for stream in range(5)])

    def test_credit_saturates(self):
        scheduler = model.Scheduler([16, 4080, 64, 64, 64])
        self.assertEqual(scheduler.decide({0: 68}, {0, 1}), 0)
        self.assertEqual(scheduler.decide({0: 68}, {0, 1}), None)
        self.assertEqual(scheduler.credits[1], 4095)


class RegisterResetTest(unittest.TestCase):
    fields = {"CONTROL": "control", "VC_MAP": "vc_map", "WEIGHT_A": "weight_a", "WEIGHT_B": "weight_b",
              "INGRESS_CONTROL": "ingress_control"}

    def test_core_copy_matches_register_table(self):
        with open(INTERFACE, encoding="utf-8") as handle:
            text = handle.read()
        rows = re.findall(r"^   \* - 0x[0-9A-F]+\n     - ``(\w+)``\n     - \w+\n     - (0x[0-9A-F]{8})$",
                          text, re.MULTILINE)
        resets = {name: int(value, 16) for name, value in rows}
        config = model.Config()
        for name, field in self.fields.items():
            with self.subTest(register=name):
                self.assertIn(name, resets)
                self.assertEqual(getattr(config, field), resets[name])

        # the table is written for the built stream count, and names the last built counter
        built = re.search(r"The table is for ``STREAMS`` = (\d+)", text)
        self.assertIsNotNone(built)
        self.assertEqual(config.streams, int(built.group(1)))
        last = re.search(r"``STREAM4_PACKETS`` \((0x100) to (0x[0-9A-F]+) built\)", text)
        self.assertIsNotNone(last)
        self.assertEqual(int(last.group(2), 16), 0x100 + 4 * (config.streams - 1))

        # every channel goes to its own stream, and one past the built streams is dropped
        self.assertEqual([config.stream_of_vc(vc) for vc in range(4)], [0, 1, 2, 3])
        self.assertEqual([config.stream_on(config.stream_of_vc(vc)) for vc in range(4)],
                         [vc < config.streams for vc in range(4)])


class FrameTest(unittest.TestCase):
    def build(self):
        framer = model.LaneFramer(0)
        segments = []

        def add(new):
            for segment in new:
                framer.add_segment(segment)
                segments.append(segment)

        # frame 0 payload bytes: idle 0-2, stream 0 at 3-164, idle 165-174, tunnel 175-186,
        # stream 1 from 187 running 20 bytes into frame 1
        framer.add_idle(3)
        add(model.packet_segments(bytes(range(150)), 0, 0, model.FLAG_CRC))
        framer.add_idle(10)
        add([model.tunnel_segment([0x11223344, 0x55667788], 0)])
        add(model.packet_segments(bytes(range(200)), 1, 250))

        # frame 1 bytes 168-232 idle, then a segment whose header is cut after 2 bytes
        framer.add_idle(65)
        add(model.packet_segments(bytes(64), 2, 9))
        add([model.tunnel_segment([0xCAFE], 1)])
        frames = [framer.next_frame() for _ in range(4)]
        return frames, segments

    def test_round_trip_and_offset(self):
        frames, segments = self.build()
        self.assertEqual([len(segment.to_bytes()) for segment in segments],
                         [68, 68, 26, 12, 68, 68, 68, 12, 68, 8])
        self.assertEqual([frame[1] ^ model.keystream(0)[1] for frame in frames], [0, 20, 66, 0])

        receiver = model.LaneReceiver(0)
        received = [segment for frame in frames for segment in receiver.receive(frame)]
        self.assertEqual(received, segments)
        self.assertEqual(receiver.errors, [])
        self.assertEqual([header.offset for header in receiver.headers], [0, 20, 66, 0])
        self.assertEqual(segments[5].sequence, 251)
        self.assertEqual(segments[7].sequence, 253)
        self.assertEqual(model.frame_from_words(model.lane_words(frames[1])), frames[1])

    def test_resynchronization(self):
        frames, segments = self.build()

        # join at frame 1
        receiver = model.LaneReceiver(0)
        received = [segment for frame in frames[1:] for segment in receiver.receive(frame)]
        self.assertEqual(received, segments[5:])

        # lose frame 1
        lost = bytearray(frames[1])
        lost[100] ^= 1
        receiver = model.LaneReceiver(0)
        received = [segment for frame in (frames[0], lost, *frames[2:]) for segment in receiver.receive(frame)]
        self.assertEqual(received, segments[:4] + segments[9:])
        self.assertEqual(receiver.errors, ["codeword check failed"])

    def test_idle_frame(self):
        frame = model.LaneFramer(1).next_frame(written=5, read=3)
        header, payload = model.open_frame(frame, 1)
        self.assertEqual(header, model.FrameHeader(0, 0, 5, 3, 1))
        self.assertEqual(payload, bytes([model.IDLE]) * PAYLOAD_BYTES)

    def test_scrambler_setting_at_frame_start(self):
        # segments run from frame 0 into frame 1 and from frame 1 into frame 2
        segments = model.packet_segments(bytes(range(100)), 0, 0) + [model.tunnel_segment([7] * 8, 0)]
        framer = model.LaneFramer(0)
        framer.add_idle(200)
        framer.add_segment(segments[0])
        framer.add_idle(190)
        framer.add_segment(segments[1])
        framer.add_idle(20)
        framer.add_segment(segments[2])

        # scrambler off in the middle of frame 0, back on in the middle of frame 1
        words = []
        for cycle in range(3 * 51):
            if cycle in (20, 70):
                framer.scramble_enable = cycle == 70
            words.append(framer.next_word())
        frames = [model.frame_from_words(words[start:start + 51]) for start in (0, 51, 102)]
        self.assertTrue(all(model.is_codeword(frame) for frame in frames))

        far_end = model.LaneReceiver(0)
        received = []
        for frame, scrambled in zip(frames, (True, False, True)):
            far_end.scramble_enable = scrambled
            received += far_end.receive(frame)
        self.assertEqual(received, segments)
        self.assertEqual(far_end.errors, [])
        self.assertEqual([header.offset for header in far_end.headers], [0, 33, 28])

    def test_header_counts_and_lane_bit(self):
        receiver = model.BackChannelReceiver()
        for command in range(10):
            receiver.feed(model.command_nibbles(command))
        self.assertEqual([receiver.read_command() for _ in range(3)], [0, 1, 2])
        receiver.bc_reset()
        for command in range(10, 19):
            receiver.feed(model.command_nibbles(command))
        self.assertEqual((receiver.written, receiver.read, receiver.command_drops), (0, 8, 3))

        # byte 2 holds the written count over the read count, byte 3 the lane over 0x25
        for lane, marker in ((0, 0x25), (1, 0xA5)):
            framer = model.LaneFramer(lane)
            framer.next_frame()
            frame = framer.next_frame(receiver.written, receiver.read)
            message = model.scramble(frame[:4], lane)
            self.assertEqual(message, bytes((1, 0, 0x08, marker)))
            far_end = model.LaneReceiver(lane)
            far_end.receive(frame)
            self.assertEqual(far_end.headers, [model.FrameHeader(1, 0, 0, 8, lane)])
            self.assertEqual(far_end.errors, [])

        # the far end sent 19 commands and sees 16 written, so 3 were lost and 8 are unread
        self.assertEqual((19 - receiver.written) % 16, receiver.command_drops)
        self.assertEqual((receiver.written - receiver.read) % 16, len(receiver.fifo))


class IngressTest(unittest.TestCase):
    def test_packing_and_corrected_header(self):
        packet = model.long_packet(0x2C, random.Random(3).randbytes(2880))
        words = model.pack_words(packet)
        self.assertEqual(len(words), 361)
        self.assertEqual(words[-1][1:], (0x3F, True))
        self.assertEqual(model.unpack_words(words), packet)

        damaged = bytearray(packet)
        damaged[2] ^= 0x08
        result = model.ingress(bytes(damaged))
        self.assertEqual(result.stored, packet)
        self.assertEqual(result.flags, model.FLAG_ECC_CORRECTED)
        self.assertEqual(result.counters, ("ECC_CORRECTED", "STREAM0_PACKETS"))

    def test_drops_and_flags(self):
        self.assertEqual(model.ingress(model.long_packet(0x2C, bytes(4089))).counters, ("DROP_OVERSIZE",))
        self.assertEqual(model.ingress(model.long_packet(0x2C, bytes(4088))).stream, 0)
        short = model.ingress(model.short_packet(0x40, 7) + bytes(4))
        self.assertEqual((short.stream, short.stored, short.flags), (1, model.short_packet(0x40, 7), model.FLAG_MISMATCH))
        cut = model.ingress(model.long_packet(0xAC, bytes(100))[:-8])
        self.assertEqual((cut.stream, cut.flags), (2, model.FLAG_CRC | model.FLAG_MISMATCH))
        off = model.Config(control=0x1303)
        self.assertEqual(model.ingress(model.long_packet(0xAC, bytes(10)), off).counters, ("DROP_STREAM_OFF",))
        damaged = bytearray(model.long_packet(0xAC, bytes(10)))
        damaged[0] ^= 1
        self.assertEqual(model.ingress(bytes(damaged), off).counters, ("ECC_CORRECTED", "DROP_STREAM_OFF"))

        # virtual channel 3 reaches stream 3 at reset, which is not built
        self.assertEqual(model.ingress(model.long_packet(0xEC, bytes(10))).counters, ("DROP_STREAM_OFF",))
        damaged = bytearray(model.long_packet(0xEC, bytes(10)))
        damaged[0] ^= 1
        self.assertEqual(model.ingress(bytes(damaged)).counters, ("ECC_CORRECTED", "DROP_STREAM_OFF"))
        self.assertEqual(model.ingress(model.long_packet(0xEC, bytes(10)), model.Config(vc_map=0x088)).stream, 0)

    def test_header_decision_order(self):
        oversize = model.long_packet(0x2C, bytes(4089))
        damaged = bytearray(oversize)
        damaged[0] ^= 0x01
        strict = model.Config(ingress_control=2)
        off = model.Config(control=0x130E)
        self.assertEqual(model.ingress(bytes(damaged), strict).counters, ("ECC_CORRECTED", "DROP_ECC"))
        self.assertEqual(model.ingress(bytes(damaged), model.Config(control=0x130E, ingress_control=2)).counters,
                         ("ECC_CORRECTED", "DROP_ECC"))
        self.assertEqual(model.ingress(bytes(damaged), off).counters, ("ECC_CORRECTED", "DROP_STREAM_OFF"))
        self.assertEqual(model.ingress(oversize, off).counters, ("DROP_STREAM_OFF",))

        # a stream that is not built counts as off, whatever its enable bit and weight say
        packet = model.long_packet(0x2C, bytes(10))
        for config in (model.Config(vc_map=0x68F), model.Config(control=0x131F, vc_map=0x68C, weight_b=0x404),
                       model.Config(control=0x131F, vc_map=0x68B, weight_a=0x04040404)):
            with self.subTest(vc_map=config.vc_map):
                self.assertEqual(model.ingress(packet, config).counters, ("DROP_STREAM_OFF",))

    def test_header_from_first_word(self):
        # bytes 0 to 3 of the first word are the header even where csi_keep says fewer bytes
        filler = bytes.fromhex("A1A2A3A4")
        short = model.short_packet(0x01, 0x1234)
        result = model.ingress_words([(int.from_bytes(short + filler, "little"), 0x03, True)])
        self.assertEqual((result.stream, result.stored, result.flags), (0, short, model.FLAG_MISMATCH))
        self.assertEqual(result.counters, ("LENGTH_MISMATCH", "STREAM0_PACKETS"))

        long = model.header_bytes(0x6C | 10 << 8)
        result = model.ingress_words([(int.from_bytes(long + filler, "little"), 0x07, True)])
        self.assertEqual((result.stream, result.stored), (1, long))
        self.assertEqual(result.flags, model.FLAG_CRC | model.FLAG_MISMATCH)
        with self.assertRaises(ValueError):
            model.ingress(long[:3])

    def test_stream_off_at_later_word(self):
        packet = model.long_packet(0x2C, bytes(30))
        self.assertEqual(len(model.pack_words(packet)), 5)
        on, off = model.Config(), model.Config(control=0x130E)

        # off when any later word is taken, the csi_last word included
        for word in range(1, 5):
            later = [off if index == word else on for index in range(1, 5)]
            with self.subTest(word=word):
                self.assertEqual(model.ingress(packet, on, later).counters, ("DROP_STREAM_OFF",))

        # a shorter list of settings, its last entry standing for the rest
        self.assertEqual(model.ingress(packet, on, [on, off]).counters, ("DROP_STREAM_OFF",))
        self.assertEqual(model.ingress(packet, on, [on]).stored, packet)

        # the stream chosen at the header stays, whatever VC_MAP says later
        remapped = model.Config(vc_map=0x689, control=0x130D)
        self.assertEqual(model.ingress(packet, on, [remapped]).stream, 0)

        # a corrected header is counted too
        damaged = bytearray(packet)
        damaged[1] ^= 0x04
        self.assertEqual(model.ingress(bytes(damaged), on, [on, off]).counters,
                         ("ECC_CORRECTED", "DROP_STREAM_OFF"))

        # At one word, a word past the need comes first in table order, and an earlier off comes first in time.
        longer = packet + bytes(8)
        self.assertEqual(model.ingress(longer, on, [on, on, on, on, off]).counters, ("DROP_OVERSIZE",))
        self.assertEqual(model.ingress(longer, on, [on, on, off]).counters, ("DROP_STREAM_OFF",))

        # a short packet's discarded words still see the stream go off
        short = model.short_packet(0x00, 1) + bytes(8)
        self.assertEqual(model.ingress(short, on, [off]).counters, ("DROP_STREAM_OFF",))
        self.assertEqual(model.ingress(short, on, [on]).flags, model.FLAG_MISMATCH)


class BackChannelTest(unittest.TestCase):
    def test_crc8_and_receiver(self):
        self.assertEqual(model.crc8(b"123456789"), 0xF4)
        receiver = model.BackChannelReceiver()
        receiver.feed([0x5, 0x5, 0x0])
        receiver.feed(model.command_nibbles(0x8000_00A1))
        receiver.feed(model.command_nibbles(0x4000_0002, crc=0x00))
        for command in range(9):
            receiver.feed(model.command_nibbles(command))
        self.assertEqual(list(receiver.fifo), [0x8000_00A1] + list(range(7)))
        self.assertEqual((receiver.crc_errors, receiver.command_drops, receiver.free), (1, 2, 0))

    def test_sync_byte_in_command_data(self):
        # 0xD5 on a byte boundary (nibbles 6, 7) and across one (nibbles 3, 4) of the command word
        aligned, straddling = 0x12D5_3400, 0x0000_0D50
        self.assertEqual(model.command_nibbles(aligned)[6:8], [0x5, 0xD])
        self.assertEqual(model.command_nibbles(straddling)[3:5], [0x5, 0xD])

        # join in the middle of a frame, right at a false sync byte
        receiver = model.BackChannelReceiver()
        receiver.feed(model.command_nibbles(straddling)[3:])
        receiver.feed(model.command_nibbles(aligned))
        receiver.feed(model.command_nibbles(straddling))
        receiver.feed(model.command_nibbles(0x0000_0003))
        self.assertEqual(list(receiver.fifo), [aligned, straddling, 0x0000_0003])
        self.assertEqual(receiver.crc_errors, 0)

        # a failed frame whose data holds a sync byte does not hide the next one
        receiver = model.BackChannelReceiver()
        receiver.feed(model.command_nibbles(0x0000_0001))
        receiver.feed(model.command_nibbles(aligned, crc=0x00))
        receiver.feed(model.command_nibbles(straddling, crc=0x00))
        receiver.feed(model.command_nibbles(aligned))
        self.assertEqual(list(receiver.fifo), [0x0000_0001, aligned])

    def test_frame_clears_window(self):
        # The last six nibbles of the first frame and the first six of the second make a third
        # frame with a good CRC, which only the cleared window keeps out.
        first = 0x11D5_0000
        overlap = bytes((0x11, model.crc8(first.to_bytes(4, "little")), 0xD5, 0x22))
        second = 0x4000_0022 | model.crc8(overlap) << 8
        receiver = model.BackChannelReceiver()
        receiver.feed(model.command_nibbles(first) + model.command_nibbles(second))
        self.assertEqual(list(receiver.fifo), [first, second])

    def test_crc_error_after_frame(self):
        good, bad = model.command_nibbles(0x4000_0002), model.command_nibbles(0x4000_0002, crc=0x00)

        # a failed window right after a frame is counted and the next frame still lands
        receiver = model.BackChannelReceiver()
        receiver.feed(good + bad + good)
        self.assertEqual((list(receiver.fifo), receiver.crc_errors), ([0x4000_0002] * 2, 1))

        # nibbles without valid in between are skipped
        receiver = model.BackChannelReceiver()
        receiver.feed(good)
        for value in (0x5, 0xD, 0x0):
            receiver.nibble(value, valid=False)
        receiver.feed(bad + good)
        self.assertEqual((list(receiver.fifo), receiver.crc_errors), ([0x4000_0002] * 2, 1))

        # Only the first full window after a frame counts: a second failed frame in a row and a
        # failed frame before any frame since the reset are not counted.
        receiver = model.BackChannelReceiver()
        receiver.feed(bad + good + bad + bad + good)
        self.assertEqual((list(receiver.fifo), receiver.crc_errors), ([0x4000_0002] * 2, 1))

        # a full FIFO drops the command but still clears the window
        receiver = model.BackChannelReceiver()
        receiver.feed(good * 9 + bad)
        self.assertEqual((len(receiver.fifo), receiver.command_drops, receiver.crc_errors), (8, 1, 1))

    def test_reset_cuts_frame(self):
        receiver = model.BackChannelReceiver()
        receiver.feed(model.command_nibbles(0x0000_0001))
        receiver.feed(model.command_nibbles(0x0000_0002)[:7])
        receiver.bc_reset()
        self.assertEqual(list(receiver.fifo), [])
        receiver.feed(model.command_nibbles(0x0000_0002)[7:] + model.command_nibbles(0x0000_0003))
        self.assertEqual(list(receiver.fifo), [0x0000_0003])
        self.assertEqual(receiver.crc_errors, 0)


class TunnelWaitLimitTest(unittest.TestCase):
    """ECO 1: a tunnel that has waited four frames takes lane 0's next grant."""

    # three streams at weight 4 and the tunnel at weight 1
    quanta = [64, 64, 64, 16]

    def due(self, credits, pointer=0):
        scheduler = model.Scheduler(self.quanta, tunnel_wait_limit=True)
        scheduler.credits.update(credits)
        scheduler.pointer = pointer
        scheduler.wait = 4
        return scheduler

    def test_revision_option(self):
        self.assertFalse(model.Config().scheduler().tunnel_wait_limit)
        self.assertTrue(model.Config(revision=1).scheduler().tunnel_wait_limit)
        self.assertTrue(model.Config(revision=2).scheduler().tunnel_wait_limit)

    def test_wait_counts_frame_ends(self):
        scheduler = model.Scheduler(self.quanta, tunnel_wait_limit=True)
        waits = []
        for frame_end in (False, True, False, True, True, True, True, False):
            scheduler.cycle(waiting0={7}, frame_end=frame_end)
            waits.append(scheduler.wait)
        self.assertEqual(waits, [0, 1, 1, 2, 3, 4, 4, 4])

        # a grant on lane 1 by credit ends the wait, and nothing was forced
        self.assertEqual(scheduler.cycle(lane1={7: 9}, waiting0={7}, frame_end=True), (None, 7))
        self.assertEqual((scheduler.wait, scheduler.forced), (0, 0))

        # an idle tunnel does not wait
        scheduler.cycle(lane0={0: 69}, frame_end=True)
        self.assertEqual(scheduler.wait, 0)

    def test_due_after_154_to_204_cycles(self):
        # the tunnel starts to wait in the cycle after its first response is taken
        delays = []
        for phase in range(51):
            scheduler = model.Scheduler(self.quanta, tunnel_wait_limit=True)
            for cycle in range(5 * 51):
                if scheduler.tunnel_due:
                    delays.append(cycle)
                    break
                scheduler.cycle(waiting0={7}, frame_end=(phase + cycle) % 51 == 50)
        self.assertEqual(len(delays), 51)
        self.assertEqual((min(delays), max(delays)), (154, 204))
        self.assertEqual(delays[50], 154)
        self.assertEqual(delays[0], 204)

    def test_queued_responses_wait_again(self):
        # Nine responses taken at once: the forced grant carries eight, and the ninth starts a new
        # wait from 0, so it is due up to two waits after it was taken.
        scheduler = model.Scheduler(self.quanta, tunnel_wait_limit=True)
        scheduler.credits.update({0: 4000, 7: -20})
        forced = []
        for cycle in range(3 * 204):
            lane0 = {0: 5, 7: 36}
            grants = scheduler.cycle(lane0, None, {0, 7}, frame_end=cycle % 51 == 50)
            if grants[0] == 7:
                forced.append(cycle)
            if len(forced) == 2:
                break
        self.assertEqual(forced, [204, 204 + 204])
        self.assertEqual(scheduler.forced, 2)

    def test_forced_grant_charges_nothing(self):
        credits = {0: 50, 1: 30, 2: -10, 7: -20}
        lanes = ({1: 69, 7: 13}, {0: 69, 7: 13})

        # the base grants stream 1 by credit and leaves the tunnel to wait
        base = model.Scheduler(self.quanta)
        base.credits.update(credits)
        base.pointer = 1
        self.assertEqual(base.cycle(*lanes, waiting0={0, 1, 7}), (1, 0))

        # Stream 1 keeps its credit, and lane 1 searches from stream 0 without the tunnel.
        scheduler = self.due(credits, pointer=1)
        self.assertEqual(scheduler.cycle(*lanes, waiting0={0, 1, 7}), (7, 0))
        self.assertEqual(scheduler.credits, {0: -19, 1: 30, 2: -10, 7: -20})
        self.assertEqual((scheduler.pointer, scheduler.wait, scheduler.forced, scheduler.refills), (1, 0, 1, 0))

    def test_forced_grant_even_with_tunnel_credit(self):
        # lane 1 cannot take the tunnel as well, and the pointer moves past the tunnel
        scheduler = self.due({0: 50, 7: 40}, pointer=2)
        self.assertEqual(scheduler.cycle({0: 69, 7: 13}, {7: 13}, {0, 7}), (7, None))
        self.assertEqual((scheduler.credits[7], scheduler.credits[0], scheduler.pointer), (40, 50, 0))

    def test_lane1_searches_from_stream0(self):
        scheduler = self.due({0: 50, 1: 30, 7: -20}, pointer=1)
        self.assertEqual(scheduler.cycle({1: 69, 7: 13}, {0: 69, 1: 69}, {0, 1, 7}), (7, 0))
        self.assertEqual(scheduler.credits, {0: -19, 1: 30, 2: 0, 7: -20})

    def test_lane1_refill_after_forced_grant(self):
        # the tunnel still counts as waiting in lane 1's refill
        scheduler = self.due({0: -5, 1: -5, 2: 0, 7: -20})
        grants = scheduler.cycle({0: 69, 7: 13}, {1: 69}, {0, 1, 7}, {0, 1})
        self.assertEqual(grants, (7, 1))
        self.assertEqual(scheduler.credits, {0: 59, 1: -10, 2: 64, 7: -4})
        self.assertEqual((scheduler.refills, scheduler.pointer), (1, 2))

    def test_due_without_lane0_slot(self):
        scheduler = self.due({0: 50, 7: -20})

        # lane 0 does not ask, and lane 1 decides by credit alone
        self.assertEqual(scheduler.cycle(None, {0: 69, 7: 13}, {0, 7}, frame_end=True), (None, 0))
        self.assertEqual(scheduler.wait, 4)

        # the tunnel is not eligible for lane 0
        self.assertEqual(scheduler.cycle({2: 69}, None, {2, 7}), (2, None))
        self.assertEqual((scheduler.wait, scheduler.forced), (4, 0))

        # lane 0's next slot
        self.assertEqual(scheduler.cycle({0: 69, 7: 13}, None, {0, 7}), (7, None))
        self.assertEqual((scheduler.wait, scheduler.forced), (0, 1))

    def test_zero_weights(self):
        # stream 0 at weight 0 is drained with a quantum of 16, and the tunnel at weight 0 has 16
        config = model.Config(weight_a=0x00040400, weight_b=0, revision=1)
        scheduler = config.scheduler()
        self.assertEqual(scheduler.quanta, {0: 16, 1: 64, 2: 64, 7: 16})
        scheduler.credits.update({0: 16, 7: -30})
        scheduler.wait = 4
        self.assertEqual(scheduler.cycle({0: 20, 7: 13}, None, {0, 7}), (7, None))
        self.assertEqual((scheduler.credits[0], scheduler.credits[7]), (16, -30))

    def test_idle_tunnel_matches_base(self):
        rng = random.Random(11)
        base = model.Scheduler(self.quanta)
        eco = model.Scheduler(self.quanta, tunnel_wait_limit=True)
        for cycle in range(2000):
            lanes = [{stream: rng.randrange(6, 70) for stream in range(3) if rng.random() < 0.5} for _ in range(2)]
            waiting = set(lanes[0]) | set(lanes[1])
            frame_end = cycle % 51 == 50
            self.assertEqual(eco.cycle(*lanes, waiting, waiting, frame_end), base.cycle(*lanes, waiting, waiting))
            self.assertEqual(eco.credits, base.credits)
        self.assertEqual((eco.wait, eco.forced), (0, 0))


class DropCrcTest(unittest.TestCase):
    """ECO 2: INGRESS_CONTROL.DROP_CRC drops packets that fail CRC-16."""

    def setUp(self):
        packet = bytearray(model.long_packet(0x6C, bytes(range(30))))
        packet[-1] ^= 0x40
        self.bad = bytes(packet)
        self.drop = model.Config(ingress_control=1, revision=2)
        self.keep = model.Config(revision=2)

    def test_bit_reserved_before_eco2(self):
        for config in (model.Config(ingress_control=1), model.Config(ingress_control=1, revision=1), self.keep):
            with self.subTest(revision=config.revision, ingress_control=config.ingress_control):
                result = model.ingress(self.bad, config)
                self.assertEqual((result.stream, result.flags), (1, model.FLAG_CRC))
                self.assertEqual(result.counters, ("CRC_ERRORS", "STREAM1_PACKETS"))

    def test_failed_packet_dropped(self):
        self.assertEqual(model.ingress(self.bad, self.drop), model.IngressResult(None, b"", 0, ("CRC_ERRORS",)))
        good = model.long_packet(0x6C, bytes(range(30)))
        self.assertEqual(model.ingress(good, self.drop).counters, ("STREAM1_PACKETS",))

    def test_other_counters_as_if_stored(self):
        damaged = bytearray(model.long_packet(0xAC, bytes(100))[:-8])
        damaged[1] ^= 0x02
        result = model.ingress(bytes(damaged), self.drop)
        self.assertEqual((result.stream, result.counters), (None, ("ECC_CORRECTED", "LENGTH_MISMATCH", "CRC_ERRORS")))

        # a long packet with no room for a CRC fails it
        header = model.header_bytes(0x6C | 10 << 8)
        result = model.ingress_words([(int.from_bytes(header, "little"), 0x0F, True)], self.drop)
        self.assertEqual(result.counters, ("LENGTH_MISMATCH", "CRC_ERRORS"))

    def test_short_packets_kept(self):
        short = model.ingress(model.short_packet(0x40, 7) + bytes(4), self.drop)
        self.assertEqual((short.stream, short.flags), (1, model.FLAG_MISMATCH))

    def test_header_drop_first(self):
        damaged = bytearray(self.bad)
        damaged[0] ^= 0x01
        both = model.Config(ingress_control=3, revision=2)
        self.assertEqual(model.ingress(bytes(damaged), both).counters, ("ECC_CORRECTED", "DROP_ECC"))
        self.assertEqual(model.ingress(bytes(damaged), self.drop).counters, ("ECC_CORRECTED", "CRC_ERRORS"))

    def test_setting_at_commit(self):
        self.assertEqual(len(model.pack_words(self.bad)), 5)

        # one entry per later word, then the commit
        self.assertIsNone(model.ingress(self.bad, self.keep, [self.keep] * 4 + [self.drop]).stream)
        self.assertEqual(model.ingress(self.bad, self.drop, [self.drop] * 4 + [self.keep]).stream, 1)

        # the last entry stands for the commit too
        self.assertIsNone(model.ingress(self.bad, self.keep, [self.drop]).stream)
        self.assertEqual(model.ingress(self.bad, self.drop, [self.keep]).stream, 1)


class GeneratedCasesTest(unittest.TestCase):
    def test_committed_cases_match_fresh_run(self):
        with tempfile.TemporaryDirectory() as directory:
            names = gen_cases.generate(directory)
            for name in names:
                with self.subTest(name=name):
                    with open(os.path.join(directory, name), "rb") as fresh, \
                            open(os.path.join(CASES, name), "rb") as committed:
                        self.assertEqual(committed.read(), fresh.read())
        self.assertEqual(sorted(name for name in os.listdir(CASES) if name.endswith(".hex")), names)


if __name__ == "__main__":
    unittest.main()
