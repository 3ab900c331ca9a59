import bisect
from fractions import Fraction

# DESIGN CONSTANTS
NUM_LENGTHS = 1
PARTITIONS = 4
ANTENNAS = 16
PAIRS = 8
DELAY = 256
REACH_BACK = 128
TAGS = 28
SLOT = 14
COUNT_MAX = 8191
UNSCALED_FACTOR = 32768

CORE_NS = 0.941176
RX_PERIOD_FS = 2034505
CORE_PERIOD_FS = 941176

# TIMING ALLOWANCES (ns)
LATENCY = 20.0          # rx line to the detector and the close
EDGE_MARGIN = 60.0      # valid words this close to a reset leave RXDROP open
SYNC_MARGIN = 0.25      # a release this close to an rx edge leaves its cycle count open
RESET_CYCLES = 3        # a reset ends this many cycles of its own clock after its release
CLOSE_MARGIN = 10.0     # closes this close to the end of a window are ambiguous
RECORD_TIME = 1100.0    # close to stored symbol, record fetch included
CFG_EFFECT = (-40.0, 400.0)  # a write lands within this span of its start
EQ_LATE = 1024 * CORE_NS

NO_LINE = 0xFFFFF

# REGISTERS
ID, SMOOTH, THRESH, FLOOR, HANGOVER, PREFIX, LONGPOS, COLLECT = range(8)
STATUS, DROPPED, MISSING, UNSCALED = 8, 9, 10, 11
RXDROP = 12

RESET_VALUES = {
    ID: 0x52494201,
    SMOOTH: 0x00000A64,
    THRESH: 0x00404040,
    FLOOR: 0x0200000C,
    HANGOVER: 0x00000020,
    PREFIX: 0x01600120,
    LONGPOS: 0,
    COLLECT: 0x00000080,
}

WRITE_MASKS = {
    SMOOTH: 0x00000FFF,
    THRESH: 0x00FFFFFF,
    FLOOR: 0xFFFF000F,
    HANGOVER: 0x0000007F,
    PREFIX: 0x1FFF1FFF,
    LONGPOS: 0x00003FFF,
    COLLECT: 0x000303FF,
}

DETECTOR_REGISTERS = (SMOOTH, THRESH, FLOOR, HANGOVER)

# RELEASES
# Release 1.0 reads a THRESH field as T/16 of the floor, release 1.1 as a code
# {e, m} for (16 + m) x 2^(e - 2) / 16. The 1.0 case generator builds its model
# without naming a release, so the default stays at 1.0 and 1.1 must be asked for.
RELEASES = ("1.0", "1.1")
RELEASE = "1.0"


class TimingError(Exception):
    """A result that depends on timing the model does not fix."""


# ARITHMETIC

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def float18(value):
    if value < 4096:
        return value
    exponent = value.bit_length() - 12
    return (exponent << 12) | (value >> exponent)


def float18_value(code):
    return (code & 0xFFF) << (code >> 12)


def antenna_factors(count, blanked, power_code, floor_code, missing=False):
    """Return (gain, noise scale, reciprocal) of one antenna record."""
    if missing or count == 0 or count == blanked:
        gain = noise_scale = 0xFFFF
    else:
        kept = count - blanked
        power = float18_value(power_code)
        floor = float18_value(floor_code)
        gain = min(0xFFFF, (4096 * count) // kept)
        if floor == 0:
            ratio = 0xFFFF
        else:
            ratio = min(0xFFFF, (256 * power) // (kept * floor))
        snr = max(0, ratio - 256)
        noise_scale = min(0xFFFF, (256 * gain + (gain - 4096) * snr) // 4096)
    reciprocal = min(32768, (1 << 23) // noise_scale)
    return gain, noise_scale, reciprocal


def combined_factor(reciprocals):
    return sum(reciprocals) // len(reciprocals)


def scale_llr(value, factor):
    result = (value * factor + 16384) >> 15
    return max(-128, min(127, result))


def scale_beat(data, factor):
    out = 0
    for lane in range(16):
        x = (data >> (8 * lane)) & 0xFF
        x = x - 256 if x & 0x80 else x
        out |= (scale_llr(x, factor) & 0xFF) << (8 * lane)
    return out


def end_factor(entry):
    """A newer symbol under the tag, stored or dropped, ends the older factor."""
    # The older factor ends at once if a tlast came after the older symbol's own
    # notice, else with the next tlast. From here on a tlast is the newer symbol's.
    if entry["closed"]:
        entry["valid"] = False
    else:
        entry["pending"] = True
    entry["closed"] = False


# THRESHOLD CODES

def checked_release(release):
    if release is None:
        release = RELEASE
    if release not in RELEASES:
        raise ValueError(f"unknown release {release!r}, expected one of {RELEASES}")
    return release


def compare_weights(code, release=None):
    """Integers (a, f) such that a sample is active when a * A' > f * F."""
    if not 0 <= code <= 0xFF:
        raise ValueError(f"THRESH field {code!r} is not 8 bits")
    if checked_release(release) == "1.0":
        return 16, code
    return 64, (16 + (code & 0xF)) << (code >> 4)


def threshold(code, release=None):
    """Exact threshold of a THRESH field, in times the floor."""
    average_weight, floor_weight = compare_weights(code, release)
    return Fraction(floor_weight, average_weight)


def exact_code(field):
    """The 1.1 code with the threshold of a 1.0 field, or None."""
    target = threshold(field, "1.0")
    for code in range(256):
        if threshold(code, "1.1") == target:
            return code
    return None


def nearest_code(field):
    """The 1.1 code nearest a 1.0 field's threshold; a tie takes the higher one."""
    target = threshold(field, "1.0")
    return min(range(256), key=lambda code: (abs(threshold(code, "1.1") - target), -code))


# DETECTOR SETTINGS

class Settings:
    __slots__ = ("release", "shift", "threshold", "weights", "rise", "settle", "hangover")

    def __init__(self, regs, release=None):
        smooth = regs[SMOOTH]
        thresh = regs[THRESH]
        self.release = checked_release(release)
        self.shift = [(smooth >> (4 * k)) & 0xF for k in range(NUM_LENGTHS)]
        self.threshold = [(thresh >> (8 * k)) & 0xFF for k in range(NUM_LENGTHS)]
        self.weights = [compare_weights(code, self.release) for code in self.threshold]
        self.rise = regs[FLOOR] & 0xF
        self.settle = (regs[FLOOR] >> 16) & 0xFFFF
        self.hangover = regs[HANGOVER] & 0x7F


class RegisterTimeline:
    """Register values over time from cfg writes and core resets."""

    def __init__(self, writes, core_resets, shift=0.0):
        self.core_resets = sorted(core_resets)
        self.starts = []
        self.events = []
        self.timed = []
        self.status_clears = []
        for start, addr, value in sorted(writes):
            landing = start + 100.0 + shift
            for reset, length in self.core_resets:
                if reset - 450.0 < start < reset + 30.0:
                    if addr in WRITE_MASKS and value & WRITE_MASKS[addr] != RESET_VALUES[addr]:
                        raise TimingError(f"write of {addr:#x} at {start:.0f} ns meets a core reset")
                if reset + 30.0 <= start <= reset + length:
                    # the request waits until the reset has ended
                    landing = reset + length + 100.0 + shift
            self.starts.append((start, addr, landing - 100.0 - shift))
            if addr in WRITE_MASKS:
                self.events.append((landing, addr, value & WRITE_MASKS[addr]))
                self.timed.append((landing - 100.0 - shift, landing, addr, value & WRITE_MASKS[addr]))
            if addr == STATUS and value & 1:
                self.status_clears.append(landing)
        self.events.sort()

    def values(self, time):
        regs = dict(RESET_VALUES)
        last_reset = None
        for start, length in self.core_resets:
            if start <= time:
                last_reset = start
        for when, addr, value in self.events:
            if when > time:
                break
            if last_reset is not None and when < last_reset:
                continue
            regs[addr] = value
        return regs

    def value(self, addr, time):
        return self.values(time)[addr]

    def states(self, addrs, low, high):
        """Values of addrs with none, then each in turn, of the writes that may land from low to high."""
        last_reset = max([start for start, _ in self.core_resets if start <= high], default=None)
        if last_reset is not None and last_reset > low:
            raise TimingError(f"a core reset at {last_reset:.0f} ns falls between {low:.0f} and {high:.0f} ns")
        regs = dict(RESET_VALUES)
        free = []
        for base, landing, addr, value in self.timed:
            if last_reset is not None and landing < last_reset:
                continue
            if base + CFG_EFFECT[1] < low:
                regs[addr] = value
            elif base + CFG_EFFECT[0] <= high and addr in addrs:
                free.append((addr, value))
        states = [dict(regs)]
        for addr, value in free:
            regs[addr] = value
            states.append(dict(regs))
        return states

    def quiet(self, addrs, low, high):
        """True when no write to addrs can land between low and high."""
        for start, addr, base in self.starts:
            if addr not in addrs:
                continue
            earliest = base + CFG_EFFECT[0]
            latest = base + CFG_EFFECT[1]
            if latest >= low and earliest <= high:
                return False
        return True


def sample_power(sample):
    i_part = signed16(sample)
    q_part = signed16(sample >> 16)
    return i_part * i_part + q_part * q_part


class Detector:
    """Averages, floor and settling count of one antenna."""

    __slots__ = ("averages", "floor", "count")

    def __init__(self):
        self.averages = [0] * NUM_LENGTHS
        self.floor = 0
        self.count = 0

    def step(self, power, settings):
        """Take one sample that is not a fill sample; return its active flag."""
        averages = self.averages
        for k in range(NUM_LENGTHS):
            averages[k] += (power - averages[k]) >> settings.shift[k]
        floor = self.floor
        settling = self.count < settings.settle
        active = False
        if not settling:
            for k in range(NUM_LENGTHS):
                average_weight, floor_weight = settings.weights[k]
                if average_weight * averages[k] > floor_weight * floor:
                    active = True
                    break
        longest = averages[NUM_LENGTHS - 1]
        if settling or longest <= floor:
            self.floor = longest
        else:
            self.floor = floor + max(1, (longest - floor) >> settings.rise)
        self.count += 1
        return active


# RECEIVE LINK

class Link:
    def __init__(self, lines, period_fs=RX_PERIOD_FS, phase_fs=500000):
        self.lines = lines
        self.period_fs = period_fs
        self.phase_fs = phase_fs

    def time(self, line):
        return (self.phase_fs + line * self.period_fs) * 1e-6

    def line_at(self, time):
        """First line at or after time."""
        k = int((time * 1e6 - self.phase_fs) // self.period_fs)
        k = max(0, k)
        while self.time(k) < time:
            k += 1
        return k

    def capture(self, line):
        """The rx_clk edge at which the partition takes the line."""
        return self.time(line + 1)

    def edge_after(self, time, count=1):
        """The count-th rx_clk edge after time."""
        k = int((time * 1e6 - self.phase_fs) // self.period_fs) - 1
        while self.time(k) <= time:
            k += 1
        return self.time(k + count - 1)


class Instant:
    __slots__ = ("marker", "data", "lines")

    def __init__(self, marker, data, lines):
        self.marker = marker
        self.data = data
        self.lines = lines


def build_instants(lines, start, stop):
    """Frame the link words from the restart marker at start."""
    instants = []
    data = [None] * 4
    where = [None] * 4
    marker = False
    position = 0
    for k in range(start, stop):
        valid, mark, word = lines[k]
        if valid and mark and position:
            # an early marker ends the frame, the rest is fill
            for w in range(position, 4):
                data[w] = None
                where[w] = k
            instants.append(Instant(marker, data, where))
            data, where, position = [None] * 4, [None] * 4, 0
        if position == 0:
            marker = bool(valid and mark)
        data[position] = word if valid else None
        where[position] = k
        position += 1
        if position == 4:
            instants.append(Instant(marker, data, where))
            data, where, position = [None] * 4, [None] * 4, 0
    if position:
        # a reset cuts the frame, the rest is fill
        last = where[position - 1]
        for w in range(position, 4):
            data[w] = None
            where[w] = last
        instants.append(Instant(marker, data, where))
    return instants


# PARTITION

class Close:
    __slots__ = ("partition", "time", "push", "leave", "last_word", "records", "symbol")

    def __init__(self, partition, time, push, leave):
        self.partition = partition
        self.time = time
        self.push = push
        self.leave = leave
        self.last_word = None
        self.records = None
        self.symbol = None      # tagged symbol of the window, None in a window without a lead close


class Segment:
    """Partition output from one restart to the next reset."""

    def __init__(self, partition, start, stop, cut, epoch):
        self.partition = partition
        self.start = start
        self.stop = stop
        self.cut = cut
        self.epoch = epoch
        self.instants = []
        self.words = []
        self.leaving = []
        self.floors = {}
        self.closes = []
        self.first_index = 0


def merge_resets(resets):
    """Overlapping resets act as one."""
    merged = []
    for start, length in sorted(resets):
        end = start + length
        if merged and start <= merged[-1][1] + 100.0:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return [(start, end - start) for start, end in merged]


def reset_spans(rx_resets, core_resets):
    """Merged resets as (start, release, parts), each part (kind, start, release)."""
    parts = sorted([(start, start + length, "rx") for start, length in rx_resets]
                   + [(start, start + length, "core") for start, length in core_resets])
    spans = []
    for start, end, kind in parts:
        if spans and start <= spans[-1][1] + 100.0:
            spans[-1][1] = max(spans[-1][1], end)
            spans[-1][2].append((kind, start, end))
        else:
            spans.append([start, end, [(kind, start, end)]])
    return [(start, end, parts) for start, end, parts in spans]


class Partition:
    def __init__(self, index, link, rx_resets, core_resets, registers, release=None):
        self.index = index
        self.link = link
        self.spans = reset_spans(rx_resets, core_resets)
        self.registers = registers
        self.release = checked_release(release)
        self.segments = []
        self.dropped_words = []

    # SEGMENTS

    def marker_fate(self, time, parts):
        """'drop', 'take' or 'open' for a marker that the partition captures at time."""
        link = self.link
        fate = "take"
        for kind, start, release in parts:
            if time <= start:
                continue
            if kind == "rx":
                # A link reset ends at the third rx edge after its release, so a
                # marker taken at that edge or before it is lost with the reset.
                early = link.edge_after(release - SYNC_MARGIN, RESET_CYCLES)
                late = link.edge_after(release + SYNC_MARGIN, RESET_CYCLES)
                if time <= early:
                    return "drop"
                if time <= late:
                    return "open"
            elif kind == "core" and time <= release + RESET_CYCLES * CORE_NS + SYNC_MARGIN:
                # The rx side learns of the core reset's end through a synchroniser,
                # so a marker during the core reset may be taken or dropped.
                fate = "open"
        return fate

    def find_segments(self):
        lines = self.link.lines
        link = self.link
        # The case starts with every reset released at time 0.
        spans = [(0.0, 0.0, [("rx", -100.0, 0.0), ("core", -100.0, 0.0)])] + self.spans
        for index, (start, release, parts) in enumerate(spans):
            cut = spans[index + 1][0] if index + 1 < len(spans) else None
            limit = len(lines) if cut is None else min(len(lines), link.line_at(cut))
            first = max(0, link.line_at(start) - 1)
            marker = None
            for k in range(first, limit):
                valid, mark, _ = lines[k]
                if not (valid and mark) or link.capture(k) <= start:
                    continue
                fate = self.marker_fate(link.capture(k), parts)
                if fate == "open":
                    raise TimingError(f"partition {self.index}: marker at line {k} "
                                      f"near the end of a reset at {release:.1f} ns")
                if fate == "take":
                    marker = k
                    break

            # words dropped after the reset until the marker
            sure = link.line_at(release + EDGE_MARGIN)
            until = limit if marker is None else marker
            if marker is None and cut is not None:
                until = min(until, link.line_at(cut - EDGE_MARGIN))
            count = sum(1 for k in range(sure, until) if lines[k][0])
            unsure = any(lines[k][0] for k in range(link.line_at(start - EDGE_MARGIN), min(sure, until)))
            last = link.capture(until)
            self.dropped_words.append((release, last, count, unsure))

            if marker is None:
                self.segments.append(None)
                continue
            if cut is None:
                stop = len(lines)
            else:
                stop = min(len(lines), link.line_at(cut) + 10)
            self.segments.append(Segment(self.index, marker, stop, cut, 0))

    # DETECTOR, MASK, DELAY LINE

    def settings_at(self, time, cache):
        regs = self.registers.values(time)
        key = tuple(regs[a] for a in DETECTOR_REGISTERS)
        if key not in cache:
            cache[key] = Settings(regs, self.release)
        return cache[key]

    def run_segment(self, segment):
        link = self.link
        instants = build_instants(link.lines, segment.start, segment.stop)
        segment.instants = instants
        detectors = [Detector() for _ in range(ANTENNAS)]
        intervals = [[] for _ in range(ANTENNAS)]
        fill_runs = [[] for _ in range(4)]
        cache = {}
        power_log = []

        for n, instant in enumerate(instants):
            settings = self.settings_at(link.time(instant.lines[0]) + LATENCY, cache)
            hangover = settings.hangover
            actives = [False] * ANTENNAS
            powers = [0] * ANTENNAS

            # averages, floor, detection
            for w in range(4):
                word = instant.data[w]
                if word is None:
                    continue
                for k in range(4):
                    antenna = 4 * w + k
                    power = sample_power(word >> (32 * k))
                    powers[antenna] = power
                    actives[antenna] = detectors[antenna].step(power, settings)

            if n >= DELAY and instants[n - DELAY].marker:
                segment.floors[n] = [d.floor for d in detectors]

            # blanking intervals
            leave = n - DELAY
            for antenna in range(ANTENNAS):
                if not actives[antenna]:
                    continue
                queue = intervals[antenna]
                while queue and queue[0][1] < leave:
                    queue.pop(0)
                start, end = n - REACH_BACK, n + hangover
                if queue and start <= queue[-1][1] + 1:
                    queue[-1][1] = max(queue[-1][1], end)
                elif len(queue) >= 2:
                    raise AssertionError("a third blanking interval is pending")
                else:
                    queue.append([start, end])

            # fill runs per word position
            for w in range(4):
                if instant.data[w] is not None:
                    continue
                runs = fill_runs[w]
                if runs and runs[-1][1] == n - 1:
                    runs[-1][1] = n
                    continue
                surely = sum(1 for run in runs if run[1] >= leave + 3)
                maybe = sum(1 for run in runs if run[1] >= leave - 3)
                if (surely >= 2) != (maybe >= 2):
                    raise TimingError(f"partition {self.index}: fill run ends at the read edge")
                if surely >= 2:
                    # a third run merges with the newest
                    runs[-1][1] = n
                else:
                    runs.append([n, n])
                while runs and runs[0][1] < leave - 8:
                    runs.pop(0)

            power_log.append(powers)

            if leave < 0:
                continue

            # pair leaving the delay line
            out = instants[leave]
            blanks = [False] * ANTENNAS
            fills = [False] * 4
            for w in range(4):
                fill = out.data[w] is None
                if not fill:
                    for run in fill_runs[w]:
                        if run[0] <= leave <= run[1]:
                            fill = True
                            break
                fills[w] = fill
            for antenna in range(ANTENNAS):
                if fills[antenna // 4]:
                    blanks[antenna] = True
                    continue
                queue = intervals[antenna]
                while queue and queue[0][1] < leave:
                    queue.pop(0)
                for start, end in queue:
                    if start <= leave <= end:
                        blanks[antenna] = True
                        break
            leave_time = link.time(instant.lines[0]) + LATENCY
            segment.leaving.append((leave_time, out.marker, blanks, power_log[leave], fills))
            for b in range(PAIRS):
                w = b // 2
                word = 0
                for half in range(2):
                    antenna = 2 * b + half
                    if not blanks[antenna] and out.data[w] is not None:
                        sample = (out.data[w] >> (32 * (antenna % 4))) & 0xFFFFFFFF
                        word |= sample << (32 * half)
                word |= b << 64
                if blanks[2 * b]:
                    word |= 1 << 67
                if blanks[2 * b + 1]:
                    word |= 1 << 68
                if b == 0 and out.marker:
                    word |= 1 << 69
                if fills[w]:
                    word |= 1 << 70
                word |= 1 << 71
                segment.words.append((out.lines[w], instant.lines[w], word))

            # close of the symbol ended by this marker
            if out.marker and leave > 0:
                close_time = link.time(instant.lines[3]) + LATENCY
                push_time = link.time(instant.lines[0])
                segment.closes.append(Close(self.index, close_time, push_time, leave))

        power_log.clear()

    def run(self):
        self.find_segments()
        for segment in self.segments:
            if segment is not None:
                self.run_segment(segment)
        self.trim_cut_segments()

    def trim_cut_segments(self):
        for segment in self.segments:
            if segment is None or segment.cut is None:
                continue
            kept = []
            for close in segment.closes:
                # The marker leaves with pair 0 of the pushing instant, so the line of its
                # word 0 decides whether the close is made before the reset acts, whatever
                # happens to the rest of that frame.
                if close.push > segment.cut + LATENCY:
                    continue
                if close.time >= segment.cut - EDGE_MARGIN:
                    raise TimingError(f"partition {self.index}: marker leaves at {close.push:.0f} ns "
                                      f"near reset at {segment.cut:.0f} ns")
                kept.append(close)
            for close in kept:
                if close.time > segment.cut - RECORD_TIME:
                    raise TimingError(f"partition {self.index}: reset during record fetch")
            segment.closes = kept

    # SYMBOL STATISTICS

    def gather(self):
        for segment in self.segments:
            if segment is None:
                continue
            closes = {close.leave: close for close in segment.closes}
            marks = [leave for leave, item in enumerate(segment.leaving) if item[1]]
            ends = dict(zip(marks, marks[1:]))
            count = [0] * ANTENNAS
            blanked = [0] * ANTENNAS
            power = [0] * ANTENNAS
            index = 0
            for leave, (time, marker, blanks, powers, fills) in enumerate(segment.leaving):
                if marker:
                    close = closes.get(leave)
                    if close is not None:
                        floors = segment.floors[leave + DELAY]
                        close.records = [
                            (min(count[a], COUNT_MAX), min(blanked[a], COUNT_MAX),
                             float18(power[a]), float18(floors[a]))
                            for a in range(ANTENNAS)]
                        close.last_word = segment.first_index + PAIRS * leave - 1
                    # A symbol takes the prefix of the tag whose window its records join.
                    # Records that join no tagged window are never read, so any prefix will do.
                    ending = closes.get(ends.get(leave))
                    prefix = ending.symbol.prefix if ending is not None and ending.symbol else 0
                    count = [0] * ANTENNAS
                    blanked = [0] * ANTENNAS
                    power = [0] * ANTENNAS
                    index = 0
                if index >= prefix:
                    for a in range(ANTENNAS):
                        count[a] += 1
                        if blanks[a]:
                            blanked[a] += 1
                        else:
                            power[a] += powers[a]
                index += 1


# TOP

class Symbol:
    def __init__(self, tag, epoch, window_start, window_end, members):
        self.tag = tag
        self.epoch = epoch
        self.window_start = window_start
        self.window_end = window_end
        self.members = members
        self.dropped = False
        self.words = []
        self.factor = None
        self.last_lines = [NO_LINE] * PARTITIONS
        self.avail = (0.0, 0.0)
        self.valid_time = (0.0, 0.0)
        self.done_time = (0.0, 0.0)
        self.eq_count = 0
        self.ordinal = 0
        self.lead_close = None
        self.prefix = None
        self.offer_time = (0.0, 0.0)    # of the first word


class Model:
    """Runs a scenario and holds every expected output."""

    def __init__(self, links, core_resets=(), rx_resets=None, writes=(),
                 eq_ready_low=(), tready_random=(), random_ready=False,
                 cfg_shift=0.0, core_period_fs=CORE_PERIOD_FS, release=None, offer_hold=None):
        self.links = links
        self.release = checked_release(release)
        self.core_resets = merge_resets(core_resets)
        self.rx_resets = rx_resets or [[] for _ in range(PARTITIONS)]
        self.writes = sorted(writes)
        self.eq_ready_low = sorted(eq_ready_low)
        self.tready_random = sorted(tready_random)
        self.random_ready = random_ready
        self.offer_hold = offer_hold    # (beats, cycles) that hold eq_ready at each symbol's first word
        self.core_ns = core_period_fs * 1e-6
        self.registers = RegisterTimeline(self.writes, self.core_resets, cfg_shift)
        self.partitions = []
        for p in range(PARTITIONS):
            self.partitions.append(Partition(p, links[p], self.rx_resets[p], self.core_resets,
                                             self.registers, self.release))
        self.symbols = []
        self.counters = {MISSING: [], DROPPED: [], UNSCALED: []}
        self.prefix_points = []
        self.prefix_times = []
        self.fft = [[] for _ in range(PARTITIONS)]
        self.eq = []
        self.eq_cut = None
        self.beat_times = []

    def run(self):
        for partition in self.partitions:
            partition.run()
        self.assign_epochs()
        self.collect()
        for partition in self.partitions:
            partition.gather()
        self.store()

    # EPOCHS

    def assign_epochs(self):
        for partition in self.partitions:
            segments = [s for s in partition.segments if s is not None]
            cutting = [s for s in segments if s.cut is not None and s.words]
            if len(cutting) > 15:
                raise AssertionError(f"partition {partition.index}: more than 15 resets cut its output")
            epoch = 0
            listing = []
            for segment in segments:
                segment.epoch = epoch
                segment.first_index = len(listing)
                for line, push, word in segment.words:
                    listing.append((line, epoch, word))
                if segment.cut is not None and segment.words:
                    epoch += 1
            self.fft[partition.index] = listing

    def core_epoch(self, time):
        return sum(1 for start, _ in self.core_resets if start <= time)

    # COLLECTION WINDOWS AND TAGS

    def collect(self):
        closes = []
        for partition in self.partitions:
            for segment in partition.segments:
                if segment is not None:
                    closes.extend(segment.closes)
        closes.sort(key=lambda c: c.time)
        for start, length in self.core_resets:
            for close in closes:
                if start - RECORD_TIME < close.time < start + length + 100.0:
                    raise TimingError(f"close at {close.time:.0f} ns near core reset")
        groups = {}
        for close in closes:
            groups.setdefault(self.core_epoch(close.time), []).append(close)
        for epoch_index in sorted(groups):
            group = groups[epoch_index]
            tag = 0
            i = 0
            while i < len(group):
                first = group[i].time
                if not self.registers.quiet((COLLECT,), first - 100.0, first + 100.0):
                    raise TimingError("COLLECT written near a window start")
                collect = self.registers.value(COLLECT, first)
                span = (collect & 0x3FF) * self.core_ns
                lead = (collect >> 16) & 3
                end = first + span
                members = [group[i]]
                j = i + 1
                while j < len(group) and group[j].time <= end:
                    if group[j].time > end - CLOSE_MARGIN:
                        raise TimingError(f"close at {group[j].time:.0f} ns at a window end")
                    members.append(group[j])
                    j += 1
                if j < len(group) and group[j].time < end + CLOSE_MARGIN:
                    raise TimingError(f"close at {group[j].time:.0f} ns just after a window")
                seen = [m.partition for m in members]
                if len(set(seen)) != len(seen):
                    raise TimingError("a partition closes twice in one window")
                lead_close = [m for m in members if m.partition == lead]
                if lead_close:
                    symbol = Symbol(tag, epoch_index, first, end, members)
                    symbol.lead_close = lead_close[0]
                    self.symbols.append(symbol)
                    for member in members:
                        member.symbol = symbol
                    tag = (tag + 1) % TAGS
                else:
                    self.counters[MISSING].append(((first, end + 50.0), len(members)))
                i = j

        first_of_epoch = set()
        for symbol in self.symbols:
            if symbol.epoch not in first_of_epoch:
                first_of_epoch.add(symbol.epoch)
                symbol.prefix = self.reset_prefix()
            else:
                symbol.prefix = self.symbol_prefix(symbol)

        # The prefix in force from each lead close is that of the next symbol.
        for start, _ in self.core_resets:
            self.prefix_points.append((start, self.reset_prefix()))
        for k, symbol in enumerate(self.symbols):
            later = self.symbols[k + 1] if k + 1 < len(self.symbols) else None
            time = symbol.lead_close.time
            if later is not None and later.epoch == symbol.epoch:
                value = later.prefix
            else:
                value = self.prefix_of(time, (symbol.tag + 1) % TAGS)
            self.prefix_points.append((time, value))
        self.prefix_points.sort()
        self.prefix_times = [t for t, _ in self.prefix_points]

    def reset_prefix(self):
        return self.prefix_from(RESET_VALUES, 0)

    @staticmethod
    def prefix_from(regs, tag):
        if (regs[LONGPOS] >> (tag % SLOT)) & 1:
            return (regs[PREFIX] >> 16) & 0x1FFF
        return regs[PREFIX] & 0x1FFF

    def prefix_of(self, time, tag):
        return self.prefix_from(self.registers.values(time), tag)

    def lead_starts(self, partition):
        """Times at which symbols start to leave the delay line of a partition."""
        times = []
        for segment in self.partitions[partition].segments:
            if segment is None or not segment.leaving:
                continue
            times.append(segment.leaving[0][0])
            times.extend(close.time for close in segment.closes)
        return sorted(times)

    def symbol_prefix(self, symbol):
        """Prefix of a tagged symbol from the PREFIX and LONGPOS values it may see."""
        # A write reaches the second symbol that starts on the lead after it, and
        # may reach the first. The lead's part of this symbol starts at its start
        # before the lead close, so writes between the start before that one and
        # this start are free.
        lead = symbol.lead_close.partition
        starts = [t for t in self.lead_starts(lead) if t < symbol.lead_close.time - 1.0]
        if not starts:
            raise AssertionError(f"tag {symbol.tag}: the lead has no start before its close")
        own = starts[-1]
        before = starts[-2] if len(starts) > 1 else 0.0
        values = {self.prefix_from(regs, symbol.tag)
                  for regs in self.registers.states((PREFIX, LONGPOS), before, own)}
        if len(values) > 1:
            raise TimingError(f"prefix of tag {symbol.tag} ({sorted(values)}) depends on when "
                              f"a write lands between lead starts at {before:.0f} and {own:.0f} ns")
        return values.pop()

    def prefix_at(self, time):
        k = bisect.bisect_right(self.prefix_times, time) - 1
        if k < 0:
            return RESET_VALUES[PREFIX] & 0x1FFF
        return self.prefix_points[k][1]

    # FACTORS, STORE AND EQ STREAM

    def ready_low_until(self, time):
        """Earliest time at or after time when eq_ready is high."""
        for start, length in self.eq_ready_low:
            if start - 5.0 <= time < start + length + 5.0:
                time = start + length + 5.0
        return time

    def store(self):
        for symbol in self.symbols:
            present = {m.partition: m for m in symbol.members}
            reciprocals = []
            fields = []
            for antenna in range(PARTITIONS * ANTENNAS):
                p, a = divmod(antenna, ANTENNAS)
                if p in present:
                    gain, noise, recip = antenna_factors(*present[p].records[a])
                else:
                    gain, noise, recip = antenna_factors(0, 0, 0, 0, missing=True)
                fields.append(gain | (noise << 16))
                reciprocals.append(recip)
            symbol.factor = combined_factor(reciprocals)
            for p, close in present.items():
                symbol.last_lines[p] = close.last_word
            for group in range(16):
                data = 0
                for k in range(4):
                    data |= fields[4 * group + k] << (32 * k)
                symbol.words.append(data)
            # The last word comes within 1,024 cycles of the last close for a window of
            # up to 256 cycles. A longer window delays the store by the rest.
            last_close = max(m.time for m in symbol.members)
            latest = max(last_close + EQ_LATE, symbol.window_end + EQ_LATE - 256 * self.core_ns)
            symbol.avail = (symbol.window_end, latest)

        # drop decisions and transfer times, earliest and latest
        holder = {}
        done = (0.0, 0.0)
        epoch = None
        count = 0
        for ordinal, symbol in enumerate(self.symbols):
            symbol.ordinal = ordinal
            if symbol.epoch != epoch:
                holder = {}
                done = (0.0, 0.0)
                epoch = symbol.epoch
            older = holder.get(symbol.tag)
            if older is not None:
                if older.done_time[1] < symbol.window_end - 20.0:
                    pass
                elif older.done_time[0] > symbol.avail[1] + 20.0:
                    symbol.dropped = True
                else:
                    raise TimingError(f"drop of tag {symbol.tag} depends on timing")
            if symbol.dropped:
                self.counters[DROPPED].append(((symbol.window_end, symbol.avail[1]), 1))
                continue
            holder[symbol.tag] = symbol
            times = []
            for variant in range(2):
                rate = self.core_ns
                if variant == 1 and self.random_ready:
                    rate = 8 * self.core_ns
                t = max(symbol.avail[variant], done[variant])
                first_offer = t
                if self.offer_hold:
                    # eq_ready rises a set number of cycles after the beats that
                    # wait for the first word's offer have been accepted
                    beats, cycles = self.offer_hold
                    t += (beats + cycles + (1 if variant == 0 else 8)) * self.core_ns
                offer = None
                for group in range(16):
                    t = self.ready_low_until(t)
                    if group == 15:
                        offer = t
                    t += rate
                times.append((offer, t, first_offer))
            symbol.offer_time = (times[0][2], times[1][2])
            symbol.valid_time = (times[0][0], times[1][0])
            symbol.done_time = (times[0][1], times[1][1])
            done = symbol.done_time
            count += 16
            symbol.eq_count = count

        # eq epochs
        stored = self.stored()
        cutting = [start for start, _ in self.core_resets
                   if any(s.window_start < start for s in stored)]
        if len(cutting) > 1:
            raise AssertionError("more than one core reset cuts the eq stream")
        self.eq_cut = cutting[0] if cutting else None
        for start, length in self.core_resets:
            for s in stored:
                if s.window_start < start and s.done_time[1] >= start - 100.0:
                    raise TimingError(f"eq words of tag {s.tag} near core reset")
        self.eq = []
        for symbol in stored:
            epoch = 1 if self.eq_cut is not None and symbol.window_start > self.eq_cut else 0
            for group, data in enumerate(symbol.words):
                self.eq.append((symbol.last_lines, epoch, symbol.tag, group, data))

    def stored(self):
        return [s for s in self.symbols if not s.dropped]

    # LLR SCALER

    def eq_transfer_time(self, count):
        """Earliest and latest time of the count-th eq transfer."""
        if count <= 0:
            return (0.0, 0.0)
        for symbol in self.stored():
            if symbol.eq_count >= count:
                k = count - (symbol.eq_count - 16)
                early = symbol.done_time[0] - (16 - k) * self.core_ns
                return (early, symbol.done_time[1])
        raise AssertionError(f"a beat waits for eq word {count}, which never comes")

    def eq_offer_time(self, count):
        """Earliest and latest offer of the count-th eq word, the first of its symbol."""
        for symbol in self.stored():
            if symbol.eq_count - 15 == count:
                return symbol.offer_time
        raise AssertionError(f"a beat waits for the offer of eq word {count}, "
                             f"which is not the first word of a symbol")

    def offered_symbol(self, count):
        return next(s for s in self.stored() if s.eq_count - 15 == count)

    def gate_symbol(self, count):
        for symbol in self.stored():
            if symbol.eq_count >= count > 0:
                return symbol if symbol.eq_count == count else self.previous_stored(symbol)
        return None

    def previous_stored(self, symbol):
        earlier = [s for s in self.stored() if s.ordinal < symbol.ordinal]
        return earlier[-1] if earlier else None

    def random_at(self, time):
        for start, length in self.tready_random:
            if start - 50.0 <= time <= start + length + 50.0:
                return True
        return False

    def run_llr(self, beats, pipeline=6):
        """beats: (after, tlast, tag, data[, offer]). Returns (may_drop, tlast, tag, data).

        A beat with offer set waits for eq word after to be on offer rather than taken.
        """
        resets = self.core_resets
        offers = [len(beat) > 4 and bool(beat[4]) for beat in beats]
        beats = [beat[:4] for beat in beats]
        if self.offer_hold:
            wanted = [s.eq_count - 15 for s in self.stored() for _ in range(self.offer_hold[0])]
            if [b[0] for b, o in zip(beats, offers) if o] != wanted:
                raise AssertionError("eq_ready holds for beats that do not wait for first words")
        times = []
        previous = (-1e9, -1e9)
        for index, (after, tlast, tag, data) in enumerate(beats):
            gate = self.eq_offer_time(after) if offers[index] else self.eq_transfer_time(after)
            early = max(gate[0] + self.core_ns, previous[0] + self.core_ns)
            step = 8 * self.core_ns if self.random_at(previous[1]) else self.core_ns
            late = max(gate[1] + 3 * self.core_ns, previous[1] + step)
            for start, length in resets:
                if start - self.core_ns <= early < start + length:
                    early = start + length + 3 * self.core_ns
                if start - self.core_ns <= late < start + length:
                    late = start + length + 10 * self.core_ns
            times.append((early, late))
            previous = (early, late)

        # factor table events
        events = []
        for symbol in self.symbols:
            if symbol.dropped:
                events.append((symbol.window_end, symbol.avail[1], "drop", symbol))
            else:
                events.append((symbol.window_end, symbol.avail[1], "store", symbol))
                events.append((symbol.valid_time[0], symbol.valid_time[1], "valid", symbol))
        for start, length in resets:
            events.append((start, start + length, "reset", None))

        for index, (after, tlast, tag, data) in enumerate(beats):
            early, late = times[index]
            if offers[index]:
                # the offer follows the store, and every event of an earlier symbol
                offered = self.offered_symbol(after)
                gate = self.previous_stored(offered)
            else:
                offered = None
                gate = self.gate_symbol(after)
            for low, high, kind, symbol in events:
                if kind == "reset" or symbol.tag != tag:
                    continue
                if gate is not None and symbol.ordinal <= gate.ordinal:
                    # the beat waits for eq words offered after this event
                    continue
                if symbol is offered and kind == "store":
                    continue
                if symbol is offered and kind == "valid" and self.offer_hold:
                    # eq_ready stays low until after the beat, so the last word comes later
                    continue
                if offered is not None and symbol.ordinal < offered.ordinal:
                    continue
                if not (high < early - 10.0 or low > late + 10.0):
                    raise TimingError(f"beat {index} of tag {tag} meets a factor {kind}")

        outputs = [[None, None] for _ in beats]
        for variant in range(2):
            sequence = []
            for low, high, kind, symbol in events:
                sequence.append(((low, high)[variant], 0, kind, symbol, None))
            for index in range(len(beats)):
                sequence.append((times[index][variant], 1, "beat", None, index))
            sequence.sort(key=lambda item: (item[0], item[1]))
            table = {}
            for time, _, kind, symbol, index in sequence:
                if kind == "reset":
                    table = {}
                    continue
                tag = symbol.tag if symbol is not None else beats[index][2]
                entry = table.setdefault(tag, dict(factor=None, valid=False, closed=False,
                                                   pending=False, waiting=None, held=False))
                if kind in ("store", "drop"):
                    # A newer symbol ends the older factor. The notice waits while a
                    # stored symbol under the tag has not had its last word offered.
                    if entry["waiting"] is not None:
                        entry["held"] = True
                    else:
                        end_factor(entry)
                    if kind == "store":
                        entry["waiting"] = symbol
                elif kind == "valid":
                    if entry["waiting"] is symbol:
                        entry.update(factor=symbol.factor, valid=True, pending=False, waiting=None)
                        if entry["held"]:
                            entry["held"] = False
                            end_factor(entry)
                else:
                    after, tlast, tag, data = beats[index]
                    if entry["valid"]:
                        factor, unscaled = entry["factor"], False
                    else:
                        factor, unscaled = UNSCALED_FACTOR, True
                    if tlast:
                        entry["closed"] = True
                        if entry["pending"]:
                            # the older symbol's last beat retires its factor
                            entry["valid"] = False
                            entry["pending"] = False
                    outputs[index][variant] = (tlast, tag, scale_beat(data, factor), unscaled)

        expected = []
        self.counters[UNSCALED] = []
        for index in range(len(beats)):
            early, late = times[index]
            first, second = outputs[index]
            near_reset = any(early - (pipeline + 4) * self.core_ns <= start
                             <= late + 4 * self.core_ns for start, _ in resets)
            if first[:3] != second[:3]:
                raise TimingError(f"beat {index} output depends on timing: "
                                  f"{first[3]} {second[3]} {early:.0f}-{late:.0f} ns")
            if first[3] != second[3] and not near_reset:
                raise TimingError(f"beat {index} unscaled count depends on timing")
            if first[3] or second[3]:
                self.counters[UNSCALED].append(((early, late + 10 * self.core_ns), 1))
            expected.append((near_reset, first[0], first[1], first[2]))
        self.beat_times = times
        return expected

    # REGISTER READS

    def read(self, addr, time):
        """Expected read data of addr for an access started at time (ns)."""
        low, high = time - 20.0, time + 150.0
        in_reset = [(s, l) for s, l in self.core_resets if s - 30.0 <= high and time <= s + l]
        if addr == ID:
            return RESET_VALUES[ID]
        if addr in WRITE_MASKS:
            if not self.registers.quiet((addr,), low, high):
                raise TimingError(f"read of {addr:#x} near a write")
            value = self.registers.value(addr, time + 60.0)
            for start, length in in_reset:
                after = self.registers.value(addr, start + length + 60.0)
                if time >= start + 10.0:
                    # the request waits until the reset has ended
                    value = after
                elif after != value:
                    raise TimingError(f"read of {addr:#x} meets a core reset")
            return value
        if in_reset:
            if any(time < start + 10.0 for start, _ in in_reset):
                raise TimingError(f"read of {addr:#x} meets a core reset")
            time = max(s + l for s, l in in_reset) + 20.0
            low, high = time - 20.0, time + 150.0
        last_reset = max([s for s, _ in self.core_resets if s <= time], default=None)
        reset_end = None
        if last_reset is not None:
            reset_end = [s + l for s, l in self.core_resets if s == last_reset][0]

        def count(events, since):
            total = 0
            for (lo, hi), amount in events:
                if not amount:
                    continue
                if last_reset is not None and lo < reset_end + 100.0 and hi > last_reset - 100.0:
                    raise TimingError(f"counter {addr:#x} event meets a core reset")
                if since is not None and lo < since + 100.0 and hi > since - 100.0:
                    raise TimingError(f"counter {addr:#x} event meets a clear")
                if (last_reset is not None and hi < last_reset) or (since is not None and hi < since):
                    continue
                if hi < low:
                    total += amount
                elif lo <= high:
                    raise TimingError(f"counter {addr:#x} changes near its read")
            return total

        if addr in (MISSING, DROPPED, UNSCALED):
            return min(0xFFFF, count(self.counters[addr], None))
        if addr == STATUS:
            clears = [c for c in self.registers.status_clears if c < time]
            if clears and (last_reset is None or clears[-1] > last_reset):
                since = clears[-1]
            else:
                since = None
            return 1 if count(self.counters[DROPPED], since) else 0
        if RXDROP <= addr < RXDROP + PARTITIONS:
            partition = self.partitions[addr - RXDROP]
            total = 0
            for release, last, amount, unsure in partition.dropped_words:
                if last_reset is not None and release < last_reset:
                    continue
                if release - EDGE_MARGIN > high:
                    continue
                if unsure:
                    raise TimingError("words near a reset make RXDROP unsure")
                if amount and last > low:
                    raise TimingError(f"RXDROP{partition.index} changes near its read")
                total += amount
            return min(0xFFFF, total)
        return 0
