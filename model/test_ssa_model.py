import random

import pytest

import ssa_model as ssa
from ssa_model import Shot, Ssa, figure_word, header_word, end_word, key_of, position


def run(figures, writes=()):
    model = Ssa()
    for address, value in writes:
        model.write_register(address, value)
    model.push_figures(figures)
    return model


def rectangle(x, y, width, height, dose=0):
    return figure_word(ssa.RECTANGLE, dose, x, y, width, height)


def shots_of(words):
    return [Shot.from_word(word) for word in words if not ssa.is_marker(word)]


# clipper

def test_rectangle_inside_one_subfield():
    shots, clipped, error = ssa.cut_figure(0, 5, 3 * 4096 + 10, 7 * 4096 + 20, 100, 200)
    assert shots == [Shot(key_of(3, 7), 0, 5, 10, 20, 100, 200)]
    assert (clipped, error) == (0, False)


def test_rectangle_four_pieces_in_order():
    shots, clipped, _ = ssa.cut_figure(0, 1, 4096 - 10, 2 * 4096 - 5, 30, 20)
    assert [(position(s.key), s.x_offset, s.y_offset, s.width, s.height) for s in shots] == [
        ((0, 1), 4086, 4091, 10, 5),
        ((1, 1), 0, 4091, 20, 5),
        ((0, 2), 4086, 0, 10, 15),
        ((1, 2), 0, 0, 20, 15),
    ]
    assert clipped == 0


def test_rectangle_touching_edge_is_one_piece():
    shots, _, _ = ssa.cut_figure(0, 0, 4096 - 100, 0, 100, 4095)
    assert len(shots) == 1 and shots[0].width == 100


def test_pieces_outside_field_are_clipped():
    shots, clipped, _ = ssa.cut_figure(0, 0, -10, 65536 - 5, 20, 10)
    assert [(position(s.key), s.width, s.height) for s in shots] == [((0, 15), 10, 5)]
    assert clipped == 3

    shots, clipped, _ = ssa.cut_figure(0, 0, 0x7FFFF, 0, 10, 10)
    assert shots == [] and clipped == 2


def test_figure_decoding_of_negative_coordinates():
    model = run([header_word(1, 2), rectangle(-5, -4000, 10, 4001), end_word()])
    assert model.counters[ssa.CLIPPED_PIECES] == 3
    assert shots_of(model.output_words()) == [Shot(0, 0, 0, 0, 0, 5, 1)]


def test_triangle_inside_and_crossing():
    shots, clipped, error = ssa.cut_figure(2, 3, 4096 * 5, 4096 * 6 + 10, 4095, 100)
    assert len(shots) == 1 and not error and clipped == 0

    shots, clipped, error = ssa.cut_figure(2, 3, 4096 * 5 + 2, 0, 4095, 100)
    assert shots == [] and error and clipped == 0

    shots, clipped, error = ssa.cut_figure(4, 3, -4096, 0, 100, 100)
    assert shots == [] and not error and clipped == 1

    shots, clipped, error = ssa.cut_figure(1, 0, -50, 100, 100, 10)
    assert shots == [] and error and clipped == 0


def test_format_errors():
    figures = [
        rectangle(0, 0, 1, 1),
        end_word(),
        header_word(0, 0),
        ssa.reserved_word(),
        figure_word(5, 0, 0, 0, 1, 1),
        figure_word(7, 0, 0, 0, 1, 1),
        rectangle(0, 0, 0, 1),
        rectangle(0, 0, 1, 0),
        rectangle(0, 0, 1, 1),
        header_word(1, 1),
        rectangle(10, 0, 1, 1),
        end_word(),
        end_word(),
    ]
    model = run(figures)
    assert model.counters[ssa.FORMAT_ERRORS] == 9
    assert model.totals[ssa.SEGMENTS_IN] == 2
    assert [s.field_index for s in model.segments] == [(0, 0), (1, 1)]
    assert len(shots_of(model.output_words())) == 2


# sort and order

def test_sort_is_stable():
    rng = random.Random(3)
    figures = [header_word(0, 0)]
    for index in range(300):
        sx, sy = rng.choice([(2, 2), (3, 2), (2, 3)])
        figures.append(rectangle(sx * 4096 + index, sy * 4096, 1, 1))
    figures.append(end_word())
    model = run(figures)
    by_key = {}
    for shot in shots_of(model.output_words()):
        by_key.setdefault(shot.key, []).append(shot.x_offset)
    assert len(by_key) == 3
    for offsets in by_key.values():
        assert offsets == sorted(offsets)


def test_r8_case():
    keys = [key_of(4, 4), key_of(1, 0), key_of(3, 0), key_of(3, 1)]
    order = ssa.interleave_order(keys)
    assert [position(k) for k in order] == [(4, 4), (3, 0), (1, 0), (3, 1)]
    assert ssa.touching_pairs(order) == 0


def test_first_pass_start_is_free():
    order = ssa.interleave_order([key_of(0, 0), key_of(4, 0), key_of(5, 0)])
    assert [position(k) for k in order] == [(4, 0), (0, 0), (5, 0)]


def test_unavoidable_touch():
    order = ssa.interleave_order([key_of(0, 0), key_of(1, 0)])
    assert ssa.touching_pairs(order) == 1


def test_rotation_end_is_free():
    keys = [key_of(3, 0), key_of(3, 1), key_of(1, 2), key_of(2, 2), key_of(3, 2), key_of(0, 3)]
    order = ssa.interleave_order(keys)
    assert [position(k) for k in order] == [(2, 2), (3, 0), (3, 2), (1, 2), (3, 1), (0, 3)]
    assert ssa.touching_pairs(order) == 0


def test_class_order_is_free():
    order = ssa.interleave_order([key_of(0, 0), key_of(5, 2), key_of(1, 3), key_of(2, 3)])
    assert [position(k) for k in order] == [(1, 3), (5, 2), (0, 0), (2, 3)]
    assert ssa.touching_pairs(order) == 0


def test_colour_alternates_where_possible():
    order = ssa.interleave_order([key_of(0, 0), key_of(1, 0), key_of(0, 1)])
    assert [ssa.parity_class(k) for k in order] == [1, 0, 3]
    order = ssa.interleave_order([key_of(0, 0), key_of(1, 1)])
    assert [position(k) for k in order] == [(0, 0), (1, 1)]


@pytest.mark.parametrize("seed", range(400))
def test_order_matches_brute_force(seed):
    rng = random.Random(seed)
    area = rng.choice([3, 4, 6, 16])
    keys = {key_of(rng.randrange(area), rng.randrange(area)) for _ in range(rng.randint(1, 7))}
    order = ssa.interleave_order(keys)
    expected, touches = ssa.brute_force_order(keys)
    assert sorted(order) == sorted(keys)
    assert order == expected
    assert ssa.touching_pairs(order) == touches == ssa.minimal_touches(keys)


@pytest.mark.parametrize("seed", range(300))
def test_order_matches_search_of_pass_ends(seed):
    rng = random.Random(5000 + seed)
    area = rng.choice([4, 5, 6, 8])
    keys = {key_of(rng.randrange(area), rng.randrange(area)) for _ in range(rng.randint(6, 16))}
    order = ssa.interleave_order(keys)
    assert order == ssa.brute_force_order(keys, whole_passes=False)[0]


@pytest.mark.parametrize("seed", range(200))
def test_suffix_costs_take_two_values(seed):
    rng = random.Random(1000 + seed)
    keys = {rng.randrange(256) for _ in range(rng.randint(2, 40))}
    for classes in ssa.permitted_class_orders(keys):
        passes = [ssa.class_members(keys)[c] for c in classes]
        after, entry = ssa.suffix_costs(passes)
        for costs in after + entry:
            assert max(costs.values()) - min(costs.values()) <= 1


def test_classes_never_touch_inside():
    for keys in ssa.class_passes(range(256)):
        for a in keys:
            assert not any(ssa.touch(a, b) for b in keys if b != a)


# table and charge

def test_triangle_charge_is_halved():
    figures = [header_word(0, 0),
               rectangle(0, 0, 4000, 3000, dose=2),
               figure_word(ssa.TRIANGLE_UPPER_RIGHT, 2, 4096, 0, 4000, 3000),
               end_word()]
    model = run(figures, [(ssa.DOSE_WEIGHT + 8, 200)])
    rectangle_charge = (4000 * 3000 * 200) >> 12
    triangle_charge = (4000 * 3000 * 200) >> 13
    assert model.read_register(ssa.SUBFIELD + 4 * key_of(0, 0)) == 1 << 20 | rectangle_charge
    assert model.read_register(ssa.SUBFIELD + 4 * key_of(1, 0)) == 1 << 20 | triangle_charge


def test_charge_saturates_once_per_subfield():
    figures = [header_word(0, 0)]
    figures += [rectangle(0, 0, 4095, 4095, dose=31)] * 3
    figures += [rectangle(4096, 0, 4095, 4095, dose=31)]
    figures += [end_word()]
    model = run(figures, [(ssa.DOSE_WEIGHT + 4 * 31, 0xFF)])
    assert model.read_register(ssa.SUBFIELD) == 3 << 20 | ssa.CHARGE_MAX
    assert model.read_register(ssa.SUBFIELD + 4) == 1 << 20 | ((4095 * 4095 * 255) >> 12)
    assert model.counters[ssa.SATURATED_SUBFIELDS] == 1
    assert model.counters[ssa.CHARGE_OVER] == 0


def test_limits_count_over_threshold():
    figures = [header_word(0, 0)] + [rectangle(0, 0, 64, 64)] * 3 + [rectangle(4096, 0, 64, 64)] * 2
    figures.append(end_word())
    model = run(figures, [(ssa.COUNT_LIMIT, 2), (ssa.CHARGE_LIMIT, 47)])
    assert model.counters[ssa.COUNT_OVER] == 1
    assert model.counters[ssa.CHARGE_OVER] == 1


def test_empty_subfields_read_zero():
    model = run([header_word(0, 0), rectangle(0, 0, 64, 64), end_word()])
    assert model.read_register(ssa.SUBFIELD) == 1 << 20 | 16
    assert model.read_register(ssa.SUBFIELD + 4) == 0
    model.push_figures([header_word(0, 0), rectangle(4096, 0, 8, 8), end_word()])
    assert model.read_register(ssa.SUBFIELD) == 0
    model.push_figures([header_word(0, 0), end_word()])
    assert model.read_register(ssa.SUBFIELD + 4) == 0


# segments, markers and overflow

def test_markers():
    model = Ssa()
    model.push_figures([header_word(1, 2), rectangle(0, 0, 1, 1), end_word()])
    model.push_figures([header_word(1, 2), rectangle(0, 0, 1, 1), end_word()])
    model.push_figures([header_word(3, 4), end_word()])
    model.push_figures([header_word(3, 4), end_word()])
    model.push_figures([header_word(3, 4), rectangle(0, 0, 1, 1), end_word()])
    words = model.output_words()
    assert words[0] == ssa.marker_word(1, 2)
    assert words[3] == ssa.marker_word(3, 4)
    assert words[0] == 7 << 53 | 1 << 36 | 2 << 24
    assert len(words) == 5 and sum(map(ssa.is_marker, words)) == 2
    assert model.totals[ssa.SEGMENTS_OUT] == 5 and model.totals[ssa.SHOTS_OUT] == 3

    model.reset_core()
    model.push_figures([header_word(3, 4), rectangle(0, 0, 1, 1), end_word()])
    assert model.output_words()[5] == ssa.marker_word(3, 4)


def test_overflow_drops_tail_pieces():
    figures = [header_word(0, 0)] + [rectangle(8, 8, 1, 1)] * 2046
    figures += [rectangle(4090, 4090, 10, 10), rectangle(0, 0, 1, 1), end_word()]
    model = run(figures)
    assert model.counters[ssa.DROPPED_SHOTS] == 3
    assert model.counters[ssa.OVERFLOW_SEGMENTS] == 1
    shots = shots_of(model.output_words())
    assert len(shots) == 2048
    assert {position(s.key) for s in shots} == {(0, 0), (1, 0)}

    model.push_figures([header_word(0, 0)] + [rectangle(8, 8, 1, 1)] * 2048 + [end_word()])
    assert model.counters[ssa.OVERFLOW_SEGMENTS] == 1


# registers

def test_register_map():
    model = Ssa()
    assert model.read_register(ssa.ID) == 0x55A00100
    assert model.read_register(ssa.ID + 3) == 0x55A00100
    assert model.read_register(ssa.STATUS) == 0x30
    assert Ssa(merge_ways=16).read_register(ssa.STATUS) == 0x40
    assert model.read_register(ssa.CHARGE_LIMIT) == 0xFFFFF
    assert model.read_register(ssa.COUNT_LIMIT) == 0x800
    assert model.read_register(ssa.DOSE_WEIGHT + 4 * 17) == 0x10

    model.write_register(ssa.CHARGE_LIMIT, 0xFFFFFFFF)
    model.write_register(ssa.COUNT_LIMIT, 0x12345)
    model.write_register(ssa.DOSE_WEIGHT + 4 * 2 + 3, 0x1FF)
    model.write_register(ssa.ID, 0)
    model.write_register(0x01C, 5)
    assert model.read_register(ssa.CHARGE_LIMIT) == 0xFFFFF
    assert model.read_register(ssa.COUNT_LIMIT) == 0x345
    assert model.read_register(ssa.DOSE_WEIGHT + 8) == 0xFF
    assert model.read_register(ssa.ID) == 0x55A00100
    for address in (0x01C, 0x040, 0x180, 0x3FC, 0x800, 0xFFFC):
        assert model.read_register(address) == 0

    model.push_figure(header_word(0, 0))
    assert model.read_register(ssa.STATUS) == 0x31


def test_counters_clear_and_saturate():
    model = Ssa()
    model.push_figures([end_word()] * 70000)
    assert model.read_register(ssa.FORMAT_ERRORS) == 0xFFFF
    model.write_register(ssa.FORMAT_ERRORS, 0x1234)
    assert model.read_register(ssa.FORMAT_ERRORS) == 0
    model.write_register(ssa.SEGMENTS_IN, 0)
    model.push_figures([header_word(0, 0), end_word()])
    assert model.read_register(ssa.SEGMENTS_IN) == 1


def test_reset_clears_state():
    model = Ssa()
    model.write_register(ssa.DOSE_WEIGHT, 3)
    model.push_figures([header_word(0, 0), rectangle(0, 0, 1, 1), end_word(), end_word()])
    model.push_figures([header_word(0, 0), rectangle(0, 0, 1, 1)])
    model.reset_core()
    assert model.read_register(ssa.DOSE_WEIGHT) == 0x10
    assert model.read_register(ssa.FORMAT_ERRORS) == 0
    assert model.read_register(ssa.SEGMENTS_IN) == 0
    assert model.read_register(ssa.SUBFIELD) == 0
    model.push_figure(end_word())
    assert model.read_register(ssa.FORMAT_ERRORS) == 1
    assert len(model.output_words()) == 2
