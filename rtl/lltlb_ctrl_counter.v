// Saturating count of event pulses from the eight slices.
module lltlb_ctrl_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  events,
    input  wire        clear,
    output wire [31:0] count
);

    reg  [7:0]  event_reg;
    reg  [3:0]  increment;
    reg  [3:0]  event_total;
    reg  [15:0] low;
    reg  [15:0] high;
    reg  [15:0] high_plus_one;
    reg         high_full;        // high is 0xFFFF
    wire [16:0] low_sum;
    wire        carry;
    integer     i;

    // EVENTS IN ONE CYCLE
    always @(*) begin
        event_total = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            event_total = event_total + {3'd0, event_reg[i]};
        end
    end

    // CARRY SELECT
    // The upper half and its successor are both held in registers, so the
    // carry out of the lower half only selects between them.
    assign low_sum = {1'b0, low} + {13'd0, increment};
    assign carry = low_sum[16];

    // COUNT
    // A clear keeps the increment of its own cycle, so no pulse is lost
    // on either side of it.
    always @(posedge clk) begin
        if (!rst_n) begin
            event_reg     <= 8'd0;
            increment     <= 4'd0;
            low           <= 16'd0;
            high          <= 16'd0;
            high_plus_one <= 16'd1;
            high_full     <= 1'b0;
        end else begin
            event_reg <= events;
            increment <= event_total;
            if (clear) begin
                low           <= {12'd0, increment};
                high          <= 16'd0;
                high_plus_one <= 16'd1;
                high_full     <= 1'b0;
            end else if (carry && high_full) begin
                low           <= 16'hFFFF;
            end else if (carry) begin
                low           <= low_sum[15:0];
                high          <= high_plus_one;
                high_plus_one <= high_plus_one + 16'd1;
                high_full     <= (high_plus_one == 16'hFFFF);
            end else begin
                low           <= low_sum[15:0];
            end
        end
    end

    assign count = {high, low};

endmodule
