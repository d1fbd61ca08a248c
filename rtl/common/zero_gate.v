module zero_gate #(
    parameter W = 1
) (
    input  wire         zero,
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);

    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : bits
`ifdef ECP5_PRIMS
            // a mapped LUT4, because Yosys would otherwise turn the gate into a synchronous
            // reset of every flip-flop it feeds, one reset net per enable
            (* keep *) LUT4 #(.INIT(16'h4444)) gate (.A(zero), .B(d[i]), .C(1'b0), .D(1'b0), .Z(q[i]));
`else
            assign q[i] = d[i] & ~zero;
`endif
        end
    endgenerate

endmodule
