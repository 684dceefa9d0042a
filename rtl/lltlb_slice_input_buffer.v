// Slice input buffer that keeps each lookup from arrival until it commits.
module lltlb_slice_input_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        arrival_valid,
    input  wire [80:0] arrival_data,
    input  wire        issue,
    input  wire        commit,
    input  wire        rewind,
    output wire        head_valid,
    output wire [80:0] head_data,
    output wire        empty
);

    reg        arrived;
    reg [80:0] arrived_data;
    reg [3:0]  write_pointer;
    reg [3:0]  issue_pointer;
    reg [3:0]  commit_pointer;

    wire [81*8-1:0] stored;
    wire [3:0]      last_pointer;

    // PIN REGISTER
    always @(posedge clk) begin
        arrived      <= arrival_valid;
        arrived_data <= arrival_data;
    end

    // ENTRIES
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [80:0] data;

            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (arrived & (write_pointer[2:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= arrived_data;
            end

            assign stored[81*i +: 81] = data;
        end
    endgenerate

    // HEAD
    // The pin register counts as the youngest entry until it is written. A lookup that
    // finds nothing waiting is issued straight from the pins by the slot arbiter, and
    // the issue pointer then runs one ahead of the write pointer for a cycle.
    assign last_pointer = write_pointer + {3'd0, arrived};
    assign head_valid   = issue_pointer != last_pointer;
    assign head_data    = (issue_pointer == write_pointer) ? arrived_data : stored[81*issue_pointer[2:0] +: 81];
    assign empty        = (write_pointer == commit_pointer) & ~arrived;

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer  <= 4'd0;
            issue_pointer  <= 4'd0;
            commit_pointer <= 4'd0;
        end else begin
            if (arrived) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (rewind) begin
                issue_pointer <= commit_pointer;
            end else if (issue) begin
                issue_pointer <= issue_pointer + 4'd1;
            end
            if (commit) begin
                commit_pointer <= commit_pointer + 4'd1;
            end
        end
    end

endmodule
