// Arrival order of invalidations, one mask of accepting sources per cycle.
module lltlb_order_fifo #(
    parameter DEPTH = 17
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [8:0] arrival,     // cores 0 to 7, then the invalidate-all
    input  wire       pop,
    output wire       head_valid,
    output wire [8:0] head_mask,
    output wire       idle
);

    // Two queue entries per core and one invalidate-all give at most 17 masks in
    // flight, so the FIFO never needs to push back.
    reg  [8:0] entry [0:DEPTH-1];
    reg  [4:0] write_pointer;
    reg  [4:0] read_pointer;
    reg  [4:0] count;
    wire       push;

    assign push = (arrival != 9'd0);

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 5'd0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
            if (pop)
                read_pointer <= (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
            if (push && !pop)
                count <= count + 5'd1;
            else if (!push && pop)
                count <= count - 5'd1;
        end
    end

    // STORAGE
    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= arrival;
    end

    assign head_valid = (count != 5'd0);
    assign head_mask = entry[read_pointer];
    assign idle = (count == 5'd0) && !push;

endmodule
