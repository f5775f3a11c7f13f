import argparse
import os
import sys

import numpy as np

import resolver
import scenario
import sch_code
import scheduler
import tone_detector

HYPERFRAME = 2715648
STRONG = (90.0, 30.0)
MEDIUM = (45.0, 15.0)
WEAK = (40.0, 8.0)
DETECT = (1, 8, 128)
SPACING = 450
OFFSET_SPACING = 800
STAGGER = 40
PERIOD = 3800
SEVENTH_DELAY = 1400
WINDOW_AFTER_FCCH = 2470
WINDOW_END = WINDOW_AFTER_FCCH + 512 + 96
TIMEOUT_MARGIN = 500
RESET_QUIET = 1500
ROUND_GAP = 4000
CLOSE_STEP = 1
CLOSE_BUSY = 3
CANCEL_ROUND = 4600
CANCEL_WRITES = ((4000, 0xBE), (4200, 0xFF), (7350, 0xFD))
RESTART_SPACING = 560
RESTART_LATE = 1400
RESTART_CLEAN = 3800
EARLY_CUT = (60, 76)
LATE_CUT = (16, 96)
WRITE_MARGIN = 16
TAKE_BEATS = 40
WRITE_END = "F" * 24

# odd hypotheses over every pass at 24 lanes, lane 5 in each
PLACED = (5, 29, 53, 17, 41, 63, 9, 33)

# amplitudes whose peak pairs need 3 to 6 right shifts to fit 8 bits
RESTART_AMPLITUDES = (80.0, 40.0, 20.0, 20.0, 80.0, 40.0, 20.0, 40.0)
CHECK_TIMING = 64
TIMING_MARGIN = 8

# a tone of a quarter turn per symbol on the points of the 8-bit circle of radius 90, which ends by turning
# back for 8 samples, and a zero-sum pattern: 11 samples of the tone, one zero, 8 samples turning back, the
# last moved so that both sums end at zero
CIRCLE = ((90, 0), (64, 64), (0, 90), (-64, 64), (-90, 0), (-64, -64), (0, -90), (64, -64))
ZERO_RISE = 11
ZERO_FALL = 8
ZERO_PIVOT = (0, 90)
ZERO_LAST = (64, 64)
ZERO_ARFCN = 2
TONE_ARFCN = 5
ZERO_START = 200
TONE_START = 400
ZERO_DETECT = (0, 1, 1)
CANDIDATE_UNPREDICTED = 1

# corners of the allowed detector settings: shift, thr at both ends, count at both ends
ALLOWED = ((0, 5, 10, 96, 255), (3, 6, 8, 64, 128))

# field-order example of 3GPP TS 44.018 section 10.5.2.34: only d0 and d1 are set on air
EXAMPLE_BSIC = 0
EXAMPLE_FIELDS = (1536, 0, 0)

# a tone of 16 FCCH bursts back to back (2,368 zero bits), whose window start has passed when it is booked
LATE_ARFCN = 2
LATE_START = 100
LATE_BURSTS = 16
LATE_AMPLITUDE = 60.0
LATE_FREQUENCY = -300.0
LATE_BSIC = 60
LATE_FRAME = 171707
LATE_SCH_DELAY = 25
LATE_TAIL = 700
LATE_OPENING = 128

# exact zeros after the FCCH of each ARFCN, and the beats after the burst by which its candidate must be booked
SILENCE_BEATS = (600, 885, 2100)
SILENCE_AMPLITUDE = 60.0
SILENCE_BOOKED = 16
SILENCE_SPREAD = 6

# quiet stretches after the FCCH of each ARFCN, with one LSB every few beats
QUIET_BEATS = (2100, 600, 1650, 900, 1900, 1200)
QUIET_STEPS = (3, 8, 5, 4, 7, 6)
QUIET_LSBS = ((1, 0), (0, -1), (-1, 0), (0, 1))
QUIET_FALL = 160

# traffic without an FCCH, silenced on every ARFCN at once
TRAFFIC_QUIET_START = 2500
TRAFFIC_QUIET_BEATS = 1000
TRAFFIC_AFTER = 2200
FLOOR_FLAGS = 3
FLOOR_CANDIDATES = 2

# the lowest allowed corner, where a run of the flag can reach its count in the silence before both sums leak to 0
LOW_DETECT = (0, 5, 96)

# tones strong enough that im_sum leaves 22 bits signed while re_sum stays inside them, so that the scheduler
# must shift both sums before the CORDIC; a sum of 256 products passes 2^21 above an amplitude of about 90.5
STRONG_AMPLITUDES = (95.0, 127.0, 100.0, 120.0, 105.0, 115.0, 110.0, 125.0)


def first_frame(generator):
    return 51 * int(generator.integers(0, HYPERFRAME // 51)) + 1 + 10 * int(generator.integers(0, 5))


def next_frame(frame):
    step = 10 if frame % 51 < 41 else 11
    return (frame + step) % HYPERFRAME


class Cells:
    # BSIC and frame number of each ARFCN's next SCH

    def __init__(self, generator):
        self.bsic = [int(generator.integers(0, 64)) for _ in range(scenario.ARFCNS)]
        self.frame = [first_frame(generator) for _ in range(scenario.ARFCNS)]

    def add(self, carrier, arfcn, beat, **options):
        carrier.fcch(beat, bsic=self.bsic[arfcn], frame=self.frame[arfcn], **options)
        self.frame[arfcn] = next_frame(self.frame[arfcn])

    def example(self, carrier, beat):
        carrier.fcch(beat, bsic=EXAMPLE_BSIC, frame=sch_code.frame_number(*EXAMPLE_FIELDS))


def workload():
    case = scenario.Case("workload", 13700, *DETECT, seed=11)
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    for arfcn in range(scenario.ARFCNS):
        amplitude, snr_db = STRONG if arfcn % 2 == 0 else MEDIUM
        carrier = case.carrier(arfcn, amplitude, snr_db, float(generator.uniform(-3000.0, 3000.0)))
        for round_index in range(3):
            slot = round_index * scenario.ARFCNS + arfcn
            beat = 150 + slot * SPACING + float(generator.uniform(0.0, 2.0))
            if slot == 4:
                cells.example(carrier, beat)
            else:
                cells.add(carrier, arfcn, beat, corrupt_parity=(slot == 13))
    case.checks = [field_order]
    return case


def field_order(result, records):
    frame = sch_code.frame_number(*EXAMPLE_FIELDS)
    information = sch_code.information_bits(EXAMPLE_BSIC, frame)
    if list(np.flatnonzero(information)) != [0, 1]:
        raise ValueError("field order: the example sets bits %s, not d0 and d1" % list(np.flatnonzero(information)))
    decoded = [record for record in records if (record >> 39) & 63 == EXAMPLE_BSIC and (record >> 17) & 0x3FFFFF == frame]
    if len(decoded) != 1:
        raise ValueError("field order: the example cell was decoded %d times" % len(decoded))
    fields = sch_code.frame_fields((decoded[0] >> 17) & 0x3FFFFF)
    if fields != EXAMPLE_FIELDS:
        raise ValueError("field order: the example cell decodes to T1, T2, T3' = %s" % (fields,))
    return "BSIC 0, T1 1536, T2 0, T3' 0 (on air d0 = d1 = 1, the rest 0) decoded as FN %d" % frame


def hypotheses():
    slots = 64
    case = scenario.Case("hypotheses", 150 + (slots - 1) * SPACING + WINDOW_END, *DETECT, seed=16)
    case.compare_hypothesis = True
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    order = generator.permutation(slots)
    carriers = [case.carrier(arfcn, 80.0, 30.0, float(generator.uniform(-1000.0, 1000.0)))
                for arfcn in range(scenario.ARFCNS)]
    for slot in range(slots):
        arfcn = slot % scenario.ARFCNS
        cells.add(carriers[arfcn], arfcn, 150 + slot * SPACING, hypothesis=int(order[slot]))
    case.checks = [every_hypothesis]
    return case


def every_hypothesis(result, records):
    found = sorted((record >> 3) & 63 for record in records)
    if found != list(range(64)):
        raise ValueError("hypotheses: the records do not cover every h once")
    return "every h from 0 to 63 decoded once"


def offset():
    placements = (31, 63, 30, 62, 63, 31, 62, 30)
    frequencies = (3000.0, -3000.0, 2950.0, -2950.0)
    case = scenario.Case("offset", 150 + 7 * OFFSET_SPACING + WINDOW_END, *DETECT, enable=0x0F, seed=13)
    case.compare_hypothesis = True
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    for arfcn in range(scenario.ARFCNS):
        if arfcn < 4:
            carrier = case.carrier(arfcn, 80.0, 30.0, frequencies[arfcn])
            for round_index in range(2):
                slot = round_index * 4 + arfcn
                cells.add(carrier, arfcn, 150 + slot * OFFSET_SPACING, hypothesis=placements[slot])
        else:
            carrier = case.carrier(arfcn, 80.0, 30.0, 0.0)
            cells.add(carrier, arfcn, 150 + (arfcn - 4) * SPACING)
    return case


def settings(name, shift, thr, count, seed):
    case = scenario.Case(name, 150 + 7 * SPACING + WINDOW_END, shift, thr, count, seed=seed)
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    for arfcn in range(scenario.ARFCNS):
        amplitude, snr_db = STRONG if arfcn % 2 == 0 else WEAK
        carrier = case.carrier(arfcn, amplitude, snr_db, float(generator.uniform(-2000.0, 2000.0)))
        cells.add(carrier, arfcn, 150 + arfcn * SPACING + float(generator.uniform(0.0, 2.0)))
    return case


def settings_cases():
    built = {}
    for shift, thr_low, thr_high, count_low, count_high in ALLOWED:
        for level, thr, count in (("low", thr_low, count_low), ("high", thr_high, count_high)):
            name = "settings_shift%d_%s" % (shift, level)
            seed = 20 + 2 * shift + (level == "high")
            built[name] = (lambda name=name, shift=shift, thr=thr, count=count, seed=seed:
                           settings(name, shift, thr, count, seed))
    return built


def deferred_arfcns(case):
    in_phase, quadrature = scenario.build_stream(case)
    found = scenario.detect(case, in_phase, quadrature)
    scenario.match_bursts(case, found, 0)
    result = scenario.schedule(found, case.beats)
    waiting = sorted(arfcn for arfcn, booking in result["bookings"].items() if booking["waiting"])
    deadlines = {arfcn: result["bookings"][arfcn]["deadline"] for arfcn in waiting}
    return waiting, deadlines


def aligned():
    # two aligned rounds on all eight ARFCNs, then one FCCH for the first ARFCN still deferred; the
    # other deferred ARFCN stays silent until its deferral times out; after that, six fresh aligned
    # cells and a seventh whose window opens after theirs
    case = scenario.Case("aligned", 200 + 2 * PERIOD + WINDOW_END, *DETECT, seed=14)
    case.allow_deferrals = True
    case.compare_hypothesis = True
    case.mutations = [{"reserve_rings": False}, {"deferral_timeout": False}]
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    carriers = []
    for arfcn in range(scenario.ARFCNS):
        amplitude, snr_db = STRONG if arfcn < 6 else MEDIUM
        carriers.append(case.carrier(arfcn, amplitude, snr_db, float(generator.uniform(-1500.0, 1500.0))))
    for round_index in range(2):
        for arfcn in range(scenario.ARFCNS):
            cells.add(carriers[arfcn], arfcn, 200 + round_index * PERIOD + STAGGER * arfcn)

    waiting, _ = deferred_arfcns(case)
    if len(waiting) != 2:
        raise ValueError("aligned: %d ARFCNs deferred after two rounds" % len(waiting))
    revisited, silent = waiting
    third = 200 + 2 * PERIOD + STAGGER * revisited
    cells.add(carriers[revisited], revisited, third)
    case.beats = third + WINDOW_END

    waiting, deadlines = deferred_arfcns(case)
    if waiting != [silent]:
        raise ValueError("aligned: ARFCNs %s deferred after the third round" % waiting)
    final = deadlines[silent] + TIMEOUT_MARGIN - WINDOW_AFTER_FCCH
    fresh = [arfcn for arfcn in range(scenario.ARFCNS) if arfcn not in (revisited, silent)]
    for position, arfcn in enumerate(fresh):
        cells.add(carriers[arfcn], arfcn, final + STAGGER * position)
    cells.add(carriers[revisited], revisited, final + SEVENTH_DELAY)
    case.beats = final + SEVENTH_DELAY + WINDOW_END

    def rotation(result, records):
        second_round_end = 200 + PERIOD + STAGGER * scenario.ARFCNS + WINDOW_END
        early = {capture["arfcn"] for capture in result["captures"] if capture["opened"] < second_round_end}
        late = [event for event in result["events"] if event[1] > final and event[0] != "timeout"]
        timeouts = [event[2] for event in result["events"] if event[0] == "timeout"]
        if early != set(range(scenario.ARFCNS)) or timeouts != [silent]:
            raise ValueError("aligned: ARFCNs %s captured in two rounds, timeouts %s" % (sorted(early), timeouts))
        if [event[0] for event in late] != ["capture"] * 7:
            raise ValueError("aligned: the cells after the timeout were not all captured")
        return ("every ARFCN captured within two rounds; ARFCN %d timed out; six fresh cells and a seventh "
                "on ARFCN %d captured after it" % (silent, revisited))

    case.checks = [rotation]
    return case


def deferred_reset():
    # seven aligned cells before the reset leave one deferred; after it, six fresh aligned cells
    # must all take a ring
    case = scenario.Case("deferred_reset", 0, *DETECT, seed=15)
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    carriers = []
    for arfcn in range(scenario.ARFCNS):
        carriers.append(case.carrier(arfcn, 90.0, 30.0, float(generator.uniform(-1500.0, 1500.0))))
    for arfcn in range(7):
        cells.add(carriers[arfcn], arfcn, 200 + STAGGER * arfcn)
    case.beats = 200 + STAGGER * 7 + WINDOW_END
    waiting, _ = deferred_arfcns(case)
    if len(waiting) != 1:
        raise ValueError("deferred_reset: %d ARFCNs deferred before the reset" % len(waiting))

    case.reset_beat = 200 + STAGGER * 6 + WINDOW_AFTER_FCCH + 300
    restart = case.reset_beat + RESET_QUIET
    fresh = [arfcn for arfcn in range(scenario.ARFCNS) if arfcn not in waiting][:6]
    for position, arfcn in enumerate(fresh):
        cells.add(carriers[arfcn], arfcn, restart + STAGGER * position)
    case.beats = restart + STAGGER * 5 + WINDOW_END
    return case


def resolve_reset():
    # two cells before the reset: the first one's job runs and the second one captures when the stream
    # stops, and the testbench pulses core_rst_n at a different moment of that job in each trial; after
    # the reset, three fresh cells with placed hypotheses must decode as from a clean start
    case = scenario.Case("resolve_reset", 0, *DETECT, seed=17)
    case.deferred_at_reset = False
    case.compare_hypothesis = True
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    carriers = []
    for arfcn in range(scenario.ARFCNS):
        carriers.append(case.carrier(arfcn, 80.0, 30.0, float(generator.uniform(-1500.0, 1500.0))))
    for position, arfcn in enumerate((0, 1)):
        cells.add(carriers[arfcn], arfcn, 200 + STAGGER * position)
    case.beats = 200 + STAGGER + WINDOW_END
    in_phase, quadrature = scenario.build_stream(case)
    found = scenario.detect(case, in_phase, quadrature)
    scenario.match_bursts(case, found, 0)
    first_window = min(entry["window"] for entry in found if entry["arfcn"] == 0)

    case.reset_beat = first_window + 512
    restart = case.reset_beat + RESET_QUIET
    for position, (arfcn, hypothesis) in enumerate(((2, 5), (3, 29), (4, 53))):
        cells.add(carriers[arfcn], arfcn, restart + STAGGER * position, hypothesis=hypothesis)
    case.beats = restart + STAGGER * 2 + WINDOW_END
    return case


def close_fcch():
    # two rounds of FCCHs on all eight ARFCNs a beat apart, the second in the reverse order, so
    # that every detector has a candidate waiting while the scheduler serves another ARFCN's
    case = scenario.Case("candidates_close", 0, *DETECT, seed=23)
    case.allow_deferrals = True
    case.compare_hypothesis = True
    case.timed = False
    case.patterns = {}
    case.writes = []
    case.plan = None
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    carriers = [case.carrier(arfcn, 80.0, 30.0, float(generator.uniform(-1500.0, 1500.0)))
                for arfcn in range(scenario.ARFCNS)]
    for round_index, order in enumerate((range(scenario.ARFCNS), range(scenario.ARFCNS - 1, -1, -1))):
        for position, arfcn in enumerate(order):
            cells.add(carriers[arfcn], arfcn, 200 + round_index * ROUND_GAP + position * CLOSE_STEP,
                      hypothesis=PLACED[(arfcn + round_index) % len(PLACED)])
    case.beats = 200 + ROUND_GAP + scenario.ARFCNS * CLOSE_STEP + WINDOW_END

    def waiting(result, records):
        # the scheduler takes about 30 core cycles for a candidate, so it is busy for 3 beats at least
        found = sorted(result["found"], key=lambda entry: entry["end"])
        served_late = set()
        for entry in found:
            busy = None
            for other in found:
                if other["end"] < entry["end"]:
                    start = other["end"] if busy is None else max(busy, other["end"])
                    busy = start + CLOSE_BUSY
            if busy is not None and busy > entry["end"]:
                served_late.add(entry["arfcn"])
        if served_late != set(range(scenario.ARFCNS)):
            raise ValueError("candidates_close: ARFCNs %s never present while the scheduler is busy"
                             % sorted(set(range(scenario.ARFCNS)) - served_late))
        return "every ARFCN presents at least once while the scheduler serves an earlier candidate"

    case.checks = [waiting]
    return case


def cancel_on_disable():
    # eight aligned FCCHs leave ARFCNs 6 and 7 deferred, and ARFCN 0 is booked again; a write
    # disables ARFCNs 0 and 6, so ARFCN 0's window never opens and ARFCN 6's next booking is fresh;
    # in the second round ARFCN 1 is disabled while its ring captures, and its cell is still queued
    case = scenario.Case("candidates_cancel", 0, *DETECT, seed=19)
    case.allow_deferrals = True
    case.compare_hypothesis = True
    case.timed = False
    case.patterns = {}
    case.writes = list(CANCEL_WRITES)
    case.plan = None
    case.mutations = [{"cancel": False}]
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    carriers = [case.carrier(arfcn, 80.0, 30.0, float(generator.uniform(-1500.0, 1500.0)))
                for arfcn in range(scenario.ARFCNS)]
    for arfcn in range(scenario.ARFCNS):
        cells.add(carriers[arfcn], arfcn, 200 + STAGGER * arfcn, hypothesis=PLACED[arfcn])
    cells.add(carriers[0], 0, 200 + WINDOW_AFTER_FCCH + 640, hypothesis=PLACED[0])
    for position, arfcn in enumerate(range(1, 7)):
        cells.add(carriers[arfcn], arfcn, CANCEL_ROUND + STAGGER * position, hypothesis=PLACED[position + 2])
    case.beats = CANCEL_ROUND + STAGGER * 5 + WINDOW_END

    def cancelled(result, records):
        cancels = sorted((event[1], event[2]) for event in result["events"] if event[0] == "cancel")
        first, second, third = (beat for beat, _ in CANCEL_WRITES)
        if cancels != [(first, 0), (first, 6)]:
            raise ValueError("candidates_cancel: cancels %s" % cancels)
        captured = [capture["arfcn"] for capture in result["captures"] if capture["opened"] > second]
        if 1 not in captured or 6 in captured:
            raise ValueError("candidates_cancel: second round captures %s" % captured)
        return ("ARFCN 0's booking and ARFCN 6's deferral cancelled at beat %d; ARFCN 6 deferred again as a "
                "fresh booking; ARFCN 1 disabled at beat %d during its capture" % (first, third))

    case.checks = [cancelled]
    return case


def restart_after_enable():
    # each ARFCN is disabled and enabled again twice inside an FCCH: early in the run of the flag,
    # where the rest of the burst gives a candidate of its own, and after the flag has armed the
    # detector, where it gives none but cancels the booking of the first; a clean FCCH follows, at a
    # different amplitude on each ARFCN, and its job starts as soon as its capture ends
    case = scenario.Case("candidates_restart", 0, *DETECT, seed=30)
    case.compare_hypothesis = True
    case.timed = True
    case.patterns = {}
    case.writes = []
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    late = []
    for arfcn in range(scenario.ARFCNS):
        carrier = case.carrier(arfcn, RESTART_AMPLITUDES[arfcn], 30.0, float(generator.uniform(-1500.0, 1500.0)))
        early = 200 + arfcn * RESTART_SPACING
        cells.add(carrier, arfcn, early, hypothesis=scenario.SEARCH_CENTRE)
        carrier.bursts[-1]["cut"] = True
        late.append(carrier.fcch(early + RESTART_LATE))
        late[-1]["cut"] = True
        cells.add(carrier, arfcn, early + RESTART_CLEAN, hypothesis=PLACED[arfcn])
    case.beats = 200 + (scenario.ARFCNS - 1) * RESTART_SPACING + RESTART_CLEAN + WINDOW_END

    def plan(in_phase, quadrature):
        writes = []
        for arfcn in range(scenario.ARFCNS):
            early = 200 + arfcn * RESTART_SPACING
            rise = flag_rise_in(case, in_phase, quadrature, arfcn, early + EARLY_CUT[1], late[arfcn]["beat"])
            if rise is None:
                raise ValueError("candidates_restart: no flag on ARFCN %d before its late cut" % arfcn)
            beats = (early + EARLY_CUT[0], early + EARLY_CUT[1], rise + LATE_CUT[0], rise + LATE_CUT[1])
            for beat, on in zip(beats, (False, True, False, True)):
                writes.append((beat, arfcn, on))
        writes.sort()
        mask = case.enable
        result = []
        for beat, arfcn, on in writes:
            mask = (mask | 1 << arfcn) if on else (mask & ~(1 << arfcn))
            result.append((beat, mask))
        return result

    def restarted(result, records):
        found = result["found"]
        for arfcn in range(scenario.ARFCNS):
            own = [entry["burst"] for entry in found if entry["arfcn"] == arfcn]
            if len(own) != 2 or own[1] is late[arfcn]:
                raise ValueError("candidates_restart: ARFCN %d gives candidates from %s"
                                 % (arfcn, [burst["beat"] for burst in own]))
        cancelled = sorted(event[2] for event in result["events"] if event[0] == "cancel")
        if cancelled != list(range(scenario.ARFCNS)):
            raise ValueError("candidates_restart: bookings cancelled on ARFCNs %s" % cancelled)
        return ("every ARFCN gives a candidate from the rest of its early cut, booked and cancelled by the late "
                "cut, none from the late cut, and a clean one")

    case.plan = plan
    case.checks = [restarted]
    return case


def zero_sums():
    # a candidate whose tone sums are both zero, so its angle is undefined but the CORDIC must still end,
    # then a plain tone on another ARFCN; the rest is silence, and the stream ends before the windows open
    case = scenario.Case("candidates_zero", 0, *ZERO_DETECT, enable=(1 << ZERO_ARFCN) | (1 << TONE_ARFCN), seed=35)
    case.timed = False
    case.writes = []
    case.plan = None
    samples = [CIRCLE[n % len(CIRCLE)] for n in range(ZERO_RISE)] + [ZERO_PIVOT]
    samples += [CIRCLE[(ZERO_RISE - 3 - m) % len(CIRCLE)] for m in range(ZERO_FALL - 1)] + [ZERO_LAST]
    tone = [CIRCLE[n % len(CIRCLE)] for n in range(scheduler.FCCH_BEATS)]
    tone += [CIRCLE[(scheduler.FCCH_BEATS - 2 - m) % len(CIRCLE)] for m in range(ZERO_FALL)]
    case.patterns = {ZERO_ARFCN: (ZERO_START, samples), TONE_ARFCN: (TONE_START, tone)}
    for arfcn, (start, _) in case.patterns.items():
        case.carriers[arfcn].fcch(start)["cut"] = True
    case.beats = TONE_START + scheduler.FCCH_BEATS + 400

    def zero(result, records):
        found = result["found"]
        if [(entry["arfcn"], entry["re"], entry["im"]) for entry in found][:1] != [(ZERO_ARFCN, 0, 0)]:
            raise ValueError("candidates_zero: candidates %s" % [(entry["arfcn"], entry["re"], entry["im"])
                                                                 for entry in found])
        if [entry["arfcn"] for entry in found] != [ZERO_ARFCN, TONE_ARFCN]:
            raise ValueError("candidates_zero: candidates on ARFCNs %s" % [entry["arfcn"] for entry in found])
        return "ARFCN %d presents tone sums of zero, ARFCN %d a plain tone after it" % (ZERO_ARFCN, TONE_ARFCN)

    case.checks = [zero]
    return case


def strong_tones():
    # an FCCH and SCH on every ARFCN, one ARFCN at a time, at amplitudes at which both sums must be shifted
    # right once before the CORDIC; the case fails to build if a candidate's sums fit 22 bits as they are
    case = scenario.Case("candidates_strong", 150 + 7 * SPACING + WINDOW_END, *DETECT, seed=47)
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    for arfcn in range(scenario.ARFCNS):
        carrier = case.carrier(arfcn, STRONG_AMPLITUDES[arfcn], 30.0, float(generator.uniform(-1500.0, 1500.0)))
        cells.add(carrier, arfcn, 150 + arfcn * SPACING + float(generator.uniform(0.0, 2.0)))

    def scaled(result, records):
        found = result["found"]
        limit = 1 << 21
        wide = [entry["arfcn"] for entry in found
                if not -limit <= entry["im"] < limit and -limit <= entry["re"] < limit]
        if sorted(wide) != list(range(scenario.ARFCNS)):
            raise ValueError("candidates_strong: im_sum beyond 22 bits with re_sum inside them only on ARFCNs %s"
                             % sorted(wide))
        shifts = sorted({resolver.normalize_shift(entry["re"], entry["im"]) for entry in found})
        if shifts != [1]:
            raise ValueError("candidates_strong: the sums take right shifts %s before the CORDIC" % shifts)
        return ("every ARFCN presents im_sum beyond 22 bits signed (%d to %d) with re_sum inside them, so both sums "
                "take one right shift before the CORDIC" % (min(entry["im"] for entry in found),
                                                             max(entry["im"] for entry in found)))

    case.checks = [scaled]
    return case


def late_booking():
    # the candidate comes after its window start, so its window opens at the beat after it; the stream
    # stands after the candidate's beat until RINGS shows the booking, and the SCH follows 25 beats later
    case = scenario.Case("late_booking", LATE_START + LATE_BURSTS * scheduler.FCCH_BEATS + LATE_TAIL, *DETECT,
                         enable=1 << LATE_ARFCN, seed=41)
    case.compare_hypothesis = True
    carrier = case.carrier(LATE_ARFCN, LATE_AMPLITUDE, None, LATE_FREQUENCY)
    for burst_index in range(LATE_BURSTS):
        carrier.fcch(LATE_START + burst_index * scheduler.FCCH_BEATS)
    carrier.bursts[0].update(bsic=LATE_BSIC, frame=LATE_FRAME, sch_beat=float(case.beats - scheduler.WINDOW_BEATS))
    case.writes = []
    case.evaluate = evaluate_late
    return case


def evaluate_late(case):
    burst = case.carriers[LATE_ARFCN].bursts[0]
    for attempt in range(scenario.PLACEMENT_ATTEMPTS):
        in_phase, quadrature = scenario.build_stream(case)
        found = scenario.detect(case, in_phase, quadrature)
        if len(found) != 1:
            raise ValueError("late_booking: %d candidates" % len(found))
        presented = found[0]["end"]
        if burst["sch_beat"] == presented + LATE_SCH_DELAY:
            break
        burst["sch_beat"] = float(presented + LATE_SCH_DELAY)
    else:
        raise ValueError("late_booking: SCH placement did not settle")

    entry = found[0]
    entry["burst"] = burst
    if not 0 < (presented - entry["window"]) % scheduler.BEAT_MODULUS < 32768:
        raise ValueError("late_booking: window start %d has not passed at beat %d" % (entry["window"], presented))
    case.writes = [(presented + 1, case.enable)]
    result = schedule_writes(case, found)
    if [capture["opened"] for capture in result["captures"]] != [presented + 1]:
        raise ValueError("late_booking: windows open at %s" % [capture["opened"] for capture in result["captures"]])
    result["found"] = found

    cells, parity_failures, checks = scenario.resolve_captures(case, found, result, in_phase, quadrature, 0)
    checks.append("candidate at beat %d, %d beats after its window start %d; the window opens at beat %d"
                  % (presented, presented - entry["window"], entry["window"], presented + 1))
    mask = (scenario.CHECK_CANDIDATES | scenario.CHECK_DEFERRALS | scenario.CHECK_CELLS | scenario.CHECK_PARITY
            | scenario.CHECK_HYPOTHESIS | scenario.CHECK_ORDER | LATE_OPENING)
    return {
        "in_phase": in_phase,
        "quadrature": quadrature,
        "found": found,
        "schedule": result,
        "cells": cells,
        "summary": [case.beats, len(found), result["deferrals"], len(cells), parity_failures, mask],
        "checks": checks,
    }


def silence():
    # a clean FCCH on ARFCNs 0 to 2, each followed by exact zeros from its last symbol on; zero power is no
    # tone, so each candidate must be booked within 16 beats of the burst's end and its SCH decoded one frame
    # after the FCCH
    case = scenario.Case("silence", 200 + STAGGER * (len(SILENCE_BEATS) - 1) + WINDOW_END, *DETECT,
                         enable=(1 << len(SILENCE_BEATS)) - 1, seed=42)
    case.compare_hypothesis = True
    case.patterns = {}
    case.writes = []
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    for arfcn, beats in enumerate(SILENCE_BEATS):
        carrier = case.carrier(arfcn, SILENCE_AMPLITUDE, None, float(generator.uniform(-1500.0, 1500.0)))
        cells.add(carrier, arfcn, 200 + STAGGER * arfcn)
        end = 200 + STAGGER * arfcn + 2 * sch_code.BURST_LENGTH - 2
        case.patterns[arfcn] = (end, [(0, 0)] * beats)
        case.writes.append((end + SILENCE_BOOKED, case.enable))
    case.evaluate = evaluate_silence
    return case


def evaluate_silence(case):
    in_phase, quadrature = scenario.build_stream(case)
    apply_patterns(case, in_phase, quadrature)
    found = scenario.detect(case, in_phase, quadrature)
    scenario.match_bursts(case, found, 0)
    result = schedule_writes(case, found)
    result["found"] = found

    # each interval falls at the first zero, and the write after it sees the booking
    booked = 0
    for arfcn, (end, zeros) in sorted(case.patterns.items()):
        burst = case.carriers[arfcn].bursts[0]
        if end + len(zeros) > burst["sch_beat"] - 2:
            raise ValueError("silence: the zeros of ARFCN %d reach its SCH" % arfcn)
        own = [entry for entry in found if entry["arfcn"] == arfcn]
        if [entry["fall"] for entry in own] != [end]:
            raise ValueError("silence: ARFCN %d falls at %s, the zeros start at %d"
                             % (arfcn, [entry["fall"] for entry in own], end))
        booked |= 1 << arfcn
        if result["snapshots"][end + SILENCE_BOOKED] != (booked, 0):
            raise ValueError("silence: bookings %s at beat %d" % (result["snapshots"][end + SILENCE_BOOKED],
                                                                    end + SILENCE_BOOKED))

    baseline = scenario.outcome(result)
    for resolve_beats in scenario.RESOLVE_SWEEP:
        for done_beats in scenario.DONE_SWEEP:
            trial = scenario.outcome(schedule_writes(case, found, resolve_beats=resolve_beats, done_beats=done_beats))
            if trial != baseline:
                raise ValueError("silence: ring outcome depends on the resolution time (%d beats)" % resolve_beats)
    if result["deferrals"] or any(event[0] == "replaced" for event in result["events"]):
        raise ValueError("silence: a deferral or a replaced booking")

    # every SCH also decodes from windows a few beats either side
    for entry in found:
        burst = entry["burst"]
        for offset in range(-SILENCE_SPREAD, SILENCE_SPREAD + 1):
            start = entry["window"] + offset
            window = (in_phase[start:start + scheduler.WINDOW_BEATS, entry["arfcn"]]
                      + 1j * quadrature[start:start + scheduler.WINDOW_BEATS, entry["arfcn"]])
            decoded = resolver.resolve(window, entry["coarse"])
            if not decoded["parity_ok"] or decoded["bsic"] != burst["bsic"] or decoded["frame"] != burst["frame"]:
                raise ValueError("silence: ARFCN %d fails to decode from beat %d" % (entry["arfcn"], start))

    cells, parity_failures, checks = scenario.resolve_captures(case, found, result, in_phase, quadrature, 0)
    checks.append("zeros of %s beats after the FCCHs, each interval falling at the first zero; every SCH decodes "
                  "from windows up to %d beats either side"
                  % (", ".join(str(len(zeros)) for _, zeros in case.patterns.values()), SILENCE_SPREAD))
    windows = [capture["opened"] for capture in result["captures"]]
    mask = scenario.CHECK_CANDIDATES | scenario.CHECK_DEFERRALS | scenario.CHECK_CELLS | scenario.CHECK_PARITY
    if case.compare_hypothesis:
        mask |= scenario.CHECK_HYPOTHESIS
    if len(set(windows)) == len(windows):
        mask |= scenario.CHECK_ORDER
    return {
        "in_phase": in_phase,
        "quadrature": quadrature,
        "found": found,
        "schedule": result,
        "cells": cells,
        "summary": [case.beats, len(found), result["deferrals"], len(cells), parity_failures, mask],
        "checks": checks,
    }


def apply_patterns(case, in_phase, quadrature):
    for arfcn, (start, samples) in case.patterns.items():
        for offset, (value_i, value_q) in enumerate(samples):
            in_phase[start + offset, arfcn] = value_i
            quadrature[start + offset, arfcn] = value_q


def flag_rise_in(case, in_phase, quadrature, arfcn, start, burst_beat):
    # first flag rise after burst_beat for a detector cleared at start
    stop = int(burst_beat) + scheduler.FCCH_BEATS
    product = tone_detector.products(in_phase[start:stop, [arfcn]], quadrature[start:stop, [arfcn]])
    level = tone_detector.above(tone_detector.detection_sums(product, case.shift), case.thr, product[2])
    rises = [start + rise for rise in tone_detector.flag_rises(level[:, 0], case.count)]
    rises = [rise for rise in rises if rise >= burst_beat]
    return rises[0] if rises else None


def enable_masks(case):
    return [(0, case.enable)] + sorted(case.writes)


def enabled_spans(case, arfcn):
    spans = []
    start = None
    for beat, mask in enable_masks(case) + [(case.beats, 0)]:
        if mask >> arfcn & 1 and start is None:
            start = beat
        elif not mask >> arfcn & 1 and start is not None:
            spans.append((start, beat))
            start = None
    return spans


def detect_spans(case, in_phase, quadrature):
    # each enabled span starts from the reset state, at its own beat index
    found = []
    for arfcn in range(scenario.ARFCNS):
        for start, stop in enabled_spans(case, arfcn):
            for entry in tone_detector.candidates(in_phase[start:stop, [arfcn]], quadrature[start:stop, [arfcn]],
                                                  case.shift, case.thr, case.count):
                entry.pop("stream")
                for key in ("rise", "fall", "end"):
                    entry[key] += start
                entry["arfcn"] = arfcn
                entry["window"] = scheduler.window_start(entry["rise"], entry["fall"])
                entry["coarse"] = resolver.coarse_frequency(entry["re"], entry["im"])
                found.append(entry)
    found.sort(key=lambda entry: (entry["end"], entry["arfcn"]))
    return found


def match_cut_bursts(case, found):
    # a candidate from a cut FCCH is away from the burst centre, so only the others are held to the limit
    whole = []
    for entry in found:
        entry["burst"] = None
        for burst in case.carriers[entry["arfcn"]].bursts:
            if entry["rise"] < burst["beat"] + scheduler.FCCH_BEATS and entry["fall"] > burst["beat"]:
                entry["burst"] = burst
        if entry["burst"] is None or not entry["burst"].get("cut"):
            whole.append(entry)
    scenario.match_bursts(case, whole, 0)


class EnableSchedule(scheduler.RingSchedule):
    # the ring rule with ENABLE writes: a write made before beat n applies from beat n and cancels
    # the bookings of the ARFCNs that it disables, while captures under way complete

    def __init__(self, writes, cancel=True, **options):
        super().__init__(**options)
        self.writes = dict(writes)
        self.cancel = cancel

    def run(self, arrivals, last_beat):
        bookings = {}
        ring_free_at = [0] * scheduler.RINGS
        resolver_free_at = 0
        events = []
        captures = []
        snapshots = {}
        deferrals = 0
        position = 0
        enabled = 0xFF

        for beat in range(last_beat + 1):
            while position < len(arrivals) and arrivals[position][0] <= beat:
                _, arfcn, start, tag = arrivals[position]
                position += 1
                previous = bookings.get(arfcn)
                if previous is not None and not previous["deferred"]:
                    events.append(("replaced", beat, arfcn, previous["tag"]))
                bookings[arfcn] = {
                    "start": start,
                    "deferred": previous is not None and previous["deferred"],
                    "waiting": False,
                    "deadline": None,
                    "tag": tag,
                }

            if beat in self.writes:
                enabled = self.writes[beat]
                for arfcn in sorted(bookings):
                    if self.cancel and not enabled >> arfcn & 1:
                        events.append(("cancel", beat, arfcn, bookings[arfcn]["tag"]))
                        del bookings[arfcn]
                booked = sum(1 << arfcn for arfcn in bookings)
                deferred = sum(1 << arfcn for arfcn, booking in bookings.items() if booking["deferred"])
                snapshots[beat] = (booked, deferred)

            for arfcn in sorted(bookings):
                booking = bookings[arfcn]
                if booking["waiting"] and self.deferral_timeout and beat > booking["deadline"]:
                    events.append(("timeout", beat, arfcn, booking["tag"]))
                    del bookings[arfcn]

            for arfcn in sorted(bookings):
                booking = bookings[arfcn]
                if booking["waiting"] or booking["start"] > beat or not enabled >> arfcn & 1:
                    continue
                others = sum(1 for other, entry in bookings.items() if other != arfcn and entry["deferred"])
                free = [ring for ring in range(scheduler.RINGS) if ring_free_at[ring] <= beat]
                allowed = len(free) > 0 if booking["deferred"] else len(free) > others
                if allowed:
                    ring = free[0]
                    ready = beat + scheduler.WINDOW_BEATS + self.done_beats
                    start = max(ready, resolver_free_at)
                    resolver_free_at = start + self.resolve_beats
                    ring_free_at[ring] = resolver_free_at + 1
                    captures.append({"arfcn": arfcn, "window": booking["start"], "opened": beat, "ring": ring,
                                     "tag": booking["tag"]})
                    events.append(("capture", beat, arfcn, booking["tag"]))
                    del bookings[arfcn]
                else:
                    booking["deferred"] = True
                    booking["waiting"] = True
                    booking["deadline"] = booking["start"] + scheduler.DEFERRAL_BEATS
                    deferrals += 1
                    events.append(("deferral", beat, arfcn, booking["tag"]))

        return {"captures": captures, "deferrals": deferrals, "events": events, "bookings": bookings,
                "snapshots": snapshots}


def schedule_writes(case, found, **options):
    arrivals = [(entry["end"] + 1, entry["arfcn"], entry["window"], index) for index, entry in enumerate(found)]
    return EnableSchedule(case.writes, **options).run(arrivals, case.beats)


def check_write_margins(case, found, result):
    # nothing that the scheduler does on a beat lies near a write, so the pause of the stream
    # around the write cannot move it
    for beat, _ in case.writes:
        for entry in found:
            if -WRITE_MARGIN <= beat - entry["end"] <= TAKE_BEATS:
                raise ValueError("%s: write at beat %d close to a candidate of ARFCN %d at beat %d"
                                 % (case.name, beat, entry["arfcn"], entry["end"]))
        for kind, event_beat, arfcn, _ in result["events"]:
            if kind != "cancel" and abs(event_beat - beat) <= WRITE_MARGIN:
                raise ValueError("%s: write at beat %d close to a %s of ARFCN %d at beat %d"
                                 % (case.name, beat, kind, arfcn, event_beat))


def evaluate_writes(case):
    for attempt in range(scenario.PLACEMENT_ATTEMPTS):
        in_phase, quadrature = scenario.build_stream(case)
        apply_patterns(case, in_phase, quadrature)
        if case.plan is not None:
            case.writes = case.plan(in_phase, quadrature)
        found = detect_spans(case, in_phase, quadrature)
        match_cut_bursts(case, found)
        if not scenario.place_hypotheses(case, found, 0):
            break
    else:
        raise ValueError("%s: SCH placement did not settle" % case.name)

    result = schedule_writes(case, found)
    if case.timed:
        add_pauses(case, result)
        paused = schedule_writes(case, found)
        if scenario.outcome(paused) != scenario.outcome(result):
            raise ValueError("%s: the pauses before the last beats of the windows change the outcome" % case.name)
        result = paused
    result["found"] = found
    check_write_margins(case, found, result)

    baseline = scenario.outcome(result)
    for resolve_beats in scenario.RESOLVE_SWEEP:
        for done_beats in scenario.DONE_SWEEP:
            trial = scenario.outcome(schedule_writes(case, found, resolve_beats=resolve_beats, done_beats=done_beats))
            if trial != baseline:
                raise ValueError("%s: ring outcome depends on the resolution time (%d beats)"
                                 % (case.name, resolve_beats))
    for mutation in case.mutations:
        if scenario.outcome(schedule_writes(case, found, **mutation)) == baseline:
            raise ValueError("%s: the case does not tell %s from the ring rule" % (case.name, mutation))
    replaced = [event for event in result["events"] if event[0] == "replaced"]
    if replaced:
        raise ValueError("%s: a candidate on ARFCN %d replaced a booking at beat %d"
                         % (case.name, replaced[0][2], replaced[0][1]))
    if result["deferrals"] and not case.allow_deferrals:
        raise ValueError("%s: unplanned deferrals" % case.name)

    cells, parity_failures, checks = scenario.resolve_captures(case, found, result, in_phase, quadrature, 0)
    for check in case.checks:
        checks.append(check(result, cells))

    windows = [capture["opened"] for capture in result["captures"]]
    mask = scenario.CHECK_CANDIDATES | scenario.CHECK_DEFERRALS | scenario.CHECK_CELLS | scenario.CHECK_PARITY
    if case.compare_hypothesis:
        mask |= scenario.CHECK_HYPOTHESIS
    if len(set(windows)) == len(windows):
        mask |= scenario.CHECK_ORDER
    if case.timed:
        check_isolated_jobs(case, found, result)
        mask |= CHECK_TIMING
    return {
        "in_phase": in_phase,
        "quadrature": quadrature,
        "found": found,
        "schedule": result,
        "cells": cells,
        "summary": [case.beats, len(found), result["deferrals"], len(cells), parity_failures, mask],
        "checks": checks,
    }


def add_pauses(case, result):
    # the stream stands before the last beat of each window, with a write of ENABLE that changes nothing,
    # so that the beat reaches the ring writer a fixed time after it is taken
    writes = list(case.writes)
    for capture in result["captures"]:
        last = capture["opened"] + scheduler.WINDOW_BEATS - 1
        mask = [value for beat, value in enable_masks(case) if beat <= last][-1]
        writes.append((last, mask))
    case.writes = sorted(writes)


def check_isolated_jobs(case, found, result):
    # each job starts when its capture ends, even at the longest resolution time, and no candidate, write
    # or other stream pause lies near the end of a capture
    free_at = 0
    for capture in result["captures"]:
        ready = capture["opened"] + scheduler.WINDOW_BEATS
        if ready < free_at + TIMING_MARGIN:
            raise ValueError("%s: job of ARFCN %d waits for the one before it" % (case.name, capture["arfcn"]))
        free_at = ready + max(scenario.RESOLVE_SWEEP)
        for entry in found:
            if abs(entry["end"] - ready) <= TIMING_MARGIN:
                raise ValueError("%s: candidate of ARFCN %d at beat %d near the end of a capture"
                                 % (case.name, entry["arfcn"], entry["end"]))
        for beat, _ in case.writes:
            if capture["opened"] - TIMING_MARGIN <= beat <= free_at and beat != ready - 1:
                raise ValueError("%s: write at beat %d during the job of ARFCN %d" % (case.name, beat, capture["arfcn"]))


def mark_unpredicted(case, evaluation, directory):
    # bit 0 of a candidate line marks a coarse frequency that is not predicted: the angle of two zero sums
    path = os.path.join(directory, case.name, "cand.hex")
    with open(path) as handle:
        lines = handle.read().split()
    for index, entry in enumerate(evaluation["found"]):
        if entry["re"] == 0 and entry["im"] == 0:
            lines[index] = "%012X" % (int(lines[index], 16) | CANDIDATE_UNPREDICTED)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_writes(case, evaluation, directory):
    # one line per write: stream line before which it is made, RINGS[23:8] expected after it, the write
    with open(os.path.join(directory, case.name, "writes.hex"), "w") as handle:
        for beat, mask in case.writes:
            booked, deferred = evaluation["schedule"]["snapshots"][beat]
            handle.write("%08X%02X%02X%04X%08X\n" % (beat, booked, deferred, scenario.REGISTER_ENABLE, mask))
        handle.write(WRITE_END + "\n")


def quiet_after_fcch():
    # a clean FCCH on ARFCNs 0 to 5, each followed by a quiet stretch that carries one LSB every few beats.
    # The LSBs hold the timing interval open until im_fast reaches zero, so the candidate comes about 130
    # beats after the tone and its window lies too late for the SCH.
    case = scenario.Case("quiet_after_fcch", 200 + STAGGER * (len(QUIET_BEATS) - 1) + WINDOW_END, *DETECT,
                         enable=(1 << len(QUIET_BEATS)) - 1, seed=43)
    case.patterns = {}
    case.writes = []
    generator = np.random.default_rng(case.seed)
    cells = Cells(generator)
    for arfcn, (beats, step) in enumerate(zip(QUIET_BEATS, QUIET_STEPS)):
        carrier = case.carrier(arfcn, SILENCE_AMPLITUDE, None, float(generator.uniform(-1500.0, 1500.0)))
        cells.add(carrier, arfcn, 200 + STAGGER * arfcn)
        start = 200 + STAGGER * arfcn + 2 * sch_code.BURST_LENGTH - 1
        samples = [(0, 0)] * beats
        for index, offset in enumerate(range(step - 1, beats, step)):
            samples[offset] = QUIET_LSBS[(arfcn + index) % len(QUIET_LSBS)]
        case.patterns[arfcn] = (start, samples)
        case.writes.append((start + beats, case.enable))
    case.writes.sort()
    case.evaluate = evaluate_quiet
    return case


def evaluate_quiet(case):
    in_phase, quadrature = scenario.build_stream(case)
    apply_patterns(case, in_phase, quadrature)
    found = scenario.detect(case, in_phase, quadrature)
    result = schedule_writes(case, found)
    result["found"] = found

    # one candidate from each FCCH, falling soon after the tone and booked before the traffic resumes
    for arfcn, (start, samples) in sorted(case.patterns.items()):
        burst = case.carriers[arfcn].bursts[0]
        resume = start + len(samples)
        if resume > burst["sch_beat"] - 2:
            raise ValueError("quiet_after_fcch: the quiet stretch of ARFCN %d reaches its SCH" % arfcn)
        own = [entry for entry in found if entry["arfcn"] == arfcn]
        inside = [entry for entry in own
                  if entry["rise"] < burst["beat"] + scheduler.FCCH_BEATS and entry["fall"] > burst["beat"]]
        if len(own) != 1 or inside != own:
            raise ValueError("quiet_after_fcch: ARFCN %d gives candidates at beats %s"
                             % (arfcn, [(entry["rise"], entry["fall"]) for entry in own]))
        entry = own[0]
        entry["burst"] = burst
        if not 0 <= entry["fall"] - start <= QUIET_FALL:
            raise ValueError("quiet_after_fcch: ARFCN %d falls at beat %d, the tone ends at beat %d"
                             % (arfcn, entry["fall"], start))
        if entry["end"] >= resume:
            raise ValueError("quiet_after_fcch: ARFCN %d presents at beat %d, the traffic resumes at beat %d"
                             % (arfcn, entry["end"], resume))
        booked, _ = result["snapshots"][resume]
        if not booked >> arfcn & 1:
            raise ValueError("quiet_after_fcch: ARFCN %d not booked at beat %d" % (arfcn, resume))

    check_write_margins(case, found, result)
    baseline = scenario.outcome(result)
    for resolve_beats in scenario.RESOLVE_SWEEP:
        for done_beats in scenario.DONE_SWEEP:
            trial = scenario.outcome(schedule_writes(case, found, resolve_beats=resolve_beats, done_beats=done_beats))
            if trial != baseline:
                raise ValueError("quiet_after_fcch: ring outcome depends on the resolution time (%d beats)"
                                 % resolve_beats)
    if result["deferrals"] or any(event[0] == "replaced" for event in result["events"]):
        raise ValueError("quiet_after_fcch: a deferral or a replaced booking")

    # every late window must fail parity, wherever near its peak a fixed-point resolver lands
    parity_failures = 0
    checks = []
    for capture in result["captures"]:
        entry = found[capture["tag"]]
        opened = capture["opened"]
        window = (in_phase[opened:opened + scheduler.WINDOW_BEATS, entry["arfcn"]]
                  + 1j * quadrature[opened:opened + scheduler.WINDOW_BEATS, entry["arfcn"]])
        decoded = resolver.resolve(window, entry["coarse"])
        if any(other["parity_ok"] for other in decoded["close"]):
            raise ValueError("quiet_after_fcch: ARFCN %d decodes from its window at beat %d" % (entry["arfcn"], opened))
        parity_failures += 1
        late = -scenario.centre_error(entry["burst"]["beat"], entry["window"])
        checks.append("ARFCN %d window %5d: %d beats late, falls %d beats after the tone, parity failure at h %d bin %d"
                      % (entry["arfcn"], opened, late, entry["fall"] - case.patterns[entry["arfcn"]][0],
                         decoded["h"], decoded["bin"]))
    checks.append("quiet stretches of %s beats with one LSB every %s beats; every candidate is booked before the "
                  "traffic resumes" % (", ".join(str(beats) for beats in QUIET_BEATS),
                                       ", ".join(str(step) for step in QUIET_STEPS)))

    windows = [capture["opened"] for capture in result["captures"]]
    mask = scenario.CHECK_CANDIDATES | scenario.CHECK_DEFERRALS | scenario.CHECK_CELLS | scenario.CHECK_PARITY
    if len(set(windows)) == len(windows):
        mask |= scenario.CHECK_ORDER
    return {
        "in_phase": in_phase,
        "quadrature": quadrature,
        "found": found,
        "schedule": result,
        "cells": [],
        "summary": [case.beats, len(found), result["deferrals"], 0, parity_failures, mask],
        "checks": checks,
    }


def traffic_silence():
    # traffic on every ARFCN with no FCCH, silenced on all of them at once. With the floor leak and no power
    # term in the flag, the flag's compare holds through the silence where im_acc is 16 or more when the
    # silence begins, which depends on the traffic. Seed 59 gives flags there on seven ARFCNs and candidates
    # on four. Six of the seeds 40 to 59 give fewer than three flags or two candidates.
    return silenced_traffic("traffic_silence", DETECT, 59, floor_leak_candidates, "with the floor leak",
                            FLOOR_FLAGS, FLOOR_CANDIDATES)


def traffic_silence_low():
    # traffic_silence at the lowest allowed corner, against the mended leak without the power term in the flag.
    # Seed 64 gives that detector flags in the silence and candidates on two ARFCNs, where 24 of the seeds 60 to
    # 99 give it no candidate.
    return silenced_traffic("traffic_silence_low", LOW_DETECT, 64, unpowered_candidates,
                            "with no power term in the flag", 1, 1)


def silenced_traffic(name, detect, seed, variant, label, flags, candidates):
    case = scenario.Case(name, TRAFFIC_QUIET_START + TRAFFIC_QUIET_BEATS + TRAFFIC_AFTER, *detect, seed=seed)
    case.patterns = {}
    generator = np.random.default_rng(case.seed)
    for arfcn in range(scenario.ARFCNS):
        case.carrier(arfcn, SILENCE_AMPLITUDE, None, float(generator.uniform(-1500.0, 1500.0)))
        case.patterns[arfcn] = (TRAFFIC_QUIET_START, [(0, 0)] * TRAFFIC_QUIET_BEATS)
    case.variant = (variant, label, flags, candidates)
    case.evaluate = evaluate_traffic_silence
    return case


def floor_leaky(product, k):
    # the floor leak acc >>> k, which leaves a positive sum below 2^k where it is
    acc = np.zeros(product.shape[0:1] + product.shape[2:], dtype=np.int64)
    history = np.empty_like(product)
    for n in range(product.shape[1]):
        acc -= acc >> k
        acc += product[:, n]
        np.clip(acc, tone_detector.ACC_MIN, tone_detector.ACC_MAX, out=acc)
        history[:, n] = acc
    return history


def floor_leak_candidates(in_phase, quadrature, shift, thr, count):
    return compare_only_candidates(in_phase, quadrature, shift, thr, count, floor_leaky)


def unpowered_candidates(in_phase, quadrature, shift, thr, count):
    return compare_only_candidates(in_phase, quadrature, shift, thr, count, tone_detector.leaky)


def compare_only_candidates(in_phase, quadrature, shift, thr, count, leaky):
    # flag rises and candidates of each stream with the given leak and no power term in the flag's compare.
    # The timing compare keeps its power term.
    product = tone_detector.products(in_phase, quadrature)
    detection = leaky(product[1:3], 4 + shift)
    level = 16 * detection[0] > thr * detection[1]
    timing = tone_detector.fast(leaky(product[1:3], tone_detector.FAST_SHIFT), product[2])
    rises = []
    presented = []
    for stream in range(level.shape[1]):
        rises.append(tone_detector.flag_rises(level[:, stream], count))
        qualified = tone_detector.intervals(timing[:, stream], product[0, :, stream], product[1, :, stream])
        presented.append(tone_detector.arm(rises[-1], qualified))
    return rises, presented


def evaluate_traffic_silence(case):
    in_phase, quadrature = scenario.build_stream(case)
    apply_patterns(case, in_phase, quadrature)
    found = scenario.detect(case, in_phase, quadrature)
    if found:
        raise ValueError("%s: candidates on ARFCNs %s" % (case.name, [entry["arfcn"] for entry in found]))

    # the same streams through a detector without the flag's power term
    variant, label, flags, candidates = case.variant
    rises, presented = variant(in_phase, quadrature, case.shift, case.thr, case.count)
    silence = range(TRAFFIC_QUIET_START, TRAFFIC_QUIET_START + TRAFFIC_QUIET_BEATS)
    flagged = [arfcn for arfcn in range(scenario.ARFCNS) if any(rise in silence for rise in rises[arfcn])]
    presenting = [arfcn for arfcn in range(scenario.ARFCNS) if presented[arfcn]]
    if len(flagged) < flags or len(presenting) < candidates:
        raise ValueError("%s: %s, flags in the silence on ARFCNs %s and candidates on ARFCNs %s"
                         % (case.name, label, flagged, presenting))
    checks = ["no candidate; %s, flags in the silence on ARFCNs %s and candidates on ARFCNs %s at beats %s"
              % (label, ",".join(str(arfcn) for arfcn in flagged), ",".join(str(arfcn) for arfcn in presenting),
                 ", ".join(str(entry["end"]) for arfcn in presenting for entry in presented[arfcn]))]

    mask = (scenario.CHECK_CANDIDATES | scenario.CHECK_DEFERRALS | scenario.CHECK_CELLS | scenario.CHECK_PARITY
            | scenario.CHECK_ORDER)
    return {
        "in_phase": in_phase,
        "quadrature": quadrature,
        "found": found,
        "schedule": scenario.schedule(found, case.beats),
        "cells": [],
        "summary": [case.beats, 0, 0, 0, 0, mask],
        "checks": checks,
    }


CASES = {
    "workload": workload,
    "hypotheses": hypotheses,
    "offset": offset,
    "aligned": aligned,
    "deferred_reset": deferred_reset,
    "resolve_reset": resolve_reset,
    "candidates_close": close_fcch,
    "candidates_cancel": cancel_on_disable,
    "candidates_restart": restart_after_enable,
    "candidates_zero": zero_sums,
    "candidates_strong": strong_tones,
    "late_booking": late_booking,
    "silence": silence,
    "quiet_after_fcch": quiet_after_fcch,
    "traffic_silence": traffic_silence,
    "traffic_silence_low": traffic_silence_low,
}
CASES.update(settings_cases())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    total = 0
    for name in names:
        case = CASES[name]()
        if hasattr(case, "evaluate"):
            evaluation = case.evaluate(case)
        elif hasattr(case, "writes"):
            evaluation = evaluate_writes(case)
        else:
            evaluation = scenario.evaluate(case)
        scenario.write_case(case, evaluation, arguments.out)
        if getattr(case, "writes", None):
            write_writes(case, evaluation, arguments.out)
        if hasattr(case, "patterns"):
            mark_unpredicted(case, evaluation, arguments.out)
        beats, candidates, deferrals, cells, parity_failures, mask = evaluation["summary"]
        size = sum(os.path.getsize(os.path.join(arguments.out, name, file))
                   for file in os.listdir(os.path.join(arguments.out, name)))
        total += size
        print("%-16s beats %6d  candidates %3d  deferrals %2d  cells %3d  parity failures %d  mask 0x%02X  %7.2f MB"
              % (name, beats, candidates, deferrals, cells, parity_failures, mask, size / 1e6))
        for line in evaluation["checks"]:
            print("    " + line)
    print("total %.2f MB" % (total / 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
