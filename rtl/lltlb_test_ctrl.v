// Shift phases, group clock muxes and reset synchronizers of the block.
module lltlb_test_ctrl (
    input  wire       clk_core,
    input  wire       clk_fabric,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       rst_core_n,
    input  wire       rst_fabric_n,
    output wire [3:0] group_clk,
    output wire       fabric_clk,
    output wire       core_rst_n,
    output wire       fabric_rst_n,
    output wire [7:0] slice_rst_n
);

    reg  [1:0] johnson;                 // unscanned
    reg        scan_en_q;               // unscanned
    reg        pace;                    // unscanned
    wire       advance;
    wire [3:0] phase;
    wire       core_sync_n;
    wire       fabric_sync_n;

    // SHIFT AND CAPTURE PHASES
    // The counter is held at zero in function so that the phase nets stay
    // still, and so that phase 0 rises on the first edge after test entry.
    // It advances on every edge in shift and on every second edge in
    // capture, so that the groups capture 2.5 ns apart. It holds on the edge
    // after scan_en changes, which keeps 2.5 ns between group 3 and group 0
    // across both changes.
    assign advance = (scan_en == scan_en_q) & (scan_en | pace);

    always @(posedge clk_core) begin
        if (!test_mode) begin
            johnson   <= 2'b00;
            scan_en_q <= 1'b1;
            pace      <= 1'b1;
        end else begin
            scan_en_q <= scan_en;
            pace      <= (scan_en != scan_en_q) | ~pace;
            if (advance) begin
                johnson <= {johnson[0], ~johnson[1]};
            end
        end
    end

    assign phase[0] = johnson[0];
    assign phase[1] = johnson[1];
    assign phase[2] = ~johnson[0];
    assign phase[3] = ~johnson[1];

    // GROUP CLOCK MUXES
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            lltlb_clock_mux u_clock_mux (
                .clk_func (clk_core),
                .clk_test (phase[g]),
                .select   (test_mode),
                .clk_out  (group_clk[g])
            );
        end
    endgenerate

    // Layout takes this mux's phase input from column 0's leaf of the phase
    // tree, so phase[0] must stay one net with group 0's mux input.
    lltlb_clock_mux u_fabric_clock_mux (
        .clk_func (clk_fabric),
        .clk_test (phase[0]),
        .select   (test_mode),
        .clk_out  (fabric_clk)
    );

    // RESET SYNCHRONIZERS
    lltlb_reset_sync u_core_reset_sync (
        .clk         (group_clk[0]),
        .rst_async_n (rst_core_n),
        .rst_sync_n  (core_sync_n)
    );

    lltlb_reset_sync u_fabric_reset_sync (
        .clk         (fabric_clk),
        .rst_async_n (rst_fabric_n),
        .rst_sync_n  (fabric_sync_n)
    );

    assign core_rst_n   = core_sync_n | test_mode;
    assign fabric_rst_n = fabric_sync_n | test_mode;

    // SLICE RESET PIPELINE
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : slice
            reg [1:0] stage;

            always @(posedge group_clk[s % 4]) begin
                stage <= {stage[0], core_rst_n};
            end

            assign slice_rst_n[s] = stage[1];
        end
    endgenerate

endmodule
