// ============================================================================
// cbr_vqueue.sv : vertex queue, two macros with prefetched head
// ============================================================================

module cbr_vqueue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  output logic        push_ready,
  input  logic [33:0] push_entry,

  output logic        head_valid,
  output logic [33:0] head_entry,
  input  logic        pop
);

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  count;
  logic [9:0]  count_next;
  logic        full;

  logic        push_accept;
  logic        push_bypass;
  logic        push_store;
  logic        push_bank;
  logic        read_wanted;
  logic        read_bank;
  logic        read_start;

  logic        read_issued;
  logic        read_issued_bank;
  logic        read_return;
  logic        read_return_bank;

  assign push_ready  = ~full;
  assign push_accept = push & ~full;
  assign push_bank   = write_pointer[0];

  // An entry pushed into an empty queue goes straight to a free head
  // register, three cycles ahead of the macro path. The first vertex of a
  // tile whose vertices all lie in its last rows then reaches the engine in
  // time for the tile interval.
  assign push_bypass = push_accept & (write_pointer == read_pointer) & ~read_issued & ~read_return & (~head_valid | pop);
  assign push_store  = push_accept & ~push_bypass;

  // Next head read, one outstanding
  assign read_wanted = (write_pointer != read_pointer) & (~head_valid | pop) & ~read_issued & ~read_return;
  assign read_bank   = read_pointer[0];

  // A push takes the macro and the read retries in the next cycle
  assign read_start  = read_wanted & ~(push_store & (push_bank == read_bank));

  assign count_next  = count + {9'd0, push_accept} - {9'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
    end
    else begin
      if (push_store)
        write_pointer <= write_pointer + 10'd1;
      if (read_start)
        read_pointer <= read_pointer + 10'd1;
      count <= count_next;
      full  <= (count_next == 10'd512);
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  logic [1:0]  mem_enable;
  logic [1:0]  mem_write;
  logic [7:0]  mem_addr [2];
  logic [33:0] mem_wdata;
  logic [33:0] mem_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= '0;
      mem_write  <= '0;
    end
    else begin
      for (int m = 0; m < 2; m++) begin
        mem_enable[m] <= (push_store & (push_bank == m[0])) | (read_start & (read_bank == m[0]));
        mem_write[m]  <= push_store & (push_bank == m[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (push_store & (push_bank == m[0]))
        mem_addr[m] <= write_pointer[8:1];
      else
        mem_addr[m] <= read_pointer[8:1];
    end
    mem_wdata <= push_entry;
  end

  // Even entries in bank 0, odd entries in bank 1
  generate
    for (genvar m = 0; m < 2; m++) begin : g_bank
      cbr_queue_ram u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (mem_enable[m]),
        .write   (mem_write[m]),
        .addr    (mem_addr[m]),
        .wdata   (mem_wdata),
        .rdata   (mem_rdata[m])
      );
    end
  endgenerate

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_return <= 1'b0;
      head_valid  <= 1'b0;
    end
    else begin
      read_issued <= read_start;
      read_return <= read_issued;
      if (read_return | push_bypass)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= read_bank;
    read_return_bank <= read_issued_bank;
  end

  logic head_clk;

  cbr_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (read_return | push_bypass),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  // Macro output through one 2:1 mux, or the bypassed entry
  always_ff @(posedge head_clk) begin
    if (push_bypass)
      head_entry <= push_entry;
    else
      head_entry <= read_return_bank ? mem_rdata[1] : mem_rdata[0];
  end

endmodule
