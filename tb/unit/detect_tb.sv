// ============================================================================
// detect_tb.sv : input unit, detector and queue against a vertex model
// ============================================================================

module detect_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         rst;
  logic         port_close;
  logic         port_closed;

  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_last;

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
  logic         tiles_idle;

  logic         vq_push;
  logic         vq_push_ready;
  logic [33:0]  vq_push_entry;
  logic         cnt_valid;
  logic [7:0]   cnt_applied;
  logic [15:0]  cnt_dropped;

  logic         vq_head_valid;
  logic [33:0]  vq_head_entry;
  logic         vq_pop;

  // The detector may sample the threshold only with a header
  logic [7:0]   threshold_noise;
  logic [7:0]   detect_threshold;

  assign detect_threshold = hdr_valid ? hdr_threshold : threshold_noise;

  assign hdr_fire = hdr_valid & hdr_ready_det & hdr_ready_buf;
  assign pix_fire = pix_valid & pix_ready_det & pix_ready_buf;
  assign lib_fire = lib_valid & tiles_idle;

  cbr_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_close (port_close),
    .rst        (rst)
  );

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
    .lib_valid     (lib_valid),
    .lib_ready     (tiles_idle),
    .lib_patch     (lib_patch),
    .lib_pair      (lib_pair),
    .lib_data      (lib_data)
  );

  cbr_detect u_detect (
    .clk           (clk),
    .rst           (rst),
    .hdr_fire      (hdr_fire),
    .hdr_ready     (hdr_ready_det),
    .hdr_bias      (hdr_bias),
    .hdr_threshold (detect_threshold),
    .pix_fire      (pix_fire),
    .pix_ready     (pix_ready_det),
    .pix_data      (pix_data),
    .vq_push       (vq_push),
    .vq_ready      (vq_push_ready),
    .vq_entry      (vq_push_entry),
    .cnt_valid     (cnt_valid),
    .cnt_applied   (cnt_applied),
    .cnt_dropped   (cnt_dropped)
  );

  cbr_vqueue u_vqueue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (vq_push),
    .push_ready (vq_push_ready),
    .push_entry (vq_push_entry),
    .head_valid (vq_head_valid),
    .head_entry (vq_head_entry),
    .pop        (vq_pop)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // ==========================================================================
  // Expected items
  // ==========================================================================

  typedef struct packed {
    logic [2:0]   variant;
    logic [15:0]  x;
    logic [15:0]  y;
    logic [255:0] bias;
    logic [7:0]   threshold;
  } header_t;

  typedef struct packed {
    logic [5:0]   patch;
    logic [2:0]   pair;
    logic [255:0] data;
  } library_t;

  typedef struct packed {
    logic [7:0]   applied;
    logic [15:0]  dropped;
  } count_t;

  header_t      expect_header [$];
  logic [255:0] expect_pixel [$];
  library_t     expect_library [$];
  logic [33:0]  expect_entry [$];
  count_t       expect_count [$];
  logic [256:0] stream [$];

  int errors;
  int own_percent;
  int tiles_generated;
  int tiles_counted;
  int entries_checked;
  int markers_checked;
  int capped_tiles;
  int most_dropped;
  int pixel_beats;
  int library_beats;
  int headers_checked;
  int early_headers;
  int stall_cycles;
  int ring_full_cycles;
  int ring_full_early_beats;
  int queue_full_cycles;
  int queue_full_early_beats;
  int most_waiting;
  int most_slots;
  int waiting_checked;
  int last_progress;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Vertex model
  // ==========================================================================

  logic [7:0]   tile_pixel [64][128];
  logic [7:0]   stream_threshold;

  function automatic logic is_inside(input int x, input int y, input logic [7:0] threshold);
    return tile_pixel[y][x] >= threshold;
  endfunction

  task automatic model_tile(input logic [7:0] threshold, input logic [255:0] bias);
    int found;
    int dropped;
    logic [33:0] previous;
    logic        have_previous;

    found         = 0;
    dropped       = 0;
    have_previous = 1'b0;
    previous      = '0;
    for (int y = 1; y <= 62; y++) begin
      for (int x = 1; x <= 126; x++) begin
        int          match_count;
        logic [2:0]  vertex_class;
        logic [3:0]  fx;
        logic [3:0]  fy;
        logic [7:0]  gain;

        if (!is_inside(x, y, threshold))
          continue;
        match_count      = 0;
        vertex_class = '0;
        for (int oy = 0; oy < 2; oy++) begin
          for (int ox = 0; ox < 2; ox++) begin
            int   dx;
            int   dy;
            logic h;
            logic h_opposite;
            logic v;
            logic v_opposite;
            logic d;
            logic d_opposite;
            logic d_cross1;
            logic d_cross2;
            logic convex;
            logic concave;

            dx         = (ox == 1) ? 1 : -1;
            dy         = (oy == 1) ? 1 : -1;
            h          = is_inside(x + dx, y, threshold);
            h_opposite = is_inside(x - dx, y, threshold);
            v          = is_inside(x, y + dy, threshold);
            v_opposite = is_inside(x, y - dy, threshold);
            d          = is_inside(x + dx, y + dy, threshold);
            d_opposite = is_inside(x - dx, y - dy, threshold);
            d_cross1   = is_inside(x + dx, y - dy, threshold);
            d_cross2   = is_inside(x - dx, y + dy, threshold);
            convex     = !v && !h && v_opposite && h_opposite && d_opposite;
            concave    = h && h_opposite && v && v_opposite && !d && d_opposite && d_cross1 && d_cross2;
            if (convex || concave) begin
              match_count++;
              vertex_class = {concave, oy[0], ox[0]};
            end
          end
        end
        if (match_count > 1)
          fail($sformatf("model: %0d patterns match at (%0d, %0d)", match_count, x, y));
        if (match_count == 0)
          continue;
        if (vertex_class[1] == vertex_class[2])
          fx = tile_pixel[y+1][x][7:4];
        else
          fx = tile_pixel[y-1][x][7:4];
        if (vertex_class[0] == vertex_class[2])
          fy = tile_pixel[y][x+1][7:4];
        else
          fy = tile_pixel[y][x-1][7:4];
        gain = bias[8*(8*(y/16) + x/16) +: 8];
        found++;
        if (found > 255) begin
          dropped++;
          continue;
        end
        if (have_previous)
          expect_entry.push_back(previous);
        previous      = {2'b00, gain, vertex_class, fy, fx, y[5:0], x[6:0]};
        have_previous = 1'b1;
      end
    end
    if (have_previous)
      expect_entry.push_back(previous | (34'd1 << 32));
    else
      expect_entry.push_back(34'd1 << 33);
    expect_count.push_back({(found > 255) ? 8'd255 : found[7:0], dropped[15:0]});
    if (found == 0)
      markers_checked++;
    if (found > 255)
      capped_tiles++;
    if (dropped > most_dropped)
      most_dropped = dropped;
  endtask

  // ==========================================================================
  // Tile contents
  // ==========================================================================

  function automatic logic [7:0] random_byte();
    return 8'($urandom);
  endfunction

  task automatic fill_tile(input logic [7:0] value);
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 128; x++)
        tile_pixel[y][x] = value;
  endtask

  // Rectangle with random coverage on its border pixels
  task automatic draw_rectangle(input int x0, input int y0, input int x1, input int y1, input logic [7:0] value, input logic soft_border);
    for (int y = y0; y <= y1; y++) begin
      for (int x = x0; x <= x1; x++) begin
        if (x < 0 || x > 127 || y < 0 || y > 63)
          continue;
        if (soft_border && (x == x0 || x == x1 || y == y0 || y == y1))
          tile_pixel[y][x] = random_byte();
        else
          tile_pixel[y][x] = value;
      end
    end
  endtask

  // Rectangle whose coverage stays on its side of threshold 128
  task automatic draw_box(input int x0, input int y0, input int x1, input int y1);
    for (int y = y0 - 1; y <= y1 + 1; y++) begin
      for (int x = x0 - 1; x <= x1 + 1; x++) begin
        if (x < 0 || x > 127 || y < 0 || y > 63)
          continue;
        if (x < x0 || x > x1 || y < y0 || y > y1)
          tile_pixel[y][x] = 8'($urandom_range(127));
        else
          tile_pixel[y][x] = 8'(128 + $urandom_range(127));
      end
    end
  endtask

  task automatic random_rectangles(input int count);
    for (int i = 0; i < count; i++) begin
      int x0;
      int y0;
      x0 = $urandom_range(140) - 6;
      y0 = $urandom_range(72) - 4;
      draw_rectangle(x0, y0, x0 + $urandom_range(30), y0 + $urandom_range(20),
                     ($urandom_range(3) == 0) ? 8'd0 : 8'd255, $urandom_range(1) == 1);
    end
  endtask

  task automatic random_lines(input int count);
    for (int i = 0; i < count; i++) begin
      int kind;
      int position;
      int width;
      kind     = $urandom_range(2);
      position = $urandom_range(127);
      width    = 1 + $urandom_range(2);
      if (kind == 0) begin
        draw_rectangle(0, position % 64, 127, position % 64 + width - 1, 8'd255, 1'b0);
      end
      else if (kind == 1) begin
        draw_rectangle(position, 0, position + width - 1, 63, 8'd255, 1'b0);
      end
      else begin
        for (int y = 0; y < 64; y++)
          draw_rectangle(position + y, y, position + y + width - 1, y, 8'd255, 1'b0);
      end
    end
  endtask

  task automatic random_noise(input int percent);
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 128; x++)
        if ($urandom_range(99) < percent)
          tile_pixel[y][x] = random_byte();
  endtask

  // Pairs of 2 x 2 blocks on rows 61 to 63, right half, many vertices in the last beat
  task automatic bottom_comb(input logic [7:0] value);
    for (int x = 64; x < 126; x += 3) begin
      tile_pixel[62][x]   = value;
      tile_pixel[62][x+1] = value;
      tile_pixel[63][x]   = value;
      tile_pixel[63][x+1] = value;
      if (x % 2 == 0) begin
        tile_pixel[61][x]   = value;
        tile_pixel[61][x+1] = value;
      end
    end
  endtask

  // A group of 16 vertices in beat (row, 3) from bars that hang from the top
  // edge, then one vertex in each of the 16 beats that follow
  task automatic group_then_singles(input int row);
    fill_tile(8'd0);
    for (int k = 0; k < 8; k++)
      draw_rectangle(97 + 3 * k, 0, 98 + 3 * k, row, 8'd255, 1'b0);
    draw_rectangle(30, row + 1, 31, row + 2, 8'd255, 1'b0);
    draw_rectangle(94, row + 1, 95, row + 2, 8'd255, 1'b0);
    draw_rectangle(0, row + 3, 15, row + 4, 8'd255, 1'b0);
    draw_rectangle(45, row + 3, 80, row + 4, 8'd255, 1'b0);
    draw_rectangle(110, row + 3, 127, row + 4, 8'd255, 1'b0);
  endtask

  // Groups of 20 and 21 vertices in beats (row, 3) and (row + 1, 1) from bars
  // that hang from the top edge, then one vertex in each of the other beats
  // down to row row + 2 * pairs
  task automatic groups_then_singles(input int row, input int pairs);
    fill_tile(8'd0);
    for (int k = 0; k < 10; k++) begin
      draw_rectangle(97 + 3 * k, 0, 98 + 3 * k, row, 8'd255, 1'b0);
      draw_rectangle(33 + 3 * k, 0, 34 + 3 * k, row + 1, 8'd255, 1'b0);
    end
    for (int p = 0; p < pairs; p++) begin
      int y;
      y = row + 1 + 2 * p;
      if (p % 2 == 0) begin
        draw_rectangle(30, y, 31, y + 1, 8'd255, 1'b0);
        draw_rectangle(94, y, 95, y + 1, 8'd255, 1'b0);
      end
      else begin
        draw_rectangle(0, y, 15, y + 1, 8'd255, 1'b0);
        draw_rectangle(45, y, 80, y + 1, 8'd255, 1'b0);
        draw_rectangle(110, y, 127, y + 1, 8'd255, 1'b0);
      end
    end
  endtask

  task automatic random_bias(output logic [255:0] bias);
    for (int i = 0; i < 8; i++)
      bias[32*i +: 32] = $urandom;
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [256:0] beat(input logic [255:0] data, input logic last);
    return {last, data};
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // Tile packet from tile_pixel, with its expectations. Header bit 5 gives
  // the tile its own threshold, in bits [15:8].
  task automatic send_tile(input logic [255:0] bias);
    logic [255:0] header;
    header_t      expected;

    header        = random_data();
    header[1:0]   = 2'd0;
    header[5]     = ($urandom_range(99) < own_percent);
    expected.variant   = header[4:2];
    expected.x         = header[31:16];
    expected.y         = header[47:32];
    expected.bias      = bias;
    expected.threshold = header[5] ? header[15:8] : stream_threshold;
    expect_header.push_back(expected);
    stream.push_back(beat(header, $urandom_range(1) == 1));
    stream.push_back(beat(bias, $urandom_range(1) == 1));
    for (int n = 0; n < 256; n++) begin
      logic [255:0] data;
      for (int j = 0; j < 32; j++)
        data[8*j +: 8] = tile_pixel[n/4][32*(n%4) + j];
      stream.push_back(beat(data, $urandom_range(7) == 0));
      expect_pixel.push_back(data);
    end
    model_tile(expected.threshold, bias);
    tiles_generated++;
  endtask

  task automatic send_patch(input logic [5:0] patch);
    logic [255:0] header;
    library_t     expected;

    header       = random_data();
    header[1:0]  = 2'd1;
    header[13:8] = patch;
    stream.push_back(beat(header, $urandom_range(1) == 1));
    for (int k = 1; k <= 8; k++) begin
      expected.patch = patch;
      expected.pair  = 3'(k - 1);
      expected.data  = random_data();
      expect_library.push_back(expected);
      stream.push_back(beat(expected.data, $urandom_range(3) == 0));
    end
  endtask

  // Threshold and reserved packets end at the first beat with in_last
  task automatic send_setting(input logic [1:0] packet_type, input logic [7:0] threshold, input int extra_beats);
    logic [255:0] header;

    header       = random_data();
    header[1:0]  = packet_type;
    header[15:8] = threshold;
    stream.push_back(beat(header, extra_beats == 0));
    for (int i = 1; i <= extra_beats; i++)
      stream.push_back(beat(random_data(), i == extra_beats));
    if (packet_type == 2'd2)
      stream_threshold = threshold;
  endtask

  task automatic random_tile(input int kind);
    logic [255:0] bias;
    random_bias(bias);
    case (kind)
      0 : fill_tile(8'd0);
      1 : fill_tile(8'd255);
      2 : begin
        fill_tile(8'd0);
        random_rectangles(1 + $urandom_range(7));
      end
      3 : begin
        fill_tile(8'd0);
        random_lines(1 + $urandom_range(3));
      end
      4 : begin
        fill_tile(8'd0);
        random_noise(100);
      end
      5 : begin
        fill_tile(8'd0);
        random_rectangles(4);
        random_lines(1);
        random_noise(3);
      end
      default : begin
        fill_tile(8'd255);
        random_rectangles(6);
      end
    endcase
    send_tile(bias);
  endtask

  task automatic random_packet();
    int choice;
    choice = $urandom_range(99);
    if (choice < 70)
      random_tile($urandom_range(6));
    else if (choice < 80)
      send_patch(6'($urandom));
    else if (choice < 92)
      send_setting(2'd2, random_byte(), ($urandom_range(1) == 1) ? 0 : $urandom_range(3));
    else
      send_setting(2'd3, random_byte(), $urandom_range(3));
  endtask

  // ==========================================================================
  // Stream driver and neighbour units
  // ==========================================================================

  int   valid_percent;
  int   ready_percent;
  int   idle_percent;
  int   pop_gap_min;
  int   pop_gap_max;
  logic pops_stopped;
  bit   offered;
  bit   accepted;
  int   pop_wait;

  always @(posedge clk) begin
    accepted <= in_valid && in_ready;
    if (in_valid && in_ready)
      void'(stream.pop_front());
  end

  always @(negedge clk) begin
    if (stream.size() != 0 && ((offered && !accepted) || $urandom_range(99) < valid_percent)) begin
      in_valid <= 1'b1;
      in_last  <= stream[0][256];
      in_data  <= stream[0][255:0];
      offered  <= 1'b1;
    end
    else begin
      in_valid <= 1'b0;
      in_data  <= random_data();
      in_last  <= 1'($urandom);
      offered  <= 1'b0;
    end
    hdr_ready_buf   <= ($urandom_range(99) < ready_percent);
    pix_ready_buf   <= ($urandom_range(99) < ready_percent);
    tiles_idle      <= ($urandom_range(99) < idle_percent);
    threshold_noise <= random_byte();
  end

  // Patch engine: pops with a gap, never during reset
  always @(negedge clk) begin
    if (pop_wait > 0)
      pop_wait <= pop_wait - 1;
    if (vq_head_valid === 1'b1 && rst_n && !rst && !pops_stopped && pop_wait <= 1) begin
      vq_pop   <= 1'b1;
      pop_wait <= pop_gap_min + $urandom_range(pop_gap_max - pop_gap_min);
    end
    else begin
      vq_pop <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef struct packed {
    logic        vertex;
    logic [31:0] mask;
    logic [5:0]  row;
    logic [1:0]  quarter;
  } waiting_t;

  waiting_t expect_waiting [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      stream.delete();
      expect_header.delete();
      expect_pixel.delete();
      expect_library.delete();
      expect_entry.delete();
      expect_count.delete();
      expect_waiting.delete();
    end
    else if (rst_n) begin
      if ($isunknown({in_ready, hdr_valid, pix_valid, lib_valid, pix_ready_det, hdr_ready_det,
                      vq_push, vq_push_ready, cnt_valid, vq_head_valid}))
        fail("control signal unknown");

      if (hdr_fire) begin
        header_t expected;
        if (tiles_counted < headers_checked)
          early_headers++;
        headers_checked++;
        last_progress = cycle;
        if (expect_header.size() == 0) begin
          fail("unexpected header");
        end
        else begin
          expected = expect_header.pop_front();
          if ({hdr_variant, hdr_x, hdr_y, hdr_bias, hdr_threshold} !== expected)
            fail("header fields differ");
        end
      end

      if (pix_fire) begin
        pixel_beats++;
        last_progress = cycle;
        if (expect_pixel.size() == 0)
          fail("unexpected pixel beat");
        else if (pix_data !== expect_pixel.pop_front())
          fail("pixel beat differs");
      end

      if (lib_fire) begin
        library_t expected;
        library_beats++;
        last_progress = cycle;
        if (expect_library.size() == 0) begin
          fail("unexpected library beat");
        end
        else begin
          expected = expect_library.pop_front();
          if ({lib_patch, lib_pair, lib_data} !== expected)
            fail($sformatf("library beat differs: patch %0d pair %0d, expected %0d %0d",
                           lib_patch, lib_pair, expected.patch, expected.pair));
        end
      end

      if (cnt_valid) begin
        count_t expected;
        tiles_counted++;
        if (!(vq_push && vq_push_ready && (vq_push_entry[32] || vq_push_entry[33])))
          fail("count pulse without the final entry");
        if (expect_count.size() == 0) begin
          fail("unexpected count pulse");
        end
        else begin
          expected = expect_count.pop_front();
          if ({cnt_applied, cnt_dropped} !== expected)
            fail($sformatf("counts %0d/%0d, expected %0d/%0d", cnt_applied, cnt_dropped,
                           expected.applied, expected.dropped));
        end
      end
      if (vq_push && vq_push_ready && (vq_push_entry[32] || vq_push_entry[33]) && !cnt_valid)
        fail("final entry without a count pulse");

      if (vq_pop) begin
        last_progress = cycle;
        entries_checked++;
        if (expect_entry.size() == 0)
          fail("unexpected queue entry");
        else if (vq_head_entry !== expect_entry[0])
          fail($sformatf("entry %h, expected %h", vq_head_entry, expect_entry[0]));
        if (expect_entry.size() != 0)
          void'(expect_entry.pop_front());
      end

      if (pix_valid && !pix_ready_det)
        stall_cycles++;

      // Waiting beats leave in the order they came, a beat with one vertex
      // as that vertex alone and any other through the slot ring
      if (expect_waiting.size() != u_detect.entry_count)
        fail($sformatf("%0d entries waiting, expected %0d", u_detect.entry_count, expect_waiting.size()));
      if (u_detect.take_entry) begin
        waiting_t expected;
        waiting_checked++;
        if (expect_waiting.size() == 0) begin
          fail("entry taken from an empty queue");
        end
        else begin
          expected = expect_waiting.pop_front();
          if (u_detect.entry_out.vertex !== expected.vertex)
            fail($sformatf("waiting beat of row %0d quarter %0d left as the wrong kind", expected.row, expected.quarter));
          else if (expected.vertex && {32'd1 << u_detect.entry_out.window, u_detect.entry_out.row, u_detect.entry_out.quarter}
                                      !== {expected.mask, expected.row, expected.quarter})
            fail($sformatf("waiting vertex of row %0d quarter %0d differs", expected.row, expected.quarter));
          else if (!expected.vertex && {u_detect.slot_out.mask, u_detect.slot_out.row, u_detect.slot_out.quarter}
                                       !== {expected.mask, expected.row, expected.quarter})
            fail($sformatf("waiting group of row %0d quarter %0d differs", expected.row, expected.quarter));
        end
      end
      if (u_detect.store_incoming)
        expect_waiting.push_back({$countones(u_detect.window_mask) == 1 && u_detect.beat_count != 8'd255,
                                  u_detect.window_mask, u_detect.center_row, u_detect.quarter});

      // Nothing stored into a full queue or ring, and beats of rows 0 and 1,
      // which hold no window, never wait
      if (u_detect.store_incoming && !u_detect.take_entry && u_detect.entry_count == 5'(u_detect.ENTRIES))
        fail("beat stored with the entry queue full");
      if (u_detect.store_slot && !u_detect.take_slot && u_detect.slot_count == 3'(u_detect.SLOTS))
        fail("group stored with every slot full");
      if (u_detect.entry_count > 5'(u_detect.ENTRIES) || u_detect.slot_count > 3'(u_detect.SLOTS))
        fail($sformatf("%0d entries and %0d slots in use", u_detect.entry_count, u_detect.slot_count));
      if (u_detect.entry_count > most_waiting)
        most_waiting = u_detect.entry_count;
      if (u_detect.slot_count > most_slots)
        most_slots = u_detect.slot_count;
      if (u_detect.entry_count == 5'(u_detect.ENTRIES))
        queue_full_cycles++;
      if (u_detect.slot_count == 3'(u_detect.SLOTS))
        ring_full_cycles++;
      if (pix_valid && !pix_ready_det && u_detect.beat_count[7:3] == 5'd0)
        fail($sformatf("beat %0d of rows 0 and 1 held off by the detector", u_detect.beat_count));
      if (pix_fire && u_detect.beat_count[7:3] == 5'd0 && u_detect.slot_count == 3'(u_detect.SLOTS))
        ring_full_early_beats++;
      if (pix_fire && u_detect.beat_count[7:3] == 5'd0 && u_detect.entry_count == 5'(u_detect.ENTRIES))
        queue_full_early_beats++;
    end
  end

  // Internal reset follows the pin by four edges
  bit [3:0]   pin_history;
  int         reset_edges_checked;

  always @(posedge clk) begin
    if (cycle >= 4) begin
      reset_edges_checked++;
      if (rst !== ~pin_history[3])
        fail("internal reset does not follow the pin by four cycles");
    end
    pin_history <= {pin_history[2:0], rst_n};
  end

  // No transfer from the edge after the port closes until the internal
  // reset ends
  always @(posedge clk) begin
    port_closed <= port_close | rst;
  end

  always @(negedge clk) begin
    if (port_closed === 1'b1 && in_ready !== 1'b0)
      fail("in_ready high during reset");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_drained(input int limit);
    while (stream.size() != 0 || expect_entry.size() != 0 || expect_count.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > limit) begin
        fail($sformatf("no progress: %0d beats, %0d entries, %0d counts left",
                       stream.size(), expect_entry.size(), expect_count.size()));
        $fatal(1, "stalled");
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic knobs(input int valid, input int ready, input int idle, input int gap_min, input int gap_max);
    valid_percent = valid;
    ready_percent = ready;
    idle_percent  = idle;
    pop_gap_min   = gap_min;
    pop_gap_max   = gap_max;
  endtask

  int seed;
  int random_packets;
  int first_header;
  int interval_headers;
  int interval_entries;
  int ready_cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("packets=%d", random_packets))
      random_packets = 120;
    void'($urandom(seed));

    scan_en          = 1'b0;
    rst_n            = 1'b0;
    pops_stopped     = 1'b0;
    stream_threshold = 8'd128;
    knobs(100, 100, 100, 8, 8);

    // Reset from power-up
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    ready_cycle = cycle;
    while (in_ready !== 1'b1)
      @(posedge clk);
    if (cycle - ready_cycle > 8)
      fail($sformatf("in_ready rose %0d cycles after reset", cycle - ready_cycle));

    // ------------------------------------------------------------------------
    // Random packets with random stalls on every side
    // ------------------------------------------------------------------------
    knobs(80, 70, 60, 1, 12);
    own_percent = 30;
    for (int i = 0; i < random_packets; i++)
      random_packet();
    wait_drained(20000);
    own_percent = 0;
    $display("random packets: %0d tiles, %0d entries, %0d library beats", tiles_generated, entries_checked, library_beats);

    // ------------------------------------------------------------------------
    // Back-to-back tiles with their own maps and thresholds
    // ------------------------------------------------------------------------
    knobs(100, 100, 100, 8, 8);
    early_headers = 0;
    for (int i = 0; i < 8; i++) begin
      logic [255:0] bias;
      fill_tile(8'd0);
      bottom_comb((i < 4 && i % 2 == 0) ? 8'd150 : 8'd250);
      random_bias(bias);
      if (i < 4)
        send_setting(2'd2, (i % 2 == 0) ? 8'd100 : 8'd200, 0);
      else
        stream_threshold = 8'd200;
      send_tile(bias);
    end
    wait_drained(20000);
    $display("back-to-back tiles: %0d headers taken before the previous tile's final entry", early_headers);
    if (early_headers < 6)
      fail("back-to-back case did not overlap the tiles");

    // ------------------------------------------------------------------------
    // Dense tiles into a full queue, then a drop count
    // ------------------------------------------------------------------------
    knobs(100, 100, 100, 8, 8);
    pops_stopped = 1'b1;
    send_setting(2'd2, 8'd128, 0);
    for (int i = 0; i < 4; i++)
      random_tile(4);
    repeat (6000) @(posedge clk);
    if (vq_push_ready !== 1'b0)
      fail("queue did not fill");
    pops_stopped = 1'b0;
    wait_drained(20000);

    // ------------------------------------------------------------------------
    // Reset in the middle of a tile, then one tile at threshold 128
    // ------------------------------------------------------------------------
    knobs(100, 90, 100, 4, 10);
    for (int i = 0; i < 3; i++)
      random_tile(5);
    while (pixel_beats % 256 != 100)
      @(posedge clk);
    pulse_reset(16);
    ready_cycle = cycle;
    while (rst !== 1'b1)
      @(posedge clk);
    stream_threshold = 8'd128;
    while (in_ready !== 1'b1)
      @(posedge clk);
    if (cycle - ready_cycle > 8)
      fail($sformatf("in_ready rose %0d cycles after reset", cycle - ready_cycle));
    random_tile(2);
    send_patch(6'd5);
    random_tile(5);
    wait_drained(20000);

    // ------------------------------------------------------------------------
    // A group of 16 vertices, then 16 single-vertex beats in a row. The
    // singles wait in the entry queue while the group serializes, so the
    // pixels are never held off.
    // ------------------------------------------------------------------------
    knobs(100, 100, 100, 8, 8);
    send_setting(2'd2, 8'd128, 0);
    wait_drained(20000);
    stall_cycles     = 0;
    ring_full_cycles = 0;
    most_waiting     = 0;
    most_slots       = 0;
    for (int i = 0; i < 8; i++) begin
      logic [255:0] bias;
      group_then_singles((i % 2 == 0) ? 58 : 20 + i);
      random_bias(bias);
      send_tile(bias);
    end
    wait_drained(20000);
    $display("group then singles: %0d pixel stall cycles over 8 tiles, at most %0d entries and %0d slots waiting",
             stall_cycles, most_waiting, most_slots);
    if (stall_cycles != 0)
      fail("detector held the pixels off in group then singles");
    if (most_waiting < 12 || most_slots > 1)
      fail("singles of group then singles did not wait in the entry queue");

    // ------------------------------------------------------------------------
    // Groups of 20 and 21 vertices, then a single vertex in every beat for 12
    // rows. More than 24 singles would wait, so the entry queue fills and
    // the pixels are held off while the slot ring holds one group.
    // ------------------------------------------------------------------------
    knobs(100, 100, 100, 8, 8);
    stall_cycles      = 0;
    ring_full_cycles  = 0;
    queue_full_cycles = 0;
    for (int i = 0; i < 6; i++) begin
      logic [255:0] bias;
      groups_then_singles((i < 5) ? 6 + 9 * i : 50, 6);
      random_bias(bias);
      send_tile(bias);
    end
    wait_drained(20000);
    $display("full entry queue: %0d pixel stall cycles over 6 tiles, %0d cycles with the queue full, %0d with every slot full",
             stall_cycles, queue_full_cycles, ring_full_cycles);
    if (queue_full_cycles == 0 || stall_cycles == 0)
      fail("groups then singles did not fill the entry queue");
    if (ring_full_cycles != 0)
      fail("groups then singles filled the slot ring");

    // ------------------------------------------------------------------------
    // Slots full at the end of a tile while the queue is backed up, so that
    // the next tile's beats of rows 0 and 1 arrive with every slot full.
    // Then singles down to row 62 fill the entry queue the same way.
    // ------------------------------------------------------------------------
    knobs(100, 100, 100, 8, 8);
    pops_stopped           = 1'b1;
    ring_full_early_beats  = 0;
    queue_full_early_beats = 0;
    random_tile(4);
    random_tile(4);
    for (int i = 0; i < 4; i++) begin
      logic [255:0] bias;
      fill_tile(8'd0);
      bottom_comb(8'd250);
      random_bias(bias);
      send_tile(bias);
    end
    for (int i = 0; i < 2; i++) begin
      logic [255:0] bias;
      groups_then_singles(50, 6);
      random_bias(bias);
      send_tile(bias);
    end
    random_tile(0);
    ready_cycle = cycle;
    while (vq_push_ready !== 1'b0 && cycle - ready_cycle < 6000)
      @(posedge clk);
    if (vq_push_ready !== 1'b0)
      fail("queue did not fill");
    repeat (200) @(posedge clk);
    pops_stopped = 1'b0;
    wait_drained(40000);
    $display("backed-up queue: %0d beats of rows 0 and 1 taken with every slot full, %0d with the entry queue full",
             ring_full_early_beats, queue_full_early_beats);
    if (ring_full_early_beats == 0)
      fail("no beat of rows 0 and 1 met a full set of slots");
    if (queue_full_early_beats == 0)
      fail("no beat of rows 0 and 1 met a full entry queue");

    // ------------------------------------------------------------------------
    // Sustained rate with sparse vertices
    // ------------------------------------------------------------------------
    knobs(100, 100, 100, 8, 8);
    send_setting(2'd2, 8'd128, 0);
    interval_entries = expect_entry.size() + entries_checked;
    for (int i = 0; i < 8; i++) begin
      logic [255:0] bias;
      fill_tile(8'd0);
      for (int r = 0; r < 8; r++)
        draw_box(16 * r + 2 + i % 4, 3 + 9 * (r % 4) + i % 3, 16 * r + 9 + i % 4, 12 + 9 * (r % 4) + i);
      random_bias(bias);
      send_tile(bias);
    end
    stall_cycles     = 0;
    interval_entries = expect_entry.size() + entries_checked - interval_entries;
    first_header     = -1;
    interval_headers = headers_checked;
    while (headers_checked < interval_headers + 8) begin
      @(posedge clk);
      if (hdr_fire && first_header < 0)
        first_header = cycle;
    end
    $display("sustained rate: %0d cycles for 7 tiles, %0d pixel stall cycles, %0d vertices a tile",
             cycle - first_header, stall_cycles, interval_entries / 8);
    if (cycle - first_header > 7 * 259)
      fail("input and detector slower than one beat a cycle");
    wait_drained(20000);

    $display("tiles %0d, counts %0d, entries %0d, markers %0d, capped tiles %0d, most dropped %0d, waiting beats %0d",
             tiles_generated, tiles_counted, entries_checked, markers_checked, capped_tiles, most_dropped,
             waiting_checked);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
