import numpy as np

from model.constants import (CHANNEL_TAPS, CORR_LAGS, MOVE_RATIO, RESIDUALS, SEARCH_OFFSETS, SEARCH_START, STREAMS,
                             TRAIN_BASE, training_symbols)


def sat16(x):
    return np.clip(x, -32768, 32767)


def stream(y_i, y_q, burst_samples):
    """Stream y_s[m] as a function (s, m) -> (re, im), zero outside the stored burst."""
    def read(s, m):
        a, p = divmod(s, 2)
        k = 2 * m + p
        if k < 0 or k >= burst_samples:
            return 0, 0
        return int(y_i[a, k]), int(y_q[a, k])
    return read


def correlate(y, t):
    """c_s[j] for stream s and lag j, shape (4, 12, 2)."""
    c = np.zeros((STREAMS, CORR_LAGS, 2), dtype=np.int64)
    for s in range(STREAMS):
        for j in range(CORR_LAGS):
            total = np.zeros(2, dtype=np.int64)
            for i in range(16):
                total += t[5 + i] * np.array(y(s, SEARCH_START + j + i))
            c[s, j] = (total + 8) >> 4
    return c


def lag_powers(c):
    return [int(np.sum(c[:, j] ** 2)) for j in range(CORR_LAGS)]


def offset_energies(powers):
    return [sum(powers[tau:tau + CHANNEL_TAPS]) for tau in range(SEARCH_OFFSETS)]


def choose_offset(energies, powers):
    """First largest energy, one lag later when the window's last lag is more than MOVE_RATIO times its first, so
    that a strong last lag does not sit on l = 4 without a comparable lag in the decision column."""
    best = 0
    for tau, energy in enumerate(energies):
        if energy > energies[best]:
            best = tau
    if best < SEARCH_OFFSETS - 1 and powers[best + CHANNEL_TAPS - 1] > MOVE_RATIO * powers[best]:
        best += 1
    return best


def residuals(y, t, h, start):
    """e_s[j] for m = T + 4 + j, shape (4, 22, 2)."""
    e = np.zeros((STREAMS, RESIDUALS, 2), dtype=np.int64)
    for s in range(STREAMS):
        for j in range(RESIDUALS):
            m = start + CHANNEL_TAPS - 1 + j
            model = sum(h[s, l] * t[m - l - start] for l in range(CHANNEL_TAPS))
            e[s, j] = sat16(np.array(y(s, m)) - model)
    return e


def estimate_channel(y, tsc):
    t = training_symbols(tsc)
    c = correlate(y, t)
    powers = lag_powers(c)
    energies = offset_energies(powers)
    tau = choose_offset(energies, powers)
    h = c[:, tau:tau + CHANNEL_TAPS].copy()
    start = TRAIN_BASE + tau
    return {"corr": c, "energy": energies, "tau": tau, "T": start, "channel": h, "residuals": residuals(y, t, h, start)}
