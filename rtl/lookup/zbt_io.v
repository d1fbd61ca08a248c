module zbt_io (
    input  wire        clk,
    input  wire        clock_enable,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire [19:0] address,
    input  wire [35:0] write_data,
    input  wire        drive,
    output wire [35:0] read_data,
    output wire        sram_clk_pin,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire [19:0] sram_a,
    inout  wire [35:0] sram_dq
);

`ifdef LOOKUP_FABRIC_IO
    // out-of-context runs only: nextpnr places the DDR cells next to pads and takes no
    // tristate without one, so fabric flops of the same latency stand in and the data
    // pins are driven as plain outputs
    reg        clock_level;
    reg        ce_level, we_level;
    reg [19:0] address_level;
    reg [35:0] data_level, sample, captured;
    always @(posedge clk) begin
        clock_level <= clock_enable;
        ce_level <= ce_n;
        we_level <= we_n;
        address_level <= address;
        data_level <= write_data;
        sample <= sram_dq;
        captured <= sample;
    end
    assign sram_clk_pin = clock_level;
    assign sram_ce_n = ce_level;
    assign sram_we_n = we_level;
    assign sram_adv_ld_n = 1'b0;
    assign sram_a = address_level;
    assign sram_dq = drive ? data_level : 36'd0;
    assign read_data = captured;
`else
    // the SRAM clock stays low until the command pins have left their power-up level,
    // which would otherwise read as a write at the first edge
    ODDRX1F clock_out (.D0(clock_enable), .D1(1'b0), .SCLK(clk), .RST(1'b0), .Q(sram_clk_pin));
    ODDRX1F ce_out (.D0(ce_n), .D1(ce_n), .SCLK(clk), .RST(1'b0), .Q(sram_ce_n));
    ODDRX1F we_out (.D0(we_n), .D1(we_n), .SCLK(clk), .RST(1'b0), .Q(sram_we_n));
    ODDRX1F adv_out (.D0(1'b0), .D1(1'b0), .SCLK(clk), .RST(1'b0), .Q(sram_adv_ld_n));

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] falling;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [35:0] data_out;

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : address_pin
            ODDRX1F out (.D0(address[i]), .D1(address[i]), .SCLK(clk), .RST(1'b0), .Q(sram_a[i]));
        end

        for (i = 0; i < 36; i = i + 1) begin : data_pin
            ODDRX1F out (.D0(write_data[i]), .D1(write_data[i]), .SCLK(clk), .RST(1'b0), .Q(data_out[i]));
            assign sram_dq[i] = drive ? data_out[i] : 1'bz;
            IDDRX1F in (.D(sram_dq[i]), .SCLK(clk), .RST(1'b0), .Q0(read_data[i]), .Q1(falling[i]));
        end
    endgenerate

`endif

endmodule
