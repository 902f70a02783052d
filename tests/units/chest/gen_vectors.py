import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.channel import PROFILES, make_burst                     # noqa: E402
from model.chest import estimate_channel, stream                   # noqa: E402
from model.constants import CHANNEL_TAPS, RESIDUALS, TRAIN_BASE, training_symbols  # noqa: E402
from model.gen_cases import ECHO_AFTER, ECHO_BEFORE                 # noqa: E402
from model.ingest import derotate, pack_iq                          # noqa: E402
from model.receiver import iq_word, residual_words                  # noqa: E402

BUFFER_WORDS = 512
EXPECT_WORDS = 4 * CHANNEL_TAPS + 2 + 4 * RESIDUALS


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (int(word) & 0xFFFFFFFF))


def derotated(components, burst_samples):
    y_i = np.zeros((2, burst_samples), dtype=np.int64)
    y_q = np.zeros((2, burst_samples), dtype=np.int64)
    y_i[0], y_q[0] = derotate(components[0][:burst_samples], components[1][:burst_samples])
    y_i[1], y_q[1] = derotate(components[2][:burst_samples], components[3][:burst_samples])
    return y_i, y_q


def buffers_of(y_i, y_q, burst_samples, rng):
    """The burst in the A and B buffers, the words above it left as stale data."""
    buffers = rng.integers(0, 1 << 32, size=(2, BUFFER_WORDS), dtype=np.int64)
    buffers[:, :burst_samples] = pack_iq(y_i, y_q)
    return buffers, stream(y_i, y_q, burst_samples)


def expected_words(chest):
    words = [iq_word(*chest["channel"][s, l]) for s in range(4) for l in range(CHANNEL_TAPS)]
    words.append(chest["T"] | (chest["tau"] << 8))
    words.append(chest["tau"])
    residuals = residual_words(chest["residuals"])
    for a in range(2):
        for p in range(2):
            base = 448 + 32 * p
            words += [residuals[(a, base + j)] for j in range(RESIDUALS)]
    assert len(words) == EXPECT_WORDS
    return words


def cases(rng, count):
    """Channel bursts over every offset, full-scale noise, buffer contents at the 16-bit limits, and the timing
    search's move to the next offset."""
    profiles = sorted(PROFILES)
    for n in range(count):
        tsc = n % 8
        burst_samples = int(rng.integers(312, 449))
        lead = int(rng.integers(-4, 6))
        snr = float(rng.uniform(0, 30))
        sir = None if n % 3 else float(rng.uniform(0, 10))
        burst = make_burst(rng, profile=profiles[n % len(profiles)], snr_db=snr, sir_db=sir, tsc=tsc, lead=lead,
                           length=burst_samples, scale=float(rng.uniform(200, 900)))
        yield tsc, burst_samples, *derotated(burst["components"], burst_samples)
    for n in range(4):
        components = tuple(rng.integers(-2048, 2048, size=448) for _ in range(4))
        yield n, 448, *derotated(components, 448)
    full = -2048 * np.ones(448, dtype=np.int64)
    yield 5, 312, *derotated((full, full, full, -full - 1), 312)
    yield 7, 312, np.zeros((2, 312), dtype=np.int64), np.zeros((2, 312), dtype=np.int64)

    # Words beyond what ingest produces reach the widths of the sums. A word of -32768 is left out, because a full
    # correlation of it against -1 symbols gives 32768, which no longer fits the 16-bit estimate.
    for n in range(3):
        yield n + 2, 448, rng.integers(-32767, 32768, size=(2, 448)), rng.integers(-32767, 32768, size=(2, 448))
    yield 3, 312, -32767 * np.ones((2, 312), dtype=np.int64), 32767 * np.ones((2, 312), dtype=np.int64)
    for offset in (0, 5):
        t = np.array(training_symbols(6 - offset))
        m = np.arange(448) // 2 - TRAIN_BASE - offset
        pattern = np.where(t[np.clip(m, 0, 25)] > 0, -32767, 32767)
        pattern = np.where((m >= 0) & (m < 26), pattern, 32767)
        yield 6 - offset, 448, np.tile(pattern, (2, 1)), np.tile(-pattern, (2, 1))

    # Each burst has its own generator, so that the bursts above keep their vectors. The first eight move one offset
    # later. In the noiseless flat ones the last lag has 8 and 9 times the power of the first, so the first stays and
    # the second moves. The flat one late by 8 symbols stays at offset 7 with its path on the last tap.
    for seed, tsc, profile, settings in ((223, 7, "flat", dict(snr_db=30.0, lead=1)),
                                         (227, 3, "flat", dict(snr_db=30.0, lead=2)),
                                         (224, 0, "flat", dict(snr_db=30.0, lead=4)),
                                         (220, 4, "flat", dict(snr_db=30.0, lead=7)),
                                         (229, 5, ECHO_BEFORE, dict(snr_db=30.0, lead=1)),
                                         (226, 2, ECHO_BEFORE, dict(snr_db=30.0, lead=2)),
                                         (231, 7, ECHO_AFTER, dict(snr_db=30.0, lead=1)),
                                         (234, 2, ECHO_AFTER, dict(snr_db=30.0, lead=2)),
                                         (364, 4, "flat", dict(noise=False, lead=-2)),
                                         (1102, 6, "flat", dict(noise=False, lead=-1)),
                                         (235, 3, "flat", dict(snr_db=30.0, lead=8)),
                                         (236, 4, "three_path", dict(snr_db=16.0, sir_db=10.0, lead=0))):
        burst = make_burst(np.random.default_rng(seed), profile=profile, tsc=tsc, **settings)
        yield tsc, 312, *derotated(burst["components"], 312)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    buffer_a, buffer_b, params, expect = [], [], [], []
    taus = np.zeros(8, dtype=int)
    moved = 0
    saturated = 0
    for tsc, burst_samples, y_i, y_q in cases(rng, args.cases):
        buffers, y = buffers_of(y_i, y_q, burst_samples, rng)
        chest = estimate_channel(y, tsc)
        buffer_a += buffers[0].tolist()
        buffer_b += buffers[1].tolist()
        params.append((tsc << 12) | burst_samples)
        expect += expected_words(chest)
        taus[chest["tau"]] += 1
        moved += int(chest["tau"] != np.argmax(chest["energy"]))
        saturated += int(np.sum(np.abs(chest["residuals"]) >= 32767))
    write_hex(os.path.join(args.out, "buffer_a.hex"), buffer_a)
    write_hex(os.path.join(args.out, "buffer_b.hex"), buffer_b)
    write_hex(os.path.join(args.out, "params.hex"), params)
    write_hex(os.path.join(args.out, "expect.hex"), expect)
    print("chest vectors: %d cases, tau histogram %s, %d moved one offset later, %d saturated residual components"
          % (len(params), taus.tolist(), moved, saturated))


if __name__ == "__main__":
    main()
