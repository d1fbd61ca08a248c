// stand-in for the setup slack checks: a counter, distributed and block RAM,
// an adder, and a crossing into a second clock
module sta_standin (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire [7:0] din,
    output reg  [7:0] dout
);

    reg [15:0] count = 16'd0;
    reg [7:0] sample = 8'd0;
    reg [7:0] lut_read = 8'd0;
    reg [7:0] block_read = 8'd0;
    reg [7:0] sum = 8'd0;
    reg [7:0] lut_ram [0:15];
    reg [7:0] block_ram [0:1023];

    always @(posedge clk_a) begin
        count <= count + 16'd1;
        sample <= din;
        lut_ram[count[3:0]] <= sample;
        lut_read <= lut_ram[count[7:4]];
        block_ram[count[9:0]] <= sample ^ lut_read;
        block_read <= block_ram[count[15:6]];
        sum <= block_read + lut_read;
    end

    reg [7:0] crossed = 8'd0;

    always @(posedge clk_b) begin
        crossed <= sum;
        dout <= crossed;
    end

endmodule
