// Walk chain stage of one column: merges its slices' walks with the stage to the west.
module lltlb_walk_stage #(
    parameter SOURCES = 3
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire [SOURCES-1:0]      source_valid,   // south slice, north slice, west stage
    input  wire [78*SOURCES-1:0]   source_data,
    output wire [SOURCES-1:0]      source_credit,
    output wire                    down_valid,
    output wire [77:0]             down_data,
    input  wire                    down_credit,
    output wire                    idle
);

    wire [SOURCES-1:0]    head_valid;
    wire [78*SOURCES-1:0] head_data;
    wire [SOURCES-1:0]    grant;
    wire                  granted;
    wire                  data_clk;
    reg  [77:0]           selected;
    reg  [1:0]            down_count;
    reg                   down_valid_q;
    reg  [77:0]           down_data_q;
    reg  [SOURCES-1:0]    credit_q;
    integer               k;

    // SOURCE BUFFERS
    // Each source holds two credits, matching these two entries, so the fill
    // level of a buffer is not needed.
    genvar i;
    generate
        for (i = 0; i < SOURCES; i = i + 1) begin : source
            lltlb_two_entry_fifo #(
                .WIDTH (78)
            ) u_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (source_valid[i]),
                .push_data  (source_data[78*i +: 78]),
                .pop        (grant[i]),
                .head_valid (head_valid[i]),
                .head_data  (head_data[78*i +: 78]),
                /* verilator lint_off PINCONNECTEMPTY */
                .count      ()
                /* verilator lint_on PINCONNECTEMPTY */
            );
        end
    endgenerate

    // ARBITRATION
    lltlb_round_robin #(
        .WIDTH (SOURCES)
    ) u_round_robin (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (head_valid),
        .enable  (down_count != 2'd0),
        .grant   (grant)
    );

    assign granted = (grant != {SOURCES{1'b0}});

    always @* begin
        selected = 78'd0;
        for (k = 0; k < SOURCES; k = k + 1)
            selected = selected | ({78{grant[k]}} & head_data[78*k +: 78]);
    end

    // DOWNSTREAM CREDIT
    always @(posedge clk) begin
        if (!rst_n)
            down_count <= 2'd2;
        else if (down_credit && !granted)
            down_count <= down_count + 2'd1;
        else if (!down_credit && granted)
            down_count <= down_count - 2'd1;
    end

    // OUTPUT REGISTER
    lltlb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (granted),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        down_data_q <= selected;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            down_valid_q <= 1'b0;
            credit_q <= {SOURCES{1'b0}};
        end else begin
            down_valid_q <= granted;
            credit_q <= grant;
        end
    end

    assign down_valid = down_valid_q;
    assign down_data = down_data_q;
    assign source_credit = credit_q;
    assign idle = (head_valid == {SOURCES{1'b0}}) && !down_valid_q;

endmodule
