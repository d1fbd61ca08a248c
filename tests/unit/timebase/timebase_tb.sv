`timescale 1ps / 1ps

module timebase_tb;

    reg         tx_clk = 1'b0;
    reg         core_clk = 1'b0;
    reg  [2:0]  tx_rst_por = 3'b111;
    reg  [2:0]  core_rst_por = 3'b111;
    wire [95:0] timebase_gray;
    reg         load_toggle = 1'b0;
    reg  [31:0] load_value = 32'd0;
    reg  [9:0]  clock_toggle = 10'd0;
    wire [9:0]  clock_ok;
    reg         ref_10m = 1'b0;
    wire        ref_10m_present;
    wire        voter_error;
    wire [95:0] count;

    integer errors = 0;
    string  fault = "";

    timebase dut (
        .tx_clk(tx_clk), .tx_rst_por(tx_rst_por), .timebase_gray(timebase_gray),
        .load_toggle(load_toggle), .load_value(load_value),
        .clock_toggle(clock_toggle), .clock_ok(clock_ok),
        .ref_10m(ref_10m), .ref_10m_present(ref_10m_present), .voter_error(voter_error)
    );

    // skewed copies into the consumer; copy 2 arrives almost a tx_clk cycle late
    reg  [95:0] skewed = 96'd0;
    reg  [1:0]  spoil = 2'b00;
    always @(timebase_gray[31:0])  skewed[31:0]  <= #300  timebase_gray[31:0];
    always @(timebase_gray[63:32]) skewed[63:32] <= #2500 timebase_gray[63:32];
    always @(timebase_gray[95:64]) skewed[95:64] <= #7100 timebase_gray[95:64];
    wire [95:0] consumer_gray = {spoil[1] ? 32'hffffffff : skewed[95:64],
                                 spoil[0] ? 32'hffffffff : skewed[63:32], skewed[31:0]};

    timebase_sync consumer (.clk(core_clk), .rst_por(core_rst_por), .timebase_gray(consumer_gray), .count(count));

    function automatic [31:0] to_binary(input [31:0] gray);
        integer i;
        begin
            to_binary[31] = gray[31];
            for (i = 30; i >= 0; i = i - 1) to_binary[i] = to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // clocks
    always #4000 tx_clk = ~tx_clk;

    real core_half = 5882.0;
    always begin
        #(core_half) core_clk = ~core_clk;
        core_half = 5882.0 + 40.0 * $sin($realtime / 3.0e6);
    end

    // receive clock toggles, one transition every eight receive periods
    real    rate [0:9];
    reg     running [0:9];
    genvar  n;
    generate
        for (n = 0; n < 10; n = n + 1) begin : toggles
            initial begin
                #(1000 * n + 137);
                forever begin
                    #(64000.0 / rate[n]);
                    if (running[n]) clock_toggle[n] = ~clock_toggle[n];
                end
            end
        end
    endgenerate

    real ref_rate = 1.0;
    reg  ref_running = 1'b1;
    initial begin
        #333;
        forever begin
            #(50000.0 / ref_rate);
            if (ref_running) ref_10m = ~ref_10m;
        end
    end

    // gray output check
    reg  [95:0] last_gray;
    reg         have_last = 1'b0;
    integer     loads_seen = 0;
    integer     c;
    reg  [31:0] step;

    always @(negedge tx_clk) begin
        if (tx_rst_por == 3'b000) begin
            reg [95:0] seen;
            seen = timebase_gray;
            if (fault == "gray" && $time >= 7000000 && $time < 7008000) seen[5] = ~seen[5];
            if (seen[31:0] !== seen[63:32] || seen[31:0] !== seen[95:64]) begin
                errors++; $display("%t copies differ %h", $time, seen);
            end
            if (have_last) begin
                for (c = 0; c < 3; c++) begin
                    step = to_binary(seen[c*32 +: 32]) - to_binary(last_gray[c*32 +: 32]);
                    if (step == 32'd1) begin
                        if ($countones(seen[c*32 +: 32] ^ last_gray[c*32 +: 32]) != 1) begin
                            errors++; $display("%t copy %0d gray step changes %0d bits", $time, c,
                                               $countones(seen[c*32 +: 32] ^ last_gray[c*32 +: 32]));
                        end
                    end else if (c == 0 && to_binary(seen[31:0]) == load_value) begin
                        loads_seen++;
                    end else if (c != 0 && to_binary(seen[c*32 +: 32]) == load_value) begin
                    end else begin
                        errors++; $display("%t copy %0d stepped by %h", $time, c, step);
                    end
                end
            end
            last_gray = seen;
            have_last = 1'b1;
        end
    end

    // consumer check
    reg  [31:0] last_count;
    reg         have_count = 1'b0;
    integer     count_checks = 0;
    always @(posedge core_clk) begin
        if (core_rst_por == 3'b000) begin
            reg [31:0] now, lag;
            now = to_binary(timebase_gray[31:0]);
            if (count[31:0] !== count[63:32] || count[31:0] !== count[95:64]) begin
                errors++; $display("%t consumer copies differ %h", $time, count);
            end
            lag = now - count[31:0];
            if (now - load_value > 32'd40) begin
                if (have_count && count[31:0] - last_count > 32'd2) begin
                    errors++; $display("%t consumer stepped by %0d", $time, count[31:0] - last_count);
                end
                // four core_clk edges (two synchronizer flops, the voted stage and the
                // output) and one count in flight: at most 7 counts
                if (lag > 32'd7) begin
                    errors++; $display("%t consumer lags by %0d", $time, lag);
                end
                count_checks++;
            end
            last_count = count[31:0];
            have_count = 1'b1;
        end
    end

    // clock monitor records
    realtime fell [0:10];
    realtime rose [0:10];
    reg [10:0] last_ok = 11'd0;
    always @(clock_ok or ref_10m_present) begin
        for (c = 0; c < 11; c++) begin
            reg now_ok;
            now_ok = c < 10 ? clock_ok[c] : ref_10m_present;
            if (now_ok !== last_ok[c]) begin
                if (now_ok) rose[c] = $realtime; else fell[c] = $realtime;
                $display("%t clock %0d %s", $time, c, now_ok ? "ok" : "flagged");
            end
            last_ok[c] = now_ok;
        end
    end

    task automatic expect_ok(input integer channel, input reg value);
        reg now_ok;
        now_ok = channel < 10 ? clock_ok[channel] : ref_10m_present;
        if (now_ok !== value) begin
            errors++; $display("%t clock %0d is %b, expected %b", $time, channel, now_ok, value);
        end
    endtask

    task automatic load(input [31:0] value);
        @(posedge core_clk);
        load_value <= value;
        @(posedge core_clk);
        load_toggle <= ~load_toggle;
    endtask

    realtime stop5, stop9, ref_stop;
    integer  i;

    initial begin
        if (!$value$plusargs("fault=%s", fault)) fault = "";
        for (i = 0; i < 10; i++) begin rate[i] = 1.0; running[i] = 1'b1; end
        rate[1] = 1.03;
        rate[2] = 0.97;
        rate[3] = 1.08;
        rate[4] = 0.92;
        rate[6] = 1.0001;
        rate[8] = 0.9999;
        running[7] = 1'b0;

        #200000;
        @(posedge tx_clk) tx_rst_por <= 3'b000;
        @(posedge core_clk) core_rst_por <= 3'b000;

        // load near the wrap
        #2800000;
        load(32'hffffff00);

        #2000000;
        running[7] = 1'b1;

        #3000000;
        stop9 = $realtime;
        running[9] = 1'b0;
        #2000000;
        if (fell[9] < stop9 || fell[9] > stop9 + 2.0e6) begin
            errors++; $display("clock 9 stopped at %t, flagged at %t", stop9, fell[9]);
        end
        running[9] = 1'b1;

        #2345000;
        stop5 = $realtime;
        if (fault == "slowstop") rate[5] = 0.98; else running[5] = 1'b0;

        #2655000;
        ref_stop = $realtime;
        expect_ok(10, 1'b1);
        ref_running = 1'b0;
        if (fell[5] < stop5 || fell[5] > stop5 + 2.0e6) begin
            errors++; $display("clock 5 stopped at %t, flagged at %t", stop5, fell[5]);
        end
        expect_ok(9, 1'b1);
        expect_ok(7, 1'b1);

        #5000000;
        if (fell[10] < ref_stop || fell[10] > ref_stop + 2.0e6) begin
            errors++; $display("10 MHz stopped at %t, flagged at %t", ref_stop, fell[10]);
        end
        ref_rate = 0.92;
        ref_running = 1'b1;
        load(32'h12345678);

        #2000000;
        if (fault == "sync") spoil = 2'b11; else spoil = 2'b10;
        #4000000;
        expect_ok(10, 1'b0);
        spoil = 2'b00;
        ref_rate = 1.03;

        #8000000;
        expect_ok(10, 1'b1);
        for (i = 0; i < 10; i++) expect_ok(i, i == 3 || i == 4 || i == 5 ? 1'b0 : 1'b1);
        for (i = 0; i < 10; i++) begin
            if ((i <= 2 || i == 6 || i == 8) && fell[i] > rose[i]) begin
                errors++; $display("clock %0d was flagged at %t", i, fell[i]);
            end
        end
        if (loads_seen != 2) begin errors++; $display("saw %0d loads, expected 2", loads_seen); end
        if (count_checks < 2000) begin errors++; $display("only %0d consumer checks", count_checks); end

        if (errors == 0) $display("PASS timebase");
        else $display("FAIL timebase: %0d errors", errors);
        $finish;
    end

    initial begin
        for (i = 0; i < 11; i++) begin fell[i] = 0.0; rose[i] = 0.0; end
    end

endmodule
