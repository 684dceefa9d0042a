// One miss-merge table entry: page key, state and waiters.
module lltlb_slice_mmt_entry #(
    parameter WAITERS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 allocate,
    input  wire                 merge,
    input  wire [67:0]          key_in,       // {vmid, asid, vpn}
    input  wire [12:0]          waiter_in,    // {core, request id, access}
    input  wire                 mark,
    input  wire                 accept,
    input  wire                 free,
    input  wire                 walk_sent,
    output reg  [67:0]          key,
    output reg                  walking,
    output reg                  noinstall,
    output reg                  filling,
    output reg                  walk_pending,
    output reg  [3:0]           count,
    output wire [13*WAITERS-1:0] waiters
);

    wire key_clk;

    // STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            walking      <= 1'b0;
            noinstall    <= 1'b0;
            filling      <= 1'b0;
            walk_pending <= 1'b0;
            count        <= 4'd0;
        end else if (free) begin
            walking      <= 1'b0;
            noinstall    <= 1'b0;
            filling      <= 1'b0;
            walk_pending <= 1'b0;
            count        <= 4'd0;
        end else if (allocate) begin
            walking      <= 1'b1;
            noinstall    <= 1'b0;
            filling      <= 1'b0;
            walk_pending <= 1'b1;
            count        <= 4'd1;
        end else begin
            if (merge) begin
                count <= count + 4'd1;
            end
            if (mark & walking) begin
                walking   <= 1'b0;
                noinstall <= 1'b1;
            end
            if (accept) begin
                filling <= 1'b1;
            end
            if (walk_sent) begin
                walk_pending <= 1'b0;
            end
        end
    end

    // KEY
    lltlb_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always @(posedge key_clk) begin
        key <= key_in;
    end

    // WAITERS
    genvar k;
    generate
        for (k = 0; k < WAITERS; k = k + 1) begin : g_waiter
            wire       waiter_clk;
            reg [12:0] data;

            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      ((allocate & (k == 0)) | (merge & (count == k))),
                .test_enable (scan_en),
                .gated_clk   (waiter_clk)
            );

            always @(posedge waiter_clk) begin
                data <= waiter_in;
            end

            assign waiters[13*k +: 13] = data;
        end
    endgenerate

endmodule
