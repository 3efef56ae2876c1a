import math
import os
import pathlib
import re

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = pathlib.Path(os.environ.get("PRACH_PACKAGE", ROOT / "rtl" / "prach_pkg.sv"))


class ModelError(Exception):
    pass


# SIZES

def package_value(name, path=PACKAGE):
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"{name} is not a localparam int in {path}")
    return int(match.group(1))


LANES = package_value("LANES")
if LANES not in (2, 3, 4, 6):
    raise ModelError(f"LANES = {LANES} in the package, accepted values are 2, 3, 4 and 6")

SLICES = 4
GROUP_ANTENNAS = 16
ANTENNAS = SLICES * GROUP_ANTENNAS
BEAMS = 8
TONES = 139
OCCASIONS = 4
BINS = 256
K = -(-GROUP_ANTENNAS // LANES)
C = BEAMS * K

JOB_CYCLES = 1600
READ_CYCLES = 200
READ_LEAST = TONES             # a job reads one slot a cycle, in step with the root generator
TIMEOUT_F4 = 26000
TIMEOUT = 37500
START_WINDOW = C + 64
JOB_WORK = TONES + 8 * 128 + 2 * 128      # reads, butterfly stages and two passes of one job
FIRST_EDGE = 4
RESET_MIN = 8
REPORT_LIMIT = 80000
COUNTER_MAX = 255

# Bounds that the specification leaves to the design. The model keeps every
# decision of a case clear of them by MARGIN cycles.
BEAM_LATENCY = C + 64          # beat to its beams at the correlator
TIMEOUT_JITTER = 64            # idle timeout to detection start
JOB_SLACK = 200                # report_ready high, merge flushes included
REPORT_LAG = 400               # job slot end to its last report in the queue
LOST_STEP = C                  # end markers of a lost occasion after those of the occasion before it
EVENT_LAG = 64                 # beat to a counter pulse
MARGIN = 300

CHAIN_EARLY = 1                # slice k's beat before group 0's that still joins its tone
FIRST_TONE = 2                 # first arm's beat to the first tone beat that a slice takes

EVENT_BEAT = 0
EVENT_IDLE = 1
EVENT_RESET = 2
EVENT_END = 15

KIND_TONE = 0
KIND_CONFIG = 1

UNIT_CORRELATOR = 4
UNIT_TOP = 7

STIMULUS_DIGITS = 535
EXPECTED_DIGITS = 17

REPORT_WORD = 0
SEGMENT_END = 1
SEGMENT_CUT = 2
OCCASION_END = 3


# ROOT SEQUENCE

def perturbation():
    # PRACH_MODEL_PERTURB=theta:U:K adds one to theta(K) of root U, to show that the checks catch it.
    text = os.environ.get("PRACH_MODEL_PERTURB", "")
    if not text:
        return None
    fields = text.split(":")
    if len(fields) != 3 or fields[0] != "theta":
        raise ModelError(f"PRACH_MODEL_PERTURB={text} is not theta:U:K")
    return int(fields[1]), int(fields[2])


def zadoff_chu(root):
    n = np.arange(TONES)
    return np.exp(-1j * np.pi * root * n * (n + 1) / TONES)


DFT = np.exp(-2j * np.pi * np.outer(np.arange(TONES), np.arange(TONES)) / TONES)


def root_spectrum(root):
    spectrum = DFT @ zadoff_chu(root)
    return spectrum / spectrum[0]


def root_phase(root):
    ratio = root_spectrum(root)
    if np.max(np.abs(np.abs(ratio) - 1.0)) > 1e-9:
        raise ModelError(f"root {root}: the spectrum is not of constant magnitude")
    index = np.angle(ratio) * TONES / (2 * np.pi)
    theta = np.rint(index)
    if np.max(np.abs(index - theta)) > 1e-6:
        raise ModelError(f"root {root}: a phase is not a multiple of 2 pi / 139")
    theta = theta.astype(np.int64) % TONES
    change = perturbation()
    if change is not None and change[0] == root:
        theta[change[1]] = (theta[change[1]] + 1) % TONES
    return theta


def root_phase_closed(root):
    inverse = pow(root, -1, TONES)
    k = np.arange(TONES, dtype=np.int64)
    return (70 * (inverse * k * k + k)) % TONES


def round_nearest(values):
    values = np.asarray(values, dtype=np.float64)
    if np.any(np.abs(values - np.floor(values) - 0.5) < 1e-6):
        raise ModelError("a table value falls on a half")
    return np.floor(values + 0.5).astype(np.int64)


ROOT_TABLES = {}


def root_table(root):
    if root not in ROOT_TABLES:
        theta = root_phase(root)
        angle = 2 * np.pi * theta / TONES
        ROOT_TABLES[root] = (round_nearest(16384 * np.cos(angle)), round_nearest(16384 * np.sin(angle)))
    return ROOT_TABLES[root]


# DATAPATH

def sat16(values):
    return np.clip(values, -32768, 32767)


def scale_input(values, shift):
    if shift == 0:
        return sat16(values)
    return sat16((values + (1 << (shift - 1))) >> shift)


def clipped(values, shift):
    rounded = (values + ((1 << shift) >> 1)) >> shift
    return int(np.count_nonzero(sat16(rounded) != rounded))


def correlate(acc_re, acc_im, root):
    cosine, sine = root_table(root)
    y_re = np.zeros(BINS, dtype=np.int64)
    y_im = np.zeros(BINS, dtype=np.int64)
    y_re[:TONES] = (acc_re * cosine + acc_im * sine + 8192) >> 14
    y_im[:TONES] = (acc_im * cosine - acc_re * sine + 8192) >> 14
    return y_re, y_im


TWIDDLE_COS = round_nearest(16384 * np.cos(2 * np.pi * np.arange(128) / BINS))
TWIDDLE_SIN = round_nearest(16384 * np.sin(2 * np.pi * np.arange(128) / BINS))
BIT_REVERSE = np.array([int(f"{n:08b}"[::-1], 2) for n in range(BINS)])


def butterfly_table():
    table = []
    for stage in range(8):
        span = 128 >> stage
        upper = np.array([index for index in range(BINS) if not index & span])
        table.append((span, upper, (upper % span) << stage))
    return table


BUTTERFLIES = butterfly_table()


def check_width(values, where):
    if np.any(values >= 1 << 23) or np.any(values < -(1 << 23)):
        raise ModelError(f"inverse DFT value outside 24 bits at {where}")


def inverse_dft(y_re, y_im):
    x_re = np.array(y_re, dtype=np.int64)
    x_im = np.array(y_im, dtype=np.int64)
    for stage, (span, upper, twiddle) in enumerate(BUTTERFLIES):
        lower = upper + span
        a_re, a_im = x_re[upper], x_im[upper]
        b_re, b_im = x_re[lower], x_im[lower]
        d_re = a_re - b_re
        d_im = a_im - b_im
        x_re[upper] = a_re + b_re
        x_im[upper] = a_im + b_im
        x_re[lower] = (d_re * TWIDDLE_COS[twiddle] - d_im * TWIDDLE_SIN[twiddle] + 8192) >> 14
        x_im[lower] = (d_re * TWIDDLE_SIN[twiddle] + d_im * TWIDDLE_COS[twiddle] + 8192) >> 14
        check_width(x_re, f"stage {stage}")
        check_width(x_im, f"stage {stage}")
    return x_re[BIT_REVERSE], x_im[BIT_REVERSE]


def power_profile(x_re, x_im):
    power = (x_re >> 8) ** 2 + (x_im >> 8) ** 2
    if np.any(power >= 1 << 31):
        raise ModelError("a power delay profile value reaches 2^31")
    return power


def window_bin(lag):
    return (256 * lag + 69) // 139


def windows(cyclic):
    if cyclic == 0:
        return [(0, 0, BINS - 1)]
    if cyclic > TONES:
        raise ModelError(f"Ncs = {cyclic}: the cyclic register refuses a value above {TONES}")
    count = min(TONES // cyclic, 64)
    table = []
    for preamble in range(count):
        lag = (TONES - preamble * cyclic) % TONES
        table.append((preamble, window_bin(lag), window_bin(lag + cyclic) - 1))
    ordered = [table[0]] + table[:0:-1]
    if ordered != sorted(table, key=lambda entry: entry[1]):
        raise ModelError(f"Ncs = {cyclic}: windows are not in order of their first bin")
    return ordered


def detect_beam(acc_re, acc_im, root, cyclic, threshold):
    y_re, y_im = correlate(acc_re, acc_im, root)
    x_re, x_im = inverse_dft(y_re, y_im)
    power = power_profile(x_re, x_im)
    noise = int(power.sum())
    limit = (threshold * noise) >> 16
    found = []
    for preamble, first, last in windows(cyclic):
        part = power[first:last + 1]
        place = int(np.argmax(part))
        peak = int(part[place])
        if peak > limit:
            found.append((preamble, place, peak))
    return found


# REPORT WORDS

def detection_word(occasion, preamble, best, first, last, advance, power):
    if not (0 <= advance < 256 and 0 <= power < 1 << 32 and first <= best <= last):
        raise ModelError("detection report field out of range")
    return (occasion << 60) | (preamble << 54) | (best << 51) | (first << 48) | (last << 45) \
        | (advance << 37) | (power << 5)


def end_word(occasion, runs, incomplete, overrun, lost, counts):
    runs = min(runs, 127)
    chain, early, ignored, refused = (min(counts[name], COUNTER_MAX) for name in COUNTERS)
    return (1 << 63) | (occasion << 60) | (runs << 53) | (incomplete << 52) | (overrun << 51) \
        | (lost << 43) | (chain << 35) | (early << 27) | (ignored << 19) | (refused << 11)


COUNTERS = ("chain", "early", "ignored", "refused")


def decode_word(word):
    if word >> 63:
        return {"type": "end", "occasion": (word >> 60) & 3, "runs": (word >> 53) & 127,
                "incomplete": (word >> 52) & 1, "overrun": (word >> 51) & 1, "lost": (word >> 43) & 255,
                "chain": (word >> 35) & 255, "early": (word >> 27) & 255, "ignored": (word >> 19) & 255,
                "refused": (word >> 11) & 255}
    return {"type": "detection", "occasion": (word >> 60) & 3, "preamble": (word >> 54) & 63,
            "best": (word >> 51) & 7, "first": (word >> 48) & 7, "last": (word >> 45) & 7,
            "advance": (word >> 37) & 255, "power": (word >> 5) & 0xFFFFFFFF}


def describe(word):
    fields = decode_word(word)
    if fields["type"] == "end":
        return ("end f={occasion} runs={runs} incomplete={incomplete} overrun={overrun} lost={lost:02x} "
                "chain={chain} early={early} ignored={ignored} refused={refused}").format(**fields)
    return ("detection f={occasion} v={preamble} best={best} first={first} last={last} "
            "advance={advance} power={power}").format(**fields)


# MERGE

class Merge:
    def __init__(self):
        self.runs = {}
        self.sent = 0

    def report(self, occasion, preamble):
        run = self.runs.pop(preamble)
        self.sent += 1
        return detection_word(occasion, preamble, run["best"], run["first"], run["last"],
                              run["advance"], run["power"])

    def detect(self, occasion, beam, preamble, advance, power):
        words = []
        run = self.runs.get(preamble)
        if run is not None and beam > 0 and run["last"] == beam - 1:
            run["last"] = beam
            if power > run["power"]:
                run.update(best=beam, advance=advance, power=power)
            return words
        if run is not None:
            words.append(self.report(occasion, preamble))
        self.runs[preamble] = {"first": beam, "last": beam, "best": beam, "advance": advance, "power": power}
        return words

    def flush(self, occasion):
        words = [self.report(occasion, preamble) for preamble in sorted(self.runs)]
        sent = self.sent
        self.sent = 0
        return words, sent


# STIMULUS FORMAT

class Event:
    __slots__ = ("event", "flags", "count", "valid", "info", "data")

    def __init__(self, event, count=0, flags=0, valid=0, info=None, data=None):
        self.event = event
        self.count = count
        self.flags = flags
        self.valid = valid
        self.info = list(info) if info is not None else [0] * SLICES
        self.data = list(data) if data is not None else [0] * SLICES

    def encode(self):
        if not 0 <= self.count < 1 << 16:
            raise ModelError(f"event count {self.count} does not fit 16 bits")
        value = (self.event << 2136) | (self.flags << 2132) | (self.count << 2116) | (self.valid << 2112)
        for group in range(SLICES):
            value |= self.info[group] << (2048 + 16 * group)
            value |= self.data[group] << (512 * group)
        return format(value, f"0{STIMULUS_DIGITS}x")

    @classmethod
    def decode(cls, line):
        value = int(line, 16)
        info = [(value >> (2048 + 16 * group)) & 0xFFFF for group in range(SLICES)]
        data = [(value >> (512 * group)) & ((1 << 512) - 1) for group in range(SLICES)]
        return cls((value >> 2136) & 15, (value >> 2116) & 0xFFFF, (value >> 2132) & 15,
                   (value >> 2112) & 15, info, data)


def read_stimulus(path):
    lines = pathlib.Path(path).read_text().split()
    return [Event.decode(line) for line in lines if line and not line.startswith("//")]


def write_stimulus(path, events):
    pathlib.Path(path).write_text("".join(event.encode() + "\n" for event in events))


def expected_lines(segments):
    lines = []
    for segment in segments:
        for report in segment.listed:
            kind = OCCASION_END if report.closing else REPORT_WORD
            lines.append(format((kind << 64) | report.word, f"0{EXPECTED_DIGITS}x"))
        lines.append(format(segment.kind << 64, f"0{EXPECTED_DIGITS}x"))
    return lines


def antenna_values(data):
    words = np.frombuffer(data.to_bytes(64, "little"), dtype="<u4").astype(np.int64)
    in_phase = ((words >> 16) ^ 0x8000) - 0x8000
    quadrature = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    return in_phase, quadrature


def pack_antennas(in_phase, quadrature):
    words = ((np.asarray(in_phase, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(quadrature, dtype=np.int64) & 0xFFFF)
    return int.from_bytes(words.astype("<u4").tobytes(), "little")


def tag_fields(info):
    return info >> 14, (info >> 12) & 3, (info >> 8) & 15, info & 0xFF


# BLOCK STATE

def default_parameters():
    return {"root": [0] * OCCASIONS, "cyclic": [0] * OCCASIONS, "threshold": [0] * OCCASIONS,
            "repetitions": 12, "occasions": 4, "shift": 0}


class Report:
    __slots__ = ("word", "closing", "early", "late", "counts", "occasion_end")

    def __init__(self, early, late, word=0, closing=False, occasion_end=None):
        self.word = word
        self.closing = closing
        self.early = early
        self.late = late
        self.occasion_end = occasion_end
        self.counts = {name: 0 for name in COUNTERS}


class Segment:
    def __init__(self):
        self.detections = []
        self.counter_events = []
        self.reports = []
        self.listed = []
        self.kind = SEGMENT_END
        self.flagged = []


class Occasion:
    def __init__(self, parameters, opened):
        self.parameters = parameters
        self.acc_re = np.zeros((OCCASIONS, TONES, BEAMS), dtype=np.int64)
        self.acc_im = np.zeros((OCCASIONS, TONES, BEAMS), dtype=np.int64)
        self.written = np.zeros((OCCASIONS, TONES, BEAMS), dtype=bool)
        self.unknown = np.zeros((OCCASIONS, TONES, BEAMS), dtype=bool)
        self.last_beam = opened
        self.flagged = None
        self.saturated = 0


class Detection:
    def __init__(self, occasion, closed, cause, slack, before, changes):
        self.occasion = occasion
        self.parameters = occasion.parameters
        self.closed = closed
        self.before = before
        self.cause = cause
        self.slack = slack
        self.jobs = BEAMS * occasion.parameters["occasions"]
        self.lost = set()
        self.overrun_at = None
        self.reports = None
        self.results = {}
        # Start and finish are kept until the block counts another lost job or overrun in changes.
        # An occasion that lost every job keeps its finish for good.
        self.changes = changes
        self.kept = {}
        self.settled = None
        self.first_word = self.jobs - 1
        for job in range(self.jobs):
            try:
                found = self.result(job)
            except ModelError:
                found = True
            if found or job % BEAMS == BEAMS - 1:
                self.first_word = job
                break

    def result(self, job):
        occasion_index, beam = divmod(job, BEAMS)
        if (occasion_index, beam) not in self.results:
            occasion = self.occasion
            written = occasion.written[occasion_index, :, beam]
            acc_re = np.where(written, occasion.acc_re[occasion_index, :, beam], 0)
            acc_im = np.where(written, occasion.acc_im[occasion_index, :, beam], 0)
            self.results[(occasion_index, beam)] = detect_beam(
                acc_re, acc_im, self.parameters["root"][occasion_index], self.parameters["cyclic"][occasion_index],
                self.parameters["threshold"][occasion_index])
        return self.results[(occasion_index, beam)]

    def remembered(self, name, work):
        kept = self.kept.get(name)
        if kept is None or kept[0] != self.changes[0]:
            kept = (self.changes[0], work())
            self.kept[name] = kept
        return kept[1]

    @property
    def start(self):
        return self.remembered("start", self.waited_start)

    def waited_start(self):
        # A closed occasion waits until the detection before it has sent its last end marker.
        if self.before is None:
            return self.closed
        sent = self.before.finish()
        return max(self.closed[0], sent[0]), max(self.closed[1], sent[1] + START_WINDOW)

    def job_slack(self, job):
        # Only a word that waits in the output delays later jobs, so the jobs up to the first one
        # that gives a word keep their slots, unless words of the detection before may still wait.
        start = self.start
        pending = self.before is not None and self.before.finish()[1] + MARGIN >= start[0]
        return self.slack if pending or job > self.first_word else 0

    def job_start(self, job):
        start = self.start
        return start[0] + JOB_CYCLES * job, start[1] + JOB_CYCLES * job + self.job_slack(job)

    def job_reports(self, job):
        start = self.start
        return start[0] + JOB_CYCLES * job, start[1] + JOB_CYCLES * (job + 1) + self.slack + REPORT_LAG

    def end(self):
        return self.start[1] + JOB_CYCLES * self.jobs + self.slack + REPORT_LAG

    def finish(self):
        # Cycles in which the last end marker can leave. An occasion that lost every job sends its
        # end markers without waiting for job slots. After another lost occasion it sends them
        # within LOST_STEP of that one's, because openings can come every C cycles and every
        # occasion must report.
        if len(self.lost) == self.jobs:
            if self.settled is None:
                self.settled = self.lost_finish()
            return self.settled
        return self.remembered("finish", self.marker_window)

    def marker_window(self):
        start = self.start
        last = self.jobs - 1
        if last in self.lost:
            return max(start[0], self.overrun_at[0]), self.end()
        return start[0] + JOB_CYCLES * last + JOB_WORK, self.end()

    def lost_finish(self):
        start = self.start
        if self.before is None or len(self.before.lost) < self.before.jobs:
            return start[0], start[1] + REPORT_LAG
        sent = self.before.finish()
        return start[0], max(self.closed[1] + REPORT_LAG, sent[1] + LOST_STEP)


class Block:
    def __init__(self, reset_offset=1, idle_offset=0, slack=JOB_SLACK, flip=(), drop=(), first_tone=FIRST_TONE):
        self.reset_offset = reset_offset
        self.idle_offset = idle_offset
        self.slack = slack
        # Changes that make cases check what they test: a slice's set flipped for the
        # tone at (cycle, group), weight writes at the given beat cycles left out, and
        # another first tone after the first arm.
        self.first_tone = first_tone
        self.flip = frozenset(flip)
        self.drop = frozenset(drop)
        self.memory = np.zeros((SLICES, 2, BEAMS, 4), dtype=object)
        self.changes = [0]
        self.segments = []
        self.taken_after = None
        self.statistics = {"tone_beats": 0, "config_beats": 0, "other_beats": 0, "accepted": [0] * SLICES,
                           "saturated": 0, "packets": 0}
        self.clear()

    def clear(self):
        self.segment = Segment()
        self.segments.append(self.segment)
        self.parameters = [default_parameters(), default_parameters()]
        self.written = np.zeros((SLICES, 2, BEAMS, 4), dtype=bool)
        self.active = None
        self.armed = False
        self.first_arm = None
        self.swap_time = None
        self.last_accepted = [None] * SLICES
        self.occasion = None
        self.chain = []

    # TIME-DRIVEN RULES

    def timeout_window(self):
        occasion = self.occasion
        limit = TIMEOUT_F4 if occasion.parameters["occasions"] == 4 else TIMEOUT
        return occasion.last_beam[0] + limit, occasion.last_beam[1] + limit + TIMEOUT_JITTER

    def resolve_timeout(self, early, late, what):
        if self.occasion is None:
            return
        fire_early, fire_late = self.timeout_window()
        if late + MARGIN < fire_early:
            return
        if early > fire_late + MARGIN:
            self.close((fire_early, fire_late), "timeout")
            return
        raise ModelError(f"{what} at cycles {early} to {late} is within {MARGIN} cycles of the idle timeout "
                         f"({fire_early} to {fire_late})")

    def close(self, start, cause):
        occasion = self.occasion
        self.occasion = None
        detections = self.segment.detections
        detection = Detection(occasion, start, cause, self.slack, detections[-1] if detections else None,
                              self.changes)
        detections.append(detection)
        self.statistics["saturated"] += occasion.saturated
        if occasion.flagged is not None:
            self.segment.flagged.append((occasion.flagged, detection))

    def open(self, arrival, parameters):
        for detection in self.segment.detections:
            if len(detection.lost) == detection.jobs or arrival[0] > detection.end() + MARGIN:
                continue
            for job in range(detection.jobs):
                start = detection.job_start(job)
                if start[1] + READ_CYCLES + MARGIN < arrival[0]:
                    continue
                # A job that cannot have read every slot by the latest arrival is lost, however
                # close its start.
                if start[0] > arrival[1] + MARGIN or start[0] + READ_LEAST > arrival[1]:
                    detection.lost.add(job)
                    self.changes[0] += 1
                    continue
                raise ModelError(f"occasion opening at {arrival[0]} to {arrival[1]} is within {MARGIN} cycles "
                                 f"of the reads of job {job} ({start[0]} to {start[1] + READ_CYCLES})")
            if detection.lost and detection.overrun_at is None:
                detection.overrun_at = arrival
                self.changes[0] += 1
        for occasion_index in range(parameters["occasions"]):
            if parameters["root"][occasion_index] == 0:
                raise ModelError(f"occasion opens with no root for FDM occasion {occasion_index}")
        self.occasion = Occasion(parameters, arrival)

    def replace(self, arrival, parameters):
        # The new occasion writes the slots that the open one would read, so
        # the open one closes with every job lost and reports only its end markers.
        self.close(arrival, "new occasion")
        detection = self.segment.detections[-1]
        detection.lost = set(range(detection.jobs))
        detection.overrun_at = arrival
        self.changes[0] += 1
        self.open(arrival, parameters)

    # BEATS

    def beat(self, time, event):
        valid = [(event.valid >> group) & 1 for group in range(SLICES)]
        kinds = [tag_fields(info)[0] for info in event.info]
        if any(valid[group] and kinds[group] == KIND_TONE for group in range(SLICES)):
            self.statistics["tone_beats"] += 1
        elif valid[0] and kinds[0] == KIND_CONFIG:
            self.statistics["config_beats"] += 1
        elif any(valid):
            self.statistics["other_beats"] += 1
        if time < self.taken_after:
            return

        # SLICES
        for group in range(SLICES):
            if not valid[group]:
                continue
            kind, occasion, repetition, tone = tag_fields(event.info[group])
            if kind >= 2:
                if self.first_arm is None:
                    raise ModelError(f"beat of kind {kind} at cycle {time} before the first arm: counting not "
                                     "specified")
                self.count("ignored", time, time + EVENT_LAG)
                continue
            if kind == KIND_CONFIG:
                continue
            if tone >= TONES:
                raise ModelError(f"tone {tone} at cycle {time}: its counting and spacing are not specified")
            if self.first_arm is None or time < self.first_arm + self.first_tone:
                continue
            last = self.last_accepted[group]
            if last is not None and time - last < C:
                self.count("early", time, time + EVENT_LAG)
            else:
                self.last_accepted[group] = time
                self.statistics["accepted"][group] += 1
                register_set = self.slice_set(group, time)
                record = {"time": time, "group": group, "tag": event.info[group],
                          "beams": self.slice_beams(group, register_set, event.data[group]),
                          "flagged": event.flags & 1 if group == 0 else 0}
                if group == 0 and (repetition, occasion, tone) == (0, 0, 0):
                    record["parameters"] = self.parameter_copy()
                self.chain.append(record)
        if event.flags & 1 and not any(record["time"] == time and record["group"] == 0 for record in self.chain):
            self.chain.append({"time": time, "group": None, "flagged": 1})

        # CONFIGURATION
        if valid[0] and kinds[0] == KIND_CONFIG:
            self.packet(time, event.data[0] & ((1 << 128) - 1))

        # SWAP
        if valid[0] and kinds[0] == KIND_TONE and self.armed:
            _, occasion, repetition, tone = tag_fields(event.info[0])
            active = self.parameters[self.active]
            if (repetition, occasion, tone) == (active["repetitions"] - 1, active["occasions"] - 1, TONES - 1):
                self.swap(time)

    def swap(self, time):
        self.active ^= 1
        self.armed = False
        self.swap_time = time

    # WEIGHT SETS IN THE SLICES

    def slice_set(self, group, time):
        # The slices run before the packet and swap of group 0's beat in the same cycle, so a
        # tone takes the set and the words that every earlier beat on group 0 left.
        chosen = self.active
        if (time, group) in self.flip:
            chosen ^= 1
        return chosen

    def parameter_copy(self):
        active = self.parameters[self.active]
        return {key: (list(value) if isinstance(value, list) else value) for key, value in active.items()}

    # CHAIN

    def settle(self, now):
        # Slice k joins group 0's tone with its own beat of the same tag from one cycle
        # before to 2k - 1 cycles after group 0's beat, so a tone is summed once no
        # partner can still come.
        reach = 2 * (SLICES - 1) - 1
        ready = sorted((record for record in self.chain if record["group"] in (0, None)
                        and record["time"] + reach < now), key=lambda record: record["time"])
        for record in ready:
            self.chain.remove(record)
            time = record["time"]
            if record["group"] is None:
                if self.occasion is not None:
                    self.occasion.flagged = time
                continue
            beam_re, beam_im, unknown = record["beams"]
            for group in range(1, SLICES):
                partner = [other for other in self.chain if other["group"] == group and other["tag"] == record["tag"]
                           and -CHAIN_EARLY <= other["time"] - time <= 2 * group - 1]
                if not partner:
                    self.count("chain", time + 1, time + BEAM_LATENCY, BEAMS)
                    continue
                self.chain.remove(partner[0])
                local_re, local_im, local_unknown = partner[0]["beams"]
                beam_re = beam_re + local_re
                beam_im = beam_im + local_im
                unknown = unknown or local_unknown
            self.correlator_tone(time, record["tag"], beam_re, beam_im, unknown, record["flagged"],
                                 record.get("parameters"))
        for record in [record for record in self.chain if record["group"] not in (0, None)
                       and record["time"] + CHAIN_EARLY + reach < now]:
            self.chain.remove(record)
            self.count("chain", record["time"] + 1, record["time"] + BEAM_LATENCY, BEAMS)

    def count(self, name, early, late, amount=1):
        self.segment.counter_events.append((name, early, late, amount))

    def slice_beams(self, group, register_set, data):
        in_phase, quadrature = antenna_values(data)
        weights_re = np.zeros((BEAMS, GROUP_ANTENNAS), dtype=np.int64)
        weights_im = np.zeros((BEAMS, GROUP_ANTENNAS), dtype=np.int64)
        unknown = not bool(self.written[group, register_set].all())
        for beam in range(BEAMS):
            for quad in range(4):
                word = int(self.memory[group, register_set, beam, quad])
                for index in range(4):
                    half = (word >> (16 * index)) & 0xFFFF
                    weights_re[beam, 4 * quad + index] = ((half >> 8) ^ 0x80) - 0x80
                    weights_im[beam, 4 * quad + index] = ((half & 0xFF) ^ 0x80) - 0x80
        beam_re = weights_re @ in_phase - weights_im @ quadrature
        beam_im = weights_im @ in_phase + weights_re @ quadrature
        return beam_re, beam_im, unknown

    def correlator_tone(self, time, tag, beam_re, beam_im, unknown, flagged, parameters):
        arrival = (time + 1, time + BEAM_LATENCY)
        _, occasion_index, repetition, tone = tag_fields(tag)
        opening = (repetition, occasion_index, tone) == (0, 0, 0)
        self.resolve_timeout(*arrival, "a beam")
        if self.occasion is None:
            if not opening:
                return
            self.open(arrival, parameters)
        elif opening:
            self.replace(arrival, parameters)
        occasion = self.occasion
        shift = occasion.parameters["shift"]
        value_re = scale_input(beam_re, shift)
        value_im = scale_input(beam_im, shift)
        occasion.saturated += clipped(beam_re, shift) + clipped(beam_im, shift)
        slot_written = occasion.written[occasion_index, tone]
        if slot_written.any() != slot_written.all():
            raise ModelError("slot written for some beams only")
        if slot_written.all():
            total_re = occasion.acc_re[occasion_index, tone] + value_re
            total_im = occasion.acc_im[occasion_index, tone] + value_im
            occasion.saturated += int(np.count_nonzero(sat16(total_re) != total_re))
            occasion.saturated += int(np.count_nonzero(sat16(total_im) != total_im))
            occasion.acc_re[occasion_index, tone] = sat16(total_re)
            occasion.acc_im[occasion_index, tone] = sat16(total_im)
        else:
            occasion.acc_re[occasion_index, tone] = value_re
            occasion.acc_im[occasion_index, tone] = value_im
            occasion.written[occasion_index, tone] = True
        if unknown:
            occasion.unknown[occasion_index, tone] = True
        occasion.last_beam = arrival
        if flagged:
            occasion.flagged = time
        parameters = occasion.parameters
        if (repetition, occasion_index, tone) == (parameters["repetitions"] - 1, parameters["occasions"] - 1,
                                                  TONES - 1):
            self.close((time + 1, time + START_WINDOW), "closing tone")

    def packet(self, time, packet):
        self.statistics["packets"] += 1
        unit = packet >> 124
        address = (packet >> 64) & 0xFF
        data = packet & ((1 << 64) - 1)
        register_set = (address >> 6) & 1
        refused = False
        if unit < SLICES:
            old_set_busy = self.swap_time is not None and time - self.swap_time < C
            if address & 0xA0 or register_set == self.active:
                refused = True
            elif old_set_busy:
                # the closing tone still reads the old set
                refused = True
            elif time not in self.drop:
                beam = (address >> 2) & 7
                quad = address & 3
                self.memory[unit, register_set, beam, quad] = data
                self.written[unit, register_set, beam, quad] = True
        elif unit == UNIT_CORRELATOR:
            register = (address >> 2) & 15
            occasion_index = address & 3
            parameters = self.parameters[register_set]
            if address & 0x80 or register > 3 or (register == 3 and occasion_index != 0):
                refused = True
            elif register_set == self.active:
                refused = True
            elif register == 0:
                root = data & 0xFF
                if root == 0 or root >= TONES:
                    refused = True
                else:
                    parameters["root"][occasion_index] = root
            elif register == 1:
                cyclic = data & 0xFF
                if cyclic > TONES:
                    refused = True
                else:
                    parameters["cyclic"][occasion_index] = cyclic
            elif register == 2:
                parameters["threshold"][occasion_index] = data & 0xFFFF
            else:
                parameters["repetitions"] = (data & 15) + 1
                parameters["occasions"] = ((data >> 4) & 3) + 1
                parameters["shift"] = (data >> 8) & 15
        elif unit == UNIT_TOP:
            if address != 0:
                refused = True
            elif self.active is None:
                self.active = 0
                self.first_arm = time
            elif not self.armed:
                self.armed = True
        elif unit in (5, 6):
            refused = True
        else:
            raise ModelError(f"packet for unit {unit} at cycle {time}: units 8 to 15 are not specified")
        if refused:
            self.count("refused", time, time + EVENT_LAG)

    # SEGMENTS

    def finish_segment(self, cut):
        segment = self.segment
        for detection in segment.detections:
            self.run_detection(detection)
            segment.reports.extend(detection.reports)
        ends = [report for report in segment.reports if report.occasion_end is not None]
        for name, early, late, amount in segment.counter_events:
            target = None
            for report in ends:
                if late < report.early - MARGIN:
                    target = report
                    break
                if early <= report.late + MARGIN:
                    raise ModelError(f"{name} event at cycles {early} to {late} is within {MARGIN} cycles of an "
                                     f"end-of-occasion report ({report.early} to {report.late})")
            if target is not None:
                target.counts[name] += amount
        for report in ends:
            report.word = end_word(*report.occasion_end, report.counts)
        if cut is None:
            segment.listed = list(segment.reports)
            segment.kind = SEGMENT_END
        elif all(report.late + MARGIN < cut for report in segment.reports):
            segment.listed = list(segment.reports)
            segment.kind = SEGMENT_END
        else:
            segment.listed = [report for report in segment.reports if report.early <= cut]
            segment.kind = SEGMENT_CUT
        for time, detection in segment.flagged:
            closing = [report for report in detection.reports if report.closing]
            if segment.kind != SEGMENT_END or not closing or closing[0] not in segment.listed:
                raise ModelError(f"flagged beat at cycle {time} has no end-of-occasion report that must arrive")
            if self.slack != math.inf and closing[0].late - time > REPORT_LIMIT:
                raise ModelError(f"occasion flagged at {time} may report {closing[0].late - time} cycles later")
        listed_closing = [report for report in segment.listed if report.closing]
        if len(listed_closing) != len(segment.flagged) and segment.kind == SEGMENT_END:
            raise ModelError("each occasion that reports must have its last tone flagged")
        if segment.kind == SEGMENT_CUT and listed_closing:
            raise ModelError("a segment cut short lists an end-of-occasion report of f = F - 1")

    def run_detection(self, detection):
        if detection.reports is not None:
            return
        occasion = detection.occasion
        parameters = detection.parameters
        merge = Merge()
        reports = []
        for occasion_index in range(parameters["occasions"]):
            for beam in range(BEAMS):
                job = BEAMS * occasion_index + beam
                if job in detection.lost:
                    continue
                written = occasion.written[occasion_index, :, beam]
                if (occasion.unknown[occasion_index, :, beam] & written).any():
                    raise ModelError("detection reads a slot built with weights not written since reset")
                found = detection.result(job)
                window = detection.job_reports(job)
                for preamble, advance, power in found:
                    for word in merge.detect(occasion_index, beam, preamble, advance, power):
                        reports.append(Report(*window, word=word))
            last_job = BEAMS * occasion_index + BEAMS - 1
            early, late = detection.job_reports(last_job)
            lost = sum(1 << beam for beam in range(BEAMS) if BEAMS * occasion_index + beam in detection.lost)
            if len(detection.lost) == detection.jobs:
                early, late = detection.finish()
            elif lost:
                early = min(early, detection.overrun_at[0])
            words, runs = merge.flush(occasion_index)
            reports.extend(Report(early, late, word=word) for word in words)
            incomplete = int(not occasion.written[occasion_index].all())
            closing = occasion_index == parameters["occasions"] - 1
            reports.append(Report(early, late, closing=closing,
                                  occasion_end=(occasion_index, runs, incomplete, int(bool(lost)), lost)))
        detection.reports = reports

    # EVENTS

    def run(self, events):
        now = 0
        self.taken_after = None
        for index, event in enumerate(events):
            if event.event == EVENT_BEAT:
                if self.taken_after is None:
                    raise ModelError("beat before the first reset")
                if event.count < 1:
                    raise ModelError(f"event {index}: beat count 0")
                now += event.count
                self.settle(now)
                self.beat(now, event)
            elif event.event == EVENT_IDLE:
                now += event.count + self.idle_offset
            elif event.event == EVENT_RESET:
                if event.count < RESET_MIN:
                    raise ModelError(f"event {index}: reset of {event.count} cycles")
                # a word can still be taken at the first two edges of reset
                cut = now + 2
                self.settle(math.inf)
                if self.taken_after is not None:
                    self.resolve_timeout(cut, cut, "a reset")
                    self.finish_segment(cut)
                self.clear()
                edge_one = now + event.count + 1
                self.taken_after = edge_one + FIRST_EDGE - 1
                now = edge_one - 1 + self.reset_offset
            elif event.event == EVENT_END:
                if index != len(events) - 1:
                    raise ModelError("end event before the last line")
                self.settle(math.inf)
                if self.occasion is not None:
                    self.close(self.timeout_window(), "timeout")
                self.finish_segment(None)
                self.end_time = now
                return self.segments
            else:
                raise ModelError(f"event {index}: unknown code {event.event}")
        raise ModelError("stimulus has no end event")


# CASE RESULTS

def run_case(events, ready_free=False):
    # Each reading of the case format, and report_ready held low where asked, must give the same reports.
    variants = [(reset_offset, idle_offset) for reset_offset in (1, 0) for idle_offset in (0, 1)]
    reference = None
    blocks = []
    for reset_offset, idle_offset in variants:
        block = Block(reset_offset, idle_offset)
        segments = block.run(events)
        lines = expected_lines(segments)
        if reference is None:
            reference = lines
        elif lines != reference:
            raise ModelError(f"the expected reports change with the reset offset {reset_offset} and idle offset "
                             f"{idle_offset}")
        blocks.append(block)
    if ready_free:
        block = Block(1, 0, slack=math.inf)
        if expected_lines(block.run(events)) != reference:
            raise ModelError("the expected reports depend on report_ready")
    return blocks[0], reference
