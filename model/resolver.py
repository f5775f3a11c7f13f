import math

import numpy as np

import sch_code

BINS = 8
HYPOTHESES = 64
LANES = 32
QUARTER_TURN = 16384
CLOSE_METRIC = 0.97
TRAINING_SIGNS = 1 - 2 * sch_code.TRAINING_BITS


def normalize_shift(re, im):
    # the smallest common right shift that fits both sums in 22 bits signed
    shift = 0
    while not all(-(1 << 21) <= value >> shift < (1 << 21) for value in (re, im)):
        shift += 1
    return shift


def normalize(re, im):
    shift = normalize_shift(re, im)
    return re >> shift, im >> shift


def coarse_frequency(re, im):
    re, im = normalize(re, im)
    angle = math.atan2(im, re) / (2.0 * math.pi)
    return int(math.floor(angle * 65536.0 + 0.5)) % 65536


def bin_offset(bin_index):
    return (2 * bin_index - 7) * 16


def nco_phase(increment, beats):
    signed = increment - 65536 if increment >= 32768 else increment
    word = beats // 2
    sample = beats % 2
    return (word * signed + sample * (signed >> 1)) % 65536


def derotate(window, increment):
    beats = np.arange(window.size)
    turns = nco_phase(increment, beats) / 65536.0
    return window * np.exp(-2j * math.pi * turns)


def correlate(window, increment, h):
    positions = 2 * sch_code.TRAINING_START + 2 * np.arange(64) + h
    return np.dot(TRAINING_SIGNS, derotate(window, increment)[positions])


def soft_bits(window, increment, h, acc):
    burst = derotate(window, increment)[2 * np.arange(sch_code.BURST_LENGTH) + h]
    projection = (burst * np.conj(acc)).real / abs(acc)
    return projection[sch_code.CODED_POSITIONS]


def decode_at(window, increment, h):
    acc = correlate(window, increment, h)
    soft = soft_bits(window, increment, h, acc)
    result = sch_code.decode(soft)
    recoded = sch_code.convolve(result["message"])
    result["bit_errors"] = int(np.sum((soft < 0) != (recoded == 1)))
    return result, acc


def resolve(window, coarse):
    # window: 512 complex samples from the window's first beat; the result lists every (h, bin) whose
    # metric comes within CLOSE_METRIC of the peak, since a fixed-point resolver may pick any of them
    metrics = np.zeros((BINS, HYPOTHESES))
    for bin_index in range(BINS):
        increment = (coarse + bin_offset(bin_index)) % 65536
        for h in range(HYPOTHESES):
            acc = correlate(window, increment, h)
            metrics[bin_index, h] = abs(acc.real) + abs(acc.imag)

    best = None
    for bin_index in range(BINS):
        for h in range(HYPOTHESES):
            order = (h // LANES, bin_index, h % LANES)
            if best is None or metrics[bin_index, h] > best[0] or (metrics[bin_index, h] == best[0] and order < best[1]):
                best = (metrics[bin_index, h], order, h, bin_index)
    peak, _, peak_h, peak_bin = best

    result, _ = decode_at(window, (coarse + bin_offset(peak_bin)) % 65536, peak_h)
    result.update({"h": peak_h, "bin": peak_bin, "metric": peak})
    result["close"] = []
    for bin_index, h in zip(*np.nonzero(metrics >= CLOSE_METRIC * peak)):
        other, _ = decode_at(window, (coarse + bin_offset(int(bin_index))) % 65536, int(h))
        other.update({"h": int(h), "bin": int(bin_index)})
        result["close"].append(other)
    return result
