module reset_copy (
    input  wire       clk,
    input  wire [2:0] rst_in,
    output wire [2:0] rst
);

    // one register per copy beside the unit it resets, so that no reset net
    // spans the device; the unit enters and leaves reset a cycle after the
    // domain's synchronizer
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            // the keep goes on the flop as well as on its wire, because every
            // instance has the same inputs and synthesis would merge the copies
            // of all units of a domain into one flop per copy
            (* keep *) reg rst_q;

            // Configuration loads the flop set, and the synchronizer holds rst_in
            // through the power-up reset, so the power-up reset does not set it.
            // This keeps the copies across the device off the power-up release path.
            initial rst_q = 1'b1;

            (* keep *) always @(posedge clk) rst_q <= rst_in[c];
            assign rst[c] = rst_q;
        end
    endgenerate

endmodule
