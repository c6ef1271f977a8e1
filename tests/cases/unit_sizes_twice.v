module fpi_case(clk, d, q);
  input clk;
  input d;
  output q;
  wire _1_;
  wire _2_;
  INVx1_ASAP7_75t_R _3_ (
    .A(d),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \u_stage.hold$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  DFFHQNx1_ASAP7_75t_R \u_stage.hold$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  INVx1_ASAP7_75t_R _4_ (
    .A(_2_),
    .Y(q)
  );
endmodule
