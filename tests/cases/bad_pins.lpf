# constr/tap.lpf with faults planted, for the pin check's own test

# clocks
FREQUENCY PORT "ref_clk" 125 MHZ;
FREQUENCY PORT "tap_rxc[0]" 125 MHZ;
FREQUENCY PORT "tap_rxc[1]" 125 MHZ;
FREQUENCY PORT "tap_rxc[2]" 125 MHZ;
FREQUENCY PORT "tap_rxc[3]" 125 MHZ;
FREQUENCY PORT "tap_rxc[4]" 125 MHZ;
FREQUENCY PORT "tap_rxc[5]" 125 MHZ;
FREQUENCY PORT "tap_rxc[6]" 125 MHZ;
FREQUENCY PORT "tap_rxc[7]" 125 MHZ;
FREQUENCY PORT "mon_rxc" 125 MHZ;
FREQUENCY PORT "cap_rxc" 125 MHZ;

# bank 0, 3.3 V
LOCATE COMP "sram_dq[0]" SITE "A6";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[10]" SITE "C8";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[11]" SITE "B8";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[12]" SITE "A7";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[13]" SITE "A8";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[14]" SITE "D9";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[15]" SITE "E9";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[16]" SITE "C9";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[17]" SITE "D10";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[18]" SITE "E10";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[19]" SITE "B9";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[1]" SITE "B6";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[20]" SITE "C10";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[21]" SITE "A9";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[22]" SITE "B10";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[23]" SITE "A10";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[24]" SITE "A11";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[25]" SITE "B11";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[26]" SITE "C11";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[2]" SITE "E6";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[3]" SITE "D6";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[4]" SITE "E7";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[5]" SITE "D7";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[6]" SITE "C6";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[7]" SITE "C7";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[8]" SITE "E8";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[9]" SITE "D8";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33;

# bank 1, 3.3 V
LOCATE COMP "sram_a[0]" SITE "C14";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[10]" SITE "C16";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[11]" SITE "D16";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[12]" SITE "B17";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[13]" SITE "C17";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[14]" SITE "A17";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[15]" SITE "B18";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[16]" SITE "A18";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[17]" SITE "B19";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[18]" SITE "A19";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a_removed" SITE "B20";
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[1]" SITE "D14";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[2]" SITE "E14";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[3]" SITE "A15";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[4]" SITE "B15";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[5]" SITE "C15";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[6]" SITE "D15";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[7]" SITE "E15";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[8]" SITE "A16";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_a[9]" SITE "B16";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_adv_ld_n" SITE "E12";
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_ce_n" SITE "C12";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_clk" SITE "B12";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[27]" SITE "D11";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[28]" SITE "E11";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[29]" SITE "A12";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[30]" SITE "A13";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[31]" SITE "B13";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[32]" SITE "C13";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[33]" SITE "D13";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[34]" SITE "E13";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_dq[35]" SITE "A14";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_we_n" SITE "D12";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33;

# bank 2, 2.5 V
LOCATE COMP "mon_rx_ctl" SITE "K16";
IOBUF PORT "mon_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_rxc" SITE "J18";
IOBUF PORT "mon_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_rxd[0]" SITE "H18";
IOBUF PORT "mon_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_rxd[1]" SITE "H17";
IOBUF PORT "mon_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_rxd[2]" SITE "J17";
IOBUF PORT "mon_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_rxd[3]" SITE "J16";
IOBUF PORT "mon_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_tx_ctl" SITE "F18";
IOBUF PORT "mon_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_txc" SITE "K17";
IOBUF PORT "mon_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_txd[0]" SITE "G18";
IOBUF PORT "mon_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_txd[1]" SITE "G16";
IOBUF PORT "mon_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_txd[2]" SITE "H16";
IOBUF PORT "mon_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "mon_txd[3]" SITE "F17";
IOBUF PORT "mon_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[4]" SITE "G20";
IOBUF PORT "tap_rx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[5]" SITE "D19";
IOBUF PORT "tap_rx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[4]" SITE "J20";
IOBUF PORT "tap_rxc[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[5]" SITE "J19";
IOBUF PORT "tap_rxc[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[16]" SITE "K20";
IOBUF PORT "tap_rxd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[17]" SITE "K19";
IOBUF PORT "tap_rxd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[18]" SITE "K18";
IOBUF PORT "tap_rxd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[19]" SITE "H20";
IOBUF PORT "tap_rxd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[20]" SITE "F20";
IOBUF PORT "tap_rxd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[21]" SITE "F19";
IOBUF PORT "tap_rxd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[22]" SITE "E20";
IOBUF PORT "tap_rxd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[23]" SITE "E19";
IOBUF PORT "tap_rxd[23]" IO_TYPE=LVCMOS25;

# bank 3, 2.5 V
LOCATE COMP "cap_rx_ctl" SITE "N17";
IOBUF PORT "cap_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_rxc" SITE "L16";
IOBUF PORT "cap_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_rxd[0]" SITE "L17";
IOBUF PORT "cap_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_rxd[1]" SITE "M18";
IOBUF PORT "cap_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_rxd[2]" SITE "M17";
IOBUF PORT "cap_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_rxd[3]" SITE "N16";
IOBUF PORT "cap_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_tx_ctl" SITE "R18";
IOBUF PORT "cap_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_txc" SITE "N18";
IOBUF PORT "cap_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_txd[0]" SITE "P17";
IOBUF PORT "cap_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_txd[1]" SITE "R16";
IOBUF PORT "cap_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_txd[2]" SITE "R17";
IOBUF PORT "cap_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "cap_txd[3]" SITE "T16";
IOBUF PORT "cap_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[6]" SITE "P20";
IOBUF PORT "tap_rx_ctl[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[7]" SITE "U20";
IOBUF PORT "tap_rx_ctl[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[6]" SITE "L19";
IOBUF PORT "tap_rxc[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[7]" SITE "L20";
IOBUF PORT "tap_rxc[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[24]" SITE "M19";
IOBUF PORT "tap_rxd[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[25]" SITE "M20";
IOBUF PORT "tap_rxd[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[26]" SITE "N20";
IOBUF PORT "tap_rxd[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[27]" SITE "N19";
IOBUF PORT "tap_rxd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[28]" SITE "P19";
IOBUF PORT "tap_rxd[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[29]" SITE "P18";
IOBUF PORT "tap_rxd[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[30]" SITE "R20";
IOBUF PORT "tap_rxd[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[31]" SITE "T20";
IOBUF PORT "tap_rxd[31]" IO_TYPE=LVCMOS25;

# bank 6, 2.5 V
LOCATE COMP "led[0]" SITE "M5";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[1]" SITE "M4";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[2]" SITE "N5";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[3]" SITE "N4";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_reset_n[0]" SITE "K4";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[1]" SITE "L4";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "synth_lock" SITE "L5";
IOBUF PORT "synth_lock" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[2]" SITE "K2";
IOBUF PORT "tap_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[3]" SITE "K3";
IOBUF PORT "tap_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[2]" SITE "H2";
IOBUF PORT "tap_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[3]" SITE "G2";
IOBUF PORT "tap_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[10]" SITE "H1";
IOBUF PORT "tap_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[11]" SITE "K1";
IOBUF PORT "tap_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[12]" SITE "F1";
IOBUF PORT "tap_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[13]" SITE "J3";
IOBUF PORT "tap_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[14]" SITE "J4";
IOBUF PORT "tap_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[15]" SITE "J5";
IOBUF PORT "tap_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[8]" SITE "G1";
IOBUF PORT "tap_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[9]" SITE "J1";
IOBUF PORT "tap_rxd[9]" IO_TYPE=LVCMOS25;

# bank 7, 2.5 V
LOCATE COMP "mdc" SITE "B4";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio" SITE "A3";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_10m" SITE "B3";
IOBUF PORT "ref_10m" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_clk" SITE "A4";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_cs_n" SITE "B5";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_miso" SITE "C4";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_mosi" SITE "C5";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_sck" SITE "A5";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[0]" SITE "C1";
IOBUF PORT "tap_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rx_ctl[1]" SITE "H4";
IOBUF PORT "tap_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[0]" SITE "D5";
IOBUF PORT "tap_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxc[1]" SITE "G3";
IOBUF PORT "tap_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[0]" SITE "E2";
IOBUF PORT "tap_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[1]" SITE "E1";
IOBUF PORT "tap_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[2]" SITE "D2";
IOBUF PORT "tap_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[3]" SITE "D1";
IOBUF PORT "tap_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[4]" SITE "F3";
IOBUF PORT "tap_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[5]" SITE "H3";
IOBUF PORT "tap_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[6]" SITE "G5";
IOBUF PORT "tap_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "tap_rxd[7]" SITE "H5";
IOBUF PORT "tap_rxd[7]" IO_TYPE=LVCMOS25;
