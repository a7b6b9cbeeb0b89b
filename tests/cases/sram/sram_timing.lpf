# Harness pins: SRAM on banks 0, 1 and 2 at 1.8 V, clocks on bank 3 and 6 clock pins
LOCATE COMP "clk125" SITE "H25";
IOBUF PORT "clk125" IO_TYPE=LVCMOS25;
LOCATE COMP "core_clk" SITE "H2";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "table_rst" SITE "K1";
IOBUF PORT "table_rst" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[0]" SITE "A10";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[1]" SITE "A11";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[2]" SITE "A12";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[3]" SITE "A13";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[4]" SITE "A2";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[5]" SITE "A3";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[6]" SITE "A4";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[7]" SITE "A5";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[8]" SITE "A6";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[9]" SITE "A8";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[10]" SITE "A9";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[11]" SITE "B10";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[12]" SITE "B11";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[13]" SITE "B4";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[14]" SITE "B6";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[15]" SITE "B8";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[16]" SITE "C10";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[17]" SITE "C11";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_a[18]" SITE "C5";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[0]" SITE "C6";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[1]" SITE "C8";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[2]" SITE "C9";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[3]" SITE "D10";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[4]" SITE "D11";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[5]" SITE "D5";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[6]" SITE "D6";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[7]" SITE "D8";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[8]" SITE "D9";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[9]" SITE "E10";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[10]" SITE "E11";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[11]" SITE "E6";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[12]" SITE "E8";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[13]" SITE "A14";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[14]" SITE "A15";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[15]" SITE "A16";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[16]" SITE "A17";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[17]" SITE "A18";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[18]" SITE "A19";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[19]" SITE "A21";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[20]" SITE "A22";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[21]" SITE "A23";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[22]" SITE "A24";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[23]" SITE "A25";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[24]" SITE "B13";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[25]" SITE "B14";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[26]" SITE "B16";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[27]" SITE "B17";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[28]" SITE "B19";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[29]" SITE "B21";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[30]" SITE "B23";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[31]" SITE "C13";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[32]" SITE "C14";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[33]" SITE "C16";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[34]" SITE "C17";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[35]" SITE "C18";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[36]" SITE "C19";
IOBUF PORT "sram_dq[36]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[37]" SITE "C21";
IOBUF PORT "sram_dq[37]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[38]" SITE "C22";
IOBUF PORT "sram_dq[38]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[39]" SITE "D13";
IOBUF PORT "sram_dq[39]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[40]" SITE "D14";
IOBUF PORT "sram_dq[40]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[41]" SITE "D16";
IOBUF PORT "sram_dq[41]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[42]" SITE "D17";
IOBUF PORT "sram_dq[42]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[43]" SITE "D18";
IOBUF PORT "sram_dq[43]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[44]" SITE "D19";
IOBUF PORT "sram_dq[44]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[45]" SITE "D21";
IOBUF PORT "sram_dq[45]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[46]" SITE "D22";
IOBUF PORT "sram_dq[46]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[47]" SITE "E13";
IOBUF PORT "sram_dq[47]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[48]" SITE "E14";
IOBUF PORT "sram_dq[48]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[49]" SITE "E16";
IOBUF PORT "sram_dq[49]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[50]" SITE "E17";
IOBUF PORT "sram_dq[50]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[51]" SITE "E19";
IOBUF PORT "sram_dq[51]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[52]" SITE "E21";
IOBUF PORT "sram_dq[52]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[53]" SITE "B24";
IOBUF PORT "sram_dq[53]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[54]" SITE "B26";
IOBUF PORT "sram_dq[54]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[55]" SITE "C23";
IOBUF PORT "sram_dq[55]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[56]" SITE "C24";
IOBUF PORT "sram_dq[56]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[57]" SITE "C25";
IOBUF PORT "sram_dq[57]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[58]" SITE "C26";
IOBUF PORT "sram_dq[58]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[59]" SITE "D23";
IOBUF PORT "sram_dq[59]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[60]" SITE "D24";
IOBUF PORT "sram_dq[60]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[61]" SITE "D25";
IOBUF PORT "sram_dq[61]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[62]" SITE "D26";
IOBUF PORT "sram_dq[62]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[63]" SITE "E23";
IOBUF PORT "sram_dq[63]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[64]" SITE "E24";
IOBUF PORT "sram_dq[64]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[65]" SITE "E26";
IOBUF PORT "sram_dq[65]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[66]" SITE "F22";
IOBUF PORT "sram_dq[66]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[67]" SITE "F23";
IOBUF PORT "sram_dq[67]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[68]" SITE "F24";
IOBUF PORT "sram_dq[68]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[69]" SITE "F25";
IOBUF PORT "sram_dq[69]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[70]" SITE "F26";
IOBUF PORT "sram_dq[70]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_dq[71]" SITE "H21";
IOBUF PORT "sram_dq[71]" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_clk" SITE "H22";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_ce_n" SITE "H23";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_we_n" SITE "J21";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_adv_ld" SITE "J23";
IOBUF PORT "sram_adv_ld" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_oe_n" SITE "K21";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS18;
LOCATE COMP "sram_clk_fb" SITE "K22";
IOBUF PORT "sram_clk_fb" IO_TYPE=LVCMOS18;
LOCATE COMP "response_parity" SITE "K23";
IOBUF PORT "response_parity" IO_TYPE=LVCMOS18;
LOCATE COMP "queue_empty" SITE "L22";
IOBUF PORT "queue_empty" IO_TYPE=LVCMOS18;
FREQUENCY PORT "clk125" 166 MHZ;
FREQUENCY PORT "core_clk" 100 MHZ;
