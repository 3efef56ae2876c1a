import argparse
import pathlib
import sys

import numpy as np

import prach_model as model
from prach_model import BEAMS, C, KIND_CONFIG, TONES, ModelError

CASES = model.ROOT / "tests" / "cases"
SCRIPT = "model/make_cases.py"


# ARRAY GEOMETRY

def beam_direction(beam):
    return (beam - 3.5) / 64


def between(beam, fraction=0.5):
    return beam_direction(beam) + fraction / 64


def steering(direction):
    return np.exp(2j * np.pi * direction * np.arange(model.ANTENNAS))


def beam_weights(order=range(BEAMS)):
    weights = np.array([np.conj(steering(beam_direction(beam))) for beam in order])
    return np.rint(127 * weights.real).astype(np.int64), np.rint(127 * weights.imag).astype(np.int64)


# SIGNALS

class Source:
    def __init__(self, occasion, preamble, delay, direction, amplitude=1.0, best=None):
        self.occasion = occasion
        self.preamble = preamble
        self.delay = delay
        self.direction = direction
        self.amplitude = amplitude
        self.best = best


class Scene:
    def __init__(self, roots, cyclic, threshold, repetitions, occasions, shift, sources, amplitude, noise):
        self.roots = list(roots)
        self.cyclic = list(cyclic)
        self.threshold = list(threshold)
        self.repetitions = repetitions
        self.occasions = occasions
        self.shift = shift
        self.sources = list(sources)
        self.amplitude = amplitude
        self.noise = noise


SPECTRA = {}


def spectrum(root):
    if root not in SPECTRA:
        SPECTRA[root] = model.root_spectrum(root)
    return SPECTRA[root]


def antenna_tones(scene, occasion, rng, phases):
    k = np.arange(TONES)
    values = np.zeros((TONES, model.ANTENNAS), dtype=complex)
    cyclic = scene.cyclic[occasion] if scene.cyclic[occasion] <= TONES else 0
    for index, source in enumerate(scene.sources):
        if source.occasion != occasion:
            continue
        lag = source.delay - source.preamble * cyclic
        tones = spectrum(scene.roots[occasion]) * np.exp(-2j * np.pi * k * lag / TONES)
        gain = scene.amplitude * source.amplitude * np.exp(1j * phases[index])
        values += gain * np.outer(tones, steering(source.direction))
    noise = rng.normal(size=(2, TONES, model.ANTENNAS)) * scene.noise / np.sqrt(2)
    values += noise[0] + 1j * noise[1]
    in_phase = np.rint(values.real).astype(np.int64)
    quadrature = np.rint(values.imag).astype(np.int64)
    if max(np.abs(in_phase).max(), np.abs(quadrature).max()) > 32767:
        raise ModelError("antenna value does not fit 16 bits")
    return in_phase, quadrature


def group_data(in_phase, quadrature, group):
    part = slice(16 * group, 16 * group + 16)
    return model.pack_antennas(in_phase[part], quadrature[part])


def tone_tag(repetition, occasion, tone):
    return (occasion << 12) | (repetition << 8) | tone


# PACKETS

def packet(rng, unit, address, data):
    unit, address, data = int(unit), int(address), int(data)
    reserved = int.from_bytes(rng.bytes(7), "little") & ((1 << 52) - 1)
    return (unit << 124) | (reserved << 72) | (address << 64) | data


def weight_word(weights, group, beam, quad):
    weights_re, weights_im = weights
    word = 0
    for index in range(4):
        antenna = 16 * group + 4 * quad + index
        pair = ((int(weights_re[beam, antenna]) & 0xFF) << 8) | (int(weights_im[beam, antenna]) & 0xFF)
        word |= pair << (16 * index)
    return word


def weight_packets(rng, register_set, weights):
    return [packet(rng, group, (register_set << 6) | (beam << 2) | quad, weight_word(weights, group, beam, quad))
            for group in range(model.SLICES) for beam in range(BEAMS) for quad in range(4)]


def parameter_packets(rng, register_set, scene):
    packets = []
    for occasion in range(model.OCCASIONS):
        packets.append(packet(rng, 4, (register_set << 6) | occasion, scene.roots[occasion]))
        packets.append(packet(rng, 4, (register_set << 6) | (1 << 2) | occasion, scene.cyclic[occasion]))
        packets.append(packet(rng, 4, (register_set << 6) | (2 << 2) | occasion, scene.threshold[occasion]))
    setting = (scene.repetitions - 1) | ((scene.occasions - 1) << 4) | (scene.shift << 8)
    packets.append(packet(rng, 4, (register_set << 6) | (3 << 2), setting))
    return packets


def arm_packet(rng):
    return packet(rng, 7, 0, int.from_bytes(rng.bytes(8), "little"))


def cyclic_packet(rng, register_set, occasion, value):
    return packet(rng, 4, (register_set << 6) | (1 << 2) | occasion, value)


# CASE BUILDER

class Case:
    def __init__(self, name, seed, covers):
        self.name = name
        self.seed = seed
        self.covers = covers
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.pending = {}
        self.now = 0
        self.intents = []
        self.ready_free = False
        self.verify = None

    def random_data(self):
        return int.from_bytes(self.rng.bytes(64), "little")

    def add(self, time, valid, info, data, flags=0):
        if time <= self.now:
            raise ModelError(f"{self.name}: beat at {time} is not after {self.now}")
        if time in self.pending:
            raise ModelError(f"{self.name}: two beats at cycle {time}")
        self.pending[time] = (flags, valid, info, data)

    def flush(self):
        for time in sorted(self.pending):
            flags, valid, info, data = self.pending[time]
            self.events.append(model.Event(model.EVENT_BEAT, time - self.now, flags, valid, info, data))
            self.now = time
        self.pending = {}

    def free(self, time):
        while time in self.pending:
            time += 1
        return time

    def reset(self, cycles=model.RESET_MIN):
        self.flush()
        self.events.append(model.Event(model.EVENT_RESET, cycles))
        self.now += cycles + 1
        return self.now

    def idle(self, cycles):
        self.flush()
        while cycles > 0:
            step = min(cycles, 0xFFFF)
            self.events.append(model.Event(model.EVENT_IDLE, step))
            self.now += step
            cycles -= step

    def idle_until(self, time):
        self.flush()
        self.idle(time - self.now)

    def end(self):
        self.flush()
        self.events.append(model.Event(model.EVENT_END))

    def config(self, time, packet_value):
        time = self.free(time)
        info = [(KIND_CONFIG << 14) | int(self.rng.integers(0, 1 << 14))] * model.SLICES
        data = [self.random_data() for _ in range(model.SLICES)]
        data[0] = (data[0] & ~((1 << 128) - 1)) | packet_value
        self.add(time, 0xF, info, data)
        return time

    def configs(self, time, packets):
        for packet_value in packets:
            time = self.config(time, packet_value) + 1
        return time

    def ignored(self, time, kind):
        info = [(kind << 14) | int(self.rng.integers(0, 1 << 14)) for _ in range(model.SLICES)]
        self.add(time, 0xF, info, [self.random_data() for _ in range(model.SLICES)])

    def tone(self, time, tag, values, valid=0xF, flags=0):
        in_phase, quadrature = values
        data = [group_data(in_phase, quadrature, group) for group in range(model.SLICES)]
        self.add(time, valid, [tag] * model.SLICES, data, flags)

    def traffic(self, scene, start, spacing=C, skip=(), valid=None, extra=None, flag=True):
        phases = self.rng.uniform(0, 2 * np.pi, size=len(scene.sources))
        times = {}
        time = start
        order = [(repetition, occasion, tone) for repetition in range(scene.repetitions)
                 for occasion in range(scene.occasions) for tone in range(TONES)]
        values = {}
        for repetition in range(scene.repetitions):
            for occasion in range(scene.occasions):
                values[(repetition, occasion)] = antenna_tones(scene, occasion, self.rng, phases)
        last = None
        for repetition, occasion, tone in order:
            tag = (repetition, occasion, tone)
            if extra is not None and tag in extra:
                time = extra[tag](self, time)
            in_phase, quadrature = values[(repetition, occasion)]
            times[tag] = time
            if tag not in skip:
                mask = valid.get(tag, 0xF) if valid is not None else 0xF
                self.tone(time, tone_tag(*tag), (in_phase[tone], quadrature[tone]), valid=mask)
                last = time
            time += spacing
        if flag:
            flags, valid_mask, info, data = self.pending[last]
            self.pending[last] = (1, valid_mask, info, data)
        times["last"] = last
        return times

    def intend(self, scene, lost=()):
        self.intents.append((scene, set(lost)))


# MEANINGFUL DETECTIONS

def expected_advance(source, cyclic):
    if cyclic == 0:
        return model.window_bin(source.delay)
    start = (TONES - source.preamble * cyclic) % TONES
    return model.window_bin(start + source.delay) - model.window_bin(start)


def near_tie(source, cyclic):
    lag = (source.delay - source.preamble * cyclic) % TONES
    fraction = (256 * lag % TONES) / TONES
    return abs(fraction - 0.5) < 0.15


def next_window(cyclic, preamble, other):
    count = len(model.windows(cyclic))
    return abs(preamble - other) == 1 or {preamble, other} in ({0, 1}, {0, count - 1})


def check_intents(case, block):
    detections = [detection for segment in block.segments for detection in segment.detections]
    if len(detections) != len(case.intents):
        raise ModelError(f"{case.name}: {len(detections)} detections for {len(case.intents)} intended occasions")
    notes = []
    for number, (detection, (scene, lost)) in enumerate(zip(detections, case.intents)):
        runs = [model.decode_word(report.word) for report in detection.reports]
        runs = [run for run in runs if run["type"] == "detection"]
        wanted = set()
        matched = set()
        taken = detection.parameters["cyclic"]
        for source in scene.sources:
            if source.occasion >= scene.occasions:
                continue
            # A refused Ncs leaves the register's earlier value. Tones made for a refused Ncs carry no
            # shift, so only preamble 0 can be judged against another value.
            cyclic = taken[source.occasion]
            if scene.cyclic[source.occasion] > TONES and source.preamble * cyclic:
                raise ModelError(f"{case.name}: preamble {source.preamble} of FDM occasion {source.occasion} is "
                                 f"made for Ncs = 0, but the register holds {cyclic}")
            best = source.best if source.best is not None else [round(64 * source.direction + 3.5)]
            if all(BEAMS * source.occasion + beam in lost for beam in best):
                continue
            advance = expected_advance(source, cyclic)
            slack = 1 if near_tie(source, cyclic) else 0
            match = [run for run in runs if run["occasion"] == source.occasion and run["preamble"] == source.preamble
                     and run["best"] in best and abs(run["advance"] - advance) <= slack]
            if not match:
                raise ModelError(f"{case.name}: occasion {number} misses preamble {source.preamble} of FDM occasion "
                                 f"{source.occasion} (delay {source.delay}, best beam in {best}, advance {advance})")
            wanted.add((source.occasion, source.preamble))
            matched.update(id(run) for run in match)
        extra = [run for run in runs if (run["occasion"], run["preamble"]) not in wanted]
        stray = [run for run in extra if not any(next_window(taken[run["occasion"]], run["preamble"], preamble)
                                                 for occasion, preamble in wanted if occasion == run["occasion"])]
        if stray:
            raise ModelError(f"{case.name}: occasion {number} reports unintended runs: "
                             + "; ".join(f"f={run['occasion']} v={run['preamble']} beams {run['first']}-{run['last']}"
                                         for run in stray[:6]))
        spans = sum(1 for run in runs if run["first"] != run["last"])
        others = len(runs) - len(matched)
        notes.append(f"{len(runs)} runs, {spans} over several beams, {others} from a neighbouring window")
    return notes


# SCENES

def workload_scene(repetitions, variant=0):
    sources = [
        Source(0, 1, 0, beam_direction(2)),
        Source(0, 4, 12, between(5), best=[5, 6]),
        Source(0, 7, 5, beam_direction(0)),
        Source(0, 7, 5, beam_direction(4)),
        Source(1, 0, 22, between(3), amplitude=1.6, best=[3, 4]),
        Source(1, 3, 10, beam_direction(7)),
        Source(1, 3, 10, beam_direction(0)),
        Source(2, 2, 45, between(1, 0.25), best=[1]),
        Source(2, 1, 0, beam_direction(6)),
        Source(3, 1, 30, between(0), best=[0, 1]),
        Source(3, 0, 68, beam_direction(5)),
    ]
    roots = [22, 57, 101, 129]
    cyclic = [13, 23, 46, 69]
    threshold = [0x2000] * 4
    if variant == 1:
        roots = [13, 88, 64, 121]
        cyclic[0] = 4
        threshold[0] = 0x1400
        dense = [Source(0, preamble, preamble % 4, beam_direction(3 * preamble % BEAMS)) for preamble in range(24)]
        sources = dense + [source for source in sources if source.occasion > 0]
    return Scene(roots, cyclic, threshold, repetitions, 4, 10, sources, 250, 1000)


def windows_scene():
    sources = [Source(0, 0, delay, beam_direction(beam), amplitude=2.5)
               for beam, delay in ((0, 0), (2, 138), (5, 70), (7, 1))]
    sources += [Source(1, preamble, 0, beam_direction(3 * preamble % BEAMS)) for preamble in range(64)]
    sources += [Source(2, 0, delay, beam_direction(beam), amplitude=2.5)
                for beam, delay in ((1, 0), (3, 138), (6, 64))]
    sources += [Source(3, preamble, 1, beam_direction((3 * preamble + 1) % BEAMS)) for preamble in range(64)]
    return Scene([1, 138, 2, 70], [0, 2, 139, 2], [0x1800, 0x0600, 0x1800, 0x0600], 1, 4, 12, sources, 600, 600)


def beam_scene(roots, cyclic, threshold, delays, repetitions=1, occasions=1, order=range(BEAMS), preambles=None):
    count = len(model.windows(cyclic[0]))
    preambles = preambles if preambles is not None else [beam % count for beam in range(BEAMS)]
    sources = [Source(0, preambles[beam], delays[beam], beam_direction(beam), best=[list(order).index(beam)])
               for beam in range(BEAMS)]
    return Scene(roots, cyclic, threshold, repetitions, occasions, 9, sources, 300, 900)


# CASES

def start_case(case, scene, weights, register_set=0, time=None):
    time = time if time is not None else case.now + 8
    time = case.configs(time, weight_packets(case.rng, register_set, weights))
    return case.configs(time, parameter_packets(case.rng, register_set, scene))


def workload():
    case = Case("workload", 1, "sustained tone beats at spacing C with F = 4 and N = 2, preambles in several "
                               "windows and beams, runs over adjacent beams, one preamble in two separate runs, "
                               "beams 7 and 0 not joined")
    case.reset()
    scene = workload_scene(2)
    time = start_case(case, scene, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    case.traffic(scene, arm + C)
    case.intend(scene)
    case.end()
    return case


def windows_case():
    case = Case("windows", 2, "every window at delay 0 and Ncs - 1 for Ncs = 2 (64 windows), Ncs = 0 and 139 at "
                              "delays 0 and 138, roots 1, 138, 2 and 70")
    case.reset()
    scene = windows_scene()
    time = start_case(case, scene, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    case.traffic(scene, arm + C)
    case.intend(scene)
    case.end()
    return case


def ready_low():
    case = Case("ready_low", 3, "workload traffic with N = 1 and 24 preambles in FDM occasion 0, so that report "
                                "bursts fill the queue while report_ready is held low")
    case.ready_free = True
    case.reset()
    scene = workload_scene(1, variant=1)
    time = start_case(case, scene, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    case.traffic(scene, arm + C)
    case.intend(scene)
    case.end()
    return case


REVERSED = [7 - beam for beam in range(BEAMS)]
ROTATED = [(beam + 2) % BEAMS for beam in range(BEAMS)]


def config_swap():
    case = Case("config_swap", 4, "shadow weight writes in mid-traffic, refused writes to the active set before "
                                  "and after the closing beat, writes to the old set at closing + C - 1 (refused) and closing + C, "
                                  "the arm on the cycle before the closing beat, the "
                                  "next occasion on the new weights in every beam")
    case.reset()
    delays = case.rng.integers(0, 17, size=BEAMS)
    scene = beam_scene([31] * 4, [17] * 4, [0x2000] * 4, delays)
    time = start_case(case, scene, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    start = arm + C
    closing = start + (TONES - 1) * C
    shadow = weight_packets(case.rng, 1, beam_weights(REVERSED)) + parameter_packets(case.rng, 1, scene)
    target = (3 << 2) | 1
    shadow[2 * 32 + target] = packet(case.rng, 2, (1 << 6) | target, 0x5A5A_A5A5_5A5A_A5A5)
    for index, value in enumerate(shadow):
        gap = start + (index // 4) * C + 3 + (index % 4) * 5
        case.config(gap, value)
    case.config(start + 60 * C + 7, packet(case.rng, 1, (0 << 6) | (2 << 2), 0x0102_0304_0506_0708))
    final = weight_word(beam_weights(REVERSED), 2, 3, 1)
    case.config(closing - 3, packet(case.rng, 2, (1 << 6) | target, final))
    case.config(closing - 1, arm_packet(case.rng))
    case.traffic(scene, start)
    case.config(closing + 1, packet(case.rng, 0, (1 << 6) | (5 << 2) | 2, 0x1111_2222_3333_4444))
    case.config(closing + 2, packet(case.rng, 0, (0 << 6) | (5 << 2) | 2, 0x7777_6666_5555_4444))

    # old set on both sides of the end of its protection, C cycles after the closing beat
    case.config(closing + C - 1, packet(case.rng, 1, (0 << 6) | (6 << 2) | 0, 0x0F0F_0F0F_0F0F_0F0F))
    case.config(closing + C, packet(case.rng, 1, (0 << 6) | (6 << 2) | 1, 0xF0F0_F0F0_F0F0_F0F0))
    case.intend(scene)

    following = beam_scene([31] * 4, [17] * 4, [0x2000] * 4, delays, order=REVERSED)
    case.idle(14000)
    case.traffic(following, case.now + C)
    case.intend(following)
    case.end()
    return case


def params_detect():
    case = Case("params_detect", 5, "root 5 active and root 7 armed before the close, parameter packets during "
                                    "detection, the next occasions on roots 7 and 9")
    case.reset()
    delays = case.rng.integers(0, 11, size=BEAMS)
    first = beam_scene([5, 1, 1, 1], [11] * 4, [0x2000] * 4, delays)
    second = beam_scene([7, 1, 1, 1], [11] * 4, [0x2000] * 4, delays)
    time = start_case(case, first, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    start = arm + C
    shadow = weight_packets(case.rng, 1, beam_weights()) + parameter_packets(case.rng, 1, second)
    for index, value in enumerate(shadow):
        case.config(start + (index // 4) * C + 3 + (index % 4) * 5, value)
    case.config(start + 80 * C + 9, arm_packet(case.rng))
    times = case.traffic(first, start)
    case.intend(first)

    closing = times[(0, 0, TONES - 1)]
    third_delays = case.rng.integers(0, 19, size=BEAMS)
    third = beam_scene([9, 1, 1, 1], [19] * 4, [0x1C00] * 4, third_delays)
    case.config(closing + 2000, packet(case.rng, 4, 0, 9))
    case.config(closing + 2001, packet(case.rng, 4, 1 << 2, 19))
    case.config(closing + 2002, packet(case.rng, 4, 2 << 2, 0x1C00))
    case.config(closing + 3000, packet(case.rng, 4, 1 << 6, 11))
    case.config(closing + 4000, arm_packet(case.rng))
    case.idle(14000)
    case.traffic(second, case.now + C)
    case.intend(second)

    case.idle(14000)
    case.traffic(third, case.now + C)
    case.intend(third)
    case.end()
    return case


def errors():
    case = Case("errors", 6, "refused packets of every kind, early beats, kind 2 and 3 beats, a dropped tone, a "
                             "lost closing beat with F = 4 and detection by the idle timeout, Ncs = 1, and Ncs = 200 "
                             "refused so that FDM occasion 1 keeps Ncs = 0")
    case.reset()
    sources = [
        Source(0, 5, 0, beam_direction(1)),
        Source(0, 40, 0, between(4), best=[4, 5]),
        Source(1, 0, 3, beam_direction(2)),
        Source(2, 1, 20, beam_direction(6)),
        Source(2, 3, 33, beam_direction(3)),
        Source(3, 6, 4, between(2), best=[2, 3]),
        Source(3, 2, 16, beam_direction(7)),
    ]
    scene = Scene([3, 10, 50, 90], [1, 200, 34, 17], [0x2000] * 4, 1, 4, 10, sources, 250, 900)
    time = case.now + 8
    bad = [
        packet(case.rng, 5, 0, 1),
        packet(case.rng, 6, 0x12, 2),
        packet(case.rng, 4, (3 << 2) | 1, 0x31),
        packet(case.rng, 4, 5 << 2, 0x40),
        packet(case.rng, 4, 0x80, 7),
        packet(case.rng, 0, 0x80, 1),
        packet(case.rng, 2, 0x20, 0x1234),
        packet(case.rng, 7, 0x01, 0),
        packet(case.rng, 4, 2, 0),
        packet(case.rng, 4, (1 << 6) | 3, 139),
    ]
    time = case.configs(time, bad)
    time = start_case(case, scene, beam_weights(), time=time)
    arm = case.config(time, arm_packet(case.rng))
    case.config(arm + 1, packet(case.rng, 3, (0 << 6) | (1 << 2), 0x0F0F_0F0F_0F0F_0F0F))
    case.config(arm + 2, packet(case.rng, 4, 1, 77))

    def early(offset):
        def insert(builder, time):
            values = [builder.rng.integers(-2000, 2000, size=model.ANTENNAS) for _ in range(2)]
            builder.tone(time - C + offset, tone_tag(0, 1, 9), values)
            return time
        return insert

    def kind_beat(kind):
        def insert(builder, time):
            builder.ignored(time, kind)
            return time + C
        return insert

    extra = {(0, 0, 30): early(C // 2), (0, 1, 10): early(1), (0, 3, 100): early(C - 1),
             (0, 0, 90): kind_beat(2), (0, 2, 5): kind_beat(3)}
    case.traffic(scene, arm + C, skip={(0, 2, 77), (0, 3, TONES - 1)}, extra=extra)
    case.intend(scene)
    case.end()
    return case


def ncs_refused():
    case = Case("ncs_refused", 13, "Ncs of 140, 200 and 255 refused and counted, the cyclic register keeping its "
                                   "earlier value across a swap, Ncs of 139 and 0 taken over an earlier 23, a bad Ncs "
                                   "that names the active set counted once, thresholds with a low byte above 139")
    case.reset()
    first = beam_scene([47, 113, 1, 1], [17, 0, 0, 0], [0x1FC8] * 4, case.rng.integers(0, 17, size=BEAMS),
                       occasions=2)
    first.sources += [Source(1, 0, delay, beam_direction(beam)) for beam, delay in ((1, 100), (4, 30), (6, 77))]
    second = beam_scene([89, 31, 1, 1], [19, 139, 0, 0], [0x1FC8] * 4, case.rng.integers(0, 19, size=BEAMS),
                        occasions=2)
    second.sources += [Source(1, 0, delay, beam_direction(beam)) for beam, delay in ((0, 138), (3, 5), (7, 64))]

    # set 0, before the first arm
    time = case.config(case.now + 8, cyclic_packet(case.rng, 0, 1, 23)) + 1
    time = start_case(case, first, beam_weights(), time=time)
    time = case.configs(time, [cyclic_packet(case.rng, 0, 0, 140), cyclic_packet(case.rng, 0, 1, 255)])
    arm = case.config(time, arm_packet(case.rng))

    # set 1, written while set 0 runs
    start = arm + C
    shadow = weight_packets(case.rng, 1, beam_weights()) + [cyclic_packet(case.rng, 1, 1, 23)]
    shadow += parameter_packets(case.rng, 1, second)
    shadow += [cyclic_packet(case.rng, 1, 0, 200), cyclic_packet(case.rng, 1, 1, 140)]
    for index, value in enumerate(shadow):
        case.config(start + (index // 4) * C + 3 + (index % 4) * 5, value)
    case.config(start + 80 * C + 9, arm_packet(case.rng))
    times = case.traffic(first, start)
    case.intend(first)

    # Set 1 is active from the closing beat. The packet comes between the first
    # FDM occasion's end marker and the second's, so it has a count of its own.
    case.config(times[(0, 1, TONES - 1)] + 16000, cyclic_packet(case.rng, 1, 0, 255))
    case.idle(12000)
    case.traffic(second, case.now + C)
    case.intend(second)
    case.end()
    return case


def chain():
    case = Case("chain", 7, "a tone on group 3 alone, group 2 missing the closing beat, slice 0 missing the "
                            "closing beat so that tags wrap, a beat on group 1 alone K and K / 2 cycles ahead of "
                            "the same tag on every group and one cycle ahead of another tag, and the sums "
                            "of the tones that follow")
    case.reset()
    delays = case.rng.integers(0, 17, size=BEAMS)
    first = beam_scene([41] * 4, [17] * 4, [0x2000] * 4, delays)
    second = beam_scene([41] * 4, [17] * 4, [0x2000] * 4, delays, order=REVERSED)
    third = beam_scene([41] * 4, [17] * 4, [0x2000] * 4, case.rng.integers(0, 17, size=BEAMS), order=REVERSED)
    time = start_case(case, first, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    start = arm + C
    shadow = weight_packets(case.rng, 1, beam_weights(REVERSED)) + parameter_packets(case.rng, 1, second)
    for index, value in enumerate(shadow):
        case.config(start + (index // 4) * C + 3 + (index % 4) * 5, value)
    case.config(start + 70 * C + 11, arm_packet(case.rng))

    def group_three(builder, time):
        info = [(2 << 14) | tone_tag(0, 0, 61)] * 3 + [tone_tag(0, 0, 61)]
        values = [builder.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
        data = [group_data(values[0], values[1], group) for group in range(model.SLICES)]
        builder.add(time, 0xF, info, data)
        return time + C

    case.traffic(first, start, valid={(0, 0, TONES - 1): 0b1011}, extra={(0, 0, 61): group_three})
    case.intend(first)

    case.idle(14000)
    start = case.now + C
    rewrite = weight_packets(case.rng, 0, beam_weights(ROTATED))
    for index, value in enumerate(rewrite):
        case.config(start + (index // 4) * C + 3 + (index % 4) * 5, value)
    case.config(start + 50 * C + 5, arm_packet(case.rng))
    case.traffic(second, start, valid={(0, 0, TONES - 1): 0b1110})
    case.intend(second)

    # Group 1 carries a tone's beat alone, K or K / 2 cycles before the beat
    # that all groups carry with the same tag. Slice 1's own beams then meet
    # upstream beams of the same tag but another beam, or meet them after
    # their wait, and must not be added.
    def group_one_ahead(lead):
        def add(builder, time):
            values = [builder.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
            data = [group_data(values[0], values[1], group) for group in range(model.SLICES)]
            return add_beat(builder, time, lead, data)
        return add

    def add_beat(builder, time, lead, data):
        tones = {model.K: 80, model.K // 2: 100, 1: 121}
        tag = tone_tag(0, 0, tones[lead])
        builder.add(time, 0x2, [tag] * model.SLICES, data)
        return time + lead

    case.idle(model.TIMEOUT + 15000)
    # One cycle ahead with another tag, slice 1's own beam expires in the cycle
    # in which the upstream beam passes alone: two chain events at once.
    case.traffic(third, case.now + C, extra={(0, 0, 80): group_one_ahead(model.K),
                                             (0, 0, 100): group_one_ahead(model.K // 2),
                                             (0, 0, 120): group_one_ahead(1)})
    case.intend(third)
    case.end()
    return case


def first_config():
    case = Case("first_config", 8, "F = 2, N = 1 and both register sets written before the first arm, which "
                                   "applies at once, tones before it dropped, then an occasion on set 1")
    case.reset()
    first = beam_scene([17, 95, 1, 1], [23] * 4, [0x2000] * 4, case.rng.integers(0, 23, size=BEAMS),
                       occasions=2)
    first.sources += [Source(1, source.preamble, source.delay, source.direction, best=source.best)
                      for source in beam_scene([1] * 4, [23] * 4, [0] * 4,
                                               case.rng.integers(0, 23, size=BEAMS)).sources[:5]]
    second = beam_scene([66, 1, 1, 1], [12] * 4, [0x2000] * 4, case.rng.integers(0, 12, size=BEAMS),
                        order=ROTATED)
    time = case.now + 8
    junk = [case.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
    for index, tag in enumerate([(0, 0, 0), (0, 0, 1), (0, 1, TONES - 1)]):
        case.tone(time + index * C, tone_tag(*tag), junk)
    time = start_case(case, first, beam_weights(), time=time + 3 * C)
    time = start_case(case, second, beam_weights(ROTATED), register_set=1, time=time)
    arm = case.config(time, arm_packet(case.rng))
    case.config(arm + 200 * C + 7, arm_packet(case.rng))
    case.traffic(first, arm + C)
    case.intend(first)

    case.idle(27000)
    case.traffic(second, case.now + C)
    case.intend(second)
    case.end()
    return case


def overrun():
    case = Case("overrun", 9, "a new occasion opening in mid-detection between the reads of jobs 3 and 4")
    case.reset()
    first = beam_scene([83] * 4, [29] * 4, [0x2000] * 4, case.rng.integers(0, 29, size=BEAMS), repetitions=2)
    first.sources = first.sources[1:3] + first.sources[4:7] + [Source(0, 3, 7, between(3), best=[3])]
    second = beam_scene([83] * 4, [29] * 4, [0x2000] * 4, case.rng.integers(0, 29, size=BEAMS), repetitions=2)
    time = start_case(case, first, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    times = case.traffic(first, arm + C)
    case.intend(first, lost=range(4, 8))
    closing = times[(1, 0, TONES - 1)]
    case.traffic(second, closing + 3 * model.JOB_CYCLES + 1000, spacing=max(C, 48))
    case.intend(second)
    case.end()
    return case


def lost_close():
    case = Case("lost_close", 12, "F = 2 and N = 2, a tone dropped in both repetitions, the closing beat lost and "
                                  "the next occasion opening C cycles after the last tone, so that the open "
                                  "occasion closes with every job lost, then the next occasion in full")
    case.reset()
    first = beam_scene([61, 29, 1, 1], [13] * 4, [0x2000] * 4, case.rng.integers(0, 13, size=BEAMS),
                       repetitions=2, occasions=2)
    first.sources += [Source(1, source.preamble, source.delay, source.direction, best=source.best)
                      for source in beam_scene([29] * 4, [13] * 4, [0x2000] * 4,
                                               case.rng.integers(0, 13, size=BEAMS)).sources[2:7]]
    second = beam_scene([61, 29, 1, 1], [13] * 4, [0x2000] * 4, case.rng.integers(0, 13, size=BEAMS),
                        repetitions=2, occasions=2, preambles=[4, 9, 2, 7, 0, 5, 8, 3])
    second.sources += [Source(1, source.preamble, source.delay, source.direction, best=source.best)
                       for source in beam_scene([29] * 4, [13] * 4, [0x2000] * 4,
                                                case.rng.integers(0, 13, size=BEAMS),
                                                preambles=[6, 1, 3, 9, 2, 8, 0, 4]).sources[::2]]
    time = start_case(case, first, beam_weights())
    arm = case.config(time, arm_packet(case.rng))

    # FDM occasion 0 misses one tone in every repetition, and FDM occasion 1
    # only the closing beat, whose slot repetition 0 has written.
    dropped = {(0, 0, 40), (1, 0, 40), (1, 1, TONES - 1)}
    times = case.traffic(first, arm + C, skip=dropped)
    case.intend(first, lost=range(BEAMS * first.occasions))
    case.traffic(second, times["last"] + C)
    case.intend(second)
    case.end()
    return case


def deadline(occasions):
    timeout = model.TIMEOUT_F4 if occasions == 4 else model.TIMEOUT
    case = Case(f"deadline_f{occasions}", {3: 14, 4: 15}[occasions],
                f"N = 1 and F = {occasions} with every tone but the lost closing beat, so that the {timeout:,}-cycle "
                "idle timeout closes the occasion, Ncs = 2 and a threshold factor of 0, so that every job detects "
                "in all 64 windows and each end marker flushes 64 runs, for the longest time from the last tone to "
                "the last report")
    case.reset()

    # A preamble in every window and noise on every antenna leave no window
    # without power in any beam, and T = 0 then passes every window.
    sources = [Source(occasion, preamble, preamble % 2, beam_direction(3 * preamble % BEAMS))
               for occasion in range(occasions) for preamble in range(64)]
    scene = Scene([29, 83, 110, 7], [2] * 4, [0] * 4, 1, occasions, 12, sources, 600, 600)
    time = start_case(case, scene, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    case.traffic(scene, arm + C, skip={(0, occasions - 1, TONES - 1)})
    case.intend(scene)
    case.end()
    return case


def reset_mid():
    case = Case("reset_mid", 10, "resets in mid-accumulation and in mid-detection, beats in the first cycles "
                                 "after reset, traffic resuming in mid-occasion")
    case.reset()
    scene = beam_scene([107] * 4, [15] * 4, [0x2000] * 4, case.rng.integers(0, 15, size=BEAMS))
    time = start_case(case, scene, beam_weights())
    arm = case.config(time, arm_packet(case.rng))
    case.traffic(scene, arm + C, skip={(0, 0, tone) for tone in range(80, TONES)}, flag=False)

    tail = case.reset()
    values = [case.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
    case.tone(tail + 1, tone_tag(0, 0, 80), values)
    case.ignored(tail + 2, 2)
    time = start_case(case, scene, beam_weights(), time=tail + 8)
    arm = case.config(time, arm_packet(case.rng))
    phases = case.rng.uniform(0, 2 * np.pi, size=len(scene.sources))
    in_phase, quadrature = antenna_tones(scene, 0, case.rng, phases)
    for index, tone in enumerate(range(81, TONES)):
        case.tone(arm + C + index * C, tone_tag(0, 0, tone), (in_phase[tone], quadrature[tone]))
    second = beam_scene([107] * 4, [15] * 4, [0x2000] * 4, case.rng.integers(0, 15, size=BEAMS),
                        preambles=[0, 1, 0, 1, 2, 3, 4, 5])
    times = case.traffic(second, arm + C + (TONES - 81) * C, flag=False)
    last = times["last"]
    case.intend(second)
    case.idle_until(last + 3 * model.JOB_CYCLES + 900)

    tail = case.reset()
    case.config(tail + 1, arm_packet(case.rng))
    time = start_case(case, scene, beam_weights(), time=tail + 8)
    arm = case.config(time, arm_packet(case.rng))
    third = beam_scene([107] * 4, [15] * 4, [0x2000] * 4, case.rng.integers(0, 15, size=BEAMS))
    case.traffic(third, arm + C)
    case.intend(third)
    case.end()
    return case


def random_traffic(case, start, length):
    rng = case.rng
    shape = (BEAMS, model.ANTENNAS)
    weights = (rng.integers(-128, 128, size=shape), rng.integers(-128, 128, size=shape))
    scene = Scene(rng.integers(1, 139, size=4), rng.integers(0, 160, size=4), rng.integers(0, 1 << 16, size=4),
                  int(rng.integers(1, 17)), int(rng.integers(1, 5)), int(rng.integers(0, 16)), [], 0, 0)
    packets = weight_packets(rng, 0, weights) + parameter_packets(rng, 0, scene)
    packets += weight_packets(rng, 1, weights)[: int(rng.integers(0, 64))]
    time = case.configs(start, packets)
    arm = case.config(time + int(rng.integers(0, 5)), arm_packet(rng))
    time = arm + C
    opened = False
    while time < start + length:
        choice = rng.random()
        if choice < 0.15:
            case.ignored(time, int(rng.integers(2, 4)))
        elif choice < 0.3:
            value = int.from_bytes(rng.bytes(8), "little")
            case.config(time, packet(rng, rng.integers(0, 8), rng.integers(0, 256), value))
        else:
            tag = (0, 0, 0) if not opened else (int(rng.integers(0, 16)), int(rng.integers(0, 4)),
                                                 int(rng.integers(1, TONES - 1)))
            opened = True
            values = [rng.integers(-32768, 32768, size=model.ANTENNAS) for _ in range(2)]
            case.tone(time, tone_tag(*tag), values)
            if rng.random() < 0.25:
                case.tone(time + int(rng.integers(1, C)), tone_tag(*tag), values)
        time += C + int(rng.integers(0, C))
    return time


def reset_min():
    case = Case("reset_min", 11, "minimum resets after random traffic, alone and back to back, beats in the "
                                 "first cycles after each, then a normal short occasion")
    case.reset()
    random_traffic(case, case.now + 4, 2500)
    tail = case.reset()
    case.config(tail + 1, arm_packet(case.rng))
    case.ignored(tail + 2, 3)
    random_traffic(case, tail + 8, 1500)
    case.reset()
    tail = case.reset()
    case.config(tail + 1, arm_packet(case.rng))
    values = [case.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
    case.tone(tail + 2, tone_tag(0, 0, 0), values)
    scene = beam_scene([53] * 4, [13] * 4, [0x2000] * 4, case.rng.integers(0, 13, size=BEAMS))
    time = start_case(case, scene, beam_weights(), time=tail + 8)
    arm = case.config(time, arm_packet(case.rng))
    case.traffic(scene, arm + C)
    case.intend(scene)
    case.end()
    return case


# INPUT SCALING EDGES

SCALE_BEAMS = (0, 2, 4, 6)
SCALE_PLAN = ((1, True), (2, False), (5, False), (8, True), (12, True), (13, False))


def scale_rule(value, shift):
    return max(-32768, min(32767, (value + (1 << (shift - 1))) >> shift))


def scale_values(shift):
    edge = 1 << (15 + shift)
    half = 1 << (shift - 1)
    below = sorted({-edge - half - 1, -edge - half, -edge - 1, -edge, -edge + 1})[:4]
    above = [edge - 3 * half - 1, edge - 3 * half, edge - half - 1, edge - half]
    return below, above


def rounding_offset(value):
    # The second repetition puts the slot one count from a step of >> 8, on the side away from
    # full scale, so that a slot one count off changes the power.
    if value < 0:
        return (255 - value) % 256 or 256
    return -(value % 256 or 256)


def scale_weights():
    # Beams 0, 2, 4 and 6 share antennas 0 to 47 and own four antennas each in slice 3, one of them
    # with weight 1 for the last counts. With Q = -I on the shared and coarse antennas the beam's Q
    # sum is zero and its I sum is -256 times their I.
    weights_re = np.zeros((BEAMS, model.ANTENNAS), dtype=np.int64)
    weights_im = np.zeros((BEAMS, model.ANTENNAS), dtype=np.int64)
    for place, beam in enumerate(SCALE_BEAMS):
        own = 48 + 4 * place
        weights_re[beam, :48] = -128
        weights_im[beam, :48] = -128
        weights_re[beam, own] = 1
        weights_re[beam, own + 1:own + 4] = -128
        weights_im[beam, own + 1:own + 4] = -128
    return weights_re, weights_im


def spread(total, count):
    base, extra = divmod(total, count)
    return np.array([base + 1] * extra + [base] * (count - extra), dtype=np.int64)


def scale_tone(rng, targets, weights):
    in_phase = np.zeros(model.ANTENNAS, dtype=np.int64)
    centre = 256 * int(round(sum(targets) / len(targets) / 256))
    in_phase[:48] = spread(-centre // 256, 48)
    swing = rng.integers(0, 2000, size=24)
    in_phase[0:48:2] += swing
    in_phase[1:48:2] -= swing
    for place, target in enumerate(targets):
        rest = target - centre
        coarse = (rest + 128) // 256
        own = 48 + 4 * place
        in_phase[own] = rest - 256 * coarse
        in_phase[own + 1:own + 4] = spread(-coarse, 3)
    quadrature = -in_phase
    for place in range(len(SCALE_BEAMS)):
        quadrature[48 + 4 * place] = 0
    if np.abs(in_phase).max() > 32767:
        raise ModelError(f"scale_edges: chain sums {targets} need an antenna value beyond 16 bits")
    weights_re, weights_im = weights
    sums_re = weights_re @ in_phase - weights_im @ quadrature
    sums_im = weights_im @ in_phase + weights_re @ quadrature
    wanted = np.zeros(BEAMS, dtype=np.int64)
    wanted[list(SCALE_BEAMS)] = targets
    if not (np.array_equal(sums_re, wanted) and not sums_im.any()):
        raise ModelError(f"scale_edges: antenna values give {sums_re} and {sums_im} for {targets}")
    return in_phase, quadrature


def scale_edges():
    case = Case("scale_edges", 16, "input scaling of negative chain sums at both edges of the band from "
                                   "-2^(15+s) - 2^(s-1) to -2^(15+s) - 1, which scales to -32768, and just outside "
                                   "it, for s = 1, 2, 5, 8, 12 and 13, and of positive sums at the rounding and "
                                   "saturation edges for s = 1, 8 and 12, one sum a beam, with a second repetition "
                                   "that puts each slot one count from a step of the power's >> 8")
    case.reset()
    weights = scale_weights()
    plan = []
    for shift, positive in SCALE_PLAN:
        below, above = scale_values(shift)
        plan.append((shift, [below, above] if positive else [below]))
    scenes = [Scene([1] * 4, [0] * 4, [0] * 4, 2, len(groups), shift, [], 0, 0) for shift, groups in plan]
    time = case.configs(case.now + 8, weight_packets(case.rng, 0, weights) + weight_packets(case.rng, 1, weights))
    time = case.configs(time, parameter_packets(case.rng, 0, scenes[0]) + parameter_packets(case.rng, 1, scenes[1]))
    first = case.config(time, arm_packet(case.rng))
    time = case.config(first + 1, arm_packet(case.rng)) + C
    zeros = (np.zeros(model.ANTENNAS, dtype=np.int64), np.zeros(model.ANTENNAS, dtype=np.int64))
    for index, (shift, groups) in enumerate(plan):
        for occasion, values in enumerate(groups):
            case.tone(time, tone_tag(0, occasion, 0), scale_tone(case.rng, values, weights))
            time += C
        for occasion, values in enumerate(groups):
            offsets = [rounding_offset(scale_rule(value, shift)) << shift for value in values]
            case.tone(time, tone_tag(1, occasion, 0), scale_tone(case.rng, offsets, weights))
            time += C
        closing = time
        case.tone(closing, tone_tag(1, len(groups) - 1, TONES - 1), zeros, flags=1)

        # The set that this occasion used takes the parameters of the occasion after next.
        if index + 2 < len(plan):
            packets = parameter_packets(case.rng, index % 2, scenes[index + 2]) + [arm_packet(case.rng)]
            case.configs(closing + 2000, packets)
        time = closing + model.START_WINDOW + model.JOB_CYCLES * BEAMS * len(groups) + model.JOB_SLACK \
            + model.REPORT_LAG + model.MARGIN + C

    def verify(block):
        detections = [detection for segment in block.segments for detection in segment.detections]
        if len(detections) != len(plan):
            raise ModelError(f"scale_edges: {len(detections)} detections for {len(plan)} occasions")
        notes = []
        for detection, (shift, groups) in zip(detections, plan):
            edge = 1 << (15 + shift)
            band = 0
            for occasion, values in enumerate(groups):
                for beam in range(BEAMS):
                    found = detection.result(BEAMS * occasion + beam)
                    want = []
                    if beam in SCALE_BEAMS:
                        value = values[SCALE_BEAMS.index(beam)]
                        scaled = scale_rule(value, shift)
                        if -edge - (1 << (shift - 1)) <= value < -edge:
                            band += 1
                            if scaled != -32768:
                                raise ModelError(f"scale_edges: {value} in the band scales to {scaled}")
                        slot = scaled + rounding_offset(scaled)
                        want = [(0, 0, (slot >> 8) ** 2)]
                    if found != want:
                        raise ModelError(f"scale_edges: s = {shift}, FDM occasion {occasion}, beam {beam} gives "
                                         f"{found}, the rule gives {want}")
            sums = ", ".join(str(value) for values in groups for value in values)
            notes.append(f"s = {shift}, {band} sums in the band, chain sums {sums}")
        return notes

    case.verify = verify
    case.end()
    return case


# CLOSING BEAT DROPPED AS EARLY

def early_weights(register_set):
    # Set 0 drives the even beams and set 1 the odd ones, from one antenna in each slice, so a beam
    # combined with the wrong set in any slice changes the reports.
    weights_re = np.zeros((BEAMS, model.ANTENNAS), dtype=np.int64)
    for beam in range(register_set, BEAMS, 2):
        for group in range(model.SLICES):
            weights_re[beam, 16 * group] = 20 + 3 * beam + 5 * group + 2 * register_set
    return weights_re, np.zeros((BEAMS, model.ANTENNAS), dtype=np.int64)


def put_beat(case, time, group, tag, data, flags=0):
    # Adds one group's tone beat to the cycle's event, so that buses can run out of step.
    if time <= case.now:
        raise ModelError(f"{case.name}: beat at {time} is not after {case.now}")
    flag_bits, valid, info, values = case.pending.get(time, (0, 0, [0] * model.SLICES, [0] * model.SLICES))
    if valid >> group & 1:
        raise ModelError(f"{case.name}: two beats on group {group} at cycle {time}")
    info, values = list(info), list(values)
    info[group] = tag
    values[group] = data
    case.pending[time] = (flag_bits | flags, valid | 1 << group, info, values)


class EarlyOccasion:
    def __init__(self, gap, skew=(0, 0, 0, 0), lone=None, stream=None, follow=None, written=(), staged=None,
                 late=0):
        self.gap = gap              # cycles from the early closing beat to the next tone
        self.skew = skew            # cycles that each group runs behind group 0
        self.lone = lone            # group that first carries the closing tag alone, with no swap
        self.stream = stream        # slice whose beam 0 of the new set is written in every cycle
        self.follow = follow        # slice that takes a command in the cycle after the arm notice
        self.written = written      # cycles ahead of tone 77 of the writes to beam 0 of the new set
        self.staged = staged        # (slice, quad) of beam 0 of the new set written just before the closing beat
        self.late = late            # cycles that tone 77 and the last closing beat come after their usual place


EARLY_OCCASIONS = [EarlyOccasion(12), EarlyOccasion(1, stream=0, written=(9, 10, 11, 12)),
                   EarlyOccasion(2, stream=2), EarlyOccasion(3, follow=1, written=(13, 14, 15, 16)),
                   EarlyOccasion(4), EarlyOccasion(7), EarlyOccasion(11), EarlyOccasion(13),
                   EarlyOccasion(1, skew=(0, -1, 1, 0), follow=3), EarlyOccasion(2, lone=1, follow=1),
                   EarlyOccasion(9, skew=(0, -1, 0, 0), staged=(1, 1)),
                   EarlyOccasion(9, skew=(0, 0, -1, 0), staged=(2, 2), late=2),
                   EarlyOccasion(9, skew=(0, 0, 0, -1), staged=(3, 3), late=3)]


def early_close():
    case = Case("early_close", 17, "a later arm swapping the sets at a closing beat that comes C - d cycles after "
                                   "the last accepted tone, so that the slices drop and count it as early, for "
                                   "d = 1, 2, 3, 4, 7 and 11 and d = 12 and 13, then a tone C cycles after the last "
                                   "accepted one that must use the new set in all eight beams, and the closing beat "
                                   "C cycles later that must close the occasion, each end-of-occasion report "
                                   "counting four early beats; set 0 drives the even beams and set 1 the odd ones; "
                                   "beam 0 of the new set rewritten 9 to 16 cycles before that tone, and in every "
                                   "cycle of a tone on slices 0 and 2; a command to one slice in the cycle after the "
                                   "arm; group 1 a cycle ahead of group 0 and group 2 a cycle behind at d = 1, so that "
                                   "slice 1's tone comes with group 0's closing beat and keeps the old set; the "
                                   "closing tag on group 1 alone, which swaps nothing, then the real closing beat at "
                                   "d = 2; at d = 9, with one bus a cycle ahead, beam 0 of the new set rewritten on "
                                   "the beat before group 0's closing beat, on slices 1 to 3, 9 to 12 cycles before "
                                   "the slice's next tone")
    case.reset()
    scene = Scene([1] * 4, [0] * 4, [0] * 4, 1, 1, 2, [], 0, 0)
    weights = [early_weights(0), early_weights(1)]
    words = {(group, register_set, beam, quad): weight_word(weights[register_set], group, beam, quad)
             for group in range(model.SLICES) for register_set in (0, 1) for beam in range(BEAMS) for quad in range(4)}
    time = case.configs(case.now + 8, weight_packets(case.rng, 0, weights[0]) + weight_packets(case.rng, 1, weights[1]))
    time = case.configs(time, parameter_packets(case.rng, 0, scene) + parameter_packets(case.rng, 1, scene))
    time = case.config(time, arm_packet(case.rng)) + 2 * C
    zeros = np.zeros(model.ANTENNAS, dtype=np.int64)
    tested = []                     # per occasion, the (cycle, group) of each slice's tone that it checks
    writes = []                     # beat cycles of the writes to beam 0 of the new set

    def write(at, group, register_set, beam, quad, value):
        words[(group, register_set, beam, quad)] = value
        case.config(at, packet(case.rng, group, (register_set << 6) | (beam << 2) | quad, value))

    def write_alone(at, group, register_set, beam, quad, value):
        # Group 0 alone carries the packet, because another group has a tone beat in that cycle.
        words[(group, register_set, beam, quad)] = value
        tag = (KIND_CONFIG << 14) | int(case.rng.integers(0, 1 << 14))
        data = case.random_data() & ~((1 << 128) - 1)
        put_beat(case, at, 0, tag, data | packet(case.rng, group, (register_set << 6) | (beam << 2) | quad, value))

    def lit_tone(at, number, skew, valid=0xF, flags=0, extra=()):
        in_phase = np.zeros(model.ANTENNAS, dtype=np.int64)
        in_phase[0::16] = case.rng.integers(150, 400, size=model.SLICES)
        if extra:
            in_phase[list(extra)] = case.rng.integers(150, 400, size=len(extra))
        return send(at, number, (in_phase, zeros), skew, valid, flags)

    def send(at, number, values, skew, valid=0xF, flags=0):
        beats = []
        for group in range(model.SLICES):
            if valid >> group & 1:
                beat = at + skew[group]
                put_beat(case, beat, group, tone_tag(0, 0, number), group_data(*values, group),
                         flags if group == 0 else 0)
                beats.append((beat, group))
        return beats

    for number, occasion in enumerate(EARLY_OCCASIONS):
        new = (number + 1) % 2
        skew = occasion.skew
        noise = [case.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
        send(time, 0, (zeros, zeros), skew)
        arm = case.config(time + 1 + max(skew) + 1, arm_packet(case.rng))

        # Commands right after the arm notice
        if occasion.stream is not None:
            for index, at in enumerate(range(arm + 1, time + C)):
                quad = index % 4
                write(at, occasion.stream, new, 0, quad, words[(occasion.stream, new, 0, quad)])
        if occasion.follow is not None and occasion.lone is None:
            write(arm + 1, occasion.follow, new, 5, 2, words[(occasion.follow, new, 5, 2)])
        elif occasion.follow is not None:
            case.config(arm + 1, packet(case.rng, occasion.follow, ((1 - new) << 6) | (5 << 2) | 2, 0x0101))

        send(time + C, 40, (zeros, zeros), skew)
        checked = []
        if occasion.lone is None:
            closing = time + 2 * C - occasion.gap
            send(closing, TONES - 1, noise, skew)
            for group, ahead in enumerate(occasion.written):
                weight = (50 + 7 * group) if ahead < 13 else (90 - 9 * group)
                writes.append(time + 2 * C - ahead)
                write(time + 2 * C - ahead, group, new, 0, 0, (weight & 0xFF) << 8)

            # Beam 0 rewritten on the beat before the closing beat
            # The slice's bus runs a cycle ahead, so its closing beat comes before the write's beat.
            extra = ()
            if occasion.staged is not None:
                group, quad = occasion.staged
                writes.append(closing - 1)
                write_alone(closing - 1, group, new, 0, quad, ((40 + 10 * group) & 0xFF) << 8)
                extra = (16 * group + 4 * quad,)

            checked += lit_tone(time + 2 * C + occasion.late, 77, skew, extra=extra)
            send(time + 3 * C + occasion.late, TONES - 1, (zeros, zeros), skew, flags=1)
            last = time + 3 * C + occasion.late
        else:
            send(time + 2 * C - 1, TONES - 1, noise, skew, valid=1 << occasion.lone)
            checked += lit_tone(time + 2 * C, 77, skew)
            checked += lit_tone(time + 3 * C, 100, skew)
            send(time + 4 * C - occasion.gap, TONES - 1, noise, skew)
            checked += lit_tone(time + 4 * C, 120, skew)
            send(time + 5 * C, TONES - 1, (zeros, zeros), skew, flags=1)
            last = time + 5 * C
        tested.append(checked)
        time = last + model.START_WINDOW + model.JOB_CYCLES * BEAMS + model.JOB_SLACK + model.REPORT_LAG \
            + 2 * model.MARGIN

    def differs(reference, **change):
        return model.expected_lines(model.Block(**change).run(case.events)) != reference

    def verify(block):
        detections = [detection for segment in block.segments for detection in segment.detections]
        if len(detections) != len(EARLY_OCCASIONS):
            raise ModelError(f"early_close: {len(detections)} detections for {len(EARLY_OCCASIONS)} occasions")
        reference = model.expected_lines(block.segments)

        # Each slice's set for each checked tone, and each write to beam 0, must show in the reports.
        unseen = [f"slice {group}'s set at cycle {at}" for checked in tested for at, group in checked
                  if not differs(reference, flip={(at, group)})]
        unseen += [f"the write at cycle {at}" for at in writes if not differs(reference, drop={at})]
        if unseen:
            raise ModelError(f"early_close: the reports do not change with {', '.join(unseen)}")

        notes = []
        for number, (detection, occasion) in enumerate(zip(detections, EARLY_OCCASIONS)):
            new = (number + 1) % 2
            lit = [beam for beam in range(BEAMS) if detection.result(beam)]
            ends = [model.decode_word(report.word) for report in detection.reports if report.occasion_end]
            # A slice whose tone 77 comes no later than group 0's closing beat keeps the old set.
            behind = [group for group in range(model.SLICES)
                      if occasion.late + occasion.skew[group] + occasion.gap <= 0]
            beams = list(range(new, BEAMS, 2))
            if occasion.lone is not None or behind:
                beams = list(range(BEAMS))
            if occasion.staged is not None:
                beams = sorted(set(beams) | {0})
            early = 5 if occasion.lone is not None else 4
            refused = 1 if occasion.lone is not None and occasion.follow is not None else 0
            if lit != beams or detection.lost or len(ends) != 1 or ends[0]["early"] != early \
                    or ends[0]["refused"] != refused or ends[0]["chain"]:
                raise ModelError(f"early_close: occasion {number} gives beams {lit}, lost jobs "
                                 f"{sorted(detection.lost)} and end reports {ends}")
            if occasion.lone is not None:
                notes.append(f"closing tag on group {occasion.lone} alone, tones 77 and 100 on set {1 - new}, "
                             f"d = {occasion.gap}, tone 120 on set {new}, {early} early beats, {refused} refused")
                continue
            parts = [f"d = {occasion.gap}, tone 77 on set {new} in beams {', '.join(str(beam) for beam in lit)}, "
                     f"{early} early beats"]
            if any(occasion.skew):
                parts.append(" and ".join(f"group {group} one cycle {'behind' if lag > 0 else 'ahead'}"
                                          for group, lag in enumerate(occasion.skew) if lag))
            if behind:
                parts.append(f"slice {', '.join(str(group) for group in behind)} on set {1 - new} with tone 77 in "
                             "the cycle of group 0's closing beat")
            if occasion.written:
                parts.append(f"beam 0 of set {new} written {min(occasion.written)} to {max(occasion.written)} "
                             "cycles ahead")
            if occasion.staged is not None:
                group, quad = occasion.staged
                parts.append(f"beam 0, quad {quad} of set {new} on slice {group} written on the beat before the "
                             f"closing beat, {occasion.gap + occasion.late + occasion.skew[group] + 1} cycles "
                             "ahead of that slice's tone 77")
            if occasion.stream is not None:
                parts.append(f"slice {occasion.stream} written in every cycle of tone 0")
            if occasion.follow is not None:
                parts.append(f"slice {occasion.follow} commanded after the arm")
            notes.append(", ".join(parts))
        return notes

    case.verify = verify
    case.end()
    return case


# OCCASIONS WAITING FOR DETECTION

def waiting_weights():
    weights_re = np.zeros((BEAMS, model.ANTENNAS), dtype=np.int64)
    for beam in range(BEAMS):
        for group in range(model.SLICES):
            weights_re[beam, 16 * group + beam] = 30 + 5 * group + 3 * beam
    return weights_re, np.zeros((BEAMS, model.ANTENNAS), dtype=np.int64)


def waiting():
    case = Case("waiting", 18, "short occasions closing one after another while the detection before them runs "
                               "its last job: the first closes and is overwritten by the second's opening, the "
                               "second with F = 2 closes and is overwritten by the third's opening, and the third "
                               "is closed by the fourth's opening, so that three lost occasions wait at once and "
                               "send only their end markers, every beam lost, in order before the fourth one's "
                               "detection; the same again after a reset, one cycle later against the detection "
                               "before them")
    quiet = (np.zeros(model.ANTENNAS, dtype=np.int64), np.zeros(model.ANTENNAS, dtype=np.int64))

    def lit(beams):
        in_phase = np.zeros(model.ANTENNAS, dtype=np.int64)
        for beam in beams:
            for group in range(model.SLICES):
                in_phase[16 * group + beam] = case.rng.integers(100, 250)
        return in_phase, np.zeros(model.ANTENNAS, dtype=np.int64)

    def short(time, beams, last=(0, 0, TONES - 1)):
        case.tone(time, tone_tag(0, 0, 0), lit(beams))
        case.tone(time + C, tone_tag(*last), quiet, flags=1)
        return time + C

    single = Scene([1] * 4, [0] * 4, [0] * 4, 1, 1, 2, [], 0, 0)
    double = Scene([1] * 4, [0] * 4, [0] * 4, 1, 2, 2, [], 0, 0)
    weights = waiting_weights()

    # A detection whose only report comes from beam 7 gives no word before its last job, so every
    # job keeps its 1,600-cycle slot. Its last job's reads end at most C + 64 + 7 * 1600 + 200
    # cycles after the closing beat, and its end marker leaves at least 1 + 7 * 1600 + JOB_WORK
    # cycles after it. The openings below come between the two, MARGIN cycles or more from each.
    last_read = model.START_WINDOW + model.JOB_CYCLES * (BEAMS - 1) + model.READ_CYCLES
    last_marker = 1 + model.JOB_CYCLES * (BEAMS - 1) + model.JOB_WORK

    def settle(closing, lost):
        # until the detection after the lost occasions that follow that closing beat has sent its reports
        first = closing + model.START_WINDOW + model.JOB_CYCLES * BEAMS + model.JOB_SLACK + model.REPORT_LAG
        second = first + lost * (model.START_WINDOW + model.REPORT_LAG)
        return second + model.START_WINDOW + model.JOB_CYCLES * BEAMS + model.JOB_SLACK + model.REPORT_LAG \
            + model.MARGIN + C

    # The second part runs one cycle later against the detection before it, so that each lost
    # occasion waits an odd number of cycles more or less than in the first.
    settled = None
    for lag in (0, 1):
        if settled is not None:
            case.idle_until(settled)
        case.reset()
        time = case.configs(case.now + 8, weight_packets(case.rng, 0, weights)
                            + weight_packets(case.rng, 1, weights))
        time = case.configs(time, parameter_packets(case.rng, 0, single) + parameter_packets(case.rng, 1, double))
        time = case.config(time, arm_packet(case.rng)) + 2 * C
        closing = short(time, [7])
        case.config(closing + 2000, arm_packet(case.rng))
        opening = closing + (last_read + last_marker - 5 * C - model.BEAM_LATENCY) // 2 + lag
        short(opening, [0, 4])
        case.config(opening + C + 36, arm_packet(case.rng))
        short(opening + 2 * C, [2, 6], last=(0, 1, TONES - 1))
        case.tone(opening + 4 * C, tone_tag(0, 0, 0), lit([6]), flags=1)
        short(opening + 5 * C, [1, 3, 5])
        settled = settle(closing, 3)
    plan = [([7], False), ([0, 4], True), ([2, 6], True), ([6], True), ([1, 3, 5], False)] * 2

    def verify(block):
        detections = [detection for segment in block.segments for detection in segment.detections]
        if len(detections) != len(plan):
            raise ModelError(f"waiting: {len(detections)} detections for {len(plan)} occasions")
        notes = []
        for detection, (beams, overwritten) in zip(detections, plan):
            found = [beam for beam in range(BEAMS) if detection.result(beam)]
            ends = [model.decode_word(report.word) for report in detection.reports if report.occasion_end]
            if found != beams:
                raise ModelError(f"waiting: beams {found} detect, {beams} were meant to")
            if overwritten:
                every = len(detection.lost) == detection.jobs and all(
                    end["overrun"] and end["lost"] == 0xFF and end["runs"] == 0 for end in ends)
                if not every:
                    raise ModelError(f"waiting: an overwritten occasion gives {ends}")
                markers = "one end marker" if len(ends) == 1 else f"{len(ends)} end markers"
                how = "closed by the next opening while another waits" if detection.cause == "new occasion" \
                    else "overwritten while waiting"
                notes.append(f"{how}, {markers} with every beam lost")
            else:
                if detection.lost:
                    raise ModelError(f"waiting: an occasion meant to be read loses jobs {sorted(detection.lost)}")
                notes.append(f"detecting in beam{'s' if len(beams) > 1 else ''} "
                             f"{', '.join(str(beam) for beam in beams)}")
        return notes

    case.verify = verify
    case.end()
    return case


# ARMS, WRITES AND CLOSING TAGS AROUND A SWAP

class SwapOccasion:
    def __init__(self, gap, arm=None, lone=None, write=None):
        self.gap = gap              # cycles from the early closing beat to tone 77
        self.arm = arm              # cycles from the arm's beat to the early closing beat, else the arm follows tone 0
        self.lone = lone            # group that alone carries the early closing tag
        self.write = write          # (slice, beam, cycles from the write's beat to the early closing beat)


def swap_case(name, seed, covers, plan, first_arm=False):
    # Each occasion has tones 0 and 40 C cycles apart, an early closing beat d cycles before tone 77,
    # then the closing beat. Set 0 drives the even beams and set 1 the odd ones, so each slice's set
    # for tone 77 shows in the reports, and one swap an occasion alternates the sets.
    case = Case(name, seed, covers)
    scene = Scene([1] * 4, [0] * 4, [0] * 4, 1, 1, 2, [], 0, 0)
    weights = [early_weights(0), early_weights(1)]
    words = {}

    def configure():
        case.reset()
        words.update({(group, register_set, beam, quad): weight_word(weights[register_set], group, beam, quad)
                      for group in range(model.SLICES) for register_set in (0, 1) for beam in range(BEAMS)
                      for quad in range(4)})
        time = case.configs(case.now + 8, weight_packets(case.rng, 0, weights[0])
                            + weight_packets(case.rng, 1, weights[1]))
        time = case.configs(time, parameter_packets(case.rng, 0, scene) + parameter_packets(case.rng, 1, scene))
        return case.config(time, arm_packet(case.rng))

    arm = configure()
    zeros = np.zeros(model.ANTENNAS, dtype=np.int64)
    settle = model.START_WINDOW + model.JOB_CYCLES * BEAMS + model.JOB_SLACK + model.REPORT_LAG + 2 * model.MARGIN
    tested = []                     # per occasion, the (cycle, group) of each slice's tone 77
    writes = []                     # beat cycles of the weight writes
    lit_beams = []                  # per occasion, the beams that tone 77 drives on the set that the rule names

    def driven(register_set):
        return [beam for beam in range(BEAMS)
                if any((words[(group, register_set, beam, 0)] >> 8) & 0xFF for group in range(model.SLICES))]

    def lit(at, number, flags=0, loud=None):
        in_phase = np.zeros(model.ANTENNAS, dtype=np.int64)
        in_phase[0::16] = case.rng.integers(150, 400, size=model.SLICES)
        if loud is not None:
            in_phase[16 * loud] = case.rng.integers(600, 800)
        case.tone(at, tone_tag(0, 0, number), (in_phase, zeros), flags=flags)
        return [(at, group) for group in range(model.SLICES)]

    time = arm + 2 * C
    for number, occasion in enumerate(plan):
        new = (number + 1) % 2
        noise = [case.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
        closing = time + 2 * C - occasion.gap
        case.tone(time, tone_tag(0, 0, 0), (zeros, zeros))
        case.config(time + 2 if occasion.arm is None else closing - occasion.arm, arm_packet(case.rng))
        case.tone(time + C, tone_tag(0, 0, 40), (zeros, zeros))
        if occasion.write is not None:
            # A weight far from the word that it replaces, so that the power shows the write
            group, beam, lead = occasion.write
            weight = 100 + number if (words[(group, new, beam, 0)] >> 8) & 0xFF < 60 else 10 + number
            words[(group, new, beam, 0)] = (weight & 0xFF) << 8
            writes.append(closing - lead)
            case.config(closing - lead, packet(case.rng, group, (new << 6) | (beam << 2), (weight & 0xFF) << 8))
        valid = 0xF if occasion.lone is None else 1 << occasion.lone
        case.tone(closing, tone_tag(0, 0, TONES - 1), noise, valid=valid)
        lit_beams.append(driven(new if occasion.lone in (None, 0) else 1 - new))
        # The written slice's antenna dominates, so that the written beam gives the run's best power
        # even when it joins the beams beside it.
        tested.append(lit(time + 2 * C, 77, loud=None if occasion.write is None else occasion.write[0]))
        case.tone(time + 3 * C, tone_tag(0, 0, TONES - 1), (zeros, zeros), flags=1)
        time += 3 * C + settle

    # The first arm after a reset applies at once. A tone on the next cycle is dropped and not
    # counted, and the same tag one cycle later opens an occasion on set 0. It comes last, so
    # that a miss leaves the reports before it to compare.
    if first_arm:
        case.idle_until(time)
        arm = configure()
        noise = [case.rng.integers(-3000, 3000, size=model.ANTENNAS) for _ in range(2)]
        case.tone(arm + 1, tone_tag(0, 0, 0), noise)
        tested.append(lit(arm + 2, 0))
        lit_beams.append(driven(0))
        case.tone(arm + 2 + C, tone_tag(0, 0, TONES - 1), (zeros, zeros), flags=1)

    def differs(reference, **change):
        return model.expected_lines(model.Block(**change).run(case.events)) != reference

    def verify(block):
        detections = [detection for segment in block.segments for detection in segment.detections]
        if len(detections) != len(tested):
            raise ModelError(f"{name}: {len(detections)} detections for {len(tested)} occasions")
        reference = model.expected_lines(block.segments)

        # Each slice's set for each checked tone, each write and the dropped tone after the first
        # arm must show in the reports.
        unseen = [f"slice {group}'s set at cycle {at}" for checked in tested for at, group in checked
                  if not differs(reference, flip={(at, group)})]
        unseen += [f"the write at cycle {at}" for at in writes if not differs(reference, drop={at})]
        if first_arm and not differs(reference, first_tone=1):
            unseen.append("a tone taken on the cycle after the first arm")
        if unseen:
            raise ModelError(f"{name}: the reports do not change with {', '.join(unseen)}")

        notes = []
        occasions = list(plan) + [None] * first_arm
        for number, (detection, occasion, beams) in enumerate(zip(detections, occasions, lit_beams)):
            found = [beam for beam in range(BEAMS) if detection.result(beam)]
            ends = [model.decode_word(report.word) for report in detection.reports if report.occasion_end]
            if occasion is None:
                if found != beams or len(ends) != 1 or ends[0]["early"]:
                    raise ModelError(f"{name}: the tones after the first arm give beams {found} and {ends}")
                notes.append("tone 0 on the cycle after the first arm dropped and not counted, tone 0 on the "
                             "second cycle on set 0")
                continue

            # Tone 77 takes the new set unless the early closing tag missed group 0.
            new = (number + 1) % 2
            used = new if occasion.lone in (None, 0) else 1 - new
            early = 4 if occasion.lone is None else 1
            if found != beams or detection.lost or len(ends) != 1 or ends[0]["early"] != early \
                    or ends[0]["refused"] or ends[0]["chain"]:
                raise ModelError(f"{name}: occasion {number} gives beams {found}, lost jobs "
                                 f"{sorted(detection.lost)} and end reports {ends}")
            parts = [f"d = {occasion.gap}"]
            if occasion.arm is not None:
                parts.append(f"arm {occasion.arm} cycle{'s' if occasion.arm > 1 else ''} before the closing beat")
            if occasion.lone is not None:
                parts.append(f"closing tag on group {occasion.lone} alone")
            if occasion.write is not None:
                group, beam, lead = occasion.write
                parts.append(f"beam {beam} of set {new} on slice {group} written {lead + occasion.gap} cycles "
                             "before tone 77")
            parts.append(f"tone 77 on set {used}, {early} early beat{'s' if early > 1 else ''}")
            notes.append(", ".join(parts))
        return notes

    case.verify = verify
    case.end()
    return case


def arm_close():
    plan = [SwapOccasion(gap, arm=arm) for gap in range(1, 5) for arm in range(1, 5)]
    return swap_case("arm_close", 19, "a later arm a = 1 to 4 cycles before a closing beat that comes d = 1 to 4 "
                                      "cycles before the next tone and is dropped as early, that tone on the new set "
                                      "in every slice, set 0 driving the even beams and set 1 the odd ones; then, "
                                      "after a reset, a tone on the cycle after the first arm, dropped and not "
                                      "counted, and the same tag on the second cycle, taken on set 0", plan,
                     first_arm=True)


def write_close():
    # The write comes lead cycles before the closing beat and lead + d before tone 77, on a slice and
    # a d that change with the distance.
    plan = []
    for beam in (0, 1):
        for distance in range(2, 13):
            gap = min(1 + distance % 3, distance - 1)
            plan.append(SwapOccasion(gap, write=((distance + 2 * beam) % model.SLICES, beam, distance - gap)))
    return swap_case("write_close", 20, "a weight write to beam 0, and separately to beam 1, of the new set on one "
                                        "slice 2 to 12 cycles before the tone that follows an early closing beat, "
                                        "with the write before that beat, the tone on the new set with the "
                                        "written word in every slice", plan)


def lone_close():
    plan = [SwapOccasion(gap, lone=group) for group in range(model.SLICES) for gap in range(1, 7)]
    return swap_case("lone_close", 21, "the closing tag on one group alone d = 1 to 6 cycles before the next tone, "
                                       "dropped as early by that slice: on group 1, 2 or 3 it swaps nothing and the "
                                       "tone keeps the old set in every slice, on group 0 it swaps and the tone "
                                       "takes the new set in every slice; the closing beat on every group then "
                                       "swaps", plan)


# STREAMS OF SHORT OCCASIONS

def stream_setup(case, occasions):
    scene = Scene([1] * 4, [0] * 4, [0] * 4, 1, occasions, 2, [], 0, 0)
    time = case.configs(case.now + 8, weight_packets(case.rng, 0, beam_weights())
                        + parameter_packets(case.rng, 0, scene))
    return case.config(time, arm_packet(case.rng)) + C


def stream_verify(name, occasions, lost_count):
    def verify(block):
        detections = [detection for segment in block.segments for detection in segment.detections]
        lost = [detection for detection in detections if len(detection.lost) == detection.jobs]
        reports = [model.decode_word(report.word) for detection in detections for report in detection.reports]
        ends = [report for report in reports if report["type"] == "end"]
        if len(lost) != lost_count or len(ends) != len(reports) or len(ends) != occasions * len(detections):
            raise ModelError(f"{name}: {len(detections)} occasions, {len(lost)} lost, {len(ends)} end reports of "
                             f"{len(reports)}")
        return [f"{len(detections)} occasions, {len(lost)} with every job lost, {len(ends)} end reports"]
    return verify


def open_stream():
    case = Case("open_stream", 22, "F = 4 and N = 1, an opening tone every C cycles and nothing else, 120 tones, so "
                                   "that each opening closes the occasion before it with every job lost and four "
                                   "end markers, and the last occasion closes by the idle timeout: 480 end reports, "
                                   "each occasion's within the deadline")
    case.reset()
    time = stream_setup(case, 4)
    zeros = np.zeros(model.ANTENNAS, dtype=np.int64)
    for index in range(120):
        case.tone(time + C * index, tone_tag(0, 0, 0), (zeros, zeros), flags=1)
    case.verify = stream_verify(case.name, 4, 119)
    case.end()
    return case


def close_stream():
    case = Case("close_stream", 23, "F = 1 and N = 1, an opening tone every 2C cycles and the closing tone C cycles "
                                    "after each, 600 occasions, so that each opening takes every job of the occasion "
                                    "before it: 600 end reports, each within the deadline. The model decides the "
                                    "lost jobs only where C + 64 + C is below 140, at LANES = 4 and 6")
    case.reset()
    time = stream_setup(case, 1)
    zeros = np.zeros(model.ANTENNAS, dtype=np.int64)
    for index in range(600):
        case.tone(time + 2 * C * index, tone_tag(0, 0, 0), (zeros, zeros))
        case.tone(time + 2 * C * index + C, tone_tag(0, 0, TONES - 1), (zeros, zeros), flags=1)
    case.verify = stream_verify(case.name, 1, 599)
    case.end()
    return case


BUILDERS = {"workload": workload, "windows": windows_case, "ready_low": ready_low, "config_swap": config_swap,
            "params_detect": params_detect, "errors": errors, "ncs_refused": ncs_refused, "chain": chain,
            "first_config": first_config, "overrun": overrun, "lost_close": lost_close, "reset_mid": reset_mid,
            "reset_min": reset_min, "scale_edges": scale_edges, "early_close": early_close, "waiting": waiting,
            "deadline_f3": lambda: deadline(3), "deadline_f4": lambda: deadline(4), "arm_close": arm_close,
            "write_close": write_close, "lone_close": lone_close, "open_stream": open_stream}

# Made only on request, for the runs at other LANES (scripts/bench_lanes.sh)
ON_REQUEST = {"close_stream": close_stream}


# OUTPUT

def build(builder, directory):
    case = builder()
    block, lines = model.run_case(case.events, ready_free=case.ready_free)
    notes = case.verify(block) if case.verify is not None else check_intents(case, block)
    words = sum(1 for line in lines if int(line[0], 16) in (model.REPORT_WORD, model.OCCASION_END))
    statistics = block.statistics
    last = max((report.late for segment in block.segments for report in segment.reports), default=block.end_time)
    folder = directory / case.name
    folder.mkdir(parents=True, exist_ok=True)
    model.write_stimulus(folder / "stimulus.hex", case.events)
    (folder / "expected.hex").write_text("".join(line + "\n" for line in lines))
    summary = {"name": case.name, "covers": case.covers, "events": len(case.events), "cycles": block.end_time,
               "until": max(last, block.end_time), "tones": statistics["tone_beats"],
               "configs": statistics["config_beats"], "others": statistics["other_beats"], "words": words,
               "segments": len(block.segments), "saturated": statistics["saturated"], "notes": notes,
               "ready_free": case.ready_free, "seed": case.seed}
    print(f"{case.name:14s} {summary['cycles']:8d} stimulus cycles, reports by {summary['until']:8d}, "
          f"{summary['tones']:5d} tone beats, {summary['configs']:4d} packets, {words:4d} reports in "
          f"{summary['segments']} segments", flush=True)
    if statistics["saturated"]:
        print(f"{case.name:14s} note: {statistics['saturated']} values saturated in scaling or accumulation")
    return summary


def manifest(directory, summaries):
    lines = [f"Generated by {SCRIPT} (make cases) from the reference model model/prach_model.py.",
             f"LANES = {model.LANES}, C = {C}. Do not edit; regenerate with: make cases", ""]
    for summary in summaries:
        lines.append(f"{summary['name']}")
        lines.append(f"  command   python3 {SCRIPT} --only {summary['name']} (seed {summary['seed']})")
        lines.append(f"  covers    {summary['covers']}")
        lines.append(f"  events    {summary['events']}, {summary['tones']} tone beats, {summary['configs']} packets, "
                     f"{summary['others']} other beats")
        lines.append(f"  cycles    {summary['cycles']} in the stimulus, last report by cycle {summary['until']}")
        lines.append("  ready     " + ("may be held low" if summary["ready_free"] else "held high"))
        lines.append(f"  reports   {summary['words']} in {summary['segments']} segments")
        for number, note in enumerate(summary["notes"]):
            lines.append(f"  occasion  {number}: {note}")
        lines.append("")
    (directory / "MANIFEST.txt").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", action="append", help="build one case")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--manifest", action="store_true", help="write MANIFEST.txt for the cases built")
    arguments = parser.parse_args()
    names = arguments.only or list(BUILDERS)
    known = {**BUILDERS, **ON_REQUEST}
    unknown = [name for name in names if name not in known]
    if unknown:
        parser.error(f"no case named {', '.join(unknown)}")
    builders = [known[name] for name in names]
    summaries = []
    try:
        for builder in builders:
            summaries.append(build(builder, arguments.out))
    except ModelError as error:
        print(f"make_cases: {error}", file=sys.stderr)
        return 1
    if not arguments.only or arguments.manifest:
        manifest(arguments.out, summaries)
        total = sum(summary["until"] for summary in summaries)
        print(f"{len(summaries)} cases, {total} cycles to the last report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
