import numpy as np

from model.constants import (BURST_SYMBOLS, CHANNEL_TAPS, CORR_LAGS, DATA_SYMBOLS, DELAYS, FF_TAPS, GRAY_BITS,
                             LLR_SCALE_FRAC, LLR_SHIFT, RESIDUAL_VECTORS, RESIDUALS, SEARCH_OFFSETS, SEARCH_START,
                             STREAMS, TAIL_SYMBOLS, TRAIN_BASE, TRAIN_FIRST, training_symbols)
from model import constants
from model.fp import to_float

CONSTELLATION = np.exp(1j * np.pi * np.arange(8) / 4)
# LLR in output units per unit of Re(z s*) difference over (1 - rho), as the fixed-point receiver scales it
LLR_UNIT = to_float(constants.LLR_GAIN) * 2.0 ** (27 + LLR_SCALE_FRAC - LLR_SHIFT)


def derotate(samples):
    """Complex input (antenna, sample) to the streams y[s, m], with the fixed-point gain of 8."""
    k = np.arange(samples.shape[1])
    y = 8.0 * samples * np.exp(-3j * np.pi * k / 16)
    length = samples.shape[1] // 2
    return np.array([y[a, p:2 * length:2] for a in range(2) for p in range(2)])


def read(y, s, m):
    return y[s, m] if 0 <= m < y.shape[1] else 0.0


def estimate_channel(y, t):
    c = np.array([[sum(t[5 + i] * read(y, s, SEARCH_START + j + i) for i in range(16)) / 16 for j in range(CORR_LAGS)]
                  for s in range(STREAMS)])
    powers = np.sum(np.abs(c) ** 2, axis=0)
    energies = [np.sum(powers[tau:tau + CHANNEL_TAPS]) for tau in range(SEARCH_OFFSETS)]
    tau = int(np.argmax(energies))
    if tau < SEARCH_OFFSETS - 1 and powers[tau + CHANNEL_TAPS - 1] > constants.MOVE_RATIO * powers[tau]:
        tau += 1
    h = c[:, tau:tau + CHANNEL_TAPS]
    start = TRAIN_BASE + tau
    e = np.array([[read(y, s, start + CHANNEL_TAPS - 1 + j)
                   - sum(h[s, l] * t[CHANNEL_TAPS - 1 + j - l] for l in range(CHANNEL_TAPS))
                   for j in range(RESIDUALS)] for s in range(STREAMS)])
    return tau, start, h, e


def columns(h):
    g = np.zeros((8, FF_TAPS), dtype=complex)
    for q in range(-3, 5):
        for i in range(FF_TAPS):
            s, d = divmod(i, DELAYS)
            if 0 <= d + q < CHANNEL_TAPS:
                g[q + 3, i] = h[s, d + q]
    return g


def loaded_matrix(h, e):
    g = columns(h)
    v = np.array([[e[i // DELAYS, n + i % DELAYS] for i in range(FF_TAPS)] for n in range(RESIDUAL_VECTORS)])
    noise_matrix = v.T @ v.conj() / RESIDUAL_VECTORS
    matrix = noise_matrix + sum(np.outer(g[q + 3], g[q + 3].conj()) for q in (-3, -2, -1, 0))
    noise = np.trace(noise_matrix).real / 16
    trace = np.trace(matrix).real / 16
    delta = max(noise * to_float(constants.LOAD_NOISE), trace * to_float(constants.LOAD_TRACE),
                to_float(constants.LOAD_FLOOR))
    return matrix + delta * np.eye(FF_TAPS), g, noise, delta


def solve(matrix, g):
    """U^H D U factorization and substitution, rho and the feedback taps b_q = w^H g_q."""
    size = len(matrix)
    u = np.eye(size, dtype=complex)
    d = np.zeros(size)
    for j in range(size):
        t = d[:j] * u[:j, j].conj()
        row = matrix[j, j:] - t @ u[:j, j:]
        d[j] = row[0].real
        u[j, j + 1:] = row[1:] / d[j]
    a = np.zeros(size, dtype=complex)
    for i in range(size):
        a[i] = g[3, i] - u[:i, i].conj() @ a[:i]
    v = a / d
    w = np.zeros(size, dtype=complex)
    for i in reversed(range(size)):
        w[i] = v[i] - u[i, i + 1:] @ w[i + 1:]
    rho = (w.conj() @ g[3]).real
    b = np.array([w.conj() @ g[q + 3] for q in (1, 2, 3, 4)])
    return w, rho, b, d


def run_burst(samples, tsc):
    """Float64 receiver on complex input samples (antenna, sample) in input LSB."""
    t = training_symbols(tsc)
    y = derotate(np.asarray(samples, dtype=complex))
    tau, start, h, e = estimate_channel(y, t)
    matrix, g, noise, delta = loaded_matrix(h, e)
    w, rho, b, pivots = solve(matrix, g)
    z = np.array([sum(w[i].conj() * read(y, i // DELAYS, n + start - TRAIN_FIRST + i % DELAYS) for i in range(FF_TAPS))
                  for n in range(BURST_SYMBOLS)])
    known = {n: 0 for n in TAIL_SYMBOLS}
    known.update({TRAIN_FIRST + i: 0 if ti > 0 else 4 for i, ti in enumerate(t)})
    scale = LLR_UNIT / max(1 - rho, to_float(constants.RHO_FLOOR))
    decisions = []
    llrs = {}
    for n in range(BURST_SYMBOLS):
        v = z[n] - sum(b[q - 1] * CONSTELLATION[decisions[n - q] if n >= q else 0] for q in (1, 2, 3, 4))
        p = (v * CONSTELLATION.conj()).real
        decisions.append(known[n] if n in known else int(np.argmax(p)))
        if n not in known:
            llrs[n] = [scale * (max(p[l] for l in range(8) if GRAY_BITS[l][bit] == 0)
                                - max(p[l] for l in range(8) if GRAY_BITS[l][bit] == 1)) for bit in range(3)]
    return {"tau": tau, "T": start, "channel": h, "residuals": e, "matrix": matrix, "g": g, "noise": noise,
            "delta": delta, "w": w, "rho": rho, "b": b, "pivots": pivots, "z": z, "decisions": decisions,
            "llrs": np.array([value for n in DATA_SYMBOLS for value in llrs[n]])}
