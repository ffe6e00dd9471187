module eth_path
  import lamp_pkg::*;
#(
  parameter bit IO_CELLS = 1'b1
) (
  input  logic                        clk_pix,
  input  logic                        clk_tx,
  input  logic                        clk_rx,
  input  logic                        clk_ctl,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rst_pix,
  input  logic                        rst_tx,
  input  logic                        rst_rx,
  input  logic                        rst_ctl,
  /* verilator lint_on SYNCASYNCNET */

  // pix
  input  logic                        obj_wr_en,
  input  logic [63:0]                 obj_wr_data,
  input  logic                        obj_commit,
  output logic [11:0]                 obj_free_words,
  output logic                        mac_ready,
  input  tag_t                        cap_tag,
  input  logic [LANES-1:0][PIX_W-1:0] cap_pix,
  input  frame_cfg_t                  cfg,
  input  logic                        frame_start,
  input  logic [31:0]                 frame_number,

  // ctl
  input  logic [47:0]                 local_mac,
  input  logic [31:0]                 local_ip,
  input  logic [47:0]                 dest_mac,
  input  logic [31:0]                 dest_ip,
  input  logic [15:0]                 src_port,
  input  logic [15:0]                 dst_port,
  input  logic                        raw_arm,
  input  logic                        status_req,
  input  logic [639:0]                status_payload,
  output logic                        status_ack,
  output logic                        raw_busy,
  output logic                        inband_up,
  output logic [1:0]                  inband_speed,
  output logic                        inband_duplex,
  input  logic                        link_usable,
  output logic                        ev_tx_datagram,
  output logic                        ev_rx_frame,
  output logic                        ev_rx_fcs_error,
  output logic                        ev_list_sent,
  output logic                        ev_complete_sent,
  output logic                        ev_buffer_dropped,
  output logic [4:0]                  buffer_dropped_records,
  output logic                        ev_status_dropped,
  output logic                        ev_raw_dropped,
  output logic [1:0]                  arp_dropped,

  // RGMII
  output logic                        rgmii_txc,
  output logic                        rgmii_tx_ctl,
  output logic [3:0]                  rgmii_txd,
  input  logic                        rgmii_rx_ctl,
  input  logic [3:0]                  rgmii_rxd
);

  localparam int RX_ALIVE_CLOCKS = 1024;

  // receive path
  logic [4:0]  rx_rise;
  logic [4:0]  rx_fall;
  logic [31:0] local_ip_rx;
  logic        local_ip_rx_valid;
  logic        rx_link_up;
  logic [1:0]  rx_link_speed;
  logic        rx_full_duplex;
  logic        rx_heartbeat;
  logic        rx_frame_good;
  logic        rx_frame_bad;
  logic        arp_push;
  logic        arp_full;
  logic [79:0] arp_request_rx;
  logic        link_usable_rx;

  cdc_sync u_link_rx (.clk(clk_rx), .rst(rst_rx), .d(link_usable), .q(link_usable_rx));

  rgmii_rx #(.IO_CELLS(IO_CELLS)) u_rgmii_rx (
    .clk_rx      (clk_rx),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd   (rgmii_rxd),
    .rx_rise     (rx_rise),
    .rx_fall     (rx_fall)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  eth_cdc_handshake #(.WIDTH(32)) u_rx_config (
    .src_clk  (clk_ctl),
    .src_rst  (rst_ctl),
    .src_valid(1'b1),
    .src_data (local_ip),
    .src_ready(),
    .dst_clk  (clk_rx),
    .dst_rst  (rst_rx),
    .dst_pulse(),
    .dst_valid(local_ip_rx_valid),
    .dst_data (local_ip_rx)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  eth_rx_mac u_rx_mac (
    .clk_rx        (clk_rx),
    .rst_rx        (rst_rx),
    .rx_rise       (rx_rise),
    .rx_fall       (rx_fall),
    .local_ip      (local_ip_rx),
    .local_ip_valid(local_ip_rx_valid),
    .link_usable   (link_usable_rx),
    .link_up       (rx_link_up),
    .link_speed    (rx_link_speed),
    .full_duplex   (rx_full_duplex),
    .heartbeat     (rx_heartbeat),
    .ev_frame_good (rx_frame_good),
    .ev_frame_bad  (rx_frame_bad),
    .arp_push      (arp_push),
    .arp_request   (arp_request_rx)
  );

  // in-band link state to ctl, forced down when the receive clock stops
  logic       link_ctl_valid;
  logic [3:0] link_ctl;
  logic       rx_alive_ctl;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_cdc_handshake #(.WIDTH(4)) u_link_ctl (
    .src_clk  (clk_rx),
    .src_rst  (rst_rx),
    .src_valid(1'b1),
    .src_data ({rx_full_duplex, rx_link_speed, rx_link_up}),
    .src_ready(),
    .dst_clk  (clk_ctl),
    .dst_rst  (rst_ctl),
    .dst_pulse(),
    .dst_valid(link_ctl_valid),
    .dst_data (link_ctl)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  eth_cdc_heartbeat #(.TIMEOUT(RX_ALIVE_CLOCKS)) u_rx_alive_ctl (
    .clk  (clk_ctl),
    .rst  (rst_ctl),
    .beat (rx_heartbeat),
    .alive(rx_alive_ctl)
  );

  // the channel is reset with rst_rx in any clock, so its valid flag enters
  // through one flop, and the state is taken from a copy one clock older
  // than that flag, which a reset landing on the flag cannot have reached
  logic       link_valid_q;
  logic [3:0] link_ctl_q;
  logic [3:0] link_ctl_qq;

  always_ff @(posedge clk_ctl) begin
    link_ctl_q  <= link_ctl;
    link_ctl_qq <= link_ctl_q;
  end

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) link_valid_q <= 1'b0;
    else         link_valid_q <= link_ctl_valid;
  end

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      inband_up     <= 1'b0;
      inband_speed  <= '0;
      inband_duplex <= 1'b0;
    end else if (link_valid_q && rx_alive_ctl) begin
      inband_up     <= link_ctl_qq[0];
      inband_speed  <= link_ctl_qq[2:1];
      inband_duplex <= link_ctl_qq[3];
    end else begin
      inband_up     <= 1'b0;
      inband_speed  <= '0;
      inband_duplex <= 1'b0;
    end
  end

  cdc_pulse u_ev_rx_frame (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(rx_frame_good),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(ev_rx_frame)
  );

  cdc_pulse u_ev_rx_fcs (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(rx_frame_bad),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(ev_rx_fcs_error)
  );

  // link state from ctl to tx
  logic link_good;

  cdc_sync u_link_tx (.clk(clk_tx), .rst(rst_tx), .d(link_usable), .q(link_good));

  // ARP requests, rx to tx
  logic        arp_empty;
  logic [79:0] arp_request_tx;
  logic        arp_pop;
  logic        arp_discard;
  logic        arp_full_drop;
  logic        arp_discard_ctl;
  logic        arp_full_drop_ctl;

  eth_cdc_fifo #(.WIDTH(80), .ADDR_W(2)) u_arp_fifo (
    .wr_clk  (clk_rx),
    .wr_rst  (rst_rx),
    .wr_en   (arp_push),
    .wr_data (arp_request_rx),
    .wr_full (arp_full),
    .rd_clk  (clk_tx),
    .rd_rst  (rst_tx),
    .rd_en   (arp_pop),
    .rd_data (arp_request_tx),
    .rd_empty(arp_empty)
  );

  // a request that finds the FIFO full or held in reset is dropped
  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) arp_full_drop <= 1'b0;
    else        arp_full_drop <= arp_push && arp_full;
  end

  cdc_pulse u_arp_full_drop (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(arp_full_drop),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(arp_full_drop_ctl)
  );

  cdc_pulse u_arp_discard (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_pulse(arp_discard),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(arp_discard_ctl)
  );

  assign arp_dropped = 2'(arp_full_drop_ctl) + 2'(arp_discard_ctl);

  // addresses, ctl to tx
  logic         config_valid;
  logic [191:0] config_tx;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_cdc_handshake #(.WIDTH(192)) u_tx_config (
    .src_clk  (clk_ctl),
    .src_rst  (rst_ctl),
    .src_valid(1'b1),
    .src_data ({local_mac, local_ip, dest_mac, dest_ip, src_port, dst_port}),
    .src_ready(),
    .dst_clk  (clk_tx),
    .dst_rst  (rst_tx),
    .dst_pulse(),
    .dst_valid(config_valid),
    .dst_data (config_tx)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // status requests: a request is answered with status_ack once the datagram
  // has been sent, dropped for a link that is down, or lost to a transmit
  // reset. The outcome travels with the done event, and every request that
  // ends without a datagram pulses ev_status_dropped.
  logic tx_up;
  logic tx_up_ctl;
  logic status_wait;
  logic status_send;
  logic status_req_tx;
  logic status_done_tx;
  logic status_unsent_tx;
  logic status_done_ctl;
  logic status_unsent_ctl;

  cdc_sync u_tx_up (.clk(clk_ctl), .rst(rst_ctl), .d(tx_up), .q(tx_up_ctl));

  // the held payload is copied word by word into the status memory before
  // the request crosses, so the framer reads the words from a block RAM
  // clocked by the transmit clock and no path joins the two clocks
  logic                              status_copy;
  logic [3:0]                        status_index;
  logic [STATUS_WORDS-1:0][63:0]     status_words;
  logic [63:0]                       status_rd_data;

  assign status_words = status_payload;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      status_copy  <= 1'b0;
      status_index <= '0;
      status_send  <= 1'b0;
    end else begin
      status_send <= 1'b0;
      if (status_req && !status_wait && tx_up_ctl) begin
        status_copy  <= 1'b1;
        status_index <= '0;
      end else if (status_copy) begin
        if (!tx_up_ctl) begin
          status_copy <= 1'b0;
        end else if (status_index == 4'(STATUS_WORDS - 1)) begin
          status_copy <= 1'b0;
          status_send <= 1'b1;
        end else begin
          status_index <= status_index + 1'b1;
        end
      end
    end
  end

  // the done channel is reset with rst_tx in any clock, so its pulse and
  // outcome enter through one flop each
  logic status_done_q;
  logic status_unsent_q;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      status_done_q   <= 1'b0;
      status_unsent_q <= 1'b0;
    end else begin
      status_done_q   <= status_done_ctl;
      status_unsent_q <= status_unsent_ctl;
    end
  end

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      status_wait       <= 1'b0;
      status_ack        <= 1'b0;
      ev_status_dropped <= 1'b0;
    end else begin
      status_ack        <= 1'b0;
      ev_status_dropped <= 1'b0;
      if (status_req && !status_wait) begin
        status_wait       <= tx_up_ctl;
        status_ack        <= !tx_up_ctl;
        ev_status_dropped <= !tx_up_ctl;
      end else if (status_wait && (status_done_q || !tx_up_ctl)) begin
        status_wait       <= 1'b0;
        status_ack        <= 1'b1;
        ev_status_dropped <= !status_done_q || status_unsent_q;
      end
    end
  end

  cdc_pulse u_status_req (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_pulse(status_send),
    .dst_clk(clk_tx), .dst_rst(rst_tx), .dst_pulse(status_req_tx)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  eth_cdc_handshake #(.WIDTH(1)) u_status_done (
    .src_clk  (clk_tx),
    .src_rst  (rst_tx),
    .src_valid(status_done_tx),
    .src_data (status_unsent_tx),
    .src_ready(),
    .dst_clk  (clk_ctl),
    .dst_rst  (rst_ctl),
    .dst_pulse(status_done_ctl),
    .dst_valid(),
    .dst_data (status_unsent_ctl)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // object packet buffer
  logic        link_ok;
  logic        obj_avail;
  logic [7:0]  obj_words;
  logic        obj_last;
  logic        obj_complete;
  logic        obj_more;
  logic        obj_start;
  logic        obj_done;
  logic        rd_req;
  logic [7:0]  rd_index;
  logic        obj_rd_valid;
  logic [63:0] obj_rd_data;

  // status memory, read at the framer's word index
  eth_ram #(.ADDR_W(10), .WIDTH(64)) u_status_ram (
    .wr_clk (clk_ctl),
    .wr_en  (status_copy),
    .wr_addr(10'(status_index)),
    .wr_data(status_words[status_index]),
    .rd_clk (clk_tx),
    .rd_en  (1'b1),
    .rd_addr(10'(rd_index[3:0])),
    .rd_data(status_rd_data)
  );

  dgram_buffer u_objects (
    .clk_pix        (clk_pix),
    .rst_pix        (rst_pix),
    .clk_tx         (clk_tx),
    .rst_tx         (rst_tx),
    .clk_ctl        (clk_ctl),
    .rst_ctl        (rst_ctl),
    .wr_en          (obj_wr_en),
    .wr_data        (obj_wr_data),
    .wr_commit      (obj_commit),
    .free_words     (obj_free_words),
    .wr_ready       (mac_ready),
    .link_ok        (link_ok),
    .avail          (obj_avail),
    .avail_words    (obj_words),
    .avail_last     (obj_last),
    .avail_complete (obj_complete),
    .more           (obj_more),
    .start          (obj_start),
    .done           (obj_done),
    .rd_req         (rd_req),
    .rd_index       (rd_index),
    .rd_valid       (obj_rd_valid),
    .rd_data        (obj_rd_data),
    .ev_dropped     (ev_buffer_dropped),
    .dropped_records(buffer_dropped_records)
  );

  // raw window
  logic        raw_avail;
  logic [7:0]  raw_words;
  logic        raw_start;
  logic        raw_done;
  logic        raw_rd_valid;
  logic [63:0] raw_rd_data;

  raw_window u_raw (
    .clk_pix     (clk_pix),
    .rst_pix     (rst_pix),
    .clk_tx      (clk_tx),
    .rst_tx      (rst_tx),
    .clk_ctl     (clk_ctl),
    .rst_ctl     (rst_ctl),
    .cap_tag     (cap_tag),
    .cap_pix     (cap_pix),
    .cfg         (cfg),
    .frame_start (frame_start),
    .frame_number(frame_number),
    .raw_arm     (raw_arm),
    .raw_busy    (raw_busy),
    .tx_up       (tx_up),
    .link_ok     (link_ok),
    .avail       (raw_avail),
    .avail_words (raw_words),
    .start       (raw_start),
    .done        (raw_done),
    .rd_req      (rd_req),
    .rd_index    (rd_index),
    .rd_valid    (raw_rd_valid),
    .rd_data     (raw_rd_data),
    .ev_dropped  (ev_raw_dropped)
  );

  // transmit path
  logic [7:0] tx_data;
  logic       tx_en;
  logic       tx_datagram;
  logic       tx_list_sent;
  logic       tx_complete_sent;

  eth_tx_framer u_framer (
    .clk_tx        (clk_tx),
    .rst_tx        (rst_tx),
    .link_good     (link_good),
    .config_valid  (config_valid),
    .local_mac     (config_tx[191:144]),
    .local_ip      (config_tx[143:112]),
    .dest_mac      (config_tx[111:64]),
    .dest_ip       (config_tx[63:32]),
    .src_port      (config_tx[31:16]),
    .dst_port      (config_tx[15:0]),
    .tx_up         (tx_up),
    .link_ok       (link_ok),
    .obj_avail     (obj_avail),
    .obj_words     (obj_words),
    .obj_last      (obj_last),
    .obj_complete  (obj_complete),
    .obj_more      (obj_more),
    .obj_start     (obj_start),
    .obj_done      (obj_done),
    .obj_rd_valid  (obj_rd_valid),
    .obj_rd_data   (obj_rd_data),
    .status_req    (status_req_tx),
    .status_rd_data(status_rd_data),
    .status_done   (status_done_tx),
    .status_unsent (status_unsent_tx),
    .arp_empty     (arp_empty),
    .arp_request   (arp_request_tx),
    .arp_pop       (arp_pop),
    .arp_discard   (arp_discard),
    .raw_avail     (raw_avail),
    .raw_words     (raw_words),
    .raw_start     (raw_start),
    .raw_done      (raw_done),
    .raw_rd_valid  (raw_rd_valid),
    .raw_rd_data   (raw_rd_data),
    .rd_req        (rd_req),
    .rd_index      (rd_index),
    .tx_data       (tx_data),
    .tx_en         (tx_en),
    .ev_datagram   (tx_datagram),
    .ev_list_sent  (tx_list_sent),
    .ev_complete_sent(tx_complete_sent)
  );

  rgmii_tx #(.IO_CELLS(IO_CELLS)) u_rgmii_tx (
    .clk_tx      (clk_tx),
    .tx_data     (tx_data),
    .tx_en       (tx_en),
    .rgmii_txc   (rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd   (rgmii_txd)
  );

  cdc_pulse u_ev_tx_datagram (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_pulse(tx_datagram),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(ev_tx_datagram)
  );

  cdc_pulse u_ev_list_sent (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_pulse(tx_list_sent),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(ev_list_sent)
  );

  cdc_pulse u_ev_complete_sent (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_pulse(tx_complete_sent),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(ev_complete_sent)
  );

endmodule
