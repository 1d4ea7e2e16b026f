// Three-cell shift case: a clock gate, the scan flop behind it and the next flop on its chain.
module shift_gate (clk, enable, scan_en, scan_in, data, scan_out);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input data;
  output scan_out;
  wire gated_clk;
  wire gated_q;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(gated_q));
  SDFHx1_ASAP7_75t_R u_next (.CLK(clk), .D(data), .SE(scan_en), .SI(gated_q), .QN(scan_out));
endmodule
