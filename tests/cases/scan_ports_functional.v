module scan_ports_functional (clk, scan_en, data_in, scan_in, scan_out, data_out);
  input clk, scan_en, data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire first_q, second_q, mixed;

  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  AND2x2_ASAP7_75t_R gate (.A(scan_in[1]), .B(data_in), .Y(mixed));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(mixed), .SE(scan_en), .SI(first_q), .QN(second_q));
  BUFx2_ASAP7_75t_R out0 (.A(first_q), .Y(scan_out[0]));
  OR2x2_ASAP7_75t_R out1 (.A(second_q), .B(data_in), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R out2 (.A(second_q), .Y(data_out));
endmodule
