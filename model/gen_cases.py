#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rib_model as rm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RELEASE = "1.0"

# SIGNAL LEVELS
NOISE = 100.0           # per component
UPLINK = 125.0          # 20 dB over noise on 64 of 4,096 subcarriers
RADAR = 20000.0
SHORT = 320
TAIL = 264              # after the last marker, so the symbol before it closes
LEAD_LINES = 48
WORKLOAD_SYMBOLS = 3    # about 6 MB of case files each

# EVENT KINDS
CFG_WRITE, CFG_READ = 0x01, 0x02
CORE_RESET, RX_RESET, CFG_RESET = 0x10, 0x11, 0x15
EQ_LOW, TREADY_RANDOM, EQ_OFFER_HOLD = 0x20, 0x21, 0x22
RX_PERIOD, RX_PHASE = 0x30, 0x34
END = 0xFF

FLAG_SATURATION, FLAG_WORKLOAD, FLAG_RANDOM = 1, 2, 4


class Scene:
    """Complex baseband samples of every antenna, one row per instant."""

    def __init__(self, seed, instants):
        self.rng = np.random.default_rng(seed)
        self.instants = instants
        shape = (rm.PARTITIONS, instants, rm.ANTENNAS)
        self.i = self.rng.normal(0.0, NOISE, shape)
        self.q = self.rng.normal(0.0, NOISE, shape)

    def uplink(self, start, stop, partitions=range(4), antennas=range(16), sigma=UPLINK):
        for p in partitions:
            for a in antennas:
                self.i[p, start:stop, a] += self.rng.normal(0.0, sigma, stop - start)
                self.q[p, start:stop, a] += self.rng.normal(0.0, sigma, stop - start)

    def pulse(self, start, length, partitions=range(4), antennas=range(16), amplitude=RADAR):
        stop = min(start + length, self.instants)
        start = max(0, start)
        turns = self.rng.uniform(-0.4, 0.4)
        steps = np.arange(stop - start)
        for p in partitions:
            for a in antennas:
                phase = 2 * np.pi * (turns * steps + self.rng.uniform())
                self.i[p, start:stop, a] += amplitude * np.cos(phase)
                self.q[p, start:stop, a] += amplitude * np.sin(phase)

    def gain(self, start, factor, partitions=range(4), antennas=range(16)):
        for p in partitions:
            for a in antennas:
                self.i[p, start:, a] *= factor
                self.q[p, start:, a] *= factor

    def powers(self, p):
        """Sample powers as the link carries them, one row per instant."""
        i_part = np.clip(np.rint(self.i[p]), -32768, 32767).astype(np.int64)
        q_part = np.clip(np.rint(self.q[p]), -32768, 32767).astype(np.int64)
        return i_part * i_part + q_part * q_part

    def words(self, p):
        i_part = np.clip(np.rint(self.i[p]), -32768, 32767).astype(np.int64) & 0xFFFF
        q_part = np.clip(np.rint(self.q[p]), -32768, 32767).astype(np.int64) & 0xFFFF
        samples = ((q_part << 16) | i_part).astype(np.uint64)
        words = []
        for n in range(self.instants):
            row = samples[n]
            for w in range(4):
                low = int(row[4 * w]) | (int(row[4 * w + 1]) << 32)
                high = int(row[4 * w + 2]) | (int(row[4 * w + 3]) << 32)
                words.append(low | (high << 64))
        return words


class LinkPlan:
    """Lines of one link, built from scene instants, with faults applied."""

    def __init__(self, scene, p, markers, start=None, stop=None, lead=LEAD_LINES,
                 phase_fs=500000, period_fs=rm.RX_PERIOD_FS, pre_words=0):
        self.p = p
        self.phase_fs = phase_fs
        self.period_fs = period_fs
        start = markers[0] if start is None else start
        stop = scene.instants if stop is None else stop
        self.lines = []
        self.origin = []
        first = lead + 4 * start - pre_words
        for _ in range(first):
            self.lines.append((0, 0, 0))
            self.origin.append(None)
        if stop > start:
            words = scene.words(p)
            marks = set(markers)
            for k in range(4 * start - pre_words, 4 * stop):
                n, w = divmod(k, 4)
                marker = 1 if (w == 0 and n in marks) else 0
                self.lines.append((1, marker, words[k]))
                self.origin.append((n, w))
        else:
            self.lines = [(0, 0, 0)]
            self.origin = [None]

    def index(self, n, w=0):
        return self.origin.index((n, w))

    def gap(self, n, w, count):
        k = self.index(n, w)
        for j in range(k, k + count):
            self.lines[j] = (0, 0, 0)

    def stray(self, n):
        k = self.index(n, 0)
        valid, _, data = self.lines[k]
        if not valid:
            raise ValueError("a stray marker on a lost word has no effect")
        self.lines[k] = (1, 1, data)

    def early(self, n, words):
        """Marker of instant n comes after only 4 - words words of the frame before."""
        k = self.index(n, 0)
        del self.lines[k - words:k]
        del self.origin[k - words:k]

    def link(self):
        return rm.Link(self.lines, self.period_fs, self.phase_fs)

    def time(self, n, w=0):
        return self.link().time(self.index(n, w))


class RunPlan(LinkPlan):
    """A link that is idle except for runs of frames, each starting at a chosen line."""

    def __init__(self, scene, p, runs, phase_fs, period_fs=rm.RX_PERIOD_FS):
        self.p = p
        self.phase_fs = phase_fs
        self.period_fs = period_fs
        self.lines = [(0, 0, 0)]
        self.origin = [None]
        words = scene.words(p)
        for line, first, stop, markers in runs:
            if line < len(self.lines):
                raise ValueError(f"link {p}: run at line {line} overlaps the run before it")
            self.lines += [(0, 0, 0)] * (line - len(self.lines))
            self.origin += [None] * (line - len(self.origin))
            marks = set(markers)
            for k in range(4 * first, 4 * stop):
                n, w = divmod(k, 4)
                self.lines.append((1, 1 if (w == 0 and n in marks) else 0, words[k]))
                self.origin.append((n, w))


class Case:
    def __init__(self, name, scene, plans, flags=0):
        self.name = name
        self.scene = scene
        self.plans = plans
        self.flags = flags
        self.writes = []
        self.reads = []
        self.core_resets = []
        self.rx_resets = [[] for _ in range(rm.PARTITIONS)]
        self.cfg_resets = []
        self.eq_low = []
        self.tready_random = []
        self.beats = None
        self.offer_hold = None
        self.model = None

    def quiet_time(self):
        """A time after the last rx line, for the closing register checks."""
        last = max(plan.link().time(len(plan.lines)) for plan in self.plans)
        return int(last) + 3000

    def closing(self, actions):
        time = self.quiet_time()
        for action in actions:
            if action[0] == "w":
                self.write(time, action[1], action[2])
            else:
                self.read(time, action[1])
            time += 400

    def write(self, time, addr, value):
        self.writes.append((int(time), addr, value))

    def read(self, time, addr):
        self.reads.append((int(time), addr))

    def model_for(self, shift=0.0):
        random = bool(self.flags & FLAG_RANDOM)
        tready = list(self.tready_random)
        if random:
            tready.append((0.0, 1e12))
        return rm.Model([plan.link() for plan in self.plans],
                        core_resets=self.core_resets, rx_resets=self.rx_resets,
                        writes=self.writes, eq_ready_low=self.eq_low,
                        tready_random=tready, random_ready=random, cfg_shift=shift,
                        release=RELEASE, offer_hold=self.offer_hold)

    def run(self):
        model = self.model_for()
        model.run()
        if any(addr in rm.DETECTOR_REGISTERS for _, addr, _ in self.writes):
            for shift in (rm.CFG_EFFECT[0] - 100.0, rm.CFG_EFFECT[1] - 100.0):
                other = self.model_for(shift)
                other.run()
                for p in range(rm.PARTITIONS):
                    if other.fft[p] != model.fft[p]:
                        first = next(k for k, (a, b) in enumerate(zip(other.fft[p], model.fft[p]))
                                     if a != b)
                        raise rm.TimingError(f"{self.name}: detector write timing changes "
                                             f"partition {p} word {first}")
                # the floors in the records can move without any FFT word changing
                if other.eq != model.eq:
                    first = next(k for k, (a, b) in enumerate(zip(other.eq, model.eq)) if a != b)
                    raise rm.TimingError(f"{self.name}: detector write timing changes eq word {first}")
        self.model = model
        return model

    def default_beats(self, count=4, seed=7):
        rng = np.random.default_rng(seed)
        beats = []
        eq_count = 0
        for symbol in self.model.symbols:
            if not symbol.dropped:
                eq_count = symbol.eq_count
            for k in range(count):
                beats.append((eq_count, k == count - 1, symbol.tag, llr_data(rng)))
        return beats

    def end_time(self):
        model = self.model
        last = 0.0
        for plan in self.plans:
            last = max(last, plan.link().time(len(plan.lines)))
        for symbol in model.stored():
            last = max(last, symbol.done_time[1])
        for early, late in model.beat_times:
            last = max(last, late)
        return last

    def events(self):
        model = self.model
        events = []
        for p, plan in enumerate(self.plans):
            events.append((0, RX_PHASE + p, 0, plan.phase_fs))
            if plan.period_fs != rm.RX_PERIOD_FS:
                events.append((0, RX_PERIOD + p, 0, plan.period_fs))
        if self.offer_hold:
            events.append((0, EQ_OFFER_HOLD, 0, self.offer_hold[1]))
        for time, addr, value in self.writes:
            events.append((time, CFG_WRITE, addr, value))
        for time, addr in self.reads:
            events.append((time, CFG_READ, addr, model.read(addr, time)))
        for time, length in self.core_resets:
            events.append((int(time), CORE_RESET, 0, int(length)))
        for p in range(rm.PARTITIONS):
            for time, length in self.rx_resets[p]:
                events.append((int(time), RX_RESET + p, 0, int(length)))
        for time, length in self.cfg_resets:
            events.append((int(time), CFG_RESET, 0, int(length)))
        for time, length in self.eq_low:
            events.append((int(time), EQ_LOW, 0, int(length)))
        for time, length in self.tready_random:
            events.append((int(time), TREADY_RANDOM, 0, int(length)))
        busy = int(self.end_time())
        for time, kind, arg, data in events:
            if kind in (CFG_WRITE, CFG_READ) and time > self.quiet_time():
                if time < busy + 500:
                    raise rm.TimingError(f"{self.name}: closing access at {time} ns "
                                         f"before traffic ends at {busy} ns")
        finish = max([busy] + [e[0] for e in events]) + 1000
        events.sort(key=lambda e: (e[0], e[1]))
        check_spacing(self.name, events)
        events.append((finish, END, 0, 0))
        return events, finish

    def emit(self):
        model = self.model
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        counts = []

        for plan in self.plans:
            lines = [f"{(v << 129) | (m << 128) | d:033x}" for v, m, d in plan.lines]
            counts.append(write_lines(folder, f"rx{plan.p}.hex", lines))
        for p in range(rm.PARTITIONS):
            lines = [f"{(line << 76) | (epoch << 72) | word:024x}"
                     for line, epoch, word in model.fft[p]]
            counts.append(write_lines(folder, f"fft{p}.hex", lines))
        lines = []
        for last_lines, epoch, tag, group, data in model.eq:
            value = 0
            for p in range(rm.PARTITIONS):
                value |= (last_lines[p] & 0xFFFFF) << (140 + 20 * p)
            value |= (epoch << 137) | (tag << 132) | (group << 128) | data
            lines.append(f"{value:055x}")
        counts.append(write_lines(folder, "eq.hex", lines))
        beats = self.beats or []
        lines = []
        for beat in beats:
            after, tlast, tag, data = beat[:4]
            offer = len(beat) > 4 and beat[4]
            lines.append(f"{(after << 136) | (int(offer) << 134) | (int(tlast) << 133) | (tag << 128) | data:037x}")
        counts.append(write_lines(folder, "llr_in.hex", lines))
        lines = [f"{(int(drop) << 134) | (int(tlast) << 133) | (tag << 128) | data:034x}"
                 for drop, tlast, tag, data in self.expected]
        counts.append(write_lines(folder, "llr_out.hex", lines))
        events, finish = self.events()
        lines = [f"{(kind << 72) | (arg << 64) | ((data & 0xFFFFFFFF) << 32) | time:020x}"
                 for time, kind, arg, data in events]
        counts.append(write_lines(folder, "events.hex", lines))
        watchdog = finish + 20000
        meta = counts + [self.flags, watchdog]
        write_lines(folder, "meta.hex", [f"{value:08x}" for value in meta])
        return counts, finish

    def build(self, make_beats=None, check=None):
        self.run()
        if check:
            check(self)
        self.beats = make_beats(self) if make_beats else self.default_beats()
        self.expected = self.model.run_llr(self.beats)
        return self.emit()


def llr_data(rng):
    lanes = np.clip(np.rint(rng.normal(0.0, 40.0, 16)), -128, 127).astype(np.int64) & 0xFF
    value = 0
    for k, lane in enumerate(lanes):
        value |= int(lane) << (8 * k)
    return value


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        for line in lines:
            handle.write(line + "\n")
    return len(lines)


def check_spacing(name, events):
    """cfg accesses must not queue behind each other."""
    accesses = [e[0] for e in events if e[1] in (CFG_WRITE, CFG_READ)]
    for a, b in zip(accesses, accesses[1:]):
        if b - a < 300:
            raise rm.TimingError(f"{name}: cfg accesses at {a} and {b} ns are too close")


def starts(lengths, first=0):
    """Marker instants for a list of symbol lengths."""
    points = [first]
    for length in lengths:
        points.append(points[-1] + length)
    return points


def short_scene(seed, lengths, transmissions=True):
    markers = starts(lengths)
    scene = Scene(seed, markers[-1] + TAIL)
    if transmissions:
        scene.uplink(0, scene.instants)
    return scene, markers


# CASES

COUNTERS = [("r", rm.MISSING), ("r", rm.DROPPED), ("r", rm.UNSCALED), ("r", rm.STATUS)]
SETTLE_256 = 0x0100000C


def idle_plans(scene, plans, active):
    """Links of partitions outside active never start."""
    return [plans[p] if p in active else LinkPlan(scene, p, [0], start=0, stop=0)
            for p in range(rm.PARTITIONS)]


def fill_runs(plan, first):
    """Two pending fill runs in every word position, then a third that merges."""
    for w in range(4):
        start = first + 9 * w
        for n in (start, start + 1, start + 30, start + 31, start + 32, start + 60, start + 61):
            plan.gap(n, w, 1)


def separate_intervals(scene, base, phase):
    """Two blanking intervals pending on every antenna, the second with a phase of its own."""
    for p in range(rm.PARTITIONS):
        for a in range(rm.ANTENNAS):
            first = base + (a + 3 * p) % 16
            second = base + 240 + (5 * a + 3 * p + phase) % 16
            scene.pulse(first, 20, partitions=[p], antennas=[a])
            scene.pulse(second, 20, partitions=[p], antennas=[a])


def hangover_pulses(scene, start, swap):
    """Detections that extend one interval before and after HANGOVER falls from 127 to 0."""
    # Antennas of one parity extend the newer of two pending intervals, the
    # others a single one. Between the two groups of detections no antenna
    # is active, which is where hangover_writes lands the change.
    for p in range(rm.PARTITIONS):
        for a in range(rm.ANTENNAS):
            offset = (a // 2 + p) % 8
            if a % 2 == swap:
                for at in (0, 284, 384):
                    scene.pulse(start + offset + at, 4, partitions=[p], antennas=[a], amplitude=1000.0)
            else:
                # the interval then ends at an instant with bit 3 set
                for at in (251, 368):
                    scene.pulse(start + at, 4, partitions=[p], antennas=[a])


def hangover_writes(case, plan, start):
    case.write(plan.time(start - 40) - 180, rm.HANGOVER, 0x7F)
    case.write(plan.time(start + 337) - 180, rm.HANGOVER, 0)
    case.write(plan.time(start + 480) - 180, rm.HANGOVER, 0x20)


def case_saturation():
    lengths = [SHORT] * 3
    scene, markers = short_scene(101, lengths)
    scene.pulse(markers[1] + 250, 200)
    scene.pulse(markers[2] + 40, 130, partitions=[0, 2])
    plans = [LinkPlan(scene, p, markers, period_fs=1882353, phase_fs=300000 + 250000 * p)
             for p in range(4)]
    for p, plan in enumerate(plans):
        for first in (150, 830):
            fill_runs(plan, first + 3 * p)
    case = Case("saturation", scene, plans, FLAG_SATURATION)
    case.write(20, rm.FLOOR, 0x01000005)                              # rise shift 5
    case.closing(COUNTERS)
    return case


def case_pulses():
    lengths = [512] * 7
    scene, m = short_scene(102, lengths)
    scene.pulse(m[1] + 140, 123, partitions=[0])                       # inside the prefix
    scene.pulse(m[2] + 230, 123, partitions=[0], antennas=range(8))   # across the prefix end
    scene.pulse(m[2] + 380, 123, partitions=[0], antennas=[9])        # one antenna alone
    scene.pulse(m[3] + 450, 184, partitions=[0])                       # across a marker
    scene.pulse(m[4] + 300, 123, partitions=[0])                       # back to back
    scene.pulse(m[4] + 463, 184, partitions=[0])
    scene.pulse(m[5] + 350, 150, partitions=[0], antennas=range(4, 12))
    scene.pulse(m[6] + 20, 492, partitions=[0])                        # whole window
    plan = LinkPlan(scene, 0, m, phase_fs=400000)
    case = Case("pulses", scene, idle_plans(scene, [plan], [0]), FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.closing(COUNTERS)
    return case


def case_floor():
    lengths = [384] * 8
    scene, m = short_scene(103, lengths, transmissions=False)
    step = m[2] + 100
    scene.gain(step, 5.0, partitions=[0], antennas=range(4))           # 100 to 500
    scene.gain(step, 2.5, partitions=[0], antennas=range(4, 8))
    scene.gain(step, 1.8, partitions=[0], antennas=range(8, 12))
    scene.gain(m[6], 0.2, partitions=[0], antennas=range(4))           # and back
    scene.pulse(m[5] + 40, 123, partitions=[0], antennas=range(12, 16))
    plan = LinkPlan(scene, 0, m)
    gap = m[4] + 100
    plan.gap(gap, 0, 400)
    case = Case("floor", scene, idle_plans(scene, [plan], [0]), FLAG_RANDOM)
    case.write(plan.time(gap) + 250, rm.FLOOR, 0x02000008)
    case.closing(COUNTERS + [("r", rm.FLOOR)])
    return case


def case_links():
    lengths = [SHORT, SHORT, SHORT, 400, 400, SHORT]
    scene, m = short_scene(104, lengths)
    scene.pulse(m[1] + 100, 150)
    scene.pulse(m[4] + 340, 123, partitions=[1, 2])
    plans = [
        LinkPlan(scene, 0, m, lead=80, phase_fs=500000),
        LinkPlan(scene, 1, m, lead=60, phase_fs=900000, pre_words=8),
        LinkPlan(scene, 2, m, lead=95, phase_fs=1300000),
        LinkPlan(scene, 3, m, lead=90, phase_fs=200000, start=m[1] + 150),
    ]
    plans[2].gap(m[3] + 300, 2, 5)
    for offset in (40, 100, 160):
        plans[3].gap(m[3] + offset, 1, 1)
    plans[1].early(m[3], 2)
    case = Case("links", scene, plans, FLAG_RANDOM)
    case.write(20, rm.LONGPOS, 1 << 4)
    case.write(400, rm.FLOOR, SETTLE_256)
    case.closing(COUNTERS + [("r", rm.RXDROP + p) for p in range(4)] + [("r", rm.LONGPOS)])
    return case


def case_backpressure():
    lengths = [SHORT] * 36
    scene, m = short_scene(105, lengths)
    rng = np.random.default_rng(5)
    for k in range(1, 36, 3):
        scene.pulse(m[k] + int(rng.integers(0, 300)), int(rng.integers(123, 250)), partitions=[0],
                    antennas=range(int(rng.integers(0, 8)), 16))
    scene.pulse(m[15] + 104, 60, partitions=[0])       # blanks the last 24 instants of symbol 14
    plan = LinkPlan(scene, 0, m)
    case = Case("backpressure", scene, idle_plans(scene, [plan], [0]))
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.PREFIX, 0x01300120)
    case.write(800, rm.LONGPOS, 1)
    close_35 = plan.time(m[36] + 256, 3)
    release = close_35 + 1400
    case.eq_low.append((500, int(release - 500)))
    case.tready_random.append((int(release), int(plan.time(m[36]) - release + 6000)))
    case.closing([("r", rm.DROPPED), ("r", rm.STATUS), ("w", rm.STATUS, 0),
                  ("r", rm.STATUS), ("w", rm.STATUS, 1), ("r", rm.STATUS),
                  ("r", rm.DROPPED), ("r", rm.UNSCALED), ("r", rm.MISSING)])
    return case


def register_sweep(case, time):
    """Reset values, masks and read-only behaviour, with the links idle."""
    for addr in list(range(0x10)) + [0x10, 0x3F, 0x80, 0xFF]:
        case.read(time, addr)
        time += 300
    for addr in (rm.SMOOTH, rm.THRESH, rm.FLOOR, rm.HANGOVER, rm.PREFIX, rm.LONGPOS, rm.COLLECT):
        for value in (0xFFFFFFFF, rm.RESET_VALUES[addr]):
            case.write(time, addr, value)
            case.read(time + 450, addr)
            time += 750
    for addr in (rm.ID, rm.STATUS, rm.DROPPED, rm.MISSING, rm.UNSCALED, rm.RXDROP, 0x10, 0x40):
        case.write(time, addr, 0xFFFFFFFF)
        case.read(time + 450, addr)
        time += 750
    return time


def case_cfg():
    lengths = [SHORT] * 7
    lengths[5] = 2 * SHORT + 60
    idle_instants = 3000
    lengths = [idle_instants] + lengths
    scene, m = short_scene(106, lengths)
    m = m[1:]
    both = [0, 1]
    scene.pulse(m[1] + 250, 150, partitions=both)
    scene.pulse(m[3] + 230, 150, partitions=both)
    scene.pulse(m[5] + 240, 150, partitions=both)
    plans = [LinkPlan(scene, p, m, phase_fs=700000 + 300000 * p) for p in range(4)]
    gaps = [m[1] + 30, m[3] + 30, m[5] + 30]
    for n in gaps:
        for p in both:
            plans[p].gap(n, 0, 440)
    plans[0].stray(m[5] + SHORT + 30)
    case = Case("cfg", scene, idle_plans(scene, plans, both), FLAG_RANDOM)
    time = register_sweep(case, 200)
    case.write(time, rm.FLOOR, SETTLE_256)
    case.read(time + 450, rm.FLOOR)
    first = plans[0].time(m[0])
    if time + 1000 > first:
        raise rm.TimingError("cfg: register sweep runs into the traffic")
    changes = [(rm.THRESH, threshold(0x00404030)), (rm.HANGOVER, 0x60), (rm.SMOOTH, 0x00000A65)]
    for n, (addr, value) in zip(gaps, changes):
        at = plans[0].time(n) + 250
        case.write(at, addr, value)
        case.read(at + 1300, addr)
    # A PREFIX write may or may not reach the first symbol that starts on the lead after
    # it, so it lands before symbol 0 leaves the delay line and symbol 1 is the first to
    # take it.
    case.write(plans[0].time(m[0] + 100), rm.PREFIX, 0x01600100)
    case.read(plans[0].time(m[0] + 160), rm.PREFIX)
    case.write(plans[0].time(m[4] + 150), rm.COLLECT, 0x000100F0)
    case.read(plans[0].time(m[4] + 250), rm.COLLECT)
    case.closing(COUNTERS + [("r", rm.RXDROP), ("r", rm.RXDROP + 1)])
    return case


def case_reset_cfg():
    lengths = [SHORT] * 4
    scene, m = short_scene(107, lengths)
    scene.pulse(m[2] + 100, 123, partitions=[0])
    plan = LinkPlan(scene, 0, m)
    case = Case("reset_cfg", scene, idle_plans(scene, [plan], [0]), FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(1000, rm.LONGPOS, 0x2AAA)
    case.cfg_resets.append((1005, 100))
    case.write(1600, rm.LONGPOS, 0)
    case.read(2100, rm.LONGPOS)
    case.read(2600, rm.HANGOVER)
    case.cfg_resets.append((2620, 150))
    case.read(3200, rm.HANGOVER)
    case.write(3700, rm.HANGOVER, 0x20)
    case.cfg_resets.append((3745, 120))
    case.read(4300, rm.HANGOVER)
    idle = int(plan.time(m[2] + 120))
    case.cfg_resets.append((idle, 100))
    case.read(idle + 300, rm.ID)
    case.write(idle + 700, rm.HANGOVER, 0x28)
    case.read(idle + 1200, rm.HANGOVER)
    case.closing(COUNTERS + [("r", rm.HANGOVER), ("r", rm.LONGPOS)])
    return case


def case_reset_all():
    lengths = [SHORT] * 5
    scene, m = short_scene(108, lengths)
    both = [0, 1]
    scene.pulse(m[1] + 200, 123, partitions=both)
    scene.pulse(m[4] + 100, 200, partitions=both)
    plans = [LinkPlan(scene, p, m, phase_fs=600000 + 350000 * p) for p in range(4)]
    case = Case("reset_all", scene, idle_plans(scene, plans, both))
    case.write(20, rm.FLOOR, SETTLE_256)
    at = int(plans[0].time(m[2] + 150))
    case.core_resets.append((at, 100))
    case.cfg_resets.append((at, 100))
    for p in range(4):
        case.rx_resets[p].append((at, 100))
    case.write(at + 400, rm.HANGOVER, 0x40)
    case.read(at + 900, rm.HANGOVER)
    case.read(at + 1300, rm.FLOOR)
    case.closing(COUNTERS + [("r", rm.HANGOVER)])
    return case


def case_reset_rx():
    lengths = [SHORT] * 7
    scene, m = short_scene(109, lengths)
    scene.pulse(m[1] + 60, 123)
    scene.pulse(m[3] + 250, 150)
    scene.pulse(m[6] + 200, 123)
    plans = [LinkPlan(scene, p, m, phase_fs=300000 + 450000 * p) for p in range(4)]
    case = Case("reset_rx", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    plan = [(0, m[1] + 100, 0, 200),          # 100 samples after a marker
            (1, m[2] + 150, 1, None),         # held across two markers
            (2, m[5] + 170, 2, 100),
            (3, m[5] + 250, 3, 150)]
    for p, n, w, length in plan:
        at = plans[p].time(n, w) + 0.5
        if length is None:
            length = plans[p].time(m[4] + 100) - at
        case.rx_resets[p].append((int(at), int(length)))
    case.closing(COUNTERS)
    return case


def case_reset_core():
    idle_instants = 860
    lengths = [idle_instants] + [SHORT] * 6
    scene, m = short_scene(110, lengths)
    m = m[1:]
    both = [0, 1]
    scene.pulse(m[1] + 150, 123, partitions=[0])
    scene.pulse(m[5] + 250, 123, partitions=both)
    plans = [LinkPlan(scene, p, m, phase_fs=800000 + 250000 * p) for p in range(4)]
    case = Case("reset_core", scene, idle_plans(scene, plans, both))
    time = 300
    for offset in (-60, 0, 8, 16, 24, 40, 70):
        case.read(time, rm.ID)
        case.core_resets.append((time + offset, 150))
        time += 700
    case.core_resets.append((time, 200))
    case.write(time + 50, rm.HANGOVER, 0x30)
    case.read(time + 650, rm.HANGOVER)
    case.write(time + 1100, rm.FLOOR, SETTLE_256)
    if time + 1600 > plans[0].time(m[0]):
        raise rm.TimingError("reset_core: idle phase runs into the traffic")
    at = int(plans[0].time(m[3] + 100))
    case.read(at - 10, rm.SMOOTH)
    case.core_resets.append((at, 300))
    case.read(at + 700, rm.HANGOVER)
    case.read(at + 1100, rm.COLLECT)
    case.closing([("r", rm.MISSING), ("r", rm.DROPPED), ("r", rm.STATUS)])
    case.stream_reset = at
    return case


def reset_core_beats(case):
    """A long stream gated on symbol 1 runs through the core reset."""
    model = case.model
    rng = np.random.default_rng(11)
    before = [s for s in model.stored() if s.epoch and s.window_start < case.stream_reset]
    after = [s for s in model.stored() if s.window_start > case.stream_reset]
    beats = []
    for symbol in before:
        for k in range(4):
            beats.append((symbol.eq_count, k == 3, symbol.tag, llr_data(rng)))
    gate = before[-1].eq_count
    stream = [(gate, False, 30, llr_data(rng)) for _ in range(2600)]
    model.run_llr(beats + stream)
    times = model.beat_times[len(beats):]
    reset, length = [r for r in model.core_resets if r[0] == case.stream_reset][0]
    for k, (early, late) in enumerate(times):
        if late < reset - 30.0:
            stream[k] = (gate, False, before[k % len(before)].tag, stream[k][3])
        elif early > reset + length + 30.0:
            stream[k] = (gate, False, 1, stream[k][3])
    beats += stream
    for symbol in after:
        for k in range(4):
            beats.append((symbol.eq_count, k == 3, symbol.tag, llr_data(rng)))
    return beats


def case_workload():
    lengths = [4384] * WORKLOAD_SYMBOLS
    m = starts(lengths)
    scene = Scene(111, m[-1] + TAIL)
    for k in range(1, WORKLOAD_SYMBOLS):
        scene.uplink(m[k], m[k] + 2600 if k == 2 else m[k + 1])
    rng = np.random.default_rng(12)
    at = 700
    while at < m[-1]:
        width = int(rng.integers(123, 493))
        for p in range(4):
            scene.pulse(at + p, width, partitions=[p])
        at += int(rng.integers(4000, 7000))
    for k in range(WORKLOAD_SYMBOLS):
        for offset in (700, 1900, 3100):
            scene.pulse(m[k] + offset, 492, partitions=[1], antennas=[5])
    for base, phase in ((1400, 0), (2504, 8), (m[2] + 344, 1)):
        separate_intervals(scene, base, phase)
    for k in range(6):
        scene.pulse(m[1] + 2516 + 180 * k, 80)                       # one interval of 1,200 instants
    hangover_pulses(scene, 3680, 0)
    hangover_pulses(scene, 12672, 1)
    plans = [LinkPlan(scene, p, m, phase_fs=300000 + 500000 * p) for p in range(4)]
    plans[2].stray(m[2] + 2000)
    case = Case("workload", scene, plans, FLAG_WORKLOAD)
    case.write(20, rm.THRESH, threshold(0x000060C0))
    hangover_writes(case, plans[0], 3680)
    hangover_writes(case, plans[0], 12672)
    case.closing(COUNTERS + [("r", rm.RXDROP + p) for p in range(4)])
    return case


def workload_beats(case):
    return case.default_beats(count=2048, seed=13)


def case_reset_marker():
    lengths = [SHORT] * 6
    scene, m = short_scene(112, lengths)
    scene.pulse(m[1] + 120, 123, partitions=[0, 1])
    scene.pulse(m[3] + 200, 123, partitions=[0, 1])
    plans = [LinkPlan(scene, p, m, phase_fs=300000 + 450000 * p) for p in range(4)]
    case = Case("reset_marker", scene, idle_plans(scene, plans, [0, 1]), FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    # The lead's reset comes three instants before a marker leaves, so that symbol is
    # abandoned. Partition 1's close is made 145 instants before its reset.
    for p, n in ((0, m[2] + 253), (1, m[4] + 401)):
        at = plans[p].time(n, 0) + 0.5
        case.rx_resets[p].append((int(at), 200))
    case.closing(COUNTERS)
    return case


# THRESHOLD CODES
# From release 1.1 a THRESH field is {e[3:0], m[3:0]} and a sample is active when
# 64 A' > (16 + m) 2^e F. Release 1.0 read the field as T sixteenths of the floor.

FULL_SCALE = 1 << 31    # I = Q = -32768


def code_factor(code):
    """(16 + m) 2^e, the threshold in 1/64 of the floor."""
    return rm.compare_weights(code, "1.1")[1]


def code_times(code):
    return float(rm.threshold(code, "1.1"))


def code_near(times):
    """The 1.1 code nearest a threshold in decibels."""
    return min(range(256), key=lambda code: abs(math.log(code_times(code) / times)))


def threshold(value):
    """A THRESH image given in 1.0 units, written in the selected release's units."""
    if RELEASE == "1.0":
        return value
    fields = []
    for k in range(3):
        field = (value >> (8 * k)) & 0xFF
        code = rm.exact_code(field)
        fields.append(rm.nearest_code(field) if code is None else code)
    return (value & ~0xFFFFFF) | fields[0] | (fields[1] << 8) | (fields[2] << 16)


def square_pair(power):
    """I and Q of a sample whose power is exactly power, or None."""
    if power < 0 or power > FULL_SCALE:
        return None
    high = min(32768, math.isqrt(power))
    low = math.isqrt(max(0, power - 32768 * 32768))
    values = np.arange(low, high + 1, dtype=np.int64)
    rest = power - values * values
    roots = np.sqrt(rest.astype(np.float64)).astype(np.int64)
    for adjust in (-1, 0, 1):
        hits = np.nonzero(((roots + adjust) ** 2 == rest) & (roots + adjust <= 32768)
                          & (roots + adjust >= 0))[0]
        if len(hits):
            i_part, q_part = int(values[hits[-1]]), int(roots[hits[-1]] + adjust)
            return (-i_part if i_part == 32768 else i_part, -q_part if q_part == 32768 else q_part)
    return None


def isqrt_array(values):
    roots = np.sqrt(values.astype(np.float64)).astype(np.int64)
    roots -= roots * roots > values
    roots += (roots + 1) * (roots + 1) <= values
    return roots


def power_at_most(bound):
    """The largest power that a sample can carry with 64 p <= bound."""
    limit = min(FULL_SCALE, bound // 64)
    i_part = np.arange(0, min(32768, math.isqrt(limit)) + 1, dtype=np.int64)
    q_part = np.minimum(isqrt_array(limit - i_part * i_part), 32768)
    return int((i_part * i_part + q_part * q_part).max())


def power_above(bound):
    """The smallest power that a sample can carry with 64 p > bound, or None."""
    limit = bound // 64
    i_part = np.arange(0, 32769, dtype=np.int64)
    rest = limit - i_part * i_part
    q_part = np.where(rest >= 0, isqrt_array(np.maximum(rest, 0)) + 1, 0)
    powers = i_part * i_part + q_part * q_part
    powers = powers[(q_part <= 32768) & (powers <= FULL_SCALE)]
    return int(powers.min()) if len(powers) else None


def floor_near(start, accept, tries=4000):
    """The first floor at or below start that a sample can set and that accept takes."""
    for floor in range(start, max(0, start - tries), -1):
        if square_pair(floor) is not None and accept(floor):
            return floor
    return None


def threshold_points(code, rng):
    """(floor, power) pairs on both sides of the threshold of one code."""
    factor = code_factor(code)
    top = min(FULL_SCALE, (64 * FULL_SCALE - 1) // factor)
    # A tie needs 16 + m to be a sum of two squares, since floor and power both are.
    # With m odd the floor is odd too, so that the product's lowest bit is set at the tie.
    tie = None
    if square_pair(16 + (code & 15)) is not None:
        tie = floor_near(int(rng.integers(top // 4, top // 2 + 2)),
                         lambda f: factor * f % 64 == 0 and f % 2 >= code % 2
                         and square_pair(factor * f // 64) is not None)
    if factor % 64:
        # the boundary falls between two powers, so the bits shifted out decide
        split = floor_near(int(rng.integers(top // 8, top // 4 + 2)),
                           lambda f: factor * f % 64 != 0
                           and square_pair(factor * f // 64) is not None
                           and square_pair(factor * f // 64 + 1) is not None)
    else:
        split = floor_near(int(rng.integers(top // 8, top // 4 + 2)), lambda f: True)
    points = [(0, 0), (0, 1)]
    for floor in (1, tie, split, floor_near(top, lambda f: True), FULL_SCALE):
        if floor is None:
            continue
        points.append((floor, power_at_most(factor * floor)))
        above = power_above(factor * floor)
        if above is not None:
            points.append((floor, above))
    points.append((FULL_SCALE, FULL_SCALE))
    return list(dict.fromkeys(points))


# DETECTOR TRACE

def detector_states(scene, plan, writes, stop):
    """The floor before and the longest average after each sample of one partition's antennas."""
    timeline = rm.RegisterTimeline(writes, [])
    powers = scene.powers(plan.p)
    present = np.ones((stop, 4), dtype=bool)
    for (valid, _, _), origin in zip(plan.lines, plan.origin):
        if origin is not None and origin[0] < stop and not valid:
            present[origin] = False
    detectors = [rm.Detector() for _ in range(rm.ANTENNAS)]
    floors = np.zeros((stop, rm.ANTENNAS), dtype=np.int64)
    averages = np.zeros((stop, rm.ANTENNAS), dtype=np.int64)
    cache = {}
    for n in range(stop):
        regs = timeline.values(plan.time(n) + rm.LATENCY)
        key = tuple(regs[a] for a in rm.DETECTOR_REGISTERS)
        if key not in cache:
            cache[key] = rm.Settings(regs, RELEASE)
        settings = cache[key]
        for a, detector in enumerate(detectors):
            floors[n, a] = detector.floor
            if present[n, a // 4]:
                detector.step(int(powers[n, a]), settings)
            averages[n, a] = detector.averages[rm.NUM_LENGTHS - 1]
    return floors, averages


def detector_trace(scene, plan, writes, stop):
    """The floor before each sample of one partition's antennas, as the model computes it."""
    return detector_states(scene, plan, writes, stop)[0]


def blank_flags(model, p):
    """Blank and fill flags of every antenna at every instant that left the delay line."""
    segment = model.partitions[p].segments[0]
    blanks = np.array([flags for _, _, flags, _, _ in segment.leaving], dtype=bool)
    fills = np.repeat(np.array([words for _, _, _, _, words in segment.leaving], dtype=bool), 4, axis=1)
    return blanks, fills


# RELEASE 1.1 CASES

BURST_SIGMA = {20: NOISE * 10 ** (20 / 20), 28: NOISE * 10 ** (28 / 20)}
BURST_MARGIN_DB = 2.0
PULSE_MARGIN_DB = 6.0
PULSE_LENGTH = 40


def case_uplink():
    lengths = [400] * 10
    m = starts(lengths)
    scene = Scene(113, m[-1] + TAIL)
    bursts = [(20, 1000, 2000, 0x0100000C), (28, 3000, 3800, 0x0100000F)]
    for level, start, stop, _ in bursts:
        scene.uplink(start, stop, sigma=BURST_SIGMA[level])
    # The rise shift changes in a link gap, because a change while samples arrive
    # moves the floors by a timing that the specification leaves free.
    gap = (bursts[0][2] + bursts[1][1]) // 2

    def link_plans():
        plans = [LinkPlan(scene, p, m, phase_fs=400000 + 450000 * p) for p in range(4)]
        for plan in plans:
            plan.gap(gap, 0, 400)
        return plans

    plans = link_plans()
    case = Case("uplink", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, bursts[0][3])

    # Each threshold stands 2 dB above its burst over the floor that the detector
    # holds before the burst, which sits below the noise's mean power.
    stop = m[-1]
    floors = np.stack([detector_trace(scene, plan, case.writes, stop) for plan in plans])
    codes = []
    for level, start, _, _ in bursts:
        settled = floors[:, start, :].mean()
        burst = 2 * (BURST_SIGMA[level] ** 2 + NOISE ** 2)
        codes.append(code_near(burst / settled * 10 ** (BURST_MARGIN_DB / 10)))
    case.write(400, rm.THRESH, codes[0] * 0x010101)
    case.write(plans[0].time(gap - 200), rm.THRESH, codes[1] * 0x010101)
    case.write(plans[0].time(gap) + 250, rm.FLOOR, bursts[1][3])

    # Pulses 6 dB over the threshold times each antenna's floor at the pulse onset.
    # The floor follows the burst, so each pulse reads it after the pulses before it.
    pulses = [(0, 40, [0, 1], range(8)), (0, 40, [2], range(16)), (0, 300, [0], range(8, 16)),
              (0, 300, [1, 3], range(0, 16, 2)), (0, 640, [3], range(1, 16, 2)),
              (0, 640, [2], range(4)),
              (1, 20, [0, 2], range(0, 8)), (1, 20, [3], range(16)), (1, 60, [1], range(16)),
              (1, 60, [0], range(8, 16)), (1, 90, [2], range(8, 16))]
    placed = []
    for phase, offset, partitions, antennas in pulses:
        start = bursts[phase][1] + offset
        times = code_times(codes[phase]) * 10 ** (PULSE_MARGIN_DB / 10)
        for p in partitions:
            floor = detector_trace(scene, plans[p], case.writes, start + 1)[start]
            for a in antennas:
                amplitude = math.sqrt(times * floor[a])
                if amplitude + 5 * BURST_SIGMA[bursts[phase][0]] > 32767:
                    raise ValueError(f"uplink: pulse at {start} on {p}/{a} reaches full scale")
                scene.pulse(start, PULSE_LENGTH, partitions=[p], antennas=[a], amplitude=amplitude)
                placed.append((p, a, start))
    # A plan copies the scene's words when it is made, so the pulses need new plans.
    case.plans = link_plans()
    case.pulses = placed
    case.codes = codes
    case.closing(COUNTERS)
    return case


def check_uplink(case):
    """No burst sample blanked after settling, and every pulse sample blanked."""
    model = case.model
    hangover = rm.RESET_VALUES[rm.HANGOVER]
    for p in range(rm.PARTITIONS):
        flags, allowed = blank_flags(model, p)
        for q, a, start in case.pulses:
            if q != p:
                continue
            if not flags[start:start + PULSE_LENGTH, a].all():
                raise AssertionError(f"uplink: pulse at {start} on {p}/{a} not blanked throughout")
            allowed[start - rm.REACH_BACK:start + PULSE_LENGTH + hangover + 64, a] = True
        stray = np.argwhere(flags & ~allowed)
        if len(stray):
            n, a = stray[0]
            raise AssertionError(f"uplink: burst sample {n} of {p}/{a} blanked")
    for phase, code in enumerate(case.codes):
        print(f"uplink: burst {phase} code {code:02x} ({code_times(code):g} times)")


def case_thresholds():
    codes = [0x00] + [code for e in range(15) for code in ((e << 4) | 0xF, (e + 1) << 4)] + [0xFF]
    codes += [0x61, 0x89, 0xAD, 0xE1]                                 # odd 16 + m, even e
    slot = 150
    first = 300
    instants = first + slot * len(codes)
    lengths = [512] * -(-instants // 512)
    scene, m = short_scene(114, lengths, transmissions=False)
    scene.i[:] = 0.0
    scene.q[:] = 0.0
    rng = np.random.default_rng(15)
    tests = []
    for k, code in enumerate(codes):
        n = first + slot * k
        points = threshold_points(code, rng)
        if len(points) > rm.ANTENNAS:
            raise ValueError(f"thresholds: {len(points)} points for code {code:02x}")
        for a, (floor, power) in enumerate(points):
            for at, value in ((n - 1, floor), (n, power)):
                scene.i[0, at, a], scene.q[0, at, a] = square_pair(value)
            tests.append((n, a, code, floor, power))
    plan = LinkPlan(scene, 0, m)
    case = Case("thresholds", scene, idle_plans(scene, [plan], [0]), FLAG_RANDOM)
    case.write(20, rm.SMOOTH, 0x00000A60)                             # average = power
    case.write(400, rm.FLOOR, 0x00100000)                             # floor = last power
    case.write(800, rm.HANGOVER, 0)
    # The unused fields hold other codes, so a compare that reads the wrong field fails.
    for k, code in enumerate(codes):
        value = code | ((code ^ 0xFF) << 8) | ((code ^ 0x5A) << 16)
        case.write(plan.time(first + slot * k - 130), rm.THRESH, value)
    case.tests = tests
    case.closing(COUNTERS)
    return case


def check_thresholds(case):
    """Each test sample is blanked exactly when the exact compare says so."""
    flags, _ = blank_flags(case.model, 0)
    for n, a, code, floor, power in case.tests:
        if flags[n, a] != (64 * power > code_factor(code) * floor):
            raise AssertionError(f"thresholds: code {code:02x} floor {floor} power {power} "
                                 f"at {n} on antenna {a} disagrees with the model")


REWRITE_CODES = (0x3F, 0x40)    # 3.875 and 4 times
REWRITE_RAMP = 24               # instants for the average to reach a step


def case_rewrites():
    lengths = [400] * 6
    scene, m = short_scene(116, lengths, transmissions=False)
    step = m[1] + 80
    rng = np.random.default_rng(17)
    for p in range(rm.PARTITIONS):
        for a in range(rm.ANTENNAS):
            amplitude = 10 ** rng.uniform(3.0, 4.1)
            gain = rng.uniform(2.6, 3.1)
            scene.pulse(0, step, partitions=[p], antennas=[a], amplitude=amplitude)
            scene.pulse(step, scene.instants - step, partitions=[p], antennas=[a],
                        amplitude=amplitude * math.sqrt(gain))
    plans = [LinkPlan(scene, p, m, phase_fs=350000 + 400000 * p) for p in range(4)]
    case = Case("rewrites", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, 0x0100000F)

    # THRESH goes back and forth between two codes while the samples sit between
    # the lower code and the thresholds that a code mixed from both would give.
    # Each write meets the detector pipeline at its own offset.
    time = plans[0].time(step + REWRITE_RAMP + 20)
    stop = plans[0].time(m[-1] - 60)
    k = 0
    while time < stop:
        case.write(time, rm.THRESH, REWRITE_CODES[k % 2] * 0x010101)
        time += 300 + int(rng.integers(0, 120))
        k += 1
    case.window = (step + REWRITE_RAMP, m[-1])
    case.closing(COUNTERS + [("r", rm.THRESH)])
    return case


def check_rewrites(case):
    """Nothing blanked, and every sample near the writes between the mixed codes and the lower code."""
    low, high = case.window
    lower = min(code_factor(code) for code in REWRITE_CODES)
    # The old mantissa with the new exponent, or with its bit 2 alone, in a write from 0x40 to 0x3F.
    old, new = REWRITE_CODES[1], REWRITE_CODES[0]
    mixed = (code_factor((new & 0xF0) | (old & 0x0F)),
             code_factor((old & 0xBF) | (new & 0x40)))
    writes = [time for time, addr, _ in case.writes if addr == rm.THRESH]
    ratios = []
    for p, plan in enumerate(case.plans):
        flags, _ = blank_flags(case.model, p)
        if flags.any():
            n, a = np.argwhere(flags)[0]
            raise AssertionError(f"rewrites: sample {n} of {p}/{a} blanked")
        earliest = plan.time(low) + rm.LATENCY
        latest = plan.time(high) + rm.LATENCY
        for time in writes:
            if time + rm.CFG_EFFECT[0] < earliest or time + rm.CFG_EFFECT[1] > latest:
                raise AssertionError(f"rewrites: write at {time} ns outside the window of partition {p}")
        floors, averages = detector_states(case.scene, plan, case.writes, high)
        floors, averages = floors[low:high], averages[low:high]
        if (64 * averages > lower * floors).any():
            raise AssertionError(f"rewrites: partition {p} has a sample over the lower code")
        if not (64 * averages > max(mixed) * floors).all():
            raise AssertionError(f"rewrites: partition {p} has a sample below the mixed code")
        ratios.append(averages / floors)
    ratios = np.concatenate(ratios)
    print(f"rewrites: {len(writes)} THRESH writes, average over floor "
          f"{ratios.min():.3f} to {ratios.max():.3f} times")


# RELEASE 1.2 CASES
# Each reset ends three cycles of its own clock after its release, and the next marker must
# be taken from the first rx_clk cycle after that.

RESTART_SYMBOL = 330
RESTART_RUN = 600           # instants sent after a restart marker before the link goes idle
RESTART_GAP = 760           # instants from a restart marker to the next reset
RESTART_HOLD = 100          # ns, the shortest reset
RELEASE_MARGIN = 0.3        # ns between a release and the rx edges that count from it


def rx_edge_count(link, release, edge):
    """How many rx edges of link fall after release, up to and including edge."""
    count = 0
    while link.edge_after(release, count + 1) <= edge:
        count += 1
    return count


def clear_of_edges(link, low, high):
    """No rx edge of link between low and high."""
    return link.edge_after(low) > high


def restart_release(links, target, kind):
    """The first integer release time from target that counts cleanly on every link."""
    margin = RELEASE_MARGIN
    core_end = (2 * rm.CORE_NS - margin, rm.RESET_CYCLES * rm.CORE_NS + margin)
    for release in range(int(target), int(target) + 200):
        ok = True
        for link in links:
            if kind in ("rx", "both") and not clear_of_edges(link, release - margin, release + margin):
                ok = False
            # The core reset ends between the second and the third core edge after its
            # release, so no rx edge may fall there for the count from its end to hold.
            if kind == "core" and not clear_of_edges(link, release + core_end[0], release + core_end[1]):
                ok = False
        if ok:
            return release
    raise rm.TimingError(f"no release near {target:.0f} ns clear of the rx edges")


def restart_line(link, release, kind, edge):
    """The line that the partition captures at the given rx edge after the reset."""
    if kind == "core":
        start = release + rm.RESET_CYCLES * rm.CORE_NS + rm.SYNC_MARGIN
    else:
        start = release
    at = link.edge_after(start, edge)
    line = round((at * 1e6 - link.phase_fs) / link.period_fs) - 1
    if abs(link.capture(line) - at) > 1e-6:
        raise AssertionError("restart marker off the rx edge grid")
    return line


def restart_case(name, seed, kind, edges, phases):
    """Two resets, each followed on every link by a marker at a chosen rx edge."""
    scene = Scene(seed, RESTART_RUN + 2 * RESTART_SYMBOL + TAIL)
    scene.uplink(0, scene.instants)
    links = [rm.Link([], phase_fs=phase) for phase in phases]
    restarts = [[] for _ in range(rm.PARTITIONS)]
    releases = []
    target = 1000.0
    for k, offsets in enumerate(edges):
        release = restart_release(links, target, kind)
        releases.append(release)
        first = k * RESTART_RUN
        stop = first + (RESTART_RUN if k == 0 else 2 * RESTART_SYMBOL + TAIL)
        markers = range(first, stop, RESTART_SYMBOL)
        lines = []
        for p, edge in enumerate(offsets):
            line = restart_line(links[p], release, kind, edge)
            restarts[p].append((line, first, stop, markers, release, edge))
            lines.append(links[p].time(line))
        target = max(lines) + RESTART_GAP * 4 * rm.RX_PERIOD_FS * 1e-6

    plans = [RunPlan(scene, p, [r[:4] for r in restarts[p]], phases[p]) for p in range(rm.PARTITIONS)]
    case = Case(name, scene, plans, FLAG_RANDOM)
    for release in releases:
        if kind in ("core", "both"):
            case.core_resets.append((release - RESTART_HOLD, RESTART_HOLD))
        if kind in ("rx", "both"):
            for p in range(rm.PARTITIONS):
                case.rx_resets[p].append((release - RESTART_HOLD, RESTART_HOLD))

    # RXDROP before the second reset, which may clear it
    time = releases[1] - RESTART_HOLD - 1700
    for p in range(rm.PARTITIONS):
        case.read(time + 400 * p, rm.RXDROP + p)
    case.kind = kind
    case.restarts = restarts
    case.closing(COUNTERS + [("r", rm.RXDROP + p) for p in range(rm.PARTITIONS)])
    return case


def case_restart_core():
    return restart_case("restart_core", 117, "core", [[1, 2, 3, 4], [5, 1, 2, 3]],
                        [450000 + 100000 * p for p in range(4)])


def case_restart_both():
    return restart_case("restart_both", 118, "both", [[4, 5, 6, 7], [8, 4, 5, 6]],
                        [450000 + 100000 * p for p in range(4)])


def case_restart_rx():
    return restart_case("restart_rx", 119, "rx", [[4, 5, 6, 7], [8, 4, 5, 6]],
                        [300000 + 450000 * p for p in range(4)])


def check_restart(case):
    """Every restart marker at its rx edge, and a segment of the model starts there."""
    model = case.model
    core_end = rm.RESET_CYCLES * rm.CORE_NS
    for p, restarts in enumerate(case.restarts):
        link = case.plans[p].link()
        starts = [s.start for s in model.partitions[p].segments if s is not None]
        for line, _, _, _, release, edge in restarts:
            if line not in starts:
                raise AssertionError(f"{case.name}: link {p} marker at line {line} not taken by the model")
            capture = link.capture(line)
            if case.kind == "core":
                if not clear_of_edges(link, release + 2 * rm.CORE_NS, release + core_end):
                    raise AssertionError(f"{case.name}: link {p} has an rx edge where the core reset ends")
                counted = rx_edge_count(link, release + core_end, capture)
            else:
                counted = rx_edge_count(link, release, capture)
            if counted != edge:
                raise AssertionError(f"{case.name}: link {p} marker at rx edge {counted}, not {edge}")
            print(f"{case.name}: link {p} release {release} ns, marker at rx edge {edge}")


# Settling counts from the restart, so a raised FLOOR.settle ends it at the new span, or not
# at all once that span is past. Partition 1 starts 500 instants after partition 0, so one
# write meets both.
SETTLE_SPANS = (300, 900)
SETTLE_LATE = 500
SETTLE_WRITE = 1000


def case_settle_raise():
    lengths = [500] * 4
    m = starts(lengths)
    scene = Scene(120, m[-1] + TAIL)
    scene.uplink(0, scene.instants)
    late = SETTLE_LATE
    pulses = [(0, 700, range(0, 4)), (0, 1100, range(0, 8)), (0, 1300, range(8, 16)),
              (1, late + 700, range(0, 4)), (1, late + 899, range(8, 12)),
              (1, late + 900, range(4, 8)), (1, late + 1000, range(12, 16))]
    for p, start, antennas in pulses:
        scene.pulse(start, 40, partitions=[p], antennas=antennas)
    plans = [LinkPlan(scene, 0, m, phase_fs=400000),
             LinkPlan(scene, 1, m[1:], phase_fs=650000)]
    case = Case("settle_raise", scene, idle_plans(scene, plans, [0, 1]), FLAG_RANDOM)
    case.write(20, rm.FLOOR, (SETTLE_SPANS[0] << 16) | 0xC)
    case.write(int(plans[0].time(SETTLE_WRITE)) - 100, rm.FLOOR, (SETTLE_SPANS[1] << 16) | 0xC)
    case.pulses = pulses
    case.closing(COUNTERS + [("r", rm.FLOOR)])
    return case


def check_settle_raise(case):
    """Partition 0 keeps detecting after the raise, partition 1 settles again up to 900."""
    hangover = rm.RESET_VALUES[rm.HANGOVER]
    span = SETTLE_SPANS[1]
    for p, start, antennas in case.pulses:
        flags, _ = blank_flags(case.model, p)
        local = start - (SETTLE_LATE if p else 0)
        blanked = flags[local:local + 40, list(antennas)]
        if p == 1 and local + 40 <= span:
            if blanked.any():
                raise AssertionError(f"settle_raise: pulse at {local} on partition {p} blanked while settling")
        elif not blanked.all():
            raise AssertionError(f"settle_raise: pulse at {local} on partition {p} not blanked")
    # a pulse at the first instant after settling is active there, and reaches back 128
    flags, _ = blank_flags(case.model, 1)
    edge = flags[:, 4:8]
    first = [int(np.argmax(edge[:, a])) for a in range(4)]
    if first != [span - rm.REACH_BACK] * 4 or not edge[span - rm.REACH_BACK:span + hangover].all():
        raise AssertionError(f"settle_raise: blanking from the pulse at {span} starts at {first}")
    print(f"settle_raise: partition 1 settles again up to instant {span - 1}, partition 0 does not")

REUSE_HOLD = 3000               # core cycles of eq_ready low from a lead close
REUSE_SYMBOLS = (37, 39)        # second symbols of tags 9 and 11
REUSE_LANES = (-6, -128, 70, 127)


def case_tag_reuse():
    rng = np.random.default_rng(21)
    lengths = [int(n) for n in rng.integers(320, 331, 41)]
    scene, m = short_scene(118, lengths)
    for k in range(1, len(lengths)):
        start = m[k] + int(rng.integers(240, 281))
        first = int(rng.integers(0, 12))
        partitions = [p for p in range(rm.PARTITIONS) if rng.integers(0, 4)]
        scene.pulse(start, int(rng.integers(40, 81)), partitions=partitions,
                    antennas=range(first, 16))
    plans = [LinkPlan(scene, p, m, phase_fs=450000 + 300000 * p) for p in range(4)]
    case = Case("tag_reuse", scene, plans)
    case.write(20, rm.FLOOR, SETTLE_256)

    # eq_ready falls at the lead close that gives each reused tag, so the symbol
    # is stored well before its last word is offered.
    probe = case.model_for()
    probe.run()
    for ordinal in REUSE_SYMBOLS:
        symbol = probe.symbols[ordinal]
        close = next(member.time for member in symbol.members if member.partition == 0)
        case.eq_low.append((int(close), int(REUSE_HOLD * rm.CORE_NS)))
    case.closing(COUNTERS)
    return case


def filler_length(model, gate, target, trailing):
    """Beats of the gating symbol that put the next beats between target's store and its offer."""
    core = model.core_ns
    early, late = model.eq_transfer_time(gate.eq_count)
    low, high = target.avail[1], target.valid_time[0]
    # the beat after n fillers enters between early + (n + 1) core and late + (n + 3) core
    middle = (low + high) / 2 - (early + late) / 2
    count = int(round(middle / core - 2 - (trailing - 1) / 2))
    if count < 4:
        raise rm.TimingError(f"tag_reuse: no room for beats before tag {target.tag} is offered")
    return count


def tag_reuse_beats(case):
    """Beats of reused tags sent after the newer symbol is stored but before it is offered."""
    model = case.model
    rng = np.random.default_rng(23)
    by_ordinal = {symbol.ordinal: symbol for symbol in model.stored()}
    if any(ordinal not in by_ordinal for ordinal in range(REUSE_SYMBOLS[1] + 1)):
        raise AssertionError("tag_reuse: a symbol up to the second reuse was dropped")
    plain, pending = (by_ordinal[ordinal] for ordinal in REUSE_SYMBOLS)
    older_pending = by_ordinal[pending.ordinal - rm.TAGS]

    def burst(symbol, count, tlast=True, tag=None):
        return [(symbol.eq_count, tlast and k == count - 1,
                 symbol.tag if tag is None else tag, llr_data(rng)) for k in range(count)]

    beats = []
    marks = {}
    for symbol in model.stored():
        if symbol is older_pending:
            # its last beat comes only after the newer symbol under the tag is stored
            beats += burst(symbol, 4, tlast=False)
        elif symbol.ordinal == plain.ordinal - 1:
            beats += burst(symbol, filler_length(model, symbol, plain, 4))
            lanes = llr_data(rng) & ~0xFFFFFFFF
            for k, value in enumerate(REUSE_LANES):
                lanes |= (value & 0xFF) << (8 * k)
            early = [(symbol.eq_count, False, plain.tag, lanes)] + burst(symbol, 3, False, plain.tag)
            marks["early"] = (len(beats), len(early))
            beats += early
        elif symbol.ordinal == pending.ordinal - 1:
            beats += burst(symbol, filler_length(model, symbol, pending, 8))
            marks["late"] = (len(beats), 4)
            beats += burst(symbol, 4, tag=pending.tag)
            marks["after"] = (len(beats), 4)
            beats += burst(symbol, 4, False, pending.tag)
        else:
            beats += burst(symbol, 4)

    # The expected outputs are checked here against the rule they encode.
    expected = model.run_llr(beats)
    older_plain = by_ordinal[plain.ordinal - rm.TAGS]
    checks = (("early", rm.UNSCALED_FACTOR), ("late", older_pending.factor),
              ("after", rm.UNSCALED_FACTOR))
    for name, factor in checks:
        first, count = marks[name]
        for index in range(first, first + count):
            if expected[index][3] != rm.scale_beat(beats[index][3], factor):
                raise AssertionError(f"tag_reuse: {name} beat {index} not scaled by {factor}")
    for older in (older_plain, older_pending):
        if older.factor == rm.UNSCALED_FACTOR:
            raise AssertionError(f"tag_reuse: symbol {older.ordinal} has no factor below unity")
    first = marks["early"][0]
    shown = [rm.scale_llr(value, older_plain.factor) for value in REUSE_LANES]
    print(f"tag_reuse: factors {older_plain.factor} (tag {older_plain.tag}) and "
          f"{older_pending.factor} (tag {older_pending.tag}), the older factor would give "
          f"{shown}, beats {first} to {marks['after'][0] + 3} of {len(beats)}")
    return beats


PREFIX_LAG_LINES = (0, 60, 120, 180)    # rx_clk cycles behind partition 0
PREFIX_LAG_LENGTHS = [335, 335, 358, 338, 334, 331, 356, 336, 333, 337]
PREFIX_LAG_LONGPOS = 0x1555
PREFIX_NORMAL = rm.RESET_VALUES[rm.PREFIX] & 0x1FFF
PREFIX_LONG = (rm.RESET_VALUES[rm.PREFIX] >> 16) & 0x1FFF


def case_prefix_lag():
    lengths = PREFIX_LAG_LENGTHS
    scene, m = short_scene(119, lengths)
    long_tags = [k for k in range(1, len(lengths)) if (PREFIX_LAG_LONGPOS >> (k % rm.SLOT)) & 1]
    for k in range(1, len(lengths)):
        window = lengths[k - 1] - (PREFIX_LONG if k - 1 in long_tags else PREFIX_NORMAL)
        for p in range(rm.PARTITIONS):
            for a in range(rm.ANTENNAS):
                # A pulse in the prefix reaches back into the last instants of the symbol
                # before, by less than its window where the long prefix leaves a few.
                if k - 1 in long_tags and window > 1:
                    reach = 1 + (a + p + k) % (window - 1)
                else:
                    reach = 3 + (3 * a + 7 * p + 5 * k) % 38
                scene.pulse(m[k] + rm.REACH_BACK - reach, 20, partitions=[p], antennas=[a])
                # In a long symbol with a window, a pulse blanks up to just before the
                # window, where a lagging partition judged by the normal prefix counts.
                # The average stays over the threshold for about 50 instants after the
                # pulse, so the blanking ends some 85 instants after its last sample.
                if k in long_tags and lengths[k] > PREFIX_LONG:
                    last = PREFIX_LONG - 100 + (5 * a + 3 * p + k) % 14
                    scene.pulse(m[k] + last - 17, 18, partitions=[p], antennas=[a])
    plans = [LinkPlan(scene, p, m, lead=LEAD_LINES + lag, phase_fs=500000 + 40000 * p)
             for p, lag in enumerate(PREFIX_LAG_LINES)]
    case = Case("prefix_lag", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.LONGPOS, PREFIX_LAG_LONGPOS)
    case.write(800, rm.COLLECT, 600)
    case.closing(COUNTERS + [("r", rm.LONGPOS), ("r", rm.COLLECT)])
    return case


def check_prefix_lag(case):
    """Each lagging partition's records change if its last instants take the next prefix."""
    model = case.model
    covered = {}
    for symbol in model.symbols:
        lead_close = next(c for c in symbol.members if c.partition == 0)
        own = model.prefix_at(lead_close.time - 1.0)
        for member in symbol.members:
            if member.partition == 0:
                continue
            partition = model.partitions[member.partition]
            segment = next(s for s in partition.segments if s is not None and member in s.closes)
            start = max((c.leave for c in segment.closes if c.leave < member.leave), default=0)
            wrong = [0] * rm.ANTENNAS, [0] * rm.ANTENNAS
            for index, leave in enumerate(range(start, member.leave)):
                time, _, blanks, _, _ = segment.leaving[leave]
                prefix = model.prefix_at(time)
                if index >= prefix:
                    for a in range(rm.ANTENNAS):
                        wrong[0][a] += 1
                        wrong[1][a] += blanks[a]
            right = [record[:2] for record in member.records]
            counts = all(right[a][0] != wrong[0][a] for a in range(rm.ANTENNAS))
            blanked = any(right[a][1] != wrong[1][a] for a in range(rm.ANTENNAS))
            if counts and blanked and right[0][0] > 0:
                covered.setdefault(member.partition, set()).add(own)
    for p in range(1, rm.PARTITIONS):
        if covered.get(p) != {PREFIX_NORMAL, PREFIX_LONG}:
            raise AssertionError(f"prefix_lag: partition {p} lacks a normal or a long symbol "
                                 f"whose N and B depend on the prefix of its last instants")
    print("prefix_lag: every lagging partition has normal and long symbols that the next "
          "prefix would change")


# RELEASE 1.2 PREFIX AND OLDER-FACTOR CASES
# Every symbol takes the prefix of the tag whose window its records join, so the cases below
# pulse the last instants or the middle of a window, where a prefix taken from the wrong tag
# or at the wrong instant moves N or B.

def reach_back_pulses(scene, m, lengths, prefixes, reach_of):
    """A pulse in the prefix of each symbol that blanks the last instants of the one before."""
    for k in range(1, len(lengths)):
        for p in range(rm.PARTITIONS):
            for a in range(rm.ANTENNAS):
                reach = reach_of(k, p, a, lengths[k - 1] - prefixes[k - 1])
                scene.pulse(m[k] + rm.REACH_BACK - reach, 20, partitions=[p], antennas=[a])


FIRST_LENGTHS = [334, 331, 337, 330, 339, 333, 336, 332]
FIRST_LEADS = (24, 30, 0, 40)           # rx_clk cycles behind partition 2
FIRST_PULSE = (1120, 5)                 # amplitude and instants of the mid-window pulse


def case_first_instants():
    lengths = FIRST_LENGTHS
    scene, m = short_scene(131, lengths)
    amplitude, length = FIRST_PULSE
    scene.pulse(m[1] + 150, length, partitions=[2], antennas=[0], amplitude=amplitude)
    for k in (3, 5, 7):
        scene.pulse(m[k] + 150, length, antennas=range(4), amplitude=amplitude)
    plans = [LinkPlan(scene, p, m, lead=LEAD_LINES + lag, phase_fs=500000)
             for p, lag in enumerate(FIRST_LEADS)]
    case = Case("first_instants", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.PREFIX, 0x01200002)
    case.write(800, rm.LONGPOS, 0x1555)
    case.write(1200, rm.COLLECT, 256)
    case.closing(COUNTERS + [("r", rm.PREFIX), ("r", rm.LONGPOS), ("r", rm.COLLECT)])
    return case


def check_first_instants(case):
    """Partition 2 closes first in every window, and tag 1's window starts at instant 2."""
    for symbol in case.model.symbols:
        first = min(symbol.members, key=lambda close: close.time)
        if first.partition != 2 or len(symbol.members) != rm.PARTITIONS:
            raise AssertionError(f"first_instants: tag {symbol.tag} does not open with partition 2")
    tag_1 = case.model.symbols[1]
    record = next(c for c in tag_1.members if c.partition == 2).records[0]
    if tag_1.prefix != 2 or record[0] != FIRST_LENGTHS[1] - 2 or not 0 < record[1] < record[0]:
        raise AssertionError(f"first_instants: tag 1 gives prefix {tag_1.prefix} and record {record[:2]}")
    gain, noise, _ = rm.antenna_factors(*record)
    print(f"first_instants: tag 1 partition 2 antenna 0 N {record[0]} B {record[1]}, "
          f"gain {gain:#06x} noise scale {noise:#06x}")


ZERO_LENGTHS = [8479, 8191]             # 288 + 8,191, then a window of the whole symbol
ZERO_FILL = (1000, 6000)                # first instant and instants without word 0


def case_prefix_zero():
    lengths = ZERO_LENGTHS
    scene, m = short_scene(132, lengths)
    plan = LinkPlan(scene, 0, m)
    # Word 0 goes missing for 6,000 instants of the second symbol, which blanks antennas
    # 0 to 3 as fill. With that many blanked instants the gain moves when N does.
    first = plan.index(m[1] + ZERO_FILL[0])
    for n in range(ZERO_FILL[1]):
        plan.lines[first + 4 * n] = (0, 0, 0)
    case = Case("prefix_zero", scene, idle_plans(scene, [plan], [0]))
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.PREFIX, 0x01200000)
    case.write(800, rm.LONGPOS, 1)
    case.closing(COUNTERS + [("r", rm.PREFIX), ("r", rm.LONGPOS)])
    return case


def check_prefix_zero(case):
    """Both windows hold 8,191 instants, the second from instant 0."""
    tags = case.model.symbols
    records = [s.members[0].records[0] for s in tags]
    if [s.prefix for s in tags] != [288, 0] or [r[0] for r in records] != [rm.COUNT_MAX] * 2:
        raise AssertionError(f"prefix_zero: prefixes {[s.prefix for s in tags]}, records {records}")
    count, blanked = records[1][:2]
    gain, noise, _ = rm.antenna_factors(*records[1])
    if not 0 < blanked < count - 1 or (4096 * (count - 1)) // (count - 1 - blanked) == gain:
        raise AssertionError(f"prefix_zero: antenna 0 of tag 1 keeps its gain without instant 0")
    print(f"prefix_zero: antenna 0 of tag 1 N {records[1][0]} B {records[1][1]} "
          f"P {records[1][2]:#06x}, gain {gain:#06x} noise scale {noise:#06x}")


NO_LEAD_LENGTHS = [334, 331, 330, 338, 333, 336, 330, 339, 332, 335]
NO_LEAD_LONGPOS = 0x1555
NO_LEAD_PREFIX = 0x01400120             # 288 normal, 320 long
NO_LEAD_LINES = (32, 0, 33, 72)         # rx_clk cycles behind partition 1
LEAD_RESET_LINES = (32, 0, 33, 48)      # partition 3 inside the window of the others


def no_lead_scene(seed, lengths, marked, lines, phases=(500000,) * rm.PARTITIONS):
    """Links at the given offsets and phases, with reach-back pulses in every symbol."""
    scene, m = short_scene(seed, lengths)
    long_prefix, normal_prefix = NO_LEAD_PREFIX >> 16, NO_LEAD_PREFIX & 0x1FFF
    prefixes = [long_prefix if (NO_LEAD_LONGPOS >> (k % rm.SLOT)) & 1 else normal_prefix
                for k in range(len(lengths))]

    def reach_of(k, p, a, window):
        if (k - 1, p, a) in marked:
            return marked[(k - 1, p, a)]
        return 3 + (3 * a + 7 * p + 5 * k) % 38

    reach_back_pulses(scene, m, lengths, prefixes, reach_of)
    plans = [LinkPlan(scene, p, m, lead=LEAD_LINES + lag, phase_fs=phase)
             for p, (lag, phase) in enumerate(zip(lines, phases))]
    return scene, m, plans


def case_no_lead_close():
    # symbol 1 (tag 1) ends with 31 blanked instants on partition 0 antenna 14
    scene, m, plans = no_lead_scene(133, NO_LEAD_LENGTHS, {(1, 0, 14): 31}, NO_LEAD_LINES)
    case = Case("no_lead_close", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.PREFIX, NO_LEAD_PREFIX)
    case.write(800, rm.LONGPOS, NO_LEAD_LONGPOS)
    case.write(1200, rm.COLLECT, 16)
    case.closing(COUNTERS + [("r", rm.COLLECT)])
    return case


def check_no_lead_close(case):
    """Partitions 1 and 3 close alone, and tag 1 gives antenna 14 of partition 0 N 43 and B 31."""
    model = case.model
    for symbol in model.symbols:
        if sorted(c.partition for c in symbol.members) != [0, 2]:
            raise AssertionError(f"no_lead_close: tag {symbol.tag} joins partitions "
                                 f"{[c.partition for c in symbol.members]}")
    record = next(c for c in model.symbols[1].members if c.partition == 0).records[14]
    if record[:2] != (43, 31):
        raise AssertionError(f"no_lead_close: tag 1 antenna 14 gives {record[:2]}")
    gain, noise, _ = rm.antenna_factors(*record)
    print(f"no_lead_close: {sum(n for _, n in model.counters[rm.MISSING])} closes without a tag, "
          f"tag 1 antenna 14 gain {gain:#06x} noise scale {noise:#06x}")


LEAD_RESET_LENGTHS = [334, 331, 336, 338, 330, 333, 339, 330, 335, 332, 337, 331, 334, 330, 336]
LEAD_RESETS = ((3, 80), (6, 100), (9, 120), (12, 140))   # symbol and instant of the link reset
LEAD_RESET_HOLD = 100


def case_lead_reset():
    # symbol 4 (tag 2) ends with 33 blanked instants on partition 2 antenna 4 (antenna 36)
    scene, m, plans = no_lead_scene(134, LEAD_RESET_LENGTHS, {(4, 2, 4): 33}, LEAD_RESET_LINES)
    case = Case("lead_reset", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.PREFIX, NO_LEAD_PREFIX)
    case.write(800, rm.LONGPOS, NO_LEAD_LONGPOS)
    for k, instant in LEAD_RESETS:
        at = int(plans[0].time(m[k] + instant)) + 0.5
        case.rx_resets[0].append((at, LEAD_RESET_HOLD))
    case.closing(COUNTERS)
    return case


def check_lead_reset(case):
    """Each reset leaves two windows without a lead close, and tag 2 takes the long prefix."""
    model = case.model
    tags = [symbol.tag for symbol in model.symbols]
    if len(tags) != len(LEAD_RESET_LENGTHS) - 2 * len(LEAD_RESETS):
        raise AssertionError(f"lead_reset: {len(tags)} tagged symbols")
    if any(len(symbol.members) != rm.PARTITIONS for symbol in model.symbols):
        raise AssertionError("lead_reset: a tagged window lacks a partition")
    tag_2 = model.symbols[2]
    record = next(c for c in tag_2.members if c.partition == 2).records[4]
    if tag_2.prefix != NO_LEAD_PREFIX >> 16 or record[:2] != (10, 10):
        raise AssertionError(f"lead_reset: tag 2 prefix {tag_2.prefix}, antenna 36 {record[:2]}")
    print(f"lead_reset: {len(tags)} tagged symbols, "
          f"{sum(n for _, n in model.counters[rm.MISSING])} closes without a tag")


# The lead's restart marker leaves its delay line just ahead of the others' next markers,
# so the symbol after each lead reset starts on every partition within a few core cycles.
ALIGNED_LENGTHS = [336, 333, 338, 331, 330, 340, 334, 337, 332, 339, 335, 330, 333, 338, 336]
ALIGNED_RESETS = ((3, 60), (6, 90), (9, 115), (12, 140))
ALIGNED_LINES = (0, 1, 2, 1)                            # rx_clk cycles behind the lead
ALIGNED_PHASES = (500000, 500000, 500000, 1300000)
ALIGNED_AHEAD = 1.5                                     # ns, lead start before any other


def case_lead_reset_aligned():
    # symbol 4 (tag 2) ends with 33 blanked instants on partition 2 antenna 4 (antenna 36)
    scene, m, plans = no_lead_scene(136, ALIGNED_LENGTHS, {(4, 2, 4): 33}, ALIGNED_LINES,
                                    ALIGNED_PHASES)
    case = Case("lead_reset_aligned", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.write(400, rm.PREFIX, NO_LEAD_PREFIX)
    case.write(800, rm.LONGPOS, NO_LEAD_LONGPOS)
    for k, instant in ALIGNED_RESETS:
        at = int(plans[0].time(m[k] + instant)) + 0.5
        case.rx_resets[0].append((at, LEAD_RESET_HOLD))
    case.closing(COUNTERS)
    return case


def check_lead_reset_aligned(case):
    """lead_reset's windows, with every restart start on the lead ahead of the others."""
    model = case.model
    tags = [symbol.tag for symbol in model.symbols]
    if len(tags) != len(ALIGNED_LENGTHS) - 2 * len(ALIGNED_RESETS):
        raise AssertionError(f"lead_reset_aligned: {len(tags)} tagged symbols")
    if any(len(symbol.members) != rm.PARTITIONS for symbol in model.symbols):
        raise AssertionError("lead_reset_aligned: a tagged window lacks a partition")
    tag_2 = model.symbols[2]
    record = next(c for c in tag_2.members if c.partition == 2).records[4]
    if tag_2.prefix != NO_LEAD_PREFIX >> 16 or record[:2] != (10, 10):
        raise AssertionError(f"lead_reset_aligned: tag 2 prefix {tag_2.prefix}, "
                             f"antenna 36 {record[:2]}")

    # A symbol starts on a partition as word 0 of the instant that pushes its marker out
    # arrives, so the restart starts are compared at that line on every link.
    m = starts(ALIGNED_LENGTHS)
    for k, _ in ALIGNED_RESETS:
        restart = m[k + 1] + rm.DELAY
        times = [plan.time(restart) for plan in case.plans]
        ahead = min(times[1:]) - times[0]
        spread = max(times) - times[0]
        if ahead < ALIGNED_AHEAD or spread > 2 * rm.RX_PERIOD_FS * 1e-6 + 0.001:
            raise AssertionError(f"lead_reset_aligned: after the reset in symbol {k} the lead "
                                 f"starts {ahead:.2f} ns ahead, and the starts spread over "
                                 f"{spread:.2f} ns")
        print(f"lead_reset_aligned: after the reset in symbol {k} the lead starts "
              f"{ahead:.2f} ns ahead, all within {spread:.2f} ns")
    print(f"lead_reset_aligned: {len(tags)} tagged symbols, "
          f"{sum(n for _, n in model.counters[rm.MISSING])} closes without a tag")


EARLY_SYMBOLS = 30
EARLY_BEATS = 6
EARLY_HOLD = 60                 # core cycles of eq_ready low after the beats
EARLY_LANES = (41, 127, -128, 127)
EARLY_BLANKED = 5               # antennas whose window of symbol 0 is blanked


def case_early_tlast():
    rng = np.random.default_rng(35)
    lengths = [int(n) for n in rng.integers(320, 331, EARLY_SYMBOLS)]
    scene, m = short_scene(135, lengths)
    # A pulse in symbol 1's prefix blanks symbol 0's whole window on five antennas,
    # so symbol 0's factor lies near 0.92.
    scene.pulse(m[1] + rm.REACH_BACK - 45, 20, partitions=[0], antennas=range(EARLY_BLANKED))
    plans = [LinkPlan(scene, p, m, phase_fs=450000 + 300000 * p) for p in range(4)]
    case = Case("early_tlast", scene, plans)
    case.offer_hold = (EARLY_BEATS, EARLY_HOLD)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.closing(COUNTERS)
    return case


def early_tlast_beats(case):
    """Six beats of each symbol as soon as its first eq word is on offer, tlast on the last."""
    model = case.model
    rng = np.random.default_rng(37)
    stored = model.stored()
    if len(stored) < rm.TAGS + 1 or [s.ordinal for s in stored] != list(range(len(stored))):
        raise AssertionError("early_tlast: a symbol up to the second tag 0 was dropped")
    beats = []
    for symbol in stored:
        for k in range(EARLY_BEATS):
            data = llr_data(rng)
            if symbol.ordinal == rm.TAGS and k == 0:
                data &= ~0xFFFFFFFF
                for lane, value in enumerate(EARLY_LANES):
                    data |= (value & 0xFF) << (8 * lane)
            beats.append((symbol.eq_count - 15, k == EARLY_BEATS - 1, symbol.tag, data, True))

    # Every beat comes before its own symbol's factor, and the tag 0 factor ends at the
    # second store, so all beats pass unscaled.
    expected = model.run_llr(beats)
    for index, beat in enumerate(beats):
        if expected[index][3] != beat[3]:
            raise AssertionError(f"early_tlast: beat {index} is scaled")
    older = stored[0].factor
    shown = [rm.scale_llr(value, older) for value in EARLY_LANES]
    if older == rm.UNSCALED_FACTOR or shown == list(EARLY_LANES):
        raise AssertionError(f"early_tlast: symbol 0's factor {older} would leave the lanes unchanged")
    print(f"early_tlast: symbol 0's factor {older}, which would give {shown} on beat "
          f"{rm.TAGS * EARLY_BEATS} of {len(beats)}")
    return beats


# RECEIVE FIFO FROM A POWER-UP STATE
# The case itself is plain. sunny_rib_tb_powerup gives one partition's receive FIFO a read
# pointer away from its write pointer before the first reset, which only the FIFO's clear
# handshake puts right.
POWERUP_LENGTHS = [330, 334, 338, 331]


def case_powerup():
    scene, m = short_scene(137, POWERUP_LENGTHS)
    scene.pulse(m[1] + 120, 40)
    plans = [LinkPlan(scene, p, m, phase_fs=450000 + 300000 * p) for p in range(rm.PARTITIONS)]
    case = Case("powerup", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.closing(COUNTERS + [("r", rm.RXDROP + p) for p in range(rm.PARTITIONS)])
    return case


def check_powerup(case):
    """Each partition's first FFT word is pair 0 of its first marker."""
    for p in range(rm.PARTITIONS):
        _, _, word = case.model.fft[p][0]
        if not word >> 69 & 1 or word >> 64 & 0x7:
            raise AssertionError(f"powerup: partition {p} starts with FFT word {word:018x}")
    print(f"powerup: {len(case.model.stored())} symbols stored, the first word of every "
          f"partition is its first marker's pair 0")


# sunny_rib_tb_powerup runs this case with the core and cfg resets alone, so the first
# marker comes soon after time 0 and every later rx_clk cycle carries a word.
POWERUP_CORE_SYMBOLS = 5
POWERUP_CORE_LEAD = 5           # rx_clk cycles before the first marker


def case_powerup_core():
    rng = np.random.default_rng(38)
    lengths = [int(n) for n in rng.integers(320, 421, POWERUP_CORE_SYMBOLS)]
    scene, m = short_scene(138, lengths)
    scene.pulse(m[2] + 90, 40)
    plans = [LinkPlan(scene, p, m, lead=POWERUP_CORE_LEAD, phase_fs=450000 + 300000 * p)
             for p in range(rm.PARTITIONS)]
    case = Case("powerup_core", scene, plans, FLAG_RANDOM)
    case.write(20, rm.FLOOR, SETTLE_256)
    case.closing(COUNTERS + [("r", rm.RXDROP + p) for p in range(rm.PARTITIONS)])
    return case


def check_powerup_core(case):
    """Each partition starts with pair 0 of its first marker, and no RXDROP counts."""
    model = case.model
    times = []
    for p, plan in enumerate(case.plans):
        first = next(k for k, (valid, mark, _) in enumerate(plan.lines) if valid and mark)
        line, _, word = model.fft[p][0]
        if line != first or not word >> 69 & 1 or word >> 64 & 0x7:
            raise AssertionError(f"powerup_core: partition {p} starts with FFT word {word:018x} "
                                 f"of line {line}, not pair 0 of its first marker (line {first})")
        times.append(plan.link().time(first))
    for time, addr in case.reads:
        if rm.RXDROP <= addr < rm.RXDROP + rm.PARTITIONS and model.read(addr, time) != 0:
            raise AssertionError(f"powerup_core: RXDROP{addr - rm.RXDROP} reads "
                                 f"{model.read(addr, time)} at {time} ns")
    print(f"powerup_core: first markers sent at {', '.join(f'{t:.1f}' for t in times)} ns, "
          f"{len(model.stored())} symbols stored, every RXDROP reads 0")


BUILDERS = {
    "workload": (case_workload, workload_beats),
    "saturation": (case_saturation, None),
    "pulses": (case_pulses, None),
    "floor": (case_floor, None),
    "links": (case_links, None),
    "reset_core": (case_reset_core, reset_core_beats),
    "reset_rx": (case_reset_rx, None),
    "reset_cfg": (case_reset_cfg, None),
    "reset_all": (case_reset_all, None),
    "backpressure": (case_backpressure, None),
    "cfg": (case_cfg, None),
    "reset_marker": (case_reset_marker, None),
}


ECO_BUILDERS = {
    "uplink": (case_uplink, None),
    "thresholds": (case_thresholds, None),
    "rewrites": (case_rewrites, None),
}

REPAIR_BUILDERS = {
    "restart_core": (case_restart_core, None),
    "restart_both": (case_restart_both, None),
    "restart_rx": (case_restart_rx, None),
    "settle_raise": (case_settle_raise, None),
    "tag_reuse": (case_tag_reuse, tag_reuse_beats),
    "prefix_lag": (case_prefix_lag, None),
    "first_instants": (case_first_instants, None),
    "prefix_zero": (case_prefix_zero, None),
    "no_lead_close": (case_no_lead_close, None),
    "lead_reset": (case_lead_reset, None),
    "lead_reset_aligned": (case_lead_reset_aligned, None),
    "early_tlast": (case_early_tlast, early_tlast_beats),
    "powerup": (case_powerup, None),
    "powerup_core": (case_powerup_core, None),
}

CHECKS = {
    "restart_core": check_restart,
    "restart_both": check_restart,
    "restart_rx": check_restart,
    "settle_raise": check_settle_raise,
    "prefix_lag": check_prefix_lag,
    "first_instants": check_first_instants,
    "prefix_zero": check_prefix_zero,
    "no_lead_close": check_no_lead_close,
    "lead_reset": check_lead_reset,
    "lead_reset_aligned": check_lead_reset_aligned,
    "powerup": check_powerup,
    "powerup_core": check_powerup_core,
    "uplink": check_uplink,
    "thresholds": check_thresholds,
    "rewrites": check_rewrites,
}


def main():
    global CASES, RELEASE
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("cases", nargs="*", help="cases to write (all of the release by default)")
    parser.add_argument("--release", choices=rm.RELEASES, default="1.1",
                        help="detector release whose THRESH format and compare the cases use")
    parser.add_argument("--root", default=CASES, help="folder that receives one folder per case")
    args = parser.parse_args()
    RELEASE = args.release
    CASES = os.path.abspath(args.root)
    builders = dict(BUILDERS)
    if RELEASE == "1.1":
        builders.update(ECO_BUILDERS)
        builders.update(REPAIR_BUILDERS)
    names = args.cases or list(builders)
    for name in names:
        if name not in builders:
            parser.error(f"{name} is not a case of release {RELEASE}")
    for name in names:
        make, beats = builders[name]
        case = make()
        counts, finish = case.build(beats, CHECKS.get(name))
        print(f"{name:13s} lines {sum(counts):8d}  ends {finish / 1000:8.1f} us  "
              f"symbols {len(case.model.stored())}")


if __name__ == "__main__":
    main()
