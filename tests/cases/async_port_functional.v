// A reset pin that reaches a register outside its synchronizer, for the
// asynchronous input proof of scripts/check_scan_ports.tcl, which must fail
// on it. The scan port part of the proof passes.
module async_port_functional (clk, rst_core_n, scan_en, data_in, scan_in, scan_out);
  input clk, rst_core_n, scan_en, data_in;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire rst_buf, stage1_qn, data_qn, inv_qn;

  BUFx2_ASAP7_75t_R input_buf (.A(rst_core_n), .Y(rst_buf));
  // u_reset_sync/stage1 is a synchronizer stage; data_q is not.
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync/stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_buf), .SETN(1'b1), .QN(stage1_qn));
  DFFASRHQNx1_ASAP7_75t_R data_q (.CLK(clk), .D(data_in), .RESETN(rst_buf), .SETN(1'b1), .QN(data_qn));
  SDFHx1_ASAP7_75t_R chain (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(inv_qn));
  BUFx2_ASAP7_75t_R out0 (.A(inv_qn), .Y(scan_out[0]));
endmodule
