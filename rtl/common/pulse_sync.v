module pulse_sync (
    input  wire source_clk,
    input  wire source_pulse,
    input  wire target_clk,
    output wire target_pulse
);

    // event reporting only; two pulses closer than the synchronizer latency merge
    reg toggle = 1'b0;
    always @(posedge source_clk) toggle <= toggle ^ source_pulse;

    (* keep *) reg [2:0] sync = 3'b000;
    always @(posedge target_clk) sync <= {sync[1:0], toggle};

    assign target_pulse = sync[2] ^ sync[1];

endmodule
