// Hold repair naming probe
module layout_hold_probe (
  input  clk,
  input  d,
  output q
);
  wire launch_qn;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(launch_qn), .QN(q));
endmodule
