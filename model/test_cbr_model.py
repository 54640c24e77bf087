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


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
