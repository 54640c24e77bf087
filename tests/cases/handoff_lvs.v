// ============================================================================
// handoff_lvs.v : hand-off case netlist with every cell
// ============================================================================

module cbr (clk, a, y, VDD, VSS);
  input clk;
  input a;
  output y;
  inout VDD;
  inout VSS;
  wire n1;

  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(n1), .VDD(VDD), .VSS(VSS));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y), .VDD(VDD), .VSS(VSS));
  TAPCELL_ASAP7_75t_L TAP_0 (.VDD(VDD), .VSS(VSS));
  FILLER_ASAP7_75t_L FILLER_0_0 (.VDD(VDD), .VSS(VSS));
endmodule
