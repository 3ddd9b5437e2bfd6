#!/usr/bin/env python3
"""Self-checks of the reference model; every check also runs once on a planted fault and must reject it."""

import filecmp
import math
import os
import subprocess
import sys
import tempfile

import numpy as np

import sws_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
RESULTS = []


def report(name, ok, detail):
    RESULTS.append(bool(ok))
    print("%s  %-44s %s" % ("pass" if ok else "FAIL", name, detail))


def expect_fault(name, check, *fault):
    # a planted fault passes when the check rejects it
    ok, detail = check(*fault)
    report(name + " (planted fault)", not ok, "rejected: " + detail if not ok else "NOT rejected: " + detail)


def negated_conjugate_lane(ar, ai, br, bi, wr, wi, inverse):
    if inverse:
        wi = model.to_signed(-wi, 16)
    return model.butterfly_arrays(ar, ai, br, bi, wr, wi, False)


def round_half_down_lane(ar, ai, br, bi, wr, wi, inverse):
    top_re, top_im, bottom_re, bottom_im = model.butterfly_arrays(ar, ai, br, bi, wr, wi, inverse)
    return (ar + br) >> 1, (ai + bi) >> 1, bottom_re, bottom_im


def natural_from_reversed(values):
    rows = [model.bitrev(p, 5) for p in range(model.POSITIONS)]
    columns = [model.bitrev(t, 6) for t in range(model.SAMPLES)]
    natural = np.zeros_like(values)
    natural[np.ix_(rows, columns)] = values
    return natural


def reversed_from_natural(values):
    rows = [model.bitrev(p, 5) for p in range(model.POSITIONS)]
    columns = [model.bitrev(t, 6) for t in range(model.SAMPLES)]
    return values[np.ix_(rows, columns)]


def rounding_bound():
    # each of the 11 stages adds at most half an LSB per part, plus the twiddle's own
    # quantization error applied to a value of at most 32768 * sqrt(2)
    worst = max(abs(complex(*model.TWIDDLE[k]) / 32768 - complex(math.cos(2 * math.pi * k / 64),
                                                                    -math.sin(2 * math.pi * k / 64)))
                for k in range(32))
    return 11 * (0.5 * math.sqrt(2) + worst * 32768 * math.sqrt(2))


BOUND = rounding_bound()


# twiddle table

def check_table(table):
    expected = {0: (32767, 0), 8: (23170, -23170), 16: (0, -32768), 24: (-23170, -23170), 31: (-32610, -3212)}
    wrong = [k for k, value in expected.items() if table[k] != value]
    for k in range(32):
        if table[k] != model.twiddle_table()[k]:
            wrong.append(k)
    return not wrong, "entries differ at %s" % sorted(set(wrong)) if wrong else "T[16] = %s" % (table[16],)


# butterfly on values worked by hand

BUTTERFLY_CASES = [
    # a, b, twiddle index, inverse, top, bottom
    ((100, -50), (-20, 30), 16, False, (40, -10), (-40, -60)),
    ((100, -50), (-20, 30), 16, True, (40, -10), (40, 60)),
    ((1, 0), (0, 0), 0, False, (1, 0), (0, 0)),
    ((-1, -3), (0, 0), 0, False, (0, -1), (0, -1)),
    ((32767, 32767), (-32768, -32768), 8, False, (0, 0), (32767, 0)),
    ((-32768, 32767), (32767, -32768), 24, True, (0, 0), (0, -32768)),
    ((1000, 0), (0, 0), 8, False, (500, 0), (354, -354)),
]


def check_butterfly(lane):
    wrong = []
    for a, b, index, inverse, top, bottom in BUTTERFLY_CASES:
        w = model.TWIDDLE[index]
        values = lane(*(np.int64(v) for v in (a[0], a[1], b[0], b[1], w[0], w[1])), inverse)
        got = ((int(values[0]), int(values[1])), (int(values[2]), int(values[3])))
        if got != (top, bottom):
            wrong.append("%s %s T[%d] inv %d gave %s" % (a, b, index, inverse, got))
    if lane is model.butterfly_arrays:
        for a, b, index, inverse, top, bottom in BUTTERFLY_CASES:
            if model.butterfly(a, b, model.TWIDDLE[index], inverse) != (top, bottom):
                wrong.append("scalar butterfly differs")
    return not wrong, "; ".join(wrong[:2]) if wrong else "%d worked values" % len(BUTTERFLY_CASES)


# forward transform against numpy

def check_forward(table, seeds=4):
    worst = 0.0
    for seed in range(seeds):
        rng = np.random.default_rng(seed)
        samples = rng.integers(-32768, 32768, (model.POSITIONS, model.SAMPLES))
        re, im = model.forward((samples.astype(np.int64), np.zeros_like(samples, dtype=np.int64)), table=table)
        reference = np.fft.fft2(samples) / 2048
        error = np.abs(natural_from_reversed(re + 1j * im) - reference).max()
        worst = max(worst, error)
    return worst <= BOUND, "largest error %.2f LSB, bound %.2f" % (worst, BOUND)


# inverse transform against a floating-point inverse, on random spectra and at f = 16

def random_spectra():
    rng = np.random.default_rng(100)
    spectra = [rng.integers(-16000, 16001, (model.POSITIONS, model.SAMPLES))
               + 1j * rng.integers(-16000, 16001, (model.POSITIONS, model.SAMPLES)) for _ in range(3)]
    only_f16 = np.zeros((model.POSITIONS, model.SAMPLES), dtype=complex)
    only_f16[:, 16] = rng.integers(-16000, 16001, model.POSITIONS) + 1j * rng.integers(-16000, 16001, model.POSITIONS)
    only_f16[:, 48] = rng.integers(-16000, 16001, model.POSITIONS) + 1j * rng.integers(-16000, 16001, model.POSITIONS)
    return spectra + [only_f16]


def check_inverse(lane):
    worst = 0.0
    for spectrum in random_spectra():
        reversed_layout = reversed_from_natural(spectrum)
        re, im = model.inverse((reversed_layout.real.astype(np.int64), reversed_layout.imag.astype(np.int64)),
                               lane=lane)
        reference = np.fft.ifft2(spectrum)
        worst = max(worst, np.abs(re + 1j * im - reference).max())
    return worst <= BOUND, "largest error %.2f LSB, bound %.2f" % (worst, BOUND)


# mask: a right-going wave returns in the imaginary part, a left-going one in the real part

def plane_wave(k, f, direction, amplitude=32767):
    p, t = np.meshgrid(np.arange(model.POSITIONS), np.arange(model.SAMPLES), indexing="ij")
    values = np.floor(amplitude * np.cos(2 * np.pi * (f * t / 64 - direction * k * p / 32) + 0.3) + 0.5)
    return np.clip(values, -32768, 32767).astype(np.int64)


def check_mask(classes_for_band):
    details = []
    ok = True
    for k, f, direction in ((8, 3, +1), (8, 3, -1), (3, 5, +1), (5, 2, -1)):
        samples = plane_wave(k, f, direction)
        lo, hi = 1, 31
        spectrum = model.forward((samples, np.zeros_like(samples)))
        re, im = model.inverse(model.mask(spectrum, lo, hi, classes_for_band(lo, hi)))
        kept, cleared = (im, re) if direction > 0 else (re, im)
        expected = samples / 2048
        residue = np.abs(cleared).max()
        error = np.abs(kept - expected).max()
        ok &= residue <= 2 and error <= 3
        details.append("k %d f %d %s: other part %d, error %.1f" % (
            k, f, "right" if direction > 0 else "left", residue, error))
    return ok, "; ".join(details[:2])


def address_mask_classes(lo, hi):
    return model.mask_classes(lo, hi)[[p & ~1 for p in range(model.POSITIONS)]]


def check_band(classes_for_band):
    # the band keeps exactly lo <= |f| <= hi and never k = 0, k = 16, f = 0 or f = 32
    wrong = 0
    for lo, hi in ((1, 31), (4, 6), (16, 16), (20, 10), (31, 31)):
        classes = classes_for_band(lo, hi)
        for p in range(model.POSITIONS):
            for t in range(model.SAMPLES):
                k, f = model.bin_of(p, t)
                ks = k - 32 if k > 16 else k
                fs = f - 64 if f > 32 else f
                kept = k not in (0, 16) and f not in (0, 32) and lo <= abs(fs) <= hi
                expected = 0 if not kept else (1 if ks * fs > 0 else 2)
                wrong += classes[p, t] != expected
    return wrong == 0, "%d bins misclassified" % wrong


# working bank layout

def check_banks(bank_of):
    clashes = 0
    for kind, distance in model.FORWARD_STAGES:
        for first in range(model.POSITIONS * model.SAMPLES):
            p, t = divmod(first, model.SAMPLES)
            if kind == "t" and distance >= 2 and t % (2 * distance) < distance:
                clashes += bank_of(p, t // 2) == bank_of(p, (t + distance) // 2)
            if kind == "p" and p % (2 * distance) < distance:
                clashes += bank_of(p, t // 2) == bank_of(p + distance, t // 2)
    return clashes == 0, "%d butterfly pairs in one bank" % clashes


def model_bank(p, j):
    return 2 * model.parity(p) + model.parity(j)


def address_parity_bank(p, j):
    return 2 * (p & 1) + (j & 1)


def check_words():
    frame = model.new_frame()
    frame[0][5, 2], frame[1][5, 2], frame[0][5, 3], frame[1][5, 3] = -2, 3, 4, -5
    words = model.bank_words(frame)
    bank = 2 * model.parity(5) + model.parity(1)
    address = (5 >> 1) << 4 | (1 >> 1)
    expected = (0xFFFB << 48) | (0x0004 << 32) | (0x0003 << 16) | 0xFFFE
    return words[(bank, address)] == expected and len(words) == 1024, "word (5, 1) at bank %d address %02x" % (
        bank, address)


# correlation back end

def check_back_end(saturate):
    problems = []
    if model.peak([1] * 15)[0] != -7:
        problems.append("tie not resolved to the lowest lag")
    lag, fraction, time, _ = model.peak([0, 0, 0, 0, 0, 0, 3, 5, 4, 0, 0, 0, 0, 0, 0])
    if (lag, fraction, time) != (0, 10, 10):
        problems.append("fraction %d time %d, expected 10 and 10" % (fraction, time))
    if model.peak([0] * 14 + [9])[1:3] != (0, 448):
        problems.append("edge lag must give fraction 0")
    sequence = [0] * 20 + [-1, -2, -1, 1] + [0] * 40
    shifted = [0] * 4 + sequence[:-4]
    energy_p, energy_q, correlation = model.correlate(sequence, shifted)
    _, _, time, c0 = model.peak(correlation)
    conf = model.confidence(c0, energy_p, energy_q) if saturate else (4096 * c0 * c0 // (energy_p * energy_q)) & 0xFFF
    if (time, conf) != (256, 4095):
        problems.append("shifted copy gave time %d confidence %d" % (time, conf))
    if model.confidence(5, 0, 7) != 0 or model.confidence(0, 4, 4) != 0 or model.confidence(-3, 4, 4) != 0:
        problems.append("zero divisor or non-positive peak must give 0")
    if model.compound(100, -64, 300, 128, 0) != (80, 1):
        problems.append("compounding")
    if model.compound(100, -65, 100, 0, 0) != (-32, 1):
        problems.append("quotient must truncate toward zero")
    if model.compound(99, 10, 50, 20, 100) != (0, 0):
        problems.append("both weights under the floor")
    if model.compound(100, 10, 50, 20, 100) != (10, 1):
        problems.append("a confidence equal to the floor must count")
    beat = model.pack_beat(29, -5, 4095, 1, -448, 511, 1)
    fields = model.unpack_beat(beat)
    if beat >> 62 or (fields["time"], fields["time_left"], fields["time_right"], fields["p"]) != (-5, -448, 511, 29):
        problems.append("beat layout")
    return not problems, "; ".join(problems) if problems else "peak, fraction, confidence, compounding, beat"


# committed cases

def check_cases():
    names = sorted(name[:-7] for name in os.listdir(model.CASE_DIR) if name.endswith(".in.hex"))
    wrong = []
    for name in names:
        beats, settings = model.read_case(os.path.join(model.CASE_DIR, name))
        expected = model.read_hex(os.path.join(model.CASE_DIR, name + ".out.hex"))
        if model.row(beats, settings) != expected:
            wrong.append(name)
    ok = len(names) >= 21 and not wrong
    return ok, "%d cases%s" % (len(names), ", wrong: " + " ".join(wrong) if wrong else "")


def check_regeneration():
    with tempfile.TemporaryDirectory() as folder:
        run = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder],
                             capture_output=True, text=True)
        names = sorted(name for name in os.listdir(folder))
        match, mismatch, errors = filecmp.cmpfiles(folder, model.CASE_DIR, names, shallow=False)
        ok = run.returncode == 0 and not mismatch and not errors and len(names) > 0
        return ok, "%d files identical%s%s" % (len(match), ", differ: " + " ".join(mismatch + errors)
                                              if mismatch or errors else "",
                                              "" if run.returncode == 0 else ", generator exit %d" % run.returncode)


def main():
    faulty_table = list(model.TWIDDLE)
    faulty_table[5] = (faulty_table[5][0], -faulty_table[5][1])

    report("twiddle table", *check_table(model.TWIDDLE))
    expect_fault("twiddle table", check_table, faulty_table)
    report("butterfly worked values", *check_butterfly(model.butterfly_arrays))
    expect_fault("butterfly worked values", check_butterfly, round_half_down_lane)
    report("forward against numpy fft / 2048", *check_forward(model.TWIDDLE))
    expect_fault("forward against numpy fft / 2048", check_forward, faulty_table, 1)
    report("inverse against float inverse (R7)", *check_inverse(model.butterfly_arrays))
    expect_fault("inverse against float inverse (R7)", check_inverse, negated_conjugate_lane)
    report("mask sends direction to re or im (R5)", *check_mask(model.mask_classes))
    expect_fault("mask sends direction to re or im (R5)", check_mask, address_mask_classes)
    report("mask band and cleared lines", *check_band(model.mask_classes))
    expect_fault("mask band and cleared lines", check_band, address_mask_classes)
    report("butterfly pairs in two banks", *check_banks(model_bank))
    expect_fault("butterfly pairs in two banks", check_banks, address_parity_bank)
    report("working word layout", *check_words())
    report("correlation back end (R4)", *check_back_end(True))
    expect_fault("correlation back end (R4)", check_back_end, False)
    report("committed cases match the model", *check_cases())
    report("generator reproduces the cases", *check_regeneration())

    passed = sum(RESULTS)
    print("%d passed, %d failed" % (passed, len(RESULTS) - passed))
    return 0 if passed == len(RESULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
