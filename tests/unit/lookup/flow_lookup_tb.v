`timescale 1ps / 1ps
module flow_lookup_tb;

    localparam QUEUE = 4096;
    localparam [3:0] DEFAULT_ACTION = 4'd2;
    localparam [3:0] ERROR_ACTION = 4'd3;

    // clocks: sram_clk 150 MHz, core_clk 85 MHz
    reg core_clk = 1'b0;
    reg sram_clk = 1'b0;
    always #5882 core_clk = !core_clk;
    always #3333 sram_clk = !sram_clk;

    // resets
    reg por = 1'b1;
    reg core_request = 1'b0;
    reg sram_request = 1'b0;
    wire [2:0] core_rst_por, core_rst, sram_rst_por, sram_rst;
    reset_sync core_reset (.clk(core_clk), .por({3{por}}), .request({3{core_request}}), .rst_por(core_rst_por), .rst(core_rst));
    reset_sync sram_reset (.clk(sram_clk), .por({3{por}}), .request({3{sram_request}}), .rst_por(sram_rst_por), .rst(sram_rst));

    // configuration
    reg [10:0] trunc [0:11];
    wire [131:0] trunc_copy;
    genvar g;
    generate
        for (g = 0; g < 12; g = g + 1) begin : trunc_field
            assign trunc_copy[11*g +: 11] = trunc[g];
        end
    endgenerate

    // ingress stand-ins and ticket sinks
    reg  [215:0] header_queue [0:8*QUEUE-1];
    reg  [63:0]  expect_queue [0:8*QUEUE-1];
    reg          lost_allowed [0:8*QUEUE-1];
    reg          ordered [0:8*QUEUE-1];
    integer      take_time [0:8*QUEUE-1];
    integer      header_write [0:7];
    integer      header_read [0:7];
    integer      expect_read [0:7];
    reg  [7:0]   header_enable;
    reg  [7:0]   sink_ready;
    wire [7:0]   header_valid, header_take, ticket_valid, ticket_take;
    wire [1727:0] header_code;
    wire [575:0] ticket_code;

    generate
        for (g = 0; g < 8; g = g + 1) begin : port
            assign header_valid[g] = header_enable[g] && header_read[g] < header_write[g];
            assign header_code[216*g +: 216] = header_queue[g*QUEUE + header_read[g] % QUEUE];
        end
    endgenerate
    assign ticket_take = ticket_valid & sink_ready;

    // host port
    reg         host_valid = 1'b0;
    reg         host_write = 1'b0;
    reg  [18:0] host_index = 19'd0;
    reg  [63:0] host_data = 64'd0;
    wire        host_ready, host_done, host_read_error, table_ready;
    wire [63:0] host_read_data;

    wire        sram_clk_pin, sram_ce_n, sram_we_n, sram_adv_ld_n;
    wire [19:0] sram_a;
    wire [35:0] sram_dq;
    wire [8:0]  events;
    wire        voter_error, ecc_corrected, ecc_uncorrectable;

    flow_lookup dut (
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .sram_clk(sram_clk), .sram_rst_por(sram_rst_por), .sram_rst(sram_rst),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .cfg_default_action({3{DEFAULT_ACTION}}), .cfg_error_action({3{ERROR_ACTION}}),
        .cfg_trunc_length({3{trunc_copy}}),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(host_ready), .host_done(host_done), .host_read_data(host_read_data),
        .host_read_error(host_read_error), .table_ready(table_ready),
        .sram_clk_pin(sram_clk_pin), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_a(sram_a), .sram_dq(sram_dq),
        .events(events), .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    zbt_model sram (
        .clk(sram_clk_pin), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
        .a(sram_a), .dq(sram_dq), .fpga_drive(!dut.io.high_z[0])
    );

    // reference SECDED in C, written from the specification's description of the code
    import "DPI-C" function int reference_check(input longint unsigned data);
    import "DPI-C" function longint unsigned reference_decode(input longint unsigned data, input int check, output int status);

    function [71:0] encode;
        input [63:0] data;
        reg [31:0] check;
        begin
            check = reference_check(data);
            encode = {check[7:0], data};
        end
    endfunction

    // status: 0 clean, 1 corrected, 2 uncorrectable
    reg [1:0] decode_status;
    function [63:0] decode;
        input [71:0] code;
        integer status;
        begin
            decode = reference_decode(code[63:0], {24'd0, code[71:64]}, status);
            decode_status = status[1:0];
        end
    endfunction

    function [71:0] table_entry;
        input [18:0] index;
        table_entry = {sram.mem[{index, 1'b1}], sram.mem[{index, 1'b0}]};
    endfunction

    // expected ticket data from the table as the model holds it now
    function [63:0] expected_ticket;
        input [31:0] stamp;
        input [10:0] length;
        input [17:0] bucket0;
        input [17:0] bucket1;
        input [59:0] fingerprint;
        input        lost;
        integer slot;
        reg [63:0] data;
        reg found, error, miss;
        reg [3:0] action;
        reg [1:0] kind;
        reg [10:0] cut;
        begin
            found = 1'b0;
            error = 1'b0;
            action = 4'd0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                data = decode(table_entry({slot < 2 ? bucket0 : bucket1, slot[0]}));
                if (decode_status == 2'd2) error = 1'b1;
                else if (!found && data[63:60] != 4'd0 && data[59:0] == fingerprint) begin
                    found = 1'b1;
                    action = data[63:60];
                end
            end
            error = error || lost;
            miss = !error && !found;
            if (error) action = ERROR_ACTION;
            else if (miss) action = DEFAULT_ACTION;
            kind = action == 4'd1 ? 2'd0 : action == 4'd2 ? 2'd1 : action >= 4'd4 ? 2'd2 : 2'd3;
            cut = action >= 4'd4 ? trunc[action - 4'd4] : 11'd0;
            expected_ticket = {6'd0, miss, error, cut, kind, length, stamp};
        end
    endfunction

    integer errors = 0;
    integer phase_errors = 0;
    integer stamp_count = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            $display("FAIL %0t: %0s", $time, text);
            errors = errors + 1;
            phase_errors = phase_errors + 1;
        end
    endtask

    task pass;
        input [8*32-1:0] name;
        begin
            if (phase_errors == 0) $display("PASS %0s", name);
            else $display("FAIL %0s (%0d errors)", name, phase_errors);
            phase_errors = 0;
        end
    endtask

    // a frame header for a flow; the expected ticket is taken from the table at this moment
    task push_header;
        input integer which;
        input [17:0] bucket0;
        input [17:0] bucket1;
        input [59:0] fingerprint;
        input        may_be_lost;
        reg [31:0] stamp;
        reg [10:0] length;
        integer slot;
        begin
            stamp = 32'h1000_0000 + stamp_count;
            length = 11'd64 + stamp_count % 1400;
            stamp_count = stamp_count + 1;
            slot = which * QUEUE + header_write[which] % QUEUE;
            header_queue[slot] = {encode({32'd0, fingerprint[59:28]}),
                                  encode({fingerprint[27:0], bucket1, bucket0}),
                                  encode({18'd0, which[2:0], length, stamp})};
            expect_queue[slot] = expected_ticket(stamp, length, bucket0, bucket1, fingerprint, 1'b0);
            lost_allowed[slot] = may_be_lost;
            ordered[slot] = 1'b0;
            header_write[which] = header_write[which] + 1;
        end
    endtask

    // order of takes, for the round robin test
    integer take_count = 0;
    integer take_order [0:255];
    integer t_i;
    always @(posedge core_clk)
        for (t_i = 0; t_i < 8; t_i = t_i + 1)
            if (header_take[t_i] && take_count < 256) begin
                take_order[take_count] = t_i;
                take_count = take_count + 1;
            end

    // takes while the engine is in reset
    integer reset_takes = 0;
    always @(posedge core_clk)
        for (t_i = 0; t_i < 8; t_i = t_i + 1)
            if (header_take[t_i] && sram_rst[0]) reset_takes = reset_takes + 1;

    // the take crosses two boundary stages to the reader, which lowers header_valid
    // in the cycle after it arrives
    reg [7:0] take_cross = 8'd0;
    reg [7:0] take_seen = 8'd0;
    always @(posedge core_clk) begin
        take_cross <= header_take;
        take_seen <= take_cross;
    end

    // takes and tickets
    integer tickets = 0;
    integer lost_tickets = 0;
    integer p_i;
    reg [63:0] want, lost_want;
    always @(posedge core_clk) begin
        for (p_i = 0; p_i < 8; p_i = p_i + 1) begin
            if (header_take[p_i]) begin
                if (take_cross[p_i] || take_seen[p_i]) fail("header taken while its last take was crossing");
                take_time[p_i * QUEUE + header_read[p_i] % QUEUE] = $time / 1000;
            end
            if (take_seen[p_i]) begin
                if (!header_valid[p_i]) fail("header taken while not valid");
                header_read[p_i] = header_read[p_i] + 1;
            end
            if (core_rst[0]) begin
                // a core reset loses the frames behind taken headers along with the core state
                expect_read[p_i] = header_read[p_i];
            end else if (ticket_take[p_i]) begin
                if (expect_read[p_i] >= header_read[p_i]) begin
                    fail("ticket without a taken header");
                end else begin
                    want = expect_queue[p_i * QUEUE + expect_read[p_i] % QUEUE];
                    if (ordered[p_i * QUEUE + expect_read[p_i] % QUEUE])
                        want = {6'd0, 2'b00, verdict(logged_action(take_time[p_i * QUEUE + expect_read[p_i] % QUEUE])),
                                want[42:0]};
                    lost_want = {6'd0, 1'b0, 1'b1, 11'd0, 2'd3, want[42:0]};
                    if (ticket_code[72*p_i +: 72] === encode(want)) begin
                        tickets = tickets + 1;
                    end else if (lost_allowed[p_i * QUEUE + expect_read[p_i] % QUEUE] &&
                                 ticket_code[72*p_i +: 72] === encode(lost_want)) begin
                        tickets = tickets + 1;
                        lost_tickets = lost_tickets + 1;
                    end else begin
                        $display("  port %0d ticket %h, expected %h", p_i, ticket_code[72*p_i +: 72], encode(want));
                        fail("wrong ticket");
                    end
                    expect_read[p_i] = expect_read[p_i] + 1;
                end
            end
        end
    end

    // event counts
    integer event_count [0:8];
    integer e_i;
    integer voter_errors = 0;
    integer corrected_count = 0;
    integer uncorrectable_count = 0;
    initial for (e_i = 0; e_i < 9; e_i = e_i + 1) event_count[e_i] = 0;
    always @(posedge core_clk) begin
        for (e_i = 0; e_i < 9; e_i = e_i + 1)
            if (events[e_i] === 1'b1) event_count[e_i] = event_count[e_i] + 1;
        if (voter_error === 1'b1) voter_errors = voter_errors + 1;
        if (ecc_corrected === 1'b1) corrected_count = corrected_count + 1;
        if (ecc_uncorrectable === 1'b1) uncorrectable_count = uncorrectable_count + 1;
    end

    // answer queue words damaged on their way to the client
    reg        answer_flip_armed = 1'b0;
    reg        answer_flip_any = 1'b0;
    reg  [7:0] answer_flip_tag = 8'd0;
    reg        answer_flip_due = 1'b0;
    reg  [5:0] answer_flip_address;
    reg  [7:0] answer_flipped_tag;
    integer    answer_bad_reads = 0;

    // A write is seen half a cycle ahead of its edge and the word is flipped half a
    // cycle after it. Tag bit 0 and action bit 2 are flipped, so that the word is
    // uncorrectable and its tag reads as another lookup's.
    always @(negedge sram_clk) begin
        if (answer_flip_due) begin
            dut.answers.mem[answer_flip_address][0] = !dut.answers.mem[answer_flip_address][0];
            dut.answers.mem[answer_flip_address][12] = !dut.answers.mem[answer_flip_address][12];
            answer_flip_due = 1'b0;
        end
        if (answer_flip_armed && dut.answer_write_enable &&
            (answer_flip_any || dut.answer_write_code[7:0] == answer_flip_tag)) begin
            answer_flip_address = dut.answer_write_address;
            answer_flipped_tag = dut.answer_write_code[7:0];
            answer_flip_armed = 1'b0;
            answer_flip_due = 1'b1;
        end
    end

    always @(negedge core_clk)
        if (dut.answers.read_valid && dut.answers.read_uncorrectable) answer_bad_reads = answer_bad_reads + 1;

    // tickets within a bound; a list left waiting is cleared by a core_clk reset, so
    // that the tests after it still run
    task wait_answered;
        input [8*96-1:0] text;
        integer guard, p;
        reg busy;
        begin
            guard = 0;
            busy = 1'b1;
            while (busy && guard < 2000) begin
                @(posedge core_clk);
                guard = guard + 1;
                busy = 1'b0;
                for (p = 0; p < 8; p = p + 1)
                    if (expect_read[p] < header_write[p] && header_enable[p]) busy = 1'b1;
            end
            if (busy) begin
                fail(text);
                @(negedge core_clk) core_request = 1'b1;
                wait_core(4);
                @(negedge core_clk) core_request = 1'b0;
                while (core_rst[0]) @(posedge core_clk);
                wait_tickets;
            end
        end
    endtask

    // host writes of one entry, logged by the cycle in which they were accepted
    integer    log_count = 0;
    reg        log_writes = 1'b0;
    integer    log_time [0:1023];
    reg [3:0]  log_action [0:1023];

    function [3:0] logged_action;
        input integer when;
        integer i;
        begin
            logged_action = 4'd0;
            for (i = 0; i < log_count; i = i + 1)
                if (log_time[i] < when) logged_action = log_action[i];
        end
    endfunction

    // ticket length and kind of an entry's action
    function [12:0] verdict;
        input [3:0] action;
        verdict = {action >= 4'd4 ? trunc[action - 4'd4] : 11'd0,
                   action == 4'd1 ? 2'd0 : action == 4'd2 ? 2'd1 : action >= 4'd4 ? 2'd2 : 2'd3};
    endfunction

    // host access through the port
    reg [63:0] host_result;
    reg        host_error;
    task host_access;
        input        write;
        input [18:0] index;
        input [63:0] data;
        integer guard;
        begin
            @(negedge core_clk);
            host_valid = 1'b1;
            host_write = write;
            host_index = index;
            host_data = data;
            guard = 0;
            @(posedge core_clk);
            while (!host_ready && guard < 100000) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            if (write && log_writes) begin
                log_time[log_count] = $time / 1000;
                log_action[log_count] = data[63:60];
                log_count = log_count + 1;
            end
            @(negedge core_clk);
            host_valid = 1'b0;
            @(posedge core_clk);
            while (!host_done && guard < 100000) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            if (guard >= 100000) fail("host access never finished");
            host_result = host_read_data;
            host_error = host_read_error;
        end
    endtask

    task write_entry;
        input [18:0] index;
        input [3:0] action;
        input [59:0] fingerprint;
        begin
            host_access(1'b1, index, {action, fingerprint});
            if (host_error) fail("host write reported an error");
            if (table_entry(index) !== encode({action, fingerprint})) fail("host write did not reach the table");
        end
    endtask

    task wait_core;
        input integer cycles;
        integer i;
        for (i = 0; i < cycles; i = i + 1) @(posedge core_clk);
    endtask

    task wait_tickets;
        integer guard, p;
        reg busy;
        begin
            guard = 0;
            busy = 1'b1;
            while (busy && guard < 200000) begin
                @(posedge core_clk);
                guard = guard + 1;
                busy = 1'b0;
                for (p = 0; p < 8; p = p + 1)
                    if (expect_read[p] < header_write[p] && header_enable[p]) busy = 1'b1;
            end
            if (busy) fail("tickets missing at the end of a phase");
        end
    endtask

    function [59:0] random_fingerprint;
        input integer dummy;
        random_fingerprint = {$random, $random} & 60'hFFFFFFFFFFFFFFF;
    endfunction

    function [17:0] random_bucket;
        input integer dummy;
        random_bucket = $random & 18'h3FFFF;
    endfunction

    // request queue: fill level, the fetch's slot and the scrub's write-backs
    wire [3:0] queued_requests = dut.client.request_pointer_q[3:0] - dut.engine.fetch_pointer_q[3:0];
    wire [2:0] read_slot = dut.engine.fetch_pointer_q[2:0];
    integer back_writes = 0;
    integer cancels_seen = 0;
    integer request_corrected = 0;
    reg     finish_seen = 1'b0;
    always @(posedge core_clk)
        if (dut.requests.back_write) back_writes = back_writes + 1;
    // request words corrected by a fetch or by the scrub, and write-backs given up because
    // the fetch released the word
    always @(posedge sram_clk) begin
        if ((dut.engine.fetch_flag_step || dut.engine.queue_flags) && dut.engine.decoded_single)
            request_corrected = request_corrected + 1;
        if (dut.engine.queue_flags && dut.engine.decoded_single && !dut.engine.request_scrub_found[0])
            cancels_seen = cancels_seen + 1;
        if (dut.requests.handshake.hand_q[1:0] == 2'd2 && !dut.requests.handshake.hand_q[3] && !finish_seen)
            cancels_seen = cancels_seen + 1;
        finish_seen = dut.requests.handshake.hand_q[1:0] == 2'd2;
    end

    // request queue scrub reads and request fetches
    integer queue_reads = 0;
    integer fetches = 0;
    always @(posedge sram_clk) begin
        if (dut.engine.copy[0].queue_issue) queue_reads = queue_reads + 1;
        if (dut.engine.fetch_data_step) fetches = fetches + 1;
    end

    // no answer room, so the engine keeps a fetched request waiting
    task hold_answers;
        input hold;
        begin
            @(negedge sram_clk);
            if (hold) begin
                force dut.engine.used_r.r0 = 4'hF;
                force dut.engine.used_r.r1 = 4'hF;
                force dut.engine.used_r.r2 = 4'hF;
            end else begin
                release dut.engine.used_r.r0;
                release dut.engine.used_r.r1;
                release dut.engine.used_r.r2;
            end
        end
    endtask

    // scrub state, read through the hierarchy
    wire [18:0] scrub_entry = dut.engine.scrub_q[18:0];
    wire [1:0]  scrub_state = dut.engine.scrub_state_q[1:0];
    wire        scrub_cancel = dut.engine.scrub_state_q[2];

    integer i, j, k, p, n, start_time, cycles, guard, seen;
    integer busy_before, edges_before, reads_before, writes_before, lookups_before, time_before;
    integer cancels;
    reg [59:0] fp [0:31];
    reg [17:0] b0 [0:31];
    reg [17:0] b1 [0:31];
    reg [18:0] entry;
    reg [71:0] word, clean;
    reg [63:0] data;
    integer count_before [0:8];
    real rate, load;

    initial begin
        for (i = 0; i < 12; i = i + 1) trunc[i] = 11'd64 + 11'd100 * i[10:0];
        for (p = 0; p < 8; p = p + 1) begin
            header_write[p] = 0;
            header_read[p] = 0;
            expect_read[p] = 0;
        end
        header_enable = 8'hFF;
        sink_ready = 8'hFF;
        cancels = 0;

        // power-up clear: a header queued before the table is ready must wait
        push_header(0, 18'd5, 18'd6, 60'd7, 1'b0);
        #100000;
        por = 1'b0;
        sram.contention = 0;
        sram.partial_drive = 0;
        sram.idle_drive = 0;
        sram.unknown_pins = 0;
        sram.burst_loads = 0;
        sram.setup_violations = 0;
        sram.hold_violations = 0;
        sram.turnarounds = 0;
        sram.turns = 0;
        sram.shortest_turn = -1;
        cycles = 0;
        while (!table_ready && cycles < 1200000) begin
            @(posedge sram_clk);
            cycles = cycles + 1;
            if (header_read[0] != 0) fail("header taken before the table was ready");
            if (host_ready) fail("host access accepted before the table was ready");
        end
        $display("table ready after %0d sram_clk cycles (%0.3f ms)", cycles, cycles * 6.666e-6);
        if (!table_ready || cycles < 1048576 || cycles > 1048576 + 100) fail("table clear time");
        n = 0;
        clean = encode(64'd0);
        for (i = 0; i < (1 << 19); i = i + 1)
            if (table_entry(i[18:0]) !== clean) begin
                if (n < 4) $display("  entry %h holds %h", i, table_entry(i[18:0]));
                n = n + 1;
            end
        if (n != 0) begin
            $display("  %0d entries not cleared", n);
            fail("table not cleared");
        end
        // the empty table gives the default verdict
        expect_queue[0] = expected_ticket(32'h1000_0000, 11'd64, 18'd5, 18'd6, 60'd7, 1'b0);
        wait_tickets;
        pass("table_clear");

        // entries written by the host, one flow per slot
        for (i = 0; i < 32; i = i + 1) begin
            fp[i] = random_fingerprint(0);
            b0[i] = random_bucket(0);
            b1[i] = random_bucket(0);
        end
        write_entry({b0[0], 1'b0}, 4'd2, fp[0]);
        write_entry({b0[1], 1'b0}, 4'd1, fp[20]);
        write_entry({b0[1], 1'b1}, 4'd5, fp[1]);
        write_entry({b1[2], 1'b0}, 4'd3, fp[2]);
        write_entry({b0[3], 1'b0}, 4'd2, fp[21]);
        write_entry({b0[3], 1'b1}, 4'd2, fp[22]);
        write_entry({b1[3], 1'b0}, 4'd1, fp[23]);
        write_entry({b1[3], 1'b1}, 4'd15, fp[3]);
        // the first match in slot order wins
        write_entry({b0[4], 1'b1}, 4'd2, fp[4]);
        write_entry({b1[4], 1'b0}, 4'd1, fp[4]);
        for (i = 0; i < 5; i = i + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[i], b1[i], fp[i], 1'b0);
        wait_tickets;
        host_access(1'b0, {b1[3], 1'b1}, 64'd0);
        if (host_error || host_result !== {4'd15, fp[3]}) fail("host read of a written entry");
        host_access(1'b0, {b0[31], 1'b1}, 64'd0);
        if (host_error || host_result !== 64'd0) fail("host read of an empty entry");
        pass("slots_and_host_write");

        // every action, and a miss
        for (i = 1; i < 16; i = i + 1) begin
            write_entry({b0[5 + i], 1'b0}, i[3:0], fp[5 + i]);
            push_header(i % 8, b0[5 + i], b1[5 + i], fp[5 + i], 1'b0);
        end
        push_header(3, b0[30], b1[30], fp[30], 1'b0);
        wait_tickets;
        pass("actions_and_miss");

        // a corrected entry still matches; an uncorrectable one gives the error verdict
        entry = {b0[0], 1'b0};
        sram.mem[{entry, 1'b0}][9] = !sram.mem[{entry, 1'b0}][9];
        push_header(1, b0[0], b1[0], fp[0], 1'b0);
        if (expect_queue[1 * QUEUE + (header_write[1] - 1) % QUEUE][57:56] != 2'b00) fail("reference model");
        entry = {b1[2], 1'b1};
        sram.mem[{entry, 1'b1}][3] = !sram.mem[{entry, 1'b1}][3];
        sram.mem[{entry, 1'b1}][30] = !sram.mem[{entry, 1'b1}][30];
        push_header(2, b0[2], b1[2], fp[2], 1'b0);
        if (expect_queue[2 * QUEUE + (header_write[2] - 1) % QUEUE][56] != 1'b1) fail("reference model");
        wait_tickets;
        host_access(1'b0, entry, 64'd0);
        if (!host_error) fail("host read of an uncorrectable entry");
        if (event_count[2] != 1) fail("lookup error count");
        // repair the entry for the tests that follow
        write_entry(entry, 4'd0, 60'd0);
        pass("uncorrectable_entry");

        // every single flip of an entry is corrected, double flips are flagged
        entry = {b1[3], 1'b1};
        word = table_entry(entry);
        for (i = 0; i < 72; i = i + 1) begin
            sram.mem[{entry, i >= 36}][i % 36] = !sram.mem[{entry, i >= 36}][i % 36];
            host_access(1'b0, entry, 64'd0);
            if (host_error || host_result !== {4'd15, fp[3]}) fail("single flip not corrected");
            sram.mem[{entry, i >= 36}][i % 36] = !sram.mem[{entry, i >= 36}][i % 36];
        end
        for (k = 0; k < 100; k = k + 1) begin
            i = {$random} % 72;
            j = (i + 1 + {$random} % 71) % 72;
            sram.mem[{entry, i >= 36}][i % 36] = !sram.mem[{entry, i >= 36}][i % 36];
            sram.mem[{entry, j >= 36}][j % 36] = !sram.mem[{entry, j >= 36}][j % 36];
            host_access(1'b0, entry, 64'd0);
            if (!host_error) fail("double flip not flagged");
            sram.mem[{entry, i >= 36}][i % 36] = !sram.mem[{entry, i >= 36}][i % 36];
            sram.mem[{entry, j >= 36}][j % 36] = !sram.mem[{entry, j >= 36}][j % 36];
        end
        if (table_entry(entry) !== word) fail("entry not restored");
        pass("decoder_every_bit");

        // a flipped table word counts once per lookup that reads it, as corrected or as
        // uncorrectable; the entry sits behind the sweep, which does not reach it meanwhile
        entry = scrub_entry - 19'd4000;
        entry[0] = 1'b0;
        write_entry(entry, 4'd1, fp[12]);
        sram.mem[{entry, 1'b1}][7] = !sram.mem[{entry, 1'b1}][7];
        wait_core(20);
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        n = corrected_count;
        k = uncorrectable_count;
        for (p = 0; p < 6; p = p + 1) push_header(p, entry[18:1], b1[12], fp[12], 1'b0);
        wait_tickets;
        wait_core(40);
        $display("single flip: %0d corrected, %0d uncorrectable for 6 lookups", corrected_count - n, uncorrectable_count - k);
        if (corrected_count - n != 6 || uncorrectable_count != k) fail("corrected table words miscounted");
        sram.mem[{entry, 1'b0}][20] = !sram.mem[{entry, 1'b0}][20];
        n = corrected_count;
        for (p = 0; p < 4; p = p + 1) push_header(p, entry[18:1], b1[12], fp[12], 1'b0);
        wait_tickets;
        wait_core(40);
        $display("double flip: %0d corrected, %0d uncorrectable, %0d lookup errors for 4 lookups",
                 corrected_count - n, uncorrectable_count - k, event_count[2] - count_before[2]);
        if (uncorrectable_count - k != 4 || corrected_count != n || event_count[2] - count_before[2] != 4)
            fail("uncorrectable table words miscounted");
        write_entry(entry, 4'd0, 60'd0);
        pass("table_ecc_counts");

        // single flips in the header words are corrected on the way; a double flip in a
        // request word gives the error verdict to that frame alone
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        n = 0;
        for (k = 0; k < 3; k = k + 1)
            for (i = 0; i < 72; i = i + 9) begin
                p = (k * 8 + i / 9) % 8;
                push_header(p, b0[k], b1[k], fp[k], 1'b0);
                header_queue[p * QUEUE + (header_write[p] - 1) % QUEUE][72 * k + i] =
                    !header_queue[p * QUEUE + (header_write[p] - 1) % QUEUE][72 * k + i];
                n = n + 1;
            end
        for (k = 1; k < 3; k = k + 1) begin
            push_header(5, b0[k], b1[k], fp[k], 1'b0);
            header_queue[5 * QUEUE + (header_write[5] - 1) % QUEUE][72 * k + 3] =
                !header_queue[5 * QUEUE + (header_write[5] - 1) % QUEUE][72 * k + 3];
            header_queue[5 * QUEUE + (header_write[5] - 1) % QUEUE][72 * k + 66] =
                !header_queue[5 * QUEUE + (header_write[5] - 1) % QUEUE][72 * k + 66];
            want = expect_queue[5 * QUEUE + (header_write[5] - 1) % QUEUE];
            expect_queue[5 * QUEUE + (header_write[5] - 1) % QUEUE] = {6'd0, 1'b0, 1'b1, 11'd0, 2'd3, want[42:0]};
        end
        wait_tickets;
        if (event_count[2] - count_before[2] != 2) fail("request error count");
        pass("header_errors");

        // a lookup sees the entry before or after a host write, in the order of acceptance
        entry = {b0[4], 1'b1};
        log_count = 0;
        log_writes = 1'b1;
        host_access(1'b1, entry, {4'd2, fp[4]});
        header_enable = 8'h00;
        for (n = 0; n < 60; n = n + 1)
            for (p = 0; p < 8; p = p + 1) begin
                push_header(p, b0[4], b1[4], fp[4], 1'b0);
                ordered[p * QUEUE + (header_write[p] - 1) % QUEUE] = 1'b1;
            end
        header_enable = 8'hFF;
        for (k = 0; k < 24; k = k + 1) begin
            wait_core({$random} % 20);
            host_access(1'b1, entry, {k % 2 ? 4'd5 : 4'd9, fp[4]});
        end
        wait_tickets;
        log_writes = 1'b0;
        pass("lookup_against_host_write");

        // scrub: single flips ahead of the sweep are written back, a double flip is only counted
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        entry = scrub_entry + 19'd400;
        for (i = 0; i < 6; i = i + 1) begin
            sram.mem[{entry + 19'd40 * i[18:0], i[0]}][i * 5] = !sram.mem[{entry + 19'd40 * i[18:0], i[0]}][i * 5];
        end
        sram.mem[{entry + 19'd300, 1'b0}][0] = !sram.mem[{entry + 19'd300, 1'b0}][0];
        sram.mem[{entry + 19'd300, 1'b0}][1] = !sram.mem[{entry + 19'd300, 1'b0}][1];
        guard = 0;
        while (scrub_entry < entry + 19'd310 && guard < 100000) begin
            @(posedge sram_clk);
            guard = guard + 1;
        end
        wait_core(20);
        for (i = 0; i < 6; i = i + 1)
            if (table_entry(entry + 19'd40 * i[18:0]) !== clean) fail("scrub did not correct a word");
        if (table_entry(entry + 19'd300) === clean) fail("scrub rewrote an uncorrectable word");
        if (event_count[5] - count_before[5] != 6) fail("write-back count");
        if (event_count[6] - count_before[6] != 1) fail("scrub uncorrectable count");
        $display("scrub passed %0d entries in %0d sram_clk cycles", 310, guard);
        pass("scrub_correction");

        // a host write between the scrub read and its write-back wins; the offset is swept
        // so that some trials land inside the window
        for (k = 0; k < 24; k = k + 1) begin
            entry = scrub_entry + 19'd30;
            sram.mem[{entry, 1'b1}][7] = !sram.mem[{entry, 1'b1}][7];
            guard = 0;
            while (scrub_entry != entry - 19'd1 && guard < 100000) begin
                @(posedge sram_clk);
                guard = guard + 1;
            end
            for (i = 0; i < k; i = i + 1) @(posedge sram_clk);
            fork
                host_access(1'b1, entry, {4'd6, fp[31] ^ k});
                begin
                    seen = 0;
                    for (i = 0; i < 80; i = i + 1) begin
                        @(posedge sram_clk);
                        if (scrub_cancel || (scrub_state == 2'd2 && dut.engine.copy[0].drop_write_back)) seen = 1;
                    end
                end
            join
            cancels = cancels + seen;
            wait_core(40);
            if (table_entry(entry) !== encode({4'd6, fp[31] ^ k})) fail("scrub write-back overwrote a host write");
        end
        $display("host write inside the scrub window in %0d of 24 trials", cancels);
        if (cancels == 0) fail("no trial hit the scrub window");
        pass("scrub_against_host_write");

        // full sweep and overrun: the sweep is moved near its end and the timer near its tick
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        guard = 0;
        while ((scrub_state != 2'd0 || dut.engine.op_q[4:2] == 3'd5) && guard < 1000) begin
            @(negedge sram_clk);
            guard = guard + 1;
        end
        dut.engine.scrub_entry_r.r0 = 19'h7FFF0;
        dut.engine.scrub_entry_r.r1 = 19'h7FFF0;
        dut.engine.scrub_entry_r.r2 = 19'h7FFF0;
        dut.engine.scrub_timer_r.r0 = 28'd150000000 - 28'd50;
        dut.engine.scrub_timer_r.r1 = 28'd150000000 - 28'd50;
        dut.engine.scrub_timer_r.r2 = 28'd150000000 - 28'd50;
        guard = 0;
        while (event_count[7] == count_before[7] && guard < 100000) begin
            @(posedge core_clk);
            guard = guard + 1;
        end
        wait_core(20);
        if (event_count[8] - count_before[8] != 1) fail("sweep overrun not counted");
        if (event_count[7] - count_before[7] != 1) fail("sweep completion not counted");
        if (dut.engine.scrub_q[48] !== 1'b1 || dut.engine.scrub_q[47] !== 1'b0) fail("owed sweep did not start");
        pass("sweep_period");

        // tickets held back on some ports for a while only slow those ports
        header_enable = 8'h00;
        for (n = 0; n < 50; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[(n + p) % 5], b1[(n + p) % 5], fp[(n + p) % 5], 1'b0);
        header_enable = 8'hFF;
        for (k = 0; k < 400; k = k + 1) begin
            @(negedge core_clk);
            sink_ready = $random;
            sink_ready[0] = k > 300;
        end
        sink_ready = 8'hFF;
        wait_tickets;
        pass("ticket_backpressure");

        // request queue scrub: with no answer room the engine fetches one request and
        // waits, and the scrub sweeps the requests queued behind it; a single flip there
        // is written back and counted once, and the fetch then reads the word clean
        k = request_corrected;
        n = back_writes;
        hold_answers(1'b1);
        header_enable = 8'h00;
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        header_enable = 8'hFF;
        guard = 0;
        while (queued_requests < 6 && guard < 10000) begin
            @(posedge core_clk);
            guard = guard + 1;
        end
        if (queued_requests < 6) fail("requests did not queue behind the waiting one");
        entry = {read_slot + 3'd3, 1'b1};
        word = {dut.requests.mem_high[entry[3:0]], dut.requests.mem_low[entry[3:0]]};
        dut.requests.mem_high[entry[3:0]][9] = !dut.requests.mem_high[entry[3:0]][9];
        for (i = 0; i < 600; i = i + 1) @(posedge sram_clk);
        if ({dut.requests.mem_high[entry[3:0]], dut.requests.mem_low[entry[3:0]]} !== word)
            fail("flipped request word not written back");
        if (back_writes - n != 1) fail("not exactly one request write-back");
        for (i = 0; i < 600; i = i + 1) @(posedge sram_clk);
        hold_answers(1'b0);
        wait_tickets;
        wait_core(20);
        $display("request scrub: %0d request words corrected, %0d write-backs", request_corrected - k, back_writes - n);
        if (request_corrected - k != 1) fail("the flipped request word was not counted exactly once");

        // a flip in the oldest queued request, and the engine resumed 0 to 23 cycles after
        // the scrub reads it, so that the fetch releases the word before, during or after
        // the write-back; every ticket must still be right
        k = request_corrected;
        n = back_writes;
        seen = cancels_seen;
        for (j = 0; j < 24 && phase_errors == 0; j = j + 1) begin
            hold_answers(1'b1);
            header_enable = 8'h00;
            for (p = 0; p < 8; p = p + 1) push_header(p, b0[(p + j) % 5], b1[(p + j) % 5], fp[(p + j) % 5], 1'b0);
            header_enable = 8'hFF;
            guard = 0;
            while (queued_requests < 6 && guard < 10000) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            entry = {read_slot, j[0]};
            dut.requests.mem_low[entry[3:0]][j % 36] = !dut.requests.mem_low[entry[3:0]][j % 36];
            guard = 0;
            while (!(dut.engine.copy[0].queue_issue && dut.engine.request_scrub_address[3:0] == entry[3:0]) && guard < 2000) begin
                @(posedge sram_clk);
                guard = guard + 1;
            end
            if (guard >= 2000) fail("the scrub did not read the flipped word");
            for (i = 0; i < j; i = i + 1) @(posedge sram_clk);
            hold_answers(1'b0);
            wait_tickets;
        end
        wait_core(20);
        $display("request scrub against the fetch: 24 flips, %0d request words corrected, %0d write-backs, %0d cancelled",
                 request_corrected - k, back_writes - n, cancels_seen - seen);
        if (request_corrected - k < 24 || request_corrected - k > 48) fail("corrected count of the flipped requests");
        if (back_writes == n || cancels_seen == seen) fail("the trials did not both write back and cancel");
        pass("request_scrub");

        // lookups at the maximum rate
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        header_enable = 8'h00;
        for (n = 0; n < 250; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                if (n % 5 == 0) push_header(p, b0[n % 5], b1[n % 5], fp[n % 5], 1'b0);
                else push_header(p, random_bucket(0), random_bucket(0), random_fingerprint(0), 1'b0);
        @(negedge core_clk);
        lookups_before = tickets;
        k = queue_reads;
        n = fetches;
        busy_before = sram.busy;
        edges_before = sram.edges;
        time_before = $time / 1000;
        header_enable = 8'hFF;
        wait_tickets;
        rate = (tickets - lookups_before) * 1.0e3 / ($time / 1000 - time_before);
        load = (sram.busy - busy_before) * 100.0 / (sram.edges - edges_before);
        $display("maximum rate: %0d lookups in %0d ns, %0.2f M lookups/s, SRAM busy %0.1f %%",
                 tickets - lookups_before, $time / 1000 - time_before, rate, load);
        $display("maximum rate: %0d request queue scrub reads in %0d fetches", queue_reads - k, fetches - n);
        if (rate < 11.9) fail("maximum lookup rate below 11.9 M/s");
        // back-to-back lookups leave no SRAM cycle idle, which the 70 % load bar assumes
        if (load < 95.0) fail("SRAM idle between lookups at the maximum rate");
        pass("maximum_rate");

        // lookups paced at 11.9 M/s with the scrub sweeping and host writes
        lookups_before = tickets;
        k = queue_reads;
        j = fetches;
        busy_before = sram.busy;
        edges_before = sram.edges;
        reads_before = sram.reads;
        writes_before = sram.writes;
        time_before = $time / 1000;
        for (n = 0; n < 150; n = n + 1) begin
            for (p = 0; p < 8; p = p + 1) begin
                push_header(p, random_bucket(0), random_bucket(0), random_fingerprint(0), 1'b0);
                #84034;
            end
        end
        wait_tickets;
        rate = (tickets - lookups_before) * 1.0e3 / ($time / 1000 - time_before);
        load = (sram.busy - busy_before) * 100.0 / (sram.edges - edges_before);
        $display("paced: %0.2f M lookups/s over %0d sram_clk cycles: SRAM busy %0.1f %%, lookup words %0.1f %%, other reads %0d, writes %0d",
                 rate, sram.edges - edges_before, load, (tickets - lookups_before) * 800.0 / (sram.edges - edges_before),
                 sram.reads - reads_before - (tickets - lookups_before) * 8, sram.writes - writes_before);
        $display("paced: %0d request queue scrub reads in %0d fetches", queue_reads - k, fetches - j);
        pass("paced_rate");

        // host reads and writes between lookups at full rate: each host access must see
        // the entry as the host left it, while the lookups keep their verdicts
        header_enable = 8'h00;
        for (n = 0; n < 80; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[n % 5], b1[n % 5], fp[n % 5], 1'b0);
        header_enable = 8'hFF;
        seen = 0;
        for (k = 0; k < 24; k = k + 1) begin
            entry = {b0[24 + k % 4], 1'b1};
            data = {k % 2 ? 4'd9 : 4'd5, fp[24 + k % 4]};
            lookups_before = tickets;
            host_access(1'b1, entry, data);
            if (host_error) fail("host write between lookups reported an error");
            host_access(1'b0, entry, 64'd0);
            if (host_error || host_result !== data) fail("host read between lookups");
            host_access(1'b0, {b1[3], 1'b1}, 64'd0);
            if (host_error || host_result !== {4'd15, fp[3]}) fail("host read of a looked-up bucket");
            if (tickets != lookups_before) seen = seen + 1;
        end
        wait_tickets;
        for (k = 20; k < 24; k = k + 1)
            if (table_entry({b0[24 + k % 4], 1'b1}) !== encode({k % 2 ? 4'd9 : 4'd5, fp[24 + k % 4]}))
                fail("host write between lookups did not reach the table");
        $display("host accesses overlapping lookups: %0d of 24", seen);
        if (seen < 20) fail("host accesses did not meet the lookup traffic");
        pass("host_mix");

        // with every port holding headers the takes go round the ports in turn
        header_enable = 8'h00;
        for (n = 0; n < 16; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[(n + p) % 5], b1[(n + p) % 5], fp[(n + p) % 5], 1'b0);
        take_count = 0;
        header_enable = 8'hFF;
        wait_tickets;
        n = 0;
        for (i = 1; i < 120; i = i + 1)
            if (take_order[i] != ((take_order[i - 1] + 1) % 8)) n = n + 1;
        $display("take order: %0d takes, %0d out of turn", take_count, n);
        if (take_count < 120 || n != 0) fail("takes not in round robin order");
        pass("take_rotation");

        // sram_clk reset with lookups outstanding
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        lost_tickets = 0;
        header_enable = 8'h00;
        for (n = 0; n < 40; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[n % 5], b1[n % 5], fp[n % 5], 1'b1);
        header_enable = 8'hFF;
        wait_core(60);
        @(negedge core_clk) sram_request = 1'b1;
        fork
            begin
                wait_core(10);
                @(negedge core_clk) sram_request = 1'b0;
            end
            begin
                // issued once the core has seen the reset, taken when the port reopens
                while (!dut.client.copy[0].sram_down) @(posedge core_clk);
                host_access(1'b0, {b1[3], 1'b1}, 64'd0);
                if (host_error || host_result !== {4'd15, fp[3]}) fail("host read across an sram_clk reset");
            end
        join
        wait_tickets;
        $display("sram_clk reset: %0d lost, %0d stale answers discarded", lost_tickets, event_count[4] - count_before[4]);
        if (lost_tickets == 0) fail("no lookup was outstanding at the reset");
        if (event_count[3] - count_before[3] != lost_tickets) fail("lost count");
        if (!table_ready) fail("table not ready after an sram_clk reset");
        // nothing is lost once the reset is over, and the table was not cleared
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        wait_tickets;
        // a reset of one or two sram_clk cycles, which the core's synchronizer may miss:
        // the reset count still marks every lookup outstanding at it lost
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        lost_tickets = 0;
        header_enable = 8'h00;
        for (n = 0; n < 20; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[n % 5], b1[n % 5], fp[n % 5], 1'b1);
        header_enable = 8'hFF;
        wait_core(60);
        @(negedge core_clk) sram_request = 1'b1;
        @(negedge core_clk) sram_request = 1'b0;
        wait_tickets;
        $display("short sram_clk reset: %0d lost", lost_tickets);
        if (lost_tickets == 0) fail("no lookup was outstanding at the short reset");
        if (event_count[3] - count_before[3] != lost_tickets) fail("lost count at the short reset");
        pass("sram_reset");

        // headers offered only once a 5 us reset is seen by the core: every one is taken
        // during the reset and comes back lost, and none waits for its end
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        lost_tickets = 0;
        header_enable = 8'h00;
        for (n = 0; n < 10; n = n + 1)
            for (p = 0; p < 8; p = p + 1)
                push_header(p, b0[n % 5], b1[n % 5], fp[n % 5], 1'b1);
        @(negedge core_clk) sram_request = 1'b1;
        while (!dut.client.copy[0].sram_down) @(posedge core_clk);
        reset_takes = 0;
        header_enable = 8'hFF;
        wait_core(425);
        n = 0;
        for (p = 0; p < 8; p = p + 1)
            if (header_read[p] < header_write[p]) n = n + 1;
        @(negedge core_clk) sram_request = 1'b0;
        wait_tickets;
        $display("long sram_clk reset: %0d headers taken during it, %0d lost, %0d ports still waiting at its end",
                 reset_takes, lost_tickets, n);
        if (n != 0 || reset_takes != 80) fail("headers left waiting during the reset");
        if (lost_tickets != 80) fail("headers taken during the reset did not all come back lost");
        if (event_count[3] - count_before[3] != lost_tickets) fail("lost count at the long reset");
        // a header taken before the core has seen the end of the reset is still lost
        while (dut.client.copy[0].sram_down) @(posedge core_clk);
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        wait_tickets;

        // one header offered a cycle later each time around the end of a reset, so that
        // some take is under way when the core sees the end; it completes either way
        for (k = 0; k < 16; k = k + 1) begin
            header_enable = 8'h00;
            push_header(k % 8, b0[k % 5], b1[k % 5], fp[k % 5], 1'b1);
            @(negedge core_clk) sram_request = 1'b1;
            while (!dut.client.copy[0].sram_down) @(posedge core_clk);
            wait_core(20);
            @(negedge core_clk) sram_request = 1'b0;
            wait_core(k);
            header_enable = 8'hFF;
            wait_tickets;
            guard = 0;
            while (dut.client.copy[0].sram_down && guard < 1000) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            if (guard == 1000) fail("lookup still down after a reset");
        end
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        wait_tickets;
        pass("sram_reset_intake");

        // The engine's epoch step and in-reset bit change at one sram_clk edge but may
        // resolve in different core cycles. Each round makes the in-reset bit cross one
        // cycle after the epoch at the start of the reset, with the list empty, and
        // offers one header from 8 cycles before to 15 cycles after the reset request
        // falls. Whether it is taken as lost or looked up, its ticket must come back
        // within 1,000 core cycles and step lookup event 0 or 3 once.
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        seen = 0;
        for (k = 0; k < 24; k = k + 1) begin
            header_enable = 8'h00;
            push_header(k % 8, b0[k % 5], b1[k % 5], fp[k % 5], 1'b1);
            n = event_count[0] + event_count[3];
            j = dut.client.status_synced[1:0];
            @(negedge core_clk) sram_request = 1'b1;
            wait (dut.sram_reset_status[2] && dut.sram_reset_status[5] && dut.sram_reset_status[8]);
            force dut.client.status_sync.late0 = 4'b0100;
            force dut.client.status_sync.late1 = 4'b0100;
            force dut.client.status_sync.late2 = 4'b0100;
            @(posedge core_clk) #1;
            release dut.client.status_sync.late0;
            release dut.client.status_sync.late1;
            release dut.client.status_sync.late2;
            @(posedge core_clk) #1;
            if (dut.client.status_synced[2] !== 1'b0 || dut.client.status_synced[1:0] === j[1:0])
                fail("the epoch did not cross ahead of the in-reset bit");
            while (!dut.client.copy[0].sram_down) @(posedge core_clk);
            wait_core(12);
            if (k < 8) begin
                wait_core(8 - k);
                header_enable = 8'hFF;
                wait_core(k);
                @(negedge core_clk) sram_request = 1'b0;
            end else begin
                wait_core(8);
                @(negedge core_clk) sram_request = 1'b0;
                wait_core(k - 8);
                header_enable = 8'hFF;
            end
            guard = 0;
            while (expect_read[k % 8] < header_write[k % 8] && guard < 1000) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            if (guard == 1000) begin
                $display("  round %0d: header %0s, no ticket 1000 cycles later, lookup events 0 and 3 +%0d",
                         k, header_read[k % 8] < header_write[k % 8] ? "not taken" : "taken",
                         event_count[0] + event_count[3] - n);
                fail("header taken at the end of an sram_clk reset never answered");
                // a core_clk reset clears the waiting entry so that the later tests run
                @(negedge core_clk) core_request = 1'b1;
                wait_core(4);
                @(negedge core_clk) core_request = 1'b0;
                while (core_rst[0]) @(posedge core_clk);
            end else if (event_count[0] + event_count[3] - n != 1) begin
                fail("lookup events 0 and 3 did not step once for the header");
            end else begin
                seen = seen + 1;
            end
            wait_core(40);
        end
        $display("sram_clk reset, epoch crossing first: %0d of 24 headers answered, %0d lost",
                 seen, event_count[3] - count_before[3]);
        if (event_count[3] == count_before[3] || event_count[0] == count_before[0])
            fail("the rounds did not reach both lost and looked-up headers");
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        wait_tickets;
        pass("sram_reset_epoch_first");

        // core_clk reset with lookups outstanding, twice: the first time headers wait at
        // the ports, the second time a host read also waits across the reset
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        for (k = 0; k < 2; k = k + 1) begin
            header_enable = 8'h00;
            for (n = 0; n < 40; n = n + 1)
                for (p = 0; p < 8; p = p + 1)
                    push_header(p, b0[(n + k) % 5], b1[(n + k) % 5], fp[(n + k) % 5], 1'b0);
            header_enable = 8'hFF;
            wait_core(40);
            @(negedge core_clk) core_request = 1'b1;
            wait_core(3);
            for (i = 0; i < 8; i = i + 1) begin
                @(posedge core_clk);
                if (!core_rst[0]) fail("core reset not asserted");
                if (header_take !== 8'd0 || ticket_valid !== 8'd0 || host_ready !== 1'b0) fail("core port active during reset");
            end
            fork
                if (k == 1) begin
                    host_access(1'b0, {b1[3], 1'b1}, 64'd0);
                    if (host_error || host_result !== {4'd15, fp[3]}) fail("host read across a core_clk reset");
                end
                begin
                    @(negedge core_clk) core_request = 1'b0;
                    while (core_rst[0]) begin
                        @(posedge core_clk);
                        if (header_take !== 8'd0 || ticket_valid !== 8'd0) fail("core port active during reset");
                    end
                end
            join
            wait_tickets;
        end
        $display("core_clk reset: %0d stale answers discarded", event_count[4] - count_before[4]);
        if (event_count[4] == count_before[4]) fail("no answer was outstanding at the core reset");
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        wait_tickets;
        pass("core_reset");

        // an uncorrectable answer completes the head of the list with the error verdict,
        // whatever its tag reads, and the lookups behind it take their own answers
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        n = uncorrectable_count;
        k = answer_bad_reads;
        header_enable = 8'h00;
        push_header(2, b0[1], b1[1], fp[1], 1'b0);
        want = expect_queue[2 * QUEUE + (header_write[2] - 1) % QUEUE];
        expect_queue[2 * QUEUE + (header_write[2] - 1) % QUEUE] = {6'd0, 1'b0, 1'b1, 11'd0, 2'd3, want[42:0]};
        push_header(2, b0[0], b1[0], fp[0], 1'b0);
        push_header(5, b0[4], b1[4], fp[4], 1'b0);
        push_header(5, b0[1], b1[1], fp[1], 1'b0);
        answer_flip_tag = dut.client.tag_q[7:0];
        answer_flip_any = 1'b0;
        answer_flip_armed = 1'b1;
        j = header_read[2];
        header_enable = 8'h04;
        while (header_read[2] == j) @(posedge core_clk);
        header_enable = 8'hFF;
        wait_answered("lookups after an uncorrectable answer never answered");
        wait_core(40);
        $display("uncorrectable answer: tag %0d, %0d uncorrectable reads, ECC_UNCORRECTABLE +%0d, lookup events 0 +%0d, 2 +%0d, 3 +%0d, 4 +%0d",
                 answer_flipped_tag, answer_bad_reads - k, uncorrectable_count - n,
                 event_count[0] - count_before[0], event_count[2] - count_before[2],
                 event_count[3] - count_before[3], event_count[4] - count_before[4]);
        if (answer_flip_armed || answer_flipped_tag != answer_flip_tag) fail("the first lookup's answer was not flipped");
        if (answer_bad_reads - k != 1 || uncorrectable_count == n) fail("uncorrectable answer not read and counted once");
        if (event_count[0] - count_before[0] != 4 || event_count[2] - count_before[2] != 1 ||
            event_count[3] != count_before[3] || event_count[4] != count_before[4])
            fail("lookup events after an uncorrectable answer");
        answer_flip_armed = 1'b0;
        pass("answer_uncorrectable");

        // An answer from before a core_clk reset that reads back uncorrectable, while a
        // lookup taken after the reset is at the head: the head takes the error verdict,
        // its own answer then misses the head tag and is discarded, and the lookup behind
        // it completes normally. The stale requests wait in the engine until the new
        // lookups are in the list.
        for (i = 0; i < 9; i = i + 1) count_before[i] = event_count[i];
        k = answer_bad_reads;
        j = dut.client.tag_q[7:0];
        hold_answers(1'b1);
        header_enable = 8'h00;
        for (p = 0; p < 4; p = p + 1) push_header(p, b0[p], b1[p], fp[p], 1'b0);
        header_enable = 8'h0F;
        guard = 0;
        while (dut.client.list_q[3] !== 1'b1 && guard < 1000) begin
            @(posedge core_clk);
            guard = guard + 1;
        end
        if (guard == 1000) fail("four lookups not outstanding before the reset");
        @(negedge core_clk) core_request = 1'b1;
        wait_core(4);
        @(negedge core_clk) core_request = 1'b0;
        while (core_rst[0]) @(posedge core_clk);
        header_enable = 8'h00;
        push_header(4, b0[1], b1[1], fp[1], 1'b0);
        want = expect_queue[4 * QUEUE + (header_write[4] - 1) % QUEUE];
        expect_queue[4 * QUEUE + (header_write[4] - 1) % QUEUE] = {6'd0, 1'b0, 1'b1, 11'd0, 2'd3, want[42:0]};
        push_header(5, b0[4], b1[4], fp[4], 1'b0);
        i = header_read[4];
        header_enable = 8'h10;
        while (header_read[4] == i) @(posedge core_clk);
        header_enable = 8'hFF;
        guard = 0;
        while (dut.client.list_q[1] !== 1'b1 && guard < 1000) begin
            @(posedge core_clk);
            guard = guard + 1;
        end
        if (guard == 1000) fail("two lookups not outstanding after the reset");
        answer_flip_any = 1'b1;
        answer_flip_armed = 1'b1;
        hold_answers(1'b0);
        wait_answered("lookups after an uncorrectable stale answer never answered");
        for (p = 0; p < 8; p = p + 1) push_header(p, b0[p % 5], b1[p % 5], fp[p % 5], 1'b0);
        wait_answered("lookups after an uncorrectable stale answer never answered");
        wait_core(40);
        $display("uncorrectable stale answer: tag %0d (stale %0d to %0d, new from %0d), %0d uncorrectable reads, lookup events 0 +%0d, 2 +%0d, 3 +%0d, 4 +%0d",
                 answer_flipped_tag, j[7:0], j[7:0] + 8'd3, j[7:0] + 8'd4, answer_bad_reads - k,
                 event_count[0] - count_before[0], event_count[2] - count_before[2],
                 event_count[3] - count_before[3], event_count[4] - count_before[4]);
        if (answer_flip_armed || answer_flipped_tag != j[7:0]) fail("the oldest stale answer was not flipped");
        if (answer_bad_reads - k != 1) fail("uncorrectable stale answer not read once");
        if (event_count[0] - count_before[0] != 10 || event_count[2] - count_before[2] != 1 ||
            event_count[3] != count_before[3] || event_count[4] - count_before[4] != 4)
            fail("lookup events after an uncorrectable stale answer");
        answer_flip_armed = 1'b0;
        answer_flip_any = 1'b0;
        pass("answer_uncorrectable_stale");

        // the bus was never driven from both sides
        $display("SRAM model: %0d reads, %0d writes, contention %0d, undriven writes %0d, idle drives %0d, unknown pins %0d, turnarounds without an idle cycle %0d",
                 sram.reads, sram.writes, sram.contention, sram.partial_drive, sram.idle_drive, sram.unknown_pins,
                 sram.turnarounds);
        $display("SRAM model: setup violations %0d, hold violations %0d", sram.setup_violations, sram.hold_violations);
        if (sram.contention != 0 || sram.partial_drive != 0 || sram.idle_drive != 0 ||
            sram.unknown_pins != 0 || sram.burst_loads != 0) fail("SRAM bus ownership");
        if (sram.setup_violations != 0 || sram.hold_violations != 0) fail("SRAM pin timing");
        if (voter_errors != 0) fail("voter disagreement without an injected fault");
        pass("bus_ownership");

        // every change of direction leaves the SRAM deselected for at least one cycle
        $display("SRAM model: %0d changes of direction, at least %0d deselected cycles between the two accesses",
                 sram.turns, sram.shortest_turn);
        if (sram.turns == 0) fail("no change of direction seen");
        if (sram.turnarounds != 0) fail("change of direction without a deselected cycle");
        pass("bus_turnaround");

        $display("RESULT errors=%0d tickets=%0d", errors, tickets);
        $finish;
    end

    initial begin
        #(64'd40000000000);
        $display("FAIL timeout");
        $display("RESULT errors=%0d", errors + 1);
        $finish;
    end

endmodule
