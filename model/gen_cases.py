import argparse
import os
import sys
from collections import Counter

import lens
import scenes
from glasseye_model import (CX, CY, DISPLACEMENT, END, FILL_THRESHOLD, FX, FY, GAP,
                            GRID_RELOAD, HEIGHT, PIXEL, RECIP_WIDTH, REGISTER_WRITE,
                            WIDTH, GlasseyeModel, ratio, write_hex)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILL_THRESHOLD_VALUE = 0x0030
SOF_RANGE = 0x0400
POINT_END = 1 << 51
RECT_END = 1 << 19


# COMMANDS
def pixel(range_value, sof=False, eol=False):
    return PIXEL << 28 | int(eol) << 17 | int(sof) << 16 | range_value


def write(address, data):
    return REGISTER_WRITE << 28 | address << 16 | data


def gap(cycles):
    return GAP << 28 | cycles


def configuration(displacement=4):
    return [
        write(FX, lens.FX),
        write(FY, lens.FY),
        write(CX, lens.CX),
        write(CY, lens.CY),
        write(DISPLACEMENT, displacement),
        write(FILL_THRESHOLD, FILL_THRESHOLD_VALUE),
    ]


def line(ranges, number, length=WIDTH, start=0, sof=False, eol=True):
    """Words of columns start to length - 1 of a line."""
    row = ranges[number % HEIGHT]
    return [pixel(row[column % WIDTH], sof=sof and column == start,
                  eol=eol and column == length - 1)
            for column in range(start, length)]


def frame(ranges, lines=HEIGHT):
    words = []
    for number in range(lines):
        words += line(ranges, number, sof=number == 0)
    return words


def start_of_frame():
    return [pixel(SOF_RANGE, sof=True)]


# CASES
def workload(grid):
    ray = lens.grid_ray_function(grid)
    commands = configuration()
    commands += frame(scenes.room().ranges(ray))
    commands += frame(scenes.blocks().ranges(ray))
    return commands + start_of_frame()


def reset_frame(grid):
    ranges = scenes.ramp(seed=4).ranges(lens.grid_ray_function(grid))

    # The stream is picked up in mid-frame, so these words are dropped until the sof
    commands = configuration()
    commands += line(ranges, 57, start=300) + line(ranges, 58, length=9, eol=False)
    commands += frame(ranges)
    return commands + start_of_frame()


def markers(grid):
    ray = lens.grid_ray_function(grid)
    first = scenes.ramp(seed=5).ranges(ray)
    second = scenes.room(seed=6).ranges(ray)

    # Short and long lines, then a sof in mid-line
    commands = configuration()
    commands += [pixel(first[0][0], sof=True, eol=True)]
    lengths = {3: 200, 5: 1, 8: 319, 11: 321, 14: 340, 17: 2}
    for number in range(1, 20):
        commands += line(first, number, length=lengths.get(number, WIDTH))
        if number == 6:
            commands += [gap(40)]
    commands += line(first, 20, length=150, eol=False)

    # New frame to line 239, with its own short and long lines
    lengths = {100: 160, 101: 330, 238: 318, 239: 325}
    for number in range(HEIGHT):
        commands += line(second, number, length=lengths.get(number, WIDTH), sof=number == 0)
        if number == 120:
            commands += [gap(500)]

    # Lines 240 to 242 belong to no frame
    for number in range(3):
        commands += line(first, 200 + number)
    return commands + [gap(20)] + start_of_frame()


def early_sof(grid):
    ray = lens.grid_ray_function(grid)
    commands = configuration()
    commands += frame(scenes.blocks(seed=7).ranges(ray), lines=100)
    commands += frame(scenes.ramp(seed=8).ranges(ray), lines=30)
    return commands + start_of_frame()


def d_change(grid):
    ray = lens.grid_ray_function(grid)
    first = frame(scenes.room(seed=9).ranges(ray))
    line_100 = 100 * WIDTH
    commands = configuration(displacement=4)
    commands += first[:line_100] + [write(DISPLACEMENT, 2)] + first[line_100:]
    commands += frame(scenes.ramp(seed=10).ranges(ray), lines=40)
    return commands + start_of_frame()


def grid_reload(grid, grid2):
    commands = configuration()
    commands += frame(scenes.room(seed=11).ranges(lens.grid_ray_function(grid)))
    commands += [GRID_RELOAD << 28]
    commands += frame(scenes.blocks(seed=12).ranges(lens.grid_ray_function(grid2)), lines=40)
    return commands + start_of_frame()


# COVERAGE SUMMARY
def window_summary(log):
    counts = Counter()
    previous = None
    for _, line_number, point, target, outcome in log:
        counts[outcome] += 1
        if target is None:
            previous = None
            continue
        x, y, z = point
        if z & (z - 1) == 0:
            counts["power-of-two Z"] += 1
            counts["u' tie"] += scenes.is_tie(lens.FX, lens.CX, ratio(x, z))
            counts["v' tie"] += scenes.is_tie(lens.FY, lens.CY, ratio(y, z))
        if outcome not in ("written", "kept"):
            previous = None
            continue
        column, row = target
        counts["largest |v' - L|"] = max(counts["largest |v' - L|"], abs(row - line_number))
        if previous and previous[:2] == (row, column // 2):
            if previous[2] != column:
                counts["same word, other half"] += 1
            elif z < previous[3]:
                counts["same entry, nearer"] += 1
            elif z > previous[3]:
                counts["same entry, farther"] += 1
        previous = (row, column // 2, column, z)
    return counts


def rect_summary(rect):
    counts = Counter()
    for _, _, data in rect:
        if data == 0:
            counts["holes"] += 1
        elif data & 0x8000:
            counts["filled"] += 1
    return counts


# FILES
def write_case(folder, grid, grid2, commands, recip_width):
    os.makedirs(folder, exist_ok=True)
    model = GlasseyeModel(grid, recip_width)
    model.window_log = []
    model.run(commands, grid2)

    write_hex(os.path.join(folder, "grid.hex"), grid, 12)
    if grid2 is not None:
        write_hex(os.path.join(folder, "grid2.hex"), grid2, 12)
    write_hex(os.path.join(folder, "stimulus.hex"), commands, 8)
    write_hex(os.path.join(folder, "points.hex"),
              [eol << 49 | sof << 48 | data for sof, eol, data in model.points] + [POINT_END], 13)
    write_hex(os.path.join(folder, "rect.hex"),
              [eol << 17 | sof << 16 | data for sof, eol, data in model.rect] + [RECT_END], 5)
    write_hex(os.path.join(folder, "final.hex"), [model.status, model.drop_count], 4)
    return model


def main():
    parser = argparse.ArgumentParser(
        description="Write the testbench cases and their expected outputs.")
    parser.add_argument("--recip-width", type=int, default=RECIP_WIDTH, choices=range(16, 21))
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    arguments = parser.parse_args()

    grid = lens.WORKLOAD_LENS.grid()
    grid2 = lens.RELOAD_LENS.grid()
    cases = {
        "workload": (grid, None, lambda: workload(grid)),
        "reset_frame": (grid, None, lambda: reset_frame(grid)),
        "markers": (grid, None, lambda: markers(grid)),
        "early_sof": (grid, None, lambda: early_sof(grid)),
        "d_change": (grid, None, lambda: d_change(grid)),
        "grid_reload": (grid, grid2, lambda: grid_reload(grid, grid2)),
    }

    print(f"Writing generated case files to {arguments.output} (RECIP_WIDTH = "
          f"{arguments.recip_width}); change model/gen_cases.py, not the files.")
    for displacement_lens, name in ((lens.WORKLOAD_LENS, "grid"), (lens.RELOAD_LENS, "grid2")):
        largest = lens.largest_vertical_displacement(displacement_lens.grid())
        print(f"{name}: largest vertical displacement {float(largest):.4f} rows")

    total = 0
    for name, (case_grid, case_grid2, build) in cases.items():
        if arguments.case and name not in arguments.case:
            continue
        folder = os.path.join(arguments.output, name)
        commands = build() + [END << 28]
        model = write_case(folder, case_grid, case_grid2, commands, arguments.recip_width)
        size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
        total += size
        print(f"{name}: {len(commands)} commands, {len(model.points)} points, "
              f"{len(model.rect)} rect pixels, status {model.status:04x}, "
              f"drop_count {model.drop_count}, {size} bytes")
        summary = window_summary(model.window_log) + rect_summary(model.rect)
        print("    " + ", ".join(f"{key} {value}" for key, value in sorted(summary.items())))
    print(f"total {total} bytes")


if __name__ == "__main__":
    sys.exit(main())
