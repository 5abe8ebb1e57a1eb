// CRC-8 (x^8 + x^2 + x + 1) of one 128-bit burst in two pipeline stages.
module wte_crc8 (
    input            clk,
    input  [127:0]   message,                // m[i] in bit i, m[0] enters first
    output reg [7:0] crc                     // CRC bit k in bit k
);

    // Message bits that reach CRC bit k, found by running the register from zero for each bit alone
    function [127:0] crc_column;
        input integer crc_bit;
        integer position;
        integer step;
        reg [7:0] remainder;
        begin
            for (position = 0; position < 128; position = position + 1) begin
                remainder = 8'h07;
                for (step = position; step < 127; step = step + 1)
                    remainder = {remainder[6:0], 1'b0} ^ (remainder[7] ? 8'h07 : 8'h00);
                crc_column[position] = ^(remainder & (8'd1 << crc_bit));
            end
        end
    endfunction

    wire [31:0] partial_next;                // group g, CRC bit k at 8g + k

    reg  [31:0] partial;

    // STAGE 1, FOUR GROUPS OF FOUR UI
    genvar k;
    genvar g;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_crc_bit
            localparam [127:0] COLUMN = crc_column(k);

            for (g = 0; g < 4; g = g + 1) begin : g_group
                assign partial_next[8 * g + k] = ^(message[32 * g +: 32] & COLUMN[32 * g +: 32]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        partial <= partial_next;
    end

    // STAGE 2
    always @(posedge clk) begin
        crc <= partial[7:0] ^ partial[15:8] ^ partial[23:16] ^ partial[31:24];
    end

endmodule
