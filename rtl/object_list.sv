module object_list import lamp_pkg::*; (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_hard,

  input  core_update_t             core_upd,
  input  halo_update_t [LANES-1:0] halo_upd,
  input  logic                     halo_row_end,
  input  logic [ROW_W-1:0]         halo_row,
  input  logic                     halo_done,
  input  logic                     frame_start,
  input  logic                     frame_bad,
  input  logic [31:0]              frame_number,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COUNT_W-1:0]       labels_given,
  input  logic                     label_overflow,
  input  logic                     pair_overflow,
  input  logic                     collector_late,
  input  logic                     collect_done,
  input  member_t                  member,
  input  logic [11:0]              obj_free_words,
  input  logic                     mac_ready,

  output logic                     member_ready,
  output logic                     set_done,
  output logic [ROW_W-1:0]         halo_rows_done,
  output logic                     halo_all_done,
  output logic                     obj_wr_en,
  output logic [63:0]              obj_wr_data,
  output logic                     obj_commit,
  output logic                     eof_done,
  output logic                     ev_overflow,
  output logic                     ev_withheld,
  output logic                     ev_late,
  output logic                     ev_list_built,
  output logic                     ev_dropped,
  output logic [9:0]               dropped_count
);

  typedef enum logic [2:0] {IDLE, FRAME, SETTLE, SEND, FINISH} state_t;

  state_t state;

  // frame flags
  logic bad_seen, label_overflow_seen, pair_overflow_seen, queue_overflow_seen, late_seen;
  logic withheld, drop_pending, drop_reported;
  logic [BANKS-1:0] bank_overflow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bad_seen            <= 1'b0;
      label_overflow_seen <= 1'b0;
      pair_overflow_seen  <= 1'b0;
      queue_overflow_seen <= 1'b0;
      late_seen           <= 1'b0;
    end else if (frame_start) begin
      bad_seen            <= 1'b0;
      label_overflow_seen <= 1'b0;
      pair_overflow_seen  <= 1'b0;
      queue_overflow_seen <= 1'b0;
      late_seen           <= 1'b0;
    end else begin
      bad_seen            <= bad_seen | frame_bad;
      label_overflow_seen <= label_overflow_seen | label_overflow;
      pair_overflow_seen  <= pair_overflow_seen | pair_overflow;
      queue_overflow_seen <= queue_overflow_seen | (|bank_overflow);
      late_seen           <= late_seen | collector_late;
    end
  end

  // core sums
  logic               delta_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               delta_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LABEL_W-1:0] delta_label;
  core_record_t       delta_core;

  accum_core_delta u_core_delta (
    .clk       (clk),
    .rst       (rst),
    .core_upd  (core_upd),
    .out_valid (delta_valid),
    .out_label (delta_label),
    .out_delta (delta_core),
    .busy      (delta_busy)
  );

  // banks
  logic [BANKS-1:0] core_entering, halo_entering, clear_valid, mark_passed, halo_idle;
  logic [8:0]       clear_addr;
  logic [8:0]       halo_addr [BANKS];
  core_record_t     clear_core [BANKS];
  halo_record_t     clear_halo [BANKS];
  logic             mark;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign core_entering[b] = delta_valid && delta_label[1:0] == 2'(b);

    accum_bank #(.BANK(b)) u_bank (
      .clk           (clk),
      .rst           (rst),
      .sweep_start   (frame_start),
      /* verilator lint_off PINCONNECTEMPTY */
      .sweeping      (),
      /* verilator lint_on PINCONNECTEMPTY */
      .core_valid    (core_entering[b]),
      .core_addr     (delta_label[10:2]),
      .core_delta    (delta_core),
      .halo_upd      (halo_upd),
      .halo_entering (halo_entering[b]),
      .halo_addr     (halo_addr[b]),
      .clear_valid   (clear_valid[b]),
      .clear_addr    (clear_addr),
      .clear_core    (clear_core[b]),
      .clear_halo    (clear_halo[b]),
      .mark          (mark),
      .mark_passed   (mark_passed[b]),
      .halo_idle     (halo_idle[b]),
      .overflow      (bank_overflow[b])
    );
  end

  // halo row marks
  // a mark is taken the clock after halo_row_end, when every update of the
  // row is in a queue, and the row is reported once every queue has popped
  // past the mark and the pipelines behind them have written
  typedef enum logic [1:0] {MARK_IDLE, MARK_TAKE, MARK_WAIT, MARK_SETTLE} mark_state_t;

  mark_state_t      mark_state;
  logic [ROW_W-1:0] mark_row;
  logic [1:0]       mark_settle;

  assign mark = mark_state == MARK_TAKE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mark_state     <= MARK_IDLE;
      mark_row       <= '0;
      mark_settle    <= '0;
      halo_rows_done <= '0;
    end else if (frame_start) begin
      mark_state     <= MARK_IDLE;
      halo_rows_done <= '0;
    end else begin
      case (mark_state)
        MARK_IDLE: if (halo_row_end) begin
          mark_state <= MARK_TAKE;
          mark_row   <= halo_row;
        end
        MARK_TAKE: mark_state <= MARK_WAIT;
        MARK_WAIT: if (&mark_passed) begin
          mark_state  <= MARK_SETTLE;
          mark_settle <= '0;
        end
        MARK_SETTLE: begin
          mark_settle <= mark_settle + 1'b1;
          if (mark_settle == 2'd2) begin
            mark_state     <= MARK_IDLE;
            halo_rows_done <= mark_row + 1'b1;
          end
        end
        default: mark_state <= MARK_IDLE;
      endcase
    end
  end

  logic halo_done_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      halo_done_seen <= 1'b0;
      halo_all_done  <= 1'b0;
    end else if (frame_start) begin
      halo_done_seen <= 1'b0;
      halo_all_done  <= 1'b0;
    end else begin
      halo_done_seen <= halo_done_seen | halo_done;
      halo_all_done  <= halo_all_done | (halo_done_seen && &halo_idle);
    end
  end

  // collector fold and store
  logic         object_valid, object_taint, fold_busy, store_busy;
  core_record_t object_core;
  halo_record_t object_halo;

  collect_fold u_fold (
    .clk           (clk),
    .rst           (rst),
    .member        (member),
    .member_ready  (member_ready),
    .core_entering (core_entering),
    .halo_entering (halo_entering),
    .clear_valid   (clear_valid),
    .clear_addr    (clear_addr),
    .clear_core    (clear_core),
    .clear_halo    (clear_halo),
    .set_done      (set_done),
    .object_valid  (object_valid),
    .object_taint  (object_taint),
    .object_core   (object_core),
    .object_halo   (object_halo),
    .busy          (fold_busy)
  );

  logic               rd_en, rd_valid, rd_low_confidence, rd_in_band;
  logic [1:0]         rd_class;
  logic [9:0]         rd_index, records;
  core_record_t       rd_core;
  halo_record_t       rd_halo;
  logic [COUNT_W-1:0] tainted, untainted, truncated_white, truncated_red, truncated_amber;

  object_store u_store (
    .clk               (clk),
    .rst               (rst),
    .frame_start       (frame_start),
    .object_valid      (object_valid),
    .object_taint      (object_taint),
    .object_core       (object_core),
    .object_halo       (object_halo),
    .max_records       (cfg.max_records),
    .red_threshold     (cfg.red_threshold),
    .amber_low         (cfg.amber_low),
    .amber_high        (cfg.amber_high),
    .fit_threshold     (cfg.fit_threshold),
    .min_halo          (cfg.min_halo),
    .band_top          (cfg.band_top),
    .band_bottom       (cfg.band_bottom),
    .rd_en             (rd_en),
    .rd_index          (rd_index),
    .rd_valid          (rd_valid),
    .rd_class          (rd_class),
    .rd_low_confidence (rd_low_confidence),
    .rd_in_band        (rd_in_band),
    .rd_core           (rd_core),
    .rd_halo           (rd_halo),
    .records           (records),
    .tainted           (tainted),
    .untainted         (untainted),
    .truncated_white   (truncated_white),
    .truncated_red     (truncated_red),
    .truncated_amber   (truncated_amber),
    .busy              (store_busy)
  );

  // datagrams
  logic               writer_start, writer_done, first_sent;
  logic [9:0]         writer_dropped;
  logic [6:1]         flags;
  logic               deadline_passed;
  logic [COUNT_W-1:0] given;

  // from the run that made a frame late its labels no longer follow the
  // release rule, so flag 1 and the label counts of such a frame are zero
  assign flags = {late_seen, drop_reported,
                  !withheld && (truncated_white != '0 || truncated_red != '0 || truncated_amber != '0),
                  bad_seen, pair_overflow_seen | queue_overflow_seen, label_overflow_seen && !late_seen};

  list_writer u_writer (
    .clk               (clk),
    .rst               (rst),
    .start             (writer_start),
    .records           (withheld ? 10'd0 : records),
    .frame_number      (frame_number),
    .flags             (flags),
    .tainted           (late_seen ? '0 : tainted),
    .truncated_white   (withheld ? '0 : truncated_white),
    .truncated_red     (withheld ? '0 : truncated_red),
    .truncated_amber   (withheld ? '0 : truncated_amber),
    .labels_given      (given),
    .untainted         (late_seen ? '0 : untainted),
    .deadline_passed   (deadline_passed),
    .rd_en             (rd_en),
    .rd_index          (rd_index),
    .rd_valid          (rd_valid),
    .rd_class          (rd_class),
    .rd_low_confidence (rd_low_confidence),
    .rd_in_band        (rd_in_band),
    .rd_core           (rd_core),
    .rd_halo           (rd_halo),
    .obj_free_words    (obj_free_words),
    .mac_ready         (mac_ready),
    .obj_wr_en         (obj_wr_en),
    .obj_wr_data       (obj_wr_data),
    .obj_commit        (obj_commit),
    .first_sent        (first_sent),
    .done              (writer_done),
    .dropped_count     (writer_dropped)
  );

  // list deadline, in units of 1024 clocks from the start of the list
  logic        deadline_run;
  logic [9:0]  deadline_clocks;
  logic [15:0] deadline_units;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      deadline_run    <= 1'b0;
      deadline_clocks <= '0;
      deadline_units  <= '0;
      deadline_passed <= 1'b0;
    end else if (writer_start) begin
      deadline_run    <= 1'b1;
      deadline_clocks <= '0;
      deadline_units  <= '0;
      deadline_passed <= 1'b0;
    end else if (deadline_run) begin
      deadline_clocks <= deadline_clocks + 1'b1;
      if (deadline_clocks == '1 && deadline_units != '1) deadline_units <= deadline_units + 1'b1;
      deadline_passed <= deadline_units >= cfg.list_deadline;
      if (state == IDLE) deadline_run <= 1'b0;
    end
  end

  // end of frame
  // the store is written a few clocks after the last set_done, so the list
  // waits for the fold and the store to drain as well as for collect_done
  logic collect_idle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) collect_idle <= 1'b0;
    else     collect_idle <= !fold_busy && !store_busy && !member.valid;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      writer_start  <= 1'b0;
      given         <= '0;
      withheld      <= 1'b0;
      drop_reported <= 1'b0;
      eof_done      <= 1'b0;
      ev_overflow   <= 1'b0;
      ev_withheld   <= 1'b0;
      ev_late       <= 1'b0;
      ev_list_built <= 1'b0;
      ev_dropped    <= 1'b0;
      dropped_count <= '0;
    end else begin
      writer_start  <= 1'b0;
      eof_done      <= 1'b0;
      ev_overflow   <= 1'b0;
      ev_withheld   <= 1'b0;
      ev_late       <= 1'b0;
      ev_list_built <= 1'b0;
      ev_dropped    <= 1'b0;

      if (frame_start) begin
        state <= FRAME;
      end else begin
        case (state)
          IDLE: ;

          FRAME: if (collect_done && halo_all_done && collect_idle) state <= SETTLE;

          SETTLE: begin
            state         <= SEND;
            writer_start  <= 1'b1;
            given         <= late_seen || collector_late ? '0 : labels_given;
            withheld      <= bad_seen | frame_bad | pair_overflow_seen | queue_overflow_seen
                             | late_seen | collector_late;
            drop_reported <= drop_pending;
          end

          SEND: if (writer_done) begin
            state         <= FINISH;
            dropped_count <= writer_dropped;
          end

          FINISH: begin
            state         <= IDLE;
            eof_done      <= 1'b1;
            ev_list_built <= 1'b1;
            ev_overflow   <= label_overflow_seen && !late_seen || pair_overflow_seen || queue_overflow_seen;
            ev_withheld   <= withheld;
            ev_late       <= late_seen;
            ev_dropped    <= dropped_count != '0;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // flag 5 waits for a later datagram 0 through pixel resets, so only ctl
  // reset clears it. it is the only flop that samples the end-of-frame
  // state here, because rst_pix can clear that state in any clock
  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) drop_pending <= 1'b0;
    else if (state == FINISH && !frame_start && dropped_count != '0) drop_pending <= 1'b1;
    else if (first_sent) drop_pending <= 1'b0;
  end

`ifndef SYNTHESIS
  // updates entering the record pipelines, for the live-label monitor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]   sim_core_apply, sim_halo_apply;
  logic [LABEL_W-1:0] sim_core_label [BANKS];
  logic [LABEL_W-1:0] sim_halo_label [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < BANKS; b++) begin : g_sim_apply
    assign sim_core_apply[b] = core_entering[b];
    assign sim_core_label[b] = delta_label;
    assign sim_halo_apply[b] = halo_entering[b];
    assign sim_halo_label[b] = {halo_addr[b], 2'(b)};
  end

  always @(posedge clk) begin
    if (frame_start)
      assert (state == IDLE) else $error("object_list: frame start during end-of-frame work");
    if (frame_start)
      assert (!fold_busy && !store_busy) else $error("object_list: frame start with a set in the fold");
    if (halo_row_end && !rst)
      assert (mark_state == MARK_IDLE)
        else $error("object_list: halo row %0d marked while row %0d is in flight", halo_row, mark_row);
  end
`endif

endmodule
