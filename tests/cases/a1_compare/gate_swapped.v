// As gate.v, with the second register fed from the first one's QN instead of its inverse.
module pair (input clk, input scan_en, input data, output out);
  wire first_n, first, second_n;
  SDFHx1_ASAP7_75t_L \first$_DFF_P_ (.CLK(clk), .D(data), .SE(scan_en), .SI(second_n), .QN(first_n));
  INVx1_ASAP7_75t_R u_first (.A(first_n), .Y(first));
  SDFHx1_ASAP7_75t_L \second$_SDFF_PP0_ (.CLK(clk), .D(first_n), .SE(scan_en), .SI(data), .QN(second_n));
  INVx1_ASAP7_75t_R u_out (.A(second_n), .Y(out));
endmodule
