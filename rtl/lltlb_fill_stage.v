// Fill return register of one column.
module lltlb_fill_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [100:0] in_data,
    output wire         out_valid,
    output wire [100:0] out_data
);

    reg         valid_q;
    reg [100:0] data_q;
    wire        data_clk;

    lltlb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= in_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= in_valid;
    end

    assign out_valid = valid_q;
    assign out_data = data_q;

endmodule
