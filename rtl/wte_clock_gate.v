// Clock gate on the kit's integrated gating cell.
module wte_clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gated_clk
);

    // Test mode holds the gate open so that scan shift reaches every register
    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (gated_clk)
    );

endmodule
