# generates the folders of tests/cases from the reference model in model/ssa_model.py
import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ssa_model as ssa  # noqa: E402
from ssa_model import figure_word, header_word, end_word, key_of, position  # noqa: E402

RECTANGLE = ssa.RECTANGLE


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.writes = []
        self.figures = []
        self.segment_shots = 0
        self.extra_reads = []

    def write(self, address, value):
        assert not self.figures
        self.writes.append((address, value))

    def add(self, word):
        self.figures.append(word)
        self.segment_shots += pieces(word)

    def header(self, field):
        self.add(header_word(*field) | self.rng.getrandbits(102) << 24)
        self.segment_shots = 0

    def end(self):
        self.add(end_word() | self.rng.getrandbits(126))
        self.segment_shots = 0

    def fill(self, target, maker):
        while self.segment_shots < target:
            word = maker(self.rng)
            if pieces(word) > target - self.segment_shots:
                word = one_piece(self.rng)
            self.add(word)

    def segment(self, field, target, maker):
        self.header(field)
        self.fill(target, maker)
        self.end()


def pieces(word):
    figure = ssa.Figure.from_word(word)
    if figure.kind != ssa.KIND_FIGURE or figure.shape > 4 or not figure.width or not figure.height:
        return 0
    shots, _, _ = ssa.cut_figure(figure.shape, figure.dose, figure.x, figure.y,
                                 figure.width, figure.height)
    return len(shots)


# figure makers

def junk(rng):
    return rng.getrandbits(54)


def pick_length(rng):
    draw = rng.random()
    if draw < 0.6:
        return rng.randint(1, 256)
    if draw < 0.9:
        return rng.randint(1, 2048)
    return rng.randint(2048, 4095)


def pick_shape(rng, triangles=0.3):
    return rng.choice(ssa.TRIANGLES) if rng.random() < triangles else RECTANGLE


def one_piece(rng, key=None, shape=None, dose=None):
    sx, sy = position(rng.randrange(256) if key is None else key)
    width = pick_length(rng)
    height = pick_length(rng)
    x = sx * 4096 + rng.randint(0, 4096 - width)
    y = sy * 4096 + rng.randint(0, 4096 - height)
    shape = pick_shape(rng) if shape is None else shape
    dose = rng.randrange(32) if dose is None else dose
    return figure_word(shape, dose, x, y, width, height) | junk(rng)


def axis(rng, crossing):
    if crossing:
        length = rng.randint(2, 4095)
        return rng.randrange(15) * 4096 + rng.randint(4097 - length, 4095), length
    length = pick_length(rng)
    return rng.randrange(16) * 4096 + rng.randint(0, 4096 - length), length


def split_rectangle(rng, cross_x, cross_y):
    x, width = axis(rng, cross_x)
    y, height = axis(rng, cross_y)
    return figure_word(RECTANGLE, rng.randrange(32), x, y, width, height) | junk(rng)


def two_pieces(rng):
    crosses_x = rng.random() < 0.5
    return split_rectangle(rng, crosses_x, not crosses_x)


def four_pieces(rng):
    return split_rectangle(rng, True, True)


def edge_rectangle(rng):
    length = rng.randint(2, 4095)
    start = rng.choice([-rng.randint(1, length - 1), 65536 - rng.randint(1, length - 1)])
    other, other_length = axis(rng, rng.random() < 0.3)
    if rng.random() < 0.5:
        return figure_word(RECTANGLE, rng.randrange(32), start, other, length, other_length)
    return figure_word(RECTANGLE, rng.randrange(32), other, start, other_length, length)


def outside_figure(rng):
    width = pick_length(rng)
    height = pick_length(rng)
    x = rng.choice([rng.randint(-524288, -4096), rng.randint(65536, 524287)])
    y = rng.randint(-8192, 73727)
    if rng.random() < 0.5:
        x, y = y, x
    return figure_word(pick_shape(rng, 0.5), rng.randrange(32), x, y, width, height)


def crossing_triangle(rng):
    x, width = axis(rng, rng.random() < 0.7)
    y, height = axis(rng, rng.random() < 0.5)
    if pieces(figure_word(RECTANGLE, 0, x, y, width, height)) == 1:
        x, width = axis(rng, True)
    return figure_word(rng.choice(ssa.TRIANGLES), rng.randrange(32), x, y, width, height)


def format_error(rng):
    draw = rng.randrange(4)
    if draw == 0:
        return ssa.KIND_RESERVED << 126 | rng.getrandbits(126)
    word = one_piece(rng)
    if draw == 1:
        return word & ~(7 << 123) | rng.randint(5, 7) << 123
    if draw == 2:
        return word & ~(0xFFF << 66)
    return word & ~(0xFFF << 54)


def mixed(weights):
    makers, shares = zip(*weights)

    def maker(rng):
        return rng.choices(makers, shares)[0](rng)
    return maker


workload_maker = mixed([(one_piece, 90), (two_pieces, 7), (four_pieces, 3)])
random_maker = mixed([(one_piece, 55), (two_pieces, 15), (four_pieces, 8), (edge_rectangle, 8),
                      (crossing_triangle, 4), (outside_figure, 6), (format_error, 4)])


def random_field(rng):
    return rng.getrandbits(12), rng.getrandbits(12)


# cases


# The stimulus of the r8_order case was drawn with the best rotation of each class in the
# order C0 to C3. The draw keeps that criterion so that the figures stay the same.
def rotation_order(keys):
    passes = ssa.class_passes(keys)
    best = None
    for starts in itertools.product(*(range(len(p)) for p in passes)):
        order = [key for p, s in zip(passes, starts) for key in p[s:] + p[:s]]
        if best is None or ssa.touching_pairs(order) < ssa.touching_pairs(best):
            best = order
    return best


def case_workload():
    case = Case("workload", 1)
    rng = case.rng
    first, second, third = (random_field(rng) for _ in range(3))
    for field in (first, first, second, third, third, first):
        case.segment(field, 2048, workload_maker)
    return case


def case_random():
    case = Case("random", 2)
    rng = case.rng
    fields = [random_field(rng) for _ in range(3)]
    case.add(one_piece(rng))
    case.end()

    targets = [1, 7, 8, 9, 63, 64, 65, 200, 511, 513, 1300, 0, 2048, 2100, 15]
    for index, target in enumerate(targets):
        case.header(rng.choice(fields))
        if target == 0:
            for maker in (outside_figure, crossing_triangle, outside_figure, format_error):
                case.add(maker(rng))
        case.fill(target, random_maker)
        # the segment after 511 shots is opened by a header with no end before it
        if target != 511:
            case.end()
        if index % 4 == 3:
            case.add(rng.choice([one_piece, four_pieces])(rng))
    return case


def exact_charge_rectangle(key, charge, weight):
    sx, sy = position(key)
    for width in range(1, 4096):
        for height in range(width, 4096):
            value = (width * height * weight) >> 12
            if value == charge:
                return sx * 4096, sy * 4096, width, height
            if value > charge:
                break
    raise ValueError("no rectangle gives that charge")


def case_edges():
    case = Case("edges", 3)
    rng = case.rng
    case.write(ssa.DOSE_WEIGHT + 4 * 31, 0xFF)
    case.write(ssa.DOSE_WEIGHT + 4 * 30, 0x80)
    home = (0x001, 0x002)

    case.add(one_piece(rng))
    case.add(end_word())

    # exactly 2048 shots, the last four from one rectangle
    case.header(home)
    case.fill(2044, workload_maker)
    case.add(four_pieces(rng))
    case.end()

    # 2046 shots, then a four-piece rectangle of which two pieces fit, then ten more
    case.header(home)
    case.fill(2046, random_maker)
    case.add(four_pieces(rng))
    for _ in range(10):
        case.add(one_piece(rng))
    case.end()

    # empty segments, with and without a field change
    case.header((0x003, 0x004))
    case.end()
    case.header((0x003, 0x004))
    case.add(outside_figure(rng))
    case.end()

    # segment closed by the next header
    case.header((0xFFF, 0x000))
    for shape in range(5):
        for _ in range(8):
            case.add(one_piece(rng, shape=shape))
    case.header((0x000, 0xFFF))

    for _ in range(12):
        case.add(four_pieces(rng))
    for x, y, width, height in [
        (-5, -5, 10, 10), (65531, 65531, 10, 10), (65531, -5, 10, 10), (-5, 65531, 10, 10),
        (-1, 100, 2, 2), (-1, 100, 1, 1), (61441, 61441, 4095, 4095), (61442, 0, 4095, 1),
        (65536, 0, 4095, 4095), (-4095, 0, 4095, 4095), (0x7FFFF, 0x7FFFF, 4095, 4095),
        (-524288, -524288, 4095, 4095), (0x7FFFF, 0, 1, 1), (0, -524288, 1, 4095),
        (-4096, 65535, 4095, 2), (4095, 4095, 2, 2),
    ]:
        case.add(figure_word(RECTANGLE, rng.randrange(32), x, y, width, height))

    for shape in ssa.TRIANGLES:
        for x, y, width, height in [
            (4095, 8192, 2, 10), (8192, 4095, 10, 2), (12287, 12287, 2, 2), (-2, 0, 4, 4),
            (0, 65534, 4, 4), (65536 + 10, 0, 10, 10), (-4096, -4096, 4095, 4095),
            (20480, 20480, 4095, 4095), (24577, 24577, 4095, 4095),
            (5 * 4096 + 1, 9 * 4096, 4095, 100),
        ]:
            case.add(figure_word(shape, 30 + (shape & 1), x, y, width, height))

    case.add(ssa.KIND_RESERVED << 126)
    for shape in (5, 6, 7):
        case.add(figure_word(shape, 1, 4096, 4096, 10, 10))
    case.add(figure_word(RECTANGLE, 1, 4096, 4096, 0, 10))
    case.add(figure_word(RECTANGLE, 1, 4096, 4096, 10, 0))
    case.add(figure_word(ssa.TRIANGLE_LOWER_LEFT, 1, 4096, 4096, 0, 0))
    case.end()
    case.add(end_word())

    # charge saturation and triangle charge, back in the first field
    case.header(home)
    full = 4095
    for _ in range(5):
        case.add(figure_word(RECTANGLE, 31, 7 * 4096, 9 * 4096, full, full))
    case.add(figure_word(RECTANGLE, 31, 8 * 4096, 9 * 4096, full, full))
    for shape in (1, 3):
        case.add(figure_word(shape, 31, 9 * 4096, 9 * 4096, full, full))
    for shape in (2, 4, 1):
        case.add(figure_word(shape, 31, 10 * 4096, 9 * 4096, full, full))

    # one sub-field lands exactly on the ceiling, the next one past it
    big = (full * full * 255) >> 12
    for key, charge in ((key_of(11, 9), ssa.CHARGE_MAX - big), (key_of(12, 9), ssa.CHARGE_MAX - big + 1)):
        sx, sy = position(key)
        case.add(figure_word(RECTANGLE, 31, sx * 4096, sy * 4096, full, full))
        case.add(figure_word(RECTANGLE, 31, *exact_charge_rectangle(key, charge, 255)))
    for _ in range(60):
        case.add(one_piece(rng, key=rng.choice([key for key in range(256) if key >> 4 != 9])))
    case.end()
    return case


def case_r1_equal_keys():
    case = Case("r1_equal_keys", 4)
    rng = case.rng
    field = (0x010, 0x020)

    def same_key(key):
        return lambda rng: one_piece(rng, key=key)

    case.segment(field, 2048, same_key(key_of(5, 9)))

    pattern = [key_of(3, 3), key_of(1, 0), key_of(3, 3), key_of(14, 2),
               key_of(0, 15), key_of(1, 0), key_of(3, 3), key_of(9, 9)]
    case.header(field)
    for index in range(2048):
        case.add(one_piece(rng, key=pattern[index % 8]))
    case.end()

    case.segment(field, 1000, same_key(key_of(6, 6)))
    case.segment(field, 8, same_key(key_of(2, 13)))
    case.segment(field, 2048, same_key(key_of(15, 15)))
    case.segment(field, 520, same_key(key_of(0, 0)))
    return case


def case_r2_sorted():
    case = Case("r2_sorted", 5)
    rng = case.rng
    field = (0x7FF, 0x001)

    def sorted_segment(keys):
        case.header(field)
        for key in keys:
            case.add(one_piece(rng, key=key))
        case.end()

    sorted_segment([key for key in range(256) for _ in range(8)])
    sorted_segment([key for key in reversed(range(256)) for _ in range(8)])
    quarters = sorted([key_of(2, 1), key_of(9, 1), key_of(4, 8), key_of(13, 12)])
    sorted_segment([key for key in quarters for _ in range(512)])
    sorted_segment(sorted(rng.randrange(256) for _ in range(1500)))
    return case


def case_r8_order():
    case = Case("r8_order", 6)
    rng = case.rng
    field = (0x123, 0x456)

    def directory_segment(positions):
        keys = [key_of(sx, sy) for sx, sy in positions]
        arrivals = [key for key in keys for _ in range(rng.randint(1, 4))]
        rng.shuffle(arrivals)
        case.header(field)
        for key in arrivals:
            case.add(one_piece(rng, key=key))
        case.end()

    directory_segment([(4, 4), (1, 0), (3, 0), (3, 1)])
    directory_segment([(0, 0), (4, 0), (5, 0)])
    directory_segment([(0, 0), (1, 0)])
    directory_segment([(7, 7), (8, 7), (7, 8), (8, 8)])

    # directories where starting every class at its first sub-field touches more often
    found = 0
    while found < 8:
        area = rng.choice([4, 5, 6, 8])
        keys = sorted({key_of(rng.randrange(area), rng.randrange(area))
                       for _ in range(rng.randint(4, 12))})
        naive = [key for keys_of_class in ssa.class_passes(keys) for key in keys_of_class]
        order = rotation_order(keys)
        if ssa.touching_pairs(naive) > ssa.touching_pairs(order):
            directory_segment([position(key) for key in keys])
            found += 1

    directory_segment([(9, 3)])
    directory_segment([(sx, sy) for sy in range(1, 16, 2) for sx in range(1, 16, 2)])
    return case


def case_registers():
    case = Case("registers", 7)
    rng = case.rng

    for dose in range(32):
        value = rng.getrandbits(32)
        if dose == 0:
            value = 0
        elif dose == 1:
            value = 0xFF
        case.write(ssa.DOSE_WEIGHT + 4 * dose + (dose % 4), value)
    case.write(ssa.CHARGE_LIMIT, 0x0000_1000)
    case.write(ssa.CHARGE_LIMIT, 0xA5A0_C000)
    case.write(ssa.COUNT_LIMIT, 0x0000_F009)
    for address in (ssa.ID, ssa.STATUS, ssa.SEGMENTS_IN, ssa.SHOTS_OUT, 0x01C, 0x040, 0x180,
                    0x3FC, 0x400, 0x800, 0xFFFC, ssa.FORMAT_ERRORS, ssa.COUNT_OVER):
        case.write(address, 0xFFFF_FFFF)

    keys = rng.sample(range(256), 60)
    fields = [random_field(rng) for _ in range(2)]

    def clustered(rng):
        draw = rng.random()
        if draw < 0.9:
            return one_piece(rng, key=rng.choice(keys))
        if draw < 0.95:
            return crossing_triangle(rng)
        return edge_rectangle(rng)

    for field, target in zip([fields[0], fields[0], fields[1], fields[1]], [700, 1200, 64, 2048]):
        case.segment(field, target, clustered)

    case.extra_reads = [0x0003, 0x0006, 0x0402, 0x01C, 0x040, 0x180, 0x3FC, 0x800, 0xFFFC]
    return case


CASES = [case_workload, case_random, case_edges, case_r1_equal_keys, case_r2_sorted,
         case_r8_order, case_registers]


# output files

def hex_lines(count, rows):
    return "".join([f"{count:08x}\n"] + [row + "\n" for row in rows])


def render(case):
    model = ssa.Ssa()
    for address, value in case.writes:
        model.write_register(address, value)
    model.push_figures(case.figures)
    assert model.open_segment is None, case.name
    words = model.output_words()

    reads = [ssa.ID, ssa.STATUS, ssa.CHARGE_LIMIT, ssa.COUNT_LIMIT]
    reads += list(ssa.TOTALS) + list(ssa.EVENT_COUNTERS)
    reads += [ssa.DOSE_WEIGHT + 4 * dose for dose in range(32)]
    reads += [ssa.SUBFIELD + 4 * key for key in range(256)]
    reads += case.extra_reads
    checks = [(address, model.read_register(address)) for address in reads]

    files = {
        "setup.hex": hex_lines(len(case.writes), [f"{a:04x}\n{v:08x}" for a, v in case.writes]),
        "figures.hex": hex_lines(len(case.figures), [f"{w:032x}" for w in case.figures]),
        "expected.hex": hex_lines(len(words), [f"{w:016x}" for w in words]),
        "registers.hex": hex_lines(len(checks), [f"{a:04x}\n{v:08x}" for a, v in checks]),
    }

    segments = model.segments
    markers = sum(segment.marker for segment in segments)
    touches = sum(ssa.touching_pairs(segment.order) for segment in segments)
    largest = max(len(segment.queue) for segment in segments)
    counters = " ".join(f"{ssa.REGISTER_NAMES[a].lower()}={model.read_register(a)}"
                        for a in ssa.EVENT_COUNTERS if model.read_register(a))
    summary = (f"{case.name}: {len(segments)} segments, {len(case.figures)} figures, "
               f"{model.totals[ssa.SHOTS_OUT]} shots (largest segment {largest}), "
               f"{len(words)} words with {markers} markers, {touches} touching pairs, "
               f"{len(case.writes)} writes, {len(checks)} checks; {counters or 'no events'}")
    return files, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    args = parser.parse_args()

    stale = []
    for make_case in CASES:
        case = make_case()
        files, summary = render(case)
        folder = args.out / case.name
        for name, text in files.items():
            path = folder / name
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(path)
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(summary)

    for path in stale:
        print(f"out of date: {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
