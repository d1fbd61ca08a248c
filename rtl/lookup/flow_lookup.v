module flow_lookup #(
    parameter READ_LATENCY = 6,
    parameter SWEEP_PERIOD = 150000000
) (
    input  wire          core_clk,
    input  wire [2:0]    core_rst_por,
    input  wire [2:0]    core_rst,
    input  wire          sram_clk,
    input  wire [2:0]    sram_rst_por,
    input  wire [2:0]    sram_rst,
    // headers from the ingress ports
    input  wire [7:0]    header_valid,
    input  wire [1727:0] header_code,
    output wire [7:0]    header_take,
    // tickets to the shared buffer, per port in frame order
    output wire [7:0]    ticket_valid,
    output wire [575:0]  ticket_code,
    input  wire [7:0]    ticket_take,
    // configuration, three copies each
    input  wire [11:0]   cfg_default_action,
    input  wire [11:0]   cfg_error_action,
    input  wire [395:0]  cfg_trunc_length,
    // host table access, core_clk
    input  wire          host_valid,
    input  wire          host_write,
    input  wire [18:0]   host_index,
    input  wire [63:0]   host_data,
    output wire          host_ready,
    output wire          host_done,
    output wire [63:0]   host_read_data,
    output wire          host_read_error,
    output wire          table_ready,
    // SRAM pins
    output wire          sram_clk_pin,
    output wire          sram_ce_n,
    output wire          sram_we_n,
    output wire          sram_adv_ld_n,
    output wire [19:0]   sram_a,
    inout  wire [35:0]   sram_dq,
    // core_clk event pulses
    output wire [8:0]    events,
    output reg           voter_error,
    output reg           ecc_corrected,
    output reg           ecc_uncorrectable
);

    wire         request_write_enable, request_write_first, request_write_host;
    wire [3:0]   request_write_address;
    wire [7:0]   request_read_address;
    wire [71:0]  request_header_code, request_host_code, request_second_code, request_read_code;
    wire [11:0]  request_write_pointer, request_read_pointer;
    wire [2:0]   request_scrub_sweeping, request_scrub_found, request_scrub_moved;
    wire [11:0]  request_scrub_address;
    wire [71:0]  request_scrub_code;
    wire         request_scrub_mismatch;

    wire         answer_write_enable, answer_read_enable;
    wire [5:0]   answer_write_address, answer_read_address;
    wire [35:0]  answer_write_code, answer_read_code;
    wire [5:0]   answer_scrub_low, answer_scrub_high;
    wire [20:0]  answer_write_pointer;
    wire [11:0]  answer_read_pointer;
    wire         answer_read_uncorrectable;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         answer_read_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         answer_corrected, answer_uncorrectable, answer_mismatch;

    wire [2:0]   sram_table_ready;
    wire [8:0]   sram_reset_status;
    wire [71:0]  host_read_code;

    wire         clock_enable, command_ce_n, command_we_n;
    wire [19:0]  command_address;
    wire [35:0]  write_data, read_data;

    wire [5:0]   engine_events;
    wire         engine_mismatch;
    wire [4:0]   client_events;
    wire         client_corrected, client_uncorrectable, client_mismatch;
    wire [6:0]   crossed;

    lookup_client client (
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .cfg_default_action(cfg_default_action), .cfg_error_action(cfg_error_action),
        .cfg_trunc_length(cfg_trunc_length),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error), .table_ready(table_ready),
        .request_write_enable(request_write_enable), .request_write_first(request_write_first),
        .request_write_host(request_write_host), .request_write_address(request_write_address),
        .request_header_code(request_header_code), .request_host_code(request_host_code),
        .request_second_code(request_second_code), .request_write_pointer(request_write_pointer),
        .request_read_pointer(request_read_pointer),
        .answer_read_enable(answer_read_enable), .answer_read_address(answer_read_address),
        .answer_read_code(answer_read_code), .answer_read_uncorrectable(answer_read_uncorrectable),
        .answer_scrub_low(answer_scrub_low), .answer_scrub_high(answer_scrub_high),
        .answer_read_pointer(answer_read_pointer), .answer_write_pointer(answer_write_pointer),
        .sram_table_ready(sram_table_ready), .sram_reset_status(sram_reset_status),
        .host_read_code(host_read_code),
        .events(client_events), .ecc_corrected(client_corrected), .ecc_uncorrectable(client_uncorrectable),
        .mismatch(client_mismatch)
    );

    // sram_clk reset copies, one flop per copy beside the engine
    wire [2:0] engine_rst_por, engine_rst;
    reset_copy engine_reset_por (.clk(sram_clk), .por(sram_rst_por), .rst_in(sram_rst_por), .rst(engine_rst_por));
    reset_copy engine_reset (.clk(sram_clk), .por(sram_rst_por), .rst_in(sram_rst), .rst(engine_rst));

    lookup_request_ram requests (
        .write_clk(core_clk), .write_enable(request_write_enable), .write_first(request_write_first),
        .write_host(request_write_host), .write_address(request_write_address),
        .write_header_code(request_header_code), .write_host_code(request_host_code),
        .write_second_code(request_second_code), .read_address(request_read_address), .read_code(request_read_code),
        .read_clk(sram_clk), .read_rst(engine_rst), .scrub_found(request_scrub_found),
        .scrub_address(request_scrub_address), .scrub_moved(request_scrub_moved), .scrub_code(request_scrub_code),
        .scrub_sweeping(request_scrub_sweeping), .scrub_mismatch(request_scrub_mismatch)
    );

    ecc_ram_2c #(.K(29), .AW(6), .OUTPUT_REGISTER(1)) answers (
        .write_clk(sram_clk), .write_enable(answer_write_enable), .write_address(answer_write_address),
        .write_code(answer_write_code),
        .read_clk(core_clk), .read_rst(core_rst), .read_enable(answer_read_enable),
        .read_address(answer_read_address), .read_zero(1'b0), .read_valid(answer_read_valid), .read_code(answer_read_code),
        .read_uncorrectable(answer_read_uncorrectable),
        .scrub_low(answer_scrub_low), .scrub_high(answer_scrub_high),
        .corrected_event(answer_corrected), .uncorrectable_event(answer_uncorrectable), .mismatch(answer_mismatch)
    );

    lookup_engine #(.READ_LATENCY(READ_LATENCY), .SWEEP_PERIOD(SWEEP_PERIOD)) engine (
        .sram_clk(sram_clk), .sram_rst_por(engine_rst_por), .sram_rst(engine_rst),
        .request_write_pointer(request_write_pointer), .request_read_pointer(request_read_pointer),
        .request_read_address(request_read_address), .request_read_code(request_read_code),
        .request_scrub_sweeping(request_scrub_sweeping),
        .request_scrub_found(request_scrub_found), .request_scrub_address(request_scrub_address),
        .request_scrub_moved(request_scrub_moved), .request_scrub_code(request_scrub_code),
        .answer_write_enable(answer_write_enable), .answer_write_address(answer_write_address),
        .answer_write_code(answer_write_code), .answer_write_pointer(answer_write_pointer),
        .answer_read_pointer(answer_read_pointer),
        .table_ready(sram_table_ready), .reset_status(sram_reset_status), .host_read_code(host_read_code),
        .clock_enable(clock_enable), .command_ce_n(command_ce_n), .command_we_n(command_we_n), .command_address(command_address),
        .write_data(write_data), .read_data(read_data),
        .events(engine_events), .mismatch(engine_mismatch)
    );

    zbt_io io (
        .clk(sram_clk), .clock_enable(clock_enable), .ce_n(command_ce_n), .we_n(command_we_n), .address(command_address),
        .write_data(write_data), .read_data(read_data),
        .sram_clk_pin(sram_clk_pin), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
        .sram_adv_ld_n(sram_adv_ld_n), .sram_a(sram_a), .sram_dq(sram_dq)
    );

    // sram_clk events and voter disagreements reach core_clk as counts; both are
    // registered once more, because the counts sit apart from the engine
    reg       engine_voter;
    reg [5:0] engine_counted;
    always @(posedge sram_clk) begin
        engine_voter <= engine_mismatch || request_scrub_mismatch;
        engine_counted <= engine_events;
    end

    wire sram_rst_por_voted = (engine_rst_por[0] & engine_rst_por[1]) | (engine_rst_por[0] & engine_rst_por[2]) | (engine_rst_por[1] & engine_rst_por[2]);
    wire core_rst_por_voted = (core_rst_por[0] & core_rst_por[1]) | (core_rst_por[0] & core_rst_por[2]) | (core_rst_por[1] & core_rst_por[2]);

    lookup_event_cross #(.N(7)) crossing (
        .source_clk(sram_clk), .source_rst(sram_rst_por_voted), .source_event({engine_voter, engine_counted}),
        .target_clk(core_clk), .target_rst(core_rst_por_voted), .target_event(crossed)
    );

    assign events = {crossed[3:0], client_events};

    always @(posedge core_clk) begin
        voter_error <= client_mismatch || answer_mismatch || crossed[6];
        ecc_corrected <= client_corrected || answer_corrected || crossed[4];
        ecc_uncorrectable <= client_uncorrectable || answer_uncorrectable || crossed[5];
    end

endmodule
