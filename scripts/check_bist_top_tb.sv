`timescale 1ns / 1ps

module check_bist_top_tb;

  localparam real CORE_PERIOD   = 1.176;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real RESET_NS      = 32.0;
  localparam int  STEP_TIMEOUT  = 2000;
  localparam int  RUN_TIMEOUT   = 20000;    // core cycles, a run is about 5,400

  `include "check_top_harness.svh"

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #(FABRIC_PERIOD / 3.0);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  int problems = 0;
  int runs = 0;
  bit [31:0] expected_result = '0;

  task automatic problem(input string text);
    problems++;
    $display("BIST %0t ps: %s", $time, text);
  endtask

  task automatic finish_run(input string reason);
    if (reason != "")
      problem(reason);
    if (problems == 0 && runs == 2)
      $display("BIST RESULT PASS");
    else
      $display("BIST RESULT FAIL %0d problems", problems);
    $finish;
  endtask

  `include "check_ahb_master.svh"

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic wait_ports_ready(input string after);
    int waited = 0;
    while (req_ready !== 8'hff) begin
      core_cycles(1);
      if (++waited > RUN_TIMEOUT)
        finish_run($sformatf("ports not ready after %s, req_ready %b", after, req_ready));
    end
  endtask

  // One run: wait for bist_done to rise, then read the result both ways.
  task automatic finish_bist(input string how);
    bit [31:0] status;
    bit [31:0] result;
    int waited = 0;
    while (bist_done !== 1'b1) begin
      core_cycles(1);
      if (++waited > RUN_TIMEOUT)
        finish_run($sformatf("run by %s: bist_done never rose", how));
    end
    ahb_read(12'h010, result);
    wait_ports_ready({"the run by ", how});
    ahb_read(12'h00C, status);
    $display("BIST run by %s: %0d core cycles, bist_fail %b, BIST_RESULT %08h, STATUS %08h",
             how, waited, bist_fail, result, status);
    if (result !== expected_result)
      problem($sformatf("run by %s: BIST_RESULT %08h, expected %08h", how, result, expected_result));
    if (bist_fail !== (expected_result != 0))
      problem($sformatf("run by %s: bist_fail %b", how, bist_fail));
    // STATUS bits 5 to 2: tag initialization busy, BIST fail, done, busy
    if (status[5:2] !== {1'b0, expected_result != 0, 1'b1, 1'b0})
      problem($sformatf("run by %s: STATUS %08h once the ports take requests again", how, status));
    runs++;
  endtask

  initial begin
    int waited;
    void'($value$plusargs("expect_result=%h", expected_result));

    #(RESET_NS);
    rst_fabric_n = 1'b1;
    #(CORE_PERIOD * 1.3);
    rst_core_n = 1'b1;
    wait_ports_ready("reset");

    // start by the pin
    bist_start = 1'b1;
    core_cycles(4);
    if (bist_done !== 1'b0)
      problem("bist_done high after the start");
    finish_bist("bist_start");
    bist_start = 1'b0;
    core_cycles(8);

    // start by AHB-Lite CTRL; bist_done falls at the start and rises again
    ahb_write(12'h008, 32'h2);
    waited = 0;
    while (bist_done !== 1'b0) begin
      core_cycles(1);
      if (++waited > STEP_TIMEOUT)
        finish_run("run by CTRL: bist_done never fell");
    end
    finish_bist("CTRL");
    finish_run("");
  end

  initial begin
    #(120000.0);
    finish_run("watchdog after 120 us");
  end

endmodule
