import os

import numpy as np

from model.channel import make_burst, port_words
from model.constants import BURST_SYMBOLS, TAPS_NOISE, TAPS_SYMBOL_BASE
from model.ingest import frame_bursts
from model.receiver import run_burst

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TAPS_CHECKED = TAPS_NOISE + 1

# near-flat channels, an echo 20 dB down one symbol before or after the main path
ECHO_BEFORE = ((-2, -20.0), (0, 0.0))
ECHO_AFTER = ((0, 0.0), (2, -20.0))


def slot(rng, samples=312, tsc=0, mute=None, **burst):
    components = list(make_burst(rng, tsc=tsc, length=max(samples, 312), **burst)["components"])
    if mute is not None:
        for component in components[2:]:
            component[mute] = 0
    return {"words": port_words(components)[:samples], "tsc": tsc}


def zero_slot(tsc=0):
    return {"words": [0] * 312, "tsc": tsc}


def nominal(rng):
    return [slot(rng, tsc=tsc, profile="three_path", snr_db=16, sir_db=10, lead=lead)
            for tsc, lead in ((0, 0), (3, 1), (5, -1), (7, 2))]


def timeslot(rng):
    return [slot(rng, tsc=2, profile="two_path", snr_db=12, sir_db=10, lead=k % 2) for k in range(4)]


# After the all-zero, noiseless, full-scale and post-cursor bursts come the solver's and the timing
# search's corners. Flat channels with the burst late by 7 and 8 symbols both end at timing offset 7.
# The first has offsets 6 and 7 within 0.02 % in energy and is moved from 6 to 7. The second has its
# path on the last tap, which no uncancelled column holds, so its bits are lost. Antenna B silent, or
# only its odd samples, gives channel taps that are exactly zero. The noiseless full-scale flat burst
# has a rank-one matrix and ties in the timing search, and one of its substitution sums keeps only
# the last 5 of the adder's 19 bits. The three-path bursts of seeds 210 and 213 were picked, under
# the first-largest timing rule, for one such sum each. The current rule takes them one offset later,
# where seed 210 still has one (a factor update) and the worst sum of seed 213 keeps 9 bits. The
# noiseless flat burst one sample late at the last timing offset has 1 - rho at 0.97 x 2^-10, below
# the floor, and its LLR scale saturates at 32767.
#
# The timing search moves each of the last five slots one offset later. At the first largest energy
# the flat bursts and the ones with an echo before have the main path on the last tap, and the ones
# with an echo after have the echo there. The flat burst late by 6 symbols is the only burst of the
# cases at offset 6.
def special(rng):
    return [zero_slot(1),
            slot(rng, tsc=4, profile="two_path", noise=False),
            slot(rng, tsc=6, profile="three_path", snr_db=30, scale=1400.0),
            slot(rng, tsc=2, profile="postcursor", snr_db=25, lead=1),
            slot(rng, tsc=1, profile="flat", snr_db=25, lead=7),
            slot(rng, tsc=5, profile="flat", snr_db=25, lead=8),
            slot(rng, tsc=3, profile="three_path", snr_db=20, mute=slice(None)),
            slot(rng, tsc=0, profile="two_path", snr_db=20, lead=1, mute=slice(1, None, 2)),
            slot(rng, tsc=7, profile="flat", noise=False, scale=1900.0, lead=-1),
            slot(np.random.default_rng(210), tsc=2, profile="three_path", snr_db=20, lead=-1),
            slot(np.random.default_rng(213), tsc=5, profile="three_path", snr_db=20, lead=-1),
            slot(np.random.default_rng(1), tsc=0, profile=((1, 0.0),), noise=False, lead=7),
            slot(np.random.default_rng(223), tsc=7, profile="flat", snr_db=30, lead=1),
            slot(np.random.default_rng(224), tsc=0, profile="flat", snr_db=30, lead=4),
            slot(np.random.default_rng(230), tsc=6, profile="flat", snr_db=30, lead=6),
            slot(np.random.default_rng(226), tsc=2, profile=ECHO_BEFORE, snr_db=30, lead=2),
            slot(np.random.default_rng(231), tsc=7, profile=ECHO_AFTER, snr_db=30, lead=1)]


def framing(rng):
    return [slot(rng, samples=n, tsc=k, profile="two_path", snr_db=20) for k, n in enumerate((312, 314, 100, 314, 312))]


def tsc_all(rng):
    return [slot(rng, tsc=tsc, profile="three_path", snr_db=20, lead=tsc % 3 - 1) for tsc in range(8)]


CASE_LIST = (("nominal", nominal, 101), ("timeslot", timeslot, 102), ("special", special, 103),
             ("framing", framing, 104), ("tsc_all", tsc_all, 105))


def expected(slots):
    """Slots through the framing rules and the model: (soft bits given, LLRs, TAPS words) per slot."""
    words = [word for s in slots for word in s["words"]]
    firsts = [k == 0 for s in slots for k in range(len(s["words"]))]
    bursts = frame_bursts(words, firsts, tsc=[s["tsc"] for s in slots for _ in s["words"]])
    results = []
    for burst in bursts:
        result = run_burst(burst["samples"], burst["tsc"]) if burst["complete"] else {"llrs": [], "taps_words": {}}
        results.append((burst["complete"], result["llrs"], result["taps_words"]))
    return words, firsts, results


def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("".join(line + "\n" for line in lines))


def write_case(name, slots, folder):
    words, firsts, results = expected(slots)
    write_lines(os.path.join(folder, f"{name}.smp.hex"),
                [f"{(int(first) << 48) | word:013x}" for word, first in zip(words, firsts)])
    write_lines(os.path.join(folder, f"{name}.slot.hex"),
                [f"{len(s['words']) | (s['tsc'] << 12) | (int(complete) << 16):08x}"
                 for s, (complete, _, _) in zip(slots, results)])
    llrs = [value for _, slot_llrs, _ in results for value in slot_llrs]
    write_lines(os.path.join(folder, f"{name}.llr.hex"), [f"{value & 0xFF:02x}" for value in llrs])

    # TAPS words 0..44 and the filtered symbols at 64..211, 45 and 148 lines a slot with soft bits
    write_lines(os.path.join(folder, f"{name}.taps.hex"),
                [f"{taps[address]:08x}" for complete, _, taps in results if complete for address in range(TAPS_CHECKED)])
    write_lines(os.path.join(folder, f"{name}.symbols.hex"),
                [f"{taps[TAPS_SYMBOL_BASE + n]:08x}" for complete, _, taps in results if complete
                 for n in range(BURST_SYMBOLS)])
    return f"{name} {len(words)} {len(slots)} {len(llrs)}"


def main(folder=CASES):
    index = [write_case(name, build(np.random.default_rng(seed)), folder) for name, build, seed in CASE_LIST]
    write_lines(os.path.join(folder, "cases.txt"), index)


if __name__ == "__main__":
    main()
