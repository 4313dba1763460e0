// Two registers in a row, as synthesized.
module pair (input clk, input scan_en, input data, output out);
  wire first_n, first, second_n;
  DFFHQNx1_ASAP7_75t_L \first$_DFF_P_ (.CLK(clk), .D(data), .QN(first_n));
  INVx1_ASAP7_75t_R u_first (.A(first_n), .Y(first));
  DFFHQNx1_ASAP7_75t_L \second$_DFF_P_ (.CLK(clk), .D(first), .QN(second_n));
  INVx1_ASAP7_75t_R u_out (.A(second_n), .Y(out));
endmodule
