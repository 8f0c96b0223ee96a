// Two paths of different length from one flop into another, and a gate that no path reaches.
module early_late (clk, rst_n, d, q, idle_out);
  input clk;
  input rst_n;
  input d;
  output q;
  output idle_out;

  wire start;
  wire delayed_1;
  wire delayed_2;
  wire merged;
  wire floating;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(start));
  sg13g2_dlygate4sd3_1 delay_1 (.A(start), .X(delayed_1));
  sg13g2_dlygate4sd3_1 delay_2 (.A(delayed_1), .X(delayed_2));
  sg13g2_and2_1 merge (.A(start), .B(delayed_2), .X(merged));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(rst_n), .D(merged), .Q(q));
  sg13g2_inv_1 idle (.A(floating), .Y(idle_out));
endmodule
