// Test clock mux built from kit cells so that synthesis keeps its structure.
module wte_clock_mux (
    input  clk_func,
    input  clk_test,
    input  test_mode,
    output clk
);

    wire func_select;

    // test_mode is static in every mode, so the select carries no glitch hazard
    INVx1_ASAP7_75t_R u_select (
        .A (test_mode),
        .Y (func_select)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_func),
        .A2 (func_select),
        .B1 (clk_test),
        .B2 (test_mode),
        .Y  (clk)
    );

endmodule
