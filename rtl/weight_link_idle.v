// ============================================================================
// weight_link_idle.v  Weight link clocking and output cells, held low
// ============================================================================
`default_nettype none

module weight_link_idle (
    input  wire       tx_bit_clk,
    input  wire       tx_pll_locked,
    input  wire       tx_rst,
    output wire       tx_word_clk,
    output wire       weight_clk,
    output wire [3:0] weight_data
);

    // ------------------------------------------------------------------------
    // Edge clock and word clock
    // ------------------------------------------------------------------------
    wire edge_clk;

    ECLKSYNCB edge_sync (
        .ECLKI (tx_bit_clk),
        .STOP  (1'b0),
        .ECLKO (edge_clk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) word_divider (
        .CLKI    (edge_clk),
        .RST     (~tx_pll_locked),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_word_clk)
    );

    // ------------------------------------------------------------------------
    // Output serializers
    // ------------------------------------------------------------------------
    // Constant data until the weight corrector is built, so both the
    // forwarded clock and the lanes stay low.
    wire [4:0] pad_out;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : serializer
            ODDRX2F ddr (
                .SCLK (tx_word_clk),
                .ECLK (edge_clk),
                .RST  (tx_rst),
                .D0   (1'b0),
                .D1   (1'b0),
                .D2   (1'b0),
                .D3   (1'b0),
                .Q    (pad_out[lane])
            );
        end
    endgenerate

    assign weight_data = pad_out[3:0];
    assign weight_clk  = pad_out[4];

endmodule

`default_nettype wire
