  // counts of the PHY at the last ctl reset, for TX_DATAGRAMS
  int base_object = 0;
  int base_status = 0;
  int base_raw = 0;

  task automatic check_datagram_total();
    logic [31:0] count;
    int          seen;
    reg_read(TX_DATAGRAMS, count);
    seen = phy.object_datagrams - base_object + phy.status_datagrams - base_status
           + phy.raw_datagrams - base_raw;
    if (count < 32'(seen) || count > 32'(seen + phy.truncated_frames))
      fail($sformatf("TX_DATAGRAMS %0d, the PHY saw %0d whole datagrams and %0d cut ones",
                     count, seen, phy.truncated_frames));
  endtask

  task automatic check_totals(input int frame_count, input int skipped = 0, input int geometry = 0,
                              input int withheld = 0, input int lock_losses = 0);
    expect_reg(FRAME_COUNT, 32'(frame_count));
    expect_reg(SKIPPED_FRAMES, 32'(skipped));
    expect_reg(GEOMETRY_ERRORS, 32'(geometry));
    expect_reg(WITHHELD_FRAMES, 32'(withheld));
    expect_reg(LOCK_LOSSES, 32'(lock_losses));
    reg_read(OVERFLOW_FRAMES, unused_data);
    reg_read(DROPPED_RECORDS, unused_data);
    check_datagram_total();
  endtask

  // STATUS fields while the camera runs and the link is up at 1000 Mb/s
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_00D3;
  localparam logic [31:0] STATUS_RUNNING_MASK = 32'h0000_33FB;

  task automatic check_running();
    check(cam_valid === 1'b1, "CAM_VALID high while frames arrive");
    expect_reg(STATUS, STATUS_RUNNING | {18'h0, lamp_status, 12'h0}, STATUS_RUNNING_MASK);
  endtask

  task automatic wait_cam_valid(input logic level, input real limit_us, output real waited_us);
    real start;
    start = $realtime;
    while (cam_valid !== level && $realtime - start < limit_us * 1.0e6) #(100ns);
    waited_us = ($realtime - start) / 1.0e6;
  endtask

  task automatic wait_status_datagrams(input int count, input real limit_us);
    real start;
    start = $realtime;
    while (phy.status_datagrams < count && $realtime - start < limit_us * 1.0e6) #(1us);
    if (phy.status_datagrams < count)
      fail($sformatf("status datagram %0d did not come within %0.0f us", count, limit_us));
  endtask

  // The list of the first frame processed after the camera returns must be
  // sent, and CAM_VALID must rise after it and not before.
  task automatic check_recovery(input int number);
    bit  arrived;
    real waited_us;
    wait_list(number, list_timeout_us, arrived);
    check(arrived, $sformatf("list of frame number %0d sent after recovery", number));
    if (!arrived) return;
    wait_cam_valid(1'b1, 200.0, waited_us);
    check(cam_valid === 1'b1, "CAM_VALID rises after the first list");
    check(cam_valid_rise_time >= list_done_time[number] - 1.0e6,
          $sformatf("CAM_VALID rose %0.1f us before the list of frame number %0d ended",
                    (list_done_time[number] - cam_valid_rise_time) / 1.0e6, number));
  endtask

  // The registers are written as soon as ctl is out of reset. The first FV
  // comes 150 us after RESET_N rises and 20 us after the last write.
  // The pixel reset must end within `limit_us` of the camera's return.
  real camera_back = 0.0;

  task automatic check_release(input real limit_us);
    camera_back = $realtime;
`ifndef NETLIST
    while (dut.rst_pix !== 1'b0 && $realtime - camera_back < 50.0e6) #(10ns);
    check(dut.rst_pix === 1'b0 && $realtime - camera_back <= limit_us * 1.0e6,
          $sformatf("pixel reset released %0.3f us after the camera returned, at most %0.2f us",
                    ($realtime - camera_back) / 1.0e6, limit_us));
`endif
  endtask

  task automatic start_after_reset();
    power_up();
    configure();
    #(20us);
    if ($realtime < reset_release + 150us) #(reset_release + 150us - $realtime);
  endtask

  // case frames back to back
  task automatic test_frames();
    start_after_reset();
    send_frames(0, frames);
    quiesce();
    check(cam_valid_rises == 1 && cam_valid_falls == 0, "CAM_VALID rose once and stayed high");
    check(list_done_time.exists(1) && cam_valid_rise_time >= list_done_time[1] - 1.0e6,
          "CAM_VALID rose after the first list");
    check(strobes == frames, $sformatf("%0d LIST_STROBE pulses for %0d lists", strobes, frames));
    check(irq_n === 1'b1, "IRQ_N high with every interrupt disabled");
    check_running();
    expect_reg(IRQ_STATUS, 32'h6, 32'h106);
    check_totals(frames);
  endtask

  // The case frame with the case registers, then again with each fit
  // threshold below. Each write lands between a list and the next FV, so it
  // takes effect in the frame that follows.
  localparam int FIT_STEPS = 2;
  localparam logic [31:0] FIT_STEP [FIT_STEPS] = '{32'd0, 32'd256};

  task automatic test_fit_steps();
    start_after_reset();
    send_frame(0);
    for (int step = 0; step < FIT_STEPS; step++) begin
      wait_pending_list();
      reg_write(15'h02B, FIT_STEP[step]);
      expect_reg(15'h02B, FIT_STEP[step]);
      send_frame(0);
    end
    quiesce();
    check(strobes == FIT_STEPS + 1, $sformatf("%0d LIST_STROBE pulses for %0d lists", strobes, FIT_STEPS + 1));
    check_running();
    check_totals(FIT_STEPS + 1);
  endtask

  // irregular line and frame blanking, pixel clock pauses short of the
  // heartbeat timeout
  task automatic test_stalls();
    camera.hblank_min = 16;
    camera.hblank_max = 300;
    gap_min_us = 2;
    gap_max_us = 150;
    start_after_reset();
    for (int i = 0; i < frames; i++) begin
      camera.pause_line = random_range(0, height - 1);
      camera.pause_group = random_range(0, width - 1);
      camera.pause_ns = real'(random_range(500, 6000));
      log_line($sformatf("pause frame=%0d row=%0d group=%0d ns=%0.0f", i, camera.pause_line,
                         camera.pause_group, camera.pause_ns));
      send_frame(i);
    end
    camera.clear_faults();
    quiesce();
    check(cam_valid_falls == 0, "CAM_VALID stayed high through the pauses");
    check(strobes == frames, $sformatf("%0d LIST_STROBE pulses for %0d lists", strobes, frames));
    check_running();
    check_totals(frames);
  endtask

  // short line, long line and an extra line, each between good frames
  task automatic test_geometry();
    start_after_reset();
    send_frame(0);
    camera.short_line = 30;
    camera.short_groups = width * 5 / 8;
    send_frame(1, "bad", "row=30");
    camera.clear_faults();
    send_frame(2);
    camera.long_line = 30;
    send_frame(3, "bad", "row=31");
    camera.clear_faults();
    send_frame(4);
    camera.extra_lines = 1;
    send_frame(5, "bad", $sformatf("row=%0d", height));
    camera.clear_faults();
    send_frame(6);
    quiesce();
    expect_reg(IRQ_STATUS, 32'h40, 32'h40);
    check_totals(7, 0, 3, 3);
  endtask

  // FV falls after 30 rows and rises again 15 us later
  task automatic test_fv_early();
    start_after_reset();
    send_frame(0);
    camera.cut_rows = 30;
    send_frame(1, "bad", "row=30");
    camera.clear_faults();
    #(15us);
    load_frame(2);
    log_line("early rise");
    send_loaded(2, "skipped", "");
    send_frame(3);
    quiesce();
    check_totals(3, 1, 1, 1);
  endtask

  // Loss of lock in active video, lock back 20 us before FV.
  task automatic test_lock_loss();
    real lost_time;
    real waited_us;
    extra(STATUS_PERIOD, 32'd100);
    extra(IRQ_ENABLE, 32'h1);
    start_after_reset();
    send_frames(0, 2);
    load_frame(2);
    frame_gap();
    fork
      send_loaded(2, "none", "dropped=0");
      begin
        wait (camera.current_row == 20);
        lost_time = $realtime;
        camera.lose_lock();
        log_line("lock lost");
      end
    join
    wait_cam_valid(1'b0, 2.0 * FRAME_TIME_US, waited_us);
    waited_us = (cam_valid_fall_time - lost_time) / 1.0e6;
    log_line($sformatf("cam_valid_fall us=%0.3f", waited_us));
    check(cam_valid === 1'b0 && waited_us <= 0.1,
          $sformatf("CAM_VALID fell %0.3f us after CAM_LOCK, at most 0.1 us", waited_us));
    #(5us);
    check(irq_n === 1'b0, "IRQ_N low for CAM_INVALID");
    expect_reg(STATUS, 32'h8, 32'hB);
    #(400us);
    load_frame(3);
    camera.regain_lock();
    log_line("lock back");
    check_release(0.37);
    #(20us - ($realtime - camera_back) * 1ps);
    send_loaded(3, "exact", "");
    check_recovery(4);
    send_frame(4);
    quiesce();
    check_running();
    check_totals(5, 0, 0, 0, 1);
  endtask

  // pixel clock stops with LOCK high
  task automatic test_heartbeat();
    real stop_time;
    real waited_us;
    start_after_reset();
    send_frames(0, 2);
    quiesce(20.0);
    stop_time = $realtime;
    camera.stop_clock();
    log_line("clock stopped");
    wait_cam_valid(1'b0, 200.0, waited_us);
    waited_us = (cam_valid_fall_time - stop_time) / 1.0e6;
    log_line($sformatf("cam_valid_fall us=%0.3f", waited_us));
    check(cam_valid === 1'b0 && waited_us >= 9.5 && waited_us <= 11.1,
          $sformatf("CAM_VALID fell %0.2f us after the clock stopped, 10 to 11.1 us", waited_us));
    #(40us - waited_us * 1us);
    camera.start_clock();
    log_line("clock back");
    check_release(0.37);
    #(30us);
    send_frame(2, "exact", "");
    check_recovery(3);
    send_frame(3);
    quiesce();
    check_running();
    check_totals(4, 0, 0, 0, 1);
  endtask

  // no frame for longer than FRAME_TIMEOUT, set to 500 us, with status
  // datagrams every 150 us meanwhile
  task automatic test_frame_timeout();
    real start_time;
    real waited_us;
    extra(FRAME_TIMEOUT, 32'd500);
    extra(STATUS_PERIOD, 32'd150);
    start_after_reset();
    send_frame(0);
    load_frame(1);
    frame_gap();
    start_time = $realtime;
    send_loaded(1, "exact", "");
    wait_cam_valid(1'b0, 1500.0, waited_us);
    waited_us = (cam_valid_fall_time - start_time) / 1.0e6;
    log_line($sformatf("cam_valid_fall us=%0.3f", waited_us));
    check(cam_valid === 1'b0 && waited_us >= 499.0 && waited_us <= 501.5,
          $sformatf("CAM_VALID fell %0.2f us after the last FV rise, FRAME_TIMEOUT 500 us", waited_us));
    #(700us);
    send_frame(2, "exact", "");
    check_recovery(3);
    send_frame(3);
    quiesce();
    check_running();
    check_totals(4, 0, 0, 0, 1);
  endtask

  localparam logic [31:0] IRQ_CAM_VALID_RISE = 32'h2;

  // FV rises, and the CAM_VALID bit of every status datagram with its time
  real fv_rise_time [$];
  real status_time [$];
  bit  status_cam_valid [$];

  always @(camera.frame_started) fv_rise_time.push_back($realtime);

  always @(phy.status_received) begin
    status_time.push_back($realtime);
    status_cam_valid.push_back(phy.last_status[8][0]);
  end

  function automatic int status_count(input bit cam_valid_bit, input real start_time, input real end_time = 1.0e30);
    int count;
    count = 0;
    foreach (status_time[i])
      if (status_cam_valid[i] == cam_valid_bit && status_time[i] > start_time && status_time[i] < end_time) count++;
    return count;
  endfunction

  // CAM_VALID, IRQ_N (with only CAM_VALID_RISE enabled), IRQ_STATUS and a
  // status datagram showing CAM_VALID, all after the list of frame `number`
  // ended on the wire and none of them between the last fall of CAM_VALID
  // and that list
  task automatic check_valid_after(input int number);
    real list_end;
    real since;
    if (!list_done_time.exists(number)) begin
      fail($sformatf("list of frame number %0d did not arrive", number));
      return;
    end
    list_end = list_done_time[number];
    since = cam_valid_fall_time;
    while (cam_valid !== 1'b1 && $realtime - list_end < 2.0e6) #(10ns);
    check(cam_valid === 1'b1 && cam_valid_rise_time >= list_end - 1.0e6,
          $sformatf("CAM_VALID rises within 2 us after the list of frame number %0d and not before it: %s",
                    number, cam_valid !== 1'b1 ? "still low"
                    : $sformatf("rose %0.2f us after", (cam_valid_rise_time - list_end) / 1.0e6)));
    #(1us);
    check(irq_n === 1'b0, $sformatf("IRQ_N low for CAM_VALID_RISE after the list of frame number %0d", number));
    expect_reg(IRQ_STATUS, IRQ_CAM_VALID_RISE, IRQ_CAM_VALID_RISE);
    while (status_count(1'b1, list_end) == 0 && $realtime - list_end < 20.0e6) #(100ns);
    check(status_count(1'b1, list_end) == 1 && status_count(1'b1, since, list_end) == 0,
          $sformatf("one status datagram with CAM_VALID set within 20 us after the list of frame number %0d and none before it: %0d after, %0d before",
                    number, status_count(1'b1, list_end), status_count(1'b1, since, list_end)));
    reg_write(IRQ_STATUS, IRQ_CAM_VALID_RISE);
  endtask

  // After ctl reset the only datagram of the first list starts on the wire
  // and FV of the next frame rises at once, so that frame is accepted
  // before the first list has left. The camera is valid from the first list.
  task automatic test_valid_rise_next_frame();
    bit  arrived;
    real fv_time;
    extra(IRQ_ENABLE, IRQ_CAM_VALID_RISE);
    start_after_reset();
    send_frame(0);
    load_frame(1);
    wait (phy.object_on_wire);
    fork
      send_loaded(1, "exact", "");
      begin
        wait_list(1, 100.0, arrived);
        fv_time = fv_rise_time[$];
        log_line($sformatf("fv of frame number 2 rose us=%0.3f before the list of frame number 1 ended",
                           (list_done_time[1] - fv_time) / 1.0e6));
        check(arrived && fv_time < list_done_time[1],
              "FV of frame number 2 rose while the list of frame number 1 was on the wire");
        check_valid_after(1);
        check(!list_done_time.exists(2), "CAM_VALID checked before the list of frame number 2 ended");
      end
    join
    quiesce();
    check(cam_valid_rises == 1 && cam_valid_falls == 0, "CAM_VALID rose once and stayed high");
    check(strobes == 2, $sformatf("%0d LIST_STROBE pulses for 2 lists", strobes));
    check_running();
    check_totals(2);
  endtask

  // A frame with a geometry error is not complete, so its header datagram
  // must leave the camera invalid: first after ctl reset, with row 10 one
  // group short, then after a loss of lock in blanking, with 23 of its 24
  // lines. CAM_VALID rises after the list of the complete frame that follows
  // each.
  task automatic check_held_invalid(input int number);
    bit  arrived;
    int  rises;
    real list_end;
    rises = cam_valid_rises;
    wait_list(number, list_timeout_us, arrived);
    check(arrived, $sformatf("header datagram of frame number %0d sent", number));
    if (!arrived) return;
    list_end = list_done_time[number];
    #(20us);
    check(cam_valid === 1'b0 && cam_valid_rises == rises,
          $sformatf("CAM_VALID stays low after the header datagram of frame number %0d, a geometry error", number));
    check(irq_n === 1'b1, $sformatf("IRQ_N high after the header datagram of frame number %0d", number));
    expect_reg(IRQ_STATUS, 32'h0, IRQ_CAM_VALID_RISE);
    check(status_count(1'b1, list_end) == 0,
          $sformatf("no status datagram with CAM_VALID set after the header datagram of frame number %0d", number));
  endtask

  task automatic test_valid_needs_complete_frame();
    real lost_time;
    real waited_us;
    extra(IRQ_ENABLE, IRQ_CAM_VALID_RISE);
    start_after_reset();

    // first frame after ctl reset
    camera.short_line = 10;
    camera.short_groups = width - 1;
    send_frame(0, "bad", "row=10");
    camera.clear_faults();
    check_held_invalid(1);
    send_frame(1);
    wait_pending_list();
    check_valid_after(2);

    // loss of lock in blanking
    #(20us);
    lost_time = $realtime;
    camera.lose_lock();
    log_line("lock lost in blanking");
    wait_cam_valid(1'b0, 10.0, waited_us);
    check(cam_valid === 1'b0 && cam_valid_fall_time - lost_time <= 0.1e6,
          $sformatf("CAM_VALID fell %0.3f us after CAM_LOCK, at most 0.1 us", (cam_valid_fall_time - lost_time) / 1.0e6));
    #(100us);
    camera.regain_lock();
    log_line("lock back");
    check_release(0.37);
    camera.cut_rows = 23;
    send_frame(2, "bad", "row=23");
    camera.clear_faults();
    check_held_invalid(3);
    send_frame(3);
    wait_pending_list();
    check_valid_after(4);
    quiesce();
    check_running();
    check_totals(4, 0, 2, 2, 1);
  endtask

  // Loss of lock while datagram 1 of a list is on the wire. The datagram must
  // finish whole, and nothing cut or wrong may follow.
  task automatic test_lock_during_datagram();
    start_after_reset();
    send_frame(0);
    send_frame(1, "prefix", "");
    wait (phy.object_on_wire && phy.object_wire_index == 1);
    camera.lose_lock();
    log_line("lock lost during datagram 1");
    #(200us);
    load_frame(2);
    camera.regain_lock();
    #(20us);
    send_loaded(2, "exact", "");
    check_recovery(3);
    quiesce();
    check_totals(3, 0, 0, 0, 1);
  endtask

  // PIX_RESET in active video for 50 us, longer than the heartbeat timeout,
  // then FV in the first pixel clock after the reset ends
  task automatic test_reset_pix();
    start_after_reset();
    send_frame(0);
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "none", "dropped=0");
      begin
        wait (camera.current_row == 20);
        set_control(PIX_RESET, 1'b1);
        expect_reg(STATUS, 32'h8, 32'h9);
        #(50us);
        check(cam_valid === 1'b0, "CAM_VALID low while PIX_RESET is held");
      end
    join
    load_frame(2);
    #(30us);
    set_control(PIX_RESET, 1'b0);
`ifndef NETLIST
    @(negedge dut.rst_pix);
`endif
    camera.use_current_edge();
    log_line("pix reset released");
    send_loaded(2, "exact", "");
    check_recovery(3);
    send_frame(3);
    quiesce();
    check_running();
    check_totals(4);
  endtask

  // TX_RESET while datagram 1 is on the wire, held across the end of the
  // next frame; a status request back to back with the release
  task automatic test_reset_tx();
    int status_before;
    start_after_reset();
    send_frame(0);
    send_frame(1, "prefix", "dropped=1");
    wait (phy.object_on_wire && phy.object_wire_index == 1);
    phy.allowed_truncations = 1;
    set_control(TX_RESET, 1'b1);
    phy.expect_id_zero = 1'b1;
    log_line("tx reset");
    expect_reg(STATUS, 32'h100, 32'h100);
    send_frame(2, "none", "dropped=1");
    #(300us);
    load_frame(3);
    status_before = phy.status_datagrams;
    set_control(TX_RESET, 1'b0);
    phy.expect_id_zero = 1'b1;
    reg_write(CONTROL, control | STATUS_SEND);
    log_line("tx reset released");
    wait_status_datagrams(status_before + 1, 100.0);
    send_loaded(3, "exact", "earlier_drop=1");
    quiesce();
    expect_reg(IRQ_STATUS, 32'h80, 32'h80);
    check_totals(4);
  endtask

  // link down and then 100 Mb/s across a frame end
  task automatic test_link_down();
    start_after_reset();
    send_frame(0);
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "none", "dropped=1");
      begin
        wait (camera.current_row == 20);
        phy.set_link(1'b0, 2'd2);
        log_line("link down");
      end
    join
    #(20us);
    expect_reg(STATUS, 32'h0, 32'h10);
    expect_reg(IRQ_STATUS, 32'h10, 32'h10);
    #(400us);
    phy.set_link(1'b1, 2'd2);
    log_line("link up");
    #(20us);
    expect_reg(STATUS, 32'hD0, 32'hF0);
    send_frame(2, "exact", "earlier_drop=1");

    load_frame(3);
    frame_gap();
    fork
      send_loaded(3, "none", "dropped=1");
      begin
        wait (camera.current_row == 20);
        phy.set_link(1'b1, 2'd1);
        log_line("link 100");
      end
    join
    #(20us);
    expect_reg(STATUS, 32'hB0, 32'hF0);
    #(400us);
    phy.set_link(1'b1, 2'd2);
    log_line("link 1000");
    #(20us);
    send_frame(4, "exact", "earlier_drop=1");
    quiesce();

    phy.set_link(1'b1, 2'd2, 1'b0);
    #(20us);
    expect_reg(STATUS, 32'h50, 32'hF0);
    phy.set_link(1'b1, 2'd2, 1'b1);
    #(20us);
    expect_reg(STATUS, 32'hD0, 32'hF0);
    expect_reg(IRQ_STATUS, 32'h80, 32'h80);
    check_totals(5);
  endtask

  // RX_RESET in the middle of a received frame. A frame whose first byte is
  // sampled in the first receive clock after the reset comes before the link
  // is known again, so it is neither counted nor answered, and the frames
  // after it are.
  task automatic test_reset_rx();
    int good;
    int replies;
    good = 0;
    start_after_reset();
    fork
      send_frames(0, 3);
      begin
        #(30us);
        for (int i = 0; i < 4; i++) begin
          phy.arp_request(phy.local_ip);
          phy.rx_wait_idle();
          good++;
          #(3us);
        end
        phy.udp_to_image(1400);
        wait (phy.rx_stream.size() < 1200);
        set_control(RX_RESET, 1'b1);
        log_line("rx reset");
        expect_reg(STATUS, 32'h200, 32'h210);
        expect_reg(IRQ_STATUS, 32'h10, 32'h10);
        phy.rx_wait_idle();
        #(10us);
        replies = phy.arp_replies;
        set_control(RX_RESET, 1'b0);
`ifndef NETLIST
        @(negedge dut.rst_rx);
`endif
        phy.arp_request(phy.local_ip);
        log_line("rx reset released");
        phy.rx_wait_idle();
        #(20us);
        check(phy.arp_replies == replies, "ARP request in the first clock after the reset not answered");
        for (int i = 0; i < 3; i++) begin
          phy.arp_request(phy.local_ip);
          phy.rx_wait_idle();
          good++;
          #(3us);
        end
      end
    join
    quiesce(50.0);
    check(phy.arp_replies == 7, $sformatf("%0d ARP replies for the 7 requests outside the reset", phy.arp_replies));
    expect_reg(RX_FRAMES, 32'(good));
    expect_reg(RX_FCS_ERRORS, 32'h0);
    check_totals(3);
  endtask

  // RESET_N in active video: a read during the reset returns zero, the first
  // access after it works, every register is back at its reset value, and
  // frames count again from 1
  task automatic test_reset_ctl();
    logic [31:0] data;
    start_after_reset();
    send_frame(0);
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "none", "");
      begin
        wait (camera.current_row == 20);
        reset_n = 1'b0;
        epoch++;
        log_line("ctl reset");
        list_done_time.delete();
        phy.expect_id_zero = 1'b1;
        phy.allowed_truncations++;
        base_object = phy.object_datagrams;
        base_status = phy.status_datagrams;
        base_raw = phy.raw_datagrams;
        accepted = 0;
        pending_number = -1;
        #(100ns);
        check(phy_rst_n === 1'b0, "PHY_RST_N low in ctl reset");
        reg_read(ID, data);
        check(data == 32'h0, $sformatf("read in ctl reset returns %08x, expected 0", data));
        #(1us);
        reset_n = 1'b1;
        wait_ctl_out_of_reset();
        reg_read(ID, data);
        check(data == 32'h4C4D_5044, $sformatf("first access after ctl reset reads ID %08x", data));
      end
    join
    check_reset_values();
    configure();
    #(20us);
    send_frames(2, 2);
    quiesce();
    check_running();
    check_totals(2);
  endtask

  task automatic check_reset_values();
    expect_reg(ID, 32'h4C4D_5044);
    expect_reg(VERSION, 32'h0001_0001);
    expect_reg(CONTROL, 32'h0);
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFEF);
    expect_reg(IRQ_ENABLE, 32'h0);
    for (int address = 32'h006; address <= 32'h00F; address++) expect_reg(15'(address), 32'h0);
    expect_reg(ACTIVE_WIDTH, 32'd960);
    expect_reg(ACTIVE_HEIGHT, 32'd2160);
    expect_reg(15'h012, 32'h0);
    expect_reg(15'h013, 32'h0);
    expect_reg(15'h014, 32'h0400_0400);
    expect_reg(15'h015, 32'h0);
    expect_reg(15'h016, 32'd8);
    expect_reg(15'h017, 32'd4000);
    expect_reg(15'h018, 32'd4000);
    expect_reg(15'h019, 32'd256);
    expect_reg(15'h01A, 32'd181);
    expect_reg(15'h01B, 32'd8);
    expect_reg(15'h01C, 32'd960);
    expect_reg(15'h01D, 32'd1200);
    expect_reg(15'h01E, 32'd512);
    expect_reg(15'h01F, 32'd48);
    expect_reg(15'h02A, 32'h007F_006B);
    expect_reg(15'h02B, 32'd176);
    expect_reg(LOCAL_MAC_HI, 32'h0000_02A0);
    expect_reg(LOCAL_MAC_LO, 32'hDB00_0001);
    expect_reg(LOCAL_IP, 32'hC0A8_0A02);
    expect_reg(DEST_MAC_HI, 32'h0000_FFFF);
    expect_reg(DEST_MAC_LO, 32'hFFFF_FFFF);
    expect_reg(DEST_IP, 32'hC0A8_0A01);
    expect_reg(UDP_PORTS, 32'hA5A0_A5A0);
    expect_reg(STATUS_PERIOD, 32'd33333);
    expect_reg(HEARTBEAT_TIMEOUT, 32'd10);
    expect_reg(FRAME_TIMEOUT, 32'd40000);
    expect_reg(RAW_X, 32'h0);
    expect_reg(RAW_Y, 32'h0);
    expect_reg(RAW_WIDTH, 32'd16);
    expect_reg(RAW_HEIGHT, 32'd64);
    expect_reg(MDIO_CMD, 32'h0);
    expect_reg(MDIO_DATA, 32'h0);
    expect_reg(SCRATCH, 32'h0);
  endtask

  // field widths of the registers whose fields the register map lists
  task automatic check_field(input logic [14:0] address, input logic [31:0] fields,
                             input logic [31:0] restore);
    reg_write(address, 32'hFFFF_FFFF);
    expect_reg(address, fields);
    reg_write(address, restore);
  endtask

  // back-to-back transfers at 25 MHz with the minimum CS_N high time, cut and
  // overlong transfers, and ctl resets around transfers
  task automatic test_spi();
    logic [31:0] data;
    logic [31:0] value;
    power_up();

    // the column table is cleared for 76.8 us after ctl reset and refuses
    // writes meanwhile
    reg_write(COLUMN_OFFSET + 15'd3, 32'h0AB);
    expect_reg(COLUMN_OFFSET + 15'd3, 32'h0);
    expect_reg(IRQ_STATUS, 32'h100, 32'h100);
    reg_write(IRQ_STATUS, 32'h100);
    #(reset_release + 80us - $realtime);
    reg_write(COLUMN_OFFSET + 15'd3, 32'h0AB);
    expect_reg(COLUMN_OFFSET + 15'd3, 32'h0AB);
    expect_reg(IRQ_STATUS, 32'h0, 32'h100);
    reg_write(COLUMN_OFFSET + 15'd3, 32'h0);
    check_reset_values();

    for (int i = 0; i < 100; i++) begin
      value = $random(tb_seed);
      host.write(SCRATCH, value);
      host.read(SCRATCH, data);
      if (data != value) fail($sformatf("SCRATCH reads %08x after writing %08x", data, value));
      if (i % 10 == 0) begin
        host.read(ID, data);
        if (data != 32'h4C4D_5044) fail($sformatf("ID reads %08x between back-to-back transfers", data));
      end
    end
    log_line("back-to-back transfers done");

    check_field(15'h012, 32'h0000_0003, 32'h0);
    check_field(15'h013, 32'h0FFF_0FFF, 32'h0);
    check_field(15'h014, 32'h3FFF_3FFF, 32'h0400_0400);
    check_field(15'h015, 32'h0000_FFFF, 32'h0);
    check_field(15'h016, 32'h0000_003F, 32'd8);
    check_field(15'h017, 32'h0000_0FFF, 32'd4000);
    check_field(15'h018, 32'h0000_0FFF, 32'd4000);
    check_field(15'h019, 32'h0000_0FFF, 32'd256);
    check_field(15'h01A, 32'h0000_01FF, 32'd181);
    check_field(15'h01B, 32'h0000_FFFF, 32'd8);
    check_field(15'h01C, 32'h0000_0FFF, 32'd960);
    check_field(15'h01D, 32'h0000_0FFF, 32'd1200);
    check_field(15'h01F, 32'h0000_FFFF, 32'd48);
    check_field(15'h02A, 32'h01FF_01FF, 32'h007F_006B);
    check_field(15'h02B, 32'h0000_01FF, 32'd176);
    check_field(LOCAL_MAC_HI, 32'h0000_FFFF, 32'h0000_02A0);
    check_field(DEST_MAC_HI, 32'h0000_FFFF, 32'h0000_FFFF);
    check_field(RAW_X, 32'h0000_03FF, 32'h0);
    check_field(RAW_Y, 32'h0000_0FFF, 32'h0);
    check_field(SCRATCH, 32'hFFFF_FFFF, 32'h0);

    // cut short, then overlong
    reg_write(SCRATCH, 32'hA5A5_0001);
    host.transfer(1'b0, SCRATCH, 32'h5A5A_0002, data, 47);
    expect_reg(SCRATCH, 32'hA5A5_0001);
    host.transfer(1'b0, SCRATCH, 32'h5A5A_0003, data, 16);
    expect_reg(SCRATCH, 32'hA5A5_0001);
    host.transfer(1'b1, SCRATCH, 32'h0, data, 30);
    expect_reg(SCRATCH, 32'hA5A5_0001);
    host.transfer(1'b0, SCRATCH, 32'h5A5A_0004, data, -1, 16);
    expect_reg(SCRATCH, 32'h5A5A_0004);
    host.transfer(1'b1, ID, 32'h0, data, -1, 8);
    check(data == 32'h4C4D_5044, $sformatf("overlong read of ID returns %08x", data));

    // column table, written only while ENABLE is 0
    reg_write(COLUMN_OFFSET + 15'd5, 32'h1F0);
    expect_reg(COLUMN_OFFSET + 15'd5, 32'h1F0);
    reg_write(IRQ_STATUS, 32'h1FF);
    reg_write(CONTROL, ENABLE);
    reg_write(COLUMN_OFFSET + 15'd5, 32'h003);
    expect_reg(IRQ_STATUS, 32'h100, 32'h100);
    reg_write(CONTROL, 32'h0);
    expect_reg(COLUMN_OFFSET + 15'd5, 32'h1F0);
    reg_write(IRQ_STATUS, 32'h100);
    expect_reg(IRQ_STATUS, 32'h0, 32'h100);

    // transfers entirely inside a ctl reset, then an access in its first cycle
    reset_n = 1'b0;
    log_line("ctl reset");
    #(100ns);
    host.read(ID, data);
    check(data == 32'h0, $sformatf("read in ctl reset returns %08x", data));
    host.write(SCRATCH, 32'h1234_5678);
    reset_n = 1'b1;
    wait_ctl_out_of_reset();
    host.read(ID, data);
    check(data == 32'h4C4D_5044, $sformatf("first access after ctl reset reads ID %08x", data));
    expect_reg(SCRATCH, 32'h0);

    // ctl reset asserted and released inside a transfer: the transfer may
    // land or not, but never as a partial value, and the next access works
    reg_write(SCRATCH, 32'h1111_1111);
    fork
      host.write(SCRATCH, 32'h2222_2222);
      begin
        #(800ns);
        reset_n = 1'b0;
        log_line("ctl reset in transfer");
        #(300ns);
        reset_n = 1'b1;
      end
    join
    host.read(ID, data);
    check(data == 32'h4C4D_5044, $sformatf("access after a reset in mid-transfer reads ID %08x", data));
    reg_read(SCRATCH, data);
    check(data == 32'h0 || data == 32'h2222_2222,
          $sformatf("SCRATCH %08x after a reset in mid-transfer, expected 0 or 22222222", data));
    expect_reg(CONTROL, 32'h0);
  endtask

  // ARP, bad FCS and other received frames alongside the object lists, at
  // the receive skew given to the PHY model
  task automatic test_arp();
    int requests;
    int good;
    requests = 0;
    good = 0;
    log_line($sformatf("rx skew ps=%0.0f", phy.rx_skew_ps));
    start_after_reset();
    fork
      send_frames(0, 3);
      begin
        #(30us);
        for (int i = 0; i < 6; i++) begin
          phy.arp_request(phy.local_ip);
          requests++;
          good++;
          phy.rx_wait_idle();
          #(random_range(200, 5000) * 1ns);
        end
        phy.arp_request(32'hC0A8_0A4D);
        good++;
        for (int i = 0; i < 3; i++) phy.arp_request(phy.local_ip, 1'b1);
        for (int i = 0; i < 2; i++) begin
          phy.udp_to_image(300);
          good++;
        end
        phy.rx_wait_idle();
        for (int i = 0; i < 2; i++) begin
          phy.arp_request(phy.local_ip);
          requests++;
          good++;
        end
        phy.rx_wait_idle();
      end
    join
    quiesce(50.0);
    check(phy.arp_replies == requests,
          $sformatf("%0d ARP replies for %0d requests to the local address", phy.arp_replies, requests));
    expect_reg(RX_FRAMES, 32'(good));
    expect_reg(RX_FCS_ERRORS, 32'd3);

    // new addresses and ports in a quiet period
    reg_write(LOCAL_MAC_HI, 32'h0000_02A0);
    reg_write(LOCAL_MAC_LO, 32'hDB00_0077);
    reg_write(LOCAL_IP, 32'hC0A8_0A09);
    reg_write(DEST_MAC_HI, 32'h0000_0212);
    reg_write(DEST_MAC_LO, 32'h3456_789A);
    reg_write(DEST_IP, 32'hC0A8_0A05);
    reg_write(UDP_PORTS, 32'h1234_5678);
    phy.local_mac = 48'h02A0_DB00_0077;
    phy.local_ip = 32'hC0A8_0A09;
    phy.dest_mac = 48'h0212_3456_789A;
    phy.dest_ip = 32'hC0A8_0A05;
    phy.src_port = 16'h1234;
    phy.dst_port = 16'h5678;
    #(10us);
    phy.arp_request(phy.local_ip);
    requests++;
    phy.rx_wait_idle();
    #(10us);
    check(phy.arp_replies == requests, "ARP request to the new address answered from the new MAC");
    send_frame(3);
    reg_write(CONTROL, control | STATUS_SEND);
    quiesce();
    check_totals(4);
  endtask

  // interrupts, PHY interrupt, lamp status, status datagram against the
  // registers, MDIO and the column table guard
  task automatic test_status_irq();
    logic [31:0] data;
    int          status_before;
    start_after_reset();
    send_frames(0, 2);
    quiesce();
    check(irq_n === 1'b1, "IRQ_N high with every interrupt disabled");
    reg_write(IRQ_ENABLE, 32'h1FF);
    #(1us);
    check(irq_n === 1'b0, "IRQ_N low for LIST_SENT once enabled");
    reg_write(IRQ_STATUS, 32'h1FF);
    #(1us);
    check(irq_n === 1'b1, "IRQ_N high after IRQ_STATUS is cleared");
    expect_reg(IRQ_STATUS, 32'h0);

    phy_int_n = 1'b0;
    #(2us);
    expect_reg(IRQ_STATUS, 32'h20, 32'h20);
    check(irq_n === 1'b0, "IRQ_N low for PHY_INT");
    phy_int_n = 1'b1;
    #(1us);
    reg_write(IRQ_STATUS, 32'h20);
    #(1us);
    check(irq_n === 1'b1, "IRQ_N high after PHY_INT is cleared");
    reg_write(IRQ_ENABLE, 32'h0);

    lamp_status = 2'b10;
    #(2us);
    expect_reg(STATUS, 32'h2000, 32'h3000);
    lamp_status = 2'b01;
    #(2us);

    status_before = phy.status_datagrams;
    reg_write(CONTROL, control | STATUS_SEND);
    wait_status_datagrams(status_before + 1, 100.0);
    log_line("status_compare");
    reg_read(STATUS, data);
    reg_read(IRQ_STATUS, data);
    for (int address = 32'h006; address <= 32'h00F; address++) reg_read(15'(address), data);
    log_line("status_compare_end");

    // before PHY_READY a host command waits with BUSY set; the transfers
    // themselves are checked by mdio_host, which waits the 15 ms
    reg_write(MDIO_CMD, {1'b1, 1'b0, 5'd1, 4'd0, 5'd4, 16'hBEEF});
    expect_reg(STATUS, 32'h800, 32'h8800);
    #(20us);
    expect_reg(MDIO_CMD, 32'h8000_0000, 32'h8000_0000);
    check(phy.mdio_regs[4] != 16'hBEEF, "MDIO write reached the PHY before PHY_READY");

    reg_write(COLUMN_OFFSET + 15'd7, 32'h005);
    expect_reg(IRQ_STATUS, 32'h100, 32'h100);
    send_frame(2);
    quiesce();
    expect_reg(IRQ_STATUS, 32'h104, 32'h104);
    check_totals(3);
  endtask

  task automatic wait_mdio();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      reg_read(MDIO_CMD, data);
      if (!data[31]) return;
      #(2us);
    end
    fail("MDIO_CMD stays busy");
  endtask

  // raw window: one inside the frame, an arm while busy, one clipped
  task automatic test_raw_window();
    start_after_reset();
    send_frame(0);
    quiesce(20.0);
    reg_write(RAW_X, 32'd2);
    reg_write(RAW_Y, 32'd5);
    reg_write(RAW_WIDTH, 32'd16);
    reg_write(RAW_HEIGHT, 32'd20);
    reg_write(CONTROL, control | RAW_ARM);
    expect_reg(STATUS, 32'h400, 32'h400);
    load_frame(1);
    frame_gap();
    log_line("expect_raw number=2 frame=1");
    fork
      send_loaded(1, "exact", "");
      begin
        wait (camera.current_row == 10);
        reg_write(CONTROL, control | RAW_ARM);
        log_line("raw arm while busy");
      end
    join
    quiesce(200.0);
    send_frame(2);
    quiesce(200.0);
    reg_write(RAW_X, 32'(width - 4));
    reg_write(RAW_Y, 32'(height - 8));
    reg_write(RAW_WIDTH, 32'd16);
    reg_write(RAW_HEIGHT, 32'd20);
    reg_write(CONTROL, control | RAW_ARM);
    log_line("expect_raw number=4 frame=3");
    send_frame(3);
    quiesce(200.0);
    expect_reg(STATUS, 32'h0, 32'h400);
    check_totals(4);
  endtask

  // one frame of 3840 x 2160 in the 4400 x 2250 timing
  task automatic test_full_frame();
    real started;
    camera.hblank = 140;
    camera.front_porch = 1100 - 140;
    camera.back_porch = 140;
    list_timeout_us = 5000.0;
    start_after_reset();
    load_frame(0);
    started = $realtime;
    send_loaded(0, "exact", "");
    wait_pending_list();
    log_line($sformatf("full frame active video us=%0.1f", (last_line_end - started) / 1.0e6));
    quiesce(50.0);
    check_totals(1);
  endtask

  // netlist smoke test: registers, one frame, its list
  task automatic test_smoke();
    start_after_reset();
    send_frame(0);
    quiesce();
    expect_reg(FRAME_COUNT, 32'd1);
    check(cam_valid === 1'b1, "CAM_VALID high after the first list");
  endtask

  // One process per test, so that each sequence is compiled on its own.
  bit test_started = 1'b0;
  bit test_known = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "frames") begin
      test_known = 1'b1;
      test_frames();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fit_steps") begin
      test_known = 1'b1;
      test_fit_steps();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stalls") begin
      test_known = 1'b1;
      test_stalls();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "geometry") begin
      test_known = 1'b1;
      test_geometry();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fv_early") begin
      test_known = 1'b1;
      test_fv_early();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lock_loss") begin
      test_known = 1'b1;
      test_lock_loss();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "heartbeat") begin
      test_known = 1'b1;
      test_heartbeat();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "frame_timeout") begin
      test_known = 1'b1;
      test_frame_timeout();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "valid_rise_next_frame") begin
      test_known = 1'b1;
      test_valid_rise_next_frame();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "valid_needs_complete_frame") begin
      test_known = 1'b1;
      test_valid_needs_complete_frame();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lock_during_datagram") begin
      test_known = 1'b1;
      test_lock_during_datagram();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_pix") begin
      test_known = 1'b1;
      test_reset_pix();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_tx") begin
      test_known = 1'b1;
      test_reset_tx();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "link_down") begin
      test_known = 1'b1;
      test_link_down();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_rx") begin
      test_known = 1'b1;
      test_reset_rx();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_ctl") begin
      test_known = 1'b1;
      test_reset_ctl();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "spi") begin
      test_known = 1'b1;
      test_spi();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "arp") begin
      test_known = 1'b1;
      test_arp();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "status_irq") begin
      test_known = 1'b1;
      test_status_irq();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "raw_window") begin
      test_known = 1'b1;
      test_raw_window();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full_frame") begin
      test_known = 1'b1;
      test_full_frame();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "smoke") begin
      test_known = 1'b1;
      test_smoke();
      test_finished = 1'b1;
    end
  end
