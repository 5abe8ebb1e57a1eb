// Write lane of one channel, from the PRBS and pattern select to the PHY port.
module wte_write_lane #(
    parameter CHANNEL = 0
) (
    input              clk,
    input              rst_f,
    input              test_mode,
    input              stream_run,
    input              stream_start,
    input      [7:0]   set_source,           // channel DQ j in bit j, 1 selects the pattern
    input      [8:0]   set_prbs_seed,
    input      [255:0] pattern_word,         // this channel's pattern SRAM output
    output     [255:0] crc_message,          // W in CRC order, burst b at [128b+127:128b]
    output reg [255:0] phy_wdata,
    output reg         phy_wvalid
);

    wire [255:0] prbs_word;
    wire [255:0] select_word;
    wire         port_clk;

    reg  [255:0] write_word;                 // W
    reg          bits_valid;
    reg          select_valid;
    reg          write_valid;

    // PRBS GENERATORS AND SOURCE SELECT
    genvar j;
    genvar u;
    genvar b;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_dq
            wte_prbs #(
                .DQ (8 * CHANNEL + j)
            ) u_prbs (
                .clk           (clk),
                .stream_run    (stream_run),
                .stream_start  (stream_start),
                .set_prbs_seed (set_prbs_seed),
                .prbs_bits     (prbs_word[32 * j +: 32])
            );

            assign select_word[32 * j +: 32] = set_source[j] ? pattern_word[32 * j +: 32] : prbs_word[32 * j +: 32];
        end
    endgenerate

    always @(posedge clk) begin
        write_word <= select_word;
    end

    // CRC MESSAGE ORDER
    // m[8u + j] of burst b is DQ j at UI 16b + u
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_burst
            for (u = 0; u < 16; u = u + 1) begin : g_ui
                for (j = 0; j < 8; j = j + 1) begin : g_dq
                    assign crc_message[128 * b + 8 * u + j] = write_word[32 * j + 16 * b + u];
                end
            end
        end
    endgenerate

    // VALID PIPELINE
    always @(posedge clk) begin
        if (rst_f) begin
            bits_valid <= 1'b0;
            select_valid <= 1'b0;
            write_valid <= 1'b0;
            phy_wvalid <= 1'b0;
        end else begin
            bits_valid <= stream_run;
            select_valid <= bits_valid;
            write_valid <= select_valid;
            phy_wvalid <= write_valid;
        end
    end

    // PHY PORT REGISTERS
    // The gate keeps phy_wdata on its last stream value between streams. It also closes on rst_f,
    // so that the word does not move in the cycle in which a reset drops phy_wvalid.
    wte_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write_valid & !rst_f),
        .test_mode (test_mode),
        .gated_clk (port_clk)
    );

    always @(posedge port_clk) begin
        phy_wdata <= write_word;
    end

endmodule
