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
    input  wire [7:0]    lookup_events,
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

    // spi target
    wire [47:0] address;
    wire [2:0]  write_strobe;
    wire [95:0] write_data;
    reg  [31:0] read_data;
    wire        spi_mismatch;

    regbus_spi spi (
        .clk(core_clk), .rst(rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .address(address), .write_strobe(write_strobe), .write_data(write_data),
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

    // register file
    wire [38:0]  domain_reset_q, domain_reset_d;
    wire [95:0]  release_delay_q, release_delay_d;
    wire [35:0]  cell_reserve_q, cell_reserve_d;
    wire [35:0]  queue_reserve_q, queue_reserve_d;
    wire [11:0]  default_action_q, default_action_d;
    wire [11:0]  error_action_q, error_action_d;
    wire [395:0] trunc_length_q, trunc_length_d;
    wire [95:0]  load_value_q, load_value_d;
    wire [2:0]   load_toggle_q, load_toggle_d;
    wire [11:0]  flags_q, flags_d;
    wire [56:0]  table_index_q, table_index_d;
    wire [95:0]  table_low_q, table_low_d;
    wire [95:0]  table_high_q, table_high_d;
    wire [5:0]   table_state_q, table_state_d;
    wire [2:0]   table_write_q, table_write_d;
    wire [2:0]   table_error_q, table_error_d;
    wire [80:0]  mdio_command_q, mdio_command_d;
    wire [2:0]   mdio_start;
    wire [2:0]   mdio_busy;
    wire [15:0]  mdio_read_data;

    wire [3:0] flag_set = {lookup_events[3], |unit_voter_error, |unit_ecc_uncorrectable, buffer_events[9]};

    // write targets, decoded a cycle ahead from each copy's address, which is stable
    // for a whole word before its strobe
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
    localparam SELECT_TRUNC_LENGTH = 13;

    genvar c, j;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [15:0] at = address[16*c +: 16];
            wire [31:0] value = write_data[32*c +: 32];
            wire        strobe = write_strobe[c];
            wire [1:0]  table_state = table_state_q[2*c +: 2];
            wire        table_idle = table_state == TABLE_IDLE;
            wire        accepted = table_state == TABLE_REQUEST && host_ready;
            wire        finished = (accepted || table_state == TABLE_WAIT) && host_done;
            wire        read_back = finished && !table_write_q[c];
            wire        command_ok = value == 32'd1 || value == 32'd2;

            reg  [24:0] select;
            wire [15:0] trunc_at = at - TRUNC_LENGTH;
            always @(posedge core_clk) begin
                select <= 25'd0;
                select[SELECT_DOMAIN_RESET] <= at == DOMAIN_RESET;
                select[SELECT_RELEASE_DELAY] <= at == RELEASE_DELAY;
                select[SELECT_CELL_RESERVE] <= at == CELL_RESERVE;
                select[SELECT_QUEUE_RESERVE] <= at == QUEUE_RESERVE;
                select[SELECT_DEFAULT_ACTION] <= at == DEFAULT_ACTION;
                select[SELECT_ERROR_ACTION] <= at == ERROR_ACTION;
                select[SELECT_TIMEBASE_LOAD] <= at == TIMEBASE_LOAD;
                select[SELECT_FLAGS] <= at == FLAGS;
                select[SELECT_TABLE_INDEX] <= at == TABLE_INDEX;
                select[SELECT_TABLE_DATA_LOW] <= at == TABLE_DATA_LOW;
                select[SELECT_TABLE_DATA_HIGH] <= at == TABLE_DATA_HIGH;
                select[SELECT_TABLE_COMMAND] <= at == TABLE_COMMAND;
                select[SELECT_MDIO_COMMAND] <= at == MDIO_COMMAND;
                if (trunc_at < 16'd12) select[SELECT_TRUNC_LENGTH + trunc_at[3:0]] <= 1'b1;
            end
            wire [24:0] write = strobe ? select : 25'd0;

            // plain registers
            assign domain_reset_d[13*c +: 13] = write[SELECT_DOMAIN_RESET] ? value[12:0] : domain_reset_q[13*c +: 13];
            assign release_delay_d[32*c +: 32] = write[SELECT_RELEASE_DELAY] ? value : release_delay_q[32*c +: 32];
            assign cell_reserve_d[12*c +: 12] = write[SELECT_CELL_RESERVE] ? value[11:0] : cell_reserve_q[12*c +: 12];
            assign queue_reserve_d[12*c +: 12] = write[SELECT_QUEUE_RESERVE] ? value[11:0] : queue_reserve_q[12*c +: 12];
            assign default_action_d[4*c +: 4] = write[SELECT_DEFAULT_ACTION] ? value[3:0] : default_action_q[4*c +: 4];
            assign error_action_d[4*c +: 4] = write[SELECT_ERROR_ACTION] ? value[3:0] : error_action_q[4*c +: 4];

            // truncation lengths are held within 64 to 1,536 bytes
            wire [10:0] length = value < 32'd64 ? 11'd64 : value > 32'd1536 ? 11'd1536 : value[10:0];
            for (j = 0; j < 12; j = j + 1) begin : trunc
                assign trunc_length_d[132*c + 11*j +: 11] = write[SELECT_TRUNC_LENGTH + j] ?
                                                            length : trunc_length_q[132*c + 11*j +: 11];
            end

            // timebase load
            wire load = write[SELECT_TIMEBASE_LOAD];
            assign load_value_d[32*c +: 32] = load ? value : load_value_q[32*c +: 32];
            assign load_toggle_d[c] = load_toggle_q[c] ^ load;

            // sticky flags, a new event wins over a clear in the same cycle
            wire [3:0] clear = write[SELECT_FLAGS] ? value[3:0] : 4'd0;
            assign flags_d[4*c +: 4] = (flags_q[4*c +: 4] & ~clear) | flag_set;

            // table access, whose registers hold still while a command is outstanding
            wire [24:0] table_write = table_idle ? write : 25'd0;
            assign table_index_d[19*c +: 19] = table_write[SELECT_TABLE_INDEX] ? value[18:0] : table_index_q[19*c +: 19];
            assign table_low_d[32*c +: 32] = read_back ? host_read_data[31:0] :
                                             table_write[SELECT_TABLE_DATA_LOW] ? value : table_low_q[32*c +: 32];
            assign table_high_d[32*c +: 32] = read_back ? host_read_data[63:32] :
                                              table_write[SELECT_TABLE_DATA_HIGH] ? value : table_high_q[32*c +: 32];
            assign table_error_d[c] = read_back ? host_read_error : table_error_q[c];

            wire issue = table_write[SELECT_TABLE_COMMAND] && command_ok;
            assign table_write_d[c] = issue ? value[0] : table_write_q[c];
            assign table_state_d[2*c +: 2] = issue ? TABLE_REQUEST :
                                             finished ? TABLE_IDLE :
                                             accepted ? TABLE_WAIT : table_state;

            // mdio, a command written while busy is dropped
            wire mdio_load = write[SELECT_MDIO_COMMAND] && !mdio_busy[c];
            assign mdio_start[c] = mdio_load;
            assign mdio_command_d[27*c +: 27] = mdio_load ? {value[31:16], value[10:0]} : mdio_command_q[27*c +: 27];
        end
    endgenerate

    wire [15:0] register_mismatch;
    tmr_reg #(.W(13)) domain_reset_r (.clk(core_clk), .rst(rst), .d(domain_reset_d), .q(domain_reset_q), .mismatch(register_mismatch[0]));
    tmr_reg #(.W(32), .RESET(32'd2315)) release_delay_r (.clk(core_clk), .rst(rst), .d(release_delay_d), .q(release_delay_q), .mismatch(register_mismatch[1]));
    tmr_reg #(.W(12), .RESET(12'd448)) cell_reserve_r (.clk(core_clk), .rst(rst), .d(cell_reserve_d), .q(cell_reserve_q), .mismatch(register_mismatch[2]));
    tmr_reg #(.W(12), .RESET(12'd224)) queue_reserve_r (.clk(core_clk), .rst(rst), .d(queue_reserve_d), .q(queue_reserve_q), .mismatch(register_mismatch[3]));
    tmr_reg #(.W(4), .RESET(4'd2)) default_action_r (.clk(core_clk), .rst(rst), .d(default_action_d), .q(default_action_q), .mismatch(register_mismatch[4]));
    tmr_reg #(.W(4), .RESET(4'd3)) error_action_r (.clk(core_clk), .rst(rst), .d(error_action_d), .q(error_action_q), .mismatch(register_mismatch[5]));
    tmr_reg #(.W(132), .RESET({12{11'd128}})) trunc_length_r (.clk(core_clk), .rst(rst), .d(trunc_length_d), .q(trunc_length_q), .mismatch(register_mismatch[6]));
    tmr_reg #(.W(32)) load_value_r (.clk(core_clk), .rst(rst), .d(load_value_d), .q(load_value_q), .mismatch(register_mismatch[7]));
    tmr_reg #(.W(1)) load_toggle_r (.clk(core_clk), .rst(rst), .d(load_toggle_d), .q(load_toggle_q), .mismatch(register_mismatch[8]));
    tmr_reg #(.W(4)) flags_r (.clk(core_clk), .rst(rst), .d(flags_d), .q(flags_q), .mismatch(register_mismatch[9]));
    tmr_reg #(.W(19)) table_index_r (.clk(core_clk), .rst(rst), .d(table_index_d), .q(table_index_q), .mismatch(register_mismatch[10]));
    tmr_reg #(.W(32)) table_low_r (.clk(core_clk), .rst(rst), .d(table_low_d), .q(table_low_q), .mismatch(register_mismatch[11]));
    tmr_reg #(.W(32)) table_high_r (.clk(core_clk), .rst(rst), .d(table_high_d), .q(table_high_q), .mismatch(register_mismatch[12]));
    tmr_reg #(.W(4)) table_control_r (.clk(core_clk), .rst(rst),
        .d({table_state_d[4 +: 2], table_write_d[2], table_error_d[2], table_state_d[2 +: 2], table_write_d[1], table_error_d[1],
            table_state_d[0 +: 2], table_write_d[0], table_error_d[0]}),
        .q({table_state_q[4 +: 2], table_write_q[2], table_error_q[2], table_state_q[2 +: 2], table_write_q[1], table_error_q[1],
            table_state_q[0 +: 2], table_write_q[0], table_error_q[0]}),
        .mismatch(register_mismatch[13]));
    tmr_reg #(.W(27)) mdio_command_r (.clk(core_clk), .rst(rst), .d(mdio_command_d), .q(mdio_command_q), .mismatch(register_mismatch[14]));

    // mdio master
    regbus_mdio mdio (
        .clk(core_clk), .rst(rst),
        .start(mdio_start), .command(mdio_command_q), .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
        .mismatch(register_mismatch[15])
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
    assign timebase_load_value = load_value_q[31:0];
    assign host_valid = table_state_q[1:0] == TABLE_REQUEST;
    assign host_write = table_write_q[0];
    assign host_index = table_index_q[18:0];
    assign host_data = {table_high_q[31:0], table_low_q[31:0]};

    // read multiplexer in two registered steps, decode and select, both refreshed every
    // cycle and taken in the cycle after the sample point
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] now_other_copies = now[95:32];
    /* verilator lint_on UNUSEDSIGNAL */
    localparam [4:0] READ_NONE = 5'd0;
    localparam [4:0] READ_ID = 5'd1;
    localparam [4:0] READ_STATUS = 5'd2;
    localparam [4:0] READ_FLAGS = 5'd3;
    localparam [4:0] READ_DOMAIN_RESET = 5'd4;
    localparam [4:0] READ_TIMEBASE = 5'd5;
    localparam [4:0] READ_RELEASE_DELAY = 5'd6;
    localparam [4:0] READ_CELL_RESERVE = 5'd7;
    localparam [4:0] READ_QUEUE_RESERVE = 5'd8;
    localparam [4:0] READ_DEFAULT_ACTION = 5'd9;
    localparam [4:0] READ_ERROR_ACTION = 5'd10;
    localparam [4:0] READ_TABLE_INDEX = 5'd11;
    localparam [4:0] READ_TABLE_DATA_LOW = 5'd12;
    localparam [4:0] READ_TABLE_DATA_HIGH = 5'd13;
    localparam [4:0] READ_TABLE_COMMAND = 5'd14;
    localparam [4:0] READ_MDIO_COMMAND = 5'd15;
    localparam [4:0] READ_MDIO_STATUS = 5'd16;
    localparam [4:0] READ_TRUNC_LENGTH = 5'd17;

    wire [15:0] read_address = address[15:0];
    wire [15:0] trunc_offset = read_address - TRUNC_LENGTH;
    reg  [4:0]  read_select;
    always @(posedge core_clk) begin
        case (read_address)
            ID:              read_select <= READ_ID;
            STATUS:          read_select <= READ_STATUS;
            FLAGS:           read_select <= READ_FLAGS;
            DOMAIN_RESET:    read_select <= READ_DOMAIN_RESET;
            TIMEBASE:        read_select <= READ_TIMEBASE;
            RELEASE_DELAY:   read_select <= READ_RELEASE_DELAY;
            CELL_RESERVE:    read_select <= READ_CELL_RESERVE;
            QUEUE_RESERVE:   read_select <= READ_QUEUE_RESERVE;
            DEFAULT_ACTION:  read_select <= READ_DEFAULT_ACTION;
            ERROR_ACTION:    read_select <= READ_ERROR_ACTION;
            TABLE_INDEX:     read_select <= READ_TABLE_INDEX;
            TABLE_DATA_LOW:  read_select <= READ_TABLE_DATA_LOW;
            TABLE_DATA_HIGH: read_select <= READ_TABLE_DATA_HIGH;
            TABLE_COMMAND:   read_select <= READ_TABLE_COMMAND;
            MDIO_COMMAND:    read_select <= READ_MDIO_COMMAND;
            MDIO_STATUS:     read_select <= READ_MDIO_STATUS;
            default:         read_select <= trunc_offset < 16'd12 ? READ_TRUNC_LENGTH + trunc_offset[4:0] : READ_NONE;
        endcase
    end

    wire [3:0] trunc_select = read_select[3:0] - READ_TRUNC_LENGTH[3:0];
    reg [31:0] register_value;
    always @(posedge core_clk) begin
        case (read_select)
            READ_ID:              register_value <= ID_VALUE;
            READ_STATUS:          register_value <= {16'd0, link_up, clock_ok, ref_10m_present, synth_lock, plls_locked, table_ready};
            READ_FLAGS:           register_value <= {28'd0, flags_q[3:0]};
            READ_DOMAIN_RESET:    register_value <= {19'd0, domain_reset_q[12:0]};
            READ_TIMEBASE:        register_value <= now[31:0];
            READ_RELEASE_DELAY:   register_value <= release_delay_q[31:0];
            READ_CELL_RESERVE:    register_value <= {20'd0, cell_reserve_q[11:0]};
            READ_QUEUE_RESERVE:   register_value <= {20'd0, queue_reserve_q[11:0]};
            READ_DEFAULT_ACTION:  register_value <= {28'd0, default_action_q[3:0]};
            READ_ERROR_ACTION:    register_value <= {28'd0, error_action_q[3:0]};
            READ_TABLE_INDEX:     register_value <= {13'd0, table_index_q[18:0]};
            READ_TABLE_DATA_LOW:  register_value <= table_low_q[31:0];
            READ_TABLE_DATA_HIGH: register_value <= table_high_q[31:0];
            READ_TABLE_COMMAND:   register_value <= {30'd0, table_error_q[0], table_state_q[1:0] != TABLE_IDLE};
            READ_MDIO_COMMAND:    register_value <= {mdio_command_q[26:11], 5'd0, mdio_command_q[10:0]};
            READ_MDIO_STATUS:     register_value <= {15'd0, mdio_busy[0], mdio_read_data[15:0]};
            default:
                register_value <= read_select >= READ_TRUNC_LENGTH ?
                                  {21'd0, trunc_length_q[11*trunc_select +: 11]} : 32'd0;
        endcase
    end

    always @* read_data = counter_hit ? counter_value : register_value;

    // voter disagreement, one pulse per cycle, two cycles late everywhere
    reg local_disagree;
    always @(posedge core_clk) begin
        local_disagree <= |register_mismatch || spi_mismatch;
        voter_error <= !rst[0] && (local_disagree || stats_mismatch);
    end

endmodule
