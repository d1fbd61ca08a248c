module ingress_events #(
    parameter N = 4
) (
    input  wire         rx_clk,
    input  wire         rx_rst_por,
    input  wire [N-1:0] rx_strobe,
    input  wire         rx_flag,
    input  wire         core_clk,
    input  wire         core_rst_por,
    output reg  [N-1:0] core_pulse,
    output reg          core_flag
);

    // each event kind is a 4-bit gray count in rx_clk, and the core pulses once for
    // every change it sees, because one kind never steps twice within a synchronizer
    // delay; these only feed counters, so they are held once
    reg [4*N-1:0] rx_count;
    reg           rx_toggle;
    reg [4*N-1:0] meta_count, synced_count, seen_count;
    reg           meta_toggle, synced_toggle, seen_toggle;

    function [3:0] gray_step;
        input [3:0] gray;
        reg [3:0] binary;
        begin
            binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
            binary = binary + 4'd1;
            gray_step = binary ^ {1'b0, binary[3:1]};
        end
    endfunction

    wire [4*N-1:0] count_late;
    wire           toggle_late;
    sync_late #(.W(4*N)) count_mix (.clk(core_clk), .d(rx_count), .meta(meta_count), .late(count_late));
    sync_late #(.W(1)) toggle_mix (.clk(core_clk), .d(rx_toggle), .meta(meta_toggle), .late(toggle_late));

    always @(posedge rx_clk)
        if (rx_rst_por) rx_toggle <= 1'b0;
        else rx_toggle <= rx_toggle ^ rx_flag;

    always @(posedge core_clk)
        if (core_rst_por) begin
            meta_count <= {4*N{1'b0}};
            synced_count <= {4*N{1'b0}};
            seen_count <= {4*N{1'b0}};
            meta_toggle <= 1'b0;
            synced_toggle <= 1'b0;
            seen_toggle <= 1'b0;
            core_flag <= 1'b0;
        end else begin
            meta_count <= rx_count ^ count_late;
            synced_count <= meta_count;
            seen_count <= synced_count;
            meta_toggle <= rx_toggle ^ toggle_late;
            synced_toggle <= meta_toggle;
            seen_toggle <= synced_toggle;
            core_flag <= seen_toggle != synced_toggle;
        end

    genvar k;
    generate
        for (k = 0; k < N; k = k + 1) begin : kind
            always @(posedge rx_clk)
                if (rx_rst_por) rx_count[4*k +: 4] <= 4'd0;
                else if (rx_strobe[k]) rx_count[4*k +: 4] <= gray_step(rx_count[4*k +: 4]);

            always @(posedge core_clk)
                core_pulse[k] <= !core_rst_por && seen_count[4*k +: 4] != synced_count[4*k +: 4];
        end
    endgenerate

endmodule
