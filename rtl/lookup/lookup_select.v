module lookup_select #(
    parameter W = 1
) (
    input  wire [8*W-1:0] d,
    input  wire [2:0]     s,
    output wire [W-1:0]   y
);

    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : bits
            wire [7:0] column = {d[7*W + i], d[6*W + i], d[5*W + i], d[4*W + i],
                                 d[3*W + i], d[2*W + i], d[W + i], d[i]};
`ifdef ECP5_PRIMS
            // four LUT4 and the slice's wide multiplexers, where synthesis without wide
            // LUTs takes six LUT4 for each bit
            wire [3:0] pair;
            wire [1:0] quad;
            LUT4 #(.INIT(16'hCACA)) pair0 (.A(column[0]), .B(column[1]), .C(s[0]), .D(1'b0), .Z(pair[0]));
            LUT4 #(.INIT(16'hCACA)) pair1 (.A(column[2]), .B(column[3]), .C(s[0]), .D(1'b0), .Z(pair[1]));
            LUT4 #(.INIT(16'hCACA)) pair2 (.A(column[4]), .B(column[5]), .C(s[0]), .D(1'b0), .Z(pair[2]));
            LUT4 #(.INIT(16'hCACA)) pair3 (.A(column[6]), .B(column[7]), .C(s[0]), .D(1'b0), .Z(pair[3]));
            PFUMX quad0 (.ALUT(pair[1]), .BLUT(pair[0]), .C0(s[1]), .Z(quad[0]));
            PFUMX quad1 (.ALUT(pair[3]), .BLUT(pair[2]), .C0(s[1]), .Z(quad[1]));
            L6MUX21 out (.D0(quad[0]), .D1(quad[1]), .SD(s[2]), .Z(y[i]));
`else
            assign y[i] = column[s];
`endif
        end
    endgenerate

endmodule
