module buffer_mux8 #(
    parameter W = 1
) (
    input  wire [8*W-1:0] data,
    input  wire [2:0]     select,
    output wire [W-1:0]   y
);

    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : bits
`ifdef ECP5_PRIMS
            // two LUTs and a PFUMX per four inputs, joined by an L6MUX21; the
            // flow maps without wide LUTs, which would take five LUTs per bit here
            wire [3:0] pair;
            wire [1:0] quad;
            LUT4 #(.INIT(16'hCACA)) pick0 (.A(data[0*W + i]), .B(data[1*W + i]), .C(select[0]), .D(1'b0), .Z(pair[0]));
            LUT4 #(.INIT(16'hCACA)) pick1 (.A(data[2*W + i]), .B(data[3*W + i]), .C(select[0]), .D(1'b0), .Z(pair[1]));
            LUT4 #(.INIT(16'hCACA)) pick2 (.A(data[4*W + i]), .B(data[5*W + i]), .C(select[0]), .D(1'b0), .Z(pair[2]));
            LUT4 #(.INIT(16'hCACA)) pick3 (.A(data[6*W + i]), .B(data[7*W + i]), .C(select[0]), .D(1'b0), .Z(pair[3]));
            PFUMX low (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(quad[0]));
            PFUMX high (.ALUT(pair[3]), .BLUT(pair[2]), .C0(select[1]), .Z(quad[1]));
            L6MUX21 whole (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(y[i]));
`else
            assign y[i] = data[select*W + i];
`endif
        end
    endgenerate

endmodule
