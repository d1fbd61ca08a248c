`timescale 1ns/1ps
module buffer_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;
    logic [2:0] rst = 3'b111;

    logic [7:0]    ticket_valid = '0;
    logic [575:0]  ticket_code = '0;
    wire  [7:0]    ticket_take;
    wire  [7:0]    copy_valid;
    wire  [47:0]   copy_beats;
    logic [7:0]    copy_ready = '0;
    logic [7:0]    beat_valid = '0;
    logic [2303:0] beat_code = '0;
    logic [7:0]    beat_last = '0;
    logic [7:0]    beat_uncorrectable = '0;
    wire  [7:0]    beat_ready;
    wire           flush;
    wire           descriptor_valid;
    wire  [2:0]    descriptor_port;
    wire  [71:0]   descriptor_code;
    logic [7:0]    merge_pop = '0;
    logic          release_valid = 1'b0;
    logic [35:0]   release_code = '0;
    logic          release_capture = 1'b0;
    logic          release_unreserve_capture = 1'b0;
    localparam [11:0] CELL_RESERVE = 12'd448;
    localparam [11:0] QUEUE_RESERVE = 12'd224;
    logic [35:0]   cfg_cell_reserve = {3{CELL_RESERVE}};
    logic [35:0]   cfg_queue_reserve = {3{QUEUE_RESERVE}};
    wire  [1:0]    egress_valid;
    wire  [575:0]  egress_beat;
    wire  [71:0]   egress_info;
    wire  [1:0]    egress_first, egress_last, egress_error;
    logic [1:0]    egress_ready = '0;
    wire  [15:0]   events;
    wire           voter_error, ecc_corrected, ecc_uncorrectable;

    shared_buffer dut (
        .core_clk(clk), .core_rst(rst),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .copy_valid(copy_valid), .copy_beats(copy_beats), .copy_ready(copy_ready),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_last(beat_last),
        .beat_uncorrectable(beat_uncorrectable), .beat_ready(beat_ready), .flush(flush),
        .descriptor_valid(descriptor_valid), .descriptor_port(descriptor_port), .descriptor_code(descriptor_code),
        .merge_pop(merge_pop), .merge_error(1'b0),
        .release_valid(release_valid), .release_code(release_code), .release_capture(release_capture),
        .release_unreserve_capture(release_unreserve_capture),
        .cfg_cell_reserve(cfg_cell_reserve), .cfg_queue_reserve(cfg_queue_reserve),
        .egress_valid(egress_valid), .egress_beat(egress_beat), .egress_info(egress_info),
        .egress_first(egress_first), .egress_last(egress_last), .egress_error(egress_error),
        .egress_ready(egress_ready),
        .events(events), .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    int errors = 0;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("ERROR %0t: %s", $time, message);
    endfunction

    // codewords as the specification lays them out: {parity, hamming, data}
    function automatic logic [71:0] secded(input logic [63:0] data, input int k);
        int m = (k <= 11) ? 4 : (k <= 26) ? 5 : (k <= 57) ? 6 : 7;
        int position = 3;
        logic [7:0] hamming = '0;
        logic [71:0] code = '0;
        logic parity = 1'b0;
        for (int i = 0; i < k; i++) begin
            while ((position & (position - 1)) == 0) position++;
            if (data[i]) hamming ^= position[7:0];
            position++;
        end
        for (int i = 0; i < k; i++) code[i] = data[i];
        for (int j = 0; j < m; j++) code[k + j] = hamming[j];
        for (int i = 0; i < k + m; i++) parity ^= code[i];
        code[k + m] = parity;
        return code;
    endfunction

    // frames
    localparam MAXF = 20000;
    int  frame_port[MAXF], frame_length[MAXF], frame_kind[MAXF], frame_trunc[MAXF], frame_copy[MAXF];
    int unsigned frame_stamp[MAXF];
    bit  frame_bad_ticket[MAXF], frame_bad_beat[MAXF];
    int  frames = 0;

    function automatic int stored_length(int id);
        return (frame_kind[id] == 2 && frame_length[id] > frame_trunc[id]) ? frame_trunc[id] - 4 : frame_length[id];
    endfunction

    function automatic int frame_beats(int id);
        return (stored_length(id) + 31) / 32;
    endfunction

    function automatic int egress_kind(int id);
        if (frame_kind[id] == 3) return 3;
        return (frame_kind[id] == 2 && frame_length[id] > frame_trunc[id]) ? 2 : 1;
    endfunction

    function automatic logic [7:0] frame_byte(int id, int k);
        if (k >= frame_length[id]) return 8'h00;
        return 8'((id * 37) ^ (k * 11) ^ (k >> 4) ^ (id >> 5));
    endfunction

    function automatic logic [287:0] beat_of(int id, int b);
        logic [287:0] beat;
        logic [63:0] word;
        for (int w = 0; w < 4; w++) begin
            for (int i = 0; i < 8; i++) word[8*i +: 8] = frame_byte(id, 32*b + 8*w + i);
            beat[72*w +: 72] = secded(word, 64);
        end
        return beat;
    endfunction

    function automatic logic [71:0] ticket_of(int id);
        logic [63:0] data = '0;
        logic [71:0] code;
        data[31:0] = frame_stamp[id];
        data[42:32] = 11'(frame_length[id]);
        data[44:43] = 2'(frame_kind[id]);
        data[55:45] = 11'(frame_trunc[id]);
        code = secded(data, 64);
        if (frame_bad_ticket[id]) code = code ^ 72'h3;
        return code;
    endfunction

    // ingress stand-in
    int tickets[8][$], commands[8][$], admitted[8][$];
    bit active[8];
    int active_id[8], active_beat[8], active_total[8], gap[8];
    int gap_max = 0;
    int aborted = 0;
    int backlog_max[8];

    function automatic int add_frame(int port, int length, int kind, int trunc = 128, bit bad_ticket = 0, bit bad_beat = 0);
        int id = frames++;
        frame_port[id] = port;
        frame_length[id] = length;
        frame_kind[id] = kind;
        frame_trunc[id] = trunc;
        frame_stamp[id] = 32'(cycle);
        frame_bad_ticket[id] = bad_ticket;
        frame_bad_beat[id] = bad_beat;
        frame_copy[id] = -1;
        tickets[port].push_back(id);
        return id;
    endfunction

    always @(posedge clk) begin
        if (rst[0]) begin
            for (int p = 0; p < 8; p++) begin
                tickets[p].delete();
                commands[p].delete();
                admitted[p].delete();
                active[p] = 0;
                backlog_max[p] = 0;
            end
            ticket_valid <= '0;
            copy_ready <= '0;
            beat_valid <= '0;
        end else begin
            for (int p = 0; p < 8; p++) begin
                if (ticket_take[p]) begin
                    if (!ticket_valid[p] || tickets[p].size() == 0) fail($sformatf("port %0d ticket taken while none offered", p));
                    else commands[p].push_back(tickets[p].pop_front());
                end
                if (copy_valid[p] && copy_ready[p]) begin
                    automatic int id = commands[p].pop_front();
                    automatic int n = int'(copy_beats[6*p +: 6]);
                    frame_copy[id] = n;
                    if (n != 0) begin
                        active[p] = 1;
                        active_id[p] = id;
                        active_beat[p] = 0;
                        active_total[p] = n;
                        gap[p] = gap_max != 0 ? $urandom_range(gap_max) : 0;
                        admitted[p].push_back(id);
                    end
                end
                if (beat_valid[p] && beat_ready[p]) begin
                    active_beat[p]++;
                    if (active_beat[p] == active_total[p]) active[p] = 0;
                    gap[p] = gap_max != 0 ? $urandom_range(gap_max) : 0;
                end else if (active[p] && !beat_valid[p] && gap[p] != 0) gap[p]--;
                if (flush && active[p]) begin
                    active[p] = 0;
                    aborted++;
                end
                if (tickets[p].size() + commands[p].size() + int'(active[p]) > backlog_max[p])
                    backlog_max[p] = tickets[p].size() + commands[p].size() + int'(active[p]);

                ticket_valid[p] <= tickets[p].size() != 0;
                ticket_code[72*p +: 72] <= tickets[p].size() != 0 ? ticket_of(tickets[p][0]) : '0;
                copy_ready[p] <= !active[p] && commands[p].size() != 0;
                beat_valid[p] <= active[p] && gap[p] == 0;
                beat_code[288*p +: 288] <= active[p] ? beat_of(active_id[p], active_beat[p]) : '0;
                beat_last[p] <= active[p] && active_beat[p] == active_total[p] - 1;
                beat_uncorrectable[p] <= active[p] && frame_bad_beat[active_id[p]] && active_beat[p] == 0;
            end
        end
    end

    // merge stand-in: checks descriptors, releases the oldest head every fourth cycle
    int merge_queue[8][$];
    logic [63:0] merge_data[8][$];
    int release_delay = 0;
    int late_percent = 0;
    bit hold_release = 0;
    int monitor_expect[$], capture_expect[$];
    logic [35:0] monitor_expect_code[$], capture_expect_code[$];
    int discards = 0;

    always @(posedge clk) begin
        release_valid <= 1'b0;
        release_capture <= 1'b0;
        release_unreserve_capture <= 1'b0;
        merge_pop <= '0;
        if (rst[0]) begin
            for (int p = 0; p < 8; p++) begin
                merge_queue[p].delete();
                merge_data[p].delete();
            end
        end else begin
            if (descriptor_valid) begin
                automatic int p = int'(descriptor_port);
                automatic logic [63:0] data = descriptor_code[63:0];
                if (flush) fail("descriptor during flush");
                if (secded(data, 64) != descriptor_code) fail("descriptor check bits");
                if (admitted[p].size() == 0) fail($sformatf("port %0d descriptor without an admitted frame", p));
                else begin
                    automatic int id = admitted[p].pop_front();
                    if (data[31:0] != frame_stamp[id]) fail($sformatf("frame %0d stamp", id));
                    if (int'(data[54:44]) != stored_length(id))
                        fail($sformatf("frame %0d stored length %0d, expected %0d", id, data[54:44], stored_length(id)));
                    if (int'(data[56:55]) != egress_kind(id)) fail($sformatf("frame %0d egress kind %0d", id, data[56:55]));
                    if (int'(data[58:57]) != frame_kind[id]) fail($sformatf("frame %0d verdict", id));
                    if (data[59] != frame_bad_beat[id]) fail($sformatf("frame %0d error bit", id));
                    if (int'(data[62:60]) != p || data[63]) fail($sformatf("frame %0d port field", id));
                    merge_queue[p].push_back(id);
                    merge_data[p].push_back(data);
                    if (merge_queue[p].size() > 128) fail($sformatf("port %0d merge queue over 128", p));
                end
            end
            if (flush) begin
                for (int p = 0; p < 8; p++) begin
                    merge_queue[p].delete();
                    merge_data[p].delete();
                    admitted[p].delete();
                end
            end else if (!hold_release && cycle % 4 == 0) begin
                automatic int best = -1;
                for (int p = 0; p < 8; p++)
                    if (merge_queue[p].size() != 0 && int'(cycle) - int'(frame_stamp[merge_queue[p][0]]) >= release_delay &&
                        (best < 0 || frame_stamp[merge_queue[p][0]] < frame_stamp[merge_queue[best][0]])) best = p;
                if (best >= 0) begin
                    automatic int id = merge_queue[best].pop_front();
                    automatic logic [63:0] data = merge_data[best].pop_front();
                    automatic bit late = $urandom_range(99) < late_percent;
                    automatic logic [1:0] kind = data[56:55];
                    automatic logic [28:0] entry = {data[62:60], data[59], late ? 2'd0 : kind, data[54:44], data[43:32]};
                    automatic logic [71:0] code = secded({35'd0, entry}, 29);
                    release_valid <= 1'b1;
                    release_code <= code[35:0];
                    release_capture <= kind == 2'd3 && !late;
                    release_unreserve_capture <= kind == 2'd3 && late;
                    merge_pop[best] <= 1'b1;
                    if (late) discards++;
                    else begin
                        monitor_expect.push_back(id);
                        monitor_expect_code.push_back(code[35:0]);
                        if (kind == 2'd3) begin
                            capture_expect.push_back(id);
                            capture_expect_code.push_back(code[35:0]);
                        end
                    end
                end
            end
        end
    end

    // egress checkers, against the release order of the merge stand-in
    int ready_percent[2] = '{100, 100};
    bit in_frame[2];
    int frame_id[2], frame_beat[2];
    logic [35:0] frame_code[2];
    bit frame_old[2];
    int old_expect[2][$];
    logic [35:0] old_code[2][$];
    int sent[2], cut[2];
    longint frame_start[2];
    int longest_copy[2];
    bit flush_seen = 0;

    always @(posedge clk) begin
        if (rst[0]) begin
            in_frame = '{0, 0};
            egress_ready <= '0;
            flush_seen = 0;
        end else begin
            if (flush && !flush_seen) begin
                for (int s = 0; s < 2; s++) begin
                    if (in_frame[s]) frame_old[s] = 1;
                    if (s == 0) begin
                        foreach (monitor_expect[i]) begin old_expect[0].push_back(monitor_expect[i]); old_code[0].push_back(monitor_expect_code[i]); end
                        monitor_expect.delete();
                        monitor_expect_code.delete();
                    end else begin
                        foreach (capture_expect[i]) begin old_expect[1].push_back(capture_expect[i]); old_code[1].push_back(capture_expect_code[i]); end
                        capture_expect.delete();
                        capture_expect_code.delete();
                    end
                end
            end
            flush_seen = flush;
            for (int s = 0; s < 2; s++) begin
                if (egress_valid[s] && egress_ready[s]) begin
                    automatic logic [35:0] info = egress_info[36*s +: 36];
                    automatic logic [287:0] beat = egress_beat[288*s +: 288];
                    // a frame in progress at a rebuild may stop short; the next first beat drops it
                    if (in_frame[s] && egress_first[s] && frame_old[s]) begin
                        in_frame[s] = 0;
                        cut[s]++;
                    end
                    if (!in_frame[s]) begin
                        if (!egress_first[s]) fail($sformatf("stream %0d frame starts without first", s));
                        frame_old[s] = 0;
                        if (old_expect[s].size() != 0 && old_code[s][0] == info) begin
                            frame_id[s] = old_expect[s].pop_front();
                            frame_code[s] = old_code[s].pop_front();
                            frame_old[s] = 1;
                        end else begin
                            old_expect[s].delete();
                            old_code[s].delete();
                            if (s == 0 && monitor_expect.size() != 0) begin
                                frame_id[s] = monitor_expect.pop_front();
                                frame_code[s] = monitor_expect_code.pop_front();
                            end else if (s == 1 && capture_expect.size() != 0) begin
                                frame_id[s] = capture_expect.pop_front();
                                frame_code[s] = capture_expect_code.pop_front();
                            end else begin
                                fail($sformatf("stream %0d unexpected frame", s));
                                frame_id[s] = 0;
                                frame_code[s] = info;
                            end
                        end
                        frame_beat[s] = 0;
                        in_frame[s] = 1;
                        frame_start[s] = cycle;
                    end else if (egress_first[s]) fail($sformatf("stream %0d first flag inside a frame", s));
                    if (info != frame_code[s]) fail($sformatf("stream %0d frame %0d info", s, frame_id[s]));
                    if (egress_error[s]) fail($sformatf("stream %0d frame %0d error beat", s, frame_id[s]));
                    if (beat != beat_of(frame_id[s], frame_beat[s]))
                        fail($sformatf("stream %0d frame %0d beat %0d data", s, frame_id[s], frame_beat[s]));
                    if (egress_last[s] != (frame_beat[s] == frame_beats(frame_id[s]) - 1))
                        fail($sformatf("stream %0d frame %0d last flag at beat %0d", s, frame_id[s], frame_beat[s]));
                    frame_beat[s]++;
                    if (egress_last[s]) begin
                        in_frame[s] = 0;
                        sent[s]++;
                        if (frame_beats(frame_id[s]) == 48 && int'(cycle - frame_start[s]) + 1 > longest_copy[s])
                            longest_copy[s] = int'(cycle - frame_start[s]) + 1;
                    end
                end
                egress_ready[s] <= $urandom_range(99) < ready_percent[s];
            end
        end
    end

    // cell ownership: every pop takes a free cell, every push frees a taken one,
    // and every read touches a taken cell
    bit owned[2560];
    bit flushing_seen = 0;
    int pops = 0, pushes = 0;
    always @(posedge clk) begin
        if (rst[0] || (dut.flushing[0] && !flushing_seen)) foreach (owned[i]) owned[i] = 0;
        flushing_seen = dut.flushing[0];
        if (!rst[0]) begin
            if (dut.beat_request_q[0] && !dut.flushing[0] && !owned[int'(dut.beat_request_q[13:2])])
                fail($sformatf("read of free cell %0d", dut.beat_request_q[13:2]));
            if (dut.link_request_q[0] && !dut.flushing[0] && !owned[int'(dut.link_request_q[12:1])])
                fail($sformatf("link read of free cell %0d", dut.link_request_q[12:1]));
            if (dut.pop[0]) begin
                automatic int index = int'(dut.head[11:0]);
                pops++;
                if (owned[index]) fail($sformatf("cell %0d allocated twice", index));
                owned[index] = 1;
            end
            if (dut.free_list.push_q[0] && !dut.flushing[0]) begin
                automatic int index = int'(dut.free_list.push_cell_q[11:0]);
                pushes++;
                if (!owned[index]) fail($sformatf("cell %0d freed while free", index));
                owned[index] = 0;
            end
        end
    end

    bit trace = 0;
    initial trace = $test$plusargs("trace");
    always @(posedge clk) if (trace && !rst[0]) begin
        for (int p = 0; p < 8; p++) begin
            if (ticket_take[p]) $display("%0d take port %0d", cycle, p);
            if (copy_valid[p] && copy_ready[p]) $display("%0d command port %0d beats %0d", cycle, p, copy_beats[6*p +: 6]);
            if (beat_valid[p] && beat_ready[p]) $display("%0d beat port %0d", cycle, p);
        end
        if (descriptor_valid) $display("%0d descriptor port %0d", cycle, descriptor_port);
        if (release_valid) $display("%0d release %h", cycle, release_code);
        if (flush) $display("%0d flush", cycle);
    end

    int event_count[16];
    int voter_errors = 0, uncorrectable_events = 0, corrected_events = 0;
    int voter_expected = 0;
    always @(posedge clk) begin
        if (rst[0]) foreach (event_count[i]) event_count[i] = 0;
        else begin
            for (int i = 0; i < 16; i++) if (events[i]) event_count[i]++;
            if (voter_error) voter_errors++;
            if (ecc_corrected) corrected_events++;
            if (ecc_uncorrectable) uncorrectable_events++;
        end
    end

    function automatic int free_count();
        return 2560 - int'(dut.free_list.fresh_q[11:0]) + int'(dut.free_list.count_q[11:0]) +
               int'(dut.free_list.inflight_q[2:0]) + int'(dut.free_list.queued_q[2:0]) + int'(dut.free_list.front_q[0]);
    endfunction

    function automatic bit quiet();
        for (int p = 0; p < 8; p++)
            if (tickets[p].size() != 0 || commands[p].size() != 0 || active[p] || admitted[p].size() != 0 ||
                merge_queue[p].size() != 0) return 0;
        return monitor_expect.size() == 0 && capture_expect.size() == 0 && !flush &&
               (!in_frame[0] || frame_old[0]) && (!in_frame[1] || frame_old[1]);
    endfunction

    task automatic reset_dut();
        rst = 3'b111;
        repeat (4) @(posedge clk);
        rst = 3'b000;
        @(posedge clk);
        errors = 0;
        frames = 0;
        gap_max = 0;
        aborted = 0;
        release_delay = 0;
        late_percent = 0;
        hold_release = 0;
        discards = 0;
        ready_percent = '{100, 100};
        sent = '{0, 0};
        cut = '{0, 0};
        longest_copy = '{0, 0};
        pops = 0;
        pushes = 0;
        voter_errors = 0;
        voter_expected = 0;
        uncorrectable_events = 0;
        corrected_events = 0;
        cfg_cell_reserve = {3{CELL_RESERVE}};
        cfg_queue_reserve = {3{QUEUE_RESERVE}};
        monitor_expect.delete();
        monitor_expect_code.delete();
        capture_expect.delete();
        capture_expect_code.delete();
        for (int s = 0; s < 2; s++) begin
            old_expect[s].delete();
            old_code[s].delete();
        end
    endtask

    task automatic wait_quiet(int limit);
        int calm = 0;
        for (int i = 0; i < limit && calm < 64; i++) begin
            @(posedge clk);
            calm = quiet() ? calm + 1 : 0;
        end
        if (calm < 64) fail("traffic did not drain");
    endtask

    task automatic wait_tickets(int limit);
        int i = 0;
        bit busy = 1;
        while (busy && i < limit) begin
            @(posedge clk);
            i++;
            busy = 0;
            for (int p = 0; p < 8; p++) if (tickets[p].size() != 0 || commands[p].size() != 0 || active[p]) busy = 1;
        end
        if (busy) fail("tickets not consumed");
    endtask

    // the buffer is back at its reset state: all cells free, nothing reserved
    task automatic check_empty();
        if (free_count() != 2560) fail($sformatf("free count %0d", free_count()));
        if (dut.reserve.available_q[11:0] != 12'd2560) fail($sformatf("available %0d", dut.reserve.available_q[11:0]));
        if (dut.reserve.monitor_q[11:0] != 0) fail($sformatf("monitor total %0d", dut.reserve.monitor_q[11:0]));
        if (dut.reserve.capture_q[11:0] != 0) fail($sformatf("capture total %0d", dut.reserve.capture_q[11:0]));
        if (dut.reserve.merge_q[63:0] != 0) fail("merge reservations left");
        foreach (owned[i]) if (owned[i]) begin fail($sformatf("cell %0d still owned", i)); break; end
        if (voter_errors != voter_expected)
            fail($sformatf("%0d voter disagreements, %0d expected", voter_errors, voter_expected));
    endtask

    task automatic finish(string name);
        int drops = 0, kept = 0;
        for (int p = 0; p < 8; p++) drops += event_count[p];
        for (int i = 0; i < frames; i++) if (frame_copy[i] > 0) kept++;
        $display("%s: %0d frames, %0d admitted, %0d congestion drops, %0d discards, %0d flushes, %0d copies aborted",
                 name, frames, kept, drops, event_count[10], event_count[9], aborted);
        $display("%s: sent %0d monitor, %0d capture, %0d cut by a flush, %0d cells allocated, %0d freed, %0d cycles",
                 name, sent[0], sent[1], cut[0] + cut[1], pops, pushes, cycle);
        if (errors == 0) $display("PASS %s", name);
        else $display("FAIL %s (%0d errors)", name, errors);
    endtask

    function automatic int random_kind();
        int r = $urandom_range(99);
        return r < 10 ? 0 : r < 45 ? 1 : r < 65 ? 2 : 3;
    endfunction

    // single frames of every kind, an uncorrectable ticket and an uncorrectable beat
    task automatic test_kinds();
        int id[8];
        reset_dut();
        id[0] = add_frame(0, 64, 1);
        id[1] = add_frame(1, 100, 1);
        id[2] = add_frame(2, 100, 2, 128);
        id[3] = add_frame(3, 300, 2, 128);
        id[4] = add_frame(4, 1536, 3);
        id[5] = add_frame(5, 200, 0);
        id[6] = add_frame(6, 500, 1, 128, 1, 0);
        id[7] = add_frame(7, 97, 1, 128, 0, 1);
        wait_quiet(5000);
        for (int p = 0; p < 8; p++) begin
            int expected = (p == 5 || p == 6) ? 0 : frame_beats(id[p]);
            if (frame_copy[id[p]] != expected) fail($sformatf("port %0d copy_beats %0d, expected %0d", p, frame_copy[id[p]], expected));
        end
        if (frame_copy[id[3]] != 4) fail("cut frame beats");
        if (event_count[8] != 6) fail($sformatf("admitted %0d", event_count[8]));
        for (int p = 0; p < 8; p++) if (event_count[p] != 0) fail("congestion drop");
        if (event_count[11] != 6 || event_count[12] != 1) fail($sformatf("sent %0d %0d", event_count[11], event_count[12]));
        if (sent[0] != 6 || sent[1] != 1) fail("egress frame count");
        if (uncorrectable_events != 1) fail($sformatf("%0d uncorrectable events for one bad ticket", uncorrectable_events));
        $display("kinds: a 48-beat frame took %0d cycles on the monitor stream, %0d on the capture stream",
                 longest_copy[0], longest_copy[1]);
        if (longest_copy[0] > 100 || longest_copy[1] > 100) fail("48-beat frame slower than a beat every two cycles");
        if (event_count[9] != 0) fail("flush on a bad ticket");
        check_empty();
        finish("kinds");
    endtask

    task automatic test_truncate();
        int lengths[8] = '{1536, 65, 64, 200, 1536, 1000, 129, 1536};
        int truncs[8] = '{64, 64, 64, 1536, 1536, 999, 128, 100};
        int stored[8] = '{60, 60, 64, 200, 1536, 995, 124, 96};
        int id[8];
        reset_dut();
        gap_max = 3;
        for (int p = 0; p < 8; p++) id[p] = add_frame(p, lengths[p], 2, truncs[p]);
        wait_quiet(5000);
        for (int p = 0; p < 8; p++) begin
            if (stored_length(id[p]) != stored[p]) fail("test table");
            if (frame_copy[id[p]] != (stored[p] + 31) / 32) fail($sformatf("port %0d copy_beats %0d", p, frame_copy[id[p]]));
        end
        if (sent[0] != 8 || sent[1] != 0) fail("egress frame count");
        check_empty();
        finish("truncate");
    endtask

    // monitor blocked: mirrored frames hit the queue reserve, quarantined frames still get in
    task automatic test_reserve_queue();
        int mirrored = 0, admitted_mirror = 0, quarantined = 0;
        reset_dut();
        ready_percent = '{0, 100};
        for (int n = 0; n < 300; n++) begin
            for (int p = 0; p < 7; p++) begin void'(add_frame(p, 64, 1)); mirrored++; end
            repeat (32) @(posedge clk);
        end
        wait_tickets(40000);
        for (int i = 0; i < frames; i++) if (frame_copy[i] > 0) admitted_mirror++;
        // the blocked monitor reader holds up to four popped entries: two frames in
        // its output slots, the frame being read and the next one
        if (admitted_mirror > 2048 - QUEUE_RESERVE + 4 || admitted_mirror < 2048 - QUEUE_RESERVE)
            fail($sformatf("%0d mirrored frames admitted against a limit of %0d", admitted_mirror, 2048 - QUEUE_RESERVE));
        for (int n = 0; n < 200; n++) begin
            void'(add_frame(7, 64, 3));
            quarantined++;
            for (int p = 0; p < 7; p++) begin void'(add_frame(p, 64, 1)); mirrored++; end
            repeat (36) @(posedge clk);
        end
        wait_tickets(40000);
        if (event_count[7] != 0) fail($sformatf("%0d quarantined frames dropped", event_count[7]));
        begin
            int drops = 0;
            for (int p = 0; p < 7; p++) drops += event_count[p];
            if (drops != mirrored - admitted_mirror) fail($sformatf("mirror drops %0d of %0d", drops, mirrored - admitted_mirror));
        end
        repeat (2000) @(posedge clk);
        if (sent[1] != quarantined) fail($sformatf("capture sent %0d of %0d", sent[1], quarantined));
        ready_percent = '{100, 100};
        wait_quiet(100000);
        if (sent[0] != admitted_mirror + quarantined) fail("monitor frame count");
        check_empty();
        finish("reserve_queue");
    endtask

    // monitor blocked with long frames: mirrored frames hit the cell reserve
    task automatic test_reserve_cells();
        int admitted_mirror = 0, quarantined = 0;
        reset_dut();
        ready_percent = '{0, 100};
        for (int n = 0; n < 20; n++) for (int p = 0; p < 7; p++) void'(add_frame(p, 1536, 1));
        wait_tickets(40000);
        for (int i = 0; i < frames; i++) if (frame_copy[i] > 0) admitted_mirror++;
        if (dut.reserve.available_q[11:0] >= CELL_RESERVE + 12'd24)
            fail($sformatf("cell reserve not reached, %0d available", dut.reserve.available_q[11:0]));
        for (int n = 0; n < 12; n++) begin
            void'(add_frame(7, 1536, 3));
            quarantined++;
            for (int p = 0; p < 7; p++) void'(add_frame(p, 1536, 1));
        end
        wait_tickets(40000);
        if (event_count[7] != 0) fail($sformatf("%0d quarantined frames dropped", event_count[7]));
        if (event_count[0] == 0) fail("no mirror drop");
        repeat (2000) @(posedge clk);
        if (sent[1] != quarantined) fail($sformatf("capture sent %0d of %0d", sent[1], quarantined));
        ready_percent = '{100, 100};
        wait_quiet(100000);
        check_empty();
        finish("reserve_cells");
    endtask

    // late descriptors become discards; every cell and reservation comes back
    task automatic test_late();
        reset_dut();
        late_percent = 30;
        gap_max = 2;
        ready_percent = '{70, 70};
        for (int n = 0; n < 1000; n++) begin
            void'(add_frame($urandom_range(7), $urandom_range(64, 600), random_kind(), 64 + $urandom_range(200)));
            if (n % 8 == 7) repeat (300) @(posedge clk);
        end
        wait_quiet(400000);
        if (discards == 0 || event_count[10] != discards) fail($sformatf("discards %0d, freed %0d", discards, event_count[10]));
        check_empty();
        finish("late");
    endtask

    // quarantined frames read by both readers at different paces
    task automatic test_quarantine();
        int pace[4][2] = '{'{15, 95}, '{95, 15}, '{50, 50}, '{0, 100}};
        reset_dut();
        gap_max = 1;
        for (int n = 0; n < 800; n++) begin
            void'(add_frame($urandom_range(7), $urandom_range(64, 800), 3));
            if (n % 100 == 99) begin
                ready_percent = '{pace[(n / 100) % 4][0], pace[(n / 100) % 4][1]};
                repeat (4000) @(posedge clk);
            end
        end
        ready_percent = '{100, 100};
        wait_quiet(400000);
        begin
            int kept = 0;
            for (int i = 0; i < frames; i++) if (frame_copy[i] > 0) kept++;
            if (kept < 700) fail($sformatf("only %0d of 800 frames admitted", kept));
            if (sent[0] != kept || sent[1] != kept) fail($sformatf("sent %0d %0d of %0d", sent[0], sent[1], kept));
        end
        if (pushes != pops) fail($sformatf("%0d pops, %0d pushes", pops, pushes));
        check_empty();
        finish("quarantine");
    endtask

    // template scrub reads, one per decode cycle
    int template_reads = 0;
    always @(posedge clk) if (dut.copy_engine.template_scrub_q[3]) template_reads++;

    // back-to-back minimum frames on all eight ports, one every 57 core cycles (672 ns)
    task automatic test_line_rate(int length, string name);
        int reads, span;
        longint start;
        reset_dut();
        reads = template_reads;
        start = cycle;
        for (int n = 0; n < 300; n++) begin
            for (int p = 0; p < 8; p++) void'(add_frame(p, length, (n + p) % 8 == 0 ? 3 : 1));
            repeat (57) @(posedge clk);
        end
        reads = template_reads - reads;
        span = int'(cycle - start);
        $display("%s: %0d template scrub reads in %0d cycles, a pass of 8 words every %0d cycles", name, reads, span,
                 8 * span / reads);
        wait_quiet(100000);
        for (int p = 0; p < 8; p++) begin
            if (event_count[p] != 0) fail($sformatf("port %0d congestion", p));
            if (backlog_max[p] > 2) fail($sformatf("port %0d backlog reached %0d frames", p, backlog_max[p]));
        end
        if (sent[0] != 2400) fail($sformatf("monitor sent %0d", sent[0]));
        check_empty();
        finish(name);
    endtask

    // uncorrectable words in an output queue and in the link RAM rebuild the buffer
    task automatic test_flush();
        int sent_before;
        reset_dut();
        gap_max = 2;
        ready_percent = '{0, 100};
        for (int n = 0; n < 120; n++) void'(add_frame(n % 8, 65 + 2 * $urandom_range(700), 1));
        for (int i = 0; i < 20000 && (dut.monitor_queue.write_q[11:0] - dut.monitor_queue.read_q[11:0]) < 12'd6; i++) @(posedge clk);
        begin
            int address = int'(dut.monitor_queue.read_q[10:0]);
            dut.monitor_queue.ram.mem[address] = dut.monitor_queue.ram.mem[address] ^ 36'h60;
        end
        for (int n = 0; n < 64; n++) void'(add_frame(n % 8, 1537 - 2 * $urandom_range(100), 1));
        repeat (200) @(posedge clk);
        ready_percent = '{100, 100};
        for (int i = 0; i < 20000 && !flush; i++) @(posedge clk);
        if (!flush) fail("no flush after a queue error");
        repeat (8) @(posedge clk);
        if (free_count() != 2560 || dut.reserve.available_q[11:0] != 12'd2560 || dut.reserve.monitor_q[11:0] != 0 ||
            dut.reserve.capture_q[11:0] != 0 || dut.reserve.merge_q[63:0] != 0) fail("state not rebuilt during flush");
        if (event_count[9] != 1) fail("flush event");
        wait_quiet(200000);
        if (aborted == 0) fail("no copy was in progress at the flush");
        sent_before = sent[0];
        for (int n = 0; n < 200; n++) void'(add_frame(n % 8, 64 + 2 * $urandom_range(700), random_kind()));
        wait_quiet(200000);
        check_empty();

        // second flush, from a link word of a frame still waiting in the monitor queue
        ready_percent = '{0, 100};
        for (int n = 0; n < 40; n++) void'(add_frame(n % 8, 201 + 2 * $urandom_range(600), 1));
        for (int i = 0; i < 20000 && (dut.monitor_queue.write_q[11:0] - dut.monitor_queue.read_q[11:0]) < 12'd8; i++) @(posedge clk);
        begin
            int address = int'(dut.monitor_queue.read_q[10:0]) + 2;
            int first = int'(dut.monitor_queue.ram.mem[address & 2047][11:0]);
            dut.link_ram.mem[first] = dut.link_ram.mem[first] ^ 18'h5;
        end
        ready_percent = '{100, 100};
        for (int i = 0; i < 20000 && !flush; i++) @(posedge clk);
        if (!flush) fail("no flush after a link error");
        wait_quiet(200000);
        if (event_count[9] != 2) fail($sformatf("flush events %0d", event_count[9]));
        for (int n = 0; n < 100; n++) void'(add_frame(n % 8, 64 + 2 * $urandom_range(700), random_kind()));
        wait_quiet(200000);
        if (sent[0] <= sent_before) fail("no traffic after the flush");
        check_empty();
        finish("flush");
    endtask

    // single errors in words that the traffic never writes are corrected by the scrubs,
    // which write back through the read ports; the data word is flipped just ahead of
    // the data scrub while both readers are busy, and must be repaired before they finish
    // One copy of a port's cell entry, flipped the given number of cycles after the scan
    // reads that entry. The rewrite lands a cycle after the read, so a flip one cycle after
    // it is erased, and a later one is read and counted at the next pass.
    task automatic cells_flip(int copy, int port, int index, int delay);
        do @(negedge clk); while (dut.copy_engine.cells_address[2:0] != port[2:0]);
        repeat (delay) @(negedge clk);
        case (copy)
            0: dut.copy_engine.cells[0].ram.mem[port][index] = !dut.copy_engine.cells[0].ram.mem[port][index];
            1: dut.copy_engine.cells[1].ram.mem[port][index] = !dut.copy_engine.cells[1].ram.mem[port][index];
            default: dut.copy_engine.cells[2].ram.mem[port][index] = !dut.copy_engine.cells[2].ram.mem[port][index];
        endcase
    endtask

    function automatic bit cells_agree();
        for (int p = 0; p < 8; p++)
            if (dut.copy_engine.cells[0].ram.mem[p] != dut.copy_engine.cells[1].ram.mem[p] ||
                dut.copy_engine.cells[1].ram.mem[p] != dut.copy_engine.cells[2].ram.mem[p]) return 0;
        return 1;
    endfunction

    task automatic test_scrub();
        logic [287:0] data_word;
        logic [17:0]  link_word, list_word;
        logic [35:0]  monitor_word, capture_word;
        int data_address;
        bit data_fixed = 0;
        reset_dut();
        for (int n = 0; n < 600; n++) void'(add_frame(n % 8, 64 + $urandom_range(64), n % 2 == 0 ? 3 : 1));
        // cell entries flipped while the frames are copied, each counted once
        for (int n = 0; n < 24; n++) begin
            repeat ($urandom_range(40, 200)) @(posedge clk);
            cells_flip(n % 3, $urandom_range(7), $urandom_range(23), $urandom_range(2, 7));
            voter_expected++;
        end
        // once every frame is copied nothing writes the data RAM, while the readers still
        // have most of the frames to send
        wait_tickets(20000);
        if (sent[0] > 500) fail($sformatf("%0d frames already sent when the copies ended", sent[0]));

        data_address = (int'(dut.data_ram.scrub_address_q[12:0]) + 50) % 5120;
        data_word = dut.data_ram.mem[data_address];
        link_word = dut.link_ram.mem[2400];
        list_word = dut.free_list.ram.mem[2000];
        monitor_word = dut.monitor_queue.ram.mem[1500];
        capture_word = dut.capture_queue.ram.mem[1700];
        dut.data_ram.mem[data_address] = data_word ^ (288'd1 << 77);
        dut.link_ram.mem[2400] = link_word ^ 18'h4;
        dut.free_list.ram.mem[2000] = list_word ^ 18'h10;
        dut.monitor_queue.ram.mem[1500] = monitor_word ^ 36'h100;
        dut.capture_queue.ram.mem[1700] = capture_word ^ 36'h1;

        for (int i = 0; i < 200000 && !quiet(); i++) begin
            @(posedge clk);
            if (dut.data_ram.mem[data_address] == data_word) data_fixed = 1;
        end
        if (!data_fixed) fail($sformatf("data word %0d not repaired while the readers were busy", data_address));
        wait_quiet(200000);
        repeat (6000) @(posedge clk);
        if (dut.data_ram.mem[data_address] != data_word) fail("data word not repaired");
        if (dut.link_ram.mem[2400] != link_word) fail("link word not repaired");
        if (dut.free_list.ram.mem[2000] != list_word) fail("free list word not repaired");
        if (dut.monitor_queue.ram.mem[1500] != monitor_word) fail("monitor queue word not repaired");
        if (dut.capture_queue.ram.mem[1700] != capture_word) fail("capture queue word not repaired");
        if (corrected_events == 0) fail("no corrected event");
        if (uncorrectable_events != 0 || event_count[9] != 0) fail("uncorrectable event or flush");
        if (sent[0] != 600 || sent[1] != 300) fail($sformatf("sent %0d monitor, %0d capture", sent[0], sent[1]));
        if (!cells_agree()) fail("cell copies differ after the traffic");

        // idle: each copy counted once and rewritten, and a flip in the cycle between the
        // read and the rewrite erased without a count
        for (int c = 0; c < 3; c++) begin
            int counted = voter_errors;
            cells_flip(c, 2 * c + 1, 5 * c + 3, 3);
            repeat (12) @(posedge clk);
            if (!cells_agree()) fail($sformatf("cell entry of port %0d copy %0d not rewritten", 2 * c + 1, c));
            if (voter_errors - counted != 1)
                fail($sformatf("flip of the cell entry of port %0d copy %0d counted %0d times", 2 * c + 1, c,
                               voter_errors - counted));
            voter_expected++;
        end
        cells_flip(1, 4, 7, 1);
        repeat (12) @(posedge clk);
        if (!cells_agree()) fail("cell entry flipped before its rewrite not erased");
        check_empty();
        finish("scrub");
    endtask

    // a template of {parity, check, data} marked as the descriptor decoder marks an
    // uncorrectable one: its data, every check bit inverted and odd parity
    function automatic logic [71:0] marked_template(input logic [71:0] word);
        logic [71:0] code = secded(word[63:0], 64);
        logic [70:0] body = {~code[70:64], word[63:0]};
        return {~(^body), body};
    endfunction

    bit flip_on_admission = 0;
    int admission_flips = 0;
    int corrected_before = 0;
    always @(negedge clk)
        if (flip_on_admission && dut.copy_engine.stage1_q[0]) begin
            dut.copy_engine.templates[dut.copy_engine.stage1_q[3:1]] =
                dut.copy_engine.templates[dut.copy_engine.stage1_q[3:1]] ^ (72'd1 << $urandom_range(71));
            admission_flips++;
        end

    function automatic bit template_clean(int port);
        logic [71:0] word = dut.copy_engine.templates[port];
        return word == secded(word[63:0], 64);
    endfunction

    // The template scrub: a single error in an idle port's template is written back
    // and counted once, a double error is counted once and rewritten marked without a
    // rebuild, one more flip of the mark counts once more, and the port's next frame
    // replaces it. Flips of templates during traffic leave every descriptor intact.
    task automatic test_template_scrub();
        logic [71:0] single_word, double_word, damaged;
        int flips = 0;
        reset_dut();
        for (int p = 0; p < 8; p++) void'(add_frame(p, 64 + 8 * p, p % 2 == 0 ? 1 : 3));
        wait_quiet(5000);
        if (corrected_events != 0 || uncorrectable_events != 0) fail("ECC events before any flip");

        single_word = dut.copy_engine.templates[3];
        dut.copy_engine.templates[3] = single_word ^ (72'd1 << 17);
        repeat (2000) @(posedge clk);
        if (dut.copy_engine.templates[3] != single_word) fail("single error not written back");
        if (corrected_events != 1) fail($sformatf("%0d corrected events for one single error", corrected_events));

        double_word = dut.copy_engine.templates[5];
        damaged = double_word ^ (72'd1 << 2) ^ (72'd1 << 40);
        dut.copy_engine.templates[5] = damaged;
        repeat (2000) @(posedge clk);
        if (uncorrectable_events != 1) fail($sformatf("%0d uncorrectable events for one double error", uncorrectable_events));
        if (dut.copy_engine.templates[5] != marked_template(damaged)) fail("double error not rewritten marked");
        if (event_count[9] != 0) fail("a rebuild for a template that no frame uses");
        dut.copy_engine.templates[5] = dut.copy_engine.templates[5] ^ (72'd1 << 66);
        repeat (2000) @(posedge clk);
        if (uncorrectable_events != 2) fail($sformatf("%0d uncorrectable events after a flip of the mark", uncorrectable_events));
        if (dut.copy_engine.templates[5] != marked_template(damaged)) fail("flipped mark not rewritten marked");
        if (corrected_events != 1) fail("corrected count moved");
        $display("template_scrub: single error repaired and counted once; double error and one more flip of its mark counted %0d times",
                 uncorrectable_events);

        void'(add_frame(5, 200, 1));
        wait_quiet(5000);
        if (!template_clean(5)) fail("port 5 template not replaced by its next frame");
        if (uncorrectable_events != 2 || event_count[9] != 0) fail("uncorrectable event or rebuild from the new frame");

        // traffic with a single flip in a random template every 97 cycles
        fork
            for (int n = 0; n < 1200; n++) begin
                void'(add_frame($urandom_range(7), $urandom_range(64, 300), random_kind(), 64 + $urandom_range(200)));
                if (n % 16 == 15) repeat (200) @(posedge clk);
            end
            for (int n = 0; n < 150; n++) begin
                int port = $urandom_range(7);
                repeat (97) @(posedge clk);
                dut.copy_engine.templates[port] = dut.copy_engine.templates[port] ^ (72'd1 << $urandom_range(71));
                flips++;
            end
        join
        wait_quiet(400000);
        repeat (200) @(posedge clk);
        for (int p = 0; p < 8; p++) if (!template_clean(p)) fail($sformatf("port %0d template left damaged", p));
        $display("template_scrub: %0d flips during traffic, %0d corrected events", flips, corrected_events - 1);
        if (corrected_events - 1 < flips || corrected_events - 1 > 2 * flips)
            fail($sformatf("%0d corrected events for %0d flips", corrected_events - 1, flips));
        if (uncorrectable_events != 2 || event_count[9] != 0) fail("uncorrectable event or rebuild during traffic");

        // a flip in a port's template in the cycle its next ticket enters admission, two
        // cycles before the new template replaces it; the scrub reads no template while
        // a write to it may be due, so none of these is counted or written back
        corrected_before = corrected_events;
        flip_on_admission = 1;
        for (int n = 0; n < 1500; n++) begin
            void'(add_frame($urandom_range(7), $urandom_range(64, 200), random_kind(), 64 + $urandom_range(200)));
            if (n % 16 == 15) repeat (100) @(posedge clk);
        end
        wait_quiet(400000);
        flip_on_admission = 0;
        $display("template_scrub: %0d flips at admission, %0d corrected events", admission_flips,
                 corrected_events - corrected_before);
        if (admission_flips < 1000) fail("too few flips at admission");
        if (corrected_events != corrected_before) fail("a template about to be replaced was scrubbed");
        for (int p = 0; p < 8; p++) if (!template_clean(p)) fail($sformatf("port %0d template left damaged", p));
        check_empty();
        finish("template_scrub");
    endtask

    initial begin
        string name;
        if (!$value$plusargs("test=%s", name)) name = "kinds";
        case (name)
            "kinds": test_kinds();
            "truncate": test_truncate();
            "reserve_queue": test_reserve_queue();
            "reserve_cells": test_reserve_cells();
            "late": test_late();
            "quarantine": test_quarantine();
            "line_rate": test_line_rate(64, "line_rate");
            "line_rate_65": test_line_rate(65, "line_rate_65");
            "flush": test_flush();
            "scrub": test_scrub();
            "template_scrub": test_template_scrub();
            default: begin $display("FAIL unknown test %s", name); errors = 1; end
        endcase
        if (errors != 0) $fatal(1);
        $finish;
    end

endmodule
