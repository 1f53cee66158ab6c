// ============================================================================
// DP16KD.sv
// Block RAM model for netlist simulation
// ============================================================================

// The Yosys ECP5 library declares DP16KD without behaviour. This model covers
// the two forms that synth_ecp5 maps to: a 512 x 36 simple dual port (port A
// writes with four 9-bit enables on ADA[3:0], port B reads) and a 1024 x 18
// true dual port with two 9-bit enables on AD[1:0]. Any other setting stops
// the simulation rather than giving a wrong answer.
`timescale 1ps/1ps
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter DIA17MUX = "DIA17", parameter DIA16MUX = "DIA16", parameter DIA15MUX = "DIA15",
    parameter DIA14MUX = "DIA14", parameter DIA13MUX = "DIA13", parameter DIA12MUX = "DIA12",
    parameter DIA11MUX = "DIA11", parameter DIA10MUX = "DIA10", parameter DIA9MUX  = "DIA9",
    parameter DIA8MUX  = "DIA8",  parameter DIA7MUX  = "DIA7",  parameter DIA6MUX  = "DIA6",
    parameter DIA5MUX  = "DIA5",  parameter DIA4MUX  = "DIA4",  parameter DIA3MUX  = "DIA3",
    parameter DIA2MUX  = "DIA2",  parameter DIA1MUX  = "DIA1",  parameter DIA0MUX  = "DIA0",
    parameter DIB17MUX = "DIB17", parameter DIB16MUX = "DIB16", parameter DIB15MUX = "DIB15",
    parameter DIB14MUX = "DIB14", parameter DIB13MUX = "DIB13", parameter DIB12MUX = "DIB12",
    parameter DIB11MUX = "DIB11", parameter DIB10MUX = "DIB10", parameter DIB9MUX  = "DIB9",
    parameter DIB8MUX  = "DIB8",  parameter DIB7MUX  = "DIB7",  parameter DIB6MUX  = "DIB6",
    parameter DIB5MUX  = "DIB5",  parameter DIB4MUX  = "DIB4",  parameter DIB3MUX  = "DIB3",
    parameter DIB2MUX  = "DIB2",  parameter DIB1MUX  = "DIB1",  parameter DIB0MUX  = "DIB0",
    parameter WEAMUX = "WEA", parameter WEBMUX = "WEB", parameter CEAMUX = "CEA", parameter CEBMUX = "CEB",
    parameter OCEAMUX = "OCEA", parameter OCEBMUX = "OCEB", parameter RSTAMUX = "RSTA", parameter RSTBMUX = "RSTB",
    parameter CSA2MUX = "CSA2", parameter CSA1MUX = "CSA1", parameter CSA0MUX = "CSA0",
    parameter CSB2MUX = "CSB2", parameter CSB1MUX = "CSB1", parameter CSB0MUX = "CSB0",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ------------------------------------------------------------------------
    // Pins as buses
    // ------------------------------------------------------------------------

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

    localparam bit WIDE = DATA_WIDTH_A == 36;

    // In the 36-bit form, port B drives both halves of the read word
    reg  [17:0] out_a   = 18'h0;
    reg  [17:0] out_b   = 18'h0;
    reg  [17:0] out_low = 18'h0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_low : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // ------------------------------------------------------------------------
    // Supported settings
    // ------------------------------------------------------------------------

    initial begin
        if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
            $fatal(1, "DP16KD model: widths %0d/%0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
                || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: output register, chip-select decode or clock inversion not modelled");
        if (
        INITVAL_00 != 320'h0 ||
        INITVAL_01 != 320'h0 ||
        INITVAL_02 != 320'h0 ||
        INITVAL_03 != 320'h0 ||
        INITVAL_04 != 320'h0 ||
        INITVAL_05 != 320'h0 ||
        INITVAL_06 != 320'h0 ||
        INITVAL_07 != 320'h0 ||
        INITVAL_08 != 320'h0 ||
        INITVAL_09 != 320'h0 ||
        INITVAL_0A != 320'h0 ||
        INITVAL_0B != 320'h0 ||
        INITVAL_0C != 320'h0 ||
        INITVAL_0D != 320'h0 ||
        INITVAL_0E != 320'h0 ||
        INITVAL_0F != 320'h0 ||
        INITVAL_10 != 320'h0 ||
        INITVAL_11 != 320'h0 ||
        INITVAL_12 != 320'h0 ||
        INITVAL_13 != 320'h0 ||
        INITVAL_14 != 320'h0 ||
        INITVAL_15 != 320'h0 ||
        INITVAL_16 != 320'h0 ||
        INITVAL_17 != 320'h0 ||
        INITVAL_18 != 320'h0 ||
        INITVAL_19 != 320'h0 ||
        INITVAL_1A != 320'h0 ||
        INITVAL_1B != 320'h0 ||
        INITVAL_1C != 320'h0 ||
        INITVAL_1D != 320'h0 ||
        INITVAL_1E != 320'h0 ||
        INITVAL_1F != 320'h0 ||
        INITVAL_20 != 320'h0 ||
        INITVAL_21 != 320'h0 ||
        INITVAL_22 != 320'h0 ||
        INITVAL_23 != 320'h0 ||
        INITVAL_24 != 320'h0 ||
        INITVAL_25 != 320'h0 ||
        INITVAL_26 != 320'h0 ||
        INITVAL_27 != 320'h0 ||
        INITVAL_28 != 320'h0 ||
        INITVAL_29 != 320'h0 ||
        INITVAL_2A != 320'h0 ||
        INITVAL_2B != 320'h0 ||
        INITVAL_2C != 320'h0 ||
        INITVAL_2D != 320'h0 ||
        INITVAL_2E != 320'h0 ||
        INITVAL_2F != 320'h0 ||
        INITVAL_30 != 320'h0 ||
        INITVAL_31 != 320'h0 ||
        INITVAL_32 != 320'h0 ||
        INITVAL_33 != 320'h0 ||
        INITVAL_34 != 320'h0 ||
        INITVAL_35 != 320'h0 ||
        INITVAL_36 != 320'h0 ||
        INITVAL_37 != 320'h0 ||
        INITVAL_38 != 320'h0 ||
        INITVAL_39 != 320'h0 ||
        INITVAL_3A != 320'h0 ||
        INITVAL_3B != 320'h0 ||
        INITVAL_3C != 320'h0 ||
        INITVAL_3D != 320'h0 ||
        INITVAL_3E != 320'h0 ||
        INITVAL_3F != 320'h0)
            $fatal(1, "DP16KD model: initial contents not modelled");
    end

    // ------------------------------------------------------------------------
    // Storage, 1024 x 18 with 9-bit enables
    // ------------------------------------------------------------------------

    reg [17:0] memory [0:1023];

    initial
        for (int i = 0; i < 1024; i++)
            memory[i] = 18'h0;

    // In the 36-bit form, word w holds bits 17:0 at 2w and bits 35:18 at 2w + 1.
    wire [9:0] word_a = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
    wire [9:0] word_b = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];

    wire reset_a = RESETMODE == "ASYNC" && RSTA;
    wire reset_b = RESETMODE == "ASYNC" && RSTB;

    // Port A
    always @(posedge CLKA or posedge reset_a) begin
        if (RSTA) begin
            out_a <= 18'h0;
        end else if (CEA && select_a) begin
            if (WEA && WIDE) begin
                if (ADA0) memory[word_a][8:0]       <= data_a[8:0];
                if (ADA1) memory[word_a][17:9]      <= data_a[17:9];
                if (ADA2) memory[word_a + 1][8:0]   <= data_b[8:0];
                if (ADA3) memory[word_a + 1][17:9]  <= data_b[17:9];
            end else if (WEA) begin
                if (ADA0) memory[word_a][8:0]  <= data_a[8:0];
                if (ADA1) memory[word_a][17:9] <= data_a[17:9];
                if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= memory[word_a];
                else if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= {ADA1 ? data_a[17:9] : memory[word_a][17:9], ADA0 ? data_a[8:0] : memory[word_a][8:0]};
            end else if (!WIDE) begin
                out_a <= memory[word_a];
            end
        end
    end

    // Port B
    always @(posedge CLKB or posedge reset_b) begin
        if (RSTB) begin
            out_low <= 18'h0;
            out_b   <= 18'h0;
        end else if (CEB && select_b) begin
            if (WIDE) begin
                out_low <= memory[word_b];
                out_b   <= memory[word_b + 1];
            end else if (WEB) begin
                if (ADB0) memory[word_b][8:0]  <= data_b[8:0];
                if (ADB1) memory[word_b][17:9] <= data_b[17:9];
                if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= memory[word_b];
                else if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= {ADB1 ? data_b[17:9] : memory[word_b][17:9], ADB0 ? data_b[8:0] : memory[word_b][8:0]};
            end else begin
                out_b <= memory[word_b];
            end
        end
    end

endmodule
