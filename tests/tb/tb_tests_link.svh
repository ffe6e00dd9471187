  // link, loss and control tests

  // registers of PHY management and the loss counters
  localparam logic [14:0] LINK_CONTROL = 15'h03A;
  localparam logic [14:0] LINK_POLL_PERIOD = 15'h03B;
  localparam logic [14:0] PHY_LINK = 15'h03C;
  localparam logic [14:0] LATE_FRAMES = 15'h040;
  localparam logic [14:0] DROPPED_DATAGRAMS = 15'h041;
  localparam logic [14:0] RAW_DROPPED = 15'h042;
  localparam logic [14:0] ARP_DROPPED = 15'h043;
  localparam logic [14:0] LINK_DOWNS = 15'h044;

  localparam logic [31:0] STATUS_LINK_UP = 32'h0010;
  localparam logic [31:0] STATUS_LINK = 32'h00F0;
  localparam logic [31:0] STATUS_RAW_BUSY = 32'h0400;
  localparam logic [31:0] STATUS_PIPE_BUSY = 32'h4000;
  localparam logic [31:0] STATUS_PHY_READY = 32'h8000;

  localparam logic [31:0] IRQ_LINK_CHANGE = 32'h010;
  localparam logic [31:0] IRQ_RECORDS_DROPPED = 32'h080;
  localparam logic [31:0] IRQ_COLTAB_REJECT = 32'h100;
  localparam logic [31:0] IRQ_DATAGRAM_DROPPED = 32'h200;
  localparam logic [31:0] IRQ_RAW_REFUSED = 32'h400;

  // PHY figures (assumed) and poll timing. A testbench build may shorten the
  // PHY figures through the top-level parameters, so the sequences take
  // them from the design; phy_reset requires the stated ones.
  localparam real PHY_RESET_US = 10000.0;
  localparam real PHY_READY_US = 5000.0;
  localparam real MDIO_FRAME_US = 28.16;
  localparam real POLL_US = 7.0 * MDIO_FRAME_US;
  localparam real POLL_PERIOD_US = 1000.0;
  localparam real LINK_NOTICE_US = 6.0 * MDIO_FRAME_US + POLL_PERIOD_US + POLL_US;

  // basic status with link and auto-negotiation complete, the PHY model's
  // abilities
  localparam logic [15:0] BMSR_LINK = 16'h796D;

  localparam int RECORDS_PER_DATAGRAM = 22;

  real ctl_release = 0.0;
  real phy_reset_us = PHY_RESET_US;
  real phy_ready_us = PHY_READY_US;

`ifndef NETLIST
  initial begin
    phy_reset_us = real'(dut.PHY_RESET_US);
    phy_ready_us = real'(dut.PHY_READY_US);
  end
`endif

  // The PHY behaves as a real one here: no in-band status, link down and
  // management ignored while PHY_RST_N is low, management ignored until the
  // ready time has passed. A datagram may leave after the link fails at the
  // PHY until a poll sees it, so the PHY allows that long.
  task automatic real_phy();
    phy.inband_enable = 1'b0;
    phy.reset_drops_link = 1'b1;
    phy.ready_ns = phy_ready_us * 1000.0;
    phy.reset_min_ns = phy_reset_us * 1000.0;
    phy.timing_check = 1'b1;
    phy.link_grace_us = LINK_NOTICE_US + 2.0 * MDIO_FRAME_US;
    phy.history_on = 1'b1;
  endtask

  // board reset, with the first access in the first ctl clock after it
  task automatic board_reset(input real low_us);
    reset_n = 1'b0;
    #(low_us * 1us);
    reset_n = 1'b1;
    reset_release = $realtime;
    wait_ctl_out_of_reset();
    ctl_release = $realtime;
    expect_reg(ID, 32'h4C4D_5044);
    expect_reg(VERSION, 32'h0001_0001);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_us,
                             output bit seen, output real waited_us);
    real         start;
    logic [31:0] data;
    start = $realtime;
    seen = 1'b0;
    while ($realtime - start < limit_us * 1.0e6) begin
      host.read(STATUS, data);
      if ((data & mask) == (value & mask)) begin
        seen = 1'b1;
        break;
      end
      #(5us);
    end
    waited_us = ($realtime - start) / 1.0e6;
    log_line($sformatf("status %08x under %08x after us=%0.1f seen=%0d", value, mask, waited_us, seen));
  endtask

  // Power-up with the real PHY, registers of the case, then the link as the
  // first poll after PHY_READY reports it, about 15.2 ms after ctl reset.
  // The camera starts its clock only shortly before the link is due, which
  // keeps the pixel domain idle in simulation meanwhile.
  real link_up_time = 0.0;

  task automatic start_polled_link();
    bit  seen;
    real waited_us;
    real ready_time;
    real_phy();
    camera.stop_clock();
    board_reset(2.0);
    expect_reg(STATUS, 32'h0, STATUS_PHY_READY | STATUS_LINK);
    expect_reg(LINK_CONTROL, 32'h101);
    expect_reg(LINK_POLL_PERIOD, 32'd1000);
    expect_reg(PHY_LINK, 32'h0);
    configure();
    ready_time = ctl_release + (phy_reset_us + phy_ready_us) * 1.0e6;
    if (ready_time - 200.0e6 > $realtime) #(ready_time - 200.0e6 - $realtime);
    camera.start_clock();
    if (ready_time - 50.0e6 > $realtime) begin
      #(ready_time - 50.0e6 - $realtime);
      expect_reg(STATUS, 32'h0, STATUS_PHY_READY | STATUS_LINK_UP);
    end
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 500.0, seen, waited_us);
    link_up_time = $realtime;
    check(seen && link_up_time - ready_time <= (POLL_US + 20.0) * 1.0e6,
          $sformatf("link up %0.1f us after ctl reset, the first poll ends at %0.1f us",
                    (link_up_time - ctl_release) / 1.0e6, phy_reset_us + phy_ready_us + POLL_US));
    expect_reg(STATUS, 32'h80D0, STATUS_PHY_READY | STATUS_LINK);
    #(20us);
  endtask

  function automatic int history_size();
    return phy.history_register.size();
  endfunction

  // returns when the PHY has answered a read of `register`
  task automatic wait_phy_read(input logic [4:0] register);
    forever begin
      @(phy.mdio_frame_done);
      if (phy.history_register[$] == register && !phy.history_write[$]) break;
    end
  endtask

  // Every poll in the PHY history from index `first` on: reads of registers
  // 1, 1, 0, 4, 5, 9, 10 at the PHY address, back to back, each poll starting
  // LINK_POLL_PERIOD after the end of the previous one. Host commands may sit
  // between the frames of a poll.
  task automatic check_polls(input int first, input int last, output int polls);
    logic [4:0] order [7] = '{5'd1, 5'd1, 5'd0, 5'd4, 5'd5, 5'd9, 5'd10};
    int  step;
    int  host_frames;
    real poll_start;
    real previous_end;
    real gap;
    step = 0;
    polls = 0;
    host_frames = 0;
    previous_end = -1.0;
    for (int i = first; i < last; i++) begin
      if (phy.history_write[i] || phy.history_register[i] != order[step]) begin
        // host reads of the identifier
        if (!phy.history_write[i] && phy.history_register[i] inside {5'd2, 5'd3}) begin
          if (step != 0) host_frames++;
          continue;
        end
        fail($sformatf("MDIO frame %0d %s register %0d, poll step %0d expects a read of %0d", i,
                       phy.history_write[i] ? "writes" : "reads", phy.history_register[i], step,
                       order[step]));
        return;
      end
      if (step == 0) begin
        poll_start = phy.history_start[i];
        host_frames = 0;
        if (previous_end >= 0.0) begin
          gap = (poll_start - previous_end) / 1.0e6;
          if (gap < POLL_PERIOD_US - 1.0 || gap > POLL_PERIOD_US + 2.0)
            fail($sformatf("poll at %0.1f us starts %0.2f us after the previous one, period %0.0f us",
                           poll_start / 1.0e6, gap, POLL_PERIOD_US));
        end
      end else if (i > first) begin
        gap = (phy.history_start[i] - phy.history_start[i - 1]) / 1.0e6;
        if (gap > MDIO_FRAME_US + 0.5)
          fail($sformatf("poll frames %0d and %0d are %0.2f us apart, back to back is %0.1f us",
                         i - 1, i, gap, MDIO_FRAME_US));
      end
      step++;
      if (step == 7) begin
        polls++;
        step = 0;
        previous_end = poll_start + (POLL_US + host_frames * MDIO_FRAME_US) * 1.0e6;
      end
    end
    log_line($sformatf("polls checked=%0d", polls));
  endtask

  task automatic expect_counters(input int late, input int datagrams, input int raw, input int arp,
                                 input int downs);
    expect_reg(LATE_FRAMES, 32'(late));
    expect_reg(DROPPED_DATAGRAMS, 32'(datagrams));
    expect_reg(RAW_DROPPED, 32'(raw));
    expect_reg(ARP_DROPPED, 32'(arp));
    expect_reg(LINK_DOWNS, 32'(downs));
  endtask

  // The status datagram carries LATE_FRAMES to LINK_DOWNS in bytes 56 to
  // 75, little-endian, and zero in bytes 76 to 79.
  task automatic check_status_counters();
    int          status_before;
    logic [31:0] word;
    logic [31:0] data;
    status_before = phy.status_datagrams;
    reg_write(CONTROL, control | STATUS_SEND);
    wait_status_datagrams(status_before + 1, 100.0);
    if (phy.last_status.size() != 80) begin
      fail($sformatf("status datagram of %0d bytes, 80 expected", phy.last_status.size()));
      return;
    end
    for (int i = 0; i < 5; i++) begin
      word = {phy.last_status[59 + 4 * i], phy.last_status[58 + 4 * i], phy.last_status[57 + 4 * i],
              phy.last_status[56 + 4 * i]};
      reg_read(LATE_FRAMES + 15'(i), data);
      check(word == data, $sformatf("status datagram word %03x is %0d, register reads %0d", 16'h040 + i,
                                    word, data));
    end
    check({phy.last_status[79], phy.last_status[78], phy.last_status[77], phy.last_status[76]} == 32'h0,
          "status datagram bytes 76 to 79 zero");
  endtask

  // Datagrams lost at the PHY were sent by the image and are in
  // TX_DATAGRAMS, so the totals count them with the ones the PHY saw.
  task automatic link_totals(input int frame_count);
    base_object -= phy.lost_datagrams;
    check_totals(frame_count);
    base_object += phy.lost_datagrams;
  endtask

  task automatic read_value(input logic [14:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // The link comes up by polling only, with in-band status off. Poll frames
  // and their period, PHY_LINK, a host MDIO command between poll frames, a
  // link flap between two polls, and the poll stopped and restarted.
  // host MDIO write, read back, and a read of an absent PHY, once the PHY is ready
  task automatic test_mdio_host();
    start_polled_link();
    reg_write(MDIO_CMD, {1'b1, 1'b0, 5'd1, 4'd0, 5'd4, 16'hBEEF});
    expect_reg(STATUS, 32'h800, 32'h800);
    wait_mdio();
    check(phy.mdio_regs[4] == 16'hBEEF, $sformatf("MDIO write left PHY register 4 at %04x", phy.mdio_regs[4]));
    reg_write(MDIO_CMD, {1'b1, 1'b1, 5'd1, 4'd0, 5'd2, 16'h0});
    wait_mdio();
    expect_reg(MDIO_DATA, {16'h0, phy.mdio_regs[2]});
    reg_write(MDIO_CMD, {1'b1, 1'b1, 5'd1, 4'd0, 5'd4, 16'h0});
    wait_mdio();
    expect_reg(MDIO_DATA, 32'hBEEF);
    reg_write(MDIO_CMD, {1'b1, 1'b1, 5'd5, 4'd0, 5'd2, 16'h0});
    wait_mdio();
    expect_reg(MDIO_DATA, 32'hFFFF);
  endtask

  task automatic test_poll_link_up();
    bit          poll_done;
    int          polls;
    int          more_polls;
    int          stopped_at;
    int          low_reads;
    logic [31:0] data;
    start_polled_link();
    expect_reg(PHY_LINK, {7'h0, 1'b1, 4'h0, 1'b1, 2'd2, 1'b1, BMSR_LINK});
    expect_reg(IRQ_STATUS, IRQ_LINK_CHANGE, IRQ_LINK_CHANGE);
    check(phy.rst_pulses_ns.size() == 1, $sformatf("%0d PHY resets", phy.rst_pulses_ns.size()));
    send_frames(0, 2);
    quiesce(20.0);
    check_running();

    // host command between poll frames
    wait_phy_read(5'd0);
    reg_write(MDIO_CMD, {1'b1, 1'b1, 5'd1, 4'd0, 5'd2, 16'h0});
    wait_mdio();
    expect_reg(MDIO_DATA, 32'h0022);
    expect_reg(PHY_LINK, {7'h0, 1'b1, 4'h0, 1'b1, 2'd2, 1'b1, BMSR_LINK});

    // a flap shorter than the poll period: LINK_UP stays high, the latched
    // loss is counted
    wait_phy_read(5'd10);
    reg_write(IRQ_STATUS, 32'hFFF);
    phy.set_link(1'b0, 2'd2);
    log_line("link flap");
    poll_done = 1'b0;
    low_reads = 0;
    fork
      begin
        wait_phy_read(5'd10);
        poll_done = 1'b1;
      end
      begin
        #(100us);
        phy.set_link(1'b1, 2'd2);
      end
      while (!poll_done) begin
        host.read(STATUS, data);
        if (!data[4]) low_reads++;
        #(20us);
      end
    join
    #(10us);
    check(low_reads == 0, $sformatf("LINK_UP read low %0d times across a flap between polls", low_reads));
    expect_reg(STATUS, STATUS_LINK_UP, STATUS_LINK_UP);
    expect_reg(IRQ_STATUS, IRQ_LINK_CHANGE, IRQ_LINK_CHANGE);
    expect_reg(LINK_DOWNS, 32'd1);
    send_frame(2);
    quiesce(20.0);

    // poll stopped: no frame after the one in progress, results kept
    wait_phy_read(5'd4);
    reg_write(LINK_CONTROL, 32'h001);
    #(2 * MDIO_FRAME_US * 1us);
    stopped_at = history_size();
    #(2500us);
    check(history_size() == stopped_at,
          $sformatf("%0d MDIO frames with the poll stopped", history_size() - stopped_at));
    expect_reg(PHY_LINK, {7'h0, 1'b1, 4'h0, 1'b1, 2'd2, 1'b1, BMSR_LINK});
    expect_reg(STATUS, 32'h80D0, STATUS_PHY_READY | STATUS_LINK);
    reg_write(LINK_CONTROL, 32'h101);
    wait_phy_read(5'd10);
    send_frame(3);
    quiesce(1300.0);

    check_polls(0, stopped_at, polls);
    check_polls(stopped_at, history_size(), more_polls);
    check(polls >= 3 && more_polls >= 1, $sformatf("%0d polls before the stop and %0d after", polls, more_polls));
    check_running();
    link_totals(4);
    expect_counters(0, 0, 0, 0, 1);
  endtask

  // Link down across a frame end. The link fails at the PHY just after a
  // poll, so the list of that frame leaves before the image can know and is
  // lost on the wire without a count. The next frame, with the loss seen,
  // has its records dropped and counted, a status request is counted as a
  // dropped datagram, and the frame after the link returns carries flag 5.
  task automatic test_poll_link_down();
    bit  seen;
    real waited_us;
    real down_time;
    int  lost_before;
    int  status_before;
    start_polled_link();
    send_frame(0);
    quiesce(20.0);
    wait_phy_read(5'd10);
    lost_before = phy.lost_object_datagrams;
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "none", "dropped=0");
      begin
        wait (camera.current_row == 20);
        phy.set_link(1'b0, 2'd2);
        down_time = $realtime;
        log_line("link down at the PHY");
      end
    join
    wait_pending_list();
    wait_status(STATUS_LINK_UP, 32'h0, 2000.0, seen, waited_us);
    waited_us = ($realtime - down_time) / 1.0e6;
    check(seen && waited_us <= LINK_NOTICE_US + 10.0,
          $sformatf("LINK_UP fell %0.1f us after the link failed at the PHY, at most %0.1f us",
                    waited_us, LINK_NOTICE_US));
    #(20us);
    check(phy.lost_object_datagrams > lost_before,
          "the list of the frame ending after the failure left and was lost at the PHY");
    expect_reg(STATUS, 32'h8000, STATUS_PHY_READY | STATUS_LINK);
    expect_reg(IRQ_STATUS, IRQ_LINK_CHANGE, IRQ_LINK_CHANGE);
    expect_reg(LINK_DOWNS, 32'd1);
    expect_reg(PHY_LINK, 32'h0100_0000 | 32'(BMSR_LINK & ~16'h0024), 32'h01FF_FFFF);

    send_frame(2, "none", "dropped=1");
    #(300us);
    status_before = phy.status_datagrams;
    reg_write(CONTROL, control | STATUS_SEND);
    #(50us);
    check(phy.status_datagrams == status_before, "no status datagram while the link is down");
    expect_reg(DROPPED_DATAGRAMS, 32'd1);
    expect_reg(IRQ_STATUS, IRQ_RECORDS_DROPPED | IRQ_DATAGRAM_DROPPED,
               IRQ_RECORDS_DROPPED | IRQ_DATAGRAM_DROPPED);

    phy.set_link(1'b1, 2'd2);
    log_line("link up at the PHY");
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 2000.0, seen, waited_us);
    check(seen && waited_us <= LINK_NOTICE_US + 10.0,
          $sformatf("LINK_UP rose %0.1f us after the link returned, at most %0.1f us", waited_us,
                    LINK_NOTICE_US));
    expect_reg(STATUS, 32'h80D0, STATUS_PHY_READY | STATUS_LINK);
    send_frame(3, "exact", "earlier_drop=1");
    quiesce();
    link_totals(4);
    expect_counters(0, 1, 0, 0, 1);
  endtask

  // 100 Mb/s and back, then half duplex and back. Each change renegotiates,
  // so the poll finds a latched loss while LINK_UP stays high.
  task automatic test_poll_link_100();
    bit  seen;
    real waited_us;
    int  frames_before;
    int  replies;
    start_polled_link();
    send_frame(0);
    quiesce(20.0);

    wait_phy_read(5'd10);
    phy.set_link(1'b1, 2'd1);
    log_line("link 100 at the PHY");
    wait_status(STATUS_LINK, 32'hB0, 2000.0, seen, waited_us);
    check(seen && waited_us <= LINK_NOTICE_US + 10.0,
          $sformatf("LINK_SPEED 100 Mb/s seen %0.1f us after the change, at most %0.1f us", waited_us,
                    LINK_NOTICE_US));
    expect_reg(PHY_LINK, {7'h0, 1'b1, 4'h0, 1'b1, 2'd1, 1'b1, BMSR_LINK});
    expect_reg(LINK_DOWNS, 32'd1);
    expect_reg(IRQ_STATUS, IRQ_LINK_CHANGE, IRQ_LINK_CHANGE);
    send_frame(1, "none", "dropped=1");
    quiesce(20.0);

    wait_phy_read(5'd10);
    phy.set_link(1'b1, 2'd2);
    log_line("link 1000 at the PHY");
    wait_status(STATUS_LINK, 32'hD0, 2000.0, seen, waited_us);
    check(seen, "LINK_SPEED back at 1000 Mb/s");
    expect_reg(LINK_DOWNS, 32'd2);
    send_frame(2, "exact", "earlier_drop=1");
    quiesce(20.0);

    wait_phy_read(5'd10);
    phy.set_link(1'b1, 2'd2, 1'b0);
    log_line("half duplex at the PHY");
    wait_status(STATUS_LINK, 32'h50, 2000.0, seen, waited_us);
    check(seen, "half duplex seen");
    expect_reg(PHY_LINK, {7'h0, 1'b1, 4'h0, 1'b0, 2'd2, 1'b1, BMSR_LINK});
    read_value(RX_FRAMES, frames_before);
    replies = phy.arp_replies;
    phy.arp_request(phy.local_ip);
    phy.rx_wait_idle();
    send_frame(3, "none", "dropped=1");
    quiesce(20.0);
    expect_reg(RX_FRAMES, 32'(frames_before));
    check(phy.arp_replies == replies, "ARP request on a half-duplex link not answered");

    wait_phy_read(5'd10);
    phy.set_link(1'b1, 2'd2, 1'b1);
    wait_status(STATUS_LINK, 32'hD0, 2000.0, seen, waited_us);
    check(seen, "full duplex seen again");
    phy.arp_request(phy.local_ip);
    phy.rx_wait_idle();
    #(20us);
    expect_reg(RX_FRAMES, 32'(frames_before + 1));
    check(phy.arp_replies == replies + 1, "ARP request answered once the link is usable again");
    send_frame(4, "exact", "earlier_drop=1");
    quiesce();
    expect_reg(IRQ_STATUS, IRQ_RECORDS_DROPPED, IRQ_RECORDS_DROPPED);
    link_totals(5);
    expect_counters(0, 0, 0, 0, 4);
  endtask

  function automatic int list_datagrams(input int list_records);
    return list_records <= 0 ? 1 : (list_records + RECORDS_PER_DATAGRAM - 1) / RECORDS_PER_DATAGRAM;
  endfunction

  // records of an object list, by datagram index
  function automatic int records_of(input int list_records, input int index);
    int datagrams;
    datagrams = list_datagrams(list_records);
    if (index >= datagrams) return -1;
    if (index < datagrams - 1) return RECORDS_PER_DATAGRAM;
    return list_records - RECORDS_PER_DATAGRAM * (datagrams - 1);
  endfunction

  // datagrams of one frame number seen whole at the PHY, and its list size
  int  watch_number = -1;
  int  watch_whole = 0;
  int  watch_list_records = -1;

  always @(phy.object_received) begin
    if (int'(phy.last_object_frame) == watch_number) begin
      watch_whole++;
      watch_list_records = int'(phy.last_list_records);
    end
  end

  // A pixel reset while datagram 1 of a list is on the wire: that datagram
  // completes, every datagram already committed behind it is dropped and
  // counted with its records, and records not yet written are not counted.
  task automatic test_loss_pix_reset();
    int dropped_datagrams;
    int dropped_records;
    int expected_records;
    int record_count;
    start_inband_link();
    send_frame(0);
    load_frame(1);
    frame_gap();
    watch_number = accepted + 1;
    send_loaded(1, "prefix", "");
    wait (phy.object_on_wire && phy.object_wire_index == 1);
    set_control(PIX_RESET, 1'b1);
    log_line("pix reset during datagram 1");
    #(100us);
    set_control(PIX_RESET, 1'b0);
    pending_number = -1;
    #(50us);
    read_value(DROPPED_DATAGRAMS, dropped_datagrams);
    read_value(DROPPED_RECORDS, dropped_records);
    log_line($sformatf("pix reset loss whole=%0d list_records=%0d datagrams=%0d records=%0d", watch_whole,
                       watch_list_records, dropped_datagrams, dropped_records));
    check(watch_whole == 2, $sformatf("%0d datagrams of the list arrived whole, expected 0 and 1", watch_whole));
    expected_records = 0;
    for (int i = 0; i < dropped_datagrams; i++) begin
      record_count = records_of(watch_list_records, watch_whole + i);
      if (record_count < 0) begin
        fail($sformatf("%0d datagrams counted as dropped, the list has only %0d after the last sent",
                       dropped_datagrams, i));
        break;
      end
      expected_records += record_count;
    end
    check(dropped_records == expected_records,
          $sformatf("DROPPED_RECORDS %0d for %0d dropped datagrams holding %0d records", dropped_records,
                    dropped_datagrams, expected_records));
    if (dropped_datagrams > 0)
      expect_reg(IRQ_STATUS, IRQ_DATAGRAM_DROPPED | IRQ_RECORDS_DROPPED,
                 IRQ_DATAGRAM_DROPPED | IRQ_RECORDS_DROPPED);
    load_frame(2);
    #(30us);
    send_loaded(2, "exact", "");
    check_recovery(accepted);
    send_frame(3);
    quiesce();
    link_totals(4);
    expect_counters(0, dropped_datagrams, 0, 0, 0);
  endtask

  // A transmit reset while datagram 1 is on the wire cuts it, drops the
  // datagrams behind it and counts them; a status request during the reset
  // is counted as a dropped datagram.
  task automatic test_loss_tx_reset();
    int status_before;
    int dropped_datagrams;
    start_inband_link();
    send_frame(0);
    load_frame(1);
    frame_gap();
    watch_number = accepted + 1;
    send_loaded(1, "prefix", "dropped=1");
    wait (phy.object_on_wire && phy.object_wire_index == 1);
    phy.allowed_truncations = 1;
    set_control(TX_RESET, 1'b1);
    phy.expect_id_zero = 1'b1;
    log_line("tx reset during datagram 1");
    #(20us);
    status_before = phy.status_datagrams;
    reg_write(CONTROL, control | STATUS_SEND);
    #(100us);
    pending_number = -1;
    check(phy.status_datagrams == status_before, "no status datagram in a transmit reset");
    set_control(TX_RESET, 1'b0);
    phy.expect_id_zero = 1'b1;
    log_line("tx reset released");
    #(20us);
    read_value(DROPPED_DATAGRAMS, dropped_datagrams);
    log_line($sformatf("tx reset loss whole=%0d list_records=%0d datagrams=%0d", watch_whole,
                       watch_list_records, dropped_datagrams));
    check(dropped_datagrams >= 2 && watch_whole + dropped_datagrams - 1
                                    <= list_datagrams(watch_list_records),
          $sformatf("DROPPED_DATAGRAMS %0d: the cut datagram 1 and the status request at least, %0d of %0d sent whole",
                    dropped_datagrams, watch_whole, list_datagrams(watch_list_records)));
    expect_reg(IRQ_STATUS, IRQ_DATAGRAM_DROPPED | IRQ_RECORDS_DROPPED,
               IRQ_DATAGRAM_DROPPED | IRQ_RECORDS_DROPPED);
    send_frame(2, "exact", "earlier_drop=any");
    quiesce();
    link_totals(3);
    expect_counters(0, dropped_datagrams, 0, 0, 0);
  endtask

  // Eight ARP requests while a 22-record datagram is on the wire: four wait
  // for their replies and the other four are dropped and counted. Then two
  // requests wait while the link fails, and both are dropped and counted.
  task automatic test_loss_arp();
    bit  seen;
    real waited_us;
    int  replies;
    int  frames_before;
    int  dropped_datagrams;
    start_inband_link();
    send_frame(0);
    quiesce(20.0);
    reg_write(IRQ_STATUS, 32'hFFF);
    read_value(RX_FRAMES, frames_before);
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "exact", "");
      begin
        wait (phy.object_on_wire && phy.object_wire_index == 0);
        replies = phy.arp_replies;
        for (int i = 0; i < 8; i++) phy.arp_request(phy.local_ip);
        log_line("eight ARP requests");
        phy.rx_wait_idle();
        check(phy.in_frame && phy.object_on_wire && phy.arp_replies == replies,
              "all eight requests received while datagram 0 is on the wire");
      end
    join
    quiesce(50.0);
    check(phy.arp_replies == replies + 4, $sformatf("%0d ARP replies for eight requests, four expected",
                                                    phy.arp_replies - replies));
    expect_reg(RX_FRAMES, 32'(frames_before + 8));
    expect_reg(ARP_DROPPED, 32'd4);
    expect_reg(IRQ_STATUS, IRQ_DATAGRAM_DROPPED, IRQ_DATAGRAM_DROPPED);

    // two requests waiting behind datagram 0 when the link fails
    load_frame(2);
    frame_gap();
    watch_number = accepted + 1;
    watch_whole = 0;
    fork
      send_loaded(2, "prefix", "dropped=1");
      begin
        wait (phy.object_on_wire && phy.object_wire_index == 0);
        replies = phy.arp_replies;
        for (int i = 0; i < 2; i++) phy.arp_request(phy.local_ip);
        phy.rx_wait_idle();
        phy.set_link(1'b0, 2'd2);
        log_line("link down with two ARP requests waiting");
        wait_status(STATUS_LINK_UP, 32'h0, 20.0, seen, waited_us);
        check(seen && phy.object_on_wire, "link seen down while datagram 0 is on the wire");
      end
    join
    #(100us);
    phy.set_link(1'b1, 2'd2);
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 20.0, seen, waited_us);
    #(50us);
    check(phy.arp_replies == replies, "no reply to the requests dropped with the link");
    expect_reg(ARP_DROPPED, 32'd6);
    read_value(DROPPED_DATAGRAMS, dropped_datagrams);
    check(watch_whole == 1 && dropped_datagrams < list_datagrams(watch_list_records),
          $sformatf("%0d datagrams of the list sent whole and %0d dropped", watch_whole, dropped_datagrams));
    send_frame(3, "exact", "earlier_drop=any");
    quiesce();
    link_totals(4);
    expect_counters(0, dropped_datagrams, 0, 6, 1);
    check_status_counters();
  endtask

  // Raw windows given up by a pixel reset while armed and dropped because
  // the link is down, each counted, then a window sent whole.
  task automatic test_loss_raw();
    bit  seen;
    real waited_us;
    start_inband_link();
    send_frame(0);
    quiesce(20.0);
    reg_write(RAW_X, 32'd2);
    reg_write(RAW_Y, 32'd5);
    reg_write(RAW_WIDTH, 32'd16);
    reg_write(RAW_HEIGHT, 32'd20);

    // armed, then a pixel reset
    reg_write(CONTROL, control | RAW_ARM);
    expect_reg(STATUS, STATUS_RAW_BUSY, STATUS_RAW_BUSY);
    set_control(PIX_RESET, 1'b1);
    log_line("pix reset with the raw window armed");
    #(20us);
    set_control(PIX_RESET, 1'b0);
    #(10us);
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    expect_reg(RAW_DROPPED, 32'd1);
    expect_reg(IRQ_STATUS, IRQ_DATAGRAM_DROPPED, IRQ_DATAGRAM_DROPPED);
    send_frame(1);
    check_recovery(accepted);

    // armed and captured while the link is down
    phy.set_link(1'b0, 2'd2);
    wait_status(STATUS_LINK_UP, 32'h0, 20.0, seen, waited_us);
    check(seen, "link down from the in-band status");
    reg_write(CONTROL, control | RAW_ARM);
    send_frame(2, "none", "dropped=1");
    #(400us);
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    expect_reg(RAW_DROPPED, 32'd2);
    phy.set_link(1'b1, 2'd2);
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 20.0, seen, waited_us);
    check(seen, "link up again from the in-band status");

    // and whole
    reg_write(CONTROL, control | RAW_ARM);
    log_line($sformatf("expect_raw number=%0d frame=3", accepted + 1));
    send_frame(3, "exact", "earlier_drop=1");
    quiesce(200.0);
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    check(phy.raw_datagrams >= 1, "raw window sent after the losses");
    link_totals(4);
    expect_counters(0, 0, 2, 0, 1);
  endtask

  // Frames seen whole at the PHY in wire order: the datagram type (0 for an
  // ARP reply), frame number and index.
  localparam int WIRE_ARP = 0;
  localparam int WIRE_OBJECT = 1;
  localparam int WIRE_STATUS = 2;
  localparam int WIRE_RAW = 3;

  int wire_kind [$];
  int wire_number [$];
  int wire_index [$];

  task automatic note_wire(input int kind);
    wire_kind.push_back(kind);
    wire_number.push_back(kind == WIRE_ARP ? 0 : int'({phy.frame_bytes[57], phy.frame_bytes[56],
                                                       phy.frame_bytes[55], phy.frame_bytes[54]}));
    wire_index.push_back(kind == WIRE_ARP ? 0 : int'({phy.frame_bytes[53], phy.frame_bytes[52]}));
  endtask

  always @(phy.object_received) note_wire(WIRE_OBJECT);
  always @(phy.status_received) note_wire(WIRE_STATUS);
  always @(phy.raw_received) note_wire(WIRE_RAW);
  always @(phy.arp_received) note_wire(WIRE_ARP);

  function automatic string wire_text(input int first, input int last);
    string text;
    text = "";
    for (int i = first; i <= last && i < wire_kind.size(); i++) begin
      case (wire_kind[i])
        WIRE_OBJECT: text = {text, $sformatf(" object%0d.%0d", wire_number[i], wire_index[i])};
        WIRE_STATUS: text = {text, " status"};
        WIRE_RAW:    text = {text, $sformatf(" raw%0d.%0d", wire_number[i], wire_index[i])};
        default:     text = {text, " arp"};
      endcase
    end
    return text;
  endfunction

  function automatic int wire_count(input int first, input int kind, input int number = -1);
    int count;
    count = 0;
    for (int i = first; i < wire_kind.size(); i++)
      if (wire_kind[i] == kind && (number < 0 || wire_number[i] == number)) count++;
    return count;
  endfunction

  // A raw window of 960 x 2 groups on rows 10 and 11 is armed before a 960 x
  // 12 frame whose list is 24 datagrams. While object datagram 2 is on the
  // wire, two STATUS_SEND writes and two ARP requests arrive. The arbiter
  // picks object datagrams first at every boundary, so the list goes out
  // back to back, the status datagram that waited goes next, both ARP
  // replies go ahead of the raw datagrams still waiting, and every other
  // datagram is sent once.
  task automatic test_objects_first();
    int number;
    int start;
    int first;
    int last;
    int datagrams;
    int arp_after;
    bit in_order;
    bit raw_early;
    start_after_reset();
    send_frame(0);
    quiesce(20.0);
    check(cam_valid === 1'b1, "CAM_VALID high before the frame with the other traffic");
    reg_write(RAW_X, 32'd0);
    reg_write(RAW_Y, 32'd10);
    reg_write(RAW_HEIGHT, 32'd2);
    reg_write(RAW_WIDTH, 32'd960);
    reg_write(CONTROL, control | RAW_ARM);
    expect_reg(STATUS, STATUS_RAW_BUSY, STATUS_RAW_BUSY);
    number = accepted + 1;
    log_line($sformatf("expect_raw number=%0d frame=1", number));
    start = wire_kind.size();
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "exact", "");
      begin
        wait (phy.object_on_wire && phy.object_wire_index == 2);
        fork
          begin
            reg_write(CONTROL, control | STATUS_SEND);
            reg_write(CONTROL, control | STATUS_SEND);
          end
          begin
            phy.arp_request(phy.local_ip);
            phy.arp_request(phy.local_ip);
            phy.rx_wait_idle();
          end
        join
        check(phy.object_on_wire && phy.object_wire_index == 2,
              "status and ARP requests made while object datagram 2 is on the wire");
      end
    join
    quiesce(200.0);

    // the list back to back, in index order
    first = -1;
    last = -1;
    for (int i = start; i < wire_kind.size(); i++)
      if (wire_kind[i] == WIRE_OBJECT && wire_number[i] == number) begin
        if (first < 0) first = i;
        last = i;
      end
    datagrams = list_datagrams(list_count(number));
    in_order = first >= 0 && last - first + 1 == datagrams;
    for (int i = first; in_order && i <= last; i++)
      in_order = wire_kind[i] == WIRE_OBJECT && wire_number[i] == number && wire_index[i] == i - first;
    log_line($sformatf("wire order%s", wire_text(start, wire_kind.size() - 1)));
    check(in_order, $sformatf("object datagrams 0 to %0d of frame number %0d back to back, wire order from the first:%s",
                              datagrams - 1, number, wire_text(first < 0 ? start : first, last)));

    // the others after the list, each by its priority
    check(last >= 0 && last + 1 < wire_kind.size() && wire_kind[last + 1] == WIRE_STATUS,
          $sformatf("the status datagram that waited goes first after the list, wire order after it:%s",
                    wire_text(last + 1, last + 4)));
    arp_after = 0;
    raw_early = 1'b0;
    for (int i = last + 1; last >= 0 && i < wire_kind.size(); i++) begin
      if (wire_kind[i] == WIRE_ARP) arp_after++;
      if (wire_kind[i] == WIRE_RAW && arp_after < 2) raw_early = 1'b1;
    end
    check(arp_after == 2 && !raw_early,
          $sformatf("both ARP replies after the list and ahead of the raw datagrams still waiting:%s",
                    wire_text(last + 1, wire_kind.size() - 1)));
    check(wire_count(start, WIRE_STATUS) == 2 && wire_count(start, WIRE_ARP) == 2
          && wire_count(start, WIRE_RAW, number) == 11,
          $sformatf("2 status datagrams, 2 ARP replies and 11 raw datagrams, seen %0d, %0d and %0d",
                    wire_count(start, WIRE_STATUS), wire_count(start, WIRE_ARP), wire_count(start, WIRE_RAW, number)));
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    expect_reg(DROPPED_DATAGRAMS, 32'h0);
    expect_reg(RAW_DROPPED, 32'h0);
    expect_reg(ARP_DROPPED, 32'h0);
    check_totals(2);
  endtask

  // Records dropped while the in-band link is down set flag 5 in the next
  // frame that writes its datagram 0. A pixel reset between the two frames
  // leaves the held dropped-record count, so flag 5 stays pending.
  task automatic test_flag5_across_pix_reset();
    bit  seen;
    real waited_us;
    int  dropped;
    int  number;
    start_inband_link();
    send_frame(0);
    quiesce(20.0);
    phy.set_link(1'b0, 2'd2);
    wait_status(STATUS_LINK_UP, 32'h0, 20.0, seen, waited_us);
    check(seen, "link down from the in-band status");
    send_frame(1, "none", "dropped=1");
    #(300us);
    read_value(DROPPED_RECORDS, dropped);
    check(dropped > 0, $sformatf("records of frame number 2 dropped while the link is down: %0d", dropped));
    phy.set_link(1'b1, 2'd2);
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 20.0, seen, waited_us);
    check(seen, "link up again from the in-band status");
    set_control(PIX_RESET, 1'b1);
    log_line("pix reset with flag 5 pending");
    #(5us);
    set_control(PIX_RESET, 1'b0);
    #(20us);
    send_frame(2, "exact", "earlier_drop=1");
    number = accepted;
    check_recovery(number);
    quiesce();
    check(list_flags.exists(number) && list_flags[number] == 16'h0021,
          $sformatf("datagram 0 of frame number %0d has flags %04x, 0021 expected", number,
                    list_flags.exists(number) ? list_flags[number] : 16'hFFFF));
    expect_reg(IRQ_STATUS, IRQ_RECORDS_DROPPED, IRQ_RECORDS_DROPPED);
    link_totals(3);
    expect_counters(0, 0, 0, 0, 1);
  endtask

  // One window sent since ctl reset, so the arm toggle into the pixel domain
  // stands at 1. After a pixel reset, frame A is accepted and RAW_ARM is
  // written 3 us after its FV rise, while RAW_BUSY is low. The window is
  // that of frame B, the next accepted frame, and no window of A is sent.
  task automatic test_raw_arm_after_pix_reset();
    int  start;
    int  number_a;
    int  number_b;
    real fv_time;
    start_after_reset();
    reg_write(RAW_X, 32'd0);
    reg_write(RAW_WIDTH, 32'd16);
    reg_write(RAW_HEIGHT, 32'd8);
    reg_write(RAW_Y, 32'd24);
    reg_write(CONTROL, control | RAW_ARM);
    log_line("expect_raw number=1 frame=0");
    send_frame(0);
    quiesce(100.0);
    check(phy.raw_datagrams == 1, $sformatf("%0d raw datagrams for the window of frame number 1", phy.raw_datagrams));
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);

    set_control(PIX_RESET, 1'b1);
    log_line("pix reset with no window armed");
    #(5us);
    set_control(PIX_RESET, 1'b0);
    #(20us);
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    start = wire_kind.size();
    number_a = accepted + 1;
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "exact", "");
      begin
        @(camera.frame_started);
        fv_time = $realtime;
        #(1us);
        reg_write(CONTROL, control | RAW_ARM);
        log_line($sformatf("raw arm us=%0.3f after fv", ($realtime - fv_time) / 1.0e6));
      end
    join
    check_recovery(number_a);
    number_b = accepted + 1;
    log_line($sformatf("expect_raw number=%0d frame=2", number_b));
    send_frame(2);
    quiesce(100.0);
    check(wire_count(start, WIRE_RAW, number_a) == 0 && wire_count(start, WIRE_RAW, number_b) == 1,
          $sformatf("raw datagrams of frame A (number %0d) %0d and of frame B (number %0d) %0d, expected 0 and 1",
                    number_a, wire_count(start, WIRE_RAW, number_a), number_b, wire_count(start, WIRE_RAW, number_b)));
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    expect_reg(RAW_DROPPED, 32'h0);
    check_totals(3);
  endtask

  // PHY_RST_N at power-up and after a ctl reset: low for 10 ms after the
  // reset ends, MDIO idle for 5 ms after it rises, PHY_READY, a host command
  // that waits for the PHY, and the link down until the first poll.
  task automatic check_phy_release(input string when, input real reset_end, input logic [31:0] host_data);
    real low_us;
    real first_us;
    bit  seen;
    real waited_us;
    wait (phy_rst_n === 1'b1);
    low_us = ($realtime - reset_end) / 1.0e6;
    #1;
    log_line($sformatf("phy reset %s low_after_ctl_us=%0.3f pulse_us=%0.3f", when, low_us,
                       phy.rst_pulses_ns[$] / 1000.0));
    check(low_us >= PHY_RESET_US && low_us <= PHY_RESET_US + 20.0,
          $sformatf("PHY_RST_N rose %0.3f us after the %s ctl reset ended, %0.0f us stated",
                    low_us, when, PHY_RESET_US));
    check(phy.short_resets == 0, "no PHY reset pulse shorter than 10 ms");
    #(PHY_READY_US * 1us - 100us);
    check(phy.first_mdc_ns < 0.0, $sformatf("no MDC edge in the %0.0f us after PHY_RST_N rose", PHY_READY_US - 100.0));
    expect_reg(STATUS, 32'h0, STATUS_PHY_READY | STATUS_LINK_UP);
    expect_reg(MDIO_CMD, 32'h8000_0000, 32'h8000_0000);
    wait_status(STATUS_PHY_READY, STATUS_PHY_READY, 300.0, seen, waited_us);
    wait (phy.first_mdc_ns >= 0.0);
    first_us = phy.first_mdc_ns / 1000.0;
    log_line($sformatf("phy reset %s first_mdc_us=%0.3f", when, first_us));
    check(first_us >= PHY_READY_US && first_us <= PHY_READY_US + 20.0,
          $sformatf("first MDIO access %0.3f us after PHY_RST_N rose after the %s reset, %0.0f us stated",
                    first_us, when, PHY_READY_US));
    check(phy.early_accesses == 0, "no MDIO frame before the PHY is ready");
    wait_mdio();
    expect_reg(MDIO_DATA, host_data);
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 2000.0, seen, waited_us);
    check(seen && $realtime - reset_end <= (PHY_RESET_US + PHY_READY_US + POLL_US + MDIO_FRAME_US + 20.0) * 1.0e6,
          $sformatf("link up %0.1f us after the %s ctl reset", ($realtime - reset_end) / 1.0e6, when));
  endtask

  task automatic test_phy_reset();
    real reset_end;
    if (phy_reset_us != PHY_RESET_US || phy_ready_us != PHY_READY_US) begin
      fail($sformatf("this build sets the PHY figures to %0.0f and %0.0f us, the stated ones are %0.0f and %0.0f us",
                     phy_reset_us, phy_ready_us, PHY_RESET_US, PHY_READY_US));
      return;
    end
    real_phy();
    camera.stop_clock();
    #(10ns);
    check(phy_rst_n === 1'b0, "PHY_RST_N low at power-up");
    board_reset(2.0);
    reset_end = ctl_release;
    reg_write(MDIO_CMD, {1'b1, 1'b1, 5'd1, 4'd0, 5'd3, 16'h0});
    #(1ms);
    check(phy_rst_n === 1'b0, "PHY_RST_N low 1 ms after ctl reset");
    expect_reg(MDIO_CMD, 32'h8000_0000, 32'h8000_0000);
    check_phy_release("power-up", reset_end, 32'h1622);

    // ctl reset
    reset_n = 1'b0;
    epoch++;
    log_line("ctl reset");
    #(100ns);
    check(phy_rst_n === 1'b0, "PHY_RST_N low in ctl reset");
    check(phy.in_reset, "PHY in reset");
    #(1us);
    reset_n = 1'b1;
    reset_release = $realtime;
    wait_ctl_out_of_reset();
    ctl_release = $realtime;
    reset_end = ctl_release;
    expect_reg(ID, 32'h4C4D_5044);
    expect_reg(STATUS, 32'h0, STATUS_PHY_READY | STATUS_LINK_UP);
    reg_write(MDIO_CMD, {1'b1, 1'b1, 5'd1, 4'd0, 5'd2, 16'h0});
    check_phy_release("second", reset_end, 32'h0022);
    check(phy.rst_pulses_ns.size() == 2, $sformatf("%0d PHY reset pulses, two expected", phy.rst_pulses_ns.size()));
  endtask

  // RAW_WIDTH times RAW_HEIGHT at the capture memory's 2,048 groups is
  // accepted and captured whole; one past it is refused and the register
  // keeps its value. Refused writes go round the logged writes, because the
  // check replays every logged write as applied.
  task automatic refused_write(input logic [14:0] address, input logic [31:0] data,
                               input logic [31:0] kept);
    host.write(address, data);
    log_line($sformatf("refused %04x %08x", address, data));
    expect_reg(address, kept);
    expect_reg(IRQ_STATUS, IRQ_RAW_REFUSED, IRQ_RAW_REFUSED);
    reg_write(IRQ_STATUS, IRQ_RAW_REFUSED);
  endtask

  task automatic accepted_write(input logic [14:0] address, input logic [31:0] data,
                                input logic [31:0] value);
    reg_write(address, data);
    expect_reg(address, value);
    expect_reg(IRQ_STATUS, 32'h0, IRQ_RAW_REFUSED);
  endtask

  // in-band status, poll stopped, so the poll never adds to LINK_DOWNS
  task automatic start_inband_link();
    bit  seen;
    real waited_us;
    extra(LINK_CONTROL, 32'h201);
    start_after_reset();
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 100.0, seen, waited_us);
    check(seen, "link up from the in-band status");
  endtask

  task automatic test_raw_refuse();
    start_inband_link();
    send_frame(0);
    quiesce(20.0);
    expect_reg(IRQ_STATUS, 32'h0, IRQ_RAW_REFUSED);

    // at the limit and one past it, from either register
    accepted_write(RAW_HEIGHT, 32'd32, 32'd32);
    accepted_write(RAW_WIDTH, 32'd64, 32'd64);
    refused_write(RAW_HEIGHT, 32'd33, 32'd32);
    refused_write(RAW_WIDTH, 32'd65, 32'd64);
    accepted_write(RAW_HEIGHT, 32'd1, 32'd1);
    accepted_write(RAW_WIDTH, 32'd2000, 32'd960);
    accepted_write(RAW_HEIGHT, 32'd2, 32'd2);
    refused_write(RAW_HEIGHT, 32'd3, 32'd2);
    accepted_write(RAW_WIDTH, 32'd1, 32'd1);
    accepted_write(RAW_HEIGHT, 32'd2048, 32'd2048);
    refused_write(RAW_WIDTH, 32'd2, 32'd1);
    refused_write(RAW_HEIGHT, 32'd2049, 32'd2048);

    // shrink first: 64 x 32 from 32 x 64
    accepted_write(RAW_HEIGHT, 32'd64, 32'd64);
    accepted_write(RAW_WIDTH, 32'd32, 32'd32);
    refused_write(RAW_WIDTH, 32'd64, 32'd32);
    accepted_write(RAW_HEIGHT, 32'd32, 32'd32);
    accepted_write(RAW_WIDTH, 32'd64, 32'd64);

    // 2,048 groups captured: the whole width of the frame, 32 of its rows
    reg_write(RAW_X, 32'd0);
    reg_write(RAW_Y, 32'd8);
    refused_write(RAW_HEIGHT, 32'd33, 32'd32);
    reg_write(CONTROL, control | RAW_ARM);
    log_line("expect_raw number=2 frame=1");
    send_frame(1);
    quiesce(300.0);
    expect_reg(STATUS, 32'h0, STATUS_RAW_BUSY);
    check(phy.raw_datagrams == 12, $sformatf("%0d raw datagrams for 2,048 groups, 12 expected", phy.raw_datagrams));
    link_totals(2);
    expect_counters(0, 0, 0, 0, 0);
  endtask

  // Column table against the frame in the pipeline (design review D7). A
  // write after ENABLE is cleared, while an accepted frame is still in the
  // pipeline, is refused and that frame is processed with the old table.
  // Once PIPE_BUSY reads low the write is taken and applies to the next
  // frame. A pixel reset also ends the busy time of a frame.
  int brightest_column = 0;

  task automatic find_brightest_column();
    int best;
    int sum;
    best = -1;
    for (int x = 0; x < 4 * width; x++) begin
      sum = 0;
      for (int y = 0; y < height; y++) begin
        logic [11:0] value;
        value = camera.pixels[y * width + x / 4][12 * (x % 4) +: 12];
        if (value > 12'd1000) sum += int'(value);
      end
      if (sum > best) begin
        best = sum;
        brightest_column = x;
      end
    end
    log_line($sformatf("brightest column=%0d", brightest_column));
  endtask

  task automatic poll_pipe_idle(input real limit_us, output real waited_us);
    bit seen;
    wait_status(STATUS_PIPE_BUSY, 32'h0, limit_us, seen, waited_us);
    check(seen, $sformatf("PIPE_BUSY low within %0.0f us", limit_us));
  endtask

  task automatic test_coltab_busy();
    logic [14:0] address;
    logic [31:0] original;
    real         waited_us;
    bit          seen;
    extra(LINK_CONTROL, 32'h201);
    power_up();
    expect_reg(STATUS, STATUS_PIPE_BUSY, STATUS_PIPE_BUSY);
    configure();
    #(20us);
    if ($realtime < reset_release + 150us) #(reset_release + 150us - $realtime);
    wait_status(STATUS_LINK_UP, STATUS_LINK_UP, 100.0, seen, waited_us);
    check(seen, "link up from the in-band status");
    expect_reg(STATUS, STATUS_PIPE_BUSY, STATUS_PIPE_BUSY);
    send_frame(0);
    load_frame(1);
    find_brightest_column();
    address = COLUMN_OFFSET + 15'(brightest_column);
    reg_read(address, original);
    frame_gap();
    fork
      send_loaded(1, "exact", "");
      begin
        wait (camera.current_row == 10);
        set_control(ENABLE, 1'b0);
        reg_write(IRQ_STATUS, IRQ_COLTAB_REJECT);
        expect_reg(STATUS, STATUS_PIPE_BUSY, STATUS_PIPE_BUSY);
        reg_write(address, 32'h180);
        log_line("column write with a frame in the pipeline");
        expect_reg(IRQ_STATUS, IRQ_COLTAB_REJECT, IRQ_COLTAB_REJECT);
        expect_reg(address, original);
      end
    join
    wait_pending_list();
    poll_pipe_idle(100.0, waited_us);
    reg_write(IRQ_STATUS, IRQ_COLTAB_REJECT);
    reg_write(address, 32'h180);
    expect_reg(IRQ_STATUS, 32'h0, IRQ_COLTAB_REJECT);
    expect_reg(address, 32'h180);
    set_control(ENABLE, 1'b1);
    send_frame(1);

    // a pixel reset ends the busy time of the frame it abandons
    load_frame(2);
    frame_gap();
    fork
      send_loaded(2, "none", "dropped=0");
      begin
        wait (camera.current_row == 10);
        set_control(ENABLE, 1'b0);
        expect_reg(STATUS, STATUS_PIPE_BUSY, STATUS_PIPE_BUSY);
        set_control(PIX_RESET, 1'b1);
        log_line("pix reset with a frame in the pipeline");
        poll_pipe_idle(20.0, waited_us);
        reg_write(address, 32'h0F0);
        expect_reg(IRQ_STATUS, 32'h0, IRQ_COLTAB_REJECT);
        expect_reg(address, 32'h0F0);
      end
    join
    load_frame(3);
    #(30us);
    set_control(PIX_RESET, 1'b0);
    set_control(ENABLE, 1'b1);
    #(20us);
    send_loaded(3, "exact", "");
    check_recovery(accepted);
    quiesce();
    link_totals(5);
  endtask

  // Pixel resets swept across the commit of a datagram. Whatever the clock
  // in which the reset lands, every datagram committed before it is either
  // sent or dropped and counted with its records, so the counters must equal
  // the commits seen at the buffer's write port less the datagrams sent. The
  // sweep must land at least one reset within three pixel clocks after a
  // commit, the case that the buffer once lost without a count. PIX_RESET is
  // used and not a loss of lock, because the camera stops its clock with the
  // lock and no commit could then come close to the reset.
`ifndef NETLIST
  int  commits = 0;
  real commit_times[$];
  real pix_reset_rise = -1.0;

  always @(posedge dut.clk_pix) begin
    if (dut.obj_commit === 1'b1 && dut.rst_pix === 1'b0) begin
      commits++;
      commit_times.push_back($realtime);
    end
  end

  always @(posedge dut.rst_pix) pix_reset_rise = $realtime;
`endif

  localparam real PIX_PERIOD_PS = 13468.0;

  task automatic test_loss_commit_reset();
`ifndef NETLIST
    real write_to_reset = 2060000.0;
    real commit_gap;
    real target;
    real write_time;
    real after_commit;
    int  base_commits;
    int  total_datagrams;
    int  total_records;
    int  previous_datagrams;
    int  previous_records;
    int  expected;
    int  expected_records;
    int  near_hits;
    near_hits = 0;
    start_inband_link();

    // reference: commit spacing of datagrams 0 and 1 of case frame 0
    base_commits = commits;
    send_frame(0);
    quiesce(20.0);
    if (commits - base_commits < 2) begin
      fail($sformatf("case frame 0 gives %0d datagrams, the sweep needs two", commits - base_commits));
      return;
    end
    commit_gap = commit_times[base_commits + 1] - commit_times[base_commits];
    log_line($sformatf("commit gap ns=%0.1f", commit_gap / 1000.0));
    previous_datagrams = 0;
    previous_records = 0;

    for (int trial = 0; trial < 10; trial++) begin
      // reset aimed from 3 pixel clocks before commit 1 to 2.4 after it
      load_frame(0);
      frame_gap();
      watch_number = accepted + 1;
      watch_whole = 0;
      watch_list_records = -1;
      base_commits = commits;
      pix_reset_rise = -1.0;
      fork
        send_loaded(0, "prefix", "");
        begin
          wait (commits == base_commits + 1);
          target = commit_times[base_commits] + commit_gap + (trial * 0.6 - 3.0) * PIX_PERIOD_PS;
          write_time = target - write_to_reset;
          if (write_time > $realtime) #(write_time - $realtime);
          write_time = $realtime;
          set_control(PIX_RESET, 1'b1);
        end
      join
      pending_number = -1;
      wait (pix_reset_rise >= 0.0);
      write_to_reset = pix_reset_rise - write_time;
      #(50us);
      load_frame(1);
      set_control(PIX_RESET, 1'b0);
      #(20us);

      read_value(DROPPED_DATAGRAMS, total_datagrams);
      read_value(DROPPED_RECORDS, total_records);
      expected = commits - base_commits - watch_whole;
      expected_records = 0;
      for (int i = watch_whole; i < commits - base_commits; i++)
        expected_records += records_of(watch_list_records, i);
      after_commit = (pix_reset_rise - commit_times[commits - 1]) / PIX_PERIOD_PS;
      if (commits - base_commits >= 2 && after_commit <= 3.0) near_hits++;
      log_line($sformatf("commit sweep trial=%0d commits=%0d sent=%0d reset_after_last_commit_clocks=%0.2f dropped=%0d records=%0d",
                         trial, commits - base_commits, watch_whole, after_commit,
                         total_datagrams - previous_datagrams, total_records - previous_records));
      check(total_datagrams - previous_datagrams == expected,
            $sformatf("trial %0d: DROPPED_DATAGRAMS grew by %0d, %0d committed and not sent",
                      trial, total_datagrams - previous_datagrams, expected));
      check(total_records - previous_records == expected_records,
            $sformatf("trial %0d: DROPPED_RECORDS grew by %0d, the dropped datagrams hold %0d",
                      trial, total_records - previous_records, expected_records));
      previous_datagrams = total_datagrams;
      previous_records = total_records;

      send_loaded(1, "exact", "");
      check_recovery(accepted);
    end
    check(near_hits > 0, $sformatf("%0d resets landed within three pixel clocks after a commit", near_hits));
    quiesce();
    link_totals(accepted);
`endif
  endtask

  // The sequences outside this file were written for a link taken from the
  // in-band status, which the PHY model drives unless a test turns it off.
  initial begin
    wait (test_started);
    if (!(test_name inside {"poll_link_up", "poll_link_down", "poll_link_100", "phy_reset", "loss_pix_reset",
                            "loss_commit_reset", "loss_tx_reset", "loss_arp", "loss_raw", "raw_refuse",
                            "coltab_busy", "mdio_host", "flag5_across_pix_reset"}))
      extra(LINK_CONTROL, 32'h301);
  end

  initial begin
    wait (test_started);
    if (test_name == "poll_link_up") begin
      test_known = 1'b1;
      test_poll_link_up();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "poll_link_down") begin
      test_known = 1'b1;
      test_poll_link_down();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "poll_link_100") begin
      test_known = 1'b1;
      test_poll_link_100();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "loss_pix_reset") begin
      test_known = 1'b1;
      test_loss_pix_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "loss_tx_reset") begin
      test_known = 1'b1;
      test_loss_tx_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "loss_arp") begin
      test_known = 1'b1;
      test_loss_arp();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "loss_raw") begin
      test_known = 1'b1;
      test_loss_raw();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "phy_reset") begin
      test_known = 1'b1;
      test_phy_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "raw_refuse") begin
      test_known = 1'b1;
      test_raw_refuse();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "coltab_busy") begin
      test_known = 1'b1;
      test_coltab_busy();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "loss_commit_reset") begin
      test_known = 1'b1;
      test_loss_commit_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "objects_first") begin
      test_known = 1'b1;
      test_objects_first();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "flag5_across_pix_reset") begin
      test_known = 1'b1;
      test_flag5_across_pix_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "raw_arm_after_pix_reset") begin
      test_known = 1'b1;
      test_raw_arm_after_pix_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mdio_host") begin
      test_known = 1'b1;
      test_mdio_host();
      test_finished = 1'b1;
    end
  end
