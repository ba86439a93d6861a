"""Synthetic pictures and the DMA's view of them."""

from operator import sub

MASK = (1 << 64) - 1


class Prng:
    """SplitMix64, so that cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK
        return value ^ (value >> 31)

    def below(self, count):
        return self.next64() % count

    def between(self, low, high):
        return low + self.below(high - low + 1)


class Picture:
    def __init__(self, width, height, fill=0):
        self.width = width
        self.height = height
        self.rows = [[fill] * width for _ in range(height)]

    def padded(self, x, y):
        """Sample with the edge replicated outside the picture, as the DMA pads."""
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.rows[y][x]

    def padded_row(self, y, x, count):
        row = self.rows[min(max(y, 0), self.height - 1)]
        if 0 <= x and x + count <= self.width:
            return row[x:x + count]
        last = self.width - 1
        return [row[min(max(x + i, 0), last)] for i in range(count)]

    def fill(self, x, y, width, height, value):
        for row in range(max(y, 0), min(y + height, self.height)):
            for column in range(max(x, 0), min(x + width, self.width)):
                self.rows[row][column] = value


def value_noise(prng, width, height, spacing, amplitude):
    """Random lattice values, bilinearly interpolated in integers."""
    columns = width // spacing + 2
    lattice = [[prng.below(amplitude + 1) for _ in range(columns)]
               for _ in range(height // spacing + 2)]
    area = spacing * spacing
    rows = []
    for y in range(height):
        top = lattice[y // spacing]
        bottom = lattice[y // spacing + 1]
        fy = y % spacing
        row = []
        for x in range(width):
            i = x // spacing
            fx = x % spacing
            value = ((spacing - fx) * (spacing - fy) * top[i]
                     + fx * (spacing - fy) * top[i + 1]
                     + (spacing - fx) * fy * bottom[i]
                     + fx * fy * bottom[i + 1])
            row.append(value // area)
        rows.append(row)
    return rows


def reference_picture(prng, width, height, plateaus):
    """Textured reference with a few flat plateaus, where SADs tie."""
    picture = Picture(width, height)
    coarse = value_noise(prng, width, height, 16, 150)
    fine = value_noise(prng, width, height, 4, 60)
    for y in range(height):
        row = picture.rows[y]
        for x in range(width):
            row[x] = min(255, 20 + coarse[y][x] + fine[y][x] + prng.below(24))
    for _ in range(plateaus):
        size_x = prng.between(20, 44)
        size_y = prng.between(20, 44)
        picture.fill(prng.below(width), prng.below(height), size_x, size_y,
                     prng.between(40, 220))
    return picture


class MotionField:
    """Whole-sample motion of every 8x8 cell: a smooth field plus a jitter per 32x32 block."""

    def __init__(self, prng, width, height, base, gradient, jitter):
        self.base = base
        self.gradient = gradient
        self.block_offset = {}
        for block_y in range(0, height, 32):
            for block_x in range(0, width, 32):
                offset = (0, 0)
                if prng.below(4) == 0:
                    offset = (prng.between(-jitter, jitter), prng.between(-jitter, jitter))
                self.block_offset[(block_x, block_y)] = offset

    def at(self, x, y):
        cell_x = (x // 8) * 8 + 4
        cell_y = (y // 8) * 8 + 4
        gx, gy = self.gradient
        offset = self.block_offset[((x // 32) * 32, (y // 32) * 32)]
        mvx = self.base[0] + (gx[0] * cell_x + gx[1] * cell_y) // 1024 + offset[0]
        mvy = self.base[1] + (gy[0] * cell_x + gy[1] * cell_y) // 1024 + offset[1]
        return mvx, mvy


def current_picture(prng, reference, motion):
    """The reference moved by the motion field, plus noise of at most 2."""
    picture = Picture(reference.width, reference.height)
    noise = (-2, -1, -1, 1, 1, 2)
    for y in range(reference.height):
        row = picture.rows[y]
        for x in range(reference.width):
            mvx, mvy = motion.at(x, y)
            value = reference.padded(x + mvx, y + mvy)
            roll = prng.below(16)
            if roll < len(noise):
                value = min(255, max(0, value + noise[roll]))
            row[x] = value
    return picture


def cell_sad_function(reference, current, x0, y0):
    """SADs of the sixteen 8x8 cells of the block at (x0, y0) against the padded reference."""
    current_rows = [current.rows[y0 + j][x0:x0 + 32] for j in range(32)]
    reference_rows = {}

    def reference_row(y):
        if y not in reference_rows:
            reference_rows[y] = reference.padded_row(y, x0 - 40, 112)
        return reference_rows[y]

    def cell_sads(mvx, mvy):
        sads = [0] * 16
        start = mvx + 40
        for j in range(32):
            window = reference_row(y0 + mvy + j)[start:start + 32]
            difference = list(map(abs, map(sub, current_rows[j], window)))
            base = (j >> 3) * 4
            sads[base] += sum(difference[0:8])
            sads[base + 1] += sum(difference[8:16])
            sads[base + 2] += sum(difference[16:24])
            sads[base + 3] += sum(difference[24:32])
        return sads

    return cell_sads


def window_column(reference, row, window_base, column):
    """The 128 rows of window column `column` (counted from the row's first) of CTU row `row`."""
    top = 64 * row - window_base
    left = 32 * (column - 1)
    return [reference.padded_row(top + y, left, 32) for y in range(128)]


def current_rows(current, x0, y0):
    return [current.rows[y0 + j][x0:x0 + 32] for j in range(32)]


def beat_word(pixels, tdest, tuser, tlast):
    """{5'b0, tlast, tuser, tdest, tdata}, pixel i in tdata[8i+7:8i]."""
    data = 0
    for i, pixel in enumerate(pixels):
        data |= (pixel & 0xFF) << (8 * i)
    return data | tdest << 256 | tuser << 257 | tlast << 258
