// ============================================================================
// handoff_timing.v : hand-off case netlist without taps and fillers
// ============================================================================

module cbr (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule
