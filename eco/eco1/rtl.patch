--- a/rtl/cbr_input.sv
+++ b/rtl/cbr_input.sv
@@ -164,12 +164,19 @@
   end
 
   // Header fields
+  // A tile's own threshold is lib_patch with bits [15:14] above it, so only
+  // the flag and the two top bits are new registers.
+  logic       own_threshold;
+  logic [1:0] own_threshold_high;
+
   always_ff @(posedge clk) begin
     if (beat_taken && state == HEADER) begin
-      hdr_variant <= beat_data[4:2];
-      hdr_x       <= beat_data[31:16];
-      hdr_y       <= beat_data[47:32];
-      lib_patch   <= beat_data[13:8];
+      hdr_variant        <= beat_data[4:2];
+      hdr_x              <= beat_data[31:16];
+      hdr_y              <= beat_data[47:32];
+      lib_patch          <= beat_data[13:8];
+      own_threshold      <= beat_data[5];
+      own_threshold_high <= beat_data[15:14];
     end
   end
 
@@ -179,7 +186,7 @@
 
   assign hdr_valid     = beat_valid & (state == BIAS);
   assign hdr_bias      = beat_data;
-  assign hdr_threshold = threshold;
+  assign hdr_threshold = own_threshold ? {own_threshold_high, lib_patch} : threshold;
 
   assign pix_valid     = beat_valid & (state == PIXEL);
   assign pix_data      = beat_data;
