module lookup_engine #(
    parameter READ_LATENCY = 6,
    parameter SWEEP_PERIOD = 150000000
) (
    input  wire         sram_clk,
    input  wire [2:0]   sram_rst_por,
    input  wire [2:0]   sram_rst,

    // request queue, read side
    input  wire [11:0]  request_write_pointer,
    output wire [11:0]  request_read_pointer,
    output wire [7:0]   request_read_address,
    input  wire [71:0]  request_read_code,
    // request queue scrub, per copy, and the corrected word for its write-back
    input  wire [2:0]   request_scrub_sweeping,
    output wire [2:0]   request_scrub_found,
    output wire [11:0]  request_scrub_address,
    output wire [2:0]   request_scrub_moved,
    output reg  [71:0]  request_scrub_code,

    // answer queue, write side
    output wire         answer_write_enable,
    output wire [5:0]   answer_write_address,
    output wire [35:0]  answer_write_code,
    output wire [20:0]  answer_write_pointer,
    input  wire [11:0]  answer_read_pointer,

    output wire [2:0]   table_ready,
    output wire [8:0]   reset_status,
    output reg  [71:0]  host_read_code,

    // to the I/O cells
    output wire         clock_enable,
    output wire         command_ce_n,
    output wire         command_we_n,
    output reg  [19:0]  command_address,
    output reg  [35:0]  write_data,
    input  wire [35:0]  read_data,

    output reg  [5:0]   events,
    output wire         mismatch
);

    localparam [2:0] OP_NONE = 3'd0, OP_LOOKUP = 3'd1, OP_HREAD = 3'd2, OP_HWRITE = 3'd3,
                     OP_BAD = 3'd4, OP_SREAD = 3'd5, OP_SWRITE = 3'd6;
    localparam [1:0] SCRUB_IDLE = 2'd0, SCRUB_READING = 2'd1, SCRUB_WRITE = 2'd2;
    // the error flags of a word follow it a cycle later, in the steps after KIND and DATA
    localparam [2:0] FETCH_IDLE = 3'd0, FETCH_HIGH = 3'd1, FETCH_KIND = 3'd4, FETCH_KIND_FLAGS = 3'd5,
                     FETCH_DATA = 3'd6, FETCH_DATA_FLAGS = 3'd7;
    localparam [18:0] LAST_ENTRY = 19'h7FFFF;
    localparam [27:0] LAST_TICK = SWEEP_PERIOD - 1;

    // marker of an entry's high word, or of an op without data, on its way back: slot,
    // entry, kind; the marker of the last stage is decoded into the outcome register,
    // which stands in the cycle of the compare result
    localparam MW = 6;
    localparam R0 = READ_LATENCY;
    localparam STAGES = READ_LATENCY + 4;

    // one decoder serves the table and the request queue: a table codeword is complete
    // in every other cycle, the one whose pair phase equals this, and a request word
    // takes the decoder in the cycles between
    localparam integer TABLE_PHASE = READ_LATENCY % 2;
    localparam [0:0] TABLE_WORD = TABLE_PHASE[0];

    function [3:0] gray4;
        input [3:0] value;
        gray4 = value ^ (value >> 1);
    endfunction

    function [6:0] gray7;
        input [6:0] value;
        gray7 = value ^ (value >> 1);
    endfunction

    function [3:0] binary4;
        input [3:0] gray;
        integer i;
        for (i = 0; i < 4; i = i + 1) binary4[i] = ^(gray >> i);
    endfunction

    function is_request;
        input [2:0] kind;
        is_request = kind == OP_LOOKUP || kind == OP_HREAD || kind == OP_HWRITE || kind == OP_BAD;
    endfunction

    // triplicated state
    wire [23:0]       fetch_pointer_q;       // read pointer, its gray code
    wire [41:0]       answer_pointer_q;      // write pointer, its gray code
    wire [8:0]        status_q;              // in reset, epoch
    wire [14:0]       clear_q;               // clock on, settle, clearing
    wire [158:0]      scrub_q;               // steps, tick, last entry, active, owed, timer, entry
    wire [14:0]       ahead_q;               // request queued, crossed answer read pointer in eights
    wire [11:0]       used_q;                // answer queue eights in use
    wire [2:0]        word_q;                // high word of the pair in this cycle
    wire [3*(2+MW)-1:0] pair_q;              // pending, write, marker
    // only copy 0 drives the pads
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]        command_q;             // valid, write
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]        fetch_q;
    wire [8:0]        step_q;                // kind, data and flag step in this cycle
    // copies 0 and 1 address the halves of the request queue
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]       fetch_address_q;       // request queue address, set up a cycle ahead
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0]       window_q;              // next valid, next kind, next slot, slot valid
    wire [17:0]       ready_q;               // issue and choice in this cycle, lookup data step next,
                                             // request, write-back, scrub read
    // only copy 0 steers the pair address and the slot loads
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]        follow_q;              // a lookup's next pair follows
    wire [5:0]        load_q;                // slot to load with the waiting request
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0]       op_q;                  // idle, kind, entry
    wire [2:0]        last_q;                // the op issues its last pair next
    wire [3*STAGES*MW-1:0] marker_q;
    wire [17:0]       result_q;              // found, error, action
    wire [5:0]        answer_q;              // answer written, answer data ready
    // only copy 0 steers the host capture and the answer kind
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0]       outcome_q;             // lookup, first entry, answer, host read, scrub read, answer kind
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0]       scrub_state_q;         // next hits, answer room, host hit, cancel, state
    wire [5:0]        release_q;             // a request's last marker reaches the return: slot
    wire [59:0]       queue_scrub_q;         // request queue scrub: moved before, requests queued, same slot, moved,
                                             // inside, cancel, reads in flight, half, pointer
    reg  [23:0]       fetch_pointer_d;
    reg  [41:0]       answer_pointer_d;
    reg  [8:0]        status_d;
    reg  [14:0]       clear_d;
    reg  [158:0]      scrub_d;
    reg  [14:0]       ahead_d;
    reg  [11:0]       used_d;
    reg  [2:0]        word_d;
    reg  [3*(2+MW)-1:0] pair_d;
    reg  [5:0]        command_d;
    reg  [8:0]        fetch_d;
    reg  [8:0]        step_d;
    reg  [11:0]       fetch_address_d;
    reg  [20:0]       window_d;
    reg  [17:0]       ready_d;
    reg  [2:0]        follow_d;
    reg  [5:0]        load_d;
    reg  [17:0]       op_d;
    reg  [2:0]        last_d;
    reg  [3*STAGES*MW-1:0] marker_d;
    reg  [17:0]       result_d;
    reg  [5:0]        answer_d;
    reg  [20:0]       outcome_d;
    reg  [17:0]       scrub_state_d;
    reg  [5:0]        release_d;
    reg  [59:0]       queue_scrub_d;

    wire [11:0] request_write_synced;
    wire [11:0] answer_read_synced;
    tmr_sync #(.W(4)) request_write_sync (.clk(sram_clk), .rst(sram_rst_por), .d(request_write_pointer), .q(request_write_synced));
    tmr_sync #(.W(4)) answer_read_sync (.clk(sram_clk), .rst(sram_rst_por), .d(answer_read_pointer), .q(answer_read_synced));

    // data registers
    reg  [71:0] decode_word;
    reg  [71:0] next_low, next_high;
    reg  [18:0] next_address;
    reg  [71:0] slot_low [0:1];
    reg  [71:0] slot_high [0:1];
    reg  [15:0] slot_parity;
    reg         parity_slot;
    reg  [18:0] follow_address, pair_address;
    reg  [17:0] second_bucket;
    reg  [71:0] pre_write, write_word;
    reg  [35:0] write_high, write_stage0, write_stage1;
    reg  [35:0] read_word;
    reg  [59:0] fingerprint1, fingerprint2, fingerprint3;
    reg  [7:0]  tag1, tag2, tag3, tag_result;
    reg         bad1, bad2, bad3, bad_result;
    reg  [3:0]  match_part;
    reg  [3:0]  action_result;
    reg  [71:0] code_result;
    reg  [71:0] scrub_code;
    reg  [28:0] answer_data;

    wire [71:0] decoded;
    wire        decoded_single, decoded_double;

    lookup_decoder decoder (
        .clk(sram_clk), .code(decode_word), .corrected(decoded),
        .single(decoded_single), .double(decoded_double)
    );

    // copy 0 decisions that steer the data registers
    wire        fetch_kind_step, fetch_data_step, fetch_flag_step, fetch_lookup;
    wire [18:0] scrub_address;
    wire        pair_follows, pair_request;
    wire [1:0]  pair_entry;
    wire        return_bad;
    wire        host_capture;
    wire        result_found, result_error, result_lookup;
    wire [3:0]  result_action;
    wire [1:0]  result_kind;
    wire        event_writeback, event_scrub_uncorrectable, event_sweep, event_overrun;
    wire        table_read;
    wire        queue_capture, queue_flags;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire          rst = sram_rst[c];
            wire [3:0]    read_pointer = fetch_pointer_q[c*8 +: 4];
            wire [3:0]    read_gray = fetch_pointer_q[c*8 + 4 +: 4];
            wire [6:0]    answer_pointer = answer_pointer_q[c*14 +: 7];
            wire          in_reset = status_q[c*3 + 2];
            wire [1:0]    epoch = status_q[c*3 +: 2];
            wire          clock_on = clear_q[c*5 + 4];
            wire [2:0]    settle = clear_q[c*5 + 1 +: 3];
            wire          clearing = clear_q[c*5];
            wire          stepped = |scrub_q[c*53 + 51 +: 2];
            wire          tick = scrub_q[c*53 + 50];
            wire          at_last = scrub_q[c*53 + 49];
            wire          sweep_active = scrub_q[c*53 + 48];
            wire          sweep_owed = scrub_q[c*53 + 47];
            wire [27:0]   timer = scrub_q[c*53 + 19 +: 28];
            wire [18:0]   scrub_entry = scrub_q[c*53 +: 19];
            wire          queued = ahead_q[c*5 + 4];
            wire [3:0]    answer_eights = ahead_q[c*5 +: 4];
            wire          word = word_q[c];
            wire          pending = pair_q[c*(2+MW) + 1 + MW];
            wire          pair_write = pair_q[c*(2+MW) + MW];
            wire [MW-1:0] pair_marker = pair_q[c*(2+MW) +: MW];
            wire [2:0]    fetch_state = fetch_q[c*3 +: 3];
            wire          next_valid = window_q[c*7 + 6];
            wire [2:0]    next_kind = window_q[c*7 + 3 +: 3];
            wire          next_slot = window_q[c*7 + 2];
            wire [1:0]    slot_valid = window_q[c*7 +: 2];
            wire          issue_now = ready_q[c*6 + 5];
            wire          choose_now = ready_q[c*6 + 4];
            wire          lookup_near = ready_q[c*6 + 3];
            wire          ready_request = ready_q[c*6 + 2];
            wire          ready_write_back = ready_q[c*6 + 1];
            wire          ready_scrub = ready_q[c*6];
            wire          lookup_entry = outcome_q[c*7 + 6];
            wire          first = outcome_q[c*7 + 5];
            wire          answer_entry = outcome_q[c*7 + 4];
            wire          scrub_result = outcome_q[c*7 + 2];

            wire          op_idle = op_q[c*6 + 5];
            wire [2:0]    op_kind = op_q[c*6 + 2 +: 3];
            wire [1:0]    op_entry = op_q[c*6 +: 2];
            wire [STAGES*MW-1:0] markers = marker_q[c*STAGES*MW +: STAGES*MW];
            wire          found = result_q[c*6 + 5];
            wire          error = result_q[c*6 + 4];
            wire [3:0]    action = result_q[c*6 +: 4];
            wire          answer_valid = answer_q[c*2 + 1];
            wire          answer_ready = answer_q[c*2];
            wire          next_hits = scrub_state_q[c*6 + 5];
            wire          answer_room = scrub_state_q[c*6 + 4];
            wire          host_hit = scrub_state_q[c*6 + 3];
            wire          scrub_cancel = scrub_state_q[c*6 + 2];
            wire [1:0]    scrub_state = scrub_state_q[c*6 +: 2];

            // request fetch: high word first, for its kind and tag; the words are read in
            // the cycles before the decoder's free ones, so a fetch starts in the phase of
            // the table codewords, at the latest in the cycle that frees the waiting register
            wire       kind_step = step_q[c*3 + 2];
            wire       data_step = step_q[c*3 + 1];
            // a word with an uncorrectable error makes the request bad, before any choice
            wire       flag_step = step_q[c*3];
            wire [2:0] flagged_kind = flag_step && decoded_double ? OP_BAD : next_kind;
            wire [2:0] request_kind = decoded[41:40] == 2'd0 ? OP_LOOKUP :
                                      decoded[41:40] == 2'd1 ? OP_HREAD :
                                      decoded[41:40] == 2'd2 ? OP_HWRITE : OP_BAD;
            wire [3:0] read_pointer_step = read_pointer + 4'd1;
            wire [2:0] read_address_next = data_step ? read_pointer_step[2:0] : read_pointer[2:0];

            // return: a request's slot is free again once its last marker has passed; the
            // test is made on the marker a stage before and registered
            wire [2:0] near_kind = markers[(R0-1)*MW +: 3];
            wire [1:0] near_entry = markers[(R0-1)*MW + 3 +: 2];
            wire       near_slot = markers[(R0-1)*MW + 5];
            wire       near_done = is_request(near_kind) && (near_kind != OP_LOOKUP || near_entry == 2'd3);
            wire [1:0] released = release_q[c*2 + 1] ? (release_q[c*2] ? 2'b10 : 2'b01) : 2'b00;
            wire [1:0] slot_free = ~slot_valid | released;

            // answer space: at most a few ops are between selection and the answer queue, and
            // the read pointer is taken in eights, which can only overstate the space used;
            // the eights in use are registered before the compare, so the room lags the write
            // pointer by two cycles, which lets at most one more op in under the margin of eight
            wire [3:0] answer_eights_used = used_q[c*4 +: 4];

            // the low word of a pair goes out in even cycles and the high word in odd ones;
            // a started pair always finishes, even across a domain reset, because a write
            // whose data is not driven would store bus noise
            wire lo_slot = !word && !rst;
            wire issue_clear = lo_slot && clearing && clock_on;
            wire issue_op = issue_now && !rst;
            wire op_slot = !next_slot;
            wire op_last = last_q[c];
            wire op_pair = issue_clear || (issue_op && op_kind != OP_BAD);
            wire op_write = issue_clear || op_kind == OP_HWRITE || op_kind == OP_SWRITE;

            wire [MW-1:0] low_marker = issue_op && op_kind == OP_BAD ? {op_slot, 2'd0, OP_BAD} : {MW{1'b0}};
            wire [MW-1:0] high_marker = !issue_op || op_kind == OP_SWRITE ? {MW{1'b0}} :
                                        op_kind == OP_SREAD ? {3'd0, OP_SREAD} :
                                        {op_slot, op_kind == OP_LOOKUP ? op_entry : 2'd0, op_kind};

            // next op, chosen in the high word of the last pair of the previous one; the
            // choice is prepared a cycle before, and what it depends on only falls through
            // a choice or, for a write-back, through a host hit that the preparation sees
            wire choose = choose_now && !rst;
            wire pick_request = choose && ready_request;
            wire pick_write_back = choose && ready_write_back;
            wire pick_scrub = choose && ready_scrub;

            // bus turnaround: an op of the other direction than the pair issuing now waits one
            // pair slot, because back to back the FPGA and the SRAM would both drive DQ; an op
            // that holds a kind in a low word issues in it, outside a reset, and the clear needs
            // no test, as nothing is ready while it runs or in its last slot
            wire [1:0] turning = !word ? {op_kind == OP_HWRITE || op_kind == OP_SWRITE,
                                              op_kind == OP_LOOKUP || op_kind == OP_HREAD || op_kind == OP_SREAD} : 2'b00;
            wire       request_turns = next_kind == OP_HWRITE ? turning[0] : turning[1];

            // a lookup may be chosen in the cycle after its data step, before the waiting
            // flag is up, because its buckets are in place by then and it writes no data;
            // the op takes the kind that the data step leaves, which marks a bad data word
            wire request_ok = (next_valid || lookup_near) && slot_free[next_slot] && answer_room && !clearing &&
                              !request_turns;

            // a choice falls in a high word, so it starts a fetch only when the table phase is odd
            wire       fetch_start = fetch_state == FETCH_IDLE && word == TABLE_WORD && queued && !rst &&
                                     (!next_valid || (TABLE_WORD == 1'b1 && pick_request));
            wire [2:0] fetch_next = fetch_start ? FETCH_HIGH : fetch_state == FETCH_IDLE ? FETCH_IDLE : fetch_state + 3'd1;
            // scrub work goes only into choices that no fetched request is waiting for, so
            // the three kinds of readiness exclude each other
            wire write_back_ok = !next_valid && !lookup_near && scrub_state == SCRUB_WRITE && !host_hit && !clearing &&
                                 !turning[0];

            // a host write between the scrub read and its write-back cancels the write-back,
            // and the match is registered, which is still in time because two choices are two
            // cycles apart; only the low index bits are compared, as a false hit costs no
            // more than a write-back that the next sweep makes
            wire host_picks_entry = pick_request && next_kind == OP_HWRITE && next_hits;

            // scrub result
            wire [2:0] last_kind = markers[(STAGES-1)*MW +: 3];
            wire [1:0] last_entry = markers[(STAGES-1)*MW + 3 +: 2];
            wire scrub_keep = scrub_result && decoded_single && !decoded_double && !scrub_cancel && !host_hit;
            // the sweep holds its entry while a write-back of it is owed, and steps a cycle
            // after it is done with it, which is still before the next scrub choice
            wire drop_write_back = host_hit && scrub_state == SCRUB_WRITE;
            wire sweep_done = stepped && at_last;
            wire clear_done = issue_clear && at_last;
            wire scrub_ok = !next_valid && !lookup_near && sweep_active && !sweep_done && scrub_state == SCRUB_IDLE && !clearing &&
                            !turning[1];
            wire [18:0] scrub_entry_next = scrub_entry + 19'd1;
            // the enable enters the sum as its carry, so the chain needs no multiplexer
            wire [6:0]  answer_pointer_next = answer_pointer + {6'd0, answer_valid};

            // request queue scrub: one word in flight, read in a request cycle that the fetch
            // leaves free (its kind and data steps, or while a fetched request waits), and
            // only from requests queued and not yet fetched, which the writer cannot write
            wire [3:0] queue_pointer = queue_scrub_q[c*20 +: 4];
            wire       queue_half = queue_scrub_q[c*20 + 4];
            wire [5:0] queue_stage = queue_scrub_q[c*20 + 5 +: 6];
            wire       queue_cancel = queue_scrub_q[c*20 + 11];
            wire       queue_inside = queue_scrub_q[c*20 + 12];
            wire       queue_moved = queue_scrub_q[c*20 + 13];
            wire       queue_same = queue_scrub_q[c*20 + 14];
            wire [3:0] queue_size = queue_scrub_q[c*20 + 15 +: 4];
            wire       queue_settled = !queue_moved && !queue_scrub_q[c*20 + 19];
            wire [3:0] queue_offset = queue_pointer - read_pointer;
            wire       queue_idle = queue_stage == 6'd0;
            // a fetched request that is not ready keeps waiting through the next cycle
            wire       slot_next = word != TABLE_WORD &&
                                   (fetch_state == FETCH_KIND - 3'd1 || fetch_state == FETCH_DATA - 3'd1 ||
                                    (fetch_state == FETCH_IDLE && next_valid && !ready_request &&
                                     !(TABLE_WORD == 1'b1 && request_ok)));
            // the window test is registered after the queue size, so it is used only when
            // neither the pointer nor the low end moved in the two cycles before; the high
            // end only grows, which keeps a late size safe
            wire       queue_in_window = queue_inside && queue_settled;
            wire       queue_issue = request_scrub_sweeping[c] && queue_idle && queue_in_window && slot_next && !rst;
            // A fetch that releases the word's slot cancels its write-back. The pointer
            // stays on a word that is being written back, so the slot compare can be
            // registered, and the word is read once more when the write-back is done.
            wire       queue_released = data_step && queue_same;
            wire       queue_found = queue_stage[5] && decoded_single && !queue_cancel;

            assign request_scrub_found[c] = queue_found;
            assign request_scrub_address[c*4 +: 4] = {queue_pointer[2:0], queue_half};
            assign request_scrub_moved[c] = queue_released;

            wire       queue_jump = queue_idle && !queue_inside && queue_settled;
            always @* begin
                queue_scrub_d[c*20 +: 5] = {queue_half, queue_pointer};
                if (queue_stage[5] && !queue_found)
                    queue_scrub_d[c*20 +: 5] = queue_half ? {1'b0, queue_pointer + 4'd1} : {1'b1, queue_pointer};
                else if (queue_jump) queue_scrub_d[c*20 +: 5] = {1'b0, read_pointer};
                queue_scrub_d[c*20 + 5 +: 6] = {queue_stage[4:0], queue_issue};
                queue_scrub_d[c*20 + 11] = !queue_issue && (queue_cancel || queue_released);
                queue_scrub_d[c*20 + 12] = queue_offset < queue_size;
                queue_scrub_d[c*20 + 13] = queue_stage[5] || queue_jump || data_step;
                queue_scrub_d[c*20 + 14] = read_pointer == queue_pointer;
                queue_scrub_d[c*20 + 15 +: 4] = binary4(request_write_synced[c*4 +: 4]) - read_pointer;
                queue_scrub_d[c*20 + 19] = queue_moved;
            end

            // lookup verdict over the four entries
            wire found_before = !first && found;
            wire match_result = &match_part && action_result != 4'd0 && !decoded_double;
            wire found_next = found_before || match_result;
            wire error_next = (!first && error) || decoded_double;
            wire [3:0] action_next = found_before ? action : match_result ? action_result : 4'd0;

            always @* begin
                fetch_pointer_d[c*8 +: 8] = data_step ? {gray4(read_pointer_step), read_pointer_step} : {read_gray, read_pointer};
                // the low word is read in the cycle after the first step, the high word otherwise
                fetch_address_d[c*4 +: 4] = queue_issue ? {queue_pointer[2:0], queue_half} :
                                            {read_address_next, fetch_state != FETCH_HIGH};
                answer_pointer_d[c*14 +: 14] = {gray7(answer_pointer_next), answer_pointer_next};
                status_d[c*3 +: 3] = {rst, rst && !in_reset ? {epoch[0], !epoch[1]} : epoch};
                // the table is ready once the last clear writes have left the pins
                clear_d[c*5 +: 5] = {1'b1, settle + {2'd0, !clearing && settle != 3'd7}, clearing && !clear_done};

                // the clear walks the table with the scrub entry
                scrub_d[c*53 + 51 +: 2] = {pick_write_back || drop_write_back, scrub_result && !scrub_keep};
                scrub_d[c*53 + 48] = clear_done || (sweep_done ? sweep_owed || tick : sweep_active || tick);
                scrub_d[c*53 + 47] = !sweep_done && (sweep_owed || (tick && sweep_active));
                scrub_d[c*53 + 19 +: 28] = clearing || tick ? 28'd0 : timer + 28'd1;
                scrub_d[c*53 +: 19] = issue_clear || stepped ? scrub_entry_next : scrub_entry;
                // both compares are registered; the entry one lags the entry by a cycle,
                // which is safe because two steps of the entry are at least two cycles apart
                scrub_d[c*53 + 49 +: 2] = {!clearing && !tick && timer == LAST_TICK - 28'd1, scrub_entry == LAST_ENTRY};
                ahead_d[c*5 +: 5] = {read_gray != request_write_synced[c*4 +: 4], binary4(answer_read_synced[c*4 +: 4])};

                word_d[c] = !word;
                pair_d[c*(2+MW) +: 2+MW] = {op_pair, op_write, high_marker};
                command_d[c*2 +: 2] = pending ? {1'b1, pair_write} : {op_pair, op_write && op_pair};

                fetch_d[c*3 +: 3] = fetch_next;
                // the steps after the first follow each other, so each is known a cycle ahead
                step_d[c*3 +: 3] = {fetch_state == FETCH_KIND - 3'd1, fetch_state == FETCH_DATA - 3'd1,
                                    fetch_state == FETCH_KIND_FLAGS - 3'd1 || fetch_state == FETCH_DATA_FLAGS - 3'd1};

                window_d[c*7 + 6] = (next_valid && !pick_request) || data_step;
                window_d[c*7 + 3 +: 3] = kind_step ? request_kind : flagged_kind;
                window_d[c*7 + 2] = next_slot ^ pick_request;
                release_d[c*2 +: 2] = {near_done, near_slot};
                window_d[c*7 +: 2] = (slot_valid & ~released) |
                                     (pick_request ? (next_slot ? 2'b10 : 2'b01) : 2'b00);

                // the waiting request is copied into its free slot a cycle later, when its
                // data is still in place and the slot free or already its own
                load_d[c*2 +: 2] = next_valid && ready_request ? (next_slot ? 2'b10 : 2'b01) : 2'b00;
                follow_d[c] = issue_op && !op_last;
                // the op issues in the next cycle, a low word, when it goes on or is chosen now;
                // it is idle in the next cycle, a high word, when it is idle now or issues its
                // last pair now
                ready_d[c*6 +: 6] = {word && !rst && (choose_now ? ready_request || ready_write_back || ready_scrub : !op_idle),
                                     !word && (op_idle || op_last),
                                     fetch_state == FETCH_KIND_FLAGS && next_kind == OP_LOOKUP && !decoded_double,
                                     request_ok, write_back_ok, scrub_ok};

                // the op's last pair is marked with the op, because it is tested in the op's own
                // next-state logic, and every op but a lookup issues a single pair
                if (word) begin
                    op_d[c*6 +: 6] = !choose ? {op_idle, op_kind, op_entry} :
                                     ready_request ? {1'b0, flagged_kind, 2'd0} :
                                     ready_write_back ? {1'b0, OP_SWRITE, 2'd0} :
                                     ready_scrub ? {1'b0, OP_SREAD, 2'd0} : {1'b1, OP_NONE, 2'd0};
                    last_d[c] = !choose ? op_last : !ready_request || flagged_kind != OP_LOOKUP;
                end else begin
                    op_d[c*6 +: 6] = !issue_op ? {op_idle, op_kind, op_entry} :
                                     op_last ? {1'b1, OP_NONE, 2'd0} : {1'b0, op_kind, op_entry + 2'd1};
                    last_d[c] = !issue_op ? op_last : op_last || op_entry == 2'd2;
                end

                marker_d[c*STAGES*MW +: MW] = pending ? pair_marker : low_marker;
                marker_d[c*STAGES*MW + MW +: (STAGES-1)*MW] = markers[0 +: (STAGES-1)*MW];

                result_d[c*6 +: 6] = lookup_entry ? {found_next, error_next, action_next} : {found, error, action};
                answer_d[c*2 +: 2] = {answer_ready, answer_entry};
                outcome_d[c*7 +: 7] = {last_kind == OP_LOOKUP, last_entry == 2'd0,
                                       is_request(last_kind) && (last_kind != OP_LOOKUP || last_entry == 2'd3),
                                       last_kind == OP_HREAD, last_kind == OP_SREAD,
                                       last_kind == OP_LOOKUP ? 2'd0 : last_kind == OP_HREAD ? 2'd1 :
                                       last_kind == OP_HWRITE ? 2'd2 : 2'd3};

                // next_high settles a cycle before next_valid rises, and the scrub entry a
                // cycle before any read or write-back of it, so the compare is held
                scrub_state_d[c*6 + 5] = next_high[7:0] == scrub_entry[7:0];
                used_d[c*4 +: 4] = answer_pointer[6:3] - answer_eights;
                scrub_state_d[c*6 + 4] = answer_eights_used < 4'd7;
                scrub_state_d[c*6 + 3] = host_picks_entry;
                scrub_state_d[c*6 + 2] = scrub_result ? 1'b0 : scrub_cancel || (host_hit && scrub_state == SCRUB_READING);
                scrub_state_d[c*6 +: 2] = pick_scrub ? SCRUB_READING :
                                          scrub_result ? (scrub_keep ? SCRUB_WRITE : SCRUB_IDLE) :
                                          pick_write_back || drop_write_back ? SCRUB_IDLE : scrub_state;
            end

            if (c == 0) begin : steer
                assign fetch_kind_step = kind_step;
                assign fetch_data_step = data_step;
                assign fetch_flag_step = flag_step;
                assign fetch_lookup = next_kind == OP_LOOKUP;
                assign scrub_address = scrub_entry;
                assign pair_follows = follow_q[0];
                assign pair_request = ready_request;
                assign pair_entry = op_entry;
                assign return_bad = markers[R0*MW +: 3] == OP_BAD;
                assign host_capture = outcome_q[3];
                assign result_found = found_next;
                assign result_error = lookup_entry ? error_next : host_capture && decoded_double;
                assign result_action = action_next;
                assign result_kind = outcome_q[1:0];
                assign result_lookup = lookup_entry;
                // a write-back counts when its pair issues, because a reset between the
                // choice and the issue drops the op
                assign event_writeback = issue_op && op_kind == OP_SWRITE;
                assign event_scrub_uncorrectable = scrub_result && decoded_double;
                assign event_sweep = sweep_done;
                assign event_overrun = tick && sweep_active && !sweep_done;
                assign table_read = lookup_entry || host_capture || scrub_result;
                assign queue_capture = queue_stage[4];
                assign queue_flags = queue_stage[5];
            end
        end
    endgenerate

    // the data path takes its widest selects from votes of its own, one for each wide
    // group of registers, so that the voters of the next-state logic do not carry their
    // fanout
    localparam BACK = R0*MW + 5;
    wire [8:0] steer;
    tmr_vote #(.W(9)) steer_vote (
        .a({{3{word_q[0]}}, {2{window_q[6]}}, {2{clear_q[0]}}, marker_q[BACK], outcome_q[2]}),
        .b({{3{word_q[1]}}, {2{window_q[13]}}, {2{clear_q[5]}}, marker_q[STAGES*MW + BACK], outcome_q[7 + 2]}),
        .c({{3{word_q[2]}}, {2{window_q[20]}}, {2{clear_q[10]}}, marker_q[2*STAGES*MW + BACK], outcome_q[14 + 2]}),
        .y(steer)
    );
    wire       decode_high_word = steer[8];
    wire       write_high_word = steer[7];
    wire       high_word = steer[6];
    wire [1:0] next_waiting = steer[5:4];
    wire [1:0] select_clear = steer[3:2];
    wire       return_slot = steer[1];
    // every scrub read is held, and only a kept one is written back
    wire       scrub_capture = steer[0];

    assign request_read_address = fetch_address_q[7:0];

    // fetch
    always @(posedge sram_clk) begin
        // the decoder takes a table codeword in the cycles of its phase, a request word
        // in the others
        decode_word <= decode_high_word != TABLE_WORD ? {read_data, read_word} : request_read_code;
        if (fetch_kind_step) next_high <= decoded;
        if (fetch_data_step) begin
            next_low <= decoded;
            next_address <= fetch_lookup ? {decoded[17:0], 1'b0} : next_high[18:0];
        end
    end

    // request slots, loaded while the request waits to be chosen into its free one; a
    // corrected word has even parity, so a flip while it waits is caught in the words
    // that the return takes, from parts of the parity registered with the fingerprint
    genvar s, g;
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot
            wire load = load_q[s];
            always @(posedge sram_clk)
                if (load) begin
                    slot_low[s] <= next_low;
                    slot_high[s] <= next_high;
                end
            for (g = 0; g < 4; g = g + 1) begin : part
                always @(posedge sram_clk) begin
                    slot_parity[8*s + g] <= ^slot_low[s][18*g +: 18];
                    slot_parity[8*s + 4 + g] <= ^slot_high[s][18*g +: 18];
                end
            end
        end
    endgenerate

    // address and write data of the next pair, set up in the high word of the one before;
    // a choice follows the readiness of the cycle before it, so the candidate for its
    // write data is taken from that cycle too
    always @(posedge sram_clk) begin
        follow_address <= {pair_entry == 2'd1 ? second_bucket : pair_address[18:1], !pair_entry[0]};
        if (high_word)
            pair_address <= pair_follows ? follow_address : pair_request ? next_address : scrub_address;
        pre_write[35:0] <= next_waiting[0] ? next_low[35:0] : select_clear[0] ? 36'd0 : scrub_code[35:0];
        pre_write[71:36] <= next_waiting[1] ? next_low[71:36] : select_clear[1] ? 36'd0 : scrub_code[71:36];
        write_word <= pre_write;
        write_high <= write_word[71:36];
        if (load_q[0] || load_q[1]) second_bucket <= next_low[35:18];
    end

    // command, address and write data towards the I/O cells
    always @(posedge sram_clk) begin
        command_address <= {pair_address, high_word};
        write_stage0 <= write_high_word ? write_high : write_word[35:0];
        write_stage1 <= write_stage0;
        write_data <= write_stage1;
    end

    assign command_ce_n = !command_q[1];
    assign command_we_n = !(command_q[1] && command_q[0]);

    // return path: decode, compare, answer
    always @(posedge sram_clk) begin
        read_word <= read_data;

        fingerprint1 <= {slot_high[return_slot][31:0], slot_low[return_slot][63:36]};
        tag1 <= slot_high[return_slot][39:32];
        bad1 <= return_bad;
        parity_slot <= return_slot;
        fingerprint2 <= fingerprint1;
        tag2 <= tag1;
        bad2 <= bad1 || ^slot_parity[8*parity_slot +: 4] || ^slot_parity[8*parity_slot + 4 +: 4];
        fingerprint3 <= fingerprint2;
        tag3 <= tag2;
        bad3 <= bad2;

        // the fingerprint compare is registered in parts and completed with the verdict
        match_part <= {decoded[45 +: 15] == fingerprint3[45 +: 15], decoded[30 +: 15] == fingerprint3[30 +: 15],
                       decoded[15 +: 15] == fingerprint3[15 +: 15], decoded[0 +: 15] == fingerprint3[0 +: 15]};
        action_result <= decoded[63:60];
        code_result <= decoded;
        tag_result <= tag3;
        bad_result <= bad3;

        if (host_capture) host_read_code <= code_result;
        if (queue_capture) request_scrub_code <= decoded;
        if (scrub_capture) scrub_code <= code_result;

        answer_data <= {13'd0, result_error, result_lookup && !result_found, result_action,
                        bad_result ? 2'd3 : result_kind, tag_result};
    end

    wire [35:0] answer_code;
    reg  [35:0] answer_word;
    secded_enc #(.K(29)) answer_encode (.data(answer_data), .code(answer_code));
    always @(posedge sram_clk) answer_word <= answer_code;
    assign answer_write_code = answer_word;
    assign answer_write_enable = answer_q[1];
    assign answer_write_address = answer_pointer_q[5:0];
    assign answer_write_pointer = {answer_pointer_q[28 + 7 +: 7], answer_pointer_q[14 + 7 +: 7], answer_pointer_q[7 +: 7]};
    assign request_read_pointer = {fetch_pointer_q[16 + 4 +: 4], fetch_pointer_q[8 + 4 +: 4], fetch_pointer_q[4 +: 4]};
    assign table_ready = {clear_q[11 +: 3] == 3'd7, clear_q[6 +: 3] == 3'd7, clear_q[1 +: 3] == 3'd7};
    assign clock_enable = clear_q[4];
    assign reset_status = status_q;

    wire sram_rst_por_voted = (sram_rst_por[0] & sram_rst_por[1]) | (sram_rst_por[0] & sram_rst_por[2]) | (sram_rst_por[1] & sram_rst_por[2]);

    // a table word's flags stand in its compare cycle and a request word's in its flag
    // step or the queue scrub's, so none of them meet
    always @(posedge sram_clk)
        events <= sram_rst_por_voted ? 6'd0 : {
            (fetch_flag_step || table_read || queue_flags) && decoded_double,
            (fetch_flag_step || table_read || queue_flags) && decoded_single && !decoded_double,
            event_overrun, event_sweep, event_scrub_uncorrectable, event_writeback
        };

    wire [24:0] copy_mismatch;
    tmr_reg #(.W(8)) fetch_pointer_r (.clk(sram_clk), .rst(sram_rst_por), .d(fetch_pointer_d), .q(fetch_pointer_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(14)) answer_pointer_r (.clk(sram_clk), .rst(sram_rst_por), .d(answer_pointer_d), .q(answer_pointer_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(3), .RESET(3'b100)) status_r (.clk(sram_clk), .rst(sram_rst_por), .d(status_d), .q(status_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(5), .RESET(5'b00001)) clear_r (.clk(sram_clk), .rst(sram_rst_por), .d(clear_d), .q(clear_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(5)) ahead_r (.clk(sram_clk), .rst(sram_rst_por), .d(ahead_d), .q(ahead_q), .mismatch(copy_mismatch[15]));
    tmr_reg #(.W(4)) used_r (.clk(sram_clk), .rst(sram_rst_por), .d(used_d), .q(used_q), .mismatch(copy_mismatch[23]));
    // the scrub state is held in three registers, to keep each disagreement tree small
    wire [56:0] scrub_entry_q;
    wire [83:0] scrub_timer_q;
    wire [17:0] scrub_flags_q;
    wire [1:0]  scrub_mismatch;
    tmr_reg #(.W(19)) scrub_entry_r (.clk(sram_clk), .rst(sram_rst_por),
        .d({scrub_d[106 +: 19], scrub_d[53 +: 19], scrub_d[0 +: 19]}), .q(scrub_entry_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(28)) scrub_timer_r (.clk(sram_clk), .rst(sram_rst_por),
        .d({scrub_d[106 + 19 +: 28], scrub_d[53 + 19 +: 28], scrub_d[19 +: 28]}), .q(scrub_timer_q), .mismatch(scrub_mismatch[0]));
    tmr_reg #(.W(6)) scrub_flags_r (.clk(sram_clk), .rst(sram_rst_por),
        .d({scrub_d[106 + 47 +: 6], scrub_d[53 + 47 +: 6], scrub_d[47 +: 6]}), .q(scrub_flags_q), .mismatch(scrub_mismatch[1]));
    assign scrub_q = {scrub_flags_q[12 +: 6], scrub_timer_q[56 +: 28], scrub_entry_q[38 +: 19],
                      scrub_flags_q[6 +: 6], scrub_timer_q[28 +: 28], scrub_entry_q[19 +: 19],
                      scrub_flags_q[0 +: 6], scrub_timer_q[0 +: 28], scrub_entry_q[0 +: 19]};
    tmr_reg #(.W(1)) word_r (.clk(sram_clk), .rst(sram_rst_por), .d(word_d), .q(word_q), .mismatch(copy_mismatch[16]));
    tmr_reg #(.W(2+MW)) pair_r (.clk(sram_clk), .rst(sram_rst_por), .d(pair_d), .q(pair_q), .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(2)) command_r (.clk(sram_clk), .rst(sram_rst_por), .d(command_d), .q(command_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(3)) fetch_r (.clk(sram_clk), .rst(sram_rst), .d(fetch_d), .q(fetch_q), .mismatch(copy_mismatch[8]));
    tmr_reg #(.W(4), .RESET(4'd1)) fetch_address_r (.clk(sram_clk), .rst(sram_rst_por), .d(fetch_address_d), .q(fetch_address_q), .mismatch(copy_mismatch[11]));
    tmr_reg #(.W(7)) window_r (.clk(sram_clk), .rst(sram_rst), .d(window_d), .q(window_q), .mismatch(copy_mismatch[9]));
    tmr_reg #(.W(6)) ready_r (.clk(sram_clk), .rst(sram_rst), .d(ready_d), .q(ready_q), .mismatch(copy_mismatch[17]));
    tmr_reg #(.W(1)) follow_r (.clk(sram_clk), .rst(sram_rst), .d(follow_d), .q(follow_q), .mismatch(copy_mismatch[20]));
    tmr_reg #(.W(2)) load_r (.clk(sram_clk), .rst(sram_rst), .d(load_d), .q(load_q), .mismatch(copy_mismatch[21]));
    tmr_reg #(.W(3)) step_r (.clk(sram_clk), .rst(sram_rst), .d(step_d), .q(step_q), .mismatch(copy_mismatch[22]));
    tmr_reg #(.W(6), .RESET(6'b100000)) op_r (.clk(sram_clk), .rst(sram_rst), .d(op_d), .q(op_q), .mismatch(copy_mismatch[10]));
    tmr_reg #(.W(1), .RESET(1'b1)) last_r (.clk(sram_clk), .rst(sram_rst), .d(last_d), .q(last_q), .mismatch(copy_mismatch[7]));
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
    tmr_reg #(.W(2)) answer_r (.clk(sram_clk), .rst(sram_rst), .d(answer_d), .q(answer_q), .mismatch(copy_mismatch[13]));
    tmr_reg #(.W(7)) outcome_r (.clk(sram_clk), .rst(sram_rst), .d(outcome_d), .q(outcome_q), .mismatch(copy_mismatch[19]));
    tmr_reg #(.W(2)) release_r (.clk(sram_clk), .rst(sram_rst), .d(release_d), .q(release_q), .mismatch(copy_mismatch[18]));
    tmr_reg #(.W(6)) scrub_state_r (.clk(sram_clk), .rst(sram_rst), .d(scrub_state_d), .q(scrub_state_q), .mismatch(copy_mismatch[14]));
    tmr_reg #(.W(20)) queue_scrub_r (.clk(sram_clk), .rst(sram_rst), .d(queue_scrub_d), .q(queue_scrub_q), .mismatch(copy_mismatch[24]));
    // each register's disagreement is held a cycle before the unit's or
    reg [27+STAGES-1:0] mismatch_held;
    always @(posedge sram_clk) mismatch_held <= {scrub_mismatch, marker_mismatch, copy_mismatch};
    assign mismatch = |mismatch_held;

endmodule
