import itertools
from dataclasses import dataclass, field

SUBFIELD_SIZE = 4096
FIELD_SIZE = 65536
SEGMENT_SHOTS = 2048
CHARGE_MAX = (1 << 20) - 1
COUNTER_MAX = 0xFFFF
TOTAL_MASK = 0xFFFFFFFF

KIND_FIGURE = 0
KIND_HEADER = 1
KIND_END = 2
KIND_RESERVED = 3

RECTANGLE = 0
TRIANGLE_LOWER_LEFT = 1
TRIANGLE_LOWER_RIGHT = 2
TRIANGLE_UPPER_RIGHT = 3
TRIANGLE_UPPER_LEFT = 4
TRIANGLES = (1, 2, 3, 4)
MARKER_SHAPE = 7

ID_VALUE = 0x55A00100

ID = 0x000
STATUS = 0x004
CHARGE_LIMIT = 0x008
COUNT_LIMIT = 0x00C
SEGMENTS_IN = 0x010
SEGMENTS_OUT = 0x014
SHOTS_OUT = 0x018
OVERFLOW_SEGMENTS = 0x020
DROPPED_SHOTS = 0x024
TRIANGLE_ERRORS = 0x028
CLIPPED_PIECES = 0x02C
FORMAT_ERRORS = 0x030
SATURATED_SUBFIELDS = 0x034
CHARGE_OVER = 0x038
COUNT_OVER = 0x03C
DOSE_WEIGHT = 0x100
SUBFIELD = 0x400

TOTALS = (SEGMENTS_IN, SEGMENTS_OUT, SHOTS_OUT)
EVENT_COUNTERS = (OVERFLOW_SEGMENTS, DROPPED_SHOTS, TRIANGLE_ERRORS, CLIPPED_PIECES,
                  FORMAT_ERRORS, SATURATED_SUBFIELDS, CHARGE_OVER, COUNT_OVER)

REGISTER_NAMES = {
    ID: "ID", STATUS: "STATUS", CHARGE_LIMIT: "CHARGE_LIMIT", COUNT_LIMIT: "COUNT_LIMIT",
    SEGMENTS_IN: "SEGMENTS_IN", SEGMENTS_OUT: "SEGMENTS_OUT", SHOTS_OUT: "SHOTS_OUT",
    OVERFLOW_SEGMENTS: "OVERFLOW_SEGMENTS", DROPPED_SHOTS: "DROPPED_SHOTS",
    TRIANGLE_ERRORS: "TRIANGLE_ERRORS", CLIPPED_PIECES: "CLIPPED_PIECES",
    FORMAT_ERRORS: "FORMAT_ERRORS", SATURATED_SUBFIELDS: "SATURATED_SUBFIELDS",
    CHARGE_OVER: "CHARGE_OVER", COUNT_OVER: "COUNT_OVER",
}

RESET_CHARGE_LIMIT = 0xFFFFF
RESET_COUNT_LIMIT = 0x800
RESET_WEIGHT = 0x10


def signed20(value):
    value &= 0xFFFFF
    return value - (1 << 20) if value & 0x80000 else value


def key_of(sx, sy):
    return 16 * sy + sx


def position(key):
    return key & 15, key >> 4


# record encoding

def figure_word(shape, dose, x, y, width, height, kind=KIND_FIGURE):
    return ((kind & 3) << 126 | (shape & 7) << 123 | (dose & 31) << 118
            | (x & 0xFFFFF) << 98 | (y & 0xFFFFF) << 78
            | (width & 0xFFF) << 66 | (height & 0xFFF) << 54)


def header_word(field_x, field_y):
    return KIND_HEADER << 126 | (field_x & 0xFFF) << 12 | (field_y & 0xFFF)


def end_word():
    return KIND_END << 126


def reserved_word():
    return KIND_RESERVED << 126


def marker_word(field_x, field_y):
    return MARKER_SHAPE << 53 | (field_x & 0xFFF) << 36 | (field_y & 0xFFF) << 24


def is_marker(word):
    return (word >> 53) & 7 == MARKER_SHAPE


@dataclass(frozen=True)
class Shot:
    key: int
    shape: int
    dose: int
    x_offset: int
    y_offset: int
    width: int
    height: int

    @property
    def word(self):
        return (self.key << 56 | self.shape << 53 | self.dose << 48 | self.x_offset << 36
                | self.y_offset << 24 | self.width << 12 | self.height)

    @classmethod
    def from_word(cls, word):
        return cls(word >> 56 & 0xFF, word >> 53 & 7, word >> 48 & 31, word >> 36 & 0xFFF,
                   word >> 24 & 0xFFF, word >> 12 & 0xFFF, word & 0xFFF)


@dataclass(frozen=True)
class Figure:
    kind: int
    shape: int
    dose: int
    x: int
    y: int
    width: int
    height: int
    field_x: int
    field_y: int

    @classmethod
    def from_word(cls, word):
        return cls(word >> 126 & 3, word >> 123 & 7, word >> 118 & 31, signed20(word >> 98),
                   signed20(word >> 78), word >> 66 & 0xFFF, word >> 54 & 0xFFF,
                   word >> 12 & 0xFFF, word & 0xFFF)


# clipper

def axis_pieces(start, length):
    stop = start + length
    cut = ((start >> 12) + 1) << 12
    if stop <= cut:
        return [(start, length)]
    return [(start, cut - start), (cut, stop - cut)]


def inside_field(start):
    return 0 <= start < FIELD_SIZE


def cut_figure(shape, dose, x, y, width, height):
    """Return (shots, clipped_pieces, triangle_error) for a well-formed figure."""
    if shape == RECTANGLE:
        shots = []
        clipped = 0
        for piece_y, piece_height in axis_pieces(y, height):
            for piece_x, piece_width in axis_pieces(x, width):
                # a piece never straddles 0 or 65536, both are sub-field edges
                if inside_field(piece_x) and inside_field(piece_y):
                    key = key_of(piece_x >> 12, piece_y >> 12)
                    shots.append(Shot(key, shape, dose, piece_x & 4095, piece_y & 4095,
                                      piece_width, piece_height))
                else:
                    clipped += 1
        return shots, clipped, False

    if x >> 12 != (x + width - 1) >> 12 or y >> 12 != (y + height - 1) >> 12:
        return [], 0, True
    if not (inside_field(x) and inside_field(y)):
        return [], 1, False
    key = key_of(x >> 12, y >> 12)
    return [Shot(key, shape, dose, x & 4095, y & 4095, width, height)], 0, False


def shot_charge(shot, weights):
    product = shot.width * shot.height * weights[shot.dose]
    return product >> 13 if shot.shape in TRIANGLES else product >> 12


# interleaver order

def parity_class(key):
    sx, sy = position(key)
    return {(0, 0): 0, (1, 0): 1, (1, 1): 2, (0, 1): 3}[(sx & 1, sy & 1)]


def touch(a, b):
    ax, ay = position(a)
    bx, by = position(b)
    return abs(ax - bx) <= 1 and abs(ay - by) <= 1


def touching_pairs(order):
    return sum(1 for a, b in zip(order, order[1:]) if touch(a, b))


def class_members(keys):
    members = [[], [], [], []]
    for key in sorted(set(keys)):
        members[parity_class(key)].append(key)
    return members


def class_passes(keys):
    return [pass_keys for pass_keys in class_members(keys) if pass_keys]


def colour(cls):
    return cls & 1


def permitted_class_orders(keys):
    """Permitted class orders in rank order: alternating colour where the classes allow it."""
    classes = [c for c, pass_keys in enumerate(class_members(keys)) if pass_keys]
    if not classes:
        return []
    orders = list(itertools.permutations(classes))
    alternating = [order for order in orders
                   if all(colour(a) != colour(b) for a, b in zip(order, order[1:]))]
    return alternating or orders


def pass_ends(pass_keys):
    """Every (first, last) pair of a pass: distinct unless the class has one member."""
    if len(pass_keys) == 1:
        return [(pass_keys[0], pass_keys[0])]
    return [(f, l) for f in pass_keys for l in pass_keys if f != l]


def suffix_costs(passes):
    """after[k][l]: fewest touches from the end of pass k on when pass k ends at l.
    entry[k][f]: fewest touches from pass k on when pass k starts at f."""
    count = len(passes)
    after = [None] * count
    entry = [None] * count
    after[count - 1] = {l: 0 for l in passes[count - 1]}
    for k in range(count - 1, -1, -1):
        if k < count - 1:
            after[k] = {l: min(touch(l, f) + entry[k + 1][f] for f in passes[k + 1])
                        for l in passes[k]}
        entry[k] = {}
        for f, l in pass_ends(passes[k]):
            entry[k][f] = min(entry[k].get(f, count), after[k][l])
    return after, entry


def pass_order(pass_keys, first, last):
    if first == last:
        return [first]
    return [first] + [key for key in pass_keys if key not in (first, last)] + [last]


def interleave_order(keys):
    members = class_members(keys)
    best = None
    for classes in permitted_class_orders(keys):
        passes = [members[c] for c in classes]
        after, entry = suffix_costs(passes)
        least = min(entry[0].values())
        if best is None or least < best[0]:
            best = (least, passes, after, entry)
    if best is None:
        return []

    least, passes, after, entry = best
    order = []
    spent = 0
    for k, pass_keys in enumerate(passes):
        def step(f):
            return touch(order[-1], f) if order else 0
        first = min(f for f in pass_keys if spent + step(f) + entry[k][f] == least)
        spent += step(first)
        last = max(l for f, l in pass_ends(pass_keys)
                   if f == first and spent + after[k][l] == least)
        order += pass_order(pass_keys, first, last)
    return order


def brute_force_order(keys, whole_passes=True):
    """Search every permitted order and return (order, touches) of the rule's choice.

    The rank is (touches, class order rank, key sequence). With whole_passes every permutation
    of every pass is tried; otherwise every first and last sub-field with the rest ascending."""
    members = class_members(keys)
    best = None
    for rank, classes in enumerate(permitted_class_orders(keys)):
        if whole_passes:
            choices = [list(itertools.permutations(members[c])) for c in classes]
        else:
            choices = [[pass_order(members[c], f, l) for f, l in pass_ends(members[c])]
                       for c in classes]
        for passes in itertools.product(*choices):
            order = [key for pass_keys in passes for key in pass_keys]
            candidate = (touching_pairs(order), rank, order)
            if best is None or candidate < best:
                best = candidate
    if best is None:
        return [], 0
    return best[2], best[0]


def minimal_touches(keys):
    return brute_force_order(keys, whole_passes=False)[1]


# block

@dataclass
class Segment:
    field_x: int
    field_y: int
    shots: list = field(default_factory=list)
    dropped: int = 0
    queue: list = field(default_factory=list)
    table: dict = field(default_factory=dict)
    directory: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    marker: bool = False
    words: list = field(default_factory=list)

    @property
    def field_index(self):
        return (self.field_x, self.field_y)


def table_entry(count, charge):
    return (count & 0xFFF) << 20 | (charge & CHARGE_MAX)


class Ssa:
    def __init__(self, merge_ways=8):
        if merge_ways not in (4, 8, 16):
            raise ValueError("merge_ways must be 4, 8 or 16")
        self.merge_ways = merge_ways
        self.output = []
        self.segments = []
        self.reset_core()

    def reset_core(self):
        self.charge_limit = RESET_CHARGE_LIMIT
        self.count_limit = RESET_COUNT_LIMIT
        self.weights = [RESET_WEIGHT] * 32
        self.totals = dict.fromkeys(TOTALS, 0)
        self.counters = dict.fromkeys(EVENT_COUNTERS, 0)
        self.open_segment = None
        self.previous_field = None
        self.subfield_view = {}

    def count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)

    def add_total(self, address, amount=1):
        self.totals[address] = (self.totals[address] + amount) & TOTAL_MASK

    # registers

    def write_register(self, address, value):
        address &= 0xFFFC
        value &= 0xFFFFFFFF
        if address == CHARGE_LIMIT:
            self.charge_limit = value & 0xFFFFF
        elif address == COUNT_LIMIT:
            self.count_limit = value & 0xFFF
        elif address in self.counters:
            self.counters[address] = 0
        elif DOSE_WEIGHT <= address < DOSE_WEIGHT + 128:
            self.weights[(address - DOSE_WEIGHT) >> 2] = value & 0xFF

    def read_register(self, address):
        address &= 0xFFFC
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            ways_log2 = self.merge_ways.bit_length() - 1
            return ways_log2 << 4 | (self.open_segment is not None)
        if address == CHARGE_LIMIT:
            return self.charge_limit
        if address == COUNT_LIMIT:
            return self.count_limit
        if address in self.totals:
            return self.totals[address]
        if address in self.counters:
            return self.counters[address]
        if DOSE_WEIGHT <= address < DOSE_WEIGHT + 128:
            return self.weights[(address - DOSE_WEIGHT) >> 2]
        if SUBFIELD <= address < SUBFIELD + 1024:
            return self.subfield_view.get((address - SUBFIELD) >> 2, 0)
        return 0

    # figure stream

    def push_figures(self, words):
        for word in words:
            self.push_figure(word)

    def push_figure(self, word):
        figure = Figure.from_word(word)

        if figure.kind == KIND_HEADER:
            if self.open_segment is not None:
                self.count(FORMAT_ERRORS)
                self.close_segment()
            self.open_segment = Segment(figure.field_x, figure.field_y)
            return

        if figure.kind == KIND_END:
            if self.open_segment is None:
                self.count(FORMAT_ERRORS)
            else:
                self.close_segment()
            return

        if figure.kind == KIND_RESERVED or self.open_segment is None:
            self.count(FORMAT_ERRORS)
            return
        if figure.shape > TRIANGLE_UPPER_LEFT or figure.width == 0 or figure.height == 0:
            self.count(FORMAT_ERRORS)
            return

        shots, clipped, triangle_error = cut_figure(figure.shape, figure.dose, figure.x,
                                                    figure.y, figure.width, figure.height)
        self.count(CLIPPED_PIECES, clipped)
        if triangle_error:
            self.count(TRIANGLE_ERRORS)

        segment = self.open_segment
        for shot in shots:
            if len(segment.shots) < SEGMENT_SHOTS:
                segment.shots.append(shot)
            else:
                segment.dropped += 1
                self.count(DROPPED_SHOTS)

    def output_words(self):
        return list(self.output)

    # segment processing from sort8 to the shot port

    def close_segment(self):
        segment = self.open_segment
        self.open_segment = None
        self.add_total(SEGMENTS_IN)
        if segment.dropped:
            self.count(OVERFLOW_SEGMENTS)

        segment.queue = sorted(segment.shots, key=lambda shot: shot.key)
        for index, shot in enumerate(segment.queue):
            segment.directory.setdefault(shot.key, index)

        # working set taken at the start of the last pass
        weights = list(self.weights)
        charge_limit = self.charge_limit
        count_limit = self.count_limit

        sums = {}
        for shot in segment.queue:
            count, charge = sums.get(shot.key, (0, 0))
            sums[shot.key] = (count + 1, charge + shot_charge(shot, weights))
        for key, (count, charge) in sorted(sums.items()):
            if charge > CHARGE_MAX:
                self.count(SATURATED_SUBFIELDS)
                charge = CHARGE_MAX
            if charge > charge_limit:
                self.count(CHARGE_OVER)
            if count > count_limit:
                self.count(COUNT_OVER)
            segment.table[key] = table_entry(count, charge)
        self.subfield_view = dict(segment.table)

        segment.order = interleave_order(segment.directory)
        segment.marker = self.previous_field != segment.field_index
        self.previous_field = segment.field_index
        if segment.marker:
            segment.words.append(marker_word(segment.field_x, segment.field_y))
        by_key = {}
        for shot in segment.queue:
            by_key.setdefault(shot.key, []).append(shot.word)
        for key in segment.order:
            segment.words.extend(by_key[key])

        self.output.extend(segment.words)
        self.add_total(SHOTS_OUT, len(segment.queue))
        self.add_total(SEGMENTS_OUT)
        self.segments.append(segment)

