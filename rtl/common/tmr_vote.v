module tmr_vote #(
    parameter W = 1
) (
    input  wire [W-1:0] a,
    input  wire [W-1:0] b,
    input  wire [W-1:0] c,
    output wire [W-1:0] y
);

    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : bits
`ifdef ECP5_PRIMS
            // a mapped LUT4 so that abc cannot fold the voter into the next-state logic
            (* keep *) LUT4 #(.INIT(16'hE8E8)) maj (.A(a[i]), .B(b[i]), .C(c[i]), .D(1'b0), .Z(y[i]));
`else
            assign y[i] = (a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]);
`endif
        end
    endgenerate

endmodule
