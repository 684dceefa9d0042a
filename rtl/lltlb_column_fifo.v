// Column return FIFO between a slice's output register and the response crossbar.
module lltlb_column_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [66:0] write_data,    // {response, core}
    input  wire        pop,
    output wire [7:0]  head_request,  // one-hot core of the head response
    output wire [63:0] head_data,
    output wire        slice_credit,
    output wire [2:0]  count,
    output wire        idle
);

    wire [66:0] entry [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count_q;
    reg         credit_q;
    wire [3:0]  entry_clk;
    wire [66:0] head;

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count_q <= 3'd0;
            credit_q <= 1'b0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (write && !pop)
                count_q <= count_q + 3'd1;
            else if (!write && pop)
                count_q <= count_q - 3'd1;
            credit_q <= pop;
        end
    end

    // STORAGE
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : slot
            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && write_pointer == i),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[i])
            );

            reg [66:0] data;

            always @(posedge entry_clk[i]) begin
                data <= write_data;
            end

            assign entry[i] = data;
        end
    endgenerate

    // HEAD
    assign head = entry[read_pointer];
    assign head_request = (count_q != 3'd0) ? (8'd1 << head[2:0]) : 8'd0;
    assign head_data = head[66:3];
    assign slice_credit = credit_q;
    assign count = count_q;
    assign idle = (count_q == 3'd0);

endmodule
