import numpy as np

ACC_MIN = -(1 << 21)
ACC_MAX = (1 << 21) - 1
FAST_SHIFT = 4
FAST_NUM = 9
QUALIFY = 8
SUM_BEATS = 256


def products(in_phase, quadrature):
    # columns are independent streams; the delay line starts cleared
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    delayed_i = np.zeros_like(in_phase)
    delayed_q = np.zeros_like(quadrature)
    delayed_i[2:] = in_phase[:-2]
    delayed_q[2:] = quadrature[:-2]
    corr_re = in_phase * delayed_i + quadrature * delayed_q
    corr_im = quadrature * delayed_i - in_phase * delayed_q
    power = in_phase * in_phase + quadrature * quadrature
    return np.stack((corr_re, corr_im, power))


def leak(acc, k):
    # acc / 2^k rounded away from zero, so that every nonzero sum leaks at least one LSB and a sum under
    # zero input reaches zero: the floor acc >>> k for a negative sum, the ceiling for a positive one
    return np.where(acc > 0, -((-acc) >> k), acc >> k)


def leaky(product, k):
    # rows of product are summed separately: acc <= sat22(acc - leak(acc) + product)
    acc = np.zeros(product.shape[0:1] + product.shape[2:], dtype=np.int64)
    history = np.empty_like(product)
    for n in range(product.shape[1]):
        acc -= leak(acc, k)
        acc += product[:, n]
        np.clip(acc, ACC_MIN, ACC_MAX, out=acc)
        history[:, n] = acc
    return history


def detection_sums(product, shift):
    # im_acc and pwr_acc at the programmed k
    return leaky(product[1:3], 4 + shift)


def timing_sums(product):
    # im_fast and pwr_fast at the fixed k
    return leaky(product[1:3], FAST_SHIFT)


def above(sums, thr, power):
    # a beat of zero power is no tone: through a silence both sums decay by the same factor, which would hold
    # the compare as it was when the silence began
    return (16 * sums[0] > thr * sums[1]) & (power > 0)


def fast(sums, power, fast_num=FAST_NUM):
    # a beat of zero power is no tone, as for the flag
    return (fast_num * sums[1] < 16 * sums[0]) & (power > 0)


def runs(level):
    # start and end (exclusive) of each run of ones
    level = np.asarray(level, dtype=np.int8)
    edges = np.diff(np.concatenate(([0], level, [0])))
    return np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)


def flag_rises(above_column, count):
    # beats where the run of above reaches count in one stream
    starts, ends = runs(above_column)
    return [int(start + count - 1) for start, end in zip(starts, ends) if end - start >= count]


def intervals(fast_column, corr_re, corr_im, qualify=QUALIFY):
    # qualified intervals of one stream: rise and fall are the first beats of the qualifying runs,
    # end is the beat where the state machine returns to LOW; the sums take the beats from rise to
    # end, at most SUM_BEATS of them, so they stay far inside 28 bits and never saturate
    starts, ends = runs(fast_column)
    size = len(fast_column)
    result = []
    index = 0
    while index < len(starts):
        if ends[index] - starts[index] < qualify:
            index += 1
            continue
        rise = int(starts[index])
        while index + 1 < len(starts) and starts[index + 1] - ends[index] < qualify:
            index += 1
        fall = int(ends[index])
        end = fall + qualify - 1
        if end >= size:
            break
        last = min(end, rise + SUM_BEATS - 1)
        re_sum = int(np.sum(corr_re[rise:last + 1]))
        im_sum = int(np.sum(corr_im[rise:last + 1]))
        result.append({"rise": rise, "fall": fall, "end": end, "re": re_sum, "im": im_sum})
        index += 1
    return result


def arm(rises, interval_list):
    # a flag that rises at beat n arms the detector from beat n + 1; an armed detector presents the
    # interval that returns to LOW next; a flag arms only at its rise, so it gives one candidate at most
    events = [(rise, 1, None) for rise in rises]
    events += [(interval["end"], 0, interval) for interval in interval_list]
    events.sort(key=lambda event: (event[0], event[1]))

    presented = []
    armed = False
    for _, kind, interval in events:
        if kind == 1:
            armed = True
        elif armed:
            presented.append(interval)
            armed = False
    return presented


def candidates(in_phase, quadrature, shift, thr, count):
    product = products(in_phase, quadrature)
    level = above(detection_sums(product, shift), thr, product[2])
    timing = fast(timing_sums(product), product[2])
    found = []
    for stream in range(level.shape[1]):
        qualified = intervals(timing[:, stream], product[0, :, stream], product[1, :, stream])
        for interval in arm(flag_rises(level[:, stream], count), qualified):
            entry = dict(interval)
            entry["stream"] = stream
            found.append(entry)
    found.sort(key=lambda entry: (entry["end"], entry["stream"]))
    return found
