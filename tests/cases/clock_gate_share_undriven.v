// ============================================================================
// clock_gate_share_undriven.v    Netlist with a flop on an undriven clock
// ============================================================================
// Fault: u_floating takes its clock from floating_clk, which nothing drives.

module clock_gate_share_undriven (clk, enable, scan_en, d, q);
  input  clk;
  input  enable;
  input  scan_en;
  input  d;
  output q;
  wire   gated_clk;
  wire   floating_clk;
  wire   q_gated;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(1'b0), .QN(q_gated));
  SDFHx1_ASAP7_75t_R u_floating (.CLK(floating_clk), .D(q_gated), .SE(scan_en), .SI(1'b0), .QN(q));
endmodule
