// ============================================================================
// cbr_output.sv : registered output handshake, two beat entries
// ============================================================================

module cbr_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_close,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  logic [255:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_valid;
  logic [1:0]   valid_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         read_next;
  logic [1:0]   shown;
  logic [1:0]   shown_next;
  logic         take;
  logic         send;

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  assign out_valid  = shown[0] | shown[1];
  assign send       = out_valid & out_ready;
  assign beat_ready = ~(entry_valid[0] & entry_valid[1]);
  assign take       = beat_valid & beat_ready;

  // ==========================================================================
  // Entry state
  // ==========================================================================
  // out_ready arrives late in the cycle, so it steers only these few flags
  // and never the enables of the wide beat registers.
  always_comb begin
    valid_next = entry_valid;
    if (take)
      valid_next[write_pointer] = 1'b1;
    if (send)
      valid_next[read_pointer] = 1'b0;
    read_next     = read_pointer ^ send;
    shown_next[0] = valid_next[0] & ~read_next & ~port_close;
    shown_next[1] = valid_next[1] & read_next & ~port_close;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      shown         <= 2'b00;
    end else begin
      entry_valid   <= valid_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_next;
      shown         <= shown_next;
    end
  end

  // ==========================================================================
  // Beat registers
  // ==========================================================================
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [255:0] data;
    logic         last;

    always_ff @(posedge clk) begin
      if (take && write_pointer == 1'(e)) begin
        data <= beat_data;
        last <= beat_last;
      end
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // The port shows zero while no beat is held, so it never carries a value
  // that was not written, also before the first beat after a reset.
  assign out_data = ({256{shown[0]}} & entry_data[0]) | ({256{shown[1]}} & entry_data[1]);
  assign out_last = (shown[0] & entry_last[0]) | (shown[1] & entry_last[1]);

endmodule
