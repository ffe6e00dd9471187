`timescale 1ps / 1ps

// Four-state run for Icarus: reset, configuration, one small frame and its
// list, an MDIO read and a status datagram. Every control output is sampled
// every 2 ns from 5 us after RESET_N rises, PHY_RST_N also during the reset,
// and SPI_MISO whenever SPI_CS_N is low.
module tb_xprop;

  reg         cam_pclk = 1'b0;
  reg  [47:0] cam_d = 48'h0;
  reg         cam_fv = 1'b0;
  reg         cam_lv = 1'b0;
  reg         cam_lock = 1'b1;
  reg         clk25 = 1'b0;
  reg         rxc = 1'b0;
  reg         rx_ctl = 1'b0;
  reg  [3:0]  rxd = 4'hD;
  wire        txc;
  wire        tx_ctl;
  wire [3:0]  txd;
  wire        mdc;
  wire        mdio;
  wire        phy_rst_n;
  reg         phy_int_n = 1'b1;
  reg         sck = 1'b0;
  reg         cs_n = 1'b1;
  reg         mosi = 1'b0;
  wire        miso;
  wire        irq_n;
  reg         reset_n = 1'b0;
  wire        cam_valid;
  wire        list_strobe;
  reg  [1:0]  lamp_status = 2'b01;

  pullup (mdio);

  fritillary_top dut (
    .CAM_PCLK(cam_pclk), .CAM_D(cam_d), .CAM_FV(cam_fv), .CAM_LV(cam_lv), .CAM_LOCK(cam_lock),
    .CLK25(clk25), .RGMII_RXC(rxc), .RGMII_RX_CTL(rx_ctl), .RGMII_RXD(rxd),
    .RGMII_TXC(txc), .RGMII_TX_CTL(tx_ctl), .RGMII_TXD(txd),
    .PHY_MDC(mdc), .PHY_MDIO(mdio), .PHY_RST_N(phy_rst_n), .PHY_INT_N(phy_int_n),
    .SPI_SCK(sck), .SPI_CS_N(cs_n), .SPI_MOSI(mosi), .SPI_MISO(miso),
    .IRQ_N(irq_n), .RESET_N(reset_n), .CAM_VALID(cam_valid), .LIST_STROBE(list_strobe),
    .LAMP_STATUS(lamp_status)
  );

  // clocks; the receive side sends in-band status of a 1000 Mb/s full
  // duplex link, with data changing 1 ns before each RXC edge
  always #6734 cam_pclk = ~cam_pclk;
  always #20000 clk25 = ~clk25;

  initial begin
    #1000;
    forever begin
      #3000 rxc = 1'b1;
      #4000 rxc = 1'b0;
      #1000;
    end
  end

  // unknown outputs
  integer unknown = 0;
  integer samples = 0;
  reg     checking = 1'b0;

  task note_unknown(input [8*16-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown < 10) $display("%0t ps: %0s is %b", $time, name, value);
        unknown = unknown + 1;
      end
    end
  endtask

  // samples fall between the instants at which the stimulus changes
  initial #1000 forever #2000 begin
    if (checking) begin
      samples = samples + 1;
      note_unknown("CAM_VALID", cam_valid);
      note_unknown("IRQ_N", irq_n);
      note_unknown("LIST_STROBE", list_strobe);
      note_unknown("PHY_RST_N", phy_rst_n);
      note_unknown("PHY_MDC", mdc);
      note_unknown("RGMII_TX_CTL", tx_ctl);
      if (!cs_n) note_unknown("SPI_MISO", miso);
    end else if (!reset_n && $time > 100000) begin
      note_unknown("PHY_RST_N", phy_rst_n);
    end
  end

  // host access, mode 0 at 25 MHz
  reg [31:0] read_data;

  task spi(input read, input [14:0] address, input [31:0] data);
    reg [55:0] frame;
    integer    bits;
    integer    i;
    begin
      bits = read ? 56 : 48;
      frame = read ? {1'b1, address, 40'h0} : {1'b0, address, data, 8'h0};
      read_data = 32'h0;
      cs_n = 1'b0;
      mosi = frame[55];
      #20000;
      for (i = 0; i < bits; i = i + 1) begin
        sck = 1'b1;
        if (i >= 24) read_data = {read_data[30:0], miso};
        note_unknown("SPI_MISO", miso);
        #20000;
        sck = 1'b0;
        if (i < 55) mosi = frame[54 - i];
        #20000;
      end
      cs_n = 1'b1;
      #80000;
    end
  endtask

  // one frame of 16 groups by 8 rows with a saturated 3x3 block at rows 3 to 5
  task frame;
    integer row;
    integer group;
    integer i;
    begin
      @(posedge cam_pclk) #3000 cam_fv = 1'b1;
      for (i = 0; i < 20; i = i + 1) @(posedge cam_pclk);
      for (row = 0; row < 8; row = row + 1) begin
        for (group = 0; group < 16; group = group + 1) begin
          @(posedge cam_pclk) #3000;
          cam_lv = 1'b1;
          cam_d = (row >= 3 && row <= 5 && group == 5) ? 48'hFFF_FFF_FFF_FFF : 48'h03C_03C_03C_03C;
        end
        @(posedge cam_pclk) #3000;
        cam_lv = 1'b0;
        cam_d = 48'h0;
        for (i = 0; i < 140; i = i + 1) @(posedge cam_pclk);
      end
      @(posedge cam_pclk) #3000 cam_fv = 1'b0;
    end
  endtask

  initial begin
    #2000000;
    reset_n = 1'b1;
    #5000000;
    checking = 1'b1;
    spi(1'b1, 15'h000, 32'h0);
    $display("ID %08x", read_data);
    spi(1'b0, 15'h010, 32'd16);
    spi(1'b0, 15'h011, 32'd8);
    spi(1'b0, 15'h016, 32'd0);
    spi(1'b0, 15'h017, 32'd3000);
    spi(1'b0, 15'h005, 32'h1FF);
    spi(1'b0, 15'h002, 32'h1);
    #150000000;
    frame;
    #100000000;
    spi(1'b0, 15'h038, {1'b1, 1'b1, 5'd1, 4'd0, 5'd2, 16'h0});
    #30000000;
    spi(1'b0, 15'h002, 32'h21);
    #20000000;
    spi(1'b1, 15'h006, 32'h0);
    $display("FRAME_COUNT %0d", read_data);
    spi(1'b1, 15'h00D, 32'h0);
    $display("TX_DATAGRAMS %0d", read_data);
    $display("xprop: %0d unknown control output samples of %0d", unknown, samples);
    $finish;
  end

endmodule
