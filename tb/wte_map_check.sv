module wte_map_check (
  input logic clk,
  input logic rst_f,
  input logic map_request,
  input logic map_refused,
  input logic core_request_write,
  input logic map_response
);

  longint      cycle;                          // ck_f rising edges seen
  longint      requests;
  longint      checks;
  longint      reads;
  longint      writes;
  longint      refusals;
  bit          reset_seen;
  bit          outstanding;
  longint      request_cycle;

  initial begin
    cycle = 0;
    requests = 0;
    checks = 0;
    reads = 0;
    writes = 0;
    refusals = 0;
    reset_seen = 0;
    outstanding = 0;
    request_cycle = 0;
  end

  // ONE ACCESS AT A TIME
  // An access stays outstanding through the cycle of its response, because the pair word
  // register still drives map_response_data in that cycle.
  always @(posedge clk) begin
    cycle++;
    if (rst_f) begin
      reset_seen = 1;
      outstanding = 0;
    end else if (reset_seen) begin
      if (map_request) begin
        requests++;
        assert (!outstanding) begin
          checks++;
          if (map_refused)
            refusals++;
          else if (core_request_write)
            writes++;
          else
            reads++;
        end
        else
          $error("%m eye-map request in ck_f cycle %0d while the access taken in cycle %0d is outstanding",
                 cycle, request_cycle);
      end

      if (map_response)
        outstanding = 0;

      if (map_request) begin
        outstanding = 1;
        request_cycle = cycle;
      end
    end
  end

  // RUN SUMMARY
  // A run that makes no eye-map access passes with a line of its own, provided the checker saw
  // rst_f and was therefore bound and clocked. Every request seen must have been counted.
  final
    if (reset_seen && requests == 0)
      $display("ASSERTION %m eye-map access rule: no eye-map access in this run, %0d ck_f cycles watched", cycle);
    else if (checks == 0)
      $error("ASSERTION %m eye-map access rule never checked");
    else if (checks != requests)
      $error("ASSERTION %m eye-map access rule checked %0d of %0d requests", checks, requests);
    else
      $display("ASSERTION %m eye-map access rule held: %0d checks, %0d reads, %0d writes, %0d refused",
               checks, reads, writes, refusals);

endmodule
