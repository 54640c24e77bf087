# ============================================================================
# cbr_model.py : bit-exact reference model of the renderer
# ============================================================================

from dataclasses import dataclass

import numpy as np

# ============================================================================
# Sizes and packet types
# ============================================================================

TILE_WIDTH      = 128
TILE_HEIGHT     = 64
PATCH_SIZE      = 16
PATCH_COUNT     = 64
APPLIED_LIMIT   = 255
RESET_THRESHOLD = 128

TYPE_TILE       = 0
TYPE_PATCH      = 1
TYPE_THRESHOLD  = 2
TYPE_RESERVED   = 3

OWN_THRESHOLD   = 1 << 5

TILE_BEATS      = 258
PATCH_BEATS     = 9
OUTPUT_BEATS    = 257

BEAT_MASK       = (1 << 256) - 1


@dataclass(frozen=True)
class Vertex:
    x: int
    y: int
    cls: int
    fx: int
    fy: int
    gain: int

    @property
    def concave(self):
        return self.cls >> 2


@dataclass
class TileResult:
    variant: int
    x: int
    y: int
    pixels: np.ndarray
    vertices: list
    applied: int
    dropped: int


class UndefinedPatch(Exception):
    pass


# ============================================================================
# Field packing
# ============================================================================

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=32):
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


# ============================================================================
# Vertex detection
# ============================================================================

def region_gain(bias, x, y):
    return bias[8 * (y // 16) + (x // 16)]


def tile_gains(bias):
    """Gain of every pixel of a tile, from its bias map."""
    regions = np.asarray(bias, dtype=np.int64).reshape(4, 8)
    return np.repeat(np.repeat(regions, 16, axis=0), 16, axis=1)


def find_vertices(pixels, threshold, bias):
    """Every vertex of a tile in raster order, before the 255 cap."""
    return find_image_vertices(pixels, threshold, tile_gains(bias))


def find_image_vertices(pixels, threshold, gains):
    """Every vertex of an image of any size in raster order, with the gain of its pixel."""
    coverage = np.asarray(pixels, dtype=np.int64)
    height, width = coverage.shape
    inside = coverage >= threshold

    def bit(dx, dy):
        return inside[1 + dy:height - 1 + dy, 1 + dx:width - 1 + dx]

    centre = bit(0, 0)
    found = np.zeros(centre.shape, dtype=bool)
    classes = np.zeros(centre.shape, dtype=np.int64)

    for ox in (0, 1):
        for oy in (0, 1):
            dx = 1 if ox else -1
            dy = 1 if oy else -1
            h_near = bit(dx, 0)
            h_far = bit(-dx, 0)
            v_near = bit(0, dy)
            v_far = bit(0, -dy)
            d_near = bit(dx, dy)
            d_far = bit(-dx, -dy)
            d_side_x = bit(dx, -dy)
            d_side_y = bit(-dx, dy)

            convex = centre & ~v_near & ~h_near & v_far & h_far & d_far
            concave = (centre & v_near & h_near & v_far & h_far
                       & ~d_near & d_far & d_side_x & d_side_y)

            assert not (found & (convex | concave)).any()
            assert not (convex & concave).any()
            found |= convex | concave
            classes[convex] = (oy << 1) | ox
            classes[concave] = 4 | (oy << 1) | ox

    vertices = []
    for row, col in zip(*np.nonzero(found)):
        x = int(col) + 1
        y = int(row) + 1
        cls = int(classes[row, col])
        ox = cls & 1
        oy = (cls >> 1) & 1
        concave = cls >> 2
        if oy == concave:
            fx = int(coverage[y + 1, x]) >> 4
        else:
            fx = int(coverage[y - 1, x]) >> 4
        if ox == concave:
            fy = int(coverage[y, x + 1]) >> 4
        else:
            fy = int(coverage[y, x - 1]) >> 4
        vertices.append(Vertex(x, y, cls, fx, fy, int(gains[y, x])))
    return vertices


# ============================================================================
# Patch arithmetic
# ============================================================================

def clean_patch(rows):
    """Patch as stored: signed 8-bit, row 15 and column 15 zero."""
    patch = np.array([[signed8(value) for value in row] for row in rows], dtype=np.int64)
    assert patch.shape == (PATCH_SIZE, PATCH_SIZE)
    patch[PATCH_SIZE - 1, :] = 0
    patch[:, PATCH_SIZE - 1] = 0
    return patch


def vertex_shifts(vertex):
    """Shifts (sx, sy) in sixteenths of a pixel, from 0 to 16.

    The edge of a corner that faces west (ox = 0) or north (oy = 0) moves
    west or north as its coverage nibble rises, so that axis shifts by 16
    less the nibble and the patch follows the edge.
    """
    ox = vertex.cls & 1
    oy = (vertex.cls >> 1) & 1
    sx = vertex.fx if ox else 16 - vertex.fx
    sy = vertex.fy if oy else 16 - vertex.fy
    return sx, sy


def patch_delta(patch, sx, sy, gain):
    """d(r, c) of one vertex at shifts sx and sy, exactly as the arithmetic is specified."""
    assert 0 <= sx <= 16 and 0 <= sy <= 16
    p = np.asarray(patch, dtype=np.int64)
    left = np.zeros_like(p)
    left[:, 1:] = p[:, :-1]
    h = (16 - sx) * p + sx * left

    above = np.zeros_like(h)
    above[1:, :] = h[:-1, :]
    v = (16 - sy) * h + sy * above

    s = gain * v
    return (s + 16384) >> 15


def apply_vertex(pixels, vertex, patch):
    height, width = pixels.shape
    delta = patch_delta(patch, *vertex_shifts(vertex), vertex.gain)
    if vertex.concave:
        sign = 1
    else:
        sign = -1
    for r in range(PATCH_SIZE):
        y = vertex.y - 8 + r
        if y < 0 or y >= height:
            continue
        for c in range(PATCH_SIZE):
            x = vertex.x - 8 + c
            if x < 0 or x >= width:
                continue
            value = int(pixels[y, x]) + sign * int(delta[r, c])
            pixels[y, x] = min(255, max(0, value))


def apply_vertices(pixels, vertices, variant, library):
    """The vertices applied one after another, each to the pixels left by those before it."""
    result = np.array(pixels, dtype=np.int64).copy()
    for vertex in vertices:
        index = 8 * vertex.cls + variant
        patch = library[index]
        if patch is None:
            raise UndefinedPatch(f"vertex at ({vertex.x}, {vertex.y}) uses patch {index}, which is not loaded")
        apply_vertex(result, vertex, patch)
    return result


def render_tile(pixels, threshold, bias, variant, library):
    """Detection and sequential patching of one tile."""
    vertices = find_vertices(pixels, threshold, bias)
    applied = vertices[:APPLIED_LIMIT]
    result = apply_vertices(pixels, applied, variant, library)
    return result, vertices, len(applied), len(vertices) - len(applied)


# ============================================================================
# Images larger than one tile
# ============================================================================

# Complete region of a tile, first and last column and row, and the largest
# pitch at which the complete regions of adjacent tiles still meet
COMPLETE_COLUMNS = (8, 118)
COMPLETE_ROWS    = (8, 54)
PITCH_COLUMNS    = 111
PITCH_ROWS       = 47
REGION_SIZE      = 16


def render_image(pixels, threshold, gains, variant, library):
    """An image of any size under the tile's rules: windows inside the image,
    patches clipped to it, vertices in raster order and no vertex cap."""
    vertices = find_image_vertices(pixels, threshold, gains)
    return apply_vertices(pixels, vertices, variant, library), vertices


def seam_cells(width, height, pitch_x=PITCH_COLUMNS, pitch_y=PITCH_ROWS):
    """Cell number of every pixel of an image cut into tiles at the given pitch.

    A gain that is constant on each cell gives every vertex the same gain in
    each tile that finds it. Region 7 of one tile then holds the same vertex
    positions as region 0 of the next, which needs pitch + 1 to be a multiple
    of the region size.
    """
    assert (pitch_x + 1) % REGION_SIZE == 0 and (pitch_y + 1) % REGION_SIZE == 0

    def cells(length, pitch):
        position = np.arange(length) - 1
        return 8 * (position // pitch) + (position % pitch + 1) // REGION_SIZE

    columns = cells(width, pitch_x)
    rows = cells(height, pitch_y)
    return rows[:, None] * (int(columns.max()) + 9) + columns[None, :]


def tile_bias(gains, x0, y0):
    """Bias map of the tile at (x0, y0) of an image with a gain for every pixel.

    Each region must carry one gain over every position at which the tile can
    find a vertex, or the tile and the image disagree.
    """
    height, width = gains.shape
    bias = []
    for ry in range(4):
        for rx in range(8):
            rows = [y0 + y for y in range(16 * ry, 16 * ry + 16) if 1 <= y <= TILE_HEIGHT - 2 and y0 + y < height]
            columns = [x0 + x for x in range(16 * rx, 16 * rx + 16) if 1 <= x <= TILE_WIDTH - 2 and x0 + x < width]
            values = np.unique(gains[np.ix_(rows, columns)])
            assert len(values) == 1, f"tile ({x0}, {y0}) region ({rx}, {ry}) spans gains {values.tolist()}"
            bias.append(int(values[0]))
    return bias


# ============================================================================
# Packet building
# ============================================================================

def tile_header(variant, x, y, extra=0, threshold=None):
    """A threshold, when given, is the tile's own, sent in bits [15:8] with bit 5 set."""
    header = TYPE_TILE | (variant & 7) << 2 | (x & 0xFFFF) << 16 | (y & 0xFFFF) << 32 | extra
    if threshold is not None:
        header = header & ~0xFF00 | OWN_THRESHOLD | (threshold & 0xFF) << 8
    return header & BEAT_MASK


def tile_packet(variant, x, y, bias, pixels, lasts=None, extra=0, threshold=None):
    """258 beats of (data, last). lasts gives in_last of each beat, which a tile ignores."""
    pixels = np.asarray(pixels)
    assert pixels.shape == (TILE_HEIGHT, TILE_WIDTH)
    assert len(bias) == 32
    beats = [tile_header(variant, x, y, extra, threshold), pack_bytes(bias)]
    for n in range(256):
        row = n // 4
        col = 32 * (n % 4)
        beats.append(pack_bytes(pixels[row, col:col + 32]))
    if lasts is None:
        lasts = [0] * TILE_BEATS
    return list(zip(beats, lasts))


def patch_packet(index, rows, lasts=None, extra=0):
    """9 beats of (data, last); rows are 16 x 16 bytes, rows and columns 15 included as sent."""
    header = (TYPE_PATCH | (index & 63) << 8 | extra) & BEAT_MASK
    beats = [header]
    for k in range(1, 9):
        even = pack_bytes(rows[2 * k - 2])
        odd = pack_bytes(rows[2 * k - 1])
        beats.append(even | odd << 128)
    if lasts is None:
        lasts = [0] * PATCH_BEATS
    return list(zip(beats, lasts))


def threshold_packet(value, payload=(), extra=0):
    """Header, then payload beats; in_last on the final beat."""
    header = TYPE_THRESHOLD | (value & 0xFF) << 8 | (extra & ~0xFF03)
    beats = [header, *payload]
    return [(data & BEAT_MASK, int(index == len(beats) - 1)) for index, data in enumerate(beats)]


def reserved_packet(header_extra=0, payload=()):
    header = TYPE_RESERVED | (header_extra & ~3)
    beats = [header, *payload]
    return [(data & BEAT_MASK, int(index == len(beats) - 1)) for index, data in enumerate(beats)]


def output_header(variant, x, y, applied, dropped):
    return (variant & 7) << 2 | (x & 0xFFFF) << 16 | (y & 0xFFFF) << 32 | (applied & 0xFF) << 48 | (dropped & 0xFFFF) << 64


def output_beats(result):
    beats = [(output_header(result.variant, result.x, result.y, result.applied, result.dropped), 0)]
    for n in range(256):
        row = n // 4
        col = 32 * (n % 4)
        beats.append((pack_bytes(result.pixels[row, col:col + 32]), int(n == 255)))
    return beats


# ============================================================================
# Renderer
# ============================================================================

class Renderer:
    """The block as seen at its ports: packets in, tiles out, in stream order."""

    def __init__(self):
        self.library = [None] * PATCH_COUNT
        self.threshold = RESET_THRESHOLD
        self.packet = []
        self.results = []
        self.loads = []

    def reset(self):
        """Stream threshold back to 128; a patch load in progress leaves its patch undefined."""
        if self.packet and (self.packet[0][0] & 3) == TYPE_PATCH:
            self.library[(self.packet[0][0] >> 8) & 63] = None
        self.packet = []
        self.threshold = RESET_THRESHOLD

    def push(self, data, last):
        """One input beat; returns the output beats that it completes."""
        self.packet.append((data, last))
        kind = self.packet[0][0] & 3
        if kind == TYPE_TILE:
            if len(self.packet) < TILE_BEATS:
                return []
            return self.finish_tile()
        if kind == TYPE_PATCH:
            if len(self.packet) == PATCH_BEATS:
                self.finish_patch()
            return []
        if last:
            if kind == TYPE_THRESHOLD:
                self.threshold = (self.packet[0][0] >> 8) & 0xFF
            self.packet = []
        return []

    def run(self, beats):
        out = []
        for data, last in beats:
            out.extend(self.push(data, last))
        return out

    def finish_patch(self):
        index = (self.packet[0][0] >> 8) & 63
        rows = []
        for data, _ in self.packet[1:]:
            rows.append(unpack_bytes(data & ((1 << 128) - 1), 16))
            rows.append(unpack_bytes(data >> 128, 16))
        self.library[index] = clean_patch(rows)
        self.loads.append((index, len(self.results)))
        self.packet = []

    def finish_tile(self):
        header = self.packet[0][0]
        variant = (header >> 2) & 7
        x = (header >> 16) & 0xFFFF
        y = (header >> 32) & 0xFFFF
        bias = unpack_bytes(self.packet[1][0])
        pixels = np.zeros((TILE_HEIGHT, TILE_WIDTH), dtype=np.int64)
        for n, (data, _) in enumerate(self.packet[2:]):
            row = n // 4
            col = 32 * (n % 4)
            pixels[row, col:col + 32] = unpack_bytes(data)
        self.packet = []
        if header & OWN_THRESHOLD:
            threshold = (header >> 8) & 0xFF
        else:
            threshold = self.threshold
        result_pixels, vertices, applied, dropped = render_tile(pixels, threshold, bias, variant, self.library)
        result = TileResult(variant, x, y, result_pixels, vertices, applied, dropped)
        self.results.append(result)
        return output_beats(result)
