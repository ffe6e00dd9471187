module ctl_top
  import lamp_pkg::*;
#(
  // PHY reset pulse and the PHY's time from reset to MDIO access, both
  // assumed PHY figures; a testbench may shorten them
  parameter int PHY_RESET_US = 10000,
  parameter int PHY_READY_US = 5000
) (
  // clocks and resets
  input  logic         clk_ctl,
  input  logic         clk_sck,
  input  logic         clk_pix,
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         reset_n,
  input  logic         pll_locked,
  output logic         rst_ctl,
  /* verilator lint_off SYNCASYNCNET */
  output logic         rst_pix,
  /* verilator lint_on SYNCASYNCNET */
  output logic         rst_pix_hard,
  output logic         rst_tx,
  output logic         rst_rx,

  // host port
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         spi_miso_oe,
  output logic         irq_n,
  output logic         cam_valid,
  output logic         list_strobe,
  input  logic [1:0]   lamp_status,

  // camera lock pin
  input  logic         cam_lock,

  // phy management
  output logic         phy_rst_n,
  input  logic         phy_int_n,
  output logic         phy_mdc,
  output logic         phy_mdio_out,
  output logic         phy_mdio_oe,
  input  logic         phy_mdio_in,

  // pix
  output frame_cfg_t   cfg_next,
  output logic         pix_enable,
  output logic         pix_lock,
  input  logic         ev_accepted,
  input  logic         ev_skipped,
  input  logic         ev_geometry,
  input  logic         ev_overflow,
  input  logic         ev_withheld,
  input  logic         ev_late,
  input  logic         ev_list_built,
  input  logic         ev_dropped,
  input  logic [9:0]   dropped_count,

  // column table write port, ctl
  output logic         coltab_we,
  output logic [11:0]  coltab_addr,
  output logic [8:0]   coltab_data,

  // ethernet, ctl
  output logic [47:0]  local_mac,
  output logic [31:0]  local_ip,
  output logic [47:0]  dest_mac,
  output logic [31:0]  dest_ip,
  output logic [15:0]  src_port,
  output logic [15:0]  dst_port,
  output logic         raw_arm,
  output logic         status_req,
  output logic [639:0] status_payload,
  input  logic         status_ack,
  input  logic         raw_busy,
  input  logic         inband_up,
  input  logic [1:0]   inband_speed,
  input  logic         inband_duplex,
  output logic         link_usable,
  input  logic         ev_tx_datagram,
  input  logic         ev_rx_frame,
  input  logic         ev_rx_fcs_error,
  input  logic         ev_list_sent,
  input  logic         ev_complete_sent,
  input  logic         ev_buffer_dropped,
  input  logic [4:0]   buffer_dropped_records,
  input  logic         ev_status_dropped,
  input  logic         ev_raw_dropped,
  input  logic [1:0]   arp_dropped
);

  localparam int IRQ_BITS = 12;
  localparam int COUNTERS = 15;

  function automatic frame_cfg_t reset_config();
    frame_cfg_t c;
    c                = '0;
    c.width          = GROUP_W'(960);
    c.height         = ROW_W'(2160);
    c.gain_r         = 14'h0400;
    c.gain_c         = 14'h0400;
    c.grad_gain      = 6'd8;
    c.core_threshold = 12'd4000;
    c.sat_level      = 12'd4000;
    c.halo_floor     = 12'd256;
    c.red_threshold  = 9'd181;
    c.amber_low      = 9'd107;
    c.amber_high     = 9'd127;
    c.fit_threshold  = 9'd176;
    c.min_halo       = 16'd8;
    c.band_top       = ROW_W'(960);
    c.band_bottom    = ROW_W'(1200);
    c.max_records    = 10'd512;
    c.list_deadline  = 16'd48;
    c.raw_width      = GROUP_W'(16);
    c.raw_height     = ROW_W'(64);
    return c;
  endfunction

  localparam frame_cfg_t CFG_RESET = reset_config();

  // resets

  logic pix_reset;
  logic tx_reset;
  logic rx_reset;
  logic hold_pix;
  logic coltab_clearing;

  clock_reset u_clock_reset (
    .reset_n     (reset_n),
    .pll_locked  (pll_locked),
    .clk_ctl     (clk_ctl),
    .pix_hold    (pix_reset || hold_pix || coltab_clearing),
    .tx_hold     (tx_reset),
    .rx_hold     (rx_reset),
    .clk_pix     (clk_pix),
    .clk_tx      (clk_tx),
    .clk_rx      (clk_rx),
    .rst_ctl     (rst_ctl),
    .rst_pix     (rst_pix),
    .rst_pix_hard(rst_pix_hard),
    .rst_tx      (rst_tx),
    .rst_rx      (rst_rx)
  );

  // microsecond tick

  logic [5:0] tick_count;
  logic       us_tick;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      tick_count <= '0;
      us_tick    <= 1'b0;
    end else begin
      us_tick    <= tick_count == 6'd49;
      tick_count <= tick_count == 6'd49 ? '0 : tick_count + 1'b1;
    end
  end

  // register bus

  logic        bus_write;
  logic        bus_read;
  logic [14:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_read_valid;
  logic [31:0] bus_read_data;

  spi_slave u_spi (
    .clk_sck       (clk_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .spi_miso_oe   (spi_miso_oe),
    .clk_ctl       (clk_ctl),
    .rst_ctl       (rst_ctl),
    .bus_write     (bus_write),
    .bus_read      (bus_read),
    .bus_address   (bus_address),
    .bus_write_data(bus_write_data),
    .bus_read_valid(bus_read_valid),
    .bus_read_data (bus_read_data)
  );

  // events from pix

  logic       accepted;
  logic       skipped;
  logic       geometry;
  logic       overflow;
  logic       withheld;
  logic       list_built;
  logic       dropped;
  logic [9:0] dropped_amount;

  ctl_events u_events (
    .clk_pix       (clk_pix),
    .rst_pix       (rst_pix),
    .rst_pix_hard  (rst_pix_hard),
    .ev_accepted   (ev_accepted),
    .ev_skipped    (ev_skipped),
    .ev_geometry   (ev_geometry),
    .ev_overflow   (ev_overflow),
    .ev_withheld   (ev_withheld),
    .ev_list_built (ev_list_built),
    .ev_dropped    (ev_dropped),
    .dropped_count (dropped_count),
    .clk_ctl       (clk_ctl),
    .rst_ctl       (rst_ctl),
    .accepted      (accepted),
    .skipped       (skipped),
    .geometry      (geometry),
    .overflow      (overflow),
    .withheld      (withheld),
    .list_built    (list_built),
    .dropped       (dropped),
    .dropped_amount(dropped_amount)
  );

  logic late;

  cdc_pulse u_late (
    .src_clk(clk_pix), .src_rst(rst_pix), .src_pulse(ev_late),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(late)
  );

  // pin inputs into ctl

  logic [1:0] lamp_status_sync;
  logic       phy_int_sync;
  logic       pix_in_reset;
  logic       tx_in_reset;
  logic       rx_in_reset;

  cdc_sync #(.WIDTH(2)) u_lamp_status (.clk(clk_ctl), .rst(rst_ctl), .d(lamp_status),
                                       .q(lamp_status_sync));
  cdc_sync #(.RESET_VALUE(1'b1)) u_phy_int (.clk(clk_ctl), .rst(rst_ctl), .d(phy_int_n),
                                            .q(phy_int_sync));
  // the resets are sampled as levels for STATUS
  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) u_in_reset (
    .clk(clk_ctl), .rst(rst_ctl), .d({rst_rx, rst_tx, rst_pix}),
    .q({rx_in_reset, tx_in_reset, pix_in_reset})
  );

  // camera health

  logic        lock;
  logic        heartbeat;
  logic        camera_invalid;
  logic        ev_invalid;
  logic        enable;
  logic [31:0] heartbeat_timeout;
  logic [31:0] frame_timeout;

  health u_health (
    .clk_ctl          (clk_ctl),
    .rst_ctl          (rst_ctl),
    .us_tick          (us_tick),
    .cam_lock         (cam_lock),
    .heartbeat_timeout(heartbeat_timeout),
    .frame_timeout    (frame_timeout),
    .enable           (enable),
    .pix_reset        (pix_reset),
    .ev_accepted      (accepted),
    .ev_list_built    (list_built),
    .ev_complete_sent (ev_complete_sent),
    .clk_pix          (clk_pix),
    .rst_pix_hard     (rst_pix_hard),
    .lock             (lock),
    .heartbeat        (heartbeat),
    .cam_valid        (cam_valid),
    .camera_invalid   (camera_invalid),
    .hold_pix         (hold_pix),
    .ev_invalid       (ev_invalid)
  );

  // register file

  logic [31:0]                status;
  logic [IRQ_BITS-1:0]        irq_set;
  logic [IRQ_BITS-1:0]        irq_status;
  logic [IRQ_BITS-1:0]        irq_enable;
  logic [COUNTERS-1:0][10:0]  increment;
  logic [COUNTERS-1:0][31:0]  counters;
  frame_cfg_t                 cfg;
  logic             cfg_write;
  logic             status_send;
  logic [31:0]      status_period;
  logic             column_write;
  logic [11:0]      column_address;
  logic [8:0]       column_write_data;
  logic [8:0]       column_read_data;
  logic             coltab_reject;
  logic             mdio_start;
  logic             mdio_read;
  logic [4:0]       mdio_phy;
  logic [4:0]       mdio_register;
  logic [15:0]      mdio_write_data;
  logic             mdio_busy;
  logic [15:0]      mdio_read_data;
  logic             raw_refused;
  logic [4:0]       poll_phy;
  logic             poll_enable;
  logic             inband_enable;
  logic [15:0]      poll_period;
  logic [31:0]      phy_link;
  logic             phy_ready;
  logic             pipe_busy;
  logic             link_up;
  logic [1:0]       link_speed;
  logic             full_duplex;

  assign status = {16'b0, phy_ready, pipe_busy || coltab_clearing, lamp_status_sync, mdio_busy,
                   raw_busy, rx_in_reset, tx_in_reset, full_duplex, link_speed, link_up,
                   pix_in_reset, heartbeat, lock, cam_valid};

  regfile #(.CFG_RESET(CFG_RESET), .IRQ_BITS(IRQ_BITS), .COUNTERS(COUNTERS)) u_regfile (
    .clk               (clk_ctl),
    .rst               (rst_ctl),
    .bus_write         (bus_write),
    .bus_read          (bus_read),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_read_valid    (bus_read_valid),
    .bus_read_data     (bus_read_data),
    .column_write      (column_write),
    .column_address    (column_address),
    .column_write_data (column_write_data),
    .column_read_data  (column_read_data),
    .enable            (enable),
    .pix_reset         (pix_reset),
    .tx_reset          (tx_reset),
    .rx_reset          (rx_reset),
    .raw_arm           (raw_arm),
    .status_send       (status_send),
    .raw_refused       (raw_refused),
    .status            (status),
    .irq_set           (irq_set),
    .irq_status        (irq_status),
    .irq_enable        (irq_enable),
    .increment         (increment),
    .counters          (counters),
    .cfg               (cfg),
    .cfg_write         (cfg_write),
    .local_mac         (local_mac),
    .local_ip          (local_ip),
    .dest_mac          (dest_mac),
    .dest_ip           (dest_ip),
    .src_port          (src_port),
    .dst_port          (dst_port),
    .status_period     (status_period),
    .heartbeat_timeout (heartbeat_timeout),
    .frame_timeout     (frame_timeout),
    .mdio_start        (mdio_start),
    .mdio_read         (mdio_read),
    .mdio_phy          (mdio_phy),
    .mdio_register     (mdio_register),
    .mdio_write_data   (mdio_write_data),
    .mdio_busy         (mdio_busy),
    .mdio_read_data    (mdio_read_data),
    .poll_phy          (poll_phy),
    .poll_enable       (poll_enable),
    .inband_enable     (inband_enable),
    .poll_period       (poll_period),
    .phy_link          (phy_link)
  );

  // pixel pipeline busy: the column table may be read from ENABLE until the
  // list of the last accepted frame is built. The 1 us after ENABLE falls
  // covers a frame accepted just before pix saw it, whose event is still
  // crossing.
  logic [5:0] enable_guard;
  logic       frame_in_flight;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      enable_guard    <= '0;
      frame_in_flight <= 1'b0;
    end else begin
      if (enable) enable_guard <= 6'd50;
      else if (enable_guard != '0) enable_guard <= enable_guard - 1'b1;

      if (pix_in_reset)    frame_in_flight <= 1'b0;
      else if (accepted)   frame_in_flight <= 1'b1;
      else if (list_built) frame_in_flight <= 1'b0;
    end
  end

  assign pipe_busy = enable || enable_guard != '0 || frame_in_flight;

  // column table

  ctl_coltab u_coltab (
    .clk              (clk_ctl),
    .rst              (rst_ctl),
    .pipe_busy        (pipe_busy),
    .column_write     (column_write),
    .column_address   (column_address),
    .column_write_data(column_write_data),
    .column_read_data (column_read_data),
    .reject           (coltab_reject),
    .clearing         (coltab_clearing),
    .coltab_we        (coltab_we),
    .coltab_addr      (coltab_addr),
    .coltab_data      (coltab_data)
  );

  // frame configuration into pix

  cfg_sync #(.CFG_RESET(CFG_RESET)) u_cfg_sync (
    .clk_ctl     (clk_ctl),
    .rst_ctl     (rst_ctl),
    .cfg         (cfg),
    .cfg_write   (cfg_write),
    .enable      (enable),
    .cam_lock    (cam_lock),
    .clk_pix     (clk_pix),
    .rst_pix_hard(rst_pix_hard),
    .cfg_next    (cfg_next),
    .pix_enable  (pix_enable),
    .pix_lock    (pix_lock)
  );

  // phy management and link poll

  logic        poll_valid;
  logic [15:0] basic_status;
  logic        poll_up;
  logic [1:0]  poll_speed;
  logic        poll_duplex;
  logic        latched_loss;

  phy_link #(.PHY_RESET_US(PHY_RESET_US), .PHY_READY_US(PHY_READY_US)) u_phy (
    .clk            (clk_ctl),
    .rst            (rst_ctl),
    .us_tick        (us_tick),
    .poll_phy       (poll_phy),
    .poll_enable    (poll_enable),
    .poll_period    (poll_period),
    .host_start     (mdio_start),
    .host_read      (mdio_read),
    .host_phy       (mdio_phy),
    .host_register  (mdio_register),
    .host_write_data(mdio_write_data),
    .host_busy      (mdio_busy),
    .host_read_data (mdio_read_data),
    .phy_ready      (phy_ready),
    .poll_valid     (poll_valid),
    .basic_status   (basic_status),
    .link_up        (poll_up),
    .link_speed     (poll_speed),
    .full_duplex    (poll_duplex),
    .latched_loss   (latched_loss),
    .phy_rst_n      (phy_rst_n),
    .mdc            (phy_mdc),
    .mdio_out       (phy_mdio_out),
    .mdio_oe        (phy_mdio_oe),
    .mdio_in        (phy_mdio_in)
  );

  assign phy_link = {7'b0, poll_valid, inband_duplex, inband_speed, inband_up, poll_duplex,
                     poll_speed, poll_up, basic_status};

  // link state from the poll, or from the in-band status when enabled

  logic       link_next_up;
  logic [1:0] link_next_speed;
  logic       link_next_duplex;

  assign link_next_up     = inband_enable ? inband_up : poll_up;
  assign link_next_speed  = inband_enable ? inband_speed : poll_speed;
  assign link_next_duplex = inband_enable ? inband_duplex : poll_duplex;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      link_up     <= 1'b0;
      link_speed  <= '0;
      full_duplex <= 1'b0;
      link_usable <= 1'b0;
    end else begin
      link_up     <= link_next_up;
      link_speed  <= link_next_speed;
      full_duplex <= link_next_duplex;
      link_usable <= link_next_up && link_next_speed == 2'd2 && link_next_duplex;
    end
  end

  // interrupts

  logic [3:0] link_last;
  logic       link_fall;
  logic       link_loss;
  logic       cam_valid_last;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      link_last      <= '0;
      link_loss      <= 1'b0;
      cam_valid_last <= 1'b0;
      irq_n          <= 1'b1;
    end else begin
      link_last      <= {full_duplex, link_speed, link_up};
      link_loss      <= latched_loss;
      cam_valid_last <= cam_valid;
      irq_n          <= !(|(irq_status & irq_enable));
    end
  end

  // a latched loss is seen one clock after the poll applies its results,
  // when link_up already shows them
  assign link_fall = link_last[0] && !link_up;

  assign irq_set = {
    late,
    raw_refused,
    ev_buffer_dropped || ev_status_dropped || ev_raw_dropped || arp_dropped != '0,
    coltab_reject,
    dropped || (ev_buffer_dropped && buffer_dropped_records != '0),
    geometry,
    !phy_int_sync,
    link_last != {full_duplex, link_speed, link_up} || link_loss,
    overflow,
    ev_list_sent,
    cam_valid && !cam_valid_last,
    ev_invalid
  };

  // counter increments, 0x006 to 0x00F then 0x040 to 0x044

  assign increment = {
    11'(link_fall || (link_loss && link_up)),
    11'(arp_dropped),
    11'(ev_raw_dropped),
    11'(ev_buffer_dropped) + 11'(ev_status_dropped),
    11'(late),
    11'(ev_rx_fcs_error),
    11'(ev_rx_frame),
    11'(ev_tx_datagram),
    11'(ev_invalid),
    11'(dropped_amount) + (ev_buffer_dropped ? 11'(buffer_dropped_records) : 11'd0),
    11'(withheld),
    11'(overflow),
    11'(geometry),
    11'(skipped),
    11'(accepted)
  };

  // list strobe, 1 us

  logic [5:0] strobe_count;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      strobe_count <= '0;
      list_strobe  <= 1'b0;
    end else begin
      if (ev_list_sent) strobe_count <= 6'd49;
      else if (strobe_count != '0) strobe_count <= strobe_count - 1'b1;
      list_strobe <= ev_list_sent || strobe_count != '0;
    end
  end

  // status datagram

  ctl_status #(.IRQ_BITS(IRQ_BITS), .COUNTERS(COUNTERS)) u_status (
    .clk           (clk_ctl),
    .rst           (rst_ctl),
    .us_tick       (us_tick),
    .status_period (status_period),
    .camera_invalid(camera_invalid),
    .ev_invalid    (ev_invalid),
    .cam_valid     (cam_valid),
    .status_send   (status_send),
    .status        (status),
    .irq_status    (irq_status),
    .counters      (counters),
    .status_req    (status_req),
    .status_payload(status_payload),
    .status_ack    (status_ack)
  );

endmodule
