// March C- engine that tests the four ways of a slice in parallel.
module lltlb_slice_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [511:0] read_data,   // way data registers, way 0 in the low word
    output reg          select,
    output reg          ce,
    output reg          we,
    output reg  [7:0]   address,
    output wire [127:0] write_data,
    output reg          done,
    output reg  [3:0]   fail
);

    localparam LAST_ELEMENT = 3'd5;

    reg       issuing;
    reg       background;   // 0 solid, 1 checkerboard
    reg [2:0] element;
    reg       step;         // 0 read, 1 write in a two-operation element
    reg [7:0] counter;
    reg [1:0] drain;
    reg [1:0] pattern;      // {odd bits, even bits}
    reg       check_sram;
    reg [1:0] expect_sram;
    reg       check_data;
    reg [1:0] expect_data;

    wire       single;
    wire       descending;
    wire       read_value;
    wire       write_value;
    wire       op_read;
    wire       value;
    wire [7:0] op_address;
    wire       even_bit;
    wire [1:0] op_pattern;
    wire       last_address;
    wire       last_op;
    wire [3:0] mismatch;

    // ELEMENT DECODE
    // Elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0.
    assign single      = (element == 3'd0) | (element == LAST_ELEMENT);
    assign descending  = (element == 3'd3) | (element == 3'd4);
    assign read_value  = (element == 3'd2) | (element == 3'd4);
    assign write_value = (element == 3'd1) | (element == 3'd3);
    assign op_read     = (element == LAST_ELEMENT) | (~single & ~step);
    assign value       = op_read ? read_value : write_value;
    assign op_address  = descending ? ~counter : counter;

    // The checkerboard also flips on odd rows so that neighbours in both directions differ.
    assign even_bit   = background ? (value ^ op_address[0]) : value;
    assign op_pattern = background ? {~even_bit, even_bit} : {value, value};

    assign last_address = (counter == 8'd255);
    assign last_op      = last_address & (single | step) & (element == LAST_ELEMENT) & background;

    // SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            select     <= 1'b0;
            issuing    <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            step       <= 1'b0;
            counter    <= 8'd0;
            drain      <= 2'd0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start & ~select) begin
                select     <= 1'b1;
                issuing    <= 1'b1;
                background <= 1'b0;
                element    <= 3'd0;
                step       <= 1'b0;
                counter    <= 8'd0;
            end else if (issuing) begin
                if (last_op) begin
                    issuing <= 1'b0;
                    drain   <= 2'd3;
                end else if (~single & ~step) begin
                    step <= 1'b1;
                end else begin
                    step    <= 1'b0;
                    counter <= counter + 8'd1;
                    if (last_address) begin
                        if (element == LAST_ELEMENT) begin
                            element    <= 3'd0;
                            background <= 1'b1;
                        end else begin
                            element <= element + 3'd1;
                        end
                    end
                end
            end else if (select) begin
                if (drain == 2'd0) begin
                    select <= 1'b0;
                    done   <= 1'b1;
                end else begin
                    drain <= drain - 2'd1;
                end
            end
        end
    end

    // OPERATION REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            ce <= 1'b0;
            we <= 1'b0;
        end else begin
            ce <= issuing;
            we <= issuing & ~op_read;
        end
    end

    always @(posedge clk) begin
        address <= op_address;
        pattern <= op_pattern;
    end

    assign write_data = {64{pattern}};

    // READ CHECK
    // Read data reaches the way data registers two edges after the operation registers.
    always @(posedge clk) begin
        if (!rst_n) begin
            check_sram <= 1'b0;
            check_data <= 1'b0;
        end else begin
            check_sram <= ce & ~we;
            check_data <= check_sram;
        end
    end

    always @(posedge clk) begin
        expect_sram <= pattern;
        expect_data <= expect_sram;
    end

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_check
            assign mismatch[way] = read_data[128*way +: 128] != {64{expect_data}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fail <= 4'd0;
        end else if (start & ~select) begin
            fail <= 4'd0;
        end else if (check_data) begin
            fail <= fail | mismatch;
        end
    end

endmodule
