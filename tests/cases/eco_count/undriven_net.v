// expect: has no driver
module counter(clk, rst_n, enable, count);
  input clk;
  input rst_n;
  input enable;
  output [1:0] count;
  wire _0_;
  wire _1_;
  wire \bit0 ;
  wire \bit1 ;
  sg13g2_xor2_1 _2_ (.A(enable), .B(\bit0 ), .X(_0_));
  sg13g2_nand2_1 _3_ (.A(enable), .B(\bit0 ), .Y(_1_));
  sg13g2_xnor2_1 _4_ (.A(_1_), .B(_13_), .Y(_5_));
  sg13g2_dfrbpq_1 \bit0$_DFF_PN0_ (.CLK(clk), .D(_0_), .Q(\bit0 ), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \bit1$_DFF_PN0_ (.CLK(clk), .D(_5_), .Q(\bit1 ), .RESET_B(rst_n));
  sg13g2_buf_1 _6_ (.A(\bit0 ), .X(count[0]));
  sg13g2_buf_1 _7_ (.A(\bit1 ), .X(count[1]));
endmodule
