`timescale 1ns / 1ps
// the simulation stand-in takes the name of the PLL module it replaces
/* verilator lint_off DECLFILENAME */
module clocks (
/* verilator lint_on DECLFILENAME */
    input  wire ref_clk,
    output reg  tx_clk,
    output reg  sram_clk,
    output reg  core_clk,
    output wire reset_clk,
    output reg  locked
);

    // phases after the reference edge in ns, and the lock time in reference cycles
    parameter real    TX_PHASE = 0.25;
    parameter real    SRAM_PHASE = 0.55;
    parameter real    CORE_PHASE = 0.85;
    parameter integer LOCK_CYCLES = 100;

    realtime last_edge;
    realtime period;
    integer  edges;
    integer  sram_edges;
    integer  core_edges;
    event    tx_start, sram_start, core_start;

    assign reset_clk = ref_clk;

    initial begin
        tx_clk = 1'b0;
        sram_clk = 1'b0;
        core_clk = 1'b0;
        locked = 1'b0;
        last_edge = 0.0;
        period = 8.0;
        edges = 0;
        sram_edges = 0;
        core_edges = 0;
    end

    always @(posedge ref_clk) begin
        if (edges > 0) period <= $realtime - last_edge;
        last_edge <= $realtime;
        if (edges < LOCK_CYCLES) edges <= edges + 1;
        else locked <= 1'b1;
        -> tx_start;
        if (sram_edges == 0) -> sram_start;
        if (core_edges == 0) -> core_start;
        sram_edges <= sram_edges == 4 ? 0 : sram_edges + 1;
        core_edges <= core_edges == 24 ? 0 : core_edges + 1;
    end

    // Each burst of one tx_clk cycle, six sram_clk cycles (five reference
    // cycles) or 17 core_clk cycles (25 reference cycles) starts on a reference
    // edge, so the outputs stay locked to the reference while it drifts. The
    // last low phase is left to the next burst, so a burst ends before the next
    // start event. The half periods follow the measured reference period.
    integer  sram_count;
    integer  core_count;
    realtime sram_half;
    realtime core_half;

    /* verilator lint_off ZERODLY */
    always begin
        @(tx_start);
        #(TX_PHASE) tx_clk = 1'b1;
        #(period / 2.0) tx_clk = 1'b0;
    end

    always begin
        @(sram_start);
        sram_half = period * 5.0 / 12.0;
        #(SRAM_PHASE);
        for (sram_count = 0; sram_count < 6; sram_count = sram_count + 1) begin
            sram_clk = 1'b1;
            #(sram_half) sram_clk = 1'b0;
            if (sram_count < 5) #(sram_half);
        end
    end

    always begin
        @(core_start);
        core_half = period * 25.0 / 34.0;
        #(CORE_PHASE);
        for (core_count = 0; core_count < 17; core_count = core_count + 1) begin
            core_clk = 1'b1;
            #(core_half) core_clk = 1'b0;
            if (core_count < 16) #(core_half);
        end
    end
    /* verilator lint_on ZERODLY */

endmodule
