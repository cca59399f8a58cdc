# ============================================================================
# content.py : synthetic desktop, text and camera-like test pictures
# ============================================================================

import numpy as np

# Planes are [comp][row][col] of 10-bit samples; comp 0..2 read as R, G, B.


class Random:
    """Version-stable random source on the raw PCG64 stream.

    Only integer steps and basic float arithmetic are used, so the vectors do
    not change with the numpy release or the maths library. Normal values are
    the sum of twelve uniforms, which is close enough for picture noise.
    """

    def __init__(self, seed):
        self.source = np.random.PCG64(seed)

    def _raw(self, count):
        return self.source.random_raw(count).astype(np.uint64)

    def random(self, size=None):
        count = int(np.prod(size)) if size is not None else 1
        values = (self._raw(count) >> np.uint64(11)).astype(np.float64) * (1.0 / (1 << 53))
        return values.reshape(size) if size is not None else float(values[0])

    def integers(self, low, high=None, size=None):
        if high is None:
            low, high = 0, low
        count = int(np.prod(size)) if size is not None else 1
        values = low + (self._raw(count) % np.uint64(high - low)).astype(np.int64)
        return values.reshape(size) if size is not None else int(values[0])

    def normal(self, loc=0.0, scale=1.0, size=None):
        count = int(np.prod(size)) if size is not None else 1
        total = (self._raw(12 * count) >> np.uint64(11)).reshape(count, 12).sum(axis=1)
        uniforms = total.astype(np.float64) * (1.0 / (1 << 53)) - 6.0
        values = loc + scale * uniforms
        return values.reshape(size) if size is not None else float(values[0])


def _clip(planes):
    return np.clip(np.rint(planes), 0, 1023).astype(np.int64)


def flat(rows, cols, colour):
    planes = np.empty((3, rows, cols), dtype=np.float64)
    for comp in range(3):
        planes[comp] = colour[comp]
    return planes


def gradient(rows, cols, start, end, vertical=False):
    steps = rows if vertical else cols
    ramp = np.arange(steps) / max(steps - 1, 1)
    if vertical:
        ramp = ramp[:, None] * np.ones((1, cols))
    else:
        ramp = np.ones((rows, 1)) * ramp[None, :]
    return np.stack([start[c] + (end[c] - start[c]) * ramp for c in range(3)])


def smooth_field(rng, rows, cols, cell, amplitude):
    """Low-pass random field by bilinear interpolation of a coarse grid."""
    grid = rng.normal(0.0, amplitude, size=(3, rows // cell + 2, cols // cell + 2))
    y = np.arange(rows) / cell
    x = np.arange(cols) / cell
    y0 = np.floor(y).astype(int)
    x0 = np.floor(x).astype(int)
    fy = (y - y0)[:, None]
    fx = (x - x0)[None, :]
    out = np.empty((3, rows, cols))
    for comp in range(3):
        g = grid[comp]
        top = g[y0][:, x0] * (1 - fx) + g[y0][:, x0 + 1] * fx
        bottom = g[y0 + 1][:, x0] * (1 - fx) + g[y0 + 1][:, x0 + 1] * fx
        out[comp] = top * (1 - fy) + bottom * fy
    return out


def camera(rng, rows, cols, grain):
    """Camera-like picture: smooth shading plus sensor grain."""
    base = 480 + smooth_field(rng, rows, cols, 16, 140) + smooth_field(rng, rows, cols, 4, 30)
    return _clip(base + rng.normal(0.0, grain, size=base.shape))


def noise(rng, rows, cols, level, spread):
    return _clip(rng.normal(level, spread, size=(3, rows, cols)))


def glyph_bank(rng, count=64):
    """Stroke glyphs of 5x7 pixels in 6x8 cells, like a small screen font."""
    glyphs = np.zeros((count, 8, 6), dtype=bool)
    for glyph in glyphs:
        for _ in range(rng.integers(2, 4)):
            kind = rng.integers(3)
            if kind == 0:
                row = rng.integers(7)
                first, last = sorted(rng.integers(0, 5, size=2))
                glyph[row, first:last + 1] = True
            elif kind == 1:
                col = rng.integers(5)
                first, last = sorted(rng.integers(0, 7, size=2))
                glyph[first:last + 1, col] = True
            else:
                for step in range(5):
                    glyph[min(step + rng.integers(2), 6), step] = True
    return glyphs


def draw_text(planes, glyphs, rng, top, left, rows, cols, ink, paper):
    """Fill a box with lines of random glyphs."""
    for comp in range(3):
        planes[comp, top:top + rows, left:left + cols] = paper[comp]
    for line in range(rows // 8):
        for cell in range(cols // 6):
            glyph = glyphs[rng.integers(len(glyphs))]
            if rng.random() < 0.15:
                continue
            y = top + 8 * line
            x = left + 6 * cell
            for comp in range(3):
                region = planes[comp, y:y + 8, x:x + 6]
                region[glyph] = ink[comp]


def draw_box(planes, top, left, rows, cols, colour, border=None):
    for comp in range(3):
        planes[comp, top:top + rows, left:left + cols] = colour[comp]
        if border is not None:
            planes[comp, top, left:left + cols] = border[comp]
            planes[comp, top + rows - 1, left:left + cols] = border[comp]
            planes[comp, top:top + rows, left] = border[comp]
            planes[comp, top:top + rows, left + cols - 1] = border[comp]


def desktop(rng, rows, cols, frame, style):
    """KVM screen: backdrop, windows with title bars and text, a photo area."""
    glyphs = glyph_bank(rng)
    shade = 40 * frame
    if style % 2:
        planes = gradient(rows, cols, (120 + shade, 200, 380), (380, 260 + shade, 700))
    else:
        planes = flat(rows, cols, (90 + shade, 330, 520 - shade))

    # Application window
    top = 8 * (frame % 2)
    left = 24 + 40 * style + 16 * frame
    width = min(cols - left, 160)
    height = min(rows - top, 24)
    if width > 12 and height > 12:
        draw_box(planes, top, left, height, width, (980, 980, 980), border=(20, 20, 20))
        draw_box(planes, top + 1, left + 1, 6, width - 2, (200, 300, 800))
        draw_text(planes, glyphs, rng, top + 7, left + 2, height - 8, width - 4,
                  (30, 30, 30), (980, 980, 980))

    # Terminal with light text on dark paper
    lines = 16 if rows >= 32 else 8
    draw_text(planes, glyphs, rng, rows - lines, 0, lines, min(cols, 96),
              (200, 900, 200), (20, 20, 20))

    # Photo area
    photo_cols = min(64, cols // 4)
    if photo_cols:
        planes[:, :, cols - photo_cols:] = camera(rng, rows, photo_cols, 6.0)

    # Mouse pointer
    y = (5 + 3 * frame) % max(rows - 8, 1)
    x = (37 + 29 * frame + 11 * style) % max(cols - 8, 1)
    for step in range(8):
        planes[:, y + step, x:x + step + 1] = 1023
    return _clip(planes)


def split_slices(planes, width, height):
    """Planes of one frame to slices[row][x] of (3, 8, 64) images."""
    return [[planes[:, 8 * y:8 * y + 8, 64 * x:64 * x + 64] for x in range(width)]
            for y in range(height)]


# ----------------------------------------------------------------------------
# Single slices for scale cases
# ----------------------------------------------------------------------------

def make_slice(rng, kind, value=0.0):
    """One (3, 8, 64) slice image of a named kind."""
    if kind == "flat":
        return _clip(flat(8, 64, (value, value + 37, value - 53)))
    if kind == "gradient":
        return _clip(gradient(8, 64, (value, 100, 900), (900, value, 100)))
    if kind == "noise":
        return noise(rng, 8, 64, 512, value)
    if kind == "camera":
        return camera(rng, 8, 64, value)
    if kind == "text":
        planes = flat(8, 64, (980, 980, 980))
        draw_text(planes, glyph_bank(rng), rng, 0, 2, 8, 60, (30, 30, 30), (980, 980, 980))
        return _clip(planes)
    if kind == "terminal":
        planes = flat(8, 64, (20, 20, 20))
        draw_text(planes, glyph_bank(rng), rng, 0, 0, 8, 64, (200, 900, 200), (20, 20, 20))
        return _clip(planes)
    if kind == "bars":
        bar = ((np.arange(64) + 3) // 8) % 8
        planes = np.stack([np.tile(1023.0 * ((bar >> c) & 1), (8, 1)) for c in range(3)])
        return _clip(planes)
    if kind == "edge":
        planes = flat(8, 64, (value, value, value))
        planes[:, :, 32:] = camera(rng, 8, 32, 8.0)
        return _clip(planes)
    raise ValueError("unknown slice kind %r" % kind)
