// Memory BIST sequencing and the port hold.
module lltlb_ctrl_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_start,       // asynchronous pin
    input  wire        start_request,
    input  wire        inv_all_pending,
    input  wire        top_idle,
    input  wire [7:0]  slice_idle,
    input  wire [7:0]  slice_init_busy,
    input  wire [7:0]  slice_bist_done,
    input  wire [31:0] slice_bist_fail,
    output reg         hold_ports,
    output reg         slice_bist_run,
    output wire        busy,
    output wire        init_busy,
    output reg         done_level,
    output reg         fail_level,
    output reg  [31:0] result
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] DRAIN   = 3'd1;
    localparam [2:0] RUN     = 3'd2;
    localparam [2:0] CAPTURE = 3'd3;
    localparam [2:0] RELEASE = 3'd4;

    // hold_ports and the idle inputs may each be registered on their way
    // across the strip, so the block must read idle for this many cycles
    // in a row, after the hold, before the engines start.
    localparam [3:0] QUIET_CYCLES = 4'd15;

    wire       pin_sync;
    reg        pin_last;
    wire       start;
    reg  [2:0] state;
    reg  [2:0] state_next;
    reg  [3:0] quiet_count;
    reg  [7:0] init_seen;
    wire       quiet;

    // START
    // The synchronizer is not reset and pin_last resets high, so a pin held
    // high through a core reset does not start a run.
    lltlb_sync2 u_start_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (bist_start),
        .sync_out (pin_sync)
    );

    assign start = (pin_sync & ~pin_last) | start_request;

    // TAG INITIALIZATION
    // Ports stay held after a core reset until every slice has been seen
    // initializing, which covers the cycles before init_busy rises.
    assign init_busy = (|slice_init_busy) | ~(&init_seen);

    // IDLE CHECK
    assign quiet = top_idle & (&slice_idle) & ~inv_all_pending & ~(|slice_init_busy) & ~(|slice_bist_done);

    // NEXT STATE
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (quiet && quiet_count == QUIET_CYCLES) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (&slice_bist_done) begin
                    state_next = CAPTURE;
                end
            end
            CAPTURE: begin
                state_next = RELEASE;
            end
            RELEASE: begin
                if (!(|slice_bist_done) && !(|slice_init_busy)) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            pin_last       <= 1'b1;
            state          <= IDLE;
            quiet_count    <= 4'd0;
            init_seen      <= 8'd0;
            hold_ports     <= 1'b1;
            slice_bist_run <= 1'b0;
            done_level     <= 1'b0;
            fail_level     <= 1'b0;
            result         <= 32'd0;
        end else begin
            pin_last   <= pin_sync;
            state      <= state_next;
            init_seen  <= init_seen | slice_init_busy;
            hold_ports <= (state_next != IDLE) | init_busy;

            if (state != DRAIN || !quiet) begin
                quiet_count <= 4'd0;
            end else if (quiet_count != QUIET_CYCLES) begin
                quiet_count <= quiet_count + 4'd1;
            end

            if (state == IDLE && start) begin
                done_level <= 1'b0;
                fail_level <= 1'b0;
            end

            if (state == DRAIN && state_next == RUN) begin
                slice_bist_run <= 1'b1;
            end

            if (state == CAPTURE) begin
                slice_bist_run <= 1'b0;
                result         <= slice_bist_fail;
            end

            // The result pins rise as busy falls, once the slices have
            // initialized their tags again and the ports are free.
            if (state == RELEASE && state_next == IDLE) begin
                done_level <= 1'b1;
                fail_level <= |result;
            end
        end
    end

    assign busy = state != IDLE;

endmodule
