// ============================================================================
// clock_reset.v  PLLs and per-domain reset synchronizers
// ============================================================================
`default_nettype none

module clock_reset #(
    parameter CORE_CLOCK_MHZ = 125
) (
    input  wire       osc_25m,
    input  wire       board_reset_n,
    input  wire       eth_rx_clk,
    input  wire       tx_word_clk,

    input  wire       control_solver_reset,
    input  wire       control_sdram_reset,
    input  wire       control_eth_rx_reset,
    input  wire       control_eth_tx_reset,
    input  wire       control_tx_reset,
    input  wire       core_reset_pulse,
    input  wire       phy_reset_start,

    output wire       board_reset,
    output reg        phy_reset_active,

    output wire       core_clk,
    output wire       core_rst,
    output wire       solver_clk,
    output wire       solver_rst,
    output wire       sdram_clk,
    output wire       sdram_clk_shifted,
    output wire       sdram_rst,
    output wire       eth_clk,
    output wire       eth_clk90,
    output wire       eth_rst,
    output wire       eth_rx_rst,
    output wire       tx_bit_clk,
    output wire       tx_pll_locked,
    output wire       tx_rst
);

    // ------------------------------------------------------------------------
    // Core PLL divider selection
    // ------------------------------------------------------------------------
    localparam CORE_95         = (CORE_CLOCK_MHZ == 95);
    localparam CORE_CLKI_DIV   = CORE_95 ? 5  : 1;
    localparam CORE_CLKFB_DIV  = CORE_95 ? 19 : 5;
    localparam CORE_CLKOP_DIV  = CORE_95 ? 6  : 4;

    generate
        if (CORE_CLOCK_MHZ != 125 && CORE_CLOCK_MHZ != 95) begin : core_clock_check
            // Elaboration stops here: no divider set exists for this clock
            core_clock_mhz_must_be_125_or_95 unsupported_core_clock ();
        end
    endgenerate

    assign board_reset = ~board_reset_n;

    // ------------------------------------------------------------------------
    // Reference distribution
    // ------------------------------------------------------------------------
    // The core PLL takes the oscillator on its dedicated input. The other
    // three PLLs sit in other corners and take it from a primary clock. The
    // buffer has no simulation model, so simulation sees a plain wire.
    wire osc_global;

`ifdef SYNTHESIS
    DCCA osc_buffer (
        .CLKI (osc_25m),
        .CE   (1'b1),
        .CLKO (osc_global)
    );
`else
    assign osc_global = osc_25m;
`endif

    wire core_locked;
    wire system_locked;
    wire eth_locked;

    /* verilator lint_off PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Core PLL, 125 MHz (95 MHz on grade 7)
    // ------------------------------------------------------------------------
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV      (CORE_CLKI_DIV),
        .CLKFB_DIV     (CORE_CLKFB_DIV),
        .CLKOP_DIV     (CORE_CLKOP_DIV),
        .CLKOP_CPHASE  (CORE_CLKOP_DIV - 1),
        .CLKOP_FPHASE  (0),
        .CLKOP_ENABLE  ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) core_pll (
        .CLKI          (osc_25m),
        .CLKFB         (core_clk),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (core_clk),
        .CLKOS         (),
        .CLKOS2        (),
        .CLKOS3        (),
        .LOCK          (core_locked),
        .INTLOCK       (),
        .REFCLK        (),
        .CLKINTFB      ()
    );

    // ------------------------------------------------------------------------
    // System PLL, SDRAM 100 MHz and solver 83.33 MHz
    // ------------------------------------------------------------------------
    // The SDRAM pin clock lags by 243 degrees (3.375 VCO cycles, 6.75 ns),
    // the middle of the window that the SDRAM pin timing budget allows.
    (* BEL = "X2/Y94/EHXPLL_LL", keep *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (4),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (4),
        .CLKOP_FPHASE  (0),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (5),
        .CLKOS_CPHASE  (7),
        .CLKOS_FPHASE  (3),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_DIV    (6),
        .CLKOS2_CPHASE (5),
        .CLKOS2_FPHASE (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) system_pll (
        .CLKI          (osc_global),
        .CLKFB         (sdram_clk),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (sdram_clk),
        .CLKOS         (sdram_clk_shifted),
        .CLKOS2        (solver_clk),
        .CLKOS3        (),
        .LOCK          (system_locked),
        .INTLOCK       (),
        .REFCLK        (),
        .CLKINTFB      ()
    );

    // ------------------------------------------------------------------------
    // Ethernet PLL, 125 MHz and a 90-degree copy
    // ------------------------------------------------------------------------
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (4),
        .CLKOP_CPHASE  (3),
        .CLKOP_FPHASE  (0),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (4),
        .CLKOS_CPHASE  (4),
        .CLKOS_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) eth_pll (
        .CLKI          (osc_global),
        .CLKFB         (eth_clk),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (eth_clk),
        .CLKOS         (eth_clk90),
        .CLKOS2        (),
        .CLKOS3        (),
        .LOCK          (eth_locked),
        .INTLOCK       (),
        .REFCLK        (),
        .CLKINTFB      ()
    );

    // ------------------------------------------------------------------------
    // Transmit PLL, 280 MHz weight link edge clock
    // ------------------------------------------------------------------------
    // Lower-right corner, next to the bank 3 edge clocks. VCO 560 MHz from a
    // 5-MHz phase detector.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV      (5),
        .CLKFB_DIV     (56),
        .CLKOP_DIV     (2),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0),
        .CLKOP_ENABLE  ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) tx_pll (
        .CLKI          (osc_global),
        .CLKFB         (tx_bit_clk),
        .PHASESEL1     (1'b0),
        .PHASESEL0     (1'b0),
        .PHASEDIR      (1'b0),
        .PHASESTEP     (1'b0),
        .PHASELOADREG  (1'b0),
        .STDBY         (1'b0),
        .PLLWAKESYNC   (1'b0),
        .RST           (1'b0),
        .ENCLKOP       (1'b0),
        .ENCLKOS       (1'b0),
        .ENCLKOS2      (1'b0),
        .ENCLKOS3      (1'b0),
        .CLKOP         (tx_bit_clk),
        .CLKOS         (),
        .CLKOS2        (),
        .CLKOS3        (),
        .LOCK          (tx_pll_locked),
        .INTLOCK       (),
        .REFCLK        (),
        .CLKINTFB      ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Core reset with register-requested pulse
    // ------------------------------------------------------------------------
    // The CONTROL bit 15 pulse comes from a register that the core reset
    // clears, so it is stretched here under a reset that it does not drive.
    wire core_base_rst;

    reset_sync core_base_sync (
        .clk     (core_clk),
        .rst_in  (board_reset | ~core_locked),
        .rst_out (core_base_rst)
    );

    reg [3:0] stretch_count;
    reg       stretch_active;

    always @(posedge core_clk or posedge core_base_rst) begin
        if (core_base_rst) begin
            stretch_count  <= 4'd0;
            stretch_active <= 1'b0;
        end else begin
            if (core_reset_pulse)
                stretch_count <= 4'd15;
            else if (stretch_count != 4'd0)
                stretch_count <= stretch_count - 4'd1;
            stretch_active <= core_reset_pulse | (stretch_count != 4'd0);
        end
    end

    reset_sync core_sync (
        .clk     (core_clk),
        .rst_in  (core_base_rst | stretch_active),
        .rst_out (core_rst)
    );

    // ------------------------------------------------------------------------
    // PHY reset
    // ------------------------------------------------------------------------
    // The host reaches the board only through the PHY, so the PHY reset of
    // CONTROL bit 16 ends by itself. It is counted here, under the core
    // reset's own base, so a core reset requested with it does not end it.
    localparam [21:0] PHY_RESET_CYCLES = 22'd2097152;

    reg [21:0] phy_reset_count;

    always @(posedge core_clk or posedge core_base_rst) begin
        if (core_base_rst) begin
            phy_reset_count  <= 22'd0;
            phy_reset_active <= 1'b0;
        end else begin
            if (phy_reset_start)
                phy_reset_count <= PHY_RESET_CYCLES;
            else if (phy_reset_count != 22'd0)
                phy_reset_count <= phy_reset_count - 22'd1;
            phy_reset_active <= phy_reset_start | (phy_reset_count != 22'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Other domain resets
    // ------------------------------------------------------------------------
    reset_sync solver_sync (
        .clk     (solver_clk),
        .rst_in  (board_reset | ~system_locked | control_solver_reset),
        .rst_out (solver_rst)
    );

    reset_sync sdram_sync (
        .clk     (sdram_clk),
        .rst_in  (board_reset | ~system_locked | control_sdram_reset),
        .rst_out (sdram_rst)
    );

    reset_sync eth_sync (
        .clk     (eth_clk),
        .rst_in  (board_reset | ~eth_locked | control_eth_tx_reset),
        .rst_out (eth_rst)
    );

    // RXC comes from the PHY, so the receive side has no lock to watch.
    reset_sync eth_rx_sync (
        .clk     (eth_rx_clk),
        .rst_in  (board_reset | control_eth_rx_reset),
        .rst_out (eth_rx_rst)
    );

    reset_sync tx_sync (
        .clk     (tx_word_clk),
        .rst_in  (board_reset | ~tx_pll_locked | control_tx_reset),
        .rst_out (tx_rst)
    );

endmodule

`default_nettype wire
