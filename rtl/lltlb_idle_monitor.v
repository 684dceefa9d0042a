// Datapath idle level for the BIST start, held off until the hops into the slices settle.
module lltlb_idle_monitor (
    input  wire clk,
    input  wire rst_n,
    input  wire unit_idle,
    output wire top_idle
);

    // Four quiet cycles cover a request or fill that has just left the top but
    // is not yet seen in the slice's registered idle.
    reg [2:0] quiet_count;

    always @(posedge clk) begin
        if (!rst_n || !unit_idle)
            quiet_count <= 3'd0;
        else if (quiet_count != 3'd4)
            quiet_count <= quiet_count + 3'd1;
    end

    assign top_idle = (quiet_count == 3'd4);

endmodule
