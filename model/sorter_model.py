from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
QUEUE_DEPTH = 32
MERGE_SLOTS = 16
MAX_RUNS = 256
RECORDS = 512
LINE_PIXELS = 4096
VIEW_PIXELS = 2048
CLK_NS = 8.51

REGISTERS = {
    "ID": 0x00, "CONFIG": 0x01, "CONTROL": 0x02, "STATUS": 0x03, "PRESCALE": 0x04,
    "TIME_LO": 0x05, "TIME_HI": 0x06, "CT_ADDR": 0x07, "CT_DATA": 0x08, "X_TOL": 0x09,
    "WIN_MIN": 0x0A, "WIN_MAX": 0x0B, "NOMINAL": 0x0C, "RATIO": 0x0D, "THRESHOLD": 0x0E,
    "PULSE_LEN": 0x0F, "AGE_LIMIT": 0x10, "OBJECTS_A": 0x11, "OBJECTS_B": 0x12,
    "RUNS_DROPPED_A": 0x13, "RUNS_DROPPED_B": 0x14, "MERGES_DROPPED_A": 0x15,
    "MERGES_DROPPED_B": 0x16, "SIGHTINGS_DROPPED": 0x17, "SIGHTINGS_AGED": 0x18,
    "UNMATCHED_B": 0x19, "PAIRED": 0x1A, "REJECTED": 0x1B, "EVENTS_DROPPED": 0x1C,
    "EVENTS_FIRED": 0x1D, "PIXELS_LO": 0x1E, "PIXELS_HI": 0x1F, "QUEUE_LEVEL": 0x20,
    "SIGHT_LEVEL": 0x21,
}

# read-back masks of the RW registers and their reset values
WRITABLE = {
    "CONTROL": (0x0001, 0x0000), "PRESCALE": (0xFFFF, 0x0000), "CT_ADDR": (0x03FF, 0x0000),
    "X_TOL": (0x07FF, 0x0000), "WIN_MIN": (0xFFFF, 0x0000), "WIN_MAX": (0xFFFF, 0x0000),
    "NOMINAL": (0xFFFF, 0x0000), "RATIO": (0xFFFF, 0x1000), "THRESHOLD": (0x01FF, 0x0001),
    "PULSE_LEN": (0xFFFF, 0x0000), "AGE_LIMIT": (0xFFFF, 0xFFFF),
}

COUNTERS = [
    "OBJECTS_A", "OBJECTS_B", "RUNS_DROPPED_A", "RUNS_DROPPED_B", "MERGES_DROPPED_A",
    "MERGES_DROPPED_B", "SIGHTINGS_DROPPED", "SIGHTINGS_AGED", "UNMATCHED_B", "PAIRED",
    "REJECTED", "EVENTS_DROPPED", "EVENTS_FIRED",
]

CHIP_ID = 0x5C01


class CaseError(Exception):
    """The case depends on timing or on a choice that the interface leaves open."""


def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value & 0x800000 else value


def later(a, b):
    return signed24(a - b) > 0


# CLASSIFICATION

def color_index(rgb):
    red, green, blue = (rgb >> 16) & 0xFF, (rgb >> 8) & 0xFF, rgb & 0xFF
    return ((red >> 3) << 9) | ((green >> 3) << 4) | (blue >> 4)


def color_of(index, low=0):
    """An RGB value with the given color index; low fills the bits that the index ignores."""
    red = ((index >> 9) & 0x1F) << 3 | (low & 0x7)
    green = ((index >> 4) & 0x1F) << 3 | ((low >> 3) & 0x7)
    blue = (index & 0xF) << 4 | ((low >> 6) & 0xF)
    return red << 16 | green << 8 | blue


class ColorTables:
    def __init__(self):
        self.words = [[None] * 512, [None] * 512]

    def write(self, view, word, value):
        self.words[view][word & 0x1FF] = value

    def forget(self):
        self.words = [[None] * 512, [None] * 512]

    def classify(self, view, rgb):
        index = color_index(rgb)
        word = self.words[view][index >> 5]
        if word is None:
            raise CaseError(f"view {'AB'[view]} reads color table word {index >> 5}, which was not loaded")
        return (word >> (2 * (index & 0x1F))) & 3


# RUNS

@dataclass
class Run:
    x_start: int
    x_end: int
    rejects: int
    label: int = -1


def find_runs(classes):
    runs, dropped, start, rejects = [], 0, None, 0
    for x, kind in enumerate(list(classes) + [0]):
        if kind:
            if start is None:
                start, rejects = x, 0
            rejects = min(255, rejects + (kind >= 2))
        elif start is not None:
            if len(runs) < MAX_RUNS:
                runs.append(Run(start, x - 1, rejects))
            else:
                dropped += 1
            start = None
    return runs, dropped


# LINKING

@dataclass
class Record:
    x_min: int
    x_max: int
    rejects: int
    t_first: int
    unpassed: int = 0
    current: int = 0


@dataclass
class Close:
    t_first: int
    t_last: int
    x_min: int
    x_max: int
    rejects: int


class Linker:
    def __init__(self):
        self.records = {}
        self.next_number = 0
        self.busy = 0
        self.prev = []
        self.prev_time = 0
        self.merges = {}            # absorbed number: [survivor, line of the merge]
        self.line_number = 0
        self.closed = 0
        self.runs_dropped = 0
        self.merges_dropped = 0
        self.merges_made = 0

    def resolve(self, number):
        return self.merges[number][0] if number in self.merges else number

    def walk(self, runs, now):
        """One line (or, with no runs, the end of a frame); returns the closes in walk order."""
        closes, kept, prev, index = [], [], self.prev, 0
        for record in self.records.values():
            record.unpassed, record.current = record.current, 0

        for run in runs:
            while index < len(prev) and prev[index].x_end < run.x_start:
                self.pass_run(prev[index], closes)
                index += 1
            survivor = None
            while index < len(prev) and prev[index].x_start <= run.x_end:
                number = self.resolve(prev[index].label)
                if survivor is None:
                    survivor = number
                    self.extend(number, run)
                elif number != survivor:
                    self.merge(number, survivor)
                if prev[index].x_end > run.x_end:
                    break
                self.pass_run(prev[index], closes)
                index += 1
            if survivor is None:
                survivor = self.open(run, now)
            if survivor is not None:
                run.label = survivor
                kept.append(run)
        for run in prev[index:]:
            self.pass_run(run, closes)

        expired = [number for number, (_, line) in self.merges.items() if line < self.line_number]
        for number in expired:
            del self.merges[number]
        self.busy -= len(expired)
        self.prev, self.prev_time = kept, now
        self.line_number += 1
        return closes

    def pass_run(self, run, closes):
        number = self.resolve(run.label)
        record = self.records[number]
        record.unpassed -= 1
        if record.current == 0 and record.unpassed == 0:
            del self.records[number]
            self.busy -= 1
            self.closed += 1
            t_last = self.prev_time
            t_first = (t_last - ((t_last - record.t_first) & 0xFFFF)) & MASK24
            closes.append(Close(t_first, t_last, record.x_min, record.x_max, record.rejects))

    def extend(self, number, run):
        record = self.records[number]
        record.current += 1
        record.x_min = min(record.x_min, run.x_start)
        record.x_max = max(record.x_max, run.x_end)
        record.rejects = min(255, record.rejects + run.rejects)

    def merge(self, absorbed, survivor):
        if len(self.merges) >= MERGE_SLOTS:
            self.merges_dropped += 1
            return
        self.merges_made += 1
        gone, record = self.records.pop(absorbed), self.records[survivor]
        record.unpassed += gone.unpassed
        record.current += gone.current
        record.x_min = min(record.x_min, gone.x_min)
        record.x_max = max(record.x_max, gone.x_max)
        record.rejects = min(255, record.rejects + gone.rejects)
        if later(record.t_first, gone.t_first):
            record.t_first = gone.t_first
        for entry in self.merges.values():
            if entry[0] == absorbed:
                entry[0] = survivor
        self.merges[absorbed] = [survivor, self.line_number]

    def open(self, run, now):
        if self.busy >= RECORDS:
            self.runs_dropped += 1
            return None
        number = self.next_number
        self.next_number += 1
        self.busy += 1
        self.records[number] = Record(run.x_start, run.x_end, run.rejects, now, 0, 1)
        return number


# PAIRING, QUEUE AND VALVES

@dataclass
class Sighting:
    t_first: int
    x_min: int
    x_max: int
    rejects: int
    stored_at: int = 0


@dataclass
class Event:
    time: int
    first: int
    last: int


@dataclass
class Chip:
    tables: ColorTables = field(default_factory=ColorTables)

    def __post_init__(self):
        self.reset()

    def reset(self, now=0):
        """rst_n: everything but the color tables."""
        self.regs = {name: value for name, (_, value) in WRITABLE.items()}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.unknown = set()
        self.pixels = 0
        self.part = 0
        self.linkers = [Linker(), Linker()]
        self.store = [None] * QUEUE_DEPTH
        self.queue = []
        self.ready = True
        self.walk_number = 0
        self.closes_until = None
        self.cut_valves(now)
        if not hasattr(self, "intervals"):
            self.intervals = {valve: [] for valve in range(64)}
            self.timed_log = []

    # registers

    def write(self, name, value, now, walks_done=False):
        self.advance(now)
        if name == "CONTROL":
            if value & 2:
                self.counters = dict.fromkeys(COUNTERS, 0)
                self.pixels = 0
                self.unknown = set()
            was = self.regs["CONTROL"] & 1
            self.regs["CONTROL"] = value & 1
            if was and not value & 1:
                self.stop_sorting(now, walks_done)
        elif name == "CT_ADDR":
            self.regs["CT_ADDR"] = value & 0x3FF
            self.part, self.ct_word = 0, 0
        elif name == "CT_DATA":
            self.ct_word = self.ct_word << 16 | (value & 0xFFFF)
            self.part += 1
            if self.part == 4:
                address = self.regs["CT_ADDR"]
                if self.ready:
                    self.tables.write(address >> 9, address & 0x1FF, self.ct_word)
                self.regs["CT_ADDR"] = (address & 0x200) | ((address + 1) & 0x1FF)
                self.part, self.ct_word = 0, 0
        elif name in WRITABLE:
            self.regs[name] = value & WRITABLE[name][0]

    def read(self, name, now):
        """(value, mask) as a read at now returns it; mask 0 where the interface fixes no value."""
        self.advance(now)
        if name == "ID":
            return CHIP_ID, 0xFFFF
        if name == "CONFIG":
            return QUEUE_DEPTH, 0xFFFF
        if name == "STATUS":
            sorting = self.regs["CONTROL"] & 1 and self.ready
            return (int(self.ready) | int(bool(sorting)) << 2), 0xFF0F
        if name in ("TIME_LO", "TIME_HI"):
            return 0, 0
        if name == "CT_DATA":
            return 0, 0xFFFF
        if name in self.counters:
            return self.counters[name], 0 if name in self.unknown else 0xFFFF
        known = 0 if "PIXELS" in self.unknown else 0xFFFF
        if name == "PIXELS_LO":
            return self.pixels & 0xFFFF, known
        if name == "PIXELS_HI":
            return (self.pixels >> 16) & 0xFFFF, known
        if name == "QUEUE_LEVEL":
            return len(self.queue), 0xFFFF
        if name == "SIGHT_LEVEL":
            return sum(slot is not None for slot in self.store), 0xFFFF
        if name in self.regs:
            return self.regs[name], 0xFFFF
        return 0, 0xFFFF

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    @property
    def sorting(self):
        return bool(self.regs["CONTROL"] & 1) and self.ready

    def stop_sorting(self, now, walks_done=False):
        """The store and the queue empty without counting, and every valve turns off.

        Open objects stay open. walks_done says that the case has placed the stop after the last
        close of every walk, closer than the tick windows of the lines can show.
        """
        if not walks_done and self.closes_until is not None and not later(now - 3, self.closes_until):
            raise CaseError(f"sorting stops at {now} while closes up to {self.closes_until} go on")
        if self.timed_between(now - 3, now + 3):
            raise CaseError(f"sorting stops at {now} next to aging or firing")
        if any(self.store):
            # Whether a cleared sighting counts as aged is not stated.
            self.unknown.add("SIGHTINGS_AGED")
        self.store = [None] * QUEUE_DEPTH
        self.queue = []
        self.cut_valves(now)

    def clear_sorting(self, now):
        """Sorting stops at a time that the case does not fix; the store and the queue empty."""
        self.store = [None] * QUEUE_DEPTH
        self.queue = []
        self.regs["CONTROL"] &= ~1
        self.cut_valves(now)

    def bist_done(self):
        """A BIST run leaves every word 0 (March C- ends with r0) and READY at 0 until rst_n."""
        self.tables.words = [[0] * 512, [0] * 512]
        self.ready = False

    # timed work: aging and firing, in time order

    def advance(self, now):
        while True:
            due = []
            age_limit = self.regs["AGE_LIMIT"]
            for slot, sighting in enumerate(self.store):
                if sighting is not None:
                    expiry = (sighting.t_first + age_limit + 1) & MASK24
                    if not later(expiry, now):
                        due.append((signed24(expiry - now), 0, slot, expiry))
            if self.queue and not later(self.queue[0].time, now):
                due.append((signed24(self.queue[0].time - now), 1, 0, self.queue[0].time))
            if not due:
                return
            _, kind, slot, time = min(due)
            self.timed_log.append(time)
            if kind == 0:
                self.store[slot] = None
                self.count("SIGHTINGS_AGED")
            else:
                self.fire(self.queue.pop(0), time)

    def fire(self, event, time):
        self.count("EVENTS_FIRED")
        for valve in range(event.first, event.last + 1):
            spans = self.intervals[valve]
            end = (time + self.regs["PULSE_LEN"]) & MASK24
            if spans and not later(time, spans[-1][1]):
                spans[-1][1] = end
            else:
                spans.append([time, end])

    def cut_valves(self, now):
        if hasattr(self, "intervals"):
            for spans in self.intervals.values():
                if spans and later(spans[-1][1], now):
                    spans[-1][1] = now

    def expiries(self):
        age_limit = self.regs["AGE_LIMIT"]
        return {slot: (s.t_first + age_limit + 1) & MASK24 for slot, s in enumerate(self.store) if s is not None}

    def timed_between(self, start, end):
        """Times of aging and firing that fall in [start, end], past or still pending."""
        times = self.timed_log + list(self.expiries().values()) + [event.time for event in self.queue]
        return [time for time in times if not later(start, time) and not later(time, end)]

    def check_quiet(self, start, end, what):
        if self.timed_between(start - 1, end + 1):
            raise CaseError(f"{what} at {start}..{end} meets aging or firing")

    # camera lines

    def line(self, now, pixels, window, change=None, guard=48):
        """A processed line pair at line time now; pixels is the camera order; window bounds its closes.

        change = (pixel, view, word, value) commits a color table word while the line passes
        camera pixel number pixel; no pixel within guard of it may read that word.
        """
        self.advance(now - 2)
        if not self.sorting:
            if change:
                self.tables.write(*change[1:])
            self.discard(now)
            return
        pixels = pixels[:LINE_PIXELS]
        self.pixels = (self.pixels + len(pixels)) & 0xFFFFFFFF
        before = [list(words) for words in self.tables.words]
        if change:
            index, view, word, value = change
            for number, rgb in enumerate(pixels):
                if number & 1 == view and color_index(rgb) >> 5 == word and abs(number - index) <= guard:
                    raise CaseError(f"pixel {number} reads the color table word that changes at pixel {index}")
            self.tables.write(view, word, value)
        closes = []
        for view in (0, 1):
            classes = []
            for number, rgb in enumerate(pixels[view::2]):
                if change and 2 * number + view < change[0]:
                    self.tables.words, now_words = before, self.tables.words
                    classes.append(self.tables.classify(view, rgb))
                    self.tables.words = now_words
                else:
                    classes.append(self.tables.classify(view, rgb))
            runs, dropped = find_runs(classes)
            self.count(("RUNS_DROPPED_A", "RUNS_DROPPED_B")[view], dropped)
            closes.append(self.walk(view, runs, now))
        self.back_end(closes, now, now + window)

    def discard(self, now):
        """A line discarded in a frame still ends the line in both views, so open objects close."""
        closes = [self.walk(view, [], now) for view in (0, 1)]
        if closes[0] or closes[1]:
            # These closes reach the back end while the store and the queue are held empty.
            self.unknown |= {"SIGHTINGS_DROPPED", "UNMATCHED_B", "PAIRED", "REJECTED", "EVENTS_DROPPED"}

    def frame_end(self, now, window):
        self.advance(now - 2)
        if not self.sorting:
            if any(linker.records for linker in self.linkers):
                raise CaseError(f"a frame ends at {now} with sorting off and objects open")
            return
        self.back_end([self.walk(0, [], now), self.walk(1, [], now)], now, now + window)

    def walk(self, view, runs, now):
        linker = self.linkers[view]
        before = (linker.closed, linker.merges_dropped, linker.runs_dropped)
        closes = linker.walk(runs, now)
        self.count(("OBJECTS_A", "OBJECTS_B")[view], linker.closed - before[0])
        self.count(("MERGES_DROPPED_A", "MERGES_DROPPED_B")[view], linker.merges_dropped - before[1])
        self.count(("RUNS_DROPPED_A", "RUNS_DROPPED_B")[view], linker.runs_dropped - before[2])
        return closes

    def back_end(self, closes, start, end):
        """View A closes of the walk, then its view B closes; the window holds them all."""
        self.walk_number += 1
        self.advance(start - 2)
        self.window = (start - 1, end + 1)
        if closes[0] or closes[1]:
            self.closes_until = end + 1
        full_drop = False
        for close in closes[0]:
            free = [slot for slot, sighting in enumerate(self.store) if sighting is None]
            if not free:
                if self.ages_in_window():
                    raise CaseError(f"a sighting ages while the store is full, at {start}..{end}")
                self.count("SIGHTINGS_DROPPED")
                full_drop = True
                continue
            self.store[free[0]] = Sighting(close.t_first, close.x_min, close.x_max, close.rejects, self.walk_number)
        for close in closes[1]:
            self.pair(close, full_drop)

    def ages_in_window(self, slots=None):
        low, high = self.window
        return [slot for slot, time in self.expiries().items()
                if (slots is None or slot in slots) and not later(low, time) and not later(time, high)]

    def pair(self, close, full_drop):
        regs = self.regs
        tolerance = regs["X_TOL"]
        matches = []
        for slot, sighting in enumerate(self.store):
            if sighting is None:
                continue
            interval = (close.t_first - sighting.t_first) & MASK24
            if (sighting.x_min <= close.x_max + tolerance and close.x_min <= sighting.x_max + tolerance
                    and regs["WIN_MIN"] <= interval <= regs["WIN_MAX"]):
                matches.append((abs(interval - regs["NOMINAL"]), -interval, slot, sighting, interval))
        if self.ages_in_window([match[2] for match in matches]):
            raise CaseError("a sighting that a view B close matches ages during the walk")
        if not matches:
            self.count("UNMATCHED_B")
            return
        if any(match[3].stored_at == self.walk_number for match in matches):
            raise CaseError("a view B close matches a sighting of the same walk")
        matches.sort(key=lambda match: match[:3])
        if len(matches) > 1 and matches[0][:2] == matches[1][:2]:
            raise CaseError("two sightings tie for the best match, so the store slot decides")
        best = matches[0][4]
        retired = [matches[0][2]]
        for _, _, slot, sighting, _ in matches[1:]:
            shifted = sighting.t_first + best
            inside_x = sighting.x_min >= close.x_min - tolerance and sighting.x_max <= close.x_max + tolerance
            inside_t = signed24(shifted - close.t_first) >= 0 and signed24(close.t_last - shifted) >= 0
            if inside_x and inside_t:
                retired.append(slot)
        if full_drop:
            raise CaseError("sightings are retired in a walk whose view A closes found the store full")
        total = close.rejects + sum(self.store[slot].rejects for slot in retired)
        for slot in retired:
            self.store[slot] = None
        self.count("PAIRED")
        if total < regs["THRESHOLD"]:
            return
        self.count("REJECTED")
        time = (close.t_first + ((regs["RATIO"] * best) >> 12)) & MASK24
        if not later(time, self.window[1]):
            raise CaseError(f"an event at {time} falls inside the walk that makes it")
        self.insert(Event(time, close.x_min >> 5, close.x_max >> 5))

    def insert(self, event):
        low, high = self.window
        if len(self.queue) == QUEUE_DEPTH and any(not later(low, e.time) and not later(e.time, high) for e in self.queue):
            raise CaseError("an event fires while a full queue takes an insert")
        place = len(self.queue)
        while place and later(self.queue[place - 1].time, event.time):
            place -= 1
        self.queue.insert(place, event)
        if len(self.queue) > QUEUE_DEPTH:
            self.queue.pop()
            self.count("EVENTS_DROPPED")

    def valve_intervals(self):
        return [(valve, on, off) for valve, spans in self.intervals.items() for on, off in spans]


# SELF TEST

def _scene(chip, rows_a, rows_b, start, period, width=256, kind=2):
    """Lines of runs per view at start, start + period, ...; each view's row is a list of spans."""
    rows = max(len(rows_a), len(rows_b))
    for number in range(rows + 1):
        pixels = [0] * (2 * width)
        for view, spans in ((0, rows_a), (1, rows_b)):
            for x_start, x_end in (spans[number] if number < len(spans) else []):
                for x in range(x_start, x_end + 1):
                    pixels[2 * x + view] = color_of(kind)
        chip.line(start + number * period, pixels, 8)


def _chip(**settings):
    chip = Chip()
    for view in (0, 1):
        chip.tables.write(view, 0, 0b11100100)
    for name, value in settings.items():
        chip.write(name, value, 0)
    chip.write("CONTROL", 1, 0)
    return chip


def self_test():
    # nested arches close as one object
    chip = _chip()
    arches = [[(0, 129)], [(0, 9), (120, 129)], [(0, 9), (40, 109), (120, 129)],
              [(0, 9), (40, 49), (100, 109), (120, 129)], [(0, 9), (40, 49), (100, 129)],
              [(0, 9), (40, 49), (100, 129)]]
    _scene(chip, arches, [], 0, 10)
    assert chip.counters["OBJECTS_A"] == 1 and chip.store[0].x_min == 0 and chip.store[0].x_max == 129

    # the 17th pending merge is dropped, and merges of the previous line still count
    chip = _chip()
    _scene(chip, [[(2 * i, 2 * i) for i in range(42)], [(0, 40)] + [(2 * i, 2 * i) for i in range(21, 42)],
                  [(0, 40), (42, 82)]], [], 0, 10)
    assert chip.counters["MERGES_DROPPED_A"] == 4 + 20 and chip.counters["OBJECTS_A"] == 4 + 20 + 2

    # a line discarded while sorting is off ends the object above it, and the next run opens another
    chip = _chip()
    column = [0] * 512
    for x in range(100, 111):
        column[2 * x] = color_of(2)
    chip.line(0, column, 8)
    chip.write("CONTROL", 0, 10)
    chip.line(20, column, 8)
    chip.write("CONTROL", 1, 30)
    chip.line(40, column, 8)
    chip.line(60, [0] * 512, 8)
    assert chip.counters["OBJECTS_A"] == 2 and "UNMATCHED_B" in chip.unknown

    # two view B objects that touch pair with both sightings, and the stream stays in step
    chip = _chip(WIN_MIN=1500, WIN_MAX=2500, NOMINAL=2000, THRESHOLD=2, PULSE_LEN=4)
    for number in range(5):
        _scene(chip, [[(34, 60)]], [], 400 * number, 20)
    _scene(chip, [], [[(33, 61)]] * 21, 2000, 20)
    for number in range(2, 5):
        _scene(chip, [], [[(33, 61)]], 2000 + 400 * number, 20)
    assert chip.counters["PAIRED"] == 4 and chip.counters["UNMATCHED_B"] == 0
    assert not any(chip.store)

    # of two grains in one lane only the second, defective one is ejected
    chip = _chip(WIN_MIN=900, WIN_MAX=1100, NOMINAL=1050, THRESHOLD=3, PULSE_LEN=4)
    _scene(chip, [[(100, 120)]], [], 0, 10, kind=1)
    _scene(chip, [[(100, 120)]], [], 100, 10, kind=2)
    _scene(chip, [], [[(98, 122)]], 1050, 10, kind=1)
    _scene(chip, [], [[(98, 122)]], 1150, 10, kind=1)
    assert chip.counters["PAIRED"] == 2 and chip.counters["REJECTED"] == 1
    assert chip.queue[0].time == 1150 + 1050

    # a full queue drops the latest event, and an equal time goes behind
    chip = _chip()
    chip.window = (0, 0)
    for number in range(QUEUE_DEPTH):
        chip.insert(Event(1000 + number // 2, number, number))
    chip.insert(Event(1000, 60, 60))
    assert chip.queue[2].first == 60 and chip.queue[-1].first == QUEUE_DEPTH - 2
    chip.insert(Event(1000 + QUEUE_DEPTH // 2 - 1, 61, 61))
    assert chip.queue[-1].first != 61 and chip.counters["EVENTS_DROPPED"] == 2
    print("sorter_model self test passed")


if __name__ == "__main__":
    self_test()
