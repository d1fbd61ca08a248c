`timescale 1ns / 1ps
// simulation stand-in for the ECP5 output DDR cell, synth_ecp5 provides the real one
/* verilator lint_off DECLFILENAME */
module ODDRX1F (
/* verilator lint_on DECLFILENAME */
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg rise;
    reg fall;

    // both inputs are taken on the rising edge, D0 drives the high phase and D1 the low phase
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise <= 1'b0;
            fall <= 1'b0;
        end else begin
            rise <= D0;
            fall <= D1;
        end

    assign Q = SCLK ? rise : fall;

endmodule
