// First step of a formal run, read with read_verilog -formal because read_slang has no $initstate.
module initial_step (
    output active
);

    assign active = $initstate;

endmodule
