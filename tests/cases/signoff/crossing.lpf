# Pins and clocks of the small crossing-check design
LOCATE COMP "ref_clk" SITE "C2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "rx_clk" SITE "H2";
IOBUF PORT "rx_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rx_clk" 125 MHZ;
LOCATE COMP "core_parity" SITE "P6";
IOBUF PORT "core_parity" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_parity" SITE "N4";
IOBUF PORT "sram_parity" IO_TYPE=LVCMOS25;
LOCATE COMP "toggle_seen" SITE "R4";
IOBUF PORT "toggle_seen" IO_TYPE=LVCMOS25;
