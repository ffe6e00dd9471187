module object_list import lamp_pkg::*; (
  input  logic                     clk,
  input  logic                     rst,

  input  core_update_t             core_upd,
  input  halo_update_t [LANES-1:0] halo_upd,
  input  logic                     frame_start,
  input  logic                     frame_bad,
  input  logic [31:0]              frame_number,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LABEL_W-1:0]       labels_given,
  input  logic                     label_overflow,
  input  logic                     pair_overflow,
  input  logic                     lab_idle,
  input  logic                     halo_done,
  input  flat_t                    flat,
  input  logic                     flat_done,
  input  logic [11:0]              obj_free_words,
  input  logic                     mac_ready,

  output logic                     flat_start,
  output logic                     flat_ready,
  output logic                     obj_wr_en,
  output logic [63:0]              obj_wr_data,
  output logic                     obj_commit,
  output logic                     eof_done,
  output logic                     ev_overflow,
  output logic                     ev_withheld,
  output logic                     ev_list_built,
  output logic                     ev_dropped,
  output logic [9:0]               dropped_count
);

  typedef enum logic [2:0] {IDLE, FRAME, DRAIN, FOLD, SETTLE, SELECT, SEND, FINISH} state_t;

  state_t state;

  // frame flags
  logic bad_seen, label_overflow_seen, pair_overflow_seen, queue_overflow_seen;
  logic withheld, drop_pending, drop_reported;
  logic [BANKS-1:0] bank_overflow, bank_busy, bank_sweeping;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bad_seen            <= 1'b0;
      label_overflow_seen <= 1'b0;
      pair_overflow_seen  <= 1'b0;
      queue_overflow_seen <= 1'b0;
    end else if (frame_start) begin
      bad_seen            <= 1'b0;
      label_overflow_seen <= 1'b0;
      pair_overflow_seen  <= 1'b0;
      queue_overflow_seen <= 1'b0;
    end else begin
      bad_seen            <= bad_seen | frame_bad;
      label_overflow_seen <= label_overflow_seen | label_overflow;
      pair_overflow_seen  <= pair_overflow_seen | pair_overflow;
      queue_overflow_seen <= queue_overflow_seen | (|bank_overflow);
    end
  end

  // core sums
  logic               delta_valid, delta_busy;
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

  // fold of non-root records into their roots
  // entries are taken every second clock. a non-root record is read in the
  // odd clock after its entry is taken and reaches its root's pipeline in an
  // even clock, so fold reads never meet fold updates on a read port.
  logic               fold_phase, flat_done_seen;
  logic               accept;
  logic [3:0]         entry_valid, entry_fetch, entry_flag;
  logic [LABEL_W-1:0] entry_label;
  logic [LABEL_W-1:0] entry_root [4];
  logic               fold_valid, fold_root;
  logic [LABEL_W-1:0] fold_label;
  core_record_t       fold_core;
  halo_record_t       fold_halo;
  logic [LABEL_W-1:0] tainted_roots, untainted_roots;

  assign flat_ready = state == FOLD && !fold_phase;
  assign accept     = flat_ready && flat.valid;

  logic               bus_valid, bus_root;
  logic [LABEL_W-1:0] bus_label;
  core_record_t       bus_core;
  halo_record_t       bus_halo;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_valid <= '0;
      entry_fetch <= '0;
      entry_flag  <= '0;
      fold_valid  <= 1'b0;
    end else begin
      entry_valid <= {entry_valid[2:0], accept && !(flat.label == flat.root && flat.taint)};
      entry_fetch <= {entry_fetch[2:0], accept && flat.label != flat.root};
      entry_flag  <= {entry_flag[2:0], accept && flat.label == flat.root};
      fold_valid  <= entry_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    entry_label   <= flat.label;
    entry_root[0] <= flat.root;
    for (int s = 1; s < 4; s++) entry_root[s] <= entry_root[s-1];
    fold_label <= entry_root[3];
    fold_root  <= entry_flag[3];
    fold_core  <= entry_fetch[3] ? bus_core : CORE_CLEARED;
    fold_halo  <= entry_fetch[3] ? bus_halo : '0;
  end

  // record reads
  logic               select_rd_en, writer_rd_en, rd_en;
  logic [LABEL_W-1:0] select_rd_label, writer_rd_label, rd_label;
  logic [1:0]         rd_valid;
  logic [1:0]         rd_bank [2];
  logic [LABEL_W-1:0] rd_tag [2];
  logic [BANKS-1:0]   bank_rd_root;
  core_record_t       bank_rd_core [BANKS];
  halo_record_t       bank_rd_halo [BANKS];

  assign rd_en    = entry_fetch[0] | select_rd_en | writer_rd_en;
  assign rd_label = entry_fetch[0] ? entry_label : select_rd_en ? select_rd_label : writer_rd_label;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_valid  <= '0;
      bus_valid <= 1'b0;
    end else begin
      rd_valid  <= {rd_valid[0], rd_en};
      bus_valid <= rd_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    rd_bank[0] <= rd_label[1:0];
    rd_tag[0]  <= rd_label;
    rd_bank[1] <= rd_bank[0];
    rd_tag[1]  <= rd_tag[0];
    bus_label  <= rd_tag[1];
    bus_root   <= bank_rd_root[rd_bank[1]];
    bus_core   <= bank_rd_core[rd_bank[1]];
    bus_halo   <= bank_rd_halo[rd_bank[1]];
  end

  // banks
  logic               core_valid, core_root;
  logic [LABEL_W-1:0] core_label;
  core_record_t       core_delta;

  assign core_valid = fold_valid | delta_valid;
  assign core_label = fold_valid ? fold_label : delta_label;
  assign core_root  = fold_valid & fold_root;
  assign core_delta = fold_valid ? fold_core : delta_core;

  logic sweep_start;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    accum_bank #(.BANK(b)) u_bank (
      .clk         (clk),
      .rst         (rst),
      .sweep_start (sweep_start),
      .sweeping    (bank_sweeping[b]),
      .core_valid  (core_valid && core_label[1:0] == 2'(b)),
      .core_addr   (core_label[10:2]),
      .core_root   (core_root),
      .core_delta  (core_delta),
      .halo_upd    (halo_upd),
      .fold_valid  (fold_valid && fold_label[1:0] == 2'(b)),
      .fold_addr   (fold_label[10:2]),
      .fold_halo   (fold_halo),
      .rd_en       (rd_en && rd_label[1:0] == 2'(b)),
      .rd_addr     (rd_label[10:2]),
      .rd_root     (bank_rd_root[b]),
      .rd_core     (bank_rd_core[b]),
      .rd_halo     (bank_rd_halo[b]),
      .busy        (bank_busy[b]),
      .overflow    (bank_overflow[b])
    );
  end

  assign sweep_start = frame_start;

  // classification pass and send lists
  logic               select_start, select_done;
  logic [LABEL_W-1:0] last_label;
  logic [9:0]         select_records;
  logic [LABEL_W-1:0] truncated_white, truncated_red;
  logic [9:0]         list_index;
  logic [LABEL_W-1:0] list_label;
  logic               list_red, list_low_confidence, list_in_band;

  list_select u_select (
    .clk                 (clk),
    .rst                 (rst),
    .start               (select_start),
    .last_label          (last_label),
    .max_records_cfg     (cfg.max_records),
    .red_threshold       (cfg.red_threshold),
    .min_halo            (cfg.min_halo),
    .band_top            (cfg.band_top),
    .band_bottom         (cfg.band_bottom),
    .rd_en               (select_rd_en),
    .rd_label            (select_rd_label),
    .bus_valid           (bus_valid),
    .bus_label           (bus_label),
    .bus_root            (bus_root),
    .bus_ymin            (bus_core.ymin),
    .bus_halo            (bus_halo),
    .done                (select_done),
    .records             (select_records),
    .truncated_white     (truncated_white),
    .truncated_red       (truncated_red),
    .list_index          (list_index),
    .list_label          (list_label),
    .list_red            (list_red),
    .list_low_confidence (list_low_confidence),
    .list_in_band        (list_in_band)
  );

  // datagrams
  logic               writer_start, writer_done, first_sent;
  logic [9:0]         writer_dropped;
  logic [5:1]         flags;
  logic               deadline_passed;

  assign flags = {drop_reported, !withheld && (truncated_white != '0 || truncated_red != '0),
                  bad_seen, pair_overflow_seen | queue_overflow_seen, label_overflow_seen};

  list_writer u_writer (
    .clk                 (clk),
    .rst                 (rst),
    .start               (writer_start),
    .records             (withheld ? 10'd0 : select_records),
    .frame_number        (frame_number),
    .flags               (flags),
    .tainted             (tainted_roots),
    .truncated_white     (withheld ? '0 : truncated_white),
    .truncated_red       (withheld ? '0 : truncated_red),
    .labels_given        (last_label),
    .untainted           (untainted_roots),
    .deadline_passed     (deadline_passed),
    .list_index          (list_index),
    .list_label          (list_label),
    .list_red            (list_red),
    .list_low_confidence (list_low_confidence),
    .list_in_band        (list_in_band),
    .rd_en               (writer_rd_en),
    .rd_label            (writer_rd_label),
    .bus_valid           (bus_valid),
    .bus_core            (bus_core),
    .bus_halo            (bus_halo),
    .obj_free_words      (obj_free_words),
    .mac_ready           (mac_ready),
    .obj_wr_en           (obj_wr_en),
    .obj_wr_data         (obj_wr_data),
    .obj_commit          (obj_commit),
    .first_sent          (first_sent),
    .done                (writer_done),
    .dropped_count       (writer_dropped)
  );

  // list deadline, in units of 1024 clocks from the start of the walk
  logic        deadline_run;
  logic [9:0]  deadline_clocks;
  logic [15:0] deadline_units;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      deadline_run    <= 1'b0;
      deadline_clocks <= '0;
      deadline_units  <= '0;
      deadline_passed <= 1'b0;
    end else if (select_start || (writer_start && !deadline_run)) begin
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
  // bank activity reaches this point a clock late. it rises in the clock an
  // update enters a bank and stays up without a gap until the write, so the
  // late copy never shows an idle bank while work is still in flight.
  logic walk_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) walk_ready <= 1'b0;
    else     walk_ready <= !(|bank_busy) && !(|bank_sweeping) && !delta_busy;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      fold_phase      <= 1'b0;
      flat_done_seen  <= 1'b0;
      flat_start      <= 1'b0;
      select_start    <= 1'b0;
      writer_start    <= 1'b0;
      last_label      <= '0;
      tainted_roots   <= '0;
      untainted_roots <= '0;
      withheld        <= 1'b0;
      drop_pending    <= 1'b0;
      drop_reported   <= 1'b0;
      eof_done        <= 1'b0;
      ev_overflow     <= 1'b0;
      ev_withheld     <= 1'b0;
      ev_list_built   <= 1'b0;
      ev_dropped      <= 1'b0;
      dropped_count   <= '0;
    end else begin
      flat_start    <= 1'b0;
      select_start  <= 1'b0;
      writer_start  <= 1'b0;
      eof_done      <= 1'b0;
      ev_overflow   <= 1'b0;
      ev_withheld   <= 1'b0;
      ev_list_built <= 1'b0;
      ev_dropped    <= 1'b0;

      if (first_sent) drop_pending <= 1'b0;

      if (frame_start) begin
        state <= FRAME;
      end else begin
        case (state)
          IDLE: ;

          FRAME: if (halo_done) state <= DRAIN;

          DRAIN: if (walk_ready && lab_idle) begin
            state           <= FOLD;
            flat_start      <= 1'b1;
            fold_phase      <= 1'b0;
            flat_done_seen  <= 1'b0;
            tainted_roots   <= '0;
            untainted_roots <= '0;
          end

          FOLD: begin
            fold_phase <= !fold_phase;
            if (flat_done) flat_done_seen <= 1'b1;
            if (accept && flat.label == flat.root) begin
              if (flat.taint) tainted_roots   <= tainted_roots + 1'b1;
              else            untainted_roots <= untainted_roots + 1'b1;
            end
            if (flat_done_seen && !flat.valid && !(|entry_valid) && !fold_valid) state <= SETTLE;
          end

          SETTLE: if (walk_ready) begin
            last_label    <= labels_given;
            withheld      <= bad_seen | frame_bad | pair_overflow_seen | queue_overflow_seen;
            drop_reported <= drop_pending;
            if (bad_seen | frame_bad | pair_overflow_seen | queue_overflow_seen) begin
              state        <= SEND;
              writer_start <= 1'b1;
            end else begin
              state        <= SELECT;
              select_start <= 1'b1;
            end
          end

          SELECT: if (select_done) begin
            state        <= SEND;
            writer_start <= 1'b1;
          end

          SEND: if (writer_done) begin
            state         <= FINISH;
            dropped_count <= writer_dropped;
          end

          FINISH: begin
            state         <= IDLE;
            eof_done      <= 1'b1;
            ev_list_built <= 1'b1;
            ev_overflow   <= label_overflow_seen | pair_overflow_seen | queue_overflow_seen;
            ev_withheld   <= withheld;
            ev_dropped    <= dropped_count != '0;
            if (dropped_count != '0) drop_pending <= 1'b1;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (frame_start)
      assert (state == IDLE) else $error("object_list: frame start during end-of-frame work");
`endif

endmodule
