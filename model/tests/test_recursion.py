import math
import unittest

import numpy as np

from model import recursion
from model.recursion import E_BITS, G_BITS, K_BITS, U_BITS

MAX_OFFSET = 112
MAX_DEPTH = 4095
START_MARGIN = 33


def field_ranges():
    return {
        "U": (0, (1 << U_BITS) - 1),
        "K": (-(1 << (K_BITS - 1)), (1 << (K_BITS - 1)) - 1),
        "E": (-(1 << (E_BITS - 1)), (1 << (E_BITS - 1)) - 1),
        "G": (-(1 << (G_BITS - 1)), (1 << (G_BITS - 1)) - 1),
    }


def outside_fields(U, K, E, G):
    """Names of the fields with a value outside their width."""
    names = []
    for name, values in (("U", U), ("K", K), ("E", E), ("G", G)):
        low, high = field_ranges()[name]
        if np.any(values < low) or np.any(values > high):
            names.append(name)
    return names


def initial_arrays(A, B, m0):
    states = [recursion.initial_state(int(a), int(b), int(m)) for a, b, m in zip(A, B, m0)]
    return [np.array([getattr(s, f) for s in states], dtype=np.int64) for f in "UKEG"]


def run_sweep(A, B, m0, last, truth=None, correction=None):
    """Runs every recursion from m0 to last, checking the nearest-rounding bound at each step."""
    U, K, E, G = initial_arrays(A, B, m0)
    m = m0.astype(np.int64).copy()
    active = np.ones(len(A), dtype=bool)
    worst = {"rounding": 0.0, "truth": 0.0, "failures": 0, "range": 0, "first_fail_R": [],
             "fail_mask": np.zeros(len(A), dtype=bool)}
    extremes = {name: [1 << 40, -(1 << 40)] for name in ("U", "K", "E", "G", "T", "compare")}
    for _ in range(int((last - m0).max()) + 1):
        S = 1024 * m * m - 64 * m * A + B
        error = U * U - S
        bad = active & ((error < -U) | (error > U - 1))
        worst["fail_mask"] |= bad
        worst["failures"] += int(bad.sum())
        assert np.all(error[active] == E[active]), "E lost its meaning"
        rounding = np.abs(U - np.sqrt(S.astype(float)))
        worst["rounding"] = max(worst["rounding"], float(rounding[active].max()))
        if truth is not None:
            worst["truth"] = max(worst["truth"], float(np.abs(U - 32 * truth(m))[active].max()))
        for name, values in (("U", U), ("K", K), ("E", E), ("G", G)):
            extremes[name][0] = min(extremes[name][0], int(values[active].min()))
            extremes[name][1] = max(extremes[name][1], int(values[active].max()))

        if correction is None:
            U, K, E, G, c, out_of_range, W, T = recursion.update_arrays(U, K, E, G)
        else:
            U, K, E, G, c, out_of_range, W, T = correction(U, K, E, G)
        worst["range"] += int((out_of_range & active).sum())
        worst["fail_mask"] |= out_of_range & active
        for name, values in (("T", T), ("compare", np.concatenate([T - 5 * W + 6, T + 5 * W + 6]))):
            extremes[name][0] = min(extremes[name][0], int(values.min()))
            extremes[name][1] = max(extremes[name][1], int(values.max()))
        m = m + 1
        active = active & (m <= last)
        if not active.any():
            break
    return worst, extremes, (U, K, E, G)


def sign_only_update(U, K, E, G):
    """Correction from the sign of the error alone: the largest c that leaves U'^2 <= S."""
    W = U + K
    T = E + G + K * K
    c = np.full(U.shape, -2, dtype=np.int64)
    for candidate in (-1, 0, 1, 2):
        c = np.where(T + 2 * candidate * W + candidate * candidate <= 0, candidate, c)
    new_K = K + c
    out_of_range = np.zeros(U.shape, dtype=bool)
    return (W + c, new_K, T + 2 * c * W + c * c, G + 2 * c * U + 2 * new_K * new_K - 2048,
            c, out_of_range, W, T)


def random_geometries(rng, count):
    offsets = rng.uniform(0, MAX_OFFSET, count)
    offsets[:8] = MAX_OFFSET
    axis = rng.normal(size=(count, 3))
    axis /= np.linalg.norm(axis, axis=1)[:, None]
    X = axis * offsets[:, None]
    d = rng.normal(size=(count, 3))
    d /= np.linalg.norm(d, axis=1)[:, None]

    # corners: beam along, against and across the offset
    d[0], d[1], d[2] = axis[0], -axis[1], np.cross(axis[2], [0.0, 0.0, 1.0])
    d[2] /= np.linalg.norm(d[2])
    a = np.einsum("ij,ij->i", X, d)
    b2 = np.einsum("ij,ij->i", X, X)
    A = np.floor(32 * a + 0.5).astype(np.int64)
    B = np.floor(1024 * b2 + 0.5).astype(np.int64)
    return a, b2, A, B, offsets


class RecursionTest(unittest.TestCase):

    def test_initial_state_words(self):
        A, B = recursion.geometry_integers((30.0, -40.0, 0.0), (0.6, 0.0, 0.8))
        self.assertEqual((A, B), (576, 2560000))
        state = recursion.initial_state(A, B, 200)
        S = recursion.square_length(200, A, B)
        self.assertEqual(state.E, state.U * state.U - S)
        self.assertTrue(-state.U <= state.E <= state.U - 1)
        words = recursion.state_words(state)
        self.assertEqual(recursion.state_from_words(*words), state)
        self.assertEqual(words[0] >> 25, 0)

    def test_scalar_matches_vector(self):
        rng = np.random.default_rng(11)
        a, b2, A, B, offsets = random_geometries(rng, 40)
        m0 = np.ceil(offsets + START_MARGIN).astype(np.int64)
        U, K, E, G = initial_arrays(A, B, m0)
        states = [recursion.State(*map(int, v)) for v in zip(U, K, E, G)]
        for _ in range(300):
            U, K, E, G, c, out_of_range, W, T = recursion.update_arrays(U, K, E, G)
            steps = [recursion.update(s) for s in states]
            states = [s.state for s in steps]
            self.assertEqual([s.U for s in states], U.tolist())
            self.assertEqual([s.G for s in states], G.tolist())
            self.assertEqual([s.correction for s in steps], c.tolist())
            self.assertEqual([s.out_of_range for s in steps], out_of_range.tolist())

    def test_bound_over_allowed_range(self):
        rng = np.random.default_rng(2024)
        a, b2, A, B, offsets = random_geometries(rng, 3000)
        m0 = np.ceil(offsets + START_MARGIN).astype(np.int64)
        m0[8:] += rng.integers(0, 400, len(m0) - 8)
        last = np.full(len(m0), MAX_DEPTH, dtype=np.int64)

        def truth(m):
            return np.sqrt(np.maximum(m * m - 2 * m * a + b2, 0.0))

        worst, extremes, final = run_sweep(A, B, m0, last, truth)
        print("\nrecursion, 3000 geometries, |X| <= 112, m0 >= |X| + 33 to m = 4095:")
        print("  max |U - sqrt(S)| = %.4f units (bound 0.5)" % worst["rounding"])
        print("  max |U - 32 R| against the unrounded geometry = %.4f units" % worst["truth"])
        print("  steps outside the bound %d, out-of-range events %d" % (worst["failures"], worst["range"]))
        for name, (low, high) in extremes.items():
            bits = max(low.bit_length() if low < 0 else 0, high.bit_length()) + 1
            print("  %-8s %9d .. %9d  (%d bits signed)" % (name, low, high, bits))
        self.assertEqual(worst["failures"], 0)
        self.assertEqual(worst["range"], 0)
        self.assertLessEqual(worst["rounding"], 0.5)

        # widths
        self.assertEqual(outside_fields(*(np.array(extremes[n]) for n in "UKEG")), [])

    def test_width_check_flags_overflow(self):
        values = [np.array([1 << U_BITS]), np.array([0]), np.array([0]), np.array([1 << (G_BITS - 1)])]
        self.assertEqual(outside_fields(*values), ["U", "G"])

    def test_smallest_failing_start(self):
        offsets, angles, starts = np.meshgrid(np.arange(8, 113, 8), np.radians(np.arange(0, 181, 5)),
                                              np.arange(1, 41), indexing="ij")
        offsets, angles, starts = offsets.ravel(), angles.ravel(), starts.ravel()
        a = offsets * np.cos(angles)
        b2 = offsets.astype(float) ** 2
        A = np.floor(32 * a + 0.5).astype(np.int64)
        B = np.floor(1024 * b2 + 0.5).astype(np.int64)
        m0 = np.ceil(a).astype(np.int64) + starts
        keep = (1024 * (m0 - 1) ** 2 - 64 * (m0 - 1) * A + B) >= 0
        a, A, B, m0, b2 = a[keep], A[keep], B[keep], m0[keep], b2[keep]
        worst, extremes, final = run_sweep(A, B, m0, m0 + 400)

        failed = worst["fail_mask"]
        along = m0[failed] - a[failed]
        length = np.sqrt(np.maximum(m0[failed] ** 2 - 2 * m0[failed] * a[failed] + b2[failed], 0))
        print("\nfresh starts below the rule (%d starts, %d failed):" % (len(m0), failed.sum()))
        print("  largest start distance along the line that failed: m0 - a = %.2f samples" % along.max())
        print("  largest R at a failing start: %.2f samples" % length.max())
        print("  every start with m0 - a > %.2f held the bound for 400 steps" % along.max())
        self.assertGreater(failed.sum(), 0)
        self.assertLess(along.max(), START_MARGIN)

    def test_sign_only_misses_bound(self):
        # broadside beam, subaperture 60 samples off axis, depths 300 to 1800
        A = np.array([0], dtype=np.int64)
        B = np.array([1024 * 3600], dtype=np.int64)
        m0 = np.array([300], dtype=np.int64)
        last = np.array([1800], dtype=np.int64)

        def truth(m):
            return np.sqrt(m * m + 3600.0)

        nearest, _, _ = run_sweep(A, B, m0, last, truth)
        sign_only, _, _ = run_sweep(A, B, m0, last, truth, correction=sign_only_update)
        print("\nbroadside, 60 samples off axis, m = 300..1800:")
        print("  nearest rounding: max |U - 32R| = %.3f units, steps over 0.5: %d" % (
            nearest["truth"], nearest["failures"]))
        print("  sign only:        max |U - 32R| = %.3f units, steps over 0.5: %d of 1501" % (
            sign_only["truth"], sign_only["failures"]))
        self.assertEqual(nearest["failures"], 0)
        self.assertGreater(sign_only["failures"], 0)
        self.assertGreater(sign_only["truth"], 0.5)


if __name__ == "__main__":
    unittest.main()
