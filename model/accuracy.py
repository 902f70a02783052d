import argparse
import multiprocessing
import time

import numpy as np

from model import direct, receiver, reference
from model.channel import PROFILES, make_burst
from model.fp import to_float

WORKERS = 3
SEED = 1
# (profile, SIR in dB or None, SNR grid in dB, bursts a point)
CURVES = (
    ("two_path", 10.0, (6, 8, 10, 12, 14, 16), 200),
    ("three_path", 10.0, (8, 10, 12, 14, 16, 18), 200),
    ("two_path", None, (2, 4, 6, 8, 10, 12), 200),
    ("three_path", None, (2, 4, 6, 8, 10, 12), 200),
)
FLOOR_CURVE = ("unit_4", None, (0, 5, 10, 15, 20, 25, 30, 35), 300)
# two paths four symbols apart, the earlier one weaker by each of these, around the timing move
EARLY_PATH_DB = (4, 6, 8, 9, 10, 12)
EARLY_PATH_SNRS = (15, 30)
EARLY_PATH_BURSTS = 60


def hard_errors(llrs, bits):
    return int(np.sum((np.asarray(llrs) < 0) != bits))


def one_point(job):
    """Raw bit errors of the fixed-point and float64 receivers on the same bursts."""
    profile, snr_db, sir_db, bursts, seed = job
    rng = np.random.default_rng(seed)
    errors_fixed = 0
    errors_float = 0
    for _ in range(bursts):
        tsc = int(rng.integers(0, 8))
        sent = make_burst(rng, profile, snr_db=snr_db, sir_db=sir_db, tsc=tsc, lead=int(rng.integers(-1, 3)))
        c = sent["components"]
        errors_fixed += hard_errors(receiver.run_burst(c, tsc)["llrs"], sent["bits"])
        errors_float += hard_errors(reference.run_burst(np.array([c[0] + 1j * c[1], c[2] + 1j * c[3]]), tsc)["llrs"],
                                    sent["bits"])
    return errors_fixed, errors_float, bursts * len(sent["bits"])


def crossing(snrs, bers, target=1e-2):
    """SNR where the error rate falls through target, interpolated on log BER."""
    for k in range(len(snrs) - 1):
        if bers[k] >= target > bers[k + 1] > 0:
            x = (np.log(bers[k]) - np.log(target)) / (np.log(bers[k]) - np.log(bers[k + 1]))
            return snrs[k] + x * (snrs[k + 1] - snrs[k])
    return float("nan")


def measure(pool, profile, sir_db, snrs, bursts, seed):
    jobs = [(profile, snr, sir_db, bursts, seed + 1000 * k) for k, snr in enumerate(snrs)]
    return pool.map(one_point, jobs)


def print_curve(profile, sir_db, snrs, bursts, seed, points):
    interference = "no interferer" if sir_db is None else f"interferer at SIR {sir_db:g} dB"
    print(f"\n{profile}, {interference}, {bursts} bursts a point, seed {seed}")
    print("SNR dB   fixed BER   float BER")
    for snr, (e_fixed, e_float, bits) in zip(snrs, points):
        print(f"{snr:6.1f}   {e_fixed / bits:9.2e}   {e_float / bits:9.2e}")
    at_fixed = crossing(snrs, [p[0] / p[2] for p in points])
    at_float = crossing(snrs, [p[1] / p[2] for p in points])
    return at_fixed, at_float


def early_path_table(pool, bursts, seed):
    jobs = [(((0, -float(below)), (8, 0.0)), snr, None, bursts, seed + 100 * k + snr)
            for k, below in enumerate(EARLY_PATH_DB) for snr in EARLY_PATH_SNRS]
    points = iter(pool.map(one_point, jobs))
    print(f"\ntwo paths four symbols apart, the earlier one weaker, {bursts} bursts a point, seed {seed}")
    print("below dB" + "".join(f"   fixed {snr} dB   float {snr} dB" for snr in EARLY_PATH_SNRS))
    for below in EARLY_PATH_DB:
        row = ""
        for _ in EARLY_PATH_SNRS:
            e_fixed, e_float, bits = next(points)
            row += f"   {e_fixed / bits:11.2e}   {e_float / bits:11.2e}"
        print(f"{below:8d}{row}")


def complex_samples(components):
    return np.array([components[0] + 1j * components[1], components[2] + 1j * components[3]])


def direct_check(seed, bursts=60):
    """Largest relative difference between the float64 receiver and the direct solve."""
    rng = np.random.default_rng(seed)
    worst = {"w": 0.0, "b": 0.0, "rho": 0.0}
    for k in range(bursts):
        profile = ("two_path", "three_path", "unit_4", "postcursor")[k % 4]
        sent = make_burst(rng, profile, snr_db=float(rng.uniform(0, 35)), sir_db=float(rng.uniform(0, 20)), tsc=k % 8)
        errors = direct.compare(reference.run_burst(complex_samples(sent["components"]), k % 8))
        worst = {key: max(worst[key], errors[key]) for key in worst}
    print(f"\ndirect solve against float64 receiver, {bursts} bursts, seed {seed}: largest relative difference "
          f"w {worst['w']:.1e}, b {worst['b']:.1e}, 1 - rho {worst['rho']:.1e}")


def special_bursts(seed):
    """All-zero LLRs and the smallest pivot before the floor, over delta, on noiseless and full-scale bursts."""
    zero = receiver.run_burst([np.zeros(312, dtype=np.int64)] * 4, 0)
    print(f"\nall-zero burst: LLR values {sorted(set(zero['llrs']))}, FF_SHIFT {zero['solver']['ff_shift']}")
    rng = np.random.default_rng(seed)
    kinds = (("noiseless", dict(noise=False)), ("noiseless at full scale", dict(noise=False, scale=1400.0)),
             ("clipped full scale, 30 dB", dict(snr_db=30, scale=20000.0)))
    print("burst                       profile       smallest pivot / delta   bit errors")
    for name, burst in kinds:
        for profile in PROFILES:
            tsc = int(rng.integers(0, 8))
            sent = make_burst(rng, profile, tsc=tsc, **burst)
            result = receiver.run_burst(sent["components"], tsc)
            solution = result["solver"]
            smallest = min(to_float(p) for p in solution["raw_pivots"]) / to_float(solution["delta"])
            print(f"{name:27s} {profile:12s}  {smallest:22.6f}   {hard_errors(result['llrs'], sent['bits']):10d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--scale", type=float, default=1.0, help="fraction of the bursts a point")
    args = parser.parse_args()
    start = time.time()
    special_bursts(args.seed)
    direct_check(args.seed)
    summary = []
    with multiprocessing.Pool(WORKERS) as pool:
        for profile, sir_db, snrs, bursts in CURVES + (FLOOR_CURVE,):
            bursts = max(1, int(bursts * args.scale))
            points = measure(pool, profile, sir_db, snrs, bursts, args.seed)
            summary.append((profile, sir_db) + print_curve(profile, sir_db, snrs, bursts, args.seed, points))
        early_path_table(pool, max(1, int(EARLY_PATH_BURSTS * args.scale)), args.seed)
    print("\nBER 1e-2 crossing (dB): profile, SIR, fixed, float, loss")
    for profile, sir_db, at_fixed, at_float in summary:
        print(f"{profile:11s} {str(sir_db):5s} {at_fixed:6.2f} {at_float:6.2f} {at_fixed - at_float:6.3f}")
    print(f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
