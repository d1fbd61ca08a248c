module ingress_stage #(
    parameter W = 1
) (
    input  wire           clk,
    input  wire [2:0]     en,
    input  wire [3*W-1:0] d,
    output wire [3*W-1:0] q
);

    // One plain register per copy for values that each copy works out afresh from its
    // own voted state, so they need no voter of their own. The copy names let the
    // floorplan place each copy in its own region, as for the triplicated registers.
    (* keep *) reg [W-1:0] r0;
    (* keep *) reg [W-1:0] r1;
    (* keep *) reg [W-1:0] r2;

    always @(posedge clk) begin
        if (en[0]) r0 <= d[0*W +: W];
        if (en[1]) r1 <= d[1*W +: W];
        if (en[2]) r2 <= d[2*W +: W];
    end

    assign q = {r2, r1, r0};

endmodule
