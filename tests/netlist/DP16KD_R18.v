// ============================================================================
// DP16KD_R18.v  Block RAM read 18 bits wide, written 36 or 18 wide
// ============================================================================
`default_nettype none

// Port A writes {DIB, DIA} at word {ADA13:ADA5, half} with the byte enables
// on ADA[3:0] when 36 bits wide, and DIA at word ADA13:ADA4 with the byte
// enables on ADA[1:0] when 18 bits wide. Port B reads the 18-bit word
// ADB13:ADB4 on DOB, directly or through its output register. DOA is not
// modelled and reads zero.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD_R18 #(
    parameter DATA_WIDTH_A        = 36,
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
    parameter INIT_DATA           = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

    localparam WIDE   = (DATA_WIDTH_A == 36);
    localparam ASYNC  = (RESETMODE == "ASYNC");
    localparam OUTREG = (REGMODE_B == "OUTREG");

    initial
        if ((DATA_WIDTH_A != 36 && DATA_WIDTH_A != 18) || DATA_WIDTH_B != 18 ||
            (REGMODE_B != "NOREG" && !OUTREG) || (RESETMODE != "SYNC" && !ASYNC) ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD_R18 %m: configuration not modelled");

    // ------------------------------------------------------------------------
    // Write through port A
    // ------------------------------------------------------------------------
    reg [17:0] memory [0:1023];
    integer    word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = 18'd0;

    wire [17:0] data_low    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                               DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_high   = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                               DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [9:0]  address     = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
    wire [9:0]  word_low    = WIDE ? {address[9:1], 1'b0} : address;
    wire [9:0]  word_high   = {address[9:1], 1'b1};
    wire [3:0]  byte_enable = WIDE ? {ADA3, ADA2, ADA1, ADA0} : {2'b00, ADA1, ADA0};
    wire        write       = CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000;

    always @(posedge CLKA)
        if (write) begin
            if (byte_enable[0]) memory[word_low][8:0]   <= data_low[8:0];
            if (byte_enable[1]) memory[word_low][17:9]  <= data_low[17:9];
            if (byte_enable[2]) memory[word_high][8:0]  <= data_high[8:0];
            if (byte_enable[3]) memory[word_high][17:9] <= data_high[17:9];
        end

    // ------------------------------------------------------------------------
    // Read through port B
    // ------------------------------------------------------------------------
    wire [9:0]  read_word = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
    wire        read      = CEB && {CSB2, CSB1, CSB0} == 3'b000;

    reg  [17:0] latch = 18'd0;
    reg  [17:0] held  = 18'd0;

    always @(posedge CLKB)
        if (read && WEB)
            $error("DP16KD_R18 %m: write through port B");

    generate
        if (ASYNC) begin : g_async
            always @(posedge CLKB or posedge RSTB)
                if (RSTB)
                    latch <= 18'd0;
                else if (read)
                    latch <= memory[read_word];

            always @(posedge CLKB or posedge RSTB)
                if (RSTB)
                    held <= 18'd0;
                else if (OCEB)
                    held <= latch;
        end else begin : g_sync
            always @(posedge CLKB)
                if (RSTB)
                    latch <= 18'd0;
                else if (read)
                    latch <= memory[read_word];

            always @(posedge CLKB)
                if (RSTB)
                    held <= 18'd0;
                else if (OCEB)
                    held <= latch;
        end
    endgenerate

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = OUTREG ? held : latch;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = 18'd0;

endmodule

`default_nettype wire
