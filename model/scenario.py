import math
import os

import numpy as np

import gmsk
import resolver
import sch_code
import scheduler
import tone_detector

ARFCNS = 8
FRAME_BEATS = 2500
LEAD_SYMBOLS = 12
REGISTER_ENABLE = 0x01
REGISTER_DETECT = 0x02
END_MARK = "FFFFFFFFFFFF"
RESOLVE_SWEEP = (150, 200, 250, 300, 350, 400, 450)
DONE_SWEEP = (1, 24)
CANDIDATE_GAP = 64
RESTART_SWEEP = (64, 256)
BIT_ERROR_LIMIT = 6
PLACEMENT_ATTEMPTS = 12
SEARCH_CENTRE = 32
CENTRE_LIMIT = 24

CHECK_CANDIDATES = 1
CHECK_DEFERRALS = 2
CHECK_CELLS = 4
CHECK_PARITY = 8
CHECK_HYPOTHESIS = 16
CHECK_ORDER = 32


class Carrier:

    def __init__(self, amplitude, snr_db, frequency_hz=0.0, seed=0):
        self.amplitude = amplitude
        self.snr_db = snr_db
        self.frequency_hz = frequency_hz
        self.seed = seed
        self.bursts = []

    def fcch(self, beat, bsic=None, frame=None, hypothesis=None, corrupt_parity=False):
        # beat: where the FCCH's first symbol instant falls; its SCH follows one frame later
        # unless a hypothesis is given, which places the SCH relative to the predicted window
        burst = {
            "beat": float(beat),
            "bsic": bsic,
            "frame": frame,
            "hypothesis": hypothesis,
            "corrupt_parity": corrupt_parity,
            "sch_beat": float(beat) + FRAME_BEATS if bsic is not None else None,
        }
        self.bursts.append(burst)
        return burst


class Case:

    def __init__(self, name, beats, shift, thr, count, enable=0xFF, seed=1):
        self.name = name
        self.beats = beats
        self.shift = shift
        self.thr = thr
        self.count = count
        self.enable = enable
        self.seed = seed
        self.carriers = [Carrier(0.0, None, seed=seed * 100 + a) for a in range(ARFCNS)]
        self.reset_beat = None
        self.deferred_at_reset = True
        self.compare_hypothesis = False
        self.ordered = True
        self.mutations = []
        self.allow_deferrals = False
        self.checks = []

    def carrier(self, arfcn, amplitude, snr_db, frequency_hz=0.0):
        carrier = Carrier(amplitude, snr_db, frequency_hz, seed=self.seed * 100 + arfcn)
        self.carriers[arfcn] = carrier
        return carrier

    def detect_word(self):
        return self.shift | (self.thr << 4) | (self.count << 8)


def symbol_plan(carrier, last_time):
    # traffic bits come from a pool indexed by symbol time, and each gap is filled from both ends
    # with its fraction of a symbol in the middle, so moving one burst leaves the traffic around
    # the other bursts unchanged
    slots = int(math.ceil(last_time)) + LEAD_SYMBOLS + 16
    pool = np.random.default_rng(carrier.seed).integers(0, 2, slots)
    placed = []
    for burst in carrier.bursts:
        placed.append((burst["beat"] / 2.0 - 1.0, sch_code.FCCH_BITS))
        if burst["sch_beat"] is not None:
            bits = sch_code.sch_burst(burst["bsic"], burst["frame"], burst["corrupt_parity"])
            placed.append((burst["sch_beat"] / 2.0 - 1.0, bits))
    placed.sort(key=lambda entry: entry[0])

    starts = []
    bits = []
    time = -float(LEAD_SYMBOLS)

    def traffic(first, length):
        times = first + np.arange(length)
        slot = np.floor(times + LEAD_SYMBOLS + 1e-6).astype(np.int64)
        starts.append(times)
        bits.append(pool[slot])

    for start, burst_bits in placed:
        gap = start - time
        if gap < 0:
            raise ValueError("bursts overlap at symbol %.2f" % start)
        after = int(math.floor(gap / 2.0))
        before = int(math.floor(gap - after + 1e-9))
        traffic(time, after)
        traffic(start - before, before)
        starts.append(start + np.arange(sch_code.BURST_LENGTH))
        bits.append(burst_bits)
        time = start + sch_code.BURST_LENGTH
    traffic(time, int(math.ceil(last_time - time)) + 8)
    return np.concatenate(starts), np.concatenate(bits).astype(np.int64)


def carrier_samples(carrier, beats):
    if carrier.amplitude == 0.0:
        return np.zeros(beats, dtype=np.int64), np.zeros(beats, dtype=np.int64)
    sample_times = np.arange(beats) / 2.0
    starts, bits = symbol_plan(carrier, sample_times[-1])
    generator = np.random.default_rng(carrier.seed + 7919)
    start_phase = generator.uniform(0.0, 2.0 * math.pi)
    phase = gmsk.phase(starts, gmsk.differential_signs(bits), sample_times)
    samples = gmsk.channel(phase, sample_times, carrier.amplitude, carrier.frequency_hz,
                           carrier.snr_db, start_phase, generator)
    return gmsk.quantize(samples)


def build_stream(case):
    in_phase = np.zeros((case.beats, ARFCNS), dtype=np.int64)
    quadrature = np.zeros((case.beats, ARFCNS), dtype=np.int64)
    for arfcn, carrier in enumerate(case.carriers):
        in_phase[:, arfcn], quadrature[:, arfcn] = carrier_samples(carrier, case.beats)
    return in_phase, quadrature


def detect(case, in_phase, quadrature, first_beat=0, last_beat=None):
    # detectors run from first_beat with cleared state; beats are counted from first_beat
    last_beat = case.beats if last_beat is None else last_beat
    enabled = [a for a in range(ARFCNS) if case.enable >> a & 1]
    found = tone_detector.candidates(in_phase[first_beat:last_beat, enabled],
                                     quadrature[first_beat:last_beat, enabled],
                                     case.shift, case.thr, case.count)
    for entry in found:
        entry["arfcn"] = enabled[entry.pop("stream")]
        entry["window"] = scheduler.window_start(entry["rise"], entry["fall"])
        entry["coarse"] = resolver.coarse_frequency(entry["re"], entry["im"])
    return found


def centre_error(burst_beat, window):
    # beats from the window start to the SCH burst start, less the centre of the search
    return burst_beat + FRAME_BEATS - window - SEARCH_CENTRE


def match_bursts(case, found, first_beat):
    for entry in found:
        entry["burst"] = None
        for burst in case.carriers[entry["arfcn"]].bursts:
            start = burst["beat"] - first_beat
            if entry["rise"] < start + scheduler.FCCH_BEATS and entry["fall"] > start:
                entry["burst"] = burst
        if entry["burst"] is None:
            raise ValueError("%s: candidate on ARFCN %d at beats %d to %d matches no FCCH"
                             % (case.name, entry["arfcn"], entry["rise"], entry["fall"]))
        error = centre_error(entry["burst"]["beat"] - first_beat, entry["window"])
        if abs(error) > CENTRE_LIMIT:
            raise ValueError("%s: candidate on ARFCN %d at beats %d to %d has a centre error of %.1f beats"
                             % (case.name, entry["arfcn"], entry["rise"], entry["fall"], error))

    for arfcn in range(ARFCNS):
        own = [entry for entry in found if entry["arfcn"] == arfcn]
        for earlier, later in zip(own, own[1:]):
            if later["rise"] - earlier["fall"] < CANDIDATE_GAP:
                raise ValueError("%s: flags on ARFCN %d at beats %d and %d are too close"
                                 % (case.name, arfcn, earlier["fall"], later["rise"]))


def place_hypotheses(case, found, first_beat):
    moved = False
    for entry in found:
        burst = entry["burst"]
        if burst["hypothesis"] is None:
            continue
        target = first_beat + entry["window"] + burst["hypothesis"]
        if burst["sch_beat"] != target:
            burst["sch_beat"] = float(target)
            moved = True
    return moved


def schedule(found, last_beat, **options):
    arrivals = [(entry["end"] + 1, entry["arfcn"], entry["window"], index) for index, entry in enumerate(found)]
    return scheduler.RingSchedule(**options).run(arrivals, last_beat)


def outcome(result):
    return [(kind, beat, arfcn) for kind, beat, arfcn, _ in result["events"]]


def resolve_captures(case, found, result, in_phase, quadrature, first_beat):
    cells = []
    parity_failures = 0
    checks = []
    for capture in result["captures"]:
        entry = found[capture["tag"]]
        arfcn = capture["arfcn"]
        start = first_beat + capture["opened"]
        if start + scheduler.WINDOW_BEATS > case.beats:
            raise ValueError("%s: window of ARFCN %d at beat %d runs past the stream" % (case.name, arfcn, start))
        window = (in_phase[start:start + scheduler.WINDOW_BEATS, arfcn]
                  + 1j * quadrature[start:start + scheduler.WINDOW_BEATS, arfcn])
        decoded = resolver.resolve(window, entry["coarse"])
        planned = case.carriers[arfcn].frequency_hz * 65536.0 / gmsk.SYMBOL_RATE + resolver.QUARTER_TURN
        decoded["coarse_error"] = int(round(entry["coarse"] - planned))
        burst = entry["burst"]
        placed = burst["sch_beat"] - start
        if burst["corrupt_parity"]:
            if decoded["parity_ok"]:
                raise ValueError("%s: corrupted SCH on ARFCN %d passed parity" % (case.name, arfcn))
            parity_failures += 1
            checks.append("ARFCN %d window %d: parity failure as planned" % (arfcn, capture["opened"]))
            continue
        if not decoded["parity_ok"] or decoded["bsic"] != burst["bsic"] or decoded["frame"] != burst["frame"]:
            raise ValueError("%s: ARFCN %d window %d decoded %s, placed h %.2f, planned BSIC %d FN %d"
                             % (case.name, arfcn, capture["opened"], decoded, placed, burst["bsic"], burst["frame"]))
        worst = 0
        for other in decoded["close"]:
            if not other["parity_ok"] or other["bsic"] != burst["bsic"] or other["frame"] != burst["frame"]:
                raise ValueError("%s: ARFCN %d window %d fails to decode at h %d bin %d"
                                 % (case.name, arfcn, capture["opened"], other["h"], other["bin"]))
            worst = max(worst, other["bit_errors"])
        if worst > BIT_ERROR_LIMIT:
            raise ValueError("%s: ARFCN %d window %d decodes with %d coded bit errors, too close to failing"
                             % (case.name, arfcn, capture["opened"], worst))
        decoded["worst_bit_errors"] = worst
        if abs(decoded["h"] - placed) > 1.0:
            raise ValueError("%s: ARFCN %d peak h %d against placed %.2f" % (case.name, arfcn, decoded["h"], placed))
        if case.compare_hypothesis and any(other["h"] != placed for other in decoded["close"]):
            raise ValueError("%s: ARFCN %d peak h is not %.2f everywhere near the peak" % (case.name, arfcn, placed))
        record = (arfcn << 45) | (decoded["bsic"] << 39) | (decoded["frame"] << 17) | (decoded["h"] << 3)
        cells.append(record)
        checks.append("ARFCN %d window %5d: BSIC %2d FN %7d h %2d (placed %4.1f) bin %d, "
                      "coarse frequency error %+d units, at most %d coded bit errors over the bins"
                      % (arfcn, capture["opened"], decoded["bsic"], decoded["frame"], decoded["h"], placed,
                         decoded["bin"], decoded["coarse_error"], decoded["worst_bit_errors"]))
    return cells, parity_failures, checks


def evaluate(case):
    first_beat = 0 if case.reset_beat is None else case.reset_beat
    for attempt in range(PLACEMENT_ATTEMPTS):
        in_phase, quadrature = build_stream(case)
        found = detect(case, in_phase, quadrature, first_beat)
        match_bursts(case, found, first_beat)
        if not place_hypotheses(case, found, first_beat):
            break
    else:
        raise ValueError("%s: SCH placement did not settle" % case.name)

    last_beat = case.beats - first_beat
    result = schedule(found, last_beat)
    checks = []
    if case.reset_beat is not None:
        checks += check_reset(case, in_phase, quadrature, found, result)

    baseline = None
    for resolve_beats in RESOLVE_SWEEP:
        for done_beats in DONE_SWEEP:
            trial = outcome(schedule(found, last_beat, resolve_beats=resolve_beats, done_beats=done_beats))
            if baseline is None:
                baseline = trial
            elif trial != baseline:
                raise ValueError("%s: ring outcome depends on the resolution time (%d beats)"
                                 % (case.name, resolve_beats))

    for mutation in case.mutations:
        if outcome(schedule(found, last_beat, **mutation)) == outcome(result):
            raise ValueError("%s: the case does not tell %s from the ring rule" % (case.name, mutation))

    replaced = [event for event in result["events"] if event[0] == "replaced"]
    if replaced:
        raise ValueError("%s: a candidate on ARFCN %d replaced a booking at beat %d"
                         % (case.name, replaced[0][2], replaced[0][1]))

    if result["deferrals"] and not case.allow_deferrals:
        raise ValueError("%s: unplanned deferrals" % case.name)

    cells, parity_failures, decoded = resolve_captures(case, found, result, in_phase, quadrature, first_beat)
    checks += decoded

    result["found"] = found
    for check in case.checks:
        checks.append(check(result, cells))

    windows = [capture["opened"] for capture in result["captures"]]
    ordered = case.ordered and len(set(windows)) == len(windows)
    mask = CHECK_CANDIDATES | CHECK_DEFERRALS | CHECK_CELLS | CHECK_PARITY
    if case.compare_hypothesis:
        mask |= CHECK_HYPOTHESIS
    if ordered:
        mask |= CHECK_ORDER

    return {
        "in_phase": in_phase,
        "quadrature": quadrature,
        "found": found,
        "schedule": result,
        "cells": cells,
        "summary": [case.beats, len(found), result["deferrals"], len(cells), parity_failures, mask],
        "checks": checks,
    }


def check_reset(case, in_phase, quadrature, found, result):
    # the detectors restart when the testbench has written the setup again, so the outcome must
    # not depend on that moment; the bookings left before the reset must change the outcome
    before = detect(case, in_phase, quadrature, 0, case.reset_beat)
    match_bursts(case, before, 0)
    left = schedule(before, case.reset_beat - 1)["bookings"]
    waiting = sorted(arfcn for arfcn, booking in left.items() if booking["waiting"])
    if case.deferred_at_reset and not waiting:
        raise ValueError("%s: no deferred booking at the reset" % case.name)
    if not case.deferred_at_reset and waiting:
        raise ValueError("%s: ARFCN %s deferred at the reset" % (case.name, waiting))

    last_beat = case.beats - case.reset_beat
    plain = [(kind, arfcn) for kind, _, arfcn in outcome(result)]
    for delay in RESTART_SWEEP:
        later = detect(case, in_phase, quadrature, case.reset_beat + delay)
        for entry in later:
            for key in ("rise", "fall", "end", "window"):
                entry[key] += delay
        if [entry["arfcn"] for entry in later] != [entry["arfcn"] for entry in found]:
            raise ValueError("%s: candidates change when the detectors restart %d beats late" % (case.name, delay))
        shifted = [(kind, arfcn) for kind, _, arfcn in outcome(schedule(later, last_beat))]
        if shifted != plain:
            raise ValueError("%s: the outcome changes when the detectors restart %d beats late" % (case.name, delay))

    if not case.deferred_at_reset:
        return ["reset at stream line %d with no booking deferred; the outcome after it does not depend on the "
                "restart of the detectors" % case.reset_beat]

    arrivals = [(entry["end"] + 1, entry["arfcn"], entry["window"], index) for index, entry in enumerate(found)]
    stale = scheduler.RingSchedule().run(arrivals, last_beat, bookings=left)
    if outcome(stale) == outcome(result):
        raise ValueError("%s: bookings kept over the reset would not change the outcome" % case.name)
    return ["reset at stream line %d with ARFCN %s deferred; kept bookings would give %d cells and %d deferrals"
            % (case.reset_beat, ",".join(str(a) for a in waiting), len(stale["captures"]), stale["deferrals"])]


def stream_lines(in_phase, quadrature):
    words = ((quadrature & 0xFF) << 8) | (in_phase & 0xFF)
    return ["".join("%04X" % value for value in row[::-1]) for row in words.tolist()]


def write_case(case, evaluation, directory):
    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)

    with open(os.path.join(path, "stream.hex"), "w") as handle:
        handle.write("\n".join(stream_lines(evaluation["in_phase"], evaluation["quadrature"])) + "\n")

    with open(os.path.join(path, "setup.hex"), "w") as handle:
        handle.write("%04X%08X\n" % (REGISTER_DETECT, case.detect_word()))
        handle.write("%04X%08X\n" % (REGISTER_ENABLE, case.enable))
        handle.write(END_MARK + "\n")

    with open(os.path.join(path, "expect.hex"), "w") as handle:
        for record in evaluation["cells"]:
            handle.write("%012X\n" % record)
        handle.write(END_MARK + "\n")

    # candidate log entries in the order of their presentation, frame bits 0 (the testbench checks them)
    with open(os.path.join(path, "cand.hex"), "w") as handle:
        for entry in evaluation["found"]:
            centre = scheduler.centre_beat(entry["rise"], entry["fall"])
            handle.write("%012X\n" % ((entry["arfcn"] << 45) | (entry["coarse"] << 29) | (centre << 13)))
        handle.write(END_MARK + "\n")

    with open(os.path.join(path, "case.hex"), "w") as handle:
        for value in evaluation["summary"]:
            handle.write("%08X\n" % value)

    reset_path = os.path.join(path, "reset.hex")
    if case.reset_beat is not None:
        with open(reset_path, "w") as handle:
            handle.write("%08X\n" % case.reset_beat)
    elif os.path.exists(reset_path):
        os.remove(reset_path)
