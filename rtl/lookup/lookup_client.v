module lookup_client (
    input  wire          core_clk,
    input  wire [2:0]    core_rst_por,
    input  wire [2:0]    core_rst,

    input  wire [7:0]    header_valid,
    // the zero fields of H0 and H2, and the port field of H0, are fixed by the format
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1727:0] header_code,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]    header_take,

    output wire [7:0]    ticket_valid,
    output wire [575:0]  ticket_code,
    input  wire [7:0]    ticket_take,

    // the ticket is data and is built once, from copy 0 of the configuration
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]   cfg_default_action,
    input  wire [11:0]   cfg_error_action,
    input  wire [395:0]  cfg_trunc_length,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire          host_valid,
    input  wire          host_write,
    input  wire [18:0]   host_index,
    input  wire [63:0]   host_data,
    output wire          host_ready,
    output reg           host_done,
    output reg  [63:0]   host_read_data,
    output reg           host_read_error,
    output wire          table_ready,

    // request queue, write side
    output wire          request_write_enable,
    output wire          request_write_first,
    output wire          request_write_host,
    output wire [3:0]    request_write_address,
    output wire [71:0]   request_header_code,
    output wire [71:0]   request_host_code,
    output wire [71:0]   request_second_code,
    output wire [11:0]   request_write_pointer,
    input  wire [11:0]   request_read_pointer,

    // answer queue, read side
    output wire          answer_read_enable,
    output wire [5:0]    answer_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]   answer_read_code,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          answer_read_uncorrectable,
    output wire [5:0]    answer_scrub_low,
    output wire [5:0]    answer_scrub_high,
    output wire [11:0]   answer_read_pointer,
    input  wire [20:0]   answer_write_pointer,

    input  wire [2:0]    sram_table_ready,
    input  wire [8:0]    sram_reset_status,
    input  wire [71:0]   host_read_code,

    output reg  [4:0]    events,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable,
    output wire          mismatch
);

    localparam [1:0] ISSUE_IDLE = 2'd0, ISSUE_TAKE = 2'd1, ISSUE_SECOND = 2'd2;
    localparam [1:0] DONE_IDLE = 2'd0, DONE_WAIT = 2'd1, DONE_DECIDE = 2'd2, DONE_APPLY = 2'd3;
    // both RAMs hold their output one cycle before the decoder
    localparam RAM_LATENCY = 3;
    localparam RW = 4 * RAM_LATENCY;
    localparam LIST_DEPTH = 8;
    // list entry: host, port; a port's lookups complete in order, so the ticket slot of
    // the head entry is the port's done pointer and is not held in the list
    localparam EW = 4;
    localparam LW = 8 * EW + 8;
    // A take reaches the reader through two boundary stages, and the reader's state
    // register drops header_valid a cycle later, which returns with no stage, so the
    // valid seen here first shows a take this many cycles after it.
    localparam HEADER_ROUND_TRIP = 3;
    localparam XW = 8 * (HEADER_ROUND_TRIP - 1);


    function [3:0] gray4;
        input [3:0] value;
        gray4 = value ^ (value >> 1);
    endfunction

    // each bit as its own reduction, so that none waits for the bit above
    function [6:0] binary7;
        input [6:0] gray;
        integer i;
        for (i = 0; i < 7; i = i + 1) binary7[i] = ^(gray >> i);
    endfunction

    function [2:0] round_robin;
        input [7:0] eligible;
        input [2:0] start;
        integer i;
        reg [2:0] k;
        reg found;
        begin
            round_robin = start;
            found = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                k = start + i[2:0];
                if (!found && eligible[k]) begin
                    round_robin = k;
                    found = 1'b1;
                end
            end
        end
    endfunction

    function [2:0] lowest;
        input [7:0] candidates;
        integer i;
        begin
            lowest = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (candidates[i]) lowest = i[2:0];
        end
    endfunction

    // triplicated state
    wire [11:0]  request_gray_q;      // gray code of the write pointer
    wire [32:0]  answer_pointer_q;    // read pointer, the gray code of its eights
    wire [23:0]  tag_q;
    wire [5:0]   epoch_q;
    wire [26:0]  issue_q;             // state, host, port, round robin
    wire [3*LW-1:0] list_q;           // entries from the head, occupancy
    wire [215:0] ring_q;              // per port: tail, done, first
    wire [23:0]  held_q;
    wire [23:0]  pending_q;           // per port: ticket read on its way to the head
    wire [14:0]  pick_q;              // answer waiting, refill chosen a cycle ahead: port, valid
    wire [23:0]  head_tag_q;
    wire [20:0]  seen_q;              // crossed answer write pointer in binary
    wire [3*RW-1:0] refill_q;         // per read in flight: port, valid
    wire [26:0]  done_q;              // state, wait, lost, nonempty, entry
    wire [17:0]  apply_q;             // pop, lookup, host, port
    wire [2:0]   busy_q;
    wire [2:0]   down_q;
    wire [3*XW-1:0] crossing_q;       // per cycle since the take: header taken, per port
    reg  [11:0]  request_gray_d;
    reg  [32:0]  answer_pointer_d;
    reg  [23:0]  tag_d;
    reg  [5:0]   epoch_d;
    reg  [26:0]  issue_d;
    reg  [3*LW-1:0] list_d;
    reg  [215:0] ring_d;
    reg  [23:0]  held_d;
    reg  [23:0]  pending_d;
    reg  [14:0]  pick_d;
    reg  [23:0]  head_tag_d;
    reg  [20:0]  seen_d;
    reg  [3*RW-1:0] refill_d;
    reg  [26:0]  done_d;
    reg  [17:0]  apply_d;
    reg  [2:0]   busy_d;
    reg  [2:0]   down_d;
    reg  [3*XW-1:0] crossing_d;

    // the tag steps with every request, so its low bits are the request queue's write
    // pointer, of which the slot takes three
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] request_pointer_q = {tag_q[16 +: 4], tag_q[8 +: 4], tag_q[0 +: 4]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [11:0] request_read_synced;
    wire [20:0] answer_write_synced;
    wire [11:0] status_synced;
    tmr_sync #(.W(4)) request_read_sync (.clk(core_clk), .rst(core_rst_por), .d(request_read_pointer), .q(request_read_synced));
    tmr_sync #(.W(7)) answer_write_sync (.clk(core_clk), .rst(core_rst_por), .d(answer_write_pointer), .q(answer_write_synced));
    tmr_sync #(.W(4)) status_sync (.clk(core_clk), .rst(core_rst_por),
        .d({sram_table_ready[2], sram_reset_status[6 +: 3], sram_table_ready[1], sram_reset_status[3 +: 3],
            sram_table_ready[0], sram_reset_status[0 +: 3]}),
        .q(status_synced));

    // ticket length and kind of an action; an action of 0 cannot come from an entry, only
    // from a register, and is taken as quarantine
    function [12:0] verdict_of;
        input [3:0]  action;
        input [10:0] length;
        verdict_of = action == 4'd1 ? 13'd0 :
                     action == 4'd2 ? 13'd1 :
                     action == 4'd0 || action == 4'd3 ? 13'd3 :
                     {length, 2'd2};
    endfunction

    wire core_rst_voted = (core_rst[0] & core_rst[1]) | (core_rst[0] & core_rst[2]) | (core_rst[1] & core_rst[2]);

    // the miss and error verdicts are prepared ahead from the configuration, in turns,
    // through the one length select; a decision takes the select in its decide and
    // apply steps, which share one bit of the voted state, so the hand-over is not decoded
    wire       decide_step, decide_or_apply;
    wire [3:0] answer_action = answer_read_code[13:10];
    reg        verdict_turn;
    reg [12:0] default_verdict, error_verdict;
    wire [3:0]  selected_action = decide_or_apply ? answer_action :
                                  verdict_turn ? cfg_error_action[3:0] : cfg_default_action[3:0];
    wire [10:0] action_length;
`ifdef ECP5_PRIMS
    // an eight-way select for actions 8 to 15 and a four-way one for 4 to 7, from LUT
    // pairs and the slice multiplexers; synthesis without wide LUTs takes a third more
    wire [10:0] upper_length, lower_length;
    lookup_select #(.W(11)) upper_select (.d(cfg_trunc_length[44 +: 88]), .s(selected_action[2:0]), .y(upper_length));
    genvar b;
    generate
        for (b = 0; b < 11; b = b + 1) begin : lower_select
            wire [1:0] pair;
            LUT4 #(.INIT(16'hCACA)) pair0 (.A(cfg_trunc_length[b]), .B(cfg_trunc_length[11 + b]),
                                           .C(selected_action[0]), .D(1'b0), .Z(pair[0]));
            LUT4 #(.INIT(16'hCACA)) pair1 (.A(cfg_trunc_length[22 + b]), .B(cfg_trunc_length[33 + b]),
                                           .C(selected_action[0]), .D(1'b0), .Z(pair[1]));
            PFUMX quad (.ALUT(pair[1]), .BLUT(pair[0]), .C0(selected_action[1]), .Z(lower_length[b]));
        end
    endgenerate
    assign action_length = selected_action[3] ? upper_length : lower_length;
`else
    wire [3:0]  length_offset = selected_action - 4'd4;
    assign action_length = cfg_trunc_length[11*length_offset +: 11];
`endif
    wire [12:0] action_verdict = verdict_of(selected_action, action_length);
    always @(posedge core_clk) begin
        verdict_turn <= !core_rst_voted && !verdict_turn;
        if (!decide_or_apply && verdict_turn) error_verdict <= action_verdict;
        if (!decide_or_apply && !verdict_turn) default_verdict <= action_verdict;
    end

    // ticket store: the frame's H0 codeword waits in its slot and becomes the ticket
    wire         ticket_write_enable, ticket_read_enable;
    wire [4:0]   ticket_write_address, ticket_read_address;
    wire [71:0]  ticket_write_code;
    wire [71:0]  ticket_read_code;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         ticket_read_valid, ticket_read_uncorrectable;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         ticket_mismatch;

    ecc_ram #(.K(64), .AW(5), .OUTPUT_REGISTER(1)) tickets (
        .clk(core_clk), .rst(core_rst),
        .write_enable(ticket_write_enable), .write_address(ticket_write_address), .write_code(ticket_write_code),
        .read_enable(ticket_read_enable), .read_address(ticket_read_address),
        .read_valid(ticket_read_valid), .read_code(ticket_read_code), .read_uncorrectable(ticket_read_uncorrectable),
        .corrected_event(ecc_corrected), .uncorrectable_event(ecc_uncorrectable), .mismatch(ticket_mismatch)
    );

    // data registers
    reg  [71:0] second_word;
    reg  [71:0] ticket_head [0:7];
    reg  [71:0] decided_h0;
    reg  [14:0] decided_fields;       // miss, error, length, kind
    reg  [63:0] decided_host_data;
    reg         decided_host_error;
    reg  [4:0]  decided_events;
    // header chosen two cycles ahead; the choice checks the candidate against
    // header_valid, so an upset here only changes the order of service
    reg  [7:0]  candidate_eligible;
    reg         candidate_valid;
    reg  [2:0]  candidate_port;

    // copy 0 decisions that steer the data path
    wire        take_step, take_host, take_header, second_step, refill_load, apply_step;
    wire [2:0]  refill_port, apply_port;
    wire [4:0]  take_slot, apply_slot;
    wire [7:0]  take_tag;
    wire [14:0] decide_fields;
    wire        decide_host_error;
    wire [4:0]  decide_events;
    wire [3:0]  request_address;
    wire [7:0]  eligible;
    wire [2:0]  candidate_start;

    wire [7:0]  answer_tag = answer_read_code[7:0];
    wire [1:0]  answer_kind = answer_read_code[9:8];
    wire        answer_miss = answer_read_code[14];
    wire        answer_error = answer_read_code[15];
    wire        answer_bad = answer_read_uncorrectable || answer_kind == 2'd3;

    genvar c, p;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [3:0]   write_gray = request_gray_q[c*4 +: 4];
            wire [6:0]   read_pointer = answer_pointer_q[c*11 +: 7];
            wire [7:0]   tag = tag_q[c*8 +: 8];
            wire [1:0]   epoch_seen = epoch_q[c*2 +: 2];
            wire [1:0]   issue_state = issue_q[c*9 + 7 +: 2];
            wire         grant_host = issue_q[c*9 + 6];
            wire [2:0]   grant_port = issue_q[c*9 + 3 +: 3];
            wire [2:0]   rotation = issue_q[c*9 +: 3];
            wire [8*EW-1:0] entries = list_q[c*LW + 8 +: 8*EW];
            wire [7:0]   occupied = list_q[c*LW +: 8];
            wire [71:0]  rings = ring_q[c*72 +: 72];
            wire [7:0]   held = held_q[c*8 +: 8];
            wire         picked = pick_q[c*5];
            wire [2:0]   picked_port = pick_q[c*5 + 1 +: 3];
            wire         answer_waiting = pick_q[c*5 + 4];
            wire [7:0]   head_tag = head_tag_q[c*8 +: 8];
            wire [RW-1:0] refill = refill_q[c*RW +: RW];
            wire [1:0]   done_state = done_q[c*9 + 7 +: 2];
            wire         done_wait = done_q[c*9 + 6];
            wire         done_lost = done_q[c*9 + 5];
            wire         done_nonempty = done_q[c*9 + 4];
            wire         done_host = done_q[c*9 + 3];
            wire [2:0]   done_port = done_q[c*9 +: 3];
            wire         pop = apply_q[c*6 + 5];
            wire         apply_lookup = apply_q[c*6 + 4];
            wire         apply_host = apply_q[c*6 + 3];
            wire [2:0]   applied_port = apply_q[c*6 +: 3];
            wire         host_busy = busy_q[c];
            wire [XW-1:0] crossing = crossing_q[c*XW +: XW];

            wire         sram_ready = status_synced[c*4 + 3];
            wire         sram_in_reset = status_synced[c*4 + 2];
            wire [1:0]   sram_epoch = status_synced[c*4 +: 2];
            // lookups outstanding at an sram_clk reset are answered here as lost; the flag
            // is registered, which is safe because it only falls with the list empty
            wire         sram_down = down_q[c];
            wire         drained = !occupied[0] && done_state == DONE_IDLE && issue_state == ISSUE_IDLE;

            // the request queue holds eight requests, as many as the list; it is full when
            // the write pointer is 8 ahead of the crossed read pointer, which in gray code
            // flips the two top bits, and that only happens behind a core_clk reset
            wire         queue_full = write_gray == (request_read_synced[c*4 +: 4] ^ 4'b1100);
            wire [6:0]   answer_pointer = seen_q[c*7 +: 7];

            wire [7:0] ring_done_equal;
            integer q;
            wire [2:0] ring_done [0:7];
            wire [2:0] ring_tail [0:7];
            wire [2:0] ring_first [0:7];
            wire [2:0] ring_done_next [0:7];
            for (p = 0; p < 8; p = p + 1) begin : port
                assign ring_first[p] = rings[9*p +: 3];
                assign ring_done[p] = rings[9*p + 3 +: 3];
                assign ring_tail[p] = rings[9*p + 6 +: 3];
                assign ring_done_next[p] = ring_done[p] + {2'd0, apply_lookup && applied_port == p};
                assign ring_done_equal[p] = ring_first[p] == ring_done[p];
            end

            // request issue: choose, take the header or the host access, then write the
            // second word, push the list and step the ring, the tag and the pointer
            // while the engine is in reset a header is still taken, but pushed without a
            // request, so that it completes as lost and the ingress rings keep draining; such
            // an entry needs the down flag until its pop, so the epoch waits for an idle issue
            wire       open = issue_state == ISSUE_IDLE && !occupied[LIST_DEPTH - 1] && sram_ready &&
                              (sram_down ? sram_in_reset : !queue_full);
            wire       pick_host = open && !sram_down && host_valid && !host_busy;
            // the header's H0 write must not meet the ticket write of a completion; the
            // header must be valid in the cycle of the choice, when its words are captured
            wire       pick_header = open && !pick_host && candidate_valid && header_valid[candidate_port] &&
                                     !(done_state == DONE_WAIT && !done_wait);
            wire       taking = issue_state == ISSUE_TAKE;
            // the header chosen in the previous cycle stays valid until it is taken or
            // its port is reset, so the take does not test header_valid again and one
            // port's header state never reaches the take of another
            wire       took = taking && (!grant_host || host_valid);
            wire       second = issue_state == ISSUE_SECOND;
            wire       issued = second && !sram_down && !queue_full;
            wire [7:0] tag_next = tag + {7'd0, issued};
            wire [EW-1:0] pushed = {grant_host, grant_port};

            // completion: answer or lost lookup, read, wait, decide, then pop and write the
            // ticket; a start in the cycle of a pop takes the entry behind the head
            wire [EW-1:0] head_entry = pop ? entries[EW +: EW] : entries[0 +: EW];
            wire       head_present = pop ? occupied[1] : occupied[0];
            wire       ready_to_start = done_state == DONE_IDLE || done_state == DONE_APPLY;
            // a refill chosen a cycle ahead has the ticket read port first
            wire       lost_start = ready_to_start && !picked && sram_down && head_present;
            wire       pop_start = ready_to_start && !picked && !sram_down && answer_waiting;
            wire       start = lost_start || pop_start;
            wire [6:0] read_pointer_next = read_pointer + {6'd0, pop_start};
            wire       deciding = done_state == DONE_DECIDE;

            // an answer that is not the head's (a stale one after a core_clk reset) is
            // dropped; the verdict fields matter only when the answer is applied
            wire       tag_hit = answer_tag == head_tag;
            wire       apply = done_lost || (done_nonempty && (answer_bad || tag_hit));

            // ticket heads, the port chosen a cycle ahead; a slot is written before the
            // ring shows it complete, so a refill reads back the new ticket
            wire [7:0] pending = pending_q[c*8 +: 8];
            wire [7:0] picking = picked ? 8'd1 << picked_port : 8'd0;
            wire [7:0] candidates = ~held & ~ring_done_equal & ~pending & ~picking;
            wire       refill_arrives = refill[RW - 4];
            wire [2:0] refill_arriving = refill[RW - 3 +: 3];
            wire [7:0] arriving = refill_arrives ? 8'd1 << refill_arriving : 8'd0;
            wire [7:0] taken = ticket_take & held;

            // list from the head: a pop shifts it by one, a push lands behind the last entry
            wire [9*EW-1:0] entries_beyond = {{EW{1'b0}}, entries};
            wire [8:0]      occupied_beyond = {1'b0, occupied};
            wire [8:0]      occupied_before = {occupied, 1'b1};
            reg  [8*EW-1:0] entries_next;
            reg  [7:0]      occupied_next;
            integer i;
            always @* begin
                for (i = 0; i < 8; i = i + 1) begin
                    entries_next[EW*i +: EW] = pop ? entries_beyond[EW*(i+1) +: EW] : entries_beyond[EW*i +: EW];
                    if (second && (pop ? occupied[i] && !occupied_beyond[i+1] : !occupied[i] && occupied_before[i]))
                        entries_next[EW*i +: EW] = pushed;
                    occupied_next[i] = second && !pop ? occupied_before[i] :
                                       pop && !second ? occupied_beyond[i+1] : occupied[i];
                end
            end

            always @* begin
                answer_pointer_d[c*11 +: 11] = {gray4(read_pointer_next[6:3]), read_pointer_next};
                tag_d[c*8 +: 8] = tag_next;
                request_gray_d[c*4 +: 4] = gray4(tag_next[3:0]);
                epoch_d[c*2 +: 2] = !sram_in_reset && drained ? sram_epoch : epoch_seen;

                issue_d[c*9 +: 9] = {issue_state, grant_host, grant_port, rotation};
                if (pick_host || pick_header)
                    issue_d[c*9 +: 9] = {ISSUE_TAKE, pick_host, pick_host ? grant_port : candidate_port,
                                         pick_host ? rotation : candidate_port + 3'd1};
                else if (taking)
                    issue_d[c*9 + 7 +: 2] = took ? ISSUE_SECOND : ISSUE_IDLE;
                else if (second)
                    issue_d[c*9 + 7 +: 2] = ISSUE_IDLE;

                list_d[c*LW +: LW] = {entries_next, occupied_next};
                // the answer's tag is compared with the head tag, which moves with a pop,
                // and follows the tag while the list is empty
                head_tag_d[c*8 +: 8] = !occupied[0] ? tag : head_tag + {7'd0, pop};

                done_d[c*9 +: 9] = {done_state, done_wait, done_lost, done_nonempty, done_host, done_port};
                if (start)
                    done_d[c*9 +: 9] = {DONE_WAIT, RAM_LATENCY > 2, lost_start, head_present, head_entry};
                else if (done_state == DONE_WAIT)
                    done_d[c*9 + 6 +: 3] = done_wait ? {DONE_WAIT, 1'b0} : {DONE_DECIDE, 1'b0};
                else if (deciding)
                    done_d[c*9 + 7 +: 2] = DONE_APPLY;
                else
                    done_d[c*9 + 7 +: 2] = DONE_IDLE;
                apply_d[c*6 +: 6] = deciding ? {apply, apply && !done_host, apply && done_host, done_port} : 6'd0;
                busy_d[c] = (second && grant_host) || (host_busy && !apply_host);
                // The engine's reset bit and epoch step cross separately and may be seen a
                // cycle apart, so the epoch alone cannot tell that the list has drained. The
                // flag therefore holds until every entry taken under it has completed.
                down_d[c] = sram_in_reset || sram_epoch != epoch_seen || (sram_down && !drained);

                crossing_d[c*XW +: XW] = (crossing << 8) | {{XW-8{1'b0}}, took && !grant_host ? 8'd1 << grant_port : 8'd0};

                held_d[c*8 +: 8] = (held & ~taken) | arriving;
                // a port is pending from its pick until its ticket arrives, which is the
                // same as its being in one of the read stages
                pending_d[c*8 +: 8] = (pending & ~arriving) | picking;
                refill_d[c*RW +: RW] = {refill[0 +: RW - 4], picked_port, picked};
                // a start is never followed by another in the next cycle, so the flag may
                // lag a pop by a cycle
                pick_d[c*5 +: 5] = {read_pointer != answer_pointer, lowest(candidates), |candidates};
                seen_d[c*7 +: 7] = binary7(answer_write_synced[c*7 +: 7]);

                ring_d[c*72 +: 72] = rings;
                for (q = 0; q < 8; q = q + 1) begin
                    ring_d[c*72 + 9*q +: 3] = ring_first[q] + {2'd0, taken[q]};
                    ring_d[c*72 + 9*q + 3 +: 3] = ring_done_next[q];
                    ring_d[c*72 + 9*q + 6 +: 3] = ring_tail[q] + {2'd0, second && !grant_host && grant_port == q[2:0]};
                end
            end

            if (c == 0) begin : steer
                wire        kind_ok = done_host ? answer_kind == 2'd1 || answer_kind == 2'd2 : answer_kind == 2'd0;
                wire        error_bit = done_lost || answer_bad || !kind_ok || answer_error;
                wire        miss_bit = !error_bit && answer_miss;
                wire [12:0] verdict = error_bit ? error_verdict : miss_bit ? default_verdict : action_verdict;
                wire        read_h0 = start && head_present && !head_entry[EW-1];

                assign take_step = taking;
                assign take_host = taking && grant_host;
                assign take_header = took && !grant_host;
                // slot bits of every port's pointers, for the slice selects below
                wire [15:0] first_slots, done_slots, tail_slots;
                for (p = 0; p < 8; p = p + 1) begin : slots
                    assign first_slots[2*p +: 2] = ring_first[p][1:0];
                    assign done_slots[2*p +: 2] = ring_done[p][1:0];
                    assign tail_slots[2*p +: 2] = ring_tail[p][1:0];
                end
                wire [1:0] take_tail, apply_done, picked_first, behind_done, head_done;
                lookup_select #(.W(2)) take_select (.d(tail_slots), .s(grant_port), .y(take_tail));
                lookup_select #(.W(2)) apply_select (.d(done_slots), .s(applied_port), .y(apply_done));
                lookup_select #(.W(2)) picked_select (.d(first_slots), .s(picked_port), .y(picked_first));

                assign take_slot = {grant_port, take_tail};
                assign take_tag = tag;
                assign second_step = second;
                assign request_address = {request_pointer_q[2:0], second};
                assign refill_load = refill_arrives;
                assign refill_port = refill_arriving;
                assign apply_step = apply_lookup;
                assign apply_port = applied_port;
                assign apply_slot = {applied_port, apply_done};
                assign decide_step = deciding;
                assign decide_or_apply = done_state[1];
                assign decide_fields = {miss_bit, error_bit, verdict};
                assign decide_host_error = error_bit || (answer_kind == 2'd1 && ^host_read_code);
                assign decide_events = {!done_lost && !apply,
                                        !done_host && done_lost,
                                        !done_host && apply && !done_lost && error_bit,
                                        !done_host && apply && miss_bit,
                                        !done_host && apply && !done_lost};

                // the port of a take in progress is left out, because its credit is only
                // stepped in the second cycle
                wire [7:0] credit;
                for (p = 0; p < 8; p = p + 1) begin : port_credit
                    assign credit[p] = ring_tail[p] - ring_first[p] != 3'd4;
                end

                // ports whose take has not yet come back as a lowered header_valid; at this
                // round trip the test at the pick alone stops a second take, and the mask keeps
                // a stale choice from costing a cycle and covers a longer round trip
                reg [7:0] crossing_ports;
                integer x;
                always @* begin
                    crossing_ports = 8'd0;
                    for (x = 0; x < HEADER_ROUND_TRIP - 1; x = x + 1)
                        crossing_ports = crossing_ports | crossing[8*x +: 8];
                end
                assign eligible = header_valid & credit & ~crossing_ports &
                                  ~(issue_state == ISSUE_IDLE ? 8'd0 : 8'd1 << grant_port);
                assign candidate_start = rotation;

                // quiet from the first cycle of a reset, before the state has been cleared
                assign header_take = take_header && !core_rst_voted ? 8'd1 << grant_port : 8'd0;
                assign host_ready = taking && grant_host && !core_rst_voted;
                assign table_ready = sram_ready;
                assign ticket_read_enable = read_h0 || picked;
                // the head's slot is its port's done pointer; the entry behind the head, taken in
                // the cycle of a pop, is a slot further on when the popped lookup was its port's,
                // which is known from the list alone, so the pop only selects
                wire [2:0] head_port = entries[0 +: 3];
                wire [2:0] behind_port = entries[EW +: 3];
                lookup_select #(.W(2)) behind_select (.d(done_slots), .s(behind_port), .y(behind_done));
                lookup_select #(.W(2)) head_select (.d(done_slots), .s(head_port), .y(head_done));
                wire [1:0] behind_slot = behind_done + {1'b0, !entries[EW-1] && head_port == behind_port};
                assign ticket_read_address = picked ? {picked_port, picked_first} :
                                             pop ? {behind_port, behind_slot} : {head_port, head_done};
                assign answer_read_enable = pop_start;
                assign answer_read_address = read_pointer[5:0];
                assign answer_scrub_low = read_pointer[5:0];
                assign answer_scrub_high = answer_pointer[5:0];
                assign ticket_valid = core_rst_voted ? 8'd0 : held;
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        candidate_eligible <= core_rst_voted ? 8'd0 : eligible;
        candidate_port <= round_robin(candidate_eligible, candidate_start);
        candidate_valid <= |candidate_eligible && !core_rst_voted;
    end

    // the candidate's header is selected in the cycle of the choice and the take uses the
    // registered words; the grant is loaded from the same candidate register, so the two
    // agree, and the bits that the header format fixes (zero fields, and H0's port field)
    // do not go through the select
    localparam HW = 51 + 72 + 40;
    wire [8*HW-1:0] header_fields;
    wire [HW-1:0]   selected;
    genvar f;
    generate
        for (f = 0; f < 8; f = f + 1) begin : field
            assign header_fields[HW*f +: HW] = {header_code[216*f + 208 +: 8], header_code[216*f + 144 +: 32],
                                                header_code[216*f + 72 +: 72],
                                                header_code[216*f + 64 +: 8], header_code[216*f +: 43]};
        end
    endgenerate
    lookup_select #(.W(HW)) header_select (.d(header_fields), .s(candidate_port), .y(selected));
    wire [71:0] select_h0 = {selected[43 +: 8], 18'd0, candidate_port, selected[0 +: 43]};
    wire [71:0] select_h1 = selected[51 +: 72];
    wire [71:0] select_h2 = {selected[123 + 32 +: 8], 32'd0, selected[123 +: 32]};
    reg  [71:0] chosen_h0, chosen_h1, chosen_h2;

    always @(posedge core_clk) begin
        chosen_h0 <= select_h0;
        chosen_h1 <= select_h1;
        chosen_h2 <= select_h2;
    end

    // request words: w0 at even addresses, w1 with tag and kind at odd ones
    wire [71:0]  host_code;
    wire [7:0]   index_check, tag_check;
    wire [1:0]   take_kind = take_host ? (host_write ? 2'd2 : 2'd1) : 2'd0;
    secded_enc #(.K(64)) host_encode (.data(host_data), .code(host_code));
    lookup_check_bits #(.LOW(0), .WIDTH(19)) index_encode (.data(host_index), .check(index_check));
    lookup_check_bits #(.LOW(32), .WIDTH(10)) tag_encode (.data({take_kind, take_tag}), .check(tag_check));
    wire [71:0]  index_code = {index_check, 45'd0, host_index};
    wire [71:0]  tag_code = {tag_check, 22'd0, take_kind, take_tag, 32'd0};

    always @(posedge core_clk)
        if (take_step)
            second_word <= (take_host ? index_code : chosen_h2) ^ tag_code;

    // the words of a take are written whether or not it goes through, because the slot
    // is only committed when the pointer moves in the second cycle
    assign request_write_enable = take_step || second_step;
    assign request_write_first = take_step;
    assign request_write_host = take_host;
    assign request_write_address = request_address;
    assign request_header_code = chosen_h1;
    assign request_host_code = host_code;
    assign request_second_code = second_word;
    assign request_write_pointer = request_gray_q;
    // the engine only needs the read pointer in eights for its space check
    assign answer_read_pointer = {answer_pointer_q[22 + 7 +: 4], answer_pointer_q[11 + 7 +: 4], answer_pointer_q[7 +: 4]};

    // the ticket is H0 with port bits swapped for the verdict, applied to the codeword directly
    wire [14:0] delta = decided_fields ^ {12'd0, apply_port};
    wire [7:0]  delta_check;
    lookup_check_bits #(.LOW(43), .WIDTH(15)) delta_encode (.data(delta), .check(delta_check));
    wire [71:0] delta_code = {delta_check, 6'd0, delta, 43'd0};

    // H0 is written one cycle after the take, in the cycle of the second request word;
    // a header is not chosen when that cycle would carry a ticket write
    reg         h0_pending;
    reg  [4:0]  h0_slot;
    reg  [71:0] h0_code;
    always @(posedge core_clk) begin
        h0_pending <= take_header && !core_rst_voted;
        h0_slot <= take_slot;
        h0_code <= chosen_h0;
    end

    assign ticket_write_enable = h0_pending || apply_step;
    assign ticket_write_address = h0_pending ? h0_slot : apply_slot;
    assign ticket_write_code = h0_pending ? h0_code : decided_h0 ^ delta_code;

    always @(posedge core_clk) begin
        if (decide_step) begin
            decided_h0 <= ticket_read_code;
            decided_fields <= decide_fields;
            decided_host_data <= host_read_code[63:0];
            decided_host_error <= decide_host_error;
        end
        if (refill_load) ticket_head[refill_port] <= ticket_read_code;
    end

    wire apply_host_done;
    always @(posedge core_clk) begin
        host_done <= apply_host_done && !core_rst_voted;
        host_read_data <= decided_host_data;
        host_read_error <= decided_host_error;
        decided_events <= decide_step ? decide_events : 5'd0;
        events <= core_rst_voted ? 5'd0 : decided_events;
    end
    assign apply_host_done = apply_q[3];

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : ticket_out
            assign ticket_code[72*t +: 72] = ticket_head[t];
        end
    endgenerate

    wire [18:0] copy_mismatch;
    tmr_reg #(.W(4)) request_gray_r (.clk(core_clk), .rst(core_rst_por), .d(request_gray_d), .q(request_gray_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(11)) answer_pointer_r (.clk(core_clk), .rst(core_rst_por), .d(answer_pointer_d), .q(answer_pointer_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(8)) tag_r (.clk(core_clk), .rst(core_rst_por), .d(tag_d), .q(tag_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(2)) epoch_r (.clk(core_clk), .rst(core_rst_por), .d(epoch_d), .q(epoch_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(9)) issue_r (.clk(core_clk), .rst(core_rst), .d(issue_d), .q(issue_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(LW)) list_r (.clk(core_clk), .rst(core_rst), .d(list_d), .q(list_q), .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(72)) ring_r (.clk(core_clk), .rst(core_rst), .d(ring_d), .q(ring_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(7)) seen_r (.clk(core_clk), .rst(core_rst_por), .d(seen_d), .q(seen_q), .mismatch(copy_mismatch[7]));
    tmr_reg #(.W(5)) pick_r (.clk(core_clk), .rst(core_rst), .d(pick_d), .q(pick_q), .mismatch(copy_mismatch[8]));
    tmr_reg #(.W(8)) head_tag_r (.clk(core_clk), .rst(core_rst), .d(head_tag_d), .q(head_tag_q), .mismatch(copy_mismatch[9]));
    tmr_reg #(.W(8)) held_r (.clk(core_clk), .rst(core_rst), .d(held_d), .q(held_q), .mismatch(copy_mismatch[10]));
    tmr_reg #(.W(RW)) refill_r (.clk(core_clk), .rst(core_rst), .d(refill_d), .q(refill_q), .mismatch(copy_mismatch[11]));
    tmr_reg #(.W(9)) done_r (.clk(core_clk), .rst(core_rst), .d(done_d), .q(done_q), .mismatch(copy_mismatch[12]));
    tmr_reg #(.W(6)) apply_r (.clk(core_clk), .rst(core_rst), .d(apply_d), .q(apply_q), .mismatch(copy_mismatch[13]));
    tmr_reg #(.W(1)) busy_r (.clk(core_clk), .rst(core_rst), .d(busy_d), .q(busy_q), .mismatch(copy_mismatch[14]));
    tmr_reg #(.W(1)) down_r (.clk(core_clk), .rst(core_rst_por), .d(down_d), .q(down_q), .mismatch(copy_mismatch[16]));
    tmr_reg #(.W(8)) pending_r (.clk(core_clk), .rst(core_rst), .d(pending_d), .q(pending_q), .mismatch(copy_mismatch[17]));
    tmr_reg #(.W(XW)) crossing_r (.clk(core_clk), .rst(core_rst), .d(crossing_d), .q(crossing_q), .mismatch(copy_mismatch[18]));
    assign copy_mismatch[15] = ticket_mismatch;
    // each register's disagreement is held a cycle before the unit's or
    reg [18:0] mismatch_held;
    always @(posedge core_clk) mismatch_held <= copy_mismatch;
    assign mismatch = |mismatch_held;

endmodule
