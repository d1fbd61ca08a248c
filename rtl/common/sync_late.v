module sync_late #(
    parameter W = 1
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         clk,
    input  wire [W-1:0] d,
    input  wire [W-1:0] meta,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [W-1:0] late
);

`ifdef SYNC_MIX
    // simulation only: a bit that changed since the last edge may resolve a cycle
    // late, as it can when it changes inside the sampling window; it is never late
    // twice in a row
    reg [W-1:0] mix, held;
    assign late = (d ^ meta) & mix & ~held;

    always @(posedge clk) begin
        mix <= W'({$urandom, $urandom, $urandom, $urandom});
        held <= late;
    end
`else
    assign late = {W{1'b0}};
`endif

endmodule
