import math
from fractions import Fraction
import unittest

import numpy as np

from model import interp

FULL_SCALE = 4 * 8192
FREQUENCIES = (0.1, 0.2, 0.3)

# worst-case error limits in dB below full scale, per TAPS and frequency
WORST_LIMIT = {
    3: (-35.0, -17.4, -8.0),
    4: (-46.4, -24.5, -12.1),
    5: (-40.9, -28.3, -13.7),
}


def interpolate_arrays(taps, table, windows, phases):
    coefficients = np.array([interp.unpack_coefficients(taps, w) for w in table], dtype=np.int64)
    shift = interp.FORMATS[taps]["shift"]
    total = np.einsum("ij,ij->i", coefficients[phases], windows)
    return np.clip((total + (1 << (shift - 1))) >> shift, -65536, 65535)


def exact_weights(taps):
    return np.array([[float(w) for w in interp.lagrange_weights(taps, Fraction(p, interp.PHASES))]
                     for p in range(interp.PHASES)])


def sine_error(taps, table, frequency, amplitude=8000.0, count=4096, unquantized=False):
    """Worst and rms error of the interpolated sine, relative to full scale."""
    rng = np.random.default_rng(int(frequency * 1000) + taps)
    offsets = np.array(interp.tap_offsets(taps))
    starts = np.arange(count) + 8
    phases = np.arange(count) % interp.PHASES
    shift = rng.uniform(0, 2 * math.pi)
    positions = starts[:, None] + offsets[None, :]
    windows = np.rint(amplitude * np.sin(2 * math.pi * frequency * positions + shift)).astype(np.int64)
    exact = 4 * amplitude * np.sin(2 * math.pi * frequency * (starts + phases / interp.PHASES) + shift)
    if unquantized:
        error = 4 * np.einsum("ij,ij->i", exact_weights(taps)[phases], windows) - exact
    else:
        error = interpolate_arrays(taps, table, windows, phases) - exact
    return np.abs(error).max() / FULL_SCALE, math.sqrt(np.mean(error ** 2)) / FULL_SCALE


def decibels(ratio):
    return 20 * math.log10(ratio)


class InterpolationTest(unittest.TestCase):

    def test_default_coefficients(self):
        self.assertEqual(interp.lagrange_coefficients(4, 16), [-64, 576, 576, -64])
        self.assertEqual(interp.lagrange_coefficients(4, 0), [0, 1024, 0, 0])
        self.assertEqual(interp.lagrange_coefficients(3, 0), [0, 16384, 0])
        self.assertEqual(interp.lagrange_coefficients(5, 0), [0, 0, 128, 0, 0])
        for taps in (3, 4, 5):
            for word in interp.default_table(taps):
                self.assertLess(word, 1 << 46)
                self.assertEqual(interp.pack_coefficients(taps, interp.unpack_coefficients(taps, word)), word)

    def test_field_positions(self):
        word = interp.pack_coefficients(4, [-1, 0, 0, 0])
        self.assertEqual(word, 0x7FF)
        word = interp.pack_coefficients(4, [0, 0, 0, -1])
        self.assertEqual(word, 0x7FF << 35)
        word = interp.pack_coefficients(3, [0, 0, -1])
        self.assertEqual(word, 0x7FFF << 31)
        word = interp.pack_coefficients(5, [0, 0, 0, 0, 1])
        self.assertEqual(word, 1 << 36)
        with self.assertRaises(ValueError):
            interp.pack_coefficients(4, [1024, 0, 0, 0])

    def test_vector_matches_scalar(self):
        rng = np.random.default_rng(5)
        for taps in (3, 4, 5):
            table = interp.default_table(taps)
            windows = rng.integers(-8192, 8192, size=(500, taps))
            phases = rng.integers(0, 32, 500)
            vector = interpolate_arrays(taps, table, windows, phases)
            scalar = [interp.interpolate(taps, table[p], list(map(int, w))) for p, w in zip(phases, windows)]
            self.assertEqual(vector.tolist(), scalar)

    def test_sine_error(self):
        print("\ninterpolation error of a sine at 8000 (full scale 8192), all 32 phases:")
        print("  TAPS  f/fs  worst (dBFS)  rms (dBFS)   worst     rms       worst with exact weights (dBFS)")
        for taps in (3, 4, 5):
            table = interp.default_table(taps)
            for frequency, limit in zip(FREQUENCIES, WORST_LIMIT[taps]):
                worst, rms = sine_error(taps, table, frequency)
                ideal, _ = sine_error(taps, table, frequency, unquantized=True)
                print("  %d     %.1f   %7.1f      %7.1f     %.2e  %.2e  %7.1f" % (
                    taps, frequency, decibels(worst), decibels(rms), worst, rms, decibels(ideal)))
                self.assertLess(decibels(worst), limit)

    def test_sine_error_flags_bad_table(self):
        table = interp.default_table(4)
        shifted = table[1:] + table[:1]
        worst, rms = sine_error(4, shifted, 0.1)
        self.assertGreater(decibels(worst), WORST_LIMIT[4][0])

    def test_overshoot_at_middle_phase(self):
        word = interp.default_table(4)[16]
        low = interp.interpolate(4, word, [8191, -8192, -8192, 8191])
        high = interp.interpolate(4, word, [-8192, 8191, 8191, -8192])
        self.assertEqual(low, -40959)
        self.assertEqual(high, 40956)
        self.assertLess(low, -32768)

    def test_saturation(self):
        word = interp.pack_coefficients(4, [-1024, 2047, 2047, -1024])
        self.assertEqual(interp.interpolate(4, word, [8191, -8192, -8192, 8191]), -65536)
        self.assertEqual(interp.interpolate(4, word, [-8192, 8191, 8191, -8192]), 65535)
        word = interp.pack_coefficients(3, [-16384, 32767, 16383])
        self.assertEqual(interp.interpolate(3, word, [8191, -8192, -8192]), -65536)
        word = interp.pack_coefficients(5, [-256, 255, 255, 255, -256])
        self.assertEqual(interp.interpolate(5, word, [-8192, 8191, 8191, 8191, -8192]), 65535)

    def test_rounding_half_up(self):
        word = interp.pack_coefficients(4, [0, 1, 0, 0])
        self.assertEqual(interp.interpolate(4, word, [0, 128, 0, 0]), 1)    # 0.5 rounds up
        self.assertEqual(interp.interpolate(4, word, [0, -128, 0, 0]), 0)   # -0.5 rounds up
        self.assertEqual(interp.interpolate(4, word, [0, -129, 0, 0]), -1)


if __name__ == "__main__":
    unittest.main()
