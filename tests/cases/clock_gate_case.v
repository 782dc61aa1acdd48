module clock_gate_case (clk, scan_en, enable, scan_in, data_in, data_out, scan_out);
  input clk;
  input scan_en;
  input enable;
  input scan_in;
  input data_in;
  output data_out;
  output scan_out;

  wire gated_clk;
  wire first_q;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L first (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(scan_out));
  assign data_out = first_q;
endmodule
