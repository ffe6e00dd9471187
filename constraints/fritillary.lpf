# camera deserializer, banks 6 and 7, 1.8 V
LOCATE COMP "CAM_PCLK" SITE "H2";
IOBUF PORT "CAM_PCLK" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[0]" SITE "H3";
IOBUF PORT "CAM_D[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[1]" SITE "J3";
IOBUF PORT "CAM_D[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[2]" SITE "K2";
IOBUF PORT "CAM_D[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[3]" SITE "J1";
IOBUF PORT "CAM_D[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[4]" SITE "K3";
IOBUF PORT "CAM_D[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[5]" SITE "L3";
IOBUF PORT "CAM_D[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[6]" SITE "L2";
IOBUF PORT "CAM_D[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[7]" SITE "M1";
IOBUF PORT "CAM_D[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[8]" SITE "K1";
IOBUF PORT "CAM_D[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[9]" SITE "L1";
IOBUF PORT "CAM_D[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[10]" SITE "N1";
IOBUF PORT "CAM_D[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[11]" SITE "N2";
IOBUF PORT "CAM_D[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[12]" SITE "N3";
IOBUF PORT "CAM_D[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[13]" SITE "M3";
IOBUF PORT "CAM_D[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[14]" SITE "P4";
IOBUF PORT "CAM_D[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[15]" SITE "P5";
IOBUF PORT "CAM_D[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[16]" SITE "P6";
IOBUF PORT "CAM_D[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[17]" SITE "N4";
IOBUF PORT "CAM_D[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[18]" SITE "R4";
IOBUF PORT "CAM_D[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[19]" SITE "T5";
IOBUF PORT "CAM_D[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[20]" SITE "R6";
IOBUF PORT "CAM_D[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[21]" SITE "T4";
IOBUF PORT "CAM_D[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[22]" SITE "V4";
IOBUF PORT "CAM_D[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[23]" SITE "U5";
IOBUF PORT "CAM_D[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[24]" SITE "U6";
IOBUF PORT "CAM_D[24]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[25]" SITE "U4";
IOBUF PORT "CAM_D[25]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[26]" SITE "W4";
IOBUF PORT "CAM_D[26]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[27]" SITE "V6";
IOBUF PORT "CAM_D[27]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[28]" SITE "W5";
IOBUF PORT "CAM_D[28]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[29]" SITE "W6";
IOBUF PORT "CAM_D[29]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[30]" SITE "T3";
IOBUF PORT "CAM_D[30]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[31]" SITE "U3";
IOBUF PORT "CAM_D[31]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[32]" SITE "R3";
IOBUF PORT "CAM_D[32]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[33]" SITE "P3";
IOBUF PORT "CAM_D[33]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[34]" SITE "P2";
IOBUF PORT "CAM_D[34]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[35]" SITE "P1";
IOBUF PORT "CAM_D[35]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[36]" SITE "T2";
IOBUF PORT "CAM_D[36]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[37]" SITE "R1";
IOBUF PORT "CAM_D[37]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[38]" SITE "V1";
IOBUF PORT "CAM_D[38]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[39]" SITE "U2";
IOBUF PORT "CAM_D[39]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[40]" SITE "U1";
IOBUF PORT "CAM_D[40]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[41]" SITE "T1";
IOBUF PORT "CAM_D[41]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[42]" SITE "V3";
IOBUF PORT "CAM_D[42]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[43]" SITE "W1";
IOBUF PORT "CAM_D[43]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[44]" SITE "W2";
IOBUF PORT "CAM_D[44]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[45]" SITE "W3";
IOBUF PORT "CAM_D[45]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[46]" SITE "N6";
IOBUF PORT "CAM_D[46]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_D[47]" SITE "N5";
IOBUF PORT "CAM_D[47]" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_FV" SITE "M6";
IOBUF PORT "CAM_FV" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_LV" SITE "M4";
IOBUF PORT "CAM_LV" IO_TYPE=LVCMOS18;
LOCATE COMP "CAM_LOCK" SITE "L4";
IOBUF PORT "CAM_LOCK" IO_TYPE=LVCMOS18;

# ethernet phy, bank 3, 2.5 V
LOCATE COMP "CLK25" SITE "W25";
IOBUF PORT "CLK25" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_RXC" SITE "H25";
IOBUF PORT "RGMII_RXC" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_RX_CTL" SITE "L25";
IOBUF PORT "RGMII_RX_CTL" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_RXD[0]" SITE "K25";
IOBUF PORT "RGMII_RXD[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_RXD[1]" SITE "J26";
IOBUF PORT "RGMII_RXD[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_RXD[2]" SITE "K24";
IOBUF PORT "RGMII_RXD[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_RXD[3]" SITE "L24";
IOBUF PORT "RGMII_RXD[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "RGMII_TXC" SITE "M26";
IOBUF PORT "RGMII_TXC" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "RGMII_TX_CTL" SITE "K26";
IOBUF PORT "RGMII_TX_CTL" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "RGMII_TXD[0]" SITE "L26";
IOBUF PORT "RGMII_TXD[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "RGMII_TXD[1]" SITE "N26";
IOBUF PORT "RGMII_TXD[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "RGMII_TXD[2]" SITE "N24";
IOBUF PORT "RGMII_TXD[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "RGMII_TXD[3]" SITE "M24";
IOBUF PORT "RGMII_TXD[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "PHY_MDC" SITE "P23";
IOBUF PORT "PHY_MDC" IO_TYPE=LVCMOS25;
LOCATE COMP "PHY_MDIO" SITE "P22";
IOBUF PORT "PHY_MDIO" IO_TYPE=LVCMOS25;
LOCATE COMP "PHY_RST_N" SITE "P21";
IOBUF PORT "PHY_RST_N" IO_TYPE=LVCMOS25;
LOCATE COMP "PHY_INT_N" SITE "N23";
IOBUF PORT "PHY_INT_N" IO_TYPE=LVCMOS25;

# host port, bank 4, 3.3 V
LOCATE COMP "SPI_SCK" SITE "AA22";
IOBUF PORT "SPI_SCK" IO_TYPE=LVCMOS33;
LOCATE COMP "SPI_CS_N" SITE "AA23";
IOBUF PORT "SPI_CS_N" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "SPI_MOSI" SITE "AB24";
IOBUF PORT "SPI_MOSI" IO_TYPE=LVCMOS33;
LOCATE COMP "SPI_MISO" SITE "AA24";
IOBUF PORT "SPI_MISO" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "IRQ_N" SITE "AB25";
IOBUF PORT "IRQ_N" IO_TYPE=LVCMOS33;
LOCATE COMP "RESET_N" SITE "AA25";
IOBUF PORT "RESET_N" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "CAM_VALID" SITE "AE25";
IOBUF PORT "CAM_VALID" IO_TYPE=LVCMOS33;
LOCATE COMP "LIST_STROBE" SITE "AD25";
IOBUF PORT "LIST_STROBE" IO_TYPE=LVCMOS33;
LOCATE COMP "LAMP_STATUS[0]" SITE "AF25";
IOBUF PORT "LAMP_STATUS[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "LAMP_STATUS[1]" SITE "AE26";
IOBUF PORT "LAMP_STATUS[1]" IO_TYPE=LVCMOS33;

# clocks
FREQUENCY PORT "CAM_PCLK" 74.25 MHz;
FREQUENCY PORT "CLK25" 25 MHz;
FREQUENCY PORT "RGMII_RXC" 125 MHz;
FREQUENCY PORT "SPI_SCK" 25 MHz;
FREQUENCY NET "clk_tx" 125 MHz;
FREQUENCY NET "clk_ctl" 50 MHz;
