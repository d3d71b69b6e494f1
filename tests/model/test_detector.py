import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import detector  # noqa: E402
from model.detector import CANDIDATE, LOST, RESULT, Config, Detector  # noqa: E402


def search_to_candidate(unit, peak_bin, start_frames, odd_of):
    event = None
    for frame in start_frames:
        event = unit.window_done(peak_bin, 120, 20, odd_of(frame), 0, frame)
    return event


class OffsetFormulaTest(unittest.TestCase):
    def test_review_example_sf7(self):
        # up window at 64 held bin 0, down window at 1,024 with bin 0
        self.assertEqual(detector.offset_and_timing(7, 0, 1, 64, 0, 0, 1024), (0, 0))

    def test_review_example_sf12(self):
        # offset -5 bins, symbol boundary 100 samples into the grid
        size = 4096
        t0 = 100
        w_u = 2048
        w_d = 4096 * 11
        u = (w_u - t0 - 5 + size // 2) % size
        d = (t0 + 10 * size - w_d - 5) % size
        two_f, two_t = detector.offset_and_timing(12, u, 1, w_u, d, 0, w_d)
        self.assertEqual(two_f, -10)
        self.assertEqual(two_t % (2 * size), 2 * t0)

    def test_wrap_of_frame_count(self):
        two_f, two_t = detector.offset_and_timing(8, 10, 0, 0xFFC0, 30, 1, 0x0340)
        expected_f = (10 + (30 + 128) % 256 + (0x0340 - 0xFFC0) % 0x10000) % 256
        expected_f = expected_f - 256 if expected_f >= 128 else expected_f
        self.assertEqual(two_f, expected_f)
        self.assertEqual(two_t, (2 * 0xFFC0 + two_f - 20) % 0x10000)


class DetectorTest(unittest.TestCase):
    def odd_sf7(self, start):
        return ((start + 128) >> 6) & 1

    def test_review_example_through_the_detector(self):
        unit = Detector(0, 7, Config(TD=6))
        event = search_to_candidate(unit, 0, [-128 & 0xFFFF, -64 & 0xFFFF, 0, 64], self.odd_sf7)
        self.assertEqual(event.kind, CANDIDATE)
        self.assertEqual((event.u, event.w_u, event.odd_u, event.level, event.mean), (0, 64, 1, 120, 20))
        self.assertEqual(event.words[0], (1 << 14) | 120)
        self.assertEqual(unit.descriptor(), (True, False, True))

        self.assertIsNone(unit.window_done(0, 12, 4, 1, 1, 960))
        event = unit.window_done(0, 13, 4, 0, 1, 1024)
        self.assertEqual(event.kind, RESULT)
        self.assertEqual((event.two_f, event.two_t, event.d, event.odd_d, event.level), (0, 0, 0, 0, 13))
        self.assertEqual(event.words, ((2 << 14) | 13, 0, 0, 0))
        self.assertEqual(unit.descriptor(), (False, True, False))

    def test_event_words(self):
        unit = Detector(3, 11, Config(R=1))
        event = unit.window_done(0x5A5, 200, 30, 1, 0, 0xBEEF)
        self.assertEqual(event.words, ((1 << 14) | (3 << 11) | (4 << 8) | 200, 0x5A5, 0xBEEF, 0x100 | 30))
        self.assertEqual(event.data, event.words[0] | event.words[1] << 16 | event.words[2] << 32
                         | event.words[3] << 48)
        unit.window_done(0x10, 20, 5, 0, 1, 0x0100)
        event = unit.window_done(0x10, 20, 5, 1, 1, 0x0500)
        self.assertEqual(event.kind, RESULT)
        self.assertEqual(event.words[3], (1 << 12) | 0x10)
        self.assertEqual(detector.decode(event.words).fields, event.fields)

    def test_repeat_count_and_threshold(self):
        unit = Detector(0, 9, Config(R=3, T=24))
        self.assertIsNone(unit.window_done(7, 44, 20, 0, 0, 0))
        self.assertIsNone(unit.window_done(7, 44, 20, 1, 0, 256))
        self.assertIsNone(unit.window_done(7, 43, 20, 0, 0, 512))
        self.assertEqual(unit.count, 0)
        self.assertIsNone(unit.window_done(7, 44, 20, 1, 0, 768))
        self.assertIsNone(unit.window_done(8, 44, 20, 0, 0, 1024))
        self.assertEqual(unit.count, 1)
        self.assertIsNone(unit.window_done(8, 44, 20, 1, 0, 1280))
        self.assertEqual(unit.window_done(8, 44, 20, 0, 0, 1536).kind, CANDIDATE)

    def test_timeout(self):
        config = Config(R=1, timeout=5)
        unit = Detector(1, 8, config)
        unit.window_done(42, 100, 10, 1, 0, 0x1234)
        events = [unit.window_done(k, 30, 10, k & 1, 1, 0x1300 + 128 * k) for k in range(5)]
        self.assertEqual(events[:4], [None] * 4)
        self.assertEqual(events[4].kind, LOST)
        self.assertEqual((events[4].reason, events[4].u, events[4].w_u, events[4].windows), (0, 42, 0x1234, 5))
        self.assertEqual(unit.descriptor(), (False, True, False))

    def test_down_hits_must_repeat_in_one_bin(self):
        unit = Detector(0, 7, Config(R=1, TD=6))
        unit.window_done(1, 100, 10, 0, 0, 0)
        self.assertIsNone(unit.window_done(5, 20, 4, 0, 1, 64))
        self.assertIsNone(unit.window_done(6, 20, 4, 1, 1, 128))
        self.assertIsNone(unit.window_done(6, 9, 4, 0, 1, 192))
        self.assertIsNone(unit.window_done(6, 20, 4, 1, 1, 256))
        self.assertEqual(unit.window_done(6, 10, 4, 0, 1, 320).kind, RESULT)

    def test_report_of_the_other_mode_is_ignored(self):
        unit = Detector(0, 7, Config())
        self.assertIsNone(unit.window_done(1, 100, 10, 0, 1, 0))
        self.assertFalse(unit.acc_valid)

    def test_disabled_sf_stays_cleared(self):
        unit = Detector(2, 10, Config(R=1))
        self.assertEqual(unit.window_done(77, 100, 10, 0, 0, 0).kind, CANDIDATE)
        unit.set_enabled(False)
        self.assertEqual(unit.descriptor(), (False, True, False))
        self.assertIsNone(unit.window_done(77, 100, 10, 1, 0, 512))
        self.assertIsNone(unit.window_done(77, 100, 10, 1, 1, 512))
        self.assertEqual((unit.mode, unit.count, unit.acc_valid), (detector.SEARCH, 0, False))
        unit.set_enabled(True)
        self.assertEqual(unit.window_done(77, 100, 10, 0, 0, 1024).kind, CANDIDATE)


if __name__ == "__main__":
    unittest.main()
