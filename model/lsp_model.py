"""Bit-exact reference model of Wanaka-LSP (lanes, fit engine, records)."""

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent


def pixels_per_cycle(package=ROOT / "rtl" / "lsp_pkg.sv"):
    match = re.search(r"PIXELS_PER_CYCLE\s*=\s*(\d+)", package.read_text())
    if match is None:
        raise RuntimeError(f"no PIXELS_PER_CYCLE in {package}")
    return int(match.group(1))


PPC = pixels_per_cycle()
WINDOW_LIMIT = 128 * PPC
WINDOW_MIN = 64
LINE_PIXELS = 2048
LINE_BEATS = 512
MASK64 = (1 << 64) - 1

# Latency bounds used to decide which outcomes are certain.  The offer comes
# within 24 cycles of the last beat, a window starts within 480 cycles of its
# offer or is flagged, and the back end takes at most 128 cycles; 1000 keeps
# a wide margin over that sum.
RECORD_LATENCY = 1000
POSITION_LATENCY = 40
POSITION_AGE = 24

# Record flags, bits [63:58] of beat 1
FLAG_SHORT = 1 << 0
FLAG_LOST = 1 << 1
FLAG_OVERRUN = 1 << 2
FLAG_BEATS_DROPPED = 1 << 3
FLAG_NO_TRIGGER = 1 << 4
FLAG_RECORDS_DROPPED = 1 << 5

# Node numbers and their registers
NODE_FIT = 4
NODE_TOP = 5
LANE_RESET = {0: 1024, 1: 0, 2: 1}
FIT_RESET = {4 * s + a: v for s in range(4) for a, v in ((0, 0x0000), (1, 0x0010), (2, 0))}
WIN_LEN, SEARCH_LEN, LOST_LEVEL, LINE_COUNT, SHORT_COUNT, DROP_BEATS, DROP_LINES, POSITION = range(8)
OVERRUN_COUNT, FIT_COUNT = 16, 17
REC_DROPS, FIFO_LEVEL, NO_TRIG_COUNT = 0, 1, 2


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


# Correction

def correct(raw, dark, gain):
    raw = np.asarray(raw, dtype=np.int64)
    dark = np.asarray(dark, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    return np.minimum(65535, (np.maximum(0, 16 * raw - dark) * gain) >> 14)


# Coarse centroid

def search_window(newest, search_len):
    """First beat and number of beats of the centroid search window."""
    beats = search_len >> 2
    if beats == 0 or beats >= LINE_BEATS or newest is None:
        return 0, LINE_BEATS
    first = clamp((newest >> 6) - (beats >> 1), 0, LINE_BEATS - beats)
    return first, beats


def centroid(y, first_beat, beats, lost_level):
    """Sums, lost test and coarse position (11.4) over a search window."""
    index = np.arange(4 * first_beat, 4 * (first_beat + beats), dtype=np.int64)
    part = np.asarray(y, dtype=np.int64)[index]
    s0 = int(part.sum())
    s1 = int((index * part).sum())
    lost = s0 == 0 or s0 < 4096 * lost_level
    position = None if lost else (16 * s1) // s0
    return s0, s1, lost, position


# Fit window

def fit_window(position, win_len, limit=None):
    width = clamp(win_len & ~15, WINDOW_MIN, limit or WINDOW_LIMIT)
    first = clamp((position >> 4) - width // 2, 0, LINE_PIXELS - width) & ~15
    return first, width


# References

QUARTER_WAVE = [math.floor(2047 * math.sin(2 * math.pi * j / 256) + 0.5) for j in range(65)]


def table_sin(k):
    j = k % 64
    quadrant = (k >> 6) & 3
    if quadrant == 0:
        return QUARTER_WAVE[j]
    if quadrant == 1:
        return QUARTER_WAVE[64 - j]
    if quadrant == 2:
        return -QUARTER_WAVE[j]
    return -QUARTER_WAVE[64 - j]


def table_cos(k):
    return table_sin((k + 64) % 256)


SIN_TABLE = np.array([table_sin(k) for k in range(256)], dtype=np.int64)
COS_TABLE = np.array([table_cos(k) for k in range(256)], dtype=np.int64)


def references(freq, first, width):
    """cos and sin references of pixels first .. first + width - 1."""
    x = np.arange(first, first + width, dtype=np.int64)
    theta = (freq * x) % (1 << 24)
    k = theta >> 16
    return COS_TABLE[k], SIN_TABLE[k]


# Sums

@dataclass
class Sums:
    sy: int
    sc: int
    ss: int
    scc: int
    sss: int
    scs: int
    syc: int
    sys: int


def sums(y, c, s):
    y = np.asarray(y, dtype=np.int64)
    return Sums(int(y.sum()), int(c.sum()), int(s.sum()),
                int((c * c).sum()), int((s * s).sum()), int((c * s).sum()),
                int((y * c).sum()), int((y * s).sum()))


# Solve

def fit_shift(values, bits=24):
    """Smallest k for which every value >> k is a signed number of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    k = 0
    while any(not low <= (v >> k) <= high for v in values):
        k += 1
    return k


@dataclass
class Solution:
    db: int
    dc: int
    dd: int
    ka: int
    kb: int


def solve(total, n):
    ccc = n * total.scc - total.sc * total.sc
    css = n * total.sss - total.ss * total.ss
    ccs = n * total.scs - total.sc * total.ss
    cyc = n * total.syc - total.sy * total.sc
    cys = n * total.sys - total.sy * total.ss
    ka = fit_shift((ccc, css, ccs))
    kb = fit_shift((cyc, cys))
    ccc, css, ccs = ccc >> ka, css >> ka, ccs >> ka
    cyc, cys = cyc >> kb, cys >> kb
    db = cyc * css - cys * ccs
    dc = ccc * cys - ccs * cyc
    dd = ccc * css - ccs * ccs
    return Solution(db, dc, dd, ka, kb)


# Phase and magnitude

CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]


def cordic(x, y):
    """Vectoring CORDIC: angle of (x, y) in turns times 65,536, and magnitude times K."""
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        if not -(1 << 26) <= x < (1 << 26) or not -(1 << 26) <= y < (1 << 26):
            raise ModelError("CORDIC value outside 27 bits")
    return z % 65536, x


def phase(db, dc):
    kc = fit_shift((db, dc))
    psi, magnitude = cordic(db >> kc, dc >> kc)
    return kc, psi, magnitude


# Amplitude

def amplitude(magnitude, e, dd):
    if dd <= 0:
        return 65535
    if e >= 0:
        value = (1243 * magnitude * (1 << e)) // dd
    else:
        value = (1243 * magnitude) // (dd << -e)
    return min(65535, value)


# Unwrap and fine position

def unwrap(psi, phase_ofs, freq, position):
    """Fine position in pixels with 8 fraction bits."""
    freq = freq or 1
    fine = (psi - phase_ofs) % 65536
    coarse = (freq * position) >> 12
    n = (coarse - fine + 32768) >> 16
    phi = fine + 65536 * n
    if phi < 0:
        return 0
    return min((1 << 19) - 1, (phi * 65536) // freq)


# Linearization

def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def height_word(base, slope):
    return (base & 0xFFFFFFFF) | (slope & 0xFFFFFFFF) << 32


def linearize(fine, table):
    word = table[fine >> 11]
    if word is None:
        raise ModelError(f"height-table word {fine >> 11} used before it was written")
    base = signed32(word)
    slope = signed32(word >> 32)
    dx = fine & 2047
    return (base + ((slope * dx) >> 11)) % (1 << 32)


@dataclass
class FitResult:
    height: int
    amplitude: int
    fine: int
    psi: int
    magnitude: int
    solution: Solution
    total: Sums


def fit(y, position, first, width, freq, phase_ofs, table):
    """Everything the fit engine does for one window."""
    c, s = references(freq, first, width)
    total = sums(np.asarray(y, dtype=np.int64)[first:first + width], c, s)
    solution = solve(total, width)
    kc, psi, magnitude = phase(solution.db, solution.dc)
    amp = amplitude(magnitude, kc + solution.kb - solution.ka, solution.dd)
    fine = unwrap(psi, phase_ofs, freq, position)
    return FitResult(linearize(fine, table), amp, fine, psi, magnitude, solution, total)


# Record

def record(stamp, height, amp, seq, spot, flags):
    """The two 64-bit beats of a record."""
    beat0 = stamp & MASK64
    beat1 = (height & 0xFFFFFFFF) | (amp & 0xFFFF) << 32 | (seq & 0xFF) << 48 | (spot & 3) << 56 | (flags & 0x3F) << 58
    return beat0, beat1


def split_record(beat0, beat1):
    return dict(stamp=beat0, height=beat1 & 0xFFFFFFFF, amplitude=beat1 >> 32 & 0xFFFF,
                seq=beat1 >> 48 & 0xFF, spot=beat1 >> 56 & 3, flags=beat1 >> 58 & 0x3F)


# Tables as the core sees them

def dark_gain_word_pixels(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(8)]


def pixels_word(values):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * k)
    return word


@dataclass
class CoreWrite:
    """A ring write or fill as it takes effect in the core, at one chosen time."""
    time: float
    node: int
    space: int
    addr: object  # register or word number, None for a fill
    value: int


class Configuration:
    """Core registers and tables for one choice of the times at which ring writes land."""

    def __init__(self, writes, core_resets):
        self.resets = core_resets
        self.writes = sorted(writes, key=lambda w: w.time)
        self.table_cache = {}

    def in_reset(self, t):
        return any(low <= t <= high for low, high in self.resets)

    def reset_end(self, t):
        """End of the newest core reset that began at or before t, or None."""
        end = None
        for low, high in self.resets:
            if low <= t:
                end = high if end is None else max(end, high)
        return end

    def register(self, node, addr, t):
        if node == NODE_FIT:
            value = FIT_RESET[addr]
        else:
            value = LANE_RESET[addr]
        end = self.reset_end(t)
        if end is not None and t <= end:
            return value
        for w in self.writes:
            if w.time >= t:
                break
            if w.node != node or w.space != 0 or w.addr != addr:
                continue
            if (end is None or w.time > end) and not self.in_reset(w.time):
                value = w.value
        return value

    def freq(self, spot, t):
        return self.register(NODE_FIT, 4 * spot, t) | (self.register(NODE_FIT, 4 * spot + 1, t) & 0xFF) << 16

    def phase_ofs(self, spot, t):
        return self.register(NODE_FIT, 4 * spot + 2, t)

    def table(self, node, space, t):
        """List of 256 words (None where never written) at time t."""
        writes = [w for w in self.writes if w.node == node and w.space == space
                  and w.time < t and not self.in_reset(w.time)]
        key = (node, space, len(writes))
        if key not in self.table_cache:
            words = [None] * 256
            for w in writes:
                if w.addr is None:
                    words = [w.value] * 256
                else:
                    words[w.addr] = w.value
            self.table_cache[key] = words
        return self.table_cache[key]

    def calibration(self, lane, space, t):
        words = self.table(lane, space, t)
        pixels = np.full(LINE_PIXELS, -1, dtype=np.int64)
        for w, word in enumerate(words):
            if word is not None:
                pixels[8 * w:8 * w + 8] = dark_gain_word_pixels(word)
        return pixels


# Lane, fit engine and top behaviour

@dataclass
class LineEntry:
    """Beats sent on one lane: beat b at cycle + b * stride, image beat b mod 512."""
    lane: int
    cycle: int
    image: int
    beats: int = LINE_BEATS
    sol: int = 1
    stride: int = 1

    @property
    def last_cycle(self):
        return self.cycle + (self.beats - 1) * self.stride


@dataclass
class Line:
    lane: int
    seq: int
    sol: int
    epoch: int
    win_len: int
    search_len: int
    newest: object
    window: tuple
    beats_dropped: bool
    raw: np.ndarray
    taken: int = 0
    close: int = None
    complete: bool = False
    s0: int = 0
    s1: int = 0
    lost: bool = False
    position: int = None
    first: int = 0
    width: int = 0
    result: FitResult = None
    stamp: int = 0
    no_trigger: bool = False
    stamp_certain: bool = True
    tainted: bool = False


@dataclass
class Event:
    """A register change somewhere in [low, high] (clk cycles); optional ones may not happen."""
    low: float
    high: float
    node: int
    addr: int
    op: str  # 'add', 'wrap', 'set', or 'pulse' (a short rise seen only by reads inside its window)
    arg: int
    optional: bool = False


@dataclass
class Choice:
    """Where the model picks a time that the specification leaves free, per spot."""
    fit_delay: tuple = (1, 1, 1, 1)        # window start and table lookup, cycles after the last beat
    lost_latch_late: tuple = (False,) * 4  # LOST_LEVEL taken at the last beat instead of at sol


def core_reset_intervals(resets):
    """Cycles in which the core logic is in reset, from (assert edge, release edge) pairs."""
    intervals = []
    for assert_edge, release_edge in resets:
        low = -math.inf if assert_edge is None else assert_edge + 4
        intervals.append((low, release_edge + 3))
    return intervals


def lane_beats(entries, images):
    for entry in entries:
        for b in range(entry.beats):
            image_beat = b % LINE_BEATS
            yield (entry.cycle + b * entry.stride, bool(entry.sol and b == 0),
                   images[entry.image][4 * image_beat:4 * image_beat + 4])


def run_lane(lane, entries, images, config, intervals, choice, optional_lines=(), dropped_lines=()):
    """Line framing, correction and centroid of one lane; returns lines and register events."""
    lines = []
    events = []
    epoch = -1
    counter = 0
    pending_drop = False
    open_line = None
    closed = []  # (last beat cycle, position or None) of complete lines this epoch
    opened = []  # (sol cycle, epoch) of every line opened, closed or not

    def newest_position(t):
        known = None
        for last, position in closed:
            if last <= t - POSITION_AGE:
                known = (position,)
        return None if known is None else known[0]

    def finish(line, t, complete):
        line.close = t
        line.complete = complete
        if (lane, line.sol) in dropped_lines:
            events.append(Event(t, t + 8, lane, DROP_LINES, 'add', 1))
            if not complete:
                events.append(Event(t, t + 8, lane, SHORT_COUNT, 'add', 1))
            return
        droppable = (lane, line.sol) in optional_lines
        if droppable:
            events.append(Event(t, t + 8, lane, DROP_LINES, 'add', 1, optional=True))
        if not complete:
            events.append(Event(t, t + 8, lane, SHORT_COUNT, 'add', 1))
            lines.append(line)
            return
        dark = config.calibration(lane, 1, line.sol)
        gain = config.calibration(lane, 2, line.sol)
        if (dark < 0).any() or (gain < 0).any():
            raise ModelError(f"lane {lane} line at {line.sol} uses an unwritten calibration word")
        y = correct(line.raw, dark, gain)
        line.raw = y
        latch = t + POSITION_AGE if choice.lost_latch_late[lane] else line.sol
        lost_level = config.register(lane, LOST_LEVEL, latch)
        line.s0, line.s1, line.lost, line.position = centroid(y, *line.window, lost_level)
        closed.append((t, line.position))
        known = 0 if line.position is None else (1 << 15) | line.position
        events.append(Event(t, t + POSITION_LATENCY, lane, POSITION, 'set', known))
        if not line.lost:
            line.first, line.width = fit_window(line.position, line.win_len)
        lines.append(line)

    for cycle, sol, pixels in sorted(lane_beats(entries, images), key=lambda beat: beat[0]):
        while epoch + 1 < len(intervals) and intervals[epoch + 1][0] <= cycle:
            epoch += 1
            open_line = None
            counter = 0
            pending_drop = False
            closed = []
        if intervals[epoch][0] <= cycle <= intervals[epoch][1]:
            continue
        if sol:
            if open_line is not None:
                finish(open_line, cycle, False)
            win_len = config.register(lane, WIN_LEN, cycle)
            search_len = config.register(lane, SEARCH_LEN, cycle)
            newest = newest_position(cycle)
            open_line = Line(lane, counter & 0xFF, cycle, epoch, win_len, search_len, newest,
                             search_window(newest, search_len), pending_drop,
                             np.zeros(LINE_PIXELS, dtype=np.int64))
            events.append(Event(cycle, cycle + 8, lane, LINE_COUNT, 'wrap', 1))
            opened.append((cycle, epoch))
            counter += 1
            pending_drop = False
        elif open_line is None:
            events.append(Event(cycle, cycle + 8, lane, DROP_BEATS, 'add', 1))
            pending_drop = True
            continue
        beat = open_line.taken
        open_line.raw[4 * beat:4 * beat + 4] = pixels
        open_line.taken += 1
        if open_line.taken == LINE_BEATS:
            finish(open_line, cycle, True)
            open_line = None
    return lines, events, opened


def run_fit(lines, config, choice, optional_lines=()):
    """Fit every complete line that is not lost; returns register events."""
    events = []
    for line in lines:
        if not line.complete or line.lost:
            continue
        t = line.close + choice.fit_delay[line.lane]
        spot = line.lane
        table = config.table(NODE_FIT, spot + 1, t)
        line.result = fit(line.raw, line.position, line.first, line.width,
                          config.freq(spot, t), config.phase_ofs(spot, t), table)
        events.append(Event(line.close, line.close + RECORD_LATENCY, NODE_FIT, FIT_COUNT, 'wrap', 1,
                            optional=(line.lane, line.sol) in optional_lines))
    return events


def in_flight_at_reset(line, intervals):
    """A line whose record a core reset may cut."""
    asserts = [low for low, _ in intervals if low != -math.inf]
    return any(line.sol < a + 8 and line.close + RECORD_LATENCY + 40 >= a for a in asserts)


def stamp_lines(lines, opened, triggers, intervals, tb_base, tb_step, optional_lines=()):
    """Trigger stamp, no_trigger and the stamp FIFO of each line of one spot.

    opened lists every start-of-line of the spot, including lines that never closed.
    """
    taken = [t for t in sorted(triggers) if not any(low <= t <= high for low, high in intervals)]

    def epoch_start(epoch):
        return intervals[epoch][1]

    by_epoch = {}
    for line in lines:
        by_epoch.setdefault(line.epoch, []).append(line)
    for epoch, group in by_epoch.items():
        start = epoch_start(epoch)
        sols = [sol for sol, e in opened if e == epoch]
        for line in group:
            own = [t for t in taken if start < t <= line.sol]
            line.stamp = (tb_base + tb_step * own[-1]) & MASK64 if own else 0
            index = sols.index(line.sol)
            previous = sols[index - 1] if index else start
            line.no_trigger = not any(previous < t <= line.sol for t in taken)
        # A record joins its stamp after its window has been read (W / PPC cycles
        # at least) and within RECORD_LATENCY of its last beat. A line answered
        # without a fit waits for its spot's earlier windows, so a record also
        # joins after every earlier record of its spot that is sure to be made.
        # The fourth newer start-of-line overwrites the entry.
        before = -math.inf
        for line in group:
            earliest = line.close + 1 + (line.width // PPC if line.complete and not line.lost else 0)
            earliest = max(earliest, before)
            if (line.lane, line.sol) not in optional_lines and not in_flight_at_reset(line, intervals):
                before = earliest
            index = sols.index(line.sol)
            if index + 4 >= len(sols):
                continue
            overwrite = sols[index + 4] + 4
            if overwrite < earliest:
                line.stamp = 0
                line.no_trigger = True
            elif overwrite <= line.close + RECORD_LATENCY:
                line.stamp_certain = False


@dataclass
class Expected:
    """One expected record with its masks."""
    spot: int
    seq: int
    beat0: int
    mask0: int
    beat1: int
    mask1: int
    optional: bool
    close: int
    line: Line = None


def line_record(line, dropped_flag=False):
    flags = 0
    if not line.complete:
        flags |= FLAG_SHORT
    if line.complete and line.lost:
        flags |= FLAG_LOST
    if line.beats_dropped:
        flags |= FLAG_BEATS_DROPPED
    if line.no_trigger:
        flags |= FLAG_NO_TRIGGER
    if dropped_flag:
        flags |= FLAG_RECORDS_DROPPED
    height = line.result.height if line.result else 0
    amp = line.result.amplitude if line.result else 0
    beat0, beat1 = record(line.stamp, height, amp, line.seq, line.lane, flags)
    mask0 = MASK64
    mask1 = MASK64
    if not line.stamp_certain:
        mask0 = 0
        mask1 &= ~(FLAG_NO_TRIGGER << 58)
    if line.tainted and line.complete:
        mask1 &= ~(0xFFFFFFFFFFFF | FLAG_LOST << 58)
    return beat0, mask0, beat1, mask1


@dataclass
class Stimulus:
    images: list
    entries: list
    triggers: list
    core_resets: list   # (assert edge or None, release edge), clk
    ready: list         # (cycle, value)
    tb_base: int
    tb_step: int
    optional_lines: set = field(default_factory=set)   # (lane, sol) of lines the lane may drop
    dropped_lines: set = field(default_factory=set)    # (lane, sol) of lines the lane is sure to drop


@dataclass
class Outcome:
    lines: list
    records: dict       # spot -> list of Expected
    events: list
    config: Configuration


def run(stimulus, writes, choice=Choice(), taint=None):
    """Run lanes, fit engine and top for one choice of free timings.

    taint(line) marks lines whose calibration changed while they were read.
    """
    intervals = core_reset_intervals(stimulus.core_resets)
    config = Configuration(writes, intervals)
    images = [np.asarray(image, dtype=np.int64) for image in stimulus.images]
    all_lines = []
    events = []
    for lane in range(4):
        entries = [e for e in stimulus.entries if e.lane == lane]
        lines, lane_events, opened = run_lane(lane, entries, images, config, intervals, choice,
                                              stimulus.optional_lines, stimulus.dropped_lines)
        if taint is not None:
            for line in lines:
                line.tainted = taint(line)
        events += lane_events
        events += run_fit(lines, config, choice, stimulus.optional_lines)
        stamp_lines(lines, opened, stimulus.triggers, intervals, stimulus.tb_base, stimulus.tb_step,
                    stimulus.optional_lines)
        all_lines += lines
    records, top_events = run_top(all_lines, stimulus, intervals)
    events += top_events
    return Outcome(all_lines, records, events, config)


def run_top(lines, stimulus, intervals):
    """Output FIFO, drops and records; records in flight at a core reset are optional."""
    events = []
    ready_low = ready_intervals(stimulus.ready)
    ordered = sorted(lines, key=lambda line: (line.close, line.lane))
    stored = {}
    dropped = set()
    flagged = {}

    for low, high in ready_low:
        inside = [line for line in ordered
                  if line.close + 1 >= low + 4 and line.close + RECORD_LATENCY < high]
        touching = [line for line in ordered if line not in inside
                    and line.close + RECORD_LATENCY + 20 >= low and line.close + 1 <= high + 20]
        if touching:
            raise ModelError(f"records near the ready edges at {low} and {high} have no fixed outcome")
        for index, line in enumerate(inside):
            if index < 8:
                stored[id(line)] = line
                events.append(Event(line.close + 1, line.close + RECORD_LATENCY, NODE_TOP, FIFO_LEVEL, 'wrap', 1))
            else:
                dropped.add(id(line))
                events.append(Event(line.close + 1, line.close + RECORD_LATENCY, NODE_TOP, REC_DROPS, 'add', 1))
        if len(inside) > 8 and inside[7].close == inside[8].close:
            raise ModelError("the output FIFO fills inside a group of records finished together")
        events.append(Event(high, high + 20, NODE_TOP, FIFO_LEVEL, 'set', 0))
        if len(inside) > 8:
            after = [line for line in ordered if line.close + 1 > high]
            if after:
                first = after[0]
                candidates = [line for line in after if line.close + 1 <= first.close + RECORD_LATENCY]
                for line in candidates:
                    flagged[id(line)] = len(candidates) == 1

    records = {spot: [] for spot in range(4)}
    for line in ordered:
        if id(line) in dropped:
            continue
        optional = in_flight_at_reset(line, intervals) or (line.lane, line.sol) in stimulus.optional_lines
        beat0, mask0, beat1, mask1 = line_record(line, flagged.get(id(line), False))
        if id(line) in flagged and not flagged[id(line)]:
            mask1 &= ~(FLAG_RECORDS_DROPPED << 58)
        records[line.lane].append(Expected(line.lane, line.seq, beat0, mask0, beat1, mask1,
                                           optional, line.close, line))
        if id(line) not in stored:
            # in the FIFO for a few cycles, somewhere in its window
            events.append(Event(line.close + 1, line.close + RECORD_LATENCY + 20, NODE_TOP, FIFO_LEVEL, 'pulse', 1))
        sent = line.close + 1
        for low, high in ready_low:
            if low <= sent <= high:
                sent = high
        if line.no_trigger or not line.stamp_certain:
            events.append(Event(line.close + 1, max(sent, line.close) + RECORD_LATENCY, NODE_TOP,
                                NO_TRIG_COUNT, 'add', 1, optional=optional or not line.stamp_certain))
    for spot in records:
        records[spot].sort(key=lambda e: e.close)
    return records, events


def ready_intervals(changes):
    """Intervals [low, high) in which res_ready is low."""
    intervals = []
    level = 1
    start = None
    for cycle, value in sorted(changes):
        if level == 1 and value == 0:
            start = cycle
        elif level == 0 and value == 1:
            intervals.append((start, cycle))
        level = value
    if level == 0:
        raise ModelError("res_ready is left low")
    return intervals


# Register histories for ring reads

def apply_event(value, event):
    if event.op == 'set':
        return event.arg
    if event.op == 'add':
        return min(65535, value + event.arg)
    if event.op == 'wrap':
        return (value + event.arg) & 0xFFFF
    raise ValueError(event.op)


def possible_values(initial, events, low, high, limit=4096):
    """Values a register may hold when it is sampled somewhere in [low, high].

    events are in order of their earliest time; an event whose window ends
    before low has happened (unless optional), one that starts after high has not.
    """
    values = {initial}
    for event in sorted(events, key=lambda e: e.low):
        if event.low > high:
            break
        if event.op == 'pulse':
            if event.high >= low:
                values |= {v + event.arg for v in values}
            continue
        changed = {apply_event(v, event) for v in values}
        if event.high < low and not event.optional:
            values = changed
        else:
            values |= changed
        if len(values) > limit:
            return None
    return values


def common_mask(values, width):
    """Bits that every value shares."""
    if not values:
        return 0
    first = next(iter(values))
    mask = (1 << width) - 1
    for value in values:
        mask &= ~(value ^ first)
    return mask
