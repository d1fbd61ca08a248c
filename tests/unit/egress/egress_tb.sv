`timescale 1ps / 1ps

class Frame;
    int           id;
    byte unsigned stored[$];
    int           kind;
    bit           info_error;
    int           error_beat = -1;
    int           double_word = -1;
    int           single_word = -1;
    bit           abandon;
    int           kept = 0;

    function bit expect_error();
        return info_error || error_beat >= 0 || double_word >= 0 || kept > 0 || (kind != 2 && stored.size() < 64);
    endfunction

    function int beats();
        return (stored.size() + 31) / 32;
    endfunction
endclass

module egress_tb;

    // clocks; core and tx drift against each other when drift is set
    reg  core_clk = 1'b0;
    reg  tx_clk = 1'b0;
    reg  erx_clk = 1'b0;
    real drift = 0.0;
    real core_half = 5882.0;
    real tx_half = 4000.0;

    always begin
        #(core_half) core_clk = ~core_clk;
        core_half = 5882.0 * (1.0 + drift * $sin($realtime / 2.1e6));
    end

    always begin
        #(tx_half) tx_clk = ~tx_clk;
        tx_half = 4000.0 * (1.0 + drift * $sin($realtime / 3.7e6 + 1.0));
    end

    always #4000.2 erx_clk = ~erx_clk;

    // dut
    reg  [2:0]   core_rst_por = 3'b111, core_rst = 3'b111;
    reg  [2:0]   tx_rst_por = 3'b111, tx_rst = 3'b111;
    reg  [2:0]   erx_rst_por = 3'b111;
    reg  [2:0]   erx_rst = 3'b111;
    reg          beat_valid = 1'b0;
    reg  [287:0] beat_code = 288'd0;
    reg  [35:0]  beat_info = 36'd0;
    reg          beat_first = 1'b0, beat_last = 1'b0, beat_error = 1'b0;
    wire         beat_ready;
    wire         rgmii_txc, rgmii_tx_ctl;
    wire [3:0]   rgmii_txd;
    reg  [3:0]   rgmii_rxd = 4'd0;
    reg          rgmii_rx_ctl = 1'b0;
    wire         erx_toggle, link_up;
    wire [7:0]   events;
    wire         voter_error, ecc_corrected, ecc_uncorrectable;

    egress_port dut (
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_info(beat_info),
        .beat_first(beat_first), .beat_last(beat_last), .beat_error(beat_error), .beat_ready(beat_ready),
        .tx_clk(tx_clk), .tx_rst_por(tx_rst_por), .tx_rst(tx_rst),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .erx_clk(erx_clk), .erx_rst_por(erx_rst_por), .erx_rst(erx_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .erx_toggle(erx_toggle), .link_up(link_up), .events(events),
        .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    // stimulus changes a little after the clock edge, never on it
    task automatic core_edge();
        @(posedge core_clk);
        #100;
    endtask

    task automatic tx_edge();
        @(posedge tx_clk);
        #100;
    endtask

    task automatic erx_edge();
        @(posedge erx_clk);
        #100;
    endtask

    integer errors = 0;
    string  test = "frames";
    string  fault = "";

    task automatic fail(input string message);
        errors++;
        $display("%t ERROR %s", $time, message);
    endtask

    // codes
    function automatic [71:0] encode64(input [63:0] data);
        reg [6:0] hamming;
        integer p, i;
        begin
            hamming = 7'd0;
            i = 0;
            for (p = 3; i < 64; p = p + 1)
                if ((p & (p - 1)) != 0) begin
                    if (data[i]) hamming = hamming ^ p[6:0];
                    i = i + 1;
                end
            encode64 = {^data ^ ^hamming, hamming, data};
        end
    endfunction

    function automatic [35:0] encode29(input [28:0] data);
        reg [5:0] hamming;
        integer p, i;
        begin
            hamming = 6'd0;
            i = 0;
            for (p = 3; i < 29; p = p + 1)
                if ((p & (p - 1)) != 0) begin
                    if (data[i]) hamming = hamming ^ p[5:0];
                    i = i + 1;
                end
            encode29 = {^data ^ ^hamming, hamming, data};
        end
    endfunction

    function automatic [31:0] crc32(input byte unsigned bytes[$]);
        reg [31:0] crc;
        integer i, b;
        begin
            crc = 32'hffffffff;
            for (i = 0; i < bytes.size(); i++) begin
                crc = crc ^ {24'd0, bytes[i]};
                for (b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
            end
            crc32 = ~crc;
        end
    endfunction

    // frames
    Frame   expected[$];
    integer next_id = 0;

    function automatic Frame make_frame(input int length, input int kind);
        Frame f = new;
        int   i;
        reg [31:0] fcs;
        f.id = next_id++;
        f.kind = kind;
        for (i = 0; i < length; i++) f.stored.push_back($urandom);
        f.stored[0] = f.id[7:0];
        f.stored[1] = f.id[15:8];
        if (kind != 2) begin
            // whole frames carry their own FCS in the last four stored bytes
            repeat (4) void'(f.stored.pop_back());
            fcs = crc32(f.stored);
            for (i = 0; i < 4; i++) f.stored.push_back(fcs[8*i +: 8]);
        end
        return f;
    endfunction

    // core side driver
    integer stall_percent = 0;
    integer beats_offered = 0;
    bit     abort = 1'b0;
    integer core_cycles = 0;
    integer accepted_at = 0;
    always @(posedge core_clk) core_cycles++;

    task automatic offer_beat(input Frame f, input int b);
        reg [287:0] code;
        reg [63:0]  word;
        reg [28:0]  entry;
        reg [10:0]  length;
        reg [11:0]  first_cell;
        reg [1:0]   kind;
        integer     w, k;
        begin
            length = f.stored.size();
            if (fault == "padlength" && length < 60) length = length + 1'b1;
            first_cell = f.id;
            kind = f.kind;
            for (w = 0; w < 4; w++) begin
                for (k = 0; k < 8; k++)
                    word[8*k +: 8] = 32*b + 8*w + k < f.stored.size() ? f.stored[32*b + 8*w + k] : $urandom;
                code[72*w +: 72] = encode64(word);
                if (f.double_word == 4*b + w) code[72*w + 5] = ~code[72*w + 5];
                if (f.double_word == 4*b + w || f.single_word == 4*b + w) code[72*w + 40] = ~code[72*w + 40];
                if (fault == "silent" && f.id == 2 && b == 1 && w == 2) code[72*w +: 2] = ~code[72*w +: 2];
            end
            entry = {3'd5, f.info_error, kind, length, first_cell};
            beat_code <= code;
            beat_info <= b == 0 ? encode29(entry) : {$urandom, 4'h0};
            beat_first <= b == 0;
            beat_last <= b == f.beats() - 1;
            beat_error <= b == f.error_beat;
            beat_valid <= 1'b1;
            forever begin
                @(negedge core_clk);
                if (abort) begin
                    beat_valid <= 1'b0;
                    return;
                end
                if (beat_ready) break;
            end
            core_edge();
            beat_valid <= 1'b0;
            beats_offered++;
            accepted_at = core_cycles;
        end
    endtask

    task automatic send(input Frame f);
        int b;
        for (b = 0; b < f.beats(); b++) begin
            while ($urandom_range(99) < stall_percent) core_edge();
            if (abort || (f.abandon && b == f.beats() / 2)) return;
            if (fault == "dropbeat" && f.id == 7 && b == 1) continue;
            offer_beat(f, b);
        end
    endtask

    // rgmii transmit decoder
    byte unsigned wire_bytes[$];
    bit     in_frame = 1'b0;
    bit     error_seen = 1'b0;
    integer idle = 1000;
    integer frames_seen = 0, frames_cut = 0, frames_good = 0;
    integer gaps_checked = 0;
    integer check_gap = 0;
    integer wire_byte_count = 0;
    realtime first_start = 0.0, last_end = 0.0;

    task automatic check_frame();
        Frame f;
        byte unsigned payload[$];
        byte unsigned want[$];
        reg [31:0] fcs;
        int i;
        frames_seen++;
        for (i = 0; i < wire_bytes.size(); i++) begin
            if (i < 7 && wire_bytes[i] != 8'h55) begin fail($sformatf("preamble byte %0d is %h", i, wire_bytes[i])); return; end
            if (i == 7 && wire_bytes[i] != 8'hd5) begin fail($sformatf("SFD is %h", wire_bytes[i])); return; end
            if (i >= 8) payload.push_back(wire_bytes[i]);
        end
        if (expected.size() == 0) begin fail("frame on the wire with none expected"); return; end
        f = expected.pop_front();
        want = f.stored;
        // a frame longer than the fifo takes leaves cut to the kept beats, marked bad
        if (f.kept > 0) while (want.size() > f.kept) void'(want.pop_back());
        // an uncorrectable word leaves as it was stored, with both flipped bits
        if (f.double_word >= 0) begin
            want[8 * f.double_word] ^= 8'h20;
            if (8 * f.double_word + 5 < want.size()) want[8 * f.double_word + 5] ^= 8'h01;
        end
        // a short frame leaves padded with zeros, to 60 bytes ahead of a new FCS, or to 64
        // bytes with its FCS inverted
        while (want.size() < (f.kind == 2 ? 60 : 64)) want.push_back(8'd0);
        if (f.kind == 2) begin
            fcs = crc32(want);
            for (i = 0; i < 4; i++) want.push_back(fcs[8*i +: 8]);
        end
        if (f.expect_error()) for (i = want.size() - 4; i < want.size(); i++) want[i] = ~want[i];
        if (error_seen) begin
            // cut by a tx_clk reset: a prefix of the expected frame, then TX_ER
            frames_cut++;
            if (wire_bytes.size() < 8) return;
            for (i = 0; i < payload.size() && i < want.size(); i++)
                if (payload[i] != want[i]) begin fail($sformatf("cut frame %0d byte %0d is %h, expected %h", f.id, i, payload[i], want[i])); return; end
            return;
        end
        if (payload.size() != want.size()) begin
            fail($sformatf("frame %0d has %0d bytes, expected %0d", f.id, payload.size(), want.size()));
            return;
        end
        for (i = 0; i < want.size(); i++)
            if (payload[i] != want[i]) begin fail($sformatf("frame %0d byte %0d is %h, expected %h", f.id, i, payload[i], want[i])); return; end
        if (payload.size() < 64) fail($sformatf("frame %0d is %0d bytes", f.id, payload.size()));
        // the receiver's view: a good FCS exactly when no uncorrectable data was seen
        if ((crc32(payload) == 32'h2144df1c) == f.expect_error())
            fail($sformatf("frame %0d FCS check disagrees with its error flag", f.id));
        frames_good++;
    endtask

    task automatic take_byte(input [7:0] value, input bit enable, input bit error);
        if (enable) begin
            if (!in_frame) begin
                if (check_gap > 0 && frames_seen >= check_gap) begin
                    gaps_checked++;
                    if (idle != 12) fail($sformatf("gap of %0d bytes before frame %0d", idle, frames_seen));
                end
                if (idle < 12) fail($sformatf("gap of %0d bytes", idle));
                if (frames_seen == 0) first_start = $realtime;
                wire_bytes.delete();
                error_seen = 1'b0;
                in_frame = 1'b1;
            end
            // the TX_ER cycle that ends a cut frame carries no data
            if (error) error_seen = 1'b1;
            else wire_bytes.push_back(value);
            wire_byte_count++;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                idle = 0;
                last_end = $realtime;
                check_frame();
            end
            idle++;
        end
    endtask

    always begin
        reg [3:0] low, high;
        reg       control_rise, control_fall;
        @(posedge rgmii_txc);
        #1500;
        low = rgmii_txd;
        control_rise = rgmii_tx_ctl;
        @(negedge rgmii_txc);
        #1500;
        high = rgmii_txd;
        control_fall = rgmii_tx_ctl;
        if (tx_rst_por == 3'b000) take_byte({high, low}, control_rise, control_rise ^ control_fall);
    end

    // event counts
    integer event_count [0:3];
    integer corrected_count = 0, uncorrectable_count = 0, voter_count = 0;
    initial for (int i = 0; i < 4; i++) event_count[i] = 0;
    always @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) if (events[i]) event_count[i]++;
        if (events[7:4] != 4'd0) fail("reserved event bit set");
        if (ecc_corrected) corrected_count++;
        if (ecc_uncorrectable) uncorrectable_count++;
        if (voter_error) voter_count++;
    end

    // rgmii receive driver: low nibble and RX_DV for the rising edge, high nibble and
    // RX_DV xor RX_ER for the falling edge, each set up half a cycle ahead
    reg [3:0] rx_status = 4'b0000;
    reg [7:0] rx_byte = 8'd0;
    reg       rx_dv = 1'b0;
    always @(negedge erx_clk) begin
        #1000;
        rgmii_rxd <= rx_dv ? rx_byte[3:0] : rx_status;
        rgmii_rx_ctl <= rx_dv;
    end
    always @(posedge erx_clk) begin
        #1000;
        rgmii_rxd <= rx_dv ? rx_byte[7:4] : rx_status;
        rgmii_rx_ctl <= 1'b0 ^ rx_dv;
    end

    task automatic receive_frame(input int length);
        int i;
        erx_edge();
        rx_dv <= 1'b1;
        for (i = 0; i < length + 8; i++) begin
            rx_byte <= i < 7 ? 8'h55 : i == 7 ? 8'hd5 : $urandom;
            erx_edge();
        end
        rx_dv <= 1'b0;
        repeat (12) erx_edge();
    endtask

    // resets
    task automatic release_resets();
        repeat (4) @(posedge erx_clk);
        tx_edge();
        tx_rst_por <= 3'b000;
        tx_rst <= 3'b000;
        core_edge();
        core_rst_por <= 3'b000;
        core_rst <= 3'b000;
        erx_edge();
        erx_rst_por <= 3'b000;
        erx_rst <= 3'b000;
        repeat (10) @(posedge core_clk);
    endtask

    task automatic wait_drained(input realtime limit);
        realtime start = $realtime;
        while ((expected.size() != 0 || in_frame) && $realtime < start + limit) @(posedge tx_clk);
        repeat (100) @(posedge core_clk);
        if (expected.size() != 0) fail($sformatf("%0d frames never left", expected.size()));
    endtask

    task automatic queue_and_send(input Frame f);
        if (!f.abandon) expected.push_back(f);
        send(f);
    endtask

    // tests
    task automatic test_frames();
        Frame f;
        int i, first_beat;
        Frame list[$];

        // a longest frame streams into the fifo at one word per cycle
        f = make_frame(1536, 1);
        expected.push_back(f);
        offer_beat(f, 0);
        first_beat = accepted_at;
        for (i = 1; i < f.beats(); i++) offer_beat(f, i);
        $display("frames: %0d beats taken in %0d cycles", f.beats(), accepted_at - first_beat + 2);
        if (accepted_at - first_beat > 2 * (f.beats() - 1))
            fail($sformatf("%0d beats took %0d cycles", f.beats(), accepted_at - first_beat + 2));

        stall_percent = 30;
        list.push_back(make_frame(64, 1));
        list.push_back(make_frame(1536, 1));
        list.push_back(make_frame(200, 3));
        list.push_back(make_frame(124, 2));
        list.push_back(make_frame(60, 2));
        f = make_frame(300, 1); f.error_beat = 3; list.push_back(f);
        f = make_frame(200, 2); f.double_word = 10; list.push_back(f);
        f = make_frame(100, 3); f.info_error = 1'b1; list.push_back(f);
        f = make_frame(500, 1); f.single_word = 20; list.push_back(f);
        list.push_back(make_frame(1532, 2));
        list.push_back(make_frame(65, 1));
        list.push_back(make_frame(1540, 3));
        f = make_frame(77, 1); f.double_word = 9; list.push_back(f);
        f = make_frame(1632, 1); f.kept = 49 * 32; list.push_back(f);
        foreach (list[i]) queue_and_send(list[i]);
        wait_drained(200e6);
        if (event_count[0] != 15) fail($sformatf("%0d frames sent, expected 15", event_count[0]));
        if (event_count[1] != 4) fail($sformatf("%0d frames cut, expected 4", event_count[1]));
        if (event_count[2] != 5) fail($sformatf("%0d FCS inverted, expected 5", event_count[2]));
        if (corrected_count != 1) fail($sformatf("%0d corrected words counted, expected 1", corrected_count));
        if (uncorrectable_count != 2) fail($sformatf("%0d uncorrectable words counted, expected 2", uncorrectable_count));
        $display("frames: %0d good, corrected %0d, uncorrectable %0d", frames_good, corrected_count, uncorrectable_count);
    endtask

    task automatic test_short();
        Frame f;
        int i, sent, cut, inverted;
        int lengths[$] = '{6, 7, 20, 31, 32, 33, 45, 59, 60, 61, 63, 64};
        int cut_lengths[$] = '{2, 3, 17, 31, 32, 33, 58, 59, 60, 61};
        sent = 0; cut = 0; inverted = 0;
        stall_percent = 20;
        foreach (lengths[i]) begin
            f = make_frame(lengths[i], 1 + 2 * (i % 2));
            queue_and_send(f);
            sent++;
            if (lengths[i] < 64) inverted++;
        end
        foreach (cut_lengths[i]) begin
            f = make_frame(cut_lengths[i], 2);
            queue_and_send(f);
            sent++;
            cut++;
        end
        f = make_frame(40, 2); f.error_beat = 0; queue_and_send(f);
        sent++; cut++; inverted++;
        wait_drained(50e6);
        if (event_count[0] != sent) fail($sformatf("%0d frames sent, expected %0d", event_count[0], sent));
        if (event_count[1] != cut) fail($sformatf("%0d frames cut, expected %0d", event_count[1], cut));
        if (event_count[2] != inverted) fail($sformatf("%0d FCS inverted, expected %0d", event_count[2], inverted));
        $display("short: %0d frames, %0d good", frames_seen, frames_good);
    endtask

    task automatic test_linerate();
        Frame f;
        int i, length, kind;
        realtime wire_time;
        drift = 0.004;
        stall_percent = 0;
        check_gap = 2;
        for (i = 0; i < 150; i++) begin
            length = $urandom_range(3) == 0 ? 64 : $urandom_range(64, 1536);
            kind = $urandom_range(1, 3);
            if (kind == 2) length = $urandom_range(60, length);
            f = make_frame(length, kind);
            queue_and_send(f);
        end
        wait_drained(10e9);
        // every byte time on the wire is accounted for by frames and minimum gaps
        wire_time = last_end - first_start;
        $display("linerate: %0d frames, %0d wire bytes and %0d gaps in %0.1f us, %0d gaps checked",
                 frames_good, wire_byte_count, frames_seen - 1, wire_time / 1e6, gaps_checked);
        if (gaps_checked < 140) fail("too few gaps checked");
    endtask

    task automatic test_txreset();
        Frame f;
        int i, resets;
        resets = 0;
        fork
            begin
                // one reset in mid-frame, then at random moments
                while (!(frames_seen == 3 && in_frame && wire_bytes.size() > 500)) tx_edge();
                for (int r = 0; r < 8; r++) begin
                    if (fault != "noreset") begin
                        tx_edge();
                        tx_rst <= 3'b111;
                        repeat (r % 3 + 1) tx_edge();
                        tx_rst <= 3'b000;
                        resets++;
                        // the transmitter is back at work from the first cycle after the reset
                        if (r == 0) begin
                            repeat (40) @(posedge tx_clk);
                            if (!in_frame) fail("no frame started within 40 cycles of the reset");
                        end
                    end else if (r == 0) begin
                        void'(expected.pop_front());
                    end
                    // every other reset falls into the gap after a frame
                    if (r % 2 == 0) #($urandom_range(3000, 9000) * 1000);
                    else begin
                        while (!in_frame) tx_edge();
                        while (in_frame) tx_edge();
                        repeat (r % 5) tx_edge();
                    end
                end
            end
        join_none
        for (i = 0; i < 24; i++) queue_and_send(make_frame(i % 3 == 2 ? 128 : 1000, i % 3 == 2 ? 2 : 1));
        wait_drained(1e9);
        if (frames_cut < 1) fail("no frame was cut");
        if (event_count[0] + frames_cut != 24 && fault != "noreset")
            fail($sformatf("%0d frames sent and %0d cut, expected 24", event_count[0], frames_cut));
        $display("txreset: %0d resets, %0d frames cut, %0d whole", resets, frames_cut, frames_good);
    endtask

    task automatic test_corereset();
        Frame f;
        int i;
        stall_percent = 10;
        for (i = 0; i < 4; i++) queue_and_send(make_frame(400, 1));

        // reset in mid-frame; the first beat of the next frame waits in the first cycle after it
        f = make_frame(900, 1);
        fork
            send(f);
            begin
                while (beats_offered != 4 * 13 + 10) core_edge();
                if (fault != "noreset") begin
                    core_edge();
                    core_rst <= 3'b111;
                    abort = 1'b1;
                end
            end
        join
        if (fault != "noreset") begin
            repeat (6) begin
                @(negedge core_clk);
                if (beat_ready) fail("beat_ready during core reset");
            end
        end
        abort = 1'b0;
        stall_percent = 0;
        f = make_frame(64, 2);
        expected.push_back(f);
        fork
            send(f);
            begin
                core_edge();
                core_rst <= 3'b000;
            end
        join
        stall_percent = 10;

        // a reset whose interrupted frame goes on after it, and a frame abandoned for a new one
        f = make_frame(700, 3);
        fork
            send(f);
            begin
                while (beats_offered != 4 * 13 + 10 + 2 + 8) core_edge();
                core_edge();
                core_rst <= 3'b111;
                repeat (3) core_edge();
                core_rst <= 3'b000;
            end
        join
        f = make_frame(500, 1);
        f.abandon = 1'b1;
        queue_and_send(f);
        for (i = 0; i < 4; i++) queue_and_send(make_frame(64 + 300 * i, 1 + i % 3));
        wait_drained(200e6);
        if (event_count[0] != 9) fail($sformatf("%0d frames sent, expected 9", event_count[0]));
    endtask

    task automatic test_rxstatus();
        int i, frames;
        frames = 0;
        repeat (50) @(posedge erx_clk);
        if (link_up) fail("link up without status");
        rx_status = fault == "nostatus" ? 4'b0100 : 4'b1101;
        repeat (50) @(posedge erx_clk);
        if (!link_up) fail("link not up with in-band status 1101");
        for (i = 0; i < 31; i++) begin receive_frame($urandom_range(64, 300)); frames++; end
        repeat (20) @(posedge core_clk);
        if (event_count[3] != frames) fail($sformatf("%0d frames received, expected %0d", event_count[3], frames));

        // a reset of the receive side alone after 31 frames, where the count restarts from 15 to 0
        erx_edge();
        erx_rst <= 3'b111;
        repeat (3) erx_edge();
        erx_rst <= 3'b000;
        repeat (30) @(posedge core_clk);
        if (event_count[3] != frames) fail($sformatf("%0d frames after the erx reset, expected %0d", event_count[3], frames));
        if (!link_up) fail("link not up again after the erx reset");
        for (i = 0; i < 9; i++) begin receive_frame(64); frames++; end
        rx_status = 4'b1100;
        repeat (50) @(posedge erx_clk);
        if (link_up) fail("link still up with in-band status 1100");
        repeat (20) @(posedge core_clk);
        if (event_count[3] != frames) fail($sformatf("%0d frames received, expected %0d", event_count[3], frames));
        $display("rxstatus: %0d frames received", event_count[3]);
    endtask

    // the receive clock monitor sees erx_clk / 16
    integer toggles = 0;
    always @(erx_toggle) toggles++;

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("fault=%s", fault));
        release_resets();
        case (test)
            "frames":    test_frames();
            "linerate":  test_linerate();
            "txreset":   test_txreset();
            "corereset": test_corereset();
            "rxstatus":  test_rxstatus();
            "short":     test_short();
            default:     fail({"unknown test ", test});
        endcase
        if (voter_count != 0) fail($sformatf("%0d voter errors", voter_count));
        if (toggles < 4) fail("erx_toggle is not running");
        if (errors == 0) $display("PASS egress_%s", test);
        else $display("FAIL egress_%s: %0d errors", test, errors);
        $finish;
    end

    initial begin
        #5000000000;
        fail("time-out");
        $display("FAIL egress_%s: time-out", test);
        $finish;
    end

endmodule
