// Invalidation handler: drain, marking of walks, set sweep and completion.
module lltlb_slice_inv (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        inv_valid,
    input  wire [69:0] inv_data,          // {vmid, asid, vpn, kind}
    input  wire        lookups_drained,
    input  wire        fill_between_slots,
    input  wire        sweep_in_flight,
    input  wire        noinstall_any,
    input  wire        fill_active,
    input  wire        response_empty,
    input  wire        read_issued,
    output wire        busy,
    output wire        hold_read,
    output wire        hold_accept,
    output wire        mark,
    output reg  [1:0]  kind,
    output wire [67:0] key,
    output wire        read_request,
    output reg  [7:0]  read_set,
    output reg         inv_done
);

    localparam IDLE   = 3'd0;
    localparam DRAIN  = 3'd1;
    localparam MARK   = 3'd2;
    localparam SWEEP  = 3'd3;
    localparam SETTLE = 3'd4;
    localparam FINISH = 3'd5;
    localparam FLUSH  = 3'd6;

    reg [2:0]  state;
    reg [15:0] vmid;
    reg [15:0] asid;
    reg [35:0] vpn;

    wire last_read;

    // COMMAND REGISTER
    always @(posedge clk) begin
        if (inv_valid & (state == IDLE)) begin
            vmid <= inv_data[69:54];
            asid <= inv_data[53:38];
            vpn  <= inv_data[37:2];
            kind <= inv_data[1:0];
        end
    end

    assign key = {vmid, asid, vpn};

    // SEQUENCE
    // A fill between its read and its write must finish before the walks are marked, or it
    // could install a covered page after the sweep has passed its set.
    assign last_read = (kind == 2'd0) | (read_set == 8'd255);

    always @(posedge clk) begin
        if (!rst_n) begin
            state    <= IDLE;
            read_set <= 8'd0;
            inv_done <= 1'b0;
        end else begin
            inv_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (inv_valid) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (lookups_drained & ~fill_between_slots) begin
                        state <= MARK;
                    end
                end
                MARK: begin
                    state    <= SWEEP;
                    read_set <= (kind == 2'd0) ? vpn[10:3] : 8'd0;
                end
                SWEEP: begin
                    if (read_issued) begin
                        if (last_read) begin
                            state <= SETTLE;
                        end else begin
                            read_set <= read_set + 8'd1;
                        end
                    end
                end
                SETTLE: begin
                    if (~sweep_in_flight) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    if (~noinstall_any) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (~fill_active & response_empty) begin
                        state    <= IDLE;
                        inv_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign busy         = state != IDLE;
    assign hold_read    = (state == DRAIN) | (state == MARK) | (state == SWEEP) | (state == SETTLE);
    assign hold_accept  = hold_read | (state == FLUSH);
    assign mark         = state == MARK;
    assign read_request = state == SWEEP;

endmodule
