// Tree pseudo-LRU state of the 256 sets, three bits a set.
module lltlb_slice_plru (
    input  wire       clk,
    input  wire [7:0] read_set,
    output reg  [2:0] read_state,
    input  wire       write,
    input  wire [7:0] write_set,
    input  wire [2:0] write_state
);

    reg [2:0] state [0:255];

    always @(posedge clk) begin
        if (write) begin
            state[write_set] <= write_state;
        end
    end

    // Bypass the update made in the same cycle so that back-to-back hits to one set see it.
    always @(posedge clk) begin
        if (write && (write_set == read_set)) begin
            read_state <= write_state;
        end else begin
            read_state <= state[read_set];
        end
    end

endmodule
