// AHB-Lite slave and the fabric half of the register crossing.
module lltlb_ctrl_fabric #(
    parameter MMT_ENTRIES = 21
) (
    input  wire        clk,
    input  wire        rst_n,            // asserted asynchronously
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire        ahb_htrans_active, // ahb_htrans[1], NONSEQ or SEQ
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [4:0]  ahb_hwdata_fields, // ahb_hwdata[6:4] and [1:0]
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output reg  [31:0] ahb_hrdata,
    input  wire        core_rst_n,       // core domain
    output reg         request,
    output reg         held_write,       // valid while request is high
    output reg  [2:0]  held_index,
    output reg  [4:0]  held_wdata,
    input  wire        acknowledge,      // core domain
    input  wire [31:0] core_rdata        // core domain, valid while acknowledge is high
);

    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] LAUNCH      = 3'd1;
    localparam [2:0] WAIT        = 3'd2;
    localparam [2:0] ERROR_FIRST = 3'd3;
    localparam [2:0] ERROR_LAST  = 3'd4;

    localparam [31:0] ID_VALUE     = 32'h4C4C_5442;
    localparam [7:0]  CONFIG_WAYS  = 8'd4;
    localparam [7:0]  CONFIG_SLICE = 8'd8;
    localparam [7:0]  CONFIG_MMT   = MMT_ENTRIES;

    reg        rst_q;                    // rst_n sampled, the reset of every term below
    reg  [2:0] state;
    reg  [2:0] next_state;
    reg        ready_q;                  // HREADYOUT, not reset
    reg        resp_q;                   // HRESP, not reset
    reg        pending_write;
    reg  [2:0] pending_index;
    wire       acknowledge_sync;
    wire       core_up;
    wire       bus_ready;
    wire       selected;
    wire       transfer;
    wire       data_phase;
    wire       error_first;
    wire       error_last;
    wire       size_ok;
    wire       address_listed;
    wire       fabric_register;
    wire [31:0] fabric_value;

    // CROSSING SYNCHRONIZERS
    // Neither is reset, so that both show the true core level from the
    // first cycle after a fabric reset.
    lltlb_sync2 u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    lltlb_sync2 u_core_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (core_rst_n),
        .sync_out (core_up)
    );

    // RESET SAMPLE
    // rst_n falls at any time, so flops that took it as data could disagree
    // at the edge where it falls. Every reset term of this module comes from
    // this one register instead, which changes only at a clock edge.
    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    // ADDRESS PHASE DECODE
    assign bus_ready       = ready_q;
    assign selected        = ahb_hsel & ahb_htrans_active & ahb_hready & bus_ready;
    assign transfer        = selected & rst_q;
    assign size_ok         = ahb_hsize == 3'b010;
    assign address_listed  = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[1:0] == 2'd0);
    assign fabric_register = ahb_haddr[4:3] == 2'd0;
    assign fabric_value    = ahb_haddr[2] ? {8'd0, CONFIG_WAYS, CONFIG_SLICE, CONFIG_MMT} : ID_VALUE;

    // SLAVE STATE
    always @(*) begin
        next_state = state;
        case (state)
            IDLE, ERROR_LAST: begin
                if (!transfer) begin
                    next_state = IDLE;
                end else if (!size_ok || !address_listed) begin
                    next_state = ERROR_FIRST;
                end else if (fabric_register) begin
                    next_state = IDLE;
                end else if (!core_up) begin
                    next_state = ERROR_FIRST;
                end else begin
                    next_state = LAUNCH;
                end
            end
            LAUNCH: begin
                if (!core_up) begin
                    next_state = ERROR_FIRST;
                end else if (!acknowledge_sync) begin
                    next_state = WAIT;
                end
            end
            WAIT: begin
                if (!core_up) begin
                    next_state = ERROR_FIRST;
                end else if (acknowledge_sync) begin
                    next_state = IDLE;
                end
            end
            ERROR_FIRST: begin
                next_state = ERROR_LAST;
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_q) begin
            state      <= IDLE;
            request    <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else begin
            state   <= next_state;
            request <= next_state == WAIT;
            if (state == WAIT && next_state == IDLE && !held_write) begin
                ahb_hrdata <= core_rdata;
            end else if (transfer && next_state == IDLE && !ahb_hwrite) begin
                ahb_hrdata <= fabric_value;
            end else if (state != WAIT) begin
                ahb_hrdata <= 32'd0;
            end
        end
    end

    // TRANSFER HOLD
    always @(posedge clk) begin
        if (transfer) begin
            pending_write <= ahb_hwrite;
            pending_index <= ahb_haddr[4:2];
        end
    end

    // The held bus changes only at a launch, with request and the
    // synchronized acknowledge both low, so the core never samples it moving.
    // It loads whole, in reset too, so a request always carries its own
    // transfer.
    always @(posedge clk) begin
        if (state == LAUNCH && core_up && !acknowledge_sync) begin
            held_write <= pending_write;
            held_index <= pending_index;
            held_wdata <= ahb_hwdata_fields;
        end
    end

    // RESPONSE REGISTERS
    // HREADYOUT and HRESP are not reset. An address phase taken during reset,
    // or a data phase that the reset cuts off, must still end in the two-cycle
    // ERROR response, because the master has seen it accepted.
    assign data_phase  = (state == LAUNCH) | (state == WAIT);
    assign error_first = rst_q ? next_state == ERROR_FIRST : selected | data_phase;
    assign error_last  = rst_q ? (next_state == ERROR_LAST) | (~ready_q & resp_q & (state == IDLE))
                               : (~ready_q & resp_q) | (state == ERROR_FIRST);

    always @(posedge clk) begin
        ready_q <= ~error_first & (!rst_q | (next_state == IDLE) | (next_state == ERROR_LAST));
        resp_q  <= error_first | error_last;
    end

    assign ahb_hreadyout = ready_q;
    assign ahb_hresp     = resp_q;

endmodule
