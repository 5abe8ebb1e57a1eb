// Reset synchronizer with asynchronous assertion and synchronous release.
module wte_reset_sync (
    input  clk,
    input  reset_n,
    output reset
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_1 <= 1'b1;
            stage_2 <= 1'b1;
        end else begin
            stage_1 <= 1'b0;
            stage_2 <= stage_1;
        end
    end

    assign reset = stage_2;

endmodule
