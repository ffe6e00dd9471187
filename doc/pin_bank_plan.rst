Pin and bank plan
=================

The image uses 79 of the 259 user I/O of the LFE5U-85F in the CABGA554
package. Every interface sits in banks of its own voltage, so the board can
supply each bank from the rail of the device it faces: the deserializer on
the left side at 1.8 V, the Ethernet PHY on the right side at 2.5 V and the
host microcontroller along the bottom at 3.3 V. The pins are fixed. Only a
board-side reason, recorded here, may change them.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used
     - Pins in package
   * - 6
     - left
     - 1.8 V
     - deserializer pixel clock and data bits 0 to 45
     - 47
     - 48
   * - 7
     - left
     - 1.8 V
     - deserializer data bits 46 and 47, FV, LV, LOCK
     - 5
     - 32
   * - 3
     - right
     - 2.5 V
     - RGMII, MDC, MDIO, PHY reset and interrupt, 25 MHz oscillator
     - 17
     - 48
   * - 2
     - right
     - 2.5 V
     - spare
     - 0
     - 32
   * - 4
     - bottom
     - 3.3 V
     - host SPI, IRQ_N, RESET_N, CAM_VALID, LIST_STROBE, LAMP_STATUS
     - 10
     - 14
   * - 0, 1
     - top
     - 3.3 V
     - unused
     - 0
     - 72
   * - 8
     - bottom
     - 3.3 V
     - configuration only
     - 0
     - 13

Bank 6 and bank 7 must both be supplied at 1.8 V, because the 52 camera pins
do not fit in bank 6 alone. Bank 2 is proposed at 2.5 V so that it can take
PHY signals if the board needs more, and banks 0 and 1 at 3.3 V.

Clock pins
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Ball
     - Pin function
     - Reason
   * - CAM_PCLK
     - H2
     - PCLKT6_0
     - Dedicated primary clock input in the camera bank. The pixel clock goes
       straight to a primary clock without a PLL, so that the image is ready
       again as soon as the clock returns after a loss of lock.
   * - RGMII_RXC
     - H25
     - PCLKT3_0
     - Dedicated primary clock input in the PHY bank, next to the receive
       data balls.
   * - CLK25
     - W25
     - LRC_GPLL0T_IN
     - Dedicated reference input of the lower-right PLL, which generates
       ``clk_tx`` and ``clk_ctl``. It is in bank 3, so the oscillator runs at
       2.5 V.
   * - SPI_SCK
     - AA22
     - none
     - Bank 4 has no clock input. The host clock of at most 25 MHz reaches a
       global clock through fabric routing. Its delay is part of the SPI
       budget in the control unit document.

The complementary clock ball of CAM_PCLK (H1, PCLKC6_0) is left unconnected.
Some camera data bits use balls with clock or PLL functions as ordinary
inputs: H3 and J3 (PCLKT6_1, PCLKC6_1), K2 and K3 (GR_PCLK6), W2 and W3 (the
lower-left PLL reference), N6 and N5 (PCLKT7_0, PCLKC7_0). The lower-left PLL therefore cannot take a reference from a
dedicated ball. Bank 6 and bank 7 carry no reference-voltage standard, so the
VREF balls N2 and H5 are ordinary pins.

Pin list
--------

SPI_CS_N and RESET_N have the internal pull-up enabled, so that an undriven
host port reads as idle and out of reset. The RGMII outputs use fast
slew and 8 mA drive.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Ball
     - Bank
     - Standard and settings
     - Pin function
   * - CAM_PCLK
     - input
     - H2
     - 6
     - LVCMOS18
     - PCLKT6_0
   * - CAM_D[0]
     - input
     - H3
     - 6
     - LVCMOS18
     - PCLKT6_1
   * - CAM_D[1]
     - input
     - J3
     - 6
     - LVCMOS18
     - PCLKC6_1
   * - CAM_D[2]
     - input
     - K2
     - 6
     - LVCMOS18
     - GR_PCLK6_0
   * - CAM_D[3]
     - input
     - J1
     - 6
     - LVCMOS18
     -
   * - CAM_D[4]
     - input
     - K3
     - 6
     - LVCMOS18
     - GR_PCLK6_1
   * - CAM_D[5]
     - input
     - L3
     - 6
     - LVCMOS18
     -
   * - CAM_D[6]
     - input
     - L2
     - 6
     - LVCMOS18
     -
   * - CAM_D[7]
     - input
     - M1
     - 6
     - LVCMOS18
     -
   * - CAM_D[8]
     - input
     - K1
     - 6
     - LVCMOS18
     -
   * - CAM_D[9]
     - input
     - L1
     - 6
     - LVCMOS18
     -
   * - CAM_D[10]
     - input
     - N1
     - 6
     - LVCMOS18
     -
   * - CAM_D[11]
     - input
     - N2
     - 6
     - LVCMOS18
     - VREF1_6
   * - CAM_D[12]
     - input
     - N3
     - 6
     - LVCMOS18
     -
   * - CAM_D[13]
     - input
     - M3
     - 6
     - LVCMOS18
     -
   * - CAM_D[14]
     - input
     - P4
     - 6
     - LVCMOS18
     -
   * - CAM_D[15]
     - input
     - P5
     - 6
     - LVCMOS18
     -
   * - CAM_D[16]
     - input
     - P6
     - 6
     - LVCMOS18
     -
   * - CAM_D[17]
     - input
     - N4
     - 6
     - LVCMOS18
     -
   * - CAM_D[18]
     - input
     - R4
     - 6
     - LVCMOS18
     -
   * - CAM_D[19]
     - input
     - T5
     - 6
     - LVCMOS18
     -
   * - CAM_D[20]
     - input
     - R6
     - 6
     - LVCMOS18
     -
   * - CAM_D[21]
     - input
     - T4
     - 6
     - LVCMOS18
     -
   * - CAM_D[22]
     - input
     - V4
     - 6
     - LVCMOS18
     -
   * - CAM_D[23]
     - input
     - U5
     - 6
     - LVCMOS18
     -
   * - CAM_D[24]
     - input
     - U6
     - 6
     - LVCMOS18
     -
   * - CAM_D[25]
     - input
     - U4
     - 6
     - LVCMOS18
     -
   * - CAM_D[26]
     - input
     - W4
     - 6
     - LVCMOS18
     -
   * - CAM_D[27]
     - input
     - V6
     - 6
     - LVCMOS18
     -
   * - CAM_D[28]
     - input
     - W5
     - 6
     - LVCMOS18
     -
   * - CAM_D[29]
     - input
     - W6
     - 6
     - LVCMOS18
     -
   * - CAM_D[30]
     - input
     - T3
     - 6
     - LVCMOS18
     -
   * - CAM_D[31]
     - input
     - U3
     - 6
     - LVCMOS18
     -
   * - CAM_D[32]
     - input
     - R3
     - 6
     - LVCMOS18
     -
   * - CAM_D[33]
     - input
     - P3
     - 6
     - LVCMOS18
     -
   * - CAM_D[34]
     - input
     - P2
     - 6
     - LVCMOS18
     -
   * - CAM_D[35]
     - input
     - P1
     - 6
     - LVCMOS18
     -
   * - CAM_D[36]
     - input
     - T2
     - 6
     - LVCMOS18
     -
   * - CAM_D[37]
     - input
     - R1
     - 6
     - LVCMOS18
     -
   * - CAM_D[38]
     - input
     - V1
     - 6
     - LVCMOS18
     -
   * - CAM_D[39]
     - input
     - U2
     - 6
     - LVCMOS18
     -
   * - CAM_D[40]
     - input
     - U1
     - 6
     - LVCMOS18
     -
   * - CAM_D[41]
     - input
     - T1
     - 6
     - LVCMOS18
     -
   * - CAM_D[42]
     - input
     - V3
     - 6
     - LVCMOS18
     -
   * - CAM_D[43]
     - input
     - W1
     - 6
     - LVCMOS18
     -
   * - CAM_D[44]
     - input
     - W2
     - 6
     - LVCMOS18
     - LLC_GPLL0T_IN
   * - CAM_D[45]
     - input
     - W3
     - 6
     - LVCMOS18
     - LLC_GPLL0C_IN
   * - CAM_D[46]
     - input
     - N6
     - 7
     - LVCMOS18
     - PCLKT7_0
   * - CAM_D[47]
     - input
     - N5
     - 7
     - LVCMOS18
     - PCLKC7_0
   * - CAM_FV
     - input
     - M6
     - 7
     - LVCMOS18
     - GR_PCLK7_0
   * - CAM_LV
     - input
     - M4
     - 7
     - LVCMOS18
     -
   * - CAM_LOCK
     - input
     - L4
     - 7
     - LVCMOS18
     - PCLKC7_1
   * - CLK25
     - input
     - W25
     - 3
     - LVCMOS25
     - LRC_GPLL0T_IN
   * - RGMII_RXC
     - input
     - H25
     - 3
     - LVCMOS25
     - PCLKT3_0
   * - RGMII_RX_CTL
     - input
     - L25
     - 3
     - LVCMOS25
     -
   * - RGMII_RXD[0]
     - input
     - K25
     - 3
     - LVCMOS25
     - GR_PCLK3_0
   * - RGMII_RXD[1]
     - input
     - J26
     - 3
     - LVCMOS25
     -
   * - RGMII_RXD[2]
     - input
     - K24
     - 3
     - LVCMOS25
     - GR_PCLK3_1
   * - RGMII_RXD[3]
     - input
     - L24
     - 3
     - LVCMOS25
     -
   * - RGMII_TXC
     - output
     - M26
     - 3
     - LVCMOS25 SLEWRATE=FAST DRIVE=8
     -
   * - RGMII_TX_CTL
     - output
     - K26
     - 3
     - LVCMOS25 SLEWRATE=FAST DRIVE=8
     -
   * - RGMII_TXD[0]
     - output
     - L26
     - 3
     - LVCMOS25 SLEWRATE=FAST DRIVE=8
     -
   * - RGMII_TXD[1]
     - output
     - N26
     - 3
     - LVCMOS25 SLEWRATE=FAST DRIVE=8
     -
   * - RGMII_TXD[2]
     - output
     - N24
     - 3
     - LVCMOS25 SLEWRATE=FAST DRIVE=8
     -
   * - RGMII_TXD[3]
     - output
     - M24
     - 3
     - LVCMOS25 SLEWRATE=FAST DRIVE=8
     -
   * - PHY_MDC
     - output
     - P23
     - 3
     - LVCMOS25
     -
   * - PHY_MDIO
     - inout
     - P22
     - 3
     - LVCMOS25
     -
   * - PHY_RST_N
     - output
     - P21
     - 3
     - LVCMOS25
     -
   * - PHY_INT_N
     - input
     - N23
     - 3
     - LVCMOS25
     -
   * - SPI_SCK
     - input
     - AA22
     - 4
     - LVCMOS33
     -
   * - SPI_CS_N
     - input
     - AA23
     - 4
     - LVCMOS33 PULLMODE=UP
     -
   * - SPI_MOSI
     - input
     - AB24
     - 4
     - LVCMOS33
     -
   * - SPI_MISO
     - output
     - AA24
     - 4
     - LVCMOS33
     -
   * - IRQ_N
     - output
     - AB25
     - 4
     - LVCMOS33
     -
   * - RESET_N
     - input
     - AA25
     - 4
     - LVCMOS33 PULLMODE=UP
     -
   * - CAM_VALID
     - output
     - AE25
     - 4
     - LVCMOS33
     -
   * - LIST_STROBE
     - output
     - AD25
     - 4
     - LVCMOS33
     -
   * - LAMP_STATUS[0]
     - input
     - AF25
     - 4
     - LVCMOS33
     -
   * - LAMP_STATUS[1]
     - input
     - AE26
     - 4
     - LVCMOS33
     -

Spare pins
----------

.. list-table::
   :header-rows: 1

   * - Bank
     - Spare balls
   * - 6
     - H1
   * - 7
     - B1, B3, C1, C2, C3, C4, D1, D2, D3, D4, E1, E3, E4, F1, F2, F3, F4, F5,
       H4, H5, H6, J4, J6, K4, K5, K6, L5
   * - 3
     - H24, H26, J24, N25, P24, P25, P26, R21, R23, R24, R26, T22, T23, T24,
       T25, T26, U21, U22, U23, U24, U25, U26, V21, V23, V24, V26, W21, W22,
       W23, W24, W26
   * - 4
     - AA26, AB26, AC26, AD26
   * - 2
     - all 32

Bank 7 keeps room for a second deserializer status pin or a wider bus, and
bank 3 for a second PHY interrupt or LEDs. Only four 3.3 V pins remain on the
host side.

Check
-----

``scripts/check_pins.py`` reads ``constraints/fritillary.lpf``, the port list
of ``fritillary_top`` (from the source, or from a Yosys JSON netlist with
``--json``) and the Trellis device database, found through ``TRELLIS_DB`` or
at ``/usr/local/share/trellis/database``. It fails unless every port has a
CABGA554 ball and an I/O standard, the standards of each bank agree on one
VCCIO, each interface is in the banks and at the voltage of the table above,
the three clocks are on the pins above and no ball is used twice. A missing
file or database, or a constraint line it cannot parse, is a failure.
``tests/pins/test_check_pins.py`` shows that it passes on the committed
constraints and fails on copies with one wrong pin or one wrong standard.
