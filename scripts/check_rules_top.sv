`timescale 1ns / 1ps

module check_rules_top (
    input wire        clk,
    input wire        rst_core_n,
    input wire [7:0]  slice_live,
    input wire [7:0]  slice_reset_n,
    input wire [7:0]  slice_init,
    input wire        counter_reset_n,
    input wire        stray_clear,
    input wire [3:0]  stray_increment,
    input wire [31:0] stray_count
);

    localparam int REPORT_LIMIT = 5;
    localparam int PAIR_WINDOW  = 64;   // cycles from the first stray fill to the second

    bit armed;
    int live_failures [8];
    int stray_failures;

    task automatic report(input string rule, input string where, input int count, input string text);
        if (count <= REPORT_LIMIT)
            $display("RULES FAIL %s %s: %s at %0.3f ns", rule, where, text, $realtime);
    endtask

    always @(posedge clk) begin
        if (rst_core_n === 1'b0)
            armed <= 1'b1;
    end

    // LIVE AFTER INITIALIZATION
    // The live flag is a register, so the first cycle of a reset or an
    // initialization is not judged.
    wire [7:0] setup = ~slice_reset_n | slice_init;
    bit  [7:0] setup_last;
    int        setup_cycles [8];
    int        initializations [8];

    always @(posedge clk) begin
        setup_last <= setup;
        if (armed) begin
            for (int slice = 0; slice < 8; slice++) begin
                if (setup[slice] === 1'b1 && setup_last[slice]) begin
                    setup_cycles[slice]++;
                    if (slice_live[slice] !== 1'b0) begin
                        live_failures[slice]++;
                        report("live_after_init", $sformatf("slice %0d", slice), live_failures[slice],
                               $sformatf("live flag %b while the slice is in reset or initializing its tags",
                                         slice_live[slice]));
                    end
                end
                if (setup[slice] === 1'b0 && setup_last[slice])
                    initializations[slice]++;
            end
        end
    end

    // STRAY FILLS SATURATE
    // The first of two stray fills close together is counted from FFFEFFFF,
    // which carries into the top half, and the second after the low half is
    // set to FFFF again. The true count is put back afterwards for the
    // testbench's own check of STRAY_FILLS. Values are written at the falling
    // edge, and the counter adds the fills to them at its next rising edge.
    typedef enum int {WAIT_FIRST, CHECK_FIRST, WAIT_SECOND, CHECK_SECOND} stray_stage_t;

    stray_stage_t stray_stage = WAIT_FIRST;
    bit [31:0]    true_count;
    bit [3:0]     pending;
    int           window;
    int           preloads;
    int           saturations;
    int           unpaired;

    function automatic bit [31:0] add_events(input bit [31:0] count, input bit [3:0] events);
        bit [32:0] sum = {1'b0, count} + 33'(events);
        return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    task automatic load_count(input bit [31:0] value);
        u_ctrl.u_regs.u_stray_fills.low           = value[15:0];
        u_ctrl.u_regs.u_stray_fills.high          = value[31:16];
        u_ctrl.u_regs.u_stray_fills.high_plus_one = value[31:16] + 16'd1;
        u_ctrl.u_regs.u_stray_fills.high_full     = value[31:16] == 16'hFFFF;
    endtask

    always @(negedge clk) begin
        if (!armed) begin
            stray_stage = WAIT_FIRST;
        end else if (counter_reset_n !== 1'b1 || stray_clear === 1'b1) begin
            if (stray_stage != WAIT_FIRST)
                unpaired++;
            stray_stage = WAIT_FIRST;
        end else begin
            case (stray_stage)
                WAIT_FIRST: begin
                    if (stray_increment != 4'd0) begin
                        true_count = stray_count;
                        pending    = stray_increment;
                        preloads++;
                        load_count(32'hFFFE_FFFF);
                        stray_stage = CHECK_FIRST;
                    end
                end
                CHECK_FIRST: begin
                    if (stray_count !== 32'hFFFF_0000 + 32'(pending) - 32'd1) begin
                        stray_failures++;
                        report("stray_saturate", "top", stray_failures,
                               $sformatf("STRAY_FILLS went from fffeffff to %08h, counting %0d in one cycle",
                                         stray_count, pending));
                    end
                    true_count  = add_events(true_count, pending);
                    window      = 0;
                    stray_stage = WAIT_SECOND;
                end
                CHECK_SECOND: begin
                    if (stray_count !== 32'hFFFF_FFFF) begin
                        stray_failures++;
                        report("stray_saturate", "top", stray_failures,
                               $sformatf("STRAY_FILLS went from ffffffff to %08h, counting %0d in one cycle", stray_count,
                                         pending));
                    end else begin
                        saturations++;
                    end
                    true_count = add_events(true_count, pending);
                    load_count(true_count);
                    stray_stage = WAIT_FIRST;
                end
                default: ;
            endcase

            // A second stray fill can already wait at the check of the first.
            if (stray_stage == WAIT_SECOND) begin
                if (stray_increment != 4'd0) begin
                    pending = stray_increment;
                    u_ctrl.u_regs.u_stray_fills.low = 16'hFFFF;
                    stray_stage = CHECK_SECOND;
                end else if (++window > PAIR_WINDOW) begin
                    unpaired++;
                    load_count(true_count);
                    stray_stage = WAIT_FIRST;
                end
            end
        end
    end

    // COUNTS
    final begin
        for (int slice = 0; slice < 8; slice++)
            $display("RULES SEEN live_after_init slice %0d: setup=%0d initializations=%0d failures=%0d",
                     slice, setup_cycles[slice], initializations[slice], live_failures[slice]);
        $display("RULES SEEN stray_saturate top: preloads=%0d saturations=%0d unpaired=%0d failures=%0d",
                 preloads, saturations, unpaired, stray_failures);
    end

endmodule

bind lltlb_top check_rules_top u_check_rules (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .slice_live      (slice_live),
    .slice_reset_n   ({u_slice7.reset_n, u_slice6.reset_n, u_slice5.reset_n, u_slice4.reset_n,
                       u_slice3.reset_n, u_slice2.reset_n, u_slice1.reset_n, u_slice0.reset_n}),
    .slice_init      (slice_init_busy),
    .counter_reset_n (u_ctrl.u_regs.u_stray_fills.rst_n),
    .stray_clear     (u_ctrl.u_regs.u_stray_fills.clear),
    .stray_increment (u_ctrl.u_regs.u_stray_fills.increment),
    .stray_count     (u_ctrl.u_regs.u_stray_fills.count)
);
