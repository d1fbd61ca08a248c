module ordered_merge (
    input  wire          core_clk,
    input  wire [2:0]    core_rst,
    input  wire [95:0]   now,             // timebase, three copies
    input  wire [95:0]   cfg_release_delay,
    input  wire          flush,
    input  wire          descriptor_valid,
    input  wire [2:0]    descriptor_port,
    input  wire [71:0]   descriptor_code,
    output wire [7:0]    merge_pop,
    output wire          release_valid,
    output wire [35:0]   release_code,
    output wire          release_capture,
    output wire          release_unreserve_capture,
    output wire [3:0]    events,          // 0 released, 1 late discard, 2 clamp applied, 3 reserved
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    // position of the pair (low, high), low < high, in the 28-bit order matrix
    function integer pair;
        input integer low;
        input integer high;
        pair = low * 7 - low * (low - 1) / 2 + high - low - 1;
    endfunction

    function [2:0] lowest;
        input [7:0] bits;
        integer i;
        begin
            lowest = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (bits[i]) lowest = i[2:0];
        end
    endfunction

    // per-copy input registers, placed next to the compare chains
    (* keep *) reg [95:0] now_copy;
    (* keep *) reg [95:0] delay_copy;
    always @(posedge core_clk) begin
        now_copy <= now;
        delay_copy <= cfg_release_delay;
    end

    // merge queue RAM, port n at words 128n to 128n+127
    wire        ram_write;
    wire [9:0]  ram_write_address;
    wire        ram_read;
    wire [9:0]  ram_read_address;
    wire        ram_read_valid;
    wire        ram_read_uncorrectable;
    wire        ram_corrected, ram_uncorrectable;
    wire        ram_mismatch;
    /* verilator lint_off UNUSEDSIGNAL */
    // check bits, verdict and the spare bit are not carried into the entry
    wire [71:0] ram_read_code;
    /* verilator lint_on UNUSEDSIGNAL */

    ecc_ram #(.K(64), .AW(10)) queue_ram (
        .clk(core_clk), .rst(core_rst),
        .write_enable(ram_write), .write_address(ram_write_address), .write_code(descriptor_code),
        .read_enable(ram_read), .read_address(ram_read_address),
        .read_valid(ram_read_valid), .read_code(ram_read_code), .read_uncorrectable(ram_read_uncorrectable),
        .corrected_event(ram_corrected), .uncorrectable_event(ram_uncorrectable), .mismatch(ram_mismatch)
    );

    // triplicated state
    wire [5:0]   phase_q;          wire [5:0]   phase_d;
    wire [23:0]  valid_q;          wire [23:0]  valid_d;
    wire [767:0] stamp_q;          wire [767:0] stamp_d;
    wire [47:0]  kind_q;           wire [47:0]  kind_d;
    wire [191:0] read_pointer_q;   wire [191:0] read_pointer_d;
    wire [191:0] write_pointer_q;  wire [191:0] write_pointer_d;
    wire [23:0]  queued_q;         wire [23:0]  queued_d;
    wire [83:0]  order_q;          wire [83:0]  order_d;
    wire [23:0]  status_q;         wire [23:0]  status_d;
    wire [23:0]  very_old_q;       wire [23:0]  very_old_d;
    wire [95:0]  cutoff_q;         wire [95:0]  cutoff_d;
    wire [23:0]  choice_q;         wire [23:0]  choice_d;
    wire [95:0]  choice_stamp_q;   wire [95:0]  choice_stamp_d;
    wire [5:0]   verdict_q;        wire [5:0]   verdict_d;
    wire [95:0]  last_released_q;  wire [95:0]  last_released_d;
    wire [2:0]   clamped_q;        wire [2:0]   clamped_d;
    wire [11:0]  stage1_q;         wire [11:0]  stage1_d;
    wire [11:0]  stage2_q;         wire [11:0]  stage2_d;
    wire [11:0]  fill_q;           wire [11:0]  fill_d;
    wire [11:0]  drop_q;           wire [11:0]  drop_d;
    wire [41:0]  out_d;
    /* verilator lint_off UNUSEDSIGNAL */
    // copies 1 and 2 of the outputs only feed their voters
    wire [41:0]  out_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // copy 0 results used by the RAM and the entry path
    wire         lead_release, lead_late, lead_load, lead_taken;

    // head entries, ready-made output queue codewords
    wire [28:0]  load_data = {ram_read_code[62:60], ram_read_code[59], ram_read_code[56:55],
                              ram_read_code[54:44], ram_read_code[43:32]};
    wire [35:0]  load_entry;
    secded_enc #(.K(29)) entry_encoder (.data(load_data), .code(load_entry));

    genvar c, p, q;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [1:0]   phase = phase_q[c*2 +: 2];
            wire [7:0]   valid = valid_q[c*8 +: 8];
            wire [255:0] stamp = stamp_q[c*256 +: 256];
            wire [15:0]  kind = kind_q[c*16 +: 16];
            wire [63:0]  read_pointer = read_pointer_q[c*64 +: 64];
            wire [63:0]  write_pointer = write_pointer_q[c*64 +: 64];
            wire [7:0]   queued = queued_q[c*8 +: 8];
            wire [27:0]  order = order_q[c*28 +: 28];
            wire [7:0]   status = status_q[c*8 +: 8];
            wire [7:0]   very_old = very_old_q[c*8 +: 8];
            wire [31:0]  cutoff = cutoff_q[c*32 +: 32];
            wire [7:0]   choice = choice_q[c*8 +: 8];
            wire [31:0]  choice_stamp = choice_stamp_q[c*32 +: 32];
            wire [1:0]   verdict = verdict_q[c*2 +: 2];
            wire [31:0]  last_released = last_released_q[c*32 +: 32];
            wire         clamped = clamped_q[c];
            wire [3:0]   stage1 = stage1_q[c*4 +: 4];
            wire [3:0]   stage2 = stage2_q[c*4 +: 4];
            wire [3:0]   fill = fill_q[c*4 +: 4];
            wire [3:0]   drop = drop_q[c*4 +: 4];
            wire [31:0]  time_now = now_copy[c*32 +: 32];
            wire [31:0]  delay = delay_copy[c*32 +: 32];

            // C3: the verdict taken in C2 is applied
            wire         releasing = verdict[1] && !flush;
            wire         late = verdict[0];
            wire         kept = releasing && !late;
            wire [7:0]   quarantine_head;
            wire         quarantine = |(choice & quarantine_head);

            // head load from the RAM; a reload whose head stays is dropped in C3
            wire [2:0]   load_port = stage2[2:0];
            wire         cancel = (phase == 2'd3) && !releasing;
            wire         taken = stage2[3] && !cancel;
            wire         load = taken && !ram_read_uncorrectable;
            wire [31:0]  load_stamp = ram_read_code[31:0];

            /* verilator lint_off UNUSEDSIGNAL */
            // only the top bits of the differences are used
            wire [31:0]  due_difference = cutoff - choice_stamp;
            wire [31:0]  late_difference = last_released + ~choice_stamp;
            wire [31:0]  last_age = time_now - last_released;
            /* verilator lint_on UNUSEDSIGNAL */

            // clamp
            wire [31:0]  clamp_stamp = {time_now[31:30] - 2'd1, time_now[29:0]};
            wire         clamp = last_age[31] || (last_age[30] && time_now[29:0] != last_released[29:0]);

            wire [7:0]   age_in_range, age_very_old, nonempty, load_beaten, oldest, fill_candidate, pop;
            wire [32*9-1:0] stamp_terms;
            assign stamp_terms[31:0] = 32'd0;

            for (p = 0; p < 8; p = p + 1) begin : port
                localparam [2:0] PORT = p;
                wire [31:0] head_stamp = stamp[p*32 +: 32];
                wire [7:0]  head_read = read_pointer[p*8 +: 8];
                wire [7:0]  head_write = write_pointer[p*8 +: 8];
                wire [7:0]  read_next = head_read + 8'd1;
                wire [7:0]  write_next = head_write + 8'd1;
                wire        loading = load && load_port == PORT;
                wire        popping = releasing && choice[p];
                wire        writing = descriptor_valid && descriptor_port == PORT;
                wire        filling = fill[3] && fill[2:0] == PORT;
                wire        reloading = releasing && choice[p] && stage2[3];
                wire [7:0]  beaten;

                /* verilator lint_off UNUSEDSIGNAL */
                wire [31:0] age = time_now - head_stamp;
                // the port numbers below the stamps make the borrow settle ties, so bit 34 is set when
                // this head is older than the loaded stamp, or as old and on a lower port
                wire [34:0] load_difference = {head_stamp, PORT} - {load_stamp, load_port};
                /* verilator lint_on UNUSEDSIGNAL */

                assign age_in_range[p] = valid[p] && !age[31];
                assign age_very_old[p] = age[30] && age[29];
                assign nonempty[p] = head_write != head_read;
                assign load_beaten[p] = load_difference[34];
                assign quarantine_head[p] = &kind[p*2 +: 2];
                assign fill_candidate[p] = !valid[p] && queued[p] && !filling
                                           && !(stage1[3] && stage1[2:0] == PORT)
                                           && !(stage2[3] && stage2[2:0] == PORT);

                for (q = 0; q < 8; q = q + 1) begin : rival
                    if (q == p) begin : self
                        assign beaten[q] = 1'b1;
                    end else if (p < q) begin : above
                        assign beaten[q] = !status[q] || order[pair(p, q)];
                    end else begin : below
                        assign beaten[q] = !status[q] || !order[pair(q, p)];
                    end

                    if (p < q) begin : update
                        localparam [2:0] RIVAL = q;
                        localparam integer INDEX = pair(p, q);
                        assign order_d[c*28 + INDEX] = (load && load_port == PORT) ? !load_beaten[q] :
                                                       (load && load_port == RIVAL) ? load_beaten[p] : order[INDEX];
                    end
                end

                assign oldest[p] = status[p] && &beaten;
                assign stamp_terms[(p+1)*32 +: 32] = stamp_terms[p*32 +: 32] | ({32{choice[p]}} & head_stamp);
                assign pop[p] = popping || (drop[3] && drop[2:0] == PORT);

                assign valid_d[c*8 + p] = !flush && ((valid[p] && !popping) || loading);
                assign status_d[c*8 + p] = !flush && (loading || (!popping && ((phase == 2'd0) ? age_in_range[p] : status[p])));
                assign stamp_d[c*256 + p*32 +: 32] = loading ? load_stamp : head_stamp;
                assign kind_d[c*16 + p*2 +: 2] = loading ? ram_read_code[56:55] : kind[p*2 +: 2];
                assign read_pointer_d[c*64 + p*8 +: 8] = flush ? 8'd0 : (filling || reloading) ? read_next : head_read;
                assign write_pointer_d[c*64 + p*8 +: 8] = flush ? 8'd0 : writing ? write_next : head_write;
            end

            wire [2:0] choice_port = {|(choice & 8'hF0), |(choice & 8'hCC), |(choice & 8'hAA)};
            wire [2:0] fill_port = lowest(fill_candidate);

            assign phase_d[c*2 +: 2] = phase + 2'd1;
            assign queued_d[c*8 +: 8] = nonempty;

            // C0: the oldest head among those in range at the last check is chosen from registers
            // alone, which keeps the reload address in C1 short; this cycle's own range check of
            // the chosen head is confirmed in C2, and a head that left the range costs one decision
            assign choice_d[c*8 +: 8] = flush ? 8'd0 : (phase == 2'd0) ? oldest : (phase == 2'd3) ? 8'd0 : choice;
            assign very_old_d[c*8 +: 8] = (phase == 2'd0) ? age_very_old : very_old;
            assign cutoff_d[c*32 +: 32] = (phase == 2'd0) ? time_now - delay : cutoff;

            // C1: stamp of the chosen head, and the read of its successor
            assign choice_stamp_d[c*32 +: 32] = (phase == 2'd1) ? stamp_terms[8*32 +: 32] : choice_stamp;

            // C2: the chosen head is released if its age was in range and at least the delay in C0
            assign verdict_d[c*2 +: 2] = (phase == 2'd2 && !flush) ?
                {|(choice & status) && !due_difference[31] && !delay[31],
                 |(choice & very_old) || !late_difference[31]} : 2'b00;

            // last released stamp, clamped every cycle
            assign last_released_d[c*32 +: 32] = core_rst[c] ? clamp_stamp :
                                                 kept ? choice_stamp :
                                                 clamp ? clamp_stamp : last_released;
            assign clamped_d[c] = kept ? 1'b0 : clamp ? 1'b1 : clamped;

            // RAM reads: the reload in C1, fills for empty heads in the other cycles
            assign stage1_d[c*4 +: 4] = flush ? 4'd0 :
                                        (phase == 2'd1) ? {|(choice & queued), choice_port} : fill;
            assign stage2_d[c*4 +: 4] = flush ? 4'd0 : stage1;
            assign fill_d[c*4 +: 4] = {|fill_candidate && phase != 2'd0 && !flush, fill_port};
            assign drop_d[c*4 +: 4] = {taken && ram_read_uncorrectable && !flush, load_port};

            assign out_d[c*14 +: 14] = {clamp && !clamped && !kept, releasing && late, kept,
                                        releasing && late && quarantine, kept && quarantine, releasing,
                                        flush ? 8'd0 : pop};

            if (c == 0) begin : lead
                assign lead_release = releasing;
                assign lead_late = late;
                assign lead_load = load;
                assign lead_taken = taken;
            end
        end
    endgenerate

    wire [21:0] mismatch;

    tmr_reg #(.W(2))   phase_r (.clk(core_clk), .rst(core_rst), .d(phase_d), .q(phase_q), .mismatch(mismatch[0]));
    tmr_reg #(.W(8))   valid_r (.clk(core_clk), .rst(core_rst), .d(valid_d), .q(valid_q), .mismatch(mismatch[1]));
    tmr_reg #(.W(256)) stamp_r (.clk(core_clk), .rst(core_rst), .d(stamp_d), .q(stamp_q), .mismatch(mismatch[2]));
    tmr_reg #(.W(16))  kind_r (.clk(core_clk), .rst(core_rst), .d(kind_d), .q(kind_q), .mismatch(mismatch[3]));
    tmr_reg #(.W(64))  read_pointer_r (.clk(core_clk), .rst(core_rst), .d(read_pointer_d), .q(read_pointer_q), .mismatch(mismatch[4]));
    tmr_reg #(.W(64))  write_pointer_r (.clk(core_clk), .rst(core_rst), .d(write_pointer_d), .q(write_pointer_q), .mismatch(mismatch[5]));
    tmr_reg #(.W(8))   queued_r (.clk(core_clk), .rst(core_rst), .d(queued_d), .q(queued_q), .mismatch(mismatch[6]));
    tmr_reg #(.W(28))  order_r (.clk(core_clk), .rst(core_rst), .d(order_d), .q(order_q), .mismatch(mismatch[7]));
    tmr_reg #(.W(8))   status_r (.clk(core_clk), .rst(core_rst), .d(status_d), .q(status_q), .mismatch(mismatch[8]));
    tmr_reg #(.W(8))   very_old_r (.clk(core_clk), .rst(core_rst), .d(very_old_d), .q(very_old_q), .mismatch(mismatch[9]));
    tmr_reg #(.W(32))  cutoff_r (.clk(core_clk), .rst(core_rst), .d(cutoff_d), .q(cutoff_q), .mismatch(mismatch[10]));
    tmr_reg #(.W(8))   choice_r (.clk(core_clk), .rst(core_rst), .d(choice_d), .q(choice_q), .mismatch(mismatch[11]));
    tmr_reg #(.W(32))  choice_stamp_r (.clk(core_clk), .rst(core_rst), .d(choice_stamp_d), .q(choice_stamp_q), .mismatch(mismatch[12]));
    tmr_reg #(.W(2))   verdict_r (.clk(core_clk), .rst(core_rst), .d(verdict_d), .q(verdict_q), .mismatch(mismatch[13]));
    // reset goes through the next-state logic, which loads the timebase minus 2^30
    tmr_reg #(.W(32))  last_released_r (.clk(core_clk), .rst(3'b000), .d(last_released_d), .q(last_released_q), .mismatch(mismatch[14]));
    tmr_reg #(.W(1), .RESET(1'b1)) clamped_r (.clk(core_clk), .rst(core_rst), .d(clamped_d), .q(clamped_q), .mismatch(mismatch[15]));
    tmr_reg #(.W(4))   stage1_r (.clk(core_clk), .rst(core_rst), .d(stage1_d), .q(stage1_q), .mismatch(mismatch[16]));
    tmr_reg #(.W(4))   stage2_r (.clk(core_clk), .rst(core_rst), .d(stage2_d), .q(stage2_q), .mismatch(mismatch[17]));
    tmr_reg #(.W(4))   fill_r (.clk(core_clk), .rst(core_rst), .d(fill_d), .q(fill_q), .mismatch(mismatch[18]));
    tmr_reg #(.W(4))   drop_r (.clk(core_clk), .rst(core_rst), .d(drop_d), .q(drop_q), .mismatch(mismatch[19]));
    tmr_reg #(.W(14))  out_r (.clk(core_clk), .rst(core_rst), .d(out_d), .q(out_q), .mismatch(mismatch[20]));
    assign mismatch[21] = ram_mismatch;

    // RAM ports from copy 0; the read in C1 is made even when no reload is due, which keeps
    // its enable off the choice path, and its data and error flags are then not taken
    wire [9:0] reload_address;
    generate
        for (p = 0; p < 10; p = p + 1) begin : address
            wire [7:0] column;
            for (q = 0; q < 8; q = q + 1) begin : port
                localparam [2:0] PORT = q;
                if (p < 7) begin : pointer
                    assign column[q] = read_pointer_q[q*8 + p];
                end else begin : number
                    assign column[q] = PORT[p-7];
                end
            end
            assign reload_address[p] = |(choice_q[7:0] & column);
        end
    endgenerate

    wire [2:0] fill_port = fill_q[2:0];
    wire [9:0] fill_address = {fill_port, read_pointer_q[{2'b00, fill_port, 3'b000} +: 7]};

    assign ram_read = phase_q[1:0] == 2'd1 || fill_q[3];
    assign ram_read_address = fill_q[3] ? fill_address : reload_address;
    assign ram_write = descriptor_valid && !flush && !core_rst[0];
    assign ram_write_address = {descriptor_port, write_pointer_q[{2'b00, descriptor_port, 3'b000} +: 7]};

    // entries and release codeword
    reg  [287:0] entry;
    wire [36*9-1:0] chosen_entry;
    wire [2*9-1:0]  chosen_kind;
    assign chosen_entry[35:0] = 36'd0;
    assign chosen_kind[1:0] = 2'd0;
    generate
        for (p = 0; p < 8; p = p + 1) begin : head
            localparam [2:0] PORT = p;
            always @(posedge core_clk)
                if (lead_load && stage2_q[2:0] == PORT) entry[p*36 +: 36] <= load_entry;
            assign chosen_entry[(p+1)*36 +: 36] = chosen_entry[p*36 +: 36] | ({36{choice_q[p]}} & entry[p*36 +: 36]);
            assign chosen_kind[(p+1)*2 +: 2] = chosen_kind[p*2 +: 2] | ({2{choice_q[p]}} & kind_q[p*2 +: 2]);
        end
    endgenerate

    // a late frame leaves with egress kind 0; the code is linear, so the kind's own
    // codeword is added to the stored one instead of decoding and encoding again
    wire [35:0] kind_low_code, kind_high_code;
    secded_enc #(.K(29)) kind_low_encoder (.data(29'h0080_0000), .code(kind_low_code));
    secded_enc #(.K(29)) kind_high_encoder (.data(29'h0100_0000), .code(kind_high_code));
    wire [1:0]  late_kind = chosen_kind[8*2 +: 2];
    wire [35:0] discard_patch = ({36{late_kind[0]}} & kind_low_code) ^ ({36{late_kind[1]}} & kind_high_code);

    reg [35:0] release_code_r;
    always @(posedge core_clk)
        if (lead_release) release_code_r <= chosen_entry[8*36 +: 36] ^ ({36{lead_late}} & discard_patch);

    // outputs from copy 0
    assign merge_pop = out_q[7:0];
    assign release_valid = out_q[8];
    assign release_capture = out_q[9];
    assign release_unreserve_capture = out_q[10];
    assign events = {1'b0, out_q[13], out_q[12], out_q[11]};
    assign release_code = release_code_r;

    // a cancelled reload reports no error, because its word is read again later
    wire read_taken = !ram_read_valid || lead_taken;
    assign ecc_corrected = ram_corrected && read_taken;
    assign ecc_uncorrectable = ram_uncorrectable && read_taken;

    reg voter_error_r;
    always @(posedge core_clk) voter_error_r <= |mismatch;
    assign voter_error = voter_error_r;

`ifndef SYNTHESIS
    // the shared buffer reserves entries, so a write never finds its queue full
    wire [7:0] write_fill = write_pointer_q[{2'b00, descriptor_port, 3'b000} +: 8]
                            - read_pointer_q[{2'b00, descriptor_port, 3'b000} +: 8];
    always @(posedge core_clk)
        if (ram_write && write_fill == 8'd128) begin
            $display("ordered_merge: merge queue %0d overflow", descriptor_port);
            $fatal(1, "merge queue overflow");
        end
`endif

endmodule
