// simulation stand-in for the ECP5 input DDR cell; synth_ecp5 provides the real one
/* verilator lint_off DECLFILENAME */
module IDDRX1F (
/* verilator lint_on DECLFILENAME */
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise;
    reg fall;

    always @(posedge SCLK or posedge RST)
        if (RST) rise <= 1'b0;
        else rise <= D;

    always @(negedge SCLK or posedge RST)
        if (RST) fall <= 1'b0;
        else fall <= D;

    // both samples of one clock period leave together on the next rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
        end

endmodule
