// ============================================================================
// bus.v  Crossing case, a bus captured without a synchronizer
// ============================================================================
`default_nettype none

module bus (
    input  wire osc,
    input  wire data_in,
    output wire data_out
);

    // ------------------------------------------------------------------------
    // PLL, 100 MHz and 75 MHz from one 600-MHz VCO
    // ------------------------------------------------------------------------
    wire clock_a;
    wire clock_b;
    wire locked;

    /* verilator lint_off PINCONNECTEMPTY */
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (4),
        .CLKOP_DIV     (6),
        .CLKOP_CPHASE  (5),
        .CLKOP_FPHASE  (0),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (8),
        .CLKOS_CPHASE  (7),
        .CLKOS_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) pll (
        .CLKI          (osc),
        .CLKFB         (clock_a),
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
        .CLKOP         (clock_a),
        .CLKOS         (clock_b),
        .CLKOS2        (),
        .CLKOS3        (),
        .LOCK          (locked),
        .INTLOCK       (),
        .REFCLK        (),
        .CLKINTFB      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire reset_a;
    wire reset_b;

    reset_sync reset_a_sync (
        .clk     (clock_a),
        .rst_in  (!locked),
        .rst_out (reset_a)
    );

    reset_sync reset_b_sync (
        .clk     (clock_b),
        .rst_in  (!locked),
        .rst_out (reset_b)
    );

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------
    reg [7:0] count  = 8'd0;
    reg       toggle = 1'b0;

    always @(posedge clock_a) begin
        count <= count + {7'd0, data_in};
        if (count[2:0] == 3'd7)
            toggle <= !toggle;
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------
    wire       toggle_synced;
    wire       fifo_ready;
    wire       fifo_valid;
    wire [7:0] fifo_data;
    wire [7:0] field;
    wire       field_valid;

    sync_bit toggle_sync (
        .clk (clock_b),
        .rst (reset_b),
        .d   (toggle),
        .q   (toggle_synced)
    );

    async_fifo #(
        .DATA_WIDTH (8),
        .ADDR_WIDTH (4)
    ) fifo (
        .write_clk    (clock_a),
        .write_rst    (reset_a),
        .write_enable (count[0]),
        .write_data   (count),
        .write_ready  (fifo_ready),
        .read_clk     (clock_b),
        .read_rst     (reset_b),
        .read_reset   (),
        .read_valid   (fifo_valid),
        .read_data    (fifo_data),
        .read_enable  (toggle_synced)
    );

    bridge_field_sync #(
        .WIDTH (8)
    ) field_sync (
        .src_clk   (clock_a),
        .src_rst   (reset_a),
        .src_field (count),
        .dst_clk   (clock_b),
        .dst_rst   (reset_b),
        .dst_field (field),
        .dst_valid (field_valid)
    );

    // ------------------------------------------------------------------------
    // Capture side
    // ------------------------------------------------------------------------
    reg [7:0] result = 8'd0;

    always @(posedge clock_b)
        if (fifo_valid)
            result <= result ^ fifo_data ^ (field_valid ? field : 8'd0);

    // The planted fault. The count is taken straight into the other clock,
    // so its bits can be caught from two different counts.
    reg [7:0] count_seen = 8'd0;
    reg       count_odd  = 1'b0;

    always @(posedge clock_b) begin
        count_seen <= count;
        count_odd  <= ^count_seen;
    end

    assign data_out = ^result ^ fifo_ready ^ count_odd;

endmodule
