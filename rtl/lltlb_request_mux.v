// Request mux and transport register at a slice's column.
module lltlb_request_mux (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   request,       // this slice's requests, ahead of arbitration
    input  wire         credit_ready,
    input  wire [7:0]   grant,
    input  wire [623:0] lookup_data,   // 78 bits per core
    output wire         req_valid,
    output wire [80:0]  req_data
);

    reg  [77:0] selected;
    wire [2:0]  core;
    wire        granted;
    wire        data_clk;
    reg         valid_q;
    reg  [80:0] data_q;
    integer     c;

    // ONE-HOT SELECT
    always @* begin
        selected = 78'd0;
        for (c = 0; c < 8; c = c + 1)
            selected = selected | ({78{grant[c]}} & lookup_data[78*c +: 78]);
    end

    assign core[0] = grant[1] | grant[3] | grant[5] | grant[7];
    assign core[1] = grant[2] | grant[3] | grant[6] | grant[7];
    assign core[2] = grant[4] | grant[5] | grant[6] | grant[7];
    // The arbiter grants exactly when some core requests and a credit is in
    // hand, so the clock gate and valid take that form and skip the arbiter.
    assign granted = (request != 8'd0) && credit_ready;

    // TRANSPORT REGISTER
    lltlb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (granted),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= {selected, core};
    end

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= granted;
    end

    assign req_valid = valid_q;
    assign req_data = data_q;

endmodule
