module reset_copy (
    input  wire       clk,
    input  wire [2:0] por,
    input  wire [2:0] rst_in,
    output wire [2:0] rst
);

    // one register per copy beside the unit it resets, so that no reset net
    // spans the device; the unit leaves reset a cycle after the domain's
    // synchronizer
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            // the keep goes on the flop as well as on its wire, because every
            // instance has the same inputs and synthesis would merge the copies
            // of all units of a domain into one flop per copy
            (* keep *) reg rst_q;

            // The domain's power-up reset sets the flop at once, so a unit whose
            // clock stopped during the power-up reset is in reset from its first
            // edge. The set is released just after an edge of this clock, which
            // leaves a whole cycle of recovery before the next one.
            initial rst_q = 1'b1;

            (* keep *) always @(posedge clk or posedge por[c])
                if (por[c]) rst_q <= 1'b1;
                else rst_q <= rst_in[c];

            assign rst[c] = rst_q;
        end
    endgenerate

endmodule
