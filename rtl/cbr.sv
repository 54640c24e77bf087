// ============================================================================
// cbr.sv : corner-rounding and bias renderer, top level
// ============================================================================

module cbr #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------- reset
  logic port_close;
  logic rst;

  cbr_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_close (port_close),
    .rst        (rst)
  );

  // ---------------------------------------------------------------- input unit
  logic         hdr_valid;
  logic         hdr_fire;
  logic         hdr_ready_det;
  logic         hdr_ready_buf;
  logic [2:0]   hdr_variant;
  logic [15:0]  hdr_x;
  logic [15:0]  hdr_y;
  logic [255:0] hdr_bias;
  logic [7:0]   hdr_threshold;

  logic         pix_valid;
  logic         pix_fire;
  logic         pix_ready_det;
  logic         pix_ready_buf;
  logic [255:0] pix_data;

  logic         lib_valid;
  logic         lib_fire;
  logic [5:0]   lib_patch;
  logic [2:0]   lib_pair;
  logic [255:0] lib_data;
  logic [255:0] detect_data;
  logic         tiles_idle;

  assign hdr_fire = hdr_valid & hdr_ready_det & hdr_ready_buf;
  assign pix_fire = pix_valid & pix_ready_det & pix_ready_buf;
  assign lib_fire = lib_valid & tiles_idle;

  cbr_input u_input (
    .clk           (clk),
    .rst           (rst),
    .port_close    (port_close),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready_det & hdr_ready_buf),
    .hdr_variant   (hdr_variant),
    .hdr_x         (hdr_x),
    .hdr_y         (hdr_y),
    .hdr_bias      (hdr_bias),
    .hdr_threshold (hdr_threshold),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready_det & pix_ready_buf),
    .pix_data      (pix_data),
    .detect_data   (detect_data),
    .lib_valid     (lib_valid),
    .lib_ready     (tiles_idle),
    .lib_patch     (lib_patch),
    .lib_pair      (lib_pair),
    .lib_data      (lib_data)
  );

  // ---------------------------------------------------------------- vertex detector
  logic         vq_push;
  logic         vq_push_ready;
  logic [33:0]  vq_push_entry;
  logic         cnt_valid;
  logic [7:0]   cnt_applied;
  logic [15:0]  cnt_dropped;

  cbr_detect u_detect (
    .clk           (clk),
    .rst           (rst),
    .hdr_fire      (hdr_fire),
    .hdr_ready     (hdr_ready_det),
    .hdr_bias      (hdr_bias),
    .hdr_threshold (hdr_threshold),
    .pix_fire      (pix_fire),
    .pix_ready     (pix_ready_det),
    .pix_data      (detect_data),
    .vq_push       (vq_push),
    .vq_ready      (vq_push_ready),
    .vq_entry      (vq_push_entry),
    .cnt_valid     (cnt_valid),
    .cnt_applied   (cnt_applied),
    .cnt_dropped   (cnt_dropped)
  );

  // ---------------------------------------------------------------- vertex queue
  logic         vq_head_valid;
  logic [33:0]  vq_head_entry;
  logic         vq_pop;

  cbr_vqueue u_vqueue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (vq_push),
    .push_ready  (vq_push_ready),
    .push_entry  (vq_push_entry),
    .head_valid  (vq_head_valid),
    .head_entry  (vq_head_entry),
    .pop         (vq_pop)
  );

  // ---------------------------------------------------------------- patch engine
  logic [1:0]   grant;
  logic [5:0]   buf_variant;
  logic [1:0]   release_buf;
  logic [7:0]   rmw_en;
  logic [55:0]  rmw_addr;
  logic         rmw_buf;
  logic [575:0] rmw_delta;

  cbr_patch #(
    .LANES (LANES)
  ) u_patch (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .head_valid  (vq_head_valid),
    .head_entry  (vq_head_entry),
    .pop         (vq_pop),
    .grant       (grant),
    .buf_variant (buf_variant),
    .release_buf (release_buf),
    .rmw_en      (rmw_en),
    .rmw_addr    (rmw_addr),
    .rmw_buf     (rmw_buf),
    .rmw_delta   (rmw_delta),
    .lib_write   (lib_fire),
    .lib_patch   (lib_patch),
    .lib_pair    (lib_pair),
    .lib_data    (lib_data)
  );

  // ---------------------------------------------------------------- tile buffer
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;

  cbr_tilebuf u_tilebuf (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hdr_fire    (hdr_fire),
    .hdr_ready   (hdr_ready_buf),
    .hdr_variant (hdr_variant),
    .hdr_x       (hdr_x),
    .hdr_y       (hdr_y),
    .pix_fire    (pix_fire),
    .pix_ready   (pix_ready_buf),
    .pix_data    (pix_data),
    .cnt_valid   (cnt_valid),
    .cnt_applied (cnt_applied),
    .cnt_dropped (cnt_dropped),
    .grant       (grant),
    .buf_variant (buf_variant),
    .release_buf (release_buf),
    .rmw_en      (rmw_en),
    .rmw_addr    (rmw_addr),
    .rmw_buf     (rmw_buf),
    .rmw_delta   (rmw_delta),
    .tiles_idle  (tiles_idle),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  // ---------------------------------------------------------------- output unit
  cbr_output u_output (
    .clk        (clk),
    .rst        (rst),
    .port_close (port_close),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

endmodule
