import math
import os
import sys
import time
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import engine  # noqa: E402

SFS = range(7, 13)


def float_chirp(size, start, count, offset=0.0, amplitude=100.0, down=False):
    """Quantised upchirp exp(j pi (n - start)^2 / N) times a carrier of `offset` bins."""
    n = np.arange(count)
    phase = math.pi * (n - start) ** 2 / size
    if down:
        phase = -phase
    phase = phase + 2 * math.pi * offset * n / size
    i = np.clip(np.round(amplitude * np.cos(phase)), -128, 127)
    q = np.clip(np.round(amplitude * np.sin(phase)), -128, 127)
    return np.stack([i, q], axis=1).astype(np.int64)


class TableTest(unittest.TestCase):
    def test_octant_symmetry_matches_direct_rounding(self):
        for phase in range(4096):
            angle = 2 * math.pi * phase / 4096
            expected = (math.floor(2048 * math.cos(angle) + 0.5), math.floor(2048 * math.sin(angle) + 0.5))
            self.assertEqual(engine.cos_sin(phase), expected, phase)

    def test_table_values(self):
        self.assertEqual(len(engine.EIGHTH_COS), 512)
        self.assertEqual(engine.table_entry(0), (2048, 0))
        self.assertEqual(engine.table_entry(512), (1448, 1448))
        self.assertEqual(engine.cos_sin(1024), (0, 2048))
        self.assertEqual(engine.cos_sin(512), (1448, 1448))

    def test_rotation_rounding_and_saturation(self):
        re, im = engine.rotate(np.array([100]), np.array([0]), 1024)
        self.assertEqual((int(re[0]), int(im[0])), (0, 100))
        re, im = engine.rotate(np.array([-3]), np.array([0]), 512)
        # -3 * 1448 = -4344, (-4344 + 1024) >> 11 = -2
        self.assertEqual((int(re[0]), int(im[0])), (-2, -2))
        re, im = engine.rotate(np.array([65535]), np.array([65535]), 0)
        self.assertEqual((int(re[0]), int(im[0])), (32767, 32767))


class ChirpTest(unittest.TestCase):
    def test_accumulator_matches_closed_form(self):
        for sf in SFS:
            expected = (-(engine._closed_form_chirp(sf) >> 1)) % 4096
            np.testing.assert_array_equal(engine.chirp_phase(sf), expected)
            np.testing.assert_array_equal(engine.chirp_phase(sf, conj=True), (-expected) % 4096)

    def test_odd_window_adds_half_turn_at_odd_points(self):
        for sf in SFS:
            difference = (engine.chirp_phase(sf, odd=True) - engine.chirp_phase(sf)) % 4096
            np.testing.assert_array_equal(difference, 2048 * (np.arange(1 << sf) & 1))


class OrderTest(unittest.TestCase):
    def test_digit_reversal_is_a_permutation(self):
        for sf in SFS:
            bins = sorted(engine.bin_of_position(p, sf) for p in range(1 << sf))
            self.assertEqual(bins, list(range(1 << sf)))

    def test_sf8_last_pass_order(self):
        first = [engine.bin_of_position(p, 8) for p in range(8)]
        self.assertEqual(first, [0, 64, 128, 192, 16, 80, 144, 208])

    def test_odd_sf_top_digit(self):
        self.assertEqual(engine.bin_of_position(64, 7), 1)
        self.assertEqual(engine.bin_of_position(1, 7), 32)
        self.assertEqual(engine.bin_of_position(4, 7), 8)

    def test_single_tone_lands_in_its_bin(self):
        rng = np.random.default_rng(5)
        for sf in SFS:
            size = 1 << sf
            for k in rng.integers(0, size, 4):
                n = np.arange(size)
                tone = np.stack([np.round(120 * np.cos(2 * np.pi * k * n / size)),
                                 np.round(120 * np.sin(2 * np.pi * k * n / size))], axis=1).astype(np.int64)
                outputs, _ = engine.transform(tone, sf)
                magnitude = np.abs(outputs).sum(axis=1)
                self.assertEqual(engine.bin_of_position(int(np.argmax(magnitude)), sf), k)

    def test_bank_map(self):
        for sf in SFS:
            size = 1 << sf
            places = {(engine.bank_of(n, sf), engine.row_of(n)) for n in range(size)}
            self.assertEqual(len(places), size)
            spans = [size // 2] if sf & 1 else []
            span = (size // 2 if sf & 1 else size) // 4
            while span >= 1:
                spans.append(span)
                span //= 4
            for span in spans:
                ways = 2 if span == size // 2 and sf & 1 else 4
                for n in range(size):
                    if (n // span) % ways:
                        continue
                    banks = {engine.bank_of(n + k * span, sf) for k in range(ways)}
                    self.assertEqual(len(banks), ways, (sf, span, n))


class TransformTest(unittest.TestCase):
    def test_against_numpy_fft(self):
        rng = np.random.default_rng(1)
        for sf in SFS:
            size = 1 << sf
            samples = rng.integers(-100, 100, size=(size, 2))
            result = engine.process_window(samples, sf, 0, 0, 0, 0, None, 3)
            loaded = result.passes[0]
            expected = np.fft.fft(loaded[:, 0] + 1j * loaded[:, 1]) / 2 ** (sf // 2)
            got = result.spectrum_by_bin()
            error = np.abs(got[:, 0] + 1j * got[:, 1] - expected)
            self.assertLess(np.median(error), 1.5, sf)
            self.assertLess(np.percentile(error[1:], 99), 8, sf)

    def test_dechirped_preamble_peak(self):
        for sf in SFS:
            size = 1 << sf
            for offset in (0, 3, -5):
                for start in (0, 10, size // 2 + 7):
                    for odd in (0, 1):
                        window = float_chirp(size, start, size, offset)
                        result = engine.process_window(window, sf, odd, 0, 0, 0, None, 3)
                        expected = (-start + offset + odd * size // 2) % size
                        self.assertEqual(result.peak_bin, expected, (sf, offset, start, odd))

    def test_dechirped_downchirp_peak(self):
        for sf in SFS:
            size = 1 << sf
            for offset in (0, 4, -3):
                for start in (0, 21):
                    for odd in (0, 1):
                        window = float_chirp(size, start, size, offset, down=True)
                        result = engine.process_window(window, sf, odd, 1, 0, 0, None, 3)
                        expected = (start + offset + odd * size // 2) % size
                        self.assertEqual(result.peak_bin, expected, (sf, offset, start, odd))

    def test_full_scale_sf12_stays_within_16_bits(self):
        sf = 12
        size = 1 << sf
        window = float_chirp(size, 0, size, 0, amplitude=127)
        window[:, 1] = np.where(window[:, 1] == 127, 127, window[:, 1])
        result = engine.process_window(window, sf, 0, 0, 0, 0, None, 3)
        for data in result.passes + [result.outputs]:
            self.assertLess(np.abs(data).max(), 32767)
        self.assertGreater(np.abs(result.outputs).max(), 7000)
        self.assertEqual(result.peak_bin, 0)

    def test_sf12_window_time(self):
        samples = np.zeros((4096, 2), dtype=np.int64)
        begin = time.perf_counter()
        engine.process_window(samples, 12, 1, 0, 1, 1, [0] * 512, 3)
        self.assertLess(time.perf_counter() - begin, 0.5)


class MagnitudeTest(unittest.TestCase):
    def test_log_magnitude_values(self):
        cases = {(0, 0): 0, (1, 0): 0, (2, 0): 2, (3, 0): 3, (4, 0): 4, (5, 0): 4, (6, 0): 5,
                 (7, 1): 5, (8, 0): 6, (-8, 5): 6, (12, 0): 7, (32767, 32767): 30, (32767, 16384): 30, (24576, 0): 29,
                 (-32768, 0): 29, (0, -32768): 29, (100, -60): 14, (120, 0): 13}
        pairs = np.array(list(cases.keys()), dtype=np.int64)
        got = engine.log_magnitude(pairs)
        self.assertEqual([int(v) for v in got], list(cases.values()))


class AccumulateTest(unittest.TestCase):
    def test_packing(self):
        words = [0x0706050403020100 + 0x0808080808080808 * k for k in range(16)]
        bins = engine.unpack_acc(words, 7)
        self.assertEqual(list(bins), list(range(128)))
        self.assertEqual(engine.pack_acc(bins), words)

    def test_leaky_sum_saturation_and_valid(self):
        sf = 7
        size = 1 << sf
        samples = float_chirp(size, 0, size)
        fresh = engine.process_window(samples, sf, 0, 0, 1, 0, [0xFFFFFFFFFFFFFFFF] * 16, 3)
        np.testing.assert_array_equal(fresh.values, fresh.mags)
        again = engine.process_window(samples, sf, 0, 0, 1, 1, fresh.acc_words, 3)
        np.testing.assert_array_equal(again.values, np.minimum(fresh.mags - (fresh.mags >> 3) + fresh.mags, 255))
        full = engine.process_window(samples, sf, 0, 0, 1, 1, [0xFFFFFFFFFFFFFFFF] * 16, 0)
        self.assertTrue((full.values == np.minimum(full.mags, 255)).all())
        flat = engine.process_window(np.zeros((size, 2), dtype=np.int64), sf, 0, 0, 1, 1,
                                     [0xFFFFFFFFFFFFFFFF] * 16, 7)
        self.assertEqual((flat.peak_position, flat.peak_bin, flat.peak_level, flat.mean), (0, 0, 254, 254))

    def test_peak_is_first_maximum_in_output_order(self):
        sf = 8
        bins = np.zeros(256, dtype=np.int64)
        bins[[5, 9, 200]] = 200
        words = engine.pack_acc(bins)
        result = engine.process_window(np.zeros((256, 2), dtype=np.int64), sf, 0, 0, 1, 1, words, 7)
        self.assertEqual(result.peak_position, 5)
        self.assertEqual(result.peak_bin, engine.bin_of_position(5, 8))
        self.assertEqual(result.peak_level, 199)
        self.assertEqual(result.total, 597)
        self.assertEqual(result.mean, 2)

    def test_down_window_leaves_accumulator(self):
        words = list(range(16))
        result = engine.process_window(float_chirp(128, 0, 128), 7, 0, 1, 0, 1, words, 3)
        self.assertEqual(result.acc_words, words)
        np.testing.assert_array_equal(result.values, result.mags)


class VectorTest(unittest.TestCase):
    def test_committed_vectors_match_the_model(self):
        from model import vectors
        directory = os.path.join(os.path.dirname(__file__), "..", "cases", "engine")
        for name, arguments in vectors.engine_cases():
            lines, _ = vectors.window_lines(*arguments)
            with open(os.path.join(directory, name + ".txt")) as handle:
                stored = handle.read().splitlines()
            self.assertTrue(stored[0].startswith("// generated by model/vectors.py"))
            self.assertEqual(stored[1:], lines, name)


if __name__ == "__main__":
    unittest.main()
