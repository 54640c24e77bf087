# ============================================================================
# test_cbr_model.py : hand-worked checks of the reference model
# ============================================================================

import numpy as np

import cbr_model as m


def blank_tile():
    return np.zeros((m.TILE_HEIGHT, m.TILE_WIDTH), dtype=np.int64)


def fill(pixels, x0, y0, x1, y1, value=255):
    pixels[y0:y1 + 1, x0:x1 + 1] = value


UNITY_BIAS = [128] * 32


# ============================================================================
# Detection
# ============================================================================

def test_rectangle_corners():
    pixels = blank_tile()
    fill(pixels, 30, 20, 60, 40)
    pixels[21, 30] = 200
    pixels[20, 31] = 140
    found = m.find_vertices(pixels, 128, UNITY_BIAS)
    corners = [(v.x, v.y, v.cls) for v in found]
    assert corners == [(30, 20, 0), (60, 20, 1), (30, 40, 2), (60, 40, 3)]

    # Convex north-west corner: fx from the pixel below, fy from the pixel to the east
    first = found[0]
    assert (first.fx, first.fy) == (200 >> 4, 140 >> 4)
    assert all((v.fx, v.fy) == (15, 15) for v in found[1:])


def test_l_shape_concave():
    pixels = blank_tile()
    fill(pixels, 10, 10, 50, 30)
    fill(pixels, 10, 10, 30, 50)
    pixels[31, 30] = 176
    pixels[30, 31] = 208
    found = m.find_vertices(pixels, 128, UNITY_BIAS)
    corners = [(v.x, v.y, v.cls) for v in found]
    assert corners == [(10, 10, 0), (50, 10, 1), (30, 30, 7), (50, 30, 3), (10, 50, 2), (30, 50, 3)]

    # Concave south-east corner: fx from the pixel below, fy from the pixel to the east
    inner = found[2]
    assert (inner.fx, inner.fy) == (11, 13)


def test_window_inside_tile_only():
    pixels = blank_tile()
    fill(pixels, 0, 0, 20, 10)
    fill(pixels, 100, 55, 127, 63)
    corners = [(v.x, v.y) for v in m.find_vertices(pixels, 128, UNITY_BIAS)]
    assert corners == [(20, 10), (100, 55)]


def test_threshold_and_gain():
    pixels = blank_tile()
    fill(pixels, 70, 50, 90, 60, 150)
    bias = list(range(32))
    assert m.find_vertices(pixels, 151, bias) == []
    found = m.find_vertices(pixels, 150, bias)
    assert [v.gain for v in found] == [8 * 3 + 4, 8 * 3 + 5, 8 * 3 + 4, 8 * 3 + 5]


# ============================================================================
# Patch arithmetic
# ============================================================================

def test_single_tap_patch():
    patch = np.zeros((16, 16), dtype=np.int64)
    patch[0, 0] = 16
    d = m.patch_delta(patch, 15, 15, 128)
    assert d[0, 0] == 0
    assert d[0, 1] == 1
    assert d[1, 0] == 1
    assert d[1, 1] == 14
    assert np.count_nonzero(d) == 3


def test_rounding_is_floor_of_half_up():
    patch = np.zeros((16, 16), dtype=np.int64)
    patch[3, 3] = -1
    assert m.patch_delta(patch, 0, 0, 128)[3, 3] == -1
    assert m.patch_delta(patch, 0, 0, 64)[3, 3] == 0
    patch[3, 3] = 1
    assert m.patch_delta(patch, 0, 0, 64)[3, 3] == 1
    assert m.patch_delta(patch, 0, 0, 63)[3, 3] == 0


def test_arithmetic_ranges():
    for sx in range(17):
        for sy in range(17):
            high = m.patch_delta(m.clean_patch([[127] * 16] * 16), sx, sy, 255)
            low = m.patch_delta(m.clean_patch([[128] * 16] * 16), sx, sy, 255)
            assert high.max() == 253 and low.min() == -255
            assert high.min() >= 0 and low.max() <= 0


def test_row_and_column_15_zero():
    patch = m.clean_patch([[0x55] * 16] * 16)
    assert not patch[15, :].any() and not patch[:, 15].any()
    assert patch[14, 14] == 0x55


def test_sequential_saturation():
    pixels = blank_tile() + 250
    patch = np.zeros((16, 16), dtype=np.int64)
    patch[8, 8] = 20
    concave = m.Vertex(40, 30, 7, 0, 0, 128)
    convex = m.Vertex(40, 30, 3, 0, 0, 128)
    m.apply_vertex(pixels, concave, patch)
    assert pixels[30, 40] == 255
    m.apply_vertex(pixels, convex, patch)
    assert pixels[30, 40] == 235


def test_clip_at_tile_edge():
    pixels = blank_tile() + 100
    patch = np.ones((16, 16), dtype=np.int64) * 8
    m.apply_vertex(pixels, m.Vertex(1, 62, 3, 0, 0, 128), patch)
    assert pixels[54:64, 0:9].min() == 92
    assert pixels[53, 0] == 100 and pixels[62, 9] == 100


def test_shifts_by_orientation():
    # A nibble of 0 shifts a west or north corner by a whole pixel
    shifts = [m.vertex_shifts(m.Vertex(40, 30, cls, 3, 12, 128)) for cls in range(8)]
    assert shifts == [(13, 4), (3, 4), (13, 12), (3, 12)] * 2
    assert m.vertex_shifts(m.Vertex(40, 30, 4, 0, 0, 128)) == (16, 16)
    patch = np.zeros((16, 16), dtype=np.int64)
    patch[7, 7] = 64
    d = m.patch_delta(patch, 16, 16, 128)
    assert d[8, 8] == 64 and np.count_nonzero(d) == 1


def corner_tile(cls, cover_x, cover_y, level=128):
    """One corner of class cls, drawn as class 0 or 4 at (60, 30) and mirrored.

    cover_x is the coverage of the inside pixels along the vertical edge and
    cover_y of those along the horizontal edge.
    """
    pixels = blank_tile()
    if cls & 4:
        pixels[:, :] = level
        pixels[0:30, 0:60] = 0
        pixels[0:30, 60] = cover_x
        pixels[30, 0:60] = cover_y
    else:
        pixels[31:, 61:] = level
        pixels[31:, 60] = cover_x
        pixels[30, 61:] = cover_y
        pixels[30, 60] = cover_x * cover_y // 255
    if cls & 1:
        pixels = pixels[:, ::-1]
    if cls & 2:
        pixels = pixels[::-1, :]
    return np.ascontiguousarray(pixels)


def test_correction_follows_edge():
    # One tap at p(7, 7), of the sign that raises the pixels under it, so no
    # pixel of the correction saturates
    library = []
    for cls in range(8):
        patch = np.zeros((16, 16), dtype=np.int64)
        patch[7, 7] = 64 if cls & 4 else -64
        library.extend([patch] * 8)

    def centre(cls, cover_x, cover_y):
        pixels = corner_tile(cls, cover_x, cover_y)
        found = m.find_vertices(pixels, 8, UNITY_BIAS)
        assert [(v.cls, v.fx, v.fy) for v in found] == [(cls, cover_x >> 4, cover_y >> 4)]
        result, _, _, _ = m.render_tile(pixels, 8, UNITY_BIAS, 0, library)
        change = result - pixels
        assert change.min() >= 0 and change.sum() > 0
        assert change.max() + pixels.max() < 255
        total = change.sum()
        return (change.sum(axis=0) * np.arange(m.TILE_WIDTH)).sum() / total, \
               (change.sum(axis=1) * np.arange(m.TILE_HEIGHT)).sum() / total

    # An edge with its inside east of it stands at x + 1 - c / 256, and one
    # with its inside west at x + c / 256; likewise in y
    low, high = 48, 176
    for cls in range(8):
        ox, oy = cls & 1, (cls >> 1) & 1
        edge_x = (high - low) / 256 if ox else -(high - low) / 256
        edge_y = (high - low) / 256 if oy else -(high - low) / 256
        moved_x = centre(cls, high, 128)[0] - centre(cls, low, 128)[0]
        moved_y = centre(cls, 128, high)[1] - centre(cls, 128, low)[1]
        assert abs(moved_x - edge_x) < 1 / 16, (cls, moved_x, edge_x)
        assert abs(moved_y - edge_y) < 1 / 16, (cls, moved_y, edge_y)

        # The other axis stays put
        assert centre(cls, high, 128)[1] == centre(cls, low, 128)[1]
        assert centre(cls, 128, high)[0] == centre(cls, 128, low)[0]


# ============================================================================
# Packets and stream order
# ============================================================================

def load_library(renderer, value=0):
    for index in range(64):
        renderer.run(m.patch_packet(index, [[value] * 16] * 16))


def test_empty_tile_passes_through():
    renderer = m.Renderer()
    pixels = np.arange(64 * 128).reshape(64, 128) % 97
    out = renderer.run(m.tile_packet(5, 0x1234, 0xBEEF, UNITY_BIAS, pixels, lasts=[1] * 258))
    assert len(out) == 257
    assert out[0] == (5 << 2 | 0x1234 << 16 | 0xBEEF << 32, 0)
    assert out[1] == (m.pack_bytes(pixels[0, 0:32]), 0)
    assert out[-1] == (m.pack_bytes(pixels[63, 96:128]), 1)


def test_threshold_order_and_reserved():
    renderer = m.Renderer()
    load_library(renderer)
    pixels = blank_tile()
    fill(pixels, 10, 10, 20, 20, 100)
    tile = m.tile_packet(0, 0, 0, UNITY_BIAS, pixels)
    renderer.run(tile)
    renderer.run(m.threshold_packet(100, payload=[m.tile_header(0, 0, 0), 7]))
    renderer.run(m.reserved_packet(payload=[m.TYPE_THRESHOLD | 1 << 8]))
    renderer.run(tile)
    renderer.reset()
    renderer.run(tile)
    applied = [result.applied for result in renderer.results]
    assert applied == [0, 4, 0]


def test_own_threshold():
    renderer = m.Renderer()
    load_library(renderer)
    pixels = blank_tile()
    fill(pixels, 10, 10, 20, 20, 100)
    fill(pixels, 70, 30, 90, 50, 255)

    def applied(threshold=None):
        renderer.run(m.tile_packet(0, 0, 0, UNITY_BIAS, pixels, threshold=threshold))
        return renderer.results[-1].applied

    # The own threshold serves its tile alone
    assert [applied(), applied(100), applied(), applied(255), applied(0), applied(101)] == [4, 8, 4, 4, 0, 4]
    assert m.tile_header(0, 0, 0, extra=0xFF00, threshold=3) == m.OWN_THRESHOLD | 3 << 8

    # Bit 5 of the other packet types keeps its former meaning
    renderer.run(m.threshold_packet(100, extra=m.OWN_THRESHOLD))
    assert [applied(), applied(200)] == [8, 4]
    renderer.run(m.patch_packet(9, [[1] * 16] * 16, extra=m.OWN_THRESHOLD | 3 << 14))
    assert renderer.library[9][0, 0] == 1
    renderer.run(m.reserved_packet(header_extra=m.OWN_THRESHOLD | 200 << 8, payload=[7]))
    assert applied() == 8

    renderer.reset()
    assert [applied(), applied(100)] == [4, 8]


def test_patch_load_and_cap():
    renderer = m.Renderer()
    load_library(renderer, value=1)
    rows = [[(r * 16 + c) & 0xFF for c in range(16)] for r in range(16)]
    renderer.run(m.patch_packet(9, rows))
    assert renderer.library[9][2, 3] == 35
    assert renderer.library[9][15, 3] == 0 and renderer.library[9][2, 15] == 0

    pixels = blank_tile()
    for y in range(2, 62, 3):
        for x in range(2, 126, 3):
            fill(pixels, x, y, x + 1, y + 1)
    renderer.run(m.tile_packet(0, 0, 0, UNITY_BIAS, pixels))
    result = renderer.results[-1]
    assert result.applied == 255
    assert result.dropped == 4 * 20 * 42 - 255


def test_cut_patch_is_undefined():
    renderer = m.Renderer()
    load_library(renderer)
    renderer.run(m.patch_packet(3, [[1] * 16] * 16)[:4])
    renderer.reset()
    assert renderer.library[3] is None and renderer.library[4] is not None


# ============================================================================
# Stripes cut into tiles
# ============================================================================

def box_coverage(width, height, boxes):
    """Coverage of axis-aligned boxes with fractional edges."""
    xs = np.arange(width)
    ys = np.arange(height)
    area = np.zeros((height, width))
    for x0, y0, x1, y1 in boxes:
        ox = np.clip(np.minimum(xs + 1, x1) - np.maximum(xs, x0), 0, 1)
        oy = np.clip(np.minimum(ys + 1, y1) - np.maximum(ys, y0), 0, 1)
        area = np.maximum(area, np.outer(oy, ox))
    return np.round(area * 255).astype(np.int64)


def stripe_image(rng, width, height, pitch_x, pitch_y):
    """Boxes that bridge every seam between tiles, and boxes scattered between them.

    A bridging box has one corner that only the left or upper tile finds and
    one that only the right or lower tile finds, a few pixels on each side of
    the columns or rows that the two tiles share.
    """
    boxes = []
    for seam in range(pitch_x, width - 16, pitch_x):
        for y in range(6, height - 14, 12):
            left = seam + rng.uniform(-4.0, 0.0)
            right = seam + 16 + rng.uniform(-2.0, 1.0)
            boxes.append((left, y + rng.uniform(0, 2), right, y + rng.uniform(5, 8)))
    for seam in range(pitch_y, height - 16, pitch_y):
        for x in range(6, width - 14, 24):
            top = seam + rng.uniform(-4.0, 0.0)
            bottom = seam + 16 + rng.uniform(-2.0, 1.0)
            boxes.append((x + rng.uniform(0, 2), top, x + rng.uniform(5, 8), bottom))
    for _ in range(width * height // 1500):
        x = rng.uniform(0, width - 8)
        y = rng.uniform(0, height - 8)
        boxes.append((x, y, x + rng.uniform(3, 9), y + rng.uniform(3, 9)))
    noise = rng.integers(0, 41, size=(height, width))
    return np.maximum(box_coverage(width, height, boxes), noise)


def stripe_library(rng, variant):
    library = [None] * m.PATCH_COUNT
    for cls in range(8):
        library[8 * cls + variant] = m.clean_patch(rng.integers(-64, 65, size=(16, 16)).tolist())
    return library


def cut_tiles(pixels, gains, pitch_x, pitch_y, threshold, variant, library):
    """Each tile of the image, rendered alone, with its origin."""
    height, width = pixels.shape
    tiles = []
    for y0 in range(0, height - m.TILE_HEIGHT + 1, pitch_y):
        for x0 in range(0, width - m.TILE_WIDTH + 1, pitch_x):
            bias = m.tile_bias(gains, x0, y0)
            window = pixels[y0:y0 + m.TILE_HEIGHT, x0:x0 + m.TILE_WIDTH]
            result, found, applied, dropped = m.render_tile(window, threshold, bias, variant, library)
            assert dropped == 0, f"tile ({x0}, {y0}) drops {dropped} vertices"
            tiles.append((x0, y0, result, found))
    return tiles


def test_stripe_at_largest_pitch():
    rng = np.random.default_rng(31)
    pitch_x, pitch_y = m.PITCH_COLUMNS, m.PITCH_ROWS
    width = 3 * pitch_x + m.TILE_WIDTH
    height = 2 * pitch_y + m.TILE_HEIGHT
    pixels = stripe_image(rng, width, height, pitch_x, pitch_y)
    cells = m.seam_cells(width, height)
    gains = rng.integers(64, 256, size=int(cells.max() - cells.min()) + 1)[cells - cells.min()]
    library = stripe_library(rng, 6)
    image, vertices = m.render_image(pixels, 128, gains, 6, library)
    image_vertices = set(vertices)

    (x_first, x_last), (y_first, y_last) = m.COMPLETE_COLUMNS, m.COMPLETE_ROWS
    covered = np.zeros(pixels.shape, dtype=bool)
    tiles = cut_tiles(pixels, gains, pitch_x, pitch_y, 128, 6, library)
    assert len(tiles) == 12
    for x0, y0, result, found in tiles:
        # A vertex that a tile finds is the image's vertex, with the same gain
        moved = {m.Vertex(v.x + x0, v.y + y0, v.cls, v.fx, v.fy, v.gain) for v in found}
        assert moved <= image_vertices
        complete = result[y_first:y_last + 1, x_first:x_last + 1]
        expected = image[y0 + y_first:y0 + y_last + 1, x0 + x_first:x0 + x_last + 1]
        assert np.array_equal(complete, expected), f"tile ({x0}, {y0}) differs in its complete region"
        covered[y0 + y_first:y0 + y_last + 1, x0 + x_first:x0 + x_last + 1] = True

    # The complete regions meet, and the seams carry patches
    assert covered[y_first:height - 9, x_first:width - 9].all()
    for seam in range(pitch_x, width - 16, pitch_x):
        assert (image[:, seam - 8:seam + 25] != pixels[:, seam - 8:seam + 25]).any()

    # One column or row more on any side takes pixels that some tile renders wrongly
    for dx0, dy0, dx1, dy1 in ((-1, 0, 0, 0), (0, -1, 0, 0), (0, 0, 1, 0), (0, 0, 0, 1)):
        rows = slice(y_first + dy0, y_last + dy1 + 1)
        columns = slice(x_first + dx0, x_last + dx1 + 1)
        assert any((result[rows, columns] != image[y0:, x0:][rows, columns]).any() for x0, y0, result, _ in tiles)


def test_stripe_at_nine_pixel_overlap():
    rng = np.random.default_rng(32)
    pitch_x = m.TILE_WIDTH - 9
    width = 3 * pitch_x + m.TILE_WIDTH
    height = m.TILE_HEIGHT
    pixels = stripe_image(rng, width, height, pitch_x, m.PITCH_ROWS)
    gains = np.full(pixels.shape, 150)
    library = stripe_library(rng, 1)
    image, _ = m.render_image(pixels, 128, gains, 1, library)

    (x_first, x_last), (y_first, y_last) = m.COMPLETE_COLUMNS, m.COMPLETE_ROWS
    tiles = cut_tiles(pixels, gains, pitch_x, m.PITCH_ROWS, 128, 1, library)
    assert len(tiles) == 4
    for x0, y0, result, _ in tiles:
        complete = result[y_first:y_last + 1, x_first:x_last + 1]
        assert np.array_equal(complete, image[y_first:y_last + 1, x0 + x_first:x0 + x_last + 1])

    # Between the complete regions of two tiles lie 8 columns that neither tile renders as the image does
    for left, right in zip(tiles, tiles[1:]):
        strip = range(left[0] + x_last + 1, right[0] + x_first)
        assert len(strip) == 8
        from_left = left[2][y_first:y_last + 1, [x - left[0] for x in strip]]
        from_right = right[2][y_first:y_last + 1, [x - right[0] for x in strip]]
        reference = image[y_first:y_last + 1, list(strip)]
        assert ((from_left != reference) & (from_right != reference)).any(), f"no seam shows at column {strip[0]}"


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
