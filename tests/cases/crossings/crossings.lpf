# ============================================================================
# crossings.lpf  Pins and clock of the crossing cases
# ============================================================================
LOCATE COMP "osc"      SITE "A2";
IOBUF  PORT "osc"      IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc"   25 MHz;

LOCATE COMP "data_in"  SITE "B4";
LOCATE COMP "data_out" SITE "A4";
IOBUF  PORT "data_in"  IO_TYPE=LVCMOS33;
IOBUF  PORT "data_out" IO_TYPE=LVCMOS33;
