module lookup_engine #(
    parameter READ_LATENCY = 6,
    parameter SWEEP_PERIOD = 150000000
) (
    input  wire         sram_clk,
    input  wire [2:0]   sram_rst_por,
    input  wire [2:0]   sram_rst,

    // request queue, read side
    input  wire [14:0]  request_write_pointer,
    output wire [14:0]  request_read_pointer,
    output wire [4:0]   request_read_address,
    input  wire [71:0]  request_read_code,

    // answer queue, write side
    output wire         answer_write_enable,
    output wire [5:0]   answer_write_address,
    output wire [35:0]  answer_write_code,
    output wire [20:0]  answer_write_pointer,
    input  wire [20:0]  answer_read_pointer,

    output wire [2:0]   table_ready,
    output wire [8:0]   reset_status,
    output reg  [71:0]  host_read_code,

    // to the I/O cells
    output wire         clock_enable,
    output wire         command_ce_n,
    output wire         command_we_n,
    output reg  [19:0]  command_address,
    output reg  [35:0]  write_data,
    output wire         drive,
    input  wire [35:0]  read_data,

    output reg  [5:0]   events,
    output wire         mismatch
);

    localparam [2:0] OP_NONE = 3'd0, OP_LOOKUP = 3'd1, OP_HREAD = 3'd2, OP_HWRITE = 3'd3,
                     OP_BAD = 3'd4, OP_SREAD = 3'd5, OP_SWRITE = 3'd6;
    localparam [1:0] SCRUB_IDLE = 2'd0, SCRUB_READING = 2'd1, SCRUB_WRITE = 2'd2;
    localparam [2:0] FETCH_IDLE = 3'd0, FETCH_HIGH = 3'd1, FETCH_KIND = 3'd4, FETCH_DATA = 3'd5;
    localparam [18:0] LAST_ENTRY = 19'h7FFFF;
    localparam [27:0] LAST_TICK = SWEEP_PERIOD - 1;

    // marker of an entry's high word, or of an op without data, on its way back: slot, entry, kind
    localparam MW = 6;
    localparam STAGES = READ_LATENCY + 5;
    localparam R0 = READ_LATENCY;
    localparam RESULT = READ_LATENCY + 4;

    function [4:0] gray5;
        input [4:0] value;
        gray5 = value ^ (value >> 1);
    endfunction

    function [6:0] gray7;
        input [6:0] value;
        gray7 = value ^ (value >> 1);
    endfunction

    // each bit as its own reduction, so that none waits for the bit above
    function [6:0] binary7;
        input [6:0] gray;
        integer i;
        for (i = 0; i < 7; i = i + 1) binary7[i] = ^(gray >> i);
    endfunction

    function is_request;
        input [2:0] kind;
        is_request = kind == OP_LOOKUP || kind == OP_HREAD || kind == OP_HWRITE || kind == OP_BAD;
    endfunction

    // triplicated state
    wire [29:0]       fetch_pointer_q;       // read pointer, its gray code
    wire [41:0]       answer_pointer_q;      // write pointer, its gray code
    wire [8:0]        status_q;              // in reset, epoch
    wire [14:0]       clear_q;               // clock on, settle, clearing
    wire [155:0]      scrub_q;               // step, tick, last entry, active, owed, timer, entry
    wire [23:0]       ahead_q;               // request queued, crossed answer read pointer in binary
    wire [2:0]        word_q;                // high word of the pair in this cycle
    wire [3*(2+MW)-1:0] pair_q;              // pending, write, marker
    wire [5:0]        command_q;             // valid, write
    // only copy 0 of the last phase drives the pads
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]        phase_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]        fetch_q;
    // only copy 0 addresses the request queue
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0]       fetch_address_q;       // request queue address, set up a cycle ahead
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0]       window_q;              // next valid, next kind, next slot, slot valid
    wire [11:0]       ready_q;               // request, kind of the next choice
    wire [17:0]       op_q;                  // idle, kind, entry
    wire [3*STAGES*MW-1:0] marker_q;
    wire [17:0]       result_q;              // found, error, action
    wire [2:0]        answer_q;
    wire [17:0]       scrub_state_q;         // next hits, answer room, host hit, cancel, state
    reg  [29:0]       fetch_pointer_d;
    reg  [41:0]       answer_pointer_d;
    reg  [8:0]        status_d;
    reg  [14:0]       clear_d;
    reg  [155:0]      scrub_d;
    reg  [23:0]       ahead_d;
    reg  [2:0]        word_d;
    reg  [3*(2+MW)-1:0] pair_d;
    reg  [5:0]        command_d;
    reg  [8:0]        phase_d;
    reg  [8:0]        fetch_d;
    reg  [14:0]       fetch_address_d;
    reg  [20:0]       window_d;
    reg  [11:0]       ready_d;
    reg  [17:0]       op_d;
    reg  [3*STAGES*MW-1:0] marker_d;
    reg  [17:0]       result_d;
    reg  [2:0]        answer_d;
    reg  [17:0]       scrub_state_d;

    wire [14:0] request_write_synced;
    wire [20:0] answer_read_synced;
    tmr_sync #(.W(5)) request_write_sync (.clk(sram_clk), .rst(sram_rst_por), .d(request_write_pointer), .q(request_write_synced));
    tmr_sync #(.W(7)) answer_read_sync (.clk(sram_clk), .rst(sram_rst_por), .d(answer_read_pointer), .q(answer_read_synced));

    // data registers
    reg  [71:0] fetch_word;
    reg  [71:0] next_low, next_high;
    reg  [18:0] next_address;
    reg  [71:0] slot_low [0:1];
    reg  [71:0] slot_high [0:1];
    reg  [1:0]  slot_ok;
    reg  [18:0] pre_address, follow_address, pair_address;
    reg  [17:0] second_bucket;
    reg  [71:0] pre_write, write_word;
    reg  [35:0] write_high, write_stage0, write_stage1;
    reg  [35:0] read_word, read_previous;
    reg  [59:0] fingerprint1, fingerprint2, fingerprint3;
    reg  [7:0]  tag1, tag2, tag3, tag_result;
    reg         bad1, bad2, bad3, bad_result;
    reg         match_result, double_result, single_result;
    reg  [3:0]  action_result;
    reg  [71:0] code_result;
    reg  [71:0] scrub_code;
    reg  [28:0] answer_data;

    wire [71:0] fetch_corrected, table_corrected;
    wire        fetch_single, fetch_double, table_single, table_double;

    lookup_decoder fetch_decoder (
        .clk(sram_clk), .code(fetch_word), .corrected(fetch_corrected),
        .single(fetch_single), .double(fetch_double)
    );

    lookup_decoder table_decoder (
        .clk(sram_clk), .code({read_word, read_previous}), .corrected(table_corrected),
        .single(table_single), .double(table_double)
    );

    // copy 0 decisions that steer the data registers
    wire        fetch_kind_step, fetch_data_step, fetch_lookup;
    wire [18:0] scrub_address;
    wire        return_bad;
    wire        host_capture, scrub_capture;
    wire        result_found, result_error;
    wire [3:0]  result_action;
    wire [2:0]  result_kind;
    wire        event_writeback, event_scrub_uncorrectable, event_sweep, event_overrun;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire          rst = sram_rst[c];
            wire [4:0]    read_pointer = fetch_pointer_q[c*10 +: 5];
            wire [4:0]    read_gray = fetch_pointer_q[c*10 + 5 +: 5];
            wire [6:0]    answer_pointer = answer_pointer_q[c*14 +: 7];
            wire          in_reset = status_q[c*3 + 2];
            wire [1:0]    epoch = status_q[c*3 +: 2];
            wire          clock_on = clear_q[c*5 + 4];
            wire [2:0]    settle = clear_q[c*5 + 1 +: 3];
            wire          clearing = clear_q[c*5];
            wire          stepped = scrub_q[c*52 + 51];
            wire          tick = scrub_q[c*52 + 50];
            wire          at_last = scrub_q[c*52 + 49];
            wire          sweep_active = scrub_q[c*52 + 48];
            wire          sweep_owed = scrub_q[c*52 + 47];
            wire [27:0]   timer = scrub_q[c*52 + 19 +: 28];
            wire [18:0]   scrub_entry = scrub_q[c*52 +: 19];
            wire          queued = ahead_q[c*8 + 7];
            wire [6:0]    answer_read = ahead_q[c*8 +: 7];
            wire          word = word_q[c];
            wire          pending = pair_q[c*(2+MW) + 1 + MW];
            wire          pair_write = pair_q[c*(2+MW) + MW];
            wire [MW-1:0] pair_marker = pair_q[c*(2+MW) +: MW];
            wire          command_valid = command_q[c*2 + 1];
            wire          command_write = command_q[c*2];
            wire [1:0]    phase = phase_q[c*3 +: 2];
            wire [2:0]    fetch_state = fetch_q[c*3 +: 3];
            wire          next_valid = window_q[c*7 + 6];
            wire [2:0]    next_kind = window_q[c*7 + 3 +: 3];
            wire          next_slot = window_q[c*7 + 2];
            wire [1:0]    slot_valid = window_q[c*7 +: 2];
            wire          ready_request = ready_q[c*4 + 3];
            wire [2:0]    ready_kind = ready_q[c*4 +: 3];
            wire          op_idle = op_q[c*6 + 5];
            wire [2:0]    op_kind = op_q[c*6 + 2 +: 3];
            wire [1:0]    op_entry = op_q[c*6 +: 2];
            wire [STAGES*MW-1:0] markers = marker_q[c*STAGES*MW +: STAGES*MW];
            wire          found = result_q[c*6 + 5];
            wire          error = result_q[c*6 + 4];
            wire [3:0]    action = result_q[c*6 +: 4];
            wire          answer_valid = answer_q[c];
            wire          next_hits = scrub_state_q[c*6 + 5];
            wire          answer_room = scrub_state_q[c*6 + 4];
            wire          host_hit = scrub_state_q[c*6 + 3];
            wire          scrub_cancel = scrub_state_q[c*6 + 2];
            wire [1:0]    scrub_state = scrub_state_q[c*6 +: 2];

            // request fetch: high word first, for its kind and tag
            wire       fetch_start = fetch_state == FETCH_IDLE && !next_valid && queued && !rst;
            wire       kind_step = fetch_state == FETCH_KIND;
            wire       data_step = fetch_state == FETCH_DATA;
            wire [2:0] request_kind = fetch_double ? OP_BAD :
                                      fetch_corrected[41:40] == 2'd0 ? OP_LOOKUP :
                                      fetch_corrected[41:40] == 2'd1 ? OP_HREAD :
                                      fetch_corrected[41:40] == 2'd2 ? OP_HWRITE : OP_BAD;
            wire [4:0] read_pointer_step = read_pointer + 5'd1;
            wire [3:0] read_address_next = data_step ? read_pointer_step[3:0] : read_pointer[3:0];
            wire [2:0] fetch_next = fetch_start ? FETCH_HIGH :
                                    fetch_state == FETCH_IDLE || fetch_state == FETCH_DATA ? FETCH_IDLE :
                                    fetch_state + 3'd1;

            // return: a request's slot is free again once its last marker has passed
            wire [2:0] back_kind = markers[R0*MW +: 3];
            wire [1:0] back_entry = markers[R0*MW + 3 +: 2];
            wire       back_slot = markers[R0*MW + 5];
            wire       back_done = is_request(back_kind) && (back_kind != OP_LOOKUP || back_entry == 2'd3);
            wire [1:0] released = back_done ? (back_slot ? 2'b10 : 2'b01) : 2'b00;
            wire [1:0] slot_free = ~slot_valid | released;

            // answer space: at most a few ops are between selection and the answer queue
            wire [6:0] answers_used = answer_pointer - answer_read;

            // the low word of a pair goes out in even cycles and the high word in odd ones;
            // a started pair always finishes, even across a domain reset, because a write
            // whose data is not driven would store bus noise
            wire lo_slot = !word && !rst;
            wire issue_clear = lo_slot && clearing && clock_on;
            wire issue_op = lo_slot && !clearing && !op_idle;
            wire op_slot = !next_slot;
            wire op_last = op_kind != OP_LOOKUP || op_entry == 2'd3;
            wire op_pair = issue_clear || (issue_op && op_kind != OP_BAD);
            wire op_write = issue_clear || op_kind == OP_HWRITE || op_kind == OP_SWRITE;

            wire [MW-1:0] low_marker = issue_op && op_kind == OP_BAD ? {op_slot, 2'd0, OP_BAD} : {MW{1'b0}};
            wire [MW-1:0] high_marker = !issue_op || op_kind == OP_SWRITE ? {MW{1'b0}} :
                                        op_kind == OP_SREAD ? {3'd0, OP_SREAD} :
                                        {op_slot, op_kind == OP_LOOKUP ? op_entry : 2'd0, op_kind};

            // next op, chosen in the high word of the last pair of the previous one; the
            // choice is prepared a cycle before, and what it depends on only falls through
            // a choice or, for a write-back, through a host hit that the preparation sees
            wire choose = word && op_idle && !rst;
            wire pick_request = choose && ready_request;
            wire pick_write_back = choose && ready_kind == OP_SWRITE;
            wire pick_scrub = choose && ready_kind == OP_SREAD;
            wire request_ok = next_valid && slot_free[next_slot] && answer_room && !clearing;
            wire write_back_ok = !next_valid && scrub_state == SCRUB_WRITE && !host_hit && !clearing;

            // a host write between the scrub read and its write-back cancels the write-back;
            // the match is registered, and two choices are two cycles apart, so the cancel
            // is still in time
            wire host_picks_entry = pick_request && next_kind == OP_HWRITE && next_hits;

            // scrub result
            wire [2:0] result_kind_c = markers[RESULT*MW +: 3];
            wire [1:0] result_entry = markers[RESULT*MW + 3 +: 2];
            wire scrub_result = result_kind_c == OP_SREAD;
            wire scrub_keep = scrub_result && single_result && !double_result && !scrub_cancel && !host_hit;
            // the sweep holds its entry while a write-back of it is owed, and steps a cycle
            // after it is done with it, which is still before the next scrub choice
            wire drop_write_back = host_hit && scrub_state == SCRUB_WRITE;
            wire advance = (scrub_result && !scrub_keep) || pick_write_back || drop_write_back;
            wire sweep_done = stepped && at_last;
            wire clear_done = issue_clear && at_last;
            wire scrub_ok = !next_valid && sweep_active && !sweep_done && scrub_state == SCRUB_IDLE && !clearing;
            wire [18:0] scrub_entry_next = scrub_entry + 19'd1;
            wire [6:0]  answer_pointer_step = answer_pointer + 7'd1;

            // lookup verdict over the four entries
            wire lookup_entry = result_kind_c == OP_LOOKUP;
            wire first = result_entry == 2'd0;
            wire found_before = !first && found;
            wire found_next = found_before || match_result;
            wire error_next = (!first && error) || double_result;
            wire [3:0] action_next = found_before ? action : match_result ? action_result : 4'd0;

            always @* begin
                fetch_pointer_d[c*10 +: 10] = data_step ? {gray5(read_pointer_step), read_pointer_step} : {read_gray, read_pointer};
                fetch_address_d[c*5 +: 5] = {read_address_next, fetch_next == FETCH_IDLE};
                answer_pointer_d[c*14 +: 14] = answer_valid ? {gray7(answer_pointer_step), answer_pointer_step} :
                                                              answer_pointer_q[c*14 +: 14];
                status_d[c*3 +: 3] = {rst, rst && !in_reset ? {epoch[0], !epoch[1]} : epoch};
                // the table is ready once the last clear writes have left the pins
                clear_d[c*5 +: 5] = {1'b1, settle + {2'd0, !clearing && settle != 3'd7}, clearing && !clear_done};

                // the clear walks the table with the scrub entry
                scrub_d[c*52 + 51] = advance;
                scrub_d[c*52 + 48] = clear_done || (sweep_done ? sweep_owed || tick : sweep_active || tick);
                scrub_d[c*52 + 47] = !sweep_done && (sweep_owed || (tick && sweep_active));
                scrub_d[c*52 + 19 +: 28] = clearing || tick ? 28'd0 : timer + 28'd1;
                scrub_d[c*52 +: 19] = issue_clear || stepped ? scrub_entry_next : scrub_entry;
                // both compares are registered; the entry one lags the entry by a cycle,
                // which is safe because two steps of the entry are at least two cycles apart
                scrub_d[c*52 + 49 +: 2] = {!clearing && !tick && timer == LAST_TICK - 28'd1, scrub_entry == LAST_ENTRY};
                ahead_d[c*8 +: 8] = {read_gray != request_write_synced[c*5 +: 5], binary7(answer_read_synced[c*7 +: 7])};

                word_d[c] = !word;
                pair_d[c*(2+MW) +: 2+MW] = {op_pair, op_write, high_marker};
                command_d[c*2 +: 2] = pending ? {1'b1, pair_write} : {op_pair, op_write && op_pair};
                phase_d[c*3 +: 3] = {phase[1:0], command_valid && command_write};

                fetch_d[c*3 +: 3] = fetch_next;

                window_d[c*7 + 6] = (next_valid && !pick_request) || data_step;
                window_d[c*7 + 3 +: 3] = kind_step ? request_kind :
                                         data_step && fetch_double ? OP_BAD : next_kind;
                window_d[c*7 + 2] = next_slot ^ pick_request;
                window_d[c*7 +: 2] = (slot_valid & ~released) |
                                     (pick_request ? (next_slot ? 2'b10 : 2'b01) : 2'b00);

                // scrub work goes only into choices that no fetched request is waiting for
                ready_d[c*4 +: 4] = {request_ok, request_ok ? next_kind : write_back_ok ? OP_SWRITE :
                                                 scrub_ok ? OP_SREAD : OP_NONE};

                if (word)
                    op_d[c*6 +: 6] = op_idle && !rst ? {ready_kind == OP_NONE, ready_kind, 2'd0} : {op_idle, op_kind, op_entry};
                else
                    op_d[c*6 +: 6] = !issue_op ? {op_idle, op_kind, op_entry} :
                                     op_last ? {1'b1, OP_NONE, 2'd0} : {1'b0, op_kind, op_entry + 2'd1};

                marker_d[c*STAGES*MW +: MW] = pending ? pair_marker : low_marker;
                marker_d[c*STAGES*MW + MW +: (STAGES-1)*MW] = markers[0 +: (STAGES-1)*MW];

                result_d[c*6 +: 6] = lookup_entry ? {found_next, error_next, action_next} : {found, error, action};
                answer_d[c] = is_request(result_kind_c) && (result_kind_c != OP_LOOKUP || result_entry == 2'd3);

                // next_high settles a cycle before next_valid rises, and the scrub entry a
                // cycle before any read or write-back of it, so the compare is held
                scrub_state_d[c*6 + 5] = next_high[18:0] == scrub_entry;
                scrub_state_d[c*6 + 4] = answers_used < 7'd56;
                scrub_state_d[c*6 + 3] = host_picks_entry;
                scrub_state_d[c*6 + 2] = scrub_result ? 1'b0 : scrub_cancel || (host_hit && scrub_state == SCRUB_READING);
                scrub_state_d[c*6 +: 2] = pick_scrub ? SCRUB_READING :
                                          scrub_result ? (scrub_keep ? SCRUB_WRITE : SCRUB_IDLE) :
                                          pick_write_back || drop_write_back ? SCRUB_IDLE : scrub_state;
            end

            if (c == 0) begin : steer
                assign fetch_kind_step = kind_step;
                assign fetch_data_step = data_step;
                assign fetch_lookup = next_kind == OP_LOOKUP;
                // the entry of the next cycle, for an address set up a cycle ahead
                assign scrub_address = scrub_d[18:0];
                assign return_bad = back_kind == OP_BAD;
                assign host_capture = result_kind_c == OP_HREAD;
                assign scrub_capture = scrub_keep;
                assign result_found = found_next;
                assign result_error = lookup_entry ? error_next : host_capture && double_result;
                assign result_action = action_next;
                assign result_kind = result_kind_c;
                assign event_writeback = pick_write_back;
                assign event_scrub_uncorrectable = scrub_result && double_result;
                assign event_sweep = sweep_done;
                assign event_overrun = tick && sweep_active && !sweep_done;
            end
        end
    endgenerate

    // the data path takes its selects from a vote of its own, so that the voters of the
    // next-state logic do not carry its fanout
    localparam BACK = R0*MW + 5;
    wire [11:0] steer;
    tmr_vote #(.W(12)) steer_vote (
        .a({word_q[0], window_q[6], window_q[2], ready_q[3], clear_q[0], op_q[5:0], marker_q[BACK]}),
        .b({word_q[1], window_q[13], window_q[9], ready_q[7], clear_q[5], op_q[11:6], marker_q[STAGES*MW + BACK]}),
        .c({word_q[2], window_q[20], window_q[16], ready_q[11], clear_q[10], op_q[17:12], marker_q[2*STAGES*MW + BACK]}),
        .y(steer)
    );
    wire       high_word = steer[11];
    wire       next_waiting = steer[10];
    wire       select_slot = steer[9];
    wire       load_slot = next_waiting && steer[8];
    wire       select_clear = steer[7];
    wire       pair_lookup = !steer[6] && steer[5:3] == OP_LOOKUP;
    wire [1:0] pair_entry = steer[2:1];
    wire       return_slot = steer[0];

    assign request_read_address = fetch_address_q[4:0];

    // fetch
    always @(posedge sram_clk) begin
        fetch_word <= request_read_code;
        if (fetch_kind_step) next_high <= fetch_corrected;
        if (fetch_data_step) begin
            next_low <= fetch_corrected;
            next_address <= fetch_lookup ? {fetch_corrected[17:0], 1'b0} : next_high[18:0];
        end
    end

    // request slots, loaded while the request waits to be chosen into a free one; a
    // corrected word has even parity, so a flip while it waits is caught
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot
            wire load = load_slot && select_slot == s;
            always @(posedge sram_clk) begin
                if (load) begin
                    slot_low[s] <= next_low;
                    slot_high[s] <= next_high;
                end
                slot_ok[s] <= load || !(^slot_low[s] || ^slot_high[s]);
            end
        end
    endgenerate

    // address and write data of the next pair, set up in the high word of the one before;
    // a choice follows the readiness of the cycle before it, so the candidates for its
    // address and data are taken from that cycle too
    always @(posedge sram_clk) begin
        pre_address <= next_waiting ? next_address : scrub_address;
        follow_address <= {pair_entry == 2'd1 ? second_bucket : pair_address[18:1], !pair_entry[0]};
        if (high_word) pair_address <= pair_lookup ? follow_address : pre_address;
        pre_write <= next_waiting ? next_low : select_clear ? 72'd0 : scrub_code;
        write_word <= pre_write;
        write_high <= write_word[71:36];
        if (load_slot) second_bucket <= next_low[35:18];
    end

    // command, address and write data towards the I/O cells
    always @(posedge sram_clk) begin
        command_address <= {pair_address, high_word};
        write_stage0 <= high_word ? write_high : write_word[35:0];
        write_stage1 <= write_stage0;
        write_data <= write_stage1;
    end

    assign command_ce_n = !command_q[1];
    assign command_we_n = !(command_q[1] && command_q[0]);
    assign drive = phase_q[2];

    // return path: decode, compare, answer
    always @(posedge sram_clk) begin
        read_word <= read_data;
        read_previous <= read_word;

        fingerprint1 <= {slot_high[return_slot][31:0], slot_low[return_slot][63:36]};
        tag1 <= slot_high[return_slot][39:32];
        bad1 <= !slot_ok[return_slot] || return_bad;
        fingerprint2 <= fingerprint1;
        tag2 <= tag1;
        bad2 <= bad1;
        fingerprint3 <= fingerprint2;
        tag3 <= tag2;
        bad3 <= bad2;

        match_result <= !table_double && table_corrected[63:60] != 4'd0 && table_corrected[59:0] == fingerprint3;
        action_result <= table_corrected[63:60];
        double_result <= table_double;
        single_result <= table_single;
        code_result <= table_corrected;
        tag_result <= tag3;
        bad_result <= bad3;

        if (host_capture) host_read_code <= code_result;
        if (scrub_capture) scrub_code <= code_result;

        answer_data <= {13'd0, result_error, result_kind == OP_LOOKUP && !result_found, result_action,
                        bad_result ? 2'd3 :
                        result_kind == OP_LOOKUP ? 2'd0 :
                        result_kind == OP_HREAD ? 2'd1 :
                        result_kind == OP_HWRITE ? 2'd2 : 2'd3,
                        tag_result};
    end

    secded_enc #(.K(29)) answer_encode (.data(answer_data), .code(answer_write_code));
    assign answer_write_enable = answer_q[0];
    assign answer_write_address = answer_pointer_q[5:0];
    assign answer_write_pointer = {answer_pointer_q[28 + 7 +: 7], answer_pointer_q[14 + 7 +: 7], answer_pointer_q[7 +: 7]};
    assign request_read_pointer = {fetch_pointer_q[20 + 5 +: 5], fetch_pointer_q[10 + 5 +: 5], fetch_pointer_q[5 +: 5]};
    assign table_ready = {clear_q[11 +: 3] == 3'd7, clear_q[6 +: 3] == 3'd7, clear_q[1 +: 3] == 3'd7};
    assign clock_enable = clear_q[4];
    assign reset_status = status_q;

    always @(posedge sram_clk)
        events <= sram_rst_por[0] ? 6'd0 : {
            (fetch_kind_step || fetch_data_step) && fetch_double,
            (fetch_kind_step || fetch_data_step) && fetch_single && !fetch_double,
            event_overrun, event_sweep, event_scrub_uncorrectable, event_writeback
        };

    wire [17:0] copy_mismatch;
    tmr_reg #(.W(10)) fetch_pointer_r (.clk(sram_clk), .rst(sram_rst_por), .d(fetch_pointer_d), .q(fetch_pointer_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(14)) answer_pointer_r (.clk(sram_clk), .rst(sram_rst_por), .d(answer_pointer_d), .q(answer_pointer_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(3), .RESET(3'b100)) status_r (.clk(sram_clk), .rst(sram_rst_por), .d(status_d), .q(status_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(5), .RESET(5'b00001)) clear_r (.clk(sram_clk), .rst(sram_rst_por), .d(clear_d), .q(clear_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(8)) ahead_r (.clk(sram_clk), .rst(sram_rst_por), .d(ahead_d), .q(ahead_q), .mismatch(copy_mismatch[15]));
    tmr_reg #(.W(52)) scrub_r (.clk(sram_clk), .rst(sram_rst_por), .d(scrub_d), .q(scrub_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(1)) word_r (.clk(sram_clk), .rst(sram_rst_por), .d(word_d), .q(word_q), .mismatch(copy_mismatch[16]));
    tmr_reg #(.W(2+MW)) pair_r (.clk(sram_clk), .rst(sram_rst_por), .d(pair_d), .q(pair_q), .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(2)) command_r (.clk(sram_clk), .rst(sram_rst_por), .d(command_d), .q(command_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(3)) phase_r (.clk(sram_clk), .rst(sram_rst_por), .d(phase_d), .q(phase_q), .mismatch(copy_mismatch[7]));
    tmr_reg #(.W(3)) fetch_r (.clk(sram_clk), .rst(sram_rst), .d(fetch_d), .q(fetch_q), .mismatch(copy_mismatch[8]));
    tmr_reg #(.W(5), .RESET(5'd1)) fetch_address_r (.clk(sram_clk), .rst(sram_rst_por), .d(fetch_address_d), .q(fetch_address_q), .mismatch(copy_mismatch[11]));
    tmr_reg #(.W(7)) window_r (.clk(sram_clk), .rst(sram_rst), .d(window_d), .q(window_q), .mismatch(copy_mismatch[9]));
    tmr_reg #(.W(4)) ready_r (.clk(sram_clk), .rst(sram_rst), .d(ready_d), .q(ready_q), .mismatch(copy_mismatch[17]));
    tmr_reg #(.W(6), .RESET(6'b100000)) op_r (.clk(sram_clk), .rst(sram_rst), .d(op_d), .q(op_q), .mismatch(copy_mismatch[10]));
    // one register per marker stage keeps each disagreement tree small
    wire [STAGES-1:0] marker_mismatch;
    genvar m;
    generate
        for (m = 0; m < STAGES; m = m + 1) begin : marker_stage
            wire [3*MW-1:0] stage_q;
            tmr_reg #(.W(MW)) marker_r (
                .clk(sram_clk), .rst(sram_rst),
                .d({marker_d[2*STAGES*MW + m*MW +: MW], marker_d[STAGES*MW + m*MW +: MW], marker_d[m*MW +: MW]}),
                .q(stage_q), .mismatch(marker_mismatch[m])
            );
            assign marker_q[m*MW +: MW] = stage_q[0 +: MW];
            assign marker_q[STAGES*MW + m*MW +: MW] = stage_q[MW +: MW];
            assign marker_q[2*STAGES*MW + m*MW +: MW] = stage_q[2*MW +: MW];
        end
    endgenerate
    tmr_reg #(.W(6)) result_r (.clk(sram_clk), .rst(sram_rst), .d(result_d), .q(result_q), .mismatch(copy_mismatch[12]));
    tmr_reg #(.W(1)) answer_r (.clk(sram_clk), .rst(sram_rst), .d(answer_d), .q(answer_q), .mismatch(copy_mismatch[13]));
    tmr_reg #(.W(6)) scrub_state_r (.clk(sram_clk), .rst(sram_rst), .d(scrub_state_d), .q(scrub_state_q), .mismatch(copy_mismatch[14]));
    // each register's disagreement is held a cycle before the unit's or
    reg [18+STAGES-1:0] mismatch_held;
    always @(posedge sram_clk) mismatch_held <= {marker_mismatch, copy_mismatch};
    assign mismatch = |mismatch_held;

endmodule
