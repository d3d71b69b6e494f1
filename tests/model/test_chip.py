import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import chip, signal  # noqa: E402
from model.detector import CANDIDATE, RESULT, Config  # noqa: E402


def run_packet(packet, channel=0, noise_level=12, seed=9, first_frame=0, sf_enable=None, config=None):
    """One packet on one channel; returns the chip result and the stream's frame range."""
    sf_enable = 1 << (packet.sf - 7) if sf_enable is None else sf_enable
    length = packet.t0 - first_frame + packet.length + (1 << packet.sf)
    shifted = signal.Packet(packet.sf, packet.t0 - first_frame, packet.two_f, packet.amplitude,
                            packet.preamble, packet.sync, packet.payload)
    samples = signal.stream(length, [shifted], noise_level, seed)
    model = chip.Chip(channels=channel + 1, config=config, sf_enable=sf_enable)
    return model.run({channel: samples}, first_frame=first_frame)


def packet_events(result, packet, channel=0):
    """Events of the packet's SF that come from windows inside the packet."""
    end = packet.t0 + packet.length
    return [e for e in result.events_of(channel, packet.sf) if packet.t0 < e.frame <= end]


class WindowGridTest(unittest.TestCase):
    def test_ready_frames_parity_and_first_window(self):
        samples = np.zeros((12000, 2), dtype=np.int64)
        result = chip.Chip(channels=3).run({1: samples, 2: samples}, channel_events=[(0, 1, True), (1001, 2, True)])
        for window in result.windows:
            size = 1 << window.sf
            resume = 0 if window.channel == 1 else 1004
            self.assertGreaterEqual(window.end_frame - resume, 4096)
            self.assertEqual((window.end_frame - 256 * window.channel) % (size // 2), 0)
            self.assertEqual(window.odd, ((window.end_frame - 256 * window.channel) // (size // 2)) & 1)
            self.assertEqual(window.ring_word, ((window.end_frame - size) >> 2) % 1024)
        first = {(w.channel, w.sf): w.end_frame for w in reversed(result.windows)}
        self.assertEqual(first[(1, 12)], 4352)
        self.assertEqual(first[(2, 12)], 6656)
        self.assertEqual(first[(2, 7)], 5120)
        self.assertEqual(first[(1, 11)], 4352)

    def test_sf_enable(self):
        samples = np.zeros((9000, 2), dtype=np.int64)
        result = chip.Chip(channels=1, sf_enable=0b100100).run({0: samples})
        self.assertEqual({w.sf for w in result.windows}, {9, 12})


class PreambleTest(unittest.TestCase):
    def check(self, packet, channel=0, **options):
        result = run_packet(packet, channel, **options)
        events = packet_events(result, packet, channel)
        self.assertEqual([e.kind for e in events[:2]], [CANDIDATE, RESULT], (packet, events))
        before = [e for e in result.events_of(channel) if e.frame <= packet.t0]
        self.assertEqual(before, [])
        outcome = events[1]
        self.assertTrue(signal.result_matches(outcome, packet),
                        (packet, outcome.fields, signal.result_error(outcome, packet)))
        return events[0], outcome

    def test_review_case_sf7_at_frame_count_wrap(self):
        # finding 14 of the Mazzano-CPD design review, with chirps at multiples of 128, the up window
        # held at 64, bin 0 in an even down window and the down windows paired at a threshold of 6
        packet = signal.Packet(7, 65408, two_f=0)
        candidate, outcome = self.check(packet, first_frame=65536 - 6144, config=Config(TD=6))
        self.assertEqual((candidate.u, candidate.w_u, candidate.odd_u), (0, 64, 1))
        self.assertEqual((outcome.two_f, outcome.two_t, outcome.d, outcome.odd_d), (0, 0, 0, 0))

    def test_every_sf_offset_and_parity(self):
        for sf in range(7, 13):
            size = 1 << sf
            parities = set()
            cases = [(0, 0), (6, 37), (-10, size // 2 + 5), (14, size // 2 - 3), (7, 11), (-9, size // 2 + 90)]
            for index, (two_f, shift) in enumerate(cases):
                channel = index % 4
                packet = signal.Packet(sf, 4096 + 256 * channel + 3 * size + shift, two_f=two_f,
                                       amplitude=90 + index)
                with self.subTest(sf=sf, two_f=two_f, shift=shift):
                    candidate, outcome = self.check(packet, channel, seed=sf * 16 + index + 1)
                    parities.add((candidate.odd_u, outcome.odd_d))
            self.assertEqual({u for u, _ in parities}, {0, 1}, sf)
            self.assertEqual({d for _, d in parities}, {0, 1}, sf)

    def test_largest_offset(self):
        for sf in (7, 10):
            size = 1 << sf
            for two_f in (size // 2 - 2, -size // 2 + 2):
                with self.subTest(sf=sf, two_f=two_f):
                    self.check(signal.Packet(sf, 4096 + 3 * size + 5, two_f=two_f))


class ChannelsTest(unittest.TestCase):
    def test_four_channels_together(self):
        packets = {0: signal.Packet(8, 5000, two_f=4), 1: signal.Packet(7, 6100, two_f=-6),
                   2: signal.Packet(9, 4700, two_f=12), 3: signal.Packet(10, 4400, two_f=-2)}
        length = max(p.t0 + p.length for p in packets.values()) + 1024
        streams = {c: signal.stream(length, [p], 12, 40 + c) for c, p in packets.items()}
        result = chip.Chip(channels=4).run(streams)
        for channel, packet in packets.items():
            outcomes = [e for e in packet_events(result, packet, channel) if e.kind == RESULT]
            self.assertTrue(outcomes, channel)
            self.assertTrue(signal.result_matches(outcomes[0], packet), (channel, outcomes[0].fields))


class RestartTest(unittest.TestCase):
    def test_restart_clears_detectors_and_waits_for_new_samples(self):
        packet = signal.Packet(7, 4500, two_f=2)
        late = signal.Packet(7, 13000, two_f=-4)
        samples = signal.stream(late.t0 + late.length + 256, [packet, late], 12, 5)
        restart = 4998
        result = chip.Chip(channels=2, sf_enable=1).run({0: samples, 1: samples}, restarts=[restart])
        after = [w for w in result.windows if w.end_frame > restart]
        self.assertEqual(min(w.end_frame for w in after if w.channel == 0), 9152)
        self.assertEqual(min(w.end_frame for w in after if w.channel == 1), 9152)
        for channel in (0, 1):
            first = min((w for w in after if w.channel == channel), key=lambda w: w.end_frame)
            self.assertEqual((first.conj, first.accumulate, first.acc_valid), (0, 1, 0))
            self.assertFalse([e for e in result.events_of(channel) if restart < e.frame < 5000 + 4096])
            outcomes = [e for e in packet_events(result, late, channel) if e.kind == RESULT]
            self.assertTrue(signal.result_matches(outcomes[0], late))

    def test_sf_disable_clears_the_detectors(self):
        packet = signal.Packet(8, 5000, two_f=4)
        samples = signal.stream(packet.t0 + packet.length + 4096, [packet], 12, 5)
        reference = chip.Chip(channels=1, sf_enable=2).run({0: samples})
        candidate = reference.events_of(0, 8, CANDIDATE)[0]
        off, on = candidate.frame + 1, candidate.frame + 300
        result = chip.Chip(channels=1, sf_enable=2).run({0: samples}, sf_changes=[(off, 0), (on, 2)])
        self.assertFalse([w for w in result.windows if off <= w.end_frame <= on])
        first = min((w for w in result.windows if w.end_frame > on), key=lambda w: w.end_frame)
        self.assertEqual((first.conj, first.accumulate, first.acc_valid), (0, 1, 0))
        later = [e.kind for e in result.events_of(0, 8) if e.frame > candidate.frame]
        self.assertEqual(later[:1], [CANDIDATE])

    def test_missed_window_is_skipped(self):
        packet = signal.Packet(8, 5000, two_f=4)
        samples = signal.stream(packet.t0 + packet.length + 256, [packet], 12, 5)
        reference = chip.Chip(channels=1, sf_enable=2).run({0: samples})
        candidate = reference.events_of(0, 8, CANDIDATE)[0]
        missed = [(0, 8, candidate.frame)]
        result = chip.Chip(channels=1, sf_enable=2).run({0: samples}, missed=missed)
        skipped = [w for w in result.windows if w.missed]
        self.assertEqual(len(skipped), 1)
        self.assertIsNone(skipped[0].peak_bin)
        self.assertGreater(result.events_of(0, 8, CANDIDATE)[0].frame, candidate.frame)


if __name__ == "__main__":
    unittest.main()
