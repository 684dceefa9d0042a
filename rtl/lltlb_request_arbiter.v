// Request arbiter of one slice: round-robin over the cores, under the slice's input credit.
module lltlb_request_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    input  wire       slice_credit,
    input  wire       slice_init_busy,
    output wire [7:0] grant,
    output wire       credit_ready,
    output wire       slice_live
);

    reg  [3:0] credit_count;
    reg        live_q;
    wire       granted;

    // ARBITRATION
    lltlb_round_robin #(
        .WIDTH (8)
    ) u_round_robin (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .enable  (credit_ready),
        .grant   (grant)
    );

    assign credit_ready = (credit_count != 4'd0);
    assign granted = (grant != 8'd0);

    // INPUT CREDIT
    // The slice sends a full set of credits after every tag initialization, BIST
    // included, so the count restarts from zero while the slice is initializing.
    always @(posedge clk) begin
        if (!rst_n || slice_init_busy)
            credit_count <= 4'd0;
        else if (slice_credit && !granted && credit_count != 4'd8)
            credit_count <= credit_count + 4'd1;
        else if (!slice_credit && granted)
            credit_count <= credit_count - 4'd1;
    end

    // SLICE INITIALIZED
    always @(posedge clk) begin
        if (!rst_n || slice_init_busy)
            live_q <= 1'b0;
        else if (slice_credit)
            live_q <= 1'b1;
    end

    assign slice_live = live_q;

endmodule
