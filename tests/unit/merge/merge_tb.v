`timescale 1ns/1ps
module merge_tb;

    localparam [31:0] QUARTER = 32'h4000_0000;
    localparam [31:0] HALF = 32'h8000_0000;
    localparam integer SLOTS = 4096;

    reg         clk = 1'b0;
    always #5 clk = ~clk;

    reg  [2:0]  rst = 3'b111;
    reg  [31:0] time_now = 32'd0;
    reg  [31:0] delay = 32'd2250;
    reg         flush = 1'b0;
    reg         descriptor_valid = 1'b0;
    reg  [2:0]  descriptor_port = 3'd0;
    reg  [71:0] descriptor_code = 72'd0;
    wire [7:0]  merge_pop;
    wire        release_valid, release_capture, release_unreserve_capture;
    wire [35:0] release_code;
    wire [3:0]  events;
    wire        voter_error, ecc_corrected, ecc_uncorrectable;
    wire        queue_error;
    reg         dropped_now;

    ordered_merge dut (
        .core_clk(clk), .core_rst(rst), .now({3{time_now}}), .cfg_release_delay({3{delay}}),
        .flush(flush),
        .descriptor_valid(descriptor_valid), .descriptor_port(descriptor_port), .descriptor_code(descriptor_code),
        .merge_pop(merge_pop), .queue_error(queue_error),
        .release_valid(release_valid), .release_code(release_code), .release_capture(release_capture),
        .release_unreserve_capture(release_unreserve_capture),
        .events(events), .voter_error(voter_error),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    // reference encoder masks, built apart from the RTL: data bit i sits at the i-th
    // Hamming position that is not a power of two
    reg [63:0] mask64 [0:6];
    reg [28:0] mask29 [0:5];
    reg [15:0] mask16 [0:4];
    initial begin : masks
        integer i, j, position;
        for (j = 0; j < 7; j = j + 1) mask64[j] = 64'd0;
        for (j = 0; j < 6; j = j + 1) mask29[j] = 29'd0;
        for (j = 0; j < 5; j = j + 1) mask16[j] = 16'd0;
        position = 3;
        for (i = 0; i < 64; i = i + 1) begin
            while ((position & (position - 1)) == 0) position = position + 1;
            for (j = 0; j < 7; j = j + 1) if (position & (1 << j)) mask64[j][i] = 1'b1;
            for (j = 0; j < 6; j = j + 1) if (i < 29 && (position & (1 << j))) mask29[j][i] = 1'b1;
            for (j = 0; j < 5; j = j + 1) if (i < 16 && (position & (1 << j))) mask16[j][i] = 1'b1;
            position = position + 1;
        end
    end

    function [71:0] encode64;
        input [63:0] data;
        reg [6:0] hamming;
        begin
            hamming = {^(data & mask64[6]), ^(data & mask64[5]), ^(data & mask64[4]), ^(data & mask64[3]),
                       ^(data & mask64[2]), ^(data & mask64[1]), ^(data & mask64[0])};
            encode64 = {(^data) ^ (^hamming), hamming, data};
        end
    endfunction

    function [35:0] encode29;
        input [28:0] data;
        reg [5:0] hamming;
        begin
            hamming = {^(data & mask29[5]), ^(data & mask29[4]), ^(data & mask29[3]),
                       ^(data & mask29[2]), ^(data & mask29[1]), ^(data & mask29[0])};
            encode29 = {(^data) ^ (^hamming), hamming, data};
        end
    endfunction

    function [21:0] encode16;
        input [15:0] data;
        reg [4:0] hamming;
        begin
            hamming = {^(data & mask16[4]), ^(data & mask16[3]), ^(data & mask16[2]),
                       ^(data & mask16[1]), ^(data & mask16[0])};
            encode16 = {(^data) ^ (^hamming), hamming, data};
        end
    endfunction

    // reference decode of a (36,29) codeword with at most one flipped bit
    function [28:0] decode29;
        input [35:0] code;
        reg [35:0] fixed;
        reg [5:0]  syndrome;
        integer    i, position;
        begin
            fixed = code;
            syndrome = code[34:29] ^ encode29(code[28:0]) >> 29;
            if (syndrome != 6'd0) begin
                position = 3;
                for (i = 0; i < 29; i = i + 1) begin
                    while ((position & (position - 1)) == 0) position = position + 1;
                    if (position == syndrome) fixed[i] = ~fixed[i];
                    position = position + 1;
                end
            end
            decode29 = fixed[28:0];
        end
    endfunction

    function integer bit_errors;
        input [35:0] difference;
        integer i;
        begin
            bit_errors = 0;
            for (i = 0; i < 36; i = i + 1) bit_errors = bit_errors + difference[i];
        end
    endfunction

    // time: 0 held, 1 running at 125/85 counts per cycle, 2 stepping by time_step
    integer    time_mode = 1;
    reg [31:0] time_step = 32'd0;
    integer    fraction = 0;
    always @(negedge clk) begin
        if (time_mode == 1) begin
            fraction = fraction + 125;
            while (fraction >= 85) begin
                time_now = time_now + 32'd1;
                fraction = fraction - 85;
            end
        end else if (time_mode == 2) begin
            time_now = time_now + time_step;
        end
    end

    // scoreboard: descriptors per port in write order
    reg [63:0] queue [0:8*SLOTS-1];
    reg        doomed [0:8*SLOTS-1];
    integer    head [0:7];
    integer    tail [0:7];
    integer    outstanding [0:7];
    integer    errors = 0;
    integer    releases = 0, kept_count = 0, late_count = 0, capture_count = 0, unreserve_count = 0;
    integer    clamp_count = 0, drop_count = 0, corrected_count = 0, uncorrectable_count = 0, voter_count = 0;
    integer    quarantine_kept = 0;
    reg [31:0] model_last;
    reg [31:0] last_kept;
    reg        have_kept = 1'b0;
    reg        prompt = 1'b0;
    integer    prompt_slack = 40;
    reg        faults_allowed = 1'b0;
    reg        contract = 1'b1;
    reg        double_upsets = 1'b0;
    reg        stamp_errors_expected = 1'b0;
    integer    stamp_errors = 0;
    reg        entry_faults = 1'b0;
    reg        corrupt_next = 1'b0;
    reg        full_seen = 1'b0;
    integer    released_port;
    reg        visible_probe = 1'b0;
    reg        visible_wait [0:7];
    integer    visible_written [0:7];
    integer    visible_worst = 0;
    integer    entry_flips = 0;
    reg [7:0]  valid_before = 8'd0;
    integer    cycle_count = 0;
    integer    release_cycle [0:4095];
    integer    cell_counter = 0;
    integer    log_count = 0;
    integer    log_port [0:4095];
    reg [31:0] log_stamp [0:4095];
    reg        log_late [0:4095];
    integer    p;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) $display("%0t ERROR %0s", $time, message);
        end
    endtask

    task clear_queues;
        integer n;
        begin
            for (n = 0; n < 8; n = n + 1) begin
                head[n] = tail[n];
                outstanding[n] = 0;
            end
        end
    endtask

    task check_release;
        reg [28:0] data;
        reg [63:0] expected;
        reg [31:0] stamp, age;
        reg [1:0]  kind;
        reg        late;
        integer    port, slot;
        begin
            // with upsets in the head entries, one flipped bit is allowed and corrected here
            data = entry_faults ? decode29(release_code) : release_code[28:0];
            port = data[28:26];
            releases = releases + 1;
            if (entry_faults ? bit_errors(release_code ^ encode29(data)) > 1 : release_code !== encode29(data))
                fail("release codeword is not a (36,29) codeword of its fields");
            if (head[port] == tail[port]) begin
                fail("release from a port with no descriptor outstanding");
            end else begin
                slot = port * SLOTS + head[port] % SLOTS;
                expected = queue[slot];
                if (doomed[slot]) fail("release of a descriptor that had an uncorrectable word");
                stamp = expected[31:0];
                kind = expected[56:55];
                age = time_now - stamp;
                late = age > time_now - model_last;
                if (data[11:0] !== expected[43:32] || data[22:12] !== expected[54:44]
                    || data[25] !== expected[59] || data[28:26] !== expected[62:60])
                    fail("release fields differ from the head descriptor of its port");
                if (data[24:23] !== (late ? 2'd0 : kind)) begin
                    $display("%0t port %0d stamp %h kind %0d late %0d model_last %h now %h", $time, port, stamp,
                             data[24:23], late, model_last, time_now);
                    fail("egress kind wrong (late discard expected or not)");
                end
                if (release_capture !== (!late && kind == 2'd3)) fail("release_capture wrong");
                if (release_unreserve_capture !== (late && kind == 2'd3)) fail("release_unreserve_capture wrong");
                if (events[0] !== !late || events[1] !== late) fail("release events wrong");
                if (merge_pop[port] !== 1'b1) fail("merge_pop does not match the release");
                released_port = port;
                if (age < delay) fail("released before the release delay");
                if (prompt && !late && age > delay + prompt_slack) begin
                    $display("%0t port %0d age %0d delay %0d", $time, port, age, delay);
                    fail("released too long after the release delay");
                end
                if (!late) begin
                    if (have_kept && (stamp - last_kept) >= HALF) fail("kept frames out of stamp order");
                    last_kept = stamp;
                    have_kept = 1'b1;
                    model_last = stamp;
                    kept_count = kept_count + 1;
                    if (kind == 2'd3) quarantine_kept = quarantine_kept + 1;
                end else begin
                    late_count = late_count + 1;
                end
                if (log_count < 4096) begin
                    release_cycle[log_count] = cycle_count;
                    log_port[log_count] = port;
                    log_stamp[log_count] = stamp;
                    log_late[log_count] = late;
                    log_count = log_count + 1;
                end
                head[port] = head[port] + 1;
            end
        end
    endtask

    // monitor
    always @(posedge clk) begin
        cycle_count = cycle_count + 1;
        if (rst[0]) begin
            model_last = time_now - QUARTER;
        end else begin
            if (^{merge_pop, queue_error, release_valid, release_capture, release_unreserve_capture, events,
                  voter_error, ecc_corrected, ecc_uncorrectable} === 1'bx)
                fail("unknown value on a control output");
            // a word with an uncorrectable error is dropped with a pop of its port, which can
            // come in the same cycle as the release of another port
            released_port = -1;
            dropped_now = 1'b0;
            if (release_valid) begin
                check_release;
            end else if (release_capture || release_unreserve_capture || events[1:0] != 2'd0) begin
                fail("release flags without release_valid");
            end
            for (p = 0; p < 8; p = p + 1) begin
                if (merge_pop[p] && p != released_port) begin
                    if (head[p] != tail[p] && doomed[p * SLOTS + head[p] % SLOTS]) begin
                        head[p] = head[p] + 1;
                        drop_count = drop_count + 1;
                        dropped_now = 1'b1;
                    end else begin
                        fail("merge_pop without a release");
                    end
                end
            end
            // the buffer rebuilds on exactly the dropped words and the uncorrectable head
            // stamps, which only stamp_ecc places where it expects them
            if (queue_error && !dropped_now && ecc_uncorrectable) begin
                stamp_errors = stamp_errors + 1;
                if (!stamp_errors_expected) begin
                    fail("queue error for an uncorrectable head stamp");
                    // no rebuild follows here, so +double ends at its first one
                    if (double_upsets) begin
                        $display("FAIL upsets: %0d errors", errors);
                        $finish;
                    end
                end
            end else if (queue_error !== dropped_now) begin
                fail("queue_error does not match the dropped words");
            end
            // visibility: cycles from a write into an empty merge path to the first choice
            // that has the new head among its candidates
            for (p = 0; p < 8; p = p + 1)
                if (visible_wait[p] && dut.phase_q[4] && dut.status_q[p]) begin
                    visible_wait[p] = 1'b0;
                    if (cycle_count - visible_written[p] > visible_worst)
                        visible_worst = cycle_count - visible_written[p];
                end
            for (p = 0; p < 8; p = p + 1)
                if (merge_pop[p]) outstanding[p] = outstanding[p] - 1;
            if (release_capture) capture_count = capture_count + 1;
            if (release_unreserve_capture) unreserve_count = unreserve_count + 1;
            if (events[2]) clamp_count = clamp_count + 1;
            if (events[3]) fail("reserved event bit set");
            if (ecc_corrected) corrected_count = corrected_count + 1;
            if (ecc_uncorrectable) uncorrectable_count = uncorrectable_count + 1;
            if (voter_error) voter_count = voter_count + 1;
            if (!faults_allowed && (ecc_corrected || ecc_uncorrectable || voter_error))
                fail("error report without an injected fault");
            if (flush) clear_queues;
            // the clamp forgets the last kept stamp, so order is checked again from the next one
            if (time_now - model_last > QUARTER) begin
                model_last = time_now - QUARTER;
                have_kept = 1'b0;
            end
        end
    end

    // with +test=entry_upset every head entry gets one flipped bit when its head is loaded
    always @(posedge clk) begin : entry_flipper
        integer n, index;
        #1;
        if (entry_faults && !rst[0])
            for (n = 0; n < 8; n = n + 1)
                if (dut.valid_q[n] && !valid_before[n]) begin
                    index = (entry_flips * 5 + 23) % 36;
                    dut.entries[n][index] = ~dut.entries[n][index];
                    entry_flips = entry_flips + 1;
                end
        valid_before = dut.valid_q[7:0];
    end

    // stimulus; drive_descriptor starts just after a falling edge
    task drive_descriptor;
        input [2:0]  port;
        input [31:0] stamp;
        input [1:0]  kind;
        input        error_bit;
        reg   [63:0] data;
        reg   [10:0] size;
        begin
            size = 11'd64 + ($random & 11'h3ff);
            data = {1'b0, port, error_bit, kind, kind, size, cell_counter[11:0], stamp};
            cell_counter = (cell_counter + 1) % 2560;
            descriptor_valid = 1'b1;
            descriptor_port = port;
            // corrupt_next writes the descriptor with two flipped bits, which no decoder corrects
            descriptor_code = encode64(data) ^ (corrupt_next ? 72'h11 << 20 : 72'd0);
            @(posedge clk);
            #0;
            if (visible_probe && head[port] == tail[port]) begin
                visible_wait[port] = 1'b1;
                visible_written[port] = cycle_count;
            end
            if (!flush && !rst[0]) begin
                queue[port * SLOTS + tail[port] % SLOTS] = data;
                doomed[port * SLOTS + tail[port] % SLOTS] = corrupt_next;
                tail[port] = tail[port] + 1;
                outstanding[port] = outstanding[port] + 1;
            end
            #1 descriptor_valid = 1'b0;
        end
    endtask

    task write_descriptor;
        input [2:0]  port;
        input [31:0] stamp;
        input [1:0]  kind;
        input        error_bit;
        begin
            while (contract && outstanding[port] >= 128) begin
                full_seen = 1'b1;
                @(negedge clk);
            end
            @(negedge clk);
            drive_descriptor(port, stamp, kind, error_bit);
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    task drain;
        input integer limit;
        integer n, waited, left;
        begin
            waited = 0;
            left = 1;
            while (left != 0 && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
                left = 0;
                for (n = 0; n < 8; n = n + 1) left = left + tail[n] - head[n];
            end
            if (left != 0) begin
                $display("%0t %0d descriptors never released", $time, left);
                fail("descriptors left in the merge");
            end
            idle(8);
        end
    endtask

    task start;
        input [31:0] start_time;
        input [31:0] start_delay;
        begin
            rst = 3'b111;
            time_now = start_time;
            delay = start_delay;
            time_mode = 1;
            clear_queues;
            have_kept = 1'b0;
            idle(4);
            @(negedge clk) rst = 3'b000;
            idle(2);
        end
    endtask

    // the first descriptor is written in the first cycle after the reset ends
    task core_reset;
        input [2:0]  port;
        input [31:0] age;
        begin
            @(negedge clk) rst = 3'b111;
            idle(3);
            clear_queues;
            have_kept = 1'b0;
            @(negedge clk) rst = 3'b000;
            drive_descriptor(port, time_now - age, 2'd3, 1'b0);
        end
    endtask

    task expect_order;
        input integer index;
        input integer port;
        input [31:0] stamp;
        begin
            if (index >= log_count || log_port[index] != port || log_stamp[index] != stamp || log_late[index]) begin
                $display("release %0d: expected port %0d stamp %h, saw port %0d stamp %h late %0d", index, port, stamp,
                         log_port[index], log_stamp[index], log_late[index]);
                fail("release order");
            end
        end
    endtask

    // tests
    // rounds 1 and 2 space the writes, so that heads load in write order and a lower
    // port's head lands after a higher port's head with the same stamp
    task test_equal_stamps;
        reg [31:0] stamp;
        integer round, spacing;
        begin
            start(32'd1_000_000, 32'd2250);
            for (round = 0; round < 4; round = round + 1) begin
                log_count = 0;
                spacing = (round == 1) ? 14 : (round == 2) ? 6 : 0;
                stamp = time_now - 32'd10;
                write_descriptor(3'd6, stamp, 2'd1, 1'b0);
                idle(spacing);
                write_descriptor(3'd2, stamp, 2'd1, 1'b0);
                idle(spacing);
                write_descriptor(3'd7, stamp, 2'd3, 1'b0);
                idle(spacing);
                write_descriptor(3'd0, stamp, 2'd2, 1'b0);
                idle(spacing);
                write_descriptor(3'd4, stamp, 2'd1, 1'b0);
                idle(spacing);
                write_descriptor(3'd5, stamp + 32'd5, 2'd1, 1'b0);
                write_descriptor(3'd1, stamp + 32'd5, 2'd1, 1'b0);
                write_descriptor(3'd3, stamp + 32'd5, 2'd3, 1'b0);
                write_descriptor(3'd6, stamp + 32'd5, 2'd1, 1'b0);
                write_descriptor(3'd0, stamp + 32'd6, 2'd1, 1'b0);
                drain(4000);
                expect_order(0, 0, stamp);
                expect_order(1, 2, stamp);
                expect_order(2, 4, stamp);
                expect_order(3, 6, stamp);
                expect_order(4, 7, stamp);
                expect_order(5, 1, stamp + 32'd5);
                expect_order(6, 3, stamp + 32'd5);
                expect_order(7, 5, stamp + 32'd5);
                expect_order(8, 6, stamp + 32'd5);
                expect_order(9, 0, stamp + 32'd6);
            end
        end
    endtask

    task test_silent_port;
        integer cycle, port;
        reg [31:0] last_stamp [0:7];
        reg [31:0] stamp;
        begin
            start(32'h1234_5678, 32'd2250);
            prompt = 1'b1;
            for (port = 0; port < 8; port = port + 1) last_stamp[port] = time_now - 32'd5000;
            // port 5 sends one frame and falls silent, port 3 never sends
            write_descriptor(3'd5, time_now - 32'd100, 2'd1, 1'b0);
            for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
                port = $random & 7;
                if (port != 3 && port != 5) begin
                    stamp = time_now - 32'd64 - ($random & 32'h1ff);
                    if (stamp - last_stamp[port] >= HALF) stamp = last_stamp[port];
                    last_stamp[port] = stamp;
                    write_descriptor(port[2:0], stamp, 2'd1 + ($random & 1), 1'b0);
                end
                idle(20 + ($random & 15));
            end
            drain(6000);
            prompt = 1'b0;
            if (kept_count < 250) fail("too few frames released");
            $display("silent_port: %0d kept", kept_count);
        end
    endtask

    // heads whose age is past half the stamp range are not eligible and hold no other port
    task test_out_of_range;
        integer n;
        begin
            start(32'h6000_0000, 32'd500);
            prompt = 1'b1;
            write_descriptor(3'd4, time_now - HALF - 32'd10, 2'd1, 1'b0);
            write_descriptor(3'd4, time_now - 32'd100, 2'd1, 1'b0);
            write_descriptor(3'd6, time_now + QUARTER, 2'd3, 1'b0);
            idle(10);
            for (n = 0; n < 100; n = n + 1) begin
                write_descriptor(n % 4, time_now - 32'd60, 2'd1, 1'b0);
                idle(9);
            end
            idle(1000);
            prompt = 1'b0;
            $display("out_of_range: %0d kept, %0d late, ports 4 and 6 hold %0d and %0d", kept_count, late_count,
                     tail[4] - head[4], tail[6] - head[6]);
            if (kept_count != 100 || late_count != 0) fail("traffic held or discarded behind heads out of range");
            if (tail[4] - head[4] != 2 || tail[6] - head[6] != 1) fail("a head out of range was released");
            @(negedge clk) flush = 1'b1;
            @(negedge clk) flush = 1'b0;
            idle(10);
        end
    endtask

    task test_delay;
        reg [31:0] stamp, setting;
        integer round, released_at;
        begin
            for (round = 0; round < 3; round = round + 1) begin
                setting = (round == 0) ? 32'd100 : (round == 1) ? 32'd2250 : 32'd5000;
                start(32'h00F0_0000 + round * 32'h0100_0000, setting);
                prompt = 1'b1;
                prompt_slack = 16;
                stamp = time_now - 32'd50;
                write_descriptor(3'd3, stamp, 2'd1, 1'b0);
                write_descriptor(3'd6, stamp + 32'd40, 2'd2, 1'b0);
                drain(setting * 2 + 200);
                if (kept_count != 2 * (round + 1)) fail("release delay test lost a frame");
            end
            prompt = 1'b0;
            prompt_slack = 40;
        end
    endtask

    task test_late;
        reg [31:0] first;
        begin
            start(32'h7FFF_0000, 32'd200);
            first = time_now - 32'd10;
            write_descriptor(3'd0, first, 2'd1, 1'b0);
            drain(1000);
            if (model_last != first) fail("last released stamp not taken from the kept frame");
            log_count = 0;
            // older than the last released: a quarantined and a mirrored frame are discarded
            write_descriptor(3'd1, first - 32'd100, 2'd3, 1'b0);
            drain(1000);
            write_descriptor(3'd2, first - 32'd1, 2'd1, 1'b1);
            drain(1000);
            // as old as the last released is not late
            write_descriptor(3'd3, first, 2'd3, 1'b0);
            drain(1000);
            write_descriptor(3'd4, first + 32'd1, 2'd2, 1'b0);
            drain(1000);
            if (log_count != 4 || !log_late[0] || !log_late[1] || log_late[2] || log_late[3])
                fail("late discards not as expected");
            if (late_count != 2 || unreserve_count != 1 || capture_count != 1)
                fail("late and capture counts wrong");
        end
    endtask

    task gap;
        input integer tenths;
        reg [63:0] span;
        integer steps;
        begin
            span = (64'd1 << 32) * tenths / 10;
            time_step = 32'h0040_0000;
            steps = span / time_step;
            time_mode = 2;
            idle(steps);
            time_mode = 1;
        end
    endtask

    task test_wrap;
        integer cycle, tenths, port, clamps_before;
        reg [31:0] stamp;
        begin
            start(32'hFFFF_F000, 32'd2250);
            for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
                write_descriptor(cycle % 8, time_now - 32'd40 - (cycle % 8), 2'd1 + cycle % 3, 1'b0);
                idle(25);
            end
            drain(5000);
            if (time_now > 32'h1000_0000) fail("traffic did not cross the stamp wrap");
            for (tenths = 3; tenths <= 9; tenths = tenths + 3) begin
                clamps_before = clamp_count;
                gap(tenths);
                stamp = time_now - 32'd300;
                for (port = 7; port >= 0; port = port - 1)
                    write_descriptor(port[2:0], stamp + port, 2'd1 + port % 3, 1'b0);
                drain(5000);
                if (clamp_count != clamps_before + 1) fail("clamp event not seen once per quiet gap");
            end
            if (late_count != 0) fail("fresh frames after a quiet gap were discarded as late");
            if (kept_count != 224) fail("wrap test lost frames");
        end
    endtask

    task test_core_reset;
        integer quarter, cycle;
        reg [31:0] boundary;
        begin
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                boundary = quarter * QUARTER;
                start(boundary - 32'd3000, 32'd300);
                for (cycle = 0; cycle < 110; cycle = cycle + 1) begin
                    write_descriptor(cycle % 8, time_now - 32'd20, 2'd1, 1'b0);
                    idle(18);
                end
                if (kept_count < 60) fail("too few frames released before the reset");
                if (time_now - boundary >= 32'd400) fail("reset not placed just after the quarter boundary");
                // frames stamped before the reset, the first written in the first cycle after it
                prompt = 1'b1;
                prompt_slack = 240;
                core_reset(3'd2, 32'd500);
                write_descriptor(3'd5, time_now - 32'd497, 2'd1, 1'b0);
                for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
                    write_descriptor(cycle % 8, time_now - 32'd20, 2'd1, 1'b0);
                    idle(18);
                end
                drain(2000);
                prompt = 1'b0;
                if (late_count != 0) fail("frames after a core reset were discarded as late");
            end
            prompt_slack = 40;
        end
    endtask

    task test_quarantine;
        integer n;
        reg [1:0] kind;
        integer expected;
        begin
            start(32'h2000_0000, 32'd800);
            expected = 0;
            for (n = 0; n < 60; n = n + 1) begin
                kind = 2'd1 + ($random & 32'h7fff_ffff) % 3;
                if (kind == 2'd3) expected = expected + 1;
                write_descriptor(n % 8, time_now - 32'd30 - n % 5, kind, n % 7 == 0);
                idle(3);
            end
            drain(4000);
            if (capture_count != expected || quarantine_kept != expected) fail("quarantine duplication count wrong");
            if (unreserve_count != 0) fail("capture reservation returned for a kept frame");
        end
    endtask

    task test_flush;
        integer n, offset;
        begin
            start(32'h5000_0000, 32'd2250);
            // queued and loaded heads, none eligible yet
            for (n = 0; n < 40; n = n + 1) write_descriptor(n % 8, time_now - 32'd10, 2'd1 + n % 3, 1'b0);
            idle(60);
            @(negedge clk) flush = 1'b1;
            @(negedge clk) flush = 1'b0;
            idle(2000);
            if (releases != 0) fail("released a descriptor written before the flush");
            for (n = 0; n < 12; n = n + 1) write_descriptor(7 - n % 8, time_now - 32'd10, 2'd3, 1'b0);
            drain(4000);
            if (kept_count != 12) fail("traffic after a flush not released");

            // flush while releases are under way, in each cycle of the decision
            for (offset = 0; offset < 5; offset = offset + 1) begin
                for (n = 0; n < 24; n = n + 1) write_descriptor(n % 8, time_now - 32'd2300 + n, 2'd1, 1'b0);
                idle(40 + offset);
                @(negedge clk) flush = 1'b1;
                idle(1 + offset * 3);
                // writes during a flush are ignored
                write_descriptor(3'd1, time_now - 32'd2400, 2'd1, 1'b0);
                @(negedge clk) flush = 1'b0;
                idle(100);
                for (n = 0; n < 8; n = n + 1) write_descriptor(n, time_now - 32'd2300, 2'd2, 1'b0);
                drain(1000);
            end
        end
    endtask

    task test_ecc;
        integer n;
        begin
            start(32'h3000_0000, 32'd600);
            faults_allowed = 1'b1;
            for (n = 0; n < 6; n = n + 1) write_descriptor(3'd1, time_now - 32'd10 + n, 2'd1, 1'b0);
            idle(10);
            // words 2 and 3 of queue 1 are still in the RAM
            dut.queue_ram.mem[128 + 2][5] = ~dut.queue_ram.mem[128 + 2][5];
            dut.queue_ram.mem[128 + 3][40] = ~dut.queue_ram.mem[128 + 3][40];
            dut.queue_ram.mem[128 + 3][41] = ~dut.queue_ram.mem[128 + 3][41];
            doomed[1 * SLOTS + (head[1] + 3) % SLOTS] = 1'b1;
            drain(3000);
            if (kept_count != 5 || drop_count != 1) fail("ecc test: expected five releases and one drop");
            if (corrected_count == 0 || uncorrectable_count == 0) fail("ecc events not reported");
            // an uncorrectable word that an empty head is filled from
            corrupt_next = 1'b1;
            write_descriptor(3'd5, time_now - 32'd10, 2'd3, 1'b0);
            corrupt_next = 1'b0;
            write_descriptor(3'd5, time_now - 32'd9, 2'd3, 1'b0);
            write_descriptor(3'd5, time_now - 32'd8, 2'd1, 1'b0);
            drain(3000);
            if (kept_count != 7 || drop_count != 2) fail("ecc test: a filled head with an uncorrectable word not dropped");
            faults_allowed = 1'b0;
        end
    endtask

    // Head stamp codewords of waiting heads: one flipped bit is corrected and counted
    // once as its frame leaves, however often the head is chosen before, and two
    // flipped bits in one codeword drop the frame with a queue error.
    task test_stamp_ecc;
        integer chosen;
        begin
            start(32'h3800_0000, 32'd600);
            faults_allowed = 1'b1;
            write_descriptor(3'd2, time_now - 32'd10, 2'd1, 1'b0);
            write_descriptor(3'd2, time_now - 32'd9, 2'd3, 1'b0);
            wait (dut.valid_q[2]);
            flip_head_code(2 * 44 + 22 + 7, 1'b1);
            chosen = 0;
            while (head[2] == 0) begin
                @(negedge clk);
                if (dut.phase_q[0] && dut.port_q[2]) chosen = chosen + 1;
            end
            drain(3000);
            $display("stamp_ecc: flipped head chosen in %0d decisions, %0d corrected words counted", chosen,
                     corrected_count);
            if (kept_count != 2 || drop_count != 0) fail("stamp_ecc: expected two releases after a single flip");
            if (corrected_count != 1 || uncorrectable_count != 0)
                fail("stamp_ecc: a corrected head stamp not counted exactly once");

            // two flips in one codeword of a waiting head: no release while it falls due,
            // a queue error at every decision, and then the flush
            stamp_errors_expected = 1'b1;
            write_descriptor(3'd4, time_now - 32'd10, 2'd3, 1'b0);
            write_descriptor(3'd4, time_now - 32'd8, 2'd1, 1'b0);
            wait (dut.valid_q[4]);
            flip_head_code(4 * 44 + 4, 1'b1);
            flip_head_code(4 * 44 + 9, 1'b0);
            chosen = 0;
            while (!queue_error && chosen < 100) begin
                @(posedge clk);
                #1 chosen = chosen + 1;
            end
            if (!queue_error) fail("stamp_ecc: no queue error for an uncorrectable head stamp");
            idle(800);
            flush = 1'b1;
            idle(16);
            flush = 1'b0;
            idle(8);
            $display("stamp_ecc: %0d queue errors for the uncorrectable stamp", stamp_errors);
            if (stamp_errors < 150 || uncorrectable_count != stamp_errors || corrected_count != 1)
                fail("stamp_ecc: an uncorrectable head stamp not reported at every decision");
            if (kept_count != 2) fail("stamp_ecc: a frame released beside an uncorrectable head stamp");
            stamp_errors_expected = 1'b0;
            write_descriptor(3'd4, time_now - 32'd10, 2'd1, 1'b0);
            drain(3000);
            if (kept_count != 3) fail("stamp_ecc: no release after the flush");
            faults_allowed = 1'b0;
        end
    endtask

    // random traffic; with upsets, single bits of triplicated registers and RAM words are flipped as it runs
    task test_random;
        input upsets;
        integer cycle, port, burst, kind, flips, choice, bit_index, copy_index;
        reg [31:0] last_stamp [0:7];
        reg [31:0] stamp;
        begin
            start(32'hC000_0000 - 32'd7000, 32'd600);
            faults_allowed = upsets;
            flips = 0;
            for (port = 0; port < 8; port = port + 1) last_stamp[port] = time_now - 32'd5000;
            for (cycle = 0; cycle < 1500; cycle = cycle + 1) begin
                port = $random & 7;
                burst = (($random & 127) == 0) ? 128 : 1 + ($random & 3);
                while (burst > 0) begin
                    case ($random & 15)
                        0: stamp = model_last - ($random & 32'h7f);
                        1, 2: stamp = last_stamp[port];
                        default: stamp = (time_now - 32'd40 - ($random & 32'h1ff)) & ~32'd7;
                    endcase
                    if (stamp - last_stamp[port] >= HALF) stamp = last_stamp[port];
                    last_stamp[port] = stamp;
                    kind = 1 + ($random & 32'h7fff_ffff) % 3;
                    write_descriptor(port[2:0], stamp, kind[1:0], ($random & 15) == 0);
                    burst = burst - 1;
                end
                if (upsets && cycle % 3 == 0) begin
                    choice = ($random & 32'h7fff_ffff) % 16;
                    copy_index = ($random & 32'h7fff_ffff) % 3;
                    bit_index = $random & 32'h7fff_ffff;
                    flips = flips + 1;
                    // +double flips two high stamp bits of one head codeword, which its check bits cannot correct
                    if (double_upsets) begin
                        flip_head_code((bit_index % 8) * 44 + 22 + 4 + bit_index % 12, 1'b0);
                        choice = 0;
                        bit_index = (bit_index % 8) * 44 + 22 + 4 + (bit_index + 1) % 12;
                    end
                    if (choice == 0) flip_head_code(bit_index % 352, !double_upsets);
                    else flip_register(choice % 15, copy_index, bit_index);
                end
                if (upsets && cycle % 200 == 100)
                    dut.queue_ram.mem[cycle % 1024][cycle % 72] = ~dut.queue_ram.mem[cycle % 1024][cycle % 72];
                idle($random & 7);
            end
            drain(20000);
            if (upsets && voter_count == 0) fail("no voter disagreement reported for the upsets");
            if (kept_count < 2500) fail("too few frames released");
            $display("random: %0d kept, %0d late, %0d captured, %0d register flips, %0d voter reports",
                     kept_count, late_count, capture_count, flips, voter_count);
            faults_allowed = 1'b0;
        end
    endtask

    // flips one bit of one copy of a triplicated register; the index wraps at its width
`define FLIP(register, width) \
        begin \
            if (copy_index == 0) dut.register.r0[index % width] = ~dut.register.r0[index % width]; \
            else if (copy_index == 1) dut.register.r1[index % width] = ~dut.register.r1[index % width]; \
            else dut.register.r2[index % width] = ~dut.register.r2[index % width]; \
        end
    // flips one bit of a head stamp codeword; with clean set, only a codeword without
    // an error is flipped, because a head keeps its flipped bits until it is reloaded
    task flip_head_code;
        input integer index;
        input         clean;
        integer       base;
        begin
            if (!double_upsets) @(posedge clk);
            #2;
            base = index - index % 22;
            if (!clean || dut.head_code[base +: 22] == encode16(dut.head_code[base +: 16]))
                dut.head_code[index] = ~dut.head_code[index];
        end
    endtask

    task flip_register;
        input integer which;
        input integer copy_index;
        input integer index;
        begin
            if (!double_upsets) @(posedge clk);
            #2;
            case (which)
                0:  `FLIP(chosen_r, 32)
                1:  `FLIP(valid_r, 8)
                2:  `FLIP(read_pointer_r, 56)
                3:  `FLIP(write_pointer_r, 56)
                4:  `FLIP(order_r, 28)
                5:  `FLIP(last_released_r, 32)
                6:  `FLIP(port_r, 8)
                7:  `FLIP(phase_r, 5)
                8:  `FLIP(arrival_r, 4)
                9:  `FLIP(status_r, 8)
                10: `FLIP(verdict_r, 4)
                11: `FLIP(request_r, 8)
                12: `FLIP(flight_r, 8)
                13: `FLIP(clamped_r, 1)
                default: `FLIP(clamp_event_r, 1)
            endcase
        end
    endtask
`undef FLIP

    // due frames leave one per decision, five cycles apart: first spread over every
    // port, then all on one port, where each release needs the reload of its successor
    task test_cadence;
        integer n, phase, count, uneven;
        reg [31:0] stamp;
        begin
            start(32'h0400_0000, 32'd2250);
            uneven = 0;
            for (phase = 0; phase < 2; phase = phase + 1) begin
                log_count = 0;
                stamp = time_now - 32'd10;
                count = (phase == 0) ? 80 : 30;
                for (n = 0; n < count; n = n + 1)
                    if (phase == 0) write_descriptor(n % 8, stamp + n / 8, 2'd1 + n % 3, 1'b0);
                    else write_descriptor(3'd5, stamp + n / 4, 2'd1 + n % 3, 1'b0);
                drain(4000);
                for (n = 1; n < log_count; n = n + 1)
                    if (release_cycle[n] - release_cycle[n - 1] != 5) uneven = uneven + 1;
                $display("cadence: %0d releases over %0d cycles", log_count,
                         release_cycle[log_count - 1] - release_cycle[0]);
            end
            if (kept_count != 110 || late_count != 0) fail("cadence test lost or discarded frames");
            if (uneven != 0) fail("due frames not released one per five cycles");
        end
    endtask

    // one port keeps 128 descriptors outstanding, its head and 127 queued words, while its
    // pointers wrap twice
    task test_full_queue;
        integer n;
        begin
            start(32'h0500_0000, 32'd2250);
            full_seen = 1'b0;
            for (n = 0; n < 330; n = n + 1) begin
                write_descriptor(3'd3, time_now - 32'd10, 2'd1 + n % 3, 1'b0);
                if (n % 16 == 0) write_descriptor(3'd6, time_now - 32'd9, 2'd2, 1'b0);
            end
            drain(6000);
            if (!full_seen) fail("queue 3 never reached 128 outstanding descriptors");
            if (kept_count != 351 || late_count != 0) fail("full queue test lost or discarded frames");
        end
    endtask

    // descriptors of every port written in consecutive cycles into empty merge paths, in
    // both port orders and at every phase of the decision; each must be among the
    // candidates of a choice within 14 core cycles, the specification's allowance of 10
    // cycles from the write to the head and one decision period of 4
    task test_visibility;
        integer round, n, port;
        begin
            start(32'h0700_0000, 32'd300);
            visible_probe = 1'b1;
            visible_worst = 0;
            for (round = 0; round < 20; round = round + 1) begin
                idle(round % 5);
                for (n = 0; n < 8; n = n + 1) begin
                    port = (round % 2 == 0) ? n : 7 - n;
                    write_descriptor(port[2:0], time_now - 32'd10, 2'd1 + n % 3, 1'b0);
                end
                drain(2000);
                for (n = 0; n < 8; n = n + 1)
                    if (visible_wait[n]) fail("a written head never became a candidate");
            end
            visible_probe = 1'b0;
            $display("visibility: worst %0d cycles from the write to a choice", visible_worst);
            if (visible_worst > 14) fail("a head became a candidate later than 14 cycles after its write");
            if (kept_count != 160) fail("visibility test lost frames");
        end
    endtask

    task test_overflow;
        integer n;
        begin
            start(32'h0100_0000, 32'd2250);
            contract = 1'b0;
            for (n = 0; n < 131; n = n + 1) write_descriptor(3'd0, time_now - 32'd10, 2'd1, 1'b0);
            idle(4);
            $display("overflow: 131 writes to one queue went unflagged");
        end
    endtask

    reg [8*32-1:0] name;
    integer i;
    initial begin
        double_upsets = $test$plusargs("double");
        for (i = 0; i < 1024; i = i + 1) dut.queue_ram.mem[i] = 72'd0;
        for (i = 0; i < 8; i = i + 1) begin
            visible_wait[i] = 1'b0;
            head[i] = 0;
            tail[i] = 0;
            outstanding[i] = 0;
        end
        if (!$value$plusargs("test=%s", name)) name = "random";
        case (name)
            "equal_stamps": test_equal_stamps;
            "silent_port":  test_silent_port;
            "delay":        test_delay;
            "out_of_range": test_out_of_range;
            "late":         test_late;
            "wrap":         test_wrap;
            "core_reset":   test_core_reset;
            "quarantine":   test_quarantine;
            "flush":        test_flush;
            "ecc":          test_ecc;
            "stamp_ecc":    test_stamp_ecc;
            "random":       test_random(1'b0);
            "upsets":       test_random(1'b1);
            "cadence":      test_cadence;
            "visibility":   test_visibility;
            "full_queue":   test_full_queue;
            "entry_upset":  begin
                                entry_faults = 1'b1;
                                test_random(1'b0);
                                if (entry_flips < 2000) fail("too few head entries flipped");
                                $display("entry_upset: %0d head entries flipped", entry_flips);
                            end
            "overflow":     test_overflow;
            default: fail("unknown test");
        endcase
        if (errors == 0 && name != "overflow") $display("PASS %0s", name);
        else $display("FAIL %0s: %0d errors", name, errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
