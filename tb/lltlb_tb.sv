module lltlb_tb;

  import lltlb_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 132;

  // SETTINGS
  real    period_ns;
  real    core_half_ns;
  bit     core_run;
  bit     fabric_run;
  real    fabric_half_ns;
  real    fabric_phase_ns;
  string  test;
  int     seed;
  int     max_errors;
  longint watchdog_cycles;
  bit     verbose;

  // DUT SIGNALS
  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic [7:0]   req_valid;
  logic [79:0]  req_data [8];
  wire  [7:0]   req_ready;
  wire  [7:0]   rsp_valid;
  wire  [63:0]  rsp_data [8];
  logic [7:0]   rsp_credit;
  wire          walk_req_valid;
  logic         walk_req_ready;
  wire  [79:0]  walk_req_data;
  logic         walk_fill_valid;
  wire          walk_fill_ready;
  logic [127:0] walk_fill_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic         bist_start;
  wire          bist_done;
  wire          bist_fail;

  // SHARED BUS
  // With bus_shared set, a second slave sits on the bus and HREADY comes from the slave that owns
  // the data phase, as the decoder and multiplexor of an AHB-Lite system give it.
  bit           bus_shared;
  logic         other_hsel;
  logic         other_hreadyout;
  int           other_waits;    // wait states of the second slave's next transfer
  int           other_left;
  logic [1:0]   bus_owner;      // data phase: 0 none (default slave), 1 the block, 2 the second slave
  wire          bus_hready;

  assign bus_hready = bus_owner == 2'd1 ? ahb_hreadyout : bus_owner == 2'd2 ? other_hreadyout : 1'b1;

  // Otherwise the block is the only slave, so its ready is the bus ready.
  assign ahb_hready = bus_shared ? bus_hready : ahb_hreadyout;

  lltlb_top dut (
    .clk_core(clk_core), .clk_fabric(clk_fabric), .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_data(req_data[0]),
    .core0_rsp_valid(rsp_valid[0]), .core0_rsp_data(rsp_data[0]), .core0_rsp_credit(rsp_credit[0]),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_data(req_data[1]),
    .core1_rsp_valid(rsp_valid[1]), .core1_rsp_data(rsp_data[1]), .core1_rsp_credit(rsp_credit[1]),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_data(req_data[2]),
    .core2_rsp_valid(rsp_valid[2]), .core2_rsp_data(rsp_data[2]), .core2_rsp_credit(rsp_credit[2]),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_data(req_data[3]),
    .core3_rsp_valid(rsp_valid[3]), .core3_rsp_data(rsp_data[3]), .core3_rsp_credit(rsp_credit[3]),
    .core4_req_valid(req_valid[4]), .core4_req_ready(req_ready[4]), .core4_req_data(req_data[4]),
    .core4_rsp_valid(rsp_valid[4]), .core4_rsp_data(rsp_data[4]), .core4_rsp_credit(rsp_credit[4]),
    .core5_req_valid(req_valid[5]), .core5_req_ready(req_ready[5]), .core5_req_data(req_data[5]),
    .core5_rsp_valid(rsp_valid[5]), .core5_rsp_data(rsp_data[5]), .core5_rsp_credit(rsp_credit[5]),
    .core6_req_valid(req_valid[6]), .core6_req_ready(req_ready[6]), .core6_req_data(req_data[6]),
    .core6_rsp_valid(rsp_valid[6]), .core6_rsp_data(rsp_data[6]), .core6_rsp_credit(rsp_credit[6]),
    .core7_req_valid(req_valid[7]), .core7_req_ready(req_ready[7]), .core7_req_data(req_data[7]),
    .core7_rsp_valid(rsp_valid[7]), .core7_rsp_data(rsp_data[7]), .core7_rsp_credit(rsp_credit[7]),
    .walk_req_valid(walk_req_valid), .walk_req_ready(walk_req_ready), .walk_req_data(walk_req_data),
    .walk_fill_valid(walk_fill_valid), .walk_fill_ready(walk_fill_ready), .walk_fill_data(walk_fill_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // REGISTER MAP
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONFIG        = 12'h004;
  localparam bit [11:0] REG_CTRL          = 12'h008;
  localparam bit [11:0] REG_STATUS        = 12'h00C;
  localparam bit [11:0] REG_BIST_RESULT   = 12'h010;
  localparam bit [11:0] REG_PARITY_ERRORS = 12'h014;
  localparam bit [11:0] REG_STRAY_FILLS   = 12'h018;
  localparam bit [11:0] REG_ERR_INJECT    = 12'h01C;

  localparam int        TAG_INIT_MIN_CYCLES = 256;   // one write per set
  localparam int        TAG_INIT_MAX_CYCLES = 600;
  localparam int        BIST_STOP_CYCLES    = 8;     // synchronizer and ready register
  localparam real       RESET_MIN_NS        = 32.0;
  localparam int        SLAVE_RELEASE_EDGES = 3;     // fabric edges after the release still in reset
  localparam int        BIST_MIN_CYCLES     = 2 * 10 * 256 + 256;   // March C- twice, then the tags
  localparam real       SHIFT_CORE_PERIOD_NS = 1.25;   // tester clock in test mode
  localparam int        SHIFT_SETTLE_CYCLES = 640;     // longer than the longest chain
  localparam int        SHIFT_WINDOW_CYCLES = 600;

  // AGENT STATE
  class pending_request;
    request_t req;
    realtime  t_accept;
    longint   cycle_accept;
    longint   serial;
  endclass

  class core_agent;
    request_t       queue[$];
    longint         queue_serial[$];
    pending_request pending[bit [7:0]];
    bit             id_busy[256];
    bit [7:0]       next_id;
    bit             presenting;
    request_t       shown;
    longint         shown_serial;
    int             credits;
    int             credits_to_give;
    longint         returns[$];
    int             return_min;
    int             return_max;
    bit             ready_seen;
    int             block_credits;
    int             stray_pulses;    // driven in core reset
    int             early_pulses;    // driven after reset, before ready is seen
    int             issue_percent;
    bit             hold;
    longint         accepted;
    longint         answered;
    longint         hits;

    function new();
      foreach (id_busy[i])
        id_busy[i] = 1'b0;
      next_id = 8'd0;
      presenting = 1'b0;
      credits = 8;
      return_min = 1;
      return_max = 1;
      issue_percent = 100;
      hold = 1'b0;
      accepted = 0;
      answered = 0;
      hits = 0;
      stray_pulses = 0;
      early_pulses = 0;
      clear_credits();
    endfunction

    function void clear_credits();
      ready_seen = 1'b0;
      credits_to_give = 0;
      block_credits = 0;
      returns.delete();
    endfunction

    function bit free_id(output bit [7:0] id);
      for (int i = 0; i < 256; i++) begin
        bit [7:0] candidate;
        candidate = next_id + 8'(i);
        if (!id_busy[candidate]) begin
          id = candidate;
          next_id = candidate + 8'd1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function bit idle();
      return queue.size() == 0 && !presenting && pending.size() == 0;
    endfunction
  endclass

  class fill_job;
    walk_record walk;
    fill_t      word;
    longint     due;
  endclass

  // BENCH STATE
  reference_model model;
  core_agent      core [8];
  longint         cycle;
  longint         fabric_cycle;
  int             errors;
  longint         request_serial;
  response_t      answer_of[longint];
  longint         answer_cycle[longint];
  longint         accept_cycle[longint];
  int             open_lookups[bit [67:0]];
  int             open_access[bit [69:0]];
  bit             accepted_now [8];
  bit             credit_counts [8];
  bit             credit_hold [8];
  int             mmt_entries;
  bit             core_judge;
  bit             core_data_judge;
  bit             fabric_judge;
  realtime        core_reset_at;
  realtime        core_release_at;
  longint         core_release_cycle;
  bit             in_core_reset;
  bit             in_fabric_reset;
  bit             ports_seen_ready;
  bit             tag_init_watch;
  bit             idle_junk;
  longint         lookups_answered;
  bit             background_on;
  bit             shifting;
  bit             ahb_job_done;
  realtime        bist_done_time;
  realtime        command_done_end;
  longint         background_count;
  longint         hit_answers;

  // streams: requests made on the fly once a core's queue is empty
  bit             stream_on [8];
  bit             stream_random [8];
  bit [15:0]      stream_vmid [8];
  bit [15:0]      stream_asid [8];
  bit [35:0]      stream_base [8];
  int             stream_window [8];
  int             stream_pos [8];
  bit [1:0]       stream_access [8];

  // walker
  fill_job        fill_jobs[$];
  fill_t          stray_queue[$];
  bit             fill_presenting;
  bit             fill_is_stray;
  fill_job        fill_shown;
  int             walk_ready_percent;
  int             fill_delay_min;
  int             fill_delay_max;
  bit             walker_hold;
  bit             hold_page[bit [51:0]];
  bit             hold_key[bit [67:0]];
  bit             walk_req_pending;
  logic [79:0]    walk_req_last;

  // BIST watch
  bit             bist_expected;
  longint         bist_stop_cycle;
  bit             bist_done_last;
  longint         last_traffic_cycle;
  longint         bist_done_count;

  // AHB master
  bit             ahb_busy;
  bit             ahb_addr_taken;
  bit             ahb_result_ready;
  bit             ahb_abort;
  bit             ahb_data_phase;
  bit             ahb_data_write;
  bit             ahb_error_first;
  bit [31:0]      ahb_result_data;
  bit             ahb_result_error;
  realtime        ahb_result_time;
  longint         fabric_release_cycle;
  int             fabric_low_edges;       // consecutive fabric edges with rst_fabric_n low
  bit             fabric_slave_reset;     // the slave acts on the fabric reset at this edge
  bit             ahb_reset_hit;
  longint         ahb_taken_cycle;
  int             ahb_wait_states;
  int             ahb_max_wait_states;

  // REPORTING
  function automatic void fail(string msg);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, msg);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s", msg);
      $finish;
    end
  endfunction

  function automatic void phase(string name);
    $display("phase %s from cycle %0d", name, cycle);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit percent(int p);
    return ($urandom % 100) < p;
  endfunction

  // CLOCKS AND START
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "throughput";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    fabric_half_ns = 1.0;
    // A non-integer phase keeps the two clocks from lining up. The reset runs move it by seed.
    fabric_phase_ns = 0.3137;
    if (test.substr(0, 4) == "reset")
      fabric_phase_ns = 0.05 + real'((seed * 7919) % 1900) / 1000.0;
    watchdog_cycles = 400000;
    // The tester runs the whole shift run at its own clock.
    if (test == "shift")
      period_ns = SHIFT_CORE_PERIOD_NS;
    core_half_ns = period_ns / 2.0;
    core_run = 1'b1;
    fabric_run = 1'b1;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    // A stopped clock finishes its high half and stays low.
    fork
      forever begin
        #(core_half_ns);
        if (core_run || clk_core)
          clk_core = ~clk_core;
      end
      begin
        #(fabric_phase_ns);
        forever begin
          #(fabric_half_ns);
          if (fabric_run || clk_fabric)
            clk_fabric = ~clk_fabric;
        end
      end
    join_none
  end

  initial begin
    model = new();
    foreach (core[c])
      core[c] = new();
    cycle = 0;
    fabric_cycle = 0;
    errors = 0;
    request_serial = 0;
    core_judge = 1'b0;
    core_data_judge = 1'b0;
    fabric_judge = 1'b0;
    in_core_reset = 1'b0;
    in_fabric_reset = 1'b0;
    ports_seen_ready = 1'b0;
    tag_init_watch = 1'b0;
    idle_junk = 1'b0;
    lookups_answered = 0;
    hit_answers = 0;
    fill_presenting = 1'b0;
    walk_ready_percent = 100;
    fill_delay_min = 4;
    fill_delay_max = 24;
    walker_hold = 1'b0;
    walk_req_pending = 1'b0;
    bist_expected = 1'b0;
    bist_done_last = 1'b0;
    bist_done_count = 0;
    ahb_busy = 1'b0;
    ahb_data_phase = 1'b0;
    ahb_abort = 1'b0;
    ahb_max_wait_states = 0;
    mmt_entries = 16;
    core_release_at = 0.0;
    core_release_cycle = 0;
    fabric_release_cycle = 0;
    fabric_low_edges = 0;
    fabric_slave_reset = 1'b0;
    last_traffic_cycle = 0;
    bist_stop_cycle = 0;
    bist_done_time = 0.0;
    command_done_end = 0.0;
    background_on = 1'b0;
    shifting = 1'b0;
    background_count = 0;
    ahb_job_done = 1'b0;
    ahb_addr_taken = 1'b0;
    ahb_result_ready = 1'b0;
    ahb_error_first = 1'b0;
    ahb_wait_states = 0;
    fill_is_stray = 1'b0;
    walk_req_last = '0;
    foreach (accepted_now[c]) begin
      accepted_now[c] = 1'b0;
      stream_on[c] = 1'b0;
      stream_random[c] = 1'b0;
      stream_pos[c] = 0;
      stream_window[c] = 1;
      stream_access[c] = ACC_LOAD;
      credit_hold[c] = 1'b0;
      credit_counts[c] = 1'b0;
    end

    // inputs at rest
    req_valid = '0;
    foreach (req_data[c])
      req_data[c] = '0;
    rsp_credit = '0;
    walk_req_ready = 1'b0;
    walk_fill_valid = 1'b0;
    walk_fill_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;

    // Both resets fall just after time zero, so that the asynchronous assertion sees an edge.
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    in_core_reset = 1'b1;
    in_fabric_reset = 1'b1;
    core_reset_at = $realtime;
  end

  // WATCHDOG
  always @(posedge clk_core)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));

  // CORE EDGE: sample, handshakes, scoreboard
  always @(posedge clk_core) begin : core_edge
    realtime      now;
    logic [7:0]   ready_s;
    logic [7:0]   rsp_valid_s;
    logic [63:0]  rsp_data_s [8];
    logic         walk_valid_s;
    logic [79:0]  walk_data_s;
    logic         fill_ready_s;
    int           done_port[$];
    bit [7:0]     done_id[$];
    longint       done_serial[$];

    cycle = cycle + 1;
    now = $realtime;
    ready_s = req_ready;
    rsp_valid_s = rsp_valid;
    foreach (rsp_data_s[c])
      rsp_data_s[c] = rsp_data[c];
    walk_valid_s = walk_req_valid;
    walk_data_s = walk_req_data;
    fill_ready_s = walk_fill_ready;
    // Scan shift moves every flop, so the functional outputs carry chain data.
    if (shifting) begin
      ready_s = '0;
      rsp_valid_s = '0;
      foreach (rsp_data_s[c])
        rsp_data_s[c] = '0;
      walk_valid_s = 1'b0;
      walk_data_s = '0;
      fill_ready_s = 1'b0;
    end

    if (!core_judge && in_core_reset && now - core_reset_at > 2.5 * period_ns)
      core_judge = 1'b1;
    if (!core_data_judge && in_core_reset && now - core_reset_at > RESET_MIN_NS)
      core_data_judge = 1'b1;

    // BIST pins
    if (core_data_judge && rst_core_n) begin
      if (bist_done && !bist_done_last)
        bist_finished();
      bist_done_last = bist_done;
    end

    // output rules
    if (core_judge) begin
      if (rst_core_n === 1'b0 && (ready_s !== 8'd0 || rsp_valid_s !== 8'd0 || walk_valid_s !== 1'b0 ||
                                  fill_ready_s !== 1'b0))
        fail($sformatf("ready or valid high in core reset: req_ready %b rsp_valid %b walk_req_valid %b walk_fill_ready %b",
                       ready_s, rsp_valid_s, walk_valid_s, fill_ready_s));
      if (tag_init_watch && ready_s != 8'd0 && cycle - core_release_cycle < TAG_INIT_MIN_CYCLES)
        fail($sformatf("req_ready %b only %0d cycles after core reset release, before tag initialization can end",
                       ready_s, cycle - core_release_cycle));
      if (tag_init_watch && ready_s == 8'hFF)
        tag_init_watch = 1'b0;
      if (tag_init_watch && cycle - core_release_cycle > TAG_INIT_MAX_CYCLES)
        fail($sformatf("req_ready %b still not all high %0d cycles after core reset release", ready_s,
                       cycle - core_release_cycle));
      if (bist_expected && cycle > bist_stop_cycle && ready_s != 8'd0)
        fail($sformatf("req_ready %b while BIST is pending or running", ready_s));
    end
    if (core_data_judge && now - core_reset_at > 2.0 * period_ns) begin
      if ($isunknown({ready_s, rsp_valid_s, walk_valid_s, fill_ready_s, bist_done, bist_fail}))
        fail("unknown value on a core-side control output");
      if ($isunknown(walk_data_s) || $isunknown(scan_out))
        fail("unknown value on walk_req_data or scan_out");
      for (int c = 0; c < 8; c++) begin
        if ($isunknown(rsp_data_s[c]))
          fail($sformatf("unknown value on core%0d_rsp_data", c));
        if (!rsp_valid_s[c] && rsp_data_s[c] != 64'd0)
          fail($sformatf("core%0d_rsp_data %016h while its valid is low", c, rsp_data_s[c]));
      end
      if (!walk_valid_s && walk_data_s != 80'd0)
        fail($sformatf("walk_req_data %020h while walk_req_valid is low", walk_data_s));
      if (walk_req_pending && rst_core_n && (!walk_valid_s || walk_data_s != walk_req_last))
        fail("walk request withdrawn or changed before walk_req_ready");
    end
    if (rst_core_n !== 1'b1 && core_judge && (bist_done !== 1'b0 || bist_fail !== 1'b0) &&
        now - core_reset_at > 2.0 * period_ns)
      fail("bist_done or bist_fail high through a core reset");

    // walk request handshake
    if (rst_core_n && ((walk_valid_s && walk_req_ready) || (walk_fill_valid && fill_ready_s) || rsp_valid_s != 0 ||
                       (req_valid & ready_s) != 0))
      last_traffic_cycle = cycle;
    walk_req_pending = 1'b0;
    if (rst_core_n && walk_valid_s) begin
      if (walk_req_ready)
        take_walk(walk_data_s, now);
      else begin
        walk_req_pending = 1'b1;
        walk_req_last = walk_data_s;
      end
    end

    // fill handshake
    if (rst_core_n && walk_fill_valid && fill_ready_s)
      fill_handshake(now);

    // requests
    for (int c = 0; c < 8; c++) begin
      accepted_now[c] = 1'b0;
      if (ready_s[c] && !rst_core_n)
        continue;
      if (ready_s[c] && !core[c].ready_seen) begin
        core[c].ready_seen = 1'b1;
        core[c].credits_to_give = core[c].credits;
      end
      if (req_valid[c] && ready_s[c])
        accept_request(c, now);
    end

    // responses, lookups before completions so that an answer in the completion's own cycle is legal
    for (int c = 0; c < 8; c++) begin
      response_t rsp;
      if (!rsp_valid_s[c] || !rst_core_n)
        continue;
      rsp = response_t'(rsp_data_s[c]);
      if (verbose)
        $display("%0d core%0d response %s", cycle, c, response_text(rsp));
      if (core[c].block_credits <= 0)
        fail($sformatf("core%0d response %s sent without a credit", c, response_text(rsp)));
      core[c].block_credits--;
      schedule_return(c, cycle + longint'(urange(core[c].return_min, core[c].return_max)) - 1);
      if (!core[c].pending.exists(rsp.id)) begin
        fail($sformatf("core%0d response %s matches no request in flight", c, response_text(rsp)));
        continue;
      end
      if (core[c].pending[rsp.id].req.opcode == OP_LOOKUP)
        answer_lookup(c, rsp, now);
      else begin
        done_port.push_back(c);
        done_id.push_back(rsp.id);
        done_serial.push_back(model.serial_of(c, rsp.id));
      end
    end
    while (done_port.size() > 0) begin
      int first;
      first = 0;
      foreach (done_serial[i])
        if (done_serial[i] < done_serial[first])
          first = i;
      answer_invalidation(done_port[first], done_id[first], now);
      done_port.delete(first);
      done_id.delete(first);
      done_serial.delete(first);
    end

    // credit pulses the block counts from this edge
    for (int c = 0; c < 8; c++)
      if (rsp_credit[c] && rst_core_n && credit_counts[c])
        core[c].block_credits++;

  end

  function automatic void schedule_return(int c, longint due);
    int i;
    i = core[c].returns.size();
    while (i > 0 && core[c].returns[i - 1] > due)
      i--;
    core[c].returns.insert(i, due);
  endfunction

  function automatic void take_walk(logic [79:0] data, realtime now);
    walk_t      word;
    walk_record walk;
    string      msg;
    fill_job    job;
    bit [67:0]  key;
    word = walk_t'(data);
    key = {word.vmid, word.asid, word.vpn};
    if (verbose)
      $display("%0d walk slice %0d index %0d vmid %04h asid %04h vpn %09h acc %0d", cycle, word.slice, word.index,
               word.vmid, word.asid, word.vpn, word.access);
    if (!open_lookups.exists(key) || open_lookups[key] == 0)
      fail($sformatf("walk of vmid %04h asid %04h vpn %09h with no lookup of that page waiting", word.vmid,
                     word.asid, word.vpn));
    else if (!open_access.exists({key, word.access}) &&
             !(word.access == ACC_LOAD && open_access.exists({key, 2'd3})))
      fail($sformatf("walk access type %0d matches no waiting lookup of vpn %09h", word.access, word.vpn));
    msg = model.walk_issued(word, now, walk);
    if (msg != "")
      fail(msg);
    if (walk == null)
      return;
    job = new();
    job.walk = walk;
    job.word = fill_word(word, walk.pte, {$urandom, $urandom});
    job.due = cycle + longint'(urange(fill_delay_min, fill_delay_max));
    fill_jobs.push_back(job);
  endfunction

  function automatic void fill_handshake(realtime now);
    walk_record walk;
    if (verbose)
      $display("%0d fill %032h stray %0d", cycle, walk_fill_data, fill_is_stray);
    walk = model.fill_taken(fill_t'(walk_fill_data), now);
    // Nested on purpose: Verilator 5.046 got a null compare inside && wrong here.
    if (walk == null) begin
      if (!fill_is_stray)
        fail("bench error: a walker fill matched no walk in flight");
    end else if (fill_is_stray)
      fail("bench error: a stray fill matched a walk in flight");
    fill_presenting = 1'b0;
  endfunction

  function automatic void accept_request(int c, realtime now);
    pending_request entry;
    request_t       req;
    req = core[c].shown;
    if (verbose)
      $display("%0d core%0d accept %s", cycle, c, request_text(req));
    entry = new();
    entry.req = req;
    entry.t_accept = now;
    entry.cycle_accept = cycle;
    entry.serial = core[c].shown_serial;
    core[c].pending[req.id] = entry;
    core[c].presenting = 1'b0;
    core[c].accepted++;
    accepted_now[c] = 1'b1;
    accept_cycle[entry.serial] = cycle;
    if (bist_expected && cycle > bist_stop_cycle)
      fail($sformatf("core%0d request accepted while BIST is pending", c));
    if (req.opcode == OP_LOOKUP) begin
      bit [67:0] key;
      key = {req.vmid, req.asid, req.vpn};
      open_lookups[key] = open_lookups.exists(key) ? open_lookups[key] + 1 : 1;
      open_access[{key, req.access}] = open_access.exists({key, req.access}) ? open_access[{key, req.access}] + 1 : 1;
    end else
      void'(model.accepted(c, req, now));
  endfunction

  function automatic void close_request(int c, bit [7:0] id);
    request_t  req;
    bit [67:0] key;
    req = core[c].pending[id].req;
    if (req.opcode == OP_LOOKUP) begin
      key = {req.vmid, req.asid, req.vpn};
      open_lookups[key]--;
      if (open_lookups[key] == 0)
        open_lookups.delete(key);
      open_access[{key, req.access}]--;
      if (open_access[{key, req.access}] == 0)
        open_access.delete({key, req.access});
    end
    core[c].pending.delete(id);
    core[c].id_busy[id] = 1'b0;
    core[c].answered++;
  endfunction

  function automatic void answer_lookup(int c, response_t rsp, realtime now);
    pending_request entry;
    string          msg;
    entry = core[c].pending[rsp.id];
    msg = model.lookup_answered(entry.req, entry.t_accept, rsp, now);
    if (msg != "")
      fail($sformatf("core%0d %s", c, msg));
    answer_of[entry.serial] = rsp;
    answer_cycle[entry.serial] = cycle;
    lookups_answered++;
    if (rsp.status == ST_TRANSLATION) begin
      hit_answers++;
      core[c].hits++;
    end
    close_request(c, rsp.id);
  endfunction

  function automatic void answer_invalidation(int c, bit [7:0] id, realtime now);
    pending_request entry;
    response_t      rsp;
    string          msg;
    entry = core[c].pending[id];
    rsp = response_t'(rsp_data[c]);
    if (rsp.status != ST_INV_DONE || rsp.ppn != 0 || rsp.attr != 0)
      fail($sformatf("core%0d invalidation %s answered with %s", c, request_text(entry.req), response_text(rsp)));
    msg = model.port_completion(c, id, now);
    if (msg != "")
      fail(msg);
    answer_of[entry.serial] = rsp;
    answer_cycle[entry.serial] = cycle;
    close_request(c, id);
  endfunction

  // CORE DRIVE: on the falling edge, so that the inputs settle half a cycle before the DUT samples
  // them and no extra time step is spent per cycle
  event core_driven;

  always @(negedge clk_core) begin : core_drive
    if (shifting)
      drive_scan();
    else begin
      for (int c = 0; c < 8; c++)
        drive_core(c);
      drive_walker();
    end
    -> core_driven;
  end

  // New random data on every chain once a shift cycle, four core cycles, away from every phase edge.
  function automatic void drive_scan();
    if (cycle % 4 == 0)
      scan_in = SCAN_CHAINS'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic void drive_core(int c);
    core_agent a;
    a = core[c];
    if (!a.presenting && !a.hold && (a.queue.size() > 0 || stream_on[c]) && percent(a.issue_percent)) begin
      bit [7:0] id;
      if (a.free_id(id)) begin
        if (a.queue.size() > 0) begin
          a.shown = a.queue.pop_front();
          a.shown_serial = a.queue_serial.pop_front();
        end else begin
          a.shown = stream_next(c);
          a.shown_serial = request_serial++;
        end
        a.shown.id = id;
        a.id_busy[id] = 1'b1;
        a.presenting = 1'b1;
      end
    end
    req_valid[c] = a.presenting;
    if (a.presenting)
      req_data[c] = a.shown;
    else
      req_data[c] = idle_junk ? {$urandom, $urandom, $urandom} : 80'd0;

    // credits: first the core's buffers, then each freed buffer once its delay has passed
    rsp_credit[c] = 1'b0;
    credit_counts[c] = 1'b0;
    if (!rst_core_n) begin
      if (a.stray_pulses > 0) begin
        rsp_credit[c] = 1'b1;
        a.stray_pulses--;
      end
    end else if (!a.ready_seen) begin
      if (a.early_pulses > 0) begin
        rsp_credit[c] = 1'b1;
        a.early_pulses--;
      end
    end else if (a.credits_to_give > 0) begin
      rsp_credit[c] = 1'b1;
      credit_counts[c] = 1'b1;
      a.credits_to_give--;
    end else if (a.returns.size() > 0 && a.returns[0] <= cycle && !credit_hold[c]) begin
      rsp_credit[c] = 1'b1;
      credit_counts[c] = 1'b1;
      void'(a.returns.pop_front());
    end
  endfunction

  function automatic request_t stream_next(int c);
    int offset;
    if (stream_random[c])
      offset = urange(0, stream_window[c] - 1);
    else begin
      offset = stream_pos[c] % stream_window[c];
      stream_pos[c]++;
    end
    return make(OP_LOOKUP, stream_vmid[c], stream_asid[c], stream_base[c] + 36'(offset), stream_access[c]);
  endfunction

  function automatic void drive_walker();
    walk_req_ready = rst_core_n && percent(walk_ready_percent);
    if (!fill_presenting && rst_core_n) begin
      if (stray_queue.size() > 0) begin
        walk_fill_data = stray_queue.pop_front();
        fill_presenting = 1'b1;
        fill_is_stray = 1'b1;
      end else if (!walker_hold) begin
        int due[$];
        foreach (fill_jobs[i])
          if (fill_jobs[i].due <= cycle && !hold_page.exists({fill_jobs[i].walk.vmid, fill_jobs[i].walk.vpn}) &&
              !hold_key.exists({fill_jobs[i].walk.vmid, fill_jobs[i].walk.asid, fill_jobs[i].walk.vpn}))
            due.push_back(i);
        if (due.size() > 0) begin
          int pick;
          pick = due[urange(0, due.size() - 1)];
          fill_shown = fill_jobs[pick];
          fill_jobs.delete(pick);
          walk_fill_data = fill_shown.word;
          fill_presenting = 1'b1;
          fill_is_stray = 1'b0;
        end
      end
    end
    walk_fill_valid = fill_presenting;
    if (!fill_presenting)
      walk_fill_data = idle_junk ? {$urandom, $urandom, $urandom, $urandom} : 128'd0;
  endfunction

  // FABRIC EDGE: AHB-Lite monitor
  always @(posedge clk_fabric) begin : fabric_edge
    logic        hreadyout_s;
    logic        hready_s;
    logic        hresp_s;
    logic [31:0] hrdata_s;
    fabric_cycle = fabric_cycle + 1;
    // The slave samples its synchronized reset once and acts on that sample at the next edge,
    // so it is in reset from the second edge with rst_fabric_n low to the third after it rises.
    fabric_low_edges = rst_fabric_n ? 0 : fabric_low_edges + 1;
    fabric_slave_reset = rst_fabric_n ? fabric_cycle - fabric_release_cycle <= SLAVE_RELEASE_EDGES
                                      : fabric_low_edges >= 2;
    hreadyout_s = ahb_hreadyout;
    hready_s = ahb_hready;
    hresp_s = ahb_hresp;
    hrdata_s = ahb_hrdata;
    if (verbose && (ahb_hsel || ahb_data_phase || !hreadyout_s || hresp_s || hrdata_s != 0))
      $display("%0.3f fabric edge: hsel %b htrans %0d haddr %03h hwrite %b | hreadyout %b hresp %b hrdata %08h | data phase %b",
               $realtime, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, hreadyout_s, hresp_s, hrdata_s, ahb_data_phase);

    if (!fabric_judge && in_fabric_reset && $realtime - core_reset_at > 2.5 * 2.0 * fabric_half_ns)
      fabric_judge = 1'b1;
    if (fabric_judge) begin
      if (rst_fabric_n && $isunknown({hreadyout_s, hresp_s, hrdata_s}))
        fail("unknown value on an AHB-Lite output");
      if (rst_fabric_n && !ahb_data_phase && fabric_cycle - fabric_release_cycle > 8) begin
        if (hrdata_s != 32'd0)
          fail($sformatf("ahb_hrdata %08h outside the data phase of a read", hrdata_s));
        if (hresp_s || !hreadyout_s)
          fail($sformatf("AHB-Lite idle response hreadyout %b hresp %b", hreadyout_s, hresp_s));
      end
      if (rst_fabric_n && ahb_data_phase && ahb_data_write && hrdata_s != 32'd0)
        fail($sformatf("ahb_hrdata %08h in the data phase of a write", hrdata_s));
    end

    // The slave keeps answering through a fabric reset. A transfer that the reset reaches ends in
    // ERROR, and the master sees it as aborted. The bus is still while the chains shift.
    if (!shifting) begin
      if (ahb_data_phase) begin
        if (hresp_s && !hreadyout_s)
          ahb_error_first = 1'b1;
        else if (hreadyout_s) begin
          if (hresp_s && !ahb_error_first)
            fail("AHB-Lite ERROR response without its first cycle (hresp high, hreadyout low)");
          if (!hresp_s && ahb_error_first)
            fail("AHB-Lite ERROR response started and ended OKAY");
          ahb_result_data = hrdata_s;
          ahb_result_error = hresp_s;
          ahb_result_time = $realtime;
          ahb_result_ready = 1'b1;
          ahb_data_phase = 1'b0;
          ahb_abort = ahb_reset_hit;
        end else begin
          if (ahb_error_first)
            fail("AHB-Lite ERROR response not finished in its second cycle");
          ahb_wait_states++;
        end
      end
      if (ahb_data_phase && fabric_slave_reset)
        ahb_reset_hit = 1'b1;
      if (ahb_hsel && ahb_htrans == 2'b10 && hready_s && !ahb_data_phase && !ahb_result_ready) begin
        ahb_addr_taken = 1'b1;
        ahb_data_phase = 1'b1;
        ahb_data_write = ahb_hwrite;
        ahb_error_first = 1'b0;
        ahb_wait_states = 0;
        ahb_reset_hit = fabric_slave_reset;
        ahb_taken_cycle = fabric_cycle;
      end
    end
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted,
                              output realtime t_start, output realtime t_end);
    while (ahb_busy)
      @(negedge clk_fabric);
    ahb_busy = 1'b1;
    @(negedge clk_fabric);
    // The block answers ERROR until it lets go of the reset, three edges after a release.
    while (rst_fabric_n && fabric_cycle - fabric_release_cycle < SLAVE_RELEASE_EDGES)
      @(negedge clk_fabric);
    ahb_addr_taken = 1'b0;
    ahb_result_ready = 1'b0;
    ahb_abort = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    t_start = $realtime;
    if (verbose)
      $display("%0.3f ahb write %0d addr %03h size %0d", $realtime, write, addr, size);
    while (!ahb_addr_taken) begin
      @(negedge clk_fabric);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(addr + 12'h040);
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    while (!ahb_result_ready && !ahb_abort) begin
      @(negedge clk_fabric);
    end
    ahb_hwdata = 32'd0;
    aborted = ahb_abort;
    rdata = ahb_result_data;
    error = ahb_result_error;
    t_end = ahb_result_time;
    if (verbose)
      $display("%0.3f ahb done data %08h error %0d aborted %0d", $realtime, rdata, error, aborted);
    if (!aborted && ahb_wait_states > ahb_max_wait_states)
      ahb_max_wait_states = ahb_wait_states;
    ahb_result_ready = 1'b0;
    ahb_abort = 1'b0;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data);
    bit      error;
    bit      aborted;
    realtime t_start;
    realtime t_end;
    ahb_transfer(1'b0, addr, 3'd2, 32'd0, data, error, aborted, t_start, t_end);
    if (error || aborted)
      fail($sformatf("AHB-Lite read of %03h: %s", addr, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    realtime   t_start;
    realtime   t_end;
    ahb_transfer(1'b1, addr, 3'd2, data, rdata, error, aborted, t_start, t_end);
    if (error || aborted)
      fail($sformatf("AHB-Lite write of %03h: %s", addr, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic ahb_expect(input bit write, input bit [11:0] addr, input bit [2:0] size, input bit want_error,
                            output bit [31:0] data);
    bit      error;
    bit      aborted;
    realtime t_start;
    realtime t_end;
    ahb_transfer(write, addr, size, 32'hFFFF_FFFF, data, error, aborted, t_start, t_end);
    if (aborted)
      fail($sformatf("AHB-Lite transfer to %03h aborted", addr));
    else if (error != want_error)
      fail($sformatf("AHB-Lite %s of %03h size %0d: %s, expected %s", write ? "write" : "read", addr, size,
                     error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_check(input bit [11:0] addr, input bit [31:0] want, input string what);
    bit [31:0] data;
    ahb_read(addr, data);
    if (data != want)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, want));
  endtask

  // Invalidate-all from CTRL, polled to its completion.
  task automatic ahb_invalidate_all(input int limit_cycles);
    bit [31:0]   rdata;
    bit          error;
    bit          aborted;
    realtime     t_start;
    realtime     t_end;
    string       msg;
    longint      start_cycle;
    ahb_write(REG_STATUS, 32'h0000_0002);
    ahb_transfer(1'b1, REG_CTRL, 3'd2, 32'h0000_0001, rdata, error, aborted, t_start, t_end);
    if (error || aborted)
      fail("AHB-Lite write of CTRL invalidate-all failed");
    void'(model.command_written(t_start, t_end));
    start_cycle = cycle;
    forever begin
      ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'd0, rdata, error, aborted, t_start, t_end);
      if (error || aborted)
        fail("AHB-Lite read of STATUS failed");
      msg = model.command_polled(t_start, t_end, rdata[1]);
      if (msg != "")
        fail(msg);
      if (rdata[1]) begin
        if (rdata[0])
          fail("STATUS shows invalidate-all busy and done together");
        command_done_end = t_end;
        break;
      end
      if (!rdata[0] && !bist_expected)
        fail($sformatf("STATUS %08h: invalidate-all neither busy nor done", rdata));
      if (cycle - start_cycle > limit_cycles)
        fail("invalidate-all not complete in time");
    end
  endtask

  // SEQUENCE HELPERS
  function automatic request_t make(bit [1:0] opcode, bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn,
                                    bit [1:0] access);
    request_t req;
    req = '0;
    req.opcode = opcode;
    req.vmid = vmid;
    req.asid = asid;
    req.vpn = vpn;
    req.access = access;
    return req;
  endfunction

  function automatic longint send(int c, request_t req);
    longint serial;
    serial = request_serial++;
    core[c].queue.push_back(req);
    core[c].queue_serial.push_back(serial);
    return serial;
  endfunction

  function automatic longint lookup(int c, bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, bit [1:0] access);
    return send(c, make(OP_LOOKUP, vmid, asid, vpn, access));
  endfunction

  function automatic longint inv_va(int c, bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
    return send(c, make(OP_INV_VA, vmid, asid, vpn, 2'd0));
  endfunction

  function automatic longint inv_asid(int c, bit [15:0] vmid, bit [15:0] asid);
    return send(c, make(OP_INV_ASID, vmid, asid, 36'(cycle * 977), 2'd0));
  endfunction

  function automatic longint inv_vmid(int c, bit [15:0] vmid);
    return send(c, make(OP_INV_VMID, vmid, 16'(cycle * 31), 36'(cycle * 977), 2'd0));
  endfunction

  task automatic wait_cycles(int n);
    repeat (n)
      @(core_driven);
  endtask

  task automatic wait_answer(longint serial, int limit);
    int waited;
    waited = 0;
    while (!answer_of.exists(serial)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("request #%0d not answered in %0d cycles", serial, limit));
    end
  endtask

  function automatic bit all_idle();
    foreach (core[c])
      if (!core[c].idle() || stream_on[c])
        return 1'b0;
    return fill_jobs.size() == 0 && !fill_presenting && model.in_flight_count() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        string detail;
        detail = "";
        foreach (core[c])
          detail = {detail, $sformatf(" core%0d queued %0d outstanding %0d;", c, core[c].queue.size(),
                                      core[c].outstanding())};
        fail($sformatf("%s: not idle after %0d cycles:%s walks in flight %0d, fills queued %0d", what, limit,
                       detail, model.in_flight_count(), fill_jobs.size()));
      end
    end
  endtask

  function automatic bit [1:0] status_of(longint serial);
    return answer_of[serial].status;
  endfunction

  function automatic bit [39:0] ppn_of(longint serial);
    return answer_of[serial].ppn;
  endfunction

  // RESETS
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_at = $realtime;
    // The walker abandons every walk, and every request in flight is lost.
    fill_jobs.delete();
    stray_queue.delete();
    fill_presenting = 1'b0;
    walk_fill_valid = 1'b0;
    model.block_reset();
    open_lookups.delete();
    open_access.delete();
    foreach (core[c]) begin
      foreach (core[c].pending[id])
        core[c].id_busy[id] = 1'b0;
      if (core[c].presenting)
        core[c].id_busy[core[c].shown.id] = 1'b1;
      core[c].pending.delete();
      core[c].clear_credits();
    end
    bist_expected = 1'b0;
    tag_init_watch = 1'b0;
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    in_core_reset = 1'b0;
    core_release_at = $realtime;
    core_release_cycle = cycle;
    tag_init_watch = 1'b1;
  endtask

  task automatic fabric_reset_begin();
    rst_fabric_n = 1'b0;
    in_fabric_reset = 1'b1;
  endtask

  task automatic fabric_reset_end();
    rst_fabric_n = 1'b1;
    in_fabric_reset = 1'b0;
    fabric_release_cycle = fabric_cycle;
  endtask

  // Wait for the ports after a core reset; the first lookups then go in from the first cycle.
  task automatic wait_ports_ready(int limit);
    int waited;
    waited = 0;
    while (req_ready != 8'hFF) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("ports not ready %0d cycles after reset", limit));
    end
  endtask

  function automatic void bist_finished();
    foreach (core[c])
      if (core[c].outstanding() != 0)
        fail($sformatf("bist_done with %0d requests of core%0d unanswered", core[c].outstanding(), c));
    if (model.in_flight_count() != 0)
      fail($sformatf("bist_done with %0d walks in flight", model.in_flight_count()));
    if (cycle - last_traffic_cycle < BIST_MIN_CYCLES)
      fail($sformatf("port traffic %0d cycles before bist_done, less than a BIST run and tag initialization",
                     cycle - last_traffic_cycle));
    model.tags_cleared();
    bist_done_time = $realtime;
    bist_expected = 1'b0;
    bist_done_count++;
    tag_init_watch = 1'b0;
  endfunction


  // PAGE HELPERS
  function automatic bit [35:0] page(int slice, int set, int tag);
    return {25'(tag), 8'(set), 3'(slice)};
  endfunction

  task automatic stream(int c, bit [15:0] vmid, bit [15:0] asid, bit [35:0] base, int window, int start, bit random);
    stream_vmid[c] = vmid;
    stream_asid[c] = asid;
    stream_base[c] = base;
    stream_window[c] = window;
    stream_pos[c] = start;
    stream_random[c] = random;
    stream_access[c] = ACC_LOAD;
    stream_on[c] = 1'b1;
  endtask

  task automatic streams_off();
    foreach (stream_on[c])
      stream_on[c] = 1'b0;
  endtask

  function automatic longint walks_total();
    return model.walk_serial;
  endfunction

  // Each core sends its own window once, in the order it will stream it.
  task automatic warm_windows(bit [15:0] vmid, bit [15:0] asid, int window);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < window; k++)
        void'(lookup(c, vmid, asid, 36'(c * window + (c + k) % window), ACC_LOAD));
    wait_idle(40 * window + 20000, "warm-up");
  endtask

  // Hit responses per thousand cycles over a window of a running stream.
  task automatic measure(int cycles, output longint per_kcycle, output longint walks);
    longint hits_before;
    longint walks_before;
    hits_before = hit_answers;
    walks_before = walks_total();
    wait_cycles(cycles);
    per_kcycle = (hit_answers - hits_before) * 1000 / cycles;
    walks = walks_total() - walks_before;
  endtask

  // THROUGHPUT
  task automatic test_throughput();
    int     window;
    longint rate;
    longint walks;
    if (!$value$plusargs("window=%d", window))
      window = 1024;
    warm_windows(16'h0001, 16'h0001, window);
    for (int c = 0; c < 8; c++)
      stream(c, 16'h0001, 16'h0001, 36'(c * window), window, c, 1'b0);
    wait_cycles(200);
    measure(2000, rate, walks);
    figure("hit_lookups_per_kcycle", rate);
    if (walks != 0)
      fail($sformatf("%0d walks while every page was cached and nothing was invalidated", walks));
    streams_off();
  endtask

  task automatic test_random();
    longint rate;
    longint walks;
    warm_windows(16'h0001, 16'h0002, 256);
    for (int c = 0; c < 8; c++)
      stream(c, 16'h0001, 16'h0002, 36'd0, 2048, 0, 1'b1);
    wait_cycles(200);
    measure(2000, rate, walks);
    figure("random_lookups_per_kcycle", rate);
    if (walks != 0)
      fail($sformatf("%0d walks while every page was cached and nothing was invalidated", walks));
    streams_off();
  endtask

  // LATENCY: one lookup at a time, every core to every slice
  task automatic test_latency();
    longint worst;
    longint serial;
    longint latency;
    longint walks;
    for (int s = 0; s < 8; s++)
      void'(lookup(s, 16'h0003, 16'h0004, page(s, 17, 3), ACC_LOAD));
    wait_idle(2000, "latency warm-up");
    worst = 0;
    walks = walks_total();
    for (int c = 0; c < 8; c++)
      for (int s = 0; s < 8; s++) begin
        wait_cycles(urange(1, 4));
        serial = lookup(c, 16'h0003, 16'h0004, page(s, 17, 3), ACC_LOAD);
        wait_answer(serial, 200);
        latency = answer_cycle[serial] - accept_cycle[serial];
        if (latency > worst)
          worst = latency;
      end
    if (walks_total() != walks)
      fail("a latency lookup missed");
    figure("hit_latency_cycles", worst);
    if (worst > 10)
      fail($sformatf("hit latency %0d cycles, over the limit of 10", worst));
  endtask

  // WORKLOAD: every port at full rate, fills returning, invalidations by VA back to back
  task automatic test_workload();
    int     window;
    longint rate;
    longint walks;
    window = 128;
    warm_windows(16'h0005, 16'h0006, window);
    for (int c = 0; c < 8; c++)
      stream(c, 16'h0005, 16'h0006, 36'(c * window), window, c, 1'b0);
    background_on = 1'b1;
    background_count = 0;
    for (int c = 0; c < 8; c++)
      fork
        automatic int port = c;
        while (background_on) begin
          bit [35:0] vpn;
          longint    serial;
          vpn = 36'(port * window + urange(0, window - 1));
          model.pages.remap(16'h0005, 16'h0006, vpn);
          serial = inv_va(port, 16'h0005, 16'h0006, vpn);
          wait_answer(serial, 5000);
          background_count++;
        end
      join_none
    wait_cycles(200);
    figure("workload_start_ns", longint'($realtime));
    measure(3000, rate, walks);
    figure("workload_end_ns", longint'($realtime));
    figure("workload_lookups_per_kcycle", rate);
    figure("workload_walks", walks);
    figure("workload_invalidations", background_count);
    background_on = 1'b0;
    streams_off();
    wait_idle(5000, "workload drain");
  endtask

  // DIRECTED HELPERS
  task automatic expect_walks(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, int want, string what);
    int got;
    got = model.walks_of(vmid, asid, vpn);
    if (got != want)
      fail($sformatf("%s: %0d walks of vmid %04h asid %04h vpn %09h, expected %0d", what, got, vmid, asid, vpn,
                     want));
  endtask

  task automatic wait_walks(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, int want, int limit);
    int waited;
    waited = 0;
    while (model.walks_of(vmid, asid, vpn) < want) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("no walk of vmid %04h asid %04h vpn %09h within %0d cycles", vmid, asid, vpn, limit));
    end
  endtask

  // Wait until no walk request has left for 100 cycles.
  task automatic wait_walks_settled(int limit);
    longint seen;
    int     waited;
    waited = 0;
    do begin
      seen = walks_total();
      wait_cycles(100);
      waited += 100;
      if (waited > limit)
        fail("walk requests still leaving after the walker stopped answering");
    end while (walks_total() != seen);
  endtask

  function automatic void hold_fills(bit [15:0] vmid, bit [35:0] vpn);
    hold_page[{vmid, vpn}] = 1'b1;
  endfunction

  function automatic void hold_walk(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
    hold_key[{vmid, asid, vpn}] = 1'b1;
  endfunction

  function automatic void release_walk(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
    if (hold_key.exists({vmid, asid, vpn}))
      hold_key.delete({vmid, asid, vpn});
  endfunction

  function automatic void release_fills(bit [15:0] vmid, bit [35:0] vpn);
    if (hold_page.exists({vmid, vpn}))
      hold_page.delete({vmid, vpn});
  endfunction

  task automatic expect_status(longint serial, bit [1:0] want, string what);
    wait_answer(serial, 5000);
    if (answer_of[serial].status != want)
      fail($sformatf("%s: status %0d, expected %0d", what, answer_of[serial].status, want));
  endtask

  task automatic lookup_wait(int c, bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, bit [1:0] access);
    longint serial;
    serial = lookup(c, vmid, asid, vpn, access);
    wait_answer(serial, 5000);
  endtask

  // A lookup of a page accepted d cycles after the fill of its walk, from the same key, or for a
  // global page from another ASID. The same key always merges or hits, so one walk. The other
  // ASID may walk again only while the fill has not reached the slice, so in one slice, once a
  // trial shows one walk, every later one must too.
  task automatic miss_after_fill_write(bit global_page);
    bit [15:0] vm;
    bit [35:0] p;
    longint    first;
    longint    second;
    longint    serial;
    bit        merged;
    bit        replayed;
    int        walks;
    int        plain_hit;
    vm = global_page ? 16'h0012 : 16'h0011;
    merged = 1'b0;
    replayed = 1'b0;

    // latency of a plain hit in slice 0, to tell a replayed lookup from it
    lookup_wait(1, vm, 16'h0005, page(0, 39, 3), ACC_LOAD);
    serial = lookup(1, vm, 16'h0005, page(0, 39, 3), ACC_LOAD);
    wait_answer(serial, 2000);
    plain_hit = int'(answer_cycle[serial] - accept_cycle[serial]);

    fill_delay_min = 1;
    fill_delay_max = 1;
    for (int d = -16; d <= 16; d++) begin
      // The fill path differs by slice, so the global case keeps to one slice.
      p = page(global_page ? 0 : (d + 16) % 8, 40 + d, 3);
      if (global_page)
        model.pages.map_global(vm, p, ATTR_R | ATTR_W | ATTR_U);
      hold_fills(vm, p);
      first = lookup(0, vm, 16'h0007, p, ACC_LOAD);
      wait_walks(vm, 16'h0007, p, 1, 200);
      if (d >= 0) begin
        release_fills(vm, p);
        wait_cycles(d);
        second = lookup(global_page ? 1 : 2, vm, global_page ? 16'h0005 : 16'h0007, p, ACC_LOAD);
      end else begin
        second = lookup(global_page ? 1 : 2, vm, global_page ? 16'h0005 : 16'h0007, p, ACC_LOAD);
        wait_cycles(-d);
        release_fills(vm, p);
      end
      wait_answer(first, 2000);
      wait_answer(second, 2000);
      walks = model.walks_of(vm, 16'h0007, p) + (global_page ? model.walks_of(vm, 16'h0005, p) : 0);
      if (walks == 1) begin
        if (global_page && !merged && answer_cycle[second] - accept_cycle[second] > plain_hit + 1)
          replayed = 1'b1;
        merged = 1'b1;
      end
      if (walks != 1 && (!global_page || merged || d == 16))
        fail($sformatf("%0d walks for one page with the second lookup %0d cycles after the fill%s", walks, d,
                       global_page ? ", from another ASID on a global page" : ""));
    end

    // Between the offsets where the lookup walks again (the fill not yet in the slice) and
    // those where it simply hits, some offset must find the fill in the pipeline and replay.
    if (global_page && !replayed)
      fail("no offset replayed the lookup behind the fill of a global page walked under another ASID");
    fill_delay_min = 4;
    fill_delay_max = 24;
  endtask

  // Four private pages fill a set, then one global page is walked under two ASIDs and both fills
  // return 0 to 4 cycles apart. The global page must take exactly one way.
  task automatic fill_global_two_asids_back_to_back();
    bit [15:0] vm;
    bit [35:0] g;
    bit [35:0] four [4];
    int        walks_before [4];
    int        missed;
    vm = 16'h0013;
    for (int gap = 0; gap <= 4; gap++) begin
      g = page(gap, 8'h60 + 8'(gap), 30);
      for (int i = 0; i < 4; i++) begin
        four[i] = page(gap, 8'h60 + 8'(gap), 31 + i);
        lookup_wait(0, vm, 16'h0007, four[i], ACC_LOAD);
      end
      model.pages.map_global(vm, g, ATTR_R | ATTR_X | ATTR_U);
      hold_walk(vm, 16'h0007, g);
      hold_walk(vm, 16'h0005, g);
      void'(lookup(0, vm, 16'h0007, g, ACC_LOAD));
      void'(lookup(1, vm, 16'h0005, g, ACC_LOAD));
      wait_walks(vm, 16'h0007, g, 1, 200);
      wait_walks(vm, 16'h0005, g, 1, 200);
      wait_cycles(5);
      release_walk(vm, 16'h0007, g);
      wait_cycles(gap);
      release_walk(vm, 16'h0005, g);
      wait_idle(2000, "two fills of one global page");
      walker_hold = 1'b1;
      for (int i = 0; i < 4; i++) begin
        walks_before[i] = model.walks_of(vm, 16'h0007, four[i]);
        void'(lookup(i, vm, 16'h0007, four[i], ACC_LOAD));
      end
      wait_cycles(60);
      missed = 0;
      for (int i = 0; i < 4; i++)
        if (model.walks_of(vm, 16'h0007, four[i]) != walks_before[i])
          missed++;
      if (missed != 1)
        fail($sformatf("%0d of four pages displaced by one global page filled twice %0d cycles apart", missed, gap));
      walker_hold = 1'b0;
      wait_idle(2000, "two fills of one global page");
    end
  endtask

  // A fill with two waiters lands while no port that its slice answers gives credits back, and
  // a hit to the same slice follows in each of the next eight cycles.
  task automatic response_queue_full_fill_answers();
    bit [15:0] vm;
    bit [35:0] p;
    bit [35:0] q;
    vm = 16'h0014;
    p = page(3, 8'h21, 5);
    q = page(3, 8'h22, 5);
    lookup_wait(1, vm, 16'h0005, q, ACC_LOAD);
    hold_fills(vm, p);
    void'(lookup(0, vm, 16'h0007, p, ACC_LOAD));
    void'(lookup(2, vm, 16'h0007, p, ACC_STORE));
    wait_walks(vm, 16'h0007, p, 1, 200);
    wait_cycles(20);
    credit_hold[0] = 1'b1;
    credit_hold[1] = 1'b1;
    credit_hold[2] = 1'b1;
    for (int k = 0; k < 36; k++)
      void'(lookup(k % 3, vm, 16'h0005, q, ACC_LOAD));
    wait_cycles(40);
    release_fills(vm, p);
    for (int k = 0; k < 8; k++)
      void'(lookup(1, vm, 16'h0005, q, ACC_LOAD));
    wait_cycles(100);
    credit_hold[0] = 1'b0;
    credit_hold[1] = 1'b0;
    credit_hold[2] = 1'b0;
    wait_idle(4000, "full response queue");
    expect_walks(vm, 16'h0007, p, 1, "fill answers into a full response queue");
  endtask

  // Six pages of one set in each slice; the sets differ in every bit between slices and passes.
  function automatic bit [35:0] plru_page(int pass, int s, int i);
    return page(s, (pass == 0 ? 8'hA5 : 8'h5A) ^ 8'(s * 8'h25), 10 + i);
  endfunction

  // Pages for the full tables, with VPN bits 35:33 set.
  function automatic bit [35:0] full_page(int s, int j);
    return page(s, 60 + j, 25'h1C0_0000 | 25'(j * 25'h1_2D3));
  endfunction

  // MISSES AND MERGING
  task automatic test_misses();
    bit [15:0] vm;
    bit [35:0] p;
    int        plru_before [8][6];
    longint    load_serial;
    longint    store_serial;
    longint    fetch_serial;
    bit [13:0] attrs [8];
    vm = 16'h0010;

    // eight misses to one page in one cycle, then one cycle apart: one walk each time
    p = page(1, 40, 1);
    walker_hold = 1'b1;
    for (int c = 0; c < 8; c++)
      void'(lookup(c, vm, 16'h0001, p, ACC_LOAD));
    wait_cycles(40);
    expect_walks(vm, 16'h0001, p, 1, "eight misses to one page in one cycle");
    walker_hold = 1'b0;
    wait_idle(2000, "merge");
    p = page(2, 41, 1);
    walker_hold = 1'b1;
    for (int c = 0; c < 8; c++) begin
      void'(lookup(c, vm, 16'h0001, p, 2'(c % 3)));
      wait_cycles(1);
    end
    wait_cycles(40);
    expect_walks(vm, 16'h0001, p, 1, "misses to one page in consecutive cycles");
    walker_hold = 1'b0;
    wait_idle(2000, "merge");

    // sixteen misses to one page: the waiters fill and the rest are replayed
    p = page(3, 42, 1);
    walker_hold = 1'b1;
    for (int k = 0; k < 16; k++)
      void'(lookup(k % 8, vm, 16'h0001, p, 2'(k % 4)));
    wait_cycles(60);
    expect_walks(vm, 16'h0001, p, 1, "sixteen misses to one page");
    walker_hold = 1'b0;
    wait_idle(4000, "waiters full");
    expect_walks(vm, 16'h0001, p, 1, "replayed misses after the fill");

    // every table full, two more misses waiting in each slice. The pages have high VPN bits
    // set. All entries but one are allocated and then joined by a second core, so that every
    // join meets a free entry. The last entry then takes eight waiters from eight cores.
    walker_hold = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < mmt_entries - 1; j++)
        void'(lookup((s + j) % 8, vm, 16'hC3A5, full_page(s, j), ACC_LOAD));
    wait_walks_settled(3000);
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < mmt_entries - 1; j++)
        void'(lookup((s + j + 3) % 8, vm, 16'hC3A5, full_page(s, j), 2'(j % 3)));
    wait_cycles(60);
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        void'(lookup(c, vm, 16'hC3A5, full_page(s, mmt_entries - 1), 2'(c % 4)));
    wait_cycles(60);
    for (int s = 0; s < 8; s++)
      for (int j = mmt_entries; j < mmt_entries + 2; j++)
        void'(lookup((s + j) % 8, vm, 16'hC3A5, full_page(s, j), ACC_LOAD));
    wait_walks_settled(3000);
    for (int s = 0; s < 8; s++)
      if (model.in_flight_per_slice[s] != mmt_entries)
        fail($sformatf("slice %0d has %0d walks in flight with %0d misses sent, expected %0d", s,
                       model.in_flight_per_slice[s], mmt_entries + 2, mmt_entries));
    walker_hold = 1'b0;
    wait_idle(8000, "tables full");
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < mmt_entries + 2; j++)
        expect_walks(vm, 16'hC3A5, full_page(s, j), 1, "table-full replay");
    figure("mmt_entries", mmt_entries);

    // PLRU: one lookup at a time in one set of every slice, over six pages, each hit or miss
    // checked against the replacement model
    fill_delay_min = 1;
    fill_delay_max = 6;
    for (int pass = 0; pass < 2; pass++) begin
      replacement_set sets [8];
      int             pick [8];
      for (int s = 0; s < 8; s++)
        sets[s] = new();
      for (int step = 0; step < 48; step++) begin
        for (int s = 0; s < 8; s++) begin
          pick[s] = step < 4 ? step : urange(0, 5);
          plru_before[s][pick[s]] = model.walks_of(vm, 16'h0003, plru_page(pass, s, pick[s]));
          void'(lookup((s + step) % 8, vm, 16'h0003, plru_page(pass, s, pick[s]), ACC_LOAD));
        end
        wait_idle(2000, "PLRU");
        for (int s = 0; s < 8; s++) begin
          bit    hit;
          string how;
          hit = model.walks_of(vm, 16'h0003, plru_page(pass, s, pick[s])) == plru_before[s][pick[s]];
          how = "missed";
          if (hit)
            how = "hit";
          if (!sets[s].access(pick[s], hit))
            fail($sformatf("slice %0d set %02h: lookup %0d of page %0d %s, which no tree PLRU placement explains",
                           s, plru_page(pass, s, 0) >> 3 & 36'hFF, step, pick[s], how));
        end
      end
    end
    fill_delay_min = 4;
    fill_delay_max = 24;

    // a fill for a page that is already cached: one global page walked under two ASIDs
    p = page(6, 90, 7);
    model.pages.map_global(vm, p, ATTR_R | ATTR_W | ATTR_X | ATTR_U);
    hold_fills(vm, p);
    void'(lookup(0, vm, 16'h0001, p, ACC_LOAD));
    wait_walks(vm, 16'h0001, p, 1, 200);
    model.pages.map_global(vm, p, ATTR_R | ATTR_W | ATTR_X | ATTR_U);
    void'(lookup(1, vm, 16'h0002, p, ACC_LOAD));
    wait_walks(vm, 16'h0002, p, 1, 200);
    release_fills(vm, p);
    wait_idle(2000, "second fill of a cached page");
    for (int c = 0; c < 8; c++)
      void'(lookup(c, vm, 16'(c + 3), p, ACC_LOAD));
    wait_idle(2000, "second fill of a cached page");

    // permissions on the fill and on the hit, every access type
    attrs[0] = ATTR_R;
    attrs[1] = ATTR_R | ATTR_W;
    attrs[2] = ATTR_X;
    attrs[3] = ATTR_W;
    attrs[4] = 14'd0;
    attrs[5] = ATTR_R | ATTR_W | ATTR_X;
    attrs[6] = ATTR_R | ATTR_X | ATTR_U | 14'h2A50;
    attrs[7] = ATTR_W | ATTR_X | ATTR_U;
    for (int i = 0; i < 8; i++)
      model.pages.map_private(vm, 16'h0004, page(i, 110 + i, 20), attrs[i]);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 8; i++)
        for (int a = 0; a < 4; a++)
          void'(lookup((i + a) % 8, vm, 16'h0004, page(i, 110 + i, 20), 2'(a)));
      wait_idle(2000, "permissions");
    end

    // a load and a store merged on a read-only page, in both orders, then on the hit
    p = page(7, 120, 30);
    model.pages.map_private(vm, 16'h0005, p, ATTR_R | ATTR_U);
    hold_fills(vm, p);
    load_serial = lookup(0, vm, 16'h0005, p, ACC_LOAD);
    store_serial = lookup(1, vm, 16'h0005, p, ACC_STORE);
    fetch_serial = lookup(2, vm, 16'h0005, p, ACC_FETCH);
    wait_walks(vm, 16'h0005, p, 1, 200);
    wait_cycles(20);
    expect_walks(vm, 16'h0005, p, 1, "load and store merged");
    release_fills(vm, p);
    expect_status(load_serial, ST_TRANSLATION, "load merged with a store on a read-only page");
    expect_status(store_serial, ST_PERMISSION, "store merged with a load on a read-only page");
    expect_status(fetch_serial, ST_PERMISSION, "fetch merged on a read-only page");
    p = page(7, 121, 30);
    model.pages.map_private(vm, 16'h0005, p, ATTR_R | ATTR_U);
    hold_fills(vm, p);
    store_serial = lookup(3, vm, 16'h0005, p, ACC_STORE);
    wait_cycles(1);
    load_serial = lookup(4, vm, 16'h0005, p, ACC_LOAD);
    wait_walks(vm, 16'h0005, p, 1, 200);
    wait_cycles(20);
    expect_walks(vm, 16'h0005, p, 1, "store and load merged");
    release_fills(vm, p);
    expect_status(store_serial, ST_PERMISSION, "store first on a read-only page");
    expect_status(load_serial, ST_TRANSLATION, "load after a store on a read-only page");
    store_serial = lookup(5, vm, 16'h0005, p, ACC_STORE);
    load_serial = lookup(6, vm, 16'h0005, p, 2'd3);
    expect_status(store_serial, ST_PERMISSION, "store hit on a read-only page");
    expect_status(load_serial, ST_TRANSLATION, "access type 3 hit on a read-only page");
    expect_walks(vm, 16'h0005, p, 1, "hits on a read-only page");

    // walk faults of every fault, several waiters each
    for (int fault = 1; fault < 4; fault++) begin
      p = page(fault, 130, 40 + fault);
      model.pages.unmap(vm, 16'h0006, p, 2'(fault));
      hold_fills(vm, p);
      for (int c = 0; c < 3; c++)
        void'(lookup(c + fault, vm, 16'h0006, p, 2'(c)));
      wait_walks(vm, 16'h0006, p, 1, 200);
      wait_cycles(10);
      release_fills(vm, p);
      wait_idle(2000, "fault fill");
      lookup_wait(0, vm, 16'h0006, p, ACC_LOAD);
      if (status_of(request_serial - 1) != ST_FAULT)
        fail("lookup of an unmapped page not answered with a fault");
    end

    // lookups of one page on every cycle while its fill lands: one walk
    for (int t = 0; t < 12; t++) begin
      p = page(t % 8, 140 + t, 50);
      fill_delay_min = 3 + t;
      fill_delay_max = 3 + t;
      for (int k = 0; k < 40; k++)
        void'(lookup(1 + (k % 2) * (t % 7), vm, 16'h0007, p, ACC_LOAD));
      wait_idle(2000, "lookups across a fill");
      expect_walks(vm, 16'h0007, p, 1, "lookups of one page across its fill");
    end
    fill_delay_min = 4;
    fill_delay_max = 24;

    phase("miss_after_fill_write");
    miss_after_fill_write(1'b0);
    phase("miss_global_other_asid_during_fill");
    miss_after_fill_write(1'b1);
    phase("fill_global_two_asids_back_to_back");
    fill_global_two_asids_back_to_back();
    phase("response_queue_full_fill_answers");
    response_queue_full_fill_answers();

    // random mix with a small working set
    for (int k = 0; k < 1500; k++)
      void'(lookup(urange(0, 7), vm, 16'(urange(8, 9)), page(urange(0, 7), urange(0, 3), urange(0, 5)),
                   2'(urange(0, 3))));
    wait_idle(20000, "random misses");
  endtask

  // SHOOTDOWN
  task automatic test_shootdown();
    phase("shootdown_order");
    shootdown_order();
    phase("shootdown_kinds");
    shootdown_kinds();
    phase("shootdown_kept_walks");
    shootdown_kept_walks();
    phase("shootdown_slow_fill");
    shootdown_slow_fill();
    phase("shootdown_held_hit");
    shootdown_held_hit();
    phase("shootdown_global");
    shootdown_global();
    phase("inv_va_during_fill_answers");
    inv_va_during_fill_answers();
    phase("inv_completion_after_old_response");
    for (int d = 0; d <= 16; d++)
      inv_completion_after_old_response(d);
    phase("inv_asid_two_slices_one_late");
    inv_asid_two_slices_one_late();
    phase("inv_order_ports_slice_blocked");
    inv_order_ports_slice_blocked();
    phase("inv_behind_queued_hits");
    inv_behind_queued_hits();
    phase("kept_walks_full_table");
    kept_walks_full_table();
  endtask

  // QUEUED OLD HITS
  // One core without credit back-pressures a slice until hits wait in the slice's own response
  // queue, behind the column return FIFO, and another port invalidates the page. The credits come
  // back one at a time, so the completion has every chance to pass a queued old hit.
  localparam int QUEUED_HITS    = 24;    // 8 credits, egress, 5 FIFO entries, output register and a queue
  localparam int CREDIT_SPACING = 24;

  task automatic inv_behind_queued_hits();
    bit [15:0] vm;
    bit [35:0] p;
    longint    shoot;
    longint    hits [$];
    int        owner;
    int        sender;
    vm = 16'h006A;
    for (int s = 0; s < 8; s++) begin
      owner = (s + 3) % 8;
      sender = (s + 4) % 8;
      p = page(s, 8'h5A, 14);
      lookup_wait(owner, vm, 16'h0009, p, ACC_LOAD);
      credit_hold[owner] = 1'b1;
      hits.delete();
      for (int k = 0; k < QUEUED_HITS; k++)
        hits.push_back(lookup(owner, vm, 16'h0009, p, ACC_LOAD));
      wait_cycles(120);
      model.pages.remap(vm, 16'h0009, p);
      shoot = inv_va(sender, vm, 16'h0009, p);
      wait_cycles(150);
      if (answer_of.exists(shoot))
        fail($sformatf("slice %0d: completion while hits of the page waited for core credit", s));
      while (core[owner].outstanding() > 0 || core[owner].queue.size() > 0) begin
        credit_hold[owner] = 1'b0;
        wait_cycles(1);
        credit_hold[owner] = 1'b1;
        wait_cycles(CREDIT_SPACING);
      end
      credit_hold[owner] = 1'b0;
      wait_answer(shoot, 2000);
      foreach (hits[k])
        wait_answer(hits[k], 2000);
      wait_idle(2000, "queued old hits");
      lookup_wait(owner, vm, 16'h0009, p, ACC_LOAD);
      if (status_of(request_serial - 1) != 2'd0)
        fail($sformatf("slice %0d: no translation after the queued old hits", s));
    end
  endtask

  // FULL TABLE ACROSS AN ASID SWEEP
  // Every slice's table is filled with held walks, alternately covered by an invalidation by
  // ASID and not (another ASID, or the same ASID under another VMID). The second pass swaps
  // the two, so every entry holds an uncovered walk once. Uncovered fills must be installed.
  task automatic kept_walks_full_table();
    bit [15:0] va;
    bit [15:0] vb;
    bit [15:0] vm [8][24];
    bit [15:0] as [8][24];
    bit [35:0] p [8][24];
    bit        covered [8][24];
    longint    shoot;
    va = 16'h006B;
    vb = 16'h006C;
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < mmt_entries; k++) begin
          covered[s][k] = (k + pass) % 2 == 0;
          vm[s][k] = (!covered[s][k] && k % 4 == 1) ? vb : va;
          as[s][k] = (!covered[s][k] && k % 4 != 1) ? 16'h0012 : 16'h0011;
          p[s][k] = page(s, 8'h20 + 8'(k), 20 + pass);
          hold_fills(vm[s][k], p[s][k]);
          void'(lookup(s, vm[s][k], as[s][k], p[s][k], ACC_LOAD));
        end
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < mmt_entries; k++)
          wait_walks(vm[s][k], as[s][k], p[s][k], 1, 2000);
      shoot = inv_asid(0, va, 16'h0011);
      wait_cycles(100);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < mmt_entries; k++)
          release_fills(vm[s][k], p[s][k]);
      wait_answer(shoot, 5000);
      wait_idle(4000, "full table across an ASID sweep");
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < mmt_entries; k++)
          void'(lookup((s + 1) % 8, vm[s][k], as[s][k], p[s][k], ACC_LOAD));
      wait_idle(4000, "full table across an ASID sweep");
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < mmt_entries; k++)
          expect_walks(vm[s][k], as[s][k], p[s][k], covered[s][k] ? 2 : 1,
                       covered[s][k] ? "walk covered by an invalidation by ASID, full table"
                                     : "walk not covered by an invalidation by ASID, full table");
    end
  endtask

  task automatic ahb_invalidate_all_background();
    ahb_job_done = 1'b0;
    fork
      begin
        ahb_invalidate_all(20000);
        ahb_job_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_ahb_job(int limit);
    int waited;
    waited = 0;
    while (!ahb_job_done) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        fail("AHB-Lite invalidate-all not finished");
    end
  endtask

  // Invalidations from several ports, in one cycle and in order, while one slice is blocked
  // by a full table of held walks. Sweeps take 512 cycles each, so most are by VA.
  task automatic shootdown_order();
    bit [15:0] vm;
    int        busy;
    vm = 16'h0040;
    for (int round = 0; round < 2; round++) begin
      busy = (round * 3 + 3) % 8;
      walker_hold = 1'b1;
      for (int j = 0; j < mmt_entries + 6; j++)
        void'(lookup(j % 8, vm, 16'h0001, page(busy, j + round * 32, 1), ACC_LOAD));
      wait_cycles(30);
      void'(lookup(5, vm, 16'h0001, page(busy, 250, 1), ACC_LOAD));
      void'(inv_va(5, vm, 16'h0001, page((busy + 1) % 8, 7, 1)));
      wait_cycles(urange(0, 3));
      void'(inv_va(2, vm, 16'h0001, page((busy + 2) % 8, 7, 1)));
      if (round == 1)
        void'(inv_asid(7, 16'h0041, 16'h0003));
      wait_cycles(urange(0, 2));
      if (round == 0)
        void'(inv_vmid(1, 16'h0042));
      void'(inv_va(3, 16'h0043, 16'h0001, page(busy, 9, 1)));
      void'(inv_va(4, 16'h0043, 16'h0002, page(busy, 9, 1)));
      void'(inv_va(6, 16'h0043, 16'h0003, page((busy + 5) % 8, 9, 1)));
      if (round == 1)
        ahb_invalidate_all_background();
      for (int k = 0; k < 16; k++) begin
        int port;
        port = urange(0, 7);
        void'(inv_va(port, 16'h0044, 16'(urange(1, 3)), page(urange(0, 7), urange(0, 255), 1)));
        if (percent(50))
          wait_cycles(urange(0, 4));
      end
      wait_cycles(200);
      walker_hold = 1'b0;
      if (round == 1)
        wait_ahb_job(20000);
      wait_idle(20000, "invalidation order");
    end
  endtask

  // Each kind of invalidation clears what it covers and keeps the rest.
  task automatic shootdown_kinds();
    bit [15:0] va;
    bit [15:0] vb;
    bit [35:0] p1;
    bit [35:0] q;
    bit [35:0] g;
    va = 16'h0050;
    vb = 16'h0051;
    p1 = page(0, 20, 5);
    q = page(1, 21, 5);
    g = page(2, 22, 5);
    model.pages.map_global(va, g, ATTR_R | ATTR_W | ATTR_X | ATTR_U);
    void'(lookup(0, va, 16'h0001, p1, ACC_LOAD));
    void'(lookup(1, va, 16'h0002, p1, ACC_LOAD));
    void'(lookup(2, va, 16'h0001, q, ACC_LOAD));
    void'(lookup(3, va, 16'h0001, g, ACC_LOAD));
    void'(lookup(4, vb, 16'h0001, p1, ACC_LOAD));
    wait_idle(2000, "kinds warm-up");

    // by VA: one page of one ASID
    model.pages.remap(va, 16'h0001, p1);
    wait_answer(inv_va(0, va, 16'h0001, p1), 5000);
    lookup_wait(1, va, 16'h0002, p1, ACC_LOAD);
    lookup_wait(2, va, 16'h0001, q, ACC_LOAD);
    lookup_wait(3, va, 16'h0001, g, ACC_LOAD);
    lookup_wait(4, vb, 16'h0001, p1, ACC_LOAD);
    lookup_wait(5, va, 16'h0001, p1, ACC_LOAD);
    expect_walks(va, 16'h0002, p1, 1, "same VPN under another ASID kept by an invalidation by VA");
    expect_walks(va, 16'h0001, q, 1, "other VPN kept by an invalidation by VA");
    expect_walks(va, 16'h0001, g, 1, "other global VPN kept by an invalidation by VA");
    expect_walks(vb, 16'h0001, p1, 1, "other VMID kept by an invalidation by VA");
    expect_walks(va, 16'h0001, p1, 2, "page invalidated by VA");

    // by VA under another ASID clears a global page
    model.pages.remap(va, 16'h0001, g);
    wait_answer(inv_va(6, va, 16'h0009, g), 5000);
    lookup_wait(7, va, 16'h0001, g, ACC_LOAD);
    expect_walks(va, 16'h0001, g, 2, "global page invalidated by VA under another ASID");
    lookup_wait(0, va, 16'h0001, q, ACC_LOAD);
    expect_walks(va, 16'h0001, q, 1, "other VPN kept by an invalidation by VA");

    // by ASID: non-global pages of that ASID only
    model.pages.remap(va, 16'h0001, p1);
    model.pages.remap(va, 16'h0001, q);
    wait_answer(inv_asid(2, va, 16'h0001), 5000);
    lookup_wait(3, va, 16'h0001, g, ACC_LOAD);
    lookup_wait(4, va, 16'h0002, p1, ACC_LOAD);
    lookup_wait(5, vb, 16'h0001, p1, ACC_LOAD);
    lookup_wait(6, va, 16'h0001, p1, ACC_LOAD);
    lookup_wait(7, va, 16'h0001, q, ACC_LOAD);
    expect_walks(va, 16'h0001, g, 2, "global page kept by an invalidation by ASID");
    expect_walks(va, 16'h0002, p1, 1, "other ASID kept by an invalidation by ASID");
    expect_walks(vb, 16'h0001, p1, 1, "other VMID kept by an invalidation by ASID");
    expect_walks(va, 16'h0001, p1, 3, "page invalidated by ASID");
    expect_walks(va, 16'h0001, q, 2, "page invalidated by ASID");

    // by VMID: every page of that VMID, global ones too
    model.pages.remap(va, 16'h0002, p1);
    model.pages.remap(va, 16'h0001, g);
    wait_answer(inv_vmid(3, va), 5000);
    lookup_wait(4, vb, 16'h0001, p1, ACC_LOAD);
    lookup_wait(5, va, 16'h0002, p1, ACC_LOAD);
    lookup_wait(6, va, 16'h0001, g, ACC_LOAD);
    expect_walks(vb, 16'h0001, p1, 1, "other VMID kept by an invalidation by VMID");
    expect_walks(va, 16'h0002, p1, 2, "page invalidated by VMID");
    expect_walks(va, 16'h0001, g, 3, "global page invalidated by VMID");

    // invalidate-all from the AHB-Lite side
    model.pages.remap(vb, 16'h0001, p1);
    ahb_invalidate_all(20000);
    lookup_wait(7, vb, 16'h0001, p1, ACC_LOAD);
    expect_walks(vb, 16'h0001, p1, 2, "page cleared by invalidate-all");
  endtask

  // RACES
  task automatic test_races();
    phase("inv_va_during_fill");
    for (int s = 0; s < 8; s += 7)
      for (int d = -16; d <= 22; d++)
        fill_race(s, d);
    phase("inv_asid_during_fill");
    for (int group = 0; group < 5; group++)
      inv_asid_during_fill(group);
    phase("sweep_with_fills");
    sweep_with_fills(0);
  endtask

  // One invalidation by ASID and a covered fill in each slice, the fill of slice s taken d cycles
  // before the invalidation is accepted, with d from -16 to 16 over five groups.
  task automatic inv_asid_during_fill(int group);
    bit [15:0] vm;
    bit [35:0] p [8];
    int        d [8];
    longint    shoot;
    int        first_step;
    int        last_step;
    vm = 16'h006C + 16'(group);
    fill_delay_min = 1;
    fill_delay_max = 1;
    for (int s = 0; s < 8; s++) begin
      d[s] = -16 + 8 * group + s;
      if (d[s] > 16)
        d[s] = 16;
      p[s] = page(s, 0, 12);
      hold_fills(vm, p[s]);
      void'(lookup(s, vm, 16'h0007, p[s], ACC_LOAD));
    end
    for (int s = 0; s < 8; s++)
      wait_walks(vm, 16'h0007, p[s], 1, 400);
    for (int s = 0; s < 8; s++)
      model.pages.remap(vm, 16'h0007, p[s]);
    first_step = 0;
    last_step = 0;
    for (int s = 0; s < 8; s++) begin
      if (-d[s] < first_step)
        first_step = -d[s];
      if (-d[s] > last_step)
        last_step = -d[s];
    end
    for (int step = first_step; step <= last_step; step++) begin
      for (int s = 0; s < 8; s++)
        if (-d[s] == step)
          release_fills(vm, p[s]);
      if (step == 0)
        shoot = inv_asid(urange(0, 7), vm, 16'h0007);
      wait_cycles(1);
    end
    wait_answer(shoot, 5000);
    wait_idle(2000, "ASID sweep meeting fills");
    for (int s = 0; s < 8; s++)
      void'(lookup(s, vm, 16'h0007, p[s], ACC_LOAD));
    wait_idle(2000, "ASID sweep meeting fills");
    for (int s = 0; s < 8; s++)
      expect_walks(vm, 16'h0007, p[s], 2, "lookup after an invalidation by ASID that met a fill");
    fill_delay_min = 4;
    fill_delay_max = 24;
  endtask

  // An invalidation by VA accepted d cycles after the fill of the same page (before it for d < 0).
  task automatic fill_race(int s, int d);
    bit [15:0] vm;
    bit [35:0] p;
    longint    first;
    longint    shoot;
    vm = 16'h0060;
    fill_delay_min = 1;
    fill_delay_max = 1;
    p = page(s, 30 + d, 2 + s);
    hold_fills(vm, p);
    first = lookup(urange(0, 7), vm, 16'h0001, p, ACC_LOAD);
    wait_walks(vm, 16'h0001, p, 1, 200);
    model.pages.remap(vm, 16'h0001, p);
    if (d >= 0) begin
      release_fills(vm, p);
      wait_cycles(d);
      shoot = inv_va(urange(0, 7), vm, 16'h0001, p);
    end else begin
      shoot = inv_va(urange(0, 7), vm, 16'h0001, p);
      wait_cycles(-d);
      release_fills(vm, p);
    end
    wait_answer(shoot, 5000);
    wait_answer(first, 5000);
    lookup_wait(urange(0, 7), vm, 16'h0001, p, ACC_LOAD);
    expect_walks(vm, 16'h0001, p, 2, "lookup after an invalidation that met a fill");
    fill_delay_min = 4;
    fill_delay_max = 24;
  endtask

  // An invalidation by ASID sweeping while covered fills land one a cycle in set order, in three
  // slices at staggered times, so that each meets the sweep over a range of offsets.
  task automatic sweep_with_fills(int start);
    bit [15:0] vm;
    bit [35:0] pages [$];
    int        slices [3];
    longint    shoot;
    int        count;
    vm = 16'h0061 + 16'(start);
    slices = '{0, 5, 2};
    count = mmt_entries - 1;
    fill_delay_min = 1;
    fill_delay_max = 1;
    foreach (slices[k])
      for (int j = 0; j < count; j++)
        pages.push_back(page(slices[k], j, 6));
    foreach (pages[i]) begin
      hold_fills(vm, pages[i]);
      void'(lookup(i % 8, vm, 16'h0003, pages[i], ACC_LOAD));
    end
    foreach (pages[i])
      wait_walks(vm, 16'h0003, pages[i], 1, 800);
    foreach (pages[i])
      model.pages.remap(vm, 16'h0003, pages[i]);
    shoot = inv_asid(4, vm, 16'h0003);
    wait_cycles(start);
    foreach (pages[i]) begin
      release_fills(vm, pages[i]);
      wait_cycles(1);
      if (i % 5 == 0)
        void'(lookup(5 + i % 3, vm, 16'h0003, pages[i], ACC_LOAD));
    end
    wait_answer(shoot, 20000);
    foreach (pages[i])
      void'(lookup(i % 8, vm, 16'h0003, pages[i], ACC_LOAD));
    wait_idle(5000, "sweep with fills");
    fill_delay_min = 4;
    fill_delay_max = 24;
  endtask

  // A walk that read the old PTE, with its fill held past the invalidation.
  task automatic shootdown_slow_fill();
    bit [15:0] vm;
    bit [35:0] p;
    longint    first;
    longint    second;
    longint    shoot;
    vm = 16'h0062;
    p = page(4, 33, 8);
    hold_fills(vm, p);
    first = lookup(0, vm, 16'h0001, p, ACC_LOAD);
    second = lookup(3, vm, 16'h0001, p, ACC_STORE);
    wait_walks(vm, 16'h0001, p, 1, 200);
    wait_cycles(10);
    model.pages.remap(vm, 16'h0001, p);
    shoot = inv_va(1, vm, 16'h0001, p);
    wait_cycles(300);
    if (answer_of.exists(shoot))
      fail("invalidation completed while the fill of a covered walk was held");
    release_fills(vm, p);
    wait_answer(shoot, 5000);
    wait_answer(first, 5000);
    wait_answer(second, 5000);
    for (int c = 0; c < 8; c++)
      void'(lookup(c, vm, 16'h0001, p, ACC_LOAD));
    wait_idle(2000, "slow fill");
    expect_walks(vm, 16'h0001, p, 2, "lookups after an invalidation that waited for a slow fill");
  endtask

  // Hits held in the return path of every slice because the cores give no credit back; the
  // invalidation's completion must wait until the last of them has left.
  task automatic shootdown_held_hit();
    bit [15:0] vm;
    bit [35:0] held [8];
    int        owner [8];
    longint    shoot;
    vm = 16'h0063;
    for (int s = 0; s < 8; s++) begin
      held[s] = page(s, 44, 8);
      owner[s] = s == 0 ? 7 : s;
      void'(lookup(owner[s], vm, 16'h0001, held[s], ACC_LOAD));
    end
    wait_idle(2000, "held hits warm-up");
    wait_cycles(20);
    for (int c = 1; c < 8; c++)
      credit_hold[c] = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < core[owner[s]].credits / 2 + 10; k++)
        void'(lookup(owner[s], vm, 16'h0001, held[s], ACC_LOAD));
    wait_cycles(80);
    for (int s = 0; s < 8; s++)
      model.pages.remap(vm, 16'h0001, held[s]);
    shoot = inv_vmid(0, vm);
    wait_cycles(150);
    for (int c = 1; c < 8; c++) begin
      if (answer_of.exists(shoot))
        fail("invalidation completed while covered hits were held for lack of core credit");
      credit_hold[c] = 1'b0;
      wait_cycles(30);
    end
    wait_answer(shoot, 5000);
    wait_idle(4000, "held hits");
    for (int s = 0; s < 8; s++)
      void'(lookup(s, vm, 16'h0001, held[s], ACC_LOAD));
    wait_idle(2000, "held hits");
    for (int s = 0; s < 8; s++)
      expect_walks(vm, 16'h0001, held[s], 2, "lookup after an invalidation that waited for held hits");
  endtask

  // A fill with two waiters answers them while their ports give no credit back, and an
  // invalidation of the page follows; its completion must wait for both old answers.
  task automatic inv_va_during_fill_answers();
    bit [15:0] vm;
    bit [35:0] p;
    bit [35:0] other [3];
    longint    shoot;
    vm = 16'h0067;
    p = page(4, 8'h31, 9);
    for (int k = 0; k < 3; k++) begin
      other[k] = page(4, 8'h32 + 8'(k), 9);
      lookup_wait(0, vm, 16'h0007, other[k], ACC_LOAD);
    end
    hold_fills(vm, p);
    void'(lookup(0, vm, 16'h0007, p, ACC_LOAD));
    void'(lookup(2, vm, 16'h0007, p, ACC_LOAD));
    wait_walks(vm, 16'h0007, p, 1, 200);
    credit_hold[0] = 1'b1;
    credit_hold[2] = 1'b1;
    for (int k = 0; k < 32; k++)
      void'(lookup(k % 2 == 0 ? 0 : 2, vm, 16'h0007, other[k % 3], ACC_LOAD));
    wait_cycles(60);
    model.pages.remap(vm, 16'h0007, p);
    release_fills(vm, p);
    wait_cycles(10);
    shoot = inv_va(1, vm, 16'h0007, p);
    wait_cycles(100);
    if (answer_of.exists(shoot))
      fail("invalidation completed while old answers of a fill were held for lack of core credit");
    credit_hold[0] = 1'b0;
    credit_hold[2] = 1'b0;
    wait_answer(shoot, 5000);
    wait_idle(4000, "fill answers held");
    void'(lookup(0, vm, 16'h0007, p, ACC_LOAD));
    void'(lookup(2, vm, 16'h0007, p, ACC_LOAD));
    wait_idle(2000, "fill answers held");
    expect_walks(vm, 16'h0007, p, 2, "lookups after an invalidation that met held fill answers");
  endtask

  // Port 0 has no credit left when the old answer of a fill comes back, and the invalidation
  // is accepted d cycles after that fill.
  task automatic inv_completion_after_old_response(int d);
    bit [15:0] vm;
    bit [35:0] p;
    bit [35:0] q;
    longint    first;
    longint    shoot;
    vm = 16'h0068;
    p = page(d % 8, 8'h40 + 8'(d), 9);
    q = page(d % 8, 8'h40 + 8'(d), 10);
    fill_delay_min = 1;
    fill_delay_max = 1;
    lookup_wait(0, vm, 16'h0007, q, ACC_LOAD);
    hold_fills(vm, p);
    first = lookup(0, vm, 16'h0007, p, ACC_LOAD);
    wait_walks(vm, 16'h0007, p, 1, 200);
    wait_cycles(10);
    credit_hold[0] = 1'b1;
    for (int k = 0; k < core[0].credits; k++)
      void'(lookup(0, vm, 16'h0007, q, ACC_LOAD));
    wait_cycles(40);
    model.pages.remap(vm, 16'h0007, p);
    release_fills(vm, p);
    wait_cycles(d);
    shoot = inv_va(1, vm, 16'h0007, p);
    wait_cycles(60);
    if (answer_of.exists(shoot))
      fail($sformatf("completion %0d cycles after the fill, while the old answer waited for a credit", d));
    credit_hold[0] = 1'b0;
    wait_answer(shoot, 5000);
    wait_answer(first, 5000);
    lookup_wait(0, vm, 16'h0007, p, ACC_LOAD);
    expect_walks(vm, 16'h0007, p, 2, "lookup after a completion that waited for an old answer");
    fill_delay_min = 4;
    fill_delay_max = 24;
  endtask

  // An invalidation by ASID whose only covered walk is held in one slice; every other slice
  // is done early and the completion must still wait for that fill.
  task automatic inv_asid_two_slices_one_late();
    bit [15:0] vm;
    bit [35:0] p;
    bit [35:0] q;
    longint    shoot;
    vm = 16'h0069;
    p = page(1, 8'h50, 9);
    q = page(6, 8'h51, 9);
    hold_fills(vm, p);
    void'(lookup(0, vm, 16'h0007, p, ACC_LOAD));
    wait_walks(vm, 16'h0007, p, 1, 200);
    lookup_wait(0, vm, 16'h0007, q, ACC_LOAD);
    model.pages.remap(vm, 16'h0007, p);
    shoot = inv_asid(1, vm, 16'h0007);
    wait_cycles(200);
    if (answer_of.exists(shoot))
      fail("invalidation by ASID completed before the fill of a covered walk in one slice");
    wait_cycles(400);
    if (answer_of.exists(shoot))
      fail("invalidation by ASID completed before the fill of a covered walk in one slice");
    release_fills(vm, p);
    wait_answer(shoot, 5000);
    wait_idle(2000, "one late slice");
    lookup_wait(0, vm, 16'h0007, p, ACC_LOAD);
    lookup_wait(2, vm, 16'h0007, q, ACC_LOAD);
    expect_walks(vm, 16'h0007, p, 2, "lookup after an invalidation by ASID that waited for one slice");
    expect_walks(vm, 16'h0007, q, 2, "lookup after an invalidation by ASID");
  endtask

  // An ASID sweep holds lookups everywhere; port 1 has a lookup waiting behind it and then
  // invalidates, and port 2 invalidates 0 to 4 cycles later.
  task automatic inv_order_ports_slice_blocked();
    bit [15:0] vm;
    longint    load;
    longint    first;
    vm = 16'h006A;
    void'(inv_asid(0, vm, 16'h0007));
    wait_cycles(20);
    for (int d = 0; d <= 4; d++) begin
      load = lookup(1, vm, 16'h0005, page(d, 8'h55, 9), ACC_LOAD);
      while (!accept_cycle.exists(load))
        wait_cycles(1);
      first = inv_va(1, vm, 16'h0005, page(d, 8'h56, 9));
      if (d == 0)
        void'(inv_va(2, vm, 16'h0007, page(d, 8'h57, 9)));
      else begin
        while (!accept_cycle.exists(first))
          wait_cycles(1);
        wait_cycles(d - 1);
        void'(inv_va(2, vm, 16'h0007, page(d, 8'h57, 9)));
      end
      wait_cycles(20);
    end
    wait_idle(4000, "order behind a sweep");
  endtask

  // Walks in flight that an invalidation does not cover are installed, and those it covers
  // are not, in every slice.
  task automatic shootdown_kept_walks();
    bit [15:0] va;
    bit [15:0] vb;
    bit [35:0] p [8];
    bit [35:0] r [8];
    bit [35:0] x [8];
    longint    shoot [$];
    va = 16'h0065;
    vb = 16'h0066;
    for (int s = 0; s < 8; s++) begin
      p[s] = page(s, 8'h71, 11);
      r[s] = page(s, 8'h72, 11);
      x[s] = page(s, 8'h73, 11);
      hold_fills(va, p[s]);
      hold_fills(vb, p[s]);
      hold_fills(va, r[s]);
      hold_fills(va, x[s]);
      void'(lookup(s, vb, 16'h0001, p[s], ACC_LOAD));
      void'(lookup((s + 1) % 8, va, 16'h0002, r[s], ACC_LOAD));
      void'(lookup((s + 2) % 8, va, 16'h0001, x[s], ACC_LOAD));
    end
    for (int s = 0; s < 8; s++) begin
      wait_walks(vb, 16'h0001, p[s], 1, 400);
      wait_walks(va, 16'h0002, r[s], 1, 400);
      wait_walks(va, 16'h0001, x[s], 1, 400);
    end
    // The invalidations by VA cover no walk in flight, so they complete while every fill is held.
    for (int s = 0; s < 8; s++)
      shoot.push_back(inv_va(s, va, 16'h0001, p[s]));
    foreach (shoot[i])
      wait_answer(shoot[i], 5000);
    shoot.push_back(inv_asid(0, va, 16'h0001));
    wait_cycles(100);
    for (int s = 0; s < 8; s++) begin
      release_fills(va, p[s]);
      release_fills(vb, p[s]);
      release_fills(va, r[s]);
      release_fills(va, x[s]);
    end
    foreach (shoot[i])
      wait_answer(shoot[i], 5000);
    wait_idle(4000, "kept walks");
    for (int s = 0; s < 8; s++) begin
      void'(lookup(s, vb, 16'h0001, p[s], ACC_LOAD));
      void'(lookup((s + 3) % 8, va, 16'h0002, r[s], ACC_LOAD));
      void'(lookup((s + 4) % 8, va, 16'h0001, x[s], ACC_LOAD));
    end
    wait_idle(2000, "kept walks");
    for (int s = 0; s < 8; s++) begin
      expect_walks(vb, 16'h0001, p[s], 1, "walk of another VMID across an invalidation by VA");
      expect_walks(va, 16'h0002, r[s], 1, "walk of another ASID across an invalidation by ASID");
      expect_walks(va, 16'h0001, x[s], 2, "walk covered by an invalidation by ASID");
    end

    // by VMID: the other VMID's walks are installed, the VMID's own are not
    shoot.delete();
    for (int s = 0; s < 8; s++) begin
      p[s] = page(s, 8'h74, 11);
      hold_fills(va, p[s]);
      hold_fills(vb, p[s]);
      void'(lookup(s, vb, 16'h0003, p[s], ACC_LOAD));
      void'(lookup((s + 5) % 8, va, 16'h0003, p[s], ACC_LOAD));
    end
    for (int s = 0; s < 8; s++) begin
      wait_walks(vb, 16'h0003, p[s], 1, 400);
      wait_walks(va, 16'h0003, p[s], 1, 400);
    end
    shoot.push_back(inv_vmid(6, va));
    wait_cycles(100);
    for (int s = 0; s < 8; s++) begin
      release_fills(va, p[s]);
      release_fills(vb, p[s]);
    end
    wait_answer(shoot[0], 5000);
    wait_idle(4000, "kept walks");
    for (int s = 0; s < 8; s++) begin
      void'(lookup(s, vb, 16'h0003, p[s], ACC_LOAD));
      void'(lookup((s + 6) % 8, va, 16'h0003, p[s], ACC_LOAD));
    end
    wait_idle(2000, "kept walks");
    for (int s = 0; s < 8; s++) begin
      expect_walks(vb, 16'h0003, p[s], 1, "walk of another VMID across an invalidation by VMID");
      expect_walks(va, 16'h0003, p[s], 2, "walk covered by an invalidation by VMID");
    end
  endtask

  // A walk under ASID 7 in flight when an invalidation by VA arrives under ASID 5, first of
  // a global page and then of a private one.
  task automatic shootdown_global();
    bit [15:0] vm;
    bit [35:0] p;
    longint    shoot;
    vm = 16'h0064;
    for (int private_page = 0; private_page < 2; private_page++) begin
      p = page(6 + private_page, 55, 8);
      if (!private_page)
        model.pages.map_global(vm, p, ATTR_R | ATTR_X | ATTR_U);
      hold_fills(vm, p);
      void'(lookup(0, vm, 16'h0007, p, ACC_LOAD));
      wait_walks(vm, 16'h0007, p, 1, 200);
      model.pages.remap(vm, 16'h0007, p);
      shoot = inv_va(2, vm, 16'h0005, p);
      wait_cycles(200);
      if (answer_of.exists(shoot))
        fail("invalidation by VA under ASID 5 completed before the fill of a walk under ASID 7");
      release_fills(vm, p);
      wait_answer(shoot, 5000);
      wait_idle(2000, "walk under another ASID");
      lookup_wait(0, vm, 16'h0007, p, ACC_LOAD);
      expect_walks(vm, 16'h0007, p, 2, "page walked under ASID 7 across an invalidation by VA under ASID 5");
      for (int c = 1; c < 8; c++)
        void'(lookup(c, vm, 16'(5 + c), p, ACC_LOAD));
      wait_idle(2000, "walk under another ASID");
    end
  endtask

  // CREDITS
  task automatic test_credits();
    int     given [8];
    int     slow [8];
    longint first;
    longint second;
    given = '{1, 1, 2, 3, 15, 1, 4, 1};
    slow = '{40, 1, 12, 3, 0, 25, 6, 60};

    // New credit counts need a core reset. Pulses in reset and before ready must be ignored.
    core_reset_begin();
    foreach (core[c]) begin
      core[c].credits = given[c];
      core[c].return_min = 1;
      core[c].return_max = 1 + slow[c];
      core[c].stray_pulses = 4 + c;
    end
    #(RESET_MIN_NS);
    foreach (core[c])
      core[c].early_pulses = 3 + c;
    core_reset_end();
    wait_ports_ready(TAG_INIT_MAX_CYCLES);

    // a single credit held back: the second response must wait for it
    lookup_wait(0, 16'h0070, 16'h0001, page(0, 1, 1), ACC_LOAD);
    lookup_wait(0, 16'h0070, 16'h0001, page(1, 1, 1), ACC_LOAD);
    wait_cycles(80);
    credit_hold[0] = 1'b1;
    first = lookup(0, 16'h0070, 16'h0001, page(0, 1, 1), ACC_LOAD);
    second = lookup(0, 16'h0070, 16'h0001, page(1, 1, 1), ACC_LOAD);
    wait_cycles(200);
    if (!answer_of.exists(first) || answer_of.exists(second))
      fail("core0 with one credit: expected exactly one response while its credit is held");
    credit_hold[0] = 1'b0;
    wait_answer(second, 500);

    // random traffic on every port, hits, misses and invalidations
    idle_junk = 1'b1;
    foreach (core[c])
      core[c].issue_percent = 40 + 8 * c;
    for (int c = 0; c < 8; c++)
      stream(c, 16'h0071, 16'h0001, 36'd0, 600, 0, 1'b1);
    for (int k = 0; k < 60; k++) begin
      bit [35:0] vpn;
      wait_cycles(urange(10, 60));
      vpn = 36'(urange(0, 599));
      model.pages.remap(16'h0071, 16'h0001, vpn);
      void'(inv_va(urange(0, 7), 16'h0071, 16'h0001, vpn));
    end
    streams_off();
    wait_idle(20000, "credits");
    idle_junk = 1'b0;
    wait_cycles(80);
    foreach (core[c]) begin
      if (core[c].block_credits != core[c].credits)
        fail($sformatf("core%0d: the block holds %0d credits at rest, the core gave %0d", c, core[c].block_credits,
                       core[c].credits));
      core[c].issue_percent = 100;
    end
  endtask

  // AHB-LITE REGISTERS
  task automatic test_ahb();
    bit [31:0] data;
    bit [11:0] unmapped [$];
    bit [15:0] vm;
    bit [35:0] p;
    fill_t     stray;
    vm = 16'h0080;

    // every register, reset values, and writes to read-only ones
    ahb_check(REG_ID, 32'h4C4C_5442, "ID");
    ahb_check(REG_CONFIG, {24'h000408, 8'(mmt_entries)}, "CONFIG");
    ahb_check(REG_CTRL, 32'd0, "CTRL");
    ahb_check(REG_STATUS, 32'd0, "STATUS");
    ahb_check(REG_BIST_RESULT, 32'd0, "BIST_RESULT");
    ahb_check(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS");
    ahb_check(REG_STRAY_FILLS, 32'd0, "STRAY_FILLS");
    ahb_expect(1'b0, REG_ERR_INJECT, 3'd2, 1'b0, data);
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_write(REG_CONFIG, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    ahb_check(REG_ID, 32'h4C4C_5442, "ID after a write");
    ahb_check(REG_CONFIG, {24'h000408, 8'(mmt_entries)}, "CONFIG after a write");
    ahb_check(REG_BIST_RESULT, 32'd0, "BIST_RESULT after a write");

    // size other than 32 bits, and addresses not listed
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_expect(1'b0, REG_ID, 3'(size), 1'b1, data);
      ahb_expect(1'b1, REG_STATUS, 3'(size), 1'b1, data);
      ahb_expect(1'b0, REG_STRAY_FILLS, 3'(size), 1'b1, data);
    end
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h006,
                 12'h00B, 12'h017};
    foreach (unmapped[i]) begin
      ahb_expect(1'b0, unmapped[i], 3'd2, 1'b1, data);
      ahb_expect(1'b1, unmapped[i], 3'd2, 1'b1, data);
    end
    ahb_unselected();

    // parity: tag word, entry word or both in every slice, into a different way of a set each
    // time; one error each, and the page walked again
    for (int k = 0; k < 12; k++) begin
      int s;
      int words;
      s = k % 8;
      words = k < 8 ? 3 - (k % 3) : 1 + (k % 2);
      for (int w = 0; w < k % 4; w++)
        lookup_wait(s, vm, 16'h0001, page(s, 150 + k, 2 + w), ACC_LOAD);
      p = page(s, 150 + k, 1);
      ahb_write(REG_PARITY_ERRORS, 32'd0);
      ahb_write(REG_ERR_INJECT, {25'd0, 3'(s), 2'd0, 2'(words)});
      lookup_wait(s, vm, 16'h0001, p, ACC_LOAD);
      lookup_wait((s + 1) % 8, vm, 16'h0001, p, ACC_LOAD);
      expect_walks(vm, 16'h0001, p, 2, "lookup of a page written with a parity error");
      ahb_check(REG_PARITY_ERRORS, 32'd1, "PARITY_ERRORS after one bad way");
      lookup_wait((s + 2) % 8, vm, 16'h0001, p, ACC_LOAD);
      expect_walks(vm, 16'h0001, p, 2, "lookup after the bad way was replaced");
      ahb_check(REG_PARITY_ERRORS, 32'd1, "PARITY_ERRORS after a clean lookup");

      // the page written bad again, into the way just cleared, and read first by an
      // invalidation, which counts it as well
      wait_answer(inv_va((s + 3) % 8, vm, 16'h0001, p), 5000);
      ahb_write(REG_ERR_INJECT, {25'd0, 3'(s), 2'd0, 2'(words)});
      lookup_wait((s + 4) % 8, vm, 16'h0001, p, ACC_LOAD);
      expect_walks(vm, 16'h0001, p, 3, "lookup after an invalidation by VA");
      wait_answer(inv_va((s + 5) % 8, vm, 16'h0001, p), 5000);
      ahb_check(REG_PARITY_ERRORS, 32'd2, "PARITY_ERRORS after an invalidation read a bad way");
    end
    ahb_write(REG_PARITY_ERRORS, 32'h0000_0005);
    ahb_check(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after a write");

    // stray fills: an index that no entry holds, and a walking entry with another VPN
    stray = '0;
    stray.slice = 3'd4;
    stray.index = 5'd31;
    stray.vpn = page(4, 9, 77);
    stray.ppn = 40'h12345;
    stray.attr = ATTR_R | ATTR_W;
    stray_queue.push_back(stray);
    wait_cycles(30);
    ahb_check(REG_STRAY_FILLS, 32'd1, "STRAY_FILLS after a fill for no entry");
    p = page(4, 9, 78);
    hold_fills(vm, p);
    void'(lookup(0, vm, 16'h0001, p, ACC_LOAD));
    wait_walks(vm, 16'h0001, p, 1, 200);
    foreach (model.in_flight[slot]) begin
      stray.slice = slot[7:5];
      stray.index = slot[4:0];
    end
    stray.vpn = page(4, 9, 77);
    stray_queue.push_back(stray);
    stray.index = 5'(mmt_entries - 1 - stray.index);
    if (stray.index != 0)
      stray_queue.push_back(stray);
    wait_cycles(30);
    release_fills(vm, p);
    wait_idle(2000, "stray fills");
    lookup_wait(1, vm, 16'h0001, page(4, 9, 77), ACC_LOAD);
    ahb_check(REG_STRAY_FILLS, model.stray_fills, "STRAY_FILLS after fills for another VPN");
    ahb_write(REG_STRAY_FILLS, 32'd0);
    model.stray_fills = 0;
    ahb_check(REG_STRAY_FILLS, 32'd0, "STRAY_FILLS after a write");

    // STATUS: done is write-1-to-clear, busy while the command runs, a second command ignored
    ahb_invalidate_all(20000);
    ahb_check(REG_STATUS, 32'h0000_0002, "STATUS after invalidate-all");
    ahb_write(REG_STATUS, 32'h0000_0001);
    ahb_check(REG_STATUS, 32'h0000_0002, "STATUS after writing 1 to bit 0");
    ahb_write(REG_STATUS, 32'hFFFF_FFFD);
    ahb_check(REG_STATUS, 32'h0000_0002, "STATUS after writing 0 to bit 1");
    ahb_write(REG_STATUS, 32'h0000_0002);
    ahb_check(REG_STATUS, 32'h0000_0000, "STATUS after writing 1 to bit 1");
    ahb_invalidate_twice();
    ahb_check(REG_CTRL, 32'd0, "CTRL");
    figure("ahb_core_wait_states", ahb_max_wait_states);
  endtask

  // Two invalidate-all writes back to back: the second finds the first busy and is ignored.
  task automatic ahb_invalidate_twice();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   t_start;
    realtime   t_end;
    string     msg;
    ahb_transfer(1'b1, REG_CTRL, 3'd2, 32'h0000_0001, data, error, aborted, t_start, t_end);
    void'(model.command_written(t_start, t_end));
    ahb_write(REG_CTRL, 32'h0000_0001);
    forever begin
      ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'd0, data, error, aborted, t_start, t_end);
      msg = model.command_polled(t_start, t_end, data[1]);
      if (msg != "")
        fail(msg);
      if (data[1]) begin
        if (data[0])
          fail("STATUS shows invalidate-all busy again: the second command was taken");
        break;
      end
      if (!data[0])
        fail("STATUS shows the first invalidate-all neither busy nor done");
    end
    ahb_check(REG_STATUS, 32'h0000_0002, "STATUS right after the first invalidate-all");
    wait_cycles(1500);
    ahb_check(REG_STATUS, 32'h0000_0002, "STATUS after an ignored second invalidate-all");
    ahb_write(REG_STATUS, 32'h0000_0002);
  endtask

  // A NONSEQ with hsel low and an IDLE with hsel high: neither is a transfer.
  task automatic ahb_unselected();
    while (ahb_busy)
      @(negedge clk_fabric);
    ahb_busy = 1'b1;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_STATUS;
    ahb_hwrite = 1'b1;
    @(negedge clk_fabric);
    ahb_hwdata = 32'hFFFF_FFFF;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_CTRL;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    repeat (4)
      @(negedge clk_fabric);
    ahb_busy = 1'b0;
    ahb_check(REG_STATUS, 32'd0, "STATUS after transfers that were not selected");
  endtask

  // MEMORY BIST
  task automatic test_bist();
    bit [31:0] data;
    bit [15:0] vm;
    bit [35:0] held;
    longint    pages_before;
    vm = 16'h0090;

    // from the pin, with traffic running and a fill held
    phase("bist_pin");
    bist_round(1'b1, vm);

    // from CTRL, with an invalidate-all written while BIST is pending
    phase("bist_ctrl");
    bist_round(1'b0, vm + 16'd1);
  endtask

  task automatic bist_round(bit from_pin, bit [15:0] vm);
    bit [31:0] data;
    bit [35:0] held;
    realtime   started;
    longint    done_before;
    int        waited;
    bit        command_sent;
    held = page(3, 200, 9);
    for (int c = 0; c < 8; c++)
      void'(lookup(c, vm, 16'h0001, page(c, 201, 9), ACC_LOAD));
    wait_idle(2000, "BIST warm-up");
    for (int c = 0; c < 8; c++)
      stream(c, vm, 16'h0002, 36'(c * 64), 64, 0, 1'b1);
    wait_cycles(100);
    hold_fills(vm, held);
    void'(lookup(0, vm, 16'h0003, held, ACC_STORE));
    wait_walks(vm, 16'h0003, held, 1, 400);
    done_before = bist_done_count;
    started = $realtime;
    if (from_pin) begin
      #(0.37);
      bist_start = 1'b1;
      bist_expected = 1'b1;
      bist_stop_cycle = cycle + BIST_STOP_CYCLES;
    end else begin
      ahb_write(REG_CTRL, 32'h0000_0002);
      bist_expected = 1'b1;
      bist_stop_cycle = cycle + BIST_STOP_CYCLES;
    end
    wait_cycles(20);
    if (bist_done !== 1'b0)
      fail("bist_done still high after a new start");
    ahb_read(REG_STATUS, data);
    if (!data[2])
      fail($sformatf("STATUS %08h: BIST not busy after its start", data));
    if (from_pin) begin
      bist_start = 1'b0;
      wait_cycles(10);
      bist_start = 1'b1;
    end
    command_sent = 1'b0;
    if (!from_pin) begin
      ahb_write(REG_STATUS, 32'h0000_0002);
      ahb_job_done = 1'b0;
      fork
        begin
          ahb_invalidate_all(40000);
          ahb_job_done = 1'b1;
        end
      join_none
      command_sent = 1'b1;
    end
    wait_cycles(200);
    streams_off();
    release_fills(vm, held);
    waited = 0;
    while (bist_done_count == done_before) begin
      wait_cycles(16);
      waited += 16;
      if (waited > 60000)
        fail("BIST did not finish");
    end
    bist_start = 1'b0;
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("BIST ended with bist_done %b bist_fail %b", bist_done, bist_fail));
    if (from_pin)
      figure("bist_cycles_from_pin", longint'(($realtime - started) / period_ns));
    else
      figure("bist_cycles_from_ctrl", longint'(($realtime - started) / period_ns));
    if (command_sent) begin
      wait_ahb_job(5000);
      if (command_done_end < bist_done_time)
        fail("invalidate-all written during BIST completed before BIST ended");
    end
    ahb_read(REG_STATUS, data);
    if (data[5:2] != 4'b0010)
      fail($sformatf("STATUS %08h after BIST: expected done, not busy, no fail, tags ready", data));
    ahb_check(REG_BIST_RESULT, 32'd0, "BIST_RESULT");
    wait_cycles(100);
    if (bist_done_count != done_before + 1)
      fail("a start while BIST was running was not ignored");
    if (bist_done !== 1'b1)
      fail("bist_done fell before the next start");

    // every page misses after the tags are initialized again
    for (int c = 0; c < 8; c++)
      void'(lookup(c, vm, 16'h0001, page(c, 201, 9), ACC_LOAD));
    wait_idle(2000, "after BIST");
    for (int c = 0; c < 8; c++)
      expect_walks(vm, 16'h0001, page(c, 201, 9), 2, "lookup after BIST");
  endtask

  // RESETS
  task automatic test_resets();
    phase("reset_in_traffic");
    reset_in_traffic();
    phase("reset_fabric_in_transfer");
    reset_fabric_in_transfer();
    phase("reset_both");
    reset_both();
    phase("reset_sweep_fabric");
    for (int step = 0; step < 8; step++)
      reset_sweep(1, 0.23 + real'(step) * 2.13, step % 2 == 0);
  endtask

  // The core reset alone and both resets, asserted in each cycle of a core-side register transfer.
  task automatic test_reset_sweep();
    phase("reset_sweep_core");
    for (int step = 0; step < 8; step++)
      reset_sweep(0, 0.23 + real'(step) * 2.13, step % 2 == 0);
    phase("reset_sweep_both");
    for (int step = 0; step < 8; step++)
      reset_sweep(2, 0.23 + real'(step) * 2.13, step % 2 == 1);
  endtask

  // Background AHB-Lite reads: core-side registers must answer ERROR while the core is in reset.
  task automatic ahb_background();
    fork
      begin
        ahb_job_done = 1'b0;
        while (background_on) begin
          bit [31:0] data;
          bit        error;
          bit        aborted;
          realtime   t_start;
          realtime   t_end;
          bit        reset_all_through;
          bit        out_all_through;
          ahb_transfer(1'b0, percent(50) ? REG_STATUS : REG_STRAY_FILLS, 3'd2, 32'd0, data, error, aborted, t_start,
                       t_end);
          reset_all_through = in_core_reset && core_reset_at < t_start - 8.0;
          out_all_through = !in_core_reset && core_release_at < t_start - 12.0 && core_release_cycle > 0;
          if (!aborted && reset_all_through && !error)
            fail("core-side register read in core reset answered OKAY");
          if (!aborted && out_all_through && error)
            fail("core-side register read out of core reset answered ERROR");
          ahb_transfer(1'b0, REG_ID, 3'd2, 32'd0, data, error, aborted, t_start, t_end);
          if (!aborted && (error || data != 32'h4C4C_5442))
            fail("ID read during core traffic or core reset failed");
          // Leave the bus free at the next edge, where a waiting test thread takes it.
          @(negedge clk_fabric);
          #(0.2);
        end
        ahb_job_done = 1'b1;
      end
    join_none
  endtask

  task automatic start_traffic(bit [15:0] vm, int window);
    fill_delay_min = 20;
    fill_delay_max = 80;
    for (int c = 0; c < 8; c++)
      stream(c, vm, 16'(c + 1), 36'(c * window), window, 0, 1'b1);
  endtask

  task automatic stop_traffic();
    streams_off();
    wait_idle(20000, "traffic after reset");
    fill_delay_min = 4;
    fill_delay_max = 24;
  endtask

  // Core reset in mid-traffic with walks outstanding, then a stale fill for one of them.
  task automatic reset_in_traffic();
    fill_t     stale [$];
    bit [31:0] data;
    longint    serial;
    background_on = 1'b1;
    ahb_background();
    start_traffic(16'h00A0, 512);
    wait_cycles(250);
    while (model.in_flight_count() < 8)
      wait_cycles(1);
    foreach (fill_jobs[i])
      stale.push_back(fill_jobs[i].word);
    #(0.29 * period_ns);
    core_reset_begin();
    #(RESET_MIN_NS);
    core_reset_end();
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    streams_off();
    wait_idle(20000, "traffic after core reset");

    // stale fills: none may install or answer anything
    foreach (stale[i])
      if (i < 4)
        stray_queue.push_back(stale[i]);
    wait_cycles(40);
    for (int i = 0; i < 4 && i < stale.size(); i++) begin
      serial = lookup(i, 16'h00A0, 16'(10 + i), stale[i].vpn, ACC_LOAD);
      wait_answer(serial, 2000);
    end
    ahb_read(REG_STRAY_FILLS, data);
    if (data != model.stray_fills || data != 32'(stale.size() < 4 ? stale.size() : 4))
      fail($sformatf("STRAY_FILLS %0d after %0d stale fills", data, model.stray_fills));
    background_on = 1'b0;
    wait_ahb_job(5000);

    // a write to a core-side register in core reset has no effect
    core_reset_begin();
    #(4.0);
    ahb_expect(1'b1, REG_ERR_INJECT, 3'd2, 1'b1, data);
    #(RESET_MIN_NS);
    core_reset_end();
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    for (int k = 0; k < 3; k++)
      lookup_wait(k, 16'h00A1, 16'h0001, page(7, 3, 3), ACC_LOAD);
    expect_walks(16'h00A1, 16'h0001, page(7, 3, 3), 1, "lookups after an ERR_INJECT write in core reset");
    ahb_check(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after an ERR_INJECT write in core reset");
  endtask

  // Fabric reset in mid-transfer, with core traffic going on undisturbed.
  task automatic reset_fabric_in_transfer();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   t_start;
    realtime   t_end;
    longint    count;
    longint    rate_before;
    longint    during;
    warm_windows(16'h00B0, 16'h0001, 32);
    for (int c = 0; c < 8; c++)
      stream(c, 16'h00B0, 16'h0001, 36'(c * 32), 32, 0, 1'b1);
    wait_cycles(100);
    for (int k = 0; k < 4; k++) begin
      count = hit_answers;
      #(RESET_MIN_NS);
      rate_before = hit_answers - count;
      ahb_job_done = 1'b0;
      fork
        begin
          bit [31:0] value;
          bit        err;
          bit        abort;
          realtime   ts;
          realtime   te;
          ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'd0, value, err, abort, ts, te);
          ahb_job_done = 1'b1;
        end
      join_none
      #(2.0 + real'(k) * 1.3);
      count = hit_answers;
      fabric_reset_begin();
      #(RESET_MIN_NS);
      during = hit_answers - count;
      fabric_reset_end();
      ahb_transfer(1'b0, REG_ID, 3'd2, 32'd0, data, error, aborted, t_start, t_end);
      if (error || aborted || data != 32'h4C4C_5442)
        fail("first AHB-Lite read after fabric reset failed");
      if (during * 2 < rate_before)
        fail($sformatf("core traffic slowed by a fabric reset: %0d hits while it was asserted, %0d just before",
                       during, rate_before));
      wait_ahb_job(2000);
      ahb_check(REG_STATUS, 32'd0, "STATUS after fabric reset");
    end
    streams_off();
    wait_idle(20000, "traffic after fabric reset");
  endtask

  // Both resets together, the block as from power-up.
  task automatic reset_both();
    bit [31:0] data;
    start_traffic(16'h00C0, 256);
    wait_cycles(300);
    #(0.61);
    core_reset_begin();
    fabric_reset_begin();
    #(RESET_MIN_NS);
    fabric_reset_end();
    core_reset_end();
    ahb_check(REG_ID, 32'h4C4C_5442, "ID right after both resets");
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    ahb_check(REG_CONFIG, {24'h000408, 8'(mmt_entries)}, "CONFIG after both resets");
    ahb_check(REG_STATUS, 32'd0, "STATUS after both resets");
    ahb_check(REG_STRAY_FILLS, 32'd0, "STRAY_FILLS after both resets");
    stop_traffic();
  endtask

  // One reset asserted at an offset into a core-side register transfer, at the minimum length.
  task automatic reset_sweep(int kind, real offset_ns, bit write);
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   t_start;
    realtime   t_end;
    ahb_job_done = 1'b0;
    fork
      begin
        bit [31:0] value;
        bit        err;
        bit        abort;
        realtime   ts;
        realtime   te;
        ahb_transfer(write, write ? REG_PARITY_ERRORS : REG_STATUS, 3'd2, 32'd0, value, err, abort, ts, te);
        ahb_job_done = 1'b1;
      end
    join_none
    for (int c = 0; c < 8; c++)
      void'(lookup(c, 16'h00D0, 16'h0001, page((c + kind) % 8, 5, 1), ACC_LOAD));
    @(posedge clk_fabric);
    #(offset_ns);
    if (kind != 1)
      core_reset_begin();
    if (kind != 0)
      fabric_reset_begin();
    #(RESET_MIN_NS);
    if (kind != 0)
      fabric_reset_end();
    if (kind != 1)
      core_reset_end();
    wait_ahb_job(2000);
    ahb_transfer(1'b0, REG_ID, 3'd2, 32'd0, data, error, aborted, t_start, t_end);
    if (error || aborted || data != 32'h4C4C_5442)
      fail($sformatf("ID read after reset kind %0d at %0.2f ns failed", kind, offset_ns));
    if (kind != 1)
      wait_ports_ready(TAG_INIT_MAX_CYCLES);
    ahb_check(REG_STATUS, 32'd0, "STATUS after a reset in a transfer");
    wait_idle(2000, "reset sweep");
    for (int c = 0; c < 8; c++)
      void'(lookup(c, 16'h00D0, 16'h0001, page((c + kind) % 8, 5, 1), ACC_LOAD));
    wait_idle(2000, "reset sweep");
  endtask

  // SCAN SHIFT
  // The tester holds the clocks still while it enters test mode, shifts random data through
  // every chain at its own clock, and leaves test mode the same way. Both resets then bring
  // the block back to function. Nothing on the functional outputs is judged while shifting.
  task automatic test_shift();
    longint start;

    // enter test mode
    @(negedge clk_core);
    core_run = 1'b0;
    fabric_run = 1'b0;
    core_judge = 1'b0;
    core_data_judge = 1'b0;
    fabric_judge = 1'b0;
    shifting = 1'b1;
    #(4.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(4.0);
    core_run = 1'b1;

    // shift until every chain holds random data, then the measured window
    start = cycle;
    while (cycle - start < 4 * SHIFT_SETTLE_CYCLES)
      @(negedge clk_core);
    figure("shift_start_ns", longint'($realtime));
    while (cycle - start < 4 * (SHIFT_SETTLE_CYCLES + SHIFT_WINDOW_CYCLES))
      @(negedge clk_core);
    figure("shift_end_ns", longint'($realtime));
    figure("shift_cycles", SHIFT_WINDOW_CYCLES);

    // leave test mode, then reset
    core_run = 1'b0;
    #(4.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(4.0);
    shifting = 1'b0;
    core_reset_begin();
    fabric_reset_begin();
    core_run = 1'b1;
    fabric_run = 1'b1;
    #(RESET_MIN_NS);
    fabric_reset_end();
    core_reset_end();
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    ahb_check(REG_STATUS, 32'd0, "STATUS after test mode and reset");
    for (int c = 0; c < 8; c++)
      void'(lookup(c, 16'h00E0, 16'h0001, page(c, 9, 1), ACC_LOAD));
    wait_idle(2000, "after test mode and reset");
    for (int c = 0; c < 8; c++)
      expect_walks(16'h00E0, 16'h0001, page(c, 9, 1), 1, "lookup after test mode and reset");
  endtask

  // AHB-LITE IN RESET
  // The slave takes the fabric reset from its synchronizer through one sampling register, so it
  // acts on an assertion at the second edge with rst_fabric_n low and stays in reset for three
  // edges after rst_fabric_n rises. Those edges count as reset here. Judged from the bus alone,
  // in every run.
  localparam int RESET_ERROR_WAITS = 4;   // wait states allowed once the reset has reached a transfer
  localparam real CORE_SIDE_SETTLE_NS = 12.0;

  int  watch_released;
  int  watch_low;
  bit  watch_data_phase;
  bit  watch_error_due;
  int  watch_due_waits;

  initial begin
    watch_released = 0;
    watch_low = 0;
    watch_data_phase = 1'b0;
    watch_error_due = 1'b0;
    watch_due_waits = 0;
    ahb_reset_hit = 1'b0;
    ahb_taken_cycle = 0;
  end

  always @(posedge clk_fabric) begin : ahb_reset_watch
    logic        hready_s;
    logic        hreadyout_s;
    logic        hresp_s;
    logic [31:0] hrdata_s;
    bit          in_reset;
    hready_s = ahb_hready;
    hreadyout_s = ahb_hreadyout;
    hresp_s = ahb_hresp;
    hrdata_s = ahb_hrdata;
    if (!rst_fabric_n) begin
      watch_released = 0;
      watch_low++;
    end else begin
      watch_low = 0;
      if (watch_released <= SLAVE_RELEASE_EDGES)
        watch_released++;
    end
    in_reset = rst_fabric_n ? watch_released <= SLAVE_RELEASE_EDGES : watch_low >= 2;

    // The response registers are not reset, so they are judged once the first reset has been
    // held for its minimum length, like the other data outputs.
    if (fabric_judge && !shifting && $realtime > RESET_MIN_NS) begin
      if ($isunknown({hreadyout_s, hresp_s, hrdata_s}))
        fail("unknown value on an AHB-Lite output");
      else if (in_reset && !watch_data_phase && (!hreadyout_s || hresp_s || hrdata_s != 32'd0))
        fail($sformatf("AHB-Lite idle response in fabric reset: hreadyout %b hresp %b hrdata %08h", hreadyout_s,
                       hresp_s, hrdata_s));
    end

    // A transfer taken in reset, or still in its data phase at an edge in reset, must end in ERROR.
    if (watch_data_phase) begin
      if (hreadyout_s) begin
        if (fabric_judge && !hresp_s && watch_error_due)
          fail("AHB-Lite transfer answered OKAY after the fabric reset reached it");
        watch_data_phase = 1'b0;
      end else if (!hresp_s && watch_error_due) begin
        watch_due_waits++;
        if (fabric_judge && watch_due_waits > RESET_ERROR_WAITS)
          fail($sformatf("AHB-Lite transfer still waiting %0d cycles after the fabric reset reached it",
                         watch_due_waits));
      end
      if (watch_data_phase && in_reset && !watch_error_due) begin
        watch_error_due = 1'b1;
        watch_due_waits = 0;
      end
    end
    if (ahb_hsel && ahb_htrans[1] && hready_s) begin
      watch_data_phase = 1'b1;
      watch_error_due = in_reset;
      watch_due_waits = 0;
    end
  end

  // SECOND SLAVE AND BUS MULTIPLEXOR
  initial begin
    bus_shared = 1'b0;
    other_hsel = 1'b0;
    other_hreadyout = 1'b1;
    other_waits = 0;
    other_left = 0;
    bus_owner = 2'd0;
  end

  always @(posedge clk_fabric) begin : second_slave
    if (other_hsel && ahb_htrans[1] && ahb_hready)
      other_left = other_waits;
    else if (other_left > 0)
      other_left--;
    other_hreadyout <= other_left == 0;
    if (ahb_hready)
      bus_owner <= ahb_hsel && ahb_htrans[1] ? 2'd1 : other_hsel && ahb_htrans[1] ? 2'd2 : 2'd0;
  end

  task automatic bus_share(bit on);
    while (ahb_busy)
      @(negedge clk_fabric);
    @(negedge clk_fabric);
    bus_shared = on;
  endtask

  // One transfer to the block whose address phase is taken at fabric edge `at` (0 for the next
  // free one). With waits >= 0 it follows a transfer to the second slave with that many wait
  // states, so the block sees its address phase held while HREADY is low.
  task automatic bus_transfer(longint at, int waits, bit write, bit [11:0] addr, bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit in_reset);
    int lead;
    lead = waits >= 0 ? waits + 2 : 1;
    while (ahb_busy)
      @(negedge clk_fabric);
    ahb_busy = 1'b1;
    @(negedge clk_fabric);
    if (at == 0)
      at = fabric_cycle + lead;
    if (fabric_cycle > at - lead)
      fail($sformatf("bench error: transfer for fabric edge %0d started too late", at));
    while (fabric_cycle < at - lead)
      @(negedge clk_fabric);

    // second slave
    if (waits >= 0) begin
      other_waits = waits;
      other_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'hE00;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge clk_fabric);
      other_hsel = 1'b0;
      ahb_hwdata = 32'hA5A5_5A5A;
    end

    // the block
    ahb_addr_taken = 1'b0;
    ahb_result_ready = 1'b0;
    ahb_abort = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    if (verbose)
      $display("%0.3f bus write %0d addr %03h for edge %0d behind %0d waits", $realtime, write, addr, at, waits);
    while (!ahb_addr_taken)
      @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(addr + 12'h040);
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    while (!ahb_result_ready)
      @(negedge clk_fabric);
    ahb_hwdata = 32'd0;
    rdata = ahb_result_data;
    error = ahb_result_error;
    in_reset = ahb_reset_hit;
    if (ahb_taken_cycle != at)
      fail($sformatf("bench error: address phase taken at fabric edge %0d, planned for %0d", ahb_taken_cycle, at));
    ahb_result_ready = 1'b0;
    ahb_abort = 1'b0;
    ahb_busy = 1'b0;
  endtask

  // expected value of a read that answers OKAY
  function automatic bit [31:0] register_value(bit [11:0] addr);
    case (addr)
      REG_ID:          return 32'h4C4C_5442;
      REG_CONFIG:      return {24'h000408, 8'(mmt_entries)};
      REG_STRAY_FILLS: return 32'(model.stray_fills);
      default:         return 32'd0;
    endcase
  endfunction

  function automatic bit listed(bit [11:0] addr);
    return addr[11:5] == 7'd0 && addr[1:0] == 2'd0;
  endfunction

  task automatic test_ahb_reset();
    bus_share(1'b1);
    phase("ahb_reset_release");
    ahb_release_sweep(1'b0, REG_ID, 32'd0);
    ahb_release_sweep(1'b0, REG_STRAY_FILLS, 32'd0);
    ahb_release_sweep(1'b1, REG_PARITY_ERRORS, 32'd0);
    ahb_release_sweep(1'b0, REG_CONFIG, 32'd0);
    phase("ahb_reset_held");
    ahb_in_fabric_reset();
    phase("ahb_reset_cut");
    ahb_reset_cut(1'b1, REG_CTRL, 32'h0000_0001, 16, 0.9);
    ahb_reset_cut(1'b0, REG_STATUS, 32'd0, 16, 0.9);
    ahb_reset_cut(1'b0, 12'h020, 32'd0, 10, 0.4);
    phase("ahb_reset_core");
    ahb_in_core_reset();
    ahb_core_release_sweep(1'b0, REG_STRAY_FILLS);
    ahb_core_release_sweep(1'b1, REG_PARITY_ERRORS);
    ahb_core_release_sweep(1'b0, REG_ID);
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    ahb_check(REG_STATUS, 32'd0, "STATUS after the AHB-Lite reset cases");
    ahb_check(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after the AHB-Lite reset cases");
    bus_share(1'b0);
  endtask

  // A transfer taken at each fabric edge from four before to six after the release of
  // rst_fabric_n. Edges up to the third after the release are in reset and answer ERROR.
  task automatic ahb_release_sweep(bit write, bit [11:0] addr, bit [31:0] wdata);
    for (int k = -4; k <= 6; k++) begin
      longint    release_edge;
      int        waits;
      bit [31:0] data;
      bit        error;
      bit        in_reset;
      bit        want_error;
      waits = addr == REG_CONFIG ? -1 : (k + 4 + int'(addr[4:2])) % 4;
      @(negedge clk_fabric);
      fabric_reset_begin();
      release_edge = fabric_cycle + 18;
      fork
        begin
          while (fabric_cycle < release_edge)
            @(negedge clk_fabric);
          #(0.15 + 0.35 * real'((k + 4) % 3));
          fabric_reset_end();
        end
        bus_transfer(release_edge + k, waits, write, addr, wdata, data, error, in_reset);
      join
      want_error = k <= SLAVE_RELEASE_EDGES || !listed(addr);
      if (in_reset != (k <= SLAVE_RELEASE_EDGES))
        fail($sformatf("bench error: transfer at edge %0d of the release counted %s reset", k, in_reset ? "in" : "out of"));
      if (error != want_error)
        fail($sformatf("%s of %03h taken at edge %0d after the fabric reset release: %s, expected %s",
                       write ? "write" : "read", addr, k, error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
      else if (!error && !write && data != register_value(addr))
        fail($sformatf("read of %03h taken at edge %0d after the fabric reset release gave %08h, expected %08h",
                       addr, k, data, register_value(addr)));
      repeat (4)
        @(negedge clk_fabric);
    end
  endtask

  // Address phases taken while the fabric reset is held, behind the default slave and behind
  // the second slave: all answer ERROR, and the writes have no effect.
  task automatic ahb_in_fabric_reset();
    bit [11:0] addr [8];
    bit        write [8];
    bit [31:0] data;
    bit        error;
    bit        in_reset;
    realtime   start;
    addr = '{REG_ID, REG_CONFIG, REG_STATUS, REG_CTRL, REG_ERR_INJECT, 12'h020, REG_STATUS, REG_STRAY_FILLS};
    write = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
    @(negedge clk_fabric);
    fabric_reset_begin();
    start = $realtime;
    repeat (3)
      @(negedge clk_fabric);
    for (int i = 0; i < 8; i++) begin
      bus_transfer(0, i % 5 - 1, write[i], addr[i], write[i] ? 32'h0000_0071 : 32'd0, data, error, in_reset);
      if (!error)
        fail($sformatf("%s of %03h taken in fabric reset answered OKAY", write[i] ? "write" : "read", addr[i]));
    end
    while ($realtime - start < RESET_MIN_NS)
      @(negedge clk_fabric);
    fabric_reset_end();
    ahb_check(REG_STATUS, 32'd0, "STATUS after writes in fabric reset");
    ahb_check(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after writes in fabric reset");
  endtask

  // The fabric reset asserted at steps through one transfer, from 0.25 ns after its address phase
  // is taken. Once an edge in reset has seen it still waiting, it must end in ERROR.
  task automatic ahb_reset_cut(bit write, bit [11:0] addr, bit [31:0] wdata, int steps, real step_ns);
    int okay;
    int error_count;
    okay = 0;
    error_count = 0;
    for (int i = 0; i < steps; i++) begin
      longint    at;
      bit [31:0] data;
      bit        error;
      bit        in_reset;
      @(negedge clk_fabric);
      at = fabric_cycle + 6;
      fork
        begin
          while (fabric_cycle < at - 1)
            @(negedge clk_fabric);
          // Offsets of an odd number of 0.05 ns steps never fall on a clock edge.
          #(1.25 + real'(i) * step_ns);
          fabric_reset_begin();
          #(RESET_MIN_NS);
          fabric_reset_end();
        end
        bus_transfer(at, i % 3, write, addr, wdata, data, error, in_reset);
      join
      if (error)
        error_count++;
      else
        okay++;
      repeat (4)
        @(negedge clk_fabric);
      ahb_clear_command();
    end
    $display("reset in a transfer to %03h: %0d ERROR, %0d OKAY (finished before the reset)", addr, error_count,
             okay);
    if (error_count == 0)
      fail($sformatf("no transfer to %03h met the fabric reset", addr));
  endtask

  // An invalidate-all write cut by the reset may have reached the core side or not.
  task automatic ahb_clear_command();
    bit [31:0] status;
    int        polls;
    ahb_read(REG_STATUS, status);
    polls = 0;
    while (status[0] && !status[1]) begin
      wait_cycles(50);
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 100)
        fail("invalidate-all still busy after a fabric reset cut its write");
    end
    if (status[1])
      ahb_write(REG_STATUS, 32'h0000_0002);
    ahb_check(REG_STATUS, 32'd0, "STATUS after a fabric reset in a transfer");
  endtask

  // In a core reset the fabric-side registers answer and the core-side ones answer ERROR.
  task automatic ahb_in_core_reset();
    bit [11:0] addr [10];
    bit        write [10];
    bit [31:0] data;
    bit        error;
    bit        in_reset;
    bit        want_error;
    realtime   start;
    addr = '{REG_ID, REG_STATUS, REG_CONFIG, REG_BIST_RESULT, REG_PARITY_ERRORS, REG_STRAY_FILLS, REG_CTRL,
             REG_ERR_INJECT, REG_ID, REG_CTRL};
    write = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
    @(negedge clk_fabric);
    core_reset_begin();
    start = $realtime;
    #(CORE_SIDE_SETTLE_NS);
    for (int i = 0; i < 10; i++) begin
      bus_transfer(0, i % 5 - 1, write[i], addr[i], i == 9 ? 32'h0000_0003 : 32'h0000_0071, data, error, in_reset);
      want_error = addr[i][4:3] != 2'd0;
      if (error != want_error)
        fail($sformatf("%s of %03h in core reset: %s, expected %s", write[i] ? "write" : "read", addr[i],
                       error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
      else if (!error && !write[i] && data != register_value(addr[i]))
        fail($sformatf("read of %03h in core reset gave %08h", addr[i], data));
    end
    while ($realtime - start < RESET_MIN_NS)
      @(negedge clk_fabric);
    core_reset_end();
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    ahb_check(REG_STATUS, 32'd0, "STATUS after CTRL writes in core reset");
  endtask

  // A transfer taken at each fabric edge from four before to nine after the release of
  // rst_core_n. A core-side register answers ERROR before the release and OKAY from 12 ns after
  // it; between the two the crossing may give either. A fabric-side one always answers.
  task automatic ahb_core_release_sweep(bit write, bit [11:0] addr);
    bit fabric_side;
    int first_okay;
    fabric_side = addr[4:3] == 2'd0;
    first_okay = 99;
    for (int k = -4; k <= 9; k++) begin
      longint    release_edge;
      realtime   delay;
      bit [31:0] data;
      bit        error;
      bit        in_reset;
      delay = 0.15 + 0.35 * real'((k + 4) % 3);
      @(negedge clk_fabric);
      core_reset_begin();
      release_edge = fabric_cycle + 18;
      fork
        begin
          while (fabric_cycle < release_edge)
            @(negedge clk_fabric);
          #(delay);
          core_reset_end();
        end
        bus_transfer(release_edge + k, (k + 4) % 4, write, addr, 32'd0, data, error, in_reset);
      join
      if (!error && first_okay == 99)
        first_okay = k;
      if (fabric_side && error)
        fail($sformatf("%s of %03h at edge %0d of the core reset release answered ERROR", write ? "write" : "read",
                       addr, k));
      else if (!fabric_side && k <= 0 && !error)
        fail($sformatf("%s of %03h at edge %0d before the core reset release answered OKAY", write ? "write" : "read",
                       addr, k));
      else if (!fabric_side && 1.0 - delay + 2.0 * real'(k - 1) > CORE_SIDE_SETTLE_NS && error)
        fail($sformatf("%s of %03h at edge %0d, %0.2f ns after the core reset release, answered ERROR",
                       write ? "write" : "read", addr, k, 1.0 - delay + 2.0 * real'(k - 1)));
      if (!error && !write && data != register_value(addr))
        fail($sformatf("read of %03h at edge %0d of the core reset release gave %08h", addr, k, data));
      repeat (4)
        @(negedge clk_fabric);
    end
    $display("core reset release: %03h first answered OKAY at edge %0d", addr, first_okay);
  endtask

  // COMPLETION ORDER WITHOUT RESPONSE CREDIT
  // Core 0 has spent every credit when it sends invalidation A, and core 1 sends B one cycle
  // later. A's completion waits for a credit, and B's must not leave before it.
  task automatic test_completion_order();
    for (int round = 0; round < 4; round++)
      completion_order_round(round);
  endtask

  task automatic completion_order_round(int round);
    bit [15:0] vm;
    bit [35:0] warm;
    longint    hits [$];
    longint    first;
    longint    second;
    int        hold;
    vm = 16'h00F0 + 16'(round);
    warm = page(round, 8'h30, 4);
    lookup_wait(0, vm, 16'h0001, warm, ACC_LOAD);
    wait_cycles(20);

    // spend core 0's credits on hits and keep them
    credit_hold[0] = 1'b1;
    for (int k = 0; k < core[0].credits; k++)
      hits.push_back(lookup(0, vm, 16'h0001, warm, ACC_LOAD));
    foreach (hits[i])
      wait_answer(hits[i], 2000);
    wait_cycles(10);
    if (core[0].block_credits != 0)
      fail($sformatf("bench error: the block still holds %0d credits of core0", core[0].block_credits));

    // A by VA, VA, ASID and VA; B by VA, VA in A's slice, VA and VMID
    case (round)
      0: first = inv_va(0, vm, 16'h0001, page(1, 9, 4));
      1: first = inv_va(0, vm, 16'h0001, page(2, 9, 4));
      2: first = inv_asid(0, vm, 16'h0001);
      default: first = inv_va(0, vm, 16'h0001, page(4, 9, 4));
    endcase
    wait_cycles(1);
    case (round)
      0: second = inv_va(1, vm, 16'h0002, page(5, 9, 4));
      1: second = inv_va(1, vm, 16'h0002, page(2, 10, 4));
      2: second = inv_va(1, vm, 16'h0002, page(6, 9, 4));
      default: second = inv_vmid(1, 16'h00FF);
    endcase
    hold = round >= 2 ? 800 : 300;
    wait_cycles(4);
    if (!accept_cycle.exists(first) || !accept_cycle.exists(second) ||
        accept_cycle[second] - accept_cycle[first] != 1)
      fail("bench error: the two invalidations were not accepted one cycle apart");
    wait_cycles(hold);
    if (answer_of.exists(first))
      fail("core0's completion left without a credit");
    if (answer_of.exists(second))
      fail($sformatf("core1's completion left at cycle %0d, before that of core0's older invalidation, which waits for a credit",
                     answer_cycle[second]));

    // one credit for core 0
    credit_hold[0] = 1'b0;
    wait_cycles(1);
    credit_hold[0] = 1'b1;
    wait_answer(first, 200);
    wait_answer(second, 2000);
    if (answer_cycle[second] <= answer_cycle[first])
      fail($sformatf("core1's completion at cycle %0d, not after core0's at cycle %0d", answer_cycle[second],
                     answer_cycle[first]));
    $display("completion order round %0d: core0 at cycle %0d, core1 at cycle %0d, credit given after %0d cycles",
             round, answer_cycle[first], answer_cycle[second], hold);
    credit_hold[0] = 1'b0;
    wait_idle(2000, "completion order");
  endtask

  // RUN SELECTION
  initial begin : run
    #0.2;
    wait (cycle > 2);
    #(RESET_MIN_NS + 8.0 + real'(seed % 5) * 0.37);
    fabric_reset_end();
    core_reset_end();
    wait_ports_ready(TAG_INIT_MAX_CYCLES);
    start_run();
    case (test)
      "misses", "shootdown", "races": walk_ready_percent = 75;
      "credits", "resets", "reset_sweep", "bist": walk_ready_percent = 60;
      default: walk_ready_percent = 100;
    endcase
    case (test)
      "throughput": test_throughput();
      "random":     test_random();
      "latency":    test_latency();
      "workload":   test_workload();
      "misses":     test_misses();
      "shootdown":  test_shootdown();
      "credits":    test_credits();
      "ahb":        test_ahb();
      "bist":       test_bist();
      "resets":     test_resets();
      "reset_sweep": test_reset_sweep();
      "races":      test_races();
      "shift":      test_shift();
      "ahb_reset":  test_ahb_reset();
      "completion_order": test_completion_order();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    // A second test in the same run keeps the run count within the sign-off limit of twelve.
    begin : then_run
      string then_test;
      if ($value$plusargs("then=%s", then_test)) begin
        phase(then_test);
        case (then_test)
          "ahb_reset":        test_ahb_reset();
          "completion_order": test_completion_order();
          default:            fail($sformatf("unknown test %s", then_test));
        endcase
      end
    end
    wait_idle(20000, "end of run");
    finish_run();
  end

  task automatic start_run();
    bit [31:0] config_word;
    ahb_check(REG_ID, 32'h4C4C_5442, "ID");
    ahb_read(REG_CONFIG, config_word);
    if (config_word[31:8] != 24'h000408 || config_word[7:0] < 8 || config_word[7:0] > 24)
      fail($sformatf("CONFIG reads %08h", config_word));
    mmt_entries = config_word[7:0];
    model.mmt_entries = mmt_entries;
  endtask

  task automatic finish_run();
    bit [31:0] value;
    ahb_read(REG_STRAY_FILLS, value);
    if (value != model.stray_fills)
      fail($sformatf("STRAY_FILLS reads %0d, %0d stray fills were sent since the last core reset", value,
                     model.stray_fills));
    // No run leaves an injected error behind, so every count is a false parity error.
    ahb_read(REG_PARITY_ERRORS, value);
    if (value != 0)
      fail($sformatf("PARITY_ERRORS reads %0d at the end of the run", value));
    wait_cycles(4);
    figure("cycles", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule

