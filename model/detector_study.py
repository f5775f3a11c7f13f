import sys

import numpy as np

import gmsk
import resolver
import scenario
import scheduler
import tone_detector

SNRS = (5, 8, 10, 15, 20, 25, 30)
STRICT_SNR = 8
FAST_NUMS = (8, 9, 10)
QUALIFIES = (4, 6, 8, 12)
THRESHOLDS = tuple(range(1, 16))
COUNTS = (16, 32, 48, 64, 80, 96, 128, 160, 192, 224, 255)
TIMING_TRIALS = 2048
FLAG_TRIALS = 192
TRIAL_BEATS = 1800
FCCH_BEAT = 800
TRAFFIC_STREAMS = 32
TRAFFIC_BEATS = 32000
AMPLITUDE = 60.0
OFFSET_HZ = 3000.0
QUIET_TRIALS = 64
QUIET_BEATS = 2100
QUIET_NOISE = 0.45
DITHER_STEPS = (3, 4, 5, 6, 7, 8)
SILENCE_START = 2500
SILENCE_BEATS = 1000
SILENCE_STREAMS = 32
SILENCE_TOTAL = 6000
DETECT_RESET = (1, 8, 128)


class Trials:

    def __init__(self, snr_db, seed, trials):
        generator = np.random.default_rng(seed)
        in_phase = np.zeros((TRIAL_BEATS, trials), dtype=np.int64)
        quadrature = np.zeros((TRIAL_BEATS, trials), dtype=np.int64)
        self.trials = trials
        self.starts = np.zeros(trials)
        self.planned = np.zeros(trials)
        for trial in range(trials):
            frequency_hz = float(generator.uniform(-OFFSET_HZ, OFFSET_HZ))
            carrier = scenario.Carrier(AMPLITUDE, snr_db, frequency_hz, seed=seed * 1000 + trial)
            self.starts[trial] = FCCH_BEAT + float(generator.uniform(0.0, 2.0))
            self.planned[trial] = frequency_hz * 65536.0 / gmsk.SYMBOL_RATE + resolver.QUARTER_TURN
            carrier.fcch(self.starts[trial])
            in_phase[:, trial], quadrature[:, trial] = scenario.carrier_samples(carrier, TRIAL_BEATS)
        self.product = tone_detector.products(in_phase, quadrature)
        self.timing = tone_detector.timing_sums(self.product)

    def intervals(self, fast_num, qualify):
        level = tone_detector.fast(self.timing, self.product[2], fast_num)
        return [tone_detector.intervals(level[:, trial], self.product[0, :, trial], self.product[1, :, trial], qualify)
                for trial in range(self.trials)]

    def on_tone(self, trial, interval):
        start = self.starts[trial]
        return interval["rise"] < start + scheduler.FCCH_BEATS and interval["fall"] > start

    def error(self, trial, interval, delay):
        midpoint = interval["rise"] + (interval["fall"] - interval["rise"]) // 2
        return scenario.centre_error(self.starts[trial], midpoint - delay + scheduler.WINDOW_LEAD)


def traffic_product(seed):
    in_phase = np.zeros((TRAFFIC_BEATS, TRAFFIC_STREAMS), dtype=np.int64)
    quadrature = np.zeros((TRAFFIC_BEATS, TRAFFIC_STREAMS), dtype=np.int64)
    for stream in range(TRAFFIC_STREAMS):
        carrier = scenario.Carrier(AMPLITUDE, None, 0.0, seed=seed * 1000 + stream)
        in_phase[:, stream], quadrature[:, stream] = scenario.carrier_samples(carrier, TRAFFIC_BEATS)
    return tone_detector.products(in_phase, quadrature)


def timing_choice(trials):
    # every qualified interval on the tone, whatever the flag settings: a split gives two, a miss none
    print("timing: %d FCCHs at each SNR from %d to %d dB; delay = mean midpoint delay; worst = largest |centre "
          "error| with FAST_DELAY = round(delay); over = errors beyond %d beats; split or missed FCCHs at 5 dB "
          "and at %d dB and above" % (TIMING_TRIALS, SNRS[0], SNRS[-1], scenario.CENTRE_LIMIT, STRICT_SNR))
    print("  FAST_NUM QUALIFY   delay  worst  over  split@5  miss@5  split@8+  miss@8+")
    results = {}
    for fast_num in FAST_NUMS:
        for qualify in QUALIFIES:
            errors = []
            faults = {"split5": 0, "miss5": 0, "split": 0, "miss": 0}
            for snr_db in SNRS:
                suffix = "5" if snr_db < STRICT_SNR else ""
                for trial, found in enumerate(trials[snr_db].intervals(fast_num, qualify)):
                    tone = [interval for interval in found if trials[snr_db].on_tone(trial, interval)]
                    if len(tone) > 1:
                        faults["split" + suffix] += 1
                    elif not tone:
                        faults["miss" + suffix] += 1
                    else:
                        errors.append(trials[snr_db].error(trial, tone[0], 0))
            delay = -float(np.mean(errors))
            shifted = np.abs(np.array(errors) + round(delay))
            results[(fast_num, qualify)] = delay
            mark = "  (chosen)" if (fast_num, qualify) == (tone_detector.FAST_NUM, tone_detector.QUALIFY) else ""
            print("  %8d %7d %7.2f %6.1f %5d %8d %7d %9d %8d%s"
                  % (fast_num, qualify, delay, shifted.max(), np.sum(shifted > scenario.CENTRE_LIMIT),
                     faults["split5"], faults["miss5"], faults["split"], faults["miss"], mark))
    return results


def flag_rises(level, count):
    # the flag rises of every stream, from the runs of above found once per threshold
    return [list(run_starts[run_ends - run_starts >= count] + count - 1) for run_starts, run_ends in level]


def level_runs(level):
    return [tone_detector.runs(level[:, stream]) for stream in range(level.shape[1])]


def flag_study(shift, trials, traffic, traffic_intervals):
    # per setting: worst error, missed or wrong FCCHs at 8 dB and above and at 5 dB, and false candidates
    outcome = {(thr, count): {"worst": 0.0, "miss": 0, "miss5": 0, "over5": 0, "false": 0, "errors": {}}
               for thr in THRESHOLDS for count in COUNTS}
    for snr_db in SNRS:
        level_sums = tone_detector.detection_sums(trials[snr_db].product, shift)
        qualified = trials[snr_db].chosen
        for thr in THRESHOLDS:
            runs = level_runs(tone_detector.above(level_sums, thr, trials[snr_db].product[2]))
            for count in COUNTS:
                entry = outcome[(thr, count)]
                errors = []
                for trial, rises in enumerate(flag_rises(runs, count)):
                    presented = tone_detector.arm(rises, qualified[trial])
                    tone = [interval for interval in presented if trials[snr_db].on_tone(trial, interval)]
                    entry["false"] += len(presented) - len(tone)
                    if len(tone) != 1:
                        entry["miss" if snr_db >= STRICT_SNR else "miss5"] += 1
                        continue
                    error = trials[snr_db].error(trial, tone[0], scheduler.FAST_DELAY)
                    errors.append(error)
                    if snr_db >= STRICT_SNR:
                        entry["worst"] = max(entry["worst"], abs(error))
                    elif abs(error) > scenario.CENTRE_LIMIT:
                        entry["over5"] += 1
                entry["errors"][snr_db] = errors

    level_sums = tone_detector.detection_sums(traffic, shift)
    for thr in THRESHOLDS:
        runs = level_runs(tone_detector.above(level_sums, thr, traffic[2]))
        for count in COUNTS:
            for stream, rises in enumerate(flag_rises(runs, count)):
                presented = tone_detector.arm(rises, traffic_intervals[stream])
                outcome[(thr, count)]["false"] += len(presented)
    return outcome


def allowed(entry):
    return entry["false"] == 0 and entry["miss"] == 0 and entry["worst"] <= scenario.CENTRE_LIMIT


def largest_range(outcome):
    best = None
    for thr_low in THRESHOLDS:
        for thr_high in THRESHOLDS[thr_low - 1:]:
            for low in range(len(COUNTS)):
                for high in range(low, len(COUNTS)):
                    inside = all(allowed(outcome[(thr, COUNTS[c])])
                                 for thr in range(thr_low, thr_high + 1) for c in range(low, high + 1))
                    if not inside:
                        continue
                    area = (thr_high - thr_low + 1) * (high - low + 1)
                    if best is None or area > best[0]:
                        best = (area, thr_low, thr_high, COUNTS[low], COUNTS[high])
    return best


def print_flag_table(shift, outcome):
    print()
    print("shift %d (k = %d)  thr \\ count " % (shift, 4 + shift) + "".join("%5d" % c for c in COUNTS))
    for thr in THRESHOLDS:
        cells = []
        for count in COUNTS:
            entry = outcome[(thr, count)]
            if entry["false"]:
                cells.append("    f")
            elif entry["miss"]:
                cells.append("    m")
            elif entry["worst"] > scenario.CENTRE_LIMIT:
                cells.append("%4d*" % round(entry["worst"]))
            else:
                cells.append("%5d" % round(entry["worst"]))
        if any(cell.strip() not in ("m", "f") for cell in cells):
            print("%28d " % thr + "".join(cells))


def frequency_table(trials):
    print()
    print("coarse frequency error after the CORDIC (1/65536 turn per symbol) from the sums, %d FCCHs at each SNR, "
          "offsets within +-%d Hz; the bins reach +-128 units" % (TIMING_TRIALS, OFFSET_HZ))
    print("    SNR    mean     rms   worst  beyond 128")
    for snr_db in SNRS:
        errors = []
        for trial, found in enumerate(trials[snr_db].chosen):
            tone = [interval for interval in found if trials[snr_db].on_tone(trial, interval)]
            if len(tone) != 1:
                continue
            coarse = resolver.coarse_frequency(tone[0]["re"], tone[0]["im"])
            errors.append((coarse - trials[snr_db].planned[trial] + 32768) % 65536 - 32768)
        errors = np.array(errors)
        print("  %2d dB %7.1f %7.1f %7.1f %10.2f%%" % (snr_db, errors.mean(), np.sqrt(np.mean(errors ** 2)),
                                                     np.max(np.abs(errors)), 100.0 * np.mean(np.abs(errors) > 128)))


def quiet_stretch(kind, length, generator):
    # samples of a quiet channel: exact zeros, one LSB on every step-th beat, or rounded noise
    in_phase = np.zeros(length, dtype=np.int64)
    quadrature = np.zeros(length, dtype=np.int64)
    if kind == "zeros":
        return in_phase, quadrature
    if kind == "noise":
        return (np.round(generator.normal(0.0, QUIET_NOISE, length)).astype(np.int64),
                np.round(generator.normal(0.0, QUIET_NOISE, length)).astype(np.int64))
    beats = np.arange(0, length, kind)
    signs = generator.choice((-1, 1), len(beats))
    on_q = generator.integers(0, 2, len(beats)).astype(bool)
    in_phase[beats[~on_q]] = signs[~on_q]
    quadrature[beats[on_q]] = signs[on_q]
    return in_phase, quadrature


def quiet_after_fcch():
    # an FCCH followed by a quiet stretch: where the interval falls after the tone, whether the candidate comes
    # while the channel is still quiet, and the centre error of its window
    print()
    print("quiet channel after an FCCH: %d FCCHs of amplitude %.0f for each kind of quiet stretch of %d beats, DETECT "
          "shift %d thr %d count %d; fall = beats from the end of the tone to the fall beat; in quiet = candidates "
          "presented before the stretch ends" % ((QUIET_TRIALS, AMPLITUDE, QUIET_BEATS) + DETECT_RESET))
    print("  quiet stretch          fall mean  fall max  in quiet  centre error mean  worst")
    kinds = ["zeros"] + list(DITHER_STEPS) + ["noise"]
    for index, kind in enumerate(kinds):
        generator = np.random.default_rng(300 + index)
        falls = []
        errors = []
        in_quiet = 0
        for trial in range(QUIET_TRIALS):
            frequency_hz = float(generator.uniform(-OFFSET_HZ, OFFSET_HZ))
            carrier = scenario.Carrier(AMPLITUDE, None, frequency_hz, seed=5000 + 100 * index + trial)
            carrier.fcch(FCCH_BEAT)
            beats = FCCH_BEAT + scheduler.FCCH_BEATS + QUIET_BEATS + 400
            in_phase, quadrature = scenario.carrier_samples(carrier, beats)
            end = FCCH_BEAT + scheduler.FCCH_BEATS - 2
            in_phase[end:end + QUIET_BEATS], quadrature[end:end + QUIET_BEATS] = quiet_stretch(kind, QUIET_BEATS,
                                                                                             generator)
            found = tone_detector.candidates(in_phase[:, None], quadrature[:, None], *DETECT_RESET)
            tone = [entry for entry in found if entry["rise"] < end and entry["fall"] > FCCH_BEAT]
            if len(tone) != 1:
                continue
            falls.append(tone[0]["fall"] - end)
            in_quiet += tone[0]["end"] < end + QUIET_BEATS
            midpoint = tone[0]["rise"] + (tone[0]["fall"] - tone[0]["rise"]) // 2
            errors.append(scenario.centre_error(FCCH_BEAT, midpoint - scheduler.FAST_DELAY + scheduler.WINDOW_LEAD))
        label = "one LSB every %d beats" % kind if isinstance(kind, int) else {
            "zeros": "exact zeros", "noise": "noise %.2f LSB rms" % QUIET_NOISE}[kind]
        if not falls:
            print("  %-22s no candidate from the FCCH" % label)
            continue
        print("  %-22s %9.1f %9d %6d/%d %18.1f %6.1f" % (label, np.mean(falls), np.max(falls), in_quiet, QUIET_TRIALS,
                                                      np.mean(errors), np.max(np.abs(errors))))


def silence_in_traffic(corners):
    # traffic without an FCCH and a quiet stretch in it: flags raised in the stretch and candidates, at the
    # reset value of DETECT and at every corner of the allowed ranges
    print()
    print("quiet stretch in traffic: %d streams of traffic of amplitude %.0f without an FCCH, %d beats from beat %d "
          "quiet; flags raised in the stretch / candidates in the stream" % (SILENCE_STREAMS, AMPLITUDE,
                                                                         SILENCE_BEATS, SILENCE_START))
    kinds = ["zeros", 3, 8, "noise"]
    print("  shift  thr count" + "".join("%16s" % ("every %d" % kind if isinstance(kind, int) else kind)
                                         for kind in kinds))
    products = []
    for index, kind in enumerate(kinds):
        generator = np.random.default_rng(400 + index)
        in_phase = np.zeros((SILENCE_TOTAL, SILENCE_STREAMS), dtype=np.int64)
        quadrature = np.zeros((SILENCE_TOTAL, SILENCE_STREAMS), dtype=np.int64)
        for stream in range(SILENCE_STREAMS):
            carrier = scenario.Carrier(AMPLITUDE, None, 0.0, seed=7000 + stream)
            in_phase[:, stream], quadrature[:, stream] = scenario.carrier_samples(carrier, SILENCE_TOTAL)
            stop = SILENCE_START + SILENCE_BEATS
            in_phase[SILENCE_START:stop, stream], quadrature[SILENCE_START:stop, stream] = quiet_stretch(
                kind, SILENCE_BEATS, generator)
        products.append((in_phase, quadrature, tone_detector.products(in_phase, quadrature)))
    for shift, thr, count in [DETECT_RESET] + corners:
        cells = []
        for in_phase, quadrature, product in products:
            level = tone_detector.above(tone_detector.detection_sums(product, shift), thr, product[2])
            flags = sum(1 for stream in range(SILENCE_STREAMS) for rise in tone_detector.flag_rises(level[:, stream], count)
                        if SILENCE_START <= rise < SILENCE_START + SILENCE_BEATS)
            found = tone_detector.candidates(in_phase, quadrature, shift, thr, count)
            cells.append("%16s" % ("%d / %d" % (flags, len(found))))
        print("  %5d %4d %5d" % (shift, thr, count) + "".join(cells))


def main():
    trials = {snr_db: Trials(snr_db, 100 + index, TIMING_TRIALS) for index, snr_db in enumerate(SNRS)}
    delays = timing_choice(trials)
    delay = delays[(tone_detector.FAST_NUM, tone_detector.QUALIFY)]
    print("FAST_NUM %d, QUALIFY %d: measured delay %.2f beats, FAST_DELAY %d"
          % (tone_detector.FAST_NUM, tone_detector.QUALIFY, delay, scheduler.FAST_DELAY))
    if round(delay) != scheduler.FAST_DELAY:
        print("FAST_DELAY does not match the measured delay")
        return 1

    for snr_db in SNRS:
        trials[snr_db].chosen = trials[snr_db].intervals(tone_detector.FAST_NUM, tone_detector.QUALIFY)
    frequency_table(trials)

    traffic = traffic_product(900)
    fast_level = tone_detector.fast(tone_detector.timing_sums(traffic), traffic[2])
    traffic_intervals = [tone_detector.intervals(fast_level[:, stream], traffic[0, :, stream], traffic[1, :, stream])
                         for stream in range(TRAFFIC_STREAMS)]

    print()
    print("flag settings, %d FCCHs at each SNR: worst |centre error| in beats from %d to %d dB (limit %d, search +-32); "
          "f: a candidate away from an FCCH (%.2f million beats of traffic alone and the FCCH trials), "
          "m: an FCCH at %d dB or above without exactly one candidate, *: error over the limit"
          % (FLAG_TRIALS, STRICT_SNR, SNRS[-1], scenario.CENTRE_LIMIT, TRAFFIC_STREAMS * TRAFFIC_BEATS / 1e6,
             STRICT_SNR))
    flag_trials = {snr_db: Trials(snr_db, 200 + index, FLAG_TRIALS) for index, snr_db in enumerate(SNRS)}
    for snr_db in SNRS:
        flag_trials[snr_db].chosen = flag_trials[snr_db].intervals(tone_detector.FAST_NUM, tone_detector.QUALIFY)
    chosen = {}
    outcomes = {}
    for shift in range(4):
        outcomes[shift] = flag_study(shift, flag_trials, traffic, traffic_intervals)
        print_flag_table(shift, outcomes[shift])
        chosen[shift] = largest_range(outcomes[shift])

    print()
    print("allowed settings (largest rectangle of passing thr and count)")
    for shift in range(4):
        best = chosen[shift]
        if best is None:
            print("  shift %d: none" % shift)
        else:
            print("  shift %d: thr %d to %d, count %d to %d" % (shift, best[1], best[2], best[3], best[4]))

    print()
    print("corners of the allowed ranges: centre error min/max in beats per SNR; at 5 dB, FCCHs without exactly "
          "one candidate and candidates beyond %d beats, of %d" % (scenario.CENTRE_LIMIT, FLAG_TRIALS))
    print("  shift  thr count " + "".join("%10s" % ("%d dB" % snr_db) for snr_db in SNRS) + "  miss@5  over@5")
    for shift in range(4):
        best = chosen[shift]
        if best is None:
            continue
        for thr in (best[1], best[2]):
            for count in (best[3], best[4]):
                entry = outcomes[shift][(thr, count)]
                cells = []
                for snr_db in SNRS:
                    errors = entry["errors"][snr_db]
                    if errors:
                        cells.append("%10s" % ("%+d/%+d" % (round(min(errors)), round(max(errors)))))
                    else:
                        cells.append("%10s" % "none")
                print("  %5d %4d %5d " % (shift, thr, count) + "".join(cells) + "%8d%8d" % (entry["miss5"], entry["over5"]))

    quiet_after_fcch()
    corners = [(shift, thr, count) for shift in range(4) if chosen[shift] is not None
               for thr in chosen[shift][1:3] for count in chosen[shift][3:5]]
    silence_in_traffic(corners)
    return 0


if __name__ == "__main__":
    sys.exit(main())
