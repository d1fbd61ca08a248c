module ecc_ram #(
    parameter K = 64,
    parameter NC = 1,
    parameter AW = 10,
    parameter DEPTH = 1 << AW,
    parameter M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8,
    parameter N = K + M + 1,
    parameter W = NC * N,
    // 1: a register between the memory output and the decoder; read latency 3
    parameter OUTPUT_REGISTER = 0,
    // 1: the scrub writes back through the read port in a cycle without a user read,
    // so the write port needs no multiplexer. A word read in the cycle it is written
    // may then read either value, which spares the bypass around the block RAM; the
    // user must never read a word in the cycle it writes it.
    parameter READ_PORT_WRITE_BACK = 0,
    // 1: the write port is registered, with the enable and address triplicated, so a
    // write lands one cycle later; for RAMs whose blocks spread far from the writer
    parameter WRITE_REGISTER = 0
) (
    input  wire          clk,
    input  wire [2:0]    rst,

    input  wire          write_enable,
    input  wire [AW-1:0] write_address,
    input  wire [W-1:0]  write_code,

    input  wire          read_enable,
    input  wire [AW-1:0] read_address,
    output reg           read_valid,
    output reg  [W-1:0]  read_code,
    output reg           read_uncorrectable,

    output reg           corrected_event,
    output reg           uncorrectable_event,
    output wire          mismatch
);

    (* ram_style = "block", no_rw_check = READ_PORT_WRITE_BACK *) reg [W-1:0] mem [0:DEPTH-1];

    // a word read in cycle t is decoded in cycle t + S; the scrub acts on the
    // registered result one cycle later, to keep the decoder off its control path
    localparam S = OUTPUT_REGISTER ? 2 : 1;
    localparam T = S + 1;

    // scrub state, voted: address, reads in flight and write-back pending
    wire [3*AW-1:0] scrub_address_q;
    wire [3*T-1:0]  scrub_stage_q;
    wire [3-1:0]    pending_q;
    wire [3*AW-1:0] pending_address_q;
    reg  [3*AW-1:0] scrub_address_d;
    reg  [3*T-1:0]  scrub_stage_d;
    reg  [3-1:0]    pending_d;
    reg  [3*AW-1:0] pending_address_d;
    wire [5:0]      copy_mismatch;

    // the write as it reaches the block RAM, per copy for the scrub's hit tests
    wire [2:0]      port_write;
    wire [3*AW-1:0] port_write_address;
    wire [W-1:0]    port_write_code;
    generate
        if (WRITE_REGISTER) begin : write_register
            wire [3*(AW+1)-1:0] write_q;
            reg  [W-1:0]        write_code_q;
            tmr_reg #(.W(AW+1)) write_r (.clk(clk), .rst(rst), .d({3{write_address, write_enable}}), .q(write_q),
                                         .mismatch(copy_mismatch[4]));
            always @(posedge clk) write_code_q <= write_code;
            assign port_write = {write_q[2*(AW+1)], write_q[AW+1], write_q[0]};
            assign port_write_address = {write_q[2*(AW+1)+1 +: AW], write_q[AW+2 +: AW], write_q[1 +: AW]};
            assign port_write_code = write_code_q;
        end else begin : write_direct
            assign port_write = {3{write_enable}};
            assign port_write_address = {3{write_address}};
            assign port_write_code = write_code;
            assign copy_mismatch[4] = 1'b0;
        end
    endgenerate

    reg  [W-1:0]  pending_code;
    reg  [W-1:0]  ram_out;
    reg  [S-1:0] user_stage;
    wire [S-1:0] user_next;
    wire         user_decode = user_stage[S-1];
    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);
    assign user_next[0] = read_enable && !rst_voted;
    generate
        if (S > 1) begin : user_delay
            assign user_next[S-1:1] = user_stage[S-2:0];
        end
    endgenerate

    // port operations use copy 0 of the voted state; copies 1 and 2 only keep state
    generate
        if (READ_PORT_WRITE_BACK) begin : read_port_write_back
            wire [AW-1:0] port_address = read_enable ? read_address :
                                         pending_q[0] ? pending_address_q[0 +: AW] : scrub_address_q[0 +: AW];
            // the write-back may share a cycle with a user write to another word; with no
            // address compare, synthesis would merge the two writes into one port
            wire clash;
            if (WRITE_REGISTER) begin : early_clash
                // the compare is made a cycle ahead, on the write as it enters its register
                // and the next pending address, to keep it off the block RAM control
                /* verilator lint_off UNUSEDSIGNAL */
                wire [2:0] clash_q;
                /* verilator lint_on UNUSEDSIGNAL */
                wire [2:0] clash_d;
                genvar e;
                for (e = 0; e < 3; e = e + 1) begin : copy
                    assign clash_d[e] = write_enable && (write_address == pending_address_d[e*AW +: AW]);
                end
                tmr_reg #(.W(1)) clash_r (.clk(clk), .rst(rst), .d(clash_d), .q(clash_q), .mismatch(copy_mismatch[5]));
                assign clash = clash_q[0];
            end else begin : late_clash
                assign clash = port_write[0] && (port_write_address[0 +: AW] == pending_address_q[0 +: AW]);
                assign copy_mismatch[5] = 1'b0;
            end
            wire          scrub_write = pending_q[0] && !read_enable && !clash;

            // the two writes never meet on one word, so they sit in separate processes
            // and synthesis gives neither priority, which would cost an address compare
            always @(posedge clk) if (port_write[0]) mem[port_write_address[0 +: AW]] <= port_write_code;

            always @(posedge clk) begin
                if (scrub_write) mem[port_address] <= pending_code;
                ram_out <= mem[port_address];
            end

`ifndef SYNTHESIS
            // the block RAM returns either word when one port reads what the other writes
            always @(posedge clk) begin
                if (read_enable && port_write[0] && read_address == port_write_address[0 +: AW]) begin
                    $display("ecc_ram: %m reads word %0d in the cycle it is written", read_address);
                    $fatal(1, "ecc_ram read during write");
                end
            end
`endif
        end else begin : write_port_write_back
            wire          scrub_write = pending_q[0] && !port_write[0];
            assign copy_mismatch[5] = 1'b0;

            wire          ram_write = port_write[0] || scrub_write;
            wire [AW-1:0] ram_write_address = port_write[0] ? port_write_address[0 +: AW] : pending_address_q[0 +: AW];
            wire [W-1:0]  ram_write_code = port_write[0] ? port_write_code : pending_code;
            wire [AW-1:0] ram_read_address = read_enable ? read_address : scrub_address_q[0 +: AW];

            always @(posedge clk) begin
                if (ram_write) mem[ram_write_address] <= ram_write_code;
                ram_out <= mem[ram_read_address];
            end
        end
    endgenerate

    wire [W-1:0] ram_word;
    generate
        if (OUTPUT_REGISTER) begin : output_register
            reg [W-1:0] ram_out_q;
            always @(posedge clk) ram_out_q <= ram_out;
            assign ram_word = ram_out_q;
        end else begin : no_output_register
            assign ram_word = ram_out;
        end
    endgenerate

    // decode; an uncorrectable codeword comes out marked, and a marked one passes unchanged
    wire [W-1:0]  fixed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [NC*K-1:0] unused_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [NC-1:0] single, double, marked;
    genvar g;
    generate
        for (g = 0; g < NC; g = g + 1) begin : code
            secded_dec #(.K(K), .MARK(1)) dec (
                .code(ram_word[g*N +: N]), .corrected(fixed[g*N +: N]), .data(unused_data[g*K +: K]),
                .single(single[g]), .double(double[g])
            );
            assign marked[g] = double[g] && ram_word[g*N + K +: M + 1] == fixed[g*N + K +: M + 1];
        end
    endgenerate

    // The scrub writes back a word with a single error corrected or a new uncorrectable
    // codeword marked, and counts it; a marked codeword was counted when it was marked.
    // A user read counts every uncorrectable codeword.
    wire fresh = |(double & ~marked);
    reg  decoded_repair;

    always @(posedge clk) begin
        user_stage <= user_next;
        read_valid <= user_decode;
        read_code <= fixed;
        read_uncorrectable <= |double;
        corrected_event <= (user_decode && (|single) && !(|double)) || (scrub_stage_q[S-1] && (|single) && !fresh);
        uncorrectable_event <= (user_decode && (|double)) || (scrub_stage_q[S-1] && fresh);
        decoded_repair <= (|single) || fresh;
        if (scrub_stage_q[T-1] && decoded_repair) pending_code <= read_code;
    end

    // scrub control, one copy of next-state logic per voter
    genvar c, k;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [AW-1:0] address = scrub_address_q[c*AW +: AW];
            wire [T-1:0]  stage = scrub_stage_q[c*T +: T];
            wire          pending = pending_q[c];
            wire [AW-1:0] pending_address = pending_address_q[c*AW +: AW];
            wire          user_write = port_write[c];
            wire [AW-1:0] user_address = port_write_address[c*AW +: AW];
            wire          reading = !read_enable && !pending;
            wire          writing = pending && (READ_PORT_WRITE_BACK ? !read_enable : !user_write);
            reg  [T*AW-1:0] address_in_flight;
            wire [T*AW-1:0] address_in_flight_next;
            wire [T-1:0]    hit_in_flight;
            wire [T-1:0]    stage_next;

            // a user write to the word between scrub read and write-back cancels it
            wire hit0 = user_write && (user_address == address);
            for (k = 0; k < T; k = k + 1) begin : flight
                assign hit_in_flight[k] = user_write && (user_address == address_in_flight[k*AW +: AW]);
                if (k == 0) begin : first
                    assign address_in_flight_next[0 +: AW] = address;
                    assign stage_next[0] = reading && !hit0;
                end else begin : later
                    assign address_in_flight_next[k*AW +: AW] = address_in_flight[(k-1)*AW +: AW];
                    assign stage_next[k] = stage[k-1] && !hit_in_flight[k-1];
                end
            end
            wire hit_pending = user_write && (user_address == pending_address);
            wire found = stage[T-1] && decoded_repair && !hit_in_flight[T-1];

            always @(posedge clk) address_in_flight <= address_in_flight_next;

            always @* begin
                scrub_address_d[c*AW +: AW] = address;
                if (reading) scrub_address_d[c*AW +: AW] = (address == DEPTH - 1) ? {AW{1'b0}} : address + 1'b1;
                scrub_stage_d[c*T +: T] = stage_next;
                pending_d[c] = pending;
                pending_address_d[c*AW +: AW] = pending_address;
                if (writing || hit_pending) pending_d[c] = 1'b0;
                if (found) begin
                    pending_d[c] = 1'b1;
                    pending_address_d[c*AW +: AW] = address_in_flight[(T-1)*AW +: AW];
                end
            end
        end
    endgenerate

    tmr_reg #(.W(AW)) scrub_address_r (.clk(clk), .rst(rst), .d(scrub_address_d), .q(scrub_address_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(T))  scrub_stage_r (.clk(clk), .rst(rst), .d(scrub_stage_d), .q(scrub_stage_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(1))  pending_r (.clk(clk), .rst(rst), .d(pending_d), .q(pending_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(AW)) pending_address_r (.clk(clk), .rst(rst), .d(pending_address_d), .q(pending_address_q), .mismatch(copy_mismatch[3]));
    assign mismatch = |copy_mismatch;

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        mem[address][index] = ~mem[address][index];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(DEPTH, W);
`endif

endmodule
