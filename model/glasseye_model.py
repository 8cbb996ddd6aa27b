from functools import lru_cache

# SIZES AND FORMATS
WIDTH = 320
HEIGHT = 240
LAST_COLUMN = WIDTH - 1
LAST_LINE = HEIGHT - 1
GRID_COLUMNS = 21
GRID_ROWS = 16
GRID_ENTRIES = GRID_COLUMNS * GRID_ROWS
GRID_PITCH = 16
RECIP_WIDTH = 20
RATIO_BITS = 18

# REGISTER ADDRESSES
BLOCK_ID = 0x00
DISPLACEMENT = 0x01
FILL_THRESHOLD = 0x02
FX = 0x03
FY = 0x04
CX = 0x05
CY = 0x06
GRID_ADDRESS = 0x08
GRID_X = 0x09
GRID_Y = 0x0A
GRID_Z = 0x0B
STATUS = 0x0C
DROP_COUNT = 0x0D
BIST_STATUS = 0x10
BIST_CONTROL = 0x11

BLOCK_ID_VALUE = 0x4C44
MAX_DISPLACEMENT = 4

# STATUS BITS
SHORT_LINE = 1 << 0
LONG_LINE = 1 << 1
EARLY_SOF = 1 << 2
EXTRA_LINE = 1 << 3
WAIT_SOF = 1 << 4
POINT_DROPPED = 1 << 5

# STIMULUS COMMAND KINDS
PIXEL = 0
REGISTER_WRITE = 1
GAP = 2
GRID_RELOAD = 3
END = 15

ENTRY_VALID = 0x8000
FILLED = 0x8000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


# GRID ENTRIES
def pack_entry(x, y, z):
    return (z & 0xFFFF) << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)


def unpack_entry(word):
    return signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16)


def ram_location(row, column):
    return row % 2, 21 * (row // 2) + column


# RAY INTERPOLATOR
def vertical_sum(top, bottom, fraction):
    return tuple((16 - fraction) * a + fraction * b for a, b in zip(top, bottom))


def interpolate(left, right, fraction):
    return tuple(((16 - fraction) * a + fraction * b + 128) >> 8
                 for a, b in zip(left, right))


def interpolate_ray(entry, u, v):
    """Ray of pixel (u, v) in Q1.15; entry(row, column) gives a grid entry."""
    column, fraction_u = divmod(u, GRID_PITCH)
    row, fraction_v = divmod(v, GRID_PITCH)
    left = vertical_sum(entry(row, column), entry(row + 1, column), fraction_v)
    right = vertical_sum(entry(row, column + 1), entry(row + 1, column + 1), fraction_v)
    return interpolate(left, right, fraction_u)


# POINT CONVERTER
def round_half_away(product):
    if product >= 0:
        return (product + (1 << 15)) >> 16
    return -((-product + (1 << 15)) >> 16)


def convert(range_value, ray):
    return tuple(round_half_away(range_value * component) for component in ray)


def point_word(point):
    x, y, z = point
    return (z & 0xFFFF) << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)


# PROJECTOR
@lru_cache(maxsize=None)
def reciprocal(z, width=RECIP_WIDTH):
    """Truncated reciprocal R and ratio shift k of 1 <= z <= 32767."""
    shift = 0
    normalized = z
    while normalized < 1 << 14:
        normalized <<= 1
        shift += 1

    # Restoring division of 2^(W+14) by the normalized Z, one quotient bit a step
    remainder = 0
    quotient = 0
    dividend = 1 << (width + 14)
    for bit in range(width + 14, -1, -1):
        remainder = remainder << 1 | (dividend >> bit & 1)
        quotient <<= 1
        if remainder >= normalized:
            remainder -= normalized
            quotient |= 1

    # Only Zn = 2^14 reaches 2^W, which is held in W bits with the shift one less
    if quotient == 1 << width:
        return 1 << (width - 1), width - 2 - shift
    return quotient, width - 1 - shift


def ratio(value, z, width=RECIP_WIDTH):
    scale, shift = reciprocal(z, width)
    return saturate((value * scale) >> shift, RATIO_BITS)


def project_ratio(focal, center, ratio_value):
    return (focal * ratio_value + center * (1 << 15) + (1 << 21)) >> 22


def project(point, fx, fy, cx, cy, width=RECIP_WIDTH):
    """(u', v') of a point, or None when Z <= 0."""
    x, y, z = point
    if z <= 0:
        return None
    return (project_ratio(fx, cx, ratio(x, z, width)),
            project_ratio(fy, cy, ratio(y, z, width)))


# DRAIN
def drain_row(entries, threshold, first_row):
    """Rectified words of one row as (sof, eol, data)."""
    words = []
    for column, entry in enumerate(entries):
        data = entry & 0x7FFF if entry & ENTRY_VALID else 0
        if not entry & ENTRY_VALID and 0 < column < LAST_COLUMN:
            left = entries[column - 1]
            right = entries[column + 1]
            if left & ENTRY_VALID and right & ENTRY_VALID:
                left_z = left & 0x7FFF
                right_z = right & 0x7FFF
                if abs(left_z - right_z) <= threshold:
                    data = FILLED | min(left_z, right_z)
        words.append((first_row and column == 0, column == LAST_COLUMN, data))
    return words


class GlasseyeModel:
    def __init__(self, grid, recip_width=RECIP_WIDTH):
        self.recip_width = recip_width
        self.ray_ram = [[0] * 256 for _ in range(2)]
        self.ray_cache = {}
        self.load_grid(grid)
        self.points = []
        self.rect = []
        self.window_log = None
        self.reset()

    # RESET STATE
    def reset(self):
        self.displacement = 4
        self.fill_threshold = 0x0020
        self.fx = 0x7D00
        self.fy = 0x7D00
        self.cx = 0x5000
        self.cy = 0x3C00
        self.grid_address = 0
        self.grid_x = 0
        self.grid_y = 0
        self.grid_z = 0
        self.status = 0
        self.drop_count = 0
        self.bist_control = 0

        self.waiting_for_sof = True
        self.frame_open = False
        self.frame_displacement = 0
        self.column = 0
        self.line = 0
        self.last_line = 0
        self.released_up_to = -1
        self.rows = {}

    # RAY GRID
    def load_grid(self, grid):
        for index, word in enumerate(grid):
            self.write_grid_entry(*divmod(index, GRID_COLUMNS), word)

    def write_grid_entry(self, row, column, word):
        ram, address = ram_location(row, column)
        self.ray_ram[ram][address] = word
        self.ray_cache.clear()

    def grid_entry(self, row, column):
        ram, address = ram_location(row, column)
        return unpack_entry(self.ray_ram[ram][address])

    def ray(self, u, v):
        key = (u, v)
        if key not in self.ray_cache:
            self.ray_cache[key] = interpolate_ray(self.grid_entry, u, v)
        return self.ray_cache[key]

    def fetch_grid_registers(self):
        ram, address = ram_location(self.grid_address >> 5, self.grid_address & 0x1F)
        word = self.ray_ram[ram][address]
        self.grid_x = word & 0xFFFF
        self.grid_y = word >> 16 & 0xFFFF
        self.grid_z = word >> 32 & 0xFFFF

    def advance_grid_address(self):
        row = self.grid_address >> 5
        column = self.grid_address & 0x1F
        if column >= GRID_COLUMNS - 1:
            column = 0
            row = (row + 1) % GRID_ROWS
        else:
            column += 1
        self.grid_address = row << 5 | column

    def reload_grid(self, grid):
        self.write_register(GRID_ADDRESS, 0)
        for word in grid:
            self.write_register(GRID_X, word & 0xFFFF)
            self.write_register(GRID_Y, word >> 16 & 0xFFFF)
            self.write_register(GRID_Z, word >> 32 & 0xFFFF)

    # REGISTERS
    def write_register(self, address, data):
        data &= 0xFFFF
        if address == DISPLACEMENT:
            self.displacement = min(data & 0x7, MAX_DISPLACEMENT)
        elif address == FILL_THRESHOLD:
            self.fill_threshold = data & 0x7FFF
        elif address == FX:
            self.fx = data
        elif address == FY:
            self.fy = data
        elif address == CX:
            self.cx = data
        elif address == CY:
            self.cy = data
        elif address == GRID_ADDRESS:
            self.grid_address = data & 0x1FF
            self.fetch_grid_registers()
        elif address == GRID_X:
            self.grid_x = data
        elif address == GRID_Y:
            self.grid_y = data
        elif address == GRID_Z:
            self.grid_z = data
            self.write_grid_entry(self.grid_address >> 5, self.grid_address & 0x1F,
                                  data << 32 | self.grid_y << 16 | self.grid_x)
            self.advance_grid_address()
        elif address == STATUS:
            self.status &= ~data & 0x3F
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == BIST_CONTROL:
            self.bist_control = data & 0xF

    def read_register(self, address):
        if address == GRID_Z:
            value = self.grid_z
            self.advance_grid_address()
            self.fetch_grid_registers()
            return value
        values = {
            BLOCK_ID: BLOCK_ID_VALUE,
            DISPLACEMENT: self.displacement,
            FILL_THRESHOLD: self.fill_threshold,
            FX: self.fx,
            FY: self.fy,
            CX: self.cx,
            CY: self.cy,
            GRID_ADDRESS: self.grid_address,
            GRID_X: self.grid_x,
            GRID_Y: self.grid_y,
            STATUS: self.status,
            DROP_COUNT: self.drop_count,
            BIST_STATUS: 0,
            BIST_CONTROL: self.bist_control,
        }
        return values.get(address, 0)

    # PIXEL STREAM
    def accept(self, range_value, sof=False, eol=False):
        if sof:
            if self.frame_open:
                self.status |= EARLY_SOF
                self.close_frame(min(self.last_line + self.frame_displacement, LAST_LINE))
            self.waiting_for_sof = False
            self.frame_open = True
            self.frame_displacement = self.displacement
            self.released_up_to = -1
            self.column = 0
            self.line = 0
        elif self.waiting_for_sof:
            self.status |= WAIT_SOF
            return

        u, v = self.column, self.line
        if eol:
            self.column = 0
            self.line += 1
        else:
            self.column += 1

        # Lines after line 239 only count as extra lines
        if not self.frame_open:
            self.status |= EXTRA_LINE
            self.points.append((sof, eol, 0))
            return

        if eol and u < LAST_COLUMN:
            self.status |= SHORT_LINE
        if u > LAST_COLUMN:
            self.status |= LONG_LINE

        self.last_line = v
        if u <= LAST_COLUMN:
            point = convert(range_value, self.ray(u, v))
            self.points.append((sof, eol, point_word(point)))
            self.splat(u, v, point)
        else:
            self.points.append((sof, eol, 0))

        if eol and v == LAST_LINE:
            self.close_frame(LAST_LINE)
        elif eol:
            self.release(v - self.frame_displacement)

    # SPLAT ENGINE
    def splat(self, u, line, point):
        target = project(point, self.fx, self.fy, self.cx, self.cy, self.recip_width)
        if target is None:
            outcome = "not projected"
        elif not (0 <= target[0] <= LAST_COLUMN and 0 <= target[1] <= LAST_LINE):
            outcome = "off the grid"
        elif abs(target[1] - line) > self.frame_displacement:
            outcome = "outside the window"
        else:
            column, row = target
            assert row > self.released_up_to, "splat into a released row"
            entries = self.rows.setdefault(row, [0] * WIDTH)
            stored = entries[column]
            if not stored & ENTRY_VALID or (stored & 0x7FFF) > point[2]:
                entries[column] = ENTRY_VALID | point[2]
                outcome = "written"
            else:
                outcome = "kept"

        if outcome not in ("written", "kept"):
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.status |= POINT_DROPPED
        if self.window_log is not None:
            self.window_log.append((u, line, point, target, outcome))

    # RELEASE AND DRAIN
    def release(self, last_row):
        for row in range(self.released_up_to + 1, last_row + 1):
            entries = self.rows.pop(row, [0] * WIDTH)
            self.rect.extend(drain_row(entries, self.fill_threshold, row == 0))
        self.released_up_to = max(self.released_up_to, last_row)

    def close_frame(self, last_row):
        self.release(last_row)
        assert not self.rows, "rows held after the frame was closed"
        self.frame_open = False

    # STIMULUS
    def run(self, commands, grid2=None):
        for command in commands:
            kind = command >> 28
            if kind == PIXEL:
                self.accept(command & 0xFFFF, bool(command >> 16 & 1), bool(command >> 17 & 1))
            elif kind == REGISTER_WRITE:
                self.write_register(command >> 16 & 0xFF, command & 0xFFFF)
            elif kind == GRID_RELOAD:
                self.reload_grid(grid2)
            elif kind == END:
                return
            elif kind != GAP:
                raise ValueError(f"unknown command {command:08x}")
        raise ValueError("stimulus has no end command")


# CASE FILES
def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        stream.writelines(f"{value:0{digits}x}\n" for value in values)
