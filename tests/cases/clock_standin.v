// twelve clocks, each with a block RAM and a few flip-flops, which is four more
// block RAM clocks than nextpnr's global router gives a line
module clock_standin (
    input  wire [11:0] clk,
    input  wire [11:0] din,
    output wire [11:0] dout
);

    genvar n;
    generate
        for (n = 0; n < 12; n = n + 1) begin : domain
            reg [8:0] address = 9'd0;
            reg [17:0] memory [0:511];
            reg [17:0] word;
            reg [17:0] shift;

            always @(posedge clk[n]) begin
                address <= address + 9'd1;
                memory[address] <= {shift[16:0], din[n]};
                word <= memory[address + 9'd7];
                shift <= {shift[16:0], din[n]} ^ word;
            end

            assign dout[n] = ^word;
        end
    endgenerate

endmodule
