// ============================================================================
// MULT18X18D.v  Behavioural model of the ECP5 18x18 multiplier
// ============================================================================
`default_nettype none

// Each register stage takes its clock, clock enable and reset from the
// parameters. The sign inputs travel with their operand registers. The
// cascade match register, the bypass mode, the high-speed clock and the clock
// dividers are not modelled, and a non-default value stops elaboration.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------
    // Parameter decoding
    // ------------------------------------------------------------------------
    // Clock "NONE" gives -1, a combinational stage
    function integer clock_select;
        input [8*4-1:0] name;
        begin
            case (name)
                "CLK0":  clock_select = 0;
                "CLK1":  clock_select = 1;
                "CLK2":  clock_select = 2;
                "CLK3":  clock_select = 3;
                "NONE":  clock_select = -1;
                default: clock_select = -2;
            endcase
        end
    endfunction

    function integer enable_select;
        input [8*3-1:0] name;
        begin
            case (name)
                "CE0":   enable_select = 0;
                "CE1":   enable_select = 1;
                "CE2":   enable_select = 2;
                "CE3":   enable_select = 3;
                default: enable_select = -2;
            endcase
        end
    endfunction

    function integer reset_select;
        input [8*4-1:0] name;
        begin
            case (name)
                "RST0":  reset_select = 0;
                "RST1":  reset_select = 1;
                "RST2":  reset_select = 2;
                "RST3":  reset_select = 3;
                default: reset_select = -2;
            endcase
        end
    endfunction

    /* verilator lint_off WIDTHEXPAND */
    localparam ASYNC = (RESETMODE == "ASYNC");

    localparam A_CLOCK  = clock_select(REG_INPUTA_CLK);
    localparam B_CLOCK  = clock_select(REG_INPUTB_CLK);
    localparam C_CLOCK  = clock_select(REG_INPUTC_CLK);
    localparam P_CLOCK  = clock_select(REG_PIPELINE_CLK);
    localparam O_CLOCK  = clock_select(REG_OUTPUT_CLK);
    localparam A_ENABLE = enable_select(REG_INPUTA_CE);
    localparam B_ENABLE = enable_select(REG_INPUTB_CE);
    localparam C_ENABLE = enable_select(REG_INPUTC_CE);
    localparam P_ENABLE = enable_select(REG_PIPELINE_CE);
    localparam O_ENABLE = enable_select(REG_OUTPUT_CE);
    localparam A_RESET  = reset_select(REG_INPUTA_RST);
    localparam B_RESET  = reset_select(REG_INPUTB_RST);
    localparam C_RESET  = reset_select(REG_INPUTC_RST);
    localparam P_RESET  = reset_select(REG_PIPELINE_RST);
    localparam O_RESET  = reset_select(REG_OUTPUT_RST);

    initial begin
        if (A_CLOCK < -1 || B_CLOCK < -1 || C_CLOCK < -1 || P_CLOCK < -1 || O_CLOCK < -1
                || A_ENABLE < 0 || B_ENABLE < 0 || C_ENABLE < 0 || P_ENABLE < 0 || O_ENABLE < 0
                || A_RESET < 0 || B_RESET < 0 || C_RESET < 0 || P_RESET < 0 || O_RESET < 0)
            $fatal(1, "MULT18X18D %m: bad register clock, enable or reset name");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "MULT18X18D %m: RESETMODE %s not modelled", RESETMODE);
        if (CAS_MATCH_REG != "FALSE" || MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE"
                || CLK0_DIV != "ENABLED" || CLK1_DIV != "ENABLED"
                || CLK2_DIV != "ENABLED" || CLK3_DIV != "ENABLED")
            $fatal(1, "MULT18X18D %m: cascade, bypass, high-speed clock and dividers not modelled");
    end
    /* verilator lint_on WIDTHEXPAND */

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};
    /* verilator lint_on UNUSEDSIGNAL */

    // Each stage's clock is one port, chosen when the parameters are known,
    // so that a simulator sees that port's own edge rather than a bit of a
    // vector built from the four clock ports
    /* verilator lint_off UNUSEDSIGNAL */
    wire a_clock = A_CLOCK == 1 ? CLK1 : A_CLOCK == 2 ? CLK2 : A_CLOCK == 3 ? CLK3 : CLK0;
    wire b_clock = B_CLOCK == 1 ? CLK1 : B_CLOCK == 2 ? CLK2 : B_CLOCK == 3 ? CLK3 : CLK0;
    wire c_clock = C_CLOCK == 1 ? CLK1 : C_CLOCK == 2 ? CLK2 : C_CLOCK == 3 ? CLK3 : CLK0;
    wire p_clock = P_CLOCK == 1 ? CLK1 : P_CLOCK == 2 ? CLK2 : P_CLOCK == 3 ? CLK3 : CLK0;
    wire o_clock = O_CLOCK == 1 ? CLK1 : O_CLOCK == 2 ? CLK2 : O_CLOCK == 3 ? CLK3 : CLK0;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    wire [17:0] a_parallel = {A17, A16, A15, A14, A13, A12, A11, A10, A9,
                              A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_parallel = {B17, B16, B15, B14, B13, B12, B11, B10, B9,
                              B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c_in       = {C17, C16, C15, C14, C13, C12, C11, C10, C9,
                              C8, C7, C6, C5, C4, C3, C2, C1, C0};
    wire [17:0] a_shift    = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                              SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
    wire [17:0] b_shift    = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                              SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

    wire [18:0] a_in = {SIGNEDA, SOURCEA ? a_shift : a_parallel};
    wire [18:0] b_in = {SIGNEDB, SOURCEB ? b_shift : b_parallel};

    // ------------------------------------------------------------------------
    // Register stages
    // ------------------------------------------------------------------------
    wire [18:0] a_stage;
    wire [18:0] b_stage;
    wire [17:0] c_stage;
    wire [36:0] product_stage;
    wire [36:0] output_stage;

    // Operands as 37-bit signed values, so the low 36 bits of the product
    // are right for every sign combination
    wire signed [36:0] a_value = {{19{a_stage[18] & a_stage[17]}}, a_stage[17:0]};
    wire signed [36:0] b_value = {{19{b_stage[18] & b_stage[17]}}, b_stage[17:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [36:0] product = a_value * b_value;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        [36:0] product_in = {a_stage[18] | b_stage[18], product[35:0]};

    generate
        if (A_CLOCK < 0) begin : g_a_open
            assign a_stage = a_in;
        end else begin : g_a_register
            reg [18:0] held;
            initial held = 19'd0;
            if (ASYNC) begin : g_async
                always @(posedge a_clock or posedge resets[A_RESET])
                    if (resets[A_RESET])       held <= 19'd0;
                    else if (enables[A_ENABLE]) held <= a_in;
            end else begin : g_sync
                always @(posedge a_clock)
                    if (resets[A_RESET])       held <= 19'd0;
                    else if (enables[A_ENABLE]) held <= a_in;
            end
            assign a_stage = held;
        end

        if (B_CLOCK < 0) begin : g_b_open
            assign b_stage = b_in;
        end else begin : g_b_register
            reg [18:0] held;
            initial held = 19'd0;
            if (ASYNC) begin : g_async
                always @(posedge b_clock or posedge resets[B_RESET])
                    if (resets[B_RESET])       held <= 19'd0;
                    else if (enables[B_ENABLE]) held <= b_in;
            end else begin : g_sync
                always @(posedge b_clock)
                    if (resets[B_RESET])       held <= 19'd0;
                    else if (enables[B_ENABLE]) held <= b_in;
            end
            assign b_stage = held;
        end

        if (C_CLOCK < 0) begin : g_c_open
            assign c_stage = c_in;
        end else begin : g_c_register
            reg [17:0] held;
            initial held = 18'd0;
            if (ASYNC) begin : g_async
                always @(posedge c_clock or posedge resets[C_RESET])
                    if (resets[C_RESET])       held <= 18'd0;
                    else if (enables[C_ENABLE]) held <= c_in;
            end else begin : g_sync
                always @(posedge c_clock)
                    if (resets[C_RESET])       held <= 18'd0;
                    else if (enables[C_ENABLE]) held <= c_in;
            end
            assign c_stage = held;
        end

        if (P_CLOCK < 0) begin : g_pipeline_open
            assign product_stage = product_in;
        end else begin : g_pipeline_register
            reg [36:0] held;
            initial held = 37'd0;
            if (ASYNC) begin : g_async
                always @(posedge p_clock or posedge resets[P_RESET])
                    if (resets[P_RESET])       held <= 37'd0;
                    else if (enables[P_ENABLE]) held <= product_in;
            end else begin : g_sync
                always @(posedge p_clock)
                    if (resets[P_RESET])       held <= 37'd0;
                    else if (enables[P_ENABLE]) held <= product_in;
            end
            assign product_stage = held;
        end

        if (O_CLOCK < 0) begin : g_output_open
            assign output_stage = product_stage;
        end else begin : g_output_register
            reg [36:0] held;
            initial held = 37'd0;
            if (ASYNC) begin : g_async
                always @(posedge o_clock or posedge resets[O_RESET])
                    if (resets[O_RESET])       held <= 37'd0;
                    else if (enables[O_ENABLE]) held <= product_stage;
            end else begin : g_sync
                always @(posedge o_clock)
                    if (resets[O_RESET])       held <= 37'd0;
                    else if (enables[O_ENABLE]) held <= product_stage;
            end
            assign output_stage = held;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_stage;
    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_stage;

endmodule

`default_nettype wire
