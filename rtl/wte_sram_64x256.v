// Single-port 64x256 SRAM, one pattern-buffer bank.
module wte_sram_64x256 (
    input          clk,
    input          enable,
    input          write,
    input  [5:0]   address,
    input  [255:0] write_data,
    output [255:0] read_data
);

    fakeram7_64x256 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
