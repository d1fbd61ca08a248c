`timescale 1ps / 1ps
module ingress_tb;

    localparam MAX_BYTES = 262144;
    localparam MAX_FRAMES = 1024;
    localparam FIELDS = 10;
    localparam [2:0] PORT = 3'd5;

    localparam EXPECT_COMMIT = 0, EXPECT_FCS = 1, EXPECT_LENGTH = 2, EXPECT_RX_ER = 3;
    localparam ACTION_RX_RESET = 1, ACTION_CORE_RESET = 2, ACTION_RX_RESET_BEFORE = 3, ACTION_POWER_STOPPED = 4;

    // vectors
    reg [7:0]  frame_bytes [0:MAX_BYTES-1];
    reg [63:0] meta [0:FIELDS*MAX_FRAMES+1];
    integer    frames;
    integer    hold;
    string     scenario;
    string     stem;
    integer    errors = 0;
    bit        broken;

    function automatic integer field(input integer frame, input integer index);
        field = integer'(meta[2 + frame*FIELDS + index]);
    endfunction

    function automatic [63:0] field64(input integer frame, input integer index);
        field64 = meta[2 + frame*FIELDS + index];
    endfunction

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) $display("%0t ERROR %s", $time, message);
    endtask

    // clocks: rx_clk and core_clk wander independently within +-100 ppm
    reg rx_clk = 1'b0;
    reg core_clk = 1'b0;
    bit rx_halt = 1'b0;
    reg tx_clk = 1'b0;
    integer rx_ppm = 0, core_ppm = 0;
    integer rx_fraction = 0, core_fraction = 0;

    // The coincide scenario locks the clocks at 8 and 12 ns, so that every second
    // core_clk rising edge falls in the time step of an rx_clk rising edge, and a zero
    // delay puts that core_clk edge after the rx_clk edge, as the top-level clock model
    // does when its output meets a receive clock from the testbench.
    initial begin
        if ($test$plusargs("scenario=coincide")) begin
            #8000;
            forever begin
                rx_clk = 1'b1;
                #4000;
                rx_clk = 1'b0;
                #4000;
            end
        end
        #(1000 + $urandom % 8000);
        forever begin
            integer extra;
            wait (!rx_halt);
            rx_fraction = rx_fraction - rx_ppm * 8;
            extra = rx_fraction / 1000;
            rx_fraction = rx_fraction - extra * 1000;
            rx_clk = 1'b1;
            #4000;
            rx_clk = 1'b0;
            #(4000 + extra);
        end
    end

    initial begin
        if ($test$plusargs("scenario=coincide")) begin
            #8000;
            forever begin
                #0 core_clk = 1'b1;
                #6000;
                core_clk = 1'b0;
                #6000;
            end
        end
        #(1000 + $urandom % 11765);
        forever begin
            integer extra;
            core_fraction = core_fraction + 765 - core_ppm * 12;
            extra = core_fraction / 1000;
            core_fraction = core_fraction - extra * 1000;
            core_clk = 1'b1;
            #5882;
            core_clk = 1'b0;
            #(5882 + extra);
        end
    end

    initial begin
        #3000;
        forever begin
            tx_clk = 1'b1;
            #4000;
            tx_clk = 1'b0;
            #4000;
        end
    end

    // new offset targets every few microseconds
    initial begin
        forever begin
            integer rx_target, core_target, step;
            rx_target = integer'($urandom % 201) - 100;
            core_target = integer'($urandom % 201) - 100;
            for (step = 0; step < 50; step = step + 1) begin
                #(100000);
                rx_ppm = rx_ppm + (rx_target - rx_ppm) / 8;
                core_ppm = core_ppm + (core_target - core_ppm) / 8;
            end
        end
    end

    // timebase, three gray copies
    reg [31:0] tx_count = 32'd0;
    reg [31:0] tx_gray = 32'd0;
    always @(posedge tx_clk) begin
        tx_count <= tx_count + 32'd1;
        tx_gray <= (tx_count + 32'd1) ^ ((tx_count + 32'd1) >> 1);
    end

    // device under test
    reg  [2:0]   rx_rst_por = 3'b111;
    reg  [2:0]   rx_rst = 3'b111;
    reg  [2:0]   core_rst_por = 3'b111;
    reg  [2:0]   core_rst = 3'b111;
    reg  [3:0]   rgmii_rxd = 4'hD;
    reg          rgmii_rx_ctl = 1'b0;
    wire         rx_toggle;
    wire         header_valid;
    wire [215:0] header_code;
    reg          header_take = 1'b0;
    // the lookup's take crosses two boundary stages to the port, and the lookup
    // takes no header of the port until the lowered header_valid can be seen
    reg  [1:0]   take_stages = 2'b00;
    wire         take_crossing = header_take || take_stages != 2'b00;
    reg          copy_valid = 1'b0;
    reg  [5:0]   copy_beats = 6'd0;
    wire         copy_ready;
    wire         beat_valid;
    wire [287:0] beat_code;
    wire         beat_last;
    wire         beat_uncorrectable;
    reg          beat_ready = 1'b0;
    reg          flush = 1'b0;
    wire [7:0]   events;
    wire         voter_error;
    wire         ecc_corrected;
    wire         ecc_uncorrectable;

    ingress_port #(.PORT(PORT)) dut (
        .rx_clk(rx_clk), .rx_rst_por(rx_rst_por), .rx_rst(rx_rst),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .timebase_gray({3{tx_gray}}), .rx_toggle(rx_toggle),
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .copy_valid(copy_valid), .copy_beats(copy_beats), .copy_ready(copy_ready),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_last(beat_last),
        .beat_uncorrectable(beat_uncorrectable), .beat_ready(beat_ready), .flush(flush),
        .events(events), .voter_error(voter_error),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    // decoders for the checks
    wire [63:0] header_data [0:2];
    wire [2:0]  header_single, header_double;
    wire [63:0] beat_data [0:3];
    wire [3:0]  beat_single, beat_double;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : header_check
            wire [71:0] fixed;
            secded_dec #(.K(64)) dec (.code(header_code[72*g +: 72]), .corrected(fixed), .data(header_data[g]),
                                      .single(header_single[g]), .double(header_double[g]));
        end
        for (g = 0; g < 4; g = g + 1) begin : beat_check
            wire [71:0] fixed;
            secded_dec #(.K(64)) dec (.code(beat_code[72*g +: 72]), .corrected(fixed), .data(beat_data[g]),
                                      .single(beat_single[g]), .double(beat_double[g]));
        end
    endgenerate

    // event counts
    integer event_count [0:7];
    integer corrected_count = 0, uncorrectable_count = 0, voter_count = 0;
    integer toggles = 0;
    reg     toggle_seen = 1'b0;
    integer k;

    initial for (k = 0; k < 8; k = k + 1) event_count[k] = 0;

    always @(posedge core_clk) begin
        for (int e = 0; e < 8; e = e + 1)
            if (events[e]) event_count[e] = event_count[e] + 1;
        if (ecc_corrected) corrected_count = corrected_count + 1;
        if (ecc_uncorrectable) uncorrectable_count = uncorrectable_count + 1;
        if (voter_error) voter_count = voter_count + 1;
    end

    // a word must never land on a complete beat that has not moved on
    always @(posedge core_clk)
        if (dut.reader.word_arrival && dut.reader.assembled_q[2:0] == 3'd4 && !dut.reader.transfer)
            fail("data word overwrote a waiting beat");

    always @(posedge rx_clk) begin
        if (rx_toggle != toggle_seen) toggles = toggles + 1;
        toggle_seen <= rx_toggle;
    end

    // per-frame state
    bit     maybe [0:MAX_FRAMES-1];
    integer sfd_count [0:MAX_FRAMES-1];
    integer sent = 0;
    bit     driver_done = 1'b0;
    bit     hold_open = 1'b0;

    // expected losses from damaged headers, and the damaged data word
    bit     dropped_on_purpose [0:MAX_FRAMES-1];
    integer bad_frame = -1, bad_word = -1;

    // RGMII source: the low nibble is set half a cycle before the rising edge
    // that samples it, the high nibble before the falling edge
    task automatic put_byte(input [7:0] value, input valid, input error);
        @(negedge rx_clk);
        #200;
        rgmii_rxd = value[3:0];
        rgmii_rx_ctl = valid;
        @(posedge rx_clk);
        #200;
        rgmii_rxd = value[7:4];
        rgmii_rx_ctl = valid ^ error;
    endtask

    task automatic rx_reset_pulse(input integer delay, input integer cycles);
        repeat (delay) @(posedge rx_clk);
        #300;
        rx_rst = 3'b111;
        repeat (cycles) @(posedge rx_clk);
        #300;
        rx_rst = 3'b000;
    endtask

    integer core_reset_end_cycle = -1;
    integer core_cycle = 0;

    task automatic core_reset_pulse(input integer cycles);
        @(posedge core_clk);
        #300;
        core_rst = 3'b111;
        repeat (cycles) @(posedge core_clk);
        #300;
        core_rst = 3'b000;
    endtask

    task automatic send_frame(input integer n);
        integer offset, length, error_at, gap, preamble, action, action_at, action_length, j;
        offset = field(n, 0);
        length = field(n, 1);
        error_at = field(n, 3);
        gap = field(n, 4);
        preamble = field(n, 5);
        action = field(n, 8);
        action_at = field(n, 9) & 16'hFFFF;
        action_length = field(n, 9) >>> 16;

        // the gap first, so that the previous frame has ended before the reset
        for (j = 0; j < gap; j = j + 1) put_byte(8'hDD, 1'b0, 1'b0);
        if (action == ACTION_POWER_STOPPED) power_up_stopped();

        if (action == ACTION_RX_RESET_BEFORE) begin
            // the reset ends so that the first preamble byte is the first thing the MAC sees
            @(posedge rx_clk);
            #300;
            rx_rst = 3'b111;
            for (j = 0; j < action_length; j = j + 1) put_byte(8'hDD, 1'b0, 1'b0);
            if (n > 0) maybe[n-1] = 1'b1;
        end

        for (j = 0; j < preamble; j = j + 1) begin
            put_byte(8'h55, 1'b1, 1'b0);
            if (j == 0 && action == ACTION_RX_RESET_BEFORE)
                fork
                    begin
                        repeat (2) @(posedge rx_clk);
                        #200;
                        rx_rst = 3'b000;
                    end
                join_none
        end
        put_byte(8'hD5, 1'b1, 1'b0);
        sfd_count[n] = tx_count;
        if (action == ACTION_CORE_RESET) begin
            for (j = 0; j < n; j = j + 1) maybe[j] = 1'b1;
            fork
                core_reset_pulse(action_length);
            join_none
        end

        for (j = 0; j < length; j = j + 1) begin
            if (action == ACTION_RX_RESET && j == action_at) begin
                fork
                    rx_reset_pulse(0, action_length);
                join_none
                if (n > 0) maybe[n-1] = 1'b1;
                maybe[n] = 1'b1;
                if (n + 1 < frames) maybe[n+1] = 1'b1;
            end
            put_byte(frame_bytes[offset + j], 1'b1, j == error_at);
        end
        if (action == ACTION_RX_RESET && action_at >= length) begin
            fork
                rx_reset_pulse(action_at - length, action_length);
            join_none
            if (n > 0) maybe[n-1] = 1'b1;
            maybe[n] = 1'b1;
            if (n + 1 < frames) maybe[n+1] = 1'b1;
        end
        sent = n + 1;
    endtask

    bit     power_quiet = 1'b0;
    integer stale_headers = 0;

    // the consumer plays flow lookup and shared buffer
    integer next_expected = 0;
    integer matched = 0, skipped = 0;
    integer copy_frame_queue [$];
    integer copy_beats_queue [$];
    bit     copying = 1'b0;
    integer copy_frame = 0, copy_total = 0, copy_index = 0;
    integer last_stamp = 0;
    bit     have_stamp = 1'b0;
    integer uncorrectable_beats = 0;
    integer flushes = 0;
    integer take_percent = 80, ready_percent = 90, flush_per_mille = 0;
    bit     in_reset = 1'b1;
    integer beat_stall = 0;
    // half of the commands wait up to 40 cycles, so that the reader has read the
    // frame's first beats ahead and offers the first one before its command
    integer command_wait = 0;

    // rate measurement
    bit     measure = 1'b0;
    integer measure_first = -1, measure_last = -1, measure_beats = 0, measure_command = -1, measure_headers = 0;

    function automatic [63:0] frame_word(input integer n, input integer word);
        integer offset, length, i;
        reg [63:0] value;
        offset = field(n, 0);
        length = field(n, 1);
        value = 64'd0;
        for (i = 0; i < 8; i = i + 1)
            if (word * 8 + i < length) value[8*i +: 8] = frame_bytes[offset + word*8 + i];
        frame_word = value;
    endfunction

    task automatic check_header;
        integer length, stamp, n;
        reg [63:0] h1, h2;
        bit found;
        if (|header_single || |header_double) fail("header codeword not clean");
        length = integer'(header_data[0][42:32]);
        stamp = integer'(header_data[0][31:0]);
        h1 = header_data[1];
        h2 = header_data[2];
        if (header_data[0][45:43] != PORT) fail("header port field");
        if (header_data[0][63:46] != 0 || h2[63:32] != 0) fail("header zero fields");
        found = 1'b0;
        while (!found && next_expected < frames) begin
            n = next_expected;
            if ((field(n, 2) & 255) == EXPECT_COMMIT && field(n, 1) == length && field64(n, 6) == h1 &&
                field64(n, 7) == h2 && !(broken && n == 0))
                found = 1'b1;
            else if ((field(n, 2) & 255) != EXPECT_COMMIT || maybe[n] || dropped_on_purpose[n]) begin
                if ((field(n, 2) & 255) == EXPECT_COMMIT && !dropped_on_purpose[n]) skipped = skipped + 1;
                next_expected = next_expected + 1;
            end else begin
                fail($sformatf("frame %0d missing: header length %0d H1 %016x H2 %016x", n, length, h1, h2));
                next_expected = next_expected + 1;
            end
        end
        if (!found) begin
            fail($sformatf("header matches no frame: length %0d H1 %016x", length, h1));
        end else begin
            if (dropped_on_purpose[n]) fail($sformatf("frame %0d arrived although its header was damaged", n));
            if (stamp - sfd_count[n] > 4 || sfd_count[n] - stamp > 4)
                fail($sformatf("frame %0d stamp %0d, SFD sent at %0d", n, stamp, sfd_count[n]));
            if (have_stamp && stamp - last_stamp < 0) fail("stamps out of order");
            last_stamp = stamp;
            have_stamp = 1'b1;
            matched = matched + 1;
            next_expected = next_expected + 1;
            copy_frame_queue.push_back(n);
            begin
                integer full, choice, beats;
                full = (length + 31) / 32;
                choice = $urandom % 10;
                // the buffer copies no beats or at least two, because frames and
                // truncations are at least 64 bytes
                beats = choice == 0 ? 0 : choice == 1 ? 2 + $urandom % (full - 1) : full;
                if (measure || scenario == "drain") beats = full;
                copy_beats_queue.push_back(beats);
            end
        end
    endtask

    task automatic check_beat;
        integer w, word;
        bit damaged;
        damaged = 1'b0;
        for (w = 0; w < 4; w = w + 1) begin
            word = copy_index * 4 + w;
            if (copy_frame == bad_frame && word == bad_word) damaged = 1'b1;
            else begin
                if (beat_single[w] || beat_double[w]) fail("beat codeword not clean");
                if (beat_data[w] !== frame_word(copy_frame, word))
                    fail($sformatf("frame %0d beat %0d word %0d: %016x, expected %016x", copy_frame,
                                   copy_index, w, beat_data[w], frame_word(copy_frame, word)));
            end
        end
        if (beat_uncorrectable !== damaged)
            fail($sformatf("frame %0d beat %0d uncorrectable flag %0d", copy_frame, copy_index, beat_uncorrectable));
        if (beat_uncorrectable) uncorrectable_beats = uncorrectable_beats + 1;
        if (beat_last !== (copy_index == copy_total - 1)) fail($sformatf("frame %0d beat %0d last flag", copy_frame, copy_index));
        if (measure) begin
            if (measure_first < 0) measure_first = core_cycle;
            measure_last = core_cycle;
            measure_beats = measure_beats + 1;
        end
        copy_index = copy_index + 1;
        if (copy_index == copy_total) begin
            copying = 1'b0;
            measure = 1'b0;
        end
    endtask

    initial begin
        forever begin
            @(posedge core_clk);
            #100;
            core_cycle = core_cycle + 1;
            header_take = take_stages[1];
            take_stages = {take_stages[0], 1'b0};
            copy_valid = 1'b0;
            flush = 1'b0;
            if (core_rst[0]) begin
                beat_ready = 1'b0;
                copy_frame_queue.delete();
                copy_beats_queue.delete();
                copying = 1'b0;
                in_reset = 1'b1;
                continue;
            end
            if (in_reset) begin
                // an access in the first cycle after the reset ends finds nothing ready
                in_reset = 1'b0;
                if (header_valid || copy_ready || beat_valid) fail("transfer offered in the first cycle after reset");
                header_take = 1'b1;
                copy_valid = 1'b1;
                copy_beats = 6'd1;
                beat_ready = 1'b1;
                continue;
            end

            // nothing was received since the power-up reset, so whatever is offered is stale
            if (power_quiet) begin
                if (header_valid) begin
                    stale_headers = stale_headers + 1;
                    fail($sformatf("header offered after the power-up reset with no frame received: length %0d H1 %016x",
                                   header_data[0][42:32], header_data[1]));
                    header_take = 1'b1;
                end
                if (copy_ready) begin
                    copy_valid = 1'b1;
                    copy_beats = 6'd0;
                end
                beat_ready = 1'b1;
                continue;
            end

            // while the rate is measured the header engine is left idle behind the one frame
            if (header_valid && !take_crossing && (hold == 0 || hold_open) && ($urandom % 100) < take_percent &&
                !(measure && measure_headers > 0)) begin
                if (measure) measure_headers = measure_headers + 1;
                check_header();
                take_stages[0] = 1'b1;
            end

            // short random gaps, and now and then a long stall
            if (beat_stall > 0) beat_stall = beat_stall - 1;
            else if (($urandom % 100) == 0 && !measure) beat_stall = 4 + $urandom % 30;
            beat_ready = (($urandom % 100) < ready_percent && beat_stall == 0) || measure;
            // the reader offers the first beat of its next frame before the command, and a
            // take counts only while a copy runs
            if (beat_valid && copying && beat_ready) check_beat();

            if (copying && !measure && ($urandom % 1000) < flush_per_mille) begin
                flush = 1'b1;
                beat_ready = 1'b0;
                copying = 1'b0;
                flushes = flushes + 1;
            end else if (!copying && copy_ready && copy_frame_queue.size() > 0 && command_wait > 0 && !measure) begin
                command_wait = command_wait - 1;
            end else if (!copying && copy_ready && copy_frame_queue.size() > 0 && ($urandom % 100) < 70) begin
                command_wait = ($urandom % 2) == 0 ? 0 : $urandom % 40;
                copy_valid = 1'b1;
                copy_frame = copy_frame_queue.pop_front();
                copy_total = copy_beats_queue.pop_front();
                copy_beats = copy_total[5:0];
                copy_index = 0;
                copying = copy_total != 0;
                if (measure) measure_command = core_cycle;
            end else if (!copying && copy_ready && copy_frame_queue.size() == 0) begin
                fail("copy offered for a frame whose header was not taken");
            end
        end
    end

    // A power-up reset while rx_clk is stopped, as when a tap link is down and the
    // PLLs lose lock. It asserts at once in both domains. The core side leaves it on
    // its own edges, and the receive side only on the third rx_clk edge after the
    // clock returns. No frame is sent from the stop until the checks below are done.
    task automatic power_up_stopped;
        integer start_count [0:7];
        integer wait_cycles;
        wait_cycles = 0;
        repeat (200) @(posedge core_clk);
        while (wait_cycles < 8000 && (copy_frame_queue.size() > 0 || copying || header_valid ||
                                      event_count[6] != event_count[0])) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (200) @(posedge core_clk);
        for (int e = 0; e < 8; e = e + 1) start_count[e] = event_count[e];

        @(negedge rx_clk);
        rx_halt = 1'b1;
        #2_000_000;
        rx_rst_por = 3'b111;
        rx_rst = 3'b111;
        core_rst_por = 3'b111;
        core_rst = 3'b111;
        power_quiet = 1'b1;
        #8_200_000;
        @(posedge core_clk);
        #300;
        core_rst_por = 3'b000;
        core_rst = 3'b000;
        #20_000_000;
        $display("power: %0d headers offered with rx_clk stopped after the power-up reset", stale_headers);

        rx_halt = 1'b0;
        repeat (3) @(posedge rx_clk);
        #300;
        rx_rst_por = 3'b000;
        rx_rst = 3'b000;
        #20_000_000;
        $display("power: %0d headers offered in all, 20 us after rx_clk returned", stale_headers);
        for (int e = 0; e < 8; e = e + 1)
            if (event_count[e] != start_count[e])
                fail($sformatf("event %0d counted %0d times across the power-up reset, no frame sent", e,
                               event_count[e] - start_count[e]));
        power_quiet = 1'b0;
    endtask

    // stored word damage while the headers are held
    function automatic integer frame_address(input integer n);
        integer i, address;
        address = 0;
        for (i = 0; i < n; i = i + 1) address = address + 3 + (field(i, 1) + 7) / 8;
        frame_address = address % 1024;
    endfunction

    task automatic flip(input integer address, input integer bit0, input integer bit1);
        reg [71:0] word;
        word = dut.fifo.mem[address];
        word[bit0] = !word[bit0];
        if (bit1 >= 0) word[bit1] = !word[bit1];
        dut.fifo.mem[address] = word;
    endtask

    task automatic inject;
        // single flips are corrected, double flips in a header drop the frame
        flip(frame_address(1), 7, -1);
        flip(frame_address(2) + 1, 3, 40);
        flip(frame_address(3) + 3 + 100, 70, -1);
        bad_frame = 4;
        bad_word = 5;
        flip(frame_address(4) + 3 + 5, 12, 13);
        flip(frame_address(5), 0, 71);
        flip(frame_address(7) + 2, 64, 20);
        dropped_on_purpose[2] = 1'b1;
        dropped_on_purpose[5] = 1'b1;
        dropped_on_purpose[7] = 1'b1;
    endtask

    // SECDED decoding as the specification gives it: data bit i at the i-th Hamming
    // position that is not a power of two, then the check bits, then the overall parity
    function automatic integer hamming_position(input integer index);
        integer p, j;
        p = index + 1;
        for (j = 0; j < 8; j = j + 1)
            if ((1 << j) <= p) p = p + 1;
        hamming_position = p;
    endfunction

    // 0 clean, 1 single, 2 uncorrectable
    function automatic integer key_decode(input [12:0] code);
        integer syndrome, i;
        syndrome = integer'(code[11:8]);
        for (i = 0; i < 8; i = i + 1)
            if (code[i]) syndrome = syndrome ^ hamming_position(i);
        if (syndrome == 0 && !(^code)) key_decode = 0;
        else if (^code && syndrome <= 12) key_decode = 1;
        else key_decode = 2;
    endfunction

    function automatic integer word_decode(input [71:0] code);
        integer syndrome, i;
        syndrome = integer'(code[70:64]);
        for (i = 0; i < 64; i = i + 1)
            if (code[i]) syndrome = syndrome ^ hamming_position(i);
        if (syndrome == 0 && !(^code)) word_decode = 0;
        else if (^code && syndrome <= 71) word_decode = 1;
        else word_decode = 2;
    endfunction

    localparam [12:0] KEY_POISON = 13'h0D00;

    // Key record damage after the frame's acceptance and before the readout reaches the
    // word. Byte 11 is always in the key. Positions 17 and 54 to 63 are never in a key and
    // never written, so only the sweep finds their damage; a clean one is picked in either
    // bank, because a damaged word flipped again would hold more errors than the code covers.
    integer accepted_frames = 0;
    integer key_singles = 0, key_doubles = 0;
    integer sweep_singles = 0, sweep_doubles = 0;

    function automatic integer unused_word(input integer n);
        integer i, position, address;
        unused_word = -1;
        for (i = 0; i < 22 && unused_word < 0; i = i + 1) begin
            position = (n + i) % 11;
            address = {((n + i) / 11) % 2 == 1, position == 0 ? 6'd17 : 6'(53 + position)};
            if (key_decode(dut.receive.key.key_mem[address]) == 0) unused_word = address;
        end
    endfunction

    task automatic damage_key(input integer n);
        integer address, unused;
        repeat (3) @(posedge rx_clk);
        #100;
        address = {!dut.receive.key.bank, 6'd0};
        unused = unused_word(n);
        case (n % 5)
            1: begin
                dut.receive.key.key_mem[address + 11] = dut.receive.key.key_mem[address + 11] ^ (13'd1 << (n % 13));
                key_singles = key_singles + 1;
            end
            2: begin
                dut.receive.key.key_mem[address + 11] = dut.receive.key.key_mem[address + 11] ^
                                                        (13'd1 << (n % 13)) ^ (13'd1 << ((n + 5) % 13));
                key_doubles = key_doubles + 1;
                dropped_on_purpose[n] = 1'b1;
            end
            3: if (unused >= 0) begin
                dut.receive.key.key_mem[unused] = dut.receive.key.key_mem[unused] ^ 13'h041;
                sweep_doubles = sweep_doubles + 1;
            end
            4: if (unused >= 0) begin
                dut.receive.key.key_mem[unused] = dut.receive.key.key_mem[unused] ^ (13'd1 << (n % 13));
                sweep_singles = sweep_singles + 1;
            end
            default: ;
        endcase
    endtask

    // every H1 word written uncorrectable must stay so under any one more flip
    integer poisoned_words = 0;

    always @(posedge rx_clk)
        if (dut.write_enable && word_decode(dut.write_code) == 2) begin
            poisoned_words = poisoned_words + 1;
            for (int b = 0; b < 72; b = b + 1)
                if (word_decode(dut.write_code ^ (72'd1 << b)) != 2)
                    fail($sformatf("uncorrectable word %018x decodes as correctable with bit %0d flipped",
                                   dut.write_code, b));
        end

    // Key record write-backs. The word must not have been written since the read that
    // found it, a write in the cycle of the read included. Cancelled write-backs of
    // damaged words are counted for the coverage check of the sweep scenario.
    integer rx_cycle = 0;
    integer key_read_cycle [0:127];
    integer key_store_cycle [0:127];
    integer key_write_backs = 0, key_cancels = 0;

    initial for (k = 0; k < 128; k = k + 1) begin
        key_read_cycle[k] = -1;
        key_store_cycle[k] = -1;
    end

    always @(negedge rx_clk) begin
        integer address;
        rx_cycle = rx_cycle + 1;
        address = integer'(dut.receive.key.pending_address_q[6:0]);
        if (dut.receive.key.store) begin
            if (dut.receive.key.pending_q[0] && dut.receive.key.store_address == address[6:0])
                key_cancels = key_cancels + 1;
            if (dut.receive.key.sweep_stage_q[1] && dut.receive.key.store_address == dut.receive.key.sweep_address_q[6:0] &&
                (dut.receive.key.record_single || dut.receive.key.record_double))
                key_cancels = key_cancels + 1;
            key_store_cycle[dut.receive.key.store_address] = rx_cycle;
        end else if (dut.receive.key.write_back) begin
            key_write_backs = key_write_backs + 1;
            if (key_store_cycle[address] >= key_read_cycle[address])
                fail($sformatf("key word %0d written back over the write of cycle %0d, read in cycle %0d", address,
                               key_store_cycle[address], key_read_cycle[address]));
        end
        if (dut.receive.key.reading_q[0] || dut.receive.key.sweep[0].issue)
            key_read_cycle[dut.receive.key.read_address] = rx_cycle;
    end

    // single errors in the clean words of the bank that the parser is about to fill, so
    // that sweep results meet parser writes
    integer filling_flips = 0;

    always @(posedge rx_clk)
        if (scenario == "sweep" && dut.receive.key.start) begin
            #100;
            for (int w = 0; w < 54; w = w + 1)
                if (key_decode(dut.receive.key.key_mem[{dut.receive.key.bank, 6'(w)}]) == 0) begin
                    dut.receive.key.key_mem[{dut.receive.key.bank, 6'(w)}] =
                        dut.receive.key.key_mem[{dut.receive.key.bank, 6'(w)}] ^ (13'd1 << ((w + filling_flips) % 13));
                    filling_flips = filling_flips + 1;
                end
        end

    // Start ring rewrites. A rewrite must find no write by the writer to its entry since
    // the sweep read that found the disagreement, a write in the cycle of the read included.
    realtime ring_read_time [0:15];
    realtime ring_write_time [0:15];
    integer  ring_rewrites = 0, ring_cancels = 0, ring_flips = 0;

    initial for (k = 0; k < 16; k = k + 1) begin
        ring_read_time[k] = -1.0;
        ring_write_time[k] = -1.0;
    end

    task automatic ring_rewrite_check(input integer copy, input [3:0] entry);
        if (ring_write_time[entry] >= ring_read_time[entry])
            fail($sformatf("ring copy %0d entry %0d rewritten over the write at %0t, read at %0t", copy, entry,
                           ring_write_time[entry], ring_read_time[entry]));
    endtask

    always @(negedge rx_clk) begin
        if (dut.receive.copy[0].ring_write) ring_write_time[dut.ring_write_address[3:0]] = $realtime;
        if (dut.receive.copy[0].ring_phase == 2'd0) begin
            ring_read_time[dut.receive.copy[0].sweep_entry] = $realtime;
            if (|dut.receive.ring_differs && dut.receive.copy[0].ring_write) ring_cancels = ring_cancels + 1;
        end
        if (|dut.receive.repair_q[2:0] && dut.receive.copy[0].ring_write) ring_cancels = ring_cancels + 1;
        if (dut.receive.rewrite0) ring_rewrites = ring_rewrites + 1;
        if (dut.receive.copy[0].rewrite) ring_rewrite_check(0, dut.receive.copy[0].sweep_entry);
        if (dut.receive.copy[1].rewrite) ring_rewrite_check(1, dut.receive.copy[1].sweep_entry);
        if (dut.receive.copy[2].rewrite) ring_rewrite_check(2, dut.receive.copy[2].sweep_entry);
    end

    function automatic [3:0] committed_entry;
        reg [4:0] gray;
        gray = dut.receive.committed_q[4:0];
        committed_entry = {^gray[4:3], ^gray[4:2], ^gray[4:1], ^gray[4:0]};
    endfunction

    task automatic ring_flip(input integer copy, input [3:0] entry, input integer index);
        // bits 9:8 of a start sit in mem_high
        if (index < 8)
            case (copy)
                0: dut.ring.copy[0].ram.mem[entry][index] = !dut.ring.copy[0].ram.mem[entry][index];
                1: dut.ring.copy[1].ram.mem[entry][index] = !dut.ring.copy[1].ram.mem[entry][index];
                default: dut.ring.copy[2].ram.mem[entry][index] = !dut.ring.copy[2].ram.mem[entry][index];
            endcase
        else
            case (copy)
                0: dut.ring.copy[0].ram.mem_high[entry][index - 8] = !dut.ring.copy[0].ram.mem_high[entry][index - 8];
                1: dut.ring.copy[1].ram.mem_high[entry][index - 8] = !dut.ring.copy[1].ram.mem_high[entry][index - 8];
                default: dut.ring.copy[2].ram.mem_high[entry][index - 8] = !dut.ring.copy[2].ram.mem_high[entry][index - 8];
            endcase
        ring_flips = ring_flips + 1;
    endtask

    function automatic bit ring_copies_agree(input [3:0] entry);
        ring_copies_agree = dut.ring.copy[0].ram.mem[entry] == dut.ring.copy[1].ram.mem[entry] &&
                            dut.ring.copy[1].ram.mem[entry] == dut.ring.copy[2].ram.mem[entry] &&
                            dut.ring.copy[0].ram.mem_high[entry] == dut.ring.copy[1].ram.mem_high[entry] &&
                            dut.ring.copy[1].ram.mem_high[entry] == dut.ring.copy[2].ram.mem_high[entry];
    endfunction

    // In the sweep scenario each frame start flips the ring entry that the frame's commit
    // will write, which nothing reads before then. The sweep rewrites it, or the commit
    // overwrites it first, or a commit in the sweep's read or rewrite cycle sends the sweep
    // back to read the entry again.
    always @(posedge rx_clk)
        if (scenario == "sweep" && dut.receive.start0) begin
            #100;
            ring_flip(ring_flips % 3, committed_entry() + 4'd1, ring_flips % 10);
        end

    // idle words and the new triplicated registers, in the long gap of the scrub scenario
    integer scrub_voter_flips = 0;

    task automatic wait_rx(input integer cycles);
        repeat (cycles) @(posedge rx_clk);
        #100;
    endtask

    // one bit of one copy of a new triplicated register of the key unit
    task automatic key_flip(input integer register, input integer copy);
        case (register)
            0: case (copy)
                0: dut.receive.key.sweep_address_r.r0[copy] = !dut.receive.key.sweep_address_r.r0[copy];
                1: dut.receive.key.sweep_address_r.r1[copy] = !dut.receive.key.sweep_address_r.r1[copy];
                default: dut.receive.key.sweep_address_r.r2[copy] = !dut.receive.key.sweep_address_r.r2[copy];
            endcase
            1: case (copy)
                0: dut.receive.key.sweep_stage_r.r0[copy % 2] = !dut.receive.key.sweep_stage_r.r0[copy % 2];
                1: dut.receive.key.sweep_stage_r.r1[copy % 2] = !dut.receive.key.sweep_stage_r.r1[copy % 2];
                default: dut.receive.key.sweep_stage_r.r2[copy % 2] = !dut.receive.key.sweep_stage_r.r2[copy % 2];
            endcase
            2: case (copy)
                0: dut.receive.key.pending_r.r0[0] = !dut.receive.key.pending_r.r0[0];
                1: dut.receive.key.pending_r.r1[0] = !dut.receive.key.pending_r.r1[0];
                default: dut.receive.key.pending_r.r2[0] = !dut.receive.key.pending_r.r2[0];
            endcase
            3: case (copy)
                0: dut.receive.key.pending_address_r.r0[copy + 3] = !dut.receive.key.pending_address_r.r0[copy + 3];
                1: dut.receive.key.pending_address_r.r1[copy + 3] = !dut.receive.key.pending_address_r.r1[copy + 3];
                default: dut.receive.key.pending_address_r.r2[copy + 3] = !dut.receive.key.pending_address_r.r2[copy + 3];
            endcase
            4: case (copy)
                0: dut.receive.key.events_r.r0[copy % 2] = !dut.receive.key.events_r.r0[copy % 2];
                1: dut.receive.key.events_r.r1[copy % 2] = !dut.receive.key.events_r.r1[copy % 2];
                default: dut.receive.key.events_r.r2[copy % 2] = !dut.receive.key.events_r.r2[copy % 2];
            endcase
            default: case (copy)
                0: dut.receive.key.poisoned_r.r0[0] = !dut.receive.key.poisoned_r.r0[0];
                1: dut.receive.key.poisoned_r.r1[0] = !dut.receive.key.poisoned_r.r1[0];
                default: dut.receive.key.poisoned_r.r2[0] = !dut.receive.key.poisoned_r.r2[0];
            endcase
        endcase
    endtask

    function automatic bit key_copies_agree;
        key_copies_agree = dut.receive.key.sweep_address_r.r0 == dut.receive.key.sweep_address_r.r1 && dut.receive.key.sweep_address_r.r1 == dut.receive.key.sweep_address_r.r2 &&
                           dut.receive.key.sweep_stage_r.r0 == dut.receive.key.sweep_stage_r.r1 && dut.receive.key.sweep_stage_r.r1 == dut.receive.key.sweep_stage_r.r2 &&
                           dut.receive.key.pending_r.r0 == dut.receive.key.pending_r.r1 && dut.receive.key.pending_r.r1 == dut.receive.key.pending_r.r2 &&
                           dut.receive.key.pending_address_r.r0 == dut.receive.key.pending_address_r.r1 && dut.receive.key.pending_address_r.r1 == dut.receive.key.pending_address_r.r2 &&
                           dut.receive.key.events_r.r0 == dut.receive.key.events_r.r1 && dut.receive.key.events_r.r1 == dut.receive.key.events_r.r2 &&
                           dut.receive.key.poisoned_r.r0 == dut.receive.key.poisoned_r.r1 && dut.receive.key.poisoned_r.r1 == dut.receive.key.poisoned_r.r2;
    endfunction

    task automatic scrub_checks;
        integer single_address, double_address, counted, copy, voters;
        reg [12:0] original;
        wait (accepted_frames >= 12);
        wait_rx(400);

        // a single error in an idle word is written back and counted once over eight sweeps
        single_address = 60;
        original = dut.receive.key.key_mem[single_address];
        if (key_decode(original) != 0) fail("idle key word not clean before the test");
        counted = corrected_count;
        dut.receive.key.key_mem[single_address] = original ^ 13'h020;
        wait_rx(3200);
        if (corrected_count - counted != 1)
            fail($sformatf("single error in idle key word counted %0d times", corrected_count - counted));
        if (dut.receive.key.key_mem[single_address] !== original) fail("idle key word not repaired");

        // a double error is counted once and rewritten as POISON, and one more flip of
        // POISON is a new uncorrectable word, counted once more
        // in the bank that waits for the next frame, which the sweep counts between frames
        double_address = {dut.receive.key.bank, 6'd62};
        original = dut.receive.key.key_mem[double_address];
        if (key_decode(original) != 0) fail("idle key word not clean before the test");
        counted = uncorrectable_count;
        dut.receive.key.key_mem[double_address] = original ^ 13'h204;
        wait_rx(3200);
        if (uncorrectable_count - counted != 1)
            fail($sformatf("double error in idle key word counted %0d times", uncorrectable_count - counted));
        if (dut.receive.key.key_mem[double_address] !== KEY_POISON) fail("uncorrectable key word not rewritten as POISON");
        for (int b = 0; b < 13; b = b + 1)
            if (key_decode(KEY_POISON ^ (13'd1 << b)) != 2) fail($sformatf("POISON with bit %0d flipped is correctable", b));
        counted = uncorrectable_count;
        dut.receive.key.key_mem[double_address] = KEY_POISON ^ 13'h001;
        wait_rx(3200);
        if (uncorrectable_count - counted != 1)
            fail($sformatf("flip in POISON counted %0d times", uncorrectable_count - counted));
        if (dut.receive.key.key_mem[double_address] !== KEY_POISON) fail("flipped POISON not rewritten");

        // one flip in each copy of each new triplicated register, each repaired and counted once
        for (copy = 0; copy < 3; copy = copy + 1) begin
            for (int r = 0; r < 6; r = r + 1) begin
                voters = voter_count;
                key_flip(r, copy);
                scrub_voter_flips = scrub_voter_flips + 1;
                wait_rx(2);
                if (!key_copies_agree())
                    fail($sformatf("key register %0d copy %0d not repaired", r, copy));
                wait_rx(300);
                if (voter_count - voters != 1)
                    fail($sformatf("flip of key register %0d copy %0d counted %0d times", r, copy, voter_count - voters));
            end
        end

        // a start ring entry away from the live ones, flipped in each copy in turn, is rewritten
        // within a pass of 64 cycles and counted once
        for (copy = 0; copy < 3; copy = copy + 1) begin
            reg [3:0] entry;
            voters = voter_count;
            entry = committed_entry() + 4'd4 + copy[3:0];
            ring_flip(copy, entry, 3 * copy + 1);
            wait_rx(70);
            if (!ring_copies_agree(entry)) fail($sformatf("ring entry %0d copy %0d not rewritten", entry, copy));
            wait_rx(300);
            if (voter_count - voters != 1)
                fail($sformatf("flip of ring entry %0d copy %0d counted %0d times", entry, copy, voter_count - voters));
        end

        // one flip in each copy of the ring sweep's registers
        for (copy = 0; copy < 3; copy = copy + 1) begin
            for (int r = 0; r < 2; r = r + 1) begin
                voters = voter_count;
                case ({r[0], copy[1:0]})
                    3'b000: dut.receive.sweep_r.r0[copy + 1] = !dut.receive.sweep_r.r0[copy + 1];
                    3'b001: dut.receive.sweep_r.r1[copy + 1] = !dut.receive.sweep_r.r1[copy + 1];
                    3'b010: dut.receive.sweep_r.r2[copy + 1] = !dut.receive.sweep_r.r2[copy + 1];
                    3'b100: dut.receive.repair_r.r0[0] = !dut.receive.repair_r.r0[0];
                    3'b101: dut.receive.repair_r.r1[1] = !dut.receive.repair_r.r1[1];
                    default: dut.receive.repair_r.r2[2] = !dut.receive.repair_r.r2[2];
                endcase
                scrub_voter_flips = scrub_voter_flips + 1;
                wait_rx(2);
                if (dut.receive.sweep_r.r0 != dut.receive.sweep_r.r1 || dut.receive.sweep_r.r1 != dut.receive.sweep_r.r2 ||
                    dut.receive.repair_r.r0 != dut.receive.repair_r.r1 || dut.receive.repair_r.r1 != dut.receive.repair_r.r2)
                    fail($sformatf("ring sweep register %0d copy %0d not repaired", r, copy));
                wait_rx(300);
                if (voter_count - voters != 1)
                    fail($sformatf("flip of ring sweep register %0d copy %0d counted %0d times", r, copy,
                                   voter_count - voters));
            end
        end
        $display("scrub: idle words, %0d register flips and %0d ring flips done at %0t", scrub_voter_flips, ring_flips,
                 $time);
    endtask

    initial begin
        if ($test$plusargs("scenario=scrub")) scrub_checks();
    end

    event   key_accepted;
    integer key_frame = 0;

    always @(posedge rx_clk)
        if (dut.receive.accepted && !rx_rst[0]) begin
            key_frame = accepted_frames;
            if (scenario == "key") -> key_accepted;
            accepted_frames = accepted_frames + 1;
        end

    initial forever begin
        @(key_accepted);
        damage_key(key_frame);
    end

    initial begin
        integer n, limit;
        if (!$value$plusargs("scenario=%s", scenario)) $fatal(1, "no +scenario");
        if (!$value$plusargs("vectors=%s", stem)) $fatal(1, "no +vectors");
        broken = $test$plusargs("break");
        for (n = 0; n < MAX_FRAMES; n = n + 1) begin
            maybe[n] = 1'b0;
            dropped_on_purpose[n] = 1'b0;
            sfd_count[n] = 0;
        end
        $readmemh({stem, ".bytes"}, frame_bytes);
        $readmemh({stem, ".meta"}, meta);
        frames = integer'(meta[0]);
        hold = integer'(meta[1]);
        if (frames <= 0 || frames > MAX_FRAMES) $fatal(1, "bad vector file %s", stem);
        for (n = 0; n < frames; n = n + 1) maybe[n] = (field(n, 2) & 256) != 0;
        if (scenario == "frames") flush_per_mille = 1;
        if (scenario == "rate") begin
            take_percent = 100;
            ready_percent = 100;
        end

        repeat (20) @(posedge tx_clk);
        @(posedge rx_clk);
        #300 rx_rst_por = 3'b000;
        rx_rst = 3'b000;
        @(posedge core_clk);
        #300 core_rst_por = 3'b000;
        core_rst = 3'b000;
        repeat (10) @(posedge rx_clk);

        fork
            begin
                for (n = 0; n < frames; n = n + 1) send_frame(n);
                repeat (20) put_byte(8'hDD, 1'b0, 1'b0);
                driver_done = 1'b1;
            end
            begin
                if (hold > 0) begin
                    wait (sent >= hold);
                    if (scenario == "drain" || scenario == "rate") wait (event_count[0] >= hold);
                    if (scenario == "drain") inject();
                    if (scenario == "rate") measure = 1'b1;
                    hold_open = 1'b1;
                end
            end
        join

        // let the FIFO drain
        limit = 0;
        while (limit < 300 || (limit < 8000 && (copy_frame_queue.size() > 0 || copying || header_valid ||
                                                  event_count[6] != event_count[0]))) begin
            @(posedge core_clk);
            limit = limit + 1;
        end
        repeat (200) @(posedge core_clk);
        // eight sweeps of the key record in idle cycles
        repeat (3200) @(posedge rx_clk);
        if (event_count[6] != event_count[0])
            $display("reader: data state %0d header state %0d released %0d taken %0d assembled %0d words left %0d real %0d out %0d copying %0d queue %0d",
                     dut.reader.data_state_q[1:0], dut.reader.header_state_q[2:0], dut.reader.released_q[4:0],
                     dut.reader.taken_q[4:0], dut.reader.assembled_q[2:0], dut.reader.words_left_q[7:0],
                     dut.reader.real_q[0], dut.reader.out_valid_q[0], copying, copy_frame_queue.size());

        while (next_expected < frames) begin
            if ((field(next_expected, 2) & 255) == EXPECT_COMMIT && !maybe[next_expected] &&
                !dropped_on_purpose[next_expected])
                fail($sformatf("frame %0d never arrived", next_expected));
            else if ((field(next_expected, 2) & 255) == EXPECT_COMMIT && !dropped_on_purpose[next_expected])
                skipped = skipped + 1;
            next_expected = next_expected + 1;
        end

        begin
            integer expect_count [0:3];
            integer drops;
            for (n = 0; n < 4; n = n + 1) expect_count[n] = 0;
            drops = 0;
            for (n = 0; n < frames; n = n + 1) begin
                expect_count[field(n, 2) & 3] = expect_count[field(n, 2) & 3] + 1;
                if (dropped_on_purpose[n]) drops = drops + 1;
            end
            if (event_count[6] != event_count[0]) fail($sformatf("%0d commits, %0d releases", event_count[0], event_count[6]));
            if (event_count[5] != drops) fail($sformatf("%0d header drops, expected %0d", event_count[5], drops));
            if (voter_count != scrub_voter_flips + ring_rewrites)
                fail($sformatf("%0d voter errors, %0d register flips and %0d ring rewrites", voter_count,
                               scrub_voter_flips, ring_rewrites));
            for (n = 0; n < 16; n = n + 1)
                if (!ring_copies_agree(n[3:0])) fail($sformatf("ring copies differ at entry %0d", n));
            if (toggles < 10) fail("rx_toggle not running");
            if (scenario == "reset") begin
                if (event_count[0] < matched) fail("fewer commits than frames read");
                for (n = 1; n < 5; n = n + 1)
                    if (event_count[n] != 0) fail($sformatf("event %0d counted %0d times", n, event_count[n]));
            end else begin
                if (event_count[0] != matched + drops) fail($sformatf("%0d commits, %0d frames read", event_count[0], matched));
                if (event_count[1] != expect_count[EXPECT_FCS]) fail($sformatf("%0d FCS errors counted", event_count[1]));
                if (event_count[2] != expect_count[EXPECT_LENGTH]) fail($sformatf("%0d length errors counted", event_count[2]));
                if (event_count[3] != expect_count[EXPECT_RX_ER]) fail($sformatf("%0d RX_ER frames counted", event_count[3]));
                if (event_count[4] != skipped) fail($sformatf("%0d overflow drops counted, %0d frames missing", event_count[4], skipped));
            end
            if (scenario == "overflow" && skipped < 20) fail("too few overflow drops to exercise the limits");
            if (scenario == "drain") begin
                if (corrected_count < 2) fail("corrected words not reported");
                if (uncorrectable_count < 4) fail("uncorrectable words not reported");
                if (uncorrectable_beats != 1) fail($sformatf("%0d uncorrectable beats", uncorrectable_beats));
            end else if (scenario == "key") begin
                if (corrected_count != key_singles + sweep_singles)
                    fail($sformatf("%0d corrected words counted, %0d key bytes and %0d unused words flipped once",
                                   corrected_count, key_singles, sweep_singles));
                if (uncorrectable_count != key_doubles + sweep_doubles)
                    fail($sformatf("%0d uncorrectable words counted, %0d key bytes and %0d unused words flipped twice",
                                   uncorrectable_count, key_doubles, sweep_doubles));
                if (key_singles < 5 || key_doubles < 5 || sweep_singles < 5 || sweep_doubles < 5)
                    fail("too few key record flips");
                if (poisoned_words != key_doubles) fail($sformatf("%0d poisoned H1 words written", poisoned_words));
            end else if (scenario == "sweep") begin
                if (uncorrectable_count != 0) fail("uncorrectable words after single flips");
                if (corrected_count != filling_flips)
                    fail($sformatf("%0d corrected words counted, %0d flipped", corrected_count, filling_flips));
                if (key_cancels < 3) fail($sformatf("only %0d write-backs met a parser write", key_cancels));
                $display("sweep: %0d flips, %0d corrected, %0d write-backs, %0d cancelled by a parser write",
                         filling_flips, corrected_count, key_write_backs, key_cancels);
                if (ring_rewrites < 20 || ring_cancels < 1)
                    fail($sformatf("%0d ring rewrites and %0d restarted by a commit", ring_rewrites, ring_cancels));
                $display("sweep: %0d ring flips, %0d rewritten, %0d rewrites restarted by a commit", ring_flips,
                         ring_rewrites, ring_cancels);
            end else if (scenario == "scrub") begin
                if (scrub_voter_flips != 24 || ring_rewrites != 3) fail("register and ring flips did not run");
                if (uncorrectable_count != 2 || corrected_count != 1) fail("ECC counts of the scrub scenario");
            end else if (uncorrectable_count != 0 || corrected_count != 0) fail("ECC events without damage");
            if (scenario == "rate") begin
                if (measure_beats != 48) fail($sformatf("rate frame gave %0d beats", measure_beats));
                else begin
                    $display("rate: 48 beats in %0d core cycles, first beat %0d cycles after the command",
                             measure_last - measure_first + 1, measure_first - measure_command);
                    if (measure_last - measure_first + 1 > 48 * 4 + 4) fail("beats slower than one per four cycles");
                end
            end
            $display("%s: %0d frames sent, %0d read, %0d lost, commits %0d, fcs %0d, length %0d, rx_er %0d, overflow %0d, header drops %0d, releases %0d, flushes %0d, corrected %0d, uncorrectable %0d",
                     scenario, frames, matched, skipped, event_count[0], event_count[1], event_count[2],
                     event_count[3], event_count[4], event_count[5], event_count[6], flushes,
                     corrected_count, uncorrectable_count);
        end

        if (errors == 0) $display("PASS %s", scenario);
        else $display("FAIL %s (%0d errors)", scenario, errors);
        $finish;
    end

    // watchdog
    initial begin
        #(20_000_000_000);
        $display("FAIL %s (time-out)", scenario);
        $finish;
    end

endmodule
