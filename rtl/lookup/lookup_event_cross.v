module lookup_event_cross #(
    parameter N = 7
) (
    input  wire         source_clk,
    input  wire         source_rst,
    input  wire [N-1:0] source_event,
    input  wire         target_clk,
    input  wire         target_rst,
    output reg  [N-1:0] target_event
);

    // every event steps its own 4-bit gray count, and the target follows the synchronized
    // count by one step per cycle, so a burst is spread out rather than merged; the counts
    // only feed statistics and steer nothing, so they are single registers, and an upset
    // in one costs a few miscounted events
    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = ^gray;
        end
    endfunction

    reg [4*N-1:0] count, meta, synced, seen, count_next;
    reg [N-1:0]   step;

    genvar e;
    generate
        for (e = 0; e < N; e = e + 1) begin : count_step
            wire [3:0] next = gray_to_binary(count[4*e +: 4]) + 4'd1;
            always @* begin
                count_next[4*e +: 4] = source_event[e] ? next ^ (next >> 1) : count[4*e +: 4];
                step[e] = gray_to_binary(synced[4*e +: 4]) != seen[4*e +: 4];
            end
            always @(posedge target_clk) seen[4*e +: 4] <= target_rst ? 4'd0 : seen[4*e +: 4] + {3'd0, step[e]};
        end
    endgenerate

    always @(posedge source_clk) count <= source_rst ? {4*N{1'b0}} : count_next;

    always @(posedge target_clk) begin
        meta <= target_rst ? {4*N{1'b0}} : count;
        synced <= target_rst ? {4*N{1'b0}} : meta;
        target_event <= target_rst ? {N{1'b0}} : step;
    end

endmodule
