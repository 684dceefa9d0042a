// Miss-merge table: one-cycle match and allocate, walk selection and fill lookup.
module lltlb_slice_mmt #(
    parameter ENTRIES = 16,
    parameter WAITERS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [67:0] lookup_key,
    input  wire [12:0] lookup_waiter,
    input  wire        lookup_miss,
    output wire        hazard,        // the page has a fill in progress
    output wire        join_ready,
    output wire        match,
    output wire        room,

    output wire        walk_request,
    output reg  [4:0]  walk_index,
    output reg  [67:0] walk_key,
    output reg  [1:0]  walk_access,
    input  wire        walk_sent,

    input  wire [4:0]  check_index,
    output reg         check_walking,
    output reg  [67:0] check_key,
    input  wire        accept,

    input  wire [4:0]  active_index,
    output reg         active_noinstall,
    output reg  [3:0]  active_count,
    output reg  [13*WAITERS-1:0] active_waiters,
    input  wire        free,

    input  wire        mark,
    input  wire [1:0]  mark_kind,
    input  wire [67:0] mark_key,
    output wire        noinstall_any,
    output wire        busy
);

    wire [67:0]          key          [0:ENTRIES-1];
    wire [13*WAITERS-1:0] waiters     [0:ENTRIES-1];
    wire [3:0]           count        [0:ENTRIES-1];
    wire [ENTRIES-1:0]   walking;
    wire [ENTRIES-1:0]   noinstall;
    wire [ENTRIES-1:0]   filling;
    wire [ENTRIES-1:0]   walk_pending;
    wire [ENTRIES-1:0]   key_equal;
    wire [ENTRIES-1:0]   page_equal;
    wire [ENTRIES-1:0]   match_walking;
    wire [ENTRIES-1:0]   match_filling;
    wire [ENTRIES-1:0]   join_space;
    wire [ENTRIES-1:0]   free_entry;
    wire [ENTRIES-1:0]   first_free;
    wire [ENTRIES-1:0]   first_pending;
    wire [ENTRIES-1:0]   mark_match;
    wire                 take;

    // ENTRIES
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            lltlb_slice_mmt_entry #(
                .WAITERS (WAITERS)
            ) u_entry (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .allocate     (take & ~match & first_free[i]),
                .merge        (take & join_space[i]),
                .key_in       (lookup_key),
                .waiter_in    (lookup_waiter),
                .mark         (mark & mark_match[i]),
                .accept       (accept & (check_index == i)),
                .free         (free & (active_index == i)),
                .walk_sent    (walk_sent & first_pending[i]),
                .key          (key[i]),
                .walking      (walking[i]),
                .noinstall    (noinstall[i]),
                .filling      (filling[i]),
                .walk_pending (walk_pending[i]),
                .count        (count[i]),
                .waiters      (waiters[i])
            );

            // LOOKUP MATCH
            // The table is written at the end of the cycle, so the previous cycle's
            // allocation is already part of this compare.
            assign key_equal[i]     = key[i] == lookup_key;
            assign match_walking[i] = walking[i] & ~filling[i] & key_equal[i];
            // A fill may turn out to be a global page, so a miss of any ASID to
            // the page replays behind it rather than sending a second walk.
            assign page_equal[i]    = (key[i][67:52] == lookup_key[67:52]) & (key[i][35:0] == lookup_key[35:0]);
            assign match_filling[i] = (walking[i] | noinstall[i]) & filling[i] & page_equal[i];
            assign join_space[i]    = match_walking[i] & (count[i] != WAITERS);
            assign free_entry[i]    = ~walking[i] & ~noinstall[i];

            // INVALIDATION MATCH
            assign mark_match[i] = (mark_kind == 2'd3) |
                                   ((mark_kind == 2'd2) & (key[i][67:52] == mark_key[67:52])) |
                                   ((mark_kind == 2'd1) & (key[i][67:36] == mark_key[67:36])) |
                                   ((mark_kind == 2'd0) & (key[i][67:52] == mark_key[67:52]) & (key[i][35:0] == mark_key[35:0]));

            // PRIORITY PICKS
            if (i == 0) begin : g_first
                assign first_free[i]    = free_entry[i];
                assign first_pending[i] = walk_pending[i];
            end else begin : g_next
                assign first_free[i]    = free_entry[i] & ~|free_entry[i-1:0];
                assign first_pending[i] = walk_pending[i] & ~|walk_pending[i-1:0];
            end
        end
    endgenerate

    // LOOKUP DECISION
    assign hazard     = |match_filling;
    assign join_ready = |join_space;
    assign match      = |match_walking;
    assign room       = |free_entry;
    assign take       = lookup_miss & ~hazard;

    // WALK SELECT
    assign walk_request = |walk_pending;

    integer n;
    always @(*) begin
        walk_index  = 5'd0;
        walk_key    = 68'd0;
        walk_access = 2'd0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            if (first_pending[n]) begin
                walk_index  = n[4:0];
                walk_key    = key[n];
                walk_access = waiters[n][1:0];
            end
        end
    end

    // FILL LOOKUP
    integer m;
    always @(*) begin
        check_walking    = 1'b0;
        check_key        = 68'd0;
        active_noinstall = 1'b0;
        active_count     = 4'd0;
        active_waiters   = {13*WAITERS{1'b0}};
        for (m = 0; m < ENTRIES; m = m + 1) begin
            if (check_index == m[4:0]) begin
                check_walking = (walking[m] | noinstall[m]) & ~filling[m];
                check_key     = key[m];
            end
            if (active_index == m[4:0]) begin
                active_noinstall = noinstall[m];
                active_count     = count[m];
                active_waiters   = waiters[m];
            end
        end
    end

    // STATUS
    assign noinstall_any = |noinstall;
    assign busy          = |(walking | noinstall);

endmodule
