`timescale 1ns / 1ps

module check_capture_tb;

  localparam real HALF_PERIOD    = 0.625;   // clk_core at 800 MHz
  localparam int  CAPTURE_CYCLES = 8;

  `include "check_capture_cells.svh"

  logic clk_core = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int problems = 0;
  int core_edges = 0;
  int last_shift = -1;
  int edge_offset [$];
  int edge_group [$];
  logic captured [WATCHED];
  logic unloaded [WATCHED];
  bit seen [WATCHED];

  lltlb_top dut (
    .core0_req_valid(1'b0), .core0_req_ready(), .core0_req_data(80'd0),
    .core0_rsp_valid(), .core0_rsp_data(), .core0_rsp_credit(1'b0),
    .core1_req_valid(1'b0), .core1_req_ready(), .core1_req_data(80'd0),
    .core1_rsp_valid(), .core1_rsp_data(), .core1_rsp_credit(1'b0),
    .core2_req_valid(1'b0), .core2_req_ready(), .core2_req_data(80'd0),
    .core2_rsp_valid(), .core2_rsp_data(), .core2_rsp_credit(1'b0),
    .core3_req_valid(1'b0), .core3_req_ready(), .core3_req_data(80'd0),
    .core3_rsp_valid(), .core3_rsp_data(), .core3_rsp_credit(1'b0),
    .core4_req_valid(1'b0), .core4_req_ready(), .core4_req_data(80'd0),
    .core4_rsp_valid(), .core4_rsp_data(), .core4_rsp_credit(1'b0),
    .core5_req_valid(1'b0), .core5_req_ready(), .core5_req_data(80'd0),
    .core5_rsp_valid(), .core5_rsp_data(), .core5_rsp_credit(1'b0),
    .core6_req_valid(1'b0), .core6_req_ready(), .core6_req_data(80'd0),
    .core6_rsp_valid(), .core6_rsp_data(), .core6_rsp_credit(1'b0),
    .core7_req_valid(1'b0), .core7_req_ready(), .core7_req_data(80'd0),
    .core7_rsp_valid(), .core7_rsp_data(), .core7_rsp_credit(1'b0),
    .walk_req_valid(), .walk_req_ready(1'b0), .walk_req_data(),
    .walk_fill_valid(1'b0), .walk_fill_ready(), .walk_fill_data(128'd0),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),
    .clk_core(clk_core), .clk_fabric(1'b0), .rst_core_n(1'b1), .rst_fabric_n(1'b1),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_start(1'b0), .bist_done(), .bist_fail()
  );

  // GROUP EDGES
  // Every rising edge of a group clock from the last load shift on to the
  // first unload shift, by clk_core edge after the last load shift.
  for (genvar group = 0; group < 4; group++)
    always @(posedge group_clock[group])
      if (last_shift >= 0 && core_edges > last_shift && core_edges <= last_shift + 10) begin
        edge_offset.push_back(core_edges - last_shift);
        edge_group.push_back(group);
      end

  task automatic problem(input string text);
    problems++;
    if (problems <= 40)
      $display("CAPTURE %0t ps: %s", $time, text);
  endtask

  task automatic cycle();
    #HALF_PERIOD core_edges++;
    clk_core = 1'b1;
    #HALF_PERIOD clk_core = 1'b0;
  endtask

  task automatic drive_group(input int group, input int shift);
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_group[chain] == group)
        scan_in[chain] = shift < DEPTH ? chain_stream[chain][shift] : 1'b0;
  endtask

  task automatic sample_group(input int group, input int shift);
    for (int index = 0; index < WATCHED; index++)
      if (chain_group[watch_chain[index]] == group && watch_shift[index] == shift) begin
        unloaded[index] = scan_out[watch_chain[index]] ^ watch_invert[index];
        seen[index] = 1'b1;
      end
  endtask

  // Loaded values, read straight from the cells.
  task automatic check_load();
    logic values [WATCHED];
    peek_cells(values);
    for (int index = 0; index < WATCHED; index++)
      if (values[index] !== watch_loaded[index])
        problem($sformatf("%s holds %b after the load, expected %b",
                          watch_name[index], values[index], watch_loaded[index]));
  endtask

  // Captured values, read straight from the cells before the unload and
  // then at scan_out.
  task automatic check_capture();
    for (int index = 0; index < WATCHED; index++) begin
      if (!watch_checked[index])
        continue;
      if (!seen[index])
        problem($sformatf("%s was never unloaded", watch_name[index]));
      else if (unloaded[index] !== watch_expected[index])
        problem($sformatf("%s unloaded as %b, expected %b (captured %b)", watch_name[index],
                          unloaded[index], watch_expected[index], captured[index]));
      else if (captured[index] !== watch_expected[index])
        problem($sformatf("%s captured %b, expected %b", watch_name[index], captured[index],
                          watch_expected[index]));
    end
  endtask

  // Groups 0 to 3 capture on edges 2, 4, 6 and 8, edges 1 and 9 hold the
  // counter, and group 0 shifts again on edge 10.
  task automatic check_edges();
    string seen_edges = "";
    bit    wrong = edge_offset.size() != 5;
    for (int index = 0; index < edge_offset.size(); index++) begin
      seen_edges = {seen_edges, $sformatf(" %0d:%0d", edge_group[index], edge_offset[index])};
      if (index < 5 && (edge_offset[index] != 2 * index + 2 || edge_group[index] != index % 4))
        wrong = 1'b1;
    end
    $display("CAPTURE group:edge after the last load shift%s", seen_edges);
    if (wrong)
      problem("group edges differ from 0:2 1:4 2:6 3:8 0:10");
  endtask

  task automatic finish_run();
    int checked = 0;
    for (int index = 0; index < WATCHED; index++)
      checked += watch_checked[index];
    $display("CAPTURE compared %0d register bits after %0d load and unload shifts", checked, DEPTH);
    if (problems == 0 && checked > 0)
      $display("CAPTURE RESULT PASS");
    else
      $display("CAPTURE RESULT FAIL %0d problems", problems);
    $finish;
  endtask

  initial begin
    // ENTRY
    // The counter is cleared with test_mode low, and test_mode rises while
    // clk_core is held high, so that no group sees an edge before phase 0's
    // first.
    repeat (4)
      cycle();
    #HALF_PERIOD clk_core = 1'b1;
    #1.0 test_mode = 1'b1;
    scan_en = 1'b1;
    for (int group = 0; group < 4; group++)
      drive_group(group, 0);
    #1.0 clk_core = 1'b0;

    // LOAD
    for (int shift = 0; shift < DEPTH; shift++)
      for (int group = 0; group < 4; group++) begin
        cycle();
        drive_group(group, shift + 1);
      end
    check_load();
    last_shift = core_edges;

    // CAPTURE
    // scan_en falls and rises with clk_core held low. The first of the
    // eight cycles holds the counter, then groups 0 to 3 take one edge
    // each, two cycles apart.
    #1.0 scan_en = 1'b0;
    #1.0;
    repeat (CAPTURE_CYCLES)
      cycle();
    #1.0 scan_en = 1'b1;
    #1.0;
    peek_cells(captured);

    // UNLOAD
    // The cycle after scan_en rises holds the counter, and group 0 shifts
    // on the next.
    for (int group = 0; group < 4; group++)
      sample_group(group, 0);
    cycle();
    for (int shift = 1; shift < DEPTH; shift++)
      for (int group = 0; group < 4; group++) begin
        cycle();
        sample_group(group, shift);
      end
    check_edges();
    check_capture();
    finish_run();
  end

endmodule
