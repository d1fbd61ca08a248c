module register_bus #(parameter GOLDEN = 0) (
    input  wire          core_clk,
    input  wire [2:0]    core_rst_por,
    input  wire          spi_sck,
    input  wire          spi_cs_n,
    input  wire          spi_mosi,
    output wire          spi_miso,
    output wire          spi_miso_oe,
    output wire          mdc,
    output wire          mdio_out,
    output wire          mdio_oe,
    input  wire          mdio_in,
    // configuration, three copies each
    output wire [95:0]   cfg_release_delay,
    output wire [35:0]   cfg_cell_reserve,
    output wire [35:0]   cfg_queue_reserve,
    output wire [11:0]   cfg_default_action,
    output wire [11:0]   cfg_error_action,
    output wire [395:0]  cfg_trunc_length,
    output wire [38:0]   reset_request,
    // timebase
    input  wire [95:0]   now,
    output wire          timebase_load_toggle,
    output wire [31:0]   timebase_load_value,
    // table access
    output wire          host_valid,
    output wire          host_write,
    output wire [18:0]   host_index,
    output wire [63:0]   host_data,
    input  wire          host_ready,
    input  wire          host_done,
    input  wire [63:0]   host_read_data,
    input  wire          host_read_error,
    // status, already in core_clk
    input  wire          table_ready,
    input  wire          plls_locked,
    input  wire          synth_lock,
    input  wire          ref_10m_present,
    input  wire [9:0]    clock_ok,
    input  wire [1:0]    link_up,
    // event pulses
    input  wire [63:0]   ingress_events,
    input  wire [7:0]    congestion_drop,
    input  wire [8:0]    lookup_events,
    input  wire [15:0]   buffer_events,
    input  wire [3:0]    merge_events,
    input  wire [15:0]   egress_events,
    input  wire [14:0]   unit_ecc_corrected,
    input  wire [14:0]   unit_ecc_uncorrectable,
    input  wire [14:0]   unit_voter_error,
    output reg           voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    localparam [15:0] ID              = 16'h000;
    localparam [15:0] STATUS          = 16'h001;
    localparam [15:0] FLAGS           = 16'h002;
    localparam [15:0] DOMAIN_RESET    = 16'h003;
    localparam [15:0] TIMEBASE        = 16'h004;
    localparam [15:0] TIMEBASE_LOAD   = 16'h005;
    localparam [15:0] RELEASE_DELAY   = 16'h010;
    localparam [15:0] CELL_RESERVE    = 16'h011;
    localparam [15:0] QUEUE_RESERVE   = 16'h012;
    localparam [15:0] DEFAULT_ACTION  = 16'h013;
    localparam [15:0] ERROR_ACTION    = 16'h014;
    localparam [15:0] TRUNC_LENGTH    = 16'h020;
    localparam [15:0] TABLE_INDEX     = 16'h030;
    localparam [15:0] TABLE_DATA_LOW  = 16'h031;
    localparam [15:0] TABLE_DATA_HIGH = 16'h032;
    localparam [15:0] TABLE_COMMAND   = 16'h033;
    localparam [15:0] MDIO_COMMAND    = 16'h040;
    localparam [15:0] MDIO_STATUS     = 16'h041;

    localparam [31:0] ID_VALUE = 32'h5441_0100 | (GOLDEN ? 32'd1 : 32'd0);

    localparam [1:0] TABLE_IDLE = 2'd0;
    localparam [1:0] TABLE_REQUEST = 2'd1;
    localparam [1:0] TABLE_WAIT = 2'd2;

    wire [2:0] rst = core_rst_por;
    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

    // spi target
    wire [47:0] address;
    wire [2:0]  write_next;
    wire [31:0] write_data;
    wire [31:0] read_data;
    wire        spi_mismatch;

    regbus_spi spi (
        .clk(core_clk), .rst(rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .address(address), .write_next(write_next), .write_data(write_data),
        .read_data(read_data),
        .mismatch(spi_mismatch)
    );

    // statistics
    wire        counter_hit;
    wire [31:0] counter_value;
    wire        stats_mismatch;

    regbus_stats stats (
        .clk(core_clk), .rst(rst),
        .ingress_events(ingress_events), .congestion_drop(congestion_drop),
        .lookup_events(lookup_events), .buffer_events(buffer_events),
        .merge_events(merge_events), .egress_events(egress_events),
        .unit_ecc_corrected(unit_ecc_corrected), .unit_ecc_uncorrectable(unit_ecc_uncorrectable),
        .unit_voter_error(unit_voter_error),
        .read_address(address[15:0]),
        .read_hit(counter_hit), .read_value(counter_value),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
        .mismatch(stats_mismatch)
    );

    // triplicated registers
    wire [38:0]  domain_reset_q, domain_reset_d;
    wire [95:0]  release_delay_q, release_delay_d;
    wire [35:0]  cell_reserve_q, cell_reserve_d;
    wire [35:0]  queue_reserve_q, queue_reserve_d;
    wire [11:0]  default_action_q, default_action_d;
    wire [11:0]  error_action_q, error_action_d;
    wire [395:0] trunc_length_q, trunc_length_d;
    wire [2:0]   load_toggle_q, load_toggle_d;
    wire [5:0]   table_state_q, table_state_d;
    wire [2:0]   table_write_q, table_write_d;
    wire [2:0]   mdio_reading_q, mdio_reading_d;
    wire [2:0]   mdio_start;
    wire [2:0]   mdio_busy;
    wire [15:0]  mdio_read_data;

    // copy 0 steers the plain data registers and gives the read decode
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]   load_index;
    wire [2:0]   read_back;
    wire [2:0]   load_low;
    wire [2:0]   load_high;
    wire [2:0]   load_timebase;
    wire [2:0]   clear_flags;
    wire [14:0]  address_block;
    wire [35:0]  address_low;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0] flag_set = {lookup_events[3], |unit_voter_error, |unit_ecc_uncorrectable, buffer_events[9]};

    // write strobes per target, registered from each copy's address in the cycle ahead of
    // the word's strobe. the address is stable for a whole word by then.
    localparam SELECT_DOMAIN_RESET = 0;
    localparam SELECT_RELEASE_DELAY = 1;
    localparam SELECT_CELL_RESERVE = 2;
    localparam SELECT_QUEUE_RESERVE = 3;
    localparam SELECT_DEFAULT_ACTION = 4;
    localparam SELECT_ERROR_ACTION = 5;
    localparam SELECT_TIMEBASE_LOAD = 6;
    localparam SELECT_FLAGS = 7;
    localparam SELECT_TABLE_INDEX = 8;
    localparam SELECT_TABLE_DATA_LOW = 9;
    localparam SELECT_TABLE_DATA_HIGH = 10;
    localparam SELECT_TABLE_COMMAND = 11;
    localparam SELECT_MDIO_COMMAND = 12;
    localparam [16*13-1:0] TARGET = {
        MDIO_COMMAND, TABLE_COMMAND, TABLE_DATA_HIGH, TABLE_DATA_LOW, TABLE_INDEX, FLAGS,
        TIMEBASE_LOAD, ERROR_ACTION, DEFAULT_ACTION, QUEUE_RESERVE, CELL_RESERVE, RELEASE_DELAY,
        DOMAIN_RESET};

    // truncation lengths are held within 64 to 1,536. the clamp is registered from the
    // shift register and the lengths are written a cycle after the strobe, so the compare
    // is off the path into the copies. the word stays in the shift register for several
    // cycles after its strobe, and the address a cycle longer.
    wire below = ~|write_data[31:6];
    wire above = |write_data[31:11] || (&write_data[10:9] && |write_data[8:0]);
    reg [10:0] length;
    always @(posedge core_clk)
        length <= below ? 11'd64 : above ? 11'd1536 : write_data[10:0];

    // the release delay is held within 16 to 2^30 - 1 the same way
    wire delay_below = ~|write_data[31:4];
    wire delay_above = |write_data[31:30];
    reg [31:0] delay;
    always @(posedge core_clk)
        delay <= delay_below ? 32'd16 : delay_above ? 32'h3fff_ffff : write_data;

    genvar c, j;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [15:0] at = address[16*c +: 16];
            wire        next = write_next[c];
            wire [1:0]  table_state = table_state_q[2*c +: 2];
            wire        table_idle = table_state == TABLE_IDLE;
            wire        accepted = table_state == TABLE_REQUEST && host_ready;
            wire        finished = (accepted || table_state == TABLE_WAIT) && host_done;
            wire        command_ok = write_data == 32'd1 || write_data == 32'd2;

            // the strobes are rebuilt every cycle, so they need no voter. each is a flop that
            // takes the match of the low address bits and is held in reset unless the upper
            // bits match, which leaves only the two decoders in LUTs.
            wire        upper = at[15:7] == 9'd0;
            wire [4:0]  block;
            wire [11:0] low;
            for (j = 0; j < 5; j = j + 1) begin : block_match
                localparam [2:0] BLOCK = j;
                assign address_block[5*c + j] = upper && at[6:4] == BLOCK;
                assign block[j] = next && address_block[5*c + j];
            end
            for (j = 0; j < 12; j = j + 1) begin : low_match
                localparam [3:0] LOW = j;
                assign low[j] = at[3:0] == LOW;
            end
            assign address_low[12*c +: 12] = low;

            reg  [12:0] write;
            reg  [11:0] trunc_next;
            reg  [11:0] trunc_write;
            reg         delay_write;
            for (j = 0; j < 13; j = j + 1) begin : target
                localparam [15:0] AT = TARGET[16*j +: 16];
                always @(posedge core_clk)
                    if (!block[AT[6:4]]) write[j] <= 1'b0;
                    else write[j] <= low[AT[3:0]];
            end
            always @(posedge core_clk) begin
                if (!block[TRUNC_LENGTH[6:4]]) trunc_next <= 12'd0;
                else trunc_next <= low;
                trunc_write <= trunc_next;
                delay_write <= write[SELECT_RELEASE_DELAY];
            end

            // configuration
            assign domain_reset_d[13*c +: 13] = write[SELECT_DOMAIN_RESET] ? write_data[12:0] : domain_reset_q[13*c +: 13];
            assign release_delay_d[32*c +: 32] = delay_write ? delay : release_delay_q[32*c +: 32];
            assign cell_reserve_d[12*c +: 12] = write[SELECT_CELL_RESERVE] ? write_data[11:0] : cell_reserve_q[12*c +: 12];
            assign queue_reserve_d[12*c +: 12] = write[SELECT_QUEUE_RESERVE] ? write_data[11:0] : queue_reserve_q[12*c +: 12];
            assign default_action_d[4*c +: 4] = write[SELECT_DEFAULT_ACTION] ? write_data[3:0] : default_action_q[4*c +: 4];
            assign error_action_d[4*c +: 4] = write[SELECT_ERROR_ACTION] ? write_data[3:0] : error_action_q[4*c +: 4];
            for (j = 0; j < 12; j = j + 1) begin : trunc
                assign trunc_length_d[132*c + 11*j +: 11] = trunc_write[j] ? length : trunc_length_q[132*c + 11*j +: 11];
            end

            // timebase load
            assign load_timebase[c] = write[SELECT_TIMEBASE_LOAD];
            assign load_toggle_d[c] = load_toggle_q[c] ^ write[SELECT_TIMEBASE_LOAD];

            assign clear_flags[c] = write[SELECT_FLAGS];

            // table access, whose registers hold still while a command is outstanding
            wire [12:0] table_write = table_idle ? write : 13'd0;
            wire        issue = table_write[SELECT_TABLE_COMMAND] && command_ok;
            assign read_back[c] = finished && !table_write_q[c];
            assign load_low[c] = table_write[SELECT_TABLE_DATA_LOW];
            assign load_high[c] = table_write[SELECT_TABLE_DATA_HIGH];
            assign load_index[c] = table_write[SELECT_TABLE_INDEX];
            assign table_write_d[c] = issue ? write_data[0] : table_write_q[c];
            assign table_state_d[2*c +: 2] = issue ? TABLE_REQUEST :
                                             finished ? TABLE_IDLE :
                                             accepted ? TABLE_WAIT : table_state;

            // mdio, a command written while busy is dropped
            assign mdio_start[c] = write[SELECT_MDIO_COMMAND] && !mdio_busy[c];
            assign mdio_reading_d[c] = mdio_start[c] ? write_data[10] : mdio_reading_q[c];
        end
    endgenerate

    wire [10:0] register_mismatch;
    tmr_reg #(.W(13)) domain_reset_r (.clk(core_clk), .rst(rst), .d(domain_reset_d), .q(domain_reset_q), .mismatch(register_mismatch[0]));
    tmr_reg #(.W(32), .RESET(32'd2373)) release_delay_r (.clk(core_clk), .rst(rst), .d(release_delay_d), .q(release_delay_q), .mismatch(register_mismatch[1]));
    tmr_reg #(.W(12), .RESET(12'd456)) cell_reserve_r (.clk(core_clk), .rst(rst), .d(cell_reserve_d), .q(cell_reserve_q), .mismatch(register_mismatch[2]));
    tmr_reg #(.W(12), .RESET(12'd232)) queue_reserve_r (.clk(core_clk), .rst(rst), .d(queue_reserve_d), .q(queue_reserve_q), .mismatch(register_mismatch[3]));
    tmr_reg #(.W(4), .RESET(4'd2)) default_action_r (.clk(core_clk), .rst(rst), .d(default_action_d), .q(default_action_q), .mismatch(register_mismatch[4]));
    tmr_reg #(.W(4), .RESET(4'd3)) error_action_r (.clk(core_clk), .rst(rst), .d(error_action_d), .q(error_action_q), .mismatch(register_mismatch[5]));
    tmr_reg #(.W(132), .RESET({12{11'd128}})) trunc_length_r (.clk(core_clk), .rst(rst), .d(trunc_length_d), .q(trunc_length_q), .mismatch(register_mismatch[6]));
    tmr_reg #(.W(1)) load_toggle_r (.clk(core_clk), .rst(rst), .d(load_toggle_d), .q(load_toggle_q), .mismatch(register_mismatch[7]));
    tmr_reg #(.W(3)) table_control_r (.clk(core_clk), .rst(rst),
        .d({table_state_d[4 +: 2], table_write_d[2], table_state_d[2 +: 2], table_write_d[1], table_state_d[0 +: 2], table_write_d[0]}),
        .q({table_state_q[4 +: 2], table_write_q[2], table_state_q[2 +: 2], table_write_q[1], table_state_q[0 +: 2], table_write_q[0]}),
        .mismatch(register_mismatch[8]));
    tmr_reg #(.W(1)) mdio_reading_r (.clk(core_clk), .rst(rst), .d(mdio_reading_d), .q(mdio_reading_q), .mismatch(register_mismatch[9]));

    // plain registers: status flags, the table request (index and entry data, like any
    // descriptor in flight), the timebase load value and the mdio frame fields. a new flag
    // event wins over a clear in the same cycle.
    reg [3:0]  flags;
    always @(posedge core_clk)
        if (rst_voted) flags <= 4'd0;
        else flags <= (flags & ~(clear_flags[0] ? write_data[3:0] : 4'd0)) | flag_set;

    reg [18:0] table_index;
    reg [31:0] table_low, table_high;
    reg        table_error;
    reg [31:0] load_value;
    reg [25:0] mdio_command;
    always @(posedge core_clk) begin
        if (rst_voted) begin
            table_index <= 19'd0;
            table_low <= 32'd0;
            table_high <= 32'd0;
            table_error <= 1'b0;
            load_value <= 32'd0;
            mdio_command <= 26'd0;
        end else begin
            if (read_back[0]) begin
                table_low <= host_read_data[31:0];
                table_high <= host_read_data[63:32];
                table_error <= host_read_error;
            end else begin
                if (load_low[0]) table_low <= write_data;
                if (load_high[0]) table_high <= write_data;
            end
            if (load_index[0]) table_index <= write_data[18:0];
            if (load_timebase[0]) load_value <= write_data;
            if (mdio_start[0]) mdio_command <= {write_data[31:16], write_data[9:0]};
        end
    end

    // mdio master
    regbus_mdio mdio (
        .clk(core_clk), .rst(rst),
        .start(mdio_start), .reading(mdio_reading_q), .command(mdio_command),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
        .mismatch(register_mismatch[10])
    );

    // outputs, copy 0 where a single wire leaves the unit
    assign cfg_release_delay = release_delay_q;
    assign cfg_cell_reserve = cell_reserve_q;
    assign cfg_queue_reserve = queue_reserve_q;
    assign cfg_default_action = default_action_q;
    assign cfg_error_action = error_action_q;
    assign cfg_trunc_length = trunc_length_q;
    assign reset_request = domain_reset_q;
    assign timebase_load_toggle = load_toggle_q[0];
    assign timebase_load_value = load_value;
    assign host_valid = table_state_q[1:0] == TABLE_REQUEST;
    assign host_write = table_write_q[0];
    assign host_index = table_index;
    assign host_data = {table_high, table_low};

    // read multiplexer in two registered steps, decode and select, both refreshed every
    // cycle and taken in the cycle after the sample point. each source is taken by flops
    // held in reset while it is not addressed, so the select is an OR of the sources.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] now_other_copies = now[95:32];
    /* verilator lint_on UNUSEDSIGNAL */
    localparam SOURCES = 28;
    localparam [16*SOURCES-1:0] SOURCE_ADDRESS = {
        MDIO_STATUS, MDIO_COMMAND, TABLE_COMMAND, TABLE_DATA_HIGH, TABLE_DATA_LOW, TABLE_INDEX,
        ERROR_ACTION, DEFAULT_ACTION, QUEUE_RESERVE, CELL_RESERVE, RELEASE_DELAY, TIMEBASE,
        DOMAIN_RESET, FLAGS, STATUS, ID,
        TRUNC_LENGTH + 16'd11, TRUNC_LENGTH + 16'd10, TRUNC_LENGTH + 16'd9, TRUNC_LENGTH + 16'd8,
        TRUNC_LENGTH + 16'd7, TRUNC_LENGTH + 16'd6, TRUNC_LENGTH + 16'd5, TRUNC_LENGTH + 16'd4,
        TRUNC_LENGTH + 16'd3, TRUNC_LENGTH + 16'd2, TRUNC_LENGTH + 16'd1, TRUNC_LENGTH};
    wire [32*SOURCES-1:0] source_value;
    assign source_value[32*12 +: 32*16] = {
        {15'd0, mdio_busy[0], mdio_read_data},
        {mdio_command[25:10], 5'd0, mdio_reading_q[0], mdio_command[9:0]},
        {30'd0, table_error, table_state_q[1:0] != TABLE_IDLE},
        table_high, table_low, {13'd0, table_index},
        {28'd0, error_action_q[3:0]}, {28'd0, default_action_q[3:0]},
        {20'd0, queue_reserve_q[11:0]}, {20'd0, cell_reserve_q[11:0]}, release_delay_q[31:0], now[31:0],
        {19'd0, domain_reset_q[12:0]}, {28'd0, flags},
        {16'd0, link_up, clock_ok, ref_10m_present, synth_lock, plls_locked, table_ready}, ID_VALUE};

    reg [SOURCES-1:0]    read_is;
    reg [32*SOURCES-1:0] taken;
    reg [31:0]           register_value;
    integer k;
    always @* begin
        register_value = 32'd0;
        for (k = 0; k < SOURCES; k = k + 1) register_value = register_value | taken[32*k +: 32];
    end

    // the read decode takes copy 0's address matches
    wire [4:0]  read_block = address_block[4:0];
    wire [11:0] read_low = address_low[11:0];
    genvar s;
    generate
        for (s = 0; s < 12; s = s + 1) begin : trunc_source
            assign source_value[32*s +: 32] = {21'd0, trunc_length_q[11*s +: 11]};
        end
        for (s = 0; s < SOURCES; s = s + 1) begin : source
            localparam [15:0] AT = SOURCE_ADDRESS[16*s +: 16];
            always @(posedge core_clk) begin
                if (!read_block[AT[6:4]]) read_is[s] <= 1'b0;
                else read_is[s] <= read_low[AT[3:0]];
                if (!read_is[s]) taken[32*s +: 32] <= 32'd0;
                else taken[32*s +: 32] <= source_value[32*s +: 32];
            end
        end
    endgenerate

    // no register source is selected at a counter address, so the two can be ORed
    assign read_data = register_value | (counter_hit ? counter_value : 32'd0);

    // voter disagreement, one pulse per cycle, two cycles late everywhere
    reg local_disagree;
    always @(posedge core_clk) begin
        local_disagree <= |register_mismatch || spi_mismatch;
        voter_error <= !rst_voted && (local_disagree || stats_mismatch);
    end

endmodule
