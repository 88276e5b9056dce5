// Two flops into one RVT XOR2 and a third flop

module xor_hold (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire qa;
  wire qb;
  wire x;
  wire qy;

  DFFHQNx1_ASAP7_75t_R ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_R rb (.CLK(clk), .D(b), .QN(qb));
  XOR2x1_ASAP7_75t_R ux (.A(qa), .B(qb), .Y(x));
  DFFHQNx1_ASAP7_75t_R ry (.CLK(clk), .D(x), .QN(qy));
  assign y = qy;
endmodule
