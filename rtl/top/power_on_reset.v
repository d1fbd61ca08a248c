module power_on_reset (
    input  wire       clk,
    input  wire       locked,
    output wire [2:0] por
);

    // held while the PLLs are unlocked, released 1,024 cycles after lock;
    // three counters so that one upset cannot reset the whole device
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            (* keep *) reg [10:0] count;
            always @(posedge clk or negedge locked) begin
                if (!locked) count <= 11'd0;
                else if (!count[10]) count <= count + 1'b1;
            end
            assign por[c] = !count[10];
        end
    endgenerate

endmodule
