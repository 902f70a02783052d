import importlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import chest, constants, direct, feedback, fp, gen_cases, ingest, receiver, reference, solver  # noqa: E402
from model.fp import from_float  # noqa: E402

# Each mutation plants one deliberate fault and names the tests that must fail with it.

FADD, NORMAL, FRECIP, ITOF = fp.fadd, fp.normal, fp.frecip, fp.itof
FORM = solver.form_matrix
CHOOSE = chest.choose_offset
FRAME, LLRS, LOADED, AS_COMPONENTS, SIGNAL = (ingest.frame_bursts, feedback.symbol_llrs, reference.loaded_matrix,
                                              receiver.as_components, direct.signal_matrix)


def fmul_nearest(a, b):
    if a == 0 or b == 0:
        return fp.ZERO
    sa, ea, ma = fp.unpack(a)
    sb, eb, mb = fp.unpack(b)
    p = ma * mb
    if p >= 1 << 31:
        return NORMAL(sa ^ sb, ea + eb - 127, min(0xFFFF, (p + (1 << 15)) >> 16))
    return NORMAL(sa ^ sb, ea + eb - 128, min(0xFFFF, (p + (1 << 14)) >> 15))


def fadd_tiny_on_cancel(a, b):
    result = FADD(a, b)
    return fp.pack(0, 1, 0x8000) if result == fp.ZERO and a and b else result


def fadd_misaligned(a, b):
    if a == 0 or b == 0:
        return FADD(a, b)
    if fp.magnitude(b) > fp.magnitude(a):
        a, b = b, a
    sb, eb, mb = fp.unpack(b)
    return FADD(a, fp.pack(sb, eb - 1, mb) if fp.unpack(a)[1] > eb > 1 else b)


def ftoi_unsaturated(a, frac):
    s, e, m = fp.unpack(a)
    shift = e - fp.BIAS + frac
    mag = m << shift if shift >= 0 else m >> -shift
    return -mag if s else mag


def form_matrix_subtracting(cov, g):
    """The matrix with the cancelled columns' outer products subtracted from the measured covariance."""
    matrix, sum_q, sum_r = FORM(cov, g)
    for (i, k), (r_re, r_im) in matrix.items():
        for q in solver.CANCELLED:
            if g[q][i] is None or g[q][k] is None:
                continue
            (gi_re, gi_im), (gk_re, gk_im) = g[q][i], g[q][k]
            r_re = fp.fsub(r_re, fp.fmul(gi_re, gk_re))
            r_re = fp.fsub(r_re, fp.fmul(gi_im, gk_im))
            r_im = fp.fsub(r_im, fp.fmul(gi_im, gk_re))
            r_im = fp.fadd(r_im, fp.fmul(gi_re, gk_im))
        matrix[(i, k)] = [r_re, r_im]
    return matrix, sum_q, sum_r


def frame_live_setting(words, firsts, burst_samples=312, enable=True):
    bursts = FRAME(words, firsts, 448, enable)
    for burst in bursts:
        burst["length"] = ingest.per_sample(burst_samples, len(words) - 1)
        burst["samples"] = burst["samples"][:burst["length"]]
        burst["complete"] = len(burst["samples"]) == burst["length"]
    return bursts


def frame_tsc_at_first(words, firsts, burst_samples=312, enable=True, tsc=0):
    bursts = FRAME(words, firsts, burst_samples, enable, tsc)
    for burst in bursts:
        burst["tsc"] = ingest.per_sample(tsc, burst["first"])
    return bursts


def frame_unclamped(words, firsts, burst_samples=312, enable=True):
    clamp = ingest.clamp_burst_samples
    ingest.clamp_burst_samples = lambda value: value
    try:
        return FRAME(words, firsts, burst_samples, enable)
    finally:
        ingest.clamp_burst_samples = clamp


def loaded_sixteenth(h, e):
    matrix, g, noise, delta = LOADED(h, e)
    return matrix - 15 / 16 * direct.noise_matrix(e), g, noise, delta


def corrupt_cases(folder):
    for name in os.listdir(gen_cases.CASES):
        if os.path.isfile(os.path.join(gen_cases.CASES, name)):
            shutil.copy(os.path.join(gen_cases.CASES, name), folder)
    with open(os.path.join(folder, "special.llr.hex"), "a") as out:
        out.write("80\n")
    return folder


def mutations(folder):
    test_cases = importlib.import_module("test_cases")
    test_receiver = importlib.import_module("test_receiver")
    no_loading = from_float(2.0 ** -40)
    return [
        ("fmul rounds to nearest", [(fp, "fmul", fmul_nearest)],
         "test_fp", ["test_fmul_truncates_exact_product", "test_vector_files_match_model"]),
        ("fadd leaves a tiny value on cancellation", [(fp, "fadd", fadd_tiny_on_cancel)],
         "test_fp", ["test_cancellation_and_zero"]),
        ("fadd aligns one place too far", [(fp, "fadd", fadd_misaligned)],
         "test_fp", ["test_fadd_same_sign_truncates_exact_sum", "test_fadd_opposite_sign_bounds"]),
        ("no saturation", [(fp, "normal", lambda s, e, m: (s << 24) | ((e & 0xFF) << 16) | m if e >= 1 else 0)],
         "test_fp", ["test_saturation"]),
        ("mantissa not normalized", [(fp, "normal", lambda s, e, m: NORMAL(s, e, m >> 1))],
         "test_fp", ["test_valid_results"]),
        ("frecip one above", [(fp, "frecip", lambda a: FRECIP(a) + 1 if FRECIP(a) & 0xFFFF < 0xFFFF else FRECIP(a))],
         "test_fp", ["test_frecip_truncates_exact_reciprocal"]),
        ("itof one above", [(fp, "itof", lambda x: ITOF(x) + 1 if abs(x) > 65536 and ITOF(x) & 0xFFFF < 0xFFFF else ITOF(x))],
         "test_fp", ["test_itof_and_ftoi"]),
        ("ftoi without saturation", [(fp, "ftoi", ftoi_unsaturated)], "test_fp", ["test_values", "test_itof_and_ftoi"]),
        ("fmax returns its first operand", [(fp, "fmax", lambda a, b: a)], "test_fp", ["test_fmax"]),
        ("BURST_SAMPLES not latched", [(ingest, "frame_bursts", frame_live_setting)],
         "test_framing", ["test_burst_samples_latched_at_first"]),
        ("smp_first does not restart",
         [(ingest, "frame_bursts", lambda w, f, *a: FRAME(w, [k == f.index(True) for k in range(len(f))], *a))],
         "test_framing", ["test_cut_burst_dropped", "test_slot_lengths"]),
        ("BURST_SAMPLES not clamped", [(ingest, "frame_bursts", frame_unclamped)],
         "test_framing", ["test_burst_samples_clamped"]),
        ("samples before the first smp_first kept", [(ingest, "frame_bursts", lambda w, f, *a: FRAME(w, [True] + f[1:], *a))],
         "test_framing", ["test_samples_before_first_flag_discarded"]),
        ("ENABLE ignored", [(ingest, "frame_bursts", lambda w, f, b=312, e=True, t=0: FRAME(w, f, b, True, t))],
         "test_framing", ["test_enable_at_first"]),
        ("TSC taken at smp_first", [(ingest, "frame_bursts", frame_tsc_at_first)],
         "test_framing", ["test_tsc_at_last_sample"]),
        ("LLR rounding one above", [(feedback, "symbol_llrs", lambda x, y, s: [v + 1 for v in LLRS(x, y, s)])],
         "test_receiver", ["test_all_zero_burst_gives_zero_llrs"]),
        ("no loading", [(solver, "LOAD_TRACE", no_loading), (solver, "LOAD_NOISE", no_loading),
                        (solver, "LOAD_FLOOR", no_loading)],
         "test_receiver", ["test_noiseless_and_full_scale_pivots"]),
        ("feedback columns subtracted from the measured covariance", [(solver, "form_matrix", form_matrix_subtracting)],
         "test_receiver", ["test_unit_four_channel_has_no_error_floor"]),
        ("Gray map reversed", [(feedback, "GRAY_BITS", constants.GRAY_BITS[::-1])],
         "test_receiver", ["test_noiseless_burst_decoded"]),
        ("port word fields swapped", [(receiver, "as_components", lambda s: AS_COMPONENTS(s)[::-1] if len(s) != 4 else AS_COMPONENTS(s))],
         "test_receiver", ["test_port_words_and_arrays_agree"]),
        ("reference noise matrix divided by 16", [(reference, "loaded_matrix", loaded_sixteenth)],
         "test_receiver", ["test_reference_matches_direct_solve"]),
        ("wrong substitution replaced by the right one", [(test_receiver, "plan_forward_substitution", reference.solve)],
         "test_receiver", ["test_direct_solve_rejects_wrong_matrices"]),
        ("direct check that sees no difference", [(direct, "compare", lambda result: {"w": 0.0})],
         "test_receiver", ["test_direct_solve_rejects_wrong_matrices"]),
        ("signal model with the taps reversed", [(direct, "signal_matrix", lambda h: SIGNAL(h[:, ::-1]))],
         "test_receiver", ["test_signal_model_matches_samples"]),
        ("timing offset never moved one lag later",
         [(chest, "choose_offset", lambda energies, powers: CHOOSE(energies, [0] * len(powers)))],
         "test_receiver", ["test_flat_burst_one_symbol_late", "test_near_flat_channels_decoded_at_every_offset"]),
        ("timing offset moved on any stronger last lag", [(chest, "MOVE_RATIO", 1)],
         "test_receiver", ["test_noiseless_burst_decoded", "test_unit_four_channel_has_no_error_floor"]),
        ("fixed-point INV_N of 1/19", [(solver, "INV_N", from_float(1 / 19))],
         "test_receiver", ["test_solver_close_to_float", "test_ber_loss_below_two_tenths_db"]),
        ("generator seeds changed", [(gen_cases, "CASE_LIST", tuple((n, b, s + 1) for n, b, s in gen_cases.CASE_LIST))],
         "test_cases", ["test_files_are_current"]),
        ("LOAD_NOISE changed without the package", [(constants, "LOAD_NOISE", from_float(0.5))],
         "test_cases", ["test_numeric_package_is_current"]),
        ("one LLR line too many", [(test_cases, "CASES", corrupt_cases(folder))], "test_cases", ["test_format"]),
    ]


def failed_tests(module, names):
    loader = unittest.TestLoader()
    suite = unittest.TestSuite()
    for test_class in vars(importlib.import_module(module)).values():
        if isinstance(test_class, type) and issubclass(test_class, unittest.TestCase):
            for name in names:
                if hasattr(test_class, name):
                    suite.addTest(loader.loadTestsFromName(name, test_class))
    result = unittest.TextTestRunner(stream=io.StringIO()).run(suite)
    # A failing subtest is reported under its own id, so its test method is taken from the case it belongs to.
    return {getattr(test, "test_case", test).id().split(".")[-1] for test, _ in result.failures + result.errors}


def main():
    with tempfile.TemporaryDirectory() as folder:
        missed = sum(not run_mutation(*mutation) for mutation in mutations(folder))
    sys.exit(1 if missed else 0)


def run_mutation(title, patches, module, names):
    saved = [(target, attribute, getattr(target, attribute)) for target, attribute, _ in patches]
    for target, attribute, value in patches:
        setattr(target, attribute, value)
    try:
        failed = failed_tests(module, names)
    finally:
        for target, attribute, value in saved:
            setattr(target, attribute, value)
    caught = failed >= set(names)
    print(f"{'caught' if caught else 'MISSED'}  {title}: {', '.join(sorted(failed)) or 'nothing failed'}")
    return caught


if __name__ == "__main__":
    main()
