import math
from fractions import Fraction

from glasseye_model import (GRID_COLUMNS, GRID_PITCH, GRID_ROWS, HEIGHT, WIDTH,
                            interpolate_ray, pack_entry, unpack_entry)

# RECTIFIED CAMERA, UQ9.7
# fx = fy = 256.0 lets a point with a power-of-two Z project onto an exact half
# pixel, which the scenes use to place ties.
FX = 256 * 128
FY = 256 * 128
CX = round(161.5 * 128)
CY = round(118.75 * 128)


def to_q15(value):
    return max(-32768, min(32767, round(value * 32768)))


class Lens:
    """Pinhole with radial distortion, x_d = x_u * (1 + k1 r^2 + k2 r^4)."""

    def __init__(self, focal, center_x, center_y, k1, k2):
        self.focal = focal
        self.center_x = center_x
        self.center_y = center_y
        self.k1 = k1
        self.k2 = k2

    def undistort(self, xd, yd):
        xu, yu = xd, yd
        for _ in range(200):
            r2 = xu * xu + yu * yu
            gain = 1 + self.k1 * r2 + self.k2 * r2 * r2
            next_x, next_y = xd / gain, yd / gain
            if abs(next_x - xu) + abs(next_y - yu) < 1e-13:
                return next_x, next_y
            xu, yu = next_x, next_y
        raise ArithmeticError("undistortion did not converge")

    def ray(self, u, v):
        xu, yu = self.undistort((u - self.center_x) / self.focal,
                                (v - self.center_y) / self.focal)
        norm = math.sqrt(xu * xu + yu * yu + 1)
        return xu / norm, yu / norm, 1 / norm

    def grid(self):
        words = []
        for row in range(GRID_ROWS):
            for column in range(GRID_COLUMNS):
                x, y, z = self.ray(GRID_PITCH * column, GRID_PITCH * row)
                words.append(pack_entry(to_q15(x), to_q15(y), to_q15(z)))
        return words


# LENSES
# k1 is set so that the largest vertical displacement on the grid is just
# under four rows, the reach of the window at D = 4.
WORKLOAD_LENS = Lens(focal=250.0, center_x=161.5, center_y=118.75, k1=-0.10968, k2=0.3)
RELOAD_LENS = Lens(focal=262.0, center_x=161.5, center_y=118.75, k1=-0.0824, k2=0.0)


def grid_ray_function(grid):
    entries = [unpack_entry(word) for word in grid]
    return lambda u, v: interpolate_ray(
        lambda row, column: entries[row * GRID_COLUMNS + column], u, v)


def largest_vertical_displacement(grid, fy=FY, cy=CY):
    """Largest |v' - v| in rows over every pixel, exact, before rounding."""
    ray = grid_ray_function(grid)
    largest = Fraction(0)
    for v in range(HEIGHT):
        for u in range(WIDTH):
            _, y, z = ray(u, v)
            displacement = Fraction(abs(fy * y + (cy - 128 * v) * z), 128 * z)
            largest = max(largest, displacement)
    return largest
