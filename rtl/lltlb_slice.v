// One slice of the last-level TLB: four ways of 256 sets and a miss-merge table.
module lltlb_slice #(
    parameter MMT_ENTRIES = 21
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   slice_id,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [13:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [13:0]  scan_out,

    input  wire         req_valid,
    input  wire [80:0]  req_data,
    output reg          req_credit,

    output wire         rsp_valid,
    output wire [66:0]  rsp_data,
    input  wire         rsp_credit,

    output wire         walk_valid,
    output wire [79:0]  walk_data,
    input  wire         walk_credit,

    input  wire         fill_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] fill_data,      // bits 127:101 are zero
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          fill_credit,

    input  wire         inv_valid,
    input  wire [69:0]  inv_data,
    output wire         inv_done,

    output reg          idle,
    output wire         init_busy,
    output reg          parity_error,
    output reg          fill_dropped,
    input  wire         inject_valid,
    input  wire [1:0]   inject_kind,

    input  wire         bist_run,
    output reg          bist_done,
    output wire [3:0]   bist_fail
);

    localparam MMT_WAITERS    = 8;
    localparam BUFFER_CREDITS = 4'd8;
    localparam FILL_CREDITS   = 2'd2;

    // PIN REGISTERS
    // Every input except the request goes through one plain register at its pin before
    // any logic. The request is registered inside the input buffer, which also lets an
    // arriving lookup bypass to the SRAM pin registers. These registers need no reset,
    // because the pins are low while the slice's own reset is held. Every reset in the
    // slice comes from reset_n, so the slice leaves reset one cycle after its pin.
    reg         reset_n;
    reg [2:0]   slice_id_q;
    reg         rsp_credit_q;
    reg         walk_credit_q;
    reg         fill_valid_q;
    reg [100:0] fill_data_q;
    reg         inv_valid_q;
    reg [69:0]  inv_data_q;
    reg         inject_valid_q;
    reg [1:0]   inject_kind_q;
    reg         bist_run_q;

    always @(posedge clk) begin
        reset_n        <= rst_n;
        slice_id_q     <= slice_id;
        rsp_credit_q   <= rsp_credit;
        walk_credit_q  <= walk_credit;
        fill_valid_q   <= fill_valid;
        fill_data_q    <= fill_data[100:0];
        inv_valid_q    <= inv_valid;
        inv_data_q     <= inv_data;
        inject_valid_q <= inject_valid;
        inject_kind_q  <= inject_kind;
        bist_run_q     <= bist_run;
    end

    // SCAN
    // The chains are stitched by the flow, so the scan ports carry nothing here.
    assign scan_out = 14'd0;

    // BIST REQUEST EDGE
    reg bist_run_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            bist_run_last <= 1'b0;
        end else begin
            bist_run_last <= bist_run_q;
        end
    end

    // INTERNAL NETS
    wire         head_valid;
    wire [80:0]  head_data;
    wire         issue;
    wire         commit;
    wire         rewind;
    wire         buffer_empty;

    wire [3:0]   way_ce;
    wire [3:0]   way_we;
    wire [7:0]   way_address;
    wire [511:0] way_write_data;
    wire [511:0] way_read_data;

    wire         bist_select;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_address;
    wire [127:0] bist_write_data;
    wire         bist_finished;

    wire [67:0]  lookup_key;
    wire [12:0]  lookup_waiter;
    wire         lookup_miss;
    wire         mmt_hazard;
    wire         mmt_join_ready;
    wire         mmt_match;
    wire         mmt_room;
    wire         mmt_noinstall;
    wire         mmt_busy;
    wire         walk_request;
    wire [4:0]   walk_index;
    wire [67:0]  walk_key;
    wire [1:0]   walk_access;
    wire         walk_sent;

    wire [4:0]   check_index;
    wire         check_walking;
    wire [67:0]  check_key;
    wire         fill_accept;
    wire         fill_drop;
    wire         fill_release;
    wire [4:0]   active_index;
    wire         active_noinstall;
    wire [3:0]   active_count;
    wire [103:0] active_waiters;
    wire         fill_read_request;
    wire [7:0]   fill_set;
    wire         fill_read_issued;
    wire         fill_write_issued;
    wire [24:0]  fill_tag;
    wire [15:0]  fill_asid;
    wire [15:0]  fill_vmid;
    wire         fill_global;
    wire [127:0] fill_word;
    wire         fill_answering;
    wire [66:0]  answer_data;
    wire         answer_fire;
    wire         fill_free;
    wire         fill_between_slots;
    wire         fill_active;
    wire         fill_buffer_empty;

    wire         inv_busy;
    wire         inv_hold_read;
    wire         inv_hold_accept;
    wire         inv_mark;
    wire [1:0]   inv_kind;
    wire [67:0]  inv_key;
    wire         inv_read_request;
    wire [7:0]   inv_read_set;
    wire         inv_read_issued;
    wire         lookups_drained;
    wire         sweep_in_flight;

    wire         response_capture;
    wire         response_write;
    wire [66:0]  response_data;
    wire [3:0]   response_count;
    wire         response_empty;

    wire [2:0]   parity_count;
    wire         pipe_empty;

    reg          init_active;
    reg  [7:0]   init_set;

    // INPUT BUFFER
    lltlb_slice_input_buffer u_input_buffer (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .arrival_valid (req_valid),
        .arrival_data  (req_data),
        .issue         (issue),
        .commit        (commit),
        .rewind        (rewind),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .empty         (buffer_empty)
    );

    // PIPELINE
    // An invalidation still in its pin register already holds back the lookups behind it.
    lltlb_slice_pipe u_pipe (
        .clk               (clk),
        .rst_n             (reset_n),
        .init_active       (init_active),
        .init_set          (init_set),
        .bist_active       (bist_select),
        .head_valid        (head_valid),
        .head_data         (head_data),
        .arrival_valid     (req_valid),
        .arrival_data      (req_data),
        .issue             (issue),
        .commit            (commit),
        .rewind            (rewind),
        .way_ce            (way_ce),
        .way_we            (way_we),
        .way_address       (way_address),
        .way_write_data    (way_write_data),
        .way_read_data     (way_read_data),
        .lookup_key        (lookup_key),
        .lookup_waiter     (lookup_waiter),
        .lookup_miss       (lookup_miss),
        .mmt_hazard        (mmt_hazard),
        .mmt_join_ready    (mmt_join_ready),
        .mmt_match         (mmt_match),
        .mmt_room          (mmt_room),
        .mmt_free          (fill_free),
        .fill_read_request (fill_read_request),
        .fill_set          (fill_set),
        .fill_read_issued  (fill_read_issued),
        .fill_write_issued (fill_write_issued),
        .fill_tag          (fill_tag),
        .fill_asid         (fill_asid),
        .fill_vmid         (fill_vmid),
        .fill_global       (fill_global),
        .fill_word         (fill_word),
        .fill_answering    (fill_answering),
        .answer_data       (answer_data),
        .answer_fire       (answer_fire),
        .inv_busy          (inv_busy | inv_valid_q),
        .inv_read_request  (inv_read_request),
        .inv_read_set      (inv_read_set),
        .inv_read_issued   (inv_read_issued),
        .inv_kind          (inv_kind),
        .inv_key           (inv_key[67:11]),
        .lookups_drained   (lookups_drained),
        .sweep_in_flight   (sweep_in_flight),
        .response_count    (response_count),
        .response_capture  (response_capture),
        .response_write    (response_write),
        .response_data     (response_data),
        .parity_count      (parity_count),
        .empty             (pipe_empty)
    );

    // WAYS
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            lltlb_slice_way u_way (
                .clk             (clk),
                .rst_n           (reset_n),
                .scan_en         (scan_en),
                .func_ce         (way_ce[w]),
                .func_we         (way_we[w]),
                .func_address    (way_address),
                .func_write_data (way_write_data[128*w +: 128]),
                .bist_select     (bist_select),
                .bist_ce         (bist_ce),
                .bist_we         (bist_we),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data),
                .read_data       (way_read_data[128*w +: 128])
            );
        end
    endgenerate

    // MISS-MERGE TABLE
    lltlb_slice_mmt #(
        .ENTRIES (MMT_ENTRIES),
        .WAITERS (MMT_WAITERS)
    ) u_mmt (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .lookup_key       (lookup_key),
        .lookup_waiter    (lookup_waiter),
        .lookup_miss      (lookup_miss),
        .hazard           (mmt_hazard),
        .join_ready       (mmt_join_ready),
        .match            (mmt_match),
        .room             (mmt_room),
        .walk_request     (walk_request),
        .walk_index       (walk_index),
        .walk_key         (walk_key),
        .walk_access      (walk_access),
        .walk_sent        (walk_sent),
        .check_index      (check_index),
        .check_walking    (check_walking),
        .check_key        (check_key),
        .accept           (fill_accept),
        .active_index     (active_index),
        .active_noinstall (active_noinstall),
        .active_count     (active_count),
        .active_waiters   (active_waiters),
        .free             (fill_free),
        .mark             (inv_mark),
        .mark_kind        (inv_kind),
        .mark_key         (inv_key),
        .noinstall_any    (mmt_noinstall),
        .busy             (mmt_busy)
    );

    // WALK REQUESTS
    lltlb_slice_walk u_walk (
        .clk            (clk),
        .rst_n          (reset_n),
        .slice_id       (slice_id_q),
        .request        (walk_request),
        .request_index  (walk_index),
        .request_key    (walk_key),
        .request_access (walk_access),
        .credit         (walk_credit_q),
        .sent           (walk_sent),
        .walk_valid     (walk_valid),
        .walk_data      (walk_data)
    );

    // FILLS
    lltlb_slice_fill u_fill (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .slice_id         (slice_id_q),
        .fill_valid       (fill_valid_q),
        .fill_data        (fill_data_q),
        .inject_valid     (inject_valid_q),
        .inject_kind      (inject_kind_q),
        .admit            (~inv_hold_accept & ~init_active & ~bist_select),
        .allow_read       (~inv_hold_read),
        .check_index      (check_index),
        .check_walking    (check_walking),
        .check_key        (check_key),
        .accept           (fill_accept),
        .dropped          (fill_drop),
        .buffer_release   (fill_release),
        .active_index     (active_index),
        .active_noinstall (active_noinstall),
        .active_count     (active_count),
        .active_waiters   (active_waiters),
        .read_request     (fill_read_request),
        .read_set         (fill_set),
        .read_issued      (fill_read_issued),
        .write_issued     (fill_write_issued),
        .key_tag          (fill_tag),
        .key_asid         (fill_asid),
        .key_vmid         (fill_vmid),
        .key_global       (fill_global),
        .write_word       (fill_word),
        .answering        (fill_answering),
        .answer_data      (answer_data),
        .answer_fire      (answer_fire),
        .free             (fill_free),
        .between_slots    (fill_between_slots),
        .active           (fill_active),
        .buffer_empty     (fill_buffer_empty)
    );

    // INVALIDATIONS
    lltlb_slice_inv u_inv (
        .clk                (clk),
        .rst_n              (reset_n),
        .inv_valid          (inv_valid_q),
        .inv_data           (inv_data_q),
        .lookups_drained    (lookups_drained),
        .fill_between_slots (fill_between_slots),
        .sweep_in_flight    (sweep_in_flight),
        .noinstall_any      (mmt_noinstall),
        .fill_active        (fill_active),
        .response_empty     (response_empty),
        .read_issued        (inv_read_issued),
        .busy               (inv_busy),
        .hold_read          (inv_hold_read),
        .hold_accept        (inv_hold_accept),
        .mark               (inv_mark),
        .kind               (inv_kind),
        .key                (inv_key),
        .read_request       (inv_read_request),
        .read_set           (inv_read_set),
        .inv_done           (inv_done)
    );

    // RESPONSES
    lltlb_slice_response u_response (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .capture    (response_capture),
        .write      (response_write),
        .write_data (response_data),
        .credit     (rsp_credit_q),
        .rsp_valid  (rsp_valid),
        .rsp_data   (rsp_data),
        .count      (response_count),
        .empty      (response_empty)
    );

    // BIST
    reg bist_busy;
    reg bist_reinit;

    lltlb_slice_bist u_bist (
        .clk        (clk),
        .rst_n      (reset_n),
        .start      (bist_run_q & ~bist_run_last & ~bist_busy),
        .read_data  (way_read_data),
        .select     (bist_select),
        .ce         (bist_ce),
        .we         (bist_we),
        .address    (bist_address),
        .write_data (bist_write_data),
        .done       (bist_finished),
        .fail       (bist_fail)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            bist_busy   <= 1'b0;
            bist_reinit <= 1'b0;
            bist_done   <= 1'b0;
        end else begin
            if (bist_run_q & ~bist_run_last & ~bist_busy) begin
                bist_busy <= 1'b1;
                bist_done <= 1'b0;
            end else if (bist_finished) begin
                bist_reinit <= 1'b1;
            end else if (bist_reinit & ~init_active) begin
                bist_reinit <= 1'b0;
                bist_busy   <= 1'b0;
                bist_done   <= bist_run_q;
            end else if (~bist_run_q) begin
                bist_done <= 1'b0;
            end
        end
    end

    // TAG INITIALIZATION
    // Runs from reset and again after BIST, writing valid = 0 into every set of every way.
    reg [3:0] buffer_credits;
    reg [1:0] fill_credits;

    always @(posedge clk) begin
        if (!reset_n) begin
            init_active    <= 1'b1;
            init_set       <= 8'd0;
            buffer_credits <= 4'd0;
            fill_credits   <= 2'd0;
        end else if (bist_finished) begin
            init_active <= 1'b1;
            init_set    <= 8'd0;
        end else if (init_active) begin
            init_set <= init_set + 8'd1;
            if (init_set == 8'd255) begin
                init_active    <= 1'b0;
                buffer_credits <= BUFFER_CREDITS;
                fill_credits   <= FILL_CREDITS;
            end
        end else begin
            if (buffer_credits != 4'd0) begin
                buffer_credits <= buffer_credits - 4'd1;
            end
            if (fill_credits != 2'd0) begin
                fill_credits <= fill_credits - 2'd1;
            end
        end
    end

    assign init_busy = init_active;

    // CREDIT AND EVENT PULSES
    reg [3:0] parity_pending;
    wire [4:0] parity_sum;

    assign parity_sum = {1'b0, parity_pending} + {2'd0, parity_count} - {4'd0, parity_pending != 4'd0};

    always @(posedge clk) begin
        if (!reset_n) begin
            req_credit     <= 1'b0;
            fill_credit    <= 1'b0;
            fill_dropped   <= 1'b0;
            parity_error   <= 1'b0;
            parity_pending <= 4'd0;
        end else begin
            req_credit     <= commit | (buffer_credits != 4'd0);
            fill_credit    <= fill_release | (fill_credits != 2'd0);
            fill_dropped   <= fill_drop;
            parity_error   <= parity_pending != 4'd0;
            parity_pending <= parity_sum[4] ? 4'd15 : parity_sum[3:0];
        end
    end

    // IDLE
    always @(posedge clk) begin
        if (!reset_n) begin
            idle <= 1'b0;
        end else begin
            idle <= buffer_empty & pipe_empty & ~mmt_busy & ~walk_valid & ~fill_valid_q & fill_buffer_empty &
                    ~fill_active & response_empty & ~inv_valid_q & ~inv_busy & ~init_active & ~bist_busy &
                    (buffer_credits == 4'd0) & (fill_credits == 2'd0) & (parity_pending == 4'd0);
        end
    end

endmodule
