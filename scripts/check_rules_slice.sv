`timescale 1ns / 1ps

module check_rules_slice (
    input wire        clk,
    input wire        reset_n,
    input wire [2:0]  slice_id,
    input wire        idle,
    input wire        req_valid,
    input wire        init_active,
    input wire        bist_select,
    input wire [2:0]  stage_op,        // operation at the SRAM pin registers
    input wire        hold_read,
    input wire        sweep_reading,
    input wire [3:0]  pin_ce,
    input wire [3:0]  pin_we,
    input wire [31:0] pin_address      // way 0 in the low byte
);

    localparam int REPORT_LIMIT = 5;

    // March C- reads each word five times and writes it five times, once on each background.
    localparam int MARCH_ACCESSES = 10;

    localparam bit [2:0] OP_NONE       = 3'd0;
    localparam bit [2:0] OP_LOOKUP     = 3'd1;
    localparam bit [2:0] OP_FILL_READ  = 3'd2;
    localparam bit [2:0] OP_FILL_WRITE = 3'd3;
    localparam bit [2:0] OP_INV_READ   = 3'd4;
    localparam bit [2:0] OP_INV_WRITE  = 3'd5;
    localparam bit [2:0] OP_CLEAR      = 3'd6;
    localparam bit [2:0] OP_INIT       = 3'd7;

    bit     armed;
    longint cycle;

    int select_failures;
    int bist_failures;
    int busy_failures;
    int sweep_failures;

    task automatic report(input string rule, input int count, input string text);
        if (count <= REPORT_LIMIT)
            $display("RULES FAIL %s slice %0d: %s at %0.3f ns", rule, slice_id, text, $realtime);
    endtask

    // Nothing is judged before the first reset has reached the slice.
    always @(posedge clk) begin
        if (reset_n === 1'b0)
            armed <= 1'b1;
        cycle <= cycle + 1;
    end

    // SRAM SELECT
    wire stage_reads  = (stage_op == OP_LOOKUP) | (stage_op == OP_FILL_READ) | (stage_op == OP_INV_READ);
    wire stage_writes = (stage_op == OP_FILL_WRITE) | (stage_op == OP_INV_WRITE) | (stage_op == OP_CLEAR) |
                        (stage_op == OP_INIT);

    bit    req_valid_last;
    string ways;
    int    selected_cycles;
    int    empty_cycles;
    int    quiet_cycles;

    always @(posedge clk) begin
        req_valid_last <= req_valid;
        if (armed && bist_select !== 1'b1) begin
            ways = "";
            for (int way = 0; way < 4; way++)
                if (pin_ce[way] !== 1'b0 && !(pin_we[way] ? stage_writes : stage_reads))
                    ways = {ways, $sformatf(" %0d", way)};
            if (ways != "") begin
                select_failures++;
                report("sram_select", select_failures,
                       $sformatf("chip enable high on ways%s, write enables %b, with operation %0d at the SRAM stage",
                                 ways, pin_we, stage_op));
            end
            if (pin_ce != 4'd0)
                selected_cycles++;
            if (stage_op == OP_NONE)
                empty_cycles++;

            // A lookup at the slice's pins reaches the SRAM pins in the next cycle.
            if (idle === 1'b1 && req_valid_last === 1'b0) begin
                quiet_cycles++;
                if (pin_ce !== 4'd0) begin
                    select_failures++;
                    report("sram_select", select_failures,
                           $sformatf("chip enables %b while the slice reports idle", pin_ce));
                end
            end
        end
    end

    // BIST WORDS
    int  reads  [4][256];
    int  writes [4][256];
    bit  bist_last;
    bit  bist_cut;
    int  bist_runs;
    int  bist_words;

    task automatic judge_bist_run();
        int bad = 0;
        for (int way = 0; way < 4; way++) begin
            for (int word = 0; word < 256; word++) begin
                if (reads[way][word] != MARCH_ACCESSES || writes[way][word] != MARCH_ACCESSES) begin
                    bad++;
                    bist_failures++;
                    report("bist_words", bist_failures,
                           $sformatf("way %0d word %0d read %0d and written %0d times in a BIST run, expected %0d and %0d",
                                     way, word, reads[way][word], writes[way][word], MARCH_ACCESSES, MARCH_ACCESSES));
                end
            end
        end
        bist_runs++;
        bist_words += 1024 - bad;
    endtask

    always @(posedge clk) begin
        bist_last <= bist_select;
        if (armed) begin
            if (bist_select === 1'b1 && !bist_last) begin
                bist_cut = 1'b0;
                foreach (reads[way, word]) begin
                    reads[way][word]  = 0;
                    writes[way][word] = 0;
                end
            end
            if (bist_select === 1'b1) begin
                if (reset_n !== 1'b1)
                    bist_cut = 1'b1;
                for (int way = 0; way < 4; way++) begin
                    if (pin_ce[way] !== 1'b0) begin
                        if ($isunknown({pin_ce[way], pin_we[way], pin_address[8*way +: 8]})) begin
                            bist_failures++;
                            report("bist_words", bist_failures, $sformatf("way %0d has unknown pins in a BIST run", way));
                        end else if (pin_we[way]) begin
                            writes[way][pin_address[8*way +: 8]]++;
                        end else begin
                            reads[way][pin_address[8*way +: 8]]++;
                        end
                    end
                end
            end
            if (bist_select !== 1'b1 && bist_last && !bist_cut)
                judge_bist_run();
        end
    end

    // BUSY DURING BIST
    // The idle flag is a register, so the first cycle of the engine or of the
    // tag initialization is not judged.
    bit init_last;
    int engine_cycles;
    int init_cycles;

    always @(posedge clk) begin
        init_last <= init_active;
        if (armed && reset_n === 1'b1) begin
            if (bist_select === 1'b1 && bist_last) begin
                engine_cycles++;
                if (idle !== 1'b0) begin
                    busy_failures++;
                    report("bist_busy", busy_failures, "the slice reports idle while its BIST engine runs");
                end
            end else if (init_active === 1'b1 && init_last) begin
                init_cycles++;
                if (idle !== 1'b0) begin
                    busy_failures++;
                    report("bist_busy", busy_failures, "the slice reports idle during its tag initialization");
                end
            end
        end
    end

    // SWEEP SETTLE
    // The settle decision is taken in the last cycle in which the handler
    // holds reads. A write still at the SRAM pins in that cycle has not been
    // stored yet.
    bit       hold_last;
    bit       in_sweep;
    int       sweep_writes;
    longint   last_write_cycle;
    bit [7:0] last_write_set;
    int       sweeps;
    int       sweeps_written;
    int       min_gap = -1;

    always @(posedge clk) begin
        hold_last <= hold_read;
        if (!armed || reset_n !== 1'b1) begin
            in_sweep     = 1'b0;
            sweep_writes = 0;
        end else begin
            if (hold_last && hold_read === 1'b0 && in_sweep) begin
                sweeps++;
                if (sweep_writes > 0) begin
                    sweeps_written++;
                    if (min_gap < 0 || cycle - 1 - last_write_cycle < min_gap)
                        min_gap = int'(cycle - 1 - last_write_cycle);
                    if (last_write_cycle >= cycle - 1) begin
                        sweep_failures++;
                        report("sweep_settle", sweep_failures,
                               $sformatf("a sweep counted as settled while its write to set %0d was still at the SRAM pins",
                                         last_write_set));
                    end
                end
                in_sweep     = 1'b0;
                sweep_writes = 0;
            end
            if (sweep_reading === 1'b1)
                in_sweep = 1'b1;
            if (in_sweep && hold_read === 1'b1 && bist_select !== 1'b1 && (pin_ce & pin_we) != 4'd0) begin
                sweep_writes++;
                last_write_cycle = cycle;
                last_write_set   = pin_address[7:0];
            end
        end
    end

    // COUNTS
    final begin
        $display("RULES SEEN sram_select slice %0d: selected=%0d empty=%0d quiet=%0d failures=%0d",
                 slice_id, selected_cycles, empty_cycles, quiet_cycles, select_failures);
        $display("RULES SEEN bist_words slice %0d: runs=%0d words=%0d failures=%0d",
                 slice_id, bist_runs, bist_words, bist_failures);
        $display("RULES SEEN bist_busy slice %0d: engine=%0d init=%0d failures=%0d",
                 slice_id, engine_cycles, init_cycles, busy_failures);
        $display("RULES SEEN sweep_settle slice %0d: sweeps=%0d written=%0d min_gap=%0d failures=%0d",
                 slice_id, sweeps, sweeps_written, min_gap, sweep_failures);
    end

endmodule

bind lltlb_slice check_rules_slice u_check_rules (
    .clk           (clk),
    .reset_n       (reset_n),
    .slice_id      (slice_id),
    .idle          (idle),
    .req_valid     (req_valid),
    .init_active   (init_active),
    .bist_select   (bist_select),
    .stage_op      (u_pipe.issue_op),
    .hold_read     (u_inv.hold_read),
    .sweep_reading (u_inv.read_request),
    .pin_ce        ({g_way[3].u_way.pin_ce, g_way[2].u_way.pin_ce, g_way[1].u_way.pin_ce, g_way[0].u_way.pin_ce}),
    .pin_we        ({g_way[3].u_way.pin_we, g_way[2].u_way.pin_we, g_way[1].u_way.pin_we, g_way[0].u_way.pin_we}),
    .pin_address   ({g_way[3].u_way.pin_address, g_way[2].u_way.pin_address, g_way[1].u_way.pin_address,
                     g_way[0].u_way.pin_address})
);
