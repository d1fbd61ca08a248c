module ingress_crc #(
    parameter W = 32,
    parameter [W-1:0] POLY = 32'hEDB88320
) (
    input  wire [W-1:0] crc,
    input  wire [7:0]   data,
    output reg  [W-1:0] next
);

    // reflected, least significant bit first
    integer i;
    always @* begin
        next = crc;
        for (i = 0; i < 8; i = i + 1)
            next = {1'b0, next[W-1:1]} ^ ({W{next[0] ^ data[i]}} & POLY);
    end

endmodule
