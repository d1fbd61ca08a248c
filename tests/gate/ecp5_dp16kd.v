`timescale 1ns / 1ps
// simulation stand-in for the ECP5 block RAM in netlist runs, where the installed
// cell library has only a black box. It follows the pin use of the Yosys block RAM
// mapping: widths 9 and 18 on both ports with byte enables on AD[1:0] at 18, and
// width 36 as write port A with byte enables on ADA[3:0] and read port B whose
// word leaves on DOB:DOA. A cell with output registers or initial values stops the run.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
/* verilator lint_on DECLFILENAME */

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    localparam integer WIDTH = DATA_WIDTH_A;
    localparam integer DEPTH = WIDTH == 9 ? 2048 : WIDTH == 18 ? 1024 : 512;
    localparam integer LOW = WIDTH == 9 ? 3 : WIDTH == 18 ? 4 : 5;
    localparam [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    localparam [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

    wire [17:0] DIA = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] ADA = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [2:0]  CSA = {CSA2, CSA1, CSA0};
    reg  [17:0] DOA;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DOA;
    wire [17:0] DIB = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ADB = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0]  CSB = {CSB2, CSB1, CSB0};
    reg  [17:0] DOB;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DOB;

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    integer i;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || (WIDTH != 9 && WIDTH != 18 && WIDTH != 36) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
            (INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
            INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
            INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
            INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
            INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
            INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
            INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
            INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0) begin
            $display("DP16KD %m: setting not modelled (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
            $stop;
        end
        for (i = 0; i < DEPTH; i = i + 1) memory[i] = {WIDTH{1'b0}};
        DOA = 18'd0;
        DOB = 18'd0;
    end

    wire [13-LOW:0] address_a = ADA[13:LOW];
    wire [13-LOW:0] address_b = ADB[13:LOW];
    wire        enable_a = CEA && CSA == SELECT_A;
    wire        enable_b = CEB && CSB == SELECT_B;
    wire [35:0] wide_in = {DIB, DIA};

    function [WIDTH-1:0] merge_bytes(input [WIDTH-1:0] old, input [WIDTH-1:0] data, input [3:0] bytes);
        integer b;
        begin
            merge_bytes = old;
            for (b = 0; b < WIDTH / 9; b = b + 1)
                if (bytes[b]) merge_bytes[9*b +: 9] = data[9*b +: 9];
        end
    endfunction

    generate
        if (WIDTH == 36) begin : wide
            wire [35:0] word_b = memory[address_b];

            always @(posedge CLKA)
                if (enable_a && WEA)
                    memory[address_a] <= merge_bytes(memory[address_a], wide_in, ADA[3:0]);

            always @(posedge CLKB or posedge RSTB)
                if (RSTB && RESETMODE == "ASYNC") {DOB, DOA} <= 36'd0;
                else if (enable_b) {DOB, DOA} <= RSTB ? 36'd0 : word_b;
        end else begin : dual
            wire [3:0] bytes_a = WIDTH == 18 ? {2'b00, ADA[1:0]} : 4'b0001;
            wire [3:0] bytes_b = WIDTH == 18 ? {2'b00, ADB[1:0]} : 4'b0001;

            // Both ports write the array with blocking assignments. With a nonblocking write
            // from each port, Verilator drops the pending write of one port when the other
            // port's clock edge comes a delta later in the same time step, and the word keeps
            // its old value. A read in the time step of a write to the same word by the other
            // port returns the word that the write replaced, as it would with nonblocking writes.
            realtime        written_at_a, written_at_b;
            reg [13-LOW:0]  written_address_a, written_address_b;
            reg [WIDTH-1:0] replaced_a, replaced_b;
            reg [WIDTH-1:0] stored_a, stored_b;
            reg [WIDTH-1:0] update_a, update_b;

            initial begin
                written_at_a = -1.0;
                written_at_b = -1.0;
            end

            /* verilator lint_off BLKSEQ */
            always @(posedge CLKA or posedge RSTA)
                if (RSTA && RESETMODE == "ASYNC") DOA <= 18'd0;
                else if (enable_a) begin
                    stored_a = written_at_b == $realtime && written_address_b == address_a ? replaced_b : memory[address_a];
                    update_a = merge_bytes(memory[address_a], DIA[WIDTH-1:0], bytes_a);
                    if (RSTA) DOA <= 18'd0;
                    else if (!WEA || WRITEMODE_A == "READBEFOREWRITE") DOA <= 18'(stored_a);
                    else if (WRITEMODE_A == "WRITETHROUGH") DOA <= 18'(update_a);
                    if (WEA) begin
                        replaced_a = memory[address_a];
                        written_address_a = address_a;
                        written_at_a = $realtime;
                        memory[address_a] = update_a;
                    end
                end

            always @(posedge CLKB or posedge RSTB)
                if (RSTB && RESETMODE == "ASYNC") DOB <= 18'd0;
                else if (enable_b) begin
                    stored_b = written_at_a == $realtime && written_address_a == address_b ? replaced_a : memory[address_b];
                    update_b = merge_bytes(memory[address_b], DIB[WIDTH-1:0], bytes_b);
                    if (RSTB) DOB <= 18'd0;
                    else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") DOB <= 18'(stored_b);
                    else if (WRITEMODE_B == "WRITETHROUGH") DOB <= 18'(update_b);
                    if (WEB) begin
                        replaced_b = memory[address_b];
                        written_address_b = address_b;
                        written_at_b = $realtime;
                        memory[address_b] = update_b;
                    end
                end
            /* verilator lint_on BLKSEQ */
        end
    endgenerate

endmodule
