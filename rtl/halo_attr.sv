module halo_attr
  import lamp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                        lab_tag,
  input  logic [LANES-1:0][LABEL_W-1:0] lab_label,
  input  tag_t                        rc_tag,
  input  logic [LANES-1:0][PIX_W-1:0] rc_r,
  input  logic [LANES-1:0][PIX_W-1:0] rc_c,
  input  logic [LANES-1:0]            rc_flag,
  input  frame_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        frame_start,
  output halo_update_t [LANES-1:0]    halo_upd,
  output logic                        halo_row_end,
  output logic [ROW_W-1:0]            halo_row,
  output logic                        halo_done
);

  localparam int ROWS    = 7;
  localparam int COLUMNS = 3 * LANES;

  // configuration copies, stable from frame accept
  logic [ROW_W-1:0] height;
  logic [ROW_W-1:0] last_row;
  logic [PIX_W-1:0] halo_floor;
  logic [PIX_W-1:0] sat_level;

  always_ff @(posedge clk) begin
    height     <= cfg.height;
    last_row   <= cfg.height + ROW_W'(ROWS / 2 - 1);
    halo_floor <= cfg.halo_floor;
    sat_level  <= cfg.sat_level;
  end

  // label window
  logic                                      win_valid;
  logic                                      win_eol;
  logic [ROW_W-1:0]                          win_row;
  logic                                      win_active;
  logic [ROWS-1:0][COLUMNS-1:0][LABEL_W-1:0] win_label;
  logic [ROWS-1:0][COLUMNS-1:0]              win_nz;

  halo_window window (
    .clk        (clk),
    .rst        (rst),
    .height     (height),
    .lab_valid  (lab_tag.valid),
    .lab_eol    (lab_tag.eol),
    .lab_row    (lab_tag.row),
    .lab_group  (lab_tag.group),
    .lab_label  (lab_label),
    .win_valid  (win_valid),
    .win_eol    (win_eol),
    .win_row    (win_row),
    .win_active (win_active),
    .win_label  (win_label),
    .win_nz     (win_nz)
  );

  // R, C and flag of the centre row, two clocks after the pop
  logic [LANES-1:0][PIX_W-1:0] delay_r;
  logic [LANES-1:0][PIX_W-1:0] delay_c;
  logic [LANES-1:0]            delay_flag;

  halo_rc_delay rc_delay (
    .clk         (clk),
    .rst         (rst),
    .frame_start (frame_start),
    .height      (height),
    .rc_valid    (rc_tag.valid),
    .rc_sol      (rc_tag.sol),
    .rc_row      (rc_tag.row),
    .rc_group    (rc_tag.group),
    .rc_r        (rc_r),
    .rc_c        (rc_c),
    .rc_flag     (rc_flag),
    .pop         (win_valid && win_active),
    .out_r       (delay_r),
    .out_c       (delay_c),
    .out_flag    (delay_flag)
  );

  // nearest labelled pixel, three clocks
  logic [LANES-1:0][LABEL_W-1:0] select_label;
  logic [LANES-1:0]              select_hit;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    halo_select #(.LANE(l)) select (
      .clk       (clk),
      .win_label (win_label),
      .win_nz    (win_nz),
      .label     (select_label[l]),
      .hit       (select_hit[l])
    );
  end

  // tag alongside the selection
  logic [3:0] stage_valid;
  logic [3:0] stage_eol;
  logic [3:0] stage_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], win_valid && win_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_eol  <= {stage_eol[2:0], win_eol};
    stage_last <= {stage_last[2:0], win_row == last_row};
  end

  // halo range and products
  logic [LANES-1:0][PIX_W-1:0]   range_r;
  logic [LANES-1:0][PIX_W-1:0]   range_c;
  logic [LANES-1:0]              range_ok;
  logic [LANES-1:0][PIX_W-1:0]   product_r;
  logic [LANES-1:0][PIX_W-1:0]   product_c;
  logic [LANES-1:0]              product_ok;
  logic [LANES-1:0][2*PIX_W-1:0] product_rc;
  logic [LANES-1:0][2*PIX_W-1:0] product_cc;
  logic [LANES-1:0][2*PIX_W-1:0] product_rr;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      range_r[l]    <= delay_r[l];
      range_c[l]    <= delay_c[l];
      range_ok[l]   <= delay_c[l] >= halo_floor && delay_c[l] < sat_level && !delay_flag[l];
      product_r[l]  <= range_r[l];
      product_c[l]  <= range_c[l];
      product_ok[l] <= range_ok[l];
      product_rc[l] <= range_r[l] * range_c[l];
      product_cc[l] <= range_c[l] * range_c[l];
      product_rr[l] <= range_r[l] * range_r[l];
    end
  end

  logic [LANES-1:0][LABEL_W-1:0] pixel_label;
  logic [LANES-1:0]              pixel_hit;

  always_ff @(posedge clk) begin
    pixel_label <= select_label;
    pixel_hit   <= select_hit;
  end

  // per-lane coalescers, flushed the clock after the last group of a row
  logic             flush;
  logic             flush_last;
  logic [ROW_W-1:0] eol_row;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flush      <= 1'b0;
      flush_last <= 1'b0;
    end else begin
      flush      <= stage_valid[3] && stage_eol[3];
      flush_last <= stage_valid[3] && stage_eol[3] && stage_last[3];
    end
  end

  // centre row of the last group, held until its flush four clocks later
  always_ff @(posedge clk)
    if (win_valid && win_active && win_eol) eol_row <= win_row - ROW_W'(ROWS / 2);

  // row end, in the clock the flushed updates leave the coalescers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) halo_row_end <= 1'b0;
    else     halo_row_end <= flush;
  end

  always_ff @(posedge clk)
    if (flush) halo_row <= eol_row;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    halo_coalesce coalesce (
      .clk        (clk),
      .rst        (rst),
      .pixel      (stage_valid[3] && pixel_hit[l] && product_ok[l]),
      .flush      (flush),
      .label      (pixel_label[l]),
      .next_label (select_label[l]),
      .r          (product_r[l]),
      .c          (product_c[l]),
      .rc         (product_rc[l]),
      .cc         (product_cc[l]),
      .rr         (product_rr[l]),
      .update     (halo_upd[l])
    );
  end

  // done one clock after the flush updates
  logic armed;
  logic done_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed        <= 1'b0;
      done_pending <= 1'b0;
      halo_done    <= 1'b0;
    end else begin
      done_pending <= flush_last;
      halo_done    <= done_pending && armed;
      if (frame_start)               armed <= 1'b1;
      else if (done_pending && armed) armed <= 1'b0;
    end
  end

endmodule
