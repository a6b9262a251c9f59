// Stand-in netlist for the constraint check's test
module rre (clk, d, q);
  input clk;
  input d;
  output q;
  wire buffered;

  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(buffered));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(buffered), .QN(q));
endmodule
