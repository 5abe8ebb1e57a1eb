// Simulation model of the kit macro fakeram7_64x256, single port with synchronous read.
module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input      [5:0]   addr_in,
    input             we_in,
    input      [255:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [255:0] mem [0:63];

    // A write cycle returns the written word, as the kit's view shows no read data for it
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
