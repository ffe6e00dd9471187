module cam_capture
  import lamp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_hard,
  input  logic [LANES*PIX_W-1:0]      cam_d,
  input  logic                        cam_fv,
  input  logic                        cam_lv,
  input  logic                        lock,
  input  logic                        enable,
  input  frame_cfg_t                  cfg_next,
  input  logic                        eof_done,
  output frame_cfg_t                  cfg,
  output logic                        frame_start,
  output logic                        frame_start_labeler,
  output logic                        frame_start_halo,
  output logic                        frame_start_objects,
  output logic                        frame_bad,
  output logic [31:0]                 frame_number,
  output tag_t                        cap_tag,
  output logic [LANES-1:0][PIX_W-1:0] cap_pix,
  output tag_t                        raw_tag,
  output logic [LANES-1:0][PIX_W-1:0] raw_pix,
  output logic                        ev_accepted,
  output logic                        ev_skipped,
  output logic                        ev_geometry
);

  localparam int MIN_GAP = 16;
  localparam int GAP_W   = $clog2(MIN_GAP + 1);
  localparam int BLANK_W = $clog2(FLUSH_BLANK);

  typedef enum logic [1:0] {IDLE, LIVE, GEN} state_t;

  // input stage
  logic                   fv_q;
  logic                   lv_q;
  logic [LANES*PIX_W-1:0] d_q;

  // fv_q resets high so that a frame already running when reset ends is not
  // seen as a rise
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fv_q <= 1'b1;
      lv_q <= 1'b0;
    end else begin
      fv_q <= cam_fv;
      lv_q <= cam_lv;
    end
  end

  always_ff @(posedge clk) d_q <= cam_d;

  // capture's own stage of the frame settings and of the lock and enable
  // levels, so that the sequencer's loop runs through no register of
  // control. a setting reaches the stage one clock after cfg_next, well
  // inside the 0.5 us before FV that a frame register is given.
  frame_cfg_t cfg_stage;
  logic       lock_stage;
  logic       enable_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cfg_stage    <= '0;
      lock_stage   <= 1'b0;
      enable_stage <= 1'b0;
    end else begin
      cfg_stage    <= cfg_next;
      lock_stage   <= lock;
      enable_stage <= enable;
    end
  end

  // frame acceptance. accept loads the broadcast cfg, the frame number and
  // the size copies, which the placer spreads towards their consumers. it is
  // formed from registers only (ready is armed && state == IDLE, registered
  // from their next values), so that the sequencer's own loop through state
  // and the counters never runs through those far loads
  state_t state;
  state_t state_d;
  logic   armed;
  logic   armed_d;
  logic   ready;
  logic   accept;
  logic   skip;

  assign accept  = cam_fv && !fv_q && ready && enable_stage;
  assign skip    = cam_fv && !fv_q && !accept;
  assign armed_d = accept ? 1'b0 : (eof_done ? 1'b1 : armed);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed       <= 1'b1;
      ready       <= 1'b1;
      cfg         <= '0;
      frame_start <= 1'b0;
      ev_accepted <= 1'b0;
      ev_skipped  <= 1'b0;
    end else begin
      armed <= armed_d;
      ready <= armed_d && state_d == IDLE;
      if (accept) cfg <= cfg_stage;
      frame_start <= accept;
      ev_accepted <= accept;
      ev_skipped  <= skip;
    end
  end

  // frame start copies for the labeler, halo attribution and the object list.
  // these are placed apart, and one register for all of them spent up to
  // 9.7 ns of the 13.5 ns clock in routing (flow/synth.tcl keeps the copies)
  logic copy_start_labeler;
  logic copy_start_halo;
  logic copy_start_objects;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_start_labeler <= 1'b0;
      copy_start_halo    <= 1'b0;
      copy_start_objects <= 1'b0;
    end else begin
      copy_start_labeler <= accept;
      copy_start_halo    <= accept;
      copy_start_objects <= accept;
    end
  end

  assign frame_start_labeler = copy_start_labeler;
  assign frame_start_halo    = copy_start_halo;
  assign frame_start_objects = copy_start_objects;

  // the row sequencer's own copy of the frame size and its end counts. the
  // broadcast cfg register is placed among its many consumers, far from
  // here, so the sequencer keeps its compares on registers of its own
  // (flow/synth.tcl keeps the copies)
  logic [GROUP_W-1:0] copy_width;
  logic [GROUP_W-1:0] copy_last_group;
  logic [ROW_W-1:0]   copy_last_row;
  logic [ROW_W-1:0]   copy_flush_row;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_width      <= '0;
      copy_last_group <= '1;
      copy_last_row   <= '1;
      copy_flush_row  <= ROW_W'(FLUSH_ROWS - 1);
    end else if (accept) begin
      copy_width      <= cfg_stage.width;
      copy_last_group <= cfg_stage.width - 1'b1;
      copy_last_row   <= cfg_stage.height - 1'b1;
      copy_flush_row  <= cfg_stage.height + ROW_W'(FLUSH_ROWS - 1);
    end
  end

`ifndef SYNTHESIS
  bit reset_seen;

  always @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !rst)
      assert (copy_width == cfg.width && copy_last_group == cfg.width - 1'b1
              && copy_last_row == cfg.height - 1'b1
              && copy_flush_row == cfg.height + ROW_W'(FLUSH_ROWS - 1))
        else $error("cam_capture: frame size copy differs from cfg");

  always @(posedge clk)
    if (!rst)
      assert (ready == (armed && state == IDLE))
        else $error("cam_capture: ready differs from armed and an idle sequencer");

  always @(posedge clk)
    if (!rst)
      assert (copy_start_labeler == frame_start && copy_start_halo == frame_start
              && copy_start_objects == frame_start)
        else $error("cam_capture: frame start copy differs from frame_start");
`endif

  // the frame number outlives pixel resets, and rst_pix can clear the
  // accept's inputs in any clock, so one flop takes the accept first
  logic accept_hard;

  always_ff @(posedge clk or posedge rst_hard) begin
    if (rst_hard) begin
      accept_hard  <= 1'b0;
      frame_number <= '0;
    end else begin
      accept_hard <= accept;
      if (accept_hard) frame_number <= frame_number + 1'b1;
    end
  end

  // row sequencer
  logic               watch;
  logic               in_line;
  logic               blanking;
  logic [GROUP_W-1:0] group_count;
  logic [ROW_W-1:0]   row;
  logic [BLANK_W-1:0] blank_count;
  logic [GAP_W-1:0]   gap;

  logic               watch_d;
  logic               in_line_d;
  logic               blanking_d;
  logic [GROUP_W-1:0] group_count_d;
  logic [ROW_W-1:0]   row_d;
  logic [BLANK_W-1:0] blank_count_d;
  logic [GAP_W-1:0]   gap_d;
  logic               emit;
  logic               emit_camera;
  logic               fault;

  logic line_on;
  logic line_full;
  logic last_group;
  logic last_frame_row;
  logic last_flush_row;

  assign line_on        = fv_q && lv_q;
  assign line_full      = group_count == copy_width;
  assign last_group     = group_count == copy_last_group;
  assign last_frame_row = row == copy_last_row;
  assign last_flush_row = row == copy_flush_row;

  always_comb begin
    state_d       = state;
    watch_d       = watch;
    in_line_d     = in_line;
    blanking_d    = blanking;
    group_count_d = group_count;
    row_d         = row;
    blank_count_d = blank_count;
    gap_d         = gap;
    emit          = 1'b0;
    emit_camera   = 1'b0;
    fault         = 1'b0;

    case (state)
      IDLE: ;

      LIVE: begin
        fault = !lock_stage || !fv_q
             || (line_on && in_line && line_full)
             || (!line_on && in_line && !line_full)
             || (line_on && !in_line && row != '0 && gap < GAP_W'(MIN_GAP));
        gap_d = line_on ? '0 : (gap == GAP_W'(MIN_GAP) ? gap : gap + 1'b1);
        if (fault) begin
          // a row already started is finished with zero groups, so every
          // emitted row keeps exactly W consecutive groups
          watch_d = 1'b0;
          state_d = GEN;
          if (in_line && !line_full) begin
            emit = 1'b1;
          end else begin
            blanking_d    = 1'b1;
            blank_count_d = '0;
          end
        end else begin
          in_line_d = line_on;
          if (line_on) begin
            emit        = 1'b1;
            emit_camera = 1'b1;
          end
          if (!line_on && in_line) group_count_d = '0;
        end
      end

      GEN: begin
        // after the last frame row, any line or loss of lock before FV falls
        // is still a geometry error of this frame
        if (watch) begin
          fault = fv_q && (!lock_stage || lv_q);
          if (fault || !fv_q) watch_d = 1'b0;
        end
        if (blanking) begin
          blank_count_d = blank_count + 1'b1;
          if (blank_count == BLANK_W'(FLUSH_BLANK - 1)) begin
            blanking_d    = 1'b0;
            group_count_d = '0;
          end
        end else begin
          emit = 1'b1;
        end
      end

      default: state_d = IDLE;
    endcase

    if (emit) begin
      group_count_d = group_count + 1'b1;
      if (last_group) begin
        row_d = row + 1'b1;
        if (state == GEN && last_flush_row) begin
          state_d = IDLE;
        end else if (state_d == GEN || last_frame_row) begin
          state_d       = GEN;
          blanking_d    = 1'b1;
          blank_count_d = '0;
        end
      end
    end

    if (accept) begin
      state_d       = LIVE;
      watch_d       = 1'b1;
      in_line_d     = 1'b0;
      blanking_d    = 1'b0;
      group_count_d = '0;
      row_d         = '0;
      gap_d         = '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      watch       <= 1'b0;
      in_line     <= 1'b0;
      blanking    <= 1'b0;
      group_count <= '0;
      row         <= '0;
      blank_count <= '0;
      gap         <= '0;
      frame_bad   <= 1'b0;
      ev_geometry <= 1'b0;
      cap_tag     <= '0;
      cap_pix     <= '0;
    end else begin
      state       <= state_d;
      watch       <= watch_d;
      in_line     <= in_line_d;
      blanking    <= blanking_d;
      group_count <= group_count_d;
      row         <= row_d;
      blank_count <= blank_count_d;
      gap         <= gap_d;

      if (accept) frame_bad <= 1'b0;
      else if (fault) frame_bad <= 1'b1;
      ev_geometry <= fault;

      cap_tag.valid <= emit;
      cap_tag.sol   <= emit && group_count == '0;
      cap_tag.eol   <= emit && last_group;
      cap_tag.row   <= emit ? row : '0;
      cap_tag.group <= emit ? group_count : '0;
      cap_pix       <= emit_camera ? d_q : '0;
    end
  end

  // the raw window's stage of the group stream. the window sits by the
  // Ethernet MAC, and its loads on cap_tag drew the sequencer's group
  // counter to the far side of the device
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      raw_tag <= '0;
      raw_pix <= '0;
    end else begin
      raw_tag <= cap_tag;
      raw_pix <= cap_pix;
    end
  end

endmodule
