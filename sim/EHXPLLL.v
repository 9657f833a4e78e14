// ============================================================================
// EHXPLLL.v  Behavioural model of the ECP5 PLL
// ============================================================================
// Outputs follow the measured CLKI period with the divider and static phase
// parameters. Dynamic phase steps, standby and the output enables are not
// modelled. REFCLK repeats CLKI.
`timescale 1ns / 1ps
`default_nettype none

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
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
    output reg  CLKOS2,
    output reg  CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // ------------------------------------------------------------------------
    // Feedback divider
    // ------------------------------------------------------------------------
    /* verilator lint_off WIDTHEXPAND */
    localparam FEEDBACK_OUTPUT_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                CLKOP_DIV;
    /* verilator lint_on WIDTHEXPAND */
    localparam LOCK_EDGES = 16;

    wire reset = RST & (PLLRST_ENA == "ENABLED");

    assign REFCLK   = CLKI;
    assign INTLOCK  = LOCK;
    assign CLKINTFB = 1'b0;

    // ------------------------------------------------------------------------
    // Input period measurement and lock
    // ------------------------------------------------------------------------
    // Lock needs LOCK_EDGES input periods that agree within 0.1 %, and drops
    // when the input stops for more than four periods or RST is asserted.
    realtime last_edge;
    realtime input_period;
    realtime vco_period;
    realtime reference_time;
    integer  stable_edges;
    reg      acquired;
    reg      input_alive;

    assign LOCK = acquired & input_alive;

    initial begin
        CLKOP          = 1'b0;
        CLKOS          = 1'b0;
        CLKOS2         = 1'b0;
        CLKOS3         = 1'b0;
        acquired       = 1'b0;
        last_edge      = 0.0;
        input_period   = 0.0;
        vco_period     = 0.0;
        reference_time = 0.0;
        stable_edges   = 0;
    end

    always @(posedge CLKI or posedge reset) begin
        if (reset) begin
            stable_edges = 0;
            acquired     = 1'b0;
        end else begin
            if (last_edge > 0.0) begin
                if (input_period > 0.0 &&
                    ($realtime - last_edge) < input_period * 1.001 &&
                    ($realtime - last_edge) > input_period * 0.999)
                    stable_edges = stable_edges + 1;
                else begin
                    stable_edges = 0;
                    acquired     = 1'b0;
                end
                input_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (!acquired && stable_edges >= LOCK_EDGES) begin
                vco_period     = input_period * CLKI_DIV /
                                 (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
                reference_time = $realtime;
                acquired       = 1'b1;
            end
        end
    end

    // Input watchdog
    always begin
        if (acquired) begin
            #(input_period);
            input_alive = ($realtime - last_edge) <= input_period * 4.0;
        end else begin
            input_alive = 1'b0;
            @(posedge acquired);
            input_alive = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Output clock generators
    // ------------------------------------------------------------------------
    // Phase is (CPHASE - (DIV - 1) + FPHASE / 8) VCO periods after the
    // reference edge taken at lock. Edges are scheduled on absolute times,
    // so rounding to the time precision does not accumulate.
    task automatic run_output;
        input integer  divider;
        input integer  cphase;
        input integer  fphase;
        input integer  select;
        realtime       half_period;
        realtime       next_edge;
        begin
            half_period = vco_period * divider / 2.0;
            next_edge   = reference_time +
                          vco_period * ((cphase - (divider - 1)) + fphase / 8.0);
            while (next_edge < $realtime)
                next_edge = next_edge + 2.0 * half_period;
            while (LOCK) begin
                #(next_edge - $realtime);
                drive_output(select, LOCK);
                next_edge = next_edge + half_period;
                #(next_edge - $realtime);
                drive_output(select, 1'b0);
                next_edge = next_edge + half_period;
            end
            drive_output(select, 1'b0);
        end
    endtask

    task automatic drive_output;
        input integer select;
        input         value;
        begin
            case (select)
                0:       CLKOP  = value;
                1:       CLKOS  = value;
                2:       CLKOS2 = value;
                default: CLKOS3 = value;
            endcase
        end
    endtask

    always begin
        @(posedge LOCK);
        if (CLKOP_ENABLE == "ENABLED")
            run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
    end

    always begin
        @(posedge LOCK);
        if (CLKOS_ENABLE == "ENABLED")
            run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
    end

    always begin
        @(posedge LOCK);
        if (CLKOS2_ENABLE == "ENABLED")
            run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
    end

    always begin
        @(posedge LOCK);
        if (CLKOS3_ENABLE == "ENABLED")
            run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
    end

endmodule

`default_nettype wire
