module labeler
  import lamp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  tag_t                          mask_tag,
  input  logic [LANES-1:0]              mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t                    cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          frame_start,
  input  logic [ROW_W-1:0]              halo_rows_done,
  input  logic                          halo_all_done,
  input  logic                          member_ready,
  input  logic                          set_done,
  output tag_t                          lab_tag,
  output logic [LANES-1:0][LABEL_W-1:0] lab_label,
  output core_update_t                  core_upd,
  output member_t                       member,
  output logic [COUNT_W-1:0]            labels_given,
  output logic                          label_overflow,
  output logic                          pair_overflow,
  output logic                          collector_late,
  output logic                          collect_done
);

  // window index k is column 4g+k-1 of group g, so 0 is the last pixel of the
  // group on the left and 5 the first pixel of the group on the right
  localparam int WINDOW     = LANES + 2;
  localparam int TAG_DELAY  = 8;
  localparam int MASK_DELAY = 6;
  localparam int ENTRY_W    = LANES * (LABEL_W + 1);

  typedef logic [LABEL_W-1:0] label_t;

  // input
  tag_t             in_tag;
  logic [LANES-1:0] in_mask;
  logic             in_prev_blank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_tag        <= '0;
      in_mask       <= '0;
      in_prev_blank <= 1'b1;
    end else begin
      in_tag        <= mask_tag;
      in_mask       <= mask_tag.valid && mask_tag.row < cfg.height ? mask : '0;
      in_prev_blank <= !mask_tag.valid || mask_tag.row == '0;
    end
  end

  // group delay line, stage k holds a group k clocks after the input register
  tag_t [TAG_DELAY:1] c_tag;
  logic [LANES-1:0]   c_mask [1:MASK_DELAY];
  logic               c_prev_blank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 1; k <= TAG_DELAY; k++) c_tag[k] <= '0;
      for (int k = 1; k <= MASK_DELAY; k++) c_mask[k] <= '0;
      c_prev_blank <= 1'b1;
    end else begin
      c_tag[1]  <= in_tag;
      c_mask[1] <= in_mask;
      for (int k = 2; k <= TAG_DELAY; k++) c_tag[k] <= c_tag[k-1];
      for (int k = 2; k <= MASK_DELAY; k++) c_mask[k] <= c_mask[k-1];
      c_prev_blank <= in_prev_blank;
    end
  end

  // label row buffer, one entry per group: mask bits over the four labels
  logic               row_write;
  logic [GROUP_W-1:0] row_write_group;
  logic [ENTRY_W-1:0] row_write_data;
  logic [ENTRY_W-1:0] row_read_data;

  label_ram #(.DEPTH(MAX_GROUPS), .WIDTH(ENTRY_W)) u_row_buffer (
    .clk,
    .write_enable(row_write),
    .write_addr(row_write_group),
    .write_data(row_write_data),
    .read_addr(in_tag.group),
    .read_data(row_read_data)
  );

  // previous row: run starts, run ends and hint lookup
  logic [LANES-1:0]              p2_mask;
  logic [LANES-1:0][LABEL_W-1:0] p2_label;
  logic [LANES-1:0]              p2_start;
  logic [LANES-1:0]              p3_mask;
  logic [LANES-1:0][LABEL_W-1:0] p3_label;
  logic [LANES-1:0]              p3_start;
  logic [LANES-1:0]              p3_end;
  label_t                        p3_end_label;
  logic [LANES-1:0]              p4_mask;
  logic [LANES-1:0]              p4_start;
  logic [LANES-1:0]              p4_end;
  label_t                        p4_end_label;
  label_t                        p4_hint;
  label_t                        run_above_hint;
  logic [LANES-1:0]              p5_mask;
  logic [LANES-1:0]              p5_start;
  logic [LANES-1:0]              p5_end;
  label_t                        p5_end_label;
  logic [LANES-1:0][LABEL_W-1:0] p5_hint;
  logic [LANES-1:0]              p6_mask;
  logic [LANES-1:0]              p6_start;
  logic [LANES-1:0][LABEL_W-1:0] p6_hint;
  logic                          p7_mask;
  label_t                        p7_hint;
  label_t                        hint_addr;
  label_t                        hint_data;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (i == 0) p2_start[i] = p2_mask[0] && !(p3_mask[LANES-1] && !c_tag[2].sol);
      else        p2_start[i] = p2_mask[i] && !p2_mask[i-1];
    end
    hint_addr = '0;
    for (int i = 0; i < LANES; i++) begin
      if (p2_start[i]) hint_addr = hint_addr | p2_label[i];
    end

    // a run above ends where the pixel on its right is clear
    for (int i = 0; i < LANES; i++) begin
      if (i == LANES - 1) p3_end[i] = p3_mask[i] && !(p2_mask[0] && !c_tag[3].eol);
      else                p3_end[i] = p3_mask[i] && !p3_mask[i+1];
    end
    p3_end_label = '0;
    for (int i = 0; i < LANES; i++) begin
      if (p3_end[i]) p3_end_label = p3_end_label | p3_label[i];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p2_mask        <= '0;
      p2_label       <= '0;
      p3_mask        <= '0;
      p3_label       <= '0;
      p3_start       <= '0;
      p4_mask        <= '0;
      p4_start       <= '0;
      p4_end         <= '0;
      p4_end_label   <= '0;
      p4_hint        <= '0;
      run_above_hint <= '0;
      p5_mask        <= '0;
      p5_start       <= '0;
      p5_end         <= '0;
      p5_end_label   <= '0;
      p5_hint        <= '0;
      p6_mask        <= '0;
      p6_start       <= '0;
      p6_hint        <= '0;
      p7_mask        <= 1'b0;
      p7_hint        <= '0;
    end else begin
      p2_mask <= c_prev_blank ? '0 : row_read_data[ENTRY_W-1 -: LANES];
      for (int i = 0; i < LANES; i++) p2_label[i] <= row_read_data[i*LABEL_W +: LABEL_W];

      p3_mask  <= p2_mask;
      p3_label <= p2_label;
      p3_start <= p2_start;

      p4_mask      <= p3_mask;
      p4_start     <= p3_start;
      p4_end       <= p3_end;
      p4_end_label <= p3_end_label;
      p4_hint      <= hint_data;

      // every pixel of a run above carries the hint read at the run's start
      for (int i = 0; i < LANES; i++) begin
        p5_hint[i] <= (p4_start & LANES'((1 << (i + 1)) - 1)) != '0 ? p4_hint : run_above_hint;
      end
      if (p4_start != '0) run_above_hint <= p4_hint;
      p5_mask      <= p4_mask;
      p5_start     <= p4_start;
      p5_end       <= p4_end;
      p5_end_label <= p4_end_label;

      p6_mask  <= p5_mask;
      p6_start <= p5_start;
      p6_hint  <= p5_hint;
      p7_mask  <= p6_mask[LANES-1];
      p7_hint  <= p6_hint[LANES-1];
    end
  end

  // run shape of the group at stage 5
  logic [WINDOW-1:0] shape_pixels;
  logic [LANES-1:0]  shape_carried;
  logic [LANES-1:0]  shape_opened;
  logic [LANES-1:0]  shape_start;
  logic [1:0]        shape_start_lane;
  logic [1:0]        shape_carried_end;
  logic [1:0]        shape_opened_end;
  logic              carrying;
  logic              opening;

  always_comb begin
    shape_pixels = {c_mask[4][0] && !c_tag[5].eol, c_mask[5],
                    c_mask[6][LANES-1] && !c_tag[5].sol};

    for (int i = 0; i < LANES; i++) shape_start[i] = shape_pixels[i+1] && !shape_pixels[i];
    shape_start_lane = '0;
    for (int i = 0; i < LANES; i++) if (shape_start[i]) shape_start_lane = 2'(i);

    carrying = shape_pixels[0];
    opening  = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      carrying         = carrying && shape_pixels[i+1];
      opening          = shape_start[i] || (opening && shape_pixels[i+1]);
      shape_carried[i] = carrying;
      shape_opened[i]  = opening;
    end

    shape_carried_end = '0;
    shape_opened_end  = '0;
    for (int i = 0; i < LANES; i++) begin
      if (shape_carried[i]) shape_carried_end = 2'(i);
      if (shape_opened[i])  shape_opened_end  = 2'(i);
    end
  end

  // end-of-set candidates: a run above that no pixel of this row touches,
  // taken by the label at its last pixel
  logic [LANES-1:0]   above_touch;
  logic               above_touched;
  logic               above_touched_next;
  logic               above_end_free;
  logic               candidate_push;
  label_t             candidate_label;
  logic [ROW_W-1:0]   candidate_row;
  logic               flush_passed;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      above_touch[i] = p5_mask[i] && shape_pixels[i +: 3] != '0;
    end
    above_touched_next = above_touched;
    above_end_free     = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (p5_start[i]) above_touched_next = 1'b0;
      above_touched_next = above_touched_next || above_touch[i];
      if (p5_end[i]) above_end_free = !above_touched_next;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      above_touched   <= 1'b0;
      candidate_push  <= 1'b0;
      candidate_label <= '0;
      candidate_row   <= '0;
      flush_passed    <= 1'b0;
    end else begin
      above_touched   <= above_touched_next;
      candidate_push  <= above_end_free && p5_end_label != LABEL_OVERFLOW;
      candidate_label <= p5_end_label;
      candidate_row   <= c_tag[5].row;

      // the flush row has queued its last candidate one clock before
      if (frame_start) flush_passed <= 1'b0;
      else if (c_tag[6].valid && c_tag[6].eol && c_tag[6].row == cfg.height) flush_passed <= 1'b1;
    end
  end

  logic [LANES-1:0]  s6_carried;
  logic [LANES-1:0]  s6_opened;
  logic              s6_carried_ends;
  logic              s6_opened_ends;
  logic [1:0]        s6_start_lane;
  logic [1:0]        s6_carried_end;
  logic [1:0]        s6_opened_end;
  logic [WINDOW-1:0] s6_reach_carried;
  logic [WINDOW-1:0] s6_reach_opened;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s6_carried       <= '0;
      s6_opened        <= '0;
      s6_carried_ends  <= 1'b0;
      s6_opened_ends   <= 1'b0;
      s6_start_lane    <= '0;
      s6_carried_end   <= '0;
      s6_opened_end    <= '0;
      s6_reach_carried <= '0;
      s6_reach_opened  <= '0;
    end else begin
      s6_carried      <= shape_carried;
      s6_opened       <= shape_opened;
      s6_carried_ends <= shape_carried[0] && !(shape_carried[LANES-1] && shape_pixels[WINDOW-1]);
      s6_opened_ends  <= shape_start != '0 && !(shape_opened[LANES-1] && shape_pixels[WINDOW-1]);
      s6_start_lane   <= shape_start_lane;
      s6_carried_end  <= shape_carried_end;
      s6_opened_end   <= shape_opened_end;

      // a run carried in from the left has already met every run above up to
      // column 4g, so it only looks for run starts from column 4g+1 on
      s6_reach_carried <= {shape_carried, 2'b00};
      s6_reach_opened  <= {shape_opened, 2'b00} | {1'b0, shape_opened, 1'b0} | {2'b00, shape_opened};
    end
  end

  // hints seen by each run of the group at stage 6
  logic [WINDOW-1:0] window_mask;
  logic [WINDOW-1:0] window_start;
  label_t            window_hint [WINDOW];
  logic [WINDOW-1:0] meet_carried;
  logic [WINDOW-1:0] touch_opened;
  logic [WINDOW-1:0] first_touch;
  logic [WINDOW-1:0] last_touch;
  label_t            select_carried;
  label_t            select_first;
  label_t            select_last;

  always_comb begin
    window_mask  = {p5_mask[0] && !c_tag[6].eol, p6_mask, p7_mask && !c_tag[6].sol};
    window_start = {p5_start[0], p6_start, 1'b0};
    window_hint[0] = p7_hint;
    for (int i = 0; i < LANES; i++) window_hint[i+1] = p6_hint[i];
    window_hint[WINDOW-1] = p5_hint[0];

    meet_carried = s6_reach_carried & window_start & window_mask;
    touch_opened = s6_reach_opened & window_mask;
    for (int k = 0; k < WINDOW; k++) begin
      first_touch[k] = touch_opened[k] && (touch_opened & WINDOW'((1 << k) - 1)) == '0;
      last_touch[k]  = touch_opened[k] && (touch_opened >> (k + 1)) == '0;
    end

    select_carried = '0;
    select_first   = '0;
    select_last    = '0;
    for (int k = 0; k < WINDOW; k++) begin
      if (meet_carried[k]) select_carried = select_carried | window_hint[k];
      if (first_touch[k])  select_first   = select_first | window_hint[k];
      if (last_touch[k])   select_last    = select_last | window_hint[k];
    end
  end

  logic [LANES-1:0] s7_carried;
  logic [LANES-1:0] s7_opened;
  logic             s7_carried_ends;
  logic             s7_opened_ends;
  logic [1:0]       s7_start_lane;
  logic [1:0]       s7_carried_end;
  logic [1:0]       s7_opened_end;
  logic             s7_meet;
  label_t           s7_meet_hint;
  logic             s7_touch;
  label_t           s7_first_hint;
  label_t           s7_last_hint;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s7_carried      <= '0;
      s7_opened       <= '0;
      s7_carried_ends <= 1'b0;
      s7_opened_ends  <= 1'b0;
      s7_start_lane   <= '0;
      s7_carried_end  <= '0;
      s7_opened_end   <= '0;
      s7_meet         <= 1'b0;
      s7_meet_hint    <= '0;
      s7_touch        <= 1'b0;
      s7_first_hint   <= '0;
      s7_last_hint    <= '0;
    end else begin
      s7_carried      <= s6_carried;
      s7_opened       <= s6_opened;
      s7_carried_ends <= s6_carried_ends;
      s7_opened_ends  <= s6_opened_ends;
      s7_start_lane   <= s6_start_lane;
      s7_carried_end  <= s6_carried_end;
      s7_opened_end   <= s6_opened_end;
      s7_meet         <= meet_carried != '0;
      s7_meet_hint    <= select_carried;
      s7_touch        <= touch_opened != '0;
      s7_first_hint   <= select_first;
      s7_last_hint    <= select_last;
    end
  end

  // label of a run that starts in the group at stage 7: the smallest hint
  // touched, else a never-used label, else a released one
  label_t next_label;
  logic   counter_left;
  logic   free_available;
  label_t free_head;
  logic   allocate;
  logic   free_pop;
  label_t new_label;
  logic   no_label;
  label_t opened_low;
  label_t opened_high;

  assign opened_low  = s7_first_hint < s7_last_hint ? s7_first_hint : s7_last_hint;
  assign opened_high = s7_first_hint < s7_last_hint ? s7_last_hint : s7_first_hint;
  assign allocate    = s7_opened != '0 && !s7_touch;
  assign free_pop    = allocate && !counter_left && free_available;
  assign new_label   = counter_left ? next_label : free_available ? free_head : LABEL_OVERFLOW;
  assign no_label    = !counter_left && !free_available;

  logic               given_write;
  label_t             given_label;
  logic [ROW_W-1:0]   given_row;

  logic [LANES-1:0] s8_carried;
  logic [LANES-1:0] s8_opened;
  logic             s8_carried_ends;
  logic             s8_opened_ends;
  logic [1:0]       s8_start_lane;
  logic [1:0]       s8_carried_end;
  logic [1:0]       s8_opened_end;
  logic             s8_meet;
  label_t           s8_meet_hint;
  label_t           s8_opened_label;
  logic             s8_opened_pair;
  label_t           s8_opened_pair_high;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_label          <= LABEL_W'(1);
      counter_left        <= 1'b1;
      labels_given        <= '0;
      label_overflow      <= 1'b0;
      given_write         <= 1'b0;
      given_label         <= '0;
      given_row           <= '0;
      s8_carried          <= '0;
      s8_opened           <= '0;
      s8_carried_ends     <= 1'b0;
      s8_opened_ends      <= 1'b0;
      s8_start_lane       <= '0;
      s8_carried_end      <= '0;
      s8_opened_end       <= '0;
      s8_meet             <= 1'b0;
      s8_meet_hint        <= '0;
      s8_opened_label     <= '0;
      s8_opened_pair      <= 1'b0;
      s8_opened_pair_high <= '0;
    end else begin
      if (frame_start) begin
        next_label     <= LABEL_W'(1);
        counter_left   <= 1'b1;
        labels_given   <= '0;
        label_overflow <= 1'b0;
      end else if (allocate) begin
        if (counter_left) begin
          next_label   <= next_label + 1'b1;
          counter_left <= next_label != LABEL_W'(LAST_LABEL);
        end
        if (no_label) label_overflow <= 1'b1;
      end

      // counted a clock late from the registered write, because the counter
      // sits far from the allocation logic
      if (given_write && !frame_start && labels_given != '1)
        labels_given <= labels_given + 1'b1;

      given_write <= allocate && !no_label && !frame_start;
      given_label <= new_label;
      given_row   <= c_tag[7].row;

      s8_carried          <= s7_carried;
      s8_opened           <= s7_opened;
      s8_carried_ends     <= s7_carried_ends;
      s8_opened_ends      <= s7_opened_ends;
      s8_start_lane       <= s7_start_lane;
      s8_carried_end      <= s7_carried_end;
      s8_opened_end       <= s7_opened_end;
      s8_meet             <= s7_meet;
      s8_meet_hint        <= s7_meet_hint;
      s8_opened_label     <= s7_touch ? opened_low : new_label;
      s8_opened_pair      <= s7_opened != '0 && s7_touch && s7_first_hint != s7_last_hint;
      s8_opened_pair_high <= opened_high;
    end
  end

  // label loop: the only feedback is the run label through one compare
  label_t           run_label;
  logic [COL_W-1:0] run_start;
  label_t           carried_label;
  logic             meet_lower;
  logic             carried_pair;
  logic [COL_W-1:0] group_x;

  assign meet_lower    = s8_meet_hint < run_label;
  assign carried_label = s8_meet && meet_lower ? s8_meet_hint : run_label;
  assign carried_pair  = s8_carried[0] && s8_meet && s8_meet_hint != run_label;
  assign group_x       = {c_tag[8].group, 2'b00};

  tag_t                          out_tag;
  logic [LANES-1:0][LABEL_W-1:0] out_label;
  logic [LANES-1:0]              out_mask;
  core_update_t                  out_core;
  logic                          out_pair;
  label_t                        out_pair_low;
  label_t                        out_pair_high;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_label     <= '0;
      run_start     <= '0;
      out_tag       <= '0;
      out_label     <= '0;
      out_mask      <= '0;
      out_core      <= '0;
      out_pair      <= 1'b0;
      out_pair_low  <= '0;
      out_pair_high <= '0;
    end else begin
      if (s8_opened != '0) begin
        run_label <= s8_opened_label;
        run_start <= group_x + COL_W'(s8_start_lane);
      end else if (s8_carried[0]) begin
        run_label <= carried_label;
      end

      out_tag <= c_tag[8];
      for (int i = 0; i < LANES; i++) begin
        out_label[i] <= s8_carried[i] ? carried_label : s8_opened[i] ? s8_opened_label : LABEL_NONE;
      end
      out_mask <= s8_carried | s8_opened;

      out_core.valid <= 1'b0;
      out_core.row   <= c_tag[8].row;
      if (s8_carried_ends) begin
        out_core.valid   <= carried_label != LABEL_OVERFLOW;
        out_core.label   <= carried_label;
        out_core.x_start <= run_start;
        out_core.x_end   <= group_x + COL_W'(s8_carried_end);
      end else begin
        out_core.valid   <= s8_opened_ends && s8_opened_label != LABEL_OVERFLOW;
        out_core.label   <= s8_opened_label;
        out_core.x_start <= group_x + COL_W'(s8_start_lane);
        out_core.x_end   <= group_x + COL_W'(s8_opened_end);
      end

      out_pair <= carried_pair || s8_opened_pair;
      if (carried_pair) begin
        out_pair_low  <= carried_label;
        out_pair_high <= meet_lower ? run_label : s8_meet_hint;
      end else begin
        out_pair_low  <= s8_opened_label;
        out_pair_high <= s8_opened_pair_high;
      end
    end
  end

  assign row_write       = out_tag.valid;
  assign row_write_group = out_tag.group;
  assign row_write_data  = {out_mask, out_label};

  assign lab_tag   = out_tag;
  assign lab_label = out_label;
  assign core_upd  = out_core;

  // merge engine with the parent, hint and next tables
  logic                engine_enable;
  logic                engine_idle;
  logic                engine_drained;
  logic                pair_waiting;
  logic                pair_done;
  logic                pair_oldest_valid;
  logic [ROW_W-1:0]    pair_oldest_row;
  label_t              table_addr;
  logic [LABEL_W:0]    parent_data;
  label_t              next_data;
  logic                table_reset;
  label_t              table_reset_label;

  merge_engine u_merge (
    .clk,
    .rst,
    .frame_start,
    .pair_valid(out_pair),
    .pair_low(out_pair_low),
    .pair_high(out_pair_high),
    .pair_row(out_tag.row),
    .hint_addr,
    .hint_data,
    .engine_enable,
    .collect_addr(table_addr),
    .collect_reset(table_reset),
    .collect_label(table_reset_label),
    .parent_data,
    .next_data,
    .pair_waiting,
    .pair_done,
    .pair_oldest_valid,
    .pair_oldest_row,
    .pair_overflow,
    .idle(engine_idle),
    .drained(engine_drained)
  );

  // collector of ended sets
  logic               free_push;
  label_t             free_label;
  logic [LABEL_W:0]   released;
  logic               due_unfinished;
  logic               released_pending;
  logic               starved_due;

  // a run found no label while the labels of a set due for release were
  // still with the collector or on their way to the head of the free list.
  // that run would have taken a label under the release rule, so the frame
  // no longer follows it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) starved_due <= 1'b0;
    else starved_due <= allocate && no_label && !frame_start && (due_unfinished || released_pending);
  end

  label_collector u_collector (
    .clk,
    .rst,
    .frame_start,
    .height(cfg.height),
    .overflow(label_overflow),
    .candidate_push,
    .candidate_label,
    .candidate_row,
    .flush_passed,
    .row_start_ahead(mask_tag.valid && mask_tag.sol),
    .row_ahead(mask_tag.row),
    .given_write,
    .given_label,
    .given_row,
    .last_write(out_core.valid),
    .last_label(out_core.label),
    .last_row(out_core.row),
    .engine_idle,
    .engine_drained,
    .pair_waiting,
    .pair_done,
    .pair_oldest_valid,
    .pair_oldest_row,
    .engine_enable,
    .table_addr,
    .parent_data,
    .next_data,
    .table_reset,
    .table_reset_label,
    .free_push,
    .free_label,
    .released,
    .member,
    .member_ready,
    .set_done,
    .halo_rows_done,
    .halo_all_done,
    .due_unfinished,
    .starved_due,
    .collector_late,
    .collect_done
  );

  label_free_fifo u_free (
    .clk,
    .rst,
    .clear(frame_start),
    .push(free_push),
    .push_label(free_label),
    .released,
    .pop(free_pop),
    .available(free_available),
    .released_pending,
    .head(free_head)
  );

`ifndef SYNTHESIS
  // opened-mask run property at the input
  int unsigned run_length;
  int unsigned check_length;
  int unsigned check_short;
  int unsigned check_starts;
  int unsigned check_ends;

  always_comb begin
    check_length = in_tag.sol ? 0 : run_length;
    check_short  = 0;
    check_starts = 0;
    check_ends   = 0;
    for (int i = 0; i < LANES; i++) begin
      if (in_mask[i]) begin
        if (check_length == 0) check_starts++;
        check_length++;
      end else if (check_length != 0) begin
        // a run closed by lane 0 ended in the group before
        if (check_length < 3) check_short = check_length;
        if (i != 0) check_ends++;
        check_length = 0;
      end
    end
    if (in_tag.eol && check_length != 0) begin
      if (check_length < 3) check_short = check_length;
      check_ends++;
      check_length = 0;
    end
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      run_length <= 0;
    end else if (in_tag.valid) begin
      run_length <= check_length;
      assert (check_short == 0)
        else $error("labeler: run of %0d pixels in row %0d group %0d",
                    check_short, in_tag.row, in_tag.group);
      assert (check_starts <= 1)
        else $error("labeler: two runs start in row %0d group %0d", in_tag.row, in_tag.group);
      assert (check_ends <= 1)
        else $error("labeler: two runs end in row %0d group %0d", in_tag.row, in_tag.group);
    end
  end

  // live labels, read by the testbench monitors
  bit label_live [0:(1 << LABEL_W)-1];

  always @(posedge clk) begin
    if (rst || frame_start) begin
      for (int i = 0; i < (1 << LABEL_W); i++) label_live[i] <= 1'b0;
    end else begin
      if (member.valid && member_ready) begin
        assert (label_live[member.label])
          else $error("labeler: member %0d is not live", member.label);
        label_live[member.label] <= 1'b0;
      end
      if (allocate)
        assert (no_label == (new_label == LABEL_OVERFLOW))
          else $error("labeler: free list returned label %0d", new_label);
      if (allocate && new_label != LABEL_OVERFLOW) begin
        assert (!label_live[new_label])
          else $error("labeler: label %0d given while live", new_label);
        label_live[new_label] <= 1'b1;
      end
    end
  end

  // every label is collected by the end of the frame, except where a dropped
  // pair or candidate has already withheld the frame
  bit collect_done_seen;

  always @(posedge clk) begin
    if (rst || frame_start) begin
      collect_done_seen <= 1'b0;
    end else if (collect_done && !collect_done_seen) begin
      automatic int still_live = 0;
      collect_done_seen <= 1'b1;
      for (int i = 1; i < int'(LABEL_OVERFLOW); i++) still_live += int'(label_live[i]);
      assert (still_live == 0 || pair_overflow || collector_late)
        else $error("labeler: %0d labels live when collect_done rose", still_live);
    end
  end

  // one pair per group at most, so the loop never has to choose
  always @(posedge clk or posedge rst) begin
    if (!rst) begin
      assert (!(carried_pair && s8_opened_pair))
        else $error("labeler: two pairs in row %0d group %0d", c_tag[8].row, c_tag[8].group);
    end
  end
`endif

endmodule
