// RESET SKEW IN THE REGISTER CROSSING
//
// Both synchronized resets are asserted asynchronously, so a flop that takes
// one as data sees an assertion at one edge or at the next, as its own path
// decides. Two copies of the register block (lltlb_ctrl) run in lockstep on
// the same inputs. Copy E sees the reset fall 0.2 ns before edge n and copy L
// 1 ps after it. 1 ps later, L takes from E the value of every flop in the
// trial's early set, so that L holds the state that the skew
// leaves when the reset reaches those flops before edge n and every other
// flop after it. L then runs on, and is judged from its bus and from its core
// half's accesses:
//
// - only the transfer in flight reaches the core side, at most once, with
//   its own write flag, index and write data;
// - its data phase ends either OKAY after the core side has performed it (a
//   read with the value that the core side read), or in the two-cycle ERROR
//   (HREADYOUT low with HRESP high, then both high); it never ends OKAY
//   otherwise and never hangs.
//
// Fabric trials cut the fabric reset and take the early set from the
// slave's flops; core trials cut the core reset and take it from the core
// half's. The sets are every subset of the groups listed in take_fabric and
// take_core; a flop that is not listed stays with L. Each trial resets both
// domains, runs one earlier transfer to a core-side register, then the
// transfer in flight, and cuts the reset at one edge from that transfer's
// address phase to past the end of its data phase, so that every cycle of
// its launch and handshake is met. Both copies are compared flop by flop,
// on the listed flops and every output, just before the transfer in flight:
// a difference there is a bench error.
//
// Plusargs: +kind=fabric|core|both, +subsets=N (0: every subset; else N
// drawn from the seed, always with the empty and full sets and the set of
// state and held bundle), +seed=S, +shown=N (errors printed, 20), +verbose.
`timescale 1ns/1ps

module lltlb_ctrl_skew_tb;

  localparam real FABRIC_HALF_NS = 1.0;     // clk_fabric, 500 MHz
  localparam real CORE_HALF_NS   = 0.588;   // clk_core, 850 MHz
  localparam real RESET_NS       = 32.0;    // the specification's minimum reset length
  localparam int  FABRIC_GROUPS  = 9;
  localparam int  CORE_GROUPS    = 6;
  localparam int  FABRIC_CUTS    = 12;      // fabric edges from the address phase
  localparam int  CORE_CUTS      = 20;      // core edges from the address phase
  localparam int  END_LIMIT      = 80;      // fabric edges a data phase may take in a trial

  localparam bit [11:0] REG_CTRL          = 12'h008;
  localparam bit [11:0] REG_STATUS        = 12'h00C;
  localparam bit [11:0] REG_PARITY_ERRORS = 12'h014;
  localparam bit [11:0] REG_STRAY_FILLS   = 12'h018;
  localparam bit [11:0] REG_ERR_INJECT    = 12'h01C;

  // CLOCKS
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  initial begin
    #(0.3);
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  // BUS AND RESETS
  logic        fabric_rst_e_n = 1'b0;
  logic        fabric_rst_l_n = 1'b0;
  logic        core_rst_e_n = 1'b0;
  logic        core_rst_l_n = 1'b0;
  logic        hsel = 1'b0;
  logic [1:0]  htrans = 2'b00;
  logic [11:0] haddr = 12'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire         hready;

  wire         hreadyout_e, hresp_e, hreadyout_l, hresp_l;
  wire [31:0]  hrdata_e, hrdata_l;
  wire         inv_all_valid_e, inv_all_valid_l, hold_ports_e, hold_ports_l;
  wire [7:0]   inject_valid_e, inject_valid_l;
  wire [1:0]   inject_kind_e, inject_kind_l;
  wire         bist_run_e, bist_run_l, bist_done_e, bist_done_l, bist_fail_e, bist_fail_l;

  // The block is the only slave, and L is the copy that the master follows.
  assign hready = hreadyout_l;

  lltlb_ctrl u_e (
      .fabric_clk (fabric_clk), .fabric_rst_n (fabric_rst_e_n), .core_clk (core_clk), .core_rst_n (core_rst_e_n),
      .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_hwrite (hwrite), .ahb_hsize (hsize), .ahb_htrans (htrans),
      .ahb_hwdata (hwdata), .ahb_hready (hready), .ahb_hreadyout (hreadyout_e), .ahb_hresp (hresp_e),
      .ahb_hrdata (hrdata_e), .inv_all_valid (inv_all_valid_e), .inv_all_ready (1'b1), .inv_all_done (1'b0),
      .hold_ports (hold_ports_e), .top_idle (1'b1), .slice_idle (8'hFF), .slice_init_busy (8'h00),
      .slice_parity_error (8'h00), .slice_fill_dropped (8'h00), .slice_inject_valid (inject_valid_e),
      .slice_inject_kind (inject_kind_e), .slice_bist_run (bist_run_e), .slice_bist_done (8'h00),
      .slice_bist_fail (32'd0), .bist_start (1'b0), .bist_done (bist_done_e), .bist_fail (bist_fail_e));

  lltlb_ctrl u_l (
      .fabric_clk (fabric_clk), .fabric_rst_n (fabric_rst_l_n), .core_clk (core_clk), .core_rst_n (core_rst_l_n),
      .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_hwrite (hwrite), .ahb_hsize (hsize), .ahb_htrans (htrans),
      .ahb_hwdata (hwdata), .ahb_hready (hready), .ahb_hreadyout (hreadyout_l), .ahb_hresp (hresp_l),
      .ahb_hrdata (hrdata_l), .inv_all_valid (inv_all_valid_l), .inv_all_ready (1'b1), .inv_all_done (1'b0),
      .hold_ports (hold_ports_l), .top_idle (1'b1), .slice_idle (8'hFF), .slice_init_busy (8'h00),
      .slice_parity_error (8'h00), .slice_fill_dropped (8'h00), .slice_inject_valid (inject_valid_l),
      .slice_inject_kind (inject_kind_l), .slice_bist_run (bist_run_l), .slice_bist_done (8'h00),
      .slice_bist_fail (32'd0), .bist_start (1'b0), .bist_done (bist_done_l), .bist_fail (bist_fail_l));

  // THE EARLY SETS
  // Every flop of the slave except its two synchronizers, in groups.
  task automatic take_fabric(int unsigned early);
    if (early[0]) u_l.u_fabric.state = u_e.u_fabric.state;
    if (early[1]) u_l.u_fabric.request = u_e.u_fabric.request;
    if (early[2]) u_l.u_fabric.ahb_hrdata = u_e.u_fabric.ahb_hrdata;
    if (early[3]) begin
      u_l.u_fabric.pending_write = u_e.u_fabric.pending_write;
      u_l.u_fabric.pending_index = u_e.u_fabric.pending_index;
    end
    if (early[4]) u_l.u_fabric.held_write = u_e.u_fabric.held_write;
    if (early[5]) u_l.u_fabric.held_index = u_e.u_fabric.held_index;
    if (early[6]) u_l.u_fabric.held_wdata = u_e.u_fabric.held_wdata;
    if (early[7]) u_l.u_fabric.ready_q = u_e.u_fabric.ready_q;
    if (early[8]) u_l.u_fabric.resp_q = u_e.u_fabric.resp_q;
  endtask

  // Every flop of the core half except its synchronizer and its read data,
  // which has neither a reset nor a reset term.
  task automatic take_core(int unsigned early);
    if (early[0]) u_l.u_receive.armed = u_e.u_receive.armed;
    if (early[1]) u_l.u_receive.access = u_e.u_receive.access;
    if (early[2]) u_l.u_receive.acknowledge = u_e.u_receive.acknowledge;
    if (early[3]) u_l.u_receive.access_write = u_e.u_receive.access_write;
    if (early[4]) u_l.u_receive.access_index = u_e.u_receive.access_index;
    if (early[5]) u_l.u_receive.access_wdata = u_e.u_receive.access_wdata;
  endtask

  function automatic bit copies_differ();
    return {u_l.u_fabric.state, u_l.u_fabric.request, u_l.u_fabric.ahb_hrdata, u_l.u_fabric.pending_write,
            u_l.u_fabric.pending_index, u_l.u_fabric.held_write, u_l.u_fabric.held_index,
            u_l.u_fabric.held_wdata, u_l.u_fabric.ready_q, u_l.u_fabric.resp_q, u_l.u_receive.armed,
            u_l.u_receive.access, u_l.u_receive.acknowledge, u_l.u_receive.access_write,
            u_l.u_receive.access_index, u_l.u_receive.access_wdata, u_l.u_receive.read_data,
            u_l.u_receive.read_value, hreadyout_l, hresp_l, hrdata_l, inv_all_valid_l, hold_ports_l,
            inject_valid_l, inject_kind_l, bist_run_l, bist_done_l, bist_fail_l}
       !== {u_e.u_fabric.state, u_e.u_fabric.request, u_e.u_fabric.ahb_hrdata, u_e.u_fabric.pending_write,
            u_e.u_fabric.pending_index, u_e.u_fabric.held_write, u_e.u_fabric.held_index,
            u_e.u_fabric.held_wdata, u_e.u_fabric.ready_q, u_e.u_fabric.resp_q, u_e.u_receive.armed,
            u_e.u_receive.access, u_e.u_receive.acknowledge, u_e.u_receive.access_write,
            u_e.u_receive.access_index, u_e.u_receive.access_wdata, u_e.u_receive.read_data,
            u_e.u_receive.read_value, hreadyout_e, hresp_e, hrdata_e, inv_all_valid_e, hold_ports_e,
            inject_valid_e, inject_kind_e, bist_run_e, bist_done_e, bist_fail_e};
  endfunction

  // REPORTING
  int    failures = 0;
  int    shown = 20;
  bit    verbose = 1'b0;
  string trial_name = "";

  task automatic fail(string what);
    failures++;
    if (failures <= shown)
      $display("SKEW ERROR at %0.3f ns, %s: %s", $realtime, trial_name, what);
  endtask

  // CORE-SIDE ACCESSES OF L
  // The core half loads its read data from read_value at the edge that sees
  // access high, so the value read is sampled here at that edge.
  bit        watching = 1'b0;        // the transfer in flight has been started
  bit        want_write;
  bit [2:0]  want_index;
  bit [4:0]  want_wdata;
  int        accesses;
  bit [31:0] value_read;

  always @(posedge core_clk) begin
    if (watching && u_l.u_receive.access) begin
      accesses++;
      value_read = u_l.u_receive.read_value;
      if (u_l.u_receive.access_write !== want_write || u_l.u_receive.access_index !== want_index
          || (want_write && u_l.u_receive.access_wdata !== want_wdata))
        fail($sformatf("core side performed write %b index %0d data %02h, not the transfer in flight (write %b index %0d data %02h)",
                       u_l.u_receive.access_write, u_l.u_receive.access_index, u_l.u_receive.access_wdata,
                       want_write, want_index, want_wdata));
      else if (accesses > 1)
        fail("core side performed the transfer in flight twice");
    end
  end

  // BUS MONITOR OF L
  longint fabric_edge = 0;
  bit     in_data_phase = 1'b0;
  bit     error_first_seen = 1'b0;
  bit     phase_ended = 1'b0;
  bit     phase_error = 1'b0;
  bit     phase_write = 1'b0;
  longint phase_taken = 0;
  bit [31:0] phase_data;

  always @(posedge fabric_clk) begin
    fabric_edge++;
    if (in_data_phase) begin
      if (hreadyout_l === 1'b1) begin
        in_data_phase = 1'b0;
        phase_ended = 1'b1;
        phase_error = hresp_l;
        phase_data = hrdata_l;
        if (hresp_l !== 1'b0 && hresp_l !== 1'b1)
          fail("unknown HRESP at the end of a data phase");
        else if (hresp_l && !error_first_seen)
          fail("ERROR response without its first cycle");
        else if (!hresp_l && error_first_seen)
          fail("ERROR response started and ended OKAY");
      end else if (hreadyout_l === 1'b0) begin
        if (error_first_seen)
          fail("ERROR response not finished in its second cycle");
        error_first_seen = hresp_l === 1'b1;
        if (fabric_edge - phase_taken > END_LIMIT)
          fail("data phase still waiting");
      end else
        fail("unknown HREADYOUT in a data phase");
    end
    if (hsel && htrans[1] && hready === 1'b1) begin
      in_data_phase = 1'b1;
      error_first_seen = 1'b0;
      phase_ended = 1'b0;
      phase_write = hwrite;
      phase_taken = fabric_edge;
    end
  end

  // AHB-LITE MASTER
  // One single NONSEQ transfer, driven at falling edges; returns the edge at
  // which its address phase was taken.
  task automatic start_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output longint taken);
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'd2;
    do
      @(posedge fabric_clk);
    while (hready !== 1'b1);
    taken = fabric_edge;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'd0;
  endtask

  task automatic finish_transfer(output bit error, output bit [31:0] data);
    while (!phase_ended) begin
      @(negedge fabric_clk);
      if (fabric_edge - phase_taken > END_LIMIT + 4) begin
        fail("no end of the data phase");
        break;
      end
    end
    error = phase_error;
    data = phase_data;
    @(negedge fabric_clk);
    hwdata = 32'd0;
  endtask

  // RESETS
  task automatic reset_both();
    @(negedge fabric_clk);
    fabric_rst_e_n = 1'b0;
    fabric_rst_l_n = 1'b0;
    core_rst_e_n = 1'b0;
    core_rst_l_n = 1'b0;
    #(RESET_NS);
    release_resets(1'b1, 1'b1);
  endtask

  // Synchronized resets rise just after an edge of their own clock.
  task automatic release_resets(bit fabric, bit core);
    fork
      if (fabric) begin
        @(posedge fabric_clk);
        #(0.05);
        fabric_rst_e_n = 1'b1;
        fabric_rst_l_n = 1'b1;
      end
      if (core) begin
        @(posedge core_clk);
        #(0.05);
        core_rst_e_n = 1'b1;
        core_rst_l_n = 1'b1;
      end
    join
  endtask

  // Cut one reset at its clock's edge `at` (counted on that clock from the
  // call), E before the edge and L after it, and take the early set.
  task automatic cut(bit core, int at, int unsigned early);
    repeat (at) begin
      if (core)
        @(posedge core_clk);
      else
        @(posedge fabric_clk);
    end
    if (core)
      @(negedge core_clk);
    else
      @(negedge fabric_clk);
    #((core ? CORE_HALF_NS : FABRIC_HALF_NS) - 0.2);
    if (core)
      core_rst_e_n = 1'b0;
    else
      fabric_rst_e_n = 1'b0;
    // L falls 1 ps after the edge and takes the early set 1 ps later. The
    // other clock's edges lie a multiple of 4 ps from this clock's, so none
    // can sample L between the edge and the taking.
    #(0.2);
    #(0.001);
    if (core)
      core_rst_l_n = 1'b0;
    else
      fabric_rst_l_n = 1'b0;
    #(0.001);
    if (core)
      take_core(early);
    else
      take_fabric(early);
    #(RESET_NS);
    release_resets(!core, core);
  endtask

  // TRIALS
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
  } transfer_t;

  transfer_t earlier [3];
  transfer_t in_flight [3];

  initial begin
    earlier[0] = '{1'b1, REG_ERR_INJECT, 32'h0000_0071};
    in_flight[0] = '{1'b0, REG_STATUS, 32'd0};
    earlier[1] = '{1'b0, REG_STRAY_FILLS, 32'd0};
    in_flight[1] = '{1'b1, REG_PARITY_ERRORS, 32'h0000_0013};
    earlier[2] = '{1'b1, REG_ERR_INJECT, 32'h0000_0062};
    in_flight[2] = '{1'b1, REG_STATUS, 32'h0000_0002};
  end

  int trials = 0;
  int okay_ends = 0;
  int error_ends = 0;
  int replays_checked = 0;

  task automatic trial(bit core, int pair, int at, int unsigned early);
    bit        error;
    bit [31:0] data;
    longint    taken;
    transfer_t a;
    transfer_t b;
    a = earlier[pair];
    b = in_flight[pair];
    trial_name = $sformatf("%s reset, pair %0d, edge %0d, early set %03h", core ? "core" : "fabric", pair, at, early);
    reset_both();
    repeat (12)
      @(negedge fabric_clk);
    start_transfer(a.write, a.addr, a.wdata, taken);
    finish_transfer(error, data);
    if (error)
      fail("the earlier transfer answered ERROR");
    repeat (4)
      @(negedge fabric_clk);
    if (copies_differ())
      fail("bench error: the two copies differ before the transfer in flight");
    want_write = b.write;
    want_index = b.addr[4:2];
    want_wdata = {b.wdata[6:4], b.wdata[1:0]};
    accesses = 0;
    watching = 1'b1;
    fork
      start_transfer(b.write, b.addr, b.wdata, taken);
      cut(core, at, early);
    join_any
    finish_transfer(error, data);
    wait fork;
    repeat (16)
      @(negedge fabric_clk);
    watching = 1'b0;
    if (error)
      error_ends++;
    else begin
      okay_ends++;
      if (accesses != 1)
        fail("data phase ended OKAY but the core side did not perform it");
      else if (!b.write && data !== value_read)
        fail($sformatf("read ended OKAY with %08h, the core side read %08h", data, value_read));
    end
    trials++;
    if (verbose)
      $display("%s: %s, %0d accesses", trial_name, error ? "ERROR" : "OKAY", accesses);
  endtask

  task automatic sweep(bit core, int subsets, int unsigned seed);
    int          groups;
    int unsigned sets [$];
    int unsigned all;
    groups = core ? CORE_GROUPS : FABRIC_GROUPS;
    all = (1 << groups) - 1;
    if (subsets == 0) begin
      for (int unsigned s = 0; s <= all; s++)
        sets.push_back(s);
    end else begin
      sets.push_back(0);
      sets.push_back(all);
      if (!core)
        sets.push_back(9'h071);    // state and the held bundle early, request and the response late
      for (int i = 0; i < subsets; i++)
        sets.push_back($urandom(seed + i) & all);
    end
    foreach (sets[i])
      for (int pair = 0; pair < 3; pair++)
        for (int at = 0; at < (core ? CORE_CUTS : FABRIC_CUTS); at++)
          trial(core, pair, at, sets[i]);
  endtask

  initial begin
    string       kind;
    int          subsets;
    int unsigned seed;
    if (!$value$plusargs("kind=%s", kind))
      kind = "both";
    if (!$value$plusargs("subsets=%d", subsets))
      subsets = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("shown=%d", shown));
    if (kind == "fabric" || kind == "both")
      sweep(1'b0, subsets, seed);
    if (kind == "core" || kind == "both")
      sweep(1'b1, subsets, seed);
    $display("SKEW FIGURES trials %0d okay %0d error %0d", trials, okay_ends, error_ends);
    if (trials == 0)
      fail("no trial ran");
    if (error_ends == 0 || okay_ends == 0)
      fail("the cuts met no data phase in time, or every one");
    if (failures > 0)
      $display("SKEW FAIL: %0d errors", failures);
    else
      $display("SKEW PASS");
    $finish;
  end

endmodule
