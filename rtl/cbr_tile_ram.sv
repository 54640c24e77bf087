// ============================================================================
// cbr_tile_ram.sv : tile buffer bank, 128 x 64 register file
// ============================================================================

module cbr_tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // Enables are held off during scan shift
  logic read_enable;
  logic write_enable;

  assign read_enable  = rd_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
