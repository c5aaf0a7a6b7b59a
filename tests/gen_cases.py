import math
import random
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import sorter_model as sm  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// tests/gen_cases.py generated this file\n"

# SCRIPT OPCODES (tb/sorter_tb.sv reads the same numbers)
OP_END, OP_WR, OP_RD, OP_WAIT, OP_AT, OP_LINE, OP_FVAL, OP_SYNC = range(8)
OP_IDLE, OP_VALVES, OP_MARK, OP_RATE, OP_LATENCY, OP_PALETTE, OP_READY, OP_HOOK = range(8, 16)
OP_CTMID, OP_WRN, OP_TICK, OP_WRCUT, OP_TIMECHK, OP_WAITLO, OP_WRFRAME, OP_GAP = range(16, 24)

# HOOKS (test-specific steps of the testbench)
HOOK_TAP_BASICS, HOOK_BIST_REFUSED, HOOK_BIST_RUN, HOOK_BIST_PENDING_RESET, HOOK_BIST_LINE_ACTIVE = 1, 2, 3, 4, 5
HOOK_RESET_MIDLINE, HOOK_RESET_SPI, HOOK_RESET_FIRST_ACCESS, HOOK_TRST_HANDSHAKE = 10, 11, 12, 13
HOOK_RESET_HANDSHAKE, HOOK_BOTH_RESETS, HOOK_COUNT_CLEAR, HOOK_STOP_IN_BURST = 14, 15, 16, 17
HOOK_STOP_CHECK, HOOK_STOP_ON_CYCLE, HOOK_STOP_RESULT, HOOK_SPI_RELEASE, HOOK_RESET_IN_BIST = 18, 19, 20, 21, 22
HOOK_BIST_BETWEEN_LINES, HOOK_BIST_STATUS, HOOK_BIST_AFTER_FALL = 23, 24, 25

# BENCH TIMING (the same numbers as the testbench)
SPI_BIT_NS = 104
SPI_FRAME_NS = 260
TCK_NS = 100
CAM_NS = 20
LAUNCH_NS = 54
STATUS_POLL_NS = 24 * SPI_BIT_NS + SPI_FRAME_NS
VALVE_SLACK_CYCLES = 104
FRAME_CYCLES = 36
FRAME_GAP_NS = 2500 * CAM_NS + 2000
# core cycles from the launch of a short burst line to the middle of its closes
BURST_LEAD = 1280
# ns from the launch of a line to the SPI write that stops sorting amid the events that the walk
# after that line makes
STOP_DELAY_NS = 3400
# The testbench searches the stop cycle from 16 to 256 core cycles after the launch of the line that
# starts a burst, and may hold that launch for up to 1,300 ns to fix its phase against clk.
STOP_SEARCH_ROUNDS = 8
STOP_LATEST = 256
LOCK_NS = 1300
# A line after a gap is timed from the line before it; its first pixel must reach the core this far
# from a tick boundary, so that its line time is certain.
GAP_MARGIN_NS = 100
# top of the accepted QUEUE_DEPTH range, at which make bench-depth builds the core
DEEP_QUEUE = 52
BACK_END_COUNTERS = {"SIGHTINGS_DROPPED", "SIGHTINGS_AGED", "UNMATCHED_B", "PAIRED", "REJECTED", "EVENTS_DROPPED",
                     "EVENTS_FIRED"}


class Chip(sm.Chip):
    """The model, with the back end switched off for cases whose pairing it cannot foresee.

    With paired False, view B closes meet view A sightings of their own walk, in an order that
    the interface leaves open, so only the linkers are followed and the back end is unknown.
    """

    paired = True

    def back_end(self, closes, start, end):
        if self.paired:
            super().back_end(closes, start, end)
            return
        self.walk_number += 1
        self.advance(start - 2)
        if closes[0] or closes[1]:
            self.closes_until = end + 1
        self.unknown |= BACK_END_COUNTERS

    def read(self, name, now):
        value, known = super().read(name, now)
        if not self.paired and name in ("QUEUE_LEVEL", "SIGHT_LEVEL"):
            known = 0
        return value, known


class Case:
    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.words = []
        self.valves = []
        self.chip = Chip()
        self.prescale = 0
        self.now = None
        self.cam_free = None
        self.window_end = None
        self.palette = []
        self.colors = [defaultdict(list), defaultdict(list)]
        self.change = None
        self.epoch = 0
        self.fall = None
        self.last_line = None

    # time

    @property
    def cycles(self):
        return self.prescale + 1

    @property
    def tick_ns(self):
        return self.cycles * sm.CLK_NS

    def spend(self, ns):
        if self.now is not None:
            self.now += ns / self.tick_ns

    def tick(self):
        if self.now is None:
            raise sm.CaseError(f"{self.name}: a timed step before SYNC")
        return math.ceil(self.now)

    def op(self, code, value=0):
        self.words.append(code << 56 | value)

    # registers

    def write(self, name, value, walks_done=False):
        self.op(OP_WR, sm.REGISTERS[name] << 48 | value & 0xFFFF)
        self.spend(24 * SPI_BIT_NS + SPI_FRAME_NS)
        self.chip.write(name, value, self.tick() if self.now is not None else 0, walks_done)
        if name == "PRESCALE":
            self.prescale = value & 0xFFFF
            self.now = None

    def write_words(self, name, values):
        self.op(OP_WRN, sm.REGISTERS[name] << 48 | len(values))
        for value in values:
            self.words.append(value & 0xFFFF)
            self.chip.write(name, value, self.tick() if self.now is not None else 0)
        self.spend((8 + 16 * len(values)) * SPI_BIT_NS + SPI_FRAME_NS)

    def read(self, name, expect=None, mask=None):
        value, known = self.chip.read(name, self.tick() if self.now is not None else 0)
        if expect is not None and (expect ^ value) & known:
            raise sm.CaseError(f"{self.name}: {name} is expected as {expect:#x}, the model has {value:#x}")
        value = value if expect is None else expect
        known = known if mask is None else mask
        self.op(OP_RD, sm.REGISTERS[name] << 48 | known << 32 | value & 0xFFFF)
        self.spend(24 * SPI_BIT_NS + SPI_FRAME_NS)

    def write_raw(self, address, value):
        self.op(OP_WR, address << 48 | value & 0xFFFF)
        self.spend(24 * SPI_BIT_NS + SPI_FRAME_NS)

    def read_raw(self, address, expect, mask=0xFFFF):
        self.op(OP_RD, address << 48 | mask << 32 | expect & 0xFFFF)
        self.spend(24 * SPI_BIT_NS + SPI_FRAME_NS)

    def check(self, names=None):
        names = names or sm.COUNTERS + ["PIXELS_LO", "PIXELS_HI", "QUEUE_LEVEL", "SIGHT_LEVEL", "STATUS"]
        if self.now is not None:
            start = self.tick()
            span = math.ceil(len(names) * STATUS_POLL_NS / self.tick_ns) + 2
            self.chip.check_quiet(start, start + span, f"{self.name}: a counter check")
        for name in names:
            self.read(name)

    def load_tables(self, words):
        """words: {(view, word): value}; consecutive words go in one transaction."""
        for view, word in sorted(words):
            self.chip.tables.words[view][word] = None
        keys = sorted(words)
        while keys:
            view, first = keys[0]
            count = 1
            while count < len(keys) and keys[count] == (view, first + count):
                count += 1
            self.write("CT_ADDR", view << 9 | first)
            parts = []
            for index in range(count):
                value = words[(view, first + index)]
                parts += [(value >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
            self.write_words("CT_DATA", parts)
            keys = keys[count:]

    def random_tables(self, words_per_view=3, fixed=None, bits=(0,)):
        """Load random words, word 0 with background at index 0; returns them.

        A random word comes with its neighbours across the given address bits, so that a table
        address bit that is stuck makes two loaded words one.
        """
        words = {}
        for view in (0, 1):
            first = self.random.choice([a for a in range(1, 512) if all(a != 1 << bit for bit in bits)])
            addresses = ([0, first] + [first ^ (1 << bit) for bit in bits])[:words_per_view]
            while len(addresses) < words_per_view:
                address = self.random.randrange(1, 512)
                if address not in addresses:
                    addresses.append(address)
            for address in sorted(addresses):
                value = self.random.getrandbits(64)
                if address == 0:
                    value = (value & ~0xFF) | 0b11100100
                words[(view, address)] = value
        words.update(fixed or {})
        self.load_tables(words)
        self.colors = [defaultdict(list), defaultdict(list)]
        for (view, address), value in words.items():
            for position in range(32):
                kind = (value >> (2 * position)) & 3
                self.colors[view][kind].append(address << 5 | position)
        return words

    def color(self, view, kind):
        index = self.random.choice(self.colors[view][kind][1:] or self.colors[view][kind])
        return sm.color_of(index, self.random.getrandbits(10))

    def set_palette(self, colors):
        self.palette = list(colors)
        self.op(OP_PALETTE, len(colors))
        self.words += [color & 0xFFFFFF for color in colors]

    # camera

    def sync(self):
        if self.cam_free is not None and self.chip.queue:
            raise sm.CaseError(f"{self.name}: SYNC with events pending")
        if any(self.chip.store):
            raise sm.CaseError(f"{self.name}: SYNC with sightings pending")
        self.op(OP_SYNC)
        self.epoch += 1
        self.now = 1.0
        self.cam_free = 0.0
        self.window_end = 0
        self.last_line = None
        self.chip.timed_log = []

    def earliest(self):
        """The first tick in whose middle the bench can still place a camera edge."""
        return math.ceil(self.now + max(0.0, LAUNCH_NS + 30 - self.tick_ns / 2) / self.tick_ns)

    def wait_tick(self, tick):
        if tick < self.now:
            raise sm.CaseError(f"{self.name}: waits for tick {tick} at {self.now:.1f}")
        self.op(OP_TICK, tick)
        self.now = float(tick)

    def pixels_of(self, segments, count, background=0):
        pixels = [background] * count
        for view, x_start, x_end, color in segments:
            for x in range(x_start, x_end + 1):
                index = 2 * x + view
                if index < count:
                    pixels[index] = self.palette[(x + color[1]) % len(self.palette)] if isinstance(color, tuple) else color
        return pixels

    def line(self, segments, count, at=None, background=0, gap=None):
        """gap: cam_lval stays low for exactly gap cam_clk periods after the line before."""
        if self.now is None:
            if self.chip.sorting:
                raise sm.CaseError(f"{self.name}: an untimed line while sorting")
            if gap is not None:
                self.op(OP_GAP, gap)
            self.op(OP_LINE, background << 32 | count << 16 | len(segments))
            self.words += [view << 62 | a << 48 | b << 32 | color for view, a, b, color in segments]
            return None
        if gap is not None:
            if self.last_line is None:
                raise sm.CaseError(f"{self.name}: a line after a gap with no line before it in the frame")
            arrival = self.last_line[0] + (self.last_line[1] + gap) * CAM_NS / self.tick_ns
            margin = GAP_MARGIN_NS / self.tick_ns
            if self.now > arrival - CAM_NS / self.tick_ns:
                raise sm.CaseError(f"{self.name}: a line after a gap due at {arrival:.2f} while the bench is at {self.now:.2f}")
            tick = math.floor(arrival)
            if arrival - tick < margin or tick + 1 - arrival < margin:
                raise sm.CaseError(f"{self.name}: a line after a gap reaches the core at {arrival:.3f}, next to a tick boundary")
            self.op(OP_GAP, gap)
        else:
            tick = self.tick() if at is None else at
            tick = max(tick, math.ceil(self.cam_free), self.earliest())
            if tick < self.now or tick < self.cam_free:
                raise sm.CaseError(f"{self.name}: line at {tick} while the bench is at {self.now:.1f}")
            arrival = tick + 0.5
            self.op(OP_AT, tick)
        self.op(OP_LINE, background << 32 | count << 16 | len(segments))
        for view, x_start, x_end, color in segments:
            pattern = isinstance(color, tuple)
            value = color[1] & 0xFF if pattern else color
            self.words.append(pattern << 63 | view << 62 | x_start << 48 | x_end << 32 | value)
        pixels = self.pixels_of(segments, count, background)
        previous = sum(len(linker.prev) for linker in self.chip.linkers)
        runs = 0
        if self.chip.sorting:
            for view in (0, 1):
                classes = [self.chip.tables.classify(view, rgb) for rgb in pixels[view:4096:2]]
                runs += len(sm.find_runs(classes)[0])
        work = 64 + 10 * previous + 4 * runs
        window = math.ceil((count * CAM_NS + 60 + work * sm.CLK_NS) / self.tick_ns) + 2
        self.chip.line(tick, pixels, window, self.change)
        self.change = None
        self.window_end = max(self.window_end, tick + window)
        self.now = arrival
        self.cam_free = arrival + (LAUNCH_NS + count * CAM_NS + 3 * CAM_NS + 40) / self.tick_ns
        self.last_line = (arrival, count)
        return tick

    def table_during_line(self, view, word, value, pixel):
        """Commit a color table word while the next line passes camera pixel number pixel."""
        self.op(OP_CTMID, (view << 9 | word) << 32 | pixel)
        self.words.append(value)
        self.change = (pixel, view, word, value)
        self.chip.regs["CT_ADDR"] = view << 9 | ((word + 1) & 0x1FF)
        self.chip.part = 0

    def frame_gap(self):
        """Wait out the low time of cam_fval between frames where the time base cannot show it."""
        if self.fall is not None and self.fall[0] != self.epoch:
            self.op(OP_WAIT, math.ceil(FRAME_GAP_NS / sm.CLK_NS))
            self.spend(FRAME_GAP_NS)
            self.fall = None

    def frame(self, level, at=None):
        if level:
            self.frame_gap()
        if self.now is None:
            if self.chip.sorting:
                raise sm.CaseError(f"{self.name}: an untimed frame edge while sorting")
            self.op(OP_FVAL, level)
            if not level:
                self.fall = (None, None)
            return None
        tick = max(self.tick() if at is None else at, math.ceil(self.cam_free), self.earliest())
        if level and self.fall is not None:
            tick = max(tick, math.ceil(self.fall[1] + FRAME_GAP_NS / self.tick_ns))
        self.op(OP_AT, tick)
        self.op(OP_FVAL, level)
        self.last_line = None
        if not level:
            previous = sum(len(linker.prev) for linker in self.chip.linkers)
            window = math.ceil((60 + (64 + 10 * previous) * sm.CLK_NS) / self.tick_ns) + 2
            self.chip.frame_end(tick, window)
            self.window_end = max(self.window_end, tick + window)
            self.fall = (self.epoch, tick)
        self.now = tick + 0.5
        self.cam_free = tick + 0.5 + (LAUNCH_NS + 3 * CAM_NS) / self.tick_ns
        return tick

    def idle(self):
        self.op(OP_IDLE)
        if self.now is not None:
            self.now = max(self.now, self.cam_free, self.window_end) + 2 * STATUS_POLL_NS / self.tick_ns

    def ready(self):
        self.op(OP_READY)

    # checks and marks

    def mark(self, number):
        self.op(OP_MARK, number)

    def valves_check(self):
        found = self.chip.valve_intervals()
        pulse = self.chip.regs["PULSE_LEN"]
        if found and pulse * self.cycles < 4 * FRAME_CYCLES:
            raise sm.CaseError(f"{self.name}: pulses of {pulse} ticks are too short to see")
        smallest = 3 * (self.cycles + VALVE_SLACK_CYCLES) + FRAME_CYCLES
        for valve in range(64):
            spans = sorted((on, off) for number, on, off in found if number == valve)
            for (_, off), (on, _) in zip(spans, spans[1:]):
                if (on - off) * self.cycles < smallest:
                    raise sm.CaseError(f"{self.name}: valve {valve} has a gap of {on - off} ticks")
        self.op(OP_VALVES, len(found))
        self.valves += found
        for spans in self.chip.intervals.values():
            spans.clear()
        return found

    def write_in_frame(self, name, value):
        """A write whose last spi_sclk edge comes early in a valve frame."""
        self.op(OP_WRFRAME, sm.REGISTERS[name] << 48 | value & 0xFFFF)
        self.spend(2 * FRAME_CYCLES * sm.CLK_NS + 24 * SPI_BIT_NS + SPI_FRAME_NS)
        self.chip.write(name, value, self.tick())

    def clears_during_line(self, rounds):
        """COUNT_CLEAR several times while the line just launched passes; PIXELS is then unknown."""
        self.op(OP_HOOK, rounds << 16 | HOOK_COUNT_CLEAR)
        self.spend(rounds * 3 * (24 * SPI_BIT_NS + SPI_FRAME_NS))
        self.chip.write("CONTROL", self.chip.regs["CONTROL"] | 2, self.tick())
        self.chip.unknown.add("PIXELS")

    def stop_in_burst(self, delay_ns):
        """Sorting stops delay_ns after the launch of the line just sent, while the walk after it
        makes events; the empty line that starts that walk follows at once."""
        self.op(OP_HOOK, (delay_ns << 8 | sm.QUEUE_DEPTH) << 16 | HOOK_STOP_IN_BURST)
        self.line([], 2)
        self.op(OP_HOOK, HOOK_STOP_CHECK)
        self.spend(delay_ns + 3 * (24 * SPI_BIT_NS + SPI_FRAME_NS))
        self.chip.clear_sorting(self.tick())
        self.chip.unknown |= {"PAIRED", "REJECTED", "EVENTS_DROPPED", "UNMATCHED_B"}
        self.op(OP_WR, sm.REGISTERS["CONTROL"] << 48 | 1)
        self.spend(24 * SPI_BIT_NS + SPI_FRAME_NS)
        self.chip.write("CONTROL", 1, self.tick())

    def stop_on_cycle(self, final, number, at):
        """The empty line at tick at starts a walk whose closes make a burst of events, and sorting
        stops on a core cycle that the testbench picks: a step of its search, or with final the
        cycle found, on which event number of the burst meets the clear."""
        self.op(OP_HOOK, int(final) << 16 | HOOK_STOP_ON_CYCLE)
        self.line([], 2, at=at)
        self.op(OP_HOOK, (sm.QUEUE_DEPTH << 8 | number) << 16 | HOOK_STOP_RESULT)
        self.spend(LOCK_NS + (STOP_LATEST + 1) * sm.CLK_NS + (2 + int(final)) * (24 * SPI_BIT_NS + SPI_FRAME_NS))
        self.chip.clear_sorting(self.tick())
        self.write("CONTROL", 3)

    def bist_between_lines(self, low, high):
        """Sorting stops after the line just launched, and MBIST_RUN is loaded before the next line,
        with Update-IR low to high core cycles after the end of the line. No line of the frame may
        close an object before then."""
        write_ns = 24 * SPI_BIT_NS + SPI_FRAME_NS
        self.op(OP_HOOK, (high << 16 | low) << 16 | HOOK_BIST_BETWEEN_LINES)
        self.spend(self.last_line[1] * CAM_NS + write_ns)
        self.chip.write("CONTROL", 0, self.tick(), walks_done=True)
        self.spend(high * sm.CLK_NS + 200 - write_ns)

    def bist_status(self, expected):
        """MBIST_STATUS must read expected over 1,200 core cycles."""
        self.op(OP_HOOK, expected << 16 | HOOK_BIST_STATUS)
        self.spend(11 * TCK_NS + 4 * (17 * TCK_NS + 300 * sm.CLK_NS))

    def hook(self, number, argument=0):
        if number in (HOOK_RESET_FIRST_ACCESS, HOOK_BOTH_RESETS):
            self.frame_gap()
        self.op(OP_HOOK, (argument & 0xFFFFFFFF) << 16 | number)
        self.epoch += 1
        self.now = None
        self.window_end = 0

    def reset(self, hook=HOOK_RESET_MIDLINE, argument=100):
        """A hook that applies rst_n; everything but the color tables returns to reset."""
        self.hook(hook, argument)
        self.chip.reset()
        self.prescale = 0
        self.cam_free = None

    def save(self):
        self.op(OP_END)
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.hex").write_text(HEADER + "".join(f"{word:016x}\n" for word in self.words))
        lines = [f"{len(self.valves):016x}\n"]
        lines += [f"{valve << 56 | (on & sm.MASK24) << 24 | (off & sm.MASK24):016x}\n" for valve, on, off in self.valves]
        (CASES / f"{self.name}_valves.hex").write_text(HEADER + "".join(lines))


# SHAPES

def reject_run(case, view, x_start, x_end, rejects):
    """Segments of one run with its first pixels in the reject classes and the rest good."""
    rejects = min(rejects, x_end - x_start + 1)
    segments = []
    for x in range(x_start, x_start + rejects):
        segments.append((view, x, x, case.color(view, 2 + (x & 1))))
    if rejects <= x_end - x_start:
        segments.append((view, x_start + rejects, x_end, case.color(view, 1)))
    return merge_segments(segments)


def merge_segments(segments):
    merged = []
    for segment in segments:
        if merged and merged[-1][0] == segment[0] and merged[-1][3] == segment[3] and merged[-1][2] + 1 == segment[1]:
            merged[-1] = (segment[0], merged[-1][1], segment[2], segment[3])
        else:
            merged.append(segment)
    return merged


class Timeline:
    """Line contents on a grid of line times; every line with content is followed by one."""

    def __init__(self, case, period, count):
        self.case, self.period, self.count = case, period, count
        self.rows = defaultdict(list)

    def put(self, tick, segments):
        if tick % self.period:
            raise sm.CaseError(f"line time {tick} is off the grid of {self.period}")
        self.rows[tick] += segments

    def runs(self, tick, view, spans):
        """spans: (x_start, x_end, rejects) of one line of one view."""
        for x_start, x_end, rejects in spans:
            self.put(tick, reject_run(self.case, view, x_start, x_end, rejects))

    def shape(self, tick, view, rows, x_offset=0):
        for number, spans in enumerate(rows):
            self.runs(tick + number * self.period, view,
                      [(x_offset + a, x_offset + b, r) for a, b, r in spans])

    def emit(self):
        ticks = sorted(self.rows)
        for tick in sorted(set(ticks) | {tick + self.period for tick in ticks}):
            segments = sorted(self.rows.get(tick, []), key=lambda segment: (segment[1], segment[0]))
            self.case.line(segments, self.count, at=tick)
        self.rows.clear()


def standard_setup(case, prescale, settings):
    case.mark(1)
    case.ready()
    case.read("ID")
    case.read("CONFIG")
    case.write("PRESCALE", prescale)
    for name, value in settings.items():
        case.write(name, value)
    case.write("CONTROL", 1)
    case.read("STATUS")
    case.sync()


def finish(case, drain_to=None):
    case.idle()
    if drain_to is not None:
        case.wait_tick(max(drain_to, case.tick()))
    case.check()
    case.op(OP_LATENCY)
    case.valves_check()


# CASES

def workload():
    case = Case("workload", seed=11)
    reject_words = {}
    for view in (0, 1):
        for address in range(100, 104):
            value = 0
            for position in range(32):
                value |= (2 + case.random.getrandbits(1)) << (2 * position)
            reject_words[(view, address)] = value
    case.random_tables(3, reject_words, bits=(0,))
    palette = [sm.color_of(case.random.randrange(100 * 32, 104 * 32), case.random.getrandbits(10)) for _ in range(64)]
    case.set_palette(palette)
    standard_setup(case, 31, {"WIN_MIN": 1800, "WIN_MAX": 2000, "NOMINAL": 1920, "RATIO": 0x2000,
                              "THRESHOLD": 1, "PULSE_LEN": 8})

    # fill the queue: grains in 8 lanes, seen again 1,920 ticks later
    case.mark(2)
    case.frame(1)
    timeline = Timeline(case, 160, 2048)
    rows = sm.QUEUE_DEPTH // 8
    for row in range(rows):
        for lane in range(8):
            x_start = 128 * lane + 10 + 3 * row
            rejects = 1 + case.random.randrange(12)
            timeline.runs(320 * row + 320, 0, [(x_start, x_start + 30, rejects)])
            timeline.runs(320 * row + 320 + 1920, 1, [(x_start + 2, x_start + 28, 0)])
    timeline.emit()
    case.frame(0)
    case.idle()
    case.read("QUEUE_LEVEL", sm.QUEUE_DEPTH)
    case.read("SIGHT_LEVEL", 0)

    # full lines of reject pixels while the queue stays full
    case.mark(3)
    case.frame(1)
    case.op(OP_RATE, 0)
    case.spend(2 * (24 * SPI_BIT_NS + SPI_FRAME_NS))
    start = case.tick() + 2
    for number in range(4):
        case.line([(0, 0, 2047, ("pattern", 0)), (1, 0, 2047, ("pattern", 7 * number + 3))], 4096,
                  at=start + 302 * number)
    case.frame(0)
    case.idle()
    case.op(OP_RATE, 1)
    case.spend(2 * (24 * SPI_BIT_NS + SPI_FRAME_NS))
    case.read("QUEUE_LEVEL", sm.QUEUE_DEPTH)
    case.op(OP_LATENCY)
    case.spend(24 * SPI_BIT_NS + SPI_FRAME_NS)

    case.mark(4)
    finish(case, drain_to=320 * rows + 320 + 1920 + 3840 + 8 + 40)
    return case


def shape_rows(case, rows, total=None, most=3):
    """Rows of (x_start, x_end) with random reject counts, or with total rejects spread over them."""
    if total is None:
        return [[(a, b, case.random.randrange(most + 1)) for a, b in row] for row in rows]
    spans = [(number, a, b) for number, row in enumerate(rows) for a, b in row]
    counts = [0] * len(spans)
    for _ in range(total):
        choice = case.random.choice([index for index, (_, a, b) in enumerate(spans) if counts[index] <= b - a])
        counts[choice] += 1
    result = [[] for _ in rows]
    for (number, a, b), count in zip(spans, counts):
        result[number].append((a, b, count))
    return result


U_SHAPE = [[(31, 38), (89, 96)]] * 3 + [[(31, 96)]]
V_SHAPE = [[(128 + 4 * k, 133 + 4 * k), (186 - 4 * k, 191 - 4 * k)] for k in range(6)] + [[(152, 167)]]
W_SHAPE = [[(a + 10, b + 10) for a, b in row] for row in [
    [(192, 197), (236, 243), (282, 287)],
    [(196, 201), (232, 237), (242, 247), (278, 283)],
    [(200, 205), (228, 233), (246, 251), (274, 279)],
    [(204, 209), (224, 229), (250, 255), (270, 275)],
    [(208, 213), (220, 225), (254, 259), (266, 271)],
    [(212, 221), (258, 267)],
]]
# a bar left of the W absorbs it one line after its two merges, so both merge entries are rewritten
W_SHAPE = [[(194, 197)] + row for row in W_SHAPE] + [[(194, 229), (270, 275)]]
INVERTED_V = [[(348, 355)]] + [[(348 - 4 * k, 353 - 4 * k), (350 + 4 * k, 355 + 4 * k)] for k in range(1, 8)]
RING = [[(420, 440)], [(414, 423), (437, 446)], [(410, 417), (443, 450)], [(414, 423), (437, 446)], [(420, 440)]]
M_SHAPE = [[(456, 506)]] + [[(456, 461), (478, 483), (501, 506)]] * 3 + [[(456, 506)]]
ARCHES = [
    [(0, 129)],
    [(0, 9), (120, 129)],
    [(0, 9), (40, 109), (120, 129)],
    [(0, 9), (40, 49), (100, 109), (120, 129)],
    [(0, 9), (40, 49), (100, 129)],
    [(0, 9), (40, 49), (100, 129)],
    [(0, 9), (40, 129)],
]
# two runs of O to the left of the merge of O into I; one line later Z absorbs I before the second is read
CHAIN = [
    [(0, 5), (20, 149)],
    [(0, 5), (20, 29), (40, 49), (140, 149)],
    [(0, 5), (20, 29), (40, 49), (60, 129), (140, 149)],
    [(0, 5), (20, 29), (40, 49), (60, 69), (120, 129), (140, 149)],
    [(0, 5), (20, 29), (40, 49), (60, 69), (120, 149)],
    [(0, 29), (40, 49), (60, 69), (120, 149)],
]
# the ring's head is moved to this slot first, so a full ring spans the wrap of its pointers
RING_HEAD = 12
SMALL_U = [[(0, 2), (6, 8)], [(0, 8)]]
# a tooth comb joined by one run, the join continued for two more lines
RING_COMB = [
    [(200 + 2 * i, 200 + 2 * i) for i in range(20)],
    [(200, 238)],
    [(200, 238)],
]
# one run splits into two of the same object, which the next line passes without extending
SPLIT = [[(300, 320)], [(300, 306), (314, 320)], [(340, 350)], [(340, 350)]]
COMB = [
    [(160 + 2 * i, 160 + 2 * i) for i in range(34)],
    [(160, 200)] + [(160 + 2 * i, 160 + 2 * i) for i in range(21, 42)],
    [(160, 200), (202, 242)],
]
# I is a cup around three small objects. Its left arm merges into O, and its right arm is read
# after the walk has extended the three, so the arm is renamed through the merge table while
# another object is in the work tag.
CUP = [
    [(0, 20), (30, 65)],
    [(0, 20), (30, 35), (60, 65)],
    [(0, 20), (30, 35), (42, 44), (48, 50), (54, 56), (60, 65)],
    [(15, 35), (42, 44), (48, 50), (54, 56), (60, 65)],
]
CUP_SLOT = 10


def linker():
    case = Case("linker", seed=22)
    case.random_tables(bits=(1,))
    standard_setup(case, 31, {"WIN_MIN": 900, "WIN_MAX": 1000, "NOMINAL": 960, "THRESHOLD": 40,
                              "PULSE_LEN": 6, "AGE_LIMIT": 2000})
    period, later_view = 80, 960

    # dense line, a last run that merges 255 objects, dense line
    case.mark(2)
    case.frame(1)
    timeline = Timeline(case, period, 1024)
    dense = [(2 * i, 2 * i, 1) for i in range(256)]
    # The merge table leaves most of the dense line's objects apart, all with one line time. With no x
    # tolerance, view B runs on odd x meet only the merged object, so no tie for the best match arises.
    timeline.runs(80, 0, dense)
    timeline.runs(160, 0, [(0, 0, 1), (2, 511, 40)])
    timeline.runs(240, 0, dense)
    timeline.runs(80 + later_view, 1, [(x, x, 1) for x in (101, 163, 165, 301)])
    timeline.emit()
    case.frame(0)
    case.idle()
    case.check()

    # U, V, W, inverted V; then nested arches and merges pending over two lines
    case.mark(3)
    start = 2400
    case.wait_tick(start - 40)
    case.check(["SIGHT_LEVEL", "SIGHTINGS_AGED"])
    case.frame(1)
    timeline = Timeline(case, period, 1024)
    # U just under the threshold and V on it
    for rows, view_a, view_b in ((U_SHAPE, 20, 19), (V_SHAPE, 20, 20), (W_SHAPE, None, None), (INVERTED_V, None, None),
                                 (RING, 25, 25), (M_SHAPE, 15, 15)):
        timeline.shape(start, 0, shape_rows(case, rows, view_a))
        timeline.shape(start + later_view, 1, shape_rows(case, rows, view_b))
    timeline.shape(start + 12 * period, 0, shape_rows(case, ARCHES, 30))
    timeline.shape(start + 12 * period + later_view, 1, shape_rows(case, ARCHES, 30))
    timeline.shape(start + 12 * period, 0, shape_rows(case, COMB, most=5))
    # The comb stays in view A: with its merges dropped, its pieces share one line time and would tie in view B.
    timeline.shape(start + 24 * period, 0, shape_rows(case, CHAIN, 30))
    timeline.shape(start + 24 * period + later_view, 1, shape_rows(case, CHAIN, 30))
    timeline.emit()
    case.frame(0)
    case.idle()
    case.check()
    case.wait_tick(start + 24 * period + 2 * later_view + 8 * period)
    case.check()
    case.valves_check()

    # 256 view A closes at the end of an empty line, a few of view B, and a dense line right after
    case.mark(5)
    case.frame(1)
    start = math.ceil(case.now / 80) * 80 + 80
    timeline = Timeline(case, 80, 1024)
    timeline.runs(start, 0, dense)
    timeline.runs(start, 1, [(20 * i, 20 * i + 3, 1) for i in range(16)])
    timeline.runs(start + 160, 0, [(2 * i + 1, 2 * i + 1, 0) for i in range(256)])
    timeline.emit()
    case.frame(0)
    case.idle()
    case.check()

    # runs past 256 in a line, pixels past the 4,096th
    case.mark(4)
    case.frame(1)
    timeline = Timeline(case, 320, 1200)
    timeline.runs(case.tick() // 320 * 320 + 320, 1, [(2 * i, 2 * i, 1) for i in range(300)])
    timeline.emit()
    tail = [(view, 2048, 2099, case.color(view, 3)) for view in (0, 1)]
    case.line([(0, 100, 110, case.color(0, 2))] + tail, 4200)
    case.line([], 1200)
    case.idle()

    # the merge table fills across the wrap of its ring and stays full for a line and a half
    case.mark(6)
    for name, value in (("AGE_LIMIT", 400), ("WIN_MIN", 100), ("WIN_MAX", 140), ("NOMINAL", 120)):
        case.write(name, value)
    start = math.ceil(case.now / 60) * 60 + 60
    timeline = Timeline(case, 60, 720)
    shifts = (RING_HEAD - case.chip.linkers[0].merges_made) % sm.MERGE_SLOTS
    for view, offset in ((0, 0), (1, 120)):
        for number in range(shifts):
            timeline.shape(start + offset, view, shape_rows(case, SMALL_U, 2), 4 + 12 * number)
        timeline.shape(start + offset + 120, view, shape_rows(case, SPLIT, 12))
    timeline.shape(start + 120, 0, shape_rows(case, RING_COMB, most=2))
    timeline.emit()

    # Many view B closes, then short empty lines that arrive while their walk runs. A full-length
    # empty line follows, so that the next runs come after the walk, and the last line closes at
    # the frame end.
    case.mark(7)
    dense = [(1, 2 * i, 2 * i, case.color(1, 1)) for i in range(250)]
    case.line(dense + [(1, 502, 510, case.color(1, 2))], 1024)
    case.line([(1, 504, 508, case.color(1, 3))], 1024)
    case.line([], 2)
    case.line([], 2)
    case.line([], 1024)
    case.line([(1, 10, 20, case.color(1, 1)), (1, 100, 110, case.color(1, 2)), (1, 500, 506, case.color(1, 1))], 1024)
    case.line([(1, 12, 22, case.color(1, 3)), (1, 300, 310, case.color(1, 1))], 1024)
    case.line([(1, 14, 24, case.color(1, 3))], 1024)
    case.frame(0)
    finish(case, start + 700)

    # Lines follow each other with cam_lval low for 2 periods, and no window matches, so every view A
    # close is stored until the store is full.
    case.mark(8)
    case.write("CONTROL", 0)
    case.write("PRESCALE", 999)
    for name, value in {"WIN_MIN": 1, "WIN_MAX": 0, "AGE_LIMIT": 0xFFFF}.items():
        case.write(name, value)
    case.write("CONTROL", 3)
    case.sync()

    # Three empty lines after a line of closes, then a line of 256 objects. A short line closes 156
    # of them at its end, and two empty lines and a full line follow.
    case.frame(1)
    case.line(dots(case, range(0, 32, 2)), 4096)
    for _ in range(3):
        case.line([], 2, gap=2)
    case.line(dots(case, range(0, 512, 2)), 4096, gap=2)
    case.line(dots(case, range(1, 200, 2)), 3709, gap=2)
    for _ in range(2):
        case.line([], 2, gap=2)
    case.line(dots(case, range(0, 8 * 171, 8)), 4096, gap=2)
    case.frame(0)
    case.idle()
    case.check(LINKED)

    # Full lines only: one run continues the first object of the line before, whose other objects
    # all close at the end of the line while the next full line is written.
    case.mark(9)
    case.frame(1)
    case.line(dots(case, range(0, 1024, 4)), 4096)
    case.line(dots(case, [0]), 4096, gap=2)
    case.line(dots(case, range(1, 512, 2)), 4096, gap=2)
    case.line(dots(case, range(0, 512, 2)), 4096, gap=2)
    case.frame(0)
    case.idle()
    case.check(LINKED)

    # the cup's merge in slot 10 of both rings
    case.mark(10)
    case.wait_tick(max(case.tick(), case.chip.closes_until + 4))
    case.write("CONTROL", 0)
    case.write("PRESCALE", 31)
    # The cup is four lines tall, so RATIO 0x3000 is needed to place its event after its own close.
    for name, value in (("WIN_MIN", 100), ("WIN_MAX", 140), ("NOMINAL", 120), ("AGE_LIMIT", 800), ("THRESHOLD", 10),
                        ("RATIO", 0x3000)):
        case.write(name, value)
    case.write("CONTROL", 3)
    case.sync()
    case.frame(1)
    start = math.ceil(case.now / 60) * 60 + 60
    timeline = Timeline(case, 60, 720)
    # Only the last run of the right arm has rejects. O reaches THRESHOLD only when that run is
    # counted in it in both views, and no other object of the cup is rejected.
    cup = [[(a, b, 0) for a, b in row] for row in CUP]
    cup[-1][-1] = (60, 65, 6)
    for view, offset in ((0, 0), (1, 120)):
        shifts = (CUP_SLOT - case.chip.linkers[view].merges_made) % sm.MERGE_SLOTS
        for number in range(shifts):
            timeline.shape(start + offset, view, shape_rows(case, SMALL_U, 2), 4 + 12 * number)
        timeline.shape(start + offset + 60, view, cup, 192)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.wait_tick(start + 1000)
    case.check()
    case.valves_check()
    return case


LINKED = ["OBJECTS_A", "OBJECTS_B", "RUNS_DROPPED_A", "RUNS_DROPPED_B", "SIGHTINGS_DROPPED", "UNMATCHED_B", "PAIRED",
          "SIGHT_LEVEL"]


def dots(case, positions):
    """One-pixel runs of the good class at the same x in both views."""
    return [(view, x, x, case.color(view, 1)) for x in positions for view in (0, 1)]


def tall(timeline, tick, view, x_start, x_end, lines, rejects):
    per_line = [rejects // lines + (number < rejects % lines) for number in range(lines)]
    for number in range(lines):
        timeline.runs(tick + number * timeline.period, view, [(x_start, x_end, per_line[number])])


def pairing():
    case = Case("pairing", seed=33)
    case.random_tables(bits=(2,))
    standard_setup(case, 23, {"WIN_MIN": 1500, "WIN_MAX": 2500, "NOMINAL": 2000, "THRESHOLD": 8, "PULSE_LEN": 8})

    # one lane, an object every 400 ticks; the first two touch in view B
    case.mark(2)
    case.frame(1)
    timeline = Timeline(case, 40, 256)
    for number, rejects in enumerate((3, 6, 0, 10, 1, 9, 12)):
        tall(timeline, 400 * number + 40, 0, 34, 60, 2, rejects)
        if number >= 2:
            tall(timeline, 400 * number + 2040, 1, 33, 61, 2, 0)
    tall(timeline, 2040, 1, 33, 61, 11, 0)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.wait_tick(6600)
    case.check()
    case.valves_check()

    # two grains 1 ms apart, 10.5 ms between views, window 9 to 11 ms (1 ms is 80 ticks)
    case.mark(3)
    for name, value in (("WIN_MIN", 720), ("WIN_MAX", 880), ("NOMINAL", 840)):
        case.write(name, value)
    case.frame(1)
    start = math.ceil(case.now / 40) * 40 + 40
    timeline = Timeline(case, 40, 256)
    tall(timeline, start, 0, 100, 120, 1, 0)
    tall(timeline, start + 80, 0, 100, 120, 1, 10)
    tall(timeline, start + 840, 1, 98, 122, 1, 0)
    tall(timeline, start + 920, 1, 98, 122, 1, 0)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.wait_tick(start + 1900)
    case.check()
    case.valves_check()
    case.write("PRESCALE", 31)
    case.write("PULSE_LEN", 6)
    case.sync()

    # a tie on the distance to nominal, x tolerance at both edges, R over 255
    case.mark(4)
    for name, value in (("WIN_MIN", 900), ("WIN_MAX", 1300), ("NOMINAL", 1120), ("THRESHOLD", 300),
                        ("X_TOL", 2), ("AGE_LIMIT", 1500)):
        case.write(name, value)
    case.frame(1)
    start = math.ceil(case.now / 80) * 80 + 80
    timeline = Timeline(case, 80, 1024)
    tall(timeline, start, 0, 160, 199, 7, 280)
    tall(timeline, start + 160, 0, 210, 249, 7, 280)
    tall(timeline, start + 1200, 1, 160, 259, 1, 60)
    for a_start, b_start, b_end in ((300, 322, 340), (350, 371, 390), (420, 400, 417), (460, 442, 458)):
        tall(timeline, start, 0, a_start, a_start + 19, 13, 260)
        tall(timeline, start + 1120, 1, b_start, b_end, 3, 57)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.wait_tick(start + 2600)
    case.check()
    case.valves_check()

    # a sighting that ages before its view B object, and a view B object with no sighting
    case.mark(5)
    case.write("AGE_LIMIT", 600)
    case.frame(1)
    start = math.ceil(case.now / 80) * 80 + 80
    timeline = Timeline(case, 80, 1024)
    tall(timeline, start, 0, 160, 179, 2, 300)
    tall(timeline, start + 1040, 1, 160, 179, 2, 60)
    tall(timeline, start + 1040, 1, 300, 319, 2, 60)
    timeline.emit()
    case.frame(0)
    finish(case, start + 1400)
    return case


def queue():
    case = Case("queue", seed=44)
    case.random_tables(bits=(3,))
    case.ready()

    # Removals in consecutive cycles meet a burst of eight inserts, and the queue never overflows.
    # PRESCALE 0 makes a tick one core cycle, and RATIO 2.0 puts the removals into the burst.
    case.mark(1)
    for name, value in {"WIN_MIN": 1000, "WIN_MAX": 5100, "NOMINAL": 3000, "RATIO": 0x2000, "THRESHOLD": 1,
                        "PULSE_LEN": 160}.items():
        case.write(name, value)
    case.write("CONTROL", 1)
    case.sync()
    case.frame(1)
    start = case.tick() + 20
    removal = start + 15000
    burst = removal - BURST_LEAD
    due = [(32 * lane + 4, 32 * lane + 12) for lane in range(sm.QUEUE_DEPTH - 8)]
    inserts = [(32 * lane + 18, 32 * lane + 26) for lane in range(8)]
    case.line([segment for a, b in due for segment in reject_run(case, 0, a, b, 2)], 2048, at=start)
    case.line([], 2)
    case.line([(1, a - 2, b + 2, case.color(1, 1)) for a, b in due], 2048, at=start + 5000)
    case.line([], 2)
    case.line([segment for a, b in inserts for segment in reject_run(case, 0, a, b, 1)], 512, at=burst - 1730)
    case.line([], 2)
    case.line([(1, a, b, case.color(1, 1)) for a, b in inserts], 512, at=burst)
    case.line([], 2)
    case.frame(0)
    case.idle()
    case.wait_tick(removal + 2600)
    case.check()
    case.valves_check()

    # COUNT_CLEAR during a line of background
    case.mark(2)
    case.frame(1)
    case.line([], 2560)
    case.clears_during_line(5)
    case.frame(0)
    case.idle()
    case.write("CONTROL", 3)
    case.check(["PIXELS_LO", "PIXELS_HI", "OBJECTS_A"])

    # Sorting stops while the closes of a line insert events into a full queue: every event made
    # before the stop is queued or dropped, except at most one that the clear meets on its way.
    case.mark(3)
    case.write("RATIO", 0x8000)
    case.frame(1)
    grains = [(16 * number + 2, 16 * number + 8) for number in range(sm.QUEUE_DEPTH)]
    more = [(16 * number + 10, 16 * number + 14) for number in range(8)]
    case.line([segment for a, b in grains for segment in reject_run(case, 0, a, b, 1)], 1024)
    case.line([], 2)
    case.line([(1, a, b, case.color(1, 1)) for a, b in grains], 1024)
    case.line([], 2)
    case.line([segment for a, b in more for segment in reject_run(case, 0, a, b, 1)], 640)
    case.line([], 2)
    case.line([(1, a, b, case.color(1, 1)) for a, b in more], 256)
    case.stop_in_burst(STOP_DELAY_NS)
    case.frame(0)
    case.idle()
    case.check(["QUEUE_LEVEL", "SIGHT_LEVEL", "EVENTS_FIRED"])
    case.write("CONTROL", 3)

    # TIME[15:0] wraps while an object wider than 16 valves passes. Sorting stops in its pulse,
    # with one event queued and one sighting stored: every valve turns off at once, the event never
    # fires, and the view B object of the sighting finds the store empty.
    case.mark(4)
    case.write("RATIO", 0x1000)
    case.op(OP_WAITLO, 0x10000 - 1220)
    case.write("PRESCALE", 32)
    for name, value in {"WIN_MIN": 900, "WIN_MAX": 2500, "NOMINAL": 1500, "THRESHOLD": 1, "PULSE_LEN": 200}.items():
        case.write(name, value)
    case.sync()
    case.frame(1)
    timeline = Timeline(case, 240, 3328)
    tall(timeline, 240, 0, 100, 1455, 6, 20)
    tall(timeline, 240 + 1680, 1, 96, 1459, 1, 0)
    timeline.runs(480, 0, [(1500, 1650, 2)])
    timeline.runs(2160, 1, [(1500, 1650, 0)])
    timeline.runs(1440, 0, [(1472, 1490, 2)])
    timeline.emit()
    case.frame(0)
    case.idle()
    case.check()
    case.wait_tick(240 + 2 * 1680 + 60)
    case.write_in_frame("CONTROL", 0)
    case.check(["QUEUE_LEVEL", "SIGHT_LEVEL", "STATUS"])
    case.write("CONTROL", 1)
    case.frame(1)
    case.line([(1, 1470, 1492, case.color(1, 1))], 3328)
    case.line([], 2)
    case.frame(0)
    case.idle()
    case.wait_tick(2160 + 1680 + 260)
    case.check()
    case.valves_check()
    case.write("CONTROL", 3)
    case.write("RATIO", 0x2000)
    case.write("PULSE_LEN", 6)
    case.sync()

    # a full queue of events, one a valve, in groups of eight equal times; then four more
    case.mark(5)
    case.frame(1)
    timeline = Timeline(case, 240, 64 * (sm.QUEUE_DEPTH + 4))
    lanes = list(range(sm.QUEUE_DEPTH))
    case.random.shuffle(lanes)
    for number, lane in enumerate(lanes):
        tall(timeline, 240 + 240 * (number // 8), 0, 32 * lane + 8, 32 * lane + 23, 1, 2)
        tall(timeline, 2400, 1, 32 * lane + 10, 32 * lane + 21, 1, 0)
        # decoys one pixel clear of the sighting on either side must not match
        timeline.runs(2160, 1, [(32 * lane + 3, 32 * lane + 6, 0), (32 * lane + 24, 32 * lane + 26, 0)])
    # earlier than the latest, equal to a middle group, later than all, equal to the latest
    extra = sm.QUEUE_DEPTH
    for lane, t_a, t_b in ((extra + 1, 2640, 3600), (extra + 3, 2880, 3840), (extra, 2640, 4560), (extra + 2, 3120, 4320)):
        tall(timeline, t_a, 0, 32 * lane + 8, 32 * lane + 23, 1, 2)
        tall(timeline, t_b, 1, 32 * lane + 10, 32 * lane + 21, 1, 0)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.check(["QUEUE_LEVEL", "EVENTS_DROPPED", "REJECTED", "EVENTS_FIRED"])
    case.wait_tick(max(event.time for event in case.chip.queue) + 60)
    case.check()
    case.valves_check()

    case.op(OP_LATENCY)

    # Sorting stops in the cycle in which the third event of a burst is on its way into the queue.
    # With the queue empty, a search over the stop cycle finds the first stop after which REJECTED
    # shows that event. With the queue full, the first two events of the burst are then turned
    # away and counted, and the third is lost to the clear, which EVENTS_DROPPED must not count.
    case.mark(6)
    for name, value in {"PRESCALE": 0, "WIN_MIN": 800, "WIN_MAX": 1000, "NOMINAL": 900, "RATIO": 0x8000}.items():
        case.write(name, value)
    case.write("CONTROL", 3)
    case.sync()
    case.frame(1)
    for search in range(STOP_SEARCH_ROUNDS + 1):
        final = search == STOP_SEARCH_ROUNDS
        if final:
            start = case.line(grain_row(case, 0, sm.QUEUE_DEPTH), 128)
            case.line(grain_row(case, 1, sm.QUEUE_DEPTH), 128, at=start + 900)
        start = case.line(grain_row(case, 0, 6), 24)
        case.line(grain_row(case, 1, 6), 24, at=start + 900)
        case.stop_on_cycle(final, 3, start + 1350)
    case.frame(0)
    case.idle()
    case.check(["QUEUE_LEVEL", "SIGHT_LEVEL", "OBJECTS_B", "UNMATCHED_B"])
    return case


def grain_row(case, view, count):
    """One-pixel grains on every second x; those of view A carry a reject pixel."""
    return [(view, 2 * number, 2 * number, case.color(view, 2 if view == 0 else 1)) for number in range(count)]


def spi():
    case = Case("spi", seed=55)
    case.mark(1)
    case.ready()

    # reset values
    for name in sm.REGISTERS:
        case.read(name)
    case.read("STATUS", 0x0001, 0xFFFF)
    for address in (0x22, 0x23, 0x40, 0x7F):
        case.read_raw(address, 0)

    # read and write
    case.mark(2)
    for name in sm.WRITABLE:
        if name in ("CONTROL", "PRESCALE"):
            continue
        for pattern in (0xFFFF, 0x0000, 0xA5A5, 0x5A5A):
            case.write(name, pattern)
            case.read(name)
        case.write(name, sm.WRITABLE[name][1])
        case.read(name)
    case.write("CONTROL", 0xFFFD)
    case.read("CONTROL", 0x0001)
    case.read("STATUS", 0x0005, 0xFF0F)
    case.write("CONTROL", 0x0000)
    case.read("CONTROL", 0x0000)
    for name in ("ID", "CONFIG", "STATUS", "TIME_HI", "OBJECTS_A", "EVENTS_FIRED", "PIXELS_HI", "QUEUE_LEVEL", "SIGHT_LEVEL"):
        case.write_raw(sm.REGISTERS[name], 0x1234)
        case.read(name)
    case.write_raw(0x7F, 0xFFFF)
    case.read_raw(0x7F, 0)
    case.write_words("X_TOL", [0x0123, 0x0456])
    case.read("X_TOL")
    case.op(OP_WRCUT, sm.REGISTERS["X_TOL"] << 48 | 9 << 32 | 0x07FF)
    case.read("X_TOL", 0x0456)
    case.write("X_TOL", 0)

    # TIME, its latch and its rate
    case.mark(3)
    case.op(OP_TIMECHK, 0)
    case.op(OP_TIMECHK, 70000 << 16 | 1)
    case.write("PRESCALE", 9)
    case.op(OP_TIMECHK, 0)
    case.op(OP_TIMECHK, 3000 << 16 | 1)

    # CT_ADDR wraps, keeps its view bit, and restarts the four parts when written
    case.mark(4)
    words = case.random_tables(5, bits=(4, 7, 8))
    for view in (0, 1):
        case.write("CT_ADDR", view << 9 | 511)
        case.write_words("CT_DATA", [0, 0, 0, 0])
        case.read("CT_ADDR")
    word = sorted(address for view, address in words if view == 1 and address)[0]
    value = words[(1, word)]
    case.write("CT_ADDR", 1 << 9 | word)
    case.write_words("CT_DATA", [0xFFFF, 0xFFFF])
    case.write("CT_ADDR", 1 << 9 | word)
    case.write_words("CT_DATA", [(value >> shift) & 0xFFFF for shift in (48, 32, 16, 0)])
    case.read("CT_ADDR")

    # traffic, then COUNT_CLEAR
    case.mark(5)
    case.write("PRESCALE", 31)
    for name, value in (("WIN_MIN", 300), ("WIN_MAX", 700), ("NOMINAL", 500), ("THRESHOLD", 1), ("PULSE_LEN", 6)):
        case.write(name, value)
    case.write("CONTROL", 1)
    case.sync()
    case.frame(1)
    timeline = Timeline(case, 40, 1024)
    for lane in range(8):
        tall(timeline, 40, 0, 64 * lane + 4, 64 * lane + 40, 2, lane)
        tall(timeline, 520, 1, 64 * lane + 6, 64 * lane + 38, 2, 0)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.check()
    case.wait_tick(1200)
    case.check()
    case.valves_check()
    case.write("CONTROL", 0x0003)
    case.read("CONTROL", 0x0001)
    case.read("STATUS", 0x0005, 0xFFFF)
    case.check()

    # a color table word changes in the middle of a line, and others are rewritten while pixels flow
    case.mark(6)
    view_a_word = sorted(address for view, address in words if view == 0 and address)[0]
    old = words[(0, view_a_word)]
    field = next(position for position in range(32) if (old >> (2 * position)) & 3 >= 2)
    color = sm.color_of(view_a_word << 5 | field, 0x155)
    new = old & ~(3 << (2 * field))
    other = case.color(1, 2)
    case.frame(1)
    start = case.tick() + 4
    segments = [(0, 100, 109, color), (0, 1900, 1909, color), (0, 500, 520, case.color(0, 3)),
                (1, 300, 309, other), (1, 1700, 1709, other)]
    case.table_during_line(0, view_a_word, new, 2000)
    case.line(segments, 4096, at=start)
    case.line([], 4096)
    case.line(segments, 4096)
    busy_word = sorted(address for view, address in words if view == 1)[0]
    for _ in range(4):
        case.write("CT_ADDR", 1 << 9 | busy_word)
        case.write_words("CT_DATA", [(words[(1, busy_word)] >> shift) & 0xFFFF for shift in (48, 32, 16, 0)])
    case.line([], 4096)
    case.frame(0)
    case.idle()
    case.check()
    case.op(OP_LATENCY)
    case.valves_check()
    return case


PAIR_SETTINGS = {"WIN_MIN": 150, "WIN_MAX": 350, "NOMINAL": 240, "THRESHOLD": 4, "PULSE_LEN": 6}


def grain_traffic(case, lanes=6):
    """A short frame of grains seen in both views, half of them rejects; checked and drained."""
    case.frame(1)
    start = case.tick() + 40
    start += -start % 40
    timeline = Timeline(case, 40, 1024)
    for lane in range(lanes):
        tall(timeline, start, 0, 80 * lane + 4, 80 * lane + 40, 2, 2 * lane)
        tall(timeline, start + 240, 1, 80 * lane + 6, 80 * lane + 60, 2, lane % 3)
    timeline.emit()
    case.frame(0)
    case.idle()
    case.wait_tick(start + 600)
    case.check()
    case.valves_check()


def configure(case, sort=True):
    case.ready()
    case.write("PRESCALE", 31)
    for name, value in PAIR_SETTINGS.items():
        case.write(name, value)
    if sort:
        case.write("CONTROL", 1)
    case.sync()


def bist():
    case = Case("bist", seed=66)
    case.mark(1)
    case.ready()
    case.hook(HOOK_TAP_BASICS)
    tables = case.random_tables(bits=(5,))
    configure(case)
    grain_traffic(case)

    # refused while sorting: no run, tables intact
    case.mark(2)
    case.hook(HOOK_BIST_REFUSED, 0)
    case.read("STATUS")
    case.write("CONTROL", 3)
    case.sync()
    grain_traffic(case)

    # refused while a line is active
    case.mark(3)
    case.frame(1)
    case.line([], 4096)
    case.chip.write("CONTROL", 0, case.tick())
    case.hook(HOOK_BIST_LINE_ACTIVE, 0)
    case.frame(0)
    case.idle()
    case.read("CONTROL")

    # refused when the request is pending across rst_n; tables survive the reset
    case.mark(4)
    case.reset(HOOK_BIST_PENDING_RESET)
    configure(case)
    grain_traffic(case)

    # accepted; READY stays 0 until rst_n, and a further request is refused
    case.mark(5)
    case.write("CONTROL", 0)
    case.idle()
    case.hook(HOOK_BIST_RUN, 3)
    case.chip.bist_done()
    case.read("STATUS")
    lost = sorted(address for view, address in tables if view == 0 and address)[0]
    case.write("CT_ADDR", lost)
    case.write_words("CT_DATA", [0xFFFF] * 4)
    case.write("CONTROL", 1)
    case.read("STATUS")
    case.read("PIXELS_LO")
    case.frame(1)
    case.line([], 512)
    case.line([], 512)
    case.frame(0)
    case.idle()
    case.read("PIXELS_LO")
    case.read("STATUS")
    case.hook(HOOK_BIST_REFUSED, 1)
    case.read("STATUS")

    # rst_n brings READY back; the tables are loaded again
    case.mark(6)
    case.reset()
    case.ready()
    case.load_tables({key: value for key, value in tables.items() if key != (0, lost)})
    for kind in (1, 2, 3):
        case.colors[0][kind] = [index for index in case.colors[0][kind] if index >> 5 != lost]
    configure(case)
    grain_traffic(case)

    # the word written after the run was discarded, so it still holds the zeros of the March
    case.mark(7)
    case.frame(1)
    case.line([(0, 100, 120, sm.color_of(lost << 5 | 7)), (1, 100, 120, case.color(1, 3))], 512)
    case.line([], 512)
    case.frame(0)
    case.idle()
    case.check()
    case.op(OP_LATENCY)

    bist_open_objects(case, 8)
    return case


def bist_fault():
    case = Case("bist_fault", seed=77)
    case.mark(1)
    case.ready()
    case.hook(HOOK_BIST_RUN, 0)
    case.chip.bist_done()
    case.read("STATUS")
    return case


def resets():
    case = Case("resets", seed=88)
    case.random_tables(bits=(6,))
    configure(case)

    # rst_n alone in the middle of a line, with events queued; nothing fires afterwards
    case.mark(2)
    case.write("RATIO", 0x4000)
    case.frame(1)
    start = case.tick() + 40
    start += -start % 40
    timeline = Timeline(case, 40, 1024)
    for lane in range(4):
        tall(timeline, start, 0, 80 * lane + 4, 80 * lane + 40, 2, 8)
        tall(timeline, start + 240, 1, 80 * lane + 6, 80 * lane + 60, 2, 0)
    timeline.emit()
    case.idle()
    case.read("QUEUE_LEVEL", 4)
    case.line([(0, 100, 140, case.color(0, 2))], 4096)
    case.reset()
    case.valves_check()
    case.ready()
    for name in ("CONTROL", "PRESCALE", "RATIO", "AGE_LIMIT", "QUEUE_LEVEL", "SIGHT_LEVEL", "OBJECTS_A", "PIXELS_LO"):
        case.read(name)
    configure(case)
    grain_traffic(case)

    # SPI during reset is ignored; first accesses right after the release
    case.mark(3)
    case.reset(HOOK_RESET_SPI)
    case.ready()
    case.read("PRESCALE")
    case.reset(HOOK_RESET_FIRST_ACCESS)
    case.ready()
    case.read("PIXELS_LO")
    case.read("CONTROL")

    # rst_n at several points of the camera FIFO transfer, then traffic without a table load
    for number, offset in enumerate((0, 5, 10, 15)):
        case.mark(10 + number)
        configure(case)
        case.frame(1)
        case.line([(0, 50, 90, case.color(0, 3)), (1, 50, 90, case.color(1, 2))], 4096)
        case.reset(HOOK_RESET_MIDLINE, offset << 16 | 100)
        configure(case)
        grain_traffic(case, 3)

    # both resets together
    case.mark(4)
    case.reset(HOOK_BOTH_RESETS)
    configure(case)
    grain_traffic(case)
    case.op(OP_LATENCY)

    # A transaction whose spi_cs_n fell during rst_n is ignored as a whole. After the release the
    # first words would decode as a write of PRESCALE, and in the second form as a read of ID, which
    # the testbench sees on spi_miso.
    for number, words in enumerate(([0x84AB, 0xCD00, 0x1234], [0x0012, 0x3400])):
        case.mark(50 + number)
        case.reset(HOOK_SPI_RELEASE, len(words))
        case.words += [0x89] + words
        case.ready()
        for name in sm.REGISTERS if number == 0 else sm.WRITABLE:
            case.read(name)
        case.write("X_TOL", 0x0155)
        case.read("X_TOL")
        case.write("X_TOL", 0)
    return case


def resets_bist():
    case = Case("resets_bist", seed=99)
    case.mark(1)
    case.ready()
    tables = case.random_tables(2)

    # jtag_trst_n at several points after the Update-IR of MBIST_RUN
    for number, offset in enumerate((0, 40, 250)):
        case.mark(10 + number)
        case.hook(HOOK_TRST_HANDSHAKE, offset)
        case.reset()
        case.chip.tables.forget()
        case.ready()
        case.load_tables(tables)

    # rst_n at several core cycles after the Update-IR of MBIST_RUN
    for number, offset in enumerate((0, 2, 5, 14, 30)):
        case.mark(20 + number)
        case.reset(HOOK_RESET_HANDSHAKE, offset)
        case.chip.tables.forget()
        case.load_tables(tables)

    # the handshake still works, and the tables classify as before
    case.mark(2)
    case.reset()
    configure(case)
    case.hook(HOOK_BIST_REFUSED, 0)
    case.sync()
    grain_traffic(case)
    case.op(OP_LATENCY)

    # rst_n of 120 ns at several points of the March operations, then a whole run
    case.write("CONTROL", 0)
    case.idle()
    for number, offset in enumerate((400, 1000, 2600, 5200)):
        case.mark(30 + number)
        case.reset(HOOK_RESET_IN_BIST, offset)
        case.chip.tables.forget()
    case.mark(3)
    case.ready()
    case.hook(HOOK_BIST_RUN, 0)
    case.chip.bist_done()
    case.read("STATUS")
    return case


def gaps():
    case = Case("gaps", seed=111)
    case.random_tables(1)
    standard_setup(case, 31, {"THRESHOLD": 1})

    # The walk of the line after a dense view B line closes 250 objects. A two-pixel empty line
    # follows, and the runs of the next line arrive while that walk still runs.
    case.mark(2)
    case.frame(1)
    case.line([(1, 2 * i, 2 * i, case.color(1, 1)) for i in range(250)] + [(1, 502, 510, case.color(1, 2))], 1024)
    case.line([(1, 504, 508, case.color(1, 3))], 1024)
    case.line([], 2)
    case.line([(1, 10, 20, case.color(1, 1)), (1, 100, 110, case.color(1, 2)), (1, 300, 310, case.color(1, 1))], 1024)
    case.line([], 2)
    case.frame(0)
    case.idle()
    case.check()

    # Both views close 250 objects at an empty line that ends after the walk of the line before it,
    # and a dense line follows at once. A full store of sightings that no burst object matches makes
    # every view B close sweep all rows, longer than the 9.4 cycles between runs of the dense line.
    # The view A closes of the bursts find the store full and are dropped.
    case.mark(3)
    for name, value in {"WIN_MIN": 300, "WIN_MAX": 500, "NOMINAL": 400, "PULSE_LEN": 8}.items():
        case.write(name, value)
    case.frame(1)
    lanes = [(600 + 8 * number, 602 + 8 * number) for number in range(sm.QUEUE_DEPTH)]
    stored = case.line([segment for a, b in lanes for segment in reject_run(case, 0, a, b, 1)], 2048)
    case.line([], 2)

    # dense line and empty line, twice
    for offset in (0, 1):
        case.line([(view, 2 * i + offset, 2 * i + offset, case.color(view, 1)) for i in range(250) for view in (0, 1)],
                  1024)
        case.line([], 256)

    # view B objects for the stored sightings
    case.line([(1, a, b, case.color(1, 1)) for a, b in lanes], 2048, at=stored + 400)
    case.line([], 2)
    case.frame(0)
    finish(case, stored + 820)

    # Sorting is off for line 5 of ten. The object at x 200 to 210 closes at that line, and its
    # runs on lines 6 to 8 make a new object.
    case.mark(4)
    case.write("PRESCALE", 299)
    for name, value in {"WIN_MIN": 1, "WIN_MAX": 0}.items():
        case.write(name, value)
    case.write("CONTROL", 3)
    case.sync()
    spans = {1: [(100, 110)], 2: [(100, 110), (200, 210)], 3: [(100, 110), (200, 210)], 4: [(200, 210)],
             5: [(200, 210)], 6: [(200, 210)], 7: [(100, 110), (200, 210)], 8: [(100, 110), (200, 210)]}
    case.frame(1)
    for number in range(1, 11):
        segments = [(view, a, b, case.color(view, 1)) for a, b in spans.get(number, []) for view in (0, 1)]
        case.line(segments, 512, gap=None if number == 1 else 400)
        # Line 4 makes its one close at its run at x 200, so its walk is over when the line ends.
        if number == 4:
            case.wait_tick(math.ceil(case.cam_free))
            case.write("CONTROL", 0, walks_done=True)
        if number == 5:
            case.wait_tick(math.ceil(case.cam_free))
            case.write("CONTROL", 1)
    case.frame(0)
    case.idle()
    case.read("OBJECTS_A", 4)
    case.read("OBJECTS_B", 4)
    case.check(["RUNS_DROPPED_A", "RUNS_DROPPED_B", "MERGES_DROPPED_A", "MERGES_DROPPED_B"])

    # A full line after a full line, with a burst of view B closes that each match a sighting in
    # every row of the store and so run both sweeps. Each close retires its best match, and the
    # view A closes of the same walk refill the store, so the pairing is left open. The runs of
    # the line after next start at x 0, as early as a line allows.
    case.mark(5)
    case.chip.paired = False
    for name, value in {"X_TOL": 2047, "WIN_MIN": 0, "WIN_MAX": 0xFFFF, "NOMINAL": 0, "RATIO": 0, "PULSE_LEN": 1,
                        "AGE_LIMIT": 0xFFFF}.items():
        case.write(name, value)
    case.write("CONTROL", 0)
    case.write("CONTROL", 3)
    row_sightings(case)
    burst = [2047 - 2 * number for number in range(BURST_CLOSES)][::-1]
    case.frame(1)
    case.line(dots(case, burst), 4096)
    case.line(dots(case, [0]), 4096, gap=2)
    case.line(dots(case, range(0, 512, 2)), 4096, gap=2)
    case.frame(0)
    case.idle()
    case.check(["OBJECTS_A", "OBJECTS_B", "RUNS_DROPPED_A", "RUNS_DROPPED_B", "MERGES_DROPPED_A", "MERGES_DROPPED_B"])
    case.valves_check()
    return case


# Objects a view at the odd x up to 2047. The pairing takes two view A closes for each view B
# close, so view A refills the store for the first half of the burst and the stored sightings
# serve the rest. A longer burst starts earlier in the line and ends in cheap closes, and a
# shorter one ends before the walk falls behind the next line.
BURST_CLOSES = 62


def row_sightings(case):
    """A frame that leaves a full store of sightings, each with its own t_first.

    Sighting s goes to slot s. Every fourth slot holds one of the eight earliest, so view B
    closes that retire the latest sightings first leave sightings spread over the whole store
    until only those eight are left.
    """
    slots = sm.QUEUE_DEPTH
    order = [slot for slot in range(slots) if slot % 4 == 0] + [slot for slot in range(slots) if slot % 4]
    first_line = {slot: number for number, slot in enumerate(order)}
    colors = [case.color(0, 1) for _ in range(slots)]
    case.frame(1)
    for number in range(slots):
        case.line([(0, 2 * slot, 2 * slot, colors[slot]) for slot in range(slots) if first_line[slot] <= number], 128)
    case.line([], 128)
    case.frame(0)


def bist_open_objects(case, first_mark):
    """MBIST_RUN while objects of a frame are open: between two lines of the frame, and right after
    its end while the objects of its last line close. Both requests are refused, and a request
    after the frame, with nothing active, is accepted."""
    case.mark(first_mark)
    case.write("PRESCALE", 299)
    for name, value in {"X_TOL": 4, "WIN_MIN": 1, "WIN_MAX": 60, "NOMINAL": 20, "THRESHOLD": 1, "AGE_LIMIT": 200,
                        "PULSE_LEN": 6}.items():
        case.write(name, value)
    case.write("CONTROL", 3)
    case.sync()
    bars = [(10 * number + 2, 10 * number + 6) for number in range(20)]
    case.frame(1)
    for number in range(12):
        case.line([(view, a, b, case.color(view, 1)) for a, b in bars for view in (0, 1)], 512,
                  gap=None if number == 0 else 400)
        if number == 3:
            case.bist_between_lines(400, 560)
    case.frame(0)
    case.idle()
    case.bist_status(0b100)
    case.read("OBJECTS_A", 20)
    case.read("OBJECTS_B", 20)
    case.check(["RUNS_DROPPED_A", "RUNS_DROPPED_B", "MERGES_DROPPED_A", "MERGES_DROPPED_B"])

    # Sorting stops during the last line, so the 256 objects of each view close at the fall of
    # cam_fval, one every 2 core cycles or more. The model's frame end keeps objects open while
    # sorting is off, so they are closed here.
    case.mark(first_mark + 1)
    case.write("CONTROL", 1)
    case.frame(1)
    case.line(dots(case, range(0, 512, 2)), 1024)
    case.line(dots(case, range(0, 512, 2)), 1024)
    case.write("CONTROL", 0, walks_done=True)
    case.chip.discard(case.tick())
    case.frame(0)
    case.hook(HOOK_BIST_AFTER_FALL, 300)
    case.bist_status(0b100)
    case.idle()
    case.read("OBJECTS_A", 276)
    case.read("OBJECTS_B", 276)
    case.check(["RUNS_DROPPED_A", "RUNS_DROPPED_B", "MERGES_DROPPED_A", "MERGES_DROPPED_B"])

    case.mark(first_mark + 2)
    case.hook(HOOK_BIST_RUN, 0)
    case.chip.bist_done()
    case.read("STATUS")


def depth52():
    """The core at the deepest accepted queue; make bench-depth runs this case, which design.json
    does not list."""
    depth, sm.QUEUE_DEPTH = sm.QUEUE_DEPTH, DEEP_QUEUE
    try:
        case = Case("depth52", seed=122)
        case.random_tables(1)
        standard_setup(case, 999, {"X_TOL": 2047, "WIN_MIN": 0, "WIN_MAX": 0xFFFF, "NOMINAL": 0, "RATIO": 0,
                                   "THRESHOLD": 0, "PULSE_LEN": 1, "AGE_LIMIT": 0xFFFF})
        case.chip.paired = False

        # 49 sightings with their own t_first fill slots 0 to 48 of the 13 rows. cam_lval stays
        # low for 8 periods before line 1, so that no line of the frame reaches the core next to
        # a tick boundary.
        case.mark(2)
        case.frame(1)
        for number in range(DEEP_QUEUE - 3):
            case.line([(0, 3 * number, 3 * number, case.color(0, 1))], 4096,
                      gap=None if number == 0 else 8 if number == 1 else 2)
        case.frame(0)

        # View A objects at x = 1536 + 2k start on line 15 - (k mod 16) of the next frame, and
        # view B has one-pixel objects at the same x on line 15. Line 16 closes all 512, and the
        # two lines after it hold 256 runs a view each.
        case.frame(1)
        for number in range(16):
            view_a = [(0, 1536 + 2 * k, 1536 + 2 * k, case.color(0, 1)) for k in range(256) if number >= 15 - k % 16]
            view_b = [(1, 1536 + 2 * k, 1536 + 2 * k, case.color(1, 1)) for k in range(256)] if number == 15 else []
            case.line(sorted(view_a + view_b, key=lambda segment: (segment[1], segment[0])), 4096,
                      gap=None if number == 0 else 2)
        case.line(dots(case, [0]), 4096, gap=2)
        case.line(dots(case, range(1, 512, 2)), 4096, gap=2)
        case.line(dots(case, range(0, 512, 2)), 4096, gap=2)
        case.frame(0)
        case.idle()
        case.read("OBJECTS_A", 818)
        case.read("OBJECTS_B", 769)
        case.check(["RUNS_DROPPED_A", "RUNS_DROPPED_B", "MERGES_DROPPED_A", "MERGES_DROPPED_B"])
        case.op(OP_LATENCY)

        case.reset()
        case.ready()
        case.chip.paired = True
        bist_open_objects(case, 3)
    finally:
        sm.QUEUE_DEPTH = depth
    return case


CASE_LIST = [workload, linker, pairing, queue, spi, bist, bist_fault, resets, resets_bist, gaps, depth52]


def main():
    for make in CASE_LIST:
        case = make()
        case.save()
        counts = {name: case.chip.counters[name] for name in sm.COUNTERS}
        print(f"{case.name}: {len(case.words)} words, {len(case.valves)} valve pulses, {counts}")


if __name__ == "__main__":
    main()
