// ============================================================================
// cbr_tilebuf.sv : tile buffers, read-modify-write and drain
// ============================================================================

module cbr_tilebuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hdr_fire,
  output logic         hdr_ready,
  input  logic [2:0]   hdr_variant,
  input  logic [15:0]  hdr_x,
  input  logic [15:0]  hdr_y,

  input  logic         pix_fire,
  output logic         pix_ready,
  input  logic [255:0] pix_data,

  input  logic         cnt_valid,
  input  logic [7:0]   cnt_applied,
  input  logic [15:0]  cnt_dropped,

  output logic [1:0]   grant,
  output logic [5:0]   buf_variant,
  input  logic [1:0]   release_buf,

  input  logic [7:0]   rmw_en,
  input  logic [55:0]  rmw_addr,
  input  logic         rmw_buf,
  input  logic [575:0] rmw_delta,

  output logic         tiles_idle,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last
);

  // Four credits cover the round trip from a drain read to the output unit
  // taking the beat, so the drain keeps up one beat a cycle.
  localparam int CREDITS = 4;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // Tile order
  logic               header_buffer;
  logic               count_buffer;
  logic [1:0]         open_tiles;
  logic [2:0]         tile_variant    [2];
  logic [15:0]        tile_x          [2];
  logic [15:0]        tile_y          [2];
  logic [7:0]         tile_applied    [2];
  logic [15:0]        tile_dropped    [2];

  // Fill
  logic               fill_buffer;
  logic [7:0]         fill_count;
  logic               fill_done;
  logic               fill_row;
  logic [6:0]         fill_word;
  logic               fill_buffer_next;
  logic [7:0]         fill_count_next;
  logic [1:0]         grant_next;
  logic               pix_ready_next;

  // Drain sequence
  logic [1:0]         pending;
  logic               drain_buffer;
  logic               drain_header;
  logic [7:0]         drain_count;
  logic               drain_active;
  logic               header_issue;
  logic               drain_read;
  logic               drain_done;
  logic               drain_row;
  logic [6:0]         drain_word;
  logic [1:0]         pending_next;
  logic               drain_buffer_next;
  logic               drain_header_next;
  logic [7:0]         drain_count_next;
  logic [2:0]         credit_count;
  logic [2:0]         credits_free;
  logic               beat_pop;

  // Drain pipeline: read, capture, FIFO write
  logic [3:1]         drain_valid;
  logic [3:1]         drain_last_tag;
  logic [3:1]         drain_row_tag;
  logic [2:1]         drain_buffer_tag;
  logic [63:0]        drain_data      [8];
  logic [255:0]       header_word;
  logic [255:0]       pixel_word;

  // Drain FIFO
  logic               entry_write;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         entry_count;
  logic [255:0]       entry_data      [CREDITS];
  logic [CREDITS-1:0] entry_last;

  // Banks, indexed by buffer and by 4 x row bank + column bank
  logic [63:0]        read_data       [2][8];
  logic [63:0]        bank_sum        [8];
  logic [6:0]         bank_word       [8];
  logic [7:0]         bank_write;
  logic [7:0]         bank_buffer;

  // ==========================================================================
  // Tile headers and counts
  // ==========================================================================
  // Headers, counts, fills and drains all visit the buffers in tile order, so
  // each keeps its own buffer index. An accepted header waits in the next_*
  // registers and moves to the tile registers when its tile is filled. The
  // next header for the same buffer follows in the stream only after the
  // pixel beats of the tile in between, so a header is never held back, and
  // the next tile may arrive while the previous one is still patched.
  assign hdr_ready   = 1'b1;
  assign tiles_idle  = open_tiles == 2'd0;
  assign buf_variant = {tile_variant[1], tile_variant[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      header_buffer <= 1'b0;
      count_buffer  <= 1'b0;
      open_tiles    <= 2'd0;
    end else begin
      if (hdr_fire)
        header_buffer <= ~header_buffer;
      if (cnt_valid)
        count_buffer <= ~count_buffer;
      // At most three tiles are open: one in each buffer and the next header
      open_tiles <= open_tiles + {1'b0, hdr_fire} - {1'b0, release_buf[0]} - {1'b0, release_buf[1]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_header
    localparam logic BUFFER = 1'(b);

    logic [2:0]  next_variant;
    logic [15:0] next_x;
    logic [15:0] next_y;
    logic [2:0]  variant;
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0]  applied;
    logic [15:0] dropped;

    always_ff @(posedge clk) begin
      if (hdr_fire && header_buffer == BUFFER) begin
        next_variant <= hdr_variant;
        next_x       <= hdr_x;
        next_y       <= hdr_y;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_done && fill_buffer == BUFFER) begin
        variant <= next_variant;
        x       <= next_x;
        y       <= next_y;
      end
    end

    always_ff @(posedge clk) begin
      if (cnt_valid && count_buffer == BUFFER) begin
        applied <= cnt_applied;
        dropped <= cnt_dropped;
      end
    end

    assign tile_variant[b] = variant;
    assign tile_x[b]       = x;
    assign tile_y[b]       = y;
    assign tile_applied[b] = applied;
    assign tile_dropped[b] = dropped;
  end

  // ==========================================================================
  // Fill and drain sequencing
  // ==========================================================================
  // Pixel beat n is row n / 4 and quarter n mod 4, so it lies in row bank
  // n[2] at word {n[7:3], n[1:0]} of all four column banks.
  assign fill_row   = fill_count[2];
  assign fill_word  = {fill_count[7:3], fill_count[1:0]};
  assign fill_done  = pix_fire & (fill_count == 8'd255);
  assign drain_row  = drain_count[2];
  assign drain_word = {drain_count[7:3], drain_count[1:0]};

  // The drain starts in the release cycle itself. The header beat goes
  // straight into the FIFO, so it waits for the read pipeline to empty, and
  // the read of pixel beat 0 may issue beside it when a second credit is
  // free. A credit returned by the beat leaving this cycle counts at once.
  assign beat_pop     = beat_valid & beat_ready;
  assign credits_free = 3'(CREDITS) - credit_count + {2'd0, beat_pop};
  assign drain_active = ~scan_en & (pending[drain_buffer] | release_buf[drain_buffer]);
  assign header_issue = drain_active & drain_header & (drain_valid == 3'b000) & (credits_free != 3'd0);
  assign drain_read   = drain_active & (~drain_header | header_issue) & (credits_free > {2'd0, header_issue});
  assign drain_done   = drain_read & (drain_count == 8'd255);

  always_comb begin
    fill_count_next   = fill_count + {7'd0, pix_fire};
    fill_buffer_next  = fill_buffer ^ fill_done;
    drain_count_next  = drain_count + {7'd0, drain_read};
    drain_buffer_next = drain_buffer ^ drain_done;
    drain_header_next = (drain_header & ~header_issue) | drain_done;
    for (int b = 0; b < 2; b++) begin
      grant_next[b]   = (grant[b] | (fill_done & fill_buffer == 1'(b))) & ~release_buf[b];
      pending_next[b] = (pending[b] | release_buf[b]) & ~(drain_done & drain_buffer == 1'(b));
    end
  end

  // A fill beat may enter a buffer that is still draining only after the
  // drain has read the same word in an earlier cycle, so the ready flag looks
  // at the state that the next cycle will see.
  always_comb begin
    pix_ready_next = ~grant_next[fill_buffer_next];
    if (pending_next[fill_buffer_next])
      pix_ready_next = pix_ready_next
                     & (drain_buffer_next == fill_buffer_next)
                     & ~drain_header_next
                     & (drain_count_next > fill_count_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer  <= 1'b0;
      fill_count   <= 8'd0;
      grant        <= 2'b00;
      pix_ready    <= 1'b0;
      pending      <= 2'b00;
      drain_buffer <= 1'b0;
      drain_header <= 1'b1;
      drain_count  <= 8'd0;
    end else begin
      fill_buffer  <= fill_buffer_next;
      fill_count   <= fill_count_next;
      grant        <= grant_next;
      pix_ready    <= pix_ready_next;
      pending      <= pending_next;
      drain_buffer <= drain_buffer_next;
      drain_header <= drain_header_next;
      drain_count  <= drain_count_next;
    end
  end

  // ==========================================================================
  // Drain pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid  <= 3'b000;
      credit_count <= 3'd0;
    end else begin
      drain_valid  <= {drain_valid[2:1], drain_read};
      credit_count <= credit_count + {2'd0, header_issue} + {2'd0, drain_read} - {2'd0, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    drain_last_tag   <= {drain_last_tag[2:1], drain_done};
    drain_row_tag    <= {drain_row_tag[2:1], drain_row};
    drain_buffer_tag <= {drain_buffer_tag[1], drain_buffer};
  end

  assign header_word = {176'd0,
                        tile_dropped[drain_buffer],
                        8'd0,
                        tile_applied[drain_buffer],
                        tile_y[drain_buffer],
                        tile_x[drain_buffer],
                        11'd0,
                        tile_variant[drain_buffer],
                        2'd0};

  assign pixel_word = drain_row_tag[3] ? {drain_data[7], drain_data[6], drain_data[5], drain_data[4]}
                                       : {drain_data[3], drain_data[2], drain_data[1], drain_data[0]};

  // ==========================================================================
  // Drain FIFO
  // ==========================================================================
  assign entry_write = header_issue | drain_valid[3];
  assign beat_valid  = entry_count != 3'd0;
  assign beat_data   = entry_data[read_pointer];
  assign beat_last   = entry_last[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entry_count   <= 3'd0;
    end else begin
      if (entry_write)
        write_pointer <= write_pointer + 2'd1;
      if (beat_pop)
        read_pointer <= read_pointer + 2'd1;
      entry_count <= entry_count + {2'd0, entry_write} - {2'd0, beat_pop};
    end
  end

  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic         last;

    cbr_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write & (write_pointer == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= header_issue ? header_word : pixel_word;
      last <= ~header_issue & drain_last_tag[3];
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // ==========================================================================
  // Assertion enable
  // ==========================================================================
  // Scan shift leaves every register arbitrary, so the assertions stand
  // aside from the cycle in which scan_en rises until the next reset. The
  // register has no load in the netlist.
  logic shifted;

  always_ff @(posedge clk) begin
    shifted <= (shifted | scan_en) & ~rst;
  end

  // ==========================================================================
  // Read-modify-write, one pipeline per bank
  // ==========================================================================
  // Stage 1 reads the macro, stage 2 captures, stage 3 adds and stage 4
  // writes. The read misses the writes of the three operations issued just
  // before it, so their results are forwarded: the newest from the result
  // register straight to the adder input, the two older ones through the
  // forward register loaded at capture. Buffer, bank and word must all match,
  // because both buffers can be in their patch phase at a hand-over.
  for (genvar i = 0; i < 8; i++) begin : g_bank
    localparam logic ROW = 1'(i / 4);

    logic [4:1]  valid;
    logic [4:1]  buffer_tag;
    logic [6:0]  word_tag [4:1];
    logic        hit_second;
    logic        hit_third;
    logic        hit_first;
    logic        use_result;
    logic        use_forward;
    logic        use_read;
    logic [63:0] captured;
    logic [63:0] forwarded;
    logic [71:0] delta;
    logic [63:0] operand;
    logic [63:0] sum;
    logic [63:0] result;
    logic [63:0] previous;
    logic [63:0] drained;
    logic        capture_clk;
    logic        result_clk;
    logic        previous_clk;
    logic        drain_clk;

    // Operation tags
    always_ff @(posedge clk) begin
      if (rst)
        valid <= 4'b0000;
      else
        valid <= {valid[3:1], rmw_en[i]};
    end

    always_ff @(posedge clk) begin
      buffer_tag  <= {buffer_tag[3:1], rmw_buf};
      word_tag[1] <= rmw_addr[7*i +: 7];
      word_tag[2] <= word_tag[1];
      word_tag[3] <= word_tag[2];
      word_tag[4] <= word_tag[3];
    end

    // Forwarding selects, compared one stage before use
    assign hit_first = valid[2] & valid[3] & (buffer_tag[2] == buffer_tag[3]) & (word_tag[2] == word_tag[3]);

    always_ff @(posedge clk) begin
      if (rst) begin
        hit_second  <= 1'b0;
        hit_third   <= 1'b0;
        use_result  <= 1'b0;
        use_forward <= 1'b0;
        use_read    <= 1'b0;
      end else begin
        hit_second  <= valid[1] & valid[3] & (buffer_tag[1] == buffer_tag[3]) & (word_tag[1] == word_tag[3]);
        hit_third   <= valid[1] & valid[4] & (buffer_tag[1] == buffer_tag[4]) & (word_tag[1] == word_tag[4]);
        use_result  <= hit_first;
        use_forward <= ~hit_first & (hit_second | hit_third);
        use_read    <= ~hit_first & ~hit_second & ~hit_third;
      end
    end

    // Capture
    cbr_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (valid[2]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured  <= buffer_tag[2] ? read_data[1][i] : read_data[0][i];
      forwarded <= hit_second ? result : previous;
      delta     <= rmw_delta[72*i +: 72];
    end

    // Saturating add
    assign operand = ({64{use_result}}  & result)
                   | ({64{use_forward}} & forwarded)
                   | ({64{use_read}}    & captured);

    for (genvar j = 0; j < 8; j++) begin : g_pixel
      logic [9:0] total;

      assign total         = {2'b00, operand[8*j +: 8]} + {delta[9*j+8], delta[9*j +: 9]};
      assign sum[8*j +: 8] = total[9] ? 8'd0 : (total[8] ? 8'd255 : total[7:0]);
    end

    cbr_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (valid[3]),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= sum;
    end

    // Result of the operation one further back
    cbr_clock_gate u_previous_gate (
      .clk     (clk),
      .enable  (valid[4]),
      .scan_en (scan_en),
      .gclk    (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous <= result;
    end

    assign bank_sum[i]    = sum;
    assign bank_word[i]   = word_tag[3];
    assign bank_write[i]  = valid[3];
    assign bank_buffer[i] = buffer_tag[3];

    // Drain capture
    cbr_clock_gate u_drain_gate (
      .clk     (clk),
      .enable  (drain_valid[2] & (drain_row_tag[2] == ROW)),
      .scan_en (scan_en),
      .gclk    (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      drained <= drain_buffer_tag[2] ? read_data[1][i] : read_data[0][i];
    end

    assign drain_data[i] = drained;

    // Operations target a buffer in its patch phase. The checks start once
    // the internal reset is known, which takes a few cycles from the pin.
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shifted) rmw_en[i] |-> grant[rmw_buf]);

    // A forwarded result comes from the same buffer and word
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shifted)
      valid[3] && use_result |-> valid[4] && buffer_tag[4] == buffer_tag[3] && word_tag[4] == word_tag[3]);
  end

  // ==========================================================================
  // Macros and port steering
  // ==========================================================================
  // Macro pins come straight from these registers. A buffer's read port
  // serves the engine in its patch phase and the drain afterwards, and its
  // write port serves the engine and the fill, so the two sources never meet.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar c = 0; c < 4; c++) begin : g_col
        localparam int   BANK   = 4 * r + c;
        localparam logic BUFFER = 1'(b);
        localparam logic ROW    = 1'(r);

        logic        rmw_read;
        logic        drain_hit;
        logic        read_enable;
        logic [6:0]  read_word;
        logic        rmw_write;
        logic        fill_write;
        logic        write_enable;
        logic [6:0]  write_word;
        logic [63:0] write_data;
        logic        write_clk;

        // Read port
        assign rmw_read  = rmw_en[BANK] & (rmw_buf == BUFFER);
        assign drain_hit = drain_read & (drain_buffer == BUFFER) & (drain_row == ROW);

        always_ff @(posedge clk) begin
          if (rst)
            read_enable <= 1'b0;
          else
            read_enable <= rmw_read | drain_hit;
        end

        always_ff @(posedge clk) begin
          read_word <= rmw_read ? rmw_addr[7*BANK +: 7] : drain_word;
        end

        // Write port
        assign rmw_write  = bank_write[BANK] & (bank_buffer[BANK] == BUFFER);
        assign fill_write = pix_fire & (fill_buffer == BUFFER) & (fill_row == ROW);

        always_ff @(posedge clk) begin
          if (rst)
            write_enable <= 1'b0;
          else
            write_enable <= rmw_write | fill_write;
        end

        cbr_clock_gate u_write_gate (
          .clk     (clk),
          .enable  (rmw_write | fill_write),
          .scan_en (scan_en),
          .gclk    (write_clk)
        );

        always_ff @(posedge write_clk) begin
          write_word <= rmw_write ? bank_word[BANK] : fill_word;
          write_data <= rmw_write ? bank_sum[BANK] : pix_data[64*c +: 64];
        end

        cbr_tile_ram u_ram (
          .clk     (clk),
          .scan_en (scan_en),
          .rd_en   (read_enable),
          .rd_addr (read_word),
          .rd_data (read_data[b][BANK]),
          .wr_en   (write_enable),
          .wr_addr (write_word),
          .wr_data (write_data)
        );

        // Engine and fill never share a write port
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shifted) !(rmw_write && fill_write));
      end
    end
  end

endmodule
