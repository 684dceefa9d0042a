// Core-side registers: control, status, counters and error injection.
module lltlb_ctrl_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access,
    input  wire        access_write,
    input  wire [2:0]  access_index,
    input  wire [4:0]  access_wdata,     // write data bits 6:4 and 1:0
    output reg  [31:0] read_value,
    output reg         inv_all_valid,
    input  wire        inv_all_ready,
    input  wire        inv_all_done,
    input  wire [7:0]  slice_parity_error,
    input  wire [7:0]  slice_fill_dropped,
    output reg  [7:0]  slice_inject_valid,
    output reg  [1:0]  slice_inject_kind,
    output wire        bist_request,
    input  wire        hold,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire        init_busy,
    input  wire [31:0] bist_result
);

    localparam [2:0] CTRL          = 3'd2;
    localparam [2:0] STATUS        = 3'd3;
    localparam [2:0] BIST_RESULT   = 3'd4;
    localparam [2:0] PARITY_ERRORS = 3'd5;
    localparam [2:0] STRAY_FILLS   = 3'd6;
    localparam [2:0] ERR_INJECT    = 3'd7;

    wire        write;
    wire        write_ctrl;
    wire        write_status;
    wire        write_inject;
    wire [31:0] parity_count;
    wire [31:0] stray_count;
    reg         inv_busy;
    reg         inv_done;
    reg         inv_waiting;            // started, not yet taken by the sequencer

    // WRITE DECODE
    assign write        = access & access_write;
    assign write_ctrl   = write & (access_index == CTRL);
    assign write_status = write & (access_index == STATUS);
    assign write_inject = write & (access_index == ERR_INJECT);
    assign bist_request = write_ctrl & access_wdata[1];

    // INVALIDATE ALL
    // valid rises only while the ports are not held, and then stays up
    // until the sequencer takes it.
    always @(posedge clk) begin
        if (!rst_n) begin
            inv_busy      <= 1'b0;
            inv_done      <= 1'b0;
            inv_waiting   <= 1'b0;
            inv_all_valid <= 1'b0;
        end else begin
            if (write_ctrl && access_wdata[0] && !inv_busy) begin
                inv_busy    <= 1'b1;
                inv_waiting <= 1'b1;
            end else if (inv_all_done) begin
                inv_busy <= 1'b0;
            end

            if (inv_all_done && inv_busy) begin
                inv_done <= 1'b1;
            end else if (write_status && access_wdata[1]) begin
                inv_done <= 1'b0;
            end

            if (inv_all_valid && inv_all_ready) begin
                inv_all_valid <= 1'b0;
                inv_waiting   <= 1'b0;
            end else if (inv_waiting && !hold) begin
                inv_all_valid <= 1'b1;
            end
        end
    end

    // ERROR INJECTION
    always @(posedge clk) begin
        if (!rst_n) begin
            slice_inject_valid <= 8'd0;
            slice_inject_kind  <= 2'd0;
        end else begin
            slice_inject_valid <= write_inject ? (8'd1 << access_wdata[4:2]) : 8'd0;
            if (write_inject) begin
                slice_inject_kind <= access_wdata[1:0];
            end
        end
    end

    // EVENT COUNTERS
    lltlb_ctrl_counter u_parity_errors (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (slice_parity_error),
        .clear  (write & (access_index == PARITY_ERRORS)),
        .count  (parity_count)
    );

    lltlb_ctrl_counter u_stray_fills (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (slice_fill_dropped),
        .clear  (write & (access_index == STRAY_FILLS)),
        .count  (stray_count)
    );

    // READ MUX
    always @(*) begin
        case (access_index)
            STATUS:        read_value = {26'd0, init_busy, bist_fail, bist_done, bist_busy, inv_done, inv_busy};
            BIST_RESULT:   read_value = bist_result;
            PARITY_ERRORS: read_value = parity_count;
            STRAY_FILLS:   read_value = stray_count;
            default:       read_value = 32'd0;
        endcase
    end

endmodule
