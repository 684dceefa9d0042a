// One way of a slice: SRAM pin registers, BIST input select and way data register.
module lltlb_slice_way (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         func_ce,
    input  wire         func_we,
    input  wire [7:0]   func_address,
    input  wire [127:0] func_write_data,
    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_address,
    input  wire [127:0] bist_write_data,
    output reg  [127:0] read_data
);

    reg         ce_q;
    reg         we_q;
    reg [7:0]   address_q;
    reg [127:0] write_data_q;
    reg         read_q;

    wire         write_clk;
    wire         data_clk;
    wire         pin_ce;
    wire         pin_we;
    wire [7:0]   pin_address;
    wire [127:0] pin_write_data;
    wire [127:0] sram_data;

    // PIN REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= func_ce;
            we_q <= func_we;
        end
    end

    always @(posedge clk) begin
        address_q <= func_address;
    end

    lltlb_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (func_we),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data_q <= func_write_data;
    end

    // BIST INPUT SELECT
    assign pin_ce         = bist_select ? bist_ce : ce_q;
    assign pin_we         = bist_select ? bist_we : we_q;
    assign pin_address    = bist_select ? bist_address : address_q;
    assign pin_write_data = bist_select ? bist_write_data : write_data_q;

    lltlb_sram u_sram (
        .clk          (clk),
        .chip_enable  (pin_ce),
        .write_enable (pin_we),
        .address      (pin_address),
        .write_data   (pin_write_data),
        .read_data    (sram_data)
    );

    // WAY DATA REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
        end else begin
            read_q <= pin_ce & ~pin_we;
        end
    end

    lltlb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        read_data <= sram_data;
    end

endmodule
