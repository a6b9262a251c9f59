module rre(clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire _1_;
  wire _2_;
  DFFHQNx1_ASAP7_75t_L \u_ingress.valid_q$_DFF_P_  (
    .CLK(clk),
    .D(in_valid),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_L _3_ (
    .A(_1_),
    .Y(_2_)
  );
  NAND2xp5_ASAP7_75t_L _4_ (
    .A(_2_),
    .B(_1_),
    .Y(out_valid)
  );
  TIELOx1_ASAP7_75t_L _5_ (
    .L()
  );
  fakeram_256x128 \u_meta.u_macro  (
    .clk(clk)
  );
endmodule
