// Stand-in hand-off netlist that still holds a tap cell
module rre (clk, in_valid, in_credit);
  input clk;
  input in_valid;
  output in_credit;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(in_valid), .QN(in_credit));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
