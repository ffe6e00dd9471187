`timescale 1ps / 1ps

module phy_model (
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_rst_n
);

  // addresses the image must use, kept equal to its registers by the testbench
  logic [47:0] local_mac = 48'h02A0_DB00_0001;
  logic [31:0] local_ip = 32'hC0A8_0A02;
  logic [47:0] dest_mac = 48'hFFFF_FFFF_FFFF;
  logic [31:0] dest_ip = 32'hC0A8_0A01;
  logic [15:0] src_port = 16'hA5A0;
  logic [15:0] dst_port = 16'hA5A0;

  // link partner
  logic [47:0] host_mac = 48'h0212_3456_789A;
  logic [31:0] host_ip = 32'hC0A8_0A01;

  int log_fd = 0;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("%0t ps: error: phy: %s", $time, message);
    if (log_fd != 0) $fwrite(log_fd, "%0d error %s\n", $time / 1000, message);
  endtask

  // crc-32 of ethernet, reflected
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // transmit side: data is sampled 2 ns after each edge of TXC, the clock
  // delay that the PHY adds in RGMII-ID mode
  real tx_skew_ps = 2000.0;

  // link partner state, reported in-band and in the management registers.
  // With reset_drops_link the link is down while PHY_RST_N is low, as on a
  // real PHY; it is off by default so that a test can keep the link across
  // ctl resets.
  logic [1:0]  link_speed = 2'd2;
  bit          link_up = 1'b1;
  bit          full_duplex = 1'b1;
  real         link_change_time = 0.0;
  real         link_grace_us = 2.0;
  bit          in_reset = 1'b1;
  bit          reset_drops_link = 1'b0;
  bit          link_failed = 1'b1;

  function automatic bit link_now();
    return link_up && !(reset_drops_link && in_reset);
  endfunction

  byte unsigned frame_bytes[$];
  bit          in_frame = 1'b0;
  bit          tx_er_seen = 1'b0;
  int          idle_cycles = 1000;
  real         frame_start_time = 0.0;
  bit          check_id = 1'b0;
  bit          expect_id_zero = 1'b0;
  logic [15:0] last_id;
  int          frames_seen = 0;

  int          object_datagrams = 0;
  int          status_datagrams = 0;
  int          raw_datagrams = 0;
  int          arp_replies = 0;
  int          truncated_frames = 0;
  int          allowed_truncations = 0;
  bit          frame_lost = 1'b0;
  int          lost_frames = 0;
  int          lost_datagrams = 0;
  int          lost_object_datagrams = 0;
  bit          object_on_wire = 1'b0;
  int          object_wire_index = -1;
  real         last_object_end = 0.0;
  logic [31:0] last_object_frame = 0;
  logic [15:0] last_object_flags = 0;
  logic [15:0] last_object_index = 0;
  logic [15:0] last_list_records = 0;
  event        object_started;
  event        object_received;
  event        status_received;
  event        raw_received;
  event        arp_received;

  byte unsigned last_status[$];

  // Between frames the monitor waits for TX_CTL to move instead of sampling
  // every cycle, and counts the idle cycles from the time that passed.
  initial begin
    forever begin
      logic       enable;
      logic       error_x;
      logic [3:0] low;
      logic [3:0] high;
      real        idle_start;
      if (!in_frame && tx_ctl === 1'b0) begin
        idle_start = $realtime;
        @(tx_ctl);
        idle_cycles += int'(($realtime - idle_start) / 8000.0);
        if (txc !== 1'b1) @(posedge txc);
      end else begin
        @(posedge txc);
      end
      #(tx_skew_ps);
      enable = tx_ctl;
      low = txd;
      @(negedge txc);
      #(tx_skew_ps);
      error_x = tx_ctl;
      high = txd;
      tx_cycle(enable, enable ^ error_x, {high, low});
    end
  end

  task automatic tx_cycle(input logic enable, input logic tx_er, input logic [7:0] data);
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        tx_er_seen = 1'b0;
        frame_bytes.delete();
        frame_start_time = $realtime;
        frame_lost = !link_now() || link_speed != 2'd2;
        if (idle_cycles < 12)
          error($sformatf("inter-frame gap of %0d cycles, at least 12", idle_cycles));
        if (frame_lost && $realtime - link_change_time > link_grace_us * 1.0e6)
          error($sformatf("frame sent %0.1f us after the link went down or left 1000 Mb/s",
                          ($realtime - link_change_time) / 1.0e6));
      end
      if (tx_er === 1'b1) tx_er_seen = 1'b1;
      frame_bytes.push_back(data);
      if (frame_bytes.size() == 51 && frame_bytes[20] == 8'h08 && frame_bytes[21] == 8'h00
          && frame_bytes[31] == 8'd17 && frame_bytes[50] == 8'd1) begin
        object_on_wire = 1'b1;
        -> object_started;
      end
      if (frame_bytes.size() == 54 && object_on_wire)
        object_wire_index = {frame_bytes[53], frame_bytes[52]};
    end else begin
      if (enable !== 1'b0) error("TX_CTL unknown");
      if (in_frame) begin
        in_frame = 1'b0;
        idle_cycles = 0;
        if (frame_lost) lost_frame();
        else tx_frame_done();
        object_on_wire = 1'b0;
        object_wire_index = -1;
      end
      idle_cycles++;
    end
  endtask

  // A frame sent while the link is down never reaches the host, so it is
  // counted here and not logged. Its identification still counts.
  task automatic lost_frame();
    lost_frames++;
    if (frame_bytes.size() < 60 || word_at(20) != 16'h0800 || frame_bytes[31] != 8'd17) return;
    lost_datagrams++;
    if (frame_bytes[50] == 8'd1) lost_object_datagrams++;
    if (expect_id_zero && word_at(26) != 16'h0)
      error($sformatf("IPv4 identification %04x after a reset, expected 0", word_at(26)));
    last_id = word_at(26);
    check_id = 1'b1;
    expect_id_zero = 1'b0;
  endtask

  function automatic logic [15:0] word_at(input int offset);
    return {frame_bytes[offset], frame_bytes[offset + 1]};
  endfunction

  function automatic logic [31:0] long_at(input int offset);
    return {frame_bytes[offset], frame_bytes[offset + 1], frame_bytes[offset + 2], frame_bytes[offset + 3]};
  endfunction

  function automatic logic [47:0] mac_at(input int offset);
    return {word_at(offset), long_at(offset + 2)};
  endfunction

  task automatic tx_frame_done();
    int          size;
    logic [31:0] crc;
    logic [31:0] fcs;
    string       line;
    size = frame_bytes.size();
    frames_seen++;

    // preamble, sfd, fcs
    if (size < 8 + 64) begin
      truncated_frames++;
      if (truncated_frames > allowed_truncations)
        error($sformatf("frame of %0d bytes with preamble, at least 72", size));
      else if (log_fd != 0)
        $fwrite(log_fd, "%0d truncated %0d\n", $time / 1000, size);
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame_bytes[i] != 8'h55) begin
        error($sformatf("preamble byte %0d is %02x", i, frame_bytes[i]));
        return;
      end
    if (frame_bytes[7] != 8'hD5) begin
      error($sformatf("SFD is %02x", frame_bytes[7]));
      return;
    end
    if (tx_er_seen) error("TX_ER asserted in a frame");
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < size - 4; i++) crc = crc_byte(crc, frame_bytes[i]);
    crc = ~crc;
    fcs = {frame_bytes[size - 1], frame_bytes[size - 2], frame_bytes[size - 3], frame_bytes[size - 4]};
    if (crc != fcs) begin
      truncated_frames++;
      if (truncated_frames > allowed_truncations)
        error($sformatf("FCS %08x, computed %08x, frame of %0d bytes", fcs, crc, size));
      else if (log_fd != 0)
        $fwrite(log_fd, "%0d truncated %0d\n", $time / 1000, size);
      return;
    end

    // ethernet header
    if (mac_at(14) != local_mac)
      error($sformatf("source MAC %012x, expected %012x", mac_at(14), local_mac));
    if (word_at(20) == 16'h0800) ipv4_frame(size);
    else if (word_at(20) == 16'h0806) arp_frame(size);
    else error($sformatf("ethertype %04x", word_at(20)));
  endtask

  task automatic ipv4_frame(input int size);
    logic [31:0] sum;
    int          total;
    int          payload;
    logic [7:0]  kind;
    if (mac_at(8) != dest_mac)
      error($sformatf("destination MAC %012x, expected %012x", mac_at(8), dest_mac));
    sum = 0;
    for (int i = 22; i < 42; i += 2) sum += word_at(i);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    total = word_at(24);
    if (frame_bytes[22] != 8'h45) error($sformatf("IPv4 version and IHL %02x", frame_bytes[22]));
    if (frame_bytes[23] != 8'h00) error($sformatf("IPv4 DSCP and ECN %02x", frame_bytes[23]));
    if (sum[15:0] != 16'hFFFF) error("IPv4 header checksum");
    if (word_at(28) != 16'h4000) error($sformatf("IPv4 flags and fragment %04x, expected DF only", word_at(28)));
    if (frame_bytes[30] != 8'd64) error($sformatf("TTL %0d", frame_bytes[30]));
    if (frame_bytes[31] != 8'd17) error($sformatf("IP protocol %0d", frame_bytes[31]));
    if (long_at(34) != local_ip) error($sformatf("source IP %08x", long_at(34)));
    if (long_at(38) != dest_ip) error($sformatf("destination IP %08x", long_at(38)));
    if (expect_id_zero && word_at(26) != 16'h0)
      error($sformatf("IPv4 identification %04x after a reset, expected 0", word_at(26)));
    else if (!expect_id_zero && check_id && word_at(26) != 16'(last_id + 1))
      error($sformatf("IPv4 identification %04x after %04x", word_at(26), last_id));
    expect_id_zero = 1'b0;
    last_id = word_at(26);
    check_id = 1'b1;
    if (total < 28 || 22 + total > size - 4) begin
      error($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, size));
      return;
    end
    if (22 + total < size - 4 && size - 12 > 60)
      error("padding after an IPv4 datagram in a frame above the minimum size");
    if (word_at(42) != src_port) error($sformatf("UDP source port %0d", word_at(42)));
    if (word_at(44) != dst_port) error($sformatf("UDP destination port %0d", word_at(44)));
    if (word_at(46) != total - 20) error($sformatf("UDP length %0d, IPv4 total %0d", word_at(46), total));
    if (word_at(48) != 16'h0) error($sformatf("UDP checksum %04x, expected 0", word_at(48)));
    payload = total - 28;
    if (payload < 32) begin
      error($sformatf("UDP payload of %0d bytes, shorter than the header", payload));
      return;
    end
    kind = frame_bytes[50];
    if (frame_bytes[51] != 8'd1) error($sformatf("datagram version %0d", frame_bytes[51]));
    $fwrite(log_fd, "%0d %0d udp ", $rtoi(frame_start_time / 1000.0), $time / 1000);
    for (int i = 0; i < payload; i++) $fwrite(log_fd, "%02x", frame_bytes[50 + i]);
    $fwrite(log_fd, "\n");
    case (kind)
      8'd1: begin
        object_datagrams++;
        last_object_end = $realtime;
        last_object_index = {frame_bytes[53], frame_bytes[52]};
        last_object_frame = {frame_bytes[57], frame_bytes[56], frame_bytes[55], frame_bytes[54]};
        last_object_flags = {frame_bytes[63], frame_bytes[62]};
        last_list_records = {frame_bytes[61], frame_bytes[60]};
        -> object_received;
      end
      8'd2: begin
        status_datagrams++;
        last_status.delete();
        for (int i = 0; i < payload; i++) last_status.push_back(frame_bytes[50 + i]);
        -> status_received;
      end
      8'd3: begin
        raw_datagrams++;
        -> raw_received;
      end
      default: error($sformatf("datagram type %0d", kind));
    endcase
  endtask

  // expected reply to the last request for the local address
  logic [47:0] arp_asker_mac;
  logic [31:0] arp_asker_ip;

  task automatic arp_frame(input int size);
    if (mac_at(8) != arp_asker_mac)
      error($sformatf("ARP reply to MAC %012x, request came from %012x", mac_at(8), arp_asker_mac));
    if (word_at(22) != 16'h0001 || word_at(24) != 16'h0800 || frame_bytes[26] != 8'd6
        || frame_bytes[27] != 8'd4)
      error("ARP hardware or protocol fields");
    if (word_at(28) != 16'h0002) error($sformatf("ARP operation %0d, expected reply", word_at(28)));
    if (mac_at(30) != local_mac) error($sformatf("ARP sender MAC %012x", mac_at(30)));
    if (long_at(36) != local_ip) error($sformatf("ARP sender IP %08x", long_at(36)));
    if (mac_at(40) != arp_asker_mac) error($sformatf("ARP target MAC %012x", mac_at(40)));
    if (long_at(46) != arp_asker_ip) error($sformatf("ARP target IP %08x", long_at(46)));
    arp_replies++;
    $fwrite(log_fd, "%0d %0d arp ", $rtoi(frame_start_time / 1000.0), $time / 1000);
    for (int i = 22; i < 50; i++) $fwrite(log_fd, "%02x", frame_bytes[i]);
    $fwrite(log_fd, "\n");
    -> arp_received;
  endtask

  // receive side: data changes `rx_skew_ps` ahead of each RXC edge
  real         rx_skew_ps = 1000.0;
  real         rx_drift_ppm = 0.0;
  real         rx_drift_limit_ppm = 100.0;
  integer      rx_seed = 7;
  logic [8:0]  rx_stream[$];
  int          rx_sent = 0;
  longint unsigned rx_edges = 0;
  event        rx_edge;

  // In-band status on RXD between frames. Most PHYs leave it off and drive
  // zero there, which is what the tests of link polling over MDIO use.
  bit          inband_enable = 1'b1;

  function automatic logic [3:0] inband();
    return inband_enable ? {full_duplex, link_speed, link_now()} : 4'h0;
  endfunction

  initial begin
    int inband_arg;
    void'($value$plusargs("rx_skew_ps=%f", rx_skew_ps));
    void'($value$plusargs("rx_seed=%d", rx_seed));
    if ($value$plusargs("inband=%d", inband_arg)) inband_enable = inband_arg != 0;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    forever begin
      real        period;
      logic [8:0] symbol;
      // no receive clock while the PHY is held in reset
      if (reset_drops_link && in_reset) begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        wait (!in_reset);
      end
      rx_drift_ppm += ($unsigned($random(rx_seed)) % 2001 - 1000) * 1.0e-3;
      if (rx_drift_ppm > rx_drift_limit_ppm) rx_drift_ppm = rx_drift_limit_ppm;
      if (rx_drift_ppm < -rx_drift_limit_ppm) rx_drift_ppm = -rx_drift_limit_ppm;
      period = (link_speed == 2'd2 ? 8000.0 : link_speed == 2'd1 ? 40000.0 : 400000.0)
               * (1.0 + rx_drift_ppm * 1.0e-6);
      symbol = rx_stream.size() != 0 && link_speed == 2'd2 && link_now() ? rx_stream.pop_front() : 9'h000;
      rx_ctl = symbol[8];
      rxd = symbol[8] ? symbol[3:0] : inband();
      #(rx_skew_ps);
      rxc = 1'b1;
      rx_edges++;
      -> rx_edge;
      #(period / 2.0 - rx_skew_ps);
      if (symbol[8]) rxd = symbol[7:4];
      #(rx_skew_ps);
      rxc = 1'b0;
      #(period / 2.0 - rx_skew_ps);
      if (symbol[8]) rx_sent++;
    end
  end

  // Queue one frame with preamble and FCS and 12 idle cycles after it. The
  // FCS is inverted when `bad_fcs` is set.
  task automatic rx_send(input byte unsigned frame[$], input bit bad_fcs = 1'b0);
    logic [31:0] crc;
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc_byte(crc, frame[i]);
    crc = bad_fcs ? crc : ~crc;
    for (int i = 0; i < 7; i++) rx_stream.push_back({1'b1, 8'h55});
    rx_stream.push_back({1'b1, 8'hD5});
    foreach (frame[i]) rx_stream.push_back({1'b1, frame[i]});
    for (int i = 0; i < 4; i++) rx_stream.push_back({1'b1, crc[8 * i +: 8]});
    for (int i = 0; i < 12; i++) rx_stream.push_back(9'h000);
  endtask

  task automatic rx_wait_idle();
    wait (rx_stream.size() == 0);
    @(rx_edge);
  endtask

  function automatic void push_mac(ref byte unsigned frame[$], input logic [47:0] mac);
    for (int i = 5; i >= 0; i--) frame.push_back(mac[8 * i +: 8]);
  endfunction

  function automatic void push_long(ref byte unsigned frame[$], input logic [31:0] value);
    for (int i = 3; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
  endfunction

  task automatic arp_request(input logic [31:0] target_ip, input bit bad_fcs = 1'b0);
    byte unsigned frame[$];
    push_mac(frame, 48'hFFFF_FFFF_FFFF);
    push_mac(frame, host_mac);
    frame.push_back(8'h08);
    frame.push_back(8'h06);
    push_long(frame, 32'h0001_0800);
    push_long(frame, 32'h0604_0001);
    push_mac(frame, host_mac);
    push_long(frame, host_ip);
    push_mac(frame, 48'h0);
    push_long(frame, target_ip);
    arp_asker_mac = host_mac;
    arp_asker_ip = host_ip;
    rx_send(frame, bad_fcs);
  endtask

  // a UDP datagram from the host to the image, which has no UDP service
  task automatic udp_to_image(input int length);
    byte unsigned frame[$];
    logic [31:0]  sum;
    push_mac(frame, local_mac);
    push_mac(frame, host_mac);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    push_long(frame, {16'h4500, 16'(28 + length)});
    push_long(frame, 32'h1234_4000);
    push_long(frame, 32'h4011_0000);
    push_long(frame, host_ip);
    push_long(frame, local_ip);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    push_long(frame, {16'd50000, 16'd42400});
    push_long(frame, {16'(8 + length), 16'h0});
    for (int i = 0; i < length; i++) frame.push_back(8'(i));
    rx_send(frame);
  endtask

  // Any change of a link that is up renegotiates it, so the basic status
  // register latches a link failure.
  task automatic set_link(input bit up, input logic [1:0] speed, input bit duplex = 1'b1);
    if (link_up && (!up || speed != link_speed || duplex != full_duplex)) link_failed = 1'b1;
    link_up = up;
    link_speed = speed;
    full_duplex = duplex;
    link_change_time = $realtime;
  endtask

  // reset pin: pulse lengths, release and the first management access after it
  real rst_fall_time = 0.0;
  real rst_rise_time = -1.0;
  real rst_pulses_ns[$];
  real first_mdc_ns = -1.0;
  real ready_ns = 0.0;
  real reset_min_ns = 0.0;
  bit  timing_check = 1'b0;
  int  short_resets = 0;
  int  early_accesses = 0;

  // the pin is taken from the first picosecond, after the design's reset
  // has settled
  initial begin
    #1;
    forever begin
      wait (phy_rst_n === 1'b1);
      in_reset = 1'b0;
      rst_rise_time = $realtime;
      link_change_time = $realtime;
      first_mdc_ns = -1.0;
      rst_pulses_ns.push_back((rst_rise_time - rst_fall_time) / 1000.0);
      if (rst_pulses_ns[$] < reset_min_ns) begin
        short_resets++;
        if (timing_check)
          error($sformatf("PHY_RST_N low for %0.1f ns, at least %0.1f ns", rst_pulses_ns[$], reset_min_ns));
      end
      mdio_defaults();

      wait (phy_rst_n !== 1'b1);
      in_reset = 1'b1;
      link_failed = 1'b1;
      rst_fall_time = $realtime;
      link_change_time = $realtime;
    end
  end

  always @(posedge mdc) begin
    if (!in_reset && rst_rise_time >= 0.0 && first_mdc_ns < 0.0)
      first_mdc_ns = ($realtime - rst_rise_time) / 1000.0;
  end

  function automatic bit mdio_ready();
    return !in_reset && rst_rise_time >= 0.0 && ($realtime - rst_rise_time) / 1000.0 >= ready_ns;
  endfunction

  // management registers, clause 22: basic control and status, identifier,
  // advertisement, link partner ability, 1000BASE-T control and status
  localparam logic [15:0] BMCR_DEFAULT  = 16'h1140;
  localparam logic [15:0] BMSR_ABILITY  = 16'h7949;
  localparam logic [15:0] ANAR_DEFAULT  = 16'h01E1;
  localparam logic [15:0] GBCR_DEFAULT  = 16'h0300;
  localparam logic [15:0] EXTENDED_1000 = 16'h3000;

  int          mdio_address = 1;
  logic [15:0] mdio_regs [32];
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  int          mdio_writes = 0;
  int          mdio_reads = 0;

  // frames at our address, with the first MDC edge of their preamble
  bit          history_on = 1'b0;
  logic [4:0]  history_register[$];
  bit          history_write[$];
  real         history_start[$];
  event        mdio_frame_done;

  function automatic void record(input logic [4:0] register, input bit write, input real start);
    if (!history_on) return;
    history_register.push_back(register);
    history_write.push_back(write);
    history_start.push_back(start);
  endfunction

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  function automatic void mdio_defaults();
    for (int i = 0; i < 32; i++) mdio_regs[i] = 16'(16'h1000 + i * 16'h0101);
    mdio_regs[0] = BMCR_DEFAULT;
    mdio_regs[2] = 16'h0022;
    mdio_regs[3] = 16'h1622;
    mdio_regs[4] = ANAR_DEFAULT;
    mdio_regs[9] = GBCR_DEFAULT;
  endfunction

  initial mdio_defaults();

  // The link partner advertises the speed set by the testbench and every
  // lower one of the same duplex, so the highest common ability is that speed.
  function automatic logic [15:0] partner_ability();
    if (!link_now()) return 16'h0;
    if (link_speed == 2'd0) return full_duplex ? 16'h4061 : 16'h4021;
    return full_duplex ? 16'h41E1 : 16'h40A1;
  endfunction

  function automatic logic [15:0] partner_gigabit();
    if (!link_now() || link_speed != 2'd2) return 16'h0;
    return full_duplex ? 16'h3800 : 16'h3400;
  endfunction

  // Link status is latched low, as the standard requires: after a failure the
  // first read returns 0 even when the link is back.
  function automatic logic [15:0] mdio_read_value(input logic [4:0] register);
    case (register)
      5'd1: return BMSR_ABILITY | (link_now() && !link_failed ? 16'h0004 : 16'h0)
                   | (link_now() ? 16'h0020 : 16'h0);
      5'd5: return partner_ability();
      5'd10: return partner_gigabit();
      5'd15: return EXTENDED_1000;
      default: return mdio_regs[register];
    endcase
  endfunction

  function automatic void mdio_write_value(input logic [4:0] register, input logic [15:0] data);
    if (register == 5'd0 && data[15]) mdio_defaults();
    else if (register == 5'd0) mdio_regs[0] = data & 16'h7DFF;
    else if (!(register inside {5'd1, 5'd2, 5'd3, 5'd5, 5'd10, 5'd15})) mdio_regs[register] = data;
  endfunction

  initial begin
    int          ones;
    logic [13:0] command;
    logic [15:0] data;
    logic [15:0] value;
    bit          ready;
    real         start;
    forever begin
      // preamble; a frame that starts while the PHY is in reset or not yet
      // ready is not answered
      ones = 0;
      ready = 1'b1;
      while (!(ones >= 32 && mdio === 1'b0)) begin
        @(posedge mdc);
        #1;
        if (ones == 0) begin
          ready = mdio_ready();
          start = $realtime;
        end
        if (mdio === 1'b1) ones++;
        else if (mdio !== 1'b0 || ones < 32) ones = 0;
      end
      // start (second bit), op, phy and register address
      command = '0;
      for (int i = 0; i < 13; i++) begin
        @(posedge mdc);
        #1;
        command = {command[12:0], mdio === 1'b1};
      end
      // command[12] start bit 1, [11:10] op, [9:5] phy, [4:0] register
      if (command[12] != 1'b1) continue;
      if (command[9:5] == 5'(mdio_address) && !(ready && mdio_ready())) begin
        early_accesses++;
        if (timing_check)
          error($sformatf("MDIO frame %0.1f ns after PHY_RST_N rose, the PHY is ready after %0.1f ns",
                          ($realtime - rst_rise_time) / 1000.0, ready_ns));
        continue;
      end
      if (command[11:10] == 2'b10) begin
        @(posedge mdc);
        #10000;
        value = mdio_read_value(command[4:0]);
        if (command[9:5] == 5'(mdio_address)) begin
          mdio_drive = 1'b1;
          mdio_value = 1'b0;
          if (command[4:0] == 5'd1) link_failed = 1'b0;
        end
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          #10000;
          mdio_value = value[i];
        end
        @(posedge mdc);
        #10000;
        mdio_drive = 1'b0;
        if (command[9:5] == 5'(mdio_address)) begin
          mdio_reads++;
          record(command[4:0], 1'b0, start);
          -> mdio_frame_done;
        end
      end else if (command[11:10] == 2'b01) begin
        @(posedge mdc);
        @(posedge mdc);
        data = '0;
        for (int i = 0; i < 16; i++) begin
          @(posedge mdc);
          #1;
          data = {data[14:0], mdio === 1'b1};
        end
        if (command[9:5] == 5'(mdio_address)) begin
          mdio_write_value(command[4:0], data);
          mdio_writes++;
          record(command[4:0], 1'b1, start);
          -> mdio_frame_done;
        end
      end
    end
  end

endmodule
