module wte_map_tb;

  wte_tb u_bench ();

  // Our own check only: sign-off's bench must not look inside the design, so the binding lives in
  // this wrapper and not in wte_tb.
  bind wte_error_accumulator wte_map_check u_map_check (
    .clk                (clk),
    .rst_f              (rst_f),
    .map_request        (map_request),
    .map_refused        (map_refused),
    .core_request_write (core_request_write),
    .map_response       (map_response)
  );

endmodule
