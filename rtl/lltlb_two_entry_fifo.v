// Two-entry FIFO with clock-gated storage and a registered count.
module lltlb_two_entry_fifo #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire [1:0]       count
);

    reg [1:0]       count_q;
    reg             write_pointer;
    reg             read_pointer;
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    wire            entry0_clk;
    wire            entry1_clk;

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            if (push && !pop)
                count_q <= count_q + 2'd1;
            else if (!push && pop)
                count_q <= count_q - 2'd1;
            if (push)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
        end
    end

    // STORAGE
    lltlb_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    lltlb_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= push_data;
    end

    always @(posedge entry1_clk) begin
        entry1 <= push_data;
    end

    // HEAD
    assign head_valid = (count_q != 2'd0);
    assign head_data = read_pointer ? entry1 : entry0;
    assign count = count_q;

endmodule
