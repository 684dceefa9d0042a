// Top level of the last-level TLB, with the core ports, both crossbars, the shootdown sequencer and eight slices.
module lltlb_top (
    input  wire         core0_req_valid,
    output wire         core0_req_ready,
    input  wire [79:0]  core0_req_data,
    output wire         core0_rsp_valid,
    output wire [63:0]  core0_rsp_data,
    input  wire         core0_rsp_credit,
    input  wire         core1_req_valid,
    output wire         core1_req_ready,
    input  wire [79:0]  core1_req_data,
    output wire         core1_rsp_valid,
    output wire [63:0]  core1_rsp_data,
    input  wire         core1_rsp_credit,
    input  wire         core2_req_valid,
    output wire         core2_req_ready,
    input  wire [79:0]  core2_req_data,
    output wire         core2_rsp_valid,
    output wire [63:0]  core2_rsp_data,
    input  wire         core2_rsp_credit,
    input  wire         core3_req_valid,
    output wire         core3_req_ready,
    input  wire [79:0]  core3_req_data,
    output wire         core3_rsp_valid,
    output wire [63:0]  core3_rsp_data,
    input  wire         core3_rsp_credit,
    input  wire         core4_req_valid,
    output wire         core4_req_ready,
    input  wire [79:0]  core4_req_data,
    output wire         core4_rsp_valid,
    output wire [63:0]  core4_rsp_data,
    input  wire         core4_rsp_credit,
    input  wire         core5_req_valid,
    output wire         core5_req_ready,
    input  wire [79:0]  core5_req_data,
    output wire         core5_rsp_valid,
    output wire [63:0]  core5_rsp_data,
    input  wire         core5_rsp_credit,
    input  wire         core6_req_valid,
    output wire         core6_req_ready,
    input  wire [79:0]  core6_req_data,
    output wire         core6_rsp_valid,
    output wire [63:0]  core6_rsp_data,
    input  wire         core6_rsp_credit,
    input  wire         core7_req_valid,
    output wire         core7_req_ready,
    input  wire [79:0]  core7_req_data,
    output wire         core7_rsp_valid,
    output wire [63:0]  core7_rsp_data,
    input  wire         core7_rsp_credit,
    output wire         walk_req_valid,
    input  wire         walk_req_ready,
    output wire [79:0]  walk_req_data,
    input  wire         walk_fill_valid,
    output wire         walk_fill_ready,
    // Fill bits 127:101 are zero by definition and are not carried.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] walk_fill_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    input  wire         clk_core,
    input  wire         clk_fabric,
    input  wire         rst_core_n,
    input  wire         rst_fabric_n,
    input  wire         test_mode,
    input  wire         scan_en,
    // Chains 112 to 131 are the top's own and are stitched in layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [131:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [131:0] scan_out,
    input  wire         bist_start,
    output wire         bist_done,
    output wire         bist_fail
);

    // CLOCKS AND RESETS
    wire [3:0]   group_clk;
    wire         fabric_clk;
    wire         core_rst_n;
    wire         fabric_rst_n;
    wire [7:0]   slice_rst_n;
    wire [3:0]   column_core_rst_n;  // per column, for the port handshakes
    wire [3:0]   column_rst_n;       // per column, registered for the flops

    // CONTROL AND STATUS
    wire         inv_all_valid;
    wire         inv_all_ready;
    wire         inv_all_done;
    wire         hold_ports;
    wire         top_idle;
    wire [7:0]   slice_idle;
    wire [7:0]   slice_init_busy;
    wire [7:0]   slice_parity_error;
    wire [7:0]   slice_fill_dropped;
    wire [7:0]   slice_inject_valid;
    wire [7:0]   slice_bist_done;
    wire [31:0]  slice_bist_fail;
    wire [7:0]   ctrl_idle;
    wire [7:0]   ctrl_init_busy;
    wire [7:0]   ctrl_parity_error;
    wire [7:0]   ctrl_fill_dropped;
    wire [7:0]   ctrl_bist_done;
    wire [31:0]  ctrl_bist_fail;
    wire [7:0]   ctrl_inject_valid;
    wire [1:0]   ctrl_inject_kind;
    wire         ctrl_bist_run;
    wire [7:0]   column_inject_kind;  // 2 bits per column
    wire [3:0]   column_bist_run;

    // CORE INGRESS
    wire [63:0]  lookup_request;    // 8 bits per core, one-hot slice
    wire [623:0] lookup_data;
    wire [7:0]   lookup_pop;
    wire [7:0]   inv_accept;
    wire [623:0] queue_data;        // 78 bits per core, zero unless selected
    wire [7:0]   queue_select;
    wire [77:0]  selected_queue;
    wire [7:0]   queue_pop;
    wire [7:0]   ready_seen;
    wire [7:0]   ingress_idle;
    wire [3:0]   ports_enabled;      // registered in each column

    // REQUEST CROSSBAR
    wire [63:0]  arbiter_request;   // 8 bits per slice, one per core
    wire [63:0]  request_grant;     // 8 bits per slice, one per core
    wire [63:0]  core_grant;        // 8 bits per core, one per slice
    wire [7:0]   slice_live;
    wire [7:0]   slice_credit_ready;
    wire [7:0]   slice_req_valid;
    wire [647:0] slice_req_data;
    wire [7:0]   slice_req_credit;

    // RESPONSE CROSSBAR
    wire [7:0]   slice_rsp_valid;
    wire [535:0] slice_rsp_data;
    wire [7:0]   slice_rsp_credit;
    wire [63:0]  column_request;    // 8 bits per slice, one-hot core
    wire [511:0] column_data;
    wire [7:0]   column_pop;
    wire [23:0]  column_count;
    wire [7:0]   column_idle;
    wire [71:0]  response_request;  // 9 bits per core: slices, then sequencer
    wire [71:0]  response_grant;
    wire [63:0]  slice_grant;       // 8 bits per slice, one per core
    wire [7:0]   credit_available;
    wire [7:0]   egress_idle;

    // SHOOTDOWN
    wire         order_valid;
    wire [8:0]   order_mask;
    wire         order_pop;
    wire         order_idle;
    wire         inv_all_accept;
    wire [7:0]   sequencer_inv_valid;
    wire [69:0]  sequencer_inv_data;
    wire [7:0]   sequencer_inv_done;
    wire [7:0]   slice_inv_done;
    wire [7:0]   slice_inv_valid;
    wire [279:0] column_inv_data;    // 70 bits per column
    wire [7:0]   completion_valid;
    wire [7:0]   completion_id;
    wire [7:0]   completion_grant;
    wire         sequencer_idle;

    // WALK CHAIN
    wire [7:0]   slice_walk_valid;
    // Walk request bits 79:78 are zero and are added back at the walker port.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [639:0] slice_walk_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]   slice_walk_credit;
    wire [3:0]   walk_stage_valid;
    wire [311:0] walk_stage_data;
    wire [3:1]   walk_stage_up_credit;
    wire         walk_port_credit;
    wire [3:0]   walk_stage_idle;
    wire         walk_port_idle;

    // FILL RETURN
    wire         fill_admit;
    wire [100:0] fill_admit_data;
    wire [3:0]   fill_stage_in_valid;
    wire [403:0] fill_stage_in_data;
    wire [3:0]   fill_stage_valid;
    wire [403:0] fill_stage_data;
    wire [7:0]   slice_fill_valid;
    wire [7:0]   slice_fill_credit;
    wire         fill_port_idle;

    // CLOCK AND RESET GENERATION
    lltlb_test_ctrl u_test_ctrl (
        .clk_core     (clk_core),
        .clk_fabric   (clk_fabric),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rst_core_n   (rst_core_n),
        .rst_fabric_n (rst_fabric_n),
        .group_clk    (group_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n),
        .slice_rst_n  (slice_rst_n)
    );

    // COLUMN RESETS
    // Each column has its own synchronizer, so the gating of its port
    // handshakes stays local. Assertion is asynchronous everywhere, while
    // release may differ by a cycle between columns. The column's flops take
    // their synchronous reset from a register one cycle later.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : column_reset
            wire sync_n;
            reg  rst_q;

            lltlb_reset_sync u_core_reset_sync (
                .clk         (group_clk[g]),
                .rst_async_n (rst_core_n),
                .rst_sync_n  (sync_n)
            );

            assign column_core_rst_n[g] = sync_n | test_mode;

            always @(posedge group_clk[g]) begin
                rst_q <= column_core_rst_n[g];
            end

            assign column_rst_n[g] = rst_q;
        end
    endgenerate

    // AHB-LITE REGISTERS AND BIST CONTROL
    lltlb_ctrl u_ctrl (
        .core_clk           (group_clk[0]),
        .core_rst_n         (core_rst_n),
        .fabric_clk         (fabric_clk),
        .fabric_rst_n       (fabric_rst_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .inv_all_valid      (inv_all_valid),
        .inv_all_ready      (inv_all_ready),
        .inv_all_done       (inv_all_done),
        .hold_ports         (hold_ports),
        .top_idle           (top_idle),
        .slice_idle         (ctrl_idle),
        .slice_init_busy    (ctrl_init_busy),
        .slice_parity_error (ctrl_parity_error),
        .slice_fill_dropped (ctrl_fill_dropped),
        .slice_inject_valid (ctrl_inject_valid),
        .slice_inject_kind  (ctrl_inject_kind),
        .slice_bist_run     (ctrl_bist_run),
        .slice_bist_done    (ctrl_bist_done),
        .slice_bist_fail    (ctrl_bist_fail),
        .bist_start         (bist_start),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail)
    );

    // CONTROL AND STATUS CHAINS
    // Control runs east and slice status west through one register per
    // column. Column 0 is wired straight to the controller. The controller's
    // BIST start waits for 15 quiet cycles, which covers the three cycles each
    // way. The request arbiters and the fill port take init_busy straight
    // from the slices, since it must not lag the credits that follow it.
    wire [31:8]   status_idle;         // 8 bits per column, as for the five below
    wire [31:8]   status_init_busy;
    wire [31:8]   status_parity_error;
    wire [31:8]   status_fill_dropped;
    wire [31:8]   status_bist_done;
    wire [127:32] status_bist_fail;    // 32 bits per column
    // Bits for slices west of a stage are zero and unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]   control_inject_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    assign control_inject_valid[7:0] = ctrl_inject_valid;
    assign column_inject_kind[1:0] = ctrl_inject_kind;
    assign column_bist_run[0] = ctrl_bist_run;

    assign ctrl_idle         = (slice_idle & 8'h11) | (status_idle[15:8] & ~8'h11);
    assign ctrl_init_busy    = (slice_init_busy & 8'h11) | (status_init_busy[15:8] & ~8'h11);
    assign ctrl_parity_error = (slice_parity_error & 8'h11) | (status_parity_error[15:8] & ~8'h11);
    assign ctrl_fill_dropped = (slice_fill_dropped & 8'h11) | (status_fill_dropped[15:8] & ~8'h11);
    assign ctrl_bist_done    = (slice_bist_done & 8'h11) | (status_bist_done[15:8] & ~8'h11);
    assign ctrl_bist_fail    = (slice_bist_fail & 32'h000F_000F) | (status_bist_fail[63:32] & ~32'h000F_000F);

    generate
        for (g = 1; g < 4; g = g + 1) begin : control_stage
            localparam [3:0] EAST_ROW = 4'hF << g;
            localparam [7:0] EAST = {EAST_ROW, EAST_ROW};
            localparam [7:0] OWN = 8'h11 << g;
            localparam [31:0] OWN_FAIL = 32'h000F_000F << (4 * g);

            reg [7:0]  inject_valid_q;
            reg [1:0]  inject_kind_q;
            reg        bist_run_q;
            reg [7:0]  idle_q;
            reg [7:0]  init_busy_q;
            reg [7:0]  parity_error_q;
            reg [7:0]  fill_dropped_q;
            reg [7:0]  bist_done_q;
            reg [31:0] bist_fail_q;
            wire [7:0]  east_idle;
            wire [7:0]  east_init_busy;
            wire [7:0]  east_parity_error;
            wire [7:0]  east_fill_dropped;
            wire [7:0]  east_bist_done;
            wire [31:0] east_bist_fail;

            if (g == 3) begin : last
                assign east_idle = 8'd0;
                assign east_init_busy = 8'd0;
                assign east_parity_error = 8'd0;
                assign east_fill_dropped = 8'd0;
                assign east_bist_done = 8'd0;
                assign east_bist_fail = 32'd0;
            end else begin : middle
                assign east_idle = status_idle[8*(g+1) +: 8] & ~OWN;
                assign east_init_busy = status_init_busy[8*(g+1) +: 8] & ~OWN;
                assign east_parity_error = status_parity_error[8*(g+1) +: 8] & ~OWN;
                assign east_fill_dropped = status_fill_dropped[8*(g+1) +: 8] & ~OWN;
                assign east_bist_done = status_bist_done[8*(g+1) +: 8] & ~OWN;
                assign east_bist_fail = status_bist_fail[32*(g+1) +: 32] & ~OWN_FAIL;
            end

            always @(posedge group_clk[g]) begin
                if (!column_rst_n[g]) begin
                    inject_valid_q <= 8'd0;
                    inject_kind_q <= 2'd0;
                    bist_run_q <= 1'b0;
                    idle_q <= 8'd0;
                    init_busy_q <= 8'd0;
                    parity_error_q <= 8'd0;
                    fill_dropped_q <= 8'd0;
                    bist_done_q <= 8'd0;
                    bist_fail_q <= 32'd0;
                end else begin
                    inject_valid_q <= control_inject_valid[8*(g-1) +: 8] & EAST;
                    inject_kind_q <= column_inject_kind[2*(g-1) +: 2];
                    bist_run_q <= column_bist_run[g-1];
                    idle_q <= (slice_idle & OWN) | east_idle;
                    init_busy_q <= (slice_init_busy & OWN) | east_init_busy;
                    parity_error_q <= (slice_parity_error & OWN) | east_parity_error;
                    fill_dropped_q <= (slice_fill_dropped & OWN) | east_fill_dropped;
                    bist_done_q <= (slice_bist_done & OWN) | east_bist_done;
                    bist_fail_q <= (slice_bist_fail & OWN_FAIL) | east_bist_fail;
                end
            end

            assign control_inject_valid[8*g +: 8] = inject_valid_q;
            assign column_inject_kind[2*g +: 2] = inject_kind_q;
            assign column_bist_run[g] = bist_run_q;
            assign status_idle[8*g +: 8] = idle_q;
            assign status_init_busy[8*g +: 8] = init_busy_q;
            assign status_parity_error[8*g +: 8] = parity_error_q;
            assign status_fill_dropped[8*g +: 8] = fill_dropped_q;
            assign status_bist_done[8*g +: 8] = bist_done_q;
            assign status_bist_fail[32*g +: 32] = bist_fail_q;
        end

        for (g = 0; g < 4; g = g + 1) begin : control_select
            assign slice_inject_valid[g] = control_inject_valid[8*g + g];
            assign slice_inject_valid[g + 4] = control_inject_valid[8*g + g + 4];
        end
    endgenerate

    // PORT ENABLE
    // One register per column, so the hold and the slices' live flags reach
    // each column's ready flops from a local flop.
    generate
        for (g = 0; g < 4; g = g + 1) begin : port_enable
            reg enabled_q;

            always @(posedge group_clk[g]) begin
                if (!column_rst_n[g])
                    enabled_q <= 1'b0;
                else
                    enabled_q <= (slice_live == 8'hFF) && !hold_ports;
            end

            assign ports_enabled[g] = enabled_q;
        end
    endgenerate

    // CORE INGRESS

    lltlb_core_ingress u_ingress0 (
        .clk            (group_clk[0]),
        .rst_n          (column_rst_n[0]),
        .core_rst_n     (column_core_rst_n[0]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[0]),
        .req_valid      (core0_req_valid),
        .req_ready      (core0_req_ready),
        .req_data       (core0_req_data),
        .lookup_request (lookup_request[7:0]),
        .lookup_data    (lookup_data[77:0]),
        .lookup_pop     (lookup_pop[0]),
        .inv_accept     (inv_accept[0]),
        .inv_select     (queue_select[0]),
        .inv_data       (queue_data[77:0]),
        .inv_pop        (queue_pop[0]),
        .ready_seen     (ready_seen[0]),
        .idle           (ingress_idle[0])
    );

    lltlb_core_ingress u_ingress1 (
        .clk            (group_clk[0]),
        .rst_n          (column_rst_n[0]),
        .core_rst_n     (column_core_rst_n[0]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[0]),
        .req_valid      (core1_req_valid),
        .req_ready      (core1_req_ready),
        .req_data       (core1_req_data),
        .lookup_request (lookup_request[15:8]),
        .lookup_data    (lookup_data[155:78]),
        .lookup_pop     (lookup_pop[1]),
        .inv_accept     (inv_accept[1]),
        .inv_select     (queue_select[1]),
        .inv_data       (queue_data[155:78]),
        .inv_pop        (queue_pop[1]),
        .ready_seen     (ready_seen[1]),
        .idle           (ingress_idle[1])
    );

    lltlb_core_ingress u_ingress2 (
        .clk            (group_clk[1]),
        .rst_n          (column_rst_n[1]),
        .core_rst_n     (column_core_rst_n[1]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[1]),
        .req_valid      (core2_req_valid),
        .req_ready      (core2_req_ready),
        .req_data       (core2_req_data),
        .lookup_request (lookup_request[23:16]),
        .lookup_data    (lookup_data[233:156]),
        .lookup_pop     (lookup_pop[2]),
        .inv_accept     (inv_accept[2]),
        .inv_select     (queue_select[2]),
        .inv_data       (queue_data[233:156]),
        .inv_pop        (queue_pop[2]),
        .ready_seen     (ready_seen[2]),
        .idle           (ingress_idle[2])
    );

    lltlb_core_ingress u_ingress3 (
        .clk            (group_clk[1]),
        .rst_n          (column_rst_n[1]),
        .core_rst_n     (column_core_rst_n[1]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[1]),
        .req_valid      (core3_req_valid),
        .req_ready      (core3_req_ready),
        .req_data       (core3_req_data),
        .lookup_request (lookup_request[31:24]),
        .lookup_data    (lookup_data[311:234]),
        .lookup_pop     (lookup_pop[3]),
        .inv_accept     (inv_accept[3]),
        .inv_select     (queue_select[3]),
        .inv_data       (queue_data[311:234]),
        .inv_pop        (queue_pop[3]),
        .ready_seen     (ready_seen[3]),
        .idle           (ingress_idle[3])
    );

    lltlb_core_ingress u_ingress4 (
        .clk            (group_clk[2]),
        .rst_n          (column_rst_n[2]),
        .core_rst_n     (column_core_rst_n[2]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[2]),
        .req_valid      (core4_req_valid),
        .req_ready      (core4_req_ready),
        .req_data       (core4_req_data),
        .lookup_request (lookup_request[39:32]),
        .lookup_data    (lookup_data[389:312]),
        .lookup_pop     (lookup_pop[4]),
        .inv_accept     (inv_accept[4]),
        .inv_select     (queue_select[4]),
        .inv_data       (queue_data[389:312]),
        .inv_pop        (queue_pop[4]),
        .ready_seen     (ready_seen[4]),
        .idle           (ingress_idle[4])
    );

    lltlb_core_ingress u_ingress5 (
        .clk            (group_clk[2]),
        .rst_n          (column_rst_n[2]),
        .core_rst_n     (column_core_rst_n[2]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[2]),
        .req_valid      (core5_req_valid),
        .req_ready      (core5_req_ready),
        .req_data       (core5_req_data),
        .lookup_request (lookup_request[47:40]),
        .lookup_data    (lookup_data[467:390]),
        .lookup_pop     (lookup_pop[5]),
        .inv_accept     (inv_accept[5]),
        .inv_select     (queue_select[5]),
        .inv_data       (queue_data[467:390]),
        .inv_pop        (queue_pop[5]),
        .ready_seen     (ready_seen[5]),
        .idle           (ingress_idle[5])
    );

    lltlb_core_ingress u_ingress6 (
        .clk            (group_clk[3]),
        .rst_n          (column_rst_n[3]),
        .core_rst_n     (column_core_rst_n[3]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[3]),
        .req_valid      (core6_req_valid),
        .req_ready      (core6_req_ready),
        .req_data       (core6_req_data),
        .lookup_request (lookup_request[55:48]),
        .lookup_data    (lookup_data[545:468]),
        .lookup_pop     (lookup_pop[6]),
        .inv_accept     (inv_accept[6]),
        .inv_select     (queue_select[6]),
        .inv_data       (queue_data[545:468]),
        .inv_pop        (queue_pop[6]),
        .ready_seen     (ready_seen[6]),
        .idle           (ingress_idle[6])
    );

    lltlb_core_ingress u_ingress7 (
        .clk            (group_clk[3]),
        .rst_n          (column_rst_n[3]),
        .core_rst_n     (column_core_rst_n[3]),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled[3]),
        .req_valid      (core7_req_valid),
        .req_ready      (core7_req_ready),
        .req_data       (core7_req_data),
        .lookup_request (lookup_request[63:56]),
        .lookup_data    (lookup_data[623:546]),
        .lookup_pop     (lookup_pop[7]),
        .inv_accept     (inv_accept[7]),
        .inv_select     (queue_select[7]),
        .inv_data       (queue_data[623:546]),
        .inv_pop        (queue_pop[7]),
        .ready_seen     (ready_seen[7]),
        .idle           (ingress_idle[7])
    );

    // CROSSBAR WIRING
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : crossbar
            for (j = 0; j < 8; j = j + 1) begin : pair
                assign arbiter_request[8*i + j] = lookup_request[8*j + i];
                assign core_grant[8*i + j] = request_grant[8*j + i];
                assign response_request[9*i + j] = column_request[8*j + i];
                assign slice_grant[8*i + j] = response_grant[9*j + i];
            end

            assign response_request[9*i + 8] = completion_valid[i];
            assign completion_grant[i] = response_grant[9*i + 8];
            assign lookup_pop[i] = (core_grant[8*i +: 8] != 8'd0);
            assign column_pop[i] = (slice_grant[8*i +: 8] != 8'd0);
        end
    endgenerate

    // REQUEST ARBITERS
    lltlb_request_arbiter u_request_arbiter0 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[7:0]),
        .slice_credit    (slice_req_credit[0]),
        .slice_init_busy (slice_init_busy[0]),
        .grant           (request_grant[7:0]),
        .credit_ready    (slice_credit_ready[0]),
        .slice_live      (slice_live[0])
    );

    lltlb_request_arbiter u_request_arbiter1 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[15:8]),
        .slice_credit    (slice_req_credit[1]),
        .slice_init_busy (slice_init_busy[1]),
        .grant           (request_grant[15:8]),
        .credit_ready    (slice_credit_ready[1]),
        .slice_live      (slice_live[1])
    );

    lltlb_request_arbiter u_request_arbiter2 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[23:16]),
        .slice_credit    (slice_req_credit[2]),
        .slice_init_busy (slice_init_busy[2]),
        .grant           (request_grant[23:16]),
        .credit_ready    (slice_credit_ready[2]),
        .slice_live      (slice_live[2])
    );

    lltlb_request_arbiter u_request_arbiter3 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[31:24]),
        .slice_credit    (slice_req_credit[3]),
        .slice_init_busy (slice_init_busy[3]),
        .grant           (request_grant[31:24]),
        .credit_ready    (slice_credit_ready[3]),
        .slice_live      (slice_live[3])
    );

    lltlb_request_arbiter u_request_arbiter4 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[39:32]),
        .slice_credit    (slice_req_credit[4]),
        .slice_init_busy (slice_init_busy[4]),
        .grant           (request_grant[39:32]),
        .credit_ready    (slice_credit_ready[4]),
        .slice_live      (slice_live[4])
    );

    lltlb_request_arbiter u_request_arbiter5 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[47:40]),
        .slice_credit    (slice_req_credit[5]),
        .slice_init_busy (slice_init_busy[5]),
        .grant           (request_grant[47:40]),
        .credit_ready    (slice_credit_ready[5]),
        .slice_live      (slice_live[5])
    );

    lltlb_request_arbiter u_request_arbiter6 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[55:48]),
        .slice_credit    (slice_req_credit[6]),
        .slice_init_busy (slice_init_busy[6]),
        .grant           (request_grant[55:48]),
        .credit_ready    (slice_credit_ready[6]),
        .slice_live      (slice_live[6])
    );

    lltlb_request_arbiter u_request_arbiter7 (
        .clk             (group_clk[1]),
        .rst_n           (column_rst_n[1]),
        .request         (arbiter_request[63:56]),
        .slice_credit    (slice_req_credit[7]),
        .slice_init_busy (slice_init_busy[7]),
        .grant           (request_grant[63:56]),
        .credit_ready    (slice_credit_ready[7]),
        .slice_live      (slice_live[7])
    );

    // REQUEST MUXES
    lltlb_request_mux u_request_mux0 (
        .clk          (group_clk[0]),
        .rst_n        (column_rst_n[0]),
        .scan_en      (scan_en),
        .request      (arbiter_request[7:0]),
        .credit_ready (slice_credit_ready[0]),
        .grant        (request_grant[7:0]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[0]),
        .req_data     (slice_req_data[80:0])
    );

    lltlb_request_mux u_request_mux1 (
        .clk          (group_clk[1]),
        .rst_n        (column_rst_n[1]),
        .scan_en      (scan_en),
        .request      (arbiter_request[15:8]),
        .credit_ready (slice_credit_ready[1]),
        .grant        (request_grant[15:8]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[1]),
        .req_data     (slice_req_data[161:81])
    );

    lltlb_request_mux u_request_mux2 (
        .clk          (group_clk[2]),
        .rst_n        (column_rst_n[2]),
        .scan_en      (scan_en),
        .request      (arbiter_request[23:16]),
        .credit_ready (slice_credit_ready[2]),
        .grant        (request_grant[23:16]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[2]),
        .req_data     (slice_req_data[242:162])
    );

    lltlb_request_mux u_request_mux3 (
        .clk          (group_clk[3]),
        .rst_n        (column_rst_n[3]),
        .scan_en      (scan_en),
        .request      (arbiter_request[31:24]),
        .credit_ready (slice_credit_ready[3]),
        .grant        (request_grant[31:24]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[3]),
        .req_data     (slice_req_data[323:243])
    );

    lltlb_request_mux u_request_mux4 (
        .clk          (group_clk[0]),
        .rst_n        (column_rst_n[0]),
        .scan_en      (scan_en),
        .request      (arbiter_request[39:32]),
        .credit_ready (slice_credit_ready[4]),
        .grant        (request_grant[39:32]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[4]),
        .req_data     (slice_req_data[404:324])
    );

    lltlb_request_mux u_request_mux5 (
        .clk          (group_clk[1]),
        .rst_n        (column_rst_n[1]),
        .scan_en      (scan_en),
        .request      (arbiter_request[47:40]),
        .credit_ready (slice_credit_ready[5]),
        .grant        (request_grant[47:40]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[5]),
        .req_data     (slice_req_data[485:405])
    );

    lltlb_request_mux u_request_mux6 (
        .clk          (group_clk[2]),
        .rst_n        (column_rst_n[2]),
        .scan_en      (scan_en),
        .request      (arbiter_request[55:48]),
        .credit_ready (slice_credit_ready[6]),
        .grant        (request_grant[55:48]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[6]),
        .req_data     (slice_req_data[566:486])
    );

    lltlb_request_mux u_request_mux7 (
        .clk          (group_clk[3]),
        .rst_n        (column_rst_n[3]),
        .scan_en      (scan_en),
        .request      (arbiter_request[63:56]),
        .credit_ready (slice_credit_ready[7]),
        .grant        (request_grant[63:56]),
        .lookup_data  (lookup_data),
        .req_valid    (slice_req_valid[7]),
        .req_data     (slice_req_data[647:567])
    );

    // COLUMN RETURN FIFOS
    lltlb_column_fifo u_column_fifo0 (
        .clk          (group_clk[0]),
        .rst_n        (column_rst_n[0]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[0]),
        .write_data   (slice_rsp_data[66:0]),
        .pop          (column_pop[0]),
        .head_request (column_request[7:0]),
        .head_data    (column_data[63:0]),
        .slice_credit (slice_rsp_credit[0]),
        .count        (column_count[2:0]),
        .idle         (column_idle[0])
    );

    lltlb_column_fifo u_column_fifo1 (
        .clk          (group_clk[1]),
        .rst_n        (column_rst_n[1]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[1]),
        .write_data   (slice_rsp_data[133:67]),
        .pop          (column_pop[1]),
        .head_request (column_request[15:8]),
        .head_data    (column_data[127:64]),
        .slice_credit (slice_rsp_credit[1]),
        .count        (column_count[5:3]),
        .idle         (column_idle[1])
    );

    lltlb_column_fifo u_column_fifo2 (
        .clk          (group_clk[2]),
        .rst_n        (column_rst_n[2]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[2]),
        .write_data   (slice_rsp_data[200:134]),
        .pop          (column_pop[2]),
        .head_request (column_request[23:16]),
        .head_data    (column_data[191:128]),
        .slice_credit (slice_rsp_credit[2]),
        .count        (column_count[8:6]),
        .idle         (column_idle[2])
    );

    lltlb_column_fifo u_column_fifo3 (
        .clk          (group_clk[3]),
        .rst_n        (column_rst_n[3]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[3]),
        .write_data   (slice_rsp_data[267:201]),
        .pop          (column_pop[3]),
        .head_request (column_request[31:24]),
        .head_data    (column_data[255:192]),
        .slice_credit (slice_rsp_credit[3]),
        .count        (column_count[11:9]),
        .idle         (column_idle[3])
    );

    lltlb_column_fifo u_column_fifo4 (
        .clk          (group_clk[0]),
        .rst_n        (column_rst_n[0]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[4]),
        .write_data   (slice_rsp_data[334:268]),
        .pop          (column_pop[4]),
        .head_request (column_request[39:32]),
        .head_data    (column_data[319:256]),
        .slice_credit (slice_rsp_credit[4]),
        .count        (column_count[14:12]),
        .idle         (column_idle[4])
    );

    lltlb_column_fifo u_column_fifo5 (
        .clk          (group_clk[1]),
        .rst_n        (column_rst_n[1]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[5]),
        .write_data   (slice_rsp_data[401:335]),
        .pop          (column_pop[5]),
        .head_request (column_request[47:40]),
        .head_data    (column_data[383:320]),
        .slice_credit (slice_rsp_credit[5]),
        .count        (column_count[17:15]),
        .idle         (column_idle[5])
    );

    lltlb_column_fifo u_column_fifo6 (
        .clk          (group_clk[2]),
        .rst_n        (column_rst_n[2]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[6]),
        .write_data   (slice_rsp_data[468:402]),
        .pop          (column_pop[6]),
        .head_request (column_request[55:48]),
        .head_data    (column_data[447:384]),
        .slice_credit (slice_rsp_credit[6]),
        .count        (column_count[20:18]),
        .idle         (column_idle[6])
    );

    lltlb_column_fifo u_column_fifo7 (
        .clk          (group_clk[3]),
        .rst_n        (column_rst_n[3]),
        .scan_en      (scan_en),
        .write        (slice_rsp_valid[7]),
        .write_data   (slice_rsp_data[535:469]),
        .pop          (column_pop[7]),
        .head_request (column_request[63:56]),
        .head_data    (column_data[511:448]),
        .slice_credit (slice_rsp_credit[7]),
        .count        (column_count[23:21]),
        .idle         (column_idle[7])
    );

    // RESPONSE ARBITERS
    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter0 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[8:0]),
        .enable  (credit_available[0]),
        .grant   (response_grant[8:0])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter1 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[17:9]),
        .enable  (credit_available[1]),
        .grant   (response_grant[17:9])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter2 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[26:18]),
        .enable  (credit_available[2]),
        .grant   (response_grant[26:18])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter3 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[35:27]),
        .enable  (credit_available[3]),
        .grant   (response_grant[35:27])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter4 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[44:36]),
        .enable  (credit_available[4]),
        .grant   (response_grant[44:36])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter5 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[53:45]),
        .enable  (credit_available[5]),
        .grant   (response_grant[53:45])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter6 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[62:54]),
        .enable  (credit_available[6]),
        .grant   (response_grant[62:54])
    );

    lltlb_round_robin #(
        .WIDTH (9)
    ) u_response_arbiter7 (
        .clk     (group_clk[2]),
        .rst_n   (column_rst_n[2]),
        .request (response_request[71:63]),
        .enable  (credit_available[7]),
        .grant   (response_grant[71:63])
    );

    // CORE EGRESS
    lltlb_core_egress u_egress0 (
        .clk              (group_clk[0]),
        .rst_n            (column_rst_n[0]),
        .core_rst_n       (column_core_rst_n[0]),
        .grant            (response_grant[8:0]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core0_rsp_credit),
        .ready_seen       (ready_seen[0]),
        .rsp_valid        (core0_rsp_valid),
        .rsp_data         (core0_rsp_data),
        .credit_available (credit_available[0]),
        .idle             (egress_idle[0])
    );

    lltlb_core_egress u_egress1 (
        .clk              (group_clk[0]),
        .rst_n            (column_rst_n[0]),
        .core_rst_n       (column_core_rst_n[0]),
        .grant            (response_grant[17:9]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core1_rsp_credit),
        .ready_seen       (ready_seen[1]),
        .rsp_valid        (core1_rsp_valid),
        .rsp_data         (core1_rsp_data),
        .credit_available (credit_available[1]),
        .idle             (egress_idle[1])
    );

    lltlb_core_egress u_egress2 (
        .clk              (group_clk[1]),
        .rst_n            (column_rst_n[1]),
        .core_rst_n       (column_core_rst_n[1]),
        .grant            (response_grant[26:18]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core2_rsp_credit),
        .ready_seen       (ready_seen[2]),
        .rsp_valid        (core2_rsp_valid),
        .rsp_data         (core2_rsp_data),
        .credit_available (credit_available[2]),
        .idle             (egress_idle[2])
    );

    lltlb_core_egress u_egress3 (
        .clk              (group_clk[1]),
        .rst_n            (column_rst_n[1]),
        .core_rst_n       (column_core_rst_n[1]),
        .grant            (response_grant[35:27]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core3_rsp_credit),
        .ready_seen       (ready_seen[3]),
        .rsp_valid        (core3_rsp_valid),
        .rsp_data         (core3_rsp_data),
        .credit_available (credit_available[3]),
        .idle             (egress_idle[3])
    );

    lltlb_core_egress u_egress4 (
        .clk              (group_clk[2]),
        .rst_n            (column_rst_n[2]),
        .core_rst_n       (column_core_rst_n[2]),
        .grant            (response_grant[44:36]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core4_rsp_credit),
        .ready_seen       (ready_seen[4]),
        .rsp_valid        (core4_rsp_valid),
        .rsp_data         (core4_rsp_data),
        .credit_available (credit_available[4]),
        .idle             (egress_idle[4])
    );

    lltlb_core_egress u_egress5 (
        .clk              (group_clk[2]),
        .rst_n            (column_rst_n[2]),
        .core_rst_n       (column_core_rst_n[2]),
        .grant            (response_grant[53:45]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core5_rsp_credit),
        .ready_seen       (ready_seen[5]),
        .rsp_valid        (core5_rsp_valid),
        .rsp_data         (core5_rsp_data),
        .credit_available (credit_available[5]),
        .idle             (egress_idle[5])
    );

    lltlb_core_egress u_egress6 (
        .clk              (group_clk[3]),
        .rst_n            (column_rst_n[3]),
        .core_rst_n       (column_core_rst_n[3]),
        .grant            (response_grant[62:54]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core6_rsp_credit),
        .ready_seen       (ready_seen[6]),
        .rsp_valid        (core6_rsp_valid),
        .rsp_data         (core6_rsp_data),
        .credit_available (credit_available[6]),
        .idle             (egress_idle[6])
    );

    lltlb_core_egress u_egress7 (
        .clk              (group_clk[3]),
        .rst_n            (column_rst_n[3]),
        .core_rst_n       (column_core_rst_n[3]),
        .grant            (response_grant[71:63]),
        .column_data      (column_data),
        .completion_id    (completion_id),
        .rsp_credit       (core7_rsp_credit),
        .ready_seen       (ready_seen[7]),
        .rsp_valid        (core7_rsp_valid),
        .rsp_data         (core7_rsp_data),
        .credit_available (credit_available[7]),
        .idle             (egress_idle[7])
    );

    // SHOOTDOWN ORDER AND SEQUENCER
    assign selected_queue = queue_data[77:0] | queue_data[155:78] | queue_data[233:156] | queue_data[311:234] | queue_data[389:312] | queue_data[467:390] | queue_data[545:468] | queue_data[623:546];

    lltlb_order_fifo u_order_fifo (
        .clk        (group_clk[0]),
        .rst_n      (column_rst_n[0]),
        .arrival    ({inv_all_accept, inv_accept}),
        .pop        (order_pop),
        .head_valid (order_valid),
        .head_mask  (order_mask),
        .idle       (order_idle)
    );

    lltlb_sequencer u_sequencer (
        .clk              (group_clk[0]),
        .rst_n            (column_rst_n[0]),
        .scan_en          (scan_en),
        .hold_ports       (hold_ports),
        .order_valid      (order_valid),
        .order_mask       (order_mask),
        .order_pop        (order_pop),
        .queue_select     (queue_select),
        .queue_data       (selected_queue),
        .queue_pop        (queue_pop),
        .inv_all_valid    (inv_all_valid),
        .inv_all_ready    (inv_all_ready),
        .inv_all_accept   (inv_all_accept),
        .inv_all_done     (inv_all_done),
        .inv_valid        (sequencer_inv_valid),
        .inv_data         (sequencer_inv_data),
        .inv_done         (sequencer_inv_done),
        .column_count     (column_count),
        .column_pop       (column_pop),
        .completion_valid (completion_valid),
        .completion_id    (completion_id),
        .completion_grant (completion_grant),
        .idle             (sequencer_idle)
    );

    // SHOOTDOWN BROADCAST
    // The broadcast runs east through one register per column, and each
    // slice's done pulse comes back west the same way. Column 0 is served
    // by the sequencer's own registers. Latency here only delays the
    // completion, which waits for every done and then for the column drain.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] inv_stage_valid;     // 8 bits per column, zero west of the stage
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] inv_stage_done;      // 8 bits per column

    assign inv_stage_valid[7:0] = sequencer_inv_valid;
    assign column_inv_data[69:0] = sequencer_inv_data;
    assign inv_stage_done[7:0] = (slice_inv_done & 8'h11) | (inv_stage_done[15:8] & ~8'h11);
    assign sequencer_inv_done = inv_stage_done[7:0];

    generate
        for (g = 1; g < 4; g = g + 1) begin : inv_stage
            localparam [3:0] EAST_ROW = 4'hF << g;
            localparam [7:0] EAST = {EAST_ROW, EAST_ROW};
            localparam [7:0] OWN = 8'h11 << g;

            reg  [7:0]  valid_q;
            reg  [69:0] data_q;
            reg  [7:0]  done_q;
            wire        data_clk;
            wire [7:0]  valid_in;
            wire [7:0]  done_in;

            assign valid_in = inv_stage_valid[8*(g-1) +: 8] & EAST;

            lltlb_clock_gate u_data_gate (
                .clk         (group_clk[g]),
                .enable      (valid_in != 8'd0),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data_q <= column_inv_data[70*(g-1) +: 70];
            end

            if (g == 3) begin : last
                assign done_in = slice_inv_done & OWN;
            end else begin : middle
                assign done_in = (slice_inv_done & OWN) | (inv_stage_done[8*(g+1) +: 8] & EAST & ~OWN);
            end

            always @(posedge group_clk[g]) begin
                if (!column_rst_n[g]) begin
                    valid_q <= 8'd0;
                    done_q <= 8'd0;
                end else begin
                    valid_q <= valid_in;
                    done_q <= done_in;
                end
            end

            assign inv_stage_valid[8*g +: 8] = valid_q;
            assign column_inv_data[70*g +: 70] = data_q;
            assign inv_stage_done[8*g +: 8] = done_q;
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : inv_select
            assign slice_inv_valid[g] = inv_stage_valid[8*g + g];
            assign slice_inv_valid[g + 4] = inv_stage_valid[8*g + g + 4];
        end
    endgenerate

    // WALK CHAIN
    lltlb_walk_stage #(
        .SOURCES (2)
    ) u_walk_stage0 (
        .clk           (group_clk[0]),
        .rst_n         (column_rst_n[0]),
        .scan_en       (scan_en),
        .source_valid  ({slice_walk_valid[4], slice_walk_valid[0]}),
        .source_data   ({slice_walk_data[397:320], slice_walk_data[77:0]}),
        .source_credit ({slice_walk_credit[4], slice_walk_credit[0]}),
        .down_valid    (walk_stage_valid[0]),
        .down_data     (walk_stage_data[77:0]),
        .down_credit   (walk_stage_up_credit[1]),
        .idle          (walk_stage_idle[0])
    );

    lltlb_walk_stage #(
        .SOURCES (3)
    ) u_walk_stage1 (
        .clk           (group_clk[1]),
        .rst_n         (column_rst_n[1]),
        .scan_en       (scan_en),
        .source_valid  ({walk_stage_valid[0], slice_walk_valid[5], slice_walk_valid[1]}),
        .source_data   ({walk_stage_data[77:0], slice_walk_data[477:400], slice_walk_data[157:80]}),
        .source_credit ({walk_stage_up_credit[1], slice_walk_credit[5], slice_walk_credit[1]}),
        .down_valid    (walk_stage_valid[1]),
        .down_data     (walk_stage_data[155:78]),
        .down_credit   (walk_stage_up_credit[2]),
        .idle          (walk_stage_idle[1])
    );

    lltlb_walk_stage #(
        .SOURCES (3)
    ) u_walk_stage2 (
        .clk           (group_clk[2]),
        .rst_n         (column_rst_n[2]),
        .scan_en       (scan_en),
        .source_valid  ({walk_stage_valid[1], slice_walk_valid[6], slice_walk_valid[2]}),
        .source_data   ({walk_stage_data[155:78], slice_walk_data[557:480], slice_walk_data[237:160]}),
        .source_credit ({walk_stage_up_credit[2], slice_walk_credit[6], slice_walk_credit[2]}),
        .down_valid    (walk_stage_valid[2]),
        .down_data     (walk_stage_data[233:156]),
        .down_credit   (walk_stage_up_credit[3]),
        .idle          (walk_stage_idle[2])
    );

    lltlb_walk_stage #(
        .SOURCES (3)
    ) u_walk_stage3 (
        .clk           (group_clk[3]),
        .rst_n         (column_rst_n[3]),
        .scan_en       (scan_en),
        .source_valid  ({walk_stage_valid[2], slice_walk_valid[7], slice_walk_valid[3]}),
        .source_data   ({walk_stage_data[233:156], slice_walk_data[637:560], slice_walk_data[317:240]}),
        .source_credit ({walk_stage_up_credit[3], slice_walk_credit[7], slice_walk_credit[3]}),
        .down_valid    (walk_stage_valid[3]),
        .down_data     (walk_stage_data[311:234]),
        .down_credit   (walk_port_credit),
        .idle          (walk_stage_idle[3])
    );

    lltlb_walk_port u_walk_port (
        .clk            (group_clk[3]),
        .rst_n          (column_rst_n[3]),
        .core_rst_n     (column_core_rst_n[3]),
        .scan_en        (scan_en),
        .chain_valid    (walk_stage_valid[3]),
        .chain_data     (walk_stage_data[311:234]),
        .chain_credit   (walk_port_credit),
        .walk_req_valid (walk_req_valid),
        .walk_req_ready (walk_req_ready),
        .walk_req_data  (walk_req_data),
        .idle           (walk_port_idle)
    );

    // FILL RETURN
    lltlb_fill_port u_fill_port (
        .clk             (group_clk[3]),
        .rst_n           (column_rst_n[3]),
        .core_rst_n      (column_core_rst_n[3]),
        .scan_en         (scan_en),
        .walk_fill_valid (walk_fill_valid),
        .walk_fill_ready (walk_fill_ready),
        .walk_fill_data  (walk_fill_data[100:0]),
        .fill_credit     (slice_fill_credit),
        .slice_init_busy (slice_init_busy),
        .admit           (fill_admit),
        .admit_data      (fill_admit_data),
        .idle            (fill_port_idle)
    );

    // A fill moves west until it reaches its slice's column, where it leaves the chain.
    assign fill_stage_in_valid[3] = fill_admit;
    assign fill_stage_in_data[403:303] = fill_admit_data;
    assign fill_stage_in_valid[2] = fill_stage_valid[3] && fill_stage_data[304:303] != 2'd3;
    assign fill_stage_in_data[302:202] = fill_stage_data[403:303];
    assign fill_stage_in_valid[1] = fill_stage_valid[2] && fill_stage_data[203:202] != 2'd2;
    assign fill_stage_in_data[201:101] = fill_stage_data[302:202];
    assign fill_stage_in_valid[0] = fill_stage_valid[1] && fill_stage_data[102:101] != 2'd1;
    assign fill_stage_in_data[100:0] = fill_stage_data[201:101];

    lltlb_fill_stage u_fill_stage0 (
        .clk       (group_clk[0]),
        .rst_n     (column_rst_n[0]),
        .scan_en   (scan_en),
        .in_valid  (fill_stage_in_valid[0]),
        .in_data   (fill_stage_in_data[100:0]),
        .out_valid (fill_stage_valid[0]),
        .out_data  (fill_stage_data[100:0])
    );

    lltlb_fill_stage u_fill_stage1 (
        .clk       (group_clk[1]),
        .rst_n     (column_rst_n[1]),
        .scan_en   (scan_en),
        .in_valid  (fill_stage_in_valid[1]),
        .in_data   (fill_stage_in_data[201:101]),
        .out_valid (fill_stage_valid[1]),
        .out_data  (fill_stage_data[201:101])
    );

    lltlb_fill_stage u_fill_stage2 (
        .clk       (group_clk[2]),
        .rst_n     (column_rst_n[2]),
        .scan_en   (scan_en),
        .in_valid  (fill_stage_in_valid[2]),
        .in_data   (fill_stage_in_data[302:202]),
        .out_valid (fill_stage_valid[2]),
        .out_data  (fill_stage_data[302:202])
    );

    lltlb_fill_stage u_fill_stage3 (
        .clk       (group_clk[3]),
        .rst_n     (column_rst_n[3]),
        .scan_en   (scan_en),
        .in_valid  (fill_stage_in_valid[3]),
        .in_data   (fill_stage_in_data[403:303]),
        .out_valid (fill_stage_valid[3]),
        .out_data  (fill_stage_data[403:303])
    );

    assign slice_fill_valid[0] = fill_stage_valid[0] && fill_stage_data[2:0] == 3'd0;
    assign slice_fill_valid[1] = fill_stage_valid[1] && fill_stage_data[103:101] == 3'd1;
    assign slice_fill_valid[2] = fill_stage_valid[2] && fill_stage_data[204:202] == 3'd2;
    assign slice_fill_valid[3] = fill_stage_valid[3] && fill_stage_data[305:303] == 3'd3;
    assign slice_fill_valid[4] = fill_stage_valid[0] && fill_stage_data[2:0] == 3'd4;
    assign slice_fill_valid[5] = fill_stage_valid[1] && fill_stage_data[103:101] == 3'd5;
    assign slice_fill_valid[6] = fill_stage_valid[2] && fill_stage_data[204:202] == 3'd6;
    assign slice_fill_valid[7] = fill_stage_valid[3] && fill_stage_data[305:303] == 3'd7;

    // DATAPATH IDLE
    // Each column's idle terms are registered and passed west, one register
    // per column, ahead of the quiet-cycle monitor.
    wire [3:0] column_unit_idle;
    wire [3:0] idle_chain;

    generate
        for (g = 0; g < 4; g = g + 1) begin : idle_stage
            reg idle_q;

            assign column_unit_idle[g] = ingress_idle[2*g] && ingress_idle[2*g + 1]
                                         && !slice_req_valid[g] && !slice_req_valid[g + 4]
                                         && column_idle[g] && column_idle[g + 4]
                                         && egress_idle[2*g] && egress_idle[2*g + 1]
                                         && walk_stage_idle[g] && !fill_stage_valid[g]
                                         && (g != 0 || (order_idle && sequencer_idle))
                                         && (g != 3 || (walk_port_idle && fill_port_idle));

            always @(posedge group_clk[g]) begin
                if (!column_rst_n[g])
                    idle_q <= 1'b0;
                else if (g == 3)
                    idle_q <= column_unit_idle[g];
                else
                    idle_q <= column_unit_idle[g] && idle_chain[(g + 1) % 4];
            end

            assign idle_chain[g] = idle_q;
        end
    endgenerate

    lltlb_idle_monitor u_idle_monitor (
        .clk       (group_clk[0]),
        .rst_n     (column_rst_n[0]),
        .unit_idle (idle_chain[0]),
        .top_idle  (top_idle)
    );

    // SLICES
    assign scan_out[131:112] = 20'd0;

    lltlb_slice u_slice0 (
        .clk          (group_clk[0]),
        .rst_n        (slice_rst_n[0]),
        .slice_id     (3'd0),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[13:0]),
        .scan_out     (scan_out[13:0]),
        .req_valid    (slice_req_valid[0]),
        .req_data     (slice_req_data[80:0]),
        .req_credit   (slice_req_credit[0]),
        .rsp_valid    (slice_rsp_valid[0]),
        .rsp_data     (slice_rsp_data[66:0]),
        .rsp_credit   (slice_rsp_credit[0]),
        .walk_valid   (slice_walk_valid[0]),
        .walk_data    (slice_walk_data[79:0]),
        .walk_credit  (slice_walk_credit[0]),
        .fill_valid   (slice_fill_valid[0]),
        .fill_data    ({27'd0, fill_stage_data[100:0]}),
        .fill_credit  (slice_fill_credit[0]),
        .inv_valid    (slice_inv_valid[0]),
        .inv_data     (column_inv_data[69:0]),
        .inv_done     (slice_inv_done[0]),
        .idle         (slice_idle[0]),
        .init_busy    (slice_init_busy[0]),
        .parity_error (slice_parity_error[0]),
        .fill_dropped (slice_fill_dropped[0]),
        .inject_valid (slice_inject_valid[0]),
        .inject_kind  (column_inject_kind[1:0]),
        .bist_run     (column_bist_run[0]),
        .bist_done    (slice_bist_done[0]),
        .bist_fail    (slice_bist_fail[3:0])
    );

    lltlb_slice u_slice1 (
        .clk          (group_clk[1]),
        .rst_n        (slice_rst_n[1]),
        .slice_id     (3'd1),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[27:14]),
        .scan_out     (scan_out[27:14]),
        .req_valid    (slice_req_valid[1]),
        .req_data     (slice_req_data[161:81]),
        .req_credit   (slice_req_credit[1]),
        .rsp_valid    (slice_rsp_valid[1]),
        .rsp_data     (slice_rsp_data[133:67]),
        .rsp_credit   (slice_rsp_credit[1]),
        .walk_valid   (slice_walk_valid[1]),
        .walk_data    (slice_walk_data[159:80]),
        .walk_credit  (slice_walk_credit[1]),
        .fill_valid   (slice_fill_valid[1]),
        .fill_data    ({27'd0, fill_stage_data[201:101]}),
        .fill_credit  (slice_fill_credit[1]),
        .inv_valid    (slice_inv_valid[1]),
        .inv_data     (column_inv_data[139:70]),
        .inv_done     (slice_inv_done[1]),
        .idle         (slice_idle[1]),
        .init_busy    (slice_init_busy[1]),
        .parity_error (slice_parity_error[1]),
        .fill_dropped (slice_fill_dropped[1]),
        .inject_valid (slice_inject_valid[1]),
        .inject_kind  (column_inject_kind[3:2]),
        .bist_run     (column_bist_run[1]),
        .bist_done    (slice_bist_done[1]),
        .bist_fail    (slice_bist_fail[7:4])
    );

    lltlb_slice u_slice2 (
        .clk          (group_clk[2]),
        .rst_n        (slice_rst_n[2]),
        .slice_id     (3'd2),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[41:28]),
        .scan_out     (scan_out[41:28]),
        .req_valid    (slice_req_valid[2]),
        .req_data     (slice_req_data[242:162]),
        .req_credit   (slice_req_credit[2]),
        .rsp_valid    (slice_rsp_valid[2]),
        .rsp_data     (slice_rsp_data[200:134]),
        .rsp_credit   (slice_rsp_credit[2]),
        .walk_valid   (slice_walk_valid[2]),
        .walk_data    (slice_walk_data[239:160]),
        .walk_credit  (slice_walk_credit[2]),
        .fill_valid   (slice_fill_valid[2]),
        .fill_data    ({27'd0, fill_stage_data[302:202]}),
        .fill_credit  (slice_fill_credit[2]),
        .inv_valid    (slice_inv_valid[2]),
        .inv_data     (column_inv_data[209:140]),
        .inv_done     (slice_inv_done[2]),
        .idle         (slice_idle[2]),
        .init_busy    (slice_init_busy[2]),
        .parity_error (slice_parity_error[2]),
        .fill_dropped (slice_fill_dropped[2]),
        .inject_valid (slice_inject_valid[2]),
        .inject_kind  (column_inject_kind[5:4]),
        .bist_run     (column_bist_run[2]),
        .bist_done    (slice_bist_done[2]),
        .bist_fail    (slice_bist_fail[11:8])
    );

    lltlb_slice u_slice3 (
        .clk          (group_clk[3]),
        .rst_n        (slice_rst_n[3]),
        .slice_id     (3'd3),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[55:42]),
        .scan_out     (scan_out[55:42]),
        .req_valid    (slice_req_valid[3]),
        .req_data     (slice_req_data[323:243]),
        .req_credit   (slice_req_credit[3]),
        .rsp_valid    (slice_rsp_valid[3]),
        .rsp_data     (slice_rsp_data[267:201]),
        .rsp_credit   (slice_rsp_credit[3]),
        .walk_valid   (slice_walk_valid[3]),
        .walk_data    (slice_walk_data[319:240]),
        .walk_credit  (slice_walk_credit[3]),
        .fill_valid   (slice_fill_valid[3]),
        .fill_data    ({27'd0, fill_stage_data[403:303]}),
        .fill_credit  (slice_fill_credit[3]),
        .inv_valid    (slice_inv_valid[3]),
        .inv_data     (column_inv_data[279:210]),
        .inv_done     (slice_inv_done[3]),
        .idle         (slice_idle[3]),
        .init_busy    (slice_init_busy[3]),
        .parity_error (slice_parity_error[3]),
        .fill_dropped (slice_fill_dropped[3]),
        .inject_valid (slice_inject_valid[3]),
        .inject_kind  (column_inject_kind[7:6]),
        .bist_run     (column_bist_run[3]),
        .bist_done    (slice_bist_done[3]),
        .bist_fail    (slice_bist_fail[15:12])
    );

    lltlb_slice u_slice4 (
        .clk          (group_clk[0]),
        .rst_n        (slice_rst_n[4]),
        .slice_id     (3'd4),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[69:56]),
        .scan_out     (scan_out[69:56]),
        .req_valid    (slice_req_valid[4]),
        .req_data     (slice_req_data[404:324]),
        .req_credit   (slice_req_credit[4]),
        .rsp_valid    (slice_rsp_valid[4]),
        .rsp_data     (slice_rsp_data[334:268]),
        .rsp_credit   (slice_rsp_credit[4]),
        .walk_valid   (slice_walk_valid[4]),
        .walk_data    (slice_walk_data[399:320]),
        .walk_credit  (slice_walk_credit[4]),
        .fill_valid   (slice_fill_valid[4]),
        .fill_data    ({27'd0, fill_stage_data[100:0]}),
        .fill_credit  (slice_fill_credit[4]),
        .inv_valid    (slice_inv_valid[4]),
        .inv_data     (column_inv_data[69:0]),
        .inv_done     (slice_inv_done[4]),
        .idle         (slice_idle[4]),
        .init_busy    (slice_init_busy[4]),
        .parity_error (slice_parity_error[4]),
        .fill_dropped (slice_fill_dropped[4]),
        .inject_valid (slice_inject_valid[4]),
        .inject_kind  (column_inject_kind[1:0]),
        .bist_run     (column_bist_run[0]),
        .bist_done    (slice_bist_done[4]),
        .bist_fail    (slice_bist_fail[19:16])
    );

    lltlb_slice u_slice5 (
        .clk          (group_clk[1]),
        .rst_n        (slice_rst_n[5]),
        .slice_id     (3'd5),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[83:70]),
        .scan_out     (scan_out[83:70]),
        .req_valid    (slice_req_valid[5]),
        .req_data     (slice_req_data[485:405]),
        .req_credit   (slice_req_credit[5]),
        .rsp_valid    (slice_rsp_valid[5]),
        .rsp_data     (slice_rsp_data[401:335]),
        .rsp_credit   (slice_rsp_credit[5]),
        .walk_valid   (slice_walk_valid[5]),
        .walk_data    (slice_walk_data[479:400]),
        .walk_credit  (slice_walk_credit[5]),
        .fill_valid   (slice_fill_valid[5]),
        .fill_data    ({27'd0, fill_stage_data[201:101]}),
        .fill_credit  (slice_fill_credit[5]),
        .inv_valid    (slice_inv_valid[5]),
        .inv_data     (column_inv_data[139:70]),
        .inv_done     (slice_inv_done[5]),
        .idle         (slice_idle[5]),
        .init_busy    (slice_init_busy[5]),
        .parity_error (slice_parity_error[5]),
        .fill_dropped (slice_fill_dropped[5]),
        .inject_valid (slice_inject_valid[5]),
        .inject_kind  (column_inject_kind[3:2]),
        .bist_run     (column_bist_run[1]),
        .bist_done    (slice_bist_done[5]),
        .bist_fail    (slice_bist_fail[23:20])
    );

    lltlb_slice u_slice6 (
        .clk          (group_clk[2]),
        .rst_n        (slice_rst_n[6]),
        .slice_id     (3'd6),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[97:84]),
        .scan_out     (scan_out[97:84]),
        .req_valid    (slice_req_valid[6]),
        .req_data     (slice_req_data[566:486]),
        .req_credit   (slice_req_credit[6]),
        .rsp_valid    (slice_rsp_valid[6]),
        .rsp_data     (slice_rsp_data[468:402]),
        .rsp_credit   (slice_rsp_credit[6]),
        .walk_valid   (slice_walk_valid[6]),
        .walk_data    (slice_walk_data[559:480]),
        .walk_credit  (slice_walk_credit[6]),
        .fill_valid   (slice_fill_valid[6]),
        .fill_data    ({27'd0, fill_stage_data[302:202]}),
        .fill_credit  (slice_fill_credit[6]),
        .inv_valid    (slice_inv_valid[6]),
        .inv_data     (column_inv_data[209:140]),
        .inv_done     (slice_inv_done[6]),
        .idle         (slice_idle[6]),
        .init_busy    (slice_init_busy[6]),
        .parity_error (slice_parity_error[6]),
        .fill_dropped (slice_fill_dropped[6]),
        .inject_valid (slice_inject_valid[6]),
        .inject_kind  (column_inject_kind[5:4]),
        .bist_run     (column_bist_run[2]),
        .bist_done    (slice_bist_done[6]),
        .bist_fail    (slice_bist_fail[27:24])
    );

    lltlb_slice u_slice7 (
        .clk          (group_clk[3]),
        .rst_n        (slice_rst_n[7]),
        .slice_id     (3'd7),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[111:98]),
        .scan_out     (scan_out[111:98]),
        .req_valid    (slice_req_valid[7]),
        .req_data     (slice_req_data[647:567]),
        .req_credit   (slice_req_credit[7]),
        .rsp_valid    (slice_rsp_valid[7]),
        .rsp_data     (slice_rsp_data[535:469]),
        .rsp_credit   (slice_rsp_credit[7]),
        .walk_valid   (slice_walk_valid[7]),
        .walk_data    (slice_walk_data[639:560]),
        .walk_credit  (slice_walk_credit[7]),
        .fill_valid   (slice_fill_valid[7]),
        .fill_data    ({27'd0, fill_stage_data[403:303]}),
        .fill_credit  (slice_fill_credit[7]),
        .inv_valid    (slice_inv_valid[7]),
        .inv_data     (column_inv_data[279:210]),
        .inv_done     (slice_inv_done[7]),
        .idle         (slice_idle[7]),
        .init_busy    (slice_init_busy[7]),
        .parity_error (slice_parity_error[7]),
        .fill_dropped (slice_fill_dropped[7]),
        .inject_valid (slice_inject_valid[7]),
        .inject_kind  (column_inject_kind[7:6]),
        .bist_run     (column_bist_run[3]),
        .bist_done    (slice_bist_done[7]),
        .bist_fail    (slice_bist_fail[31:28])
    );

endmodule
