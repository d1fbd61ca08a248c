module shared_buffer (
    input  wire          core_clk,
    input  wire [2:0]    core_rst,
    // tickets
    input  wire [7:0]    ticket_valid,
    input  wire [575:0]  ticket_code,
    output wire [7:0]    ticket_take,
    // ingress data, per port
    output wire [7:0]    copy_valid,
    output wire [47:0]   copy_beats,      // port n at [6n +: 6]
    input  wire [7:0]    copy_ready,
    input  wire [7:0]    beat_valid,
    input  wire [2303:0] beat_code,       // port n at [288n +: 288]
    input  wire [7:0]    beat_last,
    input  wire [7:0]    beat_uncorrectable,
    output wire [7:0]    beat_ready,
    output wire          flush,
    // descriptors to the merge
    output wire          descriptor_valid,
    output wire [2:0]    descriptor_port,
    output wire [71:0]   descriptor_code,
    input  wire [7:0]    merge_pop,       // a head left port n's merge queue
    input  wire          merge_error,     // uncorrectable merge queue word, rebuild
    // releases from the merge
    input  wire          release_valid,
    input  wire [35:0]   release_code,    // output queue entry
    input  wire          release_capture, // also into the capture queue
    input  wire          release_unreserve_capture, // late quarantine frame
    // configuration
    input  wire [35:0]   cfg_cell_reserve,    // 3 x 12
    input  wire [35:0]   cfg_queue_reserve,   // 3 x 12
    // egress beat streams, 0 monitor, 1 capture
    output wire [1:0]    egress_valid,
    output wire [575:0]  egress_beat,     // stream s at [288s +: 288]
    output wire [71:0]   egress_info,     // output queue entry codeword, stream s at [36s +: 36]
    output wire [1:0]    egress_first,
    output wire [1:0]    egress_last,
    output wire [1:0]    egress_error,    // uncorrectable word in this beat
    input  wire [1:0]    egress_ready,
    // core_clk event pulses
    output wire [15:0]   events,
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    wire        clk = core_clk;
    wire [2:0]  rst = core_rst;
    wire        rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

    // flush and rebuild
    wire [14:0] flush_q;
    reg  [14:0] flush_d;
    wire [2:0]  flushing;
    wire [2:0]  flush_next;
    wire        flush_start;

    // read slots: the monitor reader issues in even cycles, the capture reader in odd ones
    wire [2:0]  phase_q;
    wire [2:0]  phase_d = ~phase_q;

    // releases, registered on entry
    wire [8:0]  release_q;
    reg  [8:0]  release_d;
    reg  [35:0] release_entry;

    // read requests, registered in front of the RAMs; the RAM ports take copy 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0] beat_request_q;
    wire [38:0] link_request_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [41:0] beat_request_d;
    reg  [38:0] link_request_d;

    wire [2:0]  commit, commit_quarantine, pop, returned;
    wire [8:0]  commit_port;
    wire [14:0] commit_cells;
    wire [35:0] available, monitor_total, head;
    wire [2:0]  capture_full;
    wire [23:0] merge_full;
    wire [8:0]  stock;
    wire [2:0]  push;
    wire [35:0] push_cell;

    wire        data_write, link_write;
    wire [12:0] data_address;
    wire [287:0] data_code;
    wire [11:0] link_address;
    wire [17:0] link_code;
    wire [7:0]  congestion;
    wire        admitted;

    wire        data_uncorrectable;
    wire [287:0] data_read_code;
    wire        link_valid, link_uncorrectable;
    // the readers tag their own reads, and link check bits end at the RAM decoder
    /* verilator lint_off UNUSEDSIGNAL */
    wire        data_valid;
    wire [17:0] link_read_code;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [2:0]  monitor_queue_ready, capture_queue_ready, monitor_queue_read, capture_queue_read;
    wire [2:0]  monitor_taken, capture_taken;
    wire        monitor_entry_valid, capture_entry_valid, monitor_entry_uncorrectable, capture_entry_uncorrectable;
    wire [35:0] monitor_entry_code, capture_entry_code;
    wire        monitor_queue_error, capture_queue_error, free_list_error, template_error;

    wire [2:0]  monitor_beat_read, capture_beat_read, monitor_link_read, capture_link_read;
    wire [38:0] monitor_passed, capture_passed, capture_lead;
    wire [35:0] monitor_link_address, capture_link_address;
    // the requests take their cell from the link address, the beat address only for its half bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [38:0] monitor_beat_address, capture_beat_address;
    wire [35:0] monitor_free_cell, capture_free_cell;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  monitor_free, capture_free, monitor_advanced, capture_advanced;
    wire        monitor_sent, capture_sent, monitor_discarded, capture_discarded;

    wire [8:0]  mismatch;
    wire [5:0]  corrected, uncorrectable;

    assign flush_start = (link_valid && link_uncorrectable) || free_list_error || monitor_queue_error || capture_queue_error ||
                         template_error || merge_error;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [4:0] timer = flush_q[c*5 +: 5];

            // A reader reads, follows a link and frees a cell only in its own slot, and
            // always at the cell it walks, so one multiplexer on the slot serves the
            // three requests. Its output is not used in a cycle without a request.
            wire [11:0] walk_cell = phase_q[c] ? capture_link_address[c*12 +: 12] : monitor_link_address[c*12 +: 12];
            wire        walk_half = phase_q[c] ? capture_beat_address[c*13] : monitor_beat_address[c*13];

            assign flushing[c] = timer != 5'd0;
            assign flush_next[c] = flush_d[c*5 +: 5] != 5'd0;
            assign push[c] = monitor_free[c] || capture_free[c];
            assign push_cell[c*12 +: 12] = walk_cell;
            assign capture_lead[c*13 +: 13] = capture_passed[c*13 +: 13] - monitor_passed[c*13 +: 13];

            // hold the rebuild long enough for every RAM read and merge step in flight to finish
            always @* begin
                flush_d[c*5 +: 5] = flush_start ? 5'd16 : flushing[c] ? timer - 5'd1 : 5'd0;
                release_d[c*3 +: 3] = flushing[c] ? 3'b000 : {release_unreserve_capture, release_capture, release_valid};
                beat_request_d[c*14 +: 14] = {walk_cell, walk_half, monitor_beat_read[c] || capture_beat_read[c]};
                link_request_d[c*13 +: 13] = {walk_cell, monitor_link_read[c] || capture_link_read[c]};
            end
        end
    endgenerate

    wire [5:0] control_mismatch;
    tmr_reg #(.W(5))  flush_r (.clk(clk), .rst(rst), .d(flush_d), .q(flush_q), .mismatch(control_mismatch[0]));
    tmr_reg #(.W(1))  phase_r (.clk(clk), .rst(rst), .d(phase_d), .q(phase_q), .mismatch(control_mismatch[1]));
    tmr_reg #(.W(3))  release_r (.clk(clk), .rst(rst), .d(release_d), .q(release_q), .mismatch(control_mismatch[2]));
    tmr_reg #(.W(14)) beat_request_r (.clk(clk), .rst(rst), .d(beat_request_d), .q(beat_request_q), .mismatch(control_mismatch[3]));
    tmr_reg #(.W(13)) link_request_r (.clk(clk), .rst(rst), .d(link_request_d), .q(link_request_q), .mismatch(control_mismatch[4]));

    // the flush leaves from its own register, so the ingress readers and the merge
    // get a voter output instead of the timer test; only copy 0 leaves the unit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] flush_out;
    /* verilator lint_on UNUSEDSIGNAL */
    tmr_reg #(.W(1))  flush_out_r (.clk(clk), .rst(rst), .d(flush_next), .q(flush_out), .mismatch(control_mismatch[5]));

    always @(posedge clk) release_entry <= release_code;

    wire [2:0] release_write = {release_q[6], release_q[3], release_q[0]};
    wire [2:0] release_capture_write = {release_q[6] && release_q[7], release_q[3] && release_q[4], release_q[0] && release_q[1]};
    wire [2:0] unreserve = {release_q[8], release_q[5], release_q[2]};

    buffer_copy copy_engine (
        .clk(clk), .rst(rst), .flush_next(flush_next), .flush_start(flush_start), .phase(phase_q),
        .ticket_valid(ticket_valid), .ticket_code(ticket_code), .ticket_take(ticket_take),
        .copy_valid(copy_valid), .copy_beats(copy_beats), .copy_ready(copy_ready),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_last(beat_last),
        .beat_uncorrectable(beat_uncorrectable), .beat_ready(beat_ready),
        .descriptor_valid(descriptor_valid), .descriptor_port(descriptor_port), .descriptor_code(descriptor_code),
        .cfg_cell_reserve(cfg_cell_reserve), .cfg_queue_reserve(cfg_queue_reserve),
        .available(available), .monitor_total(monitor_total), .capture_full(capture_full), .merge_full(merge_full),
        .commit(commit), .commit_port(commit_port), .commit_cells(commit_cells), .commit_quarantine(commit_quarantine),
        .stock(stock), .head(head), .pop(pop),
        .data_write(data_write), .data_address(data_address), .data_code(data_code),
        .link_write(link_write), .link_address(link_address), .link_code(link_code),
        .congestion(congestion), .admitted(admitted),
        .template_error(template_error), .corrected_event(corrected[5]), .uncorrectable_event(uncorrectable[5]),
        .mismatch(mismatch[0])
    );

    buffer_reserve reserve (
        .clk(clk), .rst(rst), .flush_next(flush_next),
        .commit(commit), .commit_port(commit_port), .commit_cells(commit_cells), .commit_quarantine(commit_quarantine),
        .returned(returned), .monitor_return(monitor_taken), .capture_return(capture_taken),
        .unreserve(unreserve), .merge_pop(merge_pop),
        .available(available), .monitor_total(monitor_total), .capture_full(capture_full), .merge_full(merge_full),
        .mismatch(mismatch[1])
    );

    buffer_free_list free_list (
        .clk(clk), .rst(rst), .flush_next(flush_next),
        .pop(pop), .head(head), .stock(stock),
        .push(push), .push_cell(push_cell), .returned(returned),
        .read_error(free_list_error), .corrected_event(corrected[0]), .uncorrectable_event(uncorrectable[0]),
        .mismatch(mismatch[2])
    );

    // frame data, 5,120 beats of four (72,64) codewords, written as they came from the ingress
    ecc_ram #(.K(64), .NC(4), .AW(13), .DEPTH(5120), .OUTPUT_REGISTER(1), .READ_PORT_WRITE_BACK(1), .WRITE_REGISTER(1)) data_ram (
        .clk(clk), .rst(rst),
        .write_enable(data_write), .write_address(data_address), .write_code(data_code),
        .read_enable(beat_request_q[0]), .read_address(beat_request_q[13:1]),
        .read_valid(data_valid), .read_code(data_read_code), .read_uncorrectable(data_uncorrectable),
        .corrected_event(corrected[1]), .uncorrectable_event(uncorrectable[1]),
        .mismatch(mismatch[3])
    );

    // cell links, one read port shared by the readers on their own slots
    ecc_ram #(.K(12), .AW(12), .DEPTH(2560), .OUTPUT_REGISTER(1), .READ_PORT_WRITE_BACK(1)) link_ram (
        .clk(clk), .rst(rst),
        .write_enable(link_write), .write_address(link_address), .write_code(link_code),
        .read_enable(link_request_q[0]), .read_address(link_request_q[12:1]),
        .read_valid(link_valid), .read_code(link_read_code), .read_uncorrectable(link_uncorrectable),
        .corrected_event(corrected[2]), .uncorrectable_event(uncorrectable[2]),
        .mismatch(mismatch[4])
    );

    buffer_queue monitor_queue (
        .clk(clk), .rst(rst), .flush_next(flush_next),
        .write(release_write), .write_code(release_entry),
        .read(monitor_queue_read), .ready(monitor_queue_ready), .taken(monitor_taken),
        .read_valid(monitor_entry_valid), .read_code(monitor_entry_code), .read_uncorrectable(monitor_entry_uncorrectable),
        .read_error(monitor_queue_error), .corrected_event(corrected[3]), .uncorrectable_event(uncorrectable[3]),
        .mismatch(mismatch[5])
    );

    buffer_queue capture_queue (
        .clk(clk), .rst(rst), .flush_next(flush_next),
        .write(release_capture_write), .write_code(release_entry),
        .read(capture_queue_read), .ready(capture_queue_ready), .taken(capture_taken),
        .read_valid(capture_entry_valid), .read_code(capture_entry_code), .read_uncorrectable(capture_entry_uncorrectable),
        .read_error(capture_queue_error), .corrected_event(corrected[4]), .uncorrectable_event(uncorrectable[4]),
        .mismatch(mismatch[6])
    );

    buffer_reader #(.CAPTURE(0), .DELAY(4)) monitor_reader (
        .clk(clk), .rst(rst), .flush_next(flush_next), .slot(~phase_q),
        .queue_ready(monitor_queue_ready), .queue_read(monitor_queue_read),
        .entry_valid(monitor_entry_valid), .entry_code(monitor_entry_code), .entry_uncorrectable(monitor_entry_uncorrectable),
        .beat_read(monitor_beat_read), .beat_address(monitor_beat_address),
        .beat_code(data_read_code), .beat_uncorrectable(data_uncorrectable),
        .link_read(monitor_link_read), .link_address(monitor_link_address),
        .link_cell(link_read_code[11:0]), .link_uncorrectable(link_uncorrectable),
        .passed(monitor_passed), .capture_lead(capture_lead),
        .advanced(monitor_advanced), .other_advanced(capture_advanced),
        .free(monitor_free), .free_cell(monitor_free_cell),
        .egress_valid(egress_valid[0]), .egress_beat(egress_beat[287:0]), .egress_info(egress_info[35:0]),
        .egress_first(egress_first[0]), .egress_last(egress_last[0]), .egress_error(egress_error[0]),
        .egress_ready(egress_ready[0]),
        .sent(monitor_sent), .discarded(monitor_discarded), .mismatch(mismatch[7])
    );

    buffer_reader #(.CAPTURE(1), .DELAY(4)) capture_reader (
        .clk(clk), .rst(rst), .flush_next(flush_next), .slot(phase_q),
        .queue_ready(capture_queue_ready), .queue_read(capture_queue_read),
        .entry_valid(capture_entry_valid), .entry_code(capture_entry_code), .entry_uncorrectable(capture_entry_uncorrectable),
        .beat_read(capture_beat_read), .beat_address(capture_beat_address),
        .beat_code(data_read_code), .beat_uncorrectable(data_uncorrectable),
        .link_read(capture_link_read), .link_address(capture_link_address),
        .link_cell(link_read_code[11:0]), .link_uncorrectable(link_uncorrectable),
        .passed(capture_passed), .capture_lead(capture_lead),
        .advanced(capture_advanced), .other_advanced(monitor_advanced),
        .free(capture_free), .free_cell(capture_free_cell),
        .egress_valid(egress_valid[1]), .egress_beat(egress_beat[575:288]), .egress_info(egress_info[71:36]),
        .egress_first(egress_first[1]), .egress_last(egress_last[1]), .egress_error(egress_error[1]),
        .egress_ready(egress_ready[1]),
        .sent(capture_sent), .discarded(capture_discarded), .mismatch(mismatch[8])
    );


    // event pulses and error flags, registered once
    reg [15:0] events_r;
    reg        voter_error_r, corrected_r, uncorrectable_r;
    always @(posedge clk) begin
        if (rst_voted) begin
            events_r <= 16'd0;
            voter_error_r <= 1'b0;
            corrected_r <= 1'b0;
            uncorrectable_r <= 1'b0;
        end else begin
            events_r <= {3'b000, capture_sent, monitor_sent, monitor_discarded || capture_discarded,
                         flush_start && !flushing[0], admitted, congestion};
            voter_error_r <= |{mismatch, control_mismatch};
            corrected_r <= |corrected;
            uncorrectable_r <= |uncorrectable;
        end
    end

    assign flush = flush_out[0];
    assign events = events_r;
    assign voter_error = voter_error_r;
    assign ecc_corrected = corrected_r;
    assign ecc_uncorrectable = uncorrectable_r;

`ifdef TMR_FAULT
    // codeword fault hook for the testbench, never synthesized
    import "DPI-C" context function int code_fault_register(input string name, input int slot, input int depth,
                                                            input int width);
    export "DPI-C" function code_fault_flip;

    /* verilator lint_off UNUSEDSIGNAL */
    function void code_fault_flip(input int slot, input int address, input int index);
        release_entry[index] = ~release_entry[index];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    int code_fault_id;
    initial code_fault_id = code_fault_register("release_entry", 0, 1, 36);
`endif

endmodule
