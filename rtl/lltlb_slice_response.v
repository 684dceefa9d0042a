// Slice response queue and output register toward the column return FIFO.
module lltlb_slice_response (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        capture,      // load the entry at the write pointer
    input  wire        write,        // and keep it
    input  wire [66:0] write_data,
    input  wire        credit,
    output reg         rsp_valid,
    output reg  [66:0] rsp_data,
    output reg  [3:0]  count,
    output wire        empty
);

    // One entry for each cycle of the credit loop, which has five with the pin register.
    localparam FIFO_CREDITS = 3'd5;

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [2:0] credits;

    wire [67*8-1:0] stored;
    wire            send;

    // ENTRIES
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [66:0] data;

            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture & (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign stored[67*i +: 67] = data;
        end
    endgenerate

    // QUEUE POINTERS
    assign send  = (count != 4'd0) & (credits != 3'd0);
    assign empty = (count == 4'd0) & ~rsp_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, write} - {3'd0, send};
        end
    end

    // CREDITS
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= FIFO_CREDITS;
        end else begin
            credits <= credits + {2'd0, credit} - {2'd0, send};
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= send;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            rsp_data <= stored[67*read_pointer +: 67];
        end
    end

endmodule
