module pixel_cond
  import lamp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clk_ctl,
  input  tag_t                        cap_tag,
  input  logic [LANES-1:0][PIX_W-1:0] cap_pix,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        coltab_we,
  input  logic [COL_W-1:0]            coltab_addr,
  input  logic [8:0]                  coltab_data,
  output tag_t                        cond_tag,
  output logic [LANES-1:0][PIX_W-1:0] cond_pix
);

  localparam int OFFSET_W = 9;
  localparam int DIFF_W   = 14;
  localparam int GAIN_W   = 14;
  localparam int RGAIN_W  = 17;
  localparam int SQ_W     = 22;
  localparam int STAGES   = 7;

  // column offset table, one word of four lanes per group. It is written only
  // while processing is disabled, so no collision logic is kept.
  (* no_rw_check *) logic [LANES-1:0][OFFSET_W-1:0] coltab [MAX_GROUPS];

  always_ff @(posedge clk_ctl) begin
    if (coltab_we) coltab[coltab_addr[COL_W-1:2]][coltab_addr[1:0]] <= coltab_data;
  end

  logic [LANES-1:0][OFFSET_W-1:0] offset_read;

  always_ff @(posedge clk) offset_read <= coltab[cap_tag.group];

  // tag along the pipeline, stage 1 to 7, and flush rows to stage 6
  tag_t [STAGES:1]   tag;
  logic [STAGES-1:1] flush;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag   <= '0;
      flush <= '0;
    end else begin
      tag   <= {tag[STAGES-1:1], cap_tag};
      flush <= {flush[STAGES-2:1], cap_tag.row >= cfg.height};
    end
  end

  // row shading gain, in step with the tag from stage 2 to 5
  logic signed [ROW_W:0] dy2;
  logic [SQ_W-1:0]       dy_sq;
  logic [SQ_W-1:0]       dy_sq3;
  logic [15:0]           shade4;
  logic [RGAIN_W-1:0]    rgain5;

  // |dy| stays below 2048 on frame rows, so the square fits in SQ_W bits
  assign dy_sq = dy2 * dy2;

  always_ff @(posedge clk) begin
    dy2    <= $signed({1'b0, tag[1].row}) - $signed({2'b00, cfg.height[ROW_W-1:1]});
    dy_sq3 <= dy_sq;
    shade4 <= 16'((cfg.shade * {16'b0, dy_sq3}) >> 22);
    rgain5 <= RGAIN_W'(1024) + RGAIN_W'(shade4);
  end

  logic blank;

  assign blank = !tag[6].valid || flush[6];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PIX_W-1:0]          pix1;
    logic [PIX_W-1:0]          pix2;
    logic [OFFSET_W-1:0]       offset2;
    logic                      red2;
    logic [DIFF_W-1:0]         diff3;
    logic [GAIN_W-1:0]         gain3;
    logic [PIX_W-1:0]          gained5;
    // the low ten bits of each product are dropped by the 4.10 scaling
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DIFF_W+GAIN_W:0]    scaled4;
    logic [PIX_W+RGAIN_W-1:0]  shaded6;
    /* verilator lint_on UNUSEDSIGNAL */

    // stage 1 to 3: channel, black level and column offset
    always_ff @(posedge clk) begin
      pix1    <= cap_pix[l];
      pix2    <= pix1;
      offset2 <= offset_read[l];
      red2    <= tag[1].row[0] == cfg.cfa_phase[1] && l % 2 == int'(cfg.cfa_phase[0]);
      diff3   <= $signed({2'b00, pix2})
               - $signed({2'b00, red2 ? cfg.black_r : cfg.black_c})
               - DIFF_W'($signed(offset2));
      gain3   <= red2 ? cfg.gain_r : cfg.gain_c;
    end

    // stage 4 and 5: channel gain, clamp
    always_ff @(posedge clk) begin
      scaled4 <= $signed(diff3) * $signed({1'b0, gain3});
      if (scaled4[DIFF_W+GAIN_W]) gained5 <= '0;
      else if (scaled4[DIFF_W+GAIN_W-1:10+PIX_W] != '0) gained5 <= '1;
      else gained5 <= scaled4[10+PIX_W-1:10];
    end

    // stage 6 and 7: row gain, saturate, zero flush rows
    always_ff @(posedge clk) shaded6 <= gained5 * rgain5;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) cond_pix[l] <= '0;
      else if (blank) cond_pix[l] <= '0;
      else if (shaded6[PIX_W+RGAIN_W-1:10+PIX_W] != '0) cond_pix[l] <= '1;
      else cond_pix[l] <= shaded6[10+PIX_W-1:10];
    end
  end

  assign cond_tag = tag[STAGES];

endmodule
