"""Configuration ring: frames, their schedule, node replies and the ring output."""

import math
from dataclasses import dataclass

import lsp_model as m

CLK_NS = 0.941
RING_NS = 20.0
RING_DELAY = 7
RING_ORDER = [m.NODE_TOP, 3, 2, m.NODE_FIT, 1, 0]
POSITION = {node: p for p, node in enumerate(RING_ORDER)}
OP_WRITE, OP_READ, OP_FILL = 0, 1, 2
SPACE_NODE = 7
WAIT_BEATS = 4
SAME_NODE_GAP = 8
FILL_GAP = 40
NODE_INFO, FRAME_ERRORS, NODE_STATUS = 0, 1, 2
ERRORS_KEY = 0x701  # FRAME_ERRORS in register histories, apart from core address 1


def ring_to_clk(ring_cycle):
    return ring_cycle * RING_NS / CLK_NS


def clk_to_ring(clk_cycle):
    return clk_cycle * CLK_NS / RING_NS


def header(node, op, space, addr):
    return (node & 7) << 13 | (op & 3) << 11 | (space & 7) << 8 | (addr & 0xFF)


def register_exists(node, space, addr):
    if space == SPACE_NODE:
        return addr in (NODE_INFO, FRAME_ERRORS, NODE_STATUS)
    if space != 0:
        return False
    if node < 4:
        return 0 <= addr <= 7
    if node == m.NODE_FIT:
        return addr in (16, 17) or (addr < 16 and addr % 4 != 3)
    if node == m.NODE_TOP:
        return addr <= 2
    return False


def read_only(node, space, addr):
    if space == SPACE_NODE:
        return addr in (NODE_INFO, NODE_STATUS)
    if space != 0:
        return False
    return (node < 4 and addr == m.POSITION) or (node == m.NODE_TOP and addr == m.FIFO_LEVEL)


def table_bits(node, space):
    """Word width of a table space, or None if the node has no such table."""
    if node < 4 and space in (1, 2):
        return 128
    if node == m.NODE_FIT and 1 <= space <= 4:
        return 64
    return None


def word_bits(node, space):
    if space in (0, SPACE_NODE):
        return 16
    return table_bits(node, space) or 16


@dataclass
class Frame:
    node: int
    op: int
    space: int
    addr: int = 0
    value: int = 0
    length: int = None          # a wrong length, else the nominal one
    start: int = None           # pinned ring cycle of the header
    not_before: int = 0
    ordered: bool = True
    idle_before: int = None     # exactly this many idle beats after the previous frame
    expect_busy: bool = False
    meets_reset: bool = False   # placed against a reset on purpose
    fill_pattern: int = 0xA000  # host data in wait, status and data beats of a read
    raw: list = None            # beats sent as they are, for frames no node parses
    label: str = ''
    placed: int = None

    @property
    def nominal_length(self):
        data = word_bits(self.node, self.space) // 16
        if self.op == OP_READ:
            return 1 + WAIT_BEATS + 1 + data
        return 1 + data

    @property
    def beat_count(self):
        return self.nominal_length if self.length is None else self.length

    def beats(self):
        if self.raw is not None:
            return list(self.raw)
        values = [header(self.node, self.op, self.space, self.addr)]
        if self.op == OP_READ:
            values += [(self.fill_pattern + i) & 0xFFFF for i in range(1, self.nominal_length)]
        else:
            data = word_bits(self.node, self.space) // 16
            values += [(self.value >> (16 * i)) & 0xFFFF for i in range(data)]
        while len(values) < self.beat_count:
            values.append((0x5A00 + len(values)) & 0xFFFF)
        return values[:self.beat_count]

    @property
    def end(self):
        return self.placed + self.beat_count - 1

    @property
    def node_time(self):
        """Ring cycle at which the addressed node registers the header."""
        return self.placed + POSITION.get(self.node, 0)

    @property
    def idle_time(self):
        """Ring cycle at which the addressed node sees the idle beat after the frame."""
        return self.end + 1 + POSITION.get(self.node, 0)


class ScheduleError(Exception):
    pass


class Scheduler:
    """Places frames one by one; pinned frames keep their cycle."""

    def __init__(self, ring_resets, core_resets, first_cycle):
        self.ring_resets = ring_resets
        self.core_resets = core_resets
        self.first_cycle = first_cycle
        self.busy = {}
        self.by_node = {}
        self.frames = []
        self.anchor = first_cycle
        self.max_end = first_cycle - 2
        self.previous = None

    def free(self, start, length):
        return all(c not in self.busy for c in range(start - 1, start + length + 1))

    @staticmethod
    def gap_after(frame):
        return FILL_GAP if frame.op == OP_FILL else SAME_NODE_GAP

    def node_ok(self, frame, start):
        end = start + frame.beat_count - 1
        earlier = self.by_node.get(frame.node, [])
        if earlier and start <= earlier[-1].end:
            return False
        for other in earlier:
            if other.end < start and start - other.end - 1 < self.gap_after(other):
                return False
            if other.placed > end and other.placed - end - 1 < self.gap_after(frame):
                return False
        return True

    def excluded(self, frame, start):
        end = start + frame.beat_count - 1
        for assert_edge, release_edge in self.ring_resets:
            low = -math.inf if assert_edge is None else assert_edge - 2
            if start <= release_edge + 6 and end + 12 >= low:
                return True
        if frame.space != SPACE_NODE and frame.node in POSITION:
            for assert_edge, release_edge in self.core_resets:
                low = -math.inf if assert_edge is None else clk_to_ring(assert_edge) - 10
                if start <= clk_to_ring(release_edge + 4) + 10 and end + 12 >= low:
                    return True
        return False

    def place(self, frame, start):
        frame.placed = start
        for c in range(start, start + frame.beat_count):
            self.busy[c] = frame
        self.by_node.setdefault(frame.node, []).append(frame)
        self.frames.append(frame)
        self.previous = frame
        self.max_end = max(self.max_end, frame.end)

    def add(self, frame):
        if frame.start is not None:
            if not self.free(frame.start, frame.beat_count):
                raise ScheduleError(f"pinned frame {frame.label} at {frame.start} overlaps")
            self.place(frame, frame.start)
            self.anchor = max(self.anchor, frame.start)
            return frame
        if frame.idle_before is not None:
            start = self.previous.end + 1 + frame.idle_before
            if not self.free(start, frame.beat_count):
                raise ScheduleError(f"frame {frame.label} cannot follow its predecessor")
            self.place(frame, start)
            self.anchor = max(self.anchor, start)
            return frame
        if frame.ordered or not frame.not_before:
            start = max(self.anchor, frame.not_before, self.first_cycle)
        else:
            start = max(frame.not_before, self.first_cycle)
        if frame.ordered:
            start = max(start, self.max_end + 2)
        while not (self.free(start, frame.beat_count) and self.node_ok(frame, start)
                   and not self.excluded(frame, start)):
            start += 1
            if start > 10 ** 6:
                raise ScheduleError(f"no room for frame {frame.label}")
        self.place(frame, start)
        if frame.ordered:
            self.anchor = start
        return frame

    def ordered_frames(self):
        return sorted(self.frames, key=lambda f: f.placed)


def ring_input(frames):
    beats = {}
    for frame in frames:
        for i, value in enumerate(frame.beats()):
            beats[frame.placed + i] = value
    return beats


# Core reset as the ring side of a node sees it

def core_state(node_time, core_resets):
    """'reset', 'run' or None (not fixed) for a core access whose header the node registers at node_time."""
    for assert_edge, release_edge in core_resets:
        low = -math.inf if assert_edge is None else clk_to_ring(assert_edge + 4)
        high = clk_to_ring(release_edge + 4)
        if low + 4 <= node_time - 1 and node_time + 5 <= high + 1:
            return 'reset'
        if low - 8 <= node_time <= high + 8:
            return None
    return 'run'


def ring_reset_hits(frame, ring_resets):
    """'cut', 'maybe' or None: what a ring reset does to a frame at its node."""
    header_time = frame.node_time
    idle = frame.idle_time
    for assert_edge, release_edge in ring_resets:
        if assert_edge is None:
            if header_time <= release_edge + 4:
                return 'cut'
            continue
        if header_time > release_edge + 4:
            continue
        if idle >= assert_edge + 4:
            return 'cut'
        if idle + 8 >= assert_edge:
            return 'maybe'
    return None


@dataclass
class Reply:
    """What a frame does at its node."""
    frame: Frame
    execute: str = 'no'           # 'yes', 'no' or 'maybe'
    counted: str = 'no'
    status: int = 0
    status_mask: int = 0xFFFF     # bits 15 to 3 read as zero
    read_window: tuple = None     # clk cycles in which a read samples its value
    data_known: bool = True       # False: data beats not checked
    zero_data: bool = False


def classify(frame, core_resets, ring_resets):
    reply = Reply(frame)
    if frame.node not in POSITION:
        return reply
    cut = ring_reset_hits(frame, ring_resets)
    if cut == 'cut':
        reply.data_known = False
        return reply
    length_ok = frame.beat_count == frame.nominal_length
    k = frame.node_time
    reply.read_window = (ring_to_clk(k + 1) - 3, ring_to_clk(k + 4) + 3)
    bits = word_bits(frame.node, frame.space)
    valid_target = (frame.space == SPACE_NODE and register_exists(frame.node, frame.space, frame.addr)) or \
        (frame.space == 0 and register_exists(frame.node, 0, frame.addr)) or \
        table_bits(frame.node, frame.space) is not None
    if frame.op == OP_FILL and table_bits(frame.node, frame.space) is None:
        valid_target = False

    def result(execute, counted):
        reply.execute = execute
        reply.counted = counted
        if cut == 'maybe':
            reply.execute = 'maybe' if execute != 'no' else 'no'
            reply.counted = 'maybe' if counted != 'no' else 'no'
            reply.data_known = False
            reply.status_mask = 0
        return reply

    if frame.op == 3:
        return result('no', 'yes')
    if frame.expect_busy:
        reply.status = 4
        reply.zero_data = True
        return result('no', 'yes')
    if not valid_target:
        reply.status = 2
        reply.zero_data = True
        return result('no', 'yes')
    if frame.space != SPACE_NODE:
        state = core_state(k, core_resets)
        if state == 'reset':
            reply.status = 1
            reply.zero_data = True
            return result('no', 'no' if frame.op == OP_READ else 'yes')
        if state is None:
            reply.status_mask = 0xFFFE
            reply.data_known = False
            if frame.op == OP_READ:
                return result('no', 'no' if length_ok else 'yes')
            return result('maybe', 'maybe' if length_ok else 'yes')
    if not length_ok:
        return result('no', 'yes')
    if frame.op == OP_READ or (frame.op == OP_WRITE and read_only(frame.node, frame.space, frame.addr)):
        return result('no', 'no')
    return result('yes', 'no')


def write_windows(frame):
    """clk-cycle windows in which a write lands: (for lines, for ring reads)."""
    idle = frame.idle_time
    extra = 0
    if frame.space != 0 and frame.space != SPACE_NODE:
        extra = 32
    if frame.op == OP_FILL:
        extra = 600
    low = ring_to_clk(idle) - 3
    return (low, ring_to_clk(idle + 15) + extra), (low, ring_to_clk(idle + 8) + extra)


@dataclass
class RingPlan:
    """Scheduled frames and what each does."""
    frames: list
    replies: list
    core_writes: list      # (frame, line window, read window, execute)
    core_resets: list


def plan(frames, ring_resets, core_resets):
    replies = [classify(f, core_resets, ring_resets) for f in frames]
    core_writes = []
    for reply in replies:
        f = reply.frame
        if f.op in (OP_WRITE, OP_FILL) and f.space != SPACE_NODE and reply.execute != 'no':
            line_window, read_window = write_windows(f)
            core_writes.append((f, line_window, read_window, reply.execute))
    return RingPlan(frames, replies, core_writes, core_resets)


# Register and table histories seen by ring reads

def node_events(plan, ring_resets):
    """FRAME_ERRORS changes, as Event objects with clk-cycle windows."""
    events = []
    for reply in plan.replies:
        f = reply.frame
        if reply.counted != 'no':
            t = f.idle_time
            events.append(m.Event(ring_to_clk(f.node_time) - 3, ring_to_clk(t + 5), f.node, ERRORS_KEY, 'add', 1,
                                  optional=reply.counted == 'maybe'))
        if f.op == OP_WRITE and f.space == SPACE_NODE and f.addr == FRAME_ERRORS and reply.execute != 'no':
            t = f.idle_time
            events.append(m.Event(ring_to_clk(t) - 3, ring_to_clk(t + 2), f.node, ERRORS_KEY, 'set', 0,
                                  optional=reply.execute == 'maybe'))
    for assert_edge, release_edge in ring_resets:
        if assert_edge is None:
            continue
        for node in POSITION:
            events.append(m.Event(ring_to_clk(assert_edge), ring_to_clk(release_edge + 4), node, ERRORS_KEY,
                                  'set', 0))
    return events


COUNTERS_LANE = (m.LINE_COUNT, m.SHORT_COUNT, m.DROP_BEATS, m.DROP_LINES)
COUNTERS_FIT = (m.OVERRUN_COUNT, m.FIT_COUNT)
COUNTERS_TOP = (m.REC_DROPS, m.NO_TRIG_COUNT)


def register_events(plan, core_resets, outcome_events):
    """Every change of core registers: writes, clears, resets and the model's own."""
    events = list(outcome_events)
    for f, _, read_window, execute in plan.core_writes:
        if f.space != 0:
            continue
        if (f.node < 4 and f.addr in COUNTERS_LANE) or (f.node == m.NODE_FIT and f.addr in COUNTERS_FIT) or \
                (f.node == m.NODE_TOP and f.addr in COUNTERS_TOP):
            value = 0
        else:
            value = f.value & 0xFFFF
        window = clip_to_reset(read_window, core_resets)
        if window is not None:
            events.append(m.Event(*window, f.node, f.addr, 'set', value, optional=execute == 'maybe'))
    for assert_edge, _ in core_resets:
        if assert_edge is None:
            continue
        for node in range(6):
            for addr in range(18):
                if register_exists(node, 0, addr):
                    events.append(m.Event(assert_edge + 4, assert_edge + 4, node, addr, 'set',
                                          reset_value(node, addr)))
    return events


def clip_to_reset(window, core_resets):
    """A write that meets a core reset lands before the core enters reset (edge A + 4) or never,
    so no stale transfer follows the reset. Returns None if it cannot land at all."""
    low, high = window
    for assert_edge, release_edge in core_resets:
        if assert_edge is None:
            continue
        if assert_edge + 4 <= low <= release_edge + 3:
            return None
        if low < assert_edge + 4 <= high:
            high = assert_edge + 3
    return low, high


def reset_value(node, addr):
    if node < 4:
        return m.LANE_RESET.get(addr, 0)
    if node == m.NODE_FIT:
        return m.FIT_RESET.get(addr, 0)
    return 0


def table_values(plan, node, space, word, low, high):
    """Possible contents of one table word read in [low, high], or None if it may be unwritten."""
    events = []
    for f, _, read_window, execute in plan.core_writes:
        if f.node != node or f.space != space:
            continue
        window = clip_to_reset(read_window, plan.core_resets)
        if window is not None and (f.op == OP_FILL or f.addr == word):
            events.append((window, f.value, execute == 'maybe'))
    values = {None}
    for (w_low, w_high), value, optional in sorted(events, key=lambda e: e[0][0]):
        if w_low > high:
            break
        if w_high < low and not optional:
            values = {value}
        else:
            values = values | {value}
    if None in values:
        return None
    return values


def expected_output(plan, ring_resets, core_resets, events, last_cycle, first_checked):
    """Expected ring_out per ring cycle: {cycle: (valid, data, mask)}."""
    inputs = ring_input(plan.frames)
    out = {}
    excluded = []
    for assert_edge, release_edge in ring_resets:
        low = -math.inf if assert_edge is None else assert_edge
        excluded.append((low, release_edge + 12))

    def suppressed(entry_cycle):
        # the root sends idle after a ring reset until it has seen an idle beat
        for assert_edge, release_edge in ring_resets:
            if release_edge + 4 <= entry_cycle:
                if all(c in inputs for c in range(release_edge + 4, entry_cycle + 1)):
                    return True
        return False

    for c in range(first_checked, last_cycle + 1):
        if any(low <= c <= high for low, high in excluded):
            continue
        entry = c - RING_DELAY
        if entry in inputs and not suppressed(entry):
            out[c] = (1, inputs[entry], 0xFFFF)
        else:
            out[c] = (0, 0, 0)

    by_register = {}
    for event in events:
        by_register.setdefault((event.node, event.addr), []).append(event)

    for reply in plan.replies:
        f = reply.frame
        if f.op != OP_READ or f.node not in POSITION:
            continue
        if not reply.data_known and reply.read_window is None:
            for i in range(WAIT_BEATS + 1, f.beat_count):
                c = f.placed + i + RING_DELAY
                if c in out and out[c][0]:
                    out[c] = (1, 0, 0)
            continue
        status_cycle = f.placed + 1 + WAIT_BEATS
        data_beats = word_bits(f.node, f.space) // 16
        values, defined = read_value(reply, by_register, plan, core_resets)
        bits = 16 * data_beats
        for i in range(f.beat_count - WAIT_BEATS - 1):
            c = status_cycle + i + RING_DELAY
            if c not in out:
                continue
            if i == 0:
                out[c] = (1, reply.status, reply.status_mask)
            elif i <= data_beats:
                if not reply.data_known or values is None:
                    out[c] = (1, 0, 0)
                    continue
                shift = 16 * (i - 1)
                first = next(iter(values))
                mask = m.common_mask(values, bits) & defined
                out[c] = (1, (first >> shift) & 0xFFFF, (mask >> shift) & 0xFFFF)
            else:
                out[c] = (1, 0, 0)  # beats past a read's length: not specified
    return out


def read_value(reply, by_register, plan, core_resets):
    """Possible values of what a read returns (a set) and the bits the specification defines."""
    f = reply.frame
    bits = word_bits(f.node, f.space)
    full = (1 << bits) - 1
    if reply.zero_data:
        return {0}, full
    low, high = reply.read_window
    if f.space == SPACE_NODE:
        if f.addr == NODE_INFO:
            return {f.node}, 0xFFFF
        if f.addr == NODE_STATUS:
            state = core_state(f.node_time, core_resets)
            if state is None:
                return {0}, 0xFFFE
            return {1 if state == 'reset' else 0}, 0xFFFF
        return m.possible_values(0, by_register.get((f.node, ERRORS_KEY), []), low, high), full
    if f.space == 0:
        initial = reset_value(f.node, f.addr)
        return m.possible_values(initial, by_register.get((f.node, f.addr), []), low, high), full
    return table_values(plan, f.node, f.space, f.addr, low, high), full
