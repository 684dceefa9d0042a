// AHB-Lite registers, their clock crossing and BIST control.
module lltlb_ctrl #(
    parameter MMT_ENTRIES = 21
) (
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        core_clk,          // group_clk[0]
    input  wire        core_rst_n,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    // No register field lies in write data bits 31:7 or 3:2, and only
    // htrans[1] tells a transfer from IDLE or BUSY.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,
    input  wire [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire        inv_all_valid,
    input  wire        inv_all_ready,
    input  wire        inv_all_done,
    output wire        hold_ports,
    input  wire        top_idle,
    input  wire [7:0]  slice_idle,
    input  wire [7:0]  slice_init_busy,
    input  wire [7:0]  slice_parity_error,
    input  wire [7:0]  slice_fill_dropped,
    output wire [7:0]  slice_inject_valid,
    output wire [1:0]  slice_inject_kind,
    output wire        slice_bist_run,
    input  wire [7:0]  slice_bist_done,
    input  wire [31:0] slice_bist_fail,
    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail
);

    wire        request;
    wire        held_write;
    wire [2:0]  held_index;
    wire [4:0]  held_wdata;
    wire        acknowledge;
    wire [31:0] read_data;
    wire        access;
    wire        access_write;
    wire [2:0]  access_index;
    wire [4:0]  access_wdata;
    wire [31:0] read_value;
    wire        inv_valid_reg;
    wire [7:0]  inject_valid_reg;
    wire        bist_request;
    wire        bist_busy;
    wire        init_busy;
    wire        done_level;
    wire        fail_level;
    wire [31:0] bist_result;

    // FABRIC DOMAIN
    lltlb_ctrl_fabric #(
        .MMT_ENTRIES (MMT_ENTRIES)
    ) u_fabric (
        .clk               (fabric_clk),
        .rst_n             (fabric_rst_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans_active (ahb_htrans[1]),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata_fields ({ahb_hwdata[6:4], ahb_hwdata[1:0]}),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .core_rst_n        (core_rst_n),
        .request           (request),
        .held_write        (held_write),
        .held_index        (held_index),
        .held_wdata        (held_wdata),
        .acknowledge       (acknowledge),
        .core_rdata        (read_data)
    );

    // CORE DOMAIN
    lltlb_ctrl_receive u_receive (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .request      (request),
        .held_write   (held_write),
        .held_index   (held_index),
        .held_wdata   (held_wdata),
        .acknowledge  (acknowledge),
        .read_data    (read_data),
        .access       (access),
        .access_write (access_write),
        .access_index (access_index),
        .access_wdata (access_wdata),
        .read_value   (read_value)
    );

    lltlb_ctrl_regs u_regs (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .access             (access),
        .access_write       (access_write),
        .access_index       (access_index),
        .access_wdata       (access_wdata),
        .read_value         (read_value),
        .inv_all_valid      (inv_valid_reg),
        .inv_all_ready      (inv_all_ready),
        .inv_all_done       (inv_all_done),
        .slice_parity_error (slice_parity_error),
        .slice_fill_dropped (slice_fill_dropped),
        .slice_inject_valid (inject_valid_reg),
        .slice_inject_kind  (slice_inject_kind),
        .bist_request       (bist_request),
        .hold               (hold_ports),
        .bist_busy          (bist_busy),
        .bist_done          (done_level),
        .bist_fail          (fail_level),
        .init_busy          (init_busy),
        .bist_result        (bist_result)
    );

    lltlb_ctrl_bist u_bist (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .bist_start      (bist_start),
        .start_request   (bist_request),
        .inv_all_pending (inv_valid_reg),
        .top_idle        (top_idle),
        .slice_idle      (slice_idle),
        .slice_init_busy (slice_init_busy),
        .slice_bist_done (slice_bist_done),
        .slice_bist_fail (slice_bist_fail),
        .hold_ports      (hold_ports),
        .slice_bist_run  (slice_bist_run),
        .busy            (bist_busy),
        .init_busy       (init_busy),
        .done_level      (done_level),
        .fail_level      (fail_level),
        .result          (bist_result)
    );

    // RESET GATING
    // Valid outputs fall with the asynchronous assertion of the core reset.
    assign inv_all_valid      = inv_valid_reg & core_rst_n;
    assign slice_inject_valid = inject_valid_reg & {8{core_rst_n}};
    assign bist_done          = done_level & core_rst_n;
    assign bist_fail          = fail_level & core_rst_n;

endmodule
