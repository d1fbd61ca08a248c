module merge_lut #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    output wire z
);

`ifdef ECP5_PRIMS
    // a mapped LUT4, so that abc keeps the function and its inputs as written
    (* keep *) LUT4 #(.INIT(INIT)) lut (.A(a), .B(b), .C(c), .D(d), .Z(z));
`else
    assign z = INIT[{d, c, b, a}];
`endif

endmodule
