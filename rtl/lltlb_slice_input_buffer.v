// Slice input buffer that keeps each lookup from arrival until it commits.
module lltlb_slice_input_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [80:0] push_data,
    input  wire        issue,
    input  wire        commit,
    input  wire        rewind,
    output wire        head_valid,
    output wire [80:0] head_data,
    output wire        empty
);

    reg [3:0] write_pointer;
    reg [3:0] issue_pointer;
    reg [3:0] commit_pointer;

    wire [81*8-1:0] stored;
    wire            waiting;

    // ENTRIES
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [80:0] data;

            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer[2:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign stored[81*i +: 81] = data;
        end
    endgenerate

    // HEAD
    // With nothing older waiting, the arriving request goes to the issue register in its own cycle.
    assign waiting    = issue_pointer != write_pointer;
    assign head_valid = waiting | push;
    assign head_data  = waiting ? stored[81*issue_pointer[2:0] +: 81] : push_data;
    assign empty      = write_pointer == commit_pointer;

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer  <= 4'd0;
            issue_pointer  <= 4'd0;
            commit_pointer <= 4'd0;
        end else begin
            if (push) begin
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
