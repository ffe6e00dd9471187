module raw_window
  import lamp_pkg::*;
(
  input  logic                        clk_pix,
  input  logic                        rst_pix,
  input  logic                        clk_tx,
  input  logic                        rst_tx,
  input  logic                        clk_ctl,
  input  logic                        rst_ctl,

  // capture, pix
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                        cap_tag,
  input  logic [LANES-1:0][PIX_W-1:0] cap_pix,
  input  frame_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        frame_start,
  input  logic [31:0]                 frame_number,

  // control, ctl
  input  logic                        raw_arm,
  output logic                        raw_busy,
  output logic                        ev_dropped,

  // datagram source, tx
  input  logic                        tx_up,
  input  logic                        link_ok,
  output logic                        avail,
  output logic [7:0]                  avail_words,
  input  logic                        start,
  input  logic                        done,
  input  logic                        rd_req,
  input  logic [7:0]                  rd_index,
  output logic                        rd_valid,
  output logic [63:0]                 rd_data
);

  localparam int ADDR_W       = 11;
  localparam int DEPTH        = 1 << ADDR_W;
  localparam int DGRAM_GROUPS = 180;

  logic arm_pix;
  logic captured_tx;

  // capture, pix
  typedef enum logic [1:0] {P_IDLE, P_ARMED, P_CAPTURE} pix_state_t;

  pix_state_t       pix_state;
  logic [ADDR_W:0]  count;
  logic [ROW_W:0]   row_end;
  logic [GROUP_W:0] group_end;
  logic             captured;
  logic             in_window;
  logic             window_done;

  // held from the capture pulse until the next arm, read by tx after the pulse
  logic [ADDR_W:0]    held_count;
  logic [31:0]        held_frame;
  logic [GROUP_W-1:0] held_x;
  logic [ROW_W-1:0]   held_y;
  logic [GROUP_W-1:0] held_width;
  logic [ROW_W-1:0]   held_height;

  assign in_window = cap_tag.valid
                  && {1'b0, cap_tag.row} >= {1'b0, held_y} && {1'b0, cap_tag.row} < row_end
                  && {1'b0, cap_tag.group} >= {1'b0, held_x} && {1'b0, cap_tag.group} < group_end;

  assign window_done = cap_tag.valid && {1'b0, cap_tag.row} >= row_end;

  always_ff @(posedge clk_pix or posedge rst_pix) begin
    if (rst_pix) begin
      pix_state <= P_IDLE;
      count     <= '0;
      captured  <= 1'b0;
    end else begin
      captured <= 1'b0;
      case (pix_state)
        P_IDLE: if (arm_pix) pix_state <= P_ARMED;

        P_ARMED: if (frame_start) begin
          pix_state <= P_CAPTURE;
          count     <= '0;
        end

        P_CAPTURE: begin
          if (in_window && !count[ADDR_W]) count <= count + 1'b1;
          if (window_done || frame_start) begin
            pix_state <= P_IDLE;
            captured  <= 1'b1;
          end
        end

        default: pix_state <= P_IDLE;
      endcase
    end
  end

  // Window bounds are clipped to the active frame, so the flush rows that
  // follow it are never captured and always end the window. The header
  // reports the window as captured.
  always_ff @(posedge clk_pix) begin
    if (pix_state == P_ARMED && frame_start) begin
      held_x     <= cfg.raw_x;
      held_y     <= cfg.raw_y;
      row_end    <= ({1'b0, cfg.raw_y} + {1'b0, cfg.raw_height} > {1'b0, cfg.height})
                    ? {1'b0, cfg.height} : {1'b0, cfg.raw_y} + {1'b0, cfg.raw_height};
      group_end  <= ({1'b0, cfg.raw_x} + {1'b0, cfg.raw_width} > {1'b0, cfg.width})
                    ? {1'b0, cfg.width} : {1'b0, cfg.raw_x} + {1'b0, cfg.raw_width};
    end
    if (pix_state == P_CAPTURE && (window_done || frame_start)) begin
      held_frame  <= frame_number;
      held_count  <= count;
      held_width  <= group_end > {1'b0, held_x} ? GROUP_W'(group_end - {1'b0, held_x}) : '0;
      held_height <= row_end > {1'b0, held_y} ? ROW_W'(row_end - {1'b0, held_y}) : '0;
    end
  end

  logic [ADDR_W-1:0]      rd_addr;
  logic                   addr_valid;
  logic [LANES*PIX_W-1:0] pixels;

  eth_ram #(.ADDR_W(ADDR_W), .WIDTH(LANES*PIX_W)) u_ram (
    .wr_clk (clk_pix),
    .wr_en  (pix_state == P_CAPTURE && in_window && !count[ADDR_W]),
    .wr_addr(count[ADDR_W-1:0]),
    .wr_data(cap_pix),
    .rd_clk (clk_tx),
    .rd_en  (addr_valid),
    .rd_addr(rd_addr),
    .rd_data(pixels)
  );

  // sending, tx. The send side is reset by ctl reset only and sees a
  // transmit reset through a synchronizer, so a window lost to that reset is
  // still counted.
  logic rst_raw;
  logic tx_rst_seen;

  reset_sync u_rst_raw (.clk(clk_tx), .rst_in(rst_ctl), .rst_out(rst_raw));

  cdc_sync #(.RESET_VALUE(1'b1)) u_tx_rst (.clk(clk_tx), .rst(rst_raw), .d(rst_tx), .q(tx_rst_seen));

  typedef enum logic [1:0] {T_IDLE, T_ARMED, T_SEND} tx_state_t;

  tx_state_t          tx_state;
  logic               arm_tx;
  logic               pix_rst_tx;
  logic               sending;
  logic               start_q;
  logic               done_q;
  logic               link_ok_q;
  logic               tx_up_q;
  logic               arm_to_pix;
  logic               dropped;
  logic [ADDR_W:0]    total;
  // groups still to send are rest + 180 while over is set, and left once it is clear
  logic [7:0]         left;
  logic [ADDR_W:0]    rest;
  logic               over;
  logic [ADDR_W-1:0]  base;
  logic [7:0]         groups;
  logic [15:0]        dgram_index;
  logic [31:0]        frame;
  logic [GROUP_W-1:0] window_x;
  logic [ROW_W-1:0]   window_y;
  logic [GROUP_W-1:0] window_width;
  logic [ROW_W-1:0]   window_height;

  cdc_pulse u_arm (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_pulse(raw_arm),
    .dst_clk(clk_tx), .dst_rst(rst_raw), .dst_pulse(arm_tx)
  );

  cdc_pulse u_arm_pix (
    .src_clk(clk_tx), .src_rst(rst_raw), .src_pulse(arm_to_pix),
    .dst_clk(clk_pix), .dst_rst(rst_pix), .dst_pulse(arm_pix)
  );

  cdc_pulse u_captured (
    .src_clk(clk_pix), .src_rst(rst_pix), .src_pulse(captured),
    .dst_clk(clk_tx), .dst_rst(rst_raw), .dst_pulse(captured_tx)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) u_pix_rst (.clk(clk_tx), .rst(rst_raw), .d(rst_pix), .q(pix_rst_tx));

  cdc_pulse u_dropped (
    .src_clk(clk_tx), .src_rst(rst_raw), .src_pulse(dropped),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_pulse(ev_dropped)
  );

  logic busy_tx;

  cdc_sync u_busy (.clk(clk_ctl), .rst(rst_ctl), .d(busy_tx), .q(raw_busy));

  assign arm_to_pix  = tx_state == T_IDLE && arm_tx && tx_up_q && !tx_rst_seen;
  assign groups      = over ? 8'(DGRAM_GROUPS) : left;
  assign avail       = tx_state == T_SEND && !sending && !start_q && link_ok_q && !tx_rst_seen;

  // the framer's flops are cleared by the transmit reset in any clock, so
  // each of their signals enters this reset domain through one flop
  always_ff @(posedge clk_tx or posedge rst_raw) begin
    if (rst_raw) begin
      done_q    <= 1'b0;
      link_ok_q <= 1'b0;
      tx_up_q   <= 1'b0;
    end else begin
      done_q    <= done;
      link_ok_q <= link_ok;
      tx_up_q   <= tx_up;
    end
  end

  always_ff @(posedge clk_tx or posedge rst_raw) begin
    if (rst_raw) begin
      tx_state    <= T_IDLE;
      dropped     <= 1'b0;
      busy_tx     <= 1'b0;
      avail_words <= '0;
      start_q     <= 1'b0;
      sending     <= 1'b0;
      total       <= '0;
      left        <= '0;
      rest        <= '0;
      over        <= 1'b0;
      base        <= '0;
      dgram_index <= '0;
    end else begin
      busy_tx     <= tx_state != T_IDLE;
      avail_words <= 8'd4 + groups;
      start_q     <= start && !tx_rst_seen;
      dropped     <= 1'b0;
      case (tx_state)
        T_IDLE: if (arm_to_pix) tx_state <= T_ARMED;

        // a pixel or transmit reset loses the armed capture, so the window
        // is given up
        T_ARMED: begin
          if (pix_rst_tx || tx_rst_seen) begin
            tx_state <= T_IDLE;
            dropped  <= 1'b1;
          end else if (captured_tx) begin
            tx_state    <= T_SEND;
            total       <= held_count;
            left        <= held_count[7:0];
            rest        <= held_count - (ADDR_W+1)'(DGRAM_GROUPS);
            over        <= held_count > (ADDR_W+1)'(DGRAM_GROUPS);
            base        <= ADDR_W'(DEPTH - 4);
            dgram_index <= '0;
          end
        end

        // a window that cannot be sent because the link is down, or whose
        // datagram a transmit reset cuts, is dropped whole
        T_SEND: begin
          if (tx_rst_seen || (!sending && !start_q && !link_ok_q)) begin
            tx_state <= T_IDLE;
            sending  <= 1'b0;
            dropped  <= 1'b1;
          end else if (start_q) sending <= 1'b1;
          else if (done_q) begin
            sending     <= 1'b0;
            base        <= base + ADDR_W'(groups);
            dgram_index <= dgram_index + 1'b1;
            left        <= rest[7:0];
            rest        <= rest - (ADDR_W+1)'(DGRAM_GROUPS);
            over        <= rest > (ADDR_W+1)'(DGRAM_GROUPS);
            if (!over) tx_state <= T_IDLE;
          end
        end

        default: tx_state <= T_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_tx) begin
    if (tx_state == T_ARMED && captured_tx) begin
      frame         <= held_frame;
      window_x      <= held_x;
      window_y      <= held_y;
      window_width  <= held_width;
      window_height <= held_height;
    end
  end

  // datagram words, four clocks from request to data. Words 0 to 3 are the
  // header, so base trails the next group to send by four.
  logic [2:0]             addr_word;
  logic [2:0]             mem_word;
  logic [2:0]             data_word;
  logic                   mem_valid;
  logic                   data_valid;
  logic [63:0]            head;
  logic [63:0]            group_word;

  always_ff @(posedge clk_tx) begin
    rd_addr   <= base + ADDR_W'(rd_index);
    addr_word <= rd_index < 8'd4 ? rd_index[2:0] : 3'd4;
    mem_word  <= addr_word;
    data_word <= mem_word;
    case (mem_word)
      3'd0:    head <= {frame, dgram_index, DGRAM_VERSION, DGRAM_RAW};
      3'd1:    head <= {4'b0, window_y, 6'b0, window_x, 4'b0, total, 8'b0, groups};
      3'd2:    head <= {32'b0, 4'b0, window_height, 6'b0, window_width};
      default: head <= '0;
    endcase
    rd_data <= data_word < 3'd4 ? head : group_word;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      group_word[16*lane +: 16] = {4'b0, pixels[PIX_W*lane +: PIX_W]};
  end

  always_ff @(posedge clk_tx or posedge rst_raw) begin
    if (rst_raw) begin
      addr_valid <= 1'b0;
      mem_valid  <= 1'b0;
      data_valid <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      addr_valid <= rd_req;
      mem_valid  <= addr_valid;
      data_valid <= mem_valid;
      rd_valid   <= data_valid;
    end
  end

endmodule
