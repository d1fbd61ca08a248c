module flow_lookup_resets (
    input  wire          core_clk,
    input  wire          sram_clk,
    input  wire [2:0]    por,
    input  wire [2:0]    core_request,
    input  wire [2:0]    sram_request,
    input  wire [7:0]    header_valid,
    input  wire [1727:0] header_code,
    output wire [7:0]    header_take,
    output wire [7:0]    ticket_valid,
    output wire [575:0]  ticket_code,
    input  wire [7:0]    ticket_take,
    input  wire [11:0]   cfg_default_action,
    input  wire [11:0]   cfg_error_action,
    input  wire [395:0]  cfg_trunc_length,
    input  wire          host_valid,
    input  wire          host_write,
    input  wire [18:0]   host_index,
    input  wire [63:0]   host_data,
    output wire          host_ready,
    output wire          host_done,
    output wire [63:0]   host_read_data,
    output wire          host_read_error,
    output wire          table_ready,
    output wire          sram_clk_pin,
    output wire          sram_ce_n,
    output wire          sram_we_n,
    output wire          sram_adv_ld_n,
    output wire [19:0]   sram_a,
    inout  wire [35:0]   sram_dq,
    output wire [8:0]    events,
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    // the lookup with its reset synchronizers as tap_top builds them, so that an
    // out-of-context run also times the reset nets from their source flops
    wire [2:0] core_rst_por, core_rst, sram_rst_por, sram_rst;
    reset_sync core_reset (.clk(core_clk), .por(por), .request(core_request), .rst_por(core_rst_por), .rst(core_rst));
    reset_sync sram_reset (.clk(sram_clk), .por(por), .request(sram_request), .rst_por(sram_rst_por), .rst(sram_rst));

    wire [2:0] lookup_rst_por, lookup_rst;
    reset_copy lookup_reset_por (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst_por), .rst(lookup_rst_por));
    reset_copy lookup_reset (.clk(core_clk), .por(core_rst_por), .rst_in(core_rst), .rst(lookup_rst));

    flow_lookup lookup (
        .core_clk(core_clk), .core_rst_por(lookup_rst_por), .core_rst(lookup_rst),
        .sram_clk(sram_clk), .sram_rst_por(sram_rst_por), .sram_rst(sram_rst),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .cfg_default_action(cfg_default_action), .cfg_error_action(cfg_error_action),
        .cfg_trunc_length(cfg_trunc_length),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error), .table_ready(table_ready),
        .sram_clk_pin(sram_clk_pin), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_a(sram_a), .sram_dq(sram_dq),
        .events(events), .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

endmodule
