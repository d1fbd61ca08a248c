module lookup_event_cross #(
    parameter N = 7
) (
    input  wire         source_clk,
    input  wire [2:0]   source_rst_por,
    input  wire [N-1:0] source_event,
    input  wire         target_clk,
    input  wire [2:0]   target_rst_por,
    output reg  [N-1:0] target_event,
    output wire         source_mismatch,
    output wire         target_mismatch
);

    // every event steps its own 4-bit gray count; the target follows the synchronized
    // count by one step per cycle, so a burst is spread out rather than merged
    localparam W = 4 * N;

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = ^gray;
        end
    endfunction

    wire [3*W-1:0] count_q, synced_q, seen_q;
    reg  [3*W-1:0] count_d, seen_d;
    reg  [N-1:0]   step;

    genvar c, e;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            for (e = 0; e < N; e = e + 1) begin : event_count
                wire [3:0] count = count_q[c*W + 4*e +: 4];
                wire [3:0] next = gray_to_binary(count) + 4'd1;
                wire [3:0] target = gray_to_binary(synced_q[c*W + 4*e +: 4]);
                wire [3:0] seen = seen_q[c*W + 4*e +: 4];

                always @* begin
                    count_d[c*W + 4*e +: 4] = source_event[e] ? next ^ (next >> 1) : count;
                    seen_d[c*W + 4*e +: 4] = target != seen ? seen + 4'd1 : seen;
                end

                if (c == 0) begin : pulse
                    always @* step[e] = target != seen;
                end
            end
        end
    endgenerate

    tmr_reg #(.W(W)) count_r (.clk(source_clk), .rst(source_rst_por), .d(count_d), .q(count_q), .mismatch(source_mismatch));
    tmr_sync #(.W(W)) count_sync (.clk(target_clk), .rst(target_rst_por), .d(count_q), .q(synced_q));
    tmr_reg #(.W(W)) seen_r (.clk(target_clk), .rst(target_rst_por), .d(seen_d), .q(seen_q), .mismatch(target_mismatch));

    always @(posedge target_clk) target_event <= target_rst_por[0] ? {N{1'b0}} : step;

endmodule
