// PRBS-15 generator of one DQ, 32 bits per ck_f cycle.
module wte_prbs #(
    parameter DQ = 0                       // device DQ number, part of the seed
) (
    input             clk,
    input             stream_run,
    input             stream_start,
    input      [8:0]  set_prbs_seed,
    output reg [31:0] prbs_bits            // UI u in bit u, one cycle after the state
);

    // Mask of the state bits whose sum is sequence bit b[n + position], where state bit j holds b[n + j]
    function [14:0] sequence_mask;
        input integer position;
        integer step;
        reg [224:0] window;
        reg [14:0] feedback;
        begin
            for (step = 0; step < 15; step = step + 1)
                window[15 * step +: 15] = 15'b1 << step;
            for (step = 0; step < position; step = step + 1) begin
                feedback = window[14:0] ^ window[29:15];
                window = {feedback, window[224:15]};
            end
            sequence_mask = window[14:0];
        end
    endfunction

    localparam [4:0] DQ_NUMBER = DQ[4:0];

    wire [14:0] seed = {set_prbs_seed, DQ_NUMBER, 1'b1};
    wire [14:0] seed_in_order;
    wire [14:0] state_next;
    wire [31:0] bits_next;

    reg  [14:0] state;                     // b[32k + j] in bit j

    // SEQUENCE LOGIC
    genvar i;
    generate
        for (i = 0; i < 15; i = i + 1) begin : g_state
            localparam [14:0] MASK = sequence_mask(32 + i);

            // The seed goes out most significant bit first
            assign seed_in_order[i] = seed[14 - i];
            assign state_next[i] = ^(state & MASK);
        end

        for (i = 0; i < 32; i = i + 1) begin : g_bit
            localparam [14:0] MASK = sequence_mask(i);

            assign bits_next[i] = ^(state & MASK);
        end
    endgenerate

    // REGISTERS
    always @(posedge clk) begin
        if (stream_start)
            state <= seed_in_order;
        else if (stream_run)
            state <= state_next;
        prbs_bits <= bits_next;
    end

endmodule
