`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
