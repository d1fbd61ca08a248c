`timescale 1ns/1ps
module ecc_ram_2c_tb;
    localparam AW = 6;
    localparam W = 72;

    reg write_clk = 1'b0;
    reg read_clk = 1'b0;
    always #4 write_clk = ~write_clk;
    always #5.88 read_clk = ~read_clk;

    reg  [2:0]    read_rst = 3'b111;
    reg           write_enable = 1'b0;
    reg  [AW-1:0] write_address = {AW{1'b0}};
    reg  [63:0]   write_data = 64'd0;
    wire [W-1:0]  write_code;
    reg           read_enable = 1'b0;
    reg  [AW-1:0] read_address = {AW{1'b0}};
    wire          read_valid;
    wire [W-1:0]  read_code;
    wire          read_uncorrectable;
    reg  [AW-1:0] scrub_low = {AW{1'b0}};
    reg  [AW-1:0] scrub_high = {AW{1'b0}};
    wire          corrected_event, uncorrectable_event, mismatch;

    secded_enc #(.K(64)) encoder (.data(write_data), .code(write_code));

`ifdef CROSSING
    // write-back through the write port, as for a FIFO without spare EBR sites
    localparam WRITE_BACK = 2;
`define SCOPE dut.crossing
`else
    // the ingress FIFO's configuration
    localparam WRITE_BACK = 1;
`define SCOPE dut.scrub
`endif

    ecc_ram_2c #(.K(64), .AW(AW), .WRITE_BACK(WRITE_BACK), .OUTPUT_REGISTER(1)) dut (
        .write_clk(write_clk), .write_enable(write_enable), .write_address(write_address), .write_code(write_code),
        .read_clk(read_clk), .read_rst(read_rst), .read_enable(read_enable), .read_address(read_address), .read_zero(1'b0),
        .read_valid(read_valid), .read_code(read_code), .read_uncorrectable(read_uncorrectable),
        .scrub_low(scrub_low), .scrub_high(scrub_high),
        .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event), .mismatch(mismatch)
    );

    // one clock on both ports and no scrub, as in the statistics RAM
    reg           same_write = 1'b0;
    reg  [AW-1:0] same_write_address = {AW{1'b0}};
    reg           same_read = 1'b0;
    reg  [AW-1:0] same_read_address = {AW{1'b0}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire          same_valid, same_uncorrectable, same_corrected, same_failed, same_mismatch;
    wire [W-1:0]  same_code;
    /* verilator lint_on UNUSEDSIGNAL */

    ecc_ram_2c #(.K(64), .AW(AW), .WRITE_BACK(0), .OUTPUT_REGISTER(1), .SCRUB(0)) same (
        .write_clk(write_clk), .write_enable(same_write), .write_address(same_write_address), .write_code(write_code),
        .read_clk(write_clk), .read_rst(3'b000), .read_enable(same_read), .read_address(same_read_address), .read_zero(1'b0),
        .read_valid(same_valid), .read_code(same_code), .read_uncorrectable(same_uncorrectable),
        .scrub_low({AW{1'b0}}), .scrub_high({AW{1'b0}}),
        .corrected_event(same_corrected), .uncorrectable_event(same_failed), .mismatch(same_mismatch)
    );

    reg [W-1:0] expected [0:(1 << AW) - 1];
    integer corrected = 0;
    integer uncorrectable = 0;
    integer errors = 0;
    integer i, trial, delay, landed, guard;
    realtime read_time;
    reg [8*24-1:0] test;

    always @(posedge read_clk) begin
        if (corrected_event) corrected = corrected + 1;
        if (uncorrectable_event) uncorrectable = uncorrectable + 1;
    end

    task fail(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            $display("  error: %0s at %0t", message, $time);
        end
    endtask

    task write_word(input [AW-1:0] address, input [63:0] data);
        begin
            @(negedge write_clk);
            write_enable = 1'b1;
            write_address = address;
            write_data = data;
            @(negedge write_clk);
            write_enable = 1'b0;
            #0.1 expected[address] = write_code;
        end
    endtask

    task flip(input [AW-1:0] address, input integer index);
        dut.mem[address][index] = ~dut.mem[address][index];
    endtask

    task fill;
        begin
            for (i = 0; i < (1 << AW); i = i + 1) write_word(i[AW-1:0], {$random, $random});
        end
    endtask

    task read_cycles(input integer n);
        repeat (n) @(posedge read_clk);
    endtask

    // the scrub's copy 0 reads word `address` at this read_clk edge
    wire [AW-1:0] scrub_address = `SCOPE.scrub_address_q[AW-1:0];
    wire          scrub_reading = `SCOPE.copy[0].reading;

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "scrub";
        read_cycles(4);
        read_rst = 3'b000;
        fill;

        if (test == "scrub") begin
            // single flips landed the window are written back and counted once each;
            // a flip outside the window and a double flip stay as they are
            scrub_low = 6'd8;
            scrub_high = 6'd40;
            read_cycles(2);
            corrected = 0;
            uncorrectable = 0;
            flip(6'd14, 3);
            flip(6'd20, 70);
            flip(6'd37, 0);
            flip(6'd8, 64);
            flip(6'd50, 5);
            flip(6'd25, 1);
            flip(6'd25, 2);
            read_cycles(200);
            if (dut.mem[14] !== expected[14] || dut.mem[20] !== expected[20] || dut.mem[37] !== expected[37] ||
                dut.mem[8] !== expected[8])
                fail("a single flip in the window was not repaired");
            if (dut.mem[50] === expected[50]) fail("a word outside the window was written");
            if (dut.mem[25] === expected[25]) fail("a double flip was written back");
            if (corrected != 4) begin
                $display("  corrected %0d", corrected);
                fail("corrected count is not 4");
            end
            if (uncorrectable < 2) fail("the double flip was not counted on every sweep");
            $display("  corrected %0d, uncorrectable %0d in 200 read cycles", corrected, uncorrectable);

            // user reads take priority and return the corrected word
            flip(6'd30, 40);
            for (i = 8; i < 40; i = i + 1) begin
                @(negedge read_clk);
                read_enable = (i % 3) != 0;
                read_address = i[AW-1:0];
            end
            @(negedge read_clk);
            read_enable = 1'b0;
            read_cycles(100);
            if (dut.mem[30] !== expected[30]) fail("the flip under user reads was not repaired");
        end

        if (test == "written_between") begin
            // The window's low end passes the damaged word just after the scrub reads it,
            // and the writer rewrites the word at the third write_clk edge after that, the
            // earliest a release through a two-flop synchronizer can reach the RAM. The
            // new word must survive. The write-back would land three read cycles after
            // the scrub read.
            landed = 0;
            for (trial = 0; trial < 24; trial = trial + 1) begin
                delay = trial % 4;
                scrub_low = 6'd16;
                scrub_high = 6'd32;
                flip(6'd16, trial + 1);
                guard = 0;
                @(negedge read_clk);
                while (!(scrub_reading && scrub_address == 6'd16) && guard < 200) begin
                    @(negedge read_clk);
                    guard = guard + 1;
                end
                if (guard == 200) fail("the scrub never reached the damaged word");
                @(posedge read_clk);
                read_time = $realtime;
                repeat (delay) @(posedge read_clk);
                #0.5 scrub_low = 6'd17;
                @(posedge write_clk);
                @(posedge write_clk);
                @(negedge write_clk);
                write_enable = 1'b1;
                write_address = 6'd16;
                write_data = {$random, $random};
                @(posedge write_clk);
                if ($realtime < read_time + 3 * 11.76) landed = landed + 1;
                @(negedge write_clk);
                write_enable = 1'b0;
                #0.1 expected[16] = write_code;
                read_cycles(12);
                if (dut.mem[16] !== expected[16]) fail("the write-back overwrote a word written after the scrub read");
                scrub_low = 6'd16;
                read_cycles(40);
            end
            $display("  new word landed before the write-back edge in %0d of 24 trials", landed);
            if (landed == 0) fail("no trial wrote the word between the scrub read and its write-back");
        end

`ifdef CROSSING
        if (test == "watch") begin
            // a user write to the word while the write side watches it wins over the
            // write-back; the delay from the start of the watch is swept
            scrub_low = 6'd16;
            scrub_high = 6'd32;
            landed = 0;
            for (trial = 0; trial < 24; trial = trial + 1) begin
                delay = trial % 6;
                flip(6'd20, trial + 3);
                guard = 0;
                @(negedge write_clk);
                while (!dut.crossing.handshake.watch_q[1] && guard < 400) begin
                    @(negedge write_clk);
                    guard = guard + 1;
                end
                if (guard == 400) fail("the write side never watched the damaged word");
                repeat (delay) @(negedge write_clk);
                if (dut.crossing.handshake.watch_q[1]) landed = landed + 1;
                write_enable = 1'b1;
                write_address = 6'd20;
                write_data = {$random, $random};
                @(negedge write_clk);
                write_enable = 1'b0;
                #0.1 expected[20] = write_code;
                read_cycles(30);
                if (dut.mem[20] !== expected[20]) fail("the write-back overwrote a word written during the watch");
            end
            $display("  new word written while the watch was armed in %0d of 24 trials", landed);
            if (landed == 0) fail("no trial wrote the word during the watch");
        end

        if (test == "wrapped") begin
            // The FIFO is full but for one word. While the write-back is being arranged,
            // the reader releases the damaged word and the next one, and the writer
            // rewrites the damaged word and commits it, so that the word is back inside
            // the window with new contents before the write side starts to watch it. The
            // writer learns of the release at once, which this scheme must tolerate.
            landed = 0;
            for (trial = 0; trial < 12; trial = trial + 1) begin
                delay = 3 + trial % 3;
                scrub_low = 6'd16;
                scrub_high = 6'd15;
                flip(6'd16, trial + 5);
                guard = 0;
                @(negedge read_clk);
                while (!(scrub_reading && scrub_address == 6'd16) && guard < 200) begin
                    @(negedge read_clk);
                    guard = guard + 1;
                end
                if (guard == 200) fail("the scrub never reached the damaged word");
                @(posedge read_clk);
                repeat (delay) @(posedge read_clk);
                #0.5 scrub_low = 6'd18;
                @(negedge write_clk);
                write_enable = 1'b1;
                write_address = 6'd16;
                write_data = {$random, $random};
                @(negedge write_clk);
                write_enable = 1'b0;
                #0.1 expected[16] = write_code;
                if (!dut.crossing.handshake.watch_q[1]) landed = landed + 1;
                @(posedge read_clk);
                #0.5 scrub_high = 6'd17;
                read_cycles(40);
                if (dut.mem[16] !== expected[16]) fail("the write-back overwrote a word rewritten in a new lap");
                scrub_low = 6'd16;
                scrub_high = 6'd15;
                read_cycles(80);
            end
            $display("  word rewritten before the watch began in %0d of 12 trials", landed);
            if (landed == 0) fail("no trial rewrote the word before the watch");
        end

        if (test == "upset") begin
            // a flip in one copy of the write side's watch is repaired and reported on
            // the read side, and a flip in the read side's handshake state is too
            guard = 0;
            @(negedge write_clk);
            dut.crossing.handshake.watch_r.r1 = dut.crossing.handshake.watch_r.r1 ^ 3'b010;
            for (i = 0; i < 10; i = i + 1) begin
                @(posedge read_clk);
                if (mismatch) guard = guard + 1;
            end
            if (guard != 1) fail("a write side upset was not reported exactly once");
            if (dut.crossing.handshake.watch_r.r1 !== dut.crossing.handshake.watch_r.r0) fail("the write side copy was not repaired");
            guard = 0;
            @(negedge read_clk);
            dut.crossing.handshake.hand_r.r2 = dut.crossing.handshake.hand_r.r2 ^ 5'b00100;
            for (i = 0; i < 10; i = i + 1) begin
                @(posedge read_clk);
                if (mismatch) guard = guard + 1;
            end
            if (guard != 1) fail("a read side upset was not reported exactly once");
            scrub_low = 6'd8;
            scrub_high = 6'd40;
            flip(6'd12, 9);
            read_cycles(200);
            if (dut.mem[12] !== expected[12]) fail("no write-back after the upsets");
        end

        if (test == "guard") begin
            // the user reads the window in order every other cycle while the scrub
            // repairs words ahead of it; a read that meets a write-back stops the simulation
            scrub_low = 6'd8;
            scrub_high = 6'd40;
            for (trial = 0; trial < 40; trial = trial + 1) begin
                flip(6'd8 + (trial * 7) % 32, trial % 72);
                for (i = 0; i < 32; i = i + 1) begin
                    @(negedge read_clk);
                    read_enable = 1'b1;
                    read_address = 6'd8 + i[AW-1:0];
                    @(negedge read_clk);
                    read_enable = 1'b0;
                end
            end
            read_cycles(400);
            for (i = 8; i < 40; i = i + 1)
                if (dut.mem[i] !== expected[i]) fail("a word was not repaired once the reads stopped");
        end

`endif
        if (test == "collision") begin
            // reading a word at the edge that writes it stops the simulation
            @(negedge write_clk);
            same_write = 1'b1;
            same_write_address = 6'd5;
            same_read = 1'b1;
            same_read_address = 6'd5;
            @(negedge write_clk);
            same_write = 1'b0;
            same_read = 1'b0;
            read_cycles(4);
            fail("a read during write went unnoticed");
        end

        if (test == "neighbour") begin
            // reading the word written four cycles earlier, as the statistics RAM does, is legal
            for (i = 0; i < 64; i = i + 1) begin
                @(negedge write_clk);
                same_write = 1'b1;
                same_write_address = i[AW-1:0];
                same_read = 1'b1;
                same_read_address = i[AW-1:0] + 6'd4;
            end
            @(negedge write_clk);
            same_write = 1'b0;
            same_read = 1'b0;
        end

        if (mismatch) fail("voter disagreement without an upset");
        if (errors == 0) $display("PASS %0s", test);
        else $display("FAIL %0s", test);
        $finish;
    end
endmodule
