// Core request port: lookups to a two-entry skid, invalidations to their own queue.
module lltlb_core_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        ports_enabled,    // registered in the column: no hold, every slice initialized
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [79:0] req_data,
    output wire [7:0]  lookup_request,   // one-hot slice of the head lookup
    output wire [77:0] lookup_data,
    input  wire        lookup_pop,
    output wire        inv_accept,
    input  wire        inv_select,       // from the sequencer, one core at a time
    output wire [77:0] inv_data,         // zero unless selected
    input  wire        inv_pop,
    output wire        ready_seen,
    output wire        idle
);

    reg        ready_q;
    reg        ready_seen_q;
    reg        inv_accept_q;
    reg  [7:0] head_request_q;
    reg  [7:0] last_push_request;
    wire [7:0] push_request;
    wire       accept;
    wire       is_lookup;
    wire       lookup_push;
    wire       inv_push;
    wire       lookup_valid;
    wire       inv_valid;
    wire [77:0] inv_head;
    wire [1:0] lookup_count;
    wire [1:0] inv_count;
    wire       lookup_full_next;
    wire       inv_full_next;

    // HANDSHAKE
    // The ready flop is ANDed with the unregistered reset so that no request is
    // taken in the cycle in which rst_core_n falls.
    assign req_ready = ready_q & core_rst_n;
    assign accept = req_valid & req_ready;

    // OPCODE DECODE
    assign is_lookup = (req_data[1:0] == 2'd0);
    assign lookup_push = accept & is_lookup;
    assign inv_push = accept & ~is_lookup;

    // LOOKUP SKID
    lltlb_two_entry_fifo #(
        .WIDTH (78)
    ) u_lookup_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (lookup_push),
        .push_data  (req_data[79:2]),
        .pop        (lookup_pop),
        .head_valid (lookup_valid),
        .head_data  (lookup_data),
        .count      (lookup_count)
    );

    // REGISTERED HEAD REQUEST
    // The head's one-hot slice is a flop of its own, so the round trip through
    // the request arbiters starts at a register. With two entries the one
    // behind the head is always the last one pushed.
    assign push_request = 8'd1 << req_data[14:12];

    always @(posedge clk) begin
        if (!rst_n) begin
            head_request_q <= 8'd0;
            last_push_request <= 8'd0;
        end else begin
            if (lookup_push)
                last_push_request <= push_request;
            if (lookup_pop && lookup_count == 2'd2)
                head_request_q <= last_push_request;
            else if (lookup_pop || lookup_count == 2'd0)
                head_request_q <= lookup_push ? push_request : 8'd0;
        end
    end

    assign lookup_request = head_request_q;

    // INVALIDATION QUEUE
    lltlb_two_entry_fifo #(
        .WIDTH (78)
    ) u_inv_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (inv_push),
        .push_data  ({req_data[79:4], req_data[1:0]}),
        .pop        (inv_pop),
        .head_valid (inv_valid),
        .head_data  (inv_head),
        .count      (inv_count)
    );

    // The heads of all eight queues are ORed on the way to the sequencer, so
    // only one 78-bit bus runs along the strip.
    assign inv_data = inv_head & {78{inv_select}};

    // REGISTERED READY
    assign lookup_full_next = (lookup_count == 2'd2 && !lookup_pop) || (lookup_count == 2'd1 && lookup_push && !lookup_pop);
    assign inv_full_next = (inv_count == 2'd2 && !inv_pop) || (inv_count == 2'd1 && inv_push && !inv_pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            ready_seen_q <= 1'b0;
            inv_accept_q <= 1'b0;
        end else begin
            ready_q <= ports_enabled & ~lookup_full_next & ~inv_full_next;
            ready_seen_q <= ready_seen_q | ready_q;
            inv_accept_q <= inv_push;
        end
    end

    assign inv_accept = inv_accept_q;
    assign ready_seen = ready_seen_q;
    assign idle = !lookup_valid && !inv_valid && !inv_accept_q;

endmodule
