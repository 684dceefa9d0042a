// Walker port at the east end of the walk chain.
module lltlb_walk_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        chain_valid,
    input  wire [77:0] chain_data,
    output wire        chain_credit,
    output wire        walk_req_valid,
    input  wire        walk_req_ready,
    output wire [79:0] walk_req_data,
    output wire        idle
);

    wire        head_valid;
    wire [77:0] head_data;
    wire        pop;
    reg         credit_q;

    // PORT BUFFER
    // The last chain stage holds two credits for these two entries.
    lltlb_two_entry_fifo #(
        .WIDTH (78)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (chain_valid),
        .push_data  (chain_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .count      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // HANDSHAKE
    assign walk_req_valid = head_valid & core_rst_n;
    assign walk_req_data = {2'b00, head_data & {78{walk_req_valid}}};
    assign pop = walk_req_valid & walk_req_ready;

    always @(posedge clk) begin
        if (!rst_n)
            credit_q <= 1'b0;
        else
            credit_q <= pop;
    end

    assign chain_credit = credit_q;
    assign idle = !head_valid;

endmodule
