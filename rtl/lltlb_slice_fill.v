// Fill buffer and fill handler: entry check, set read and write, waiter answers.
module lltlb_slice_fill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,

    input  wire         fill_valid,
    input  wire [100:0] fill_data,
    input  wire         inject_valid,
    input  wire [1:0]   inject_kind,    // {entry, tag}
    input  wire         admit,
    input  wire         allow_read,

    output wire [4:0]   check_index,
    input  wire         check_walking,
    input  wire [67:0]  check_key,
    output wire         accept,
    output wire         dropped,
    output wire         buffer_release,

    output reg  [4:0]   active_index,
    input  wire         active_noinstall,
    input  wire [3:0]   active_count,
    input  wire [103:0] active_waiters,

    output wire         read_request,
    output wire [7:0]   read_set,
    input  wire         read_issued,
    input  wire         write_issued,
    output wire [24:0]  key_tag,
    output wire [15:0]  key_asid,
    output wire [15:0]  key_vmid,
    output wire         key_global,
    output wire [127:0] write_word,

    output wire         answering,
    output wire [66:0]  answer_data,
    input  wire         answer_fire,

    output wire         free,
    output wire         between_slots,
    output reg          active,
    output wire         buffer_empty
);

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    wire [201:0] stored;
    wire [100:0] head;
    wire         head_valid;
    wire         head_good;
    wire         take;

    reg  [35:3]  vpn;
    reg  [15:0]  asid;
    reg  [15:0]  vmid;
    reg          global_page;
    reg  [13:0]  attributes;
    reg  [39:0]  ppn;
    reg          mapped;
    reg          need_write;
    reg          read_done;
    reg          written;
    reg  [1:0]   settle;
    reg          inject_tag;
    reg          inject_entry;
    reg          loaded;
    reg  [3:0]   answer_slot;
    reg  [3:0]   answer_count;
    reg  [103:0] answer_waiters;

    wire [2:0]   waiter_core;
    wire [7:0]   waiter_id;
    wire [1:0]   waiter_access;
    reg          permitted;
    wire [1:0]   status;
    wire [63:0]  response;
    wire [58:0]  tag_fields;
    wire [53:0]  entry_fields;

    // FILL BUFFER
    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_entry
            wire        entry_clk;
            reg [100:0] data;

            lltlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (fill_valid & (write_pointer[0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= fill_data;
            end

            assign stored[101*i +: 101] = data;
        end
    endgenerate

    assign head         = stored[101*read_pointer[0] +: 101];
    assign head_valid   = write_pointer != read_pointer;
    assign buffer_empty = ~head_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            if (fill_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    // ENTRY CHECK
    assign check_index = head[7:3];
    // An index beyond the table reads as not walking.
    assign head_good   = (head[2:0] == slice_id) & check_walking & (check_key[35:0] == head[100:65]);
    assign take        = head_valid & admit & ~active;
    assign accept      = take & head_good;
    assign dropped     = take & ~head_good;
    assign buffer_release     = take;

    // FILL CONTEXT
    always @(posedge clk) begin
        if (accept) begin
            active_index <= head[7:3];
            vpn          <= head[100:68];
            global_page       <= head[64];
            attributes   <= head[63:50];
            ppn          <= head[49:10];
            mapped       <= head[9:8] == 2'd0;
            asid         <= check_key[51:36];
            vmid         <= check_key[67:52];
        end
    end

    // The entry stays marked as filling for two cycles after the write is issued, because
    // lookups that read the set just before the write must still find it and replay.
    always @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            need_write  <= 1'b0;
            read_done   <= 1'b0;
            written     <= 1'b0;
            settle      <= 2'd0;
            loaded      <= 1'b0;
            answer_slot <= 4'd0;
        end else if (accept) begin
            active      <= 1'b1;
            need_write  <= head[9:8] == 2'd0;
            read_done   <= 1'b0;
            written     <= 1'b0;
            settle      <= 2'd0;
            loaded      <= 1'b0;
            answer_slot <= 4'd0;
        end else if (active) begin
            if (free) begin
                active <= 1'b0;
            end
            loaded <= 1'b1;
            if (need_write & ~read_done & active_noinstall) begin
                need_write <= 1'b0;
            end
            if (read_issued) begin
                read_done <= 1'b1;
            end
            if (write_issued) begin
                written <= 1'b1;
                settle  <= 2'd2;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            if (answer_fire) begin
                answer_slot <= answer_slot + 4'd1;
            end
        end
    end

    assign read_request  = active & need_write & ~read_done & ~active_noinstall & allow_read;
    assign between_slots = active & read_done & ~written;
    assign answering     = active & loaded & (answer_slot != answer_count);
    assign free          = active & loaded & ~answering & (~need_write | (written & (settle == 2'd0)));

    // WRITE WORD
    assign key_tag    = vpn[35:11];
    assign key_asid   = asid;
    assign key_vmid   = vmid;
    assign key_global = global_page;
    assign read_set   = vpn[10:3];

    assign tag_fields   = {vmid, asid, vpn[35:11], global_page, 1'b1};
    assign entry_fields = {attributes, ppn};
    assign write_word   = {9'd0, (^entry_fields) ^ inject_entry, entry_fields,
                           4'd0, (^tag_fields) ^ inject_tag, tag_fields};

    // ERROR INJECTION
    always @(posedge clk) begin
        if (!rst_n) begin
            inject_tag   <= 1'b0;
            inject_entry <= 1'b0;
        end else if (inject_valid) begin
            inject_tag   <= inject_kind[0] | (inject_tag & ~write_issued);
            inject_entry <= inject_kind[1] | (inject_entry & ~write_issued);
        end else if (write_issued) begin
            inject_tag   <= 1'b0;
            inject_entry <= 1'b0;
        end
    end

    // WAITER COPY
    // The entry's waiters are copied one cycle after the accept, when no lookup can join
    // any more, so that the answers are taken from local registers and not through the
    // table's entry select.
    always @(posedge clk) begin
        if (active & ~loaded) begin
            answer_count   <= active_count;
            answer_waiters <= active_waiters;
        end
    end

    // ANSWER
    wire [12:0] waiter;

    assign waiter        = answer_waiters[13*answer_slot[2:0] +: 13];
    assign waiter_core   = waiter[12:10];
    assign waiter_id     = waiter[9:2];
    assign waiter_access = waiter[1:0];

    always @(*) begin
        case (waiter_access)
            2'd1:    permitted = attributes[1];
            2'd2:    permitted = attributes[2];
            default: permitted = attributes[0];
        endcase
    end

    assign status      = ~mapped ? 2'd1 : (permitted ? 2'd0 : 2'd3);
    assign response    = (status == 2'd0) ? {attributes, ppn, 2'd0, waiter_id} : {54'd0, status, waiter_id};
    assign answer_data = {response, waiter_core};

endmodule
