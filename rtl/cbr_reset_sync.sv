// ============================================================================
// cbr_reset_sync.sv : reset synchronizer and distribution stages
// ============================================================================

module cbr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_close,
  output logic rst
);

  logic rst_n_sync;
  logic rst_stage1;
  logic rst_stage2;

  cbr_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // The port handshake registers close straight from the synchronizer, two
  // cycles ahead of the internal reset, so the neighbours see in_ready and
  // out_valid fall at a clock edge and no transfer meets logic in reset.
  assign port_close = ~rst_n_sync;

  // Distribution stages
  always_ff @(posedge clk) begin
    rst_stage1 <= ~rst_n_sync;
    rst_stage2 <= rst_stage1;
  end

  assign rst = rst_stage2;

endmodule
