--- a/model/cbr_model.py
+++ b/model/cbr_model.py
@@ -22,6 +22,8 @@
 TYPE_THRESHOLD  = 2
 TYPE_RESERVED   = 3
 
+OWN_THRESHOLD   = 1 << 5
+
 TILE_BEATS      = 258
 PATCH_BEATS     = 9
 OUTPUT_BEATS    = 257
@@ -281,16 +283,20 @@
 # Packet building
 # ============================================================================
 
-def tile_header(variant, x, y, extra=0):
-    return (TYPE_TILE | (variant & 7) << 2 | (x & 0xFFFF) << 16 | (y & 0xFFFF) << 32 | extra) & BEAT_MASK
+def tile_header(variant, x, y, extra=0, threshold=None):
+    """A threshold, when given, is the tile's own, sent in bits [15:8] with bit 5 set."""
+    header = TYPE_TILE | (variant & 7) << 2 | (x & 0xFFFF) << 16 | (y & 0xFFFF) << 32 | extra
+    if threshold is not None:
+        header = header & ~0xFF00 | OWN_THRESHOLD | (threshold & 0xFF) << 8
+    return header & BEAT_MASK
 
 
-def tile_packet(variant, x, y, bias, pixels, lasts=None, extra=0):
+def tile_packet(variant, x, y, bias, pixels, lasts=None, extra=0, threshold=None):
     """258 beats of (data, last). lasts gives in_last of each beat, which a tile ignores."""
     pixels = np.asarray(pixels)
     assert pixels.shape == (TILE_HEIGHT, TILE_WIDTH)
     assert len(bias) == 32
-    beats = [tile_header(variant, x, y, extra), pack_bytes(bias)]
+    beats = [tile_header(variant, x, y, extra, threshold), pack_bytes(bias)]
     for n in range(256):
         row = n // 4
         col = 32 * (n % 4)
@@ -354,7 +360,7 @@
         self.loads = []
 
     def reset(self):
-        """Threshold back to 128; a patch load in progress leaves its patch undefined."""
+        """Stream threshold back to 128; a patch load in progress leaves its patch undefined."""
         if self.packet and (self.packet[0][0] & 3) == TYPE_PATCH:
             self.library[(self.packet[0][0] >> 8) & 63] = None
         self.packet = []
@@ -406,7 +412,11 @@
             col = 32 * (n % 4)
             pixels[row, col:col + 32] = unpack_bytes(data)
         self.packet = []
-        result_pixels, vertices, applied, dropped = render_tile(pixels, self.threshold, bias, variant, self.library)
+        if header & OWN_THRESHOLD:
+            threshold = (header >> 8) & 0xFF
+        else:
+            threshold = self.threshold
+        result_pixels, vertices, applied, dropped = render_tile(pixels, threshold, bias, variant, self.library)
         result = TileResult(variant, x, y, result_pixels, vertices, applied, dropped)
         self.results.append(result)
         return output_beats(result)
--- a/model/test_cbr_model.py
+++ b/model/test_cbr_model.py
@@ -164,6 +164,33 @@
     assert applied == [0, 4, 0]
 
 
+def test_own_threshold():
+    renderer = m.Renderer()
+    load_library(renderer)
+    pixels = blank_tile()
+    fill(pixels, 10, 10, 20, 20, 100)
+    fill(pixels, 70, 30, 90, 50, 255)
+
+    def applied(threshold=None):
+        renderer.run(m.tile_packet(0, 0, 0, UNITY_BIAS, pixels, threshold=threshold))
+        return renderer.results[-1].applied
+
+    # The own threshold serves its tile alone
+    assert [applied(), applied(100), applied(), applied(255), applied(0), applied(101)] == [4, 8, 4, 4, 0, 4]
+    assert m.tile_header(0, 0, 0, extra=0xFF00, threshold=3) == m.OWN_THRESHOLD | 3 << 8
+
+    # Bit 5 of the other packet types keeps its former meaning
+    renderer.run(m.threshold_packet(100, extra=m.OWN_THRESHOLD))
+    assert [applied(), applied(200)] == [8, 4]
+    renderer.run(m.patch_packet(9, [[1] * 16] * 16, extra=m.OWN_THRESHOLD | 3 << 14))
+    assert renderer.library[9][0, 0] == 1
+    renderer.run(m.reserved_packet(header_extra=m.OWN_THRESHOLD | 200 << 8, payload=[7]))
+    assert applied() == 8
+
+    renderer.reset()
+    assert [applied(), applied(100)] == [4, 8]
+
+
 def test_patch_load_and_cap():
     renderer = m.Renderer()
     load_library(renderer, value=1)
