`timescale 1ns/1ps
module ecc_ram_recount_tb;
`ifdef DATA_RAM
    // the buffer data RAM's configuration at a smaller depth
    localparam K = 64, NC = 4, AW = 6, DEPTH = 40, OUTPUT_REGISTER = 1, READ_PORT_WRITE_BACK = 1, WRITE_REGISTER = 1;
`elsif LIST_RAM
    // link RAM, free list and output queues
    localparam K = 12, NC = 1, AW = 6, DEPTH = 48, OUTPUT_REGISTER = 1, READ_PORT_WRITE_BACK = 1, WRITE_REGISTER = 0;
`elsif DIRECT_RAM
    // no output register, so the decoder sits right behind the block RAM
    localparam K = 29, NC = 1, AW = 5, DEPTH = 32, OUTPUT_REGISTER = 0, READ_PORT_WRITE_BACK = 0, WRITE_REGISTER = 0;
`else
    // lookup tickets and merge queues
    localparam K = 64, NC = 1, AW = 5, DEPTH = 32, OUTPUT_REGISTER = 1, READ_PORT_WRITE_BACK = 0, WRITE_REGISTER = 0;
`endif
    localparam M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8;
    localparam N = K + M + 1;
    localparam W = NC * N;
    localparam LATENCY = OUTPUT_REGISTER ? 3 : 2;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [2:0]    rst = 3'b111;
    reg           write_enable = 1'b0;
    reg  [AW-1:0] write_address = {AW{1'b0}};
    reg  [NC*K-1:0] write_data = {NC*K{1'b0}};
    wire [W-1:0]  write_code;
    reg           read_enable = 1'b0;
    reg  [AW-1:0] read_address = {AW{1'b0}};
    wire          read_valid;
    wire [W-1:0]  read_code;
    wire          read_uncorrectable;
    wire          corrected_event, uncorrectable_event, mismatch;

    // the code as the specification describes it: data bit i at the i-th position that
    // is not a power of two, Hamming bit j the XOR of the data bits whose position has
    // bit j set, then the overall parity
    function [N-1:0] encode_only(input [K-1:0] data);
        integer i, position;
        reg [M-1:0] hamming;
        begin
            hamming = {M{1'b0}};
            position = 3;
            for (i = 0; i < K; i = i + 1) begin
                while ((position & (position - 1)) == 0) position = position + 1;
                if (data[i]) hamming = hamming ^ position[M-1:0];
                position = position + 1;
            end
            encode_only = {(^data) ^ (^hamming), hamming, data};
        end
    endfunction

    genvar g;
    generate
        for (g = 0; g < NC; g = g + 1) begin : encode
            secded_enc #(.K(K)) encoder (.data(write_data[g*K +: K]), .code(write_code[g*N +: N]));
        end
    endgenerate

    ecc_ram #(.K(K), .NC(NC), .AW(AW), .DEPTH(DEPTH), .OUTPUT_REGISTER(OUTPUT_REGISTER),
              .READ_PORT_WRITE_BACK(READ_PORT_WRITE_BACK), .WRITE_REGISTER(WRITE_REGISTER)) dut (
        .clk(clk), .rst(rst),
        .write_enable(write_enable), .write_address(write_address), .write_code(write_code),
        .read_enable(read_enable), .read_address(read_address),
        .read_valid(read_valid), .read_code(read_code), .read_uncorrectable(read_uncorrectable),
        .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event), .mismatch(mismatch)
    );

    reg [W-1:0] expected [0:DEPTH-1];
    integer corrected = 0;
    integer uncorrectable = 0;
    integer reported = 0;
    integer mismatches = 0;
    integer errors = 0;
    integer i, j, first_visits, second_visits, first_seen, second_seen;
    reg [AW-1:0] first_word, second_word;
    reg [8*24-1:0] test;

    // event counts and scrub visits of two watched words
    wire [AW-1:0] scrub_address = dut.scrub_address_q[AW-1:0];
    wire          scrub_reading = dut.copy[0].reading;
    always @(posedge clk) begin
        if (corrected_event) corrected = corrected + 1;
        if (uncorrectable_event) uncorrectable = uncorrectable + 1;
        if (read_valid && read_uncorrectable) reported = reported + 1;
        if (mismatch) mismatches = mismatches + 1;
        if (scrub_reading && scrub_address == first_word) begin
            first_visits = first_visits + 1;
            if (first_seen < 0) first_seen = $time;
        end
        if (scrub_reading && scrub_address == second_word) begin
            second_visits = second_visits + 1;
            if (second_seen < 0) second_seen = $time;
        end
    end

    task fail(input [8*72-1:0] message);
        begin
            errors = errors + 1;
            $display("  error: %0s at %0t", message, $time);
        end
    endtask

    task cycles(input integer n);
        repeat (n) @(posedge clk);
    endtask

    task write_word(input [AW-1:0] address);
        begin
            @(negedge clk);
            write_enable = 1'b1;
            write_address = address;
            for (j = 0; j < NC * K; j = j + 32) write_data[j +: 32] = $random;
            #0.1 expected[address] = write_code;
            @(negedge clk);
            write_enable = 1'b0;
        end
    endtask

    task read_word(input [AW-1:0] address);
        begin
            @(negedge clk);
            read_enable = 1'b1;
            read_address = address;
            @(negedge clk);
            read_enable = 1'b0;
        end
    endtask

    task flip(input [AW-1:0] address, input integer index);
        dut.mem[address][index] = ~dut.mem[address][index];
    endtask

    reg [W-1:0] damaged_word, second_damaged;
    task damage(input [AW-1:0] address);
        begin
            flip(address, 3);
            flip(address, N - 2);
            if (address == first_word) damaged_word = dut.mem[address];
            if (address == second_word) second_damaged = dut.mem[address];
        end
    endtask

    // a damaged first codeword as the scrub rewrites it: its data, every check bit
    // inverted from its true value and odd parity
    function [W-1:0] marked(input [W-1:0] word);
        reg [N-1:0] code;
        begin
            code = encode_only(word[K-1:0]);
            code[N-2:K] = ~code[N-2:K];
            code[N-1] = ~(^code[N-2:0]);
            marked = word;
            marked[N-1:0] = code;
        end
    endfunction

    // sweeps with the read port idle, then a held user read of a clean word, so
    // that the scrub issues no read and every result in flight is counted
    task sweeps(input integer n);
        begin
            cycles(n * DEPTH + 2);
            @(negedge clk);
            read_enable = 1'b1;
            read_address = DEPTH - 1;
            cycles(LATENCY + 3);
            @(negedge clk);
            read_enable = 1'b0;
        end
    endtask

    task clear_counts;
        begin
            corrected = 0;
            uncorrectable = 0;
            reported = 0;
            mismatches = 0;
            first_visits = 0;
            second_visits = 0;
            first_seen = -1;
            second_seen = -1;
        end
    endtask

    task expect_counts(input integer want_corrected, input integer want_uncorrectable, input [8*40-1:0] step);
        begin
            $display("  %0s: corrected %0d, uncorrectable %0d, visits %0d and %0d", step, corrected, uncorrectable,
                     first_visits, second_visits);
            if (corrected != want_corrected) fail("corrected count differs");
            if (uncorrectable != want_uncorrectable) fail("uncorrectable count differs");
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "once";
        first_word = DEPTH - 9;
        second_word = 3;
        clear_counts;
        cycles(4);
        rst = 3'b000;
        for (i = 0; i < DEPTH; i = i + 1) write_word(i[AW-1:0]);
        read_enable = 1'b0;
        sweeps(1);
        clear_counts;

        if (test == "once") begin
            // a double error in a word that no user touches is counted on the first sweep only
            damage(first_word);
            sweeps(6);
            if (first_visits < 6) fail("the scrub did not pass the damaged word six times");
            expect_counts(0, 1, "six sweeps over a double error");
            if (dut.mem[first_word] !== marked(damaged_word)) fail("a double error was not rewritten marked");

            // one more flip of the mark is a new damaged word, counted once and marked again
            flip(first_word, 6);
            damaged_word[6] = ~damaged_word[6];
            sweeps(3);
            expect_counts(0, 2, "one more flip of the mark");
            if (dut.mem[first_word] !== marked(damaged_word)) fail("the flipped mark was not rewritten marked");
            clear_counts;

            // a user write makes the word new; a later double error there counts again
            write_word(first_word);
            sweeps(2);
            expect_counts(0, 0, "rewritten");
            damage(first_word);
            sweeps(4);
            expect_counts(0, 1, "damaged again after the rewrite");

            // a single error is counted once and repaired
            write_word(first_word);
            clear_counts;
            flip(second_word, 5);
            sweeps(4);
            expect_counts(1, 0, "single error, four sweeps");
            if (dut.mem[second_word] !== expected[second_word]) fail("the single error was not repaired");
        end

        if (test == "user_read") begin
            // every user read of the damaged word reports and counts it, and the scrub
            // adds its own count once
            damage(first_word);
            sweeps(2);
            expect_counts(0, 1, "two sweeps");
            for (i = 0; i < 3; i = i + 1) read_word(first_word);
            cycles(LATENCY + 2);
            if (reported != 3) fail("a user read of the damaged word was not reported uncorrectable");
            expect_counts(0, 4, "three user reads");
            sweeps(3);
            expect_counts(0, 4, "three more sweeps");

            // a user read before the scrub reaches the word; the first scrub visit counts once more
            write_word(first_word);
            clear_counts;
            @(negedge clk);
            while (scrub_address != first_word + 8) @(negedge clk);
            damage(first_word);
            read_word(first_word);
            cycles(LATENCY + 2);
            if (reported != 1) fail("the user read of the damaged word was not reported uncorrectable");
            expect_counts(0, 1, "user read of a fresh double error");
            sweeps(3);
            expect_counts(0, 2, "three sweeps after the user read");
        end

        if (test == "two") begin
            // two damaged words in one RAM are each counted once and marked
            damage(first_word);
            damage(second_word);
            sweeps(5);
            expect_counts(0, 2, "two double errors, five sweeps");
            if (first_visits < 5 || second_visits < 5) fail("the scrub did not pass both words five times");
            if (dut.mem[first_word] !== marked(damaged_word) || dut.mem[second_word] !== marked(second_damaged))
                fail("a double error was not rewritten marked");

            // a user rewrite of one leaves the other marked and uncounted
            clear_counts;
            write_word(first_word);
            sweeps(4);
            expect_counts(0, 0, "one left after the rewrite");
        end

        if (test == "single_between") begin
            // a corrected word between passes over a marked one leaves the mark alone
            damage(first_word);
            sweeps(2);
            flip(second_word, 7);
            sweeps(4);
            expect_counts(1, 1, "single error after a marked double");
            if (dut.mem[second_word] !== expected[second_word]) fail("the single error was not repaired");
            sweeps(3);
            expect_counts(1, 1, "three more sweeps");
        end

        if (test == "upset") begin
            // flipped copies of the scrub state are outvoted and repaired
            damage(first_word);
            sweeps(2);
            @(negedge clk);
            dut.pending_r.r1[0] = ~dut.pending_r.r1[0];
            @(negedge clk);
            dut.pending_address_r.r0[1] = ~dut.pending_address_r.r0[1];
            @(negedge clk);
            dut.scrub_address_r.r2[0] = ~dut.scrub_address_r.r2[0];
            sweeps(4);
            if (mismatches != 3) begin
                $display("  %0d cycles of disagreement", mismatches);
                fail("each flip did not disagree for exactly one cycle");
            end
            expect_counts(0, 1, "three copy flips");
        end

        if (test == "reset") begin
            // the mark is held in the word, so a reset between passes does not count it again
            damage(first_word);
            sweeps(2);
            @(negedge clk);
            rst = 3'b111;
            cycles(2);
            @(negedge clk);
            rst = 3'b000;
            sweeps(3);
            expect_counts(0, 1, "reset between sweeps");
        end

        cycles(4);
        if (errors == 0) $display("PASS %0s", test);
        else $display("FAIL %0s: %0d errors", test, errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL %0s: time-out", test);
        $finish;
    end
endmodule
