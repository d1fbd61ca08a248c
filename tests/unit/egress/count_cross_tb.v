`timescale 1ns / 1ps

module count_cross_tb;

    localparam W = 4;

    reg        source_clk = 1'b0;
    reg        target_clk = 1'b0;
    reg  [2:0] source_rst = 3'b111;
    reg  [2:0] target_rst = 3'b111;
    reg  [1:0] step = 2'd0;
    wire       target_pulse, source_mismatch, target_mismatch;

    // tx_clk into core_clk
    always #4 source_clk = ~source_clk;
    always #5.882 target_clk = ~target_clk;

    egress_count_cross #(.W(W)) dut (
        .source_clk(source_clk), .source_rst_por(3'b000), .source_rst(source_rst), .source_step({3{step}}), .source_hold(3'b000),
        .target_clk(target_clk), .target_rst(target_rst), .target_pulse(target_pulse),
        .source_mismatch(source_mismatch), .target_mismatch(target_mismatch)
    );

    integer errors = 0;
    integer gray_errors = 0;
    integer events_in = 0;
    integer events_lost = 0;
    integer events_counted = 0;
    integer doubles = 0;
    integer cycles = 0;
    integer owed = 0;
    integer owed_max = 0;
    integer mismatches = 0;
    reg     upset = 1'b0;

    // reference of the owed count, held at 3
    always @(posedge source_clk)
        if (source_rst == 3'b000) begin
            events_in = events_in + step;
            if (step == 2'd2) doubles = doubles + 1;
            owed = owed + step;
            if (owed > 0) owed = owed - 1;
            if (owed > 3) begin
                events_lost = events_lost + owed - 3;
                owed = 3;
            end
            if (owed > owed_max) owed_max = owed;
            cycles = cycles + 1;
        end

    // every copy of the exported gray count changes in at most one bit a source cycle
    reg [W-1:0] last [0:2];
    reg [W-1:0] now;
    integer c, b, changed;
    always @(negedge source_clk)
        if (source_rst == 3'b000 && cycles > 1) begin
            for (c = 0; c < 3; c = c + 1) begin
                now = c == 0 ? dut.source[0].gray : c == 1 ? dut.source[1].gray : dut.source[2].gray;
                changed = 0;
                for (b = 0; b < W; b = b + 1) changed = changed + (now[b] ^ last[c][b]);
                if (changed > 1) begin
                    gray_errors = gray_errors + 1;
                    if (gray_errors <= 5)
                        $display("%t ERROR copy %0d gray count went from %b to %b in one source cycle", $time, c, last[c], now);
                end
                last[c] = now;
            end
        end else begin
            last[0] = dut.source[0].gray;
            last[1] = dut.source[1].gray;
            last[2] = dut.source[2].gray;
        end

    always @(posedge target_clk)
        if (target_rst == 3'b000 && target_pulse) events_counted = events_counted + 1;

    always @(posedge source_clk)
        if (source_mismatch || target_mismatch) begin
            mismatches = mismatches + 1;
            if (!upset) begin
                errors = errors + 1;
                $display("%t ERROR copies disagree with no upset", $time);
            end
        end

    task source_cycle(input [1:0] value);
        begin
            step <= value;
            @(posedge source_clk);
            #1;
        end
    endtask

    task idle(input integer count);
        integer k;
        begin
            step <= 2'd0;
            for (k = 0; k < count; k = k + 1) @(posedge source_clk);
            #1;
        end
    endtask

    task expect_total(input integer lost, input [8*24-1:0] phase);
        begin
            idle(40);
            if (events_lost != lost) begin
                errors = errors + 1;
                $display("%t ERROR %0s: %0d events lost, expected %0d", $time, phase, events_lost, lost);
            end
            if (events_counted != events_in - events_lost) begin
                errors = errors + 1;
                $display("%t ERROR %0s: %0d events counted at the target, %0d in and %0d lost",
                         $time, phase, events_counted, events_in, events_lost);
            end
        end
    endtask

    integer n, k, length, base;
    initial begin
        #50;
        @(posedge source_clk) source_rst <= 3'b000;
        @(posedge target_clk) target_rst <= 3'b000;
        idle(10);

        // single events at random
        for (n = 0; n < 400; n = n + 1) source_cycle($urandom_range(99) < 30);
        expect_total(0, "single events");

        // lone double steps
        for (n = 0; n < 200; n = n + 1) begin
            source_cycle(2'd2);
            idle($urandom_range(2, 12));
        end
        expect_total(0, "lone double steps");

        // a header word with both errors, then the first data word
        for (n = 0; n < 100; n = n + 1) begin
            source_cycle(2'd2);
            source_cycle(2'd1);
            idle($urandom_range(0, 12));
        end
        expect_total(0, "double then single");

        // bursts of back-to-back double steps up to the owed limit, and mixed bursts
        for (n = 0; n < 200; n = n + 1) begin
            if (n % 2 == 0) begin
                length = $urandom_range(2, 3);
                for (k = 0; k < length; k = k + 1) source_cycle(2'd2);
            end else begin
                length = $urandom_range(2, 8);
                for (k = 0; k < length; k = k + 1) source_cycle(owed < 3 && $urandom_range(1) ? 2'd2 : 2'd1);
            end
            idle($urandom_range(16, 40));
        end
        expect_total(0, "bursts");

        // past the limit: five double steps leave 5 owed, of which 2 are lost
        base = events_lost;
        repeat (5) source_cycle(2'd2);
        expect_total(base + 2, "saturation");

        // a flip in one copy of the owed and of the count is masked and reported
        upset = 1'b1;
        source_cycle(2'd2);
        dut.owing.owed_r.r1[0] = ~dut.owing.owed_r.r1[0];
        idle(4);
        dut.count_r.r2[1] = ~dut.count_r.r2[1];
        idle(4);
        upset = 1'b0;
        if (mismatches == 0) begin
            errors = errors + 1;
            $display("%t ERROR no disagreement reported for the flips", $time);
        end
        expect_total(2, "upsets");

        if (owed_max != 3) begin
            errors = errors + 1;
            $display("ERROR the owed count reached %0d, never its limit of 3", owed_max);
        end
        errors = errors + gray_errors;
        $display("count_cross: %0d events in %0d source cycles, %0d double steps, %0d counted, %0d lost at the limit, %0d gray errors",
                 events_in, cycles, doubles, events_counted, events_lost, gray_errors);
        if (errors == 0) $display("PASS egress_count_cross");
        else $display("FAIL egress_count_cross: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL egress_count_cross: time-out");
        $finish;
    end

endmodule
