module buffer_copy (
    input  wire          clk,
    input  wire [2:0]    rst,
    input  wire [2:0]    flush_next,
    input  wire          flush_start,
    input  wire [2:0]    phase,

    // tickets
    input  wire [7:0]    ticket_valid,
    input  wire [575:0]  ticket_code,
    output wire [7:0]    ticket_take,

    // ingress data
    output wire [7:0]    copy_valid,
    output wire [47:0]   copy_beats,
    input  wire [7:0]    copy_ready,
    input  wire [7:0]    beat_valid,
    input  wire [2303:0] beat_code,
    input  wire [7:0]    beat_last,
    input  wire [7:0]    beat_uncorrectable,
    output wire [7:0]    beat_ready,

    // descriptors
    output wire          descriptor_valid,
    output wire [2:0]    descriptor_port,
    output wire [71:0]   descriptor_code,

    input  wire [35:0]   cfg_cell_reserve,
    input  wire [35:0]   cfg_queue_reserve,

    // reservations
    input  wire [35:0]   available,
    input  wire [35:0]   monitor_total,
    input  wire [2:0]    capture_full,
    input  wire [23:0]   merge_full,
    output wire [2:0]    commit,
    output wire [8:0]    commit_port,
    output wire [14:0]   commit_cells,
    output wire [2:0]    commit_quarantine,

    // free list
    input  wire [8:0]    stock,
    input  wire [35:0]   head,
    output wire [2:0]    pop,

    // buffer data and link writes
    output wire          data_write,
    output wire [12:0]   data_address,
    output wire [287:0]  data_code,
    output wire          link_write,
    output wire [11:0]   link_address,
    output wire [17:0]   link_code,

    output wire [7:0]    congestion,
    output wire          admitted,
    output wire          template_error,
    output wire          corrected_event,
    output wire          uncorrectable_event,
    output wire          mismatch
);

    // own copy of the flush state, to keep its fanout local
    wire [2:0] flushing;
    wire       flushing_mismatch;
    tmr_reg #(.W(1)) flushing_r (.clk(clk), .rst(rst), .d(flush_next), .q(flushing), .mismatch(flushing_mismatch));

    // state codes chosen for the next-state logic: bit 0 is set in every state but
    // IDLE, bit 2 once the copy has started
    localparam [2:0] IDLE = 3'd0, ADMIT = 3'd1, COMMAND = 3'd3, COPY = 3'd7, DONE = 3'd5;

    // copy context: [2:0] state, [8:3] beats to go, [9] second beat of the cell,
    // [10] first cell taken, [11] error; the cells are in buffer_cells
    localparam CW = 12;

    wire [8*3*CW-1:0] context_q;
    reg  [8*3*CW-1:0] context_d;

    wire [23:0]  ticket_scan_q, beat_scan_q;
    wire [8:0]   stage3_port_q;
    wire [11:0]  stage1_q, finish_q;
    wire [50:0]  size_q;
    wire [41:0]  stage3_q;
    wire [26:0]  grant_q;
    // registers whose fields reach ports, events or data paths through copy 0 only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]  done_q;
    wire [56:0]  stage2_q;
    wire [23:0]  take_q;
    wire [8:0]   ticket_select_q;
    wire [35:0]  beat_select_q;
    wire [11:0]  descriptor_q;
    wire [53:0]  commit_q;
    wire [41:0]  write_q;
    wire [38:0]  link_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [23:0]  ticket_scan_d, beat_scan_d, take_d;
    reg  [8:0]   stage3_port_d;
    reg  [8:0]   ticket_select_d;
    reg  [35:0]  beat_select_d;
    reg  [11:0]  stage1_d, finish_d, descriptor_d;
    // the first cell and error bit of copies 1 and 2 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [50:0]  done_d;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [56:0]  stage2_d;
    reg  [50:0]  size_d;
    reg  [41:0]  stage3_d;
    reg  [26:0]  grant_d;
    reg  [53:0]  commit_d;
    reg  [41:0]  write_d;
    reg  [38:0]  link_d;
    reg  [2:0]   pop_c;
    reg  [71:0]  cells_write;
    wire [71:0]  cells_read;
    wire [8:0]   cells_address;

    reg  [71:0]  ticket_raw, descriptor_raw, descriptor_data;
    reg  [287:0] beat_data;

    // ticket fields, corrected where they are used in stage 1; the lookup's status
    // bits and the corrected check bits are not used
    wire        ticket_single, ticket_double;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] ticket_corrected;
    wire [63:0] ticket;
    /* verilator lint_on UNUSEDSIGNAL */
    secded_dec #(.K(64)) ticket_dec (
        .code(ticket_raw), .corrected(ticket_corrected), .data(ticket),
        .single(ticket_single), .double(ticket_double)
    );

    wire [10:0] ticket_length = ticket[42:32];
    wire [1:0]  ticket_kind = ticket[44:43];
    wire [10:0] ticket_trunc = ticket[55:45];
    wire        cut = (ticket_kind == 2'd2) && (ticket_length > ticket_trunc);
    wire [10:0] stored = cut ? ticket_trunc - 11'd4 : ticket_length;
    wire        ticket_drop = ticket_double || (ticket_kind == 2'd0);

    // The sized fields wait in the triplicated stage 2 register, and the stamp as a
    // codeword of its own, so that no plain register holds a field without its check
    // bits. The sizes and the template are worked out from copy 0.
    wire [10:0] stage2_stored = stage2_q[15:5];
    wire [1:0]  stage2_kind = stage2_q[17:16];
    wire        stage2_cut = stage2_q[18];
    wire [5:0]  stored_beats = stage2_stored[10:5] + {5'd0, |stage2_stored[4:0]};
    wire [4:0]  stored_cells = stage2_stored[10:6] + {4'd0, |stage2_stored[5:0]};
    wire [1:0]  egress_kind = (stage2_kind == 2'd3) ? 2'd3 : stage2_cut ? 2'd2 : 2'd1;

    wire [38:0] stamp_code;
    reg  [38:0] stamp_pending;
    secded_enc #(.K(32)) stamp_enc (.data(ticket[31:0]), .code(stamp_code));

    wire [71:0] descriptor_next;
    wire        descriptor_single, descriptor_double;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] descriptor_unused;
    /* verilator lint_on UNUSEDSIGNAL */
    secded_dec #(.K(64), .MARK(1)) descriptor_dec (
        .code(descriptor_raw), .corrected(descriptor_next), .data(descriptor_unused),
        .single(descriptor_single), .double(descriptor_double)
    );

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [7:0]  ticket_scan = ticket_scan_q[c*8 +: 8];
            wire [7:0]  beat_scan = beat_scan_q[c*8 +: 8];
            wire        stage1_valid = stage1_q[c*4];
            wire [2:0]  stage1_port = stage1_q[c*4 + 1 +: 3];
            wire        stage2_valid = stage2_q[c*19];
            wire [2:0]  stage2_port = stage2_q[c*19 + 1 +: 3];
            wire        stage2_drop = stage2_q[c*19 + 4];
            wire        stage2_quarantine = stage2_q[c*19 + 16 +: 2] == 2'd3;
            wire        size_valid = size_q[c*17];
            wire [2:0]  size_port = size_q[c*17 + 1 +: 3];
            wire [5:0]  size_beats = size_q[c*17 + 4 +: 6];
            wire [4:0]  size_cells = size_q[c*17 + 10 +: 5];
            wire        size_quarantine = size_q[c*17 + 15];
            wire        size_drop = size_q[c*17 + 16];
            wire        stage3_valid = stage3_q[c*14];
            wire        stage3_quarantine = stage3_q[c*14 + 1];
            wire [4:0]  stage3_cells = stage3_q[c*14 + 2 +: 5];
            wire        stage3_drop = stage3_q[c*14 + 7];
            wire [5:0]  stage3_beats = stage3_q[c*14 + 8 +: 6];
            wire [2:0]  stage3_port = stage3_port_q[c*3 +: 3];
            wire        commit_valid = commit_q[c*18];
            wire        commit_admit = commit_q[c*18 + 1];
            wire [2:0]  commit_index = commit_q[c*18 + 2 +: 3];
            wire [5:0]  commit_beats = commit_q[c*18 + 12 +: 6];
            wire [7:0]  grant = grant_q[c*9 +: 8];
            wire        grant_needs = grant_q[c*9 + 8];
            wire        granted = |grant;
            wire        done_valid = done_q[c*4];
            wire [2:0]  done_port = done_q[c*4 + 1 +: 3];
            wire        finish_valid = finish_q[c*4];
            wire [2:0]  finish_port = finish_q[c*4 + 1 +: 3];
            wire        flush = flushing[c];
            wire        even = !phase[c];

            wire [11:0] cell_reserve = cfg_cell_reserve[c*12 +: 12];
            wire [11:0] queue_reserve = cfg_queue_reserve[c*12 +: 12];
            wire [11:0] free_cells = available[c*12 +: 12];
            wire [11:0] monitor = monitor_total[c*12 +: 12];
            wire [7:0]  merge_busy = merge_full[c*8 +: 8];
            wire [2:0]  stocked = stock[c*3 +: 3];
            wire [11:0] next_cell = head[c*12 +: 12];

            // the port scanned in the previous cycle
            assign cells_address[c*3 +: 3] = {|{beat_scan[0], beat_scan[7:5]}, |{beat_scan[0], beat_scan[7], beat_scan[4:3]},
                                              |{beat_scan[0], beat_scan[6], beat_scan[4], beat_scan[2]}};

            // per-port views of this copy's contexts
            wire [7:0]  idle, copying, half, started, error;
            wire [47:0] beats_all;
            genvar v;
            for (v = 0; v < 8; v = v + 1) begin : view
                assign idle[v] = context_q[(v*3 + c)*CW +: 3] == IDLE;
                assign copying[v] = context_q[(v*3 + c)*CW +: 3] == COPY;
                assign beats_all[v*6 +: 6] = context_q[(v*3 + c)*CW + 3 +: 6];
                assign half[v] = context_q[(v*3 + c)*CW + 9];
                assign started[v] = context_q[(v*3 + c)*CW + 10];
                assign error[v] = context_q[(v*3 + c)*CW + 11];
            end

            // the cell and first cell of the port scanned in the previous cycle,
            // which is the only port that can be granted
            wire [11:0] granted_cell = cells_read[c*24 +: 12];
            wire [11:0] granted_first = cells_read[c*24 + 12 +: 12];

            // admission: a ticket is selected in an even cycle and moves one stage
            // per cycle (latch, correct, size, reserve, decide), so decisions are
            // two cycles apart and each one sees the counters after the previous commit;
            // the ticket scan is one-hot, so a port is chosen by one test of the scanned port
            wire [2:0] scan_index = {|ticket_scan[7:4], |{ticket_scan[7:6], ticket_scan[3:2]},
                                     |{ticket_scan[7], ticket_scan[5], ticket_scan[3], ticket_scan[1]}};
            wire [2:0] beat_index = {|beat_scan[7:4], |{beat_scan[7:6], beat_scan[3:2]},
                                     |{beat_scan[7], beat_scan[5], beat_scan[3], beat_scan[1]}};
            wire       select_any = even && !flush && |(ticket_scan & ticket_valid & idle);
            wire [7:0] select = select_any ? ticket_scan : 8'd0;
            wire [2:0] select_port = scan_index;
            wire       decide = stage3_valid && !flush;

            wire [12:0] need = stage3_quarantine ? {8'd0, stage3_cells} : {8'd0, stage3_cells} + {1'b0, cell_reserve};
            // the monitor total stays below 2,048 less the queue reserve, or below 2,048 for quarantine
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] monitor_reserved = {1'b0, monitor} + {1'b0, queue_reserve};
            /* verilator lint_on UNUSEDSIGNAL */
            wire monitor_room = stage3_quarantine ? !monitor[11] : !queue_reserve[11] && (monitor_reserved[12:11] == 2'b00);
            wire admit = !stage3_drop && ({1'b0, free_cells} >= need) && monitor_room &&
                         (!stage3_quarantine || !capture_full[c]) && !merge_busy[stage3_port];

            // beats: one port per cycle in rotation, granted in one cycle and taken in the next
            wire cell_ok = (stocked >= 3'd2) || ((stocked == 3'd1) && !(granted && grant_needs));
            wire [7:0] eligible = flush ? 8'd0 : (beat_scan & copying & beat_valid & (half | {8{cell_ok}}));
            wire [7:0] take = flush ? 8'd0 : (grant & beat_valid);
            wire       take_any = |take;
            wire [2:0] take_port = {|grant[7:4], |{grant[7:6], grant[3:2]}, |{grant[7], grant[5], grant[3], grant[1]}};

            reg  [CW-1:0] x;
            reg  [2:0]  state;
            reg  [5:0]  beats;
            integer p;

            // the granted port's fields, picked by its number; every use of them is
            // qualified by the grant, except the half bit of the write request
            wire [87:0] port_fields;
            wire [5:0]  granted_beats;
            wire        granted_end, granted_bad, granted_error, granted_started, granted_picked_half;
            for (v = 0; v < 8; v = v + 1) begin : fields
                assign port_fields[v*11 +: 11] = {beat_uncorrectable[v], beat_last[v], error[v], started[v], half[v],
                                                  beats_all[v*6 +: 6]};
            end
            buffer_mux8 #(.W(11)) granted_mux (.data(port_fields), .select(beat_select_q[c*12 + 9 +: 3]),
                                               .y({granted_bad, granted_end, granted_error, granted_started,
                                                   granted_picked_half, granted_beats}));
            wire       granted_half = granted && granted_picked_half;

            wire       granted_last = granted_beats == 6'd1;
            wire       beat_wrong = granted_bad || (granted_end != granted_last);
            wire [5:0] beats_left = granted_beats - 6'd1;

            always @* begin
                pop_c[c] = !flush && granted && grant_needs;

                ticket_scan_d[c*8 +: 8] = even ? ticket_scan : {ticket_scan[6:0], ticket_scan[7]};
                ticket_select_d[c*3 +: 3] = even ? scan_index : scan_index + 3'd1;
                beat_scan_d[c*8 +: 8] = {beat_scan[6:0], beat_scan[7]};
                beat_select_d[c*12 +: 12] = {4{beat_index}};
                take_d[c*8 +: 8] = select;
                stage1_d[c*4 +: 4] = {select_port, select_any};
                stage2_d[c*19 +: 19] = {cut, ticket_kind, stored, ticket_drop, stage1_port, stage1_valid && !flush};
                size_d[c*17 +: 17] = {stage2_drop, stage2_quarantine, stored_cells, stored_beats, stage2_port,
                                      stage2_valid && !flush};
                stage3_d[c*14 +: 14] = {size_beats, size_drop, size_cells, size_quarantine, size_valid && !flush};
                stage3_port_d[c*3 +: 3] = size_port;
                commit_d[c*18 +: 18] = {stage3_beats, stage3_drop, stage3_quarantine, stage3_cells, stage3_port, admit, decide};
                grant_d[c*9 +: 9] = {|(beat_scan & ~half), eligible};
                write_d[c*14 +: 14] = {grant_needs ? next_cell : granted_cell, granted_half, take_any};
                link_d[c*13 +: 13] = {granted_cell, take_any && grant_needs && granted_started};
                // the first cell and error bit of a finished frame travel with it
                done_d[c*17 +: 17] = {granted_error || beat_wrong, granted_first, take_port, take_any && granted_last && !flush};

                // a granted beat that needs a cell moves the port's cells, in step
                // with the pop; otherwise the scanned port's entry is rewritten
                // with its voted value
                cells_write[c*24 +: 24] = {granted_first, granted_cell};
                if (granted && grant_needs) cells_write[c*24 +: 24] = {granted_started ? granted_first : next_cell, next_cell};
                finish_d[c*4 +: 4] = {done_port, done_valid && !flush};
                descriptor_d[c*4 +: 4] = {finish_port, finish_valid && !flush && !flush_start && !descriptor_double};

                for (p = 0; p < 8; p = p + 1) begin
                    x = context_q[(p*3 + c)*CW +: CW];
                    state = x[2:0];
                    beats = x[8:3];

                    if (select[p]) x[2:0] = ADMIT;
                    if (commit_valid && commit_index == p[2:0]) begin
                        x[2:0] = COMMAND;
                        x[8:3] = commit_admit ? commit_beats : 6'd0;
                    end

                    // copy command
                    if (state == COMMAND && !flush && copy_ready[p]) begin
                        x[2:0] = (beats == 6'd0) ? IDLE : COPY;
                        x[11:9] = 3'b000;
                    end

                    // beat taken
                    if (take[p]) begin
                        x[8:3] = beats_left;
                        x[9] = !half[p];
                        x[10] = 1'b1;
                        if (beat_wrong) x[11] = 1'b1;
                        if (granted_last) x[2:0] = DONE;
                    end

                    if (done_valid && done_port == p[2:0]) x[2:0] = IDLE;

                    // flush: a taken ticket still gets its command, as a skip
                    if (flush) begin
                        if (state == ADMIT || state == COMMAND) begin
                            x[2:0] = COMMAND;
                            x[8:3] = 6'd0;
                        end
                        if (state == COPY || state == DONE) x[2:0] = IDLE;
                    end

                    context_d[(p*3 + c)*CW +: CW] = x;
                end
            end

            assign commit[c] = commit_valid && commit_admit;
            assign commit_port[c*3 +: 3] = commit_index;
            assign commit_cells[c*5 +: 5] = commit_q[c*18 + 5 +: 5];
            assign commit_quarantine[c] = commit_q[c*18 + 10];
        end
    endgenerate

    // cells and first cells of the ports, one distributed RAM per copy, read
    // through a vote so that a flipped entry is masked and rewritten; the write
    // lands a cycle late to keep the beat handshake off the RAM's write data, and
    // a port's entry is next read seven cycles after that
    reg  [71:0] cells_pending;
    reg  [8:0]  cells_pending_address;
    always @(posedge clk) begin
        cells_pending <= cells_write;
        cells_pending_address <= cells_address;
    end

    wire [71:0] cells_stored;
    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : cells
            buffer_cells ram (.clk(clk), .write_address(cells_pending_address[r*3 +: 3]),
                              .write_data(cells_pending[r*24 +: 24]), .read_address(cells_address[r*3 +: 3]),
                              .read_data(cells_stored[r*24 +: 24]));
            tmr_vote #(.W(24)) vote (.a(cells_stored[23:0]), .b(cells_stored[47:24]), .c(cells_stored[71:48]),
                                     .y(cells_read[r*24 +: 24]));
        end
    endgenerate

    // A copy that differs from the others is counted once as a voter error, since the
    // rewrite lands before the entry's next read. The compare is registered to keep it
    // off the read path.
    reg cells_disagree;
    always @(posedge clk)
        cells_disagree <= |((cells_stored[23:0] ^ cells_stored[47:24]) | (cells_stored[47:24] ^ cells_stored[71:48]));

    wire [7:0] copy_mismatch;
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : port
            localparam [2:0] PORT = n;
            tmr_reg #(.W(CW)) context_r (.clk(clk), .rst(rst), .d(context_d[n*3*CW +: 3*CW]), .q(context_q[n*3*CW +: 3*CW]),
                                         .mismatch(copy_mismatch[n]));

            assign ticket_take[n] = take_q[n];
            assign copy_valid[n] = (context_q[n*3*CW +: 3] == COMMAND) && !flushing[0];
            assign copy_beats[n*6 +: 6] = context_q[n*3*CW + 3 +: 6];
            assign beat_ready[n] = grant_q[n] && !flushing[0];
            assign congestion[n] = commit_q[0] && !commit_q[1] && !commit_q[11] && (commit_q[4:2] == PORT);
        end
    endgenerate

    wire [16:0] control_mismatch;
    tmr_reg #(.W(8), .RESET(8'd1)) ticket_scan_r (.clk(clk), .rst(rst), .d(ticket_scan_d), .q(ticket_scan_q), .mismatch(control_mismatch[0]));
    tmr_reg #(.W(8), .RESET(8'd1)) beat_scan_r (.clk(clk), .rst(rst), .d(beat_scan_d), .q(beat_scan_q), .mismatch(control_mismatch[1]));
    tmr_reg #(.W(8))  take_r (.clk(clk), .rst(rst), .d(take_d), .q(take_q), .mismatch(control_mismatch[2]));
    tmr_reg #(.W(4))  stage1_r (.clk(clk), .rst(rst), .d(stage1_d), .q(stage1_q), .mismatch(control_mismatch[3]));
    tmr_reg #(.W(19)) stage2_r (.clk(clk), .rst(rst), .d(stage2_d), .q(stage2_q), .mismatch(control_mismatch[4]));
    // the wide data multiplexers take their own copies of the scan and grant as port
    // numbers, the beat one in four copies to share out the fanout
    tmr_reg #(.W(3)) ticket_select_r (.clk(clk), .rst(rst), .d(ticket_select_d), .q(ticket_select_q),
                                      .mismatch(control_mismatch[15]));
    tmr_reg #(.W(12)) beat_select_r (.clk(clk), .rst(rst), .d(beat_select_d), .q(beat_select_q), .mismatch(control_mismatch[16]));
    tmr_reg #(.W(17)) size_r (.clk(clk), .rst(rst), .d(size_d), .q(size_q), .mismatch(control_mismatch[14]));
    tmr_reg #(.W(14)) stage3_r (.clk(clk), .rst(rst), .d(stage3_d), .q(stage3_q), .mismatch(control_mismatch[5]));
    tmr_reg #(.W(3))  stage3_port_r (.clk(clk), .rst(rst), .d(stage3_port_d), .q(stage3_port_q), .mismatch(control_mismatch[6]));
    tmr_reg #(.W(18)) commit_r (.clk(clk), .rst(rst), .d(commit_d), .q(commit_q), .mismatch(control_mismatch[7]));
    tmr_reg #(.W(9))  grant_r (.clk(clk), .rst(rst), .d(grant_d), .q(grant_q), .mismatch(control_mismatch[8]));
    tmr_reg #(.W(14)) write_r (.clk(clk), .rst(rst), .d(write_d), .q(write_q), .mismatch(control_mismatch[9]));
    tmr_reg #(.W(13)) link_r (.clk(clk), .rst(rst), .d(link_d), .q(link_q), .mismatch(control_mismatch[10]));
    tmr_reg #(.W(4))  done_r (.clk(clk), .rst(rst), .d({done_d[34 +: 4], done_d[17 +: 4], done_d[0 +: 4]}), .q(done_q),
                              .mismatch(control_mismatch[11]));
    tmr_reg #(.W(4))  finish_r (.clk(clk), .rst(rst), .d(finish_d), .q(finish_q), .mismatch(control_mismatch[12]));
    tmr_reg #(.W(4))  descriptor_r (.clk(clk), .rst(rst), .d(descriptor_d), .q(descriptor_q), .mismatch(control_mismatch[13]));

    // data path, one copy: ticket, beat and descriptor codewords
    wire [71:0]  ticket_next;
    wire [287:0] beat_next;
    buffer_mux8 #(.W(72)) ticket_mux (.data(ticket_code), .select(ticket_select_q[2:0]), .y(ticket_next));

    genvar g, k;
    generate
        for (g = 0; g < 4; g = g + 1) begin : beat_group
            wire [575:0] group_code;
            for (k = 0; k < 8; k = k + 1) begin : port_words
                assign group_code[k*72 +: 72] = beat_code[k*288 + g*72 +: 72];
            end
            buffer_mux8 #(.W(72)) beat_mux (.data(group_code), .select(beat_select_q[g*3 +: 3]), .y(beat_next[g*72 +: 72]));
        end
    endgenerate

    // the stamp, stored length and kinds wait in a descriptor template, one
    // SECDED word per port, written with the first cell and error bit clear; the
    // stamp's codeword is added to that of the other fields, because the check bits
    // are linear and a (72,64) word whose upper half is zero has the (39,32) check
    // bits with a zero seventh Hamming bit
    wire [71:0] fields_code;
    secded_enc #(.K(64)) template_enc (
        .data({1'b0, stage2_q[3:1], 1'b0, stage2_kind, egress_kind, stage2_stored, 44'd0}),
        .code(fields_code)
    );
    wire [71:0] template_code = fields_code ^ {stamp_pending[38], 1'b0, stamp_pending[37:32], 32'd0, stamp_pending[31:0]};

    // template scrub, per copy: write-back, decode, address
    wire [14:0] template_scrub_q;
    reg  [14:0] template_scrub_d;
    wire        template_scrub_mismatch;

    // a scrub write-back takes the write port two cycles after its read, which is
    // kept free of template writes; the pending word takes the decoded scrub word in
    // the cycle after that read, since no sized ticket is then in stage 2
    wire       template_scrub_write = template_scrub_q[4];
    wire [2:0] template_scrub_address = template_scrub_q[2:0];
    reg [71:0] template_pending;
    (* ram_style = "distributed" *) reg [71:0] templates [0:7];
    integer word;
    initial for (word = 0; word < 8; word = word + 1) templates[word] = 72'd0;
    always @(posedge clk) begin
        stamp_pending <= stamp_code;
        template_pending <= stage2_q[0] ? template_code : descriptor_next;
        if (size_q[0] || template_scrub_write)
            templates[size_q[0] ? size_q[3:1] : template_scrub_address] <= template_pending;
    end

    // the check bits are linear, so the late fields are added by XOR with their own
    // code, and a single error in the template is then corrected with the whole word;
    // the error bit arrives late in the cycle, so its share is a constant mask applied last
    wire [71:0] first_code, error_code;
    secded_enc #(.K(64)) first_enc (.data({20'd0, done_d[15:4], 32'd0}), .code(first_code));
    secded_enc #(.K(64)) error_enc (.data({4'd0, 1'b1, 59'd0}), .code(error_code));
    wire [71:0] late_code = done_d[16] ? first_code ^ error_code : first_code;

    // the first cell and error bit ride to the descriptor as part of a codeword,
    // and the new cell to the link RAM as its own codeword
    reg  [71:0] late_pending;
    reg  [17:0] link_pending;
    wire [17:0] link_next;
    secded_enc #(.K(12)) link_enc (.data(head[11:0]), .code(link_next));
    always @(posedge clk) begin
        late_pending <= late_code;
        link_pending <= link_next;
    end

    // a port's template is read when its frame is done, and the scrub's word in the
    // other cycles, without the late fields
    wire [2:0] template_read_address = done_q[0] ? done_q[3:1] : template_scrub_address;
    wire template_decode = template_scrub_q[3];
    wire template_marked = descriptor_double && descriptor_raw[71:64] == descriptor_next[71:64];

    // each register is read only in the cycle after a valid stage, so all load every cycle
    reg template_bad, fixed_event, bad_event;
    always @(posedge clk) begin
        fixed_event <= (stage1_q[0] && ticket_single && !ticket_double) || ((finish_q[0] || template_decode) && descriptor_single);
        bad_event <= (stage1_q[0] && ticket_double) || (finish_q[0] && descriptor_double) ||
                     (template_decode && descriptor_double && !template_marked);
        ticket_raw <= ticket_next;
        beat_data <= beat_next;
        descriptor_raw <= templates[template_read_address] ^ (done_q[0] ? late_pending : 72'd0);
        descriptor_data <= descriptor_next;
        template_bad <= finish_q[0] && descriptor_double;
    end

    // template scrub, one word at a time: read in a cycle without a frame done, when no
    // template write is due in that cycle or the next two, decoded in the next cycle
    // and written back in the one after; an uncorrectable word is written back marked,
    // so later passes count it no more
    generate
        for (c = 0; c < 3; c = c + 1) begin : template_copy
            wire [2:0] address = template_scrub_q[c*5 +: 3];
            wire       decoding = template_scrub_q[c*5 + 3];
            wire       writing = template_scrub_q[c*5 + 4];
            wire       reading = !decoding && !writing && !done_q[c*4] && !stage1_q[c*4] && !stage2_q[c*19] && !size_q[c*17];
            wire       found = decoding && (descriptor_single || (descriptor_double && !template_marked));
            always @* begin
                template_scrub_d[c*5 +: 3] = (decoding && !found) || writing ? address + 3'd1 : address;
                template_scrub_d[c*5 + 3] = reading;
                template_scrub_d[c*5 + 4] = found;
            end
        end
    endgenerate
    tmr_reg #(.W(5)) template_scrub_r (.clk(clk), .rst(rst), .d(template_scrub_d), .q(template_scrub_q),
                                       .mismatch(template_scrub_mismatch));

    assign descriptor_valid = descriptor_q[0];
    assign descriptor_port = descriptor_q[3:1];
    assign descriptor_code = descriptor_data;
    assign pop = pop_c;
    assign data_write = write_q[0];
    assign data_address = write_q[13:1];
    assign data_code = beat_data;
    assign link_write = link_q[0];
    assign link_address = link_q[12:1];
    assign link_code = link_pending;
    assign admitted = commit_q[0] && commit_q[1];
    assign template_error = template_bad;
    assign corrected_event = fixed_event;
    assign uncorrectable_event = bad_event;
    assign mismatch = |{copy_mismatch, control_mismatch, flushing_mismatch, template_scrub_mismatch, cells_disagree};

`ifdef TMR_FAULT
    // codeword fault hooks for the testbench, never synthesized; the beat site has
    // one address for each of its four codewords
    import "DPI-C" context function int code_fault_register(input string name, input int slot, input int depth,
                                                            input int width);
    export "DPI-C" function code_fault_flip;

    function void code_fault_flip(input int slot, input int address, input int index);
        case (slot)
            0: template_pending[index] = ~template_pending[index];
            1: templates[address[2:0]][index] = ~templates[address[2:0]][index];
            2: late_pending[index] = ~late_pending[index];
            3: descriptor_raw[index] = ~descriptor_raw[index];
            4: link_pending[index] = ~link_pending[index];
            5: ticket_raw[index] = ~ticket_raw[index];
            6: stamp_pending[index] = ~stamp_pending[index];
            7: beat_data[address[1:0] * 72 + index] = ~beat_data[address[1:0] * 72 + index];
            default: descriptor_data[index] = ~descriptor_data[index];
        endcase
    endfunction

    int code_fault_id [0:8];
    initial begin
        code_fault_id[0] = code_fault_register("template_pending", 0, 1, 72);
        code_fault_id[1] = code_fault_register("templates", 1, 8, 72);
        code_fault_id[2] = code_fault_register("late_pending", 2, 1, 72);
        code_fault_id[3] = code_fault_register("descriptor_raw", 3, 1, 72);
        code_fault_id[4] = code_fault_register("link_pending", 4, 1, 18);
        code_fault_id[5] = code_fault_register("ticket_raw", 5, 1, 72);
        code_fault_id[6] = code_fault_register("stamp_pending", 6, 1, 39);
        code_fault_id[7] = code_fault_register("beat_data", 7, 4, 72);
        code_fault_id[8] = code_fault_register("descriptor_data", 8, 1, 72);
    end
`endif

endmodule
