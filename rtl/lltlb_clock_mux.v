// Static clock select between the functional clock and a shift phase.
module lltlb_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // select changes only while the tester holds clk_core still
    INVx2_ASAP7_75t_R u_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (select_n),
        .B1 (clk_test),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
