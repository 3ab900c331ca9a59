import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import rib_model as rm  # noqa: E402


def sample(i_part, q_part=0):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def word(samples):
    value = 0
    for k, s in enumerate(samples):
        value |= s << (32 * k)
    return value


def link_lines(instants, markers, pulse=None, lost=(), early=None, lead=48):
    """Constant I = 100 on every antenna, with an optional pulse on antenna 0."""
    lines = [(0, 0, 0)] * lead
    for n in range(instants):
        for w in range(4):
            if early is not None and n == early - 1 and w >= 2:
                continue
            samples = [sample(100)] * 4
            if pulse and w == 0 and pulse[0] <= n < pulse[1]:
                samples[0] = sample(20000)
            valid = 0 if (n, w) in lost else 1
            marker = 1 if (w == 0 and n in markers) else 0
            lines.append((valid, marker, word(samples) if valid else 0))
    return lines


def one_partition(lines):
    idle = rm.Link([(0, 0, 0)])
    model = rm.Model([rm.Link(lines), idle, idle, idle])
    model.run()
    return model


class Arithmetic(unittest.TestCase):
    def test_float18(self):
        self.assertEqual(rm.float18(4095), 4095)
        self.assertEqual(rm.float18(4096), (1 << 12) | 2048)
        self.assertEqual(rm.float18(1000000), (8 << 12) | 3906)
        self.assertEqual(rm.float18_value((8 << 12) | 3906), 999936)

    def test_clean_antenna(self):
        power = rm.float18(81920000)
        floor = rm.float18(20000)
        self.assertEqual(rm.antenna_factors(4096, 0, power, floor), (4096, 256, 32768))

    def test_blanked_antenna_with_signal(self):
        # f = 410/4096 and SNR near 100: ns near 12.2 in 8 fraction bits
        power = (21 << 12) | 3550
        floor = rm.float18(20000)
        self.assertEqual(floor, (3 << 12) | 2500)
        self.assertEqual(rm.antenna_factors(4096, 410, power, floor), (4551, 3127, 2682))

    def test_missing_and_degenerate(self):
        self.assertEqual(rm.antenna_factors(0, 0, 0, 0, missing=True), (0xFFFF, 0xFFFF, 128))
        self.assertEqual(rm.antenna_factors(300, 300, 5, 5), (0xFFFF, 0xFFFF, 128))
        self.assertEqual(rm.antenna_factors(0, 0, 0, 0), (0xFFFF, 0xFFFF, 128))
        self.assertEqual(rm.antenna_factors(100, 50, 4000, 0), (8192, 0xFFFF, 128))

    def test_combined_factor(self):
        self.assertEqual(rm.combined_factor([32768] * 64), 32768)
        self.assertEqual(rm.combined_factor([32768] * 32 + [128] * 32), 16448)

    def test_llr_scaling(self):
        self.assertEqual(rm.scale_llr(100, 16384), 50)
        self.assertEqual(rm.scale_llr(-100, 16384), -50)
        self.assertEqual(rm.scale_llr(-1, 16384), 0)
        self.assertEqual(rm.scale_llr(3, 10923), 1)
        self.assertEqual(rm.scale_llr(127, 32768), 127)
        self.assertEqual(rm.scale_llr(-128, 32768), -128)
        self.assertEqual(rm.scale_beat(0x80 | (0x7F << 8), 32768), 0x80 | (0x7F << 8))


class Detection(unittest.TestCase):
    def detector_steps(self, lengths, smooth):
        saved = rm.NUM_LENGTHS
        rm.NUM_LENGTHS = lengths
        try:
            regs = dict(rm.RESET_VALUES)
            regs[rm.SMOOTH] = smooth
            regs[rm.FLOOR] = (2 << 16) | 12
            settings = rm.Settings(regs)
            antenna = rm.Detector()
            steps = []
            for power in (10000, 10000, 10000, 0):
                active = antenna.step(power, settings)
                steps.append((list(antenna.averages), antenna.floor, active))
        finally:
            rm.NUM_LENGTHS = saved
        return steps

    def test_samples_by_hand_one_length(self):
        self.assertEqual(self.detector_steps(1, 0xA64),
                         [([625], 625, False),
                          ([1210], 1210, False),
                          ([1759], 1211, False),
                          ([1649], 1212, False)])

    def test_samples_by_hand_two_lengths(self):
        self.assertEqual(self.detector_steps(2, 0xA62),
                         [([2500, 156], 156, False),
                          ([4375, 309], 309, False),
                          ([5781, 460], 310, True),
                          ([4335, 452], 311, True)])

    def test_blanking_starts_128_instants_early(self):
        model = one_partition(link_lines(1200, {0, 1000}, pulse=(600, 610)))
        words = model.fft[0]
        blanked = [n for n in range(len(words) // 8) if (words[8 * n][2] >> 67) & 1]
        self.assertEqual(blanked[0], 600 - 128)
        self.assertEqual(blanked, list(range(blanked[0], blanked[-1] + 1)))
        self.assertEqual(words[8 * 600][2] & 0xFFFFFFFF, 0)
        self.assertEqual(words[8 * 471][2] & 0xFFFFFFFF, sample(100))

    def test_lost_word_is_fill(self):
        model = one_partition(link_lines(700, {0}, lost={(100, 2)}))
        words = [w for _, _, w in model.fft[0]]
        for b in range(8):
            fill = (words[8 * 100 + b] >> 70) & 1
            self.assertEqual(fill, 1 if b in (4, 5) else 0)
        self.assertEqual(words[8 * 100 + 4] & ((1 << 64) - 1), 0)
        self.assertEqual((words[8 * 100 + 4] >> 67) & 3, 3)

    def test_early_marker_fills_the_frame(self):
        model = one_partition(link_lines(900, {0, 500}, early=500))
        words = [w for _, _, w in model.fft[0]]
        fills = [(words[8 * 499 + b] >> 70) & 1 for b in range(8)]
        self.assertEqual(fills, [0, 0, 0, 0, 1, 1, 1, 1])
        self.assertEqual((words[8 * 500] >> 69) & 1, 1)


class Symbols(unittest.TestCase):
    def test_first_symbol_is_tag_zero(self):
        model = one_partition(link_lines(1300, {0, 400, 800}))
        tags = [s.tag for s in model.stored()]
        self.assertEqual(tags, [0, 1])
        first = model.stored()[0]
        self.assertEqual(first.last_lines, [8 * 400 - 1, rm.NO_LINE, rm.NO_LINE, rm.NO_LINE])
        records = first.members[0].records
        self.assertEqual(records[0][:2], (400 - 288, 0))
        self.assertEqual(records[0][2], rm.float18(10000 * (400 - 288)))
        self.assertEqual(len(model.eq), 32)
        self.assertEqual(first.factor, (16 * 32768 + 48 * 128) // 64)

    def test_older_factor_is_kept_on_drop(self):
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([idle] * 4)
        older = rm.Symbol(0, 0, 100.0, 200.0, [])
        newer = rm.Symbol(0, 0, 5000.0, 5100.0, [])
        older.factor, older.eq_count, older.ordinal = 16384, 16, 0
        older.avail, older.valid_time, older.done_time = (200.0, 300.0), (9000.0, 9010.0), (9016.0, 9020.0)
        newer.dropped, newer.ordinal = True, 1
        newer.avail = (5100.0, 5200.0)
        model.symbols = [older, newer]
        beats = [(16, False, 0, 100), (16, True, 0, 100), (16, False, 0, 100)]
        out = model.run_llr(beats)
        self.assertEqual([o[3] for o in out], [50, 50, 100])


class ReusedTag(unittest.TestCase):
    def reuse_model(self):
        """Tag 0 twice, with a tag 1 symbol whose words gate beats between the two."""
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([idle] * 4)
        older = rm.Symbol(0, 0, 100.0, 200.0, [])
        middle = rm.Symbol(1, 0, 3000.0, 3100.0, [])
        newer = rm.Symbol(0, 0, 5000.0, 5100.0, [])
        timing = ((older, 16384, (200.0, 300.0), 400.0),
                  (middle, 32768, (3100.0, 3200.0), 6000.0),
                  (newer, 8192, (5100.0, 5200.0), 9000.0))
        for ordinal, (symbol, factor, avail, valid) in enumerate(timing):
            symbol.ordinal, symbol.factor, symbol.eq_count = ordinal, factor, 16 * (ordinal + 1)
            symbol.avail = avail
            symbol.valid_time = (valid, valid + 10.0)
            symbol.done_time = (valid + 16.0, valid + 20.0)
        model.symbols = [older, middle, newer]
        return model

    def test_store_ends_a_closed_factor_at_once(self):
        model = self.reuse_model()
        beats = [(16, True, 0, 100), (32, False, 0, 100), (48, False, 0, 100)]
        self.assertEqual([o[3] for o in model.run_llr(beats)], [50, 100, 25])

    def test_store_keeps_the_older_factor_until_tlast(self):
        model = self.reuse_model()
        beats = [(16, False, 0, 100), (32, False, 0, 100), (32, True, 0, 100),
                 (32, False, 0, 100), (48, False, 0, 100)]
        self.assertEqual([o[3] for o in model.run_llr(beats)], [50, 50, 50, 100, 25])


class OlderFactorEnd(unittest.TestCase):
    def test_tlast_before_the_factor_ends_it_at_the_next_store(self):
        # tag 0's first symbol gets its tlast while only its first word is on offer
        model = ReusedTag.reuse_model(None)
        model.symbols[0].offer_time = (310.0, 320.0)
        beats = [(1, True, 0, 100, True), (32, False, 0, 100), (48, False, 0, 100)]
        self.assertEqual([o[3] for o in model.run_llr(beats)], [100, 100, 25])


class LaggingPartition(unittest.TestCase):
    MARKERS = {0, 335, 670, 1028, 1370}

    def run_lagging(self, markers, longpos, lag=60, reset_at=None):
        lead = rm.Link(link_lines(1700, self.MARKERS))
        lagging = rm.Link(link_lines(1700, markers, lead=48 + lag))
        idle = rm.Link([(0, 0, 0)])
        writes = [(20, rm.COLLECT, 600), (400, rm.LONGPOS, longpos)]
        resets = [[], [], [], []]
        if reset_at is not None:
            resets[1].append((lagging.time(48 + lag + 4 * reset_at) + 0.5, 200.0))
        model = rm.Model([lead, lagging, idle, idle], rx_resets=resets, writes=writes)
        model.run()
        return model

    def test_every_instant_takes_its_own_symbol_prefix(self):
        model = self.run_lagging(self.MARKERS, 1 << 2)
        counts = [[m.records[0][0] for m in s.members] for s in model.stored()]
        self.assertEqual(counts, [[47, 47], [47, 47], [6, 6], [54, 54]])

    def test_prefix_after_a_window_without_lead_close(self):
        model = self.run_lagging(self.MARKERS | {500}, 1 << 2)
        self.assertEqual(model.counters[rm.MISSING][0][1], 1)
        counts = [[m.records[0][0] for m in s.members] for s in model.stored()]
        self.assertEqual(counts, [[47, 47], [47, 0], [6, 6], [54, 54]])

    def test_restart_takes_the_prefix_of_its_tag(self):
        model = self.run_lagging(self.MARKERS, 1 << 2, reset_at=500)
        counts = [[m.records[0][0] for m in s.members] for s in model.stored()]
        self.assertEqual(counts, [[47], [47], [6, 6], [54, 54]])


class SymbolPrefix(unittest.TestCase):
    """A symbol takes the prefix of the tag whose window its records join."""

    MARKERS = {0, 335, 670, 1005, 1340, 1675, 2010}

    def run_lead_reset(self, longpos):
        lead = rm.Link(link_lines(2300, self.MARKERS))
        behind = rm.Link(link_lines(2300, self.MARKERS, lead=56))
        idle = rm.Link([(0, 0, 0)])
        # the lead's link resets 100 instants into symbol 2, while symbol 1 leaves
        reset = lead.time(48 + 4 * 770) + 0.5
        writes = [(20, rm.PREFIX, 0x01400120), (400, rm.LONGPOS, longpos)]
        model = rm.Model([lead, behind, idle, idle], rx_resets=[[(reset, 100.0)], [], [], []],
                         writes=writes)
        model.run()
        return model

    def test_windows_without_lead_close_give_the_later_tag(self):
        model = self.run_lead_reset(1 << 1)
        self.assertEqual(sum(n for _, n in model.counters[rm.MISSING]), 2)
        summary = [(s.tag, s.prefix, [m.records[0][0] for m in s.members]) for s in model.stored()]
        self.assertEqual(summary, [(0, 288, [47, 47]), (1, 320, [15, 15]),
                                   (2, 288, [47, 47]), (3, 288, [47, 47])])

    def test_prefix_zero_counts_instant_zero(self):
        lines = link_lines(1300, {0, 400, 800})
        idle = rm.Link([(0, 0, 0)])
        writes = [(20, rm.PREFIX, 0x01200000), (400, rm.LONGPOS, 1)]
        model = rm.Model([rm.Link(lines), idle, idle, idle], writes=writes)
        model.run()
        self.assertEqual([s.members[0].records[0][0] for s in model.stored()], [400 - 288, 400])

    def run_prefix_write(self, at):
        lines = link_lines(1700, {0, 400, 800, 1200})
        link = rm.Link(lines)
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([link, idle, idle, idle],
                         writes=[(link.time(48 + 4 * at), rm.PREFIX, 0x01600100)])
        model.run()
        return [s.members[0].records[0][0] for s in model.stored()]

    def test_write_reaches_the_second_symbol_on_the_lead(self):
        # symbols start on the lead as their markers leave, 256 instants after they came
        self.assertEqual(self.run_prefix_write(100), [112, 144, 144])
        self.assertEqual(self.run_prefix_write(1100), [112, 112, 112])
        with self.assertRaisesRegex(rm.TimingError, "depends on when"):
            self.run_prefix_write(500)


class LinkResetNearMarker(unittest.TestCase):
    def run_with_reset(self, markers, instant):
        link = rm.Link(link_lines(1400, markers))
        at = link.time(48 + 4 * instant) + 0.5
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([link, idle, idle, idle], rx_resets=[[(at, 200.0)], [], [], []])
        model.run()
        return model

    def test_reset_in_the_word_that_pushes_the_marker_out_is_refused(self):
        with self.assertRaises(rm.TimingError):
            self.run_with_reset({0, 400, 1000}, 400 + 256)

    def test_reset_before_the_marker_leaves_abandons_the_symbol(self):
        model = self.run_with_reset({0, 400, 1000}, 400 + 253)
        self.assertEqual(model.stored(), [])

    def test_close_well_before_the_reset_is_kept(self):
        model = self.run_with_reset({0, 400, 1000}, 400 + 256 + 145)
        self.assertEqual([s.tag for s in model.stored()], [0])
        self.assertEqual(model.stored()[0].members[0].records[0][:2], (400 - 288, 0))



class ResetEnd(unittest.TestCase):
    """A marker is taken from the first rx_clk cycle after a reset ends."""

    RELEASE = 1001.0

    def marker_line(self, link, edge, after):
        target = link.edge_after(after, edge)
        return round((target * 1e6 - link.phase_fs) / link.period_fs) - 1

    def run_after(self, edge, rx=True, core=False, after=None):
        probe = rm.Link([], phase_fs=700000)
        start = self.RELEASE - 100.0
        line = self.marker_line(probe, edge, self.RELEASE if after is None else after)
        lines = [(0, 0, 0)] * line + link_lines(1000, {0, 400})[48:]
        link = rm.Link(lines, phase_fs=700000)
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([link, idle, idle, idle],
                         rx_resets=[[(start, 100.0)] if rx else [], [], [], []],
                         core_resets=[(start, 100.0)] if core else [])
        model.run()
        return line, [s.start for s in model.partitions[0].segments if s is not None]

    def test_link_reset_ends_at_the_third_rx_edge(self):
        for edge in (4, 5, 8):
            line, starts = self.run_after(edge)
            self.assertEqual(starts, [line], f"edge {edge}")
        line, starts = self.run_after(3)
        self.assertEqual(starts, [line + 4 * 400])

    def test_both_resets_together(self):
        line, starts = self.run_after(4, core=True)
        self.assertEqual(starts, [line])

    def test_marker_while_the_core_reset_may_hold_is_refused(self):
        for edge in (1, 2):
            with self.assertRaises(rm.TimingError):
                self.run_after(edge, rx=False, core=True)

    def test_marker_after_the_core_reset_ends(self):
        end = self.RELEASE + rm.RESET_CYCLES * rm.CORE_NS + rm.SYNC_MARGIN
        line, starts = self.run_after(1, rx=False, core=True, after=end)
        self.assertEqual(starts, [line])

    def test_first_fft_word_is_the_marker(self):
        line, _ = self.run_after(4)
        link = rm.Link([(0, 0, 0)] * line + link_lines(1000, {0, 400})[48:], phase_fs=700000)
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([link, idle, idle, idle], rx_resets=[[(self.RELEASE - 100.0, 100.0)], [], [], []])
        model.run()
        source, epoch, word = model.fft[0][0]
        self.assertEqual(source, line)
        self.assertEqual((word >> 69) & 1, 1)
        self.assertEqual((word >> 64) & 7, 0)

    def test_rxdrop_counts_from_the_reset_end(self):
        line, _ = self.run_after(60)
        lines = [(0, 0, 0)] * line + link_lines(1000, {0, 400})[48:]
        # ten data words 80 ns after the release, ahead of the marker
        for k in range(line - 12, line - 2):
            lines[k] = (1, 0, 5)
        link = rm.Link(lines, phase_fs=700000)
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([link, idle, idle, idle], rx_resets=[[(self.RELEASE - 100.0, 100.0)], [], [], []])
        model.run()
        self.assertEqual(model.read(rm.RXDROP, 20000), 10)
        with self.assertRaises(rm.TimingError):
            model.read(rm.RXDROP, link.time(line - 6))


class SettlingSpan(unittest.TestCase):
    """Settling holds for the first FLOOR.settle instants after a restart."""

    def settling_instants(self, raise_at, count=1500):
        low = dict(rm.RESET_VALUES)
        low[rm.FLOOR] = (300 << 16) | 12
        high = dict(low)
        high[rm.FLOOR] = (900 << 16) | 12
        antenna = rm.Detector()
        settling = []
        for n in range(count):
            settings = rm.Settings(high if n >= raise_at else low)
            if antenna.count < settings.settle:
                settling.append(n)
            antenna.step(10000, settings)
        return settling

    def test_raise_after_settling_changes_nothing(self):
        self.assertEqual(self.settling_instants(1000), list(range(300)))

    def test_raise_after_settling_ends_at_the_new_span(self):
        self.assertEqual(self.settling_instants(500), list(range(300)) + list(range(500, 900)))


# THRESHOLD COMPARE

LARGEST = (1 << 32) - 1
EXACT_FIELDS = (set(range(4, 32)) | set(range(32, 63, 2)) | set(range(64, 125, 4))
                | set(range(128, 249, 8)))


def exact_threshold(code):
    """1.1 threshold in times the floor, from the register description."""
    exponent, mantissa = code >> 4, code & 0xF
    return Fraction(16 + mantissa, 16) * Fraction(2) ** (exponent - 2)


def floor_samples():
    floors = {0, 1, 2, 3, LARGEST - 1, LARGEST}
    for bit in range(1, 32):
        floors.update(((1 << bit) - 1, 1 << bit, (1 << bit) + 1))
    rng = random.Random(2024)
    floors.update(rng.randrange(1 << 32) for _ in range(48))
    floors.update(rng.randrange(1 << rng.randrange(1, 33)) for _ in range(48))
    return sorted(floors)


def averages_around(limit):
    """Averages just below, at and just above an exact limit, within 32 bits."""
    whole = limit.numerator // limit.denominator
    near = {0, LARGEST, whole - 1, whole, whole + 1, whole + 2}
    return sorted(a for a in near if 0 <= a <= LARGEST)


def settled_step(code, release, floor, average):
    """Active flag of one sample whose new average is exactly average."""
    regs = dict(rm.RESET_VALUES)
    regs[rm.SMOOTH] = 0
    regs[rm.THRESH] = code
    regs[rm.FLOOR] = 0
    settings = rm.Settings(regs, release)
    antenna = rm.Detector()
    antenna.floor = floor
    active = antenna.step(average, settings)
    if antenna.averages[0] != average:
        raise AssertionError("shift 0 must give the power as the new average")
    return active


class Threshold(unittest.TestCase):
    def test_codes(self):
        self.assertEqual(rm.threshold(0x40, "1.1"), 4)
        self.assertEqual(rm.threshold(0x00, "1.1"), Fraction(1, 4))
        self.assertEqual(rm.threshold(0xFF, "1.1"), 15872)
        self.assertEqual(rm.threshold(0xC0, "1.1"), 1024)
        self.assertEqual(rm.threshold(0x40, "1.0"), 4)
        for code in range(256):
            self.assertEqual(rm.threshold(code, "1.1"), exact_threshold(code))

    def test_every_code_against_exact_compare(self):
        floors = floor_samples()
        checked = 0
        for code in range(256):
            threshold = exact_threshold(code)
            for floor in floors:
                limit = threshold * floor
                for average in averages_around(limit):
                    expected = average > limit
                    active = settled_step(code, "1.1", floor, average)
                    if active != expected:
                        self.fail(f"code {code:#04x}, floor {floor}, average {average}: "
                                  f"active {active}, exact compare {expected}")
                    checked += 1
        self.assertGreater(checked, 256 * len(floors) * 3)

    def test_exactly_mapped_codes_keep_1_0_flags(self):
        mapped = {field: rm.exact_code(field) for field in range(256)}
        self.assertEqual({f for f, code in mapped.items() if code is not None}, EXACT_FIELDS)
        self.assertEqual(len(EXACT_FIELDS), 76)
        floors = floor_samples()
        for field in sorted(EXACT_FIELDS):
            code = mapped[field]
            self.assertEqual(rm.threshold(code, "1.1"), Fraction(field, 16))
            for floor in floors:
                for average in averages_around(Fraction(field * floor, 16)):
                    old = settled_step(field, "1.0", floor, average)
                    self.assertEqual(old, 16 * average > field * floor)
                    self.assertEqual(settled_step(code, "1.1", floor, average), old,
                                     f"1.0 field {field}, 1.1 code {code:#04x}, floor {floor}, "
                                     f"average {average}")

    def test_nearest_code(self):
        self.assertEqual(rm.nearest_code(0x40), 0x40)
        self.assertEqual(rm.nearest_code(0xFF), 0x60)
        for field in range(256):
            target = Fraction(field, 16)
            code = rm.nearest_code(field)
            best = min(abs(exact_threshold(c) - target) for c in range(256))
            self.assertEqual(abs(exact_threshold(code) - target), best)
            if field in EXACT_FIELDS:
                self.assertEqual(code, rm.exact_code(field))

    def test_each_length_uses_its_own_field(self):
        saved = rm.NUM_LENGTHS
        rm.NUM_LENGTHS = 3
        try:
            regs = dict(rm.RESET_VALUES)
            regs[rm.SMOOTH] = 0
            regs[rm.THRESH] = 0xFF4000
            regs[rm.FLOOR] = 0
            settings = rm.Settings(regs, "1.1")
            self.assertEqual(settings.weights, [(64, 16), (64, 256), (64, 31 << 15)])
        finally:
            rm.NUM_LENGTHS = saved

    def test_release_switch(self):
        self.assertEqual(rm.RELEASE, "1.0")
        self.assertEqual(rm.Settings(rm.RESET_VALUES).release, "1.0")
        with self.assertRaises(ValueError):
            rm.Settings(rm.RESET_VALUES, "1.2")
        idle = rm.Link([(0, 0, 0)])
        model = rm.Model([idle] * 4, release="1.1")
        self.assertEqual(model.partitions[3].settings_at(0.0, {}).weights, [(64, 256)])


if __name__ == "__main__":
    unittest.main()
