module tmr_sync #(
    parameter W = 1,
    parameter [W-1:0] RESET = {W{1'b0}}
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [3*W-1:0] d,
    output wire [3*W-1:0] q
);

    // each copy has its own two-flop synchronizer and is voted after it;
    // these voters disagree for a cycle in normal operation and are not counted
    (* keep *) reg [W-1:0] meta0, meta1, meta2;
    (* keep *) reg [W-1:0] sync0, sync1, sync2;

`ifdef SYNC_MIX
    // simulation only: a bit that changed since the last edge may resolve a cycle
    // late, independently in each copy, as it can when it changes inside the
    // sampling window; it is never late twice in a row
    reg  [W-1:0] mix0, mix1, mix2, held0, held1, held2;
    wire [W-1:0] late0 = (d[0*W +: W] ^ meta0) & mix0 & ~held0;
    wire [W-1:0] late1 = (d[1*W +: W] ^ meta1) & mix1 & ~held1;
    wire [W-1:0] late2 = (d[2*W +: W] ^ meta2) & mix2 & ~held2;

    always @(posedge clk) begin
        mix0 <= W'({$urandom, $urandom, $urandom});
        mix1 <= W'({$urandom, $urandom, $urandom});
        mix2 <= W'({$urandom, $urandom, $urandom});
        held0 <= late0;
        held1 <= late1;
        held2 <= late2;
    end
`else
    wire [W-1:0] late0 = {W{1'b0}}, late1 = {W{1'b0}}, late2 = {W{1'b0}};
`endif

    always @(posedge clk) begin
        meta0 <= rst[0] ? RESET : d[0*W +: W] ^ late0;
        meta1 <= rst[1] ? RESET : d[1*W +: W] ^ late1;
        meta2 <= rst[2] ? RESET : d[2*W +: W] ^ late2;
        sync0 <= rst[0] ? RESET : meta0;
        sync1 <= rst[1] ? RESET : meta1;
        sync2 <= rst[2] ? RESET : meta2;
    end

    tmr_vote #(.W(W)) v0 (.a(sync0), .b(sync1), .c(sync2), .y(q[0*W +: W]));
    tmr_vote #(.W(W)) v1 (.a(sync0), .b(sync1), .c(sync2), .y(q[1*W +: W]));
    tmr_vote #(.W(W)) v2 (.a(sync0), .b(sync1), .c(sync2), .y(q[2*W +: W]));

endmodule
