module red_recon
  import lamp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  tag_t                        cond_tag,
  input  logic [LANES-1:0][PIX_W-1:0] cond_pix,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output tag_t                        rc_tag,
  output logic [LANES-1:0][PIX_W-1:0] rc_r,
  output logic [LANES-1:0][PIX_W-1:0] rc_c,
  output logic [LANES-1:0]            rc_flag
);

  localparam int STAGES  = 7;
  localparam int BUFFERS = 4;
  localparam int PAIR_W  = PIX_W + 1;
  localparam int LAP_W   = PIX_W + 3;
  localparam int PROD_W  = LAP_W + 6;
  localparam int SUM_W   = LAP_W + 1;

  typedef logic [LANES-1:0][PIX_W-1:0] group_t;

  // tag pipeline: 1 input register, 2 and 3 window columns, 4 to 7 arithmetic
  tag_t [STAGES:1]   tag;
  logic [STAGES-1:1] outside;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag     <= '0;
      outside <= '0;
    end else begin
      tag     <= {tag[STAGES-1:1], cond_tag};
      outside <= {outside[STAGES-2:1],
                  cond_tag.row < ROW_W'(2) || cond_tag.row >= cfg.height + ROW_W'(2)};
    end
  end

  // line buffers, buffer k holds input row y-1-k while row y arrives
  group_t                                 in1;
  logic [BUFFERS-1:0][$bits(group_t)-1:0] line_out;

  always_ff @(posedge clk) begin
    in1 <= cond_tag.row < cfg.height ? cond_pix : '0;
  end

  // window columns, index 0 is row r-2 and 4 is row r+2; the buffers still
  // hold the previous frame above row 0, so row r-1 is forced to zero there.
  // Buffer 3 is refilled from that masked row, so row r-2 needs no mask.
  group_t [4:0] col_next;
  group_t [4:0] col_cur;
  group_t [4:0] col_prev;

  always_ff @(posedge clk) begin
    col_next[4] <= in1;
    col_next[3] <= line_out[0];
    col_next[2] <= line_out[1];
    col_next[1] <= tag[1].row >= ROW_W'(3) ? line_out[2] : '0;
    col_next[0] <= line_out[3];
    col_cur     <= col_next;
    col_prev    <= col_cur;
  end

  // each buffer is refilled one row down from the registered column two
  // clocks after its read, which keeps the memory outputs off the write ports
  for (genvar k = 0; k < BUFFERS; k++) begin : g_line
    front_line_buffer #(
      .WIDTH($bits(group_t)),
      .DEPTH(MAX_GROUPS)
    ) u_buffer (
      .clk        (clk),
      .write_en   (tag[2].valid),
      .write_addr (tag[2].group),
      .write_data (col_next[4-k]),
      .read_addr  (cond_tag.group),
      .read_data  (line_out[k])
    );
  end

  logic red_row;
  logic blank;

  assign red_row = tag[3].row[0] == cfg.cfa_phase[1];
  assign blank   = !tag[6].valid || outside[6];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam bit ODD_COL = l % 2 == 1;

    // 5x5 window, win[i][j] is row r-2+i and column x-2+j, zero beyond the
    // row ends
    logic [PIX_W-1:0] win [5][5];

    for (genvar i = 0; i < 5; i++) begin : g_row
      for (genvar j = 0; j < 5; j++) begin : g_col
        localparam int LANE = l + j - 2;
        if (LANE < 0) begin : g_prev
          assign win[i][j] = tag[3].sol ? '0 : col_prev[i][LANE+LANES];
        end else if (LANE >= LANES) begin : g_next
          assign win[i][j] = tag[3].eol ? '0 : col_next[i][LANE-LANES];
        end else begin : g_cur
          assign win[i][j] = col_cur[i][LANE];
        end
      end
    end

    logic red_col;
    logic red_site;
    logic sat_centre;
    logic sat_horiz;
    logic sat_vert;
    logic sat_diag;

    assign red_col    = ODD_COL == cfg.cfa_phase[0];
    assign red_site   = red_row && red_col;
    assign sat_centre = win[2][2] >= cfg.sat_level;
    assign sat_horiz  = win[2][1] >= cfg.sat_level || win[2][3] >= cfg.sat_level;
    assign sat_vert   = win[1][2] >= cfg.sat_level || win[3][2] >= cfg.sat_level;
    assign sat_diag   = win[1][1] >= cfg.sat_level || win[1][3] >= cfg.sat_level
                     || win[3][1] >= cfg.sat_level || win[3][3] >= cfg.sat_level;

    // stage 4: pair sums, site and red flag
    logic [PAIR_W-1:0] far_v4;
    logic [PAIR_W-1:0] far_h4;
    logic [PAIR_W-1:0] near_v4;
    logic [PAIR_W-1:0] near_h4;
    logic [PAIR_W-1:0] diag_top4;
    logic [PAIR_W-1:0] diag_bottom4;
    logic [PIX_W-1:0]  centre4;
    logic              red_site4;
    logic              red_row4;
    logic              red_col4;
    logic              flag4;

    always_ff @(posedge clk) begin
      far_v4       <= PAIR_W'(win[0][2]) + PAIR_W'(win[4][2]);
      far_h4       <= PAIR_W'(win[2][0]) + PAIR_W'(win[2][4]);
      near_v4      <= PAIR_W'(win[1][2]) + PAIR_W'(win[3][2]);
      near_h4      <= PAIR_W'(win[2][1]) + PAIR_W'(win[2][3]);
      diag_top4    <= PAIR_W'(win[1][1]) + PAIR_W'(win[1][3]);
      diag_bottom4 <= PAIR_W'(win[3][1]) + PAIR_W'(win[3][3]);
      centre4      <= win[2][2];
      red_site4    <= red_site;
      red_row4     <= red_row && !red_col;
      red_col4     <= !red_row && red_col;

      if (red_site)     flag4 <= sat_centre;
      else if (red_row) flag4 <= sat_horiz;
      else if (red_col) flag4 <= sat_vert;
      else              flag4 <= sat_diag;
    end

    // stage 5: laplacian and neighbour mean
    logic [LAP_W-1:0] lap5;
    logic [PIX_W-1:0] mean5;
    logic [PIX_W-1:0] centre5;
    logic             red_site5;
    logic             flag5;

    always_ff @(posedge clk) begin
      lap5 <= {1'b0, centre4, 2'b00} - LAP_W'(far_v4) - LAP_W'(far_h4);
      if (red_site4)
        mean5 <= PIX_W'((LAP_W'(near_v4) + LAP_W'(near_h4) + LAP_W'(2)) >> 2);
      else if (red_row4)
        mean5 <= PIX_W'((LAP_W'(near_h4) + LAP_W'(1)) >> 1);
      else if (red_col4)
        mean5 <= PIX_W'((LAP_W'(near_v4) + LAP_W'(1)) >> 1);
      else
        mean5 <= PIX_W'((LAP_W'(diag_top4) + LAP_W'(diag_bottom4) + LAP_W'(2)) >> 2);
      centre5   <= centre4;
      red_site5 <= red_site4;
      flag5     <= flag4;
    end

    // stage 6: gradient gain
    logic [PROD_W-1:0] grad6;
    logic [PIX_W-1:0]  mean6;
    logic [PIX_W-1:0]  centre6;
    logic              red_site6;
    logic              flag6;

    always_ff @(posedge clk) begin
      grad6     <= $signed({1'b0, cfg.grad_gain}) * $signed(lap5);
      mean6     <= mean5;
      centre6   <= centre5;
      red_site6 <= red_site5;
      flag6     <= flag5;
    end

    // stage 7: clamp, R and C by site
    logic [SUM_W-1:0] interp;
    logic [PIX_W-1:0] interp_clamped;

    assign interp = SUM_W'({1'b0, mean6}) + SUM_W'($signed(grad6) >>> 6);

    assign interp_clamped = interp[SUM_W-1] ? '0
                          : interp[SUM_W-2:PIX_W] != '0 ? '1
                          : interp[PIX_W-1:0];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        rc_r[l]    <= '0;
        rc_c[l]    <= '0;
        rc_flag[l] <= 1'b0;
      end else begin
        rc_r[l]    <= blank ? '0 : red_site6 ? centre6 : interp_clamped;
        rc_c[l]    <= blank ? '0 : red_site6 ? interp_clamped : centre6;
        rc_flag[l] <= !blank && flag6;
      end
    end
  end

  // output row r while the input is at row r+2
  logic out_valid;

  assign out_valid = tag[STAGES].valid && tag[STAGES].row >= ROW_W'(2);
  assign rc_tag    = out_valid ? {1'b1, tag[STAGES].sol, tag[STAGES].eol,
                                  tag[STAGES].row - ROW_W'(2), tag[STAGES].group} : '0;

endmodule
