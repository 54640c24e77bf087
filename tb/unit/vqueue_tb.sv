// ============================================================================
// vqueue_tb.sv : vertex queue against a reference FIFO
// ============================================================================

module vqueue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic        push;
  logic        push_ready;
  logic [33:0] push_entry;
  logic        head_valid;
  logic [33:0] head_entry;
  logic        pop;

  cbr_vqueue u_vqueue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_ready (push_ready),
    .push_entry (push_entry),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reference and checks
  // ==========================================================================

  logic [33:0] reference [$];

  int errors;
  int cycle;
  int pushes;
  int pops;
  int full_cycles;
  int bank_conflicts;
  int empty_since;
  int worst_fill_latency;
  bit head_due;
  int empty_pushes;
  int popped_at;
  int worst_refill_latency;

  int push_percent;
  int pop_percent;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      reference.delete();
      empty_since = -1;
      popped_at   = -1;
      head_due    = 1'b0;
    end
    else begin
      if ($isunknown({head_valid, push_ready}))
        fail("control output unknown");
      if (push_ready !== (reference.size() < 512))
        fail($sformatf("push_ready %b with %0d entries", push_ready, reference.size()));
      if (head_valid && reference.size() == 0)
        fail("head valid while empty");
      if (head_valid && head_entry !== reference[0])
        fail($sformatf("head %h, expected %h", head_entry, reference[0]));
      if (push_ready == 1'b0)
        full_cycles++;
      if (u_vqueue.read_wanted && u_vqueue.push_accept && u_vqueue.read_bank == u_vqueue.push_bank)
        bank_conflicts++;

      // A push into an empty queue, whose head is free, is at the head in
      // the next cycle
      if (head_due && !head_valid)
        fail($sformatf("entry pushed into an empty queue in cycle %0d is not at the head", empty_since));
      head_due = 1'b0;

      // Latency from a push into an empty queue, and from a pop to the next head
      if (head_valid && empty_since >= 0) begin
        if (cycle - empty_since > worst_fill_latency)
          worst_fill_latency = cycle - empty_since;
        empty_since = -1;
      end
      if (head_valid && popped_at >= 0) begin
        if (cycle - popped_at > worst_refill_latency)
          worst_refill_latency = cycle - popped_at;
        popped_at = -1;
      end

      if (pop) begin
        pops++;
        if (!head_valid)
          fail("pop without head");
        void'(reference.pop_front());
        if (reference.size() != 0)
          popped_at = cycle;
      end
      if (push && push_ready) begin
        pushes++;
        if (reference.size() == 0) begin
          empty_since = cycle;
          head_due    = 1'b1;
          empty_pushes++;
        end
        reference.push_back(push_entry);
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  always @(negedge clk) begin
    push       <= ($urandom_range(99) < push_percent);
    push_entry <= {2'($urandom), 32'($urandom)};
    pop        <= (head_valid === 1'b1) && ($urandom_range(99) < pop_percent);
  end

  task automatic run(input int cycles, input int push_chance, input int pop_chance);
    push_percent = push_chance;
    pop_percent  = pop_chance;
    repeat (cycles) @(posedge clk);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    scan_en              = 1'b0;
    rst                  = 1'b1;
    push_percent         = 0;
    pop_percent          = 0;
    worst_fill_latency   = 0;
    worst_refill_latency = 0;
    repeat (8) @(posedge clk);
    rst = 1'b0;

    // Mixed rates, a fill to the top and a drain
    run(3000, 50, 50);
    run(2000, 90, 10);
    run(1500, 100, 0);
    if (reference.size() != 512)
      fail($sformatf("queue holds %0d entries after the fill", reference.size()));
    run(500, 100, 100);
    run(3000, 0, 100);
    run(3000, 100, 100);
    run(3000, 20, 100);
    run(3000, 100, 13);

    // Reset with entries in flight, then reuse
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    run(3000, 60, 60);
    run(4000, 0, 100);

    $display("pushes %0d, pops %0d, full cycles %0d, push and read on one macro %0d", pushes, pops, full_cycles, bank_conflicts);
    $display("latency: push to head %0d cycles, pop to next head %0d cycles", worst_fill_latency, worst_refill_latency);
    $display("pushes into an empty queue %0d", empty_pushes);
    if (bank_conflicts == 0)
      fail("no push met a read on the same macro");
    if (empty_pushes == 0)
      fail("no push into an empty queue");
    if (reference.size() != 0)
      fail("queue not drained");
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
