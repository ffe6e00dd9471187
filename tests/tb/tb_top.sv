`timescale 1ps / 1ps

module tb_top;

  // register map
  localparam logic [14:0] ID = 15'h000;
  localparam logic [14:0] VERSION = 15'h001;
  localparam logic [14:0] CONTROL = 15'h002;
  localparam logic [14:0] STATUS = 15'h003;
  localparam logic [14:0] IRQ_STATUS = 15'h004;
  localparam logic [14:0] IRQ_ENABLE = 15'h005;
  localparam logic [14:0] FRAME_COUNT = 15'h006;
  localparam logic [14:0] SKIPPED_FRAMES = 15'h007;
  localparam logic [14:0] GEOMETRY_ERRORS = 15'h008;
  localparam logic [14:0] OVERFLOW_FRAMES = 15'h009;
  localparam logic [14:0] WITHHELD_FRAMES = 15'h00A;
  localparam logic [14:0] DROPPED_RECORDS = 15'h00B;
  localparam logic [14:0] LOCK_LOSSES = 15'h00C;
  localparam logic [14:0] TX_DATAGRAMS = 15'h00D;
  localparam logic [14:0] RX_FRAMES = 15'h00E;
  localparam logic [14:0] RX_FCS_ERRORS = 15'h00F;
  localparam logic [14:0] ACTIVE_WIDTH = 15'h010;
  localparam logic [14:0] ACTIVE_HEIGHT = 15'h011;
  localparam logic [14:0] LOCAL_MAC_HI = 15'h020;
  localparam logic [14:0] LOCAL_MAC_LO = 15'h021;
  localparam logic [14:0] LOCAL_IP = 15'h022;
  localparam logic [14:0] DEST_MAC_HI = 15'h023;
  localparam logic [14:0] DEST_MAC_LO = 15'h024;
  localparam logic [14:0] DEST_IP = 15'h025;
  localparam logic [14:0] UDP_PORTS = 15'h026;
  localparam logic [14:0] STATUS_PERIOD = 15'h027;
  localparam logic [14:0] HEARTBEAT_TIMEOUT = 15'h028;
  localparam logic [14:0] FRAME_TIMEOUT = 15'h029;
  localparam logic [14:0] RAW_X = 15'h030;
  localparam logic [14:0] RAW_Y = 15'h031;
  localparam logic [14:0] RAW_WIDTH = 15'h032;
  localparam logic [14:0] RAW_HEIGHT = 15'h033;
  localparam logic [14:0] MDIO_CMD = 15'h038;
  localparam logic [14:0] MDIO_DATA = 15'h039;
  localparam logic [14:0] SCRATCH = 15'h03F;
  localparam logic [14:0] COLUMN_OFFSET = 15'h1000;

  localparam logic [31:0] ENABLE = 32'h01;
  localparam logic [31:0] PIX_RESET = 32'h02;
  localparam logic [31:0] TX_RESET = 32'h04;
  localparam logic [31:0] RX_RESET = 32'h08;
  localparam logic [31:0] RAW_ARM = 32'h10;
  localparam logic [31:0] STATUS_SEND = 32'h20;

  localparam real FRAME_TIME_US = 33333.0;

  // pins
  logic        clk25;
  logic        reset_n;
  logic [1:0]  lamp_status;
  logic        phy_int_n;
  wire         cam_pclk;
  wire  [47:0] cam_d;
  wire         cam_fv;
  wire         cam_lv;
  wire         cam_lock;
  wire         rgmii_rxc;
  wire         rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_rst_n;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  wire         cam_valid;
  wire         list_strobe;

  fritillary_top dut (
    .CAM_PCLK    (cam_pclk),
    .CAM_D       (cam_d),
    .CAM_FV      (cam_fv),
    .CAM_LV      (cam_lv),
    .CAM_LOCK    (cam_lock),
    .CLK25       (clk25),
    .RGMII_RXC   (rgmii_rxc),
    .RGMII_RX_CTL(rgmii_rx_ctl),
    .RGMII_RXD   (rgmii_rxd),
    .RGMII_TXC   (rgmii_txc),
    .RGMII_TX_CTL(rgmii_tx_ctl),
    .RGMII_TXD   (rgmii_txd),
    .PHY_MDC     (phy_mdc),
    .PHY_MDIO    (phy_mdio),
    .PHY_RST_N   (phy_rst_n),
    .PHY_INT_N   (phy_int_n),
    .SPI_SCK     (spi_sck),
    .SPI_CS_N    (spi_cs_n),
    .SPI_MOSI    (spi_mosi),
    .SPI_MISO    (spi_miso),
    .IRQ_N       (irq_n),
    .RESET_N     (reset_n),
    .CAM_VALID   (cam_valid),
    .LIST_STROBE (list_strobe),
    .LAMP_STATUS (lamp_status)
  );

  cam_model camera (
    .pclk(cam_pclk),
    .d   (cam_d),
    .fv  (cam_fv),
    .lv  (cam_lv),
    .lock(cam_lock)
  );

  spi_host host (
    .sck (spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  phy_model phy (
    .txc      (rgmii_txc),
    .tx_ctl   (rgmii_tx_ctl),
    .txd      (rgmii_txd),
    .rxc      (rgmii_rxc),
    .rx_ctl   (rgmii_rx_ctl),
    .rxd      (rgmii_rxd),
    .mdc      (phy_mdc),
    .mdio     (phy_mdio),
    .phy_rst_n(phy_rst_n)
  );

  pullup (phy_mdio);

  // board oscillator, 25 MHz with its own slow drift
  real    clk25_ppm = 0.0;
  integer clk25_seed = 11;

  initial begin
    clk25 = 1'b0;
    forever begin
      clk25_ppm += ($unsigned($random(clk25_seed)) % 2001 - 1000) * 2.0e-3;
      if (clk25_ppm > 100.0) clk25_ppm = 100.0;
      if (clk25_ppm < -100.0) clk25_ppm = -100.0;
      #(20000.0 * (1.0 + clk25_ppm * 1.0e-6));
      clk25 = ~clk25;
    end
  end

  // test arguments
  string  test_name;
  string  case_dir;
  string  out_dir;
  int     width = 64;
  int     height = 48;
  int     frames = 1;
  int     seed = 1;
  real    timeout_us = 20000.0;
  integer tb_seed;

  int  log_fd;
  int  failures = 0;
  int  epoch = 0;

  function automatic longint now_ns();
    return longint'($realtime / 1000.0);
  endfunction

  task automatic log_line(input string text);
    $fwrite(log_fd, "%0d %s\n", now_ns(), text);
    $fflush(log_fd);
  endtask

  task automatic fail(input string text);
    failures++;
    $display("%0t ps: error: %s", $time, text);
    log_line({"error ", text});
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) fail(what);
    else log_line({"pass ", what});
  endtask

  function automatic int random_range(input int low, input int high);
    return low + $unsigned($random(tb_seed)) % (high - low + 1);
  endfunction

  // register access, every access logged for the checks
  logic [31:0] control = 32'h0;

  task automatic reg_write(input logic [14:0] address, input logic [31:0] data);
    host.write(address, data);
    if (address == CONTROL) control = data & ~(RAW_ARM | STATUS_SEND);
    log_line($sformatf("write %04x %08x", address, data));
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] data);
    host.read(address, data);
    log_line($sformatf("read %04x %08x", address, data));
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", address, data, value, mask));
  endtask

  task automatic set_control(input logic [31:0] bits, input bit on);
    reg_write(CONTROL, on ? control | bits : control & ~bits);
  endtask

  // case registers, with settings of the test written before CONTROL
  logic [14:0] case_address [$];
  logic [31:0] case_data [$];
  logic [14:0] extra_address [$];
  logic [31:0] extra_data [$];

  task automatic read_case_registers();
    int    fd;
    string line;
    int    address;
    int    data;
    fd = $fopen({case_dir, "/regs.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/regs.txt", case_dir);
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "%h %h", address, data) != 2) $fatal(1, "regs.txt: cannot parse '%s'", line);
      case_address.push_back(15'(address));
      case_data.push_back(32'(data));
    end
    $fclose(fd);
    if (case_address.size() == 0 || case_address[$] != CONTROL)
      $fatal(1, "regs.txt does not end with the CONTROL write");
  endtask

  task automatic extra(input logic [14:0] address, input logic [31:0] data);
    extra_address.push_back(address);
    extra_data.push_back(data);
  endtask

  // The column table refuses writes while it is cleared, 76.8 us after ctl
  // reset, so column offsets wait for 80 us after RESET_N rises.
  task automatic configure();
    for (int i = 0; i < case_address.size() - 1; i++) begin
      if (case_address[i] >= COLUMN_OFFSET && $realtime < reset_release + 80us)
        #(reset_release + 80us - $realtime);
      reg_write(case_address[i], case_data[i]);
    end
    foreach (extra_address[i]) reg_write(extra_address[i], extra_data[i]);
    reg_write(CONTROL, case_data[$]);
  endtask

  // Board reset. The first access after ctl leaves reset checks the ID.
  real reset_release = 0.0;

  task automatic power_up();
    reset_n = 1'b0;
    #(2us);
    reset_n = 1'b1;
    reset_release = $realtime;
    wait_ctl_out_of_reset();
    expect_reg(ID, 32'h4C4D_5044);
    expect_reg(VERSION, 32'h0001_0001);
  endtask

  task automatic wait_ctl_out_of_reset();
`ifndef NETLIST
    wait (dut.rst_ctl === 1'b0);
`else
    #(5us);
`endif
  endtask

  // frames
  int  accepted = 0;
  int  pending_number = -1;
  real next_fv_time = 0.0;
  int  gap_min_us = 2;
  int  gap_max_us = 20;
  real list_timeout_us = 3000.0;

  task automatic load_frame(input int index);
    if (index >= frames) $fatal(1, "case has %0d frames, frame %0d asked", frames, index);
    camera.load($sformatf("%s/frame%0d.hex", case_dir, index), width * height);
  endtask

  task automatic expect_frame(input int number, input int index, input string mode,
                              input string options = "");
    log_line($sformatf("expect number=%0d frame=%0d mode=%s epoch=%0d %s", number, index, mode, epoch, options));
  endtask

  // time at which the datagram that closes each frame's list ended
  real list_done_time [int];

  always @(phy.object_received) begin
    if (phy.last_object_flags[0]) list_done_time[int'(phy.last_object_frame)] = phy.last_object_end;
  end

  // Waits for the datagram that closes the list of a frame. Returns 0 when it
  // did not come in time.
  task automatic wait_list(input int number, input real limit_us, output bit arrived);
    real deadline;
    deadline = $realtime + limit_us * 1.0e6;
    arrived = 1'b0;
    while ($realtime < deadline) begin
      if (list_done_time.exists(number)) begin
        arrived = 1'b1;
        break;
      end
      #(1us);
    end
  endtask

  task automatic wait_pending_list();
    bit arrived;
    if (pending_number < 0) return;
    wait_list(pending_number, list_timeout_us, arrived);
    if (!arrived) fail($sformatf("list of frame number %0d did not arrive", pending_number));
    pending_number = -1;
  endtask

  task automatic frame_gap();
    wait_pending_list();
    if ($realtime < next_fv_time) #(next_fv_time - $realtime);
    #(random_range(gap_min_us * 1000, gap_max_us * 1000) * 1ns);
  endtask

  // Sends case frame `index` and records what the specification expects of
  // it. An accepted frame is exact, bad (header datagram with the geometry
  // flag), none (no datagram) or prefix (its first datagrams, whole). A
  // skipped frame is not accepted.
  real last_line_end = 0.0;

  task automatic send_frame(input int index, input string mode = "exact", input string options = "");
    load_frame(index);
    frame_gap();
    send_loaded(index, mode, options);
  endtask

  task automatic send_loaded(input int index, input string mode, input string options);
    log_line($sformatf("frame %0d start", index));
    if (mode != "skipped") begin
      accepted++;
      expect_frame(accepted, index, mode, options);
    end
    camera.send_frame(width, height);
    last_line_end = camera.last_line_end;
    log_line($sformatf("frame %0d end lastline=%0d", index, longint'(last_line_end / 1000.0)));
    next_fv_time = $realtime + 20us;
    if (mode == "exact" || mode == "bad") begin
      pending_number = accepted;
      fork
        measure_latency(accepted, last_line_end);
      join_none
    end
  endtask

  // latency from the last active line to the end of the list on the wire,
  // plus the 1 us of PHY transmit latency assumed in the budget
  real latency_limit_us = 1000.0;
  real latency_worst_us = 0.0;

  task automatic measure_latency(input int number, input real line_end);
    bit  arrived;
    real latency_us;
    wait_list(number, list_timeout_us, arrived);
    if (!arrived) return;
    latency_us = (list_done_time[number] - line_end) / 1.0e6 + 1.0;
    if (latency_us > latency_worst_us) latency_worst_us = latency_us;
    log_line($sformatf("latency number=%0d us=%0.3f", number, latency_us));
    if (latency_us > latency_limit_us)
      fail($sformatf("list of frame number %0d left %0.1f us after its last line", number, latency_us));
  endtask

  task automatic send_frames(input int first, input int count);
    for (int i = first; i < first + count; i++) send_frame(i);
  endtask

  // pins watched over the whole run
  int  cam_valid_rises = 0;
  int  cam_valid_falls = 0;
  real cam_valid_rise_time = 0.0;
  real cam_valid_fall_time = 0.0;
  int  strobes = 0;

  always @(posedge cam_valid) begin
    cam_valid_rises++;
    cam_valid_rise_time = $realtime;
    log_line("cam_valid 1");
  end

  always @(negedge cam_valid) begin
    if ($realtime > 0) begin
      cam_valid_falls++;
      cam_valid_fall_time = $realtime;
      log_line(reset_n ? "cam_valid 0" : "cam_valid 0 reset");
    end
  end

  // LIST_STROBE is a 1 us pulse after a list has left the MAC
  always @(posedge list_strobe) begin
    real start;
    start = $realtime;
    strobes++;
    if (phy.in_frame && phy.object_on_wire) fail("LIST_STROBE rose while an object datagram was on the wire");
    @(negedge list_strobe or negedge reset_n);
    if (reset_n && ($realtime - start < 0.95e6 || $realtime - start > 1.1e6))
      fail($sformatf("LIST_STROBE pulse of %0.0f ns", ($realtime - start) / 1000.0));
  end

  // end of a test
  task automatic quiesce(input real us = 100.0);
    wait_pending_list();
    #(us * 1us);
  endtask

  logic [31:0] unused_data;

`include "tb_tests.svh"
`include "tb_tests_labels.svh"
`include "tb_tests_link.svh"

  // run
  initial begin
    reset_n = 1'b0;
    lamp_status = 2'b01;
    phy_int_n = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) $fatal(1, "no +test given");
    if (!$value$plusargs("out=%s", out_dir)) $fatal(1, "no +out given");
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    tb_seed = seed;
    clk25_seed = seed + 11;

    log_fd = $fopen({out_dir, "/events.txt"}, "w");
    if (log_fd == 0) $fatal(1, "cannot write %s/events.txt", out_dir);
    phy.log_fd = $fopen({out_dir, "/datagrams.txt"}, "w");
    if (phy.log_fd == 0) $fatal(1, "cannot write %s/datagrams.txt", out_dir);
    if (case_dir != "") read_case_registers();
    log_line($sformatf("test %s case %s width %0d height %0d frames %0d seed %0d",
                       test_name, case_dir, width, height, frames, seed));

    fork
      begin
        #(timeout_us * 1us);
        fail($sformatf("simulation time-out at %0.0f us", timeout_us));
        log_line("timeout");
        $fflush(log_fd);
        $finish;
      end
    join_none

    test_started = 1'b1;
    #1;
    if (!test_known) $fatal(1, "unknown test %s", test_name);
    wait (test_finished);

    if (phy.errors != 0) failures += phy.errors;
    if (host.unknown_miso != 0) fail($sformatf("SPI_MISO unknown at %0d sampling edges", host.unknown_miso));
    log_line($sformatf("summary failures=%0d datagrams=%0d status=%0d raw=%0d arp=%0d strobes=%0d worst_latency_us=%0.3f",
                       failures, phy.object_datagrams, phy.status_datagrams, phy.raw_datagrams,
                       phy.arp_replies, strobes, latency_worst_us));
    log_line("done");
    $fclose(log_fd);
    $fclose(phy.log_fd);
    $display("tb: %s finished at %0.1f us with %0d failures", test_name, $realtime / 1.0e6, failures);
    $finish;
  end

endmodule
