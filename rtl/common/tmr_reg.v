module tmr_reg #(
    parameter W = 1,
    parameter [W-1:0] RESET = {W{1'b0}},
    // 1: rst acts at once, for state that another clock reads while this one
    // may be stopped; rst must then be released on clk
    parameter ASYNC_RESET = 0
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [3*W-1:0] d,
    output wire [3*W-1:0] q,
    output wire         mismatch
);

    (* keep *) reg [W-1:0] r0;
    (* keep *) reg [W-1:0] r1;
    (* keep *) reg [W-1:0] r2;

    // keep on the flops too, so that two instances that load the same value are
    // not merged into one set of copies
    generate
        if (ASYNC_RESET != 0) begin : async_reset
            (* keep *) always @(posedge clk or posedge rst[0])
                if (rst[0]) r0 <= RESET;
                else r0 <= d[0*W +: W];
            (* keep *) always @(posedge clk or posedge rst[1])
                if (rst[1]) r1 <= RESET;
                else r1 <= d[1*W +: W];
            (* keep *) always @(posedge clk or posedge rst[2])
                if (rst[2]) r2 <= RESET;
                else r2 <= d[2*W +: W];
        end else begin : sync_reset
            (* keep *) always @(posedge clk) r0 <= rst[0] ? RESET : d[0*W +: W];
            (* keep *) always @(posedge clk) r1 <= rst[1] ? RESET : d[1*W +: W];
            (* keep *) always @(posedge clk) r2 <= rst[2] ? RESET : d[2*W +: W];
        end
    endgenerate

    tmr_vote #(.W(W)) v0 (.a(r0), .b(r1), .c(r2), .y(q[0*W +: W]));
    tmr_vote #(.W(W)) v1 (.a(r0), .b(r1), .c(r2), .y(q[1*W +: W]));
    tmr_vote #(.W(W)) v2 (.a(r0), .b(r1), .c(r2), .y(q[2*W +: W]));

    // Copies are compared by their parities, which takes a third fewer LUTs than a
    // bitwise compare. Any single flip changes one parity, so every single upset is
    // still seen; copies that differ in an even number of bits are not.
    wire parity0 = ^r0;
    wire parity1 = ^r1;
    wire parity2 = ^r2;
    assign mismatch = (parity0 ^ parity1) | (parity1 ^ parity2);

`ifdef TMR_FAULT
    // fault injection hook for the testbench, never synthesized
    import "DPI-C" context function int tmr_fault_register(input int width);
    export "DPI-C" function tmr_fault_flip;

    function void tmr_fault_flip(input int copy, input int index);
        if (copy == 0) r0[index] = ~r0[index];
        else if (copy == 1) r1[index] = ~r1[index];
        else r2[index] = ~r2[index];
    endfunction

    int fault_id;
    initial fault_id = tmr_fault_register(W);
`endif

endmodule
