`timescale 1ns / 1ps

module timebase_xcheck;

    reg         tx_clk = 1'b0, core_clk = 1'b0;
    reg  [2:0]  tx_rst_por = 3'b111, core_rst_por = 3'b111;
    reg  [9:0]  clock_toggle = 10'd0;
    reg         ref_10m = 1'b0;
    reg         load_toggle = 1'b0;
    wire [95:0] timebase_gray, count;
    wire [9:0]  clock_ok;
    wire        ref_10m_present, voter_error;
    integer     errors = 0;
    integer     cycles = 0;

    always #4 tx_clk = ~tx_clk;
    always #5.882 core_clk = ~core_clk;
    always #64.1 clock_toggle = ~clock_toggle;
    always #50 ref_10m = ~ref_10m;

    timebase dut (
        .tx_clk(tx_clk), .tx_rst_por(tx_rst_por), .timebase_gray(timebase_gray),
        .load_toggle(load_toggle), .load_value(32'h0000_1000),
        .clock_toggle(clock_toggle), .clock_ok(clock_ok),
        .ref_10m(ref_10m), .ref_10m_present(ref_10m_present), .voter_error(voter_error)
    );

    timebase_sync consumer (.clk(core_clk), .rst_por(core_rst_por), .timebase_gray(timebase_gray), .count(count));

    wire [204:0] outputs = {timebase_gray, count, clock_ok, ref_10m_present, voter_error};

    always @(negedge core_clk) begin
        if (core_rst_por == 3'b000 && tx_rst_por == 3'b000 && cycles > 4 && ^outputs === 1'bx) begin
            errors = errors + 1;
            if (errors < 5) $display("%t unknown output", $time);
        end
        if (core_rst_por == 3'b000) cycles = cycles + 1;
    end

    // with +fault the load toggle is unknown, which must reach the count
    initial begin
        #50;
        @(posedge tx_clk) tx_rst_por <= 3'b000;
        @(posedge core_clk) core_rst_por <= 3'b000;
        #1000;
        if ($test$plusargs("fault")) load_toggle = 1'bx;
        else load_toggle = 1'b1;
        #3000;
        if (clock_ok !== 10'h3ff || ref_10m_present !== 1'b1) begin
            errors = errors + 1;
            $display("clock_ok %b, ref_10m_present %b", clock_ok, ref_10m_present);
        end
        if (errors == 0) $display("PASS timebase_xcheck");
        else $display("FAIL timebase_xcheck: %0d errors", errors);
        $finish;
    end

endmodule
