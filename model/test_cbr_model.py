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
    for fx in range(16):
        for fy in range(16):
            high = m.patch_delta(m.clean_patch([[127] * 16] * 16), fx, fy, 255)
            low = m.patch_delta(m.clean_patch([[128] * 16] * 16), fx, fy, 255)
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
    concave = m.Vertex(40, 30, 4, 0, 0, 128)
    convex = m.Vertex(40, 30, 0, 0, 0, 128)
    m.apply_vertex(pixels, concave, patch)
    assert pixels[30, 40] == 255
    m.apply_vertex(pixels, convex, patch)
    assert pixels[30, 40] == 235


def test_clip_at_tile_edge():
    pixels = blank_tile() + 100
    patch = np.ones((16, 16), dtype=np.int64) * 8
    m.apply_vertex(pixels, m.Vertex(1, 62, 0, 0, 0, 128), patch)
    assert pixels[54:64, 0:9].min() == 92
    assert pixels[53, 0] == 100 and pixels[62, 9] == 100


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
