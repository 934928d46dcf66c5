import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import depth_cal_model as m  # noqa: E402


def turn_error(a, b, modulus=1 << 16):
    difference = (a - b) % modulus
    return min(difference, modulus - difference)


class CordicTest(unittest.TestCase):
    def test_phase_and_amplitude(self):
        rng = random.Random(7)
        worst_phase = 0
        worst_amplitude = 0
        for _ in range(20000):
            i = rng.randint(-8190, 4095)
            q = rng.randint(-8190, 4095)
            if i == 0 and q == 0:
                continue
            phase, amplitude = m.cordic(i, q)
            exact = (math.atan2(q, i) / (2 * math.pi)) % 1.0 * 65536
            magnitude = math.hypot(i, q)
            # Two fraction bits in X and Y limit the angle of short vectors.
            worst_phase = max(worst_phase, turn_error(phase, round(exact)) - 16384 / magnitude)
            if magnitude > 64:
                worst_amplitude = max(worst_amplitude, abs(amplitude - magnitude))
        self.assertLessEqual(worst_phase, 2)
        self.assertLessEqual(worst_amplitude, 2.0)

    def test_phase_of_long_vectors(self):
        rng = random.Random(9)
        for _ in range(5000):
            angle = rng.random() * 2 * math.pi
            i = round(4000 * math.cos(angle))
            q = round(4000 * math.sin(angle))
            exact = (math.atan2(q, i) / (2 * math.pi)) % 1.0 * 65536
            self.assertLessEqual(turn_error(m.cordic(i, q)[0], round(exact)), 4)

    def test_axes(self):
        self.assertEqual(m.cordic(0, 0), (0, 0))
        for i, q, quarter in ((4000, 0, 0), (0, 4000, 1), (-4000, 0, 2), (0, -4000, 3)):
            phase, _ = m.cordic(i, q)
            self.assertLessEqual(turn_error(phase, quarter << 14), 4)

    def test_full_scale(self):
        word = m.pixel_word((4095, 0, 4095, 0), m.GAIN_ONE, 0, 0, [0] * 6, False, 0)
        self.assertEqual((word >> 14) & 0xFFF, 4095)
        self.assertEqual((word >> 30) & 1, 1)
        _, amplitude = m.cordic(4095, 4095)
        self.assertAlmostEqual(amplitude, 5791, delta=1)
        _, amplitude = m.cordic(-8190, -8190)
        self.assertAlmostEqual(amplitude, 11582, delta=2)

    def test_angle_table(self):
        for step, angle in enumerate(m.CORDIC_ANGLES):
            exact = math.atan(2.0 ** -step) / (2 * math.pi) * (1 << 18)
            self.assertLessEqual(abs(angle - exact), 0.5)


class HornerTest(unittest.TestCase):
    def test_against_float(self):
        rng = random.Random(3)
        for _ in range(5000):
            coefs = [rng.randint(-32768, 32767) for _ in range(m.POLY_DEGREE + 1)]
            u = rng.randint(0, 65535)
            exact = sum(c * (u / 65536.0) ** k for k, c in enumerate(coefs))
            self.assertLessEqual(abs(m.horner(coefs, u) - exact), m.POLY_DEGREE)

    def test_zero_set(self):
        self.assertEqual(m.horner([0] * 6, 12345), 0)


class GridTest(unittest.TestCase):
    def test_row_round_trip(self):
        rng = random.Random(5)
        for _ in range(200):
            anchor = rng.randint(0, 65535)
            deltas = [rng.randint(-128, 127) for _ in range(40)]
            words = [0] * 512
            words[11 * 4:11 * 5] = m.pack_row(anchor, deltas, rng.getrandbits(16))
            points = m.row_points(words, 4)
            expected = [anchor]
            for delta in deltas:
                expected.append((expected[-1] + delta) & 0xFFFF)
            self.assertEqual(points, expected)

    def test_bilinear_against_float(self):
        rng = random.Random(11)
        words = [0] * 512
        for row in range(31):
            words[11 * row:11 * row + 11] = m.pack_row(rng.randint(-3000, 3000),
                                                       [rng.randint(-100, 100) for _ in range(40)])
        for _ in range(3000):
            x = rng.randint(0, 700)
            y = rng.randint(0, 500)
            xs = min(x, 640) / 16.0
            ys = min(y, 480) / 16.0
            i0, j0 = min(int(xs), 40), min(int(ys), 30)
            i1, j1 = min(i0 + 1, 40), min(j0 + 1, 30)
            fx, fy = xs - int(xs), ys - int(ys)
            rows = [[m.signed(p, 16) for p in m.row_points(words, j)] for j in (j0, j1)]
            exact = ((rows[0][i0] * (1 - fx) + rows[0][i1] * fx) * (1 - fy)
                     + (rows[1][i0] * (1 - fx) + rows[1][i1] * fx) * fy)
            self.assertLessEqual(abs(m.interpolate(words, x, y, True) - exact), 0.5)

    def test_clamp(self):
        self.assertEqual(m.grid_position(639, 479), (39, 15, 29, 15))
        self.assertEqual(m.grid_position(640, 480), (40, 0, 30, 0))
        self.assertEqual(m.grid_position(2047, 1023), (40, 0, 30, 0))


class CoefficientTest(unittest.TestCase):
    def test_bins(self):
        rng = random.Random(13)
        memory = [rng.getrandbits(32) for _ in range(256)]
        for reading in (0, 127, 128, 3967, 3968, 4095) + tuple(rng.randint(0, 4095) for _ in range(300)):
            for freq in (0, 1):
                b = reading >> 7
                t = (reading & 127) / 128.0
                low = m.bin_coefficients(memory, freq, b, m.POLY_DEGREE)
                high = m.bin_coefficients(memory, freq, min(b + 1, 31), m.POLY_DEGREE) if b < 31 else low
                for k, value in enumerate(m.interpolate_coefficients(memory, freq, reading, m.POLY_DEGREE)):
                    self.assertLessEqual(abs(value - (low[k] + (high[k] - low[k]) * t)), 0.5)
                    self.assertTrue(min(low[k], high[k]) <= value <= max(low[k], high[k]))

    def test_layout(self):
        memory = [0] * 256
        memory[m.coef_address(1, 31, 2)] = 0x8001_7FFF
        coefs = m.bin_coefficients(memory, 1, 31, 6)
        self.assertEqual(coefs[4:6], [32767, -32767])


class PixelTest(unittest.TestCase):
    def test_packing(self):
        model = m.DepthCal()
        word = 0
        for k, sample in enumerate((1000, 0, 3000, 0)):
            word |= sample << (16 * k)
        out = model.beat(word, 0b011, 1)
        self.assertEqual(out.sof, 1)
        self.assertEqual(out.last, 1)
        self.assertEqual(out.data >> 31, 1)
        self.assertEqual((out.data >> 29) & 1, 1)
        phase, amplitude = m.cordic(1000 - 0, 3000 - 0)
        self.assertEqual(out.data & 0x3FFF, phase >> 2)
        self.assertEqual((out.data >> 14) & 0xFFF, amplitude)

    def test_drop_before_start(self):
        model = m.DepthCal()
        self.assertIsNone(model.beat(0x123, 0b000, 0))
        self.assertIsNotNone(model.beat(0x123, 0b001, 0))


if __name__ == "__main__":
    unittest.main()
