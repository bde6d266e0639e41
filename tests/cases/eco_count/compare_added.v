// base: compare_base.v
// A new register is set by 16'hFFFF or 16'h00FF. Both compares are all 0 on the count's patterns, so the new
// one only differs from the base's by its gates and inputs: two NOR4, an AND4 and an OR2 are new.
// count: eco count: 1 flops, 4 gates, 5 cells (0 changed registers;
module compare(clk, rst_n, word, hit, seen);
  input clk;
  input rst_n;
  input [15:0] word;
  output hit;
  output seen;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _9_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _17_;
  sg13g2_and4_1 _0_ (.A(word[0]), .B(word[1]), .C(word[2]), .D(word[3]), .X(_4_));
  sg13g2_and4_1 _1_ (.A(word[4]), .B(word[5]), .C(word[6]), .D(word[7]), .X(_5_));
  sg13g2_and4_1 _2_ (.A(word[8]), .B(word[9]), .C(word[10]), .D(word[11]), .X(_6_));
  sg13g2_and4_1 _3_ (.A(word[12]), .B(word[13]), .C(word[14]), .D(word[15]), .X(_7_));
  sg13g2_and4_1 _8_ (.A(_4_), .B(_5_), .C(_6_), .D(_7_), .X(_9_));
  sg13g2_nor4_1 _10_ (.A(word[8]), .B(word[9]), .C(word[10]), .D(word[11]), .Y(_14_));
  sg13g2_nor4_1 _11_ (.A(word[12]), .B(word[13]), .C(word[14]), .D(word[15]), .Y(_15_));
  sg13g2_and4_1 _12_ (.A(_4_), .B(_5_), .C(_14_), .D(_15_), .X(_16_));
  sg13g2_or2_1 _13_ (.A(_9_), .B(_16_), .X(_17_));
  sg13g2_dfrbpq_1 \hit$_DFF_PN0_ (.CLK(clk), .D(_9_), .Q(hit), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \seen$_DFF_PN0_ (.CLK(clk), .D(_17_), .Q(seen), .RESET_B(rst_n));
endmodule
