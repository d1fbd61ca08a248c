`timescale 1ns/1ps

module regbus_tb;

    localparam int ID              = 'h000;
    localparam int STATUS          = 'h001;
    localparam int FLAGS           = 'h002;
    localparam int DOMAIN_RESET    = 'h003;
    localparam int TIMEBASE        = 'h004;
    localparam int TIMEBASE_LOAD   = 'h005;
    localparam int RELEASE_DELAY   = 'h010;
    localparam int CELL_RESERVE    = 'h011;
    localparam int TRUNC_LENGTH    = 'h020;
    localparam int TABLE_INDEX     = 'h030;
    localparam int TABLE_DATA_LOW  = 'h031;
    localparam int TABLE_DATA_HIGH = 'h032;
    localparam int TABLE_COMMAND   = 'h033;
    localparam int MDIO_COMMAND    = 'h040;
    localparam int MDIO_STATUS     = 'h041;

    // clock and power-up reset
    reg core_clk = 1'b0;
    always #5.882 core_clk = !core_clk;
    reg [2:0] core_rst_por = 3'b111;

    // spi
    reg  spi_sck = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso, spi_miso_oe;
    real half_period = 50.0;

    // mdio line with its pull-up
    wire mdc, mdio_out, mdio_oe;
    reg  phy_drive = 1'b0;
    reg  phy_value = 1'b1;
    wire mdio_line = mdio_oe ? mdio_out : phy_drive ? phy_value : 1'b1;

    // configuration and timebase
    wire [95:0]  cfg_release_delay;
    wire [35:0]  cfg_cell_reserve, cfg_queue_reserve;
    wire [11:0]  cfg_default_action, cfg_error_action;
    wire [395:0] cfg_trunc_length;
    wire [38:0]  reset_request;
    reg  [95:0]  now = 96'd0;
    wire         timebase_load_toggle;
    wire [31:0]  timebase_load_value;

    // table access
    wire        host_valid, host_write;
    wire [18:0] host_index;
    wire [63:0] host_data;
    reg         host_ready = 1'b0;
    reg         host_done = 1'b0;
    reg  [63:0] host_read_data = 64'd0;
    reg         host_read_error = 1'b0;

    // status
    reg        table_ready = 1'b0, plls_locked = 1'b0, synth_lock = 1'b0, ref_10m_present = 1'b0;
    reg  [9:0] clock_ok = 10'd0;
    reg  [1:0] link_up = 2'd0;

    // events, with the unit's own error outputs fed back as unit 13
    reg  [63:0] ingress_events = 64'd0;
    reg  [7:0]  congestion_drop = 8'd0;
    reg  [8:0]  lookup_events = 9'd0;
    reg  [15:0] buffer_events = 16'd0;
    reg  [3:0]  merge_events = 4'd0;
    reg  [15:0] egress_events = 16'd0;
    reg  [14:0] corrected_in = 15'd0, uncorrectable_in = 15'd0, voter_in = 15'd0;
    wire        voter_error, ecc_corrected, ecc_uncorrectable;
    wire [14:0] unit_ecc_corrected = corrected_in | {1'b0, ecc_corrected, 13'd0};
    wire [14:0] unit_ecc_uncorrectable = uncorrectable_in | {1'b0, ecc_uncorrectable, 13'd0};
    wire [14:0] unit_voter_error = voter_in | {1'b0, voter_error, 13'd0};

    register_bus #(.GOLDEN(0)) dut (
        .core_clk(core_clk), .core_rst_por(core_rst_por),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line),
        .cfg_release_delay(cfg_release_delay), .cfg_cell_reserve(cfg_cell_reserve),
        .cfg_queue_reserve(cfg_queue_reserve), .cfg_default_action(cfg_default_action),
        .cfg_error_action(cfg_error_action), .cfg_trunc_length(cfg_trunc_length),
        .reset_request(reset_request),
        .now(now), .timebase_load_toggle(timebase_load_toggle), .timebase_load_value(timebase_load_value),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error),
        .table_ready(table_ready), .plls_locked(plls_locked), .synth_lock(synth_lock),
        .ref_10m_present(ref_10m_present), .clock_ok(clock_ok), .link_up(link_up),
        .ingress_events(ingress_events), .congestion_drop(congestion_drop),
        .lookup_events(lookup_events), .buffer_events(buffer_events), .merge_events(merge_events),
        .egress_events(egress_events),
        .unit_ecc_corrected(unit_ecc_corrected), .unit_ecc_uncorrectable(unit_ecc_uncorrectable),
        .unit_voter_error(unit_voter_error),
        .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    // checking
    string test;
    bit    plant;
    int    errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("  error at %0d ns: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input longint unsigned got, input longint unsigned want);
        if (got !== want) fail($sformatf("%s reads %h, expected %h", what, got, want));
    endtask

    task automatic cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // event model, counted by register address
    int unsigned model [0:1023];
    initial foreach (model[a]) model[a] = 0;

    always @(posedge core_clk) begin
        if (core_rst_por[0]) foreach (model[a]) model[a] = 0;
        else begin
            for (int n = 0; n < 8; n++) begin
                for (int k = 0; k < 7; k++) if (ingress_events[8*n + k]) model['h100 + 16*n + k]++;
                if (congestion_drop[n]) model['h108 + 16*n]++;
            end
            for (int k = 0; k < 9; k++) if (lookup_events[k]) model['h180 + k]++;
            for (int k = 0; k < 13; k++) if (buffer_events[k]) model['h190 + k]++;
            for (int k = 0; k < 3; k++) if (merge_events[k]) model['h1A0 + k]++;
            for (int s = 0; s < 2; s++)
                for (int k = 0; k < 4; k++) if (egress_events[8*s + k]) model['h1B0 + 8*s + k]++;
            for (int u = 0; u < 15; u++) begin
                if (unit_ecc_corrected[u]) model['h200 + 2*u]++;
                if (unit_ecc_uncorrectable[u]) model['h201 + 2*u]++;
                if (unit_voter_error[u]) model['h240 + u]++;
            end
        end
    end

    // a counter read must find the tracker loaded from a fold that began after its counter
    // was addressed; the smallest margin is reported
    int  cycle = 0;
    int  target_changed = 0;
    int  first_load = -1;
    int  read_slack = 1 << 30;
    bit [8:0] target = 9'd0;
    always @(posedge core_clk) begin
        cycle++;
        if ({dut.stats.target_hit, dut.stats.target_lane, dut.stats.target_word} != target) begin
            target = {dut.stats.target_hit, dut.stats.target_lane, dut.stats.target_word};
            target_changed = cycle;
            first_load = -1;
        end
        if (dut.stats.load && first_load < 0 && cycle >= target_changed + 4) first_load = cycle;
        if (!core_rst_por[0] && dut.spi.read_stage[0] && dut.stats.read_hit) begin
            if (first_load < 0 || first_load + 1 > cycle) fail("counter read before its tracker was loaded");
            else if (cycle - first_load - 1 < read_slack) read_slack = cycle - first_load - 1;
        end
    end

    // event stimulus: 1 every input every cycle, 2 random, otherwise left to the test.
    // own_quiet keeps unit 13 for the unit's own error outputs.
    int traffic = 0;
    bit own_quiet = 1'b0;
    wire [14:0] unit_mask = own_quiet ? 15'h5FFF : 15'h7FFF;
    always @(negedge core_clk) begin
        if (traffic == 1) begin
            {ingress_events, congestion_drop, lookup_events, buffer_events, merge_events, egress_events} <= '1;
            {corrected_in, uncorrectable_in, voter_in} <= {3{unit_mask}};
        end else if (traffic == 2) begin
            ingress_events <= {$urandom, $urandom} & {$urandom, $urandom};
            congestion_drop <= 8'($urandom);
            lookup_events <= 9'($urandom);
            buffer_events <= 16'($urandom);
            merge_events <= 4'($urandom);
            egress_events <= 16'($urandom);
            corrected_in <= 15'($urandom & $urandom) & unit_mask;
            uncorrectable_in <= 15'($urandom) & unit_mask;
            voter_in <= 15'($urandom | $urandom) & unit_mask;
        end
    end

    task automatic quiet;
        traffic = 0;
        @(negedge core_clk);
        {ingress_events, congestion_drop, lookup_events, buffer_events, merge_events, egress_events} = '0;
        {corrected_in, uncorrectable_in, voter_in} = '0;
    endtask

    // spi_miso changes only 2 to 4 core cycles (23.5 to 47.1 ns) after a rising SCK edge
    realtime sck_rise = 0;
    always @(posedge spi_sck) sck_rise = $realtime;
    always @(spi_miso)
        if (!spi_cs_n && ($realtime - sck_rise < 23.4 || $realtime - sck_rise > 47.2))
            fail($sformatf("spi_miso changed %0.1f ns after a rising edge", $realtime - sck_rise));

    // spi master, mode 0; MISO is taken just before each rising edge
    typedef bit [7:0] byte_queue [$];

    task automatic spi_transfer(input byte_queue out, output byte_queue in, input int bits = -1);
        int total = bits < 0 ? out.size() * 8 : bits;
        bit [7:0] received = 8'd0;
        in = {};
        spi_cs_n = 1'b0;
        #(half_period);
        for (int i = 0; i < total; i++) begin
            spi_mosi = out[i / 8][7 - i % 8];
            #(half_period);
            received = {received[6:0], spi_miso};
            if (!spi_miso_oe) fail("spi_miso_oe low while selected");
            spi_sck = 1'b1;
            if (i % 8 == 7) in.push_back(received);
            #(half_period);
            spi_sck = 1'b0;
        end
        #(half_period);
        spi_cs_n = 1'b1;
        #(2 * half_period);
        if (spi_miso_oe) fail("spi_miso_oe high while deselected");
    endtask

    task automatic spi_write(input int address, input int unsigned values [$]);
        byte_queue out, in;
        out = {8'h02, 8'(address >> 8), 8'(address)};
        foreach (values[w]) out = {out, 8'(values[w] >> 24), 8'(values[w] >> 16), 8'(values[w] >> 8), 8'(values[w])};
        spi_transfer(out, in);
    endtask

    task automatic spi_write1(input int address, input int unsigned value);
        int unsigned values [$];
        values = {value};
        spi_write(address, values);
    endtask

    // a read that also records, for each counter word, the model count at the SCK edge
    // that samples it
    int unsigned sampled [0:255];

    task automatic spi_read(input int address, input int count, output int unsigned values [$]);
        bit [7:0] header [4];
        int unsigned word;
        header = '{8'h03, 8'(address >> 8), 8'(address), 8'h00};
        values = {};
        spi_cs_n = 1'b0;
        #(half_period);
        for (int i = 0; i < 32 * (count + 1); i++) begin
            spi_mosi = i < 32 ? header[i / 8][7 - i % 8] : 1'b0;
            #(half_period);
            word = {word[30:0], spi_miso};
            if (!spi_miso_oe) fail("spi_miso_oe low while selected");
            spi_sck = 1'b1;
            if (i % 32 == 31) begin
                if (i >= 32) values.push_back(word);
                if (i / 32 < count) sampled[i / 32] = model[(address + i / 32) & 'h3FF];
            end
            #(half_period);
            spi_sck = 1'b0;
        end
        #(half_period);
        spi_cs_n = 1'b1;
        #(2 * half_period);
    endtask

    task automatic expect_read(input int address, input int unsigned want);
        int unsigned values [$];
        spi_read(address, 1, values);
        expect_equal($sformatf("register %03h", address), values[0], want);
    endtask

    task automatic expect_block(input int address, input int unsigned want [$]);
        int unsigned values [$];
        spi_read(address, want.size(), values);
        foreach (want[w]) expect_equal($sformatf("register %03h", address + w), values[w], want[w]);
    endtask

    // flow lookup stand-in: random ready delay, then done after done_delay cycles
    bit [63:0]  table_entry [int];
    int         table_requests = 0;
    int         done_delay = 10;
    int         error_index = -1;
    bit         last_write;
    bit [18:0]  last_index;
    bit [63:0]  last_data;

    initial begin : stand_in
        bit [83:0] request;
        forever begin
            @(negedge core_clk);
            if (host_valid) begin
                request = {host_write, host_index, host_data};
                repeat ($urandom_range(0, 6)) begin
                    @(negedge core_clk);
                    if (!host_valid || {host_write, host_index, host_data} !== request) fail("host request changed before host_ready");
                end
                host_ready = 1'b1;
                @(negedge core_clk);
                host_ready = 1'b0;
                if (host_valid) fail("host_valid still high after acceptance");
                table_requests++;
                {last_write, last_index, last_data} = request;
                if (last_write) table_entry[last_index] = last_data;
                repeat (done_delay) @(negedge core_clk);
                host_read_data = last_write ? 64'd0 :
                                 table_entry.exists(last_index) ? table_entry[last_index] : {45'd0, last_index};
                host_read_error = !last_write && last_index == error_index;
                host_done = 1'b1;
                @(negedge core_clk);
                host_done = 1'b0;
                host_read_data = {$urandom, $urandom};
                host_read_error = $urandom;
            end
        end
    end

    // PHY at address 5 with a read delay close to the 300 ns limit
    localparam int PHY_ADDRESS = 5;
    real        phy_delay = 250.0;
    bit [15:0]  phy_register [0:31];
    int         phy_writes = 0;
    initial foreach (phy_register[r]) phy_register[r] = 16'h0100 + 16'(r);

    initial begin : phy
        int       ones;
        bit [1:0] start, opcode, turnaround;
        bit [4:0] phy_address, register;
        bit [15:0] data;
        forever begin
            ones = 0;
            forever begin
                @(posedge mdc);
                if (mdio_line) ones++;
                else if (ones >= 32) break;
                else ones = 0;
            end
            @(posedge mdc);
            start = {1'b0, mdio_line};
            if (start != 2'b01) fail("mdio frame without start pattern");
            for (int i = 0; i < 2; i++) begin @(posedge mdc); opcode = {opcode[0], mdio_line}; end
            for (int i = 0; i < 5; i++) begin @(posedge mdc); phy_address = {phy_address[3:0], mdio_line}; end
            for (int i = 0; i < 5; i++) begin @(posedge mdc); register = {register[3:0], mdio_line}; end
            if (opcode == 2'b10 && phy_address == PHY_ADDRESS) begin
                @(posedge mdc);
                #(phy_delay);
                phy_drive = 1'b1;
                phy_value = 1'b0;
                for (int i = 15; i >= 0; i--) begin
                    @(posedge mdc);
                    #(phy_delay);
                    phy_value = phy_register[register][i];
                end
                @(posedge mdc);
                #(phy_delay);
                phy_drive = 1'b0;
            end else if (opcode == 2'b01 && phy_address == PHY_ADDRESS) begin
                for (int i = 0; i < 2; i++) begin @(posedge mdc); turnaround = {turnaround[0], mdio_line}; end
                if (turnaround != 2'b10) fail("mdio write turnaround is not 10");
                for (int i = 0; i < 16; i++) begin @(posedge mdc); data = {data[14:0], mdio_line}; end
                phy_register[register] = data;
                phy_writes++;
            end
        end
    end

    always @* if (mdio_oe && phy_drive) fail("mdio driven from both ends");

    // mdc limits: period at least 400 ns, high and low at least 160 ns
    realtime mdc_rise = 0, mdc_fall = 0;
    always @(posedge mdc) begin
        if (mdc_rise > 0 && $realtime - mdc_rise < 400.0) fail($sformatf("mdc period %0.1f ns", $realtime - mdc_rise));
        if (mdc_fall > 0 && $realtime - mdc_fall < 160.0) fail("mdc low time below 160 ns");
        mdc_rise = $realtime;
    end
    always @(negedge mdc) begin
        if ($realtime - mdc_rise < 160.0) fail("mdc high time below 160 ns");
        mdc_fall = $realtime;
    end

    // tests
    task automatic test_reset;
        int unsigned values [$];
        int unsigned want [$];
        expect_block(ID, '{32'h5441_0100, 0, 0, 0, 0, 0});
        expect_block(RELEASE_DELAY, '{plant ? 2374 : 2373, 456, 232, 2, 3});
        want = {};
        repeat (12) want.push_back(128);
        expect_block(TRUNC_LENGTH, want);
        expect_block(TABLE_INDEX, '{0, 0, 0, 0});
        expect_block(MDIO_COMMAND, '{0, 0});
        spi_read('h100, 192, values);
        foreach (values[w]) expect_equal($sformatf("counter %03h", 'h100 + w), values[w], 0);
        spi_read('h200, 32, values);
        foreach (values[w]) expect_equal($sformatf("counter %03h", 'h200 + w), values[w], 0);
        spi_read('h240, 16, values);
        foreach (values[w]) expect_equal($sformatf("counter %03h", 'h240 + w), values[w], 0);
        for (int c = 0; c < 3; c++) begin
            expect_equal("cfg_release_delay", cfg_release_delay[32*c +: 32], 2373);
            expect_equal("cfg_cell_reserve", cfg_cell_reserve[12*c +: 12], 456);
            expect_equal("cfg_queue_reserve", cfg_queue_reserve[12*c +: 12], 232);
            expect_equal("cfg_default_action", cfg_default_action[4*c +: 4], 2);
            expect_equal("cfg_error_action", cfg_error_action[4*c +: 4], 3);
            for (int j = 0; j < 12; j++) expect_equal("cfg_trunc_length", cfg_trunc_length[132*c + 11*j +: 11], 128);
        end
        expect_equal("reset_request", reset_request, 0);
        expect_equal("host_valid", host_valid, 0);
        expect_equal("timebase_load_toggle", timebase_load_toggle, 0);
        expect_equal("mdio_oe", mdio_oe, 0);
        expect_equal("mdc", mdc, 0);
        expect_equal("voter_error", voter_error, 0);
    endtask

    task automatic check_configuration(input int unsigned values [5], input int unsigned lengths [12]);
        for (int c = 0; c < 3; c++) begin
            expect_equal("cfg_release_delay", cfg_release_delay[32*c +: 32], values[0]);
            expect_equal("cfg_cell_reserve", cfg_cell_reserve[12*c +: 12], values[1] & 'hFFF);
            expect_equal("cfg_queue_reserve", cfg_queue_reserve[12*c +: 12], values[2] & 'hFFF);
            expect_equal("cfg_default_action", cfg_default_action[4*c +: 4], values[3] & 'hF);
            expect_equal("cfg_error_action", cfg_error_action[4*c +: 4], values[4] & 'hF);
            for (int j = 0; j < 12; j++)
                expect_equal($sformatf("cfg_trunc_length %0d copy %0d", j, c), cfg_trunc_length[132*c + 11*j +: 11], lengths[j]);
        end
    endtask

    task automatic test_registers;
        int unsigned written [12];
        int unsigned clamped [12];
        int unsigned config_values [5];
        int unsigned values [$];
        bit toggle;
        real speeds [3] = '{50.0, 500.0, 68.5};

        foreach (speeds[s]) begin
            half_period = speeds[s];

            // release delay, held within 16 to 2^30 - 1
            written = '{0, 15, 16, 17, 'h3FFF_FFFF, 'h4000_0000, 'hFFFF_FFFF, 'h8000_0010, 2373, 100 + s, 0, 0};
            clamped = '{16, 16, 16, 17, 'h3FFF_FFFF, 'h3FFF_FFFF, 'h3FFF_FFFF, 'h3FFF_FFFF, 2373, 100 + s, 0, 0};
            if (plant) clamped[1] = 15;
            for (int j = 0; j < 10; j++) begin
                spi_write1(RELEASE_DELAY, written[j]);
                expect_read(RELEASE_DELAY, clamped[j]);
            end

            // configuration block in one transaction each way
            config_values = '{$urandom_range('h3FFF_FFFF, 16), $urandom, $urandom, $urandom, $urandom};
            spi_write(RELEASE_DELAY, '{config_values[0], config_values[1], config_values[2], config_values[3], config_values[4]});
            expect_block(RELEASE_DELAY, '{config_values[0], config_values[1] & 'hFFF, config_values[2] & 'hFFF,
                                          config_values[3] & 'hF, config_values[4] & 'hF});

            // truncation lengths, held within 64 to 1,536
            written = '{0, 63, 64, 65, 1000, 1535, 1536, 1537, 'hFFFF_FFFF, 'h8000_0100, 128, 700 + s};
            clamped = '{64, 64, 64, 65, 1000, 1535, 1536, 1536, 1536, 1536, 128, 700 + s};
            if (plant) clamped[1] = 63;
            values = {};
            foreach (written[j]) values.push_back(written[j]);
            spi_write(TRUNC_LENGTH, values);
            values = {};
            foreach (clamped[j]) values.push_back(clamped[j]);
            expect_block(TRUNC_LENGTH, values);
            check_configuration(config_values, clamped);

            // domain resets
            spi_write1(DOMAIN_RESET, 'hFFFF_FFFF);
            expect_read(DOMAIN_RESET, 'h1FFF);
            expect_equal("reset_request", reset_request, {3{13'h1FFF}});
            spi_write1(DOMAIN_RESET, 'h0A5A + s);
            expect_read(DOMAIN_RESET, 'h0A5A + s);
            expect_equal("reset_request", reset_request, {3{13'(32'h0A5A + s)}});
            spi_write1(DOMAIN_RESET, 0);
            expect_equal("reset_request", reset_request, 0);

            // status, timebase and identity
            {table_ready, plls_locked, synth_lock, ref_10m_present, clock_ok, link_up} = $urandom;
            now = {32'h1111_1111, 32'h2222_2222, 32'h8765_4321 + s};
            cycles(2);
            expect_block(ID, '{32'h5441_0100,
                               {16'd0, link_up, clock_ok, ref_10m_present, synth_lock, plls_locked, table_ready},
                               0, 0, 32'h8765_4321 + s, 0});

            // timebase load toggles and holds the value
            toggle = timebase_load_toggle;
            spi_write1(TIMEBASE_LOAD, 'h1234_5678 + s);
            expect_equal("timebase_load_value", timebase_load_value, 'h1234_5678 + s);
            expect_equal("timebase_load_toggle", timebase_load_toggle, !toggle);
            expect_read(TIMEBASE_LOAD, 0);

            // read-only and unmapped addresses
            spi_write(ID, '{'hFFFF_FFFF, 'hFFFF_FFFF, 'hFFFF_FFFF});
            expect_block(ID, '{32'h5441_0100, {16'd0, link_up, clock_ok, ref_10m_present, synth_lock, plls_locked, table_ready}, 0});
            spi_write('h006, '{1, 2, 3, 4});
            spi_write('h2FF, '{5, 6});
            expect_block('h006, '{0, 0, 0, 0});
            expect_block('h02C, '{0, 0, 0, 0});
            expect_block('h034, '{0});
            expect_block('h042, '{0});
            expect_block('h300, '{0, 0});

            // the address wraps from 0xFFFF to 0
            expect_block('hFFFF, '{0, 32'h5441_0100});

            // a command other than read or write is ignored
            begin
                byte_queue in;
                spi_transfer('{8'h0B, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h07}, in);
                foreach (in[i]) expect_equal("miso during an unknown command", in[i], 0);
            end
            check_configuration(config_values, clamped);
        end
        half_period = 50.0;
    endtask

    task automatic test_cut;
        byte_queue in;
        spi_write(RELEASE_DELAY, '{'h1111_1111, 'h222});

        // three data bytes, then a cut
        spi_transfer('{8'h02, 8'h00, 8'h10, 8'hAA, 8'hBB, 8'hCC}, in);
        expect_read(RELEASE_DELAY, 'h1111_1111);

        // one bit short of a word
        spi_transfer('{8'h02, 8'h00, 8'h10, 8'hAA, 8'hBB, 8'hCC, 8'hDD}, in, plant ? 56 : 55);
        expect_read(RELEASE_DELAY, 'h1111_1111);

        // one whole word then half of the next
        spi_transfer('{8'h02, 8'h00, 8'h10, 8'h00, 8'h00, 8'h0B, 8'hB8, 8'h00, 8'h00}, in);
        expect_block(RELEASE_DELAY, '{3000, 'h222});

        // cut inside the address, then a good transaction
        spi_transfer('{8'h02, 8'h00, 8'h10}, in, 20);
        spi_write1(RELEASE_DELAY, 'h3333);
        expect_read(RELEASE_DELAY, 'h3333);

        // a read cut short, then a full read
        spi_transfer('{8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, in);
        expect_read(ID, 32'h5441_0100);
        for (int c = 0; c < 3; c++) expect_equal("cfg_release_delay", cfg_release_delay[32*c +: 32], 'h3333);
    endtask

    task automatic read_counters_exact;
        int unsigned values [$];
        if (plant) model['h1A1]++;
        spi_read('h100, 192, values);
        foreach (values[w]) expect_equal($sformatf("counter %03h", 'h100 + w), values[w], model['h100 + w]);
        spi_read('h200, 32, values);
        foreach (values[w]) expect_equal($sformatf("counter %03h", 'h200 + w), values[w], model['h200 + w]);
        spi_read('h240, 16, values);
        foreach (values[w]) expect_equal($sformatf("counter %03h", 'h240 + w), values[w], model['h240 + w]);
    endtask

    task automatic read_counters_sampled(input int address, input int count);
        int unsigned values [$];
        spi_read(address, count, values);
        foreach (values[w])
            if (values[w] != sampled[w])
                fail($sformatf("counter %03h reads %0d, %0d at its sample point", address + w, values[w], sampled[w]));
    endtask

    task automatic test_counters;
        int start;

        // every input at once, every cycle, with reads in the middle of it; a read returns
        // the count at its sample point exactly
        traffic = 1;
        read_counters_sampled('h100, 16);
        read_counters_sampled('h180, 16);
        read_counters_sampled('h1B0, 16);
        read_counters_sampled('h200, 32);
        read_counters_sampled('h240, 15);
        cycles(3000);
        quiet();
        cycles(50);
        read_counters_exact();

        // random traffic with reads of random blocks
        traffic = 2;
        for (int i = 0; i < 40; i++) begin
            start = $urandom_range(0, 2) == 0 ? 'h200 + $urandom_range(0, 31) :
                    $urandom_range(0, 1) == 0 ? 'h240 + $urandom_range(0, 15) : 'h100 + $urandom_range(0, 191);
            read_counters_sampled(start, $urandom_range(1, 6));
            cycles($urandom_range(0, 50));
        end
        traffic = 1;
        cycles(2000);
        quiet();
        cycles(50);
        read_counters_exact();
        if (model['h100] < 5000) fail("burst did not run");
        $display("  smallest tracker margin at a counter read: %0d cycles", read_slack);
    endtask

    // power-up reset under full traffic, a counter read from the first cycle after it
    task automatic test_restart;
        spi_write(RELEASE_DELAY, '{'h1234, 'h77});
        traffic = 1;
        cycles(700);
        core_rst_por = 3'b111;
        cycles(5);
        core_rst_por = 3'b000;
        if (plant) model['h240] += 1;
        read_counters_sampled('h100, 8);
        read_counters_sampled('h240, 15);
        cycles(1500);
        quiet();
        cycles(50);
        read_counters_exact();
        expect_block(RELEASE_DELAY, '{2373, 456});
    endtask

    task automatic test_flags;
        expect_read(FLAGS, 0);
        @(negedge core_clk) buffer_events[9] = 1'b1;
        @(negedge core_clk) buffer_events[9] = 1'b0;
        expect_read(FLAGS, 'h1);
        @(negedge core_clk) uncorrectable_in[7] = 1'b1;
        @(negedge core_clk) uncorrectable_in[7] = 1'b0;
        @(negedge core_clk) voter_in[0] = 1'b1;
        @(negedge core_clk) voter_in[0] = 1'b0;
        @(negedge core_clk) lookup_events[3] = 1'b1;
        @(negedge core_clk) lookup_events[3] = 1'b0;
        expect_read(FLAGS, 'hF);

        // write 1 to clear, 0 leaves a flag alone
        spi_write1(FLAGS, 'h5);
        expect_read(FLAGS, plant ? 'hB : 'hA);
        spi_write1(FLAGS, 'h0);
        expect_read(FLAGS, 'hA);

        // a new event in the cycle of the clear keeps the flag
        buffer_events[9] = 1'b1;
        spi_write1(FLAGS, 'h1);
        buffer_events[9] = 1'b0;
        expect_read(FLAGS, 'hB);

        // other event bits leave the flags alone
        @(negedge core_clk) {buffer_events, lookup_events} = {16'hFDFF, 9'h1F7};
        @(negedge core_clk) {buffer_events, lookup_events} = 25'd0;
        spi_write1(FLAGS, 'hFFFF_FFFF);
        expect_read(FLAGS, 0);
    endtask

    task automatic wait_table_idle(input int limit);
        int unsigned values [$];
        for (int i = 0; i < limit; i++) begin
            spi_read(TABLE_COMMAND, 1, values);
            if (!values[0][0]) return;
        end
        fail("table command stays busy");
    endtask

    task automatic test_table;
        int requests;
        bit [63:0] entry = 64'h3000_0001_DEAD_BEEF;

        // write entry, all four registers in one transaction
        done_delay = 12;
        spi_write(TABLE_INDEX, '{'h1_2345, entry[31:0], entry[63:32], 1});
        wait_table_idle(20);
        expect_equal("table requests", table_requests, 1);
        expect_equal("host_write", last_write, 1);
        expect_equal("host_index", last_index, 'h1_2345);
        expect_equal("host_data", last_data, entry);
        expect_read(TABLE_COMMAND, 0);

        // read back with a slow answer; writes while busy are dropped
        spi_write(TABLE_DATA_LOW, '{0, 0});
        done_delay = 3000;
        spi_write1(TABLE_COMMAND, 2);
        expect_read(TABLE_COMMAND, 1);
        spi_write1(TABLE_DATA_LOW, 'h1111_1111);
        spi_write1(TABLE_INDEX, 'h7);
        spi_write1(TABLE_COMMAND, 1);
        expect_equal("host_index while busy", host_index, 'h1_2345);
        wait_table_idle(40);
        expect_equal("table requests", table_requests, 2);
        expect_equal("host_write", last_write, 0);
        expect_block(TABLE_INDEX, '{'h1_2345, plant ? entry[31:0] + 1 : entry[31:0], entry[63:32], 0});

        // an uncorrectable entry sets bit 1 until the next read
        done_delay = 5;
        error_index = 'h4_0001;
        spi_write1(TABLE_INDEX, 'h4_0001);
        spi_write1(TABLE_COMMAND, 2);
        wait_table_idle(20);
        expect_read(TABLE_COMMAND, 2);
        expect_read(TABLE_DATA_LOW, 'h4_0001);
        spi_write1(TABLE_COMMAND, 1);
        wait_table_idle(20);
        expect_read(TABLE_COMMAND, 2);
        spi_write1(TABLE_INDEX, 'h1_2345);
        spi_write1(TABLE_COMMAND, 2);
        wait_table_idle(20);
        expect_read(TABLE_COMMAND, 0);

        // other command values start nothing
        requests = table_requests;
        spi_write1(TABLE_COMMAND, 3);
        spi_write1(TABLE_COMMAND, 0);
        spi_write1(TABLE_COMMAND, 'h101);
        cycles(100);
        expect_equal("table requests", table_requests, requests);
        expect_read(TABLE_COMMAND, 0);
    endtask

    task automatic wait_mdio_idle;
        int unsigned values [$];
        for (int i = 0; i < 40; i++) begin
            spi_read(MDIO_STATUS, 1, values);
            if (!values[0][16]) return;
        end
        fail("mdio stays busy");
    endtask

    task automatic mdio_read(input int phy_address, input int register, input int unsigned want);
        spi_write1(MDIO_COMMAND, 32'h400 | (register << 5) | phy_address);
        wait_mdio_idle();
        expect_read(MDIO_STATUS, want);
    endtask

    task automatic test_mdio;
        int writes;

        // write, read back the command, read the PHY register
        spi_write1(MDIO_COMMAND, 32'hBEEF_0000 | (9 << 5) | PHY_ADDRESS);
        expect_read(MDIO_STATUS, 'h1_0000);
        wait_mdio_idle();
        expect_equal("phy register 9", phy_register[9], 'hBEEF);
        expect_read(MDIO_COMMAND, 32'hBEEF_0000 | (9 << 5) | PHY_ADDRESS);
        mdio_read(PHY_ADDRESS, 9, plant ? 'hBEEE : 'hBEEF);
        mdio_read(PHY_ADDRESS, 2, 'h0102);
        mdio_read(PHY_ADDRESS, 31, 'h011F);

        // nobody answers at address 7, so the pull-up reads back
        mdio_read(7, 2, 'hFFFF);

        // a command written while busy is dropped
        writes = phy_writes;
        spi_write1(MDIO_COMMAND, 32'h1234_0000 | (4 << 5) | PHY_ADDRESS);
        spi_write1(MDIO_COMMAND, 32'h5678_0000 | (6 << 5) | PHY_ADDRESS);
        expect_read(MDIO_COMMAND, 32'h1234_0000 | (4 << 5) | PHY_ADDRESS);
        wait_mdio_idle();
        cycles(100);
        expect_equal("phy writes", phy_writes, writes + 1);
        expect_equal("phy register 4", phy_register[4], 'h1234);
        expect_equal("phy register 6", phy_register[6], 'h0106);

        // a quicker PHY
        phy_delay = 5.0;
        mdio_read(PHY_ADDRESS, 4, 'h1234);
        phy_delay = 250.0;
    endtask

    task automatic test_examples;
        int        file;
        string     line, name, token;
        byte_queue mosi, miso, in;
        int        transactions = 0;
        string     path;
        if (!$value$plusargs("examples=%s", path)) begin
            fail("no +examples= path");
            return;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(line, file)) begin
            int position = 0;
            name = "";
            mosi = {};
            while (position < line.len() && line[position] != " " && line[position] != "\n") begin
                name = {name, string'(line[position])};
                position++;
            end
            if (name == "read" || name == "write" || name == "") continue;
            token = "";
            for (int i = position; i <= line.len(); i++) begin
                if (i == line.len() || line[i] == " " || line[i] == "\n") begin
                    if (token.len() > 0) mosi.push_back(8'(token.atohex()));
                    token = "";
                end else token = {token, string'(line[i])};
            end
            if (name == "mosi") begin
                spi_transfer(mosi, in);
            end else if (name == "miso") begin
                miso = mosi;
                if (plant) miso[miso.size() - 1] ^= 8'h01;
                transactions++;
                if (in.size() != miso.size()) fail("example lengths differ");
                foreach (miso[i]) expect_equal($sformatf("example byte %0d", i), in[i], miso[i]);
            end else fail($sformatf("unparsed example line: %s", line));
        end
        $fclose(file);
        if (transactions != 2) fail($sformatf("%0d example transactions, expected 2", transactions));
        expect_read(RELEASE_DELAY, 'h90B);
    endtask

    task automatic test_upset;
        int unsigned values [$];
        int unsigned counted;

        // a configuration copy
        spi_write1(RELEASE_DELAY, 'h1234);
        @(negedge core_clk);
        dut.release_delay_r.r1[4] = !dut.release_delay_r.r1[4];
        if (plant) dut.release_delay_r.r2[4] = !dut.release_delay_r.r2[4];
        for (int c = 0; c < 3; c++) expect_equal("cfg_release_delay under upset", cfg_release_delay[32*c +: 32], 'h1234);
        cycles(2);
        for (int c = 0; c < 3; c++) expect_equal("cfg_release_delay after upset", cfg_release_delay[32*c +: 32], 'h1234);
        expect_read(RELEASE_DELAY, 'h1234);
        expect_read('h24D, 1);

        // a copy of the statistics slot and the SPI address in mid-transaction, under traffic
        own_quiet = 1'b1;
        traffic = 2;
        cycles(200);
        @(negedge core_clk);
        dut.stats.slot_r.r2[3] = !dut.stats.slot_r.r2[3];
        fork
            spi_write1(CELL_RESERVE, 'h155);
            begin
                #(80 * half_period);
                @(negedge core_clk);
                dut.spi.address_r.r0[1] = !dut.spi.address_r.r0[1];
            end
        join

        // single bit in a counter word, flipped after the word's fold has written it
        fold_passed(5);
        dut.stats.ram.mem[5][17] = !dut.stats.ram.mem[5][17];
        cycles(500);
        quiet();
        cycles(50);
        read_counters_exact();
        expect_read(CELL_RESERVE, 'h155);
        expect_read('h012, 232);
        expect_read('h24D, 3);
        spi_read('h21A, 2, values);
        if (values[0] < 1) fail("corrected word not counted");
        expect_equal("uncorrectable count", values[1], 0);

        // two bits in a word are counted once, because the fold rewrites the word
        fold_passed(23);
        dut.stats.ram.mem[23][3] = !dut.stats.ram.mem[23][3];
        dut.stats.ram.mem[23][40] = !dut.stats.ram.mem[23][40];
        cycles(200);
        spi_read('h21B, 1, values);
        counted = values[0];
        if (counted < 1) fail("uncorrectable word not counted");
        cycles(3000);
        expect_read('h21B, counted);
    endtask

    // wait until the fold has rewritten a word and is some way from reading it again
    task automatic fold_passed(input int word);
        do @(negedge core_clk); while (dut.stats.read_slot != (word + 8) % 48);
    endtask

    // run one test per simulation
    initial begin
        if (!$value$plusargs("test=%s", test)) test = "none";
        plant = $test$plusargs("plant");
        cycles(4);
        core_rst_por = 3'b000;
        cycles(60);
        case (test)
            "reset":     test_reset();
            "registers": test_registers();
            "cut":       test_cut();
            "counters":  test_counters();
            "flags":     test_flags();
            "table":     test_table();
            "mdio":      test_mdio();
            "examples":  test_examples();
            "upset":     test_upset();
            "restart":   test_restart();
            default:     fail($sformatf("unknown test %s", test));
        endcase
        cycles(10);
        if (errors == 0) begin
            $display("PASS %s", test);
            $finish;
        end else begin
            $display("FAIL %s (%0d errors)", test, errors);
            $fatal(1);
        end
    end

    initial begin
        #50ms;
        $display("FAIL %s (time-out)", test);
        $fatal(1);
    end

endmodule
