// Core response port: response mux, egress register and the core's credit count.
module lltlb_core_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire [8:0]   grant,          // slices 0 to 7, then the sequencer
    input  wire [511:0] column_data,    // 64 bits per column FIFO head
    input  wire [7:0]   completion_id,
    input  wire         rsp_credit,
    input  wire         ready_seen,
    output wire         rsp_valid,
    output wire [63:0]  rsp_data,
    output wire         credit_available,
    output wire         idle
);

    reg  [63:0] selected;
    reg         valid_q;
    reg  [63:0] data_q;
    reg  [3:0]  credit_count;
    wire        granted;
    wire        credit_taken;
    integer     s;

    // RESPONSE MUX
    // Nothing selected gives zero, so the port data stays at zero when idle.
    always @* begin
        selected = {54'd0, {2{grant[8]}} & 2'd2, {8{grant[8]}} & completion_id};
        for (s = 0; s < 8; s = s + 1)
            selected = selected | ({64{grant[s]}} & column_data[64*s +: 64]);
    end

    assign granted = (grant != 9'd0);

    // EGRESS REGISTER
    // The data register has no reset. Grants stop one cycle into reset, so it
    // holds zero from the second reset edge on, and the port data is gated by
    // core_rst_n before that.
    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= granted;
    end

    always @(posedge clk) begin
        data_q <= selected;
    end

    assign rsp_valid = valid_q & core_rst_n;
    assign rsp_data = data_q & {64{core_rst_n}};

    // RESPONSE CREDIT
    // Pulses before ready has first been high are ignored, as the core may not
    // have seen the port come out of reset yet.
    assign credit_taken = rsp_credit & ready_seen;

    always @(posedge clk) begin
        if (!rst_n)
            credit_count <= 4'd0;
        else if (credit_taken && !granted && credit_count != 4'd15)
            credit_count <= credit_count + 4'd1;
        else if (!credit_taken && granted)
            credit_count <= credit_count - 4'd1;
    end

    assign credit_available = (credit_count != 4'd0);
    assign idle = !valid_q;

endmodule
