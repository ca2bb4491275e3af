"""Synthetic luma scenes: textured backgrounds, Haar-like faces and the 1.25-step pyramid."""

from fractions import Fraction

MIN_SIZE = 24
SUBSAMPLES = 4

# FACE LAYOUT
# Regions in 24 x 24 template units: (x_lo, y_lo, x_hi, y_hi, tone offset),
# first match wins, inside an oval of mid grey.
FACE_REGIONS = (
    (4.5, 8.0, 10.0, 11.5, -80),    # left eye
    (14.0, 8.0, 19.5, 11.5, -80),   # right eye
    (10.5, 7.0, 13.5, 15.0, 45),    # nose bridge
    (5.0, 2.5, 19.0, 7.0, 55),      # forehead
    (8.0, 17.0, 16.0, 19.5, -65),   # mouth
    (3.0, 0.0, 21.0, 2.5, -45),     # hair line
)


class Face:
    def __init__(self, x, y, size, tone=130, contrast=1.0):
        self.x = x
        self.y = y
        self.size = size
        self.tone = tone
        self.contrast = contrast

    def value(self, px, py):
        """Grey level at level-0 point (px, py), or None outside the oval."""
        u = (px - self.x) * 24.0 / self.size
        v = (py - self.y) * 24.0 / self.size
        du = (u - 12.0) / 11.5
        dv = (v - 12.0) / 12.5
        if du * du + dv * dv > 1.0:
            return None
        for x_lo, y_lo, x_hi, y_hi, offset in FACE_REGIONS:
            if x_lo <= u < x_hi and y_lo <= v < y_hi:
                return self.tone + offset * self.contrast
        return self.tone


# BACKGROUND
def smooth_field(width, height, spacing, low, high, rng):
    columns = width // spacing + 2
    rows = height // spacing + 2
    grid = [[rng.randrange(low, high + 1) for _ in range(columns)] for _ in range(rows)]
    field = []
    for y in range(height):
        gy, fy = divmod(y, spacing)
        line = []
        for x in range(width):
            gx, fx = divmod(x, spacing)
            top = grid[gy][gx] * (spacing - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (spacing - fx) + grid[gy + 1][gx + 1] * fx
            line.append((top * (spacing - fy) + bottom * fy) // (spacing * spacing))
        field.append(line)
    return field


def background(width, height, rng, texture=1.0, objects=6, noise=4, grain=8):
    """Sky and wall gradients, blocks and a fine grain, all smooth at the pixel scale."""
    coarse = smooth_field(width, height, 24, 50, 200, rng)
    medium = smooth_field(width, height, grain, -int(30 * texture), int(30 * texture), rng)
    image = [[coarse[y][x] + medium[y][x] for x in range(width)] for y in range(height)]
    for _ in range(objects):
        w = rng.randrange(6, max(7, width // 3))
        h = rng.randrange(6, max(7, height // 3))
        x = rng.randrange(-w // 2, width)
        y = rng.randrange(-h // 2, height)
        shade = rng.randrange(-50, 51)
        for yy in range(max(0, y), min(height, y + h)):
            row = image[yy]
            for xx in range(max(0, x), min(width, x + w)):
                row[xx] += shade
    for row in image:
        for x in range(width):
            row[x] = max(0, min(255, row[x] + rng.randrange(-noise, noise + 1)))
    return image


def draw_faces(image, faces, rng, noise=3):
    height = len(image)
    width = len(image[0])
    step = 1.0 / SUBSAMPLES
    for face in faces:
        x_lo = max(0, int(face.x))
        y_lo = max(0, int(face.y))
        x_hi = min(width, int(face.x + face.size) + 1)
        y_hi = min(height, int(face.y + face.size) + 1)
        for y in range(y_lo, y_hi):
            for x in range(x_lo, x_hi):
                total = 0.0
                inside = 0
                for sy in range(SUBSAMPLES):
                    for sx in range(SUBSAMPLES):
                        value = face.value(x + (sx + 0.5) * step, y + (sy + 0.5) * step)
                        if value is not None:
                            total += value
                            inside += 1
                if inside:
                    share = total / inside
                    mixed = (share * inside + image[y][x] * (SUBSAMPLES * SUBSAMPLES - inside)) / (SUBSAMPLES * SUBSAMPLES)
                    image[y][x] = max(0, min(255, int(mixed + 0.5) + rng.randrange(-noise, noise + 1)))
    return image


# PYRAMID
def level_sizes(width, height, limit=24):
    sizes = []
    k = 0
    while k < limit:
        w = width * 4 ** k // 5 ** k
        h = height * 4 ** k // 5 ** k
        if w < MIN_SIZE or h < MIN_SIZE:
            break
        sizes.append((w, h))
        k += 1
    return sizes


def _weights(count_out, count_in, scale):
    table = []
    for o in range(count_out):
        lo = o * scale
        hi = (o + 1) * scale
        taps = []
        j = int(lo)
        while j < hi:
            overlap = min(hi, j + 1) - max(lo, j)
            if overlap > 0:
                taps.append([min(j, count_in - 1), int(overlap / scale * 4096 + Fraction(1, 2))])
            j += 1
        taps[max(range(len(taps)), key=lambda n: taps[n][1])][1] += 4096 - sum(t[1] for t in taps)
        table.append(taps)
    return table


def downscale(image, k, size):
    if k == 0:
        return [row[:size[0]] for row in image[:size[1]]]
    scale = Fraction(5, 4) ** k
    width, height = size
    columns = _weights(width, len(image[0]), scale)
    rows = _weights(height, len(image), scale)
    horizontal = [[sum(weight * line[j] for j, weight in taps) for taps in columns] for line in image]
    out = []
    for taps in rows:
        out.append([max(0, min(255, (sum(weight * horizontal[i][x] for i, weight in taps) + (1 << 23)) >> 24))
                    for x in range(width)])
    return out


def pyramid(image, width, height, limit=24):
    """Levels of the visible width x height part of image."""
    visible = [row[:width] for row in image[:height]]
    return [downscale(visible, k, size) for k, size in enumerate(level_sizes(width, height, limit))]
