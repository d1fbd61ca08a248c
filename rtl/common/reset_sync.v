module reset_sync (
    input  wire       clk,
    input  wire [2:0] por,
    input  wire [2:0] request,
    output wire [2:0] rst_por,
    output wire [2:0] rst
);

    // power-up reset asserts at once and releases on the clock;
    // a domain reset request is synchronized, so it asserts on a clock edge
    // and a crossing pointer either steps fully or holds
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            (* keep *) reg [2:0] por_chain;
            (* keep *) reg [1:0] request_sync;
            (* keep *) reg       domain_reset;

            always @(posedge clk or posedge por[c]) begin
                if (por[c]) por_chain <= 3'b111;
                else por_chain <= {por_chain[1:0], 1'b0};
            end

            always @(posedge clk or posedge por[c]) begin
                if (por[c]) begin
                    request_sync <= 2'b00;
                    domain_reset <= 1'b1;
                end else begin
                    request_sync <= {request_sync[0], request[c]};
                    domain_reset <= por_chain[2] | request_sync[1];
                end
            end

            // domain_reset holds through the power-up chain and a cycle beyond, so
            // it drives the reset copies across the device with no gate in front
            assign rst_por[c] = por_chain[2];
            assign rst[c] = domain_reset;
        end
    endgenerate

endmodule
