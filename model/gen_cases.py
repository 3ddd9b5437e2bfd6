#!/usr/bin/env python3
"""Writes the directed and random row cases of tests/cases from the reference model."""

import cmath
import math
import os
import random
import sys
from collections import Counter

import numpy as np

import sws_model as model

CASE_DIR = os.path.normpath(model.CASE_DIR)
DEFAULT = (1, 31, 0)


# frame building, in pure python so that the files do not depend on the numpy build

def blank():
    return [[0.0] * model.SAMPLES for _ in range(model.POSITIONS)]


def add_wave(frame, amplitude, k, f, direction, phase=0.0):
    # direction +1 travels toward higher positions (right), -1 toward lower (left)
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            angle = 2 * math.pi * (f * t / 64 - direction * k * p / 32) + phase
            frame[p][t] += amplitude * math.cos(angle)
    return frame


def add_square_wave(frame, amplitude, k, f, direction, phase=0.0):
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            angle = 2 * math.pi * (f * t / 64 - direction * k * p / 32) + phase
            frame[p][t] += amplitude if math.cos(angle) >= 0 else -amplitude
    return frame


def add_noise(frame, rng, sigma):
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            frame[p][t] += rng.gauss(0.0, sigma)
    return frame


def add_uniform_noise(frame, rng, amplitude):
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            frame[p][t] += rng.uniform(-amplitude, amplitude)
    return frame


def ricker(tau, width):
    u = (tau / width) ** 2
    return (1 - u) * math.exp(-u / 2)


def add_push(frame, amplitude, source, start, samples_per_position, width):
    # pulses leave the push position in both directions and fade with distance
    for p in range(model.POSITIONS):
        distance = abs(p - source)
        arrival = start + distance * samples_per_position
        scale = amplitude / math.sqrt(1 + distance / 6)
        for t in range(model.SAMPLES):
            frame[p][t] += scale * ricker(t - arrival, width)
    return frame


def add_travelling_dip(frame, depth, centre, sigma, shift, highest):
    # periodic gaussian dip limited to bins 1..highest, moving exactly `shift` samples a position
    coefficients = [2 * sigma * math.sqrt(2 * math.pi) / 64 * math.exp(-2 * (math.pi * sigma * f / 64) ** 2)
                    for f in range(highest + 1)]
    shape = [-sum(coefficients[f] * math.cos(2 * math.pi * f * (t - centre) / 64) for f in range(1, highest + 1))
             for t in range(model.SAMPLES)]
    scale = depth / -min(shape)
    shape = [scale * value for value in shape]
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            frame[p][t] += 2048 * shape[(t - shift * p) % model.SAMPLES]
    return shape


def scale_to(frame, peak):
    largest = max(abs(value) for line in frame for value in line)
    return [[value * peak / largest for value in line] for line in frame]


def centre_range(frame):
    low = min(value for line in frame for value in line)
    high = max(value for line in frame for value in line)
    offset = (low + high) / 2
    return [[value - offset for value in line] for line in frame]


def quantize(frame):
    return [[min(32767, max(-32768, math.floor(value + 0.5))) for value in line] for line in frame]


def to_beats(samples):
    beats = []
    for p in range(model.POSITIONS):
        for m in range(16):
            beat = 0
            for i in range(4):
                beat |= (samples[p][4 * m + i] & 0xFFFF) << (16 * i)
            beats.append(beat)
    return beats


# results of one case

class Result:
    def __init__(self, beats, settings):
        self.beats = beats
        self.settings = settings
        lo, hi, floor = settings
        self.spectrum = model.mask(model.forward(model.load(beats)), lo, hi)
        self.x_left, self.x_right = model.correlator_inputs(model.inverse(self.spectrum))
        self.output = model.pair_results(self.x_left, self.x_right, floor)
        self.fields = [model.unpack_beat(beat) for beat in self.output]
        self.pairs = []
        for p in range(model.PAIRS):
            entry = {}
            for name, x in (("left", self.x_left), ("right", self.x_right)):
                energy_p, energy_q, correlation = model.correlate(x[p], x[p + 2])
                lag, fraction, _, c0 = model.peak(correlation)
                entry[name] = {"ep": energy_p, "eq": energy_q, "c": correlation, "lag": lag,
                               "fraction": fraction, "c0": c0}
            self.pairs.append(entry)

    def column(self, name):
        return [fields[name] for fields in self.fields]


def span(values):
    return "%d..%d" % (min(values), max(values))


def summary(name, result):
    lo, hi, floor = result.settings
    valid = sum(result.column("valid"))
    return ("%-14s band %2d..%-2d floor %4d | cL %-9s cR %-9s | tL %-9s tR %-9s t %-9s | valid %2d/30" % (
        name, lo, hi, floor, span(result.column("conf_left")), span(result.column("conf_right")),
        span(result.column("time_left")), span(result.column("time_right")), span(result.column("time")), valid))


def expect(condition, message, failures):
    if not condition:
        failures.append(message)


# cases

def case_row(rng):
    frame = blank()
    add_wave(frame, 15000, 2, 3, +1, 0.4)
    add_wave(frame, 15000, 3, 5, -1, 1.3)
    add_noise(frame, rng, 400)
    return scale_to(frame, 32767), DEFAULT


def check_row(result, failures):
    expect(min(result.column("conf_left")) > 0 and min(result.column("conf_right")) > 0,
           "both directions must be seen in every pair", failures)
    expect(all(result.column("valid")), "every pair must be valid", failures)


def random_settings(rng):
    lo = rng.randint(1, 12)
    hi = rng.randint(lo + 2, 31)
    return lo, hi, rng.randint(0, 1800)


def case_random_noise(rng):
    frame = add_uniform_noise(blank(), rng, 32767)
    return frame, random_settings(rng)


def case_random_waves(rng):
    settings = random_settings(rng)
    lo, hi, _ = settings
    frame = blank()
    for number in range(rng.randint(2, 4)):
        f = rng.randint(lo, hi) if number < 2 else rng.randint(1, 31)
        add_wave(frame, rng.uniform(3000, 12000), rng.randint(1, 15), f,
                 rng.choice((-1, 1)), rng.uniform(0, 2 * math.pi))
    add_noise(frame, rng, rng.uniform(100, 3000))
    return scale_to(frame, rng.uniform(20000, 32767)), settings


def case_pushes(rng, pushes, samples_per_position, width):
    frame = blank()
    for source, start in pushes:
        add_push(frame, 1.0, source, start, samples_per_position, width)
    frame = scale_to(frame, 30000)
    return add_noise(frame, rng, 250), DEFAULT


def check_pushes(result, failures):
    expect(sum(result.column("valid")) >= 20, "most pairs of a pulse row must be valid", failures)


def check_any(result, failures):
    expect(sum(result.column("conf_left")) + sum(result.column("conf_right")) > 0,
           "some confidence must be above zero", failures)


BAND_EDGE = (4, 6, 0)


def case_band_edge(rng):
    frame = blank()
    add_wave(frame, 8000, 3, 4, -1, 0.2)
    add_wave(frame, 8000, 5, 6, +1, 1.1)
    add_wave(frame, 8000, 2, 3, +1, 2.3)
    add_wave(frame, 8000, 6, 7, -1, 0.7)
    return add_noise(frame, rng, 200), BAND_EDGE


def check_band_edge(result, failures):
    lo, hi, floor = result.settings
    expect(min(result.column("conf_left")) > 0 and min(result.column("conf_right")) > 0,
           "waves at band_lo and band_hi must both be seen", failures)
    for other in ((lo - 1, hi), (lo + 1, hi), (lo, hi - 1), (lo, hi + 1)):
        changed = Result(result.beats, other + (floor,)).output != result.output
        expect(changed, "band %d..%d gives the same beats" % other, failures)


def case_band_inverted(rng):
    frame, _ = case_row(rng)
    return frame, (20, 10, 0)


def check_all_zero(result, failures):
    expect(not any(result.column("conf_left") + result.column("conf_right")), "every confidence must be 0",
           failures)
    expect(not any(result.column("time") + result.column("valid")), "every time and valid must be 0",
           failures)


def case_bin_f16(rng):
    return add_wave(blank(), 32767, 3, 16, +1, 0.4), DEFAULT


def negated_conjugate_lane(ar, ai, br, bi, wr, wi, inverse):
    # the faulty conjugation: negate the stored imaginary part in 16 bits
    if inverse:
        wi = model.to_signed(-wi, 16)
    return model.butterfly_arrays(ar, ai, br, bi, wr, wi, False)


def check_bin_f16(result, failures):
    re, im = result.spectrum
    outside = 0
    inside = 0
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            _, f = model.bin_of(p, t)
            size = abs(int(re[p, t])) + abs(int(im[p, t]))
            if f in (16, 48):
                inside = max(inside, size)
            else:
                outside = max(outside, size)
    expect(inside > 1000 and outside <= 2, "the masked spectrum must hold f = 16 only", failures)
    expect(max(result.column("conf_right")) > 0, "the wave must be seen", failures)
    faulty = model.inverse(result.spectrum, lane=negated_conjugate_lane)
    x_left, x_right = model.correlator_inputs(faulty)
    expect(model.pair_results(x_left, x_right, 0) != result.output,
           "a negated conjugate must change the beats", failures)


def case_right_k8(rng):
    return add_wave(blank(), 32767, 8, 6, +1, 0.3), DEFAULT


def address_mask_classes(lo, hi):
    # the faulty mask: bin taken from the bank address, which drops p[0]
    classes = model.mask_classes(lo, hi)
    return classes[[p & ~1 for p in range(model.POSITIONS)]]


def check_right_k8(result, failures):
    expect(not any(result.column("conf_left")), "every left confidence must be 0", failures)
    expect(min(result.column("conf_right")) > 0, "every right confidence must be above 0", failures)
    expect(not result.x_left.any(), "the left correlator inputs must all be 0", failures)
    lo, hi, _ = result.settings
    faulty = model.inverse(model.mask(model.forward(model.load(result.beats)), lo, hi,
                                      address_mask_classes(lo, hi)))
    x_left, x_right = model.correlator_inputs(faulty)
    expect(model.pair_results(x_left, x_right, 0) != result.output,
           "a mask from the bank address must change the beats", failures)


def case_conf_saturate(rng):
    frame = blank()
    add_travelling_dip(frame, 28, 20.5, 1.8, 2, 15)
    return centre_range(frame), (1, 15, 0)


def check_conf_saturate(result, failures):
    exact = 0
    for p, entry in enumerate(result.pairs):
        right = entry["right"]
        if right["c0"] ** 2 == right["ep"] * right["eq"] and right["c0"] > 0:
            exact += 1
            expect(result.fields[p]["conf_right"] == 4095, "pair %d must saturate at 4095" % p, failures)
    expect(exact >= 10, "C0^2 = Ep Eq must hold in at least 10 pairs (%d)" % exact, failures)


def case_silent(rng):
    return blank(), DEFAULT


def case_antiphase(rng):
    # a square wave, because the 1/2048 scaling leaves a sinusoid below +16, so its
    # correlator input never reaches +1 and edge lags then give small positive peaks
    return add_square_wave(blank(), 32767, 8, 1, +1, 0.1), (1, 1, 0)


def case_antiphase_left(rng):
    return add_square_wave(blank(), 32767, 8, 1, -1, 0.1), (1, 1, 0)


def check_antiphase_in(direction):
    def check(result, failures):
        for p, entry in enumerate(result.pairs):
            seen = entry[direction]
            expect(seen["ep"] > 0 and seen["eq"] > 0, "pair %d must carry energy" % p, failures)
            expect(max(seen["c"]) <= 0, "pair %d must have no positive peak" % p, failures)
            expect(min(seen["c"]) < 0, "pair %d must have a negative correlation" % p, failures)
        check_all_zero(result, failures)
    return check


def case_both_waves(rng):
    frame = blank()
    add_wave(frame, 15000, 2, 2, -1, 0.9)
    add_wave(frame, 15000, 3, 3, +1, 0.2)
    return add_noise(frame, rng, 300), DEFAULT


def check_both_waves(result, failures):
    travel = 256
    for fields in result.fields:
        expect(fields["valid"] and fields["conf_left"] > 0 and fields["conf_right"] > 0,
               "pair %d must see both directions" % fields["p"], failures)
        expect(abs(fields["time"] - travel) <= 40, "pair %d time %d is not near %d" % (
            fields["p"], fields["time"], travel), failures)


def floor_frame(rng):
    frame = blank()
    add_wave(frame, 8000, 2, 3, -1, 0.5)
    add_wave(frame, 8000, 1, 5, -1, 2.0)
    add_wave(frame, 14000, 3, 4, +1, 1.1)
    return add_noise(frame, rng, 300)


def floor_value(rng):
    # the most frequent left confidence, provided no right confidence lies within one of it
    frame = floor_frame(rng)
    result = Result(to_beats(quantize(frame)), DEFAULT)
    rights = result.column("conf_right")
    for value, _ in Counter(result.column("conf_left")).most_common():
        if all(abs(value - right) > 1 for right in rights):
            return frame, value
    raise RuntimeError("no usable floor")


def case_floor(offset):
    def build(rng):
        frame, value = floor_value(rng)
        return frame, (1, 31, value + offset)
    return build


def case_floor_default(rng):
    frame, _ = floor_value(rng)
    return frame, DEFAULT


def check_floor(relation):
    def check(result, failures):
        floor = result.settings[2]
        target = floor + {"below": -1, "equal": 0, "above": 1}[relation]
        hits = [fields for fields in result.fields if fields["conf_left"] == target]
        expect(hits, "no pair has a left confidence of %d" % target, failures)
        for fields in hits:
            expected = fields["time_right"] if relation == "below" else model.compound(
                fields["conf_left"], fields["time_left"], fields["conf_right"], fields["time_right"], 0)[0]
            expect(fields["time"] == expected and fields["valid"] == 1,
                   "pair %d does not weigh its left time as a confidence %s the floor should" % (
                       fields["p"], relation), failures)
        expect(any(fields["conf_left"] < floor for fields in result.fields)
               and any(fields["conf_left"] > floor for fields in result.fields),
               "left confidences must straddle the floor", failures)
    return check


def case_lag_edge(rng):
    frame = blank()
    add_wave(frame, 15000, 7, 4, +1, 0.3)
    add_wave(frame, 15000, 2, 1, -1, 0.7)
    return add_noise(frame, rng, 200), DEFAULT


def check_lag_edge(result, failures):
    right_edge = [entry for entry in result.pairs if entry["right"]["lag"] == 7 and entry["right"]["c0"] > 0]
    left_edge = [entry for entry in result.pairs if entry["left"]["lag"] == -7 and entry["left"]["c0"] > 0]
    expect(len(right_edge) >= 10 and len(left_edge) >= 10, "peaks at lags +7 and -7 must be common", failures)
    for entry in right_edge + left_edge:
        expect(entry["right"]["fraction"] == 0 or abs(entry["right"]["lag"]) != 7, "edge fraction", failures)
        expect(entry["left"]["fraction"] == 0 or abs(entry["left"]["lag"]) != 7, "edge fraction", failures)


def focus_frame(lo, hi, same_sign, centre_p, centre_t):
    # full scale with the sign of one copy's impulse response about (centre_p, centre_t), so that
    # copy peaks there; the response is built from its two quadrants, and exact zeros stay zero
    low = max(lo, 1)
    high = min(hi, 31)
    across = [sum(cmath.exp(2j * math.pi * k * p / 32) for k in range(1, 16)) for p in range(32)]
    along = [sum(cmath.exp(2j * math.pi * f * t / 64) for f in range(low, high + 1)) for t in range(64)]
    frame = blank()
    for p in range(model.POSITIONS):
        for t in range(model.SAMPLES):
            first = across[(centre_p - p) % 32]
            second = along[(centre_t - t) % 64]
            value = (first * (second if same_sign else second.conjugate())).real
            if abs(value) > 1e-6:
                frame[p][t] = 32767 if value > 0 else -32768
    return frame


def case_focus(lo, hi, same_sign, centre_p, centre_t):
    def build(rng):
        return focus_frame(lo, hi, same_sign, centre_p, centre_t), (lo, hi, 0)
    return build


# lane model with the carry-save tree of the low twiddle byte, as the butterfly builds it, so
# that a carry lost inside the tree can be injected

TREE_MASK = (1 << 34) - 1


def low_byte_tree(diff, cross, wr, wi, fault):
    # fault: None, or (compressor, bit, term), term 0 dropping the carry of the first two inputs
    # and term 1 dropping the third input from the carry of the last two
    rows = []
    offset_diff = (diff & 0xFFFF) | ((~(diff >> 16) & 1) << 16)
    offset_cross = (cross & 0xFFFF) | ((~(cross >> 16) & 1) << 16)
    for source, weight in ((offset_diff, wr), (offset_cross, wi)):
        for i in range(8):
            rows.append((source << i) & TREE_MASK if (weight >> i) & 1 else source * 0)
    rows += [diff * 0] * 3
    count = [0]

    def compress(x, y, z):
        if fault is not None and fault[0] == count[0]:
            bit = 1 << fault[1]
            if fault[2] == 0:
                carry = (((x & y) | (x & z)) & ~bit) | (y & z)
            else:
                carry = (x & y) | (x & z) | (y & z & ~bit)
        else:
            carry = (x & y) | (x & z) | (y & z)
        count[0] += 1
        return (carry << 1) & TREE_MASK, x ^ y ^ z

    level = rows
    for size in (6, 4, 3, 2, 1):
        spare = level[3 * size:]
        following = []
        for i in range(size):
            carry, total = compress(*level[3 * i:3 * i + 3])
            following += [total, carry]
        level = following + spare
    carry, total = compress(*level)
    return (total & ((1 << 26) - 1)) + (carry & ((1 << 26) - 1))


def faulty_row(beats, settings, lane_index, fault):
    # the fault sits in one lane only; lane 0 takes the even samples, and at slow-time
    # distance one the even words
    lo, hi, floor = settings

    def lane(ar, ai, br, bi, wr, wi, inverse, selected):
        values = list(model.butterfly_arrays(ar, ai, br, bi, wr, wi, inverse))
        dr = ar - br
        di = ai - bi
        cross = di if inverse else -di
        lost = (low_byte_tree(dr, cross, wr & 0xFF, wi & 0xFF, None)
                - low_byte_tree(dr, cross, wr & 0xFF, wi & 0xFF, fault))
        product = dr * wr + di * wi if inverse else dr * wr - di * wi
        values[2] = np.where(selected, model.sat16((product - lost + 32768) >> 16), values[2])
        return values

    def stages(frame, plan, inverse):
        re, im = frame
        for kind, distance in plan:
            out_re, out_im = re.copy(), im.copy()
            if kind == "t":
                bits = (32 // distance).bit_length() - 1
                for t in range(model.SAMPLES):
                    if t % (2 * distance) >= distance:
                        continue
                    if inverse:
                        e = model.bitrev(t // (2 * distance), bits) * distance
                    else:
                        e = (t % distance) * (32 // distance)
                    owner = t & 1 if distance > 1 else (t >> 1) & 1
                    values = lane(re[:, t], im[:, t], re[:, t + distance], im[:, t + distance],
                                  *model.TWIDDLE[e], inverse, owner == lane_index)
                    out_re[:, t], out_im[:, t], out_re[:, t + distance], out_im[:, t + distance] = values
            else:
                bits = (16 // distance).bit_length() - 1
                selected = (np.arange(model.SAMPLES) & 1) == lane_index
                for p in range(model.POSITIONS):
                    if p % (2 * distance) >= distance:
                        continue
                    if inverse:
                        e = 2 * model.bitrev(p // (2 * distance), bits) * distance
                    else:
                        e = 2 * (p % distance) * (16 // distance)
                    values = lane(re[p], im[p], re[p + distance], im[p + distance], *model.TWIDDLE[e], inverse,
                                  selected)
                    out_re[p], out_im[p], out_re[p + distance], out_im[p + distance] = values
            re, im = out_re, out_im
        return re, im

    spectrum = model.mask(stages(model.load(beats), model.FORWARD_STAGES, False), lo, hi)
    x_left, x_right = model.correlator_inputs(stages(spectrum, model.INVERSE_STAGES, True))
    return model.pair_results(x_left, x_right, floor)


# compressors are counted level by level from the rows, so 14 is the second of the fourth level
TREE_FAULTS = ((0, (14, 6, 0)), (1, (14, 9, 1)))


def check_focus(result, failures):
    largest = max(abs(int(result.x_left.min())), int(result.x_left.max()),
                  abs(int(result.x_right.min())), int(result.x_right.max()))
    expect(largest >= 3, "the correlator inputs must reach 3 (%d)" % largest, failures)
    for lane_index, fault in TREE_FAULTS:
        changed = faulty_row(result.beats, result.settings, lane_index, fault) != result.output
        expect(changed, "a carry lost in lane %d's tree at bit %d must change the beats" % (
            lane_index, fault[1]), failures)


CASES = [
    ("row", 1, case_row, check_row),
    ("random0", 10, case_random_noise, check_any),
    ("random1", 11, case_random_waves, check_any),
    ("random2", 12, case_random_noise, check_any),
    ("random3", 13, case_random_waves, check_any),
    ("workload0", 20, lambda rng: case_pushes(rng, ((7.6, 6.0), (23.4, 9.0)), 1.3, 2.0), check_pushes),
    ("workload1", 21, lambda rng: case_pushes(rng, ((8.2, 7.0), (24.1, 8.0)), 1.2, 2.1), check_pushes),
    ("backpressure0", 22, lambda rng: case_pushes(rng, ((5.5, 8.0), (21.3, 6.0)), 1.5, 1.8), check_pushes),
    ("backpressure1", 23, lambda rng: case_pushes(rng, ((11.7, 5.0), (27.8, 10.0)), 1.1, 2.3), check_pushes),
    ("band_edge", 30, case_band_edge, check_band_edge),
    ("band_inverted", 31, case_band_inverted, check_all_zero),
    ("bin_f16", 32, case_bin_f16, check_bin_f16),
    ("right_k8", 33, case_right_k8, check_right_k8),
    ("conf_saturate", 34, case_conf_saturate, check_conf_saturate),
    ("silent", 35, case_silent, check_all_zero),
    ("antiphase", 36, case_antiphase, check_antiphase_in("right")),
    ("both_waves", 37, case_both_waves, check_both_waves),
    ("floor_below", 38, case_floor(+1), check_floor("below")),
    ("floor_equal", 38, case_floor(0), check_floor("equal")),
    ("floor_above", 38, case_floor(-1), check_floor("above")),
    ("floor_default", 38, case_floor_default, check_any),
    ("lag_edge", 39, case_lag_edge, check_lag_edge),
    ("antiphase_left", 42, case_antiphase_left, check_antiphase_in("left")),
    ("focus0", 40, case_focus(6, 21, False, 18, 57), check_focus),
    ("focus1", 41, case_focus(9, 16, False, 8, 14), check_focus),
]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def main(arguments):
    # --out DIR writes elsewhere, for comparing a fresh run with the committed files
    if arguments and (len(arguments) != 2 or arguments[0] != "--out"):
        print("usage: gen_cases.py [--out DIR]", file=sys.stderr)
        return 2
    folder = arguments[1] if arguments else CASE_DIR
    os.makedirs(folder, exist_ok=True)
    failed = 0
    for name, seed, build, check in CASES:
        frame, settings = build(random.Random(seed))
        beats = to_beats(quantize(frame))
        result = Result(beats, settings)
        failures = []
        check(result, failures)

        base = os.path.join(folder, name)
        write_lines(base + ".in.hex", ["%016x" % beat for beat in beats])
        write_lines(base + ".out.hex", ["%016x" % beat for beat in result.output])
        write_lines(base + ".cfg.hex", ["%06x" % model.settings_value(*settings)])

        print(summary(name, result))
        print("%14s correlator inputs left %s, right %s" % (
            "", model.histogram(result.x_left), model.histogram(result.x_right)))
        for failure in failures:
            print("%14s FAIL %s" % ("", failure))
        failed += bool(failures)
    print("%d cases written to %s, %d failed their property check" % (len(CASES), folder, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
