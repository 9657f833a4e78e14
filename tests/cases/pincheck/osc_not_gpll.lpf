# ============================================================================
# osc_not_gpll.lpf  Pin check case, oscillator off a GPLL input
# ============================================================================
# expect: osc_25m: on A3, which is not a GPLL input
# Banks 3 and 6 run at 2.5 V and carry only LVDS. Banks 0, 1 and 4 run at
# 3.3 V and carry only LVCMOS33. Banks 2 and 7 are unused. An LVDS port is
# placed on the true pin of its pair, and its complement pin is left to the
# pad pair.

# ============================================================================
# Board oscillator and reset
# ============================================================================
# The oscillator sits on the GPLL input of the upper-left PLL, which runs the
# core clock. The other PLLs derive their clocks from the same input.
LOCATE COMP "osc_25m"       SITE "A3";
IOBUF  PORT "osc_25m"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "osc_25m"    25 MHz;

LOCATE COMP "board_reset_n" SITE "AA22";
IOBUF  PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Derived by nextpnr from the PLL settings, so not repeated here:
#   core 125 MHz (95 MHz on grade 7), sdram 100 MHz and its shifted copy,
#   solver 83.33 MHz, eth 125 MHz and its 90-degree copy,
#   tx_link 280 MHz edge clock and 140 MHz word clock.

# ============================================================================
# Beam and element A links, bank 6
# ============================================================================
# Both receive links of the left side share bank 6, on ECLK0 and ECLK1. The
# two CLKDIVF of a side follow ECLK0 and ECLK1, and nextpnr gives the first
# edge clock of every bank ECLK0, so links in banks 6 and 7 would both ask
# for CLKDIV0.
LOCATE COMP "beam_clk"       SITE "H2";
LOCATE COMP "beam_data[0]"   SITE "K2";
LOCATE COMP "beam_data[1]"   SITE "K3";
LOCATE COMP "beam_data[2]"   SITE "L2";
LOCATE COMP "beam_data[3]"   SITE "K1";
IOBUF  PORT "beam_clk"       IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "beam_data[0]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "beam_data[1]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "beam_data[2]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "beam_data[3]"   IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "beam_clk"    280 MHz;
FREQUENCY NET  "beam_word_clk" 140 MHz;

LOCATE COMP "elem_a_clk"     SITE "H3";
LOCATE COMP "elem_a_data[0]" SITE "N1";
LOCATE COMP "elem_a_data[1]" SITE "N3";
LOCATE COMP "elem_a_data[2]" SITE "P4";
LOCATE COMP "elem_a_data[3]" SITE "P6";
IOBUF  PORT "elem_a_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_a_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_a_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_a_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_a_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "elem_a_clk"  280 MHz;
FREQUENCY NET  "elem_a_word_clk" 140 MHz;

# ============================================================================
# Element B link, bank 3
# ============================================================================
# Shares bank 3 with the weight link for the same reason.
LOCATE COMP "elem_b_clk"     SITE "H25";
LOCATE COMP "elem_b_data[0]" SITE "K25";
LOCATE COMP "elem_b_data[1]" SITE "K24";
LOCATE COMP "elem_b_data[2]" SITE "L25";
LOCATE COMP "elem_b_data[3]" SITE "K26";
IOBUF  PORT "elem_b_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_b_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_b_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_b_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "elem_b_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "elem_b_clk"  280 MHz;
FREQUENCY NET  "elem_b_word_clk" 140 MHz;

# ============================================================================
# Weight link, bank 3, true LVDS output pairs
# ============================================================================
LOCATE COMP "weight_data[0]" SITE "P23";
LOCATE COMP "weight_data[1]" SITE "R23";
LOCATE COMP "weight_clk"     SITE "V23";
LOCATE COMP "weight_data[2]" SITE "W23";
LOCATE COMP "weight_data[3]" SITE "T24";
IOBUF  PORT "weight_clk"     IO_TYPE=LVDS;
IOBUF  PORT "weight_data[0]" IO_TYPE=LVDS;
IOBUF  PORT "weight_data[1]" IO_TYPE=LVDS;
IOBUF  PORT "weight_data[2]" IO_TYPE=LVDS;
IOBUF  PORT "weight_data[3]" IO_TYPE=LVDS;

# ============================================================================
# SDRAM, banks 0 and 1
# ============================================================================
# Address and CKE on bank 0 left, DQ 15:0 on bank 0 right, DQ 31:16 on
# bank 1, and the clock, commands and byte masks at the right end of
# bank 1. A3, beside the oscillator, is left unused.
LOCATE COMP "sdram_a[0]"     SITE "B4";
LOCATE COMP "sdram_a[1]"     SITE "A4";
LOCATE COMP "sdram_a[2]"     SITE "D5";
LOCATE COMP "sdram_a[3]"     SITE "C5";
LOCATE COMP "sdram_a[4]"     SITE "E6";
LOCATE COMP "sdram_a[5]"     SITE "D6";
LOCATE COMP "sdram_a[6]"     SITE "C6";
LOCATE COMP "sdram_a[7]"     SITE "B6";
LOCATE COMP "sdram_a[8]"     SITE "A5";
LOCATE COMP "sdram_a[9]"     SITE "A6";
LOCATE COMP "sdram_a[10]"    SITE "A8";
LOCATE COMP "sdram_a[11]"    SITE "A9";
LOCATE COMP "sdram_a[12]"    SITE "B8";
LOCATE COMP "sdram_cke"      SITE "C8";

LOCATE COMP "sdram_dq[0]"    SITE "E8";
LOCATE COMP "sdram_dq[1]"    SITE "D8";
LOCATE COMP "sdram_dq[2]"    SITE "D9";
LOCATE COMP "sdram_dq[3]"    SITE "C9";
LOCATE COMP "sdram_dq[4]"    SITE "E10";
LOCATE COMP "sdram_dq[5]"    SITE "D10";
LOCATE COMP "sdram_dq[6]"    SITE "C10";
LOCATE COMP "sdram_dq[7]"    SITE "B10";
LOCATE COMP "sdram_dq[8]"    SITE "A10";
LOCATE COMP "sdram_dq[9]"    SITE "A11";
LOCATE COMP "sdram_dq[10]"   SITE "C11";
LOCATE COMP "sdram_dq[11]"   SITE "B11";
LOCATE COMP "sdram_dq[12]"   SITE "E11";
LOCATE COMP "sdram_dq[13]"   SITE "D11";
LOCATE COMP "sdram_dq[14]"   SITE "A12";
LOCATE COMP "sdram_dq[15]"   SITE "A13";

LOCATE COMP "sdram_dq[16]"   SITE "B16";
LOCATE COMP "sdram_dq[17]"   SITE "C16";
LOCATE COMP "sdram_dq[18]"   SITE "A16";
LOCATE COMP "sdram_dq[19]"   SITE "A17";
LOCATE COMP "sdram_dq[20]"   SITE "B17";
LOCATE COMP "sdram_dq[21]"   SITE "C17";
LOCATE COMP "sdram_dq[22]"   SITE "D17";
LOCATE COMP "sdram_dq[23]"   SITE "E17";
LOCATE COMP "sdram_dq[24]"   SITE "C18";
LOCATE COMP "sdram_dq[25]"   SITE "D18";
LOCATE COMP "sdram_dq[26]"   SITE "E19";
LOCATE COMP "sdram_dq[27]"   SITE "D19";
LOCATE COMP "sdram_dq[28]"   SITE "C19";
LOCATE COMP "sdram_dq[29]"   SITE "B19";
LOCATE COMP "sdram_dq[30]"   SITE "A18";
LOCATE COMP "sdram_dq[31]"   SITE "A19";

LOCATE COMP "sdram_ba[0]"    SITE "A21";
LOCATE COMP "sdram_ba[1]"    SITE "A22";
LOCATE COMP "sdram_cs_n"     SITE "B21";
LOCATE COMP "sdram_ras_n"    SITE "C21";
LOCATE COMP "sdram_cas_n"    SITE "D21";
LOCATE COMP "sdram_we_n"     SITE "E21";
LOCATE COMP "sdram_clk"      SITE "C22";
LOCATE COMP "sdram_dqm[0]"   SITE "D22";
LOCATE COMP "sdram_dqm[1]"   SITE "A23";
LOCATE COMP "sdram_dqm[2]"   SITE "B23";
LOCATE COMP "sdram_dqm[3]"   SITE "A24";

IOBUF  PORT "sdram_clk"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_cke"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_cs_n"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_ras_n"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_cas_n"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_we_n"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_ba[0]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_ba[1]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[0]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[1]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[2]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[3]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[4]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[5]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[6]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[7]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[8]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[9]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[10]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[11]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[12]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[0]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[1]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[2]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[3]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[0]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[1]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[2]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[3]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[4]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[5]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[6]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[7]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[8]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[9]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[10]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[11]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[12]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[13]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[14]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[15]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[16]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[17]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[18]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[19]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[20]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[21]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[22]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[23]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[24]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[25]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[26]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[27]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[28]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[29]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[30]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[31]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ============================================================================
# RGMII, bank 1, receive clock on PCLKT1_0
# ============================================================================
LOCATE COMP "rgmii_rxc"      SITE "D13";
LOCATE COMP "rgmii_rx_ctl"   SITE "D14";
LOCATE COMP "rgmii_rxd[0]"   SITE "E13";
LOCATE COMP "rgmii_rxd[1]"   SITE "E14";
LOCATE COMP "rgmii_rxd[2]"   SITE "C13";
LOCATE COMP "rgmii_rxd[3]"   SITE "C14";
IOBUF  PORT "rgmii_rxc"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[0]"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[1]"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[2]"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[3]"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc"   125 MHz;

LOCATE COMP "rgmii_txc"      SITE "B13";
LOCATE COMP "rgmii_tx_ctl"   SITE "B14";
LOCATE COMP "rgmii_txd[0]"   SITE "A14";
LOCATE COMP "rgmii_txd[1]"   SITE "A15";
LOCATE COMP "rgmii_txd[2]"   SITE "D16";
LOCATE COMP "rgmii_txd[3]"   SITE "E16";
IOBUF  PORT "rgmii_txc"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ============================================================================
# PHY management and status LEDs, bank 4
# ============================================================================
LOCATE COMP "phy_mdc"        SITE "AB24";
LOCATE COMP "phy_mdio"       SITE "AA24";
LOCATE COMP "phy_reset_n"    SITE "AB25";
IOBUF  PORT "phy_mdc"        IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "phy_mdio"       IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF  PORT "phy_reset_n"    IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

LOCATE COMP "led[0]"         SITE "AE25";
LOCATE COMP "led[1]"         SITE "AD25";
LOCATE COMP "led[2]"         SITE "AF25";
LOCATE COMP "led[3]"         SITE "AE26";
IOBUF  PORT "led[0]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF  PORT "led[1]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF  PORT "led[2]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF  PORT "led[3]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
