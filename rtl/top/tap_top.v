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
    reset_copy timebase_reset (.clk(tx_clk), .por(tx_rst_por), .rst_in(tx_rst_por), .rst(timebase_rst_por));

    timebase timebase (
        .tx_clk(tx_clk), .tx_rst_por(timebase_rst_por), .timebase_gray(timebase_gray),
        .load_toggle(timebase_load_toggle), .load_value(timebase_load_value),
        .clock_toggle({erx_toggle, rx_toggle}), .clock_ok(clock_ok_tx),
        .ref_10m(ref_10m), .ref_10m_present(ref_10m_present_tx), .voter_error(timebase_voter_error_tx)
    );

    wire [2:0] core_timebase_rst_por;
    reset_copy core_timebase_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst_por), .rst(core_timebase_rst_por));
    timebase_sync core_timebase (.clk(core_clk), .rst_por(core_timebase_rst_por), .timebase_gray(timebase_gray), .count(now));

    // now to the merge and the register bus, two stages each, per copy
    wire [95:0] now_merge_cross, now_registers_cross, now_merge, now_registers;
    boundary_stage #(.W(96)) edge_timebase_merge (.clk(core_clk), .d(now), .q(now_merge_cross));
    boundary_stage #(.W(96)) edge_merge_now (.clk(core_clk), .d(now_merge_cross), .q(now_merge));
    boundary_stage #(.W(96)) edge_timebase_registers (.clk(core_clk), .d(now), .q(now_registers_cross));
    boundary_stage #(.W(96)) edge_registers_now (.clk(core_clk), .d(now_registers_cross), .q(now_registers));

    // ingress ports
    wire [7:0]    header_valid, header_take, header_take_cross, header_take_seen;
    wire [1727:0] header_code;
    wire [7:0]    copy_valid, copy_ready;
    wire [47:0]   copy_beats;
    wire [7:0]    beat_valid, beat_last, beat_uncorrectable, beat_ready;
    wire [2303:0] beat_code;
    wire [7:0]    beat_last_send, beat_uncorrectable_send;
    wire [2303:0] beat_code_send;
    wire [2319:0] beat_cross;
    wire          flush;
    wire [63:0]   ingress_events;
    wire [14:0]   unit_voter_error, unit_ecc_corrected, unit_ecc_uncorrectable;

    // Port boundaries. Every signal between the buffer and a tap port crosses two
    // stages, one in each unit's region, the beat words beside their valid.
    // The buffer's copy handshake becomes a command pulse, sent when the buffer
    // sees the reader ready, because a ready that arrives two cycles late cannot
    // also be tested by the reader. Index n of each bus is port n.
    wire [71:0]   to_tap_send, to_tap_cross, to_tap;          // flush, command, beats, beat ready
    wire [15:0]   to_buffer_send, to_buffer_cross, to_buffer;  // copy ready, beat valid
    wire [87:0]   port_events_send, port_events_cross, port_events;
    wire [7:0]    copy_ready_seen, beat_valid_seen, copy_command;
    wire [63:0]   ingress_events_seen;
    wire [7:0]    tap_voter_error, tap_ecc_corrected, tap_ecc_uncorrectable;

    generate
        for (n = 0; n < 8; n = n + 1) begin : tap
            // the power-up reset clears the crossing counts asynchronously and the rest on rx_clk
            /* verilator lint_off SYNCASYNCNET */
            wire [2:0] rx_rst_por;
            /* verilator lint_on SYNCASYNCNET */
            wire [2:0] rx_rst, port_rst_por, port_rst;

            reset_sync rx_reset (
                .clk(tap_rxc[n]), .por(por), .request({request[2][n], request[1][n], request[0][n]}),
                .rst_por(rx_rst_por), .rst(rx_rst)
            );
            reset_copy port_reset_por (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst_por), .rst(port_rst_por));
            reset_copy port_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst), .rst(port_rst));

            ingress_port #(.PORT(n)) port (
                .rx_clk(tap_rxc[n]), .rx_rst_por(rx_rst_por), .rx_rst(rx_rst),
                .rgmii_rxd(tap_rxd[4*n +: 4]), .rgmii_rx_ctl(tap_rx_ctl[n]),
                .timebase_gray(timebase_gray), .rx_toggle(rx_toggle[n]),
                .core_clk(core_clk), .core_rst_por(port_rst_por), .core_rst(port_rst),
                .header_valid(header_valid[n]), .header_code(header_code[216*n +: 216]), .header_take(header_take_seen[n]),
                .copy_valid(to_tap[9*n + 7]), .copy_beats(to_tap[9*n + 1 +: 6]), .copy_ready(copy_ready[n]),
                .beat_valid(beat_valid[n]), .beat_code(beat_code_send[288*n +: 288]), .beat_last(beat_last_send[n]),
                .beat_uncorrectable(beat_uncorrectable_send[n]), .beat_ready(to_tap[9*n]),
                .flush(to_tap[9*n + 8]),
                .events(ingress_events[8*n +: 8]),
                .voter_error(tap_voter_error[n]),
                .ecc_corrected(tap_ecc_corrected[n]),
                .ecc_uncorrectable(tap_ecc_uncorrectable[n])
            );

            // The beat words and their flags cross through the same two stages as the
            // beat's valid, so the buffer sees the reader's output as it was two cycles
            // before. These stages take no enable and no clear, so they can sit anywhere
            // along the route.
            boundary_stage #(.W(290)) edge_tap_beat (.clk(core_clk),
                .d({beat_last_send[n], beat_uncorrectable_send[n], beat_code_send[288*n +: 288]}),
                .q(beat_cross[290*n +: 290]));

            // buffer side: the command leaves when the buffer moves on, that is when
            // it offers a command and sees the reader ready
            assign copy_ready_seen[n] = to_buffer[2*n + 1];
            assign beat_valid_seen[n] = to_buffer[2*n];
            assign copy_command[n] = copy_valid[n] && copy_ready_seen[n];
            assign to_tap_send[9*n +: 9] = {flush, copy_command[n], copy_beats[6*n +: 6], beat_ready[n]};
            assign to_buffer_send[2*n +: 2] = {copy_ready[n], beat_valid[n]};

            // event pulses into the register bus
            assign port_events_send[11*n +: 11] = {ingress_events[8*n +: 8], tap_voter_error[n], tap_ecc_corrected[n],
                                                   tap_ecc_uncorrectable[n]};
            assign {ingress_events_seen[8*n +: 8], unit_voter_error[n], unit_ecc_corrected[n],
                    unit_ecc_uncorrectable[n]} = port_events[11*n +: 11];
        end
    endgenerate

    generate
        for (n = 0; n < 8; n = n + 1) begin : edge_buffer_beats
            boundary_stage #(.W(290)) beat (.clk(core_clk), .d(beat_cross[290*n +: 290]),
                .q({beat_last[n], beat_uncorrectable[n], beat_code[288*n +: 288]}));
        end
    endgenerate

    boundary_stage #(.W(11)) edge_buffer_tap0 (.clk(core_clk), .d({to_tap_send[0 +: 9], to_buffer_cross[0 +: 2]}),
                                               .q({to_tap_cross[0 +: 9], to_buffer[0 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap1 (.clk(core_clk), .d({to_tap_send[9 +: 9], to_buffer_cross[2 +: 2]}),
                                               .q({to_tap_cross[9 +: 9], to_buffer[2 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap2 (.clk(core_clk), .d({to_tap_send[18 +: 9], to_buffer_cross[4 +: 2]}),
                                               .q({to_tap_cross[18 +: 9], to_buffer[4 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap3 (.clk(core_clk), .d({to_tap_send[27 +: 9], to_buffer_cross[6 +: 2]}),
                                               .q({to_tap_cross[27 +: 9], to_buffer[6 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap4 (.clk(core_clk), .d({to_tap_send[36 +: 9], to_buffer_cross[8 +: 2]}),
                                               .q({to_tap_cross[36 +: 9], to_buffer[8 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap5 (.clk(core_clk), .d({to_tap_send[45 +: 9], to_buffer_cross[10 +: 2]}),
                                               .q({to_tap_cross[45 +: 9], to_buffer[10 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap6 (.clk(core_clk), .d({to_tap_send[54 +: 9], to_buffer_cross[12 +: 2]}),
                                               .q({to_tap_cross[54 +: 9], to_buffer[12 +: 2]}));
    boundary_stage #(.W(11)) edge_buffer_tap7 (.clk(core_clk), .d({to_tap_send[63 +: 9], to_buffer_cross[14 +: 2]}),
                                               .q({to_tap_cross[63 +: 9], to_buffer[14 +: 2]}));

    boundary_stage #(.W(23)) edge_tap0_port (.clk(core_clk),
        .d({header_take_cross[0], to_tap_cross[0 +: 9], to_buffer_send[0 +: 2], port_events_send[0 +: 11]}),
        .q({header_take_seen[0], to_tap[0 +: 9], to_buffer_cross[0 +: 2], port_events_cross[0 +: 11]}));
    boundary_stage #(.W(23)) edge_tap1_port (.clk(core_clk),
        .d({header_take_cross[1], to_tap_cross[9 +: 9], to_buffer_send[2 +: 2], port_events_send[11 +: 11]}),
        .q({header_take_seen[1], to_tap[9 +: 9], to_buffer_cross[2 +: 2], port_events_cross[11 +: 11]}));
    boundary_stage #(.W(23)) edge_tap2_port (.clk(core_clk),
        .d({header_take_cross[2], to_tap_cross[18 +: 9], to_buffer_send[4 +: 2], port_events_send[22 +: 11]}),
        .q({header_take_seen[2], to_tap[18 +: 9], to_buffer_cross[4 +: 2], port_events_cross[22 +: 11]}));
    boundary_stage #(.W(23)) edge_tap3_port (.clk(core_clk),
        .d({header_take_cross[3], to_tap_cross[27 +: 9], to_buffer_send[6 +: 2], port_events_send[33 +: 11]}),
        .q({header_take_seen[3], to_tap[27 +: 9], to_buffer_cross[6 +: 2], port_events_cross[33 +: 11]}));
    boundary_stage #(.W(23)) edge_tap4_port (.clk(core_clk),
        .d({header_take_cross[4], to_tap_cross[36 +: 9], to_buffer_send[8 +: 2], port_events_send[44 +: 11]}),
        .q({header_take_seen[4], to_tap[36 +: 9], to_buffer_cross[8 +: 2], port_events_cross[44 +: 11]}));
    boundary_stage #(.W(23)) edge_tap5_port (.clk(core_clk),
        .d({header_take_cross[5], to_tap_cross[45 +: 9], to_buffer_send[10 +: 2], port_events_send[55 +: 11]}),
        .q({header_take_seen[5], to_tap[45 +: 9], to_buffer_cross[10 +: 2], port_events_cross[55 +: 11]}));
    boundary_stage #(.W(23)) edge_tap6_port (.clk(core_clk),
        .d({header_take_cross[6], to_tap_cross[54 +: 9], to_buffer_send[12 +: 2], port_events_send[66 +: 11]}),
        .q({header_take_seen[6], to_tap[54 +: 9], to_buffer_cross[12 +: 2], port_events_cross[66 +: 11]}));
    boundary_stage #(.W(23)) edge_tap7_port (.clk(core_clk),
        .d({header_take_cross[7], to_tap_cross[63 +: 9], to_buffer_send[14 +: 2], port_events_send[77 +: 11]}),
        .q({header_take_seen[7], to_tap[63 +: 9], to_buffer_cross[14 +: 2], port_events_cross[77 +: 11]}));

    boundary_stage #(.W(11)) edge_registers_tap0 (.clk(core_clk), .d(port_events_cross[0 +: 11]), .q(port_events[0 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap1 (.clk(core_clk), .d(port_events_cross[11 +: 11]), .q(port_events[11 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap2 (.clk(core_clk), .d(port_events_cross[22 +: 11]), .q(port_events[22 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap3 (.clk(core_clk), .d(port_events_cross[33 +: 11]), .q(port_events[33 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap4 (.clk(core_clk), .d(port_events_cross[44 +: 11]), .q(port_events[44 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap5 (.clk(core_clk), .d(port_events_cross[55 +: 11]), .q(port_events[55 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap6 (.clk(core_clk), .d(port_events_cross[66 +: 11]), .q(port_events[66 +: 11]));
    boundary_stage #(.W(11)) edge_registers_tap7 (.clk(core_clk), .d(port_events_cross[77 +: 11]), .q(port_events[77 +: 11]));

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

    // tickets cross two stages each way; the ticket words are held in the lookup's
    // ticket head until the take has crossed back
    wire [7:0]   ticket_valid_cross, ticket_valid_seen, ticket_take_cross, ticket_take_seen;
    boundary_stage #(.W(16)) edge_lookup_ticket (.clk(core_clk), .d({ticket_valid, ticket_take_cross}),
                                                 .q({ticket_valid_cross, ticket_take_seen}));
    boundary_stage #(.W(16)) edge_buffer_ticket (.clk(core_clk), .d({ticket_valid_cross, ticket_take}),
                                                 .q({ticket_valid_seen, ticket_take_cross}));

    // header takes, the second stage in each port's edge_tapN_port
    // header_valid returns from the reader's state register with no stage, so the lookup
    // keeps a port out of its choice until the lowered valid can have arrived. A take
    // still in the stages when a core_clk reset begins reaches its port inside the reset,
    // which lasts at least four cycles past the power-up reset's release and microseconds
    // when the host requests it, and a reader leaves reset offering no header for several
    // cycles, so the take is lost with the lookup state that made it.
    boundary_stage #(.W(8)) edge_lookup_take (.clk(core_clk), .d(header_take), .q(header_take_cross));

    // configuration crosses per copy and is voted in the receiving unit
    wire [419:0] lookup_cfg_cross, lookup_cfg;
    wire [11:0]  lookup_default_action, lookup_error_action;
    wire [395:0] lookup_trunc_length;
    genvar c2;
    generate
        for (c2 = 0; c2 < 3; c2 = c2 + 1) begin : lookup_cfg_copy
            assign {lookup_trunc_length[132*c2 +: 132], lookup_error_action[4*c2 +: 4], lookup_default_action[4*c2 +: 4]} =
                lookup_cfg[140*c2 +: 140];
        end
    endgenerate
    boundary_stage #(.W(420)) edge_registers_cfg_lookup (.clk(core_clk),
        .d({cfg_trunc_length[264 +: 132], cfg_error_action[8 +: 4], cfg_default_action[8 +: 4],
            cfg_trunc_length[132 +: 132], cfg_error_action[4 +: 4], cfg_default_action[4 +: 4],
            cfg_trunc_length[0 +: 132], cfg_error_action[0 +: 4], cfg_default_action[0 +: 4]}),
        .q(lookup_cfg_cross));
    boundary_vote #(.W(140), .VOTED(1)) edge_lookup_cfg (.clk(core_clk), .d(lookup_cfg_cross), .q(lookup_cfg));

    wire       lookup_voter_error, lookup_ecc_corrected, lookup_ecc_uncorrectable;
    wire [2:0] lookup_rst_por, lookup_rst;
    reset_copy lookup_reset_por (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst_por), .rst(lookup_rst_por));
    reset_copy lookup_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst), .rst(lookup_rst));

    flow_lookup lookup (
        .core_clk(core_clk), .core_rst_por(lookup_rst_por), .core_rst(lookup_rst),
        .sram_clk(sram_core_clk), .sram_rst_por(sram_rst_por), .sram_rst(sram_rst),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take_seen),
        .cfg_default_action(lookup_default_action), .cfg_error_action(lookup_error_action),
        .cfg_trunc_length(lookup_trunc_length),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error), .table_ready(table_ready),
        .sram_clk_pin(sram_clk), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_a(sram_a), .sram_dq(sram_dq),
        .events(lookup_events),
        .voter_error(lookup_voter_error),
        .ecc_corrected(lookup_ecc_corrected),
        .ecc_uncorrectable(lookup_ecc_uncorrectable)
    );

    wire [12:0] lookup_status_cross;
    wire [8:0]  lookup_events_seen;
    wire        table_ready_seen;
    boundary_stage #(.W(13)) edge_lookup_events (.clk(core_clk),
        .d({table_ready, lookup_events, lookup_voter_error, lookup_ecc_corrected, lookup_ecc_uncorrectable}),
        .q(lookup_status_cross));
    boundary_stage #(.W(13)) edge_registers_lookup (.clk(core_clk), .d(lookup_status_cross),
        .q({table_ready_seen, lookup_events_seen, unit_voter_error[8], unit_ecc_corrected[8], unit_ecc_uncorrectable[8]}));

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

    // Descriptors, releases and the merge's pops cross two stages between the
    // buffer and the merge, and so does the flush. A descriptor and a release are
    // pulses taken whenever they arrive, so no flow control crosses.
    wire [75:0]  descriptor_cross, descriptor_seen;
    wire [47:0]  merge_out_cross, merge_out_seen;
    wire         flush_merge_cross, flush_merge;
    wire         release_valid_seen, release_capture_seen, release_unreserve_capture_seen, merge_error_seen;
    wire [35:0]  release_code_seen;
    wire [7:0]   merge_pop_seen;
    wire         buffer_voter_error, buffer_ecc_corrected, buffer_ecc_uncorrectable;
    wire         merge_voter_error, merge_ecc_corrected, merge_ecc_uncorrectable;

    boundary_stage #(.W(125)) edge_buffer_merge (.clk(core_clk),
        .d({flush, descriptor_valid, descriptor_port, descriptor_code, merge_out_cross}),
        .q({flush_merge_cross, descriptor_cross, merge_out_seen}));
    boundary_stage #(.W(125)) edge_merge_buffer (.clk(core_clk),
        .d({flush_merge_cross, descriptor_cross,
            release_valid, release_capture, release_unreserve_capture, release_code, merge_pop, merge_error}),
        .q({flush_merge, descriptor_seen, merge_out_cross}));
    assign {release_valid_seen, release_capture_seen, release_unreserve_capture_seen, release_code_seen,
            merge_pop_seen, merge_error_seen} = merge_out_seen;

    wire [71:0] buffer_cfg_cross, buffer_cfg;
    wire [35:0] buffer_cell_reserve, buffer_queue_reserve;
    boundary_stage #(.W(72)) edge_registers_cfg_buffer (.clk(core_clk),
        .d({cfg_queue_reserve[24 +: 12], cfg_cell_reserve[24 +: 12], cfg_queue_reserve[12 +: 12], cfg_cell_reserve[12 +: 12],
            cfg_queue_reserve[0 +: 12], cfg_cell_reserve[0 +: 12]}),
        .q(buffer_cfg_cross));
    boundary_vote #(.W(24)) edge_buffer_cfg (.clk(core_clk), .d(buffer_cfg_cross), .q(buffer_cfg));
    assign {buffer_queue_reserve[24 +: 12], buffer_cell_reserve[24 +: 12], buffer_queue_reserve[12 +: 12],
            buffer_cell_reserve[12 +: 12], buffer_queue_reserve[0 +: 12], buffer_cell_reserve[0 +: 12]} = buffer_cfg;

    wire [95:0] merge_cfg_cross, merge_release_delay;
    boundary_stage #(.W(96)) edge_registers_cfg_merge (.clk(core_clk), .d(cfg_release_delay), .q(merge_cfg_cross));
    boundary_vote #(.W(32), .VOTED(1)) edge_merge_cfg (.clk(core_clk), .d(merge_cfg_cross), .q(merge_release_delay));

    wire [2:0] buffer_rst, merge_rst;
    reset_copy buffer_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst), .rst(buffer_rst));
    reset_copy merge_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst), .rst(merge_rst));

    shared_buffer buffer (
        .core_clk(core_clk), .core_rst(buffer_rst),
        .ticket_valid(ticket_valid_seen), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .copy_valid(copy_valid), .copy_beats(copy_beats), .copy_ready(copy_ready_seen),
        .beat_valid(beat_valid_seen), .beat_code(beat_code), .beat_last(beat_last),
        .beat_uncorrectable(beat_uncorrectable), .beat_ready(beat_ready),
        .flush(flush),
        .descriptor_valid(descriptor_valid), .descriptor_port(descriptor_port), .descriptor_code(descriptor_code),
        .merge_pop(merge_pop_seen), .merge_error(merge_error_seen),
        .release_valid(release_valid_seen), .release_code(release_code_seen), .release_capture(release_capture_seen),
        .release_unreserve_capture(release_unreserve_capture_seen),
        .cfg_cell_reserve(buffer_cell_reserve), .cfg_queue_reserve(buffer_queue_reserve),
        .egress_valid(egress_valid), .egress_beat(egress_beat), .egress_info(egress_info),
        .egress_first(egress_first), .egress_last(egress_last), .egress_error(egress_error),
        .egress_ready(egress_ready),
        .events(buffer_events),
        .voter_error(buffer_voter_error),
        .ecc_corrected(buffer_ecc_corrected),
        .ecc_uncorrectable(buffer_ecc_uncorrectable)
    );

    ordered_merge merge (
        .core_clk(core_clk), .core_rst(merge_rst), .now(now_merge), .cfg_release_delay(merge_release_delay),
        .flush(flush_merge),
        .descriptor_valid(descriptor_seen[75]), .descriptor_port(descriptor_seen[74:72]),
        .descriptor_code(descriptor_seen[71:0]),
        .merge_pop(merge_pop), .queue_error(merge_error),
        .release_valid(release_valid), .release_code(release_code), .release_capture(release_capture),
        .release_unreserve_capture(release_unreserve_capture),
        .events(merge_events),
        .voter_error(merge_voter_error),
        .ecc_corrected(merge_ecc_corrected),
        .ecc_uncorrectable(merge_ecc_uncorrectable)
    );

    wire [18:0] buffer_status_cross;
    wire [6:0]  merge_status_cross;
    wire [15:0] buffer_events_seen;
    wire [3:0]  merge_events_seen;
    boundary_stage #(.W(19)) edge_buffer_events (.clk(core_clk),
        .d({buffer_events, buffer_voter_error, buffer_ecc_corrected, buffer_ecc_uncorrectable}), .q(buffer_status_cross));
    boundary_stage #(.W(19)) edge_registers_buffer (.clk(core_clk), .d(buffer_status_cross),
        .q({buffer_events_seen, unit_voter_error[9], unit_ecc_corrected[9], unit_ecc_uncorrectable[9]}));
    boundary_stage #(.W(7)) edge_merge_events (.clk(core_clk),
        .d({merge_events, merge_voter_error, merge_ecc_corrected, merge_ecc_uncorrectable}), .q(merge_status_cross));
    boundary_stage #(.W(7)) edge_registers_merge (.clk(core_clk), .d(merge_status_cross),
        .q({merge_events_seen, unit_voter_error[10], unit_ecc_corrected[10], unit_ecc_uncorrectable[10]}));

    // egress ports, 0 monitor and 1 capture
    wire [1:0]  egress_txc, egress_tx_ctl, egress_rxc, egress_rx_ctl, link_up;
    wire [7:0]  egress_txd, egress_rxd;
    wire [15:0] egress_events;
    wire [1:0]  egress_voter_error, egress_ecc_corrected, egress_ecc_uncorrectable;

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
            reset_copy port_reset_por (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst_por), .rst(port_rst_por));
            reset_copy port_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst), .rst(port_rst));
            reset_copy port_tx_reset_por (.clk(tx_clk), .por(tx_rst_por), .rst_in(tx_rst_por), .rst(port_tx_rst_por));
            reset_copy port_tx_reset (.clk(tx_clk), .por(tx_rst_por), .rst_in(tx_rst), .rst(port_tx_rst));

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
                .voter_error(egress_voter_error[n]),
                .ecc_corrected(egress_ecc_corrected[n]),
                .ecc_uncorrectable(egress_ecc_uncorrectable[n])
            );
        end
    endgenerate

    wire [23:0] egress_status_cross;
    wire [15:0] egress_events_seen;
    wire [1:0]  link_up_seen;
    boundary_stage #(.W(12)) edge_egress0_events (.clk(core_clk),
        .d({link_up[0], egress_events[7:0], egress_voter_error[0], egress_ecc_corrected[0], egress_ecc_uncorrectable[0]}),
        .q(egress_status_cross[11:0]));
    boundary_stage #(.W(12)) edge_egress1_events (.clk(core_clk),
        .d({link_up[1], egress_events[15:8], egress_voter_error[1], egress_ecc_corrected[1], egress_ecc_uncorrectable[1]}),
        .q(egress_status_cross[23:12]));
    boundary_stage #(.W(12)) edge_registers_egress0 (.clk(core_clk), .d(egress_status_cross[11:0]),
        .q({link_up_seen[0], egress_events_seen[7:0], unit_voter_error[11], unit_ecc_corrected[11], unit_ecc_uncorrectable[11]}));
    boundary_stage #(.W(12)) edge_registers_egress1 (.clk(core_clk), .d(egress_status_cross[23:12]),
        .q({link_up_seen[1], egress_events_seen[15:8], unit_voter_error[12], unit_ecc_corrected[12], unit_ecc_uncorrectable[12]}));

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
    reset_copy registers_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst_por), .rst(registers_rst_por));

    register_bus #(.GOLDEN(GOLDEN)) registers (
        .core_clk(core_clk), .core_rst_por(registers_rst_por),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso_out), .spi_miso_oe(spi_miso_oe),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio),
        .cfg_release_delay(cfg_release_delay), .cfg_cell_reserve(cfg_cell_reserve),
        .cfg_queue_reserve(cfg_queue_reserve), .cfg_default_action(cfg_default_action),
        .cfg_error_action(cfg_error_action), .cfg_trunc_length(cfg_trunc_length),
        .reset_request(reset_request),
        .now(now_registers), .timebase_load_toggle(timebase_load_toggle), .timebase_load_value(timebase_load_value),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error),
        .table_ready(table_ready_seen), .plls_locked(locked_sync[1]), .synth_lock(synth_lock_sync[1]),
        .ref_10m_present(ref_10m_sync[1]), .clock_ok(clock_ok_sync[19:10]), .link_up(link_up_seen),
        .ingress_events(ingress_events_seen), .congestion_drop(buffer_events_seen[7:0]),
        .lookup_events(lookup_events_seen), .buffer_events(buffer_events_seen), .merge_events(merge_events_seen),
        .egress_events(egress_events_seen),
        .unit_ecc_corrected(unit_ecc_corrected), .unit_ecc_uncorrectable(unit_ecc_uncorrectable),
        .unit_voter_error(unit_voter_error),
        .voter_error(unit_voter_error[13]),
        .ecc_corrected(unit_ecc_corrected[13]),
        .ecc_uncorrectable(unit_ecc_uncorrectable[13])
    );

`ifndef SYNTHESIS
    // The boundary stages rely on the buffer's turns: a port is offered a ticket once
    // in 16 cycles and granted a beat once in 8, a command follows the previous one by
    // at least 6 cycles, and nothing is copied or described within 2 cycles of a flush.
    // The lookup chooses no header of a port whose take is still on its way. Each
    // consequence is checked where the two sides meet, outside a core reset.
    reg [2:0] quiet_history;
    wire      core_rst_voted = (core_rst[0] & core_rst[1]) | (core_rst[0] & core_rst[2]) | (core_rst[1] & core_rst[2]);
    wire      quiet = quiet_history == 3'b000 && !core_rst_voted;
    integer   k;
    always @(posedge core_clk) begin
        quiet_history <= {quiet_history[1:0], core_rst_voted};
        for (k = 0; k < 8; k = k + 1) begin
            if (quiet && copy_command[k] && (to_tap_cross[9*k + 7] || to_tap[9*k + 7] || !copy_ready[k]))
                $fatal(1, "tap_top: a copy command left for port %0d while its reader was not ready for one", k);
            if (quiet && to_tap[9*k + 7] && to_tap[9*k + 8] && to_tap[9*k + 1 +: 6] != 6'd0)
                $fatal(1, "tap_top: a copy of %0d beats reached port %0d during its flush", to_tap[9*k + 1 +: 6], k);
            if (quiet && beat_ready[k] && (to_tap_cross[9*k] || to_tap[9*k] || !beat_valid[k]))
                $fatal(1, "tap_top: the buffer took a beat of port %0d, which held none that was not taken", k);
            if (quiet && ticket_take[k] && (ticket_take_cross[k] || ticket_take_seen[k] || !ticket_valid[k]))
                $fatal(1, "tap_top: the buffer took a ticket of port %0d, which held none that was not taken", k);
            if (quiet && header_take_seen[k] && !header_valid[k])
                $fatal(1, "tap_top: a header take reached port %0d, which offered no header", k);
        end
        if (quiet && descriptor_seen[75] && flush_merge)
            $fatal(1, "tap_top: a descriptor reached the merge during its flush");
    end
`endif

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // board outputs
    reg [1:0] phy_reset_q;
    reg [3:0] led_q;
    // the PHY reset asserts at once, because tx_clk may stop while the PLLs are unlocked
    wire phy_reset;
    tmr_vote #(.W(1)) phy_reset_vote (.a(tx_rst_por[0]), .b(tx_rst_por[1]), .c(tx_rst_por[2]), .y(phy_reset));
    always @(posedge tx_clk or posedge phy_reset)
        if (phy_reset) phy_reset_q <= 2'b00;
        else phy_reset_q <= 2'b11;
    always @(posedge core_clk) led_q <= {~&clock_ok_sync[17:10], |link_up_seen, table_ready_seen, locked_sync[1]};
    assign phy_reset_n = phy_reset_q;
    assign led = led_q;

endmodule
