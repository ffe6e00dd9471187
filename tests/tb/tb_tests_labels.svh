  // label recycling tests

  localparam logic [14:0] REG_LATE_FRAMES = 15'h040;

  // flags of every object datagram ORed per frame number, and the list size
  logic [15:0] list_flags [int];
  int          list_records [int];

  always @(phy.object_received) begin
    int number;
    number = int'(phy.last_object_frame);
    list_flags[number] = (list_flags.exists(number) ? list_flags[number] : 16'h0) | phy.last_object_flags;
    list_records[number] = int'({phy.frame_bytes[61], phy.frame_bytes[60]});
  end

  function automatic bit list_flag(input int number, input int bit_index);
    return list_flags.exists(number) && list_flags[number][bit_index];
  endfunction

  function automatic int list_count(input int number);
    return list_records.exists(number) ? list_records[number] : -1;
  endfunction

  // rising edges of the labeler's overflow and late levels, by the number of
  // the frame being processed, and the progress of the set being collected
  bit late_rose [int];
  int late_row [int];
  bit pair_overflow_rose [int];
  bit folding = 1'b0;
  int fold_members = 0;
  int reset_fold_members = -1;

`ifndef NETLIST
  logic late_level = 1'b0;
  logic pair_level = 1'b0;

  always @(posedge dut.clk_pix) begin
    if (dut.u_labeler.collector_late && !late_level) begin
      late_rose[accepted] = 1'b1;
      late_row[accepted] = int'(dut.u_labeler.u_collector.row_now);
    end
    if (dut.u_labeler.pair_overflow && !pair_level) pair_overflow_rose[accepted] = 1'b1;
    late_level = dut.u_labeler.collector_late;
    pair_level = dut.u_labeler.pair_overflow;
    if (dut.rst_pix) begin
      folding = 1'b0;
      fold_members = 0;
    end else if (dut.u_labeler.member.valid && dut.u_labeler.member_ready) begin
      if (dut.u_labeler.member.first) fold_members = 0;
      fold_members++;
      folding = !dut.u_labeler.member.last;
    end
  end

  always @(posedge dut.rst_pix) reset_fold_members = folding ? fold_members : -1;

  task automatic wait_fold(input int members);
    while (!(folding && fold_members >= members)) @(posedge dut.clk_pix);
    log_line($sformatf("folding member=%0d", fold_members));
  endtask

  function automatic int candidate_refusals();
    return dut.u_labeler.u_collector.u_candidates.u_tb_queue_depth.refused;
  endfunction
`else
  function automatic int candidate_refusals();
    return 0;
  endfunction

  task automatic wait_fold(input int members);
    fail("the fold tests need the RTL");
  endtask
`endif

  // rows by which the oldest unfinished set has passed its release row, the
  // labels taken from the free list while one has, and all labels taken
  // from it, by frame number. Rows from the frame height on give no label,
  // so they are left out.
  int overdue_rows [int];
  int overdue_pops [int];
  int free_pops [int];

`ifndef NETLIST
  always @(posedge dut.clk_pix) begin
    int row;
    int behind;
    row = int'(dut.u_labeler.u_collector.row_now);
    behind = row - int'(dut.u_labeler.u_collector.oldest_due);
    if (!dut.rst_pix && dut.u_labeler.free_pop)
      free_pops[accepted] = free_pops.exists(accepted) ? free_pops[accepted] + 1 : 1;
    if (!dut.rst_pix && dut.u_labeler.u_collector.oldest_valid && row < height && behind >= 0) begin
      if (!overdue_rows.exists(accepted) || behind > overdue_rows[accepted]) overdue_rows[accepted] = behind;
      if (dut.u_labeler.free_pop)
        overdue_pops[accepted] = overdue_pops.exists(accepted) ? overdue_pops[accepted] + 1 : 1;
    end
  end
`endif

  // The halo gate held shut keeps the collector from every candidate, as a
  // collector starved for that span would be.
  task automatic hold_halo_gate(input int first_row, input int rows);
`ifndef NETLIST
    wait (camera.current_row == first_row);
    force dut.u_labeler.halo_rows_done = '0;
    force dut.u_labeler.halo_all_done = 1'b0;
    log_line($sformatf("halo gate held from row %0d label_row=%0d", first_row,
                       dut.u_labeler.u_collector.row_now));
    wait (camera.current_row == first_row + rows);
    release dut.u_labeler.halo_rows_done;
    release dut.u_labeler.halo_all_done;
    log_line($sformatf("halo gate free label_row=%0d", dut.u_labeler.u_collector.row_now));
`else
    fail("the collector hold tests need the RTL");
`endif
  endtask

  // Frame number 2 is the free-running frame number 1 with the halo gate held
  // from camera row 2 to row 50. The counter is spent on row 21 and nothing
  // has been collected when the 600 cores of row 41 ask for labels, so the
  // free list is empty while the sets of stamp 4 are 21 rows past their
  // release row. Those runs get 2047 where the model gives them labels, so
  // the frame is collector-late from row 41 and withheld.
  task automatic test_collector_late();
    start_after_reset();
    send_frame(0, "exact", "collector_late=0");
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "exact", "");
      hold_halo_gate(2, 48);
    join
    send_frame(2, "exact", "collector_late=0");
    quiesce();
    check(!late_rose.exists(1), "collector on time in frame number 1");
    check(late_rose.exists(2), "collector late in frame number 2");
`ifndef NETLIST
    check(late_rose.exists(2) && late_row[2] == 41,
          $sformatf("collector late from row 41, the first run without a label: row %0d",
                    late_rose.exists(2) ? late_row[2] : -1));
`endif
    check(!late_rose.exists(3), "collector on time in frame number 3");
    check(list_flag(2, 6) && list_count(2) == 0, "frame number 2 withheld with flag 6");
    check(!list_flag(3, 6), "frame number 3 sent without flag 6");
    expect_reg(REG_LATE_FRAMES, 32'd1);
    expect_reg(IRQ_STATUS, 32'h800, 32'h800);
    check_totals(3, 0, 0, 1);
  endtask

  // Combs of one label push 960 candidates each. Frame number 2 is the
  // free-running frame number 1 with the halo gate held from camera row 2 to
  // row 35, which is label row 30, five rows past the release row of the
  // first comb. The frame gives 4 labels, so no run waits for the free list,
  // and it must be sent on time and exact. The candidate list keeps one
  // entry per label and refuses nothing.
  task automatic test_candidates_held();
    int refused;
    start_after_reset();
    send_frame(0, "exact", "collector_late=0");
    load_frame(1);
    frame_gap();
    refused = candidate_refusals();
    log_line($sformatf("candidates refused before the hold: %0d", refused));
    fork
      send_loaded(1, "exact", "collector_late=0");
      hold_halo_gate(2, 33);
    join
    send_frame(2, "exact", "collector_late=0");
    quiesce();
    check(candidate_refusals() == refused, "no candidate refused in frame number 2");
`ifndef NETLIST
    check(count_of(overdue_rows, 2) >= 4,
          $sformatf("a comb held at least 4 rows past its release row: %0d", count_of(overdue_rows, 2)));
`endif
    for (int number = 1; number <= 3; number++) begin
      check(!late_rose.exists(number), $sformatf("collector on time in frame number %0d", number));
      check(list_count(number) >= 0 && !list_flag(number, 6),
            $sformatf("frame number %0d sent without flag 6", number));
    end
    expect_reg(REG_LATE_FRAMES, 32'h0);
    expect_reg(IRQ_STATUS, 32'h0, 32'h800);
    check_totals(3);
  endtask

  // Case frame 0 with the halo gate held from camera row +hold_row for
  // +hold_rows rows, so that a set stays uncollected at least +overdue_rows
  // rows past its release row. No run of the frame finds the free list empty
  // in that time, so the frame must be sent on time and exact. With
  // +reuse=1 labels must be taken from the free list while a set is overdue,
  // and with +reuse=0 none is taken from it at all.
  task automatic test_collector_held();
    int first_row;
    int rows;
    int overdue;
    int reuse;
    if (!$value$plusargs("hold_row=%d", first_row) || !$value$plusargs("hold_rows=%d", rows)
        || !$value$plusargs("overdue_rows=%d", overdue) || !$value$plusargs("reuse=%d", reuse)) begin
      fail("collector_held test needs +hold_row, +hold_rows, +overdue_rows and +reuse");
      return;
    end
    start_after_reset();
    load_frame(0);
    frame_gap();
    fork
      send_loaded(0, "exact", "collector_late=0");
      hold_halo_gate(first_row, rows);
    join
    quiesce();
`ifndef NETLIST
    log_line($sformatf("held overdue_rows=%0d overdue_pops=%0d free_pops=%0d", count_of(overdue_rows, 1),
                       count_of(overdue_pops, 1), count_of(free_pops, 1)));
    check(count_of(overdue_rows, 1) >= overdue,
          $sformatf("a set held at least %0d rows past its release row: %0d", overdue, count_of(overdue_rows, 1)));
    if (reuse != 0)
      check(count_of(overdue_pops, 1) > 0, "labels taken from the free list while a set was overdue");
    else
      check(!free_pops.exists(1), "no label taken from the free list");
`endif
    check(!late_rose.exists(1), "collector on time in frame number 1");
    check(list_count(1) >= 0 && !list_flag(1, 6), "frame number 1 sent without flag 6");
    expect_reg(REG_LATE_FRAMES, 32'h0);
    expect_reg(IRQ_STATUS, 32'h0, 32'h800);
    check_totals(1);
  endtask

  // PIX_RESET while the collector takes the members of one large set; the
  // frame in flight is abandoned and the next frames are exact
  task automatic test_fold_reset_pix();
    start_after_reset();
    send_frame(0);
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "none", "dropped=0");
      begin
        wait_fold(20);
        set_control(PIX_RESET, 1'b1);
        expect_reg(STATUS, 32'h8, 32'h9);
        log_line($sformatf("pix reset at member=%0d", reset_fold_members));
        check(reset_fold_members > 0, "pixel reset while a set was being collected");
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

  // loss of lock while the collector takes the members of one large set
  task automatic test_fold_lock_loss();
    real lost_time;
    real waited_us;
    extra(STATUS_PERIOD, 32'd100);
    extra(IRQ_ENABLE, 32'h1);
    start_after_reset();
    send_frame(0);
    load_frame(1);
    frame_gap();
    fork
      send_loaded(1, "none", "dropped=0");
      begin
        wait_fold(20);
        lost_time = $realtime;
        camera.lose_lock();
        log_line($sformatf("lock lost at member=%0d", fold_members));
        check(folding, "lock lost while a set was being collected");
      end
    join
    wait_cam_valid(1'b0, 2.0 * FRAME_TIME_US, waited_us);
    waited_us = (cam_valid_fall_time - lost_time) / 1.0e6;
    check(cam_valid === 1'b0 && waited_us <= 0.1,
          $sformatf("CAM_VALID fell %0.3f us after CAM_LOCK, at most 0.1 us", waited_us));
    #(400us);
    load_frame(2);
    camera.regain_lock();
    log_line("lock back");
    check_release(0.37);
    #(20us - ($realtime - camera_back) * 1ps);
    send_loaded(2, "exact", "");
    check_recovery(3);
    send_frame(3);
    quiesce();
    check_running();
    check_totals(4, 0, 0, 0, 1);
  endtask

  // deep merges and a full-width rake; the queue monitor prints the peak
  // depth and the longest busy stretch of the pair queue for each frame
  task automatic test_pair_depth();
    start_after_reset();
    send_frames(0, frames);
    quiesce();
    check(!pair_overflow_rose.exists(1), "pair queue never full in frame number 1");
    check_totals(frames);
  endtask

  // more pairs than the queue holds: the merge engine is held off from
  // camera row 2 to 26, standing in for a drain slower than the pairs of two
  // brick walls, so the queue fills on course 1 of the second wall; the
  // frame is withheld with flag 2 and counted as overflowed, and the next
  // one is exact
  task automatic hold_merge_engine(input int first_row, input int rows);
`ifndef NETLIST
    wait (camera.current_row == first_row);
    force dut.u_labeler.engine_enable = 1'b0;
    log_line($sformatf("merge engine held from row %0d", first_row));
    wait (camera.current_row == first_row + rows);
    release dut.u_labeler.engine_enable;
    log_line("merge engine free");
`else
    fail("the pair overflow test needs the RTL");
`endif
  endtask

  task automatic test_pair_overflow();
    start_after_reset();
    load_frame(0);
    frame_gap();
    fork
      send_loaded(0, "exact", "");
      hold_merge_engine(2, 24);
    join
    send_frame(1);
    quiesce();
    check(pair_overflow_rose.exists(1), "pair queue overflow in frame number 1");
    check(list_flag(1, 2) && list_count(1) == 0, "frame number 1 withheld with flag 2");
    check(!list_flag(2, 2), "frame number 2 sent without flag 2");
    check_totals(2, 0, 0, 1);
  endtask

  // halo updates past a lane queue: the frame is withheld with flag 2
  task automatic test_queue_overflow();
    start_after_reset();
    send_frame(0);
    send_frame(1);
    quiesce();
    check(!pair_overflow_rose.exists(1), "no pair queue overflow in frame number 1");
    check(list_flag(1, 2) && list_count(1) == 0, "frame number 1 withheld with flag 2");
    check(!list_flag(2, 2), "frame number 2 sent without flag 2");
    check_totals(2, 0, 0, 1);
  endtask

  // frames that queue the most candidates, lists sent without flag 2 or 6
  task automatic test_candidate_bound();
    start_after_reset();
    send_frames(0, frames);
    quiesce();
    for (int number = 1; number <= frames; number++)
      check(list_count(number) >= 0 && !list_flag(number, 2) && !list_flag(number, 6),
            $sformatf("frame number %0d sent without flag 2 or 6", number));
    check_totals(frames);
  endtask

  // header counts of each frame's list
  int list_tainted [int];
  int list_labels [int];
  int list_untainted [int];

  always @(phy.object_received) begin
    int number;
    number = int'(phy.last_object_frame);
    list_tainted[number] = int'({phy.frame_bytes[65], phy.frame_bytes[64]});
    list_labels[number] = int'({phy.frame_bytes[73], phy.frame_bytes[72]});
    list_untainted[number] = int'({phy.frame_bytes[75], phy.frame_bytes[74]});
  end

  // sets collected by the end-of-frame sweep, by frame number
  int swept_sets [int];
  int swept_members [int];
  int swept_clean [int];

`ifndef NETLIST
  real sweep_start = 0.0;

  always @(posedge dut.u_labeler.u_collector.scan_active) sweep_start = $realtime;

  always @(negedge dut.u_labeler.u_collector.scan_active)
    if (!dut.rst_pix)
      log_line($sformatf("sweep number=%0d sets=%0d members=%0d us=%0.3f", accepted,
                         swept_sets.exists(accepted) ? swept_sets[accepted] : 0,
                         swept_members.exists(accepted) ? swept_members[accepted] : 0,
                         ($realtime - sweep_start) / 1.0e6));

  always @(posedge dut.clk_pix) begin
    if (!dut.rst_pix && dut.u_labeler.u_collector.scan_active && dut.u_labeler.member.valid
        && dut.u_labeler.member_ready) begin
      if (!swept_members.exists(accepted)) begin
        swept_sets[accepted] = 0;
        swept_members[accepted] = 0;
        swept_clean[accepted] = 0;
      end
      swept_members[accepted]++;
      if (dut.u_labeler.member.first) begin
        swept_sets[accepted]++;
        swept_clean[accepted] += int'(!dut.u_labeler.member.taint);
      end
    end
  end
`endif

  function automatic int count_of(input int counts [int], input int number);
    return counts.exists(number) ? counts[number] : -1;
  endfunction

  // Frame 0 strands sets holding every label, frame 1 is the same frame
  // without the overflow bases. The stranded sets are collected by the sweep
  // and counted as tainted, no label is given past the counter, and the
  // labels of frame 1 come back in time for its last cores.
  task automatic test_stranded();
    int sets;
    int members;
    int control_labels;
    if (!$value$plusargs("stranded_sets=%d", sets) || !$value$plusargs("stranded_members=%d", members)
        || !$value$plusargs("control_labels=%d", control_labels)) begin
      fail("stranded test needs +stranded_sets, +stranded_members and +control_labels");
      return;
    end
    start_after_reset();
    send_frames(0, frames);
    quiesce();
    log_line($sformatf("stranded header tainted=%0d labels=%0d untainted=%0d", count_of(list_tainted, 1),
                       count_of(list_labels, 1), count_of(list_untainted, 1)));
    check(list_flag(1, 1) && list_count(1) == 0, "frame number 1 flags label overflow and sends no record");
    check(!list_flag(1, 2) && !list_flag(1, 6), "frame number 1 sent without flag 2 or 6");
    check(count_of(list_labels, 1) == 2046, "frame number 1 gives 2,046 labels");
    check(count_of(list_tainted, 1) == sets && count_of(list_untainted, 1) == 0,
          $sformatf("frame number 1 counts %0d tainted objects and none untainted", sets));
`ifndef NETLIST
    check(count_of(swept_sets, 1) == sets && count_of(swept_members, 1) == members
          && count_of(swept_clean, 1) == 0,
          $sformatf("frame number 1 sweeps %0d tainted sets of %0d labels", sets, members));
    check(!swept_sets.exists(2), "frame number 2 sweeps nothing");
`endif
    check(!list_flag(2, 1) && count_of(list_tainted, 2) == 0 && count_of(list_labels, 2) == control_labels,
          $sformatf("frame number 2 gives %0d labels with no overflow", control_labels));
    check_totals(frames);
  endtask

  // Lines of 7 groups and 34 idle clocks, a core on rows 0 to 2. Its
  // candidate falls due within the first 2,048 clocks of the frame, which
  // no rule of the specification makes late, so both frames send the record
  // with flags 0x01.
  task automatic test_short_lines();
    camera.hblank = 34;
    start_after_reset();
    send_frame(0, "exact", "collector_late=0");
    send_frame(0, "exact", "collector_late=0");
    quiesce();
    for (int number = 1; number <= 2; number++) begin
      check(!late_rose.exists(number), $sformatf("collector on time in frame number %0d", number));
      check(list_flags.exists(number) && list_flags[number] == 16'h0001 && list_count(number) == 1,
            $sformatf("frame number %0d sends one record with flags 0001: %0d records, flags %04x", number,
                      list_count(number), list_flags.exists(number) ? list_flags[number] : 16'hFFFF));
    end
    expect_reg(REG_LATE_FRAMES, 32'h0);
    expect_reg(IRQ_STATUS, 32'h0, 32'h808);
    check_totals(2);
  endtask

  // Case frame 0 twice at rows of W groups and 16 idle clocks, the shortest
  // legal. The cases hold one-label sets and no pairs, at most W of them
  // ending in any four rows. Neither frame may be collector-late or
  // withheld, and both lists must be sent whole with the flags of
  // +list_flags.
  task automatic test_shortest_rows();
    logic [15:0] flags;
    if (!$value$plusargs("list_flags=%h", flags)) begin
      fail("shortest_rows test needs +list_flags");
      return;
    end
    camera.hblank = 16;
    start_after_reset();
    send_frame(0, "exact", "collector_late=0");
    send_frame(0, "exact", "collector_late=0");
    quiesce();
    for (int number = 1; number <= 2; number++) begin
      check(!late_rose.exists(number), $sformatf("collector on time in frame number %0d", number));
      check(list_flags.exists(number) && list_flags[number] == flags,
            $sformatf("frame number %0d sent with flags %04x: flags %04x", number, flags,
                      list_flags.exists(number) ? list_flags[number] : 16'hFFFF));
    end
    expect_reg(REG_LATE_FRAMES, 32'h0);
    expect_reg(IRQ_STATUS, 32'h0, 32'h8C8);
    check_totals(2);
  endtask

  initial begin
    wait (test_started);
    if (test_name == "shortest_rows") begin
      test_known = 1'b1;
      test_shortest_rows();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "short_lines") begin
      test_known = 1'b1;
      test_short_lines();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "candidate_bound") begin
      test_known = 1'b1;
      test_candidate_bound();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stranded") begin
      test_known = 1'b1;
      test_stranded();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "collector_late") begin
      test_known = 1'b1;
      test_collector_late();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "collector_held") begin
      test_known = 1'b1;
      test_collector_held();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "candidates_held") begin
      test_known = 1'b1;
      test_candidates_held();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fold_reset_pix") begin
      test_known = 1'b1;
      test_fold_reset_pix();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fold_lock_loss") begin
      test_known = 1'b1;
      test_fold_lock_loss();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "pair_depth") begin
      test_known = 1'b1;
      test_pair_depth();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "pair_overflow") begin
      test_known = 1'b1;
      test_pair_overflow();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "queue_overflow") begin
      test_known = 1'b1;
      test_queue_overflow();
      test_finished = 1'b1;
    end
  end
