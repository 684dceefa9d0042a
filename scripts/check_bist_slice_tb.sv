`timescale 1ns / 1ps

module check_bist_slice_tb;

  localparam real PERIOD      = 1.176;
  localparam int  RUN_TIMEOUT = 20000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bist_run = 1'b0;
  wire        bist_done;
  wire  [3:0] bist_fail;
  wire        init_busy;
  wire        idle;
  bit   [3:0] expected_fail = '0;
  int         problems = 0;

  lltlb_slice dut (
    .clk(clk), .rst_n(rst_n), .slice_id(3'd5), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in('0), .scan_out(),
    .req_valid(1'b0), .req_data(81'd0), .req_credit(), .rsp_valid(), .rsp_data(),
    .rsp_credit(1'b0), .walk_valid(), .walk_data(), .walk_credit(1'b0),
    .fill_valid(1'b0), .fill_data(128'd0), .fill_credit(), .inv_valid(1'b0), .inv_data(70'd0),
    .inv_done(), .idle(idle), .init_busy(init_busy), .parity_error(), .fill_dropped(),
    .inject_valid(1'b0), .inject_kind(2'd0), .bist_run(bist_run), .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  initial forever #(PERIOD / 2.0) clk = ~clk;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  task automatic finish_run(input string reason);
    if (reason != "") begin
      problems++;
      $display("BIST %0t ps: %s", $time, reason);
    end
    if (problems == 0)
      $display("BIST RESULT PASS");
    else
      $display("BIST RESULT FAIL %0d problems", problems);
    $finish;
  endtask

  task automatic wait_level(input string name, input logic value);
    int waited = 0;
    forever begin
      logic now;
      now = name == "init_busy" ? init_busy : name == "idle" ? idle : bist_done;
      if (now === value)
        break;
      cycles(1);
      if (++waited > RUN_TIMEOUT)
        finish_run($sformatf("%s never went to %b", name, value));
    end
  endtask

  initial begin
    int waited;
    void'($value$plusargs("expect_fail=%h", expected_fail));

    cycles(40);
    rst_n = 1'b1;
    wait_level("init_busy", 1'b1);
    wait_level("init_busy", 1'b0);
    wait_level("idle", 1'b1);

    bist_run = 1'b1;
    waited = 0;
    while (bist_done !== 1'b1) begin
      cycles(1);
      if (++waited > RUN_TIMEOUT)
        finish_run("bist_done never rose");
    end
    $display("BIST run by bist_run: %0d cycles, bist_fail %b", waited, bist_fail);
    if (bist_fail !== expected_fail) begin
      problems++;
      $display("BIST bist_fail %b, expected %b", bist_fail, expected_fail);
    end
    bist_run = 1'b0;
    wait_level("bist_done", 1'b0);
    cycles(4);
    finish_run("");
  end

endmodule
