// Round-robin arbiter that starts its search after the last winner.
module lltlb_round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] request,
    input  wire             enable,
    output wire [WIDTH-1:0] grant
);

    localparam [WIDTH-1:0] ONE = 1;

    reg  [WIDTH-1:0] priority_mask;   // requesters above the last winner
    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_grant;
    wire [WIDTH-1:0] plain_grant;

    // LOWEST SET BIT, MASKED FIRST
    assign masked_request = request & priority_mask;
    assign masked_grant = masked_request & (~masked_request + ONE);
    assign plain_grant = request & (~request + ONE);
    assign grant = !enable ? {WIDTH{1'b0}} : (masked_request != {WIDTH{1'b0}}) ? masked_grant : plain_grant;

    // POINTER UPDATE
    always @(posedge clk) begin
        if (!rst_n)
            priority_mask <= {WIDTH{1'b0}};
        else if (grant != {WIDTH{1'b0}})
            priority_mask <= ~(grant | (grant - ONE));
    end

endmodule
