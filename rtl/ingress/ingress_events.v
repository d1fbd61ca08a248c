module ingress_events #(
    parameter N = 4
) (
    input  wire         rx_clk,
    input  wire         rx_rst_por,
    input  wire [N-1:0] rx_strobe,
    input  wire         rx_flag,
    input  wire         core_clk,
    input  wire         core_rst_por,
    input  wire [N-1:0] core_hold,
    output reg  [N-1:0] core_pulse,
    output reg          core_flag
);

    // Each event kind is a 4-bit gray count in rx_clk. The core follows the synchronized
    // count one step per cycle and pulses on each step, so a burst is spread out rather
    // than merged, and a hold stops a kind for a cycle in which its counter takes another
    // event. These only feed counters, so they are held once.
    reg [4*N-1:0] rx_count;
    reg           rx_toggle;
    reg [4*N-1:0] meta_count, synced_count, seen_count;
    wire [N-1:0]  step;
    reg           meta_toggle, synced_toggle, seen_toggle;

    function [3:0] gray_to_binary;
        input [3:0] gray;
        gray_to_binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    function [3:0] gray_step;
        input [3:0] gray;
        reg [3:0] binary;
        begin
            binary = gray_to_binary(gray) + 4'd1;
            gray_step = binary ^ {1'b0, binary[3:1]};
        end
    endfunction

    // the late samples are simulation only, so a synthesis that keeps the hierarchy
    // sees the constant
    wire [4*N-1:0] count_late;
    wire           toggle_late;
`ifdef SYNC_MIX
    sync_late #(.W(4*N)) count_mix (.clk(core_clk), .d(rx_count), .meta(meta_count), .late(count_late));
    sync_late #(.W(1)) toggle_mix (.clk(core_clk), .d(rx_toggle), .meta(meta_toggle), .late(toggle_late));
`else
    assign count_late = {4*N{1'b0}};
    assign toggle_late = 1'b0;
`endif

    // the rx_clk side clears at once, because the core may leave its power-up reset
    // while rx_clk is stopped
    always @(posedge rx_clk or posedge rx_rst_por)
        if (rx_rst_por) rx_toggle <= 1'b0;
        else rx_toggle <= rx_toggle ^ rx_flag;

    always @(posedge core_clk)
        if (core_rst_por) begin
            meta_count <= {4*N{1'b0}};
            synced_count <= {4*N{1'b0}};
            meta_toggle <= 1'b0;
            synced_toggle <= 1'b0;
            seen_toggle <= 1'b0;
            core_flag <= 1'b0;
        end else begin
            meta_count <= rx_count ^ count_late;
            synced_count <= meta_count;
            meta_toggle <= rx_toggle ^ toggle_late;
            synced_toggle <= meta_toggle;
            seen_toggle <= synced_toggle;
            core_flag <= seen_toggle != synced_toggle;
        end

    genvar k;
    generate
        for (k = 0; k < N; k = k + 1) begin : kind
            always @(posedge rx_clk or posedge rx_rst_por)
                if (rx_rst_por) rx_count[4*k +: 4] <= 4'd0;
                else if (rx_strobe[k]) rx_count[4*k +: 4] <= gray_step(rx_count[4*k +: 4]);

            assign step[k] = seen_count[4*k +: 4] != synced_count[4*k +: 4] && !core_hold[k];

            always @(posedge core_clk) begin
                if (core_rst_por) seen_count[4*k +: 4] <= 4'd0;
                else if (step[k]) seen_count[4*k +: 4] <= gray_step(seen_count[4*k +: 4]);
                core_pulse[k] <= !core_rst_por && step[k];
            end
        end
    endgenerate

endmodule
