// A 16-bit compare with a registered hit, its output all 0 on the count's patterns
module compare(clk, rst_n, word, hit);
  input clk;
  input rst_n;
  input [15:0] word;
  output hit;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _9_;
  sg13g2_and4_1 _0_ (.A(word[0]), .B(word[1]), .C(word[2]), .D(word[3]), .X(_4_));
  sg13g2_and4_1 _1_ (.A(word[4]), .B(word[5]), .C(word[6]), .D(word[7]), .X(_5_));
  sg13g2_and4_1 _2_ (.A(word[8]), .B(word[9]), .C(word[10]), .D(word[11]), .X(_6_));
  sg13g2_and4_1 _3_ (.A(word[12]), .B(word[13]), .C(word[14]), .D(word[15]), .X(_7_));
  sg13g2_and4_1 _8_ (.A(_4_), .B(_5_), .C(_6_), .D(_7_), .X(_9_));
  sg13g2_dfrbpq_1 \hit$_DFF_PN0_ (.CLK(clk), .D(_9_), .Q(hit), .RESET_B(rst_n));
endmodule
