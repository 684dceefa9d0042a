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

    // Five entries cover the slice's credit loop of five cycles, since the
    // slice registers rsp_credit at its pin.
    localparam [2:0] DEPTH = 3'd5;

    wire [63:0] entry_data [0:4];
    wire [7:0]  entry_request [0:4];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [2:0]  count_q;
    reg         credit_q;
    reg  [7:0]  head_request_q;
    wire [4:0]  entry_clk;
    wire [7:0]  write_request;
    wire [2:0]  read_next;
    wire [2:0]  read_after;
    wire [2:0]  count_next;
    wire [7:0]  stay_request;
    wire [7:0]  advance_request;

    function [2:0] wrap;
        input [2:0] pointer;
        wrap = (pointer == DEPTH - 3'd1) ? 3'd0 : pointer + 3'd1;
    endfunction

    assign write_request = 8'd1 << write_data[2:0];

    // POINTERS
    assign read_after = wrap(read_pointer);
    assign read_next = pop ? read_after : read_pointer;
    assign count_next = (write && !pop) ? count_q + 3'd1 : (!write && pop) ? count_q - 3'd1 : count_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count_q <= 3'd0;
            credit_q <= 1'b0;
        end else begin
            if (write)
                write_pointer <= wrap(write_pointer);
            read_pointer <= read_next;
            count_q <= count_next;
            credit_q <= pop;
        end
    end

    // STORAGE
    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : slot
            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && write_pointer == i),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[i])
            );

            reg [63:0] data;
            reg [7:0]  request;

            always @(posedge entry_clk[i]) begin
                data <= write_data[66:3];
                request <= write_request;
            end

            assign entry_data[i] = data;
            assign entry_request[i] = request;
        end
    endgenerate

    // REGISTERED HEAD REQUEST
    // The head's one-hot core is held in a register of its own, so the path
    // to the response arbiters starts at a flop. A slot written in this cycle
    // is taken from the write port.
    assign stay_request = (write && write_pointer == read_pointer) ? write_request : entry_request[read_pointer];
    assign advance_request = (write && write_pointer == read_after) ? write_request : entry_request[read_after];

    always @(posedge clk) begin
        if (!rst_n)
            head_request_q <= 8'd0;
        else if (count_next == 3'd0)
            head_request_q <= 8'd0;
        else
            head_request_q <= pop ? advance_request : stay_request;
    end

    // HEAD
    assign head_request = head_request_q;
    assign head_data = entry_data[read_pointer];
    assign slice_credit = credit_q;
    assign count = count_q;
    assign idle = (count_q == 3'd0);

endmodule
