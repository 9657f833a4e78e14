// ============================================================================
// rgmii_tx.v  RGMII transmit output cells at 1 Gb/s
// ============================================================================
`default_nettype none

module rgmii_tx (
    input  wire       clk,
    input  wire       clk90,
    input  wire [7:0] tx_data,
    input  wire       tx_enable,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // Data nibbles, low nibble on the rising edge
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_cell
            ODDRX1F txd_ddr (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (tx_data[i]),
                .D1   (tx_data[i + 4]),
                .Q    (rgmii_txd[i])
            );
        end
    endgenerate

    // The second edge carries TX_EN xor TX_ER, and TX_ER is never raised.
    ODDRX1F tx_ctl_ddr (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (tx_enable),
        .D1   (tx_enable),
        .Q    (rgmii_tx_ctl)
    );

    // TXC comes from the 90-degree clock, so its edges sit 2 ns into each
    // 4 ns nibble. The PHY must have its own transmit delay turned off.
    ODDRX1F txc_ddr (
        .SCLK (clk90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule

`default_nettype wire
