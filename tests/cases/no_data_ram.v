module no_data_ram (
    input  wire       clk,
    input  wire [3:0] address,
    input  wire [7:0] data,
    input  wire       write,
    output reg  [7:0] q
);

    reg [7:0] mem [0:1023];

    always @(posedge clk) begin
        if (write) mem[{6'd0, address}] <= data;
        q <= mem[{6'd0, address}];
    end

endmodule
