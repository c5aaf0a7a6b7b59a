import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
import gen_cases as gc  # noqa: E402

sm = gc.sm
HEADER = "// tests/ir_drop/dense_case.py generated this file\n"
DENSE_LINES = 4


def dense():
    """The queue filled as in the workload case, then lines of one-pixel objects in both views.

    Every run and every gap is one pixel wide, and the runs move by one pixel from line to
    line, so each run opens an object and closes one of the line before. Only the first
    256 runs of a view line are kept, the rest are dropped and counted.
    """
    case = gc.Case("dense", seed=31)
    reject_words = {}
    for view in (0, 1):
        for address in range(100, 104):
            value = 0
            for position in range(32):
                value |= (2 + case.random.getrandbits(1)) << (2 * position)
            reject_words[(view, address)] = value
    case.random_tables(3, reject_words, bits=(0,))
    palette = [sm.color_of(case.random.randrange(100 * 32, 104 * 32), case.random.getrandbits(10))
               for _ in range(64)]
    case.set_palette(palette)
    gc.standard_setup(case, 31, {"WIN_MIN": 1800, "WIN_MAX": 2000, "NOMINAL": 1920, "RATIO": 0x2000,
                                 "THRESHOLD": 1, "PULSE_LEN": 8})

    # QUEUE FILL
    case.mark(2)
    case.frame(1)
    timeline = gc.Timeline(case, 160, 2048)
    for row in range(sm.QUEUE_DEPTH // 8):
        for lane in range(8):
            x_start = 128 * lane + 10 + 3 * row
            rejects = 1 + case.random.randrange(12)
            timeline.runs(320 * row + 320, 0, [(x_start, x_start + 30, rejects)])
            timeline.runs(320 * row + 320 + 1920, 1, [(x_start + 2, x_start + 28, 0)])
    timeline.emit()
    case.frame(0)
    case.idle()
    case.read("QUEUE_LEVEL", sm.QUEUE_DEPTH)

    # DENSE LINES
    case.mark(3)
    case.frame(1)
    start = case.tick() + 2
    for number in range(DENSE_LINES):
        segments = []
        for view in (0, 1):
            for x in range((number + view) % 2, 2048, 2):
                segments.append((view, x, x, ("pattern", x & 0xFF)))
        segments.sort(key=lambda segment: (segment[1], segment[0]))
        case.line(segments, 4096, at=start + 302 * number)
    case.frame(0)
    case.idle()
    case.op(gc.OP_END)
    return case


def save(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{case.name}.hex").write_text(HEADER + "".join(f"{word:016x}\n" for word in case.words))
    (folder / f"{case.name}_valves.hex").write_text(HEADER + f"{0:016x}\n")


def main():
    folder = Path(sys.argv[1])
    case = dense()
    save(case, folder)
    print(f"dense: {len(case.words)} words in {folder}")


if __name__ == "__main__":
    main()
