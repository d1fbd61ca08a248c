`timescale 1ns / 1fs
module fourstate_clock #(
    parameter       NAME = "clock",
    parameter       INDEX = -1,
    parameter real  HALF_NS = 4.0,
    parameter real  PHASE_NS = 0.0
) (
    output reg clk
);

    reg [8*16-1:0] undriven, name;

    initial begin
        if (!$value$plusargs("undriven=%s", undriven)) undriven = "";
        if (INDEX < 0) name = NAME;
        else $sformat(name, "%0s%0d", NAME, INDEX);

        // +undriven=NAME leaves this clock floating. The femtosecond precision
        // keeps the ppm offsets between the generators.
        clk = 1'bz;
        if (name != undriven) begin
            clk = 1'b0;
            #(PHASE_NS);
            forever #(HALF_NS) clk = ~clk;
        end
    end

endmodule
