// ============================================================================
// cbr_patch.sv : patch engine, sequencer, library and crossbar
// ============================================================================

module cbr_patch #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [33:0]  head_entry,
  output logic         pop,

  input  logic [1:0]   grant,
  input  logic [5:0]   buf_variant,
  output logic [1:0]   release_buf,

  output logic [7:0]   rmw_en,
  output logic [55:0]  rmw_addr,
  output logic         rmw_buf,
  output logic [575:0] rmw_delta,

  input  logic         lib_write,
  input  logic [5:0]   lib_patch,
  input  logic [2:0]   lib_pair,
  input  logic [255:0] lib_data
);

  // Two patch rows of 16 columns each
  localparam int COLUMNS = LANES / 2;

  // Row pair 7 is written in cycle 20 after the pop, and the buffer is
  // released one cycle later.
  localparam logic [4:0] RELEASE_DELAY = 5'd20;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       expected_buffer;
  logic [2:0] pop_gap;
  logic [4:0] release_timer [2];
  logic [1:0] release_busy;
  logic       entry_last;
  logic       entry_marker;
  logic       vertex_pop;
  logic       final_pop;

  assign entry_last   = head_entry[32];
  assign entry_marker = head_entry[33];

  // A buffer is not popped again until its release has been seen
  assign release_busy[0] = (release_timer[0] != 5'd0) | release_buf[0];
  assign release_busy[1] = (release_timer[1] != 5'd0) | release_buf[1];

  assign pop        = head_valid & grant[expected_buffer] & ~release_busy[expected_buffer] & (pop_gap == 3'd0) & ~rst;
  assign vertex_pop = pop & ~entry_marker;
  assign final_pop  = pop & (entry_last | entry_marker);

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_buffer <= 1'b0;
      pop_gap         <= 3'd0;
    end else begin
      if (pop) begin
        pop_gap <= 3'd7;
      end else if (pop_gap != 3'd0) begin
        pop_gap <= pop_gap - 3'd1;
      end

      if (final_pop) begin
        expected_buffer <= ~expected_buffer;
      end
    end
  end

  // ---------------------------------------------------------------- buffer release
  always_ff @(posedge clk) begin
    if (rst) begin
      release_timer[0] <= 5'd0;
      release_timer[1] <= 5'd0;
      release_buf      <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (vertex_pop & entry_last & (expected_buffer == 1'(b))) begin
          release_timer[b] <= RELEASE_DELAY;
        end else if (release_timer[b] != 5'd0) begin
          release_timer[b] <= release_timer[b] - 5'd1;
        end

        release_buf[b] <= (release_timer[b] == 5'd1) | (pop & entry_marker & (expected_buffer == 1'(b)));
      end
    end
  end

  // ---------------------------------------------------------------- row pair issue
  logic       issue_active;
  logic [2:0] issue_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_pair   <= 3'd0;
    end else if (vertex_pop) begin
      issue_active <= 1'b1;
      issue_pair   <= 3'd0;
    end else if (issue_active) begin
      issue_pair <= issue_pair + 3'd1;
      if (issue_pair == 3'd7) begin
        issue_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stage flags and clock gates
  // ==========================================================================

  // stage_valid[s] and stage_first[s] describe the row pair in pipeline
  // cycle s, counted from the pop. stage_clock[s] loads the registers that
  // the row pair fills at the end of cycle s. Stage 1 fills only the row
  // fields and the library pins, which have clocks of their own.
  logic [10:1] stage_valid;
  logic [9:1]  stage_first;
  wire  [10:2] stage_clock;

  assign stage_valid[1] = issue_active;
  assign stage_first[1] = issue_active & (issue_pair == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[10:2] <= '0;
      stage_first[9:2]  <= '0;
    end else begin
      stage_valid[10:2] <= stage_valid[9:1];
      stage_first[9:2]  <= stage_first[8:1];
    end
  end

  for (genvar s = 2; s <= 10; s++) begin : g_stage
    cbr_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_valid[s]),
      .scan_en (scan_en),
      .gclk    (stage_clock[s])
    );
  end

  // ==========================================================================
  // Vertex register
  // ==========================================================================

  logic       vertex_clock;
  logic [6:0] vertex_x;
  logic [5:0] vertex_y;
  logic [4:0] vertex_shift_x;
  logic [4:0] vertex_shift_y;
  logic [5:0] vertex_index;
  logic [7:0] vertex_gain;
  logic       vertex_buffer;

  cbr_clock_gate u_vertex_gate (
    .clk     (clk),
    .enable  (vertex_pop),
    .scan_en (scan_en),
    .gclk    (vertex_clock)
  );

  // Patch index is 8 x class + variant. The edge of a corner that faces
  // west (ox = 0) or north (oy = 0) moves west or north as its coverage
  // nibble rises, so that axis shifts by 16 minus the nibble.
  always_ff @(posedge vertex_clock) begin
    vertex_x       <= head_entry[6:0];
    vertex_y       <= head_entry[12:7];
    vertex_shift_x <= head_entry[21] ? {1'b0, head_entry[16:13]} : 5'd16 - {1'b0, head_entry[16:13]};
    vertex_shift_y <= head_entry[22] ? {1'b0, head_entry[20:17]} : 5'd16 - {1'b0, head_entry[20:17]};
    vertex_index   <= {head_entry[23:21], buf_variant[3 * expected_buffer +: 3]};
    vertex_gain    <= head_entry[31:24];
    vertex_buffer  <= expected_buffer;
  end

  // ==========================================================================
  // Stage 1: library address, tile rows and clip masks
  // ==========================================================================

  logic signed [7:0] even_row;
  logic signed [7:0] odd_row;
  logic              even_inside;
  logic              odd_inside;
  logic        [4:0] row_address_next [2];
  logic        [1:0] row_inside_next;

  assign even_row    = 8'(vertex_y) + 8'({issue_pair, 1'b0}) - 8'sd8;
  assign odd_row     = even_row + 8'sd1;
  assign even_inside = (even_row[7:6] == 2'b00);
  assign odd_inside  = (odd_row[7:6] == 2'b00);

  // Each patch row goes to the row bank given by its own bit 0
  always_comb begin
    row_address_next              = '{5'd0, 5'd0};
    row_inside_next               = 2'b00;
    row_address_next[even_row[0]] = even_row[5:1];
    row_inside_next[even_row[0]]  = even_inside;
    row_address_next[odd_row[0]]  = odd_row[5:1];
    row_inside_next[odd_row[0]]   = odd_inside;
  end

  // ---------------------------------------------------------------- row fields down to stage 8
  // The row fields shift together while any of stages 1 to 7 is occupied
  logic       row_clock;
  logic [4:0] row_address [2:8][2];
  logic [1:0] row_inside  [2:8];

  cbr_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (|stage_valid[7:1]),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_address[2] <= row_address_next;
    row_inside[2]  <= row_inside_next;
    for (int s = 3; s <= 8; s++) begin
      row_address[s] <= row_address[s - 1];
      row_inside[s]  <= row_inside[s - 1];
    end
  end

  // ==========================================================================
  // Patch library
  // ==========================================================================

  // Macro m holds even (m < 2) or odd rows of patches 0 to 31 (m even)
  // or 32 to 63 (m odd). Reads and writes share the pin registers, and a
  // write only arrives while no tile is granted.
  logic [3:0]   library_enable;
  logic         library_write;
  logic [7:0]   library_address;
  logic [127:0] library_even_data;
  logic [127:0] library_odd_data;
  logic         library_address_clock;
  logic         library_data_clock;
  wire  [127:0] library_rdata [4];
  logic         read_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      library_enable <= 4'b0000;
      library_write  <= 1'b0;
    end else if (issue_active) begin
      library_enable <= vertex_index[5] ? 4'b1010 : 4'b0101;
      library_write  <= 1'b0;
    end else if (lib_write) begin
      library_enable <= lib_patch[5] ? 4'b1010 : 4'b0101;
      library_write  <= 1'b1;
    end else begin
      library_enable <= 4'b0000;
      library_write  <= 1'b0;
    end
  end

  cbr_clock_gate u_library_address_gate (
    .clk     (clk),
    .enable  (issue_active | lib_write),
    .scan_en (scan_en),
    .gclk    (library_address_clock)
  );

  always_ff @(posedge library_address_clock) begin
    if (issue_active) begin
      library_address <= {vertex_index[4:0], issue_pair};
    end else begin
      library_address <= {lib_patch[4:0], lib_pair};
    end
  end

  cbr_clock_gate u_library_data_gate (
    .clk     (clk),
    .enable  (lib_write),
    .scan_en (scan_en),
    .gclk    (library_data_clock)
  );

  // Column 15 of every row and all of row 15 are stored as zero
  always_ff @(posedge library_data_clock) begin
    library_even_data <= lib_data[127:0] & {8'h00, {120{1'b1}}};
    if (lib_pair == 3'd7) begin
      library_odd_data <= 128'd0;
    end else begin
      library_odd_data <= lib_data[255:128] & {8'h00, {120{1'b1}}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_lib
    cbr_lib_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (library_enable[m]),
      .write   (library_write),
      .addr    (library_address),
      .wdata   ((m < 2) ? library_even_data : library_odd_data),
      .rdata   (library_rdata[m])
    );
  end

  // ---------------------------------------------------------------- stages 2 and 3: read and capture
  logic [127:0] patch_rows [2];

  always_ff @(posedge stage_clock[2]) begin
    read_upper <= library_enable[1];
  end

  always_ff @(posedge stage_clock[3]) begin
    patch_rows[0] <= read_upper ? library_rdata[1] : library_rdata[0];
    patch_rows[1] <= read_upper ? library_rdata[3] : library_rdata[2];
  end

  // ==========================================================================
  // Vertex fields for later stages
  // ==========================================================================

  // Each register below is loaded as row pair 0 enters its stage and holds
  // for the eight row pairs of the vertex. The vertex register itself is
  // only reloaded by the next pop, eight cycles or more later.
  logic       shift_x_clock;
  logic       shift_y_clock;
  logic       bank_clock;
  logic       sign_clock;
  logic       crossbar_clock;
  logic [4:0] lane_shift_x;
  logic [4:0] lane_shift_y;
  logic [7:0] lane_gain;
  logic       lane_convex;

  cbr_clock_gate u_shift_x_gate (
    .clk     (clk),
    .enable  (stage_valid[3] & stage_first[3]),
    .scan_en (scan_en),
    .gclk    (shift_x_clock)
  );

  cbr_clock_gate u_shift_y_gate (
    .clk     (clk),
    .enable  (stage_valid[5] & stage_first[5]),
    .scan_en (scan_en),
    .gclk    (shift_y_clock)
  );

  cbr_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (stage_valid[7] & stage_first[7]),
    .scan_en (scan_en),
    .gclk    (bank_clock)
  );

  cbr_clock_gate u_sign_gate (
    .clk     (clk),
    .enable  (stage_valid[8] & stage_first[8]),
    .scan_en (scan_en),
    .gclk    (sign_clock)
  );

  cbr_clock_gate u_crossbar_gate (
    .clk     (clk),
    .enable  (stage_valid[9] & stage_first[9]),
    .scan_en (scan_en),
    .gclk    (crossbar_clock)
  );

  always_ff @(posedge shift_x_clock) begin
    lane_shift_x <= vertex_shift_x;
  end

  always_ff @(posedge shift_y_clock) begin
    lane_shift_y <= vertex_shift_y;
  end

  always_ff @(posedge sign_clock) begin
    lane_convex <= ~vertex_index[5];
  end

  // ---------------------------------------------------------------- bank words of the patch columns
  // Columns start at tile x - 8, so word m of a patch row is tile word
  // X - 1 + m with X = x[6:3], in column bank (X - 1 + m) mod 4. Word 2
  // exists only when x[2:0] is not 0, and word 3 never does.
  logic [1:0] column_base;
  logic [1:0] patch_word       [4];
  logic [5:0] bank_word_next   [4];
  logic [3:0] bank_inside_next;

  assign column_base = vertex_x[4:3] - 2'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      patch_word[bank]       = 2'(bank) - column_base;
      bank_word_next[bank]   = 6'(vertex_x[6:3]) - 6'd1 + 6'(patch_word[bank]);
      bank_inside_next[bank] = (patch_word[bank] != 2'd3) & ((patch_word[bank] != 2'd2) | (vertex_x[2:0] != 3'd0)) & (bank_word_next[bank][5:4] == 2'b00);
    end
  end

  logic [1:0] bank_word   [4];
  logic [3:0] bank_inside;
  logic       bank_buffer;
  logic [2:0] bank_offset;
  logic [1:0] bank_base;
  logic       bank_swap;

  always_ff @(posedge bank_clock) begin
    lane_gain   <= vertex_gain;
    bank_buffer <= vertex_buffer;
    bank_inside <= bank_inside_next;
    bank_offset <= vertex_x[2:0];
    bank_base   <= column_base;
    bank_swap   <= vertex_y[0];
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] <= bank_word_next[bank][3:2];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire signed [11:0] horizontal      [2][COLUMNS];
  wire signed [11:0] horizontal_held [2][COLUMNS];
  wire signed [8:0]  lane_delta      [2][COLUMNS];

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic signed [7:0]  pixel_left;
      logic signed [11:0] horizontal_above;
      logic               top_row;

      // p(r, -1) is zero
      if (column == 0) begin : g_edge
        assign pixel_left = 8'sd0;
      end else begin : g_inner
        assign pixel_left = patch_rows[row][8 * column - 1 -: 8];
      end

      // Even rows take odd row 2k - 1 of the previous row pair, held in the
      // odd lane, and row 0 takes zero. Odd rows take even row 2k of the
      // same row pair.
      if (row == 0) begin : g_even
        assign horizontal_above = horizontal_held[1][column];
        assign top_row          = stage_first[6];
      end else begin : g_odd
        assign horizontal_above = horizontal[0][column];
        assign top_row          = 1'b0;
      end

      cbr_lane u_lane (
        .clk_stage4       (stage_clock[4]),
        .clk_stage5       (stage_clock[5]),
        .clk_stage6       (stage_clock[6]),
        .clk_stage7       (stage_clock[7]),
        .clk_stage8       (stage_clock[8]),
        .clk_stage9       (stage_clock[9]),
        .pixel            (patch_rows[row][8 * column +: 8]),
        .pixel_left       (pixel_left),
        .shift_x          (lane_shift_x),
        .shift_y          (lane_shift_y),
        .gain             (lane_gain),
        .convex           (lane_convex),
        .top_row          (top_row),
        .horizontal_above (horizontal_above),
        .horizontal       (horizontal[row][column]),
        .horizontal_held  (horizontal_held[row][column]),
        .delta            (lane_delta[row][column])
      );
    end
  end

  // ==========================================================================
  // Stage 8: bank requests
  // ==========================================================================

  // Bank i = 4 x row bank + column bank
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_en <= 8'h00;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        rmw_en[bank] <= stage_valid[8] & row_inside[8][bank / 4] & bank_inside[bank % 4];
      end
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    rmw_buf <= bank_buffer;
    for (int bank = 0; bank < 8; bank++) begin
      rmw_addr[7 * bank +: 7] <= {row_address[8][bank / 4], bank_word[bank % 4]};
    end
  end

  // ==========================================================================
  // Stage 10: alignment crossbar
  // ==========================================================================

  logic [7:0] crossbar_enable;
  logic [2:0] crossbar_offset;
  logic [1:0] crossbar_base;
  logic       crossbar_swap;

  always_ff @(posedge stage_clock[9]) begin
    crossbar_enable <= rmw_en;
  end

  always_ff @(posedge crossbar_clock) begin
    crossbar_offset <= bank_offset;
    crossbar_base   <= bank_base;
    crossbar_swap   <= bank_swap;
  end

  // ---------------------------------------------------------------- column shift
  // Position t of the aligned row is tile pixel 8 (X - 1) + t, so it holds
  // patch column t - x[2:0] where that lies in 0 to 15.
  localparam int POSITIONS = COLUMNS + 8;

  logic [8:0] aligned [2][POSITIONS];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        aligned[row][position] = 9'd0;
        for (int offset = 0; offset < 8; offset++) begin
          if (crossbar_offset == 3'(offset) && position >= offset && position - offset < COLUMNS) begin
            aligned[row][position] = lane_delta[row][position - offset];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- word select
  // Row bank r takes the even patch row when r equals y[0]
  logic [1:0]  crossbar_word [4];
  logic [71:0] bank_delta    [8];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      crossbar_word[bank] = 2'(bank) - crossbar_base;
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_delta[bank] = 72'd0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        for (int word = 0; word < 3; word++) begin
          if (crossbar_word[bank % 4] == 2'(word)) begin
            bank_delta[bank][9 * pixel +: 9] = aligned[crossbar_swap ^ 1'(bank / 4)][8 * word + pixel];
          end
        end
      end
    end
  end

  always_ff @(posedge stage_clock[10]) begin
    for (int bank = 0; bank < 8; bank++) begin
      rmw_delta[72 * bank +: 72] <= crossbar_enable[bank] ? bank_delta[bank] : 72'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Scan shift leaves every register arbitrary, so the assertions stand
  // aside from the cycle in which scan_en rises until the next reset. The
  // register has no load in the netlist.
  logic shifted;

  always_ff @(posedge clk) begin
    shifted <= (shifted | scan_en) & ~rst;
  end

  // Row pair 0 of a vertex moves one stage a cycle from its pop to the bank
  // request registers, which it reaches in cycle 9, so the tile buffer
  // writes it in cycle 13. Single-cycle steps let a reset in between end
  // the check.
  pop_to_issue : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shifted)
    vertex_pop |=> (stage_valid[1] & stage_first[1]));

  for (genvar s = 1; s <= 8; s++) begin : g_stage_step
    stage_to_next : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shifted)
      (stage_valid[s] & stage_first[s]) |=> (stage_valid[s + 1] & stage_first[s + 1]));
  end

  // Library writes never meet a read
  write_during_read : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shifted)
    !(lib_write & issue_active));

  // Only the 32-lane engine is built
  lane_count : assert property (@(posedge clk) LANES == 32);

endmodule
