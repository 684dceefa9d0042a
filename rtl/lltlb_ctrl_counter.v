// Saturating count of event pulses from the eight slices.
module lltlb_ctrl_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  events,
    input  wire        clear,
    output reg  [31:0] count
);

    reg  [7:0]  event_reg;
    reg  [3:0]  increment;
    reg  [3:0]  event_total;
    wire [32:0] sum;
    integer     i;

    // EVENTS IN ONE CYCLE
    always @(*) begin
        event_total = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            event_total = event_total + {3'd0, event_reg[i]};
        end
    end

    assign sum = {1'b0, count} + {29'd0, increment};

    // COUNT
    // A clear keeps the increment of its own cycle, so no pulse is lost
    // on either side of it.
    always @(posedge clk) begin
        if (!rst_n) begin
            event_reg <= 8'd0;
            increment <= 4'd0;
            count     <= 32'd0;
        end else begin
            event_reg <= events;
            increment <= event_total;
            if (clear) begin
                count <= {28'd0, increment};
            end else if (sum[32]) begin
                count <= 32'hFFFF_FFFF;
            end else begin
                count <= sum[31:0];
            end
        end
    end

endmodule
