// ============================================================================
// cbr_detect.sv : vertex detection, classification and serialization
// ============================================================================

module cbr_detect (
  input  logic         clk,
  input  logic         rst,

  input  logic         hdr_fire,
  output logic         hdr_ready,
  input  logic [255:0] hdr_bias,
  input  logic [7:0]   hdr_threshold,

  input  logic         pix_fire,
  output logic         pix_ready,
  input  logic [255:0] pix_data,

  output logic         vq_push,
  input  logic         vq_ready,
  output logic [33:0]  vq_entry,

  output logic         cnt_valid,
  output logic [7:0]   cnt_applied,
  output logic [15:0]  cnt_dropped
);

  // ==========================================================================
  // Tile settings
  // ==========================================================================

  // Each beat takes its threshold and gains as it is accepted, so the next
  // tile's header may overwrite them while this tile still serializes.
  logic [7:0]   threshold;
  logic [255:0] bias_map;

  assign hdr_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (hdr_fire) begin
      threshold <= hdr_threshold;
      bias_map  <= hdr_bias;
    end
  end

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic [7:0] beat_count;
  logic [7:0] beat_count_next;
  logic [5:0] row;
  logic [1:0] quarter;
  logic [5:0] center_row;

  assign row        = beat_count[7:2];
  assign quarter    = beat_count[1:0];
  assign center_row = row - 6'd1;

  assign beat_count_next = beat_count + {7'd0, pix_fire};

  always_ff @(posedge clk) begin
    if (rst)
      beat_count <= '0;
    else
      beat_count <= beat_count_next;
  end

  // ==========================================================================
  // Thresholding
  // ==========================================================================

  logic [31:0]  beat_inside;
  logic [127:0] beat_cover;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      beat_inside[j]       = pix_data[8*j +: 8] >= threshold;
      beat_cover[4*j +: 4] = pix_data[8*j+4 +: 4];
    end
  end

  // ==========================================================================
  // Row history
  // ==========================================================================

  // Two rows of inside bits and coverage nibbles, shifted by one quarter row
  // at each beat. Slot k holds the beat accepted k+1 beats earlier.
  logic [31:0]  history_inside [8];
  logic [127:0] history_cover [8];
  logic [1:0]   edge_inside;
  logic [3:0]   edge_cover;

  always_ff @(posedge clk) begin
    if (pix_fire) begin
      history_inside[0] <= beat_inside;
      history_cover[0]  <= beat_cover;
      for (int k = 1; k < 8; k++) begin
        history_inside[k] <= history_inside[k-1];
        history_cover[k]  <= history_cover[k-1];
      end
      edge_inside <= history_inside[7][31:30];
      edge_cover  <= history_cover[7][127:124];
    end
  end

  // ==========================================================================
  // Window rows
  // ==========================================================================

  // Column c of each vector is tile column 32*quarter - 2 + c
  logic [33:0] top_inside;
  logic [33:0] mid_inside;
  logic [33:0] bottom_inside;
  logic [3:0]  top_cover [34];
  logic [3:0]  mid_cover [34];
  logic [3:0]  bottom_cover [34];

  assign top_inside    = {history_inside[7], edge_inside};
  assign mid_inside    = {history_inside[3], history_inside[4][31:30]};
  assign bottom_inside = {beat_inside, history_inside[0][31:30]};

  always_comb begin
    top_cover[0]    = 4'd0;
    top_cover[1]    = edge_cover;
    mid_cover[0]    = history_cover[4][123:120];
    mid_cover[1]    = history_cover[4][127:124];
    bottom_cover[0] = 4'd0;
    bottom_cover[1] = history_cover[0][127:124];
    for (int c = 2; c < 34; c++) begin
      top_cover[c]    = history_cover[7][4*(c-2) +: 4];
      mid_cover[c]    = history_cover[3][4*(c-2) +: 4];
      bottom_cover[c] = beat_cover[4*(c-2) +: 4];
    end
  end

  // ==========================================================================
  // Window evaluation
  // ==========================================================================

  // Window j is centered on column 32*quarter - 1 + j of the center row
  logic         rows_valid;
  logic [31:0]  window_mask;
  logic [95:0]  window_class;
  logic [127:0] window_fx;
  logic [127:0] window_fy;

  assign rows_valid = (row >= 6'd2);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic       center;
      logic [1:0] horizontal;
      logic [1:0] vertical;
      logic [1:0] diagonal_north;
      logic [1:0] diagonal_south;
      logic [3:0] convex;
      logic [3:0] concave;
      logic       ox;
      logic       oy;
      logic       is_concave;

      center         = mid_inside[j+1];
      horizontal     = {mid_inside[j+2], mid_inside[j]};
      vertical       = {bottom_inside[j+1], top_inside[j+1]};
      diagonal_north = {top_inside[j+2], top_inside[j]};
      diagonal_south = {bottom_inside[j+2], bottom_inside[j]};

      // Orientation o = {oy, ox}
      for (int o = 0; o < 4; o++) begin
        logic h_toward;
        logic h_away;
        logic v_toward;
        logic v_away;
        logic d_toward;
        logic d_away;
        logic d_cross1;
        logic d_cross2;

        h_toward = horizontal[o % 2];
        h_away   = horizontal[1 - o % 2];
        v_toward = vertical[o / 2];
        v_away   = vertical[1 - o / 2];
        d_toward = (o / 2 == 1) ? diagonal_south[o % 2] : diagonal_north[o % 2];
        d_away   = (o / 2 == 1) ? diagonal_north[1 - o % 2] : diagonal_south[1 - o % 2];
        d_cross1 = (o / 2 == 1) ? diagonal_south[1 - o % 2] : diagonal_north[1 - o % 2];
        d_cross2 = (o / 2 == 1) ? diagonal_north[o % 2] : diagonal_south[o % 2];

        convex[o]  = center & ~v_toward & ~h_toward & v_away & h_away & d_away;
        concave[o] = center & (&horizontal) & (&vertical) & ~d_toward & d_away & d_cross1 & d_cross2;
      end

      ox         = convex[1] | convex[3] | concave[1] | concave[3];
      oy         = convex[2] | convex[3] | concave[2] | concave[3];
      is_concave = |concave;

      window_mask[j]          = rows_valid & ((quarter != 2'd0) | (j >= 2)) & (|convex | is_concave);
      window_class[3*j +: 3]  = {is_concave, oy, ox};
      window_fx[4*j +: 4]     = (oy == is_concave) ? bottom_cover[j+1] : top_cover[j+1];
      window_fy[4*j +: 4]     = (ox == is_concave) ? mid_cover[j+2] : mid_cover[j];
    end
  end

  // Gains of the three regions a group can touch, looked up a cycle ahead
  // from the next beat's position. A header comes only between tiles, so a
  // new map is in place before the first beat that has a window.
  logic [5:0]  next_center_row;
  logic [4:0]  region_base;
  logic [4:0]  region [3];
  logic [23:0] window_gain;

  assign next_center_row = beat_count_next[7:2] - 6'd1;
  assign region_base     = {next_center_row[5:4], 3'd0} + {2'd0, beat_count_next[1:0], 1'b0};
  assign region[0]       = region_base - 5'd1;
  assign region[1]       = region_base;
  assign region[2]       = region_base + 5'd1;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      window_gain[8*g +: 8] <= bias_map[8*region[g] +: 8];
  end

  // ==========================================================================
  // Group registers
  // ==========================================================================

  function automatic logic at_most_one(input logic [31:0] value);
    logic [15:0] any2;
    logic [15:0] two2;
    logic [7:0]  any4;
    logic [7:0]  two4;
    logic [3:0]  any8;
    logic [3:0]  two8;
    logic [1:0]  any16;
    logic [1:0]  two16;
    for (int i = 0; i < 16; i++) begin
      any2[i] = value[2*i] | value[2*i+1];
      two2[i] = value[2*i] & value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      any4[i] = any2[2*i] | any2[2*i+1];
      two4[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      any8[i] = any4[2*i] | any4[2*i+1];
      two8[i] = two4[2*i] | two4[2*i+1] | (any4[2*i] & any4[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      any16[i] = any8[2*i] | any8[2*i+1];
      two16[i] = two8[2*i] | two8[2*i+1] | (any8[2*i] & any8[2*i+1]);
    end
    return ~(two16[0] | two16[1] | (any16[0] & any16[1]));
  endfunction

  function automatic logic [5:0] population(input logic [31:0] value);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int i = 0; i < 16; i++)
      sum2[i] = {1'b0, value[2*i]} + {1'b0, value[2*i+1]};
    for (int i = 0; i < 8; i++)
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    for (int i = 0; i < 4; i++)
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    for (int i = 0; i < 2; i++)
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  typedef struct packed {
    logic [31:0]  mask;
    logic [95:0]  classes;
    logic [127:0] fx;
    logic [127:0] fy;
    logic [23:0]  gains;
    logic [5:0]   row;
    logic [1:0]   quarter;
    logic         tile_end;
  } group_t;

  // What waits behind the active group, in order: a beat with one vertex
  // waits as that vertex alone, in a queue of entries, and any other kept
  // beat as an entry that points to the next of six group slots. The active
  // group hands up to four vertices a cycle to the vertex queue below, so
  // the slots and entries never fill on a tile of 32 vertices, wherever
  // they lie. The verification status derives the sizes.
  localparam int SLOTS      = 6;
  localparam int ENTRIES    = 8;
  localparam int PICKS      = 4;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  typedef struct packed {
    logic       vertex;
    logic [4:0] window;
    logic [2:0] class_bits;
    logic [3:0] fx;
    logic [3:0] fy;
    logic [7:0] gain;
    logic [5:0] row;
    logic [1:0] quarter;
  } entry_t;

  group_t                incoming;
  entry_t                incoming_entry;
  group_t                slot [SLOTS];
  entry_t                entry [ENTRIES];
  group_t                active;
  logic [SLOT_BITS-1:0]  slot_head;
  logic [SLOT_BITS-1:0]  slot_tail;
  logic [SLOT_BITS:0]    slot_count;
  logic                  slots_full;
  logic                  slots_full_next;
  logic [ENTRY_BITS-1:0] entry_head;
  logic [ENTRY_BITS-1:0] entry_tail;
  logic [ENTRY_BITS:0]   entry_count;
  logic                  entries_full;
  logic                  entries_full_next;
  logic                  active_valid;
  logic                  active_done;
  logic                  active_free;
  logic                  take_entry;
  logic                  take_incoming;
  logic                  store_incoming;
  logic                  store_slot;
  logic                  take_slot;
  logic                  incoming_zero;
  logic                  incoming_single;
  logic                  incoming_keep;
  logic                  incoming_vertex;
  logic                  incoming_group;

  assign incoming_zero     = ~|window_mask;
  assign incoming_single   = at_most_one(window_mask);
  assign incoming.mask     = window_mask;
  assign incoming.classes  = window_class;
  assign incoming.fx       = window_fx;
  assign incoming.fy       = window_fy;
  assign incoming.gains    = window_gain;
  assign incoming.row      = center_row;
  assign incoming.quarter  = quarter;
  assign incoming.tile_end = (beat_count == 8'd255);

  // Only groups with a vertex, and the tile's last group, are kept
  assign incoming_keep   = pix_fire & (~incoming_zero | incoming.tile_end);
  assign incoming_vertex = incoming_single & ~incoming_zero & ~incoming.tile_end;

  // A kept beat that takes a slot: a beat with two vertices or more has
  // one at least, so the slot logic need not wait for the zero test
  assign incoming_group  = pix_fire & (~incoming_single | incoming.tile_end);

  // The one vertex of a beat, selected by its one-hot mask
  always_comb begin
    incoming_entry        = '0;
    incoming_entry.vertex = incoming_vertex;
    incoming_entry.row    = center_row;
    incoming_entry.quarter = quarter;
    for (int j = 0; j < 32; j++) begin
      incoming_entry.window     = incoming_entry.window | ({5{window_mask[j]}} & 5'(j));
      incoming_entry.class_bits = incoming_entry.class_bits | ({3{window_mask[j]}} & window_class[3*j +: 3]);
      incoming_entry.fx         = incoming_entry.fx | ({4{window_mask[j]}} & window_fx[4*j +: 4]);
      incoming_entry.fy         = incoming_entry.fy | ({4{window_mask[j]}} & window_fy[4*j +: 4]);
    end
    if (window_mask[0])
      incoming_entry.gain = window_gain[7:0];
    else if (|window_mask[16:1])
      incoming_entry.gain = window_gain[15:8];
    else
      incoming_entry.gain = window_gain[23:16];
  end

  logic       extract;
  logic       drop;
  logic       close_tile;
  logic       active_zero;
  logic       all_taken;
  logic [2:0] allow;
  logic [2:0] take_count;
  logic [7:0] applied;
  logic       capped;
  logic [15:0] dropped;
  logic [5:0]  drop_batch;
  logic       drop_pending;
  logic       hold_valid;

  // The active group leaves in the cycle of its last vertices. The tile's
  // last group then also writes the tile's closing word.
  always_comb begin
    if (active.tile_end)
      active_done = close_tile;
    else
      active_done = active_valid & (drop | all_taken);
  end

  assign active_free    = ~active_valid | active_done;
  assign take_entry     = active_free & (entry_count != '0);
  assign take_incoming  = active_free & (entry_count == '0) & incoming_keep;
  assign store_incoming = incoming_keep & ~take_incoming;
  assign store_slot     = incoming_group & ~take_incoming;

  entry_t entry_out;
  group_t slot_out;

  always_comb begin
    entry_out = entry[0];
    for (int k = 1; k < ENTRIES; k++) begin
      if (entry_head == ENTRY_BITS'(k))
        entry_out = entry[k];
    end
    slot_out = slot[0];
    for (int k = 1; k < SLOTS; k++) begin
      if (slot_head == SLOT_BITS'(k))
        slot_out = slot[k];
    end
  end

  assign take_slot = take_entry & ~entry_out.vertex;

  // With one place left a kept beat fills the queue or the ring unless one
  // leaves. A beat goes straight to the active register only from an empty
  // queue, so the kept beat is stored here.
  assign entries_full_next = ~take_entry & (entries_full | ((entry_count == (ENTRY_BITS+1)'(ENTRIES - 1)) & incoming_keep));
  assign slots_full_next   = ~take_slot & (slots_full | ((slot_count == (SLOT_BITS+1)'(SLOTS - 1)) & incoming_group));

  // The ready is a register because it fans out to every beat register.
  // Beats of rows 0 and 1 hold no window, so they are taken even with the
  // queue or the ring full.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      entry_head   <= '0;
      entry_tail   <= '0;
      entry_count  <= '0;
      entries_full <= 1'b0;
      slot_head    <= '0;
      slot_tail    <= '0;
      slot_count   <= '0;
      slots_full   <= 1'b0;
      pix_ready    <= 1'b1;
    end
    else begin
      if (active_free)
        active_valid <= take_entry | take_incoming;
      if (take_entry)
        entry_head <= (entry_head == ENTRY_BITS'(ENTRIES - 1)) ? '0 : entry_head + 1'b1;
      if (store_incoming)
        entry_tail <= (entry_tail == ENTRY_BITS'(ENTRIES - 1)) ? '0 : entry_tail + 1'b1;
      if (take_slot)
        slot_head <= (slot_head == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_head + 1'b1;
      if (store_slot)
        slot_tail <= (slot_tail == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_tail + 1'b1;
      entry_count  <= entry_count + (ENTRY_BITS+1)'(store_incoming) - (ENTRY_BITS+1)'(take_entry);
      slot_count   <= slot_count + (SLOT_BITS+1)'(store_slot) - (SLOT_BITS+1)'(take_slot);
      entries_full <= entries_full_next;
      slots_full   <= slots_full_next;
      pix_ready    <= ~(entries_full_next | slots_full_next) | (beat_count_next[7:3] == 5'd0);
    end
  end

  // Every beat taken is written into the tail entry and the tail slot, which
  // hold nothing until the tails move past them. Their enables then do not
  // wait for the windows.
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (pix_fire & ~entries_full & (entry_tail == ENTRY_BITS'(k)))
        entry[k] <= incoming_entry;
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (pix_fire & ~slots_full & (slot_tail == SLOT_BITS'(k)))
        slot[k] <= incoming;
    end
  end

  // A waiting vertex becomes a group of one again
  group_t entry_group;

  always_comb begin
    entry_group          = '0;
    entry_group.gains    = {3{entry_out.gain}};
    entry_group.row      = entry_out.row;
    entry_group.quarter  = entry_out.quarter;
    for (int j = 0; j < 32; j++) begin
      if (entry_out.window == 5'(j)) begin
        entry_group.mask[j]          = 1'b1;
        entry_group.classes[3*j +: 3] = entry_out.class_bits;
        entry_group.fx[4*j +: 4]      = entry_out.fx;
        entry_group.fy[4*j +: 4]      = entry_out.fy;
      end
    end
  end

  logic [31:0] taken;

  always_ff @(posedge clk) begin
    if (active_free) begin
      if (entry_count == '0)
        active <= incoming;
      else if (entry_out.vertex)
        active <= entry_group;
      else
        active <= slot_out;
    end
    else if (extract)
      active.mask <= active.mask & ~taken;
    else if (drop)
      active.mask <= '0;
  end

  // ==========================================================================
  // Serializer
  // ==========================================================================

  // below[j][k]: at least k vertices of the active group lie in windows
  // under j, as a thermometer built up in a log-depth prefix. It counts one
  // further than the picks, so that the last prefix tells whether the
  // group leaves in this cycle.
  localparam int TOP = PICKS + 1;

  function automatic logic [TOP:1] at_least(input logic [TOP:1] low, input logic [TOP:1] high);
    logic [TOP:1] total;
    for (int k = 1; k <= TOP; k++) begin
      total[k] = low[k] | high[k];
      for (int part = 1; part < k; part++)
        total[k] = total[k] | (low[part] & high[k - part]);
    end
    return total;
  endfunction

  function automatic logic rank_is(input logic [TOP:1] under, input int rank);
    logic fewer;
    fewer = 1'b1;
    for (int k = 1; k <= TOP; k++) begin
      if (k == rank + 1)
        fewer = ~under[k];
    end
    return ((rank == 0) | under[(rank == 0) ? 1 : rank]) & fewer;
  endfunction

  localparam int BANKS = 4;

  logic [TOP:1]   prefix [6][32];
  logic [TOP:1]   below [32];
  logic [TOP:1]   total;
  logic [31:0]    pick [BANKS];

  always_comb begin
    for (int j = 0; j < 32; j++)
      prefix[0][j] = TOP'(active.mask[j]);
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (j >= (1 << level))
          prefix[level+1][j] = at_least(prefix[level][j - (1 << level)], prefix[level][j]);
        else
          prefix[level+1][j] = prefix[level][j];
      end
    end
    below[0] = '0;
    for (int j = 1; j < 32; j++)
      below[j] = prefix[5][j-1];
    total = prefix[5][31];
  end

  // Vertices taken this cycle, and whether none are left after them
  always_comb begin
    take_count = '0;
    all_taken  = ~total[1];
    for (int k = 1; k <= PICKS; k++) begin
      if (total[k] & (3'(k) <= allow))
        take_count = 3'(k);
      if (3'(k) == allow)
        all_taken = ~total[k+1];
    end
  end

  // Vertex i of the cycle is the one with exactly i vertices below it
  always_comb begin
    taken = '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = 0; j < 32; j++)
        pick[i][j] = (i < PICKS) & active.mask[j] & rank_is(below[j], i);
      if (3'(i) < take_count)
        taken = taken | pick[i];
    end
  end

  logic [31:0] pick_vertex [BANKS];

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      logic [4:0] column;
      logic [2:0] class_bits;
      logic [3:0] fx;
      logic [3:0] fy;
      logic [7:0] gain;
      logic [6:0] x;
      column     = '0;
      class_bits = '0;
      fx         = '0;
      fy         = '0;
      for (int j = 0; j < 32; j++) begin
        column     = column | ({5{pick[i][j]}} & 5'(j - 1));
        class_bits = class_bits | ({3{pick[i][j]}} & active.classes[3*j +: 3]);
        fx         = fx | ({4{pick[i][j]}} & active.fx[4*j +: 4]);
        fy         = fy | ({4{pick[i][j]}} & active.fy[4*j +: 4]);
      end

      // Window 0 lies in the previous quarter and the left region of the pair
      x = {active.quarter - {1'b0, pick[i][0]}, column};
      if (pick[i][0])
        gain = active.gains[7:0];
      else if (|pick[i][16:1])
        gain = active.gains[15:8];
      else
        gain = active.gains[23:16];
      pick_vertex[i] = {gain, class_bits, fy, fx, active.row, x};
    end
  end

  // ==========================================================================
  // Vertex queue
  // ==========================================================================

  // Words in order of the stream: a vertex, or a tile's closing word with
  // its counts. Four banks take up to four words a cycle.
  localparam int DEPTH     = 48;
  localparam int ROWS      = DEPTH / BANKS;
  localparam int ROW_BITS  = $clog2(ROWS);
  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic [32:0]          word [BANKS][ROWS];
  logic [32:0]          word_in [BANKS];
  logic [32:0]          head_word;
  logic [1:0]           tail_bank;
  logic [ROW_BITS-1:0]  tail_row;
  logic [1:0]           head_bank;
  logic [ROW_BITS-1:0]  head_row;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] space;
  logic [2:0]           write_count;
  logic [2:0]           tail_step;
  logic                 head_valid;
  logic                 bypass;
  logic                 pop;

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row_index);
    return (row_index == ROW_BITS'(ROWS - 1)) ? '0 : row_index + 1'b1;
  endfunction

  assign space = FILL_BITS'(DEPTH) - fill;

  // Up to four vertices a cycle, fewer where the queue or the tile's 255
  // runs short
  always_comb begin
    allow = 3'(PICKS);
    if (~applied < 8'(PICKS))
      allow = 3'(~applied);
    if (space < FILL_BITS'(allow))
      allow = 3'(space);
  end

  assign capped      = &applied;
  assign active_zero = ~total[1];
  assign extract     = active_valid & ~active_zero & ~capped;
  assign drop        = active_valid & ~active_zero & capped;
  assign close_tile  = active_valid & active.tile_end & active_zero & ~drop_pending & (space != '0);

  // The cycle's first vertex goes straight to the output register when the
  // queue is empty, so that it costs no cycle more than a group of one
  assign bypass      = extract & (take_count != 3'd0) & ~head_valid & (~hold_valid | vq_ready);
  assign write_count = close_tile ? 3'd1 : extract ? take_count - {2'd0, bypass} : 3'd0;
  assign tail_step   = {1'b0, tail_bank} + write_count;

  // Bank b takes word (b - tail_bank) of the cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] offset;
      offset     = 2'(b) - tail_bank + {1'b0, bypass};
      word_in[b] = {1'b0, pick_vertex[offset]};
      if (close_tile)
        word_in[b] = {1'b1, 8'd0, applied, dropped};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - tail_bank;
      for (int r = 0; r < ROWS; r++) begin
        if (({1'b0, offset} < write_count) & (((2'(b) < tail_bank) ? next_row(tail_row) : tail_row) == ROW_BITS'(r)))
          word[b][r] <= word_in[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_bank <= '0;
      tail_row  <= '0;
      head_bank <= '0;
      head_row  <= '0;
      fill      <= '0;
    end
    else begin
      tail_bank <= tail_step[1:0];
      if (tail_step[2])
        tail_row <= next_row(tail_row);
      if (pop) begin
        head_bank <= head_bank + 2'd1;
        if (head_bank == 2'd3)
          head_row <= next_row(head_row);
      end
      fill <= fill + FILL_BITS'(write_count) - FILL_BITS'(pop);
    end
  end

  assign head_valid = (fill != '0);

  always_comb begin
    head_word = word[head_bank][0];
    for (int r = 1; r < ROWS; r++) begin
      if (head_row == ROW_BITS'(r))
        head_word = word[head_bank][r];
    end
  end

  // ==========================================================================
  // Vertex counts
  // ==========================================================================

  // Vertices past the cap are counted a group at a time, in two steps
  always_ff @(posedge clk) begin
    if (rst) begin
      applied      <= '0;
      dropped      <= '0;
      drop_pending <= 1'b0;
    end
    else begin
      drop_pending <= drop;
      if (close_tile)
        applied <= '0;
      else if (extract)
        applied <= applied + {5'd0, take_count};
      if (drop_pending)
        dropped <= dropped + {10'd0, drop_batch};
      else if (close_tile)
        dropped <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop)
      drop_batch <= population(active.mask);
  end

  // ==========================================================================
  // Queue and count outputs
  // ==========================================================================

  localparam logic [33:0] MARKER = {1'b1, 33'd0};

  logic [31:0] hold_entry;
  logic        emit;
  logic        final_want;
  logic        final_push;

  assign emit       = head_valid & ~head_word[32] & (~hold_valid | vq_ready);
  assign final_want = head_valid & head_word[32];
  assign final_push = final_want & vq_ready;
  assign pop        = emit | final_push;

  // Vertex held for one step so that the last one carries its flag
  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else if (emit | bypass)
      hold_valid <= 1'b1;
    else if (final_push)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (bypass)
      hold_entry <= pick_vertex[0];
    else if (emit)
      hold_entry <= head_word[31:0];
  end

  assign vq_push = (((head_valid & ~head_word[32]) | bypass) & hold_valid) | final_want;

  always_comb begin
    if (final_want)
      vq_entry = hold_valid ? {2'b01, hold_entry} : MARKER;
    else
      vq_entry = {2'b00, hold_entry};
  end

  assign cnt_valid   = final_push;
  assign cnt_applied = head_word[23:16];
  assign cnt_dropped = head_word[15:0];

endmodule
