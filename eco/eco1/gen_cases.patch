--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -207,7 +207,7 @@
     return rng.integers(low, high + 1, size=32).tolist()
 
 
-def tile(case, pixels, variant=None, bias=None, noisy_last=True):
+def tile(case, pixels, variant=None, bias=None, noisy_last=True, threshold=None):
     rng = case.rng
     if variant is None:
         variant = int(rng.integers(0, 8))
@@ -218,7 +218,11 @@
     lasts = random_lasts(rng, m.TILE_BEATS) if noisy_last else None
     extra = (int(rng.integers(0, 1 << 60)) << 80 | int(rng.integers(0, 256)) << 48
              | int(rng.integers(0, 1 << 11)) << 5)
-    return m.tile_packet(variant, x, y, bias, pixels, lasts=lasts, extra=extra)
+
+    # Bit 5 is cleared after the draw rather than left out of it, so that the
+    # random stream, and every other bit of the cases, stays as it was
+    extra &= ~m.OWN_THRESHOLD
+    return m.tile_packet(variant, x, y, bias, pixels, lasts=lasts, extra=extra, threshold=threshold)
 
 
 def junk_beat(rng):
@@ -478,6 +482,14 @@
     return pixels
 
 
+def bottom_squares(rng, low, high):
+    """2 x 2 squares on a 3-pixel pitch in rows 61 and 62, whose vertices come with the last pixel beats."""
+    pixels = rng.integers(0, 41, size=(m.TILE_HEIGHT, m.TILE_WIDTH))
+    for x in range(2, 124, 3):
+        pixels[61:63, x:x + 2] = rng.integers(low, high + 1, size=(2, 2))
+    return pixels
+
+
 def stripe_pixels(rng, width, height, pitch_x=m.PITCH_COLUMNS, pitch_y=m.PITCH_ROWS):
     """Boxes over a stripe of several tiles, with boxes that bridge every seam.
 
@@ -512,6 +524,11 @@
     return not np.array_equal(first, second)
 
 
+def threshold_shows(pixels, threshold, other):
+    """True when the tile gives other vertices at the other threshold."""
+    return m.find_vertices(pixels, threshold, [128] * 32) != m.find_vertices(pixels, other, [128] * 32)
+
+
 # ============================================================================
 # Cases
 # ============================================================================
@@ -625,6 +642,34 @@
     case.send(tile(case, low_edges, variant=7, bias=bias))
     case.send(tile(case, pixels, variant=7, bias=[255] * 32))
     case.finish(idle=100)
+
+    # Bit 5 set on a patch load, a threshold packet and a reserved packet.
+    # Bits [15:8] of the patch load and of the reserved packet would change
+    # the tile after each of them if they were taken as its threshold.
+    case.begin(stalls=LIGHT)
+    case.send(m.threshold_packet(128))
+    index = 8 * 2 + 4
+    rows = random_patch(rng)
+    case.send(m.patch_packet(index, rows, extra=m.OWN_THRESHOLD | 3 << 14))
+    loaded = compose(rng, 24, level=170).pixels()
+    bias_map = random_bias(rng)
+    library_after = list(case.model.library)
+    library_after[index] = m.clean_patch(rows)
+    assert threshold_shows(loaded, 128, 0xC0 | index)
+    assert not np.array_equal(m.render_tile(loaded, 128, bias_map, 4, case.model.library)[0],
+                              m.render_tile(loaded, 128, bias_map, 4, library_after)[0])
+    case.send(tile(case, loaded, variant=4, bias=bias_map))
+
+    case.send(m.threshold_packet(90, payload=[junk_beat(rng)], extra=m.OWN_THRESHOLD))
+    after_threshold = threshold_probe(rng, 90)
+    assert threshold_shows(after_threshold, 90, 128)
+    case.send(tile(case, after_threshold, variant=5))
+
+    case.send(m.reserved_packet(header_extra=m.OWN_THRESHOLD | 40 << 8, payload=[junk_beat(rng)]))
+    after_reserved = threshold_probe(rng, 90)
+    assert threshold_shows(after_reserved, 90, 40)
+    case.send(tile(case, after_reserved, variant=5))
+    case.finish(idle=60)
     return case
 
 
@@ -754,6 +799,67 @@
         positions.add(case.current["beats"][-m.TILE_BEATS][0] >> 16 & 0xFFFFFFFF)
     assert len(positions) == 3
     case.finish(idle=100, mark=(header_c, 0, 200))
+
+    # Own thresholds on alternating tiles, and the stream threshold of 150 on
+    # the tiles between them
+    case.begin()
+    stream = 150
+    case.send(m.threshold_packet(stream))
+    before = stream
+    for own in (90, None, 200, None, 164, None):
+        threshold = stream if own is None else own
+        pixels = threshold_probe(rng, threshold)
+        for other in {stream, before} - {threshold}:
+            assert threshold_shows(pixels, threshold, other)
+        case.send(tile(case, pixels, threshold=own))
+        before = threshold
+    case.finish(idle=100)
+
+    # A threshold packet between two own-threshold tiles sets the threshold
+    # of the tile after them, and of neither of them
+    case.begin()
+    first = threshold_probe(rng, 110)
+    second = threshold_probe(rng, 230)
+    after = threshold_probe(rng, 170)
+    assert threshold_shows(first, 110, 150) and threshold_shows(second, 230, 170)
+    assert threshold_shows(after, 170, 150) and threshold_shows(after, 170, 230)
+    case.send(tile(case, first, threshold=110))
+    case.send(m.threshold_packet(170))
+    case.send(tile(case, second, threshold=230))
+    case.send(tile(case, after))
+    case.finish(idle=100)
+
+    # Tile A ends in 164 vertices on rows 61 and 62, which the detector still
+    # serializes when the header and bias map of B, with its own threshold of
+    # 200, are taken. A at 200 and B at the stream threshold of 100 would
+    # give other vertices. The header of B must move at least 1000 cycles
+    # before the header of A leaves.
+    case.begin()
+    case.send(m.threshold_packet(100))
+    last_rows = bottom_squares(rng, 120, 190)
+    early = threshold_probe(rng, 200)
+    after = threshold_probe(rng, 100)
+    assert count(last_rows, 100) == 164 and count(last_rows, 200) == 0
+    assert threshold_shows(early, 200, 100) and threshold_shows(after, 100, 200)
+    case.send(tile(case, last_rows, variant=1, noisy_last=False))
+    header_b = len(case.current["beats"])
+    case.send(tile(case, early, variant=6, threshold=200, noisy_last=False))
+    case.send(tile(case, after, variant=2, noisy_last=False))
+    case.finish(idle=100, mark=(header_b, 0, 1000))
+
+    # Own thresholds of 0, which finds no vertex, and 255
+    case.begin()
+    case.send(m.threshold_packet(128))
+    shapes = compose(rng, 20).pixels()
+    top = threshold_probe(rng, 255)
+    after = threshold_probe(rng, 128)
+    assert count(shapes, 0) == 0 and threshold_shows(shapes, 0, 128)
+    assert threshold_shows(top, 255, 128)
+    assert threshold_shows(after, 128, 255)
+    case.send(tile(case, shapes, threshold=0))
+    case.send(tile(case, top, threshold=255))
+    case.send(tile(case, after))
+    case.finish(idle=100)
     return case
 
 
@@ -975,6 +1081,25 @@
     case.send(some_tile(24, variant=2))
     case.send(some_tile())
     case.finish(idle=100)
+
+    # Cut at input beat 100 of a tile with its own threshold of 60, under a
+    # stream threshold of 170. The first tile after the reset is offered from
+    # its first cycle and is evaluated at 128.
+    case.begin()
+    case.send(m.threshold_packet(170))
+    case.send(some_tile())
+    cut = len(case.current["beats"]) + 100
+    case.send(tile(case, threshold_probe(rng, 60), variant=2, threshold=60))
+    case.finish(END_IN_BEAT, at=cut)
+
+    case.begin(reset=16, phase=3)
+    first_after = threshold_probe(rng, 128)
+    own_after = threshold_probe(rng, 60)
+    assert threshold_shows(first_after, 128, 170) and threshold_shows(first_after, 128, 60)
+    assert threshold_shows(own_after, 60, 128)
+    case.send(tile(case, first_after, variant=3))
+    case.send(tile(case, own_after, variant=2, threshold=60))
+    case.finish(idle=100)
     return case
 
 
