import argparse
import math
import pathlib
import sys
from fractions import Fraction

import numpy as np

import prach_model as model
from prach_model import BEAMS, C, TONES, ModelError

FAILURES = []


def check(condition, text):
    if not condition:
        FAILURES.append(text)
        print(f"FAIL {text}")
    return condition


# PACKAGE

def check_package():
    spec = {"ANTENNAS": model.GROUP_ANTENNAS, "BEAMS": BEAMS, "TONES": TONES, "OCCASIONS": model.OCCASIONS,
            "TIMEOUT_F4": model.TIMEOUT_F4, "JOB_CYCLES": model.JOB_CYCLES,
            "TIMEOUT": model.TIMEOUT}
    for name, value in spec.items():
        found = model.package_value(name)
        check(found == value, f"package {name} = {found}, the specification gives {value}")
    print(f"package: LANES = {model.LANES}, K = {model.K}, C = {C}")


# ROOT AND TABLES

def check_roots():
    wrong = []
    for root in range(1, TONES):
        by_dft = model.root_phase(root)
        closed = model.root_phase_closed(root)
        if not np.array_equal(by_dft, closed):
            places = np.nonzero(by_dft != closed)[0]
            wrong.append(f"u = {root} at k = {', '.join(str(k) for k in places[:5])}")
        model.root_table(root)
    check(not wrong, "root phase by DFT differs from 70 (w k^2 + k) mod 139 for " + "; ".join(wrong))
    print(f"roots: DFT phase of all {TONES - 1} roots against the closed form, {len(wrong)} differ")


# INVERSE DFT

def check_inverse_dft():
    rng = np.random.default_rng(11)
    worst = 0.0
    worst_absolute = 0.0
    trials = 40
    for trial in range(trials):
        limit = [46341, 30000, 2000, 50][trial % 4]
        y_re = np.zeros(model.BINS, dtype=np.int64)
        y_im = np.zeros(model.BINS, dtype=np.int64)
        y_re[:TONES] = rng.integers(-limit, limit + 1, size=TONES)
        y_im[:TONES] = rng.integers(-limit, limit + 1, size=TONES)
        x_re, x_im = model.inverse_dft(y_re, y_im)
        reference = np.fft.ifft(y_re + 1j * y_im) * model.BINS
        error = np.max(np.abs(x_re + 1j * x_im - reference))
        scale = np.max(np.abs(reference))
        worst = max(worst, error / (scale + 1))
        worst_absolute = max(worst_absolute, error)
        check(error <= 40 + 1e-4 * scale, f"inverse DFT trial {trial}: error {error:.1f} against peak {scale:.0f}")

    peak = np.zeros(model.BINS, dtype=np.int64)
    peak[:TONES] = 46341
    x_re, _ = model.inverse_dft(peak, np.zeros(model.BINS, dtype=np.int64))
    check(abs(int(x_re[0]) - TONES * 46341) < 64, f"inverse DFT of a constant gives {x_re[0]} at bin 0")
    print(f"inverse DFT: {trials} random inputs against numpy, worst error {worst_absolute:.1f}, at most "
          f"{worst:.1e} of the peak; full-scale constant within 24 bits")


# WINDOWS

def synthetic(root, preamble, delay, cyclic, amplitude=8000, noise=0.0, rng=None):
    k = np.arange(TONES)
    shift = preamble * cyclic if cyclic <= TONES else 0
    values = amplitude * model.root_spectrum(root) * np.exp(-2j * np.pi * k * (delay - shift) / TONES)
    if noise:
        values = values + noise * (rng.normal(size=TONES) + 1j * rng.normal(size=TONES))
    return np.rint(values.real).astype(np.int64), np.rint(values.imag).astype(np.int64)


def check_windows():
    rng = np.random.default_rng(12)
    tested = 0
    roots = [1, 138, 5, 70, 29]
    for cyclic in (0, 1, 2, 13, 23, 46, 69, 70, 138, 139):
        table = model.windows(cyclic)
        count = 1 if cyclic == 0 else min(TONES // cyclic, 64)
        check(len(table) == count, f"Ncs = {cyclic}: {len(table)} windows, expected {count}")
        spans = sorted((first, last) for _, first, last in table)
        check(all(a[1] < b[0] for a, b in zip(spans, spans[1:])), f"Ncs = {cyclic}: windows overlap")
        delays = (0, TONES - 1) if cyclic in (0, TONES) else (0, cyclic - 1)
        for preamble, first, last in table:
            for delay in delays:
                root = roots[(preamble + delay) % len(roots)]
                acc_re, acc_im = synthetic(root, preamble, delay, cyclic, noise=40.0, rng=rng)
                found = model.detect_beam(acc_re, acc_im, root, cyclic, 0x3000)
                start = 0 if cyclic == 0 else (TONES - preamble * cyclic) % TONES
                advance = model.window_bin(start + delay) - model.window_bin(start)
                mine = [entry for entry in found if entry[0] == preamble]
                tested += 1
                if not check(mine and mine[0][1] == advance,
                             f"Ncs = {cyclic}, u = {root}: preamble {preamble} delay {delay} gives {found}, "
                             f"expected advance {advance}"):
                    continue
                strongest = max(found, key=lambda entry: entry[2])
                check(strongest[0] == preamble, f"Ncs = {cyclic}: preamble {preamble} delay {delay} is strongest "
                                                f"in window {strongest[0]}")
                neighbours = {preamble, (preamble + 1) % count, (preamble - 1) % count}
                check(all(entry[0] in neighbours for entry in found),
                      f"Ncs = {cyclic}: preamble {preamble} delay {delay} detected far away: {found}")
    try:
        check(False, f"Ncs = 140 gives the windows {model.windows(TONES + 1)}, though the register refuses it")
    except ModelError:
        pass
    print(f"windows: {tested} synthetic preambles, each found in its window with its advance")


# INPUT SCALING

def check_scaling():
    wrong = []
    tested = 0
    for shift in range(1, 16):
        edge = 1 << (15 + shift)
        half = 1 << (shift - 1)
        values = sorted({-edge - half - 2, -edge - half - 1, -edge - half, -edge - half // 2 - 1, -edge - 1, -edge,
                         -edge + 1, edge - 3 * half - 1, edge - 3 * half, edge - half - 1, edge - half, edge})
        scaled = model.scale_input(np.array(values, dtype=np.int64), shift)
        for value, result in zip(values, scaled):
            exact = max(-32768, min(32767, math.floor(Fraction(value, 1 << shift) + Fraction(1, 2))))
            tested += 1
            if result != exact:
                wrong.append(f"s = {shift}: {value} gives {result}, rounding gives {exact}")
    check(not wrong, "input scaling: " + "; ".join(wrong[:4]))
    print(f"input scaling: {tested} sums at the rounding and saturation edges for s = 1 to 15, against exact rounding")


# MERGE

def merge_sequence(detections, occasion=0):
    merge = model.Merge()
    words = []
    for beam, preamble, advance, power in detections:
        words.extend(merge.detect(occasion, beam, preamble, advance, power))
    flushed, runs = merge.flush(occasion)
    words.extend(flushed)
    return [model.decode_word(word) for word in words], runs, merge.runs


def check_merge():
    runs, count, left = merge_sequence([(2, 3, 10, 5), (3, 3, 11, 9), (4, 3, 12, 9)])
    check(len(runs) == 1 and (runs[0]["first"], runs[0]["last"], runs[0]["best"], runs[0]["advance"])
          == (2, 4, 3, 11) and count == 1, f"merge: a run over beams 2 to 4 with an equal power gives {runs}")

    runs, count, _ = merge_sequence([(0, 1, 4, 7), (2, 1, 5, 8)])
    check([(run["first"], run["best"]) for run in runs] == [(0, 0), (2, 2)] and count == 2,
          f"merge: beams 0 and 2 give {runs}")

    runs, _, _ = merge_sequence([(0, 5, 1, 7), (6, 5, 1, 3), (7, 5, 2, 8)])
    check([(run["first"], run["last"], run["best"]) for run in runs] == [(0, 0, 0), (6, 7, 7)],
          f"merge: beams 0, 6 and 7 give {runs}")

    runs, count, left = merge_sequence([(1, 9, 0, 5), (1, 2, 0, 6), (3, 4, 0, 1), (4, 2, 0, 2)])
    check([(run["preamble"], run["first"]) for run in runs] == [(2, 1), (2, 4), (4, 3), (9, 1)] and count == 4
          and not left, f"merge: flush order gives {[run['preamble'] for run in runs]}")

    runs, _, _ = merge_sequence([(0, 7, 3, 100), (1, 7, 9, 101), (2, 7, 1, 50)], occasion=2)
    check(runs[0]["occasion"] == 2 and runs[0]["best"] == 1 and runs[0]["advance"] == 9,
          f"merge: a strictly higher power moves the best beam, got {runs}")
    print("merge: extension, equal power, separate runs, beams 7 and 0, flush order")


# REPORT WORDS

def check_words():
    rng = np.random.default_rng(13)
    for _ in range(200):
        fields = [int(rng.integers(0, 4)), int(rng.integers(0, 64)), 0, 0, 0, int(rng.integers(0, 256)),
                  int(rng.integers(0, 1 << 31))]
        first, last = sorted(int(value) for value in rng.integers(0, 8, size=2))
        fields[2], fields[3], fields[4] = int(rng.integers(first, last + 1)), first, last
        decoded = model.decode_word(model.detection_word(*fields))
        check([decoded[name] for name in ("occasion", "preamble", "best", "first", "last", "advance", "power")]
              == fields, f"detection word round trip {fields}")
    counts = {"chain": 300, "early": 4, "ignored": 8, "refused": 255}
    decoded = model.decode_word(model.end_word(3, 65, 1, 1, 0xA5, counts))
    check((decoded["runs"], decoded["lost"], decoded["chain"], decoded["refused"]) == (65, 0xA5, 255, 255),
          f"end word {decoded}")
    decoded = model.decode_word(model.end_word(0, 200, 0, 0, 0, counts))
    check(decoded["runs"] == 127, f"end word with 200 runs gives {decoded['runs']}")
    print("report words: packing round trip, counters saturate at 255 and runs at 127")


# EVENT RULES

class Stimulus:
    def __init__(self):
        self.events = []
        self.quiet = 0

    def reset(self):
        self.events.append(model.Event(model.EVENT_RESET, model.RESET_MIN))
        self.quiet = model.RESET_MIN

    def beat(self, count, info, data=None, valid=0xF, flags=0):
        count = max(count, self.quiet)
        self.quiet = 0
        data = data if data is not None else [0] * model.SLICES
        info = info if isinstance(info, list) else [info] * model.SLICES
        self.events.append(model.Event(model.EVENT_BEAT, count, flags, valid, info, data))

    def packet(self, count, unit, address, value):
        data = [0] * model.SLICES
        data[0] = (unit << 124) | (address << 64) | value
        self.beat(count, 1 << 14, data)

    def end(self):
        self.events.append(model.Event(model.EVENT_END))


def unit_weights(stimulus, register_set, value):
    for group in range(model.SLICES):
        for beam in range(BEAMS):
            for quad in range(4):
                word = sum(value << (16 * index) for index in range(4))
                stimulus.packet(1, group, (register_set << 6) | (beam << 2) | quad, word)


def small_occasion(stimulus, first_count, flags_last=True, valid_last=0xF):
    ones = model.pack_antennas(np.full(16, 1000), np.zeros(16))
    for tone in range(TONES):
        last = tone == TONES - 1
        stimulus.beat(first_count if tone == 0 else C, tone, [ones] * model.SLICES,
                      valid=valid_last if last else 0xF, flags=1 if last and flags_last else 0)


def parameters(stimulus, register_set):
    stimulus.packet(1, 4, register_set << 6, 5)
    stimulus.packet(1, 4, (register_set << 6) | (1 << 2), 13)
    stimulus.packet(1, 4, (register_set << 6) | (2 << 2), 0x2000)
    stimulus.packet(1, 4, (register_set << 6) | (3 << 2), 0x000)


def check_events():
    # Early beats count once per slice, and the next beat on time is taken.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x7F00)
    parameters(stimulus, 0)
    stimulus.packet(1, 7, 0, 0)
    stimulus.beat(C, 0x101)
    stimulus.beat(C - 1, 0x102)
    stimulus.beat(1, 0x103)
    stimulus.beat(C - 1, 0x104)
    stimulus.beat(1, 0x105)
    stimulus.end()
    block = model.Block()
    block.run(stimulus.events)
    early = sum(amount for name, _, _, amount in block.segment.counter_events if name == "early")
    check(early == 8 and block.statistics["accepted"] == [3] * 4,
          f"early beats: {early} counted, {block.statistics['accepted']} accepted")

    # The closing tone uses the old set and the next tone the new one.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x7F00)
    unit_weights(stimulus, 1, 0x0000)
    parameters(stimulus, 0)
    parameters(stimulus, 1)
    stimulus.packet(1, 7, 0, 0)
    stimulus.packet(5, 7, 0, 0)
    small_occasion(stimulus, C)
    small_occasion(stimulus, 20000)
    stimulus.end()
    block = model.Block()
    block.run(stimulus.events)
    detections = block.segments[-1].detections
    closing = detections[0].occasion.acc_re[0, TONES - 1]
    opening = detections[1].occasion.acc_re[0, 0]
    check(len(detections) == 2 and np.all(closing == 32767) and np.all(opening == 0),
          f"swap: closing tone {closing[:2]}, next tone {opening[:2]}")

    # A missing closing beat on group 2 still swaps, and the chain counts the lone beams.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x7F00)
    unit_weights(stimulus, 1, 0x0000)
    parameters(stimulus, 0)
    parameters(stimulus, 1)
    stimulus.packet(1, 7, 0, 0)
    stimulus.packet(5, 7, 0, 0)
    small_occasion(stimulus, C, valid_last=0b1011)
    stimulus.beat(20000, 0, valid=0b1000)
    stimulus.end()
    block = model.Block()
    block.run(stimulus.events)
    chain = sum(amount for name, _, _, amount in block.segments[-1].counter_events if name == "chain")
    check(block.active == 1 and chain == 16, f"chain: active set {block.active}, {chain} chain events")

    # Ncs above 139 is refused and counted once, also when it names the active set.
    stimulus = Stimulus()
    stimulus.reset()
    parameters(stimulus, 0)
    stimulus.packet(1, 4, (1 << 2) | 1, 23)
    stimulus.packet(1, 4, (1 << 2) | 2, 23)
    for value in (140, 200, 255):
        stimulus.packet(1, 4, 1 << 2, value)
    stimulus.packet(1, 4, (1 << 2) | 1, 139)
    stimulus.packet(1, 4, (1 << 2) | 2, 0)
    stimulus.packet(1, 4, (1 << 2) | 3, 0x10D)
    stimulus.packet(1, 4, (1 << 2) | 3, 0x28C)
    stimulus.packet(1, 7, 0, 0)
    stimulus.packet(1, 4, (1 << 2) | 1, 150)
    stimulus.end()
    block = model.Block()
    block.run(stimulus.events)
    refused = sum(amount for name, _, _, amount in block.segment.counter_events if name == "refused")
    cyclic = block.parameters[0]["cyclic"]
    check(refused == 5 and cyclic == [13, 139, 0, 13], f"Ncs above 139: {refused} refused, registers {cyclic}")

    # A closing beat dropped as early still swaps, the next tone on time uses the new set, and the
    # closing beat after it closes the occasion.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x7F00)
    unit_weights(stimulus, 1, 0x0000)
    parameters(stimulus, 0)
    parameters(stimulus, 1)
    stimulus.packet(1, 7, 0, 0)
    stimulus.packet(5, 7, 0, 0)
    ones = [model.pack_antennas(np.full(16, 1000), np.zeros(16))] * model.SLICES
    for count, tone in ((C, 0), (C, 40), (C - 1, TONES - 1), (1, 77)):
        stimulus.beat(count, tone, ones)
    stimulus.beat(C, TONES - 1, flags=1)
    stimulus.end()
    block = model.Block()
    block.run(stimulus.events)
    detections = block.segment.detections
    early = sum(amount for name, _, _, amount in block.segment.counter_events if name == "early")
    accumulated = detections[0].occasion.acc_re[0] if detections else None
    check(len(detections) == 1 and detections[0].cause == "closing tone" and early == 4
          and np.all(accumulated[40] == 32767) and np.all(accumulated[77] == 0) and block.active == 1,
          f"early closing beat: {len(detections)} detections, {early} early beats, active set {block.active}")

    # A tone on the cycle after the first arm is dropped and not counted. One on the second
    # cycle is taken on set 0, also right after such a dropped tone.
    rows = [("a tone on the cycle after the first arm", [(1, ones)], ([0] * 4, 0, None)),
            ("a tone on the second cycle after the first arm", [(2, ones)], ([1] * 4, 0, 32767)),
            ("tones on the first and second cycles after the first arm", [(1, [0] * model.SLICES), (1, ones)],
             ([1] * 4, 0, 32767))]
    for what, tones, wanted in rows:
        stimulus = Stimulus()
        stimulus.reset()
        unit_weights(stimulus, 0, 0x7F00)
        unit_weights(stimulus, 1, 0x0000)
        parameters(stimulus, 0)
        stimulus.packet(1, 7, 0, 0)
        for count, data in tones:
            stimulus.beat(count, 0, data, flags=1)
        stimulus.end()
        block = model.Block()
        block.run(stimulus.events)
        detections = block.segment.detections
        early = sum(amount for name, _, _, amount in block.segment.counter_events if name == "early")
        slot = None
        if detections:
            values = set(detections[0].occasion.acc_re[0, 0].tolist())
            slot = values.pop() if len(values) == 1 else sorted(values)
        found = (block.statistics["accepted"], early, slot)
        check(found == wanted, f"first arm, {what}: (accepted, early, slot 0) {found}, the rule gives {wanted}")

    # The cases must stay clear of the timing that the specification leaves to the design.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x7F00)
    parameters(stimulus, 0)
    stimulus.packet(1, 7, 0, 0)
    small_occasion(stimulus, C)
    small_occasion(stimulus, 3 * model.JOB_CYCLES + 100)
    stimulus.end()
    try:
        model.run_case(stimulus.events)
        check(False, "an occasion opening at a job boundary is not refused by the model")
    except ModelError as error:
        check("reads of job 3" in str(error), f"an occasion opening at a job boundary gives: {error}")
    print("events: early beats, swap on the closing beat, chain events, Ncs above 139 refused, swap on an early "
          "closing beat, tones one and two cycles after the first arm, guards on unspecified timing")


# SETS AROUND AN EARLY CLOSING BEAT

def slice_sets(stimulus):
    # Set 0 gives slice g an I weight of 2^g and set 1 a Q weight of 2^g, so a slot's I and Q
    # tell which slices took which set.
    for group in range(model.SLICES):
        for register_set, word in ((0, (1 << group) << 8), (1, 1 << group)):
            for beam in range(BEAMS):
                for quad in range(4):
                    value = sum(word << (16 * index) for index in range(4))
                    stimulus.packet(1, group, (register_set << 6) | (beam << 2) | quad, value)


def set_case(skew=(0, 0, 0, 0), closing_valid=0xF, arm_lead=C - 10, lone=None, write=None, tone_lead=1):
    # Cycles count from the first arm. Tones 0 and 40, an arm arm_lead cycles before the early
    # closing beat, which comes tone_lead cycles before tone 77, then the closing tone. Group g
    # runs skew[g] cycles late. With lone, the closing tag first comes on that group alone, and
    # tone 100, a real early closing beat and tone 120 follow.
    stimulus = Stimulus()
    stimulus.reset()
    slice_sets(stimulus)
    parameters(stimulus, 0)
    parameters(stimulus, 1)
    stimulus.packet(1, 7, 0, 0)
    one = model.pack_antennas(np.array([1] + [0] * 15), np.zeros(16))
    start = 2 * C
    beats = {}

    def put(time, group, info, data, flags=0):
        entry = beats.setdefault(time, {"valid": 0, "info": [0] * model.SLICES, "data": [0] * model.SLICES,
                                        "flags": 0})
        if entry["valid"] >> group & 1:
            raise ModelError(f"two beats on group {group} at cycle {time}")
        entry["valid"] |= 1 << group
        entry["info"][group] = info
        entry["data"][group] = data
        entry["flags"] |= flags

    def tone(time, number, data=0, flags=0, valid=0xF):
        for group in range(model.SLICES):
            if valid >> group & 1:
                put(time + skew[group], group, number, data, flags if group == 0 else 0)

    tone(start, 0)
    put(start + 2 * C - arm_lead - tone_lead, 0, 1 << 14, 7 << 124)
    tone(start + C, 40)
    if lone is None:
        tone(start + 2 * C - tone_lead, TONES - 1, valid=closing_valid)
        tone(start + 2 * C, 77, one)
        tone(start + 3 * C, TONES - 1, flags=1)
    else:
        put(start + 2 * C - 1, lone, TONES - 1, 0)
        tone(start + 2 * C, 77, one)
        tone(start + 3 * C, 100, one)
        tone(start + 4 * C - tone_lead, TONES - 1)
        tone(start + 4 * C, 120, one)
        tone(start + 5 * C, TONES - 1, flags=1)
    if write is not None:
        time, unit, address, value = write
        put(start + time, 0, 1 << 14, (unit << 124) | (address << 64) | value)
    now = 0
    for time in sorted(beats):
        entry = beats[time]
        stimulus.beat(time - now, entry["info"], entry["data"], valid=entry["valid"], flags=entry["flags"])
        now = time
    stimulus.end()

    block = model.Block()
    block.run(stimulus.events)
    detections = block.segment.detections
    early = sum(amount for name, _, _, amount in block.segment.counter_events if name == "early")
    chain = sum(amount for name, _, _, amount in block.segment.counter_events if name == "chain")
    slots = {}
    if detections:
        occasion = detections[0].occasion
        slots = {number: (int(occasion.acc_re[0, number, 0]), int(occasion.acc_im[0, number, 0]))
                 for number in (77, 100, 120)}
    return len(detections), early, chain, slots


def check_sets():
    # Tone 77's slot is (I, Q) = (sum of 2^g over the slices on set 0, sum over those on set 1).
    new = {77: (0, 15), 100: (0, 0), 120: (0, 0)}
    rows = [
        ("buses in step", {}, (1, 4, 0, new)),
        # group 1's tone 77 comes with group 0's closing beat, so slice 1 keeps set 0
        ("group 1 a cycle ahead and group 2 a cycle behind", dict(skew=(0, -1, 1, 0)),
         (1, 4, 0, {77: (2, 13), 100: (0, 0), 120: (0, 0)})),
        ("group 2 without the closing beat", dict(closing_valid=0b1011), (1, 3, 0, new)),
        ("group 2 without the closing beat, three cycles before tone 77", dict(closing_valid=0b1011, tone_lead=3),
         (1, 3, 0, new)),
        ("the arm on the cycle before the closing beat", dict(arm_lead=1), (1, 4, 0, new)),
        ("the arm three cycles before the closing beat", dict(arm_lead=3), (1, 4, 0, new)),
        # slice 0's beam 0 of set 1 rewritten to an I weight of 3 on antenna 0
        ("a write to set 1 on the cycle before the closing beat", dict(write=(2 * C - 2, 0, 1 << 6, 0x0300)),
         (1, 4, 0, {77: (3, 14), 100: (0, 0), 120: (0, 0)})),
        ("a write to set 1 eight cycles before tone 77", dict(write=(2 * C - 8, 0, 1 << 6, 0x0300)),
         (1, 4, 0, {77: (3, 14), 100: (0, 0), 120: (0, 0)})),
        # a closing tag on group 1 alone swaps nothing, one on group 0 alone swaps at once
        ("the closing tag on group 1 alone", dict(lone=1), (1, 5, 0, {77: (15, 0), 100: (15, 0), 120: (0, 15)})),
        ("the closing tag on group 0 alone", dict(lone=0), (1, 5, 0, {77: (0, 15), 100: (0, 15), 120: (0, 15)})),
        ("the closing tag on group 1 alone after a write to set 1", dict(lone=1, write=(C + 20, 1, 1 << 6, 1)),
         (1, 5, 0, {77: (15, 0), 100: (15, 0), 120: (0, 14)})),
    ]
    for what, arguments, wanted in rows:
        try:
            found = set_case(**arguments)
        except ModelError as error:
            found = str(error)
        check(found == wanted, f"sets, {what}: {found}, the rule gives {wanted}")
    print(f"sets: {len(rows)} early closing beats, arms and writes around them, each tone on the set that group 0's "
          "earlier beats left")


# WAITING OCCASIONS

def waiting_stimulus(gaps):
    # An occasion with one detection in beam 7, then short occasions, the first opening gaps[0]
    # cycles after its closing beat and each later beat gaps[i] cycles after the one before.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x0000)
    unit_weights(stimulus, 1, 0x0000)
    for group in range(model.SLICES):
        stimulus.packet(1, group, (7 << 2), 0x0000_0000_0000_0100)
    for register_set in (0, 1):
        stimulus.packet(1, 4, register_set << 6, 1)
        stimulus.packet(1, 4, (register_set << 6) | (2 << 2), 0)
        stimulus.packet(1, 4, (register_set << 6) | (3 << 2), 0x000)
    stimulus.packet(1, 7, 0, 0)
    ones = [model.pack_antennas(np.full(16, 1000), np.zeros(16))] * model.SLICES
    stimulus.beat(C, 0, ones)
    stimulus.beat(C, TONES - 1, flags=1)
    for index, gap in enumerate(gaps):
        closing = index % 2 == 1
        stimulus.beat(gap, TONES - 1 if closing else 0, ones, flags=int(closing))
    stimulus.end()
    return stimulus.events


def check_waiting():
    middle = (model.START_WINDOW + model.JOB_CYCLES * 7 + model.READ_CYCLES + 1 + model.JOB_CYCLES * 7
              + model.JOB_WORK - 2 * C - model.BEAM_LATENCY) // 2

    # The second occasion closes while the first one's detection runs and is overwritten by the
    # third one's opening, so it sends its end marker with every beam lost before the third's reports.
    try:
        _, lines = model.run_case(waiting_stimulus([middle, C, C, C]))
        words = [model.decode_word(int(line, 16) & ((1 << 64) - 1)) for line in lines if int(line[0], 16) in (0, 3)]
        kinds = [(word["type"], word.get("overrun"), word.get("lost")) for word in words]
        check(kinds == [("detection", None, None), ("end", 0, 0), ("end", 1, 0xFF), ("detection", None, None),
                        ("end", 0, 0)],
              f"waiting occasion overwritten: reports {kinds}")
    except ModelError as error:
        check(False, f"waiting occasion overwritten: {error}")

    # An opening less than MARGIN after the last job's reads is refused. So is one that may come
    # after the waiting occasion's first job has read every slot, READ_LEAST cycles after the last
    # end marker at the earliest. Where C is short, the waiting occasion's detection starts after
    # its own closing beat too late for that, and the opening takes every job.
    reads = model.START_WINDOW + model.JOB_CYCLES * 7 + model.READ_CYCLES
    marker = 1 + model.JOB_CYCLES * 7 + model.JOB_WORK
    latest = 2 * C + model.BEAM_LATENCY
    undecided = C + model.BEAM_LATENCY >= 1 + model.READ_LEAST
    probes = [(reads + model.MARGIN - 130 - 1 - middle, "reads of job 7"),
              (marker + model.READ_LEAST - latest - middle + 130, "reads of job 0" if undecided else None)]
    for shift, refusal in probes:
        try:
            block, _ = model.run_case(waiting_stimulus([middle + shift, C, C, C]))
            lost = [len(detection.lost) for detection in block.segment.detections]
            check(refusal is None and lost == [0, BEAMS, 0],
                  f"an opening {shift} cycles from the middle of the last job is not refused, lost jobs {lost}")
        except ModelError as error:
            check(refusal is not None and refusal in str(error),
                  f"an opening {shift} cycles from the middle gives: {error}")
    print(f"waiting: an occasion overwritten while it waits sends its end marker with every beam lost; openings "
          f"less than {model.MARGIN} cycles from the last job's reads, or that may find the next job's reads done, "
          "are refused")


def stream_stimulus(occasions, count, closing):
    # count short occasions with zero data, each opening C cycles after the previous beat: either
    # an opening alone, closed by the next one, or an opening and its closing beat C cycles later.
    stimulus = Stimulus()
    stimulus.reset()
    unit_weights(stimulus, 0, 0x0000)
    for register_set in (0, 1):
        for occasion in range(model.OCCASIONS):
            stimulus.packet(1, 4, (register_set << 6) | occasion, 1)
        stimulus.packet(1, 4, (register_set << 6) | (3 << 2), (occasions - 1) << 4)
    stimulus.packet(1, 7, 0, 0)
    for index in range(count):
        stimulus.beat(C, 0, flags=int(not closing))
        if closing:
            stimulus.beat(C, (occasions - 1) << 12 | (TONES - 1), flags=1)
    stimulus.end()
    return stimulus.events


def check_streams():
    # An opening every C cycles with F = 4 closes each occasion with every job lost, and the
    # end markers keep pace with the openings.
    # A closing beat C cycles before each opening loses every job of the occasion only where the
    # opening's beams come before the first job can have read every slot. Elsewhere the model
    # cannot tell and refuses.
    decided = C + model.BEAM_LATENCY < 1 + model.READ_LEAST
    rows = [("an opening every C cycles with F = 4", 4, 120, False, (480, 480, 4 * 119)),
            ("an opening and its closing beat every 2C cycles with F = 1", 1, 150, True,
             (150, 150, 149) if decided else "reads of job 0")]
    for what, occasions, count, closing, wanted in rows:
        try:
            _, lines = model.run_case(stream_stimulus(occasions, count, closing))
            words = [model.decode_word(int(line, 16) & ((1 << 64) - 1)) for line in lines
                     if int(line[0], 16) in (0, 3)]
            ends = [word for word in words if word["type"] == "end"]
            overrun = [word for word in ends if word["overrun"] and word["lost"] == 0xFF]
            found = (len(words), len(ends), len(overrun))
            passed = found == wanted
        except ModelError as error:
            found = str(error)
            passed = isinstance(wanted, str) and wanted in found
        check(passed, f"streams, {what}: {found} (reports, end markers, overrun with every beam lost), "
                      f"expected {wanted}")
    print("streams: openings every C cycles, and closing beats C cycles before each opening "
          + ("with every job lost" if decided else "refused at this C"))


# COMMITTED CASES

def check_cases(directory):
    manifest = directory / "MANIFEST.txt"
    if not check(manifest.exists(), f"{manifest} is missing"):
        return
    text = manifest.read_text()
    check(f"LANES = {model.LANES}, C = {C}." in text, f"cases were generated for another LANES than {model.LANES}")
    names = [line.strip() for line in text.splitlines() if line and not line.startswith((" ", "Generated", "LANES"))]
    free = {block.split()[0] for block in text.split("\n\n") if "ready     may be held low" in block}
    for name in names:
        folder = directory / name
        try:
            events = model.read_stimulus(folder / "stimulus.hex")
            _, lines = model.run_case(events, ready_free=name in free)
        except (ModelError, OSError) as error:
            check(False, f"case {name}: {error}")
            continue
        committed = (folder / "expected.hex").read_text().split()
        check(lines == committed, f"case {name}: expected.hex differs from the model")
    print(f"cases: {len(names)} committed cases replayed through the model, {len(free)} with report_ready free")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=pathlib.Path, default=model.ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    for step in (check_package, check_roots, check_inverse_dft, check_windows, check_scaling, check_merge,
                 check_words, check_events, check_sets, check_waiting,
                 check_streams):
        try:
            step()
        except ModelError as error:
            check(False, f"{step.__name__}: {error}")
    check_cases(arguments.cases)
    if FAILURES:
        print(f"MODEL FAIL: {len(FAILURES)} checks failed")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
