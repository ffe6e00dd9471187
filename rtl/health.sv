module health (
  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        us_tick,
  input  logic        cam_lock,
  input  logic [31:0] heartbeat_timeout,
  input  logic [31:0] frame_timeout,
  input  logic        enable,
  input  logic        pix_reset,
  input  logic        ev_accepted,
  input  logic        ev_list_built,
  input  logic        ev_complete_sent,

  input  logic        clk_pix,
  input  logic        rst_pix_hard,

  output logic        lock,
  output logic        heartbeat,
  output logic        cam_valid,
  output logic        camera_invalid,
  output logic        hold_pix,
  output logic        ev_invalid
);

  typedef enum logic [1:0] {INVALID, ARMING, VALID} state_t;

  // heartbeat divider, cleared only by ctl reset so that it runs while
  // the pixel domain is held in reset
  logic [4:0] beat_count;

  always_ff @(posedge clk_pix or posedge rst_pix_hard) begin
    if (rst_pix_hard) beat_count <= '0;
    else              beat_count <= beat_count + 1'b1;
  end

  logic beat;
  logic beat_last;

  cdc_sync u_beat (.clk(clk_ctl), .rst(rst_ctl), .d(beat_count[4]), .q(beat));
  cdc_sync u_lock (.clk(clk_ctl), .rst(rst_ctl), .d(cam_lock), .q(lock));

  // microseconds since the last heartbeat edge, saturating

  logic [31:0] beat_elapsed;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      beat_last    <= 1'b0;
      beat_elapsed <= '1;
    end else begin
      beat_last <= beat;
      if (beat != beat_last) beat_elapsed <= '0;
      else if (us_tick && beat_elapsed != '1) beat_elapsed <= beat_elapsed + 1'b1;
    end
  end

  assign heartbeat = beat_elapsed <= heartbeat_timeout;

  // microseconds since the last accepted frame while frames are expected

  state_t      state;
  logic [31:0] frame_elapsed;
  logic        frames_expected;
  logic        frame_fault;
  logic        fault;

  assign frames_expected = enable && !pix_reset && state != INVALID;
  assign frame_fault     = frames_expected && frame_elapsed > frame_timeout;
  assign fault           = !lock || !heartbeat || frame_fault;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      frame_elapsed <= '0;
    end else if (!frames_expected || ev_accepted) begin
      frame_elapsed <= '0;
    end else if (us_tick && frame_elapsed != '1) begin
      frame_elapsed <= frame_elapsed + 1'b1;
    end
  end

  // camera state

  logic [1:0] entry_hold;
  logic       accepted;
  logic       built;
  logic       pix_halt;

  // the pixel domain is reset for at least 1 us at every entry to INVALID,
  // then released as soon as the camera clock and lock are back
  assign pix_halt = state == INVALID && (!lock || !heartbeat || entry_hold != '0);

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      state      <= INVALID;
      entry_hold <= '0;
      accepted   <= 1'b0;
      built      <= 1'b0;
      ev_invalid <= 1'b0;
    end else begin
      ev_invalid <= 1'b0;
      if (us_tick && entry_hold != '0) entry_hold <= entry_hold - 1'b1;

      case (state)
        INVALID: begin
          // an accepted frame after the release proves the camera is back
          if (ev_accepted && !pix_halt) begin
            state    <= ARMING;
            accepted <= 1'b1;
            built    <= 1'b0;
          end
        end

        ARMING, VALID: begin
          if (fault) begin
            state      <= INVALID;
            entry_hold <= 2'd2;
            ev_invalid <= 1'b1;
          end else if (!enable || pix_reset) begin
            state    <= ARMING;
            accepted <= 1'b0;
            built    <= 1'b0;
          end else if (state == ARMING) begin
            // the camera is back once a list whose frame had no geometry
            // error leaves, and a later accepted frame does not hide it
            if (ev_accepted) accepted <= 1'b1;
            if (ev_list_built && accepted) built <= 1'b1;
            if (ev_complete_sent && built) state <= VALID;
          end
        end

        default: state <= INVALID;
      endcase
    end
  end

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      cam_valid      <= 1'b0;
      camera_invalid <= 1'b1;
      hold_pix       <= 1'b1;
    end else begin
      cam_valid      <= state == VALID && !fault;
      camera_invalid <= state == INVALID;
      hold_pix       <= pix_halt;
    end
  end

endmodule
