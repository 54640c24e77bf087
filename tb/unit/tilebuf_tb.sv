// ============================================================================
// tilebuf_tb.sv : unit testbench for the tile buffer and output unit
// ============================================================================

module tilebuf_tb;

  localparam int MAX_TILES = 64;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // +rate runs back-to-back tiles of 32 vertices with no stalls and reports
  // the tile interval. Otherwise the streams, the engine and out_ready are
  // random, and +reset_at=N adds a reset in mid-traffic.
  int seed          = 1;
  int tiles         = 24;
  int reset_at      = 0;
  int ready_percent = 70;
  int valid_percent = 80;
  int op_percent    = 70;
  int word_pool     = 3;
  bit rate          = 1'b0;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic         rst;
  logic         rst_n;
  logic [1:0]   pin_sync;
  logic         port_close;
  logic         port_closed;
  logic         scan_en;
  logic         hdr_valid;
  logic         hdr_ready;
  logic         hdr_fire;
  logic [2:0]   hdr_variant;
  logic [15:0]  hdr_x;
  logic [15:0]  hdr_y;
  logic         pix_valid;
  logic         pix_ready;
  logic         pix_fire;
  logic [255:0] pix_data;
  logic         cnt_valid;
  logic [7:0]   cnt_applied;
  logic [15:0]  cnt_dropped;
  logic [1:0]   grant;
  logic [5:0]   buf_variant;
  logic [1:0]   release_buf;
  logic [7:0]   rmw_en;
  logic [55:0]  rmw_addr;
  logic         rmw_buf;
  logic [575:0] rmw_delta;
  logic         tiles_idle;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_last;

  assign hdr_fire = hdr_valid & hdr_ready;
  assign pix_fire = pix_valid & pix_ready;

  cbr_tilebuf dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hdr_fire    (hdr_fire),
    .hdr_ready   (hdr_ready),
    .hdr_variant (hdr_variant),
    .hdr_x       (hdr_x),
    .hdr_y       (hdr_y),
    .pix_fire    (pix_fire),
    .pix_ready   (pix_ready),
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

  // ==========================================================================
  // Reference state
  // ==========================================================================
  logic [63:0]  memory   [2][8][128];
  logic [255:0] expected [MAX_TILES][257];
  bit           released [MAX_TILES];
  bit           counted  [MAX_TILES];
  int           count_at [MAX_TILES];
  logic [2:0]   variant  [MAX_TILES];
  logic [15:0]  tile_x   [MAX_TILES];
  logic [15:0]  tile_y   [MAX_TILES];
  logic [7:0]   applied  [MAX_TILES];
  logic [15:0]  dropped  [MAX_TILES];

  int cycle;
  int errors;
  int base_tile;
  int header_tile;
  int pixel_tile;
  int pixel_beat;
  int count_tile;
  int open_tiles;
  int filled_tiles;
  int out_tile;
  int out_beat;
  bit in_reset;
  int pixel_done;
  int header_cycle [MAX_TILES];

  // Engine, with operations issued nine cycles after their pop
  localparam int LATENCY = 9;

  int engine_tile;
  bit engine_active;
  int vertices_left;
  int burst_left;
  int burst_limit;
  int next_pop;
  int release_tile [2];
  int release_when [2];
  logic [71:0] delta_queue [4][8];
  logic [7:0]  line_enable [16];
  logic        line_buffer [16];
  logic [55:0] line_addr   [16];
  logic [71:0] line_delta  [16][8];
  int          line_final  [16];
  bit          header_taken;

  // Operations on one word at distances 1 to 4, same and other buffer
  logic [7:0]  recent_enable [4];
  logic        recent_buffer [4];
  logic [55:0] recent_addr   [4];
  int          same_hits     [5];
  int          cross_hits    [5];

  // Output stability
  logic         held_valid;
  logic [255:0] held_data;
  logic         held_last;

  // ==========================================================================
  // Bench tasks
  // ==========================================================================
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int k = 0; k < 8; k++)
      beat[32*k +: 32] = $urandom;
    return beat;
  endfunction

  function automatic logic [63:0] saturate(logic [63:0] old, logic [71:0] delta);
    logic [63:0] word;
    for (int j = 0; j < 8; j++) begin
      int value;
      value = int'(old[8*j +: 8]) + int'($signed(delta[9*j +: 9]));
      if (value < 0)
        value = 0;
      if (value > 255)
        value = 255;
      word[8*j +: 8] = 8'(value);
    end
    return word;
  endfunction

  function automatic int buffer_of(int tile);
    return (tile - base_tile) % 2;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 10)
      $finish;
  endtask

  // Snapshot of a released tile in output order
  task automatic snapshot(int tile);
    int b;
    b = buffer_of(tile);
    expected[tile][0] = '0;
    expected[tile][0][4:2]   = variant[tile];
    expected[tile][0][31:16] = tile_x[tile];
    expected[tile][0][47:32] = tile_y[tile];
    expected[tile][0][55:48] = applied[tile];
    expected[tile][0][79:64] = dropped[tile];
    for (int n = 0; n < 256; n++) begin
      int row;
      int word;
      row  = (n >> 2) & 1;
      word = ((n >> 3) << 2) | (n & 3);
      for (int c = 0; c < 4; c++)
        expected[tile][n + 1][64*c +: 64] = memory[b][4*row + c][word];
    end
    released[tile] = 1'b1;
  endtask

  task automatic restart();
    base_tile     = header_tile;
    pixel_tile    = header_tile;
    pixel_beat    = 0;
    pixel_done    = -10;
    count_tile    = header_tile;
    open_tiles    = 0;
    filled_tiles  = header_tile;
    out_tile      = header_tile;
    out_beat      = 0;
    engine_tile   = header_tile;
    engine_active = 0;
    next_pop      = 0;
    release_tile  = '{-1, -1};
    held_valid    = 1'b0;
    header_taken  = 1'b0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 8; i++)
        delta_queue[k][i] = '0;
    for (int k = 0; k < 4; k++)
      recent_enable[k] = 8'd0;
    for (int k = 0; k < 16; k++) begin
      line_enable[k] = 8'd0;
      line_final[k]  = -1;
    end
  endtask

  // ==========================================================================
  // Stimulus and checks, at the falling edge
  // ==========================================================================
  // Registered outputs are stable here, so each cycle's inputs are chosen
  // and its transfers are known before the rising edge that takes them.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ops=%d", op_percent));
    void'($value$plusargs("pool=%d", word_pool));
    rate = $test$plusargs("rate");
    if (rate) begin
      ready_percent = 100;
      valid_percent = 100;
    end
    if (tiles > MAX_TILES / 2)
      tiles = MAX_TILES / 2;
    void'($urandom(seed));
    cycle       = 0;
    errors      = 0;
    header_tile = 0;
    in_reset    = 1;
    restart();
    rst         = 1'b1;
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    hdr_valid   = 1'b0;
    pix_valid   = 1'b0;
    cnt_valid   = 1'b0;
    release_buf = 2'b00;
    rmw_en      = 8'd0;
    out_ready   = 1'b0;
  end

  // Port close two stages behind the pin, as the reset synchronizer gives it
  always @(posedge clk) begin
    pin_sync    <= {pin_sync[0], rst_n};
    port_closed <= port_close | rst;
  end

  assign port_close = ~pin_sync[1];

  always @(negedge clk) begin
    cycle++;
    if (port_closed === 1'b1 && out_valid !== 1'b0)
      fail("out_valid high while the port is closed");

    // Resets hold the pin low for 16 cycles, with the internal reset four
    // cycles behind it
    if (cycle == 16)
      rst_n = 1'b1;
    if (cycle == 20) begin
      rst      = 1'b0;
      in_reset = 0;
    end
    if (reset_at != 0 && cycle == reset_at) begin
      rst_n    = 1'b0;
      in_reset = 1;
    end
    if (reset_at != 0 && cycle == reset_at + 4)
      rst = 1'b1;
    if (reset_at != 0 && cycle == reset_at + 16)
      rst_n = 1'b1;
    if (reset_at != 0 && cycle == reset_at + 20) begin
      rst      = 1'b0;
      in_reset = 0;
      restart();
    end

    if (in_reset) begin
      hdr_valid   = 1'b0;
      pix_valid   = 1'b0;
      cnt_valid   = 1'b0;
      release_buf = 2'b00;
      rmw_en      = 8'd0;
      out_ready   = ($urandom % 2) == 0;
    end else begin
      step();
    end

    if (out_tile >= base_tile + tiles && !in_reset && header_tile >= base_tile + tiles) begin
      if (tiles_idle !== 1'b1)
        fail("tiles_idle low at the end");
      report();
    end
    if (cycle > 20000 + 600 * tiles) begin
      fail("watchdog: the output stream stalled");
      report();
    end
  end

  task automatic report();
    if (rate) begin
      int first;
      int last;
      int longest;
      first   = base_tile + 4;
      last    = base_tile + tiles - 1;
      longest = 0;
      for (int t = first + 1; t <= last; t++)
        if (header_cycle[t] - header_cycle[t - 1] > longest)
          longest = header_cycle[t] - header_cycle[t - 1];
      $display("Tile interval %0.2f cycles, longest %0d",
               real'(header_cycle[last] - header_cycle[first]) / real'(last - first), longest);
      if (longest > 268)
        fail($sformatf("tile interval of %0d cycles exceeds 268", longest));

      // A buffer's loop is the fill of 256 beats one cycle behind the drain,
      // one cycle to grant, 31 pops 8 cycles apart and the release 21 cycles
      // after the last pop, which is 526 cycles with this engine.
      for (int t = first + 2; t <= last; t++)
        if (header_cycle[t] - header_cycle[t - 2] > 526)
          fail($sformatf("buffer loop of %0d cycles at tile %0d", header_cycle[t] - header_cycle[t - 2], t));
    end
    $display("Same-buffer word hits at distance 1 to 4: %0d %0d %0d %0d",
             same_hits[1], same_hits[2], same_hits[3], same_hits[4]);
    $display("Other-buffer word hits at distance 1 to 4: %0d %0d %0d %0d",
             cross_hits[1], cross_hits[2], cross_hits[3], cross_hits[4]);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic step();
    logic [1:0] grant_model;
    int b;

    // ------------------------------------------------------------------ checks
    for (int k = 0; k < 2; k++)
      grant_model[k] = 1'b0;
    for (int t = base_tile; t < filled_tiles; t++)
      if (!released[t])
        grant_model[buffer_of(t)] = 1'b1;
    if ($isunknown({hdr_ready, pix_ready, grant, tiles_idle, beat_valid, out_valid}))
      fail("unknown handshake or state output");
    if ($isunknown({out_data, out_last}))
      fail("unknown output beat");
    if (grant !== grant_model)
      fail($sformatf("grant %b, expected %b", grant, grant_model));
    if (tiles_idle !== (open_tiles == 0))
      fail($sformatf("tiles_idle %b with %0d open tiles", tiles_idle, open_tiles));
    for (int t = base_tile; t < filled_tiles; t++)
      if (!released[t] && buf_variant[3*buffer_of(t) +: 3] !== variant[t])
        fail($sformatf("buf_variant of tile %0d", t));

    // ------------------------------------------------------------------ output
    if (held_valid && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last))
      fail("output beat changed before its transfer");
    out_ready = ($urandom % 100) < ready_percent;
    if (out_valid === 1'bx)
      fail("out_valid unknown");
    if (out_valid && out_ready) begin
      if (!released[out_tile])
        fail($sformatf("beat of tile %0d before its release", out_tile));
      else if (out_data !== expected[out_tile][out_beat] || out_last !== (out_beat == 256)) begin
        for (int p = 0; p < 32; p++)
          if (out_data[8*p +: 8] !== expected[out_tile][out_beat][8*p +: 8]) begin
            fail($sformatf("tile %0d beat %0d pixel %0d: got %h, expected %h", out_tile, out_beat, p,
                           out_data[8*p +: 8], expected[out_tile][out_beat][8*p +: 8]));
            break;
          end
        if (out_last !== (out_beat == 256))
          fail($sformatf("tile %0d beat %0d: out_last %b", out_tile, out_beat, out_last));
      end
      if (out_beat == 0)
        header_cycle[out_tile] = cycle;
      out_beat++;
      if (out_beat == 257) begin
        out_beat = 0;
        out_tile++;
      end
      held_valid = 1'b0;
    end else if (out_valid) begin
      held_valid = 1'b1;
      held_data  = out_data;
      held_last  = out_last;
    end

    // ------------------------------------------------------------------ header
    // A header follows the previous tile's last pixel beat and its own bias
    // map beat, so it comes at least two cycles after that pixel beat.
    if (header_taken)
      hdr_valid = 1'b0;
    header_taken = 1'b0;
    if (!hdr_valid && header_tile < base_tile + tiles && pixel_tile == header_tile
        && cycle >= pixel_done + 2 && ($urandom % 100) < valid_percent) begin
      hdr_valid   = 1'b1;
      hdr_variant = 3'($urandom);
      hdr_x       = 16'($urandom);
      hdr_y       = 16'($urandom);
    end

    // ------------------------------------------------------------------ pixels
    pix_valid = pixel_tile < header_tile && ($urandom % 100) < valid_percent;
    if (pix_valid)
      pix_data = random_beat();
    if (pix_valid && pix_ready) begin
      b = buffer_of(pixel_tile);
      for (int c = 0; c < 4; c++)
        memory[b][4 * ((pixel_beat >> 2) & 1) + c][((pixel_beat >> 3) << 2) | (pixel_beat & 3)]
          = pix_data[64*c +: 64];
      pixel_beat++;
      if (pixel_beat == 256) begin
        count_at[pixel_tile] = cycle + 1 + $urandom % 4;
        pixel_done = cycle;
        pixel_beat = 0;
        pixel_tile++;
        filled_tiles = pixel_tile;
      end
    end

    if (hdr_valid && hdr_ready) begin
      variant[header_tile]  = hdr_variant;
      tile_x[header_tile]   = hdr_x;
      tile_y[header_tile]   = hdr_y;
      released[header_tile] = 1'b0;
      counted[header_tile]  = 1'b0;
      header_tile++;
      open_tiles++;
      header_taken = 1'b1;
    end

    // ------------------------------------------------------------------ counts
    cnt_valid = count_tile < pixel_tile && cycle >= count_at[count_tile];
    if (cnt_valid) begin
      cnt_applied = 8'($urandom);
      cnt_dropped = 16'($urandom);
      applied[count_tile] = cnt_applied;
      dropped[count_tile] = cnt_dropped;
      counted[count_tile] = 1'b1;
      count_at[count_tile] = cycle;
      count_tile++;
    end

    // ------------------------------------------------------------------ engine
    engine();
  endtask

  // Vertices are bursts of operation cycles, one burst after another, whose
  // operations reach the unit nine cycles after the pop. The release follows
  // five cycles after the tile's last operation (one after its last write),
  // or one cycle after the pop of a tile with no vertex.
  task automatic engine();
    int         b;
    int         slot;
    logic [6:0] word;

    // Releases
    release_buf = 2'b00;
    for (int k = 0; k < 2; k++)
      if (release_tile[k] >= 0 && cycle >= release_when[k] && counted[release_tile[k]]
          && cycle > count_at[release_tile[k]]) begin
        release_buf[k] = 1'b1;
        snapshot(release_tile[k]);
        release_tile[k] = -1;
        open_tiles--;
      end

    // Operations due this cycle, and the deltas of those two cycles back
    slot = cycle % 16;
    rmw_en   = line_enable[slot];
    rmw_buf  = line_buffer[slot];
    rmw_addr = line_addr[slot];
    for (int i = 0; i < 8; i++) begin
      rmw_delta[72*i +: 72] = delta_queue[cycle % 4][i];
      delta_queue[(cycle + 2) % 4][i] = rmw_en[i] ? line_delta[slot][i] : 72'd0;
      word = rmw_addr[7*i +: 7];
      if (rmw_en[i])
        memory[rmw_buf][i][word] = saturate(memory[rmw_buf][i][word], line_delta[slot][i]);
    end
    for (int d = 1; d <= 4; d++)
      for (int i = 0; i < 8; i++)
        if (rmw_en[i] && recent_enable[(cycle - d) % 4][i]
            && recent_addr[(cycle - d) % 4][7*i +: 7] == rmw_addr[7*i +: 7]) begin
          if (recent_buffer[(cycle - d) % 4] == rmw_buf)
            same_hits[d]++;
          else
            cross_hits[d]++;
        end
    recent_enable[cycle % 4] = rmw_en;
    recent_buffer[cycle % 4] = rmw_buf;
    recent_addr[cycle % 4]   = rmw_addr;
    if (line_final[slot] >= 0) begin
      b = buffer_of(line_final[slot]);
      release_tile[b] = line_final[slot];
      release_when[b] = cycle + 5;
    end
    line_enable[slot] = 8'd0;
    line_final[slot]  = -1;

    // Pops
    if (!engine_active && engine_tile < filled_tiles && cycle >= next_pop
        && grant[buffer_of(engine_tile)]) begin
      engine_active = 1;
      burst_left    = 0;
      if (rate)
        vertices_left = 32;
      else
        case ($urandom % 5)
          0:       vertices_left = 0;
          1, 2:    vertices_left = 1 + $urandom % 6;
          default: vertices_left = 30 + $urandom % 30;
        endcase
      burst_limit = (rate || vertices_left >= 30) ? 8 : 1 + $urandom % 8;
      if (vertices_left == 0) begin
        release_tile[buffer_of(engine_tile)] = engine_tile;
        release_when[buffer_of(engine_tile)] = cycle + 1;
        engine_active = 0;
        engine_tile++;
        next_pop = cycle + (rate ? 8 : 1);
      end
    end

    // Row pairs of the current vertex
    if (engine_active) begin
      slot = (cycle + LATENCY) % 16;
      if (burst_left == 0) begin
        burst_left = burst_limit;
        vertices_left--;
      end
      line_buffer[slot] = 1'(buffer_of(engine_tile));
      line_enable[slot] = 8'd0;
      if (rate || ($urandom % 100) < op_percent) begin
        line_enable[slot] = 8'($urandom);
        if (line_enable[slot] == 8'd0)
          line_enable[slot] = 8'h01;
      end
      for (int i = 0; i < 8; i++) begin
        word = 7'($urandom % word_pool);
        if ($urandom % 4 == 0)
          word = 7'($urandom);
        line_addr[slot][7*i +: 7] = word;
        for (int j = 0; j < 8; j++)
          line_delta[slot][i][9*j +: 9] = 9'($urandom);
      end
      burst_left--;
      if (burst_left == 0 && vertices_left == 0) begin
        line_final[slot] = engine_tile;
        engine_active = 0;
        engine_tile++;
        next_pop = cycle + 1;
      end
    end
  endtask

endmodule
