// Shootdown sequencer: one invalidation at a time, completed in arrival order.
module lltlb_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         hold_ports,
    input  wire         order_valid,
    input  wire [8:0]   order_mask,
    output wire         order_pop,
    output wire [7:0]   queue_select,
    input  wire [77:0]  queue_data,        // head of the selected core's queue
    output wire [7:0]   queue_pop,
    input  wire         inv_all_valid,
    output wire         inv_all_ready,
    output wire         inv_all_accept,
    output wire         inv_all_done,
    output wire [7:0]   inv_valid,
    output wire [69:0]  inv_data,
    input  wire [7:0]   inv_done,
    input  wire [23:0]  column_count,
    input  wire [7:0]   column_pop,
    output wire [7:0]   completion_valid,
    output wire [7:0]   completion_id,
    input  wire [7:0]   completion_grant,
    output wire         idle
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] ISSUE   = 3'd1;
    localparam [2:0] WAIT    = 3'd2;
    localparam [2:0] DRAIN   = 3'd3;
    localparam [2:0] RESPOND = 3'd4;

    reg  [2:0]  state;
    reg  [8:0]  current;         // one-hot source being served
    reg  [8:0]  served;          // sources of the head mask already completed
    reg  [7:0]  addressed;
    reg  [7:0]  done_seen;
    reg  [7:0]  done_q;
    reg  [7:0]  pop_q;
    reg  [7:0]  inv_valid_q;
    reg  [69:0] inv_data_q;
    reg  [7:0]  completion_valid_q;
    reg  [7:0]  completion_id_q;
    reg  [7:0]  queue_pop_q;
    reg         all_pending;
    reg         all_accept_q;
    reg         all_done_q;
    wire [77:0] selected;
    wire [8:0]  pending;
    wire [8:0]  next_source;
    wire [8:0]  served_next;
    wire [1:0]  kind;
    wire [7:0]  target;
    wire [7:0]  done_next;
    wire [7:0]  drain_zero;
    wire        drained;
    wire        responded;
    wire        finish;
    wire        data_clk;

    // INVALIDATE-ALL HANDSHAKE
    assign inv_all_ready = !all_pending && !hold_ports;

    always @(posedge clk) begin
        if (!rst_n) begin
            all_pending <= 1'b0;
            all_accept_q <= 1'b0;
        end else begin
            all_accept_q <= inv_all_valid & inv_all_ready;
            if (inv_all_valid && inv_all_ready)
                all_pending <= 1'b1;
            else if (finish && current[8])
                all_pending <= 1'b0;
        end
    end

    assign inv_all_accept = all_accept_q;

    // SOURCE SELECT
    assign pending = order_mask & ~served;
    assign next_source = pending & (~pending + 9'd1);

    assign queue_select = current[7:0];
    assign selected = queue_data;

    // Opcodes 1 to 3 map to kinds 0 to 2, and the invalidate-all is kind 3.
    assign kind = current[8] ? 2'd3 : selected[1:0] - 2'd1;
    assign target = (!current[8] && selected[1:0] == 2'd1) ? (8'd1 << selected[12:10]) : 8'hFF;

    // SLICE DONE COLLECTION
    assign done_next = done_seen | (done_q & addressed);

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 8'd0;
            pop_q <= 8'd0;
        end else begin
            done_q <= inv_done;
            pop_q <= column_pop;
        end
    end

    // COLUMN DRAIN
    // When a slice reports done, the responses still ahead of the invalidation
    // are the ones in its column FIFO, counted from the registered occupancy and
    // then counted down by pops seen one cycle late. Later responses do not
    // delay the completion.
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : drain_slot
            reg [2:0] remaining;

            always @(posedge clk) begin
                if (!rst_n)
                    remaining <= 3'd0;
                else if (state == WAIT && done_q[s] && addressed[s])
                    remaining <= column_count[3*s +: 3];
                else if (pop_q[s] && remaining != 3'd0)
                    remaining <= remaining - 3'd1;
            end

            assign drain_zero[s] = (remaining == 3'd0);
        end
    endgenerate

    assign drained = (drain_zero == 8'hFF);

    // COMPLETION
    assign responded = (state == RESPOND) && ((completion_grant & current[7:0]) != 8'd0);
    assign finish = responded || (state == DRAIN && drained && current[8]);
    assign served_next = served | current;
    assign order_pop = finish && (served_next == order_mask);

    // STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            current <= 9'd0;
            served <= 9'd0;
            addressed <= 8'd0;
            done_seen <= 8'd0;
            inv_valid_q <= 8'd0;
            completion_valid_q <= 8'd0;
            queue_pop_q <= 8'd0;
            all_done_q <= 1'b0;
        end else begin
            inv_valid_q <= 8'd0;
            queue_pop_q <= 8'd0;
            all_done_q <= 1'b0;
            case (state)
                IDLE: begin
                    if (order_valid) begin
                        current <= next_source;
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    addressed <= target;
                    done_seen <= 8'd0;
                    inv_valid_q <= target;
                    state <= WAIT;
                end
                WAIT: begin
                    done_seen <= done_next;
                    if (done_next == addressed)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (drained && current[8]) begin
                        all_done_q <= 1'b1;
                        state <= IDLE;
                    end else if (drained) begin
                        completion_valid_q <= current[7:0];
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    if (responded) begin
                        completion_valid_q <= 8'd0;
                        queue_pop_q <= current[7:0];
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
            if (finish)
                served <= order_pop ? 9'd0 : served_next;
        end
    end

    // BROADCAST WORD
    lltlb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (state == ISSUE),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        inv_data_q <= {selected[77:10], kind};
        completion_id_q <= selected[9:2];
    end

    assign inv_valid = inv_valid_q;
    assign inv_data = inv_data_q;
    assign inv_all_done = all_done_q;
    assign queue_pop = queue_pop_q;
    assign completion_valid = completion_valid_q;
    assign completion_id = completion_id_q;
    assign idle = (state == IDLE) && !all_pending;

endmodule
