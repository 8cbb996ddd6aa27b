import math
import random

from glasseye_model import HEIGHT, LAST_COLUMN, WIDTH, convert, ratio
from lens import CX, CY, FX, FY

RANGE_PER_MM = 4
MAX_RANGE = 0xFFFF


def unit(ray):
    length = math.sqrt(sum(component * component for component in ray))
    return tuple(component / length for component in ray)


def dot(a, b):
    return sum(p * q for p, q in zip(a, b))


def is_tie(focal, center, ratio_value):
    return (focal * ratio_value + center * (1 << 15)) % (1 << 22) == 1 << 21


# SURFACES
# Distances are in mm along the unit ray; X right, Y down, Z forward.
class Plane:
    def __init__(self, normal, distance):
        length = math.sqrt(dot(normal, normal))
        self.normal = tuple(component / length for component in normal)
        self.distance = distance

    def hit(self, direction):
        facing = dot(self.normal, direction)
        if facing <= 1e-6:
            return None
        return self.distance / facing


class Face:
    """Face of a box, square to the optical axis and bounded in X and Y."""

    def __init__(self, depth, x_range, y_range):
        self.depth = depth
        self.x_range = x_range
        self.y_range = y_range

    def hit(self, direction):
        distance = self.depth / direction[2]
        x = distance * direction[0]
        y = distance * direction[1]
        if self.x_range[0] <= x <= self.x_range[1] and self.y_range[0] <= y <= self.y_range[1]:
            return distance
        return None


class Sphere:
    def __init__(self, center, radius):
        self.center = center
        self.radius = radius

    def hit(self, direction):
        along = dot(direction, self.center)
        discriminant = along * along - dot(self.center, self.center) + self.radius ** 2
        if discriminant < 0:
            return None
        distance = along - math.sqrt(discriminant)
        return distance if distance > 0 else None


class Plate:
    """Image region whose points all have one power-of-two Z.

    Each range is picked from those that give exactly that Z, preferring one
    whose projection is an exact tie in u' or v'. Ties are found with the
    reciprocal of the projector, which is exact at a power of two for every
    reciprocal width.
    """

    def __init__(self, columns, rows, z):
        self.columns = columns
        self.rows = rows
        self.z = z

    def contains(self, u, v):
        return self.columns[0] <= u <= self.columns[1] and self.rows[0] <= v <= self.rows[1]

    def range_for(self, ray):
        low = ((2 * self.z - 1) << 15) // ray[2]
        high = ((2 * self.z + 1) << 15) // ray[2] + 1
        best_range = None
        best_score = -1
        for range_value in range(low, high + 1):
            x, y, z = convert(range_value, ray)
            if z != self.z:
                continue
            score = (is_tie(FX, CX, ratio(x, z)) * 2) + is_tie(FY, CY, ratio(y, z))
            if score > best_score:
                best_range, best_score = range_value, score
        if best_range is None or best_range > MAX_RANGE:
            raise ValueError(f"no range gives Z = {self.z}")
        return best_range


# SCENES
class Scene:
    def __init__(self, surfaces, plates=(), noise=0, invalid=0.0, blank_line_ends=(),
                 blank_blocks=(), seed=1):
        self.surfaces = surfaces
        self.plates = plates
        self.noise = noise
        self.invalid = invalid
        self.blank_line_ends = set(blank_line_ends)
        self.blank_blocks = blank_blocks
        self.seed = seed

    def range_at(self, u, v, ray, generator):
        for plate in self.plates:
            if plate.contains(u, v):
                return plate.range_for(ray)
        direction = unit(ray)
        hits = [surface.hit(direction) for surface in self.surfaces]
        distance = min(hit for hit in hits if hit is not None)
        range_value = round(distance * RANGE_PER_MM) + generator.randint(-self.noise, self.noise)
        return max(1, min(MAX_RANGE, range_value))

    def ranges(self, ray):
        """Range image in 0.25 mm, rows of 320; ray(u, v) gives the Q1.15 ray."""
        generator = random.Random(self.seed)
        image = []
        for v in range(HEIGHT):
            line = []
            for u in range(WIDTH):
                range_value = self.range_at(u, v, ray(u, v), generator)
                if generator.random() < self.invalid:
                    range_value = 0
                line.append(range_value)
            if v in self.blank_line_ends:
                line[LAST_COLUMN] = 0
            image.append(line)

        for columns, rows in self.blank_blocks:
            for v in range(rows[0], rows[1] + 1):
                for u in range(columns[0], columns[1] + 1):
                    image[v][u] = 0
        return image


def room(seed=1):
    return Scene(
        surfaces=[
            Plane((0.2, 0.0, 1.0), 3000),
            Plane((0.0, 1.0, 0.0), 900),
            Face(1400, (-500, 100), (-300, 400)),
            Face(800, (250, 520), (60, 420)),
        ],
        plates=[
            Plate((196, 260), (24, 70), 2048),
            Plate((120, 170), (176, 206), 1024),
            Plate((20, 70), (100, 130), 4096),
        ],
        noise=6,
        invalid=0.004,
        blank_line_ends=range(2, HEIGHT, 5),
        blank_blocks=[((60, 62), (180, 181)), ((300, 301), (40, 40))],
        seed=seed,
    )


def blocks(seed=2):
    return Scene(
        surfaces=[
            Plane((-0.25, -0.1, 1.0), 4200),
            Plane((0.0, 1.0, 0.0), 1200),
            Face(1000, (-1400, -900), (-900, 700)),
            Face(1300, (-900, -400), (-900, 700)),
            Face(1600, (-400, 100), (-900, 700)),
            Sphere((450.0, -50.0, 1300.0), 320.0),
        ],
        plates=[
            Plate((230, 300), (150, 200), 8192),
            Plate((140, 180), (20, 60), 512),
            Plate((150, 175), (110, 125), 16384),
        ],
        noise=4,
        invalid=0.002,
        blank_line_ends=range(0, HEIGHT, 11),
        blank_blocks=[((200, 201), (90, 93))],
        seed=seed,
    )


def ramp(seed=3):
    return Scene(
        surfaces=[
            Plane((0.1, -0.6, 1.0), 2500),
            Face(1100, (-300, 300), (-200, 250)),
        ],
        plates=[Plate((60, 110), (60, 90), 2048)],
        noise=5,
        invalid=0.003,
        blank_line_ends=range(1, HEIGHT, 13),
        seed=seed,
    )
