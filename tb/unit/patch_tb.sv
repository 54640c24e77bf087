// ============================================================================
// patch_tb.sv : patch engine and multiplier unit testbench
// ============================================================================

module patch_tb;

  // ==========================================================================
  // Clock, reset and counters
  // ==========================================================================

  logic clk     = 1'b0;
  logic rst     = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  int cycle  = 0;
  int errors = 0;

  // Check one condition and count the failure
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         head_valid  = 1'b0;
  logic [33:0]  head_entry  = '0;
  logic         pop;
  logic [1:0]   grant       = 2'b00;
  logic [5:0]   buf_variant = '0;
  logic [1:0]   release_buf;
  logic [7:0]   rmw_en;
  logic [55:0]  rmw_addr;
  logic         rmw_buf;
  logic [575:0] rmw_delta;
  logic         lib_write   = 1'b0;
  logic [5:0]   lib_patch   = '0;
  logic [2:0]   lib_pair    = '0;
  logic [255:0] lib_data    = '0;

  cbr_patch #(
    .LANES (32)
  ) u_patch (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop),
    .grant       (grant),
    .buf_variant (buf_variant),
    .release_buf (release_buf),
    .rmw_en      (rmw_en),
    .rmw_addr    (rmw_addr),
    .rmw_buf     (rmw_buf),
    .rmw_delta   (rmw_delta),
    .lib_write   (lib_write),
    .lib_patch   (lib_patch),
    .lib_pair    (lib_pair),
    .lib_data    (lib_data)
  );

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  byte patches [64][16][16];

  // Expectations indexed by cycle modulo 64
  logic [7:0]   expect_en      [64];
  logic [55:0]  expect_addr    [64];
  logic         expect_buf     [64];
  bit           expect_has_delta [64];
  logic [575:0] expect_delta   [64];
  logic [1:0]   expect_release [64];

  int vertices_checked = 0;
  int rows_clipped     = 0;
  int columns_clipped  = 0;

  task automatic clear_expectations();
    for (int slot = 0; slot < 64; slot++) begin
      expect_en[slot]        = 8'h00;
      expect_addr[slot]      = '0;
      expect_buf[slot]       = 1'b0;
      expect_has_delta[slot] = 1'b0;
      expect_delta[slot]     = '0;
      expect_release[slot]   = 2'b00;
    end
  endtask

  // Pixel increments of one vertex, spec section 4.3. A corner facing west
  // (ox = 0) or north (oy = 0) shifts by 16 minus its nibble.
  task automatic patch_deltas(input logic [33:0] entry, input int variant, output int deltas [16][16]);
    int shift_x;
    int shift_y;
    int gain;
    int index;
    int horizontal [16][16];
    int vertical;
    int scaled;
    int rounded;
    shift_x = entry[21] ? int'(entry[16:13]) : 16 - int'(entry[16:13]);
    shift_y = entry[22] ? int'(entry[20:17]) : 16 - int'(entry[20:17]);
    gain    = int'(entry[31:24]);
    index   = 8 * int'(entry[23:21]) + variant;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        horizontal[r][c] = (16 - shift_x) * int'(patches[index][r][c]) + shift_x * ((c > 0) ? int'(patches[index][r][c - 1]) : 0);
      end
    end
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        vertical = (16 - shift_y) * horizontal[r][c] + shift_y * ((r > 0) ? horizontal[r - 1][c] : 0);
        scaled   = gain * vertical;
        rounded  = (scaled + 16384) >>> 15;
        if (rounded < -255 || rounded > 253) begin
          check(1'b0, $sformatf("reference out of range %0d", rounded));
        end
        deltas[r][c] = entry[23] ? rounded : -rounded;
      end
    end
  endtask

  // Bank requests and increments of one vertex, placed by cycle
  task automatic schedule_vertex(input int pop_cycle, input logic [33:0] entry, input int buffer, input int variant);
    int deltas [16][16];
    int x;
    int y;
    patch_deltas(entry, variant, deltas);
    x = int'(entry[6:0]);
    y = int'(entry[12:7]);
    for (int k = 0; k < 8; k++) begin
      int request_slot;
      int delta_slot;
      request_slot = (pop_cycle + 9 + k) % 64;
      delta_slot   = (pop_cycle + 11 + k) % 64;
      check(expect_en[request_slot] == 8'h00 && !expect_has_delta[delta_slot], "testbench expectation overlap");
      expect_has_delta[delta_slot] = 1'b1;
      expect_delta[delta_slot]     = '0;
      expect_buf[request_slot]     = 1'(buffer);
      for (int r = 2 * k; r <= 2 * k + 1; r++) begin
        int tile_y;
        tile_y = y - 8 + r;
        if (tile_y < 0 || tile_y > 63) begin
          rows_clipped++;
          continue;
        end
        for (int c = 0; c < 16; c++) begin
          int tile_x;
          int word;
          int bank;
          tile_x = x - 8 + c;
          if (tile_x < 0 || tile_x > 127) begin
            columns_clipped++;
            continue;
          end
          word = tile_x / 8;
          bank = 4 * (tile_y % 2) + word % 4;
          expect_en[request_slot][bank]                   = 1'b1;
          expect_addr[request_slot][7 * bank +: 7]        = {5'(tile_y / 2), 2'(word / 4)};
          expect_delta[delta_slot][72 * bank + 9 * (tile_x % 8) +: 9] = 9'(deltas[r][c]);
        end
      end
    end
    vertices_checked++;
  endtask

  // ==========================================================================
  // Queue, tile buffer and release model
  // ==========================================================================

  typedef enum int {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_GRANTED,
    BUFFER_DRAINING
  } buffer_state_t;

  logic [33:0]   queue [$];
  logic [33:0]   pending_entries [$];
  buffer_state_t buffer_state [2];
  int            drain_count [2];
  int            variant [2];
  int            release_cycle [2];
  int            model_buffer   = 0;
  int            last_pop_cycle = -100;
  bit            filling        = 1'b0;
  int            fill_remaining = 0;

  // Traffic settings, written by the test sequence between phases
  int tile_target    = 0;
  int tiles_created  = 0;
  int tiles_queued   = 0;
  bit early_entries  = 1'b0;
  int tiles_released = 0;
  int vertex_max     = 8;
  int marker_percent = 15;
  int border_percent = 30;
  int fill_max       = 60;
  int drain_max      = 20;
  int bubble_percent = 10;
  int pops           = 0;
  int markers_popped = 0;
  int handovers      = 0;
  int held_for_release = 0;

  // Position near a tile border or anywhere
  function automatic int random_position(input int size, input bit border);
    if (!border) begin
      return int'($urandom_range(0, size - 1));
    end
    if ($urandom_range(0, 1) == 0) begin
      return int'($urandom_range(0, 9));
    end
    return size - 1 - int'($urandom_range(0, 9));
  endfunction

  function automatic logic [7:0] random_gain();
    case ($urandom_range(0, 9))
      0:       return 8'd0;
      1:       return 8'd255;
      2:       return 8'd128;
      default: return 8'($urandom_range(0, 255));
    endcase
  endfunction

  // The first vertex after a reset has patch row 0 inside the tile and a
  // nonzero y offset and gain, so that a row above taken from a register
  // instead of zero shows in its increments.
  bit directed_first = 1'b1;

  function automatic logic [33:0] random_vertex(input bit last);
    logic [33:0] entry;
    bit          border;
    border       = ($urandom_range(0, 99) < border_percent);
    entry        = '0;
    entry[6:0]   = 7'(random_position(128, border));
    entry[12:7]  = 6'(random_position(64, border));
    entry[16:13] = 4'($urandom_range(0, 15));
    entry[20:17] = 4'($urandom_range(0, 15));
    entry[23:21] = 3'($urandom_range(0, 7));
    entry[31:24] = random_gain();
    entry[32]    = last;
    if (directed_first) begin
      entry[12:7]    = 6'($urandom_range(8, 62));
      entry[20:17]   = 4'($urandom_range(1, 15));
      entry[31:24]   = 8'($urandom_range(64, 255));
      directed_first = 1'b0;
    end
    return entry;
  endfunction

  // A marker carries random fields, which the engine must ignore
  function automatic logic [33:0] random_marker();
    logic [33:0] entry;
    entry     = 34'($urandom());
    entry[32] = 1'($urandom_range(0, 1));
    entry[33] = 1'b1;
    return entry;
  endfunction

  // Entries of the next tile in stream order
  task automatic queue_tile();
    int count;
    count = ($urandom_range(0, 99) < marker_percent && !directed_first) ? 0 : int'($urandom_range(1, vertex_max));
    if (count == 0) begin
      pending_entries.push_back(random_marker());
    end
    for (int n = 0; n < count; n++) begin
      pending_entries.push_back(random_vertex(n == count - 1));
    end
    tiles_queued++;
  endtask

  task automatic start_fill();
    int buffer;
    buffer = tiles_created % 2;
    if (tiles_queued == tiles_created) begin
      queue_tile();
    end
    variant[buffer]      = int'($urandom_range(0, 7));
    buffer_state[buffer] = BUFFER_FILLING;
    buf_variant[3 * buffer +: 3] <= 3'(variant[buffer]);
    fill_remaining = int'($urandom_range(1, fill_max));
    filling        = 1'b1;
  endtask

  task automatic reset_model();
    queue.delete();
    pending_entries.delete();
    for (int b = 0; b < 2; b++) begin
      buffer_state[b]  = BUFFER_FREE;
      drain_count[b]   = 0;
      release_cycle[b] = -100;
    end
    model_buffer   = 0;
    last_pop_cycle = -100;
    filling        = 1'b0;
    tiles_queued   = tiles_created;
    clear_expectations();
  endtask

  // Bank requests, increments and releases against the reference
  task automatic check_outputs(input int slot);
    // Bank requests
    check(rmw_en === expect_en[slot], $sformatf("rmw_en %h expected %h", rmw_en, expect_en[slot]));
    if (expect_en[slot] != 8'h00) begin
      check(rmw_buf === expect_buf[slot], "rmw_buf mismatch");
      for (int bank = 0; bank < 8; bank++) begin
        if (expect_en[slot][bank]) begin
          check(rmw_addr[7 * bank +: 7] === expect_addr[slot][7 * bank +: 7],
                $sformatf("rmw_addr bank %0d %h expected %h", bank, rmw_addr[7 * bank +: 7], expect_addr[slot][7 * bank +: 7]));
        end
      end
    end
    if (expect_has_delta[slot]) begin
      for (int bank = 0; bank < 8; bank++) begin
        check(rmw_delta[72 * bank +: 72] === expect_delta[slot][72 * bank +: 72],
              $sformatf("rmw_delta bank %0d %h expected %h", bank, rmw_delta[72 * bank +: 72], expect_delta[slot][72 * bank +: 72]));
      end
    end
    check(release_buf === expect_release[slot], $sformatf("release_buf %b expected %b", release_buf, expect_release[slot]));
  endtask

  // ---------------------------------------------------------------- per-cycle checks and models
  always @(posedge clk) begin
    int slot;
    slot = cycle % 64;

    // Outputs are checked once the first reset edge has passed
    if (cycle > 1) begin
      check(!$isunknown(pop) && !$isunknown(release_buf) && !$isunknown(rmw_en), "unknown control output");
      check_outputs(slot);
    end
    expect_en[slot]        = 8'h00;
    expect_has_delta[slot] = 1'b0;
    expect_release[slot]   = 2'b00;

    // Pops
    if (pop === 1'b1) begin
      logic [33:0] entry;
      bit          final_entry;
      check(head_valid === 1'b1, "pop without head_valid");
      check(grant[model_buffer] === 1'b1, "pop from a buffer without grant");
      check(cycle - last_pop_cycle >= 8, $sformatf("pop %0d cycles after the previous one", cycle - last_pop_cycle));
      check(cycle > release_cycle[model_buffer], "pop before the buffer's release");
      entry = queue.pop_front();
      check(entry === head_entry, "popped entry differs from the head");
      pops++;
      if (cycle - last_pop_cycle == 8 && release_cycle[1 - model_buffer] > cycle) begin
        handovers++;
      end
      last_pop_cycle = cycle;
      final_entry    = entry[33] | entry[32];
      if (entry[33]) begin
        markers_popped++;
        release_cycle[model_buffer] = cycle + 1;
      end else begin
        schedule_vertex(cycle, entry, model_buffer, variant[model_buffer]);
        if (entry[32]) begin
          release_cycle[model_buffer] = cycle + 21;
        end
      end
      if (final_entry) begin
        expect_release[release_cycle[model_buffer] % 64][model_buffer] = 1'b1;
        model_buffer = 1 - model_buffer;
      end
    end else if (!rst) begin
      check(!(head_valid && grant[model_buffer] && cycle - last_pop_cycle >= 8 && cycle > release_cycle[model_buffer]),
            "pop withheld while allowed");
      if (head_valid && grant[model_buffer] && cycle - last_pop_cycle >= 8 && cycle <= release_cycle[model_buffer]) begin
        held_for_release++;
      end
    end

    // Releases end the patch phase of a buffer
    for (int b = 0; b < 2; b++) begin
      if (release_buf[b] === 1'b1 && cycle > 1) begin
        check(buffer_state[b] == BUFFER_GRANTED, "release of a buffer not granted");
        buffer_state[b] = BUFFER_DRAINING;
        drain_count[b]  = int'($urandom_range(1, drain_max));
        grant[b] <= 1'b0;
        tiles_released++;
      end else if (buffer_state[b] == BUFFER_DRAINING) begin
        drain_count[b]--;
        if (drain_count[b] == 0) begin
          buffer_state[b] = BUFFER_FREE;
        end
      end
    end

    // Fill the next tile and push its entries
    if (rst) begin
      reset_model();
      grant      <= 2'b00;
      head_valid <= 1'b0;
    end else begin
      if (!filling && tiles_created < tile_target && buffer_state[tiles_created % 2] == BUFFER_FREE) begin
        start_fill();
      end

      // Early entries reach the queue while the buffer's previous tile is
      // still granted and not yet released
      if (early_entries && pending_entries.size() == 0 && tiles_queued < tile_target && tiles_queued <= tiles_created + 1) begin
        queue_tile();
      end

      if (pending_entries.size() > 0 && $urandom_range(0, 3) == 0) begin
        queue.push_back(pending_entries.pop_front());
      end
      if (filling) begin
        fill_remaining--;
        if (fill_remaining <= 0) begin
          while (pending_entries.size() > 0) begin
            queue.push_back(pending_entries.pop_front());
          end
          buffer_state[tiles_created % 2] = BUFFER_GRANTED;
          grant[tiles_created % 2] <= 1'b1;
          tiles_created++;
          filling = 1'b0;
        end
      end
      head_valid <= (queue.size() > 0) && ($urandom_range(0, 99) >= bubble_percent);
      head_entry <= (queue.size() > 0) ? queue[0] : 34'h0;
    end

    cycle++;
    if (cycle > 400000) begin
      $fatal(1, "patch_tb: time-out at cycle %0d", cycle);
    end
  end

  // ==========================================================================
  // Multiplier sweeps
  // ==========================================================================

  // Every operand pair of each width is applied once. Instance i takes the
  // pair with index step x INSTANCES + i.
  localparam int SWEEPS = 5;
  localparam int SWEEP_A         [SWEEPS] = '{9,  9,  13, 16, 8};
  localparam int SWEEP_B         [SWEEPS] = '{5,  4,  5,  8,  8};
  localparam int SWEEP_P         [SWEEPS] = '{12, 14, 16, 24, 16};
  localparam int SWEEP_INSTANCES [SWEEPS] = '{32, 32, 32, 128, 64};

  int  sweep_step = 0;
  int  sweep_checked [SWEEPS];
  int  sweep_errors  [SWEEPS];
  bit  sweep_done    [SWEEPS];

  always @(posedge clk) begin
    sweep_step <= sweep_step + 1;
  end

  for (genvar sweep = 0; sweep < SWEEPS; sweep++) begin : g_sweep
    localparam int A     = SWEEP_A[sweep];
    localparam int B     = SWEEP_B[sweep];
    localparam int P     = SWEEP_P[sweep];
    localparam int COUNT = SWEEP_INSTANCES[sweep];
    localparam int STEPS = (1 << (A + B)) / COUNT;

    wire [COUNT-1:0] instance_checked;
    wire [COUNT-1:0] instance_failed;

    for (genvar i = 0; i < COUNT; i++) begin : g_instance
      logic        [A+B-1:0] operands;
      logic signed [A-1:0]   multiplicand;
      logic        [B-1:0]   multiplier;
      logic signed [A-1:0]   multiplicand_applied;
      logic        [B-1:0]   multiplier_applied;
      logic                  applied = 1'b0;
      logic                  checked = 1'b0;
      logic                  failed  = 1'b0;
      logic signed [P-1:0]   product;

      assign operands                   = (A + B)'(sweep_step * COUNT + i);
      assign {multiplier, multiplicand} = operands;

      cbr_mul #(
        .A_WIDTH (A),
        .B_WIDTH (B),
        .P_WIDTH (P)
      ) u_mul (
        .clk          (clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
      );

      assign instance_checked[i] = checked;
      assign instance_failed[i]  = failed;

      // Product of the pair applied one cycle earlier
      always @(posedge clk) begin
        checked              <= applied;
        failed               <= applied && (product !== P'(multiplicand_applied * $signed({1'b0, multiplier_applied})));
        multiplicand_applied <= multiplicand;
        multiplier_applied   <= multiplier;
        applied              <= (sweep_step < STEPS);
      end
    end

    always @(posedge clk) begin
      sweep_checked[sweep] <= sweep_checked[sweep] + $countones(instance_checked);
      sweep_errors[sweep]  <= sweep_errors[sweep] + $countones(instance_failed);
      sweep_done[sweep]    <= (sweep_step > STEPS + 2);
    end
  end

  initial begin
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      sweep_checked[sweep] = 0;
      sweep_errors[sweep]  = 0;
      sweep_done[sweep]    = 1'b0;
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  // Write one patch, row pair by row pair, with random bytes in row 15 and
  // column 15 that must be stored as zero
  task automatic load_patch(input int index, input int fill);
    for (int pair = 0; pair < 8; pair++) begin
      logic [255:0] data;
      for (int half = 0; half < 2; half++) begin
        for (int c = 0; c < 16; c++) begin
          byte value;
          case (fill)
            1:       value = -8'sd128;
            2:       value = 8'sd127;
            default: value = byte'($urandom_range(0, 255));
          endcase
          data[128 * half + 8 * c +: 8] = value;
          patches[index][2 * pair + half][c] = (c == 15 || 2 * pair + half == 15) ? 8'sd0 : value;
        end
      end
      @(negedge clk);
      lib_write = 1'b1;
      lib_patch = 6'(index);
      lib_pair  = 3'(pair);
      lib_data  = data;
      @(negedge clk);
      lib_write = 1'b0;
      lib_data  = {256{1'bx}};
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
  endtask

  // Run a number of tiles and wait until every one is released
  task automatic run_tiles(input int count);
    int start;
    start = cycle;
    tile_target    = tiles_created + count;
    while (tiles_released < tile_target) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        $fatal(1, "patch_tb: tiles not released, %0d of %0d", tiles_released, tile_target);
      end
    end
    // Let the last vertex drain from the pipeline
    repeat (16) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
    tile_target    = 0;
    tiles_created  = 0;
    tiles_queued   = 0;
    tiles_released = 0;
    directed_first = 1'b1;
  endtask

  initial begin
    reset_model();
    for (int b = 0; b < 2; b++) begin
      variant[b] = 0;
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;

    // Library with two saturated patches
    for (int index = 0; index < 64; index++) begin
      load_patch(index, (index == 7) ? 1 : (index == 15) ? 2 : 0);
    end
    $display("patch_tb: library loaded at cycle %0d", cycle);

    // Random tiles
    run_tiles(60);
    $display("patch_tb: random tiles done at cycle %0d", cycle);

    // A write while scan_en is high leaves the library unchanged
    begin
      byte saved [16][16];
      saved = patches[20];
      @(negedge clk);
      scan_en = 1'b1;
      load_patch(20, 0);
      @(negedge clk);
      scan_en = 1'b0;
      patches[20] = saved;
    end

    // Reload part of the library between tiles
    for (int n = 0; n < 10; n++) begin
      load_patch(int'($urandom_range(0, 63)), 0);
    end

    // Single-vertex and empty tiles back to back
    vertex_max     = 1;
    marker_percent = 40;
    fill_max       = 12;
    drain_max      = 4;
    run_tiles(40);

    // Next tile queued before the release of its buffer
    early_entries  = 1'b1;
    run_tiles(40);
    early_entries  = 1'b0;

    // Vertices near the four borders
    vertex_max     = 10;
    marker_percent = 5;
    border_percent = 100;
    fill_max       = 40;
    run_tiles(30);

    // Full tiles handed over without a gap
    vertex_max     = 32;
    marker_percent = 0;
    border_percent = 30;
    fill_max       = 8;
    bubble_percent = 0;
    run_tiles(10);
    $display("patch_tb: directed tiles done at cycle %0d", cycle);

    // Reset in mid-traffic, then the engine starts again with buffer 0
    bubble_percent = 10;
    vertex_max     = 12;
    marker_percent = 15;
    fill_max       = 30;
    tile_target    = tiles_created + 20;
    repeat ($urandom_range(150, 400)) @(negedge clk);
    apply_reset(6);
    run_tiles(20);
    $display("patch_tb: reset in traffic done at cycle %0d", cycle);

    // Multiplier sweeps end on their own
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      while (!sweep_done[sweep]) begin
        @(negedge clk);
      end
    end
    @(negedge clk);

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      $display("patch_tb: cbr_mul %0dx%0d->%0d: %0d of %0d products checked, %0d wrong",
               SWEEP_A[sweep], SWEEP_B[sweep], SWEEP_P[sweep], sweep_checked[sweep],
               1 << (SWEEP_A[sweep] + SWEEP_B[sweep]), sweep_errors[sweep]);
      check(sweep_checked[sweep] == (1 << (SWEEP_A[sweep] + SWEEP_B[sweep])), "multiplier sweep incomplete");
      check(sweep_errors[sweep] == 0, "multiplier sweep found wrong products");
    end
    $display("patch_tb: %0d pops, %0d vertices checked, %0d markers, %0d hand-overs, %0d cycles held for a release",
             pops, vertices_checked, markers_popped, handovers, held_for_release);
    $display("patch_tb: %0d patch rows and %0d patch pixels clipped at the tile borders", rows_clipped, columns_clipped);
    check(vertices_checked > 400 && markers_popped > 10 && handovers > 10 && held_for_release > 0, "too little traffic");

    if (errors != 0) begin
      $fatal(1, "patch_tb: FAIL, %0d errors", errors);
    end
    $display("patch_tb: PASS");
    $finish;
  end

endmodule
