module ingress_key (
    input  wire        clk,
    input  wire [2:0]  rst,

    // the parser follows the voted decisions of copy 0, a cycle behind
    input  wire [7:0]  frame_byte,
    input  wire        frame_start,
    input  wire        frame_take,
    input  wire [10:0] frame_count,
    input  wire        accepted,
    // the readout runs in every copy
    input  wire [2:0]  accept,

    output wire [2:0]  done,
    output wire [17:0] bucket0,
    output wire [17:0] bucket1,
    output wire [59:0] fingerprint,
    output wire        corrected,
    output wire        uncorrectable,
    output wire        poisoned,
    output wire        mismatch
);

    // The last key byte is read at 53 and is in the hashes four cycles later, which is
    // the cycle in which the commit takes H1 after the readout ends.
    localparam [5:0] HASHED = 6'd56;

    // A word that the sweep or the readout finds uncorrectable is rewritten as code 0 with
    // check bits 0, 2 and 3 inverted. Its syndrome of 13 with odd parity names no bit, so
    // the sweep knows the word as counted, and one more flip still leaves it uncorrectable.
    localparam [12:0] POISON = 13'h0D00;

    // The parse state, the key record and its presence flags decide only the value of
    // the key, as the hashes do, so they are held once like the hashes. The readout
    // sequence is triplicated, because the commit waits for its end.

    reg  [7:0]  rx_byte;
    reg         start;
    reg         take;
    reg  [10:0] count;

    always @(posedge clk) begin
        rx_byte <= frame_byte;
        start <= frame_start;
        take <= frame_take;
        count <= frame_count;
    end

    // parse state; the byte count runs 16 ahead of the byte index
    reg  [1:0] tags;
    reg        typed;
    reg        ipv4;
    reg        ipv6;
    // start of layer 4 in words of the layer 3 header
    reg  [3:0] l4;
    reg        fragment_ok;
    reg        protocol_ok;
    // offset of the byte in the layer 3 header, and whether it is past 63
    reg  [5:0] layer;
    reg        far;
    reg        bank;
    reg  [7:0] previous;

    reg       write_take;
    reg [7:0] write_byte;
    reg [7:0] write_previous;
    reg [4:0] write_at;
    reg       write_early;
    reg [5:0] write_layer;
    reg       write_near;
    reg [1:0] write_tags;
    reg       write_typed, write_ipv4, write_ipv6;
    reg       write_ports4, write_ports6;
    reg [3:0] write_l4;
    reg       write_bank;
    reg       write_ethertype;

    wire [5:0]  layer_next;

    ingress_add #(.W(6), .CONSTANT(1)) layer_add (.a(layer), .b(6'd0), .carry(1'b1), .sum(layer_next));

    wire [15:0] type_field = {previous, rx_byte};
    wire        tpid = type_field == 16'h8100 || type_field == 16'h88A8;
    wire        type_ipv4 = type_field == 16'h0800;
    wire        type_ipv6 = type_field == 16'h86DD;
    wire        port_protocol = rx_byte == 8'd6 || rx_byte == 8'd17 || rx_byte == 8'd132;

    // the type field ends at byte 13, 17 or 21, and layer 3 starts after it
    wire        early = count[10:6] == 5'd0 && count[5:4] != 2'b11;
    wire [4:0]  byte_index = {!count[4], count[3:0]};
    wire [2:0]  type_group = {1'b0, tags} + 3'd3;
    wire        at_type = take && !typed && early && byte_index[4:2] == type_group && byte_index[1:0] == 2'b01;
    wire        is_tag = at_type && tpid && tags != 2'd2;
    wire        at_ethertype = at_type && !is_tag;

    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

    always @(posedge clk) begin
        if (take) previous <= rx_byte;

        if (start || rst_voted) begin
            tags <= 2'd0;
            typed <= 1'b0;
            ipv4 <= 1'b0;
            ipv6 <= 1'b0;
            l4 <= 4'd0;
            fragment_ok <= 1'b0;
            protocol_ok <= 1'b0;
        end else begin
            if (is_tag) tags <= tags + 2'd1;
            if (at_ethertype) begin
                typed <= 1'b1;
                ipv4 <= type_ipv4;
                ipv6 <= type_ipv6;
                l4 <= 4'd10;
                layer <= 6'd0;
                far <= 1'b0;
            end
            if (take && typed) begin
                layer <= layer_next;
                if (layer == 6'd63) far <= 1'b1;
            end
            if (take && typed && !far) begin
                if (ipv4) begin
                    if (layer == 6'd0) l4 <= rx_byte[3:0];
                    if (layer == 6'd6) fragment_ok <= rx_byte[4:0] == 5'd0;
                    if (layer == 6'd7) fragment_ok <= fragment_ok && rx_byte == 8'd0;
                    if (layer == 6'd9) protocol_ok <= port_protocol;
                end
                if (ipv6 && layer == 6'd6) protocol_ok <= port_protocol;
            end
        end

        if (rst_voted) bank <= 1'b0;
        else if (accepted) bank <= !bank;
    end

    // the frame waiting for its hashes: its vlan, ip, ipv6 and port bytes; its record
    // sits in the bank that the parser left at its acceptance, and a frame starting in
    // that cycle clears the parse state only after it
    reg        held_vlan;
    reg        held_ip;
    reg        held_ipv6;
    reg  [2:0] held_ports;
    reg  [1:0] accepted_late;

    always @(posedge clk)
        if (accepted) begin
            held_vlan <= tags != 2'd0;
            held_ip <= ipv4 || ipv6;
            held_ipv6 <= ipv6;
        end

    // Port bytes that arrived before the frame ended, the FCS counting as frame bytes as
    // in the host computation; the ports start on a four-byte boundary. They are counted
    // from the layer offset of the key writes, a cycle late, and held two cycles after the
    // acceptance, long before the readout reaches them.
    wire       ports_allowed = protocol_ok && (ipv6 || (ipv4 && fragment_ok && l4 > 4'd4));
    reg  [2:0] port_bytes;

    always @(posedge clk) begin
        port_bytes <= !ports_allowed ? 3'd0 :
                      (!write_near || write_layer[5:2] > l4) ? 3'd4 :
                      write_layer[5:2] == l4 ? {1'b0, write_layer[1:0]} : 3'd0;
        accepted_late <= {accepted_late[0], accepted};
        if (accepted_late[1]) held_ports <= port_bytes;
    end

    // readout, from the cycle after a frame is accepted
    wire [2:0]  reading_q;
    reg  [2:0]  reading_d;
    wire [17:0] position_q;
    reg  [17:0] position_d;
    wire [7:0]  copy_mismatch;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire       reading = reading_q[c];
            wire [5:0] position = position_q[c*6 +: 6];
            wire [5:0] position_next;

            ingress_add #(.W(6), .CONSTANT(1)) position_add (.a(position), .b(6'd0), .carry(1'b1), .sum(position_next));

            always @* begin
                reading_d[c] = accept[c] || (reading && position != HASHED);
                position_d[c*6 +: 6] = accept[c] ? 6'd0 : reading ? position_next : position;
            end

            assign done[c] = reading && position == HASHED;
        end
    endgenerate

    tmr_reg #(.W(1)) reading_r (.clk(clk), .rst(rst), .d(reading_d), .q(reading_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(6)) position_r (.clk(clk), .rst(rst), .d(position_d), .q(position_q), .mismatch(copy_mismatch[1]));


    // key record writes follow the parser a cycle later, from registered copies of its
    // state; the last write still lands before the readout reaches it
    always @(posedge clk) begin
        write_take <= take;
        write_byte <= rx_byte;
        write_previous <= previous;
        write_at <= byte_index;
        write_early <= early;
        write_layer <= layer;
        write_near <= !far;
        write_tags <= tags;
        write_typed <= typed;
        write_ipv4 <= ipv4;
        write_ipv6 <= ipv6;
        write_ports4 <= protocol_ok && fragment_ok && l4 > 4'd4;
        write_ports6 <= protocol_ok;
        write_l4 <= l4;
        write_bank <= bank;
        write_ethertype <= at_ethertype;
    end

    // the first layer 3 byte carries the second type byte in from the previous cycle
    wire        write_second = write_typed && write_near && write_layer == 6'd0;
    wire [1:0]  lane = write_layer[1:0];
    wire [5:0]  ipv6_address;

    ingress_add #(.W(6), .CONSTANT(1), .B(6'd10)) ipv6_add (.a(write_layer), .b(6'd10), .carry(1'b0),
                                                           .sum(ipv6_address));

    reg        key_write;
    reg  [5:0] key_address;
    reg  [7:0] key_data;

    always @* begin
        key_write = 1'b0;
        key_address = 6'd0;
        key_data = write_byte;
        if (write_take) begin
            if (write_early && write_at[4] == 1'b0 && write_at[3:2] != 2'b11) begin
                key_write = 1'b1;
                key_address = {2'b00, write_at[3:0]};
            end else if (write_tags == 2'd1 && !write_typed && write_early && write_at[4:1] == 4'd7) begin
                key_write = 1'b1;
                key_address = write_at[0] ? 6'd13 : 6'd12;
                key_data = write_at[0] ? write_byte : {4'd0, write_byte[3:0]};
            end else if (write_ethertype) begin
                key_write = 1'b1;
                key_address = 6'd14;
                key_data = write_previous;
            end else if (write_second) begin
                key_write = 1'b1;
                key_address = 6'd15;
                key_data = write_previous;
            end else if (write_typed && write_near && write_ipv4) begin
                if (write_layer == 6'd9) begin
                    key_write = 1'b1;
                    key_address = 6'd16;
                end else if (write_layer[5:2] == 4'd3) begin
                    key_write = 1'b1;
                    key_address = lane[1] ? {5'b10000, lane[0]} : {5'b01111, lane[0]};
                end else if (write_layer[5:2] == 4'd4) begin
                    key_write = 1'b1;
                    key_address = lane[1] ? {5'b11000, lane[0]} : {5'b10111, lane[0]};
                end else if (write_ports4 && write_layer[5:2] == write_l4) begin
                    key_write = 1'b1;
                    key_address = lane[1] ? {5'b11010, lane[0]} : {5'b11001, lane[0]};
                end
            end else if (write_typed && write_near && write_ipv6) begin
                // next header, both addresses and the ports all sit ten bytes up in the key
                if (write_layer == 6'd6 || (write_layer[5:3] != 3'd0 && write_layer[5:3] < 3'd5) ||
                    (write_ports6 && write_layer[5:2] == 4'd10)) begin
                    key_write = 1'b1;
                    key_address = ipv6_address;
                end
            end
        end
    end

    // The write is registered once more, as a codeword. The last byte of a frame lands in
    // the cycle after its acceptance, before the readout passes key byte 0, which is never
    // the last, so a readout never meets a write to its own address. The sweep can, and
    // drops what it read in that case, so synthesis is still told to leave out a collision
    // bypass. The key record takes a block RAM, because the 128 words in LUT RAM with
    // their read multiplexer cost about 150 LUTs.
    (* ram_style = "block", no_rw_check *) reg [12:0] key_mem [0:127];

    // The configuration loads every block RAM word with zero, which is a clean codeword.
    // Four-state simulation needs the same start, because the sweep reads every word.
    integer word;
    initial for (word = 0; word < 128; word = word + 1) key_mem[word] = 13'd0;

    reg        store;
    reg [6:0]  store_address;
    reg [12:0] store_code;
    wire [12:0] key_code;

    secded_enc #(.K(8)) key_encode (.data(key_data), .code(key_code));

    // sweep and write-back state, voted: the sweep address, its read in flight, and one
    // corrected word waiting for a cycle without a parser write
    wire [20:0] sweep_address_q;
    reg  [20:0] sweep_address_d;
    wire [5:0]  sweep_stage_q;
    reg  [5:0]  sweep_stage_d;
    wire [2:0]  pending_q;
    reg  [2:0]  pending_d;
    wire [20:0] pending_address_q;
    reg  [20:0] pending_address_d;
    reg  [12:0] pending_code;

    wire        write_back = pending_q[0] && !store;
    wire [6:0]  ram_write_address = store ? store_address : pending_address_q[6:0];
    wire [12:0] ram_write_code = store ? store_code : pending_code;

    // the write port reads the word that it replaces
    reg [12:0] replaced_code;

    always @(posedge clk) begin
        store <= key_write;
        store_address <= {write_bank, key_address};
        store_code <= key_code;
        if (store || write_back) key_mem[ram_write_address] <= ram_write_code;
        replaced_code <= key_mem[ram_write_address];
    end

    // A damaged word that a parser write replaces before the sweep or the readout has
    // taken it is counted at that write, because a later frame can rewrite a word long
    // before the sweep comes back to it. A word whose write-back is still waiting was
    // counted when it was found, and POISON was counted before it was written.
    reg         replacing;
    reg         replaced;
    reg  [12:0] replaced_held;
    wire        replaced_single;
    wire        replaced_double;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] replaced_fixed;
    wire [7:0]  replaced_byte;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        replacing <= store && !(pending_q[0] && pending_address_q[6:0] == store_address);
        replaced <= replacing;
        replaced_held <= replaced_code;
    end

    secded_dec #(.K(8)) replaced_decode (.code(replaced_held), .corrected(replaced_fixed), .data(replaced_byte),
                                         .single(replaced_single), .double(replaced_double));

    wire lost_single = replaced && replaced_single;
    wire lost_double = replaced && replaced_double && replaced_held != POISON;

    // readout with absent fields forced to zero, two cycles after the read
    wire [5:0] k = position_q[5:0];
    reg        present;

    always @* begin
        case (k)
            6'd12, 6'd13: present = held_vlan;
            6'd16, 6'd30, 6'd31, 6'd32, 6'd33, 6'd46, 6'd47, 6'd48, 6'd49: present = held_ip;
            6'd17: present = 1'b0;
            6'd50, 6'd51, 6'd52, 6'd53: present = {1'b0, k[1:0] - 2'd2} < held_ports;
            // bytes 18 to 45
            default: present = (k[5:4] == 2'b01 ? k[3:1] != 3'b000 : k[5:4] == 2'b10 && k[3:1] != 3'b111) ?
                               held_ipv6 : 1'b1;
        endcase
    end

    reg  [12:0] record_code;
    reg  [12:0] record_held;
    reg  [1:0]  record_present;
    reg  [1:0]  record_feed;
    reg  [1:0]  record_filling;
    reg  [2:0]  take_history;
    reg  [13:0] record_address;
    reg  [7:0]  key_byte;
    reg         feed;
    wire [7:0]  record_byte;
    wire [12:0] record_fixed;
    wire        record_single;
    wire        record_double;

    secded_dec #(.K(8)) key_decode (.code(record_held), .corrected(record_fixed), .data(record_byte),
                                    .single(record_single), .double(record_double));

    // The readout owns the read port while it runs, and the sweep reads in the other cycles.
    // The register behind the block RAM output keeps its access time out of the decoder
    // path. The readout checks only the bytes that enter the hashes, because a word of an
    // absent field may hold an older frame's byte or a damaged one that the sweep counts.
    wire [6:0] read_address = reading_q[0] ? {!bank, k} : sweep_address_q[6:0];
    wire       checked = record_feed[1] && record_present[1];

    always @(posedge clk) begin
        record_code <= key_mem[read_address];
        record_held <= record_code;
        record_present <= {record_present[0], present};
        // key bytes 0 to 53
        record_feed <= {record_feed[0], reading_q[0] && !(k[5:4] == 2'b11 && (k[3] || k[2:1] == 2'b11))};
        // Whether the sweep read the bank of a frame in reception, which is accepted at most
        // two cycles after its last byte, and the word's address. A write-back takes its
        // address from these plain registers, so a flip in them can misplace a word only
        // together with a correction in the same two cycles.
        take_history <= {take_history[1:0], take};
        record_filling <= {record_filling[0], read_address[6] == bank && (take || |take_history)};
        record_address <= {record_address[6:0], read_address};
        key_byte <= record_present[1] ? record_byte : 8'd0;
        feed <= record_feed[1];
    end

    // Sweep. One word is in flight at a time and the address steps when its result is
    // taken, so the address in flight is the sweep address. A parser write to the word
    // between the read and the decode drops the result, and one while the corrected word
    // waits drops the write-back. A single error is counted and written back. A double
    // error is counted once and rewritten as POISON, which later sweeps pass over. In the
    // bank of a frame in reception a double error is left alone: the readout drops the
    // frame for it if the key uses the byte, and if not the sweep counts it after the
    // readout, or the parser write that replaces it does, so a damaged byte is never
    // counted by both.

    // only copy 0 of the event pulses leaves the unit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] events_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [5:0] events_d;
    wire [2:0] poisoned_q;
    reg  [2:0] poisoned_d;

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : sweep
            wire [6:0] address = sweep_address_q[s*7 +: 7];
            wire [1:0] stage = sweep_stage_q[s*2 +: 2];
            wire       pending = pending_q[s];
            wire [6:0] pending_address = pending_address_q[s*7 +: 7];
            wire [6:0] address_next;

            ingress_add #(.W(7), .CONSTANT(1)) address_add (.a(address), .b(7'd0), .carry(1'b1), .sum(address_next));

            wire hit = store && store_address == address;
            wire issue = !reading_q[s] && stage == 2'b00 && !pending;
            wire writing = pending && !store;
            wire free = !pending || writing;
            wire found = stage[1] && !hit;
            wire sweep_single = found && record_single;
            wire sweep_double = found && record_double && !record_filling[1] && record_held != POISON;
            // A word is counted only by the finder that takes the write-back, and a replaced
            // word's count takes the event in its cycle. A sweep result that finds either
            // taken is read again, and a readout correction is left for the sweep or the
            // parser write that replaces it.
            wire sweep_taken = (sweep_single || sweep_double) && free && !lost_single && !lost_double;
            wire readout_single = checked && record_single && free && !lost_single;
            wire readout_double = checked && record_double && free;
            wire retry = (sweep_single || sweep_double) && !sweep_taken;

            always @* begin
                sweep_stage_d[s*2 +: 2] = {stage[0] && !hit, issue && !hit};
                sweep_address_d[s*7 +: 7] = stage[1] && !retry ? address_next : address;

                pending_d[s] = pending && !writing && !(store && store_address == pending_address);
                pending_address_d[s*7 +: 7] = pending_address;
                if (readout_single || readout_double || sweep_taken) begin
                    pending_d[s] = 1'b1;
                    pending_address_d[s*7 +: 7] = record_address[13:7];
                end

                events_d[s*2 +: 2] = {(sweep_double && sweep_taken) || lost_double,
                                      readout_single || (sweep_single && sweep_taken) || lost_single};
                poisoned_d[s] = !accept[s] && (poisoned_q[s] || (checked && record_double));
            end
        end
    endgenerate

    // the corrected word behind the vote, or POISON for a double error
    always @(posedge clk)
        if (!pending_q[0] || write_back)
            pending_code <= record_double ? POISON : record_fixed;

    tmr_reg #(.W(7)) sweep_address_r (.clk(clk), .rst(rst), .d(sweep_address_d), .q(sweep_address_q),
                                      .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(2)) sweep_stage_r (.clk(clk), .rst(rst), .d(sweep_stage_d), .q(sweep_stage_q),
                                    .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(1)) pending_r (.clk(clk), .rst(rst), .d(pending_d), .q(pending_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(7)) pending_address_r (.clk(clk), .rst(rst), .d(pending_address_d), .q(pending_address_q),
                                        .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(2)) events_r (.clk(clk), .rst(rst), .d(events_d), .q(events_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(1)) poisoned_r (.clk(clk), .rst(rst), .d(poisoned_d), .q(poisoned_q), .mismatch(copy_mismatch[7]));

    assign mismatch = |copy_mismatch;
    assign corrected = events_q[0];
    assign uncorrectable = events_q[1];
    // an uncorrectable key byte poisons the frame's H1 word, so the reader drops the frame
    assign poisoned = poisoned_q[0];

    // hashes
    reg  [31:0] crc32;
    reg  [31:0] crc32c;
    reg  [63:0] crc64;
    wire [31:0] crc32_next;
    wire [31:0] crc32c_next;
    wire [63:0] crc64_next;

    ingress_crc #(.W(32), .POLY(32'hEDB88320)) crc32_step (.crc(crc32), .data(key_byte), .next(crc32_next));
    ingress_crc #(.W(32), .POLY(32'h82F63B78)) crc32c_step (.crc(crc32c), .data(key_byte), .next(crc32c_next));
    ingress_crc #(.W(64), .POLY(64'hC96C5795D7870F42)) crc64_step (.crc(crc64), .data(key_byte), .next(crc64_next));

    always @(posedge clk) begin
        if (accepted) begin
            crc32 <= 32'hFFFFFFFF;
            crc32c <= 32'hFFFFFFFF;
            crc64 <= 64'hFFFFFFFFFFFFFFFF;
        end else if (feed) begin
            crc32 <= crc32_next;
            crc32c <= crc32c_next;
            crc64 <= crc64_next;
        end
    end

    assign bucket0 = ~crc32[17:0];
    assign bucket1 = ~crc32c[17:0];
    assign fingerprint = ~crc64[59:0];

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        key_mem[address][index] = ~key_mem[address][index];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(128, 13);
`endif

endmodule
