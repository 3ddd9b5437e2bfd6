#!/usr/bin/env python3
"""Bit-exact reference model of the sws row engine."""

import math
import os
import sys

import numpy as np

POSITIONS = 32
SAMPLES = 64
BEATS = 512
PAIRS = 30
LAGS = range(-7, 8)
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def sat16(value):
    return np.clip(value, -32768, 32767)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value).count("1") & 1


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table():
    table = []
    for k in range(32):
        angle = 2 * math.pi * k / 64
        re = math.floor(32768 * math.cos(angle) + 0.5)
        im = math.floor(-32768 * math.sin(angle) + 0.5)
        table.append((min(max(re, -32768), 32767), min(max(im, -32768), 32767)))
    return table


TWIDDLE = twiddle_table()


# butterfly

def butterfly_arrays(ar, ai, br, bi, wr, wi, inverse):
    """Vector butterfly on int64 arrays; returns (top_re, top_im, bottom_re, bottom_im)."""
    top_re = sat16((ar + br + 1) >> 1)
    top_im = sat16((ai + bi + 1) >> 1)
    dr = ar - br
    di = ai - bi
    if inverse:
        pr = dr * wr + di * wi
        pi = di * wr - dr * wi
    else:
        pr = dr * wr - di * wi
        pi = dr * wi + di * wr
    return top_re, top_im, sat16((pr + 32768) >> 16), sat16((pi + 32768) >> 16)


def butterfly(a, b, w, inverse):
    """One lane on complex tuples (re, im); returns (top, bottom) as tuples."""
    values = butterfly_arrays(np.int64(a[0]), np.int64(a[1]), np.int64(b[0]), np.int64(b[1]),
                              np.int64(w[0]), np.int64(w[1]), inverse)
    return (int(values[0]), int(values[1])), (int(values[2]), int(values[3]))


# frames: a frame is a pair of int64 arrays (re, im) indexed [p, t]

def new_frame():
    return (np.zeros((POSITIONS, SAMPLES), dtype=np.int64),
            np.zeros((POSITIONS, SAMPLES), dtype=np.int64))


def load(beats):
    """Load pass: input beats to the working frame, imaginary parts zero."""
    re, im = new_frame()
    for b, beat in enumerate(beats):
        p, m = divmod(b, 16)
        for i in range(4):
            re[p, 4 * m + i] = to_signed(beat >> (16 * i), 16)
    return re, im


def time_stage(frame, d, inverse, table=TWIDDLE, lane=butterfly_arrays):
    re, im = frame
    out_re = re.copy()
    out_im = im.copy()
    bits = (32 // d).bit_length() - 1
    for t in range(SAMPLES):
        if t % (2 * d) >= d:
            continue
        e = bitrev(t // (2 * d), bits) * d if inverse else (t % d) * (32 // d)
        wr, wi = table[e]
        values = lane(re[:, t], im[:, t], re[:, t + d], im[:, t + d], wr, wi, inverse)
        out_re[:, t], out_im[:, t], out_re[:, t + d], out_im[:, t + d] = values
    return out_re, out_im


def position_stage(frame, D, inverse, table=TWIDDLE, lane=butterfly_arrays):
    re, im = frame
    out_re = re.copy()
    out_im = im.copy()
    bits = (16 // D).bit_length() - 1
    for p in range(POSITIONS):
        if p % (2 * D) >= D:
            continue
        e = 2 * bitrev(p // (2 * D), bits) * D if inverse else 2 * (p % D) * (16 // D)
        wr, wi = table[e]
        values = lane(re[p], im[p], re[p + D], im[p + D], wr, wi, inverse)
        out_re[p], out_im[p], out_re[p + D], out_im[p + D] = values
    return out_re, out_im


FORWARD_STAGES = [("t", 32), ("t", 16), ("t", 8), ("t", 4), ("t", 2), ("t", 1),
                  ("p", 16), ("p", 8), ("p", 4), ("p", 2), ("p", 1)]
INVERSE_STAGES = [("p", 1), ("p", 2), ("p", 4), ("p", 8), ("p", 16),
                  ("t", 1), ("t", 2), ("t", 4), ("t", 8), ("t", 16), ("t", 32)]


def run_stage(frame, stage, inverse, table=TWIDDLE, lane=butterfly_arrays):
    kind, distance = stage
    if kind == "t":
        return time_stage(frame, distance, inverse, table, lane)
    return position_stage(frame, distance, inverse, table, lane)


def forward(frame, trace=None, table=TWIDDLE, lane=butterfly_arrays):
    for number, stage in enumerate(FORWARD_STAGES):
        frame = run_stage(frame, stage, False, table, lane)
        if trace is not None:
            trace.append(("fwd%d" % number, frame))
    return frame


def inverse(spectrum, trace=None, table=TWIDDLE, lane=butterfly_arrays):
    frame = spectrum
    for number, stage in enumerate(INVERSE_STAGES):
        frame = run_stage(frame, stage, True, table, lane)
        if trace is not None:
            trace.append(("inv%d" % number, frame))
    return frame


# mask

def bin_of(p, t):
    return bitrev(p, 5), bitrev(t, 6)


def mask_classes(lo, hi):
    """Per sample of the bit-reversed spectrum: 0 cleared, 1 same sign (left), 2 opposite (right)."""
    classes = np.zeros((POSITIONS, SAMPLES), dtype=np.int64)
    for p in range(POSITIONS):
        for t in range(SAMPLES):
            k, f = bin_of(p, t)
            if k in (0, 16) or f in (0, 32):
                continue
            ks = k - 32 if k > 16 else k
            fs = f - 64 if f > 32 else f
            if not lo <= abs(fs) <= hi:
                continue
            classes[p, t] = 1 if (ks > 0) == (fs > 0) else 2
    return classes


def mask(spectrum, lo, hi, classes=None):
    re, im = spectrum
    classes = mask_classes(lo, hi) if classes is None else classes
    out_re = np.where(classes == 1, re, np.where(classes == 2, sat16(-im), 0))
    out_im = np.where(classes == 1, im, np.where(classes == 2, re, 0))
    return out_re, out_im


# working banks

def bank_words(frame):
    """Working words as a dict {(bank, address): 64-bit word}."""
    re, im = frame
    words = {}
    for p in range(POSITIONS):
        for j in range(SAMPLES // 2):
            word = 0
            for half in range(2):
                t = 2 * j + half
                sample = ((int(im[p, t]) & 0xFFFF) << 16) | (int(re[p, t]) & 0xFFFF)
                word |= sample << (32 * half)
            bank = 2 * parity(p) + parity(j)
            address = ((p >> 1) << 4) | (j >> 1)
            words[(bank, address)] = word
    return words


def trace_row(beats, lo, hi):
    """Every bank image of a row, in order: load, fwd0..fwd10, mask, inv0..inv10."""
    trace = []
    frame = load(beats)
    trace.append(("load", frame))
    frame = forward(frame, trace=trace)
    frame = mask(frame, lo, hi)
    trace.append(("mask", frame))
    inverse(frame, trace=trace)
    return trace


# correlation back end

def correlator_inputs(filtered):
    re, im = filtered
    return re >> 4, im >> 4


def correlate(x_p, x_q):
    """Energies and the correlation over lags -7..7 of two 64-sample sequences."""
    x_p = [int(v) for v in x_p]
    x_q = [int(v) for v in x_q]
    energy_p = sum(v * v for v in x_p)
    energy_q = sum(v * v for v in x_q)
    correlation = []
    for tau in LAGS:
        correlation.append(sum(x_p[t] * x_q[t + tau] for t in range(SAMPLES) if 0 <= t + tau < SAMPLES))
    return energy_p, energy_q, correlation


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def peak(correlation):
    """Returns (lag, fraction, time, peak value); the lowest lag wins a tie."""
    index = max(range(len(correlation)), key=lambda i: (correlation[i], -i))
    lag = index - 7
    c0 = correlation[index]
    fraction = 0
    if abs(lag) != 7:
        before = correlation[index - 1]
        after = correlation[index + 1]
        denominator = before - 2 * c0 + after
        if denominator != 0:
            fraction = trunc_div(32 * (before - after), denominator)
    return lag, fraction, 64 * lag + fraction, c0


def confidence(c0, energy_p, energy_q):
    # python integers, because 4096 * c0 * c0 can pass 64 bits
    product = energy_p * energy_q
    if c0 <= 0 or product == 0:
        return 0
    return min(4095, (4096 * c0 * c0) // product)


def compound(conf_left, time_left, conf_right, time_right, floor):
    weight_left = conf_left if conf_left >= floor else 0
    weight_right = conf_right if conf_right >= floor else 0
    total = weight_left + weight_right
    if total == 0:
        return 0, 0
    return trunc_div(weight_left * time_left + weight_right * time_right, total), 1


def pack_beat(p, time, conf_left, conf_right, time_left, time_right, valid):
    return ((time & 0xFFF) | (conf_left << 12) | (conf_right << 24) | ((time_left & 0x3FF) << 36)
            | ((time_right & 0x3FF) << 46) | (p << 56) | (valid << 61))


def unpack_beat(beat):
    return {
        "time": to_signed(beat, 12),
        "conf_left": (beat >> 12) & 0xFFF,
        "conf_right": (beat >> 24) & 0xFFF,
        "time_left": to_signed(beat >> 36, 10),
        "time_right": to_signed(beat >> 46, 10),
        "p": (beat >> 56) & 0x1F,
        "valid": (beat >> 61) & 1,
    }


# settings

def settings_value(lo, hi, floor):
    return (floor << 10) | (hi << 5) | lo


def settings_fields(value):
    return value & 0x1F, (value >> 5) & 0x1F, (value >> 10) & 0xFFF


def pair_results(x_left, x_right, floor):
    results = []
    for p in range(PAIRS):
        energy_p, energy_q, correlation = correlate(x_left[p], x_left[p + 2])
        _, _, time, c0 = peak(correlation)
        conf_left = confidence(c0, energy_p, energy_q)
        time_left = -time
        energy_p, energy_q, correlation = correlate(x_right[p], x_right[p + 2])
        _, _, time_right, c0 = peak(correlation)
        conf_right = confidence(c0, energy_p, energy_q)
        time, valid = compound(conf_left, time_left, conf_right, time_right, floor)
        results.append(pack_beat(p, time, conf_left, conf_right, time_left, time_right, valid))
    return results


def filtered_row(beats, lo, hi):
    return inverse(mask(forward(load(beats)), lo, hi))


def row(beats, settings):
    """Input beats and settings (22-bit value or (band_lo, band_hi, floor)) to the 30 output beats."""
    lo, hi, floor = settings_fields(settings) if isinstance(settings, int) else settings
    x_left, x_right = correlator_inputs(filtered_row(beats, lo, hi))
    return pair_results(x_left, x_right, floor)


# files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith("//")]


def case_paths(case):
    base = case if os.path.exists(case + ".in.hex") else os.path.join(CASE_DIR, case)
    return base + ".in.hex", base + ".cfg.hex"


def read_case(case):
    beats_path, settings_path = case_paths(case)
    beats = read_hex(beats_path)
    settings = read_hex(settings_path)[0] if os.path.exists(settings_path) else settings_value(1, 31, 0)
    if len(beats) != BEATS:
        raise ValueError("%s holds %d beats, not %d" % (beats_path, len(beats), BEATS))
    return beats, settings


def histogram(values):
    counts = {}
    for value in values.flatten():
        counts[int(value)] = counts.get(int(value), 0) + 1
    return " ".join("%d:%d" % (value, counts[value]) for value in sorted(counts))


def print_row(case):
    beats, settings = read_case(case)
    lo, hi, floor = settings_fields(settings)
    x_left, x_right = correlator_inputs(filtered_row(beats, lo, hi))
    print("case %s  band_lo %d  band_hi %d  floor %d" % (case, lo, hi, floor))
    print(" p    beat              valid  time   c_left  t_left  c_right  t_right")
    for beat in pair_results(x_left, x_right, floor):
        fields = unpack_beat(beat)
        print("%2d  %016x  %d  %5d   %4d   %5d    %4d   %5d" % (
            fields["p"], beat, fields["valid"], fields["time"], fields["conf_left"],
            fields["time_left"], fields["conf_right"], fields["time_right"]))
    print("correlator inputs, left  (value:count) %s" % histogram(x_left))
    print("correlator inputs, right (value:count) %s" % histogram(x_right))


def print_dump(case, stage):
    beats, settings = read_case(case)
    lo, hi, _ = settings_fields(settings)
    trace = dict(trace_row(beats, lo, hi))
    if stage not in trace and stage != "inverse":
        raise SystemExit("unknown stage %s, expected one of: %s inverse" % (stage, " ".join(trace)))
    trace["inverse"] = trace["inv10"]
    words = bank_words(trace[stage])
    for bank, address in sorted(words):
        print("%d %02x %016x" % (bank, address, words[(bank, address)]))


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "--dump":
        print_dump(arguments[1], arguments[2])
    elif len(arguments) == 1 and not arguments[0].startswith("-"):
        print_row(arguments[0])
    else:
        print("usage: sws_model.py CASE | sws_model.py --dump CASE STAGE", file=sys.stderr)
        print("  CASE is a name in tests/cases or a path without .in.hex", file=sys.stderr)
        print("  STAGE is load, fwd0..fwd10, mask, inv0..inv10 or inverse", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
