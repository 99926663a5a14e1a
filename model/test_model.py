"""Tests of the reference model against hand-worked values."""

import math
import unittest

import numpy as np

import lsp_model as m
import lsp_ring as r

F_DEFAULT = 1 << 20   # one turn per 16 pixels


def fringe(shift, freq=F_DEFAULT, offset=20000.0, swing=15000.0):
    x = np.arange(m.LINE_PIXELS)
    return np.round(offset + swing * np.cos(2 * np.pi * freq * (x - shift) / 2 ** 24)).astype(np.int64)


def linear_table(per_pixel=256):
    """Height table with height = per_pixel * S (S in 1/256 pixel) / 256."""
    return [m.height_word(8 * i * per_pixel, 8 * per_pixel) for i in range(256)]


class Correction(unittest.TestCase):
    def test_values(self):
        self.assertEqual(int(m.correct(200, 1600, 16384)), 1600)
        self.assertEqual(int(m.correct(1000, 0, 24576)), 24000)
        self.assertEqual(int(m.correct(1000, 8, 16384)), 15992)

    def test_dark_above_pixel(self):
        self.assertEqual(int(m.correct(50, 1600, 16384)), 0)

    def test_saturation(self):
        self.assertEqual(int(m.correct(4095, 0, 65535)), 65535)
        self.assertEqual(int(m.correct(3000, 0, 22370)), 65535)
        self.assertEqual(int(m.correct(3000, 0, 22368)), 65531)


class Centroid(unittest.TestCase):
    def test_search_window(self):
        self.assertEqual(m.search_window(None, 256), (0, 512))
        self.assertEqual(m.search_window(16000, 0), (0, 512))
        self.assertEqual(m.search_window(16000, 2048), (0, 512))
        self.assertEqual(m.search_window(16000, 256), (218, 64))
        self.assertEqual(m.search_window(16, 256), (0, 64))
        self.assertEqual(m.search_window(2040 * 16, 256), (448, 64))

    def test_position(self):
        y = np.zeros(m.LINE_PIXELS, dtype=np.int64)
        y[10] = 100
        y[11] = 300
        self.assertEqual(m.centroid(y, 0, 512, 0), (400, 4300, False, 172))

    def test_lost(self):
        y = np.zeros(m.LINE_PIXELS, dtype=np.int64)
        self.assertTrue(m.centroid(y, 0, 512, 0)[2])
        y[1000] = 4095
        self.assertTrue(m.centroid(y, 0, 512, 1)[2])
        y[1001] = 1
        self.assertFalse(m.centroid(y, 0, 512, 1)[2])

    def test_window_only(self):
        y = np.zeros(m.LINE_PIXELS, dtype=np.int64)
        y[100] = 5000
        y[900] = 5000
        self.assertEqual(m.centroid(y, 200, 32, 0)[3], 900 * 16)


class FitWindow(unittest.TestCase):
    def test_centred(self):
        self.assertEqual(m.fit_window(1000 * 16, 1024, 1024), (480, 1024))

    def test_length(self):
        self.assertEqual(m.fit_window(1000 * 16, 20, 1024)[1], 64)
        self.assertEqual(m.fit_window(1000 * 16, 1000, 1024)[1], 992)
        self.assertEqual(m.fit_window(1000 * 16, 5000, 1024)[1], 1024)
        self.assertEqual(m.fit_window(1000 * 16, 1024, 512)[1], 512)

    def test_edges(self):
        self.assertEqual(m.fit_window(10 * 16, 1024, 1024)[0], 0)
        self.assertEqual(m.fit_window(2040 * 16, 1024, 1024)[0], 1024)
        self.assertEqual(m.fit_window(2040 * 16, 64, 1024)[0], 1984)


class References(unittest.TestCase):
    def test_quarter_wave(self):
        self.assertEqual(m.QUARTER_WAVE[0], 0)
        self.assertEqual(m.QUARTER_WAVE[16], 783)
        self.assertEqual(m.QUARTER_WAVE[32], 1447)
        self.assertEqual(m.QUARTER_WAVE[64], 2047)

    def test_quadrants(self):
        self.assertEqual([m.table_sin(k) for k in (0, 64, 128, 192)], [0, 2047, 0, -2047])
        self.assertEqual([m.table_cos(k) for k in (0, 64, 128, 192)], [2047, 0, -2047, 0])
        self.assertEqual(m.table_sin(80), 1891)
        self.assertEqual(m.table_sin(208), -1891)

    def test_phase_of_pixel(self):
        c, s = m.references(F_DEFAULT, 3, 2)
        self.assertEqual((int(c[0]), int(s[0])), (783, 1891))
        self.assertEqual((int(c[1]), int(s[1])), (0, 2047))
        c, s = m.references(0xFFFFFF, 1, 1)
        self.assertEqual((int(c[0]), int(s[0])), (2046, -50))


class SumsAndSolve(unittest.TestCase):
    c = np.array([2047, 0, -2047, 0], dtype=np.int64)
    s = np.array([0, 2047, 0, -2047], dtype=np.int64)
    y = np.array([10, 20, 30, 40], dtype=np.int64)

    def test_sums(self):
        total = m.sums(self.y, self.c, self.s)
        self.assertEqual((total.sy, total.sc, total.ss), (100, 0, 0))
        self.assertEqual((total.scc, total.sss, total.scs), (2 * 2047 ** 2, 2 * 2047 ** 2, 0))
        self.assertEqual((total.syc, total.sys), (-40940, -40940))

    def test_solve(self):
        solution = m.solve(m.sums(self.y, self.c, self.s), 4)
        self.assertEqual((solution.ka, solution.kb), (2, 0))
        self.assertEqual(solution.db, -163760 * 8380418)
        self.assertEqual(solution.dc, -163760 * 8380418)
        self.assertEqual(solution.dd, 8380418 ** 2)

    def test_shift(self):
        self.assertEqual(m.fit_shift([2 ** 23 - 1, -2 ** 23]), 0)
        self.assertEqual(m.fit_shift([2 ** 23]), 1)
        self.assertEqual(m.fit_shift([-2 ** 23 - 1]), 1)
        self.assertEqual(m.fit_shift([3 * 2 ** 30]), 9)


class Cordic(unittest.TestCase):
    def assert_angle(self, x, y, turns):
        psi, magnitude = m.cordic(x, y)
        error = (psi - turns * 65536 + 32768) % 65536 - 32768
        self.assertLessEqual(abs(error), 2)
        self.assertAlmostEqual(magnitude / (1.6467602581 * math.hypot(x, y)), 1.0, delta=1e-3)

    def test_axes(self):
        self.assert_angle(1 << 22, 0, 0.0)
        self.assert_angle(0, 1 << 22, 0.25)
        self.assert_angle(-(1 << 22), 0, 0.5)
        self.assert_angle(0, -(1 << 22), 0.75)

    def test_diagonals(self):
        self.assert_angle(3000000, -3000000, 0.875)
        self.assert_angle(-5000000, -2000000, 0.5 + math.atan2(2, 5) / (2 * math.pi))

    def test_angle_table(self):
        self.assertEqual(m.CORDIC_ANGLES[:4], [8192, 4836, 2555, 1297])
        self.assertEqual(m.CORDIC_ANGLES[15], 0)


class Amplitude(unittest.TestCase):
    def fit_of(self, shift, swing, width=1024):
        y = fringe(shift, swing=swing)
        position = round(shift * 16)
        first, width = m.fit_window(position, width, 1024)
        return m.fit(y, position, first, width, F_DEFAULT, 0, linear_table())

    def test_fringe(self):
        for swing in (15000.0, 800.0, 40.0):
            with self.subTest(swing=swing):
                self.assertAlmostEqual(self.fit_of(1003.3, swing).amplitude / swing, 1.0, delta=0.01)

    def test_short_window(self):
        self.assertAlmostEqual(self.fit_of(700.2, 5000.0, 64).amplitude / 5000.0, 1.0, delta=0.01)

    def test_limits(self):
        self.assertEqual(m.amplitude(100, 0, 0), 65535)
        self.assertEqual(m.amplitude(100, 0, -5), 65535)
        self.assertEqual(m.amplitude(1000, 3, 1243), 8000)
        self.assertEqual(m.amplitude(1000, -2, 1243), 250)
        self.assertEqual(m.amplitude(10 ** 6, 0, 1), 65535)


class FinePosition(unittest.TestCase):
    def test_unwrap(self):
        self.assertEqual(m.unwrap(18432, 0, F_DEFAULT, 1600), 25728)
        self.assertEqual(m.unwrap(18432, 0, F_DEFAULT, 1600 + 16 * 7), 25728)
        self.assertEqual(m.unwrap(18432, 0, F_DEFAULT, 1600 + 16 * 9), 25728 + 16 * 256)
        self.assertEqual(m.unwrap(18432 + 4096, 4096, F_DEFAULT, 1600), 25728)

    def test_limits(self):
        self.assertEqual(m.unwrap(60000, 0, F_DEFAULT, 0), 0)
        self.assertEqual(m.unwrap(0, 0, 0, 16), m.unwrap(0, 0, 1, 16))
        self.assertEqual(m.unwrap(0, 0, 1 << 16, 2047 * 16), (1 << 19) - 1)

    def test_fringe(self):
        for shift in (100.0, 640.37, 1003.3, 1500.91):
            with self.subTest(shift=shift):
                y = fringe(shift)
                position = round(shift * 16) + 40
                first, width = m.fit_window(position, 1024, 1024)
                result = m.fit(y, position, first, width, F_DEFAULT, 0, linear_table())
                self.assertLessEqual(abs(result.fine / 256 - shift), 1 / 16)


class Linearization(unittest.TestCase):
    def test_interpolation(self):
        table = [None] * 256
        table[5] = m.height_word(1000, 800)
        table[6] = m.height_word(1800, -300)
        self.assertEqual(m.linearize(5 * 2048, table), 1000)
        self.assertEqual(m.linearize(5 * 2048 + 1024, table), 1400)
        self.assertEqual(m.linearize(5 * 2048 + 2047, table), 1000 + (800 * 2047 >> 11))
        self.assertEqual(m.linearize(6 * 2048 + 512, table), 1725)

    def test_signed(self):
        table = [m.height_word(-10, -3)] * 256
        self.assertEqual(m.linearize(1, table), (-11) % 2 ** 32)
        self.assertEqual(m.signed32(m.linearize(1, table)), -11)


class Record(unittest.TestCase):
    def test_fields(self):
        beat0, beat1 = m.record(0x0123456789ABCDEF, -2, 0xBEEF, 0xA5, 2, m.FLAG_LOST | m.FLAG_RECORDS_DROPPED)
        self.assertEqual(beat0, 0x0123456789ABCDEF)
        self.assertEqual(beat1, 0x8AA5BEEFFFFFFFFE)
        self.assertEqual(m.split_record(beat0, beat1)["flags"], 0b100010)


def uniform_line(value=1100):
    return np.full(m.LINE_PIXELS, value, dtype=np.int64)


def spot_line(center):
    x = np.arange(m.LINE_PIXELS)
    return np.round(100 + 2000 * np.exp(-0.5 * ((x - center) / 40.0) ** 2)).astype(np.int64)


def tables(time=200):
    return [m.CoreWrite(time, lane, 1, None, m.pixels_word([1600] * 8)) for lane in range(4)] + \
           [m.CoreWrite(time, lane, 2, None, m.pixels_word([16384] * 8)) for lane in range(4)] + \
           [m.CoreWrite(time, m.NODE_FIT, spot + 1, None, m.height_word(0, 2048)) for spot in range(4)]


def stimulus(entries, images, triggers=(), resets=((None, 100),), ready=()):
    return m.Stimulus(images, entries, list(triggers), list(resets), list(ready), 1000, 1)


class Lane(unittest.TestCase):
    def test_framing(self):
        entries = [m.LineEntry(0, 300, 0, beats=10, sol=0), m.LineEntry(0, 400, 0),
                   m.LineEntry(0, 1000, 0, beats=100), m.LineEntry(0, 1200, 0, beats=520),
                   m.LineEntry(0, 1800, 0)]
        outcome = m.run(stimulus(entries, [uniform_line()]), tables())
        lines = outcome.lines
        self.assertEqual([line.seq for line in lines], [0, 1, 2, 3])
        self.assertEqual([line.complete for line in lines], [True, False, True, True])
        self.assertEqual([line.beats_dropped for line in lines], [True, False, False, True])
        drops = [e for e in outcome.events if e.addr == m.DROP_BEATS]
        self.assertEqual(len(drops), 18)

    def test_newest_position(self):
        images = [spot_line(500 + 10 * j) for j in range(6)]
        entries = [m.LineEntry(0, 300 + 512 * j, j) for j in range(4)]
        last = 300 + 512 * 4 - 1
        entries.append(m.LineEntry(0, last + 23, 4))
        entries.append(m.LineEntry(0, last + 23 + 511 + 24, 5))
        writes = tables() + [m.CoreWrite(200, 0, 0, m.SEARCH_LEN, 256)]
        lines = m.run(stimulus(entries, images), writes).lines
        positions = [line.position for line in lines]
        self.assertEqual(len(set(positions)), 6)
        self.assertEqual([line.newest for line in lines[:3]], [None, None, positions[0]])
        self.assertEqual(lines[3].newest, positions[1])
        self.assertEqual(lines[4].newest, positions[2])
        self.assertEqual(lines[5].newest, positions[4])

    def test_latch_at_sol(self):
        entries = [m.LineEntry(0, 300, 0), m.LineEntry(0, 900, 0)]
        writes = tables() + [m.CoreWrite(300.5, 0, 0, m.WIN_LEN, 256)]
        lines = m.run(stimulus(entries, [spot_line(1000)]), writes).lines
        self.assertEqual([line.width for line in lines], [m.WINDOW_LIMIT, 256])

    def test_lost_level_at_sol(self):
        entries = [m.LineEntry(0, 300, 0), m.LineEntry(0, 900, 0)]
        writes = tables() + [m.CoreWrite(300.5, 0, 0, m.LOST_LEVEL, 60000)]
        lines = m.run(stimulus(entries, [spot_line(1000)]), writes).lines
        self.assertEqual([line.lost for line in lines], [False, True])

    def test_reset(self):
        entries = [m.LineEntry(0, 300, 0), m.LineEntry(0, 1003, 0), m.LineEntry(1, 1004, 0)]
        lines = m.run(stimulus(entries, [uniform_line()], resets=((None, 100), (900, 1000))), tables()).lines
        self.assertEqual([(line.lane, line.seq) for line in lines], [(0, 0), (1, 0)])
        self.assertTrue(lines[0].close < 900)

    def test_dropped_lines(self):
        entries = [m.LineEntry(0, 300, 0)] + [m.LineEntry(0, 812 + 10 * k, 0, beats=4) for k in range(4)]
        entries.append(m.LineEntry(0, 900, 0))
        stim = stimulus(entries, [uniform_line()])
        stim.dropped_lines = {(0, 822), (0, 832)}
        outcome = m.run(stim, tables())
        self.assertEqual([line.seq for line in outcome.lines], [0, 1, 4, 5])
        drops = [e for e in outcome.events if e.addr == m.DROP_LINES]
        self.assertEqual([(e.low, e.optional) for e in drops], [(832, False), (842, False)])
        shorts = [e for e in outcome.events if e.addr == m.SHORT_COUNT]
        self.assertEqual(len(shorts), 4)

    def test_tables_kept(self):
        entries = [m.LineEntry(0, 1200, 0)]
        writes = tables() + [m.CoreWrite(400, 0, 1, 3, m.pixels_word([1700] * 8))]
        outcome = m.run(stimulus(entries, [uniform_line()], resets=((None, 100), (600, 700))), writes)
        y = outcome.lines[0].raw
        self.assertEqual((int(y[23]), int(y[24]), int(y[31]), int(y[32])), (16000, 15900, 15900, 16000))


class Stamps(unittest.TestCase):
    def lines(self, triggers, sols):
        entries = [m.LineEntry(0, sol, 0) for sol in sols]
        return m.run(stimulus(entries, [uniform_line()], triggers), tables()).lines

    def test_trigger_at_sol(self):
        lines = self.lines([1000, 2001], [1000, 2000, 3000])
        self.assertEqual([line.stamp for line in lines], [2000, 2000, 3001])
        self.assertEqual([line.no_trigger for line in lines], [False, True, False])

    def test_first_line(self):
        lines = self.lines([], [1000])
        self.assertEqual((lines[0].stamp, lines[0].no_trigger), (0, True))

    def test_overwrite(self):
        entries = [m.LineEntry(0, 1000, 0)] + [m.LineEntry(0, 1512 + 20 * k, 0, beats=8) for k in range(4)]
        lines = m.run(stimulus(entries, [uniform_line()], [990]), tables()).lines
        self.assertEqual((lines[0].stamp, lines[0].no_trigger), (0, True))
        self.assertEqual(lines[1].stamp, 1990)

    def test_short_line_behind_window(self):
        # The one-beat line at 1512 is answered after the window of the line before it,
        # which is read until 1640 at the earliest; its entry is overwritten at 1520
        entries = [m.LineEntry(0, 1000, 0)] + [m.LineEntry(0, 1512 + k, 0, beats=1) for k in range(6)]
        stim = stimulus(entries, [uniform_line()], [990, 1512])
        short = m.run(stim, tables()).lines[1]
        self.assertEqual((short.stamp, short.no_trigger, short.stamp_certain), (0, True, True))
        stim.optional_lines = {(0, 1000)}
        short = m.run(stim, tables()).lines[1]
        self.assertFalse(short.stamp_certain)

    def test_sequence_reuse(self):
        # The newest of 256 later lines has the full line's sequence number, and the full
        # line still gets stamp 0
        entries = [m.LineEntry(0, 1000, 0)] + [m.LineEntry(0, 1512 + k, 0, beats=1) for k in range(256)]
        lines = m.run(stimulus(entries, [uniform_line()], range(990, 1800, 2)), tables()).lines
        self.assertEqual([line.seq for line in lines[:2]] + [lines[-1].seq], [0, 1, 255])
        for line in lines[:65]:
            self.assertEqual((line.stamp, line.no_trigger, line.stamp_certain), (0, True, True))
        self.assertFalse(lines[200].stamp_certain)
        self.assertEqual((lines[-1].stamp, lines[-1].no_trigger, lines[-1].stamp_certain), (2766, False, True))


class Top(unittest.TestCase):
    def test_fifo_drop(self):
        entries = [m.LineEntry(lane, 1000 + 1000 * j, 0) for j in range(3) for lane in range(4)]
        entries += [m.LineEntry(0, 8000, 0), m.LineEntry(1, 9500, 0)]
        stim = stimulus(entries, [uniform_line()], ready=[(900, 0), (6000, 1)])
        records = m.run(stim, tables()).records
        self.assertEqual([e.seq for e in records[0]], [0, 1, 3])
        self.assertEqual([e.seq for e in records[1]], [0, 1, 3])
        flags = [m.split_record(e.beat0, e.beat1)["flags"] for e in records[0]]
        self.assertEqual(flags[2] & m.FLAG_RECORDS_DROPPED, m.FLAG_RECORDS_DROPPED)
        self.assertEqual(m.split_record(records[1][-1].beat0, records[1][-1].beat1)["flags"]
                         & m.FLAG_RECORDS_DROPPED, 0)


class Histories(unittest.TestCase):
    def test_possible_values(self):
        events = [m.Event(10, 20, 0, 3, 'add', 1), m.Event(30, 40, 0, 3, 'add', 1), m.Event(50, 60, 0, 3, 'set', 0)]
        self.assertEqual(m.possible_values(0, events, 25, 28), {1})
        self.assertEqual(m.possible_values(0, events, 35, 38), {1, 2})
        self.assertEqual(m.possible_values(0, events, 70, 80), {0})
        self.assertEqual(m.common_mask({4, 5}, 16), 0xFFFE)

    def test_saturation(self):
        events = [m.Event(1, 2, 0, 4, 'add', 1)] * 3
        self.assertEqual(m.possible_values(65534, events, 10, 10), {65535})


class Ring(unittest.TestCase):
    def test_frames(self):
        self.assertEqual(r.header(4, r.OP_READ, 3, 30), 0x8B1E)
        self.assertEqual(r.Frame(0, r.OP_WRITE, 0, 1, 7).beats(), [0x0001, 0x0007])
        self.assertEqual(r.Frame(1, r.OP_READ, 1, 5).beat_count, 14)
        self.assertEqual(r.Frame(4, r.OP_WRITE, 2, 5, 0x1111222233334444).beats(),
                         [0x8205, 0x4444, 0x3333, 0x2222, 0x1111])
        self.assertEqual(r.Frame(4, r.OP_FILL, 2).beat_count, 5)

    def test_gaps(self):
        scheduler = r.Scheduler([(None, 6)], [(None, 100)], 12)
        first = scheduler.add(r.Frame(1, r.OP_FILL, 1))
        other = scheduler.add(r.Frame(2, r.OP_WRITE, 0, 0, 5))
        again = scheduler.add(r.Frame(1, r.OP_WRITE, 0, 0, 5, ordered=False))
        self.assertEqual(other.placed, first.end + 2)
        self.assertEqual(again.placed, first.end + 1 + r.FILL_GAP)

    def test_replies(self):
        resets = [(None, 100)]
        bad = r.Frame(m.NODE_FIT, r.OP_READ, 0, 7, placed=50)
        self.assertEqual(r.classify(bad, resets, [(None, 6)]).status, 2)
        good = r.Frame(m.NODE_FIT, r.OP_READ, 0, 6, placed=50)
        self.assertEqual(r.classify(good, resets, [(None, 6)]).status, 0)
        short = r.Frame(1, r.OP_WRITE, 1, 3, length=8, placed=50)
        self.assertEqual(r.classify(short, resets, [(None, 6)]).counted, 'yes')
        ignored = r.classify(r.Frame(1, r.OP_WRITE, 0, m.POSITION, 5, placed=50), resets, [(None, 6)])
        self.assertEqual((ignored.execute, ignored.counted), ('no', 'no'))
        cut = r.Frame(1, r.OP_WRITE, 1, 3, placed=50)
        self.assertEqual(r.classify(cut, resets, [(None, 6), (58, 63)]).execute, 'no')


if __name__ == "__main__":
    unittest.main()
