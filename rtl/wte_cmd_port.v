// Command port registers on ck_h, loaded from ck_f holding registers.
module wte_cmd_port (
    input        ck_f,
    input        rst_f,
    input        h_edge_next,
    input        port_enable_h,

    // REQUEST SIDE (CK_F)
    input        cmd_request,        // only while cmd_ready
    input  [1:0] cmd_request_op,     // 1 start, 2 stop, sent on all four channels
    output       cmd_ready,

    // PORT SIDE (CK_H)
    input        ck_h,
    input        rst_h,
    output [3:0] cmd_valid,
    output [7:0] cmd_op
);

    // CK_F HOLDING REGISTERS
    reg       h_edge_last;       // the cycle after a ck_h edge
    reg [3:0] hold_pending;
    reg [7:0] hold_op;

    // CK_H PORT REGISTERS
    reg [3:0] port_valid;
    reg [7:0] port_op;

    // The holding registers never change on a ck_h edge, so the capture does not depend on
    // hold fixing or, in zero-delay simulation, on event order.
    assign cmd_ready = (~hold_pending[0] | h_edge_last) & ~h_edge_next;

    always @(posedge ck_f) begin
        if (rst_f) begin
            h_edge_last <= 1'b0;
        end else begin
            h_edge_last <= h_edge_next;
        end
    end

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel

            always @(posedge ck_f) begin
                if (rst_f) begin
                    hold_pending[c] <= 1'b0;
                end else if (cmd_request) begin
                    hold_pending[c] <= 1'b1;
                end else if (h_edge_last) begin
                    hold_pending[c] <= 1'b0;
                end
            end

            always @(posedge ck_f) begin
                if (cmd_request) begin
                    hold_op[2*c+1:2*c] <= cmd_request_op;
                end
            end

            // Capture on ck_h
            // rst_f masks the capture as well, because when rst_n falls on the edge of ck_f and
            // ck_h, the flops after both reset synchronizers can resolve a cycle late, and a
            // request held from before the fall would then start on the second ck_h edge.
            always @(posedge ck_h) begin
                if (rst_h) begin
                    port_valid[c] <= 1'b0;
                end else begin
                    port_valid[c] <= hold_pending[c] & ~rst_f;
                end
            end

            always @(posedge ck_h) begin
                if (rst_h) begin
                    port_op[2*c+1:2*c] <= 2'd0;
                end else if (hold_pending[c]) begin
                    port_op[2*c+1:2*c] <= hold_op[2*c+1:2*c];
                end
            end

        end
    endgenerate

    // PORT GATE RULE
    // The false path from port_enable_h to cmd_valid in the SDC rests on this rule: the gate changes only
    // while every valid register behind it holds 0. The register below serves the assertion alone.
    // The checks are counted and reported when the simulation ends, and a run in which the gate
    // never changed fails, because the rule was then never checked. Verilator reports a failed
    // assertion that has a pass action only through its else branch, so both are written.
    reg     gate_last;
    integer gate_opened = 0;
    integer gate_closed = 0;

    always @(posedge ck_f) begin
        gate_last <= port_enable_h;
        if (port_enable_h != gate_last)
            assert (port_valid == 4'd0) begin
                if (port_enable_h)
                    gate_opened = gate_opened + 1;
                else
                    gate_closed = gate_closed + 1;
            end
            else
                $error("%m port gate changed while a valid register was high");
    end

    final
        assert (gate_opened + gate_closed != 0)
            $display("ASSERTION %m port gate rule held: %0d checks, %0d at an opening, %0d at a closing",
                     gate_opened + gate_closed, gate_opened, gate_closed);
        else
            $error("ASSERTION %m port gate rule never checked");

    // PORTS
    assign cmd_valid = port_valid & {4{port_enable_h}};
    assign cmd_op = port_op;

endmodule
