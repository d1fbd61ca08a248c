`timescale 1ns / 1ps
// simulation stand-in for the ECP5 PLL in netlist runs; only feedback from CLKOP
// and the CLKOP and CLKOS outputs are modelled, and any other setting stops the run
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
/* verilator lint_on DECLFILENAME */

    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // outputs trail the input edge by these amounts so that no two clocks share an edge
    parameter real    CLKOP_DELAY = 0.25;
    parameter real    CLKOS_DELAY = 0.55;
    parameter integer LOCK_CYCLES = 100;

    // the outputs repeat every WINDOW input cycles, in which CLKOP makes OP_CYCLES
    // cycles and CLKOS makes OS_CYCLES
    function integer repeat_factor(input integer dummy);
        integer k;
        begin
            repeat_factor = CLKOS_DIV;
            for (k = CLKOS_DIV; k >= 1; k = k - 1)
                if ((CLKFB_DIV * CLKOP_DIV * k) % CLKOS_DIV == 0) repeat_factor = k;
        end
    endfunction

    localparam integer REPEAT = repeat_factor(0);
    localparam integer WINDOW = CLKI_DIV * REPEAT;
    localparam integer OP_CYCLES = CLKFB_DIV * REPEAT;
    localparam integer OS_CYCLES = CLKFB_DIV * CLKOP_DIV * REPEAT / CLKOS_DIV;

    assign CLKOS2 = 1'b0;
    assign CLKOS3 = 1'b0;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    realtime last_edge;
    realtime period;
    integer  edges;
    integer  position;
    event    op_start, os_start;

    initial begin
        if (FEEDBK_PATH != "CLKOP" || CLKOS2_ENABLE != "DISABLED" || CLKOS3_ENABLE != "DISABLED") begin
            $display("EHXPLLL %m: FEEDBK_PATH %0s or CLKOS2/CLKOS3 not modelled", FEEDBK_PATH);
            $stop;
        end
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        LOCK = 1'b0;
        last_edge = 0.0;
        period = 8.0;
        edges = 0;
        position = 0;
    end

    always @(posedge CLKI) begin
        if (edges > 0) period <= $realtime - last_edge;
        last_edge <= $realtime;
        if (edges < LOCK_CYCLES) edges <= edges + 1;
        else LOCK <= 1'b1;
        if (position == 0) begin
            -> op_start;
            if (CLKOS_ENABLE == "ENABLED") -> os_start;
        end
        position <= position == WINDOW - 1 ? 0 : position + 1;
    end

    // one burst per window, its last low phase left to the next burst
    integer  op_count;
    integer  os_count;
    realtime op_half;
    realtime os_half;

    /* verilator lint_off ZERODLY */
    always begin
        @(op_start);
        op_half = period * WINDOW / (2.0 * OP_CYCLES);
        #(CLKOP_DELAY);
        for (op_count = 0; op_count < OP_CYCLES; op_count = op_count + 1) begin
            CLKOP = 1'b1;
            #(op_half) CLKOP = 1'b0;
            if (op_count < OP_CYCLES - 1) #(op_half);
        end
    end

    always begin
        @(os_start);
        os_half = period * WINDOW / (2.0 * OS_CYCLES);
        #(CLKOS_DELAY);
        for (os_count = 0; os_count < OS_CYCLES; os_count = os_count + 1) begin
            CLKOS = 1'b1;
            #(os_half) CLKOS = 1'b0;
            if (os_count < OS_CYCLES - 1) #(os_half);
        end
    end
    /* verilator lint_on ZERODLY */

endmodule
