module tap_top #(
`ifdef GOLDEN_IMAGE
    parameter GOLDEN = 1
`else
    parameter GOLDEN = 0
`endif
) (
    input  wire        ref_clk,
    input  wire        ref_10m,
    input  wire        synth_lock,

    input  wire [7:0]  tap_rxc,
    input  wire [31:0] tap_rxd,
    input  wire [7:0]  tap_rx_ctl,

    output wire        mon_txc,
    output wire [3:0]  mon_txd,
    output wire        mon_tx_ctl,
    input  wire        mon_rxc,
    input  wire [3:0]  mon_rxd,
    input  wire        mon_rx_ctl,

    output wire        cap_txc,
    output wire [3:0]  cap_txd,
    output wire        cap_tx_ctl,
    input  wire        cap_rxc,
    input  wire [3:0]  cap_rxd,
    input  wire        cap_rx_ctl,

    output wire        sram_clk,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire [19:0] sram_a,
    inout  wire [35:0] sram_dq,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    output wire        mdc,
    inout  wire        mdio,

    output wire [1:0]  phy_reset_n,
    output wire [3:0]  led
);

    // clocks and power-up reset
    wire tx_clk, sram_core_clk, core_clk, reset_clk;
    /* verilator lint_off SYNCASYNCNET */
    wire locked;
    /* verilator lint_on SYNCASYNCNET */
    wire [2:0] por;

    clocks clocks (
        .ref_clk(ref_clk), .tx_clk(tx_clk), .sram_clk(sram_core_clk), .core_clk(core_clk), .reset_clk(reset_clk),
        .locked(locked)
    );

    // The power-up counters run on the board reference rather than a PLL output,
    // so their release crosses into every domain and is not timed against tx_clk.
    power_on_reset power_on_reset (.clk(reset_clk), .locked(locked), .por(por));

    // domain resets
    wire [38:0] reset_request;
    wire [9:0]  clock_ok_tx;
    wire [12:0] request [0:2];
    genvar c, n;
    generate
        for (c = 0; c < 3; c = c + 1) begin : request_copy
            assign request[c] = reset_request[13*c +: 13] | {3'b000, ~clock_ok_tx};
        end
    endgenerate

    wire [2:0] core_rst_por, core_rst, tx_rst_por, tx_rst, sram_rst_por, sram_rst;
    reset_sync core_reset (
        .clk(core_clk), .por(por), .request({request[2][12], request[1][12], request[0][12]}),
        .rst_por(core_rst_por), .rst(core_rst)
    );
    reset_sync tx_reset (
        .clk(tx_clk), .por(por), .request({request[2][10], request[1][10], request[0][10]}),
        .rst_por(tx_rst_por), .rst(tx_rst)
    );
    reset_sync sram_reset (
        .clk(sram_core_clk), .por(por), .request({request[2][11], request[1][11], request[0][11]}),
        .rst_por(sram_rst_por), .rst(sram_rst)
    );

    // timebase
    wire [95:0] timebase_gray;
    wire [95:0] now;
    wire        timebase_load_toggle;
    wire [31:0] timebase_load_value;
    wire [7:0]  rx_toggle;
    wire [1:0]  erx_toggle;
    wire        ref_10m_present_tx;
    wire        timebase_voter_error_tx;

    wire [2:0] timebase_rst_por;
    reset_copy timebase_reset (.clk(tx_clk), .rst_in(tx_rst_por), .rst(timebase_rst_por));

    timebase timebase (
        .tx_clk(tx_clk), .tx_rst_por(timebase_rst_por), .timebase_gray(timebase_gray),
        .load_toggle(timebase_load_toggle), .load_value(timebase_load_value),
        .clock_toggle({erx_toggle, rx_toggle}), .clock_ok(clock_ok_tx),
        .ref_10m(ref_10m), .ref_10m_present(ref_10m_present_tx), .voter_error(timebase_voter_error_tx)
    );

    wire [2:0] core_timebase_rst_por;
    reset_copy core_timebase_reset (.clk(core_clk), .rst_in(core_rst_por), .rst(core_timebase_rst_por));
    timebase_sync core_timebase (.clk(core_clk), .rst_por(core_timebase_rst_por), .timebase_gray(timebase_gray), .count(now));

    // ingress ports
    wire [7:0]    header_valid, header_take;
    wire [1727:0] header_code;
    wire [7:0]    copy_valid, copy_ready;
    wire [47:0]   copy_beats;
    wire [7:0]    beat_valid, beat_last, beat_uncorrectable, beat_ready;
    wire [2303:0] beat_code;
    wire          flush;
    wire [63:0]   ingress_events;
    wire [14:0]   unit_voter_error, unit_ecc_corrected, unit_ecc_uncorrectable;

    generate
        for (n = 0; n < 8; n = n + 1) begin : tap
            wire [2:0] rx_rst_por, rx_rst, port_rst_por, port_rst;

            reset_sync rx_reset (
                .clk(tap_rxc[n]), .por(por), .request({request[2][n], request[1][n], request[0][n]}),
                .rst_por(rx_rst_por), .rst(rx_rst)
            );
            reset_copy port_reset_por (.clk(core_clk), .rst_in(core_rst_por), .rst(port_rst_por));
            reset_copy port_reset (.clk(core_clk), .rst_in(core_rst), .rst(port_rst));

            ingress_port #(.PORT(n)) port (
                .rx_clk(tap_rxc[n]), .rx_rst_por(rx_rst_por), .rx_rst(rx_rst),
                .rgmii_rxd(tap_rxd[4*n +: 4]), .rgmii_rx_ctl(tap_rx_ctl[n]),
                .timebase_gray(timebase_gray), .rx_toggle(rx_toggle[n]),
                .core_clk(core_clk), .core_rst_por(port_rst_por), .core_rst(port_rst),
                .header_valid(header_valid[n]), .header_code(header_code[216*n +: 216]), .header_take(header_take[n]),
                .copy_valid(copy_valid[n]), .copy_beats(copy_beats[6*n +: 6]), .copy_ready(copy_ready[n]),
                .beat_valid(beat_valid[n]), .beat_code(beat_code[288*n +: 288]), .beat_last(beat_last[n]),
                .beat_uncorrectable(beat_uncorrectable[n]), .beat_ready(beat_ready[n]),
                .flush(flush),
                .events(ingress_events[8*n +: 8]),
                .voter_error(unit_voter_error[n]),
                .ecc_corrected(unit_ecc_corrected[n]),
                .ecc_uncorrectable(unit_ecc_uncorrectable[n])
            );
        end
    endgenerate

    // configuration
    wire [95:0]  cfg_release_delay;
    wire [35:0]  cfg_cell_reserve, cfg_queue_reserve;
    wire [11:0]  cfg_default_action, cfg_error_action;
    wire [395:0] cfg_trunc_length;

    // flow lookup
    wire [7:0]   ticket_valid, ticket_take;
    wire [575:0] ticket_code;
    wire         host_valid, host_write, host_ready, host_done, host_read_error, table_ready;
    wire [18:0]  host_index;
    wire [63:0]  host_data, host_read_data;
    wire [8:0]   lookup_events;

    wire [2:0] lookup_rst_por, lookup_rst;
    reset_copy lookup_reset_por (.clk(core_clk), .rst_in(core_rst_por), .rst(lookup_rst_por));
    reset_copy lookup_reset (.clk(core_clk), .rst_in(core_rst), .rst(lookup_rst));

    flow_lookup lookup (
        .core_clk(core_clk), .core_rst_por(lookup_rst_por), .core_rst(lookup_rst),
        .sram_clk(sram_core_clk), .sram_rst_por(sram_rst_por), .sram_rst(sram_rst),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .cfg_default_action(cfg_default_action), .cfg_error_action(cfg_error_action),
        .cfg_trunc_length(cfg_trunc_length),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error), .table_ready(table_ready),
        .sram_clk_pin(sram_clk), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_a(sram_a), .sram_dq(sram_dq),
        .events(lookup_events),
        .voter_error(unit_voter_error[8]),
        .ecc_corrected(unit_ecc_corrected[8]),
        .ecc_uncorrectable(unit_ecc_uncorrectable[8])
    );

    // shared buffer and merge
    wire         descriptor_valid;
    wire [2:0]   descriptor_port;
    wire [71:0]  descriptor_code;
    wire [7:0]   merge_pop;
    wire         merge_error;
    wire         release_valid, release_capture, release_unreserve_capture;
    wire [35:0]  release_code;
    wire [1:0]   egress_valid, egress_first, egress_last, egress_error, egress_ready;
    wire [575:0] egress_beat;
    wire [71:0]  egress_info;
    wire [15:0]  buffer_events;
    wire [3:0]   merge_events;

    wire [2:0] buffer_rst, merge_rst;
    reset_copy buffer_reset (.clk(core_clk), .rst_in(core_rst), .rst(buffer_rst));
    reset_copy merge_reset (.clk(core_clk), .rst_in(core_rst), .rst(merge_rst));

    shared_buffer buffer (
        .core_clk(core_clk), .core_rst(buffer_rst),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .copy_valid(copy_valid), .copy_beats(copy_beats), .copy_ready(copy_ready),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_last(beat_last),
        .beat_uncorrectable(beat_uncorrectable), .beat_ready(beat_ready),
        .flush(flush),
        .descriptor_valid(descriptor_valid), .descriptor_port(descriptor_port), .descriptor_code(descriptor_code),
        .merge_pop(merge_pop), .merge_error(merge_error),
        .release_valid(release_valid), .release_code(release_code), .release_capture(release_capture),
        .release_unreserve_capture(release_unreserve_capture),
        .cfg_cell_reserve(cfg_cell_reserve), .cfg_queue_reserve(cfg_queue_reserve),
        .egress_valid(egress_valid), .egress_beat(egress_beat), .egress_info(egress_info),
        .egress_first(egress_first), .egress_last(egress_last), .egress_error(egress_error),
        .egress_ready(egress_ready),
        .events(buffer_events),
        .voter_error(unit_voter_error[9]),
        .ecc_corrected(unit_ecc_corrected[9]),
        .ecc_uncorrectable(unit_ecc_uncorrectable[9])
    );

    ordered_merge merge (
        .core_clk(core_clk), .core_rst(merge_rst), .now(now), .cfg_release_delay(cfg_release_delay),
        .flush(flush),
        .descriptor_valid(descriptor_valid), .descriptor_port(descriptor_port), .descriptor_code(descriptor_code),
        .merge_pop(merge_pop), .queue_error(merge_error),
        .release_valid(release_valid), .release_code(release_code), .release_capture(release_capture),
        .release_unreserve_capture(release_unreserve_capture),
        .events(merge_events),
        .voter_error(unit_voter_error[10]),
        .ecc_corrected(unit_ecc_corrected[10]),
        .ecc_uncorrectable(unit_ecc_uncorrectable[10])
    );

    // egress ports, 0 monitor and 1 capture
    wire [1:0]  egress_txc, egress_tx_ctl, egress_rxc, egress_rx_ctl, link_up;
    wire [7:0]  egress_txd, egress_rxd;
    wire [15:0] egress_events;

    assign egress_rxc = {cap_rxc, mon_rxc};
    assign egress_rx_ctl = {cap_rx_ctl, mon_rx_ctl};
    assign egress_rxd = {cap_rxd, mon_rxd};
    assign {cap_txc, mon_txc} = egress_txc;
    assign {cap_tx_ctl, mon_tx_ctl} = egress_tx_ctl;
    assign {cap_txd, mon_txd} = egress_txd;

    generate
        for (n = 0; n < 2; n = n + 1) begin : egress
            wire [2:0] erx_rst_por, erx_rst, port_rst_por, port_rst, port_tx_rst_por, port_tx_rst;

            reset_sync erx_reset (
                .clk(egress_rxc[n]), .por(por),
                .request({request[2][8 + n], request[1][8 + n], request[0][8 + n]}),
                .rst_por(erx_rst_por), .rst(erx_rst)
            );
            reset_copy port_reset_por (.clk(core_clk), .rst_in(core_rst_por), .rst(port_rst_por));
            reset_copy port_reset (.clk(core_clk), .rst_in(core_rst), .rst(port_rst));
            reset_copy port_tx_reset_por (.clk(tx_clk), .rst_in(tx_rst_por), .rst(port_tx_rst_por));
            reset_copy port_tx_reset (.clk(tx_clk), .rst_in(tx_rst), .rst(port_tx_rst));

            egress_port port (
                .core_clk(core_clk), .core_rst_por(port_rst_por), .core_rst(port_rst),
                .beat_valid(egress_valid[n]), .beat_code(egress_beat[288*n +: 288]),
                .beat_info(egress_info[36*n +: 36]), .beat_first(egress_first[n]), .beat_last(egress_last[n]),
                .beat_error(egress_error[n]), .beat_ready(egress_ready[n]),
                .tx_clk(tx_clk), .tx_rst_por(port_tx_rst_por), .tx_rst(port_tx_rst),
                .rgmii_txc(egress_txc[n]), .rgmii_txd(egress_txd[4*n +: 4]), .rgmii_tx_ctl(egress_tx_ctl[n]),
                .erx_clk(egress_rxc[n]), .erx_rst_por(erx_rst_por), .erx_rst(erx_rst),
                .rgmii_rxd(egress_rxd[4*n +: 4]), .rgmii_rx_ctl(egress_rx_ctl[n]),
                .erx_toggle(erx_toggle[n]), .link_up(link_up[n]),
                .events(egress_events[8*n +: 8]),
                .voter_error(unit_voter_error[11 + n]),
                .ecc_corrected(unit_ecc_corrected[11 + n]),
                .ecc_uncorrectable(unit_ecc_uncorrectable[11 + n])
            );
        end
    endgenerate

    // status into core_clk
    (* keep *) reg [1:0]  locked_sync, synth_lock_sync, ref_10m_sync;
    (* keep *) reg [19:0] clock_ok_sync;
    always @(posedge core_clk) begin
        locked_sync <= {locked_sync[0], locked};
        synth_lock_sync <= {synth_lock_sync[0], synth_lock};
        ref_10m_sync <= {ref_10m_sync[0], ref_10m_present_tx};
        clock_ok_sync <= {clock_ok_sync[9:0], clock_ok_tx};
    end

    wire tx_rst_por_voted = (tx_rst_por[0] & tx_rst_por[1]) | (tx_rst_por[0] & tx_rst_por[2]) | (tx_rst_por[1] & tx_rst_por[2]);
    wire core_rst_por_voted = (core_rst_por[0] & core_rst_por[1]) | (core_rst_por[0] & core_rst_por[2]) | (core_rst_por[1] & core_rst_por[2]);
    pulse_sync timebase_voter_sync (
        .source_clk(tx_clk), .source_rst(tx_rst_por_voted), .source_pulse(timebase_voter_error_tx),
        .target_clk(core_clk), .target_rst(core_rst_por_voted), .target_pulse(unit_voter_error[14])
    );
    assign unit_ecc_corrected[14] = 1'b0;
    assign unit_ecc_uncorrectable[14] = 1'b0;

    // register bus
    wire spi_miso_out, spi_miso_oe, mdio_out, mdio_oe;

    wire [2:0] registers_rst_por;
    reset_copy registers_reset (.clk(core_clk), .rst_in(core_rst_por), .rst(registers_rst_por));

    register_bus #(.GOLDEN(GOLDEN)) registers (
        .core_clk(core_clk), .core_rst_por(registers_rst_por),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso_out), .spi_miso_oe(spi_miso_oe),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio),
        .cfg_release_delay(cfg_release_delay), .cfg_cell_reserve(cfg_cell_reserve),
        .cfg_queue_reserve(cfg_queue_reserve), .cfg_default_action(cfg_default_action),
        .cfg_error_action(cfg_error_action), .cfg_trunc_length(cfg_trunc_length),
        .reset_request(reset_request),
        .now(now), .timebase_load_toggle(timebase_load_toggle), .timebase_load_value(timebase_load_value),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error),
        .table_ready(table_ready), .plls_locked(locked_sync[1]), .synth_lock(synth_lock_sync[1]),
        .ref_10m_present(ref_10m_sync[1]), .clock_ok(clock_ok_sync[19:10]), .link_up(link_up),
        .ingress_events(ingress_events), .congestion_drop(buffer_events[7:0]),
        .lookup_events(lookup_events), .buffer_events(buffer_events), .merge_events(merge_events),
        .egress_events(egress_events),
        .unit_ecc_corrected(unit_ecc_corrected), .unit_ecc_uncorrectable(unit_ecc_uncorrectable),
        .unit_voter_error(unit_voter_error),
        .voter_error(unit_voter_error[13]),
        .ecc_corrected(unit_ecc_corrected[13]),
        .ecc_uncorrectable(unit_ecc_uncorrectable[13])
    );

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // board outputs
    reg [1:0] phy_reset_q;
    reg [3:0] led_q;
    always @(posedge tx_clk) phy_reset_q <= {2{~tx_rst_por_voted}};
    always @(posedge core_clk) led_q <= {~&clock_ok_sync[17:10], |link_up, table_ready, locked_sync[1]};
    assign phy_reset_n = phy_reset_q;
    assign led = led_q;

endmodule
