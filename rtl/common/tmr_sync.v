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

    // each copy's first flop may sample a changing bit late in simulation
    wire [W-1:0] late0, late1, late2;
    sync_late #(.W(W)) mix0 (.clk(clk), .d(d[0*W +: W]), .meta(meta0), .late(late0));
    sync_late #(.W(W)) mix1 (.clk(clk), .d(d[1*W +: W]), .meta(meta1), .late(late1));
    sync_late #(.W(W)) mix2 (.clk(clk), .d(d[2*W +: W]), .meta(meta2), .late(late2));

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
