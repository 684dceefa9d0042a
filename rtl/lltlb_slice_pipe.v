// Slot arbiter, pipeline registers and compare-stage decisions of a slice.
module lltlb_slice_pipe (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         init_active,
    input  wire [7:0]   init_set,
    input  wire         bist_active,

    input  wire         head_valid,
    input  wire [80:0]  head_data,
    input  wire         arrival_valid,
    input  wire [80:0]  arrival_data,
    output wire         issue,
    output wire         commit,
    output wire         rewind,

    output wire [3:0]   way_ce,
    output wire [3:0]   way_we,
    output wire [7:0]   way_address,
    output wire [511:0] way_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] way_read_data,   // spare zero bits of each word are not read
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [67:0]  lookup_key,
    output wire [12:0]  lookup_waiter,
    output wire         lookup_miss,
    input  wire         mmt_hazard,
    input  wire         mmt_join_ready,
    input  wire         mmt_match,
    input  wire         mmt_room,
    input  wire         mmt_free,

    input  wire         fill_read_request,
    input  wire [7:0]   fill_set,
    output wire         fill_read_issued,
    output wire         fill_write_issued,
    input  wire [24:0]  fill_tag,
    input  wire [15:0]  fill_asid,
    input  wire [15:0]  fill_vmid,
    input  wire         fill_global,
    input  wire [127:0] fill_word,
    input  wire         fill_answering,
    input  wire [66:0]  answer_data,
    output wire         answer_fire,

    input  wire         inv_busy,
    input  wire         inv_read_request,
    input  wire [7:0]   inv_read_set,
    output wire         inv_read_issued,
    input  wire [1:0]   inv_kind,
    input  wire [67:11] inv_key,
    output wire         lookups_drained,
    output wire         sweep_in_flight,

    input  wire [3:0]   response_count,
    output wire         response_capture,
    output wire         response_write,
    output wire [66:0]  response_data,

    output wire [2:0]   parity_count,
    output wire         empty
);

    localparam OP_NONE        = 3'd0;
    localparam OP_LOOKUP      = 3'd1;
    localparam OP_FILL_READ   = 3'd2;
    localparam OP_FILL_WRITE  = 3'd3;
    localparam OP_INV_READ    = 3'd4;
    localparam OP_INV_WRITE   = 3'd5;
    localparam OP_CLEAR       = 3'd6;
    localparam OP_INIT        = 3'd7;

    // The queue keeps room for every lookup in flight plus one fill answer.
    localparam QUEUE_LIMIT = 3'd6;

    // PIPELINE REGISTERS
    reg [2:0]  issue_op;       // edge 2, beside the SRAM pin registers
    reg [7:0]  issue_set;
    reg [80:0] issue_request;
    reg [2:0]  read_op;        // edge 3, SRAM read
    reg [7:0]  read_set;
    reg [80:0] read_request;
    reg [2:0]  compare_op;     // edge 4, way data registers
    reg [7:0]  compare_set;
    reg [80:0] compare_request;   // key fields hold the fill or invalidation key for those reads
    reg [2:0]  compare_need;      // {execute, write, read} permission of a lookup
    reg        replay;
    reg        replay_wait;

    reg        clear_pending;
    reg [7:0]  clear_set;
    reg [3:0]  clear_mask;

    wire [2:0] plru_state;
    reg  [2:0] plru_next;
    reg        plru_write;
    reg  [7:0] plru_write_set;

    // COMPARE STAGE KEY
    wire        compare_lookup;
    wire        compare_fill;
    wire        compare_inv;
    wire        compare_read;
    wire [24:0] key_tag;
    wire [15:0] key_asid;
    wire [15:0] key_vmid;

    assign compare_lookup = (compare_op == OP_LOOKUP) & ~replay;
    assign compare_fill   = compare_op == OP_FILL_READ;
    assign compare_inv    = compare_op == OP_INV_READ;
    assign compare_read   = compare_lookup | compare_fill | compare_inv;

    assign key_tag  = compare_request[48:24];
    assign key_asid = compare_request[64:49];
    assign key_vmid = compare_request[80:65];

    // WAY COMPARE
    wire [3:0] parity_error;
    wire [3:0] usable;
    wire [3:0] hit;
    wire [3:0] conflict;
    wire [3:0] covered;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            lltlb_slice_compare u_compare (
                .tag_word     (way_read_data[128*w +: 60]),
                .entry_word   (way_read_data[128*w+64 +: 55]),
                .key_tag      (key_tag),
                .key_asid     (key_asid),
                .key_vmid     (key_vmid),
                .fill_global  (fill_global),
                .inv_kind     (inv_kind),
                .parity_error (parity_error[w]),
                .usable       (usable[w]),
                .hit          (hit[w]),
                .conflict     (conflict[w]),
                .covered      (covered[w])
            );
        end
    endgenerate

    // HIT SELECT
    // Each way's permission is checked beside its tag compare, so the select after the
    // compare is one level of AND-OR. Only a permitted hit passes its entry word.
    wire        hit_any;
    wire [1:0]  hit_way;
    wire [3:0]  hit_first;
    wire [3:0]  allowed;
    wire [3:0]  granted;
    wire [53:0] hit_entry;
    wire [1:0]  hit_status;
    wire [63:0] hit_response;

    assign hit_any   = |hit;
    assign hit_way   = hit[0] ? 2'd0 : (hit[1] ? 2'd1 : (hit[2] ? 2'd2 : 2'd3));
    assign hit_first = {hit[3] & ~|hit[2:0], hit[2] & ~|hit[1:0], hit[1] & ~hit[0], hit[0]};

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_allow
            assign allowed[w] = |(way_read_data[128*w+104 +: 3] & compare_need);
        end
    endgenerate

    assign granted = hit_first & allowed;

    assign hit_entry = ({54{granted[0]}} & way_read_data[117:64]) |
                       ({54{granted[1]}} & way_read_data[245:192]) |
                       ({54{granted[2]}} & way_read_data[373:320]) |
                       ({54{granted[3]}} & way_read_data[501:448]);

    assign hit_status   = {2{~|granted}};
    assign hit_response = {hit_entry, hit_status, compare_request[12:5]};

    // MISS DECISION
    wire replay_now;
    wire replay_later;

    assign lookup_key    = compare_request[80:13];
    assign lookup_waiter = {compare_request[2:0], compare_request[12:5], compare_request[4:3]};
    assign lookup_miss   = compare_lookup & ~hit_any;

    assign replay_now   = lookup_miss & mmt_hazard;
    assign replay_later = lookup_miss & ~mmt_hazard & ~mmt_join_ready & (mmt_match | ~mmt_room);
    assign rewind       = replay_now | replay_later;
    assign commit       = compare_lookup & ~rewind;

    always @(posedge clk) begin
        if (!rst_n) begin
            replay      <= 1'b0;
            replay_wait <= 1'b0;
        end else begin
            replay <= rewind;
            if (replay_later & ~mmt_free) begin
                replay_wait <= 1'b1;
            end else if (mmt_free) begin
                replay_wait <= 1'b0;
            end
        end
    end

    // FILL WAY CHOICE
    wire [3:0] invalid;
    reg  [3:0] victim;
    wire [3:0] chosen;
    wire [1:0] chosen_way;
    wire [3:0] fill_mask;
    wire [3:0] inv_mask;

    assign invalid = ~usable;

    always @(*) begin
        if (plru_state[0]) begin
            victim = plru_state[2] ? 4'b1000 : 4'b0100;
        end else begin
            victim = plru_state[1] ? 4'b0010 : 4'b0001;
        end
    end

    assign chosen = (|conflict) ? (conflict & ~(conflict - 4'd1)) :
                    ((|invalid) ? (invalid & ~(invalid - 4'd1)) : victim);
    assign chosen_way = chosen[0] ? 2'd0 : (chosen[1] ? 2'd1 : (chosen[2] ? 2'd2 : 2'd3));

    assign fill_mask = chosen | conflict | parity_error;
    assign inv_mask  = covered | parity_error;

    // PLRU
    // A touch points the root and the touched pair's bit away from the touched way.
    wire [1:0] touch_way;
    wire [2:0] touched;

    assign touch_way = compare_fill ? chosen_way : hit_way;
    assign touched   = touch_way[1] ? {~touch_way[0], plru_state[1], 1'b0} :
                                      {plru_state[2], ~touch_way[0], 1'b1};

    lltlb_slice_plru u_plru (
        .clk         (clk),
        .read_set    (read_set),
        .read_state  (plru_state),
        .write       (plru_write),
        .write_set   (plru_write_set),
        .write_state (plru_next)
    );

    always @(*) begin
        if (init_active) begin
            plru_write     = 1'b1;
            plru_write_set = init_set;
            plru_next      = 3'd0;
        end else begin
            plru_write     = (compare_lookup & hit_any) | compare_fill;
            plru_write_set = compare_set;
            plru_next      = touched;
        end
    end

    // PARITY
    // A set already waiting for its clear is not counted again by the lookups that read it
    // before the clear is written. The ways found are registered before they are counted,
    // which keeps the parity tree and the adders out of one cycle.
    wire       clear_busy;
    wire [3:0] counted_error;
    wire [3:0] new_error;
    reg  [3:0] found_error;

    assign clear_busy    = clear_pending | (issue_op == OP_CLEAR) | (read_op == OP_CLEAR) |
                           (compare_op == OP_CLEAR);
    assign counted_error = parity_error & {4{compare_read}} &
                           ~(((clear_busy & (clear_set == compare_set)) ? clear_mask : 4'd0));
    assign new_error     = counted_error & {4{compare_lookup}};

    always @(posedge clk) begin
        if (!rst_n) begin
            found_error <= 4'd0;
        end else begin
            found_error <= counted_error;
        end
    end

    assign parity_count = {2'd0, found_error[0]} + {2'd0, found_error[1]} +
                          {2'd0, found_error[2]} + {2'd0, found_error[3]};

    // SLOT ARBITER
    // A read for a fill or an invalidation takes the slot three cycles later for its write,
    // so the write always wins the slot over everything but the tag initialization.
    wire        functional;
    wire [3:0]  lookups_in_flight;
    wire        queue_room;
    wire        lookup_slot;
    wire        select_init;
    wire        select_fill_write;
    wire        select_inv_write;
    wire        select_clear;
    wire        select_inv_read;
    wire        select_fill_read;
    wire        select_head;
    wire        bypass_ready;
    wire        select_bypass;
    wire        select_lookup;
    wire [3:0]  write_mask;
    reg  [2:0]  slot_op;
    reg  [7:0]  slot_set;
    wire [2:0]  next_op;
    wire [7:0]  next_set;

    assign functional        = ~init_active & ~bist_active;
    assign lookups_in_flight = {3'd0, issue_op == OP_LOOKUP} + {3'd0, read_op == OP_LOOKUP} +
                               {3'd0, compare_op == OP_LOOKUP};
    assign queue_room        = (response_count + lookups_in_flight) <= {1'b0, QUEUE_LIMIT};

    // During fill answers every other slot is left free for them.
    assign lookup_slot = functional & ~compare_fill & ~compare_inv & ~clear_pending & ~inv_read_request &
                         ~fill_read_request & ~inv_busy & ~replay_wait & queue_room &
                         ~(fill_answering & (issue_op == OP_LOOKUP));

    assign select_init       = init_active;
    assign select_fill_write = functional & compare_fill;
    assign select_inv_write  = functional & compare_inv;
    assign select_clear      = functional & ~compare_fill & ~compare_inv & clear_pending;
    assign select_inv_read   = functional & ~compare_fill & ~compare_inv & ~clear_pending & inv_read_request;
    assign select_fill_read  = functional & ~compare_fill & ~compare_inv & ~clear_pending & ~inv_read_request &
                               fill_read_request;
    assign select_head       = lookup_slot & head_valid;

    // PIN BYPASS
    // With nothing waiting in the input buffer, a lookup at the pins goes to the SRAM pin
    // registers in its own cycle. Every select here comes from registers, so a request
    // pin passes at most one gate and one mux on its way.
    assign bypass_ready  = lookup_slot & ~head_valid;
    assign select_bypass = bypass_ready & arrival_valid;
    assign select_lookup = select_head | select_bypass;

    always @(*) begin
        if (select_init) begin
            slot_op  = OP_INIT;
            slot_set = init_set;
        end else if (select_fill_write) begin
            slot_op  = OP_FILL_WRITE;
            slot_set = compare_set;
        end else if (select_inv_write) begin
            slot_op  = OP_INV_WRITE;
            slot_set = compare_set;
        end else if (select_clear) begin
            slot_op  = OP_CLEAR;
            slot_set = clear_set;
        end else if (select_inv_read) begin
            slot_op  = OP_INV_READ;
            slot_set = inv_read_set;
        end else if (select_fill_read) begin
            slot_op  = OP_FILL_READ;
            slot_set = fill_set;
        end else if (select_head) begin
            slot_op  = OP_LOOKUP;
            slot_set = head_data[23:16];
        end else begin
            slot_op  = OP_NONE;
            slot_set = issue_set;
        end
    end

    assign next_op  = select_bypass ? OP_LOOKUP : slot_op;
    assign next_set = bypass_ready ? arrival_data[23:16] : slot_set;

    assign issue             = select_lookup;
    assign fill_read_issued  = select_fill_read;
    assign fill_write_issued = select_fill_write;
    assign inv_read_issued   = select_inv_read;

    // SRAM PIN VALUES
    wire slot_read;

    assign write_mask = select_fill_write ? fill_mask : (select_inv_write ? inv_mask : clear_mask);
    assign slot_read  = select_inv_read | select_fill_read | select_head;

    assign way_address = next_set;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_pin
            assign way_we[w] = select_init |
                               ((select_fill_write | select_inv_write | select_clear) & write_mask[w]);
            assign way_ce[w] = slot_read | way_we[w] | select_bypass;
            assign way_write_data[128*w +: 128] = {128{select_fill_write & chosen[w]}} & fill_word;
        end
    endgenerate

    // STAGE ADVANCE
    // After a replay the younger lookups in flight are dropped; they are issued again from
    // the input buffer in order.
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_op   <= OP_NONE;
            read_op    <= OP_NONE;
            compare_op <= OP_NONE;
        end else begin
            issue_op   <= next_op;
            read_op    <= (replay & (issue_op == OP_LOOKUP)) ? OP_NONE : issue_op;
            compare_op <= (replay & (read_op == OP_LOOKUP)) ? OP_NONE : read_op;
        end
    end

    // The compare key and the permission of a lookup are prepared at edge 4, so the compare
    // stage starts from registers alongside the way data.
    wire read_fill;
    wire read_inv;

    assign read_fill = read_op == OP_FILL_READ;
    assign read_inv  = read_op == OP_INV_READ;

    always @(posedge clk) begin
        issue_set    <= next_set;
        read_set     <= issue_set;
        compare_set  <= read_set;
        read_request <= issue_request;
        if (select_head | bypass_ready) begin
            issue_request <= bypass_ready ? arrival_data : head_data;
        end
    end

    always @(posedge clk) begin
        if (read_fill) begin
            compare_request[80:24] <= {fill_vmid, fill_asid, fill_tag};
        end else if (read_inv) begin
            compare_request[80:24] <= inv_key[67:11];
        end else begin
            compare_request[80:24] <= read_request[80:24];
        end
        compare_request[23:0] <= read_request[23:0];
        compare_need          <= {read_request[4:3] == 2'd2, read_request[4:3] == 2'd1,
                                  (read_request[4:3] == 2'd0) | (read_request[4:3] == 2'd3)};
    end

    // PARITY CLEAR
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
        end else if (select_clear) begin
            clear_pending <= 1'b0;
        end else if ((|new_error) & ~clear_busy) begin
            clear_pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if ((|new_error) & ~clear_busy) begin
            clear_set  <= compare_set;
            clear_mask <= new_error;
        end
    end

    // RESPONSE
    assign answer_fire      = fill_answering & ~compare_lookup & queue_room;
    assign response_write   = (compare_lookup & hit_any) | answer_fire;
    assign response_capture = compare_lookup | answer_fire;
    assign response_data    = compare_lookup ? {hit_response, compare_request[2:0]} : answer_data;

    // STATUS
    assign lookups_drained = lookups_in_flight == 4'd0;
    assign sweep_in_flight = (issue_op == OP_INV_READ) | (issue_op == OP_INV_WRITE) |
                             (read_op == OP_INV_READ) | (read_op == OP_INV_WRITE) |
                             (compare_op == OP_INV_READ) | (compare_op == OP_INV_WRITE);
    assign empty           = (issue_op == OP_NONE) & (read_op == OP_NONE) & (compare_op == OP_NONE) &
                             (found_error == 4'd0);

endmodule
