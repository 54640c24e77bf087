// ============================================================================
// cbr_queue_ram.sv : vertex queue macro wrapper
// ============================================================================

module cbr_queue_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic macro_enable;
  logic macro_write;

  // Enables off in scan shift
  assign macro_enable = enable & ~scan_en;
  assign macro_write  = write & ~scan_en;

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
