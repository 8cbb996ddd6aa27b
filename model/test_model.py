import os

import pytest

import gen_cases
import lens
from glasseye_model import (CX, CY, DISPLACEMENT, DROP_COUNT, EARLY_SOF, ENTRY_VALID,
                            EXTRA_LINE, FILL_THRESHOLD, FX, FY, GRID_ADDRESS,
                            GRID_ENTRIES, GRID_X, GRID_Y, GRID_Z, LAST_COLUMN, LONG_LINE,
                            POINT_DROPPED, SHORT_LINE, STATUS, WAIT_SOF, WIDTH,
                            GlasseyeModel, convert, drain_row, interpolate,
                            interpolate_ray, pack_entry, project, ratio, read_hex,
                            reciprocal, round_half_away)

PINHOLE_GRID = lens.Lens(256.0, 161.5, 118.75, 0.0, 0.0).grid()
NEAR = 4000
FAR = 12000


# HELPERS
def configured_model(displacement=4, grid=PINHOLE_GRID):
    model = GlasseyeModel(grid)
    for address, value in ((FX, lens.FX), (FY, lens.FY), (CX, lens.CX), (CY, lens.CY),
                           (DISPLACEMENT, displacement), (FILL_THRESHOLD, 0x30)):
        model.write_register(address, value)
    return model


def feed_lines(model, lines, range_value, first_line=0, sof=True):
    for line in range(first_line, first_line + lines):
        for column in range(WIDTH):
            model.accept(range_value, sof=sof and line == 0 and column == 0,
                         eol=column == LAST_COLUMN)


def rect_rows(model):
    rows = [[]]
    for sof, eol, data in model.rect:
        rows[-1].append((sof, data))
        if eol:
            rows.append([])
    assert rows[-1] == []
    return rows[:-1]


def valid_depths(row):
    return [data for _, data in row if data and not data & 0x8000]


# ROUNDING
def test_converter_rounds_half_away_from_zero():
    assert round_half_away(1 << 15) == 1
    assert round_half_away(-(1 << 15)) == -1
    assert round_half_away((1 << 15) - 1) == 0
    assert round_half_away(-(1 << 15) + 1) == 0
    assert round_half_away(3 << 15) == 2
    assert round_half_away(-(3 << 15)) == -2
    assert convert(2, (16384, -16384, 16383)) == (1, -1, 0)


def test_converter_fits_sixteen_bits():
    assert convert(0xFFFF, (-32768, 32767, 0)) == (-32768, 32767, 0)


def test_interpolator_rounds_half_up():
    assert interpolate((8,), (0,), 0) == (1,)
    assert interpolate((-8,), (0,), 0) == (0,)
    assert interpolate((-9,), (0,), 0) == (-1,)

    # Half-way sums through the whole interpolator, both signs
    def grid_entry(value):
        return lambda row, column: (value, 0, 0) if (row, column) == (0, 0) else (0, 0, 0)

    assert interpolate_ray(grid_entry(2), 8, 8) == (1, 0, 0)
    assert interpolate_ray(grid_entry(-2), 8, 8) == (0, 0, 0)
    assert interpolate_ray(grid_entry(-3), 8, 8) == (-1, 0, 0)


def test_projection_tie_rounds_up():
    fx = 256 * 128
    cx = 160 * 128
    assert project((4, 0, 2048), fx, fx, cx, cx) == (161, 160)
    assert project((-4, 4, 2048), fx, fx, cx, cx) == (160, 161)
    assert project((3, 0, 2048), fx, fx, cx, cx) == (160, 160)
    assert project((5, 0, 2048), fx, fx, cx, cx) == (161, 160)


def test_projection_skips_z_zero_and_below():
    assert project((4, 4, 0), lens.FX, lens.FY, lens.CX, lens.CY) is None
    assert project((4, 4, -1), lens.FX, lens.FY, lens.CX, lens.CY) is None


def test_ratio_saturates():
    assert ratio(32767, 1) == (1 << 17) - 1
    assert ratio(-32768, 1) == -(1 << 17)


# RECIPROCAL
@pytest.mark.parametrize("width", range(16, 21))
def test_reciprocal_is_exact_at_powers_of_two(width):
    for exponent in range(15):
        z = 1 << exponent
        scale, shift = reciprocal(z, width)
        assert scale == 1 << (width - 1)
        assert shift == width - 2 - (14 - exponent)
        for x in (-32768, -1000, -5, -1, 1, 4, 777, 32767):
            exact = x << (15 - exponent)
            assert ratio(x, z, width) == max(-(1 << 17), min((1 << 17) - 1, exact))


@pytest.mark.parametrize("width", [16, 18, 20])
def test_reciprocal_matches_integer_division(width):
    for z in range(1, 1 << 15):
        normalize = 15 - z.bit_length()
        normalized = z << normalize
        scale, shift = reciprocal(z, width)
        if normalized == 1 << 14:
            assert (scale, shift) == (1 << (width - 1), width - 2 - normalize)
        else:
            assert scale == (1 << (width + 14)) // normalized
            assert shift == width - 1 - normalize
        assert 1 << (width - 1) <= scale < 1 << width
        assert shift >= 0


# HOLE FILL
def entries_with(values):
    entries = [0] * WIDTH
    for column, z in values.items():
        entries[column] = ENTRY_VALID | z
    return entries


def test_hole_fill_takes_smaller_neighbour_within_threshold():
    words = drain_row(entries_with({10: 500, 12: 530, 20: 500, 22: 531}), 30, False)
    assert words[11] == (False, False, 0x8000 | 500)
    assert words[21] == (False, False, 0)
    assert words[10] == (False, False, 500)


def test_hole_fill_needs_two_valid_neighbours():
    words = drain_row(entries_with({1: 100, 3: 110, 5: 120, 7: 130, 10: 140}), 200, False)
    assert [data for _, _, data in words[1:11]] == [
        100, 0x8000 | 100, 110, 0x8000 | 110, 120, 0x8000 | 120, 130, 0, 0, 140]


def test_hole_fill_never_at_row_ends():
    words = drain_row(entries_with({1: 200, 317: 200, LAST_COLUMN: 200}), 100, True)
    assert words[0] == (True, False, 0)
    assert words[318] == (False, False, 0x8000 | 200)
    words = drain_row(entries_with({0: 200, 318: 200}), 100, False)
    assert words[0] == (False, False, 200)
    assert words[LAST_COLUMN] == (False, True, 0)


# RELEASE ORDER
def test_rows_release_behind_the_line():
    model = configured_model()
    feed_lines(model, 239, NEAR)
    assert len(rect_rows(model)) == 235
    feed_lines(model, 1, NEAR, first_line=239)
    rows = rect_rows(model)
    assert len(rows) == 240
    assert [index for index, row in enumerate(rows) if row[0][0]] == [0]


def test_early_sof_releases_old_rows_before_the_new_frame():
    model = configured_model()
    feed_lines(model, 10, NEAR)
    assert len(rect_rows(model)) == 6
    model.accept(FAR, sof=True)
    rows = rect_rows(model)
    assert len(rows) == 14
    assert model.status & EARLY_SOF
    assert all(valid_depths(row) and max(valid_depths(row)) < 2100 for row in rows[:10])
    assert all(data == 0 for row in rows[10:] for _, data in row)

    for column in range(1, WIDTH):
        model.accept(FAR, eol=column == LAST_COLUMN)
    feed_lines(model, 239, FAR, first_line=1, sof=False)
    rows = rect_rows(model)
    assert len(rows) == 14 + 240
    assert [index for index, row in enumerate(rows) if row[0][0]] == [0, 14]
    assert all(min(valid_depths(row)) > 4000 for row in rows[14:])


def test_early_sof_in_mid_line_counts_that_line():
    model = configured_model()
    feed_lines(model, 5, NEAR)
    for column in range(10):
        model.accept(NEAR)
    model.accept(FAR, sof=True)
    assert len(rect_rows(model)) == 10


def test_sof_after_line_239_is_not_early():
    model = configured_model()
    feed_lines(model, 240, NEAR)
    model.accept(FAR, sof=True)
    assert not model.status & EARLY_SOF
    assert len(rect_rows(model)) == 240


# SPLAT
def test_window_takes_rows_within_displacement_and_keeps_the_nearest():
    model = configured_model(displacement=2, grid=[pack_entry(0, 0, 32767)] * GRID_ENTRIES)
    for line in range(125):
        model.accept(5000 + 40 * abs(line - 119), sof=line == 0, eol=True)
    assert model.drop_count == 120
    model.accept(NEAR, sof=True)
    rows = rect_rows(model)
    assert len(rows) == 127
    assert rows[119][162] == (False, convert(5000, (0, 0, 32767))[2])
    assert sum(data != 0 for row in rows for _, data in row) == 1


# DISPLACEMENT
def test_displacement_saturates_at_four():
    model = configured_model()
    for value, expected in ((0, 0), (3, 3), (4, 4), (5, 4), (6, 4), (7, 4), (0x000A, 2)):
        model.write_register(DISPLACEMENT, value)
        assert model.read_register(DISPLACEMENT) == expected


def test_displacement_is_taken_at_sof():
    model = configured_model(displacement=7)
    feed_lines(model, 11, NEAR)
    assert len(rect_rows(model)) == 7
    model.write_register(DISPLACEMENT, 2)
    feed_lines(model, 1, NEAR, first_line=11)
    assert len(rect_rows(model)) == 8
    feed_lines(model, 228, NEAR, first_line=12)
    feed_lines(model, 11, NEAR)
    assert len(rect_rows(model)) == 240 + 9


# DROPS AND STATUS
def test_drops_are_counted_and_saturate():
    model = configured_model()
    model.accept(0, sof=True)
    assert model.drop_count == 1
    assert model.status & POINT_DROPPED
    model.drop_count = 0xFFFE
    model.accept(0)
    model.accept(0)
    assert model.read_register(DROP_COUNT) == 0xFFFF
    model.write_register(DROP_COUNT, 0x1234)
    assert model.read_register(DROP_COUNT) == 0


def test_frame_and_marker_errors():
    model = configured_model()
    model.accept(NEAR, eol=True)
    assert model.points == [] and model.status == WAIT_SOF

    model.accept(NEAR, sof=True, eol=True)
    assert model.status & SHORT_LINE
    for column in range(WIDTH + 2):
        model.accept(NEAR, eol=column == WIDTH + 1)
    assert model.status & LONG_LINE
    assert model.points[-2:] == [(False, False, 0), (False, True, 0)]
    assert model.drop_count == 0

    feed_lines(model, 238, NEAR, first_line=2, sof=False)
    model.accept(NEAR)
    assert model.status & EXTRA_LINE
    assert model.points[-1] == (False, False, 0)
    assert len(model.points) == 1 + 322 + 238 * WIDTH + 1


def test_status_clears_on_write_one():
    model = configured_model()
    model.status = SHORT_LINE | LONG_LINE | POINT_DROPPED
    model.write_register(STATUS, LONG_LINE | WAIT_SOF)
    assert model.read_register(STATUS) == SHORT_LINE | POINT_DROPPED


# GRID ACCESS
def test_grid_registers_write_and_move_on():
    model = GlasseyeModel([0] * GRID_ENTRIES)
    model.write_register(GRID_ADDRESS, 15 << 5 | 19)
    for value in (1, 2):
        model.write_register(GRID_X, value)
        model.write_register(GRID_Y, 0x10 + value)
        model.write_register(GRID_Z, 0x20 + value)
    assert model.grid_entry(15, 19) == (1, 0x11, 0x21)
    assert model.grid_entry(15, 20) == (2, 0x12, 0x22)
    assert model.read_register(GRID_ADDRESS) == 0
    model.write_register(GRID_ADDRESS, 15 << 5 | 20)
    assert model.read_register(GRID_Z) == 0x22
    assert model.read_register(GRID_ADDRESS) == 0


# LENS AND CASES
@pytest.mark.parametrize("chosen_lens", [lens.WORKLOAD_LENS, lens.RELOAD_LENS])
def test_lens_displacement_reaches_four_rows_and_no_further(chosen_lens):
    largest = lens.largest_vertical_displacement(chosen_lens.grid())
    assert 3.99 < largest <= 4


def test_some_line_ends_leave_the_grid():
    ray = lens.grid_ray_function(lens.WORKLOAD_LENS.grid())
    outside = 0
    for v in range(240):
        for u in (0, LAST_COLUMN):
            point = convert(0x4000, ray(u, v))
            column, _ = project(point, lens.FX, lens.FY, lens.CX, lens.CY)
            outside += not 0 <= column <= LAST_COLUMN
    assert 0 < outside < 480


def test_committed_case_matches_generator():
    folder = os.path.join(gen_cases.REPOSITORY, "tests", "cases", "early_sof")
    grid = lens.WORKLOAD_LENS.grid()
    commands = gen_cases.early_sof(grid) + [gen_cases.END << 28]
    model = GlasseyeModel(grid)
    model.run(commands)
    assert read_hex(os.path.join(folder, "grid.hex")) == grid
    assert read_hex(os.path.join(folder, "stimulus.hex")) == commands
    points = read_hex(os.path.join(folder, "points.hex"))
    assert points == [e << 49 | s << 48 | d for s, e, d in model.points] + [gen_cases.POINT_END]
    rect = read_hex(os.path.join(folder, "rect.hex"))
    assert rect == [e << 17 | s << 16 | d for s, e, d in model.rect] + [gen_cases.RECT_END]
    assert read_hex(os.path.join(folder, "final.hex")) == [model.status, model.drop_count]
