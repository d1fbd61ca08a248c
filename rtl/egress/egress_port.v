module egress_port (
    input  wire          core_clk,
    input  wire [2:0]    core_rst_por,
    input  wire [2:0]    core_rst,
    input  wire          beat_valid,
    input  wire [287:0]  beat_code,
    input  wire [35:0]   beat_info,
    input  wire          beat_first,
    input  wire          beat_last,
    input  wire          beat_error,
    output wire          beat_ready,
    input  wire          tx_clk,
    input  wire [2:0]    tx_rst_por,
    input  wire [2:0]    tx_rst,
    output wire          rgmii_txc,
    output wire [3:0]    rgmii_txd,
    output wire          rgmii_tx_ctl,
    input  wire          erx_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire [2:0]    erx_rst_por,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [2:0]    erx_rst,
    input  wire [3:0]    rgmii_rxd,
    input  wire          rgmii_rx_ctl,
    output wire          erx_toggle,
    output wire          link_up,
    output wire [7:0]    events,
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    wire [7:0] tx_data;
    wire       tx_enable, tx_error;
    wire [3:0] rxd_rise, rxd_fall;
    wire       ctl_rise, ctl_fall;

    egress_fabric fabric (
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_info(beat_info),
        .beat_first(beat_first), .beat_last(beat_last), .beat_error(beat_error), .beat_ready(beat_ready),
        .tx_clk(tx_clk), .tx_rst_por(tx_rst_por), .tx_rst(tx_rst),
        .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
        .erx_clk(erx_clk), .erx_rst_por(erx_rst_por), .erx_rst(erx_rst),
        .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
        .erx_toggle(erx_toggle), .link_up(link_up), .events(events),
        .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    // TXC leaves edge-aligned with the data, and the PHY adds the clock delay
    ODDRX1F txc_out (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_txc));
    ODDRX1F ctl_out (.D0(tx_enable), .D1(tx_enable ^ tx_error), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_tx_ctl));

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : txd
            ODDRX1F out (.D0(tx_data[i]), .D1(tx_data[4 + i]), .SCLK(tx_clk), .RST(1'b0), .Q(rgmii_txd[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : rxd
            wire delayed;
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (.A(rgmii_rxd[i]), .Z(delayed));
            IDDRX1F in (.D(delayed), .SCLK(erx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
        end
    endgenerate

    // The receive clock comes through general routing from a GR_PCLK pin, later than
    // the PCLK path that the input delay is set for; only link status depends on it.
    wire ctl_delayed;
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) ctl_delay (.A(rgmii_rx_ctl), .Z(ctl_delayed));
    IDDRX1F ctl_in (.D(ctl_delayed), .SCLK(erx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

endmodule
