`timescale 1ns / 1ps

module check_xprop_tb;

  localparam real CORE_PERIOD   = 1.176;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real RESET_NS      = 32.0;
  localparam int  SETTLE_CORE   = 2;      // synchronizer stages
  localparam int  SETTLE_FABRIC = 2;
  localparam int  READY_TIMEOUT = 3000;   // core cycles
  localparam int  STEP_TIMEOUT  = 2000;
  localparam int  REPORT_LIMIT  = 20;

  `include "check_top_harness.svh"

  // CLOCKS
  // The fabric clock starts a third of a period late, so the two domains
  // never share an edge.
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #(FABRIC_PERIOD / 3.0);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // RESULTS
  int  problems = 0;
  int  core_checked = 0;
  int  fabric_checked = 0;
  bit  core_window = 1'b0;
  bit  fabric_window = 1'b0;

  task automatic problem(input string text);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("XPROP %0t ps: %s", $time, text);
  endtask

  task automatic finish_run(input string reason);
    if (reason != "")
      problem(reason);
    $display("XPROP checked %0d core cycles and %0d fabric cycles", core_checked, fabric_checked);
    if (problems == 0 && core_checked > 0 && fabric_checked > 0)
      $display("XPROP RESULT PASS");
    else
      $display("XPROP RESULT FAIL %0d problems", problems);
    $finish;
  endtask

  // CORE OUTPUTS
  // Sampled at the falling edge, half a cycle after the outputs change.
  always @(negedge clk_core) begin
    if (core_window) begin
      core_checked++;
      for (int c = 0; c < 8; c++) begin
        if ($isunknown(req_ready[c]))
          problem($sformatf("core%0d_req_ready is %b", c, req_ready[c]));
        if ($isunknown(rsp_valid[c]))
          problem($sformatf("core%0d_rsp_valid is %b", c, rsp_valid[c]));
        else if (!rsp_valid[c] && rsp_data[c] !== 64'd0)
          problem($sformatf("core%0d_rsp_data is %h with valid low", c, rsp_data[c]));
        else if (rsp_valid[c] && $isunknown(rsp_data[c]))
          problem($sformatf("core%0d_rsp_data is %h with valid high", c, rsp_data[c]));
      end
      if ($isunknown(walk_req_valid))
        problem($sformatf("walk_req_valid is %b", walk_req_valid));
      else if (!walk_req_valid && walk_req_data !== 80'd0)
        problem($sformatf("walk_req_data is %h with valid low", walk_req_data));
      else if (walk_req_valid && $isunknown(walk_req_data))
        problem($sformatf("walk_req_data is %h with valid high", walk_req_data));
      if ($isunknown(walk_fill_ready))
        problem($sformatf("walk_fill_ready is %b", walk_fill_ready));
      if ($isunknown(bist_done))
        problem($sformatf("bist_done is %b", bist_done));
      if ($isunknown(bist_fail))
        problem($sformatf("bist_fail is %b", bist_fail));
    end
  end

  // FABRIC OUTPUTS
  bit data_phase = 1'b0;
  bit data_phase_read = 1'b0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      data_phase = 1'b0;
      data_phase_read = 1'b0;
    end else if (ahb_hreadyout === 1'b1) begin
      data_phase = ahb_hsel && ahb_htrans[1];
      data_phase_read = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_window) begin
      fabric_checked++;
      if ($isunknown(ahb_hreadyout))
        problem($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        problem($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!data_phase_read && ahb_hrdata !== 32'd0)
        problem($sformatf("ahb_hrdata is %h outside the data phase of a read", ahb_hrdata));
      if (data_phase_read && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata))
        problem($sformatf("ahb_hrdata is %h at the end of a read", ahb_hrdata));
    end
  end

  // CORE SIDE TRAFFIC
  // Inputs change a quarter period after the rising edge.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic send_request(input int core, input bit [79:0] word);
    int waited = 0;
    req_data[core] = word;
    req_valid[core] = 1'b1;
    forever begin
      @(posedge clk_core);
      if (req_ready[core] === 1'b1)
        break;
      if (++waited > STEP_TIMEOUT)
        finish_run($sformatf("core%0d request not taken", core));
    end
    #(CORE_PERIOD / 4.0);
    req_valid[core] = 1'b0;
    req_data[core] = '0;
  endtask

  // Credits go out one pulse every other cycle, and every response
  // returns its credit that way.
  int credits_owed [8];
  int responses [8];
  logic [63:0] last_response [8];

  initial for (int c = 0; c < 8; c++) begin
    credits_owed[c] = 0;
    responses[c] = 0;
  end

  task automatic give_credits(input int count);
    for (int c = 0; c < 8; c++)
      credits_owed[c] += count;
  endtask

  always @(posedge clk_core) begin
    for (int c = 0; c < 8; c++) begin
      if (rsp_valid[c] === 1'b1) begin
        responses[c]++;
        last_response[c] = rsp_data[c];
        credits_owed[c]++;
      end
    end
  end

  initial forever begin
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    for (int c = 0; c < 8; c++) begin
      if (!rsp_credit[c] && credits_owed[c] > 0) begin
        rsp_credit[c] = 1'b1;
        credits_owed[c]--;
      end else begin
        rsp_credit[c] = 1'b0;
      end
    end
  end

  task automatic wait_responses(input int target);
    int waited = 0;
    forever begin
      bit all_in = 1'b1;
      for (int c = 0; c < 8; c++)
        if (responses[c] < target)
          all_in = 1'b0;
      if (all_in)
        break;
      core_cycles(1);
      if (++waited > STEP_TIMEOUT)
        finish_run($sformatf("responses missing, core0 has %0d of %0d", responses[0], target));
    end
  endtask

  function automatic bit [79:0] request_word(input int core, input bit [1:0] opcode, input int id);
    bit [35:0] vpn;
    vpn = {28'h0000123, 5'(core), 3'(core)};
    return {16'h0005, 16'h0011, vpn, 8'(id), 2'd0, opcode};
  endfunction

  // WALKER
  // Answers each walk with a readable, writable mapping after a few cycles.
  bit [79:0] walks [$];

  always @(posedge clk_core) begin
    if (walk_req_valid === 1'b1 && walk_req_ready)
      walks.push_back(walk_req_data);
  end

  initial begin
    bit [79:0] walk;
    forever begin
      @(posedge clk_core);
      if (walks.size() != 0) begin
        walk = walks.pop_front();
        core_cycles(4);
        walk_fill_data = {27'd0, walk[43:8], 1'b0, 14'b00_0000_0000_0011, 40'(walk[43:8]) + 40'h100,
                          2'd0, walk[7:3], walk[2:0]};
        walk_fill_valid = 1'b1;
        forever begin
          @(posedge clk_core);
          if (walk_fill_ready === 1'b1)
            break;
        end
        #(CORE_PERIOD / 4.0);
        walk_fill_valid = 1'b0;
        walk_fill_data = '0;
      end
    end
  end

  `include "check_ahb_master.svh"

  // SEQUENCE
  initial begin
    bit [31:0] value;
    int waited;

    // Both resets at the minimum length with both clocks running, then
    // released apart so that neither release lines up with the other.
    #(RESET_NS);
    rst_fabric_n = 1'b1;
    #(CORE_PERIOD * 1.3);
    rst_core_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CORE) @(posedge clk_core);
        core_window = 1'b1;
      end
      begin
        repeat (SETTLE_FABRIC) @(posedge clk_fabric);
        fabric_window = 1'b1;
      end
    join

    // tag initialization
    waited = 0;
    while (req_ready !== 8'hff) begin
      core_cycles(1);
      if (++waited > READY_TIMEOUT)
        finish_run($sformatf("ports not ready %0d cycles after reset, req_ready %b", waited, req_ready));
    end
    $display("XPROP ports ready %0d core cycles after the settling", waited);

    ahb_read(12'h000, value);
    if (value !== 32'h4C4C5442)
      problem($sformatf("ID reads %h", value));
    ahb_read(12'h00C, value);

    // misses, then hits to the same pages
    give_credits(4);
    for (int c = 0; c < 8; c++) begin
      automatic int core = c;
      fork
        send_request(core, request_word(core, 2'd0, 1));
      join_none
    end
    wait fork;
    wait_responses(1);
    for (int c = 0; c < 8; c++) begin
      automatic int core = c;
      fork
        send_request(core, request_word(core, 2'd0, 2));
      join_none
    end
    wait fork;
    wait_responses(2);
    for (int c = 0; c < 8; c++)
      if (last_response[c][9:8] !== 2'd0)
        problem($sformatf("core%0d lookup got status %0d", c, last_response[c][9:8]));

    // invalidation by VA, then invalidate-all from AHB-Lite
    send_request(0, request_word(0, 2'd1, 3));
    waited = 0;
    while (responses[0] < 3) begin
      core_cycles(1);
      if (++waited > STEP_TIMEOUT)
        finish_run("invalidation never completed");
    end
    ahb_write(12'h008, 32'h1);
    waited = 0;
    do begin
      ahb_read(12'h00C, value);
      if (++waited > 200)
        finish_run("invalidate-all never completed");
    end while (!value[1]);
    ahb_read(12'h014, value);
    ahb_read(12'h018, value);

    core_cycles(100);
    finish_run("");
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    finish_run("watchdog after 200 us");
  end

endmodule
