// ============================================================================
// cbr_reset_sync.sv : reset synchronizer and distribution stages
// ============================================================================

module cbr_reset_sync (
  input  logic clk,
  input  logic rst_n,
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

  // Distribution stages
  always_ff @(posedge clk) begin
    rst_stage1 <= ~rst_n_sync;
    rst_stage2 <= rst_stage1;
  end

  assign rst = rst_stage2;

endmodule
