// ============================================================================
// scan_assert_tb.sv : assertions across scan shift and the reset after it
// ============================================================================

module scan_assert_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_DEPTH     = 16384;
  localparam int OUT_DEPTH    = 16384;
  localparam int SEG_DEPTH    = 32;
  localparam int FIELDS       = 32;
  localparam int SHIFT_CYCLES = 32;
  localparam int FREE_CYCLES  = 8;
  localparam int RESET_CYCLES = 16;
  localparam int HANG_CYCLES  = 5000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         in_valid  = 1'b0;
  logic         in_ready;
  logic [255:0] in_data   = '0;
  logic         in_last   = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;

  cbr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  real period_ns = 0.6896;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6896;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Segment 0 of the case starts from a reset and loads the patches that
  // its tiles use, so it gives the same tiles every time it is sent.
  logic [256:0]             in_mem  [IN_DEPTH];
  logic [256:0]             out_mem [OUT_DEPTH];
  logic [32 * FIELDS - 1:0] ctl_mem [SEG_DEPTH];

  string test_name = "stalls";
  string case_dir  = "tests/cases";
  int    in_start;
  int    in_count;
  int    out_start;
  int    out_count;

  function automatic int field(int line, int index);
    return int'(ctl_mem[line][32 * index +: 32]);
  endfunction

  // ==========================================================================
  // Driver and checker
  // ==========================================================================

  longint cycle      = 0;
  longint last_move  = 0;
  int     errors     = 0;
  bit     running    = 1'b0;
  int     in_index   = 0;
  int     out_index  = 0;
  int     checked    = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (running && in_valid === 1'b1 && in_ready === 1'b1) begin
      in_index++;
      last_move = cycle;
    end
    if (running && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_index >= out_count)
        fail("output beat after the last expected one");
      else if ({out_last, out_data} !== out_mem[out_start + out_index])
        fail($sformatf("output beat %0d differs: %h, expected %h", out_index, {out_last, out_data},
                       out_mem[out_start + out_index]));
      out_index++;
      checked++;
      last_move = cycle;
    end
  end

  // Inputs change between edges. In scan shift every input is drawn.
  always @(negedge clk) begin
    if (scan_en) begin
      scan_in   <= 16'($urandom);
      in_valid  <= 1'($urandom);
      in_data   <= {8{32'($urandom)}};
      in_last   <= 1'($urandom);
      out_ready <= 1'($urandom);
    end
    else begin
      scan_in   <= '0;
      out_ready <= 1'b1;
      if (running && in_index < in_count) begin
        in_valid <= 1'b1;
        in_data  <= in_mem[in_start + in_index][255:0];
        in_last  <= in_mem[in_start + in_index][256];
      end
      else begin
        in_valid <= 1'b0;
        in_last  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic pin_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_stream();
    @(negedge clk);
    in_index  = 0;
    out_index = 0;
    last_move = cycle;
    running   = 1'b1;
  endtask

  task automatic wait_for(int inputs, int outputs, string phase);
    while (in_index < inputs || out_index < outputs) begin
      @(posedge clk);
      if (cycle - last_move > HANG_CYCLES) begin
        fail($sformatf("%s: no transfer for %0d cycles, %0d of %0d input and %0d of %0d output beats",
                       phase, HANG_CYCLES, in_index, inputs, out_index, outputs));
        $fatal(1, "scan_assert_tb: FAIL, traffic stopped");
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "/", test_name, ".ctl.hex"}, ctl_mem);
    $readmemh({case_dir, "/", test_name, ".in.hex"}, in_mem);
    $readmemh({case_dir, "/", test_name, ".out.hex"}, out_mem);
    in_start  = field(1, 1);
    in_count  = field(1, 2);
    out_start = field(1, 3);
    out_count = field(1, 4);
    if (field(0, 0) < 1 || field(1, 0) != 0 || field(1, 6) == 0 || in_count < 1 || out_count < 1)
      $fatal(1, "scan_assert_tb: FAIL, segment 0 of case %s is not a whole stream after a reset", test_name);
    $display("scan_assert_tb: case %s, segment 0: %0d input and %0d output beats", test_name, in_count, out_count);

    // Whole stream after power-up
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    start_stream();
    wait_for(in_count, out_count, "first stream");
    running = 1'b0;
    $display("scan_assert_tb: first stream done at cycle %0d", cycle);

    // Scan shift with the same stream half sent after a reset, so that
    // every unit is busy
    pin_reset(RESET_CYCLES);
    start_stream();
    wait_for(in_count / 2, 0, "second stream");
    @(negedge clk);
    running = 1'b0;
    scan_en = 1'b1;
    $display("scan_assert_tb: scan_en high at cycle %0d, %0d input and %0d output beats moved",
             cycle, in_index, out_index);
    repeat (SHIFT_CYCLES) @(negedge clk);
    scan_en = 1'b0;

    // The design runs from the shifted state until the reset
    repeat (FREE_CYCLES) @(negedge clk);
    pin_reset(RESET_CYCLES);
    $display("scan_assert_tb: reset of %0d cycles released at cycle %0d", RESET_CYCLES, cycle);

    // The checks must watch again once the reset is over. A flag that
    // stayed set would keep every later run quiet.
    while (in_ready !== 1'b1)
      @(posedge clk);
    if (dut.u_tilebuf.shifted !== 1'b0 || dut.u_patch.shifted !== 1'b0)
      fail("RTL assertions still stand aside after the reset");
    if (dut.u_tilebuf.u_tilebuf_props.started !== 1'b1)
      fail("tile buffer properties not restarted by the reset");

    // Whole stream again, against the expected output
    start_stream();
    wait_for(in_count, out_count, "stream after the reset");
    running = 1'b0;
    repeat (100) @(negedge clk);
    if (out_valid !== 1'b0)
      fail("output beat after the last expected one");

    $display("scan_assert_tb: %0d output beats checked, %0d cycles", checked, cycle);
    if (errors != 0)
      $fatal(1, "scan_assert_tb: FAIL, %0d errors", errors);
    $display("scan_assert_tb: PASS");
    $finish;
  end

endmodule
