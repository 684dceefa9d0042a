// Walker fill port: input skid and the fill credit of every slice.
module lltlb_fill_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         walk_fill_valid,
    output wire         walk_fill_ready,
    input  wire [100:0] walk_fill_data,   // bits 127:101 are zero
    input  wire [7:0]   fill_credit,
    input  wire [7:0]   slice_init_busy,
    output wire         admit,
    output wire [100:0] admit_data,
    output wire         idle
);

    reg        ready_q;
    wire       accept;
    wire       head_valid;
    wire [1:0] count;
    wire [7:0] credit_ok;
    wire       full_next;

    // HANDSHAKE
    assign walk_fill_ready = ready_q & core_rst_n;
    assign accept = walk_fill_valid & walk_fill_ready;

    // SKID
    lltlb_two_entry_fifo #(
        .WIDTH (101)
    ) u_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (accept),
        .push_data  (walk_fill_data),
        .pop        (admit),
        .head_valid (head_valid),
        .head_data  (admit_data),
        .count      (count)
    );

    assign full_next = (count == 2'd2 && !admit) || (count == 2'd1 && accept && !admit);

    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= ~full_next;
    end

    // FILL CREDITS
    // The head waits for its own slice's credit and blocks the fills behind it.
    // As with the request credit, the count restarts while the slice initializes.
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : credit_slot
            reg  [1:0] credit_count;
            wire       taken;

            assign taken = admit && admit_data[2:0] == s;

            always @(posedge clk) begin
                if (!rst_n || slice_init_busy[s])
                    credit_count <= 2'd0;
                else if (fill_credit[s] && !taken && credit_count != 2'd2)
                    credit_count <= credit_count + 2'd1;
                else if (!fill_credit[s] && taken)
                    credit_count <= credit_count - 2'd1;
            end

            assign credit_ok[s] = (credit_count != 2'd0);
        end
    endgenerate

    assign admit = head_valid && credit_ok[admit_data[2:0]];
    assign idle = !head_valid;

endmodule
