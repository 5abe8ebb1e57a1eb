// Simulation model of the kit macro fakeregfile_64x64, one write and one read port.
module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input      [5:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [5:0]  waddr_in,
    input             wen_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wclk
);

    reg [63:0] mem [0:63];

    integer bit_index;

    always @(posedge wclk) begin
        if (wen_in) begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                if (wmask_in[bit_index]) begin
                    mem[waddr_in][bit_index] <= wdata_in[bit_index];
                end
            end
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
