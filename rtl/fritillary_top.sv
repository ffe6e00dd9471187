module fritillary_top
  import lamp_pkg::*;
#(
  // taps of the camera input delay, from the input budget in the control
  // unit document
  parameter int CAM_INPUT_DELAY = 60,
  // PHY reset pulse and time from reset to MDIO access in microseconds,
  // assumed PHY figures from the interface specification
  parameter int PHY_RESET_US = 10000,
  parameter int PHY_READY_US = 5000
) (
  // camera deserializer
  input  logic        CAM_PCLK,
  input  logic [47:0] CAM_D,
  input  logic        CAM_FV,
  input  logic        CAM_LV,
  input  logic        CAM_LOCK,

  // ethernet phy
  input  logic        CLK25,
  input  logic        RGMII_RXC,
  input  logic        RGMII_RX_CTL,
  input  logic [3:0]  RGMII_RXD,
  output logic        RGMII_TXC,
  output logic        RGMII_TX_CTL,
  output logic [3:0]  RGMII_TXD,
  output logic        PHY_MDC,
  inout  wire         PHY_MDIO,
  output logic        PHY_RST_N,
  input  logic        PHY_INT_N,

  // host
  input  logic        SPI_SCK,
  input  logic        SPI_CS_N,
  input  logic        SPI_MOSI,
  output wire         SPI_MISO,
  output logic        IRQ_N,
  input  logic        RESET_N,
  output logic        CAM_VALID,
  output logic        LIST_STROBE,
  input  logic [1:0]  LAMP_STATUS
);

  // clocks

  logic clk_pix;
  logic clk_rx;
  logic clk_sck;
  logic clk_tx;
  logic clk_ctl;
  logic pll_locked;

  assign clk_pix = CAM_PCLK;
  assign clk_rx  = RGMII_RXC;
  assign clk_sck = SPI_SCK;

  // VCO 500 MHz with feedback from CLKOP: 25 MHz x 5 x 4
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (10),
    .CLKOS_CPHASE    (9),
    .CLKOS_FPHASE    (0)
  ) u_pll (
    .CLKI        (CLK25),
    .CLKFB       (clk_tx),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_tx),
    .CLKOS       (clk_ctl),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (pll_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // camera inputs, delayed and registered in the I/O cells

  logic [49:0] cam_pins;
  logic [49:0] cam_delayed;
  logic [47:0] cam_d;
  logic        cam_fv;
  logic        cam_lv;

  assign cam_pins = {CAM_LV, CAM_FV, CAM_D};

  for (genvar i = 0; i < 50; i++) begin : g_cam_in
    (* syn_useioff *) logic captured;

    DELAYG #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(CAM_INPUT_DELAY)
    ) u_delay (
      .A(cam_pins[i]),
      .Z(cam_delayed[i])
    );

    always_ff @(posedge clk_pix) captured <= cam_delayed[i];

    if (i < 48) begin : g_data
      assign cam_d[i] = captured;
    end else if (i == 48) begin : g_fv
      assign cam_fv = captured;
    end else begin : g_lv
      assign cam_lv = captured;
    end
  end

  // control

  logic               rst_ctl;
  logic               rst_pix;
  logic               rst_pix_hard;
  logic               rst_tx;
  logic               rst_rx;
  logic               spi_miso;
  logic               spi_miso_oe;
  logic               mdio_out;
  logic               mdio_oe;
  frame_cfg_t         cfg_next;
  logic               pix_enable;
  logic               pix_lock;
  logic               coltab_we;
  logic [COL_W-1:0]   coltab_addr;
  logic [8:0]         coltab_data;
  logic [47:0]        local_mac;
  logic [31:0]        local_ip;
  logic [47:0]        dest_mac;
  logic [31:0]        dest_ip;
  logic [15:0]        src_port;
  logic [15:0]        dst_port;
  logic               raw_arm;
  logic               status_req;
  logic [639:0]       status_payload;
  logic               status_ack;
  logic               raw_busy;
  logic               inband_up;
  logic [1:0]         inband_speed;
  logic               inband_duplex;
  logic               link_usable;
  logic               ev_tx_datagram;
  logic               ev_rx_frame;
  logic               ev_rx_fcs_error;
  logic               ev_list_sent;
  logic               ev_complete_sent;
  logic               ev_buffer_dropped;
  logic [4:0]         buffer_dropped_records;
  logic               ev_status_dropped;
  logic               ev_raw_dropped;
  logic [1:0]         arp_dropped;
  logic               ev_accepted;
  logic               ev_skipped;
  logic               ev_geometry;
  logic               ev_overflow;
  logic               ev_withheld;
  logic               ev_late;
  logic               ev_list_built;
  logic               ev_dropped;
  logic [9:0]         dropped_count;

  ctl_top #(.PHY_RESET_US(PHY_RESET_US), .PHY_READY_US(PHY_READY_US)) u_ctl (
    .clk_ctl               (clk_ctl),
    .clk_sck               (clk_sck),
    .clk_pix               (clk_pix),
    .clk_tx                (clk_tx),
    .clk_rx                (clk_rx),
    .reset_n               (RESET_N),
    .pll_locked            (pll_locked),
    .rst_ctl               (rst_ctl),
    .rst_pix               (rst_pix),
    .rst_pix_hard          (rst_pix_hard),
    .rst_tx                (rst_tx),
    .rst_rx                (rst_rx),
    .spi_cs_n              (SPI_CS_N),
    .spi_mosi              (SPI_MOSI),
    .spi_miso              (spi_miso),
    .spi_miso_oe           (spi_miso_oe),
    .irq_n                 (IRQ_N),
    .cam_valid             (CAM_VALID),
    .list_strobe           (LIST_STROBE),
    .lamp_status           (LAMP_STATUS),
    .cam_lock              (CAM_LOCK),
    .phy_rst_n             (PHY_RST_N),
    .phy_int_n             (PHY_INT_N),
    .phy_mdc               (PHY_MDC),
    .phy_mdio_out          (mdio_out),
    .phy_mdio_oe           (mdio_oe),
    .phy_mdio_in           (PHY_MDIO),
    .cfg_next              (cfg_next),
    .pix_enable            (pix_enable),
    .pix_lock              (pix_lock),
    .ev_accepted           (ev_accepted),
    .ev_skipped            (ev_skipped),
    .ev_geometry           (ev_geometry),
    .ev_overflow           (ev_overflow),
    .ev_withheld           (ev_withheld),
    .ev_late               (ev_late),
    .ev_list_built         (ev_list_built),
    .ev_dropped            (ev_dropped),
    .dropped_count         (dropped_count),
    .coltab_we             (coltab_we),
    .coltab_addr           (coltab_addr),
    .coltab_data           (coltab_data),
    .local_mac             (local_mac),
    .local_ip              (local_ip),
    .dest_mac              (dest_mac),
    .dest_ip               (dest_ip),
    .src_port              (src_port),
    .dst_port              (dst_port),
    .raw_arm               (raw_arm),
    .status_req            (status_req),
    .status_payload        (status_payload),
    .status_ack            (status_ack),
    .raw_busy              (raw_busy),
    .inband_up             (inband_up),
    .inband_speed          (inband_speed),
    .inband_duplex         (inband_duplex),
    .link_usable           (link_usable),
    .ev_tx_datagram        (ev_tx_datagram),
    .ev_rx_frame           (ev_rx_frame),
    .ev_rx_fcs_error       (ev_rx_fcs_error),
    .ev_list_sent          (ev_list_sent),
    .ev_complete_sent      (ev_complete_sent),
    .ev_buffer_dropped     (ev_buffer_dropped),
    .buffer_dropped_records(buffer_dropped_records),
    .ev_status_dropped     (ev_status_dropped),
    .ev_raw_dropped        (ev_raw_dropped),
    .arp_dropped           (arp_dropped)
  );

  assign SPI_MISO = spi_miso_oe ? spi_miso : 1'bz;
  assign PHY_MDIO = mdio_oe ? mdio_out : 1'bz;

  // pixel path

  frame_cfg_t                    cfg;
  logic                          frame_start;
  logic                          frame_start_labeler;
  logic                          frame_start_halo;
  logic                          frame_start_objects;
  logic                          frame_bad;
  logic [31:0]                   frame_number;
  logic                          eof_done;
  tag_t                          cap_tag;
  tag_t                          raw_tag;
  logic [LANES-1:0][PIX_W-1:0]   cap_pix;
  logic [LANES-1:0][PIX_W-1:0]   raw_pix;
  tag_t                          cond_tag;
  logic [LANES-1:0][PIX_W-1:0]   cond_pix;
  tag_t                          rc_tag;
  logic [LANES-1:0][PIX_W-1:0]   rc_r;
  logic [LANES-1:0][PIX_W-1:0]   rc_c;
  logic [LANES-1:0]              rc_flag;
  tag_t                          mask_tag;
  logic [LANES-1:0]              mask;
  tag_t                          lab_tag;
  logic [LANES-1:0][LABEL_W-1:0] lab_label;
  core_update_t                  core_upd;
  logic [COUNT_W-1:0]            labels_given;
  logic                          label_overflow;
  logic                          pair_overflow;
  logic                          collector_late;
  logic                          collect_done;
  member_t                       member;
  logic                          member_ready;
  logic                          set_done;
  logic [ROW_W-1:0]              halo_rows_done;
  logic                          halo_all_done;
  logic                          halo_row_end;
  logic [ROW_W-1:0]              halo_row;
  halo_update_t [LANES-1:0]      halo_upd;
  logic                          halo_done;
  logic                          obj_wr_en;
  logic [63:0]                   obj_wr_data;
  logic                          obj_commit;
  logic [11:0]                   obj_free_words;
  logic                          mac_ready;

  cam_capture u_capture (
    .clk                (clk_pix),
    .rst                (rst_pix),
    .rst_hard           (rst_pix_hard),
    .cam_d              (cam_d),
    .cam_fv             (cam_fv),
    .cam_lv             (cam_lv),
    .lock               (pix_lock),
    .enable             (pix_enable),
    .cfg_next           (cfg_next),
    .eof_done           (eof_done),
    .cfg                (cfg),
    .frame_start        (frame_start),
    .frame_start_labeler(frame_start_labeler),
    .frame_start_halo   (frame_start_halo),
    .frame_start_objects(frame_start_objects),
    .frame_bad          (frame_bad),
    .frame_number       (frame_number),
    .cap_tag            (cap_tag),
    .cap_pix            (cap_pix),
    .raw_tag            (raw_tag),
    .raw_pix            (raw_pix),
    .ev_accepted        (ev_accepted),
    .ev_skipped         (ev_skipped),
    .ev_geometry        (ev_geometry)
  );

  pixel_cond u_pixel_cond (
    .clk        (clk_pix),
    .rst        (rst_pix),
    .clk_ctl    (clk_ctl),
    .cap_tag    (cap_tag),
    .cap_pix    (cap_pix),
    .cfg        (cfg),
    .coltab_we  (coltab_we),
    .coltab_addr(coltab_addr),
    .coltab_data(coltab_data),
    .cond_tag   (cond_tag),
    .cond_pix   (cond_pix)
  );

  red_recon u_red_recon (
    .clk     (clk_pix),
    .rst     (rst_pix),
    .cond_tag(cond_tag),
    .cond_pix(cond_pix),
    .cfg     (cfg),
    .rc_tag  (rc_tag),
    .rc_r    (rc_r),
    .rc_c    (rc_c),
    .rc_flag (rc_flag)
  );

  core_open u_core_open (
    .clk     (clk_pix),
    .rst     (rst_pix),
    .rc_tag  (rc_tag),
    .rc_c    (rc_c),
    .cfg     (cfg),
    .mask_tag(mask_tag),
    .mask    (mask)
  );

  labeler u_labeler (
    .clk           (clk_pix),
    .rst           (rst_pix),
    .mask_tag      (mask_tag),
    .mask          (mask),
    .cfg           (cfg),
    .frame_start   (frame_start_labeler),
    .halo_rows_done(halo_rows_done),
    .halo_all_done (halo_all_done),
    .member_ready  (member_ready),
    .set_done      (set_done),
    .lab_tag       (lab_tag),
    .lab_label     (lab_label),
    .core_upd      (core_upd),
    .member        (member),
    .labels_given  (labels_given),
    .label_overflow(label_overflow),
    .pair_overflow (pair_overflow),
    .collector_late(collector_late),
    .collect_done  (collect_done)
  );

  halo_attr u_halo_attr (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .lab_tag     (lab_tag),
    .lab_label   (lab_label),
    .rc_tag      (rc_tag),
    .rc_r        (rc_r),
    .rc_c        (rc_c),
    .rc_flag     (rc_flag),
    .cfg         (cfg),
    .frame_start (frame_start_halo),
    .halo_upd    (halo_upd),
    .halo_row_end(halo_row_end),
    .halo_row    (halo_row),
    .halo_done   (halo_done)
  );

  object_list u_object_list (
    .clk           (clk_pix),
    .rst           (rst_pix),
    .rst_hard      (rst_pix_hard),
    .core_upd      (core_upd),
    .halo_upd      (halo_upd),
    .halo_row_end  (halo_row_end),
    .halo_row      (halo_row),
    .halo_done     (halo_done),
    .frame_start   (frame_start_objects),
    .frame_bad     (frame_bad),
    .frame_number  (frame_number),
    .cfg           (cfg),
    .labels_given  (labels_given),
    .label_overflow(label_overflow),
    .pair_overflow (pair_overflow),
    .collector_late(collector_late),
    .collect_done  (collect_done),
    .member        (member),
    .obj_free_words(obj_free_words),
    .mac_ready     (mac_ready),
    .member_ready  (member_ready),
    .set_done      (set_done),
    .halo_rows_done(halo_rows_done),
    .halo_all_done (halo_all_done),
    .obj_wr_en     (obj_wr_en),
    .obj_wr_data   (obj_wr_data),
    .obj_commit    (obj_commit),
    .eof_done      (eof_done),
    .ev_overflow   (ev_overflow),
    .ev_withheld   (ev_withheld),
    .ev_late       (ev_late),
    .ev_list_built (ev_list_built),
    .ev_dropped    (ev_dropped),
    .dropped_count (dropped_count)
  );

  // ethernet

  eth_path u_eth (
    .clk_pix               (clk_pix),
    .clk_tx                (clk_tx),
    .clk_rx                (clk_rx),
    .clk_ctl               (clk_ctl),
    .rst_pix               (rst_pix),
    .rst_tx                (rst_tx),
    .rst_rx                (rst_rx),
    .rst_ctl               (rst_ctl),
    .obj_wr_en             (obj_wr_en),
    .obj_wr_data           (obj_wr_data),
    .obj_commit            (obj_commit),
    .obj_free_words        (obj_free_words),
    .mac_ready             (mac_ready),
    .cap_tag               (raw_tag),
    .cap_pix               (raw_pix),
    .cfg                   (cfg),
    .frame_start           (frame_start),
    .frame_number          (frame_number),
    .local_mac             (local_mac),
    .local_ip              (local_ip),
    .dest_mac              (dest_mac),
    .dest_ip               (dest_ip),
    .src_port              (src_port),
    .dst_port              (dst_port),
    .raw_arm               (raw_arm),
    .status_req            (status_req),
    .status_payload        (status_payload),
    .status_ack            (status_ack),
    .raw_busy              (raw_busy),
    .inband_up             (inband_up),
    .inband_speed          (inband_speed),
    .inband_duplex         (inband_duplex),
    .link_usable           (link_usable),
    .ev_tx_datagram        (ev_tx_datagram),
    .ev_rx_frame           (ev_rx_frame),
    .ev_rx_fcs_error       (ev_rx_fcs_error),
    .ev_list_sent          (ev_list_sent),
    .ev_complete_sent      (ev_complete_sent),
    .ev_buffer_dropped     (ev_buffer_dropped),
    .buffer_dropped_records(buffer_dropped_records),
    .ev_status_dropped     (ev_status_dropped),
    .ev_raw_dropped        (ev_raw_dropped),
    .arp_dropped           (arp_dropped),
    .rgmii_txc             (RGMII_TXC),
    .rgmii_tx_ctl          (RGMII_TX_CTL),
    .rgmii_txd             (RGMII_TXD),
    .rgmii_rx_ctl          (RGMII_RX_CTL),
    .rgmii_rxd             (RGMII_RXD)
  );

endmodule
