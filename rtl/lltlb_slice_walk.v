// Walk request register and credit counter toward the walk chain.
module lltlb_slice_walk (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  slice_id,
    input  wire        request,
    input  wire [4:0]  request_index,
    input  wire [67:0] request_key,     // {vmid, asid, vpn}
    input  wire [1:0]  request_access,
    input  wire        credit,
    output wire        sent,
    output reg         walk_valid,
    output reg  [79:0] walk_data
);

    localparam CHAIN_CREDITS = 2'd2;

    reg [1:0] credits;

    assign sent = request & (credits != 2'd0);

    // CREDITS
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= CHAIN_CREDITS;
        end else begin
            credits <= credits + {1'b0, credit} - {1'b0, sent};
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= 1'b0;
        end else begin
            walk_valid <= sent;
        end
    end

    always @(posedge clk) begin
        if (sent) begin
            walk_data <= {2'b00, request_access, request_key, request_index, slice_id};
        end
    end

endmodule
