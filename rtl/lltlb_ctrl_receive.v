// Core half of the register crossing.
module lltlb_ctrl_receive (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,          // fabric domain
    input  wire        held_write,       // fabric domain, qualified by request
    input  wire [2:0]  held_index,
    input  wire [4:0]  held_wdata,
    output reg         acknowledge,
    output reg  [31:0] read_data,        // qualified by acknowledge
    output reg         access,
    output reg         access_write,
    output reg  [2:0]  access_index,
    output reg  [4:0]  access_wdata,     // write data bits 6:4 and 1:0
    input  wire [31:0] read_value
);

    wire request_sync;
    reg  armed;
    wire accept;

    // REQUEST SYNCHRONIZER
    // Not reset, so that it follows the fabric's request through a core
    // reset and a request left high from before the reset is seen as such.
    lltlb_sync2 u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (request),
        .sync_out (request_sync)
    );

    // HANDSHAKE
    // After a core reset a request is taken only once request has been seen
    // low. The fabric has then either withdrawn the old request or ended it
    // with ERROR, and that request must not run.
    assign accept = armed & request_sync & ~acknowledge & ~access;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            access      <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_sync) begin
                armed <= 1'b1;
            end
            access <= accept;
            if (access) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // CAPTURE
    always @(posedge clk) begin
        if (accept) begin
            access_write <= held_write;
            access_index <= held_index;
            access_wdata <= held_wdata;
        end
    end

    // READ DATA HOLD
    // Not reset, so that a core reset cannot change it while the fabric
    // is taking it.
    always @(posedge clk) begin
        if (access) begin
            read_data <= read_value;
        end
    end

endmodule
