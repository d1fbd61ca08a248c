module pulse_sync (
    input  wire source_clk,
    input  wire source_rst,
    input  wire source_pulse,
    input  wire target_clk,
    input  wire target_rst,
    output wire target_pulse
);

    // event reporting only; two pulses closer than the synchronizer latency merge
    reg toggle;
    always @(posedge source_clk) toggle <= source_rst ? 1'b0 : toggle ^ source_pulse;

    (* keep *) reg [2:0] sync;
    always @(posedge target_clk) sync <= target_rst ? 3'b000 : {sync[1:0], toggle};

    assign target_pulse = sync[2] ^ sync[1];

endmodule
