// Holds that a reset input, low in the first step, rises at most once, for formal runs after clk2fflogic.
module reset_rise_once (
    input  first_step,
    input  reset_n,
    output held
);

    reg risen = 1'b0;

    always @($global_clock) begin
        risen <= risen | reset_n;
    end

    assign held = first_step ? !reset_n : (!risen | reset_n);

endmodule
