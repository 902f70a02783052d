import unittest

import numpy as np

from model import direct, receiver, reference
from model.accuracy import crossing, hard_errors
from model.channel import make_burst, port_words
from model.constants import BURST_SYMBOLS, TRAIN_FIRST
from model.fp import to_float

TOLERANCE = 1e-9
# near-flat channels, an echo 20 dB down one symbol before or after the main path
NEAR_FLAT = (("flat", "flat"), ("echo before", ((-2, -20.0), (0, 0.0))), ("echo after", ((0, 0.0), (2, -20.0))))


def complex_samples(components):
    return np.array([components[0] + 1j * components[1], components[2] + 1j * components[3]])


def plan_forward_substitution(matrix, g):
    """The substitution with the scaled v_k fed back into the forward rows, which does not solve R w = g_0."""
    size = len(matrix)
    u = np.eye(size, dtype=complex)
    d = np.zeros(size)
    for j in range(size):
        row = matrix[j, j:] - (d[:j] * u[:j, j].conj()) @ u[:j, j:]
        d[j] = row[0].real
        u[j, j + 1:] = row[1:] / d[j]
    v = np.zeros(size, dtype=complex)
    for i in range(size):
        v[i] = (g[3, i] - u[:i, i].conj() @ v[:i]) / d[i]
    w = np.zeros(size, dtype=complex)
    for i in reversed(range(size)):
        w[i] = v[i] - u[i, i + 1:] @ w[i + 1:]
    return w, (w.conj() @ g[3]).real, np.array([w.conj() @ g[q + 3] for q in (1, 2, 3, 4)]), d


class SpecialBursts(unittest.TestCase):

    def test_all_zero_burst_gives_zero_llrs(self):
        result = receiver.run_burst([np.zeros(312, dtype=np.int64)] * 4, 5)
        self.assertEqual(len(result["llrs"]), 348)
        self.assertEqual(set(result["llrs"]), {0})
        self.assertEqual(result["taps_words"][40], 40)

    def test_noiseless_and_full_scale_pivots(self):
        rng = np.random.default_rng(31)
        for profile in ("two_path", "three_path", "unit_4", "postcursor"):
            for burst in (dict(noise=False), dict(noise=False, scale=1400.0), dict(snr_db=30, scale=20000.0)):
                sent = make_burst(rng, profile, tsc=3, **burst)
                solution = receiver.run_burst(sent["components"], 3)["solver"]
                smallest = min(to_float(p) for p in solution["raw_pivots"]) / to_float(solution["delta"])
                self.assertGreater(smallest, 0.99, (profile, burst))

    def test_noiseless_burst_decoded(self):
        rng = np.random.default_rng(32)
        for profile in ("two_path", "three_path", "unit_4", "postcursor"):
            sent = make_burst(rng, profile, tsc=6, noise=False, lead=1)
            self.assertEqual(hard_errors(receiver.run_burst(sent["components"], 6)["llrs"], sent["bits"]), 0, profile)

    def test_port_words_and_arrays_agree(self):
        sent = make_burst(np.random.default_rng(33), "three_path", snr_db=15, sir_db=10, tsc=1)
        by_words = receiver.run_burst(port_words(sent["components"]), 1)
        by_arrays = receiver.run_burst(sent["components"], 1)
        self.assertEqual(by_words["llrs"], by_arrays["llrs"])
        self.assertEqual(sorted(by_words["taps_words"]), list(range(45)) + list(range(64, 64 + BURST_SYMBOLS)))


class DirectSolve(unittest.TestCase):

    def bursts(self, count=6):
        rng = np.random.default_rng(41)
        for k in range(count):
            profile = ("two_path", "three_path", "unit_4")[k % 3]
            sent = make_burst(rng, profile, snr_db=12 + 4 * k, sir_db=10, tsc=k)
            yield sent, reference.run_burst(complex_samples(sent["components"]), k)

    def test_reference_matches_direct_solve(self):
        for _, result in self.bursts():
            errors = direct.compare(result)
            self.assertLess(max(errors.values()), TOLERANCE, errors)

    def test_direct_solve_rejects_wrong_matrices(self):
        for _, result in self.bursts(3):
            noise_matrix = direct.noise_matrix(result["residuals"])
            scaled = dict(result)
            scaled["w"], scaled["rho"], scaled["b"], _ = reference.solve(result["matrix"] - 15 / 16 * noise_matrix,
                                                                         result["g"])
            self.assertGreater(direct.compare(scaled)["w"], 1e-3)
            forward = dict(result)
            forward["w"], forward["rho"], forward["b"], _ = plan_forward_substitution(result["matrix"], result["g"])
            self.assertGreater(direct.compare(forward)["w"], 1e-3)

    def test_signal_model_matches_samples(self):
        rng = np.random.default_rng(42)
        sent = make_burst(rng, "three_path", tsc=2, noise=False, lead=1)
        result = reference.run_burst(complex_samples(sent["components"]), 2)
        y = reference.derotate(complex_samples(sent["components"]))
        big_h = direct.signal_matrix(result["channel"])
        x = np.exp(1j * np.pi * sent["symbols"] / 4)
        worst = 0.0
        for n in range(10, BURST_SYMBOLS - 10):
            stacked = np.array([y[s, n + result["T"] - TRAIN_FIRST + d] for s in range(4) for d in range(4)])
            predicted = big_h @ np.array([x[n + o] for o in direct.OFFSETS])
            worst = max(worst, np.linalg.norm(stacked - predicted) / np.linalg.norm(stacked))
        self.assertLess(worst, 0.01)


class FixedVersusFloat(unittest.TestCase):

    def test_solver_close_to_float(self):
        rng = np.random.default_rng(51)
        for k in range(6):
            sent = make_burst(rng, ("two_path", "three_path")[k % 2], snr_db=10 + 3 * k, sir_db=10, tsc=k)
            fixed = receiver.run_burst(sent["components"], k)
            floating = reference.run_burst(complex_samples(sent["components"]), k)
            if fixed["tau"] != floating["tau"]:
                continue
            w = np.array([to_float(re) + 1j * to_float(im) for re, im in fixed["solver"]["w"]])
            self.assertLess(np.linalg.norm(w - floating["w"]) / np.linalg.norm(floating["w"]), 0.02)
            self.assertLess(abs(to_float(fixed["solver"]["rho"]) - floating["rho"]), 0.01)

    def test_ber_loss_below_two_tenths_db(self):
        for profile, snrs in (("two_path", (10, 14)), ("three_path", (12, 16))):
            rng = np.random.default_rng(61)
            errors = np.zeros((2, len(snrs)))
            for point, snr in enumerate(snrs):
                for _ in range(40):
                    tsc = int(rng.integers(0, 8))
                    sent = make_burst(rng, profile, snr_db=snr, sir_db=10, tsc=tsc, lead=int(rng.integers(-1, 3)))
                    errors[0, point] += hard_errors(receiver.run_burst(sent["components"], tsc)["llrs"], sent["bits"])
                    errors[1, point] += hard_errors(reference.run_burst(complex_samples(sent["components"]), tsc)["llrs"],
                                                    sent["bits"])
            at_fixed, at_float = (crossing(snrs, list(e / (40 * 348))) for e in errors)
            self.assertLess(abs(at_fixed - at_float), 0.2, (profile, errors))


class TimingOffset(unittest.TestCase):

    def strongest_tap(self, result):
        return int(np.argmax(np.sum(result["channel"] ** 2, axis=(0, 2))))

    def test_flat_burst_one_symbol_late(self):
        sent = make_burst(np.random.default_rng(4), "flat", snr_db=30.0, tsc=0, lead=1)
        result = receiver.run_burst(sent["components"], 0)
        self.assertEqual(hard_errors(result["llrs"], sent["bits"]), 0)
        self.assertEqual(int(np.argmax(result["energy"])), 0)
        self.assertEqual((result["tau"], self.strongest_tap(result)), (1, 3))

    def test_near_flat_channels_decoded_at_every_offset(self):
        # From 3 symbols early to 7 late the main path lands on correlation lags 0 to 10.
        rng = np.random.default_rng(71)
        for name, profile in NEAR_FLAT:
            for lead in range(-3, 8):
                for burst in (dict(noise=False), dict(snr_db=30.0)):
                    for _ in range(3):
                        tsc = int(rng.integers(0, 8))
                        sent = make_burst(rng, profile, tsc=tsc, lead=lead, **burst)
                        fixed = receiver.run_burst(sent["components"], tsc)
                        floating = reference.run_burst(complex_samples(sent["components"]), tsc)
                        with self.subTest(profile=name, lead=lead, tsc=tsc, **burst):
                            self.assertEqual(hard_errors(fixed["llrs"], sent["bits"]), 0,
                                             f"fixed tau {fixed['tau']}, strongest tap {self.strongest_tap(fixed)}")
                            self.assertEqual(hard_errors(floating["llrs"], sent["bits"]), 0,
                                             f"float tau {floating['tau']}")
                            self.assertLess(self.strongest_tap(fixed), 4)

    def test_half_symbol_path_decoded(self):
        # One sample late, the path starts in phase 1 one stream position before phase 0.
        rng = np.random.default_rng(73)
        for lead in range(-3, 8):
            for burst in (dict(noise=False), dict(snr_db=30.0)):
                tsc = int(rng.integers(0, 8))
                sent = make_burst(rng, ((1, 0.0),), tsc=tsc, lead=lead, **burst)
                result = receiver.run_burst(sent["components"], tsc)
                with self.subTest(lead=lead, tsc=tsc, **burst):
                    self.assertEqual(hard_errors(result["llrs"], sent["bits"]), 0, f"tau {result['tau']}")

    def test_last_offset(self):
        # At offset 7 the rule has no later offset to move to, so a path one symbol beyond lag 10 stays on the
        # last tap, outside the decision column.
        rng = np.random.default_rng(72)
        for lead, tap in ((7, 3), (8, 4)):
            for burst in (dict(noise=False), dict(snr_db=30.0)):
                tsc = int(rng.integers(0, 8))
                sent = make_burst(rng, "flat", tsc=tsc, lead=lead, **burst)
                result = receiver.run_burst(sent["components"], tsc)
                self.assertEqual((result["tau"], self.strongest_tap(result)), (7, tap), (lead, burst))


if __name__ == "__main__":
    unittest.main()


class GoodSnr(unittest.TestCase):

    def test_unit_four_channel_has_no_error_floor(self):
        # Two unit paths four symbols apart, the channel on which a matrix
        # formed by subtracting the feedback columns from a measured
        # covariance turns indefinite at good SNR.
        rng = np.random.default_rng(35)
        for snr_db in (20.0, 25.0, 30.0, 35.0):
            for _ in range(6):
                sent = make_burst(rng, "unit_4", snr_db=snr_db, tsc=2)
                result = receiver.run_burst(sent["components"], 2)
                solution = result["solver"]
                smallest = min(to_float(p) for p in solution["raw_pivots"]) / to_float(solution["delta"])
                self.assertGreater(smallest, 0.99, snr_db)
                self.assertEqual(hard_errors(result["llrs"], sent["bits"]), 0, snr_db)
