`timescale 1ns / 1ps

module egress_xcheck;

    reg          core_clk = 1'b0, tx_clk = 1'b0, erx_clk = 1'b0;
    reg  [2:0]   core_rst_por = 3'b111, core_rst = 3'b111;
    reg  [2:0]   tx_rst_por = 3'b111, tx_rst = 3'b111, erx_rst_por = 3'b111, erx_rst = 3'b111;
    reg          beat_valid = 1'b0, beat_first = 1'b0, beat_last = 1'b0;
    wire [35:0]  beat_info;
    wire         beat_ready;
    wire         rgmii_txc, rgmii_tx_ctl, erx_toggle, link_up;
    wire [3:0]   rgmii_txd;
    wire [7:0]   events;
    wire         voter_error, ecc_corrected, ecc_uncorrectable;
    integer      errors = 0;
    integer      cycles = 0;
    integer      enabled = 0;
    reg  [3:0]   rxd = 4'b1101;

    always #5.882 core_clk = ~core_clk;
    always #4 tx_clk = ~tx_clk;
    always #4.0004 erx_clk = ~erx_clk;

    // a 64-byte whole frame of zero bytes; the all-zero word is a codeword
    secded_enc #(.K(29)) info_enc (.data({3'd0, 1'b0, 2'd1, 11'd64, 12'd0}), .code(beat_info));

    egress_port dut (
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .beat_valid(beat_valid), .beat_code(288'd0), .beat_info(beat_info),
        .beat_first(beat_first), .beat_last(beat_last), .beat_error(1'b0), .beat_ready(beat_ready),
        .tx_clk(tx_clk), .tx_rst_por(tx_rst_por), .tx_rst(tx_rst),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .erx_clk(erx_clk), .erx_rst_por(erx_rst_por), .erx_rst(erx_rst), .rgmii_rxd(rxd), .rgmii_rx_ctl(1'b0),
        .erx_toggle(erx_toggle), .link_up(link_up), .events(events),
        .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    wire [19:0] outputs = {beat_ready, rgmii_txc, rgmii_txd, rgmii_tx_ctl, erx_toggle, link_up, events,
                           voter_error, ecc_corrected, ecc_uncorrectable};

    always @(negedge tx_clk) begin
        if (tx_rst_por == 3'b000 && core_rst_por == 3'b000 && cycles > 8) begin
            if (^outputs === 1'bx) begin
                errors = errors + 1;
                if (errors < 5) $display("%t unknown output %b", $time, outputs);
            end
            if (rgmii_tx_ctl === 1'b1) enabled = enabled + 1;
        end
        if (tx_rst_por == 3'b000) cycles = cycles + 1;
    end

    // with +fault the receive pins float, which must show up as an unknown link_up
    initial begin
        if ($test$plusargs("fault")) rxd = 4'bxxxx;
        #100;
        @(posedge tx_clk) begin tx_rst_por <= 3'b000; tx_rst <= 3'b000; end
        @(posedge erx_clk) begin erx_rst_por <= 3'b000; erx_rst <= 3'b000; end
        @(posedge core_clk) begin core_rst_por <= 3'b000; core_rst <= 3'b000; end
        repeat (20) @(posedge core_clk);
        #1 beat_valid = 1'b1; beat_first = 1'b1;
        @(negedge core_clk); while (!beat_ready) @(negedge core_clk);
        @(posedge core_clk); #1 beat_first = 1'b0; beat_last = 1'b1;
        @(negedge core_clk); while (!beat_ready) @(negedge core_clk);
        @(posedge core_clk); #1 beat_valid = 1'b0; beat_last = 1'b0;
        #3000;
        if (enabled < 70) begin errors = errors + 1; $display("frame not sent, %0d enabled half cycles", enabled); end
        if (errors == 0) $display("PASS egress_xcheck");
        else $display("FAIL egress_xcheck: %0d errors", errors);
        $finish;
    end

endmodule
