module list_writer import lamp_pkg::*; (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [9:0]         records,
  input  logic [31:0]        frame_number,
  input  logic [6:1]         flags,
  input  logic [COUNT_W-1:0] tainted,
  input  logic [COUNT_W-1:0] truncated_white,
  input  logic [COUNT_W-1:0] truncated_red,
  input  logic [COUNT_W-1:0] truncated_amber,
  input  logic [COUNT_W-1:0] labels_given,
  input  logic [COUNT_W-1:0] untainted,
  input  logic               deadline_passed,

  output logic               rd_en,
  output logic [9:0]         rd_index,
  input  logic               rd_valid,
  input  logic [1:0]         rd_class,
  input  logic               rd_low_confidence,
  input  logic               rd_in_band,
  input  core_record_t       rd_core,
  input  halo_record_t       rd_halo,

  input  logic [11:0]        obj_free_words,
  input  logic               mac_ready,
  output logic               obj_wr_en,
  output logic [63:0]        obj_wr_data,
  output logic               obj_commit,

  output logic               first_sent,
  output logic               done,
  output logic [9:0]         dropped_count
);

  typedef enum logic [2:0] {IDLE, PLAN, DECIDE, HEAD, BODY, FINISH} state_t;

  state_t      state;
  logic [15:0] index;
  logic [4:0]  batch, batch_done;
  logic        batch_last;
  logic [2:0]  word;
  logic        loaded;
  logic [9:0]  remaining;
  logic [4:0]  batch_full;
  logic        batch_full_last;
  logic [11:0] words_full;

  // record fetch, one ahead of the record being written
  logic         stopped, reserved, fetch_wait;
  logic         hold_valid, take;
  logic [9:0]   fetch_index;
  logic [511:0] hold, current;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch_index <= '0;
      reserved    <= 1'b0;
      fetch_wait  <= 1'b0;
      rd_en       <= 1'b0;
      rd_index    <= '0;
      hold_valid  <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      if (start) begin
        fetch_index <= '0;
        reserved    <= 1'b0;
        hold_valid  <= 1'b0;
        fetch_wait  <= 1'b0;
      end else begin
        if (!reserved && !stopped && state != IDLE && fetch_index < records) begin
          rd_en       <= 1'b1;
          rd_index    <= fetch_index;
          fetch_index <= fetch_index + 1'b1;
          reserved    <= 1'b1;
          fetch_wait  <= 1'b1;
        end
        if (fetch_wait && rd_valid) begin
          fetch_wait <= 1'b0;
          hold_valid <= 1'b1;
        end
        if (take) begin
          hold_valid <= 1'b0;
          reserved   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (fetch_wait && rd_valid)
      hold <= {rd_halo.sum_rr, rd_halo.sum_cc, rd_halo.sum_rc, rd_halo.sum_c, rd_halo.sum_r,
               rd_halo.count, rd_core.sum_xy, rd_core.sum_yy, rd_core.sum_xx,
               rd_core.sum_y, rd_core.sum_x, rd_core.area, rd_core.ymax, rd_core.xmax,
               rd_core.ymin, rd_core.xmin, 1'b0, rd_in_band, rd_low_confidence, rd_class};

  always_ff @(posedge clk)
    if (take) current <= hold;

  // datagram size and the pacing decision
  assign words_full = {4'b0, batch_full, 3'b100};

  assign take = state == BODY && hold_valid && (!loaded || (word == 3'd7 && batch_done + 1'b1 != batch));

  // header words
  logic [15:0]  flag_word;
  logic [63:0]  head_word;

  assign flag_word = {9'b0, flags, batch_last};

  always_comb begin
    case (word[1:0])
      2'd0:    head_word = {frame_number, index, DGRAM_VERSION, DGRAM_OBJECTS};
      2'd1:    head_word = {tainted, flag_word, 6'b0, records, 11'b0, batch};
      2'd2:    head_word = {labels_given, truncated_amber, truncated_red, truncated_white};
      default: head_word = {48'b0, untainted};
    endcase
  end

  // the buffer's write side is reset by its own hold, which can come in any
  // clock, so its ready flag and free count enter through one flop each
  logic        mac_ready_q;
  logic [11:0] free_words_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mac_ready_q  <= 1'b0;
      free_words_q <= '0;
    end else begin
      mac_ready_q  <= mac_ready;
      free_words_q <= obj_free_words;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      remaining     <= '0;
      batch_full    <= '0;
      batch_full_last <= 1'b0;
      index         <= '0;
      batch         <= '0;
      batch_done    <= '0;
      batch_last    <= 1'b0;
      word          <= '0;
      loaded        <= 1'b0;
      stopped       <= 1'b0;
      obj_wr_en     <= 1'b0;
      obj_wr_data   <= '0;
      obj_commit    <= 1'b0;
      first_sent    <= 1'b0;
      done          <= 1'b0;
      dropped_count <= '0;
    end else begin
      obj_wr_en  <= 1'b0;
      obj_commit <= 1'b0;
      first_sent <= 1'b0;
      done       <= 1'b0;
      case (state)
        IDLE: if (start) begin
          state         <= PLAN;
          remaining     <= records;
          index         <= '0;
          stopped       <= 1'b0;
          dropped_count <= '0;
        end

        PLAN: begin
          state           <= DECIDE;
          batch_full      <= remaining > 10'(RECORDS_PER_DGRAM) ? 5'(RECORDS_PER_DGRAM) : remaining[4:0];
          batch_full_last <= remaining <= 10'(RECORDS_PER_DGRAM);
        end

        // a datagram is started only when it fits the buffer whole. the
        // link going down, or the deadline after datagram 0, drops every
        // record not yet started. datagram 0 is never dropped for the
        // deadline alone: it goes out as a header with no records.
        DECIDE: begin
          word       <= '0;
          batch_done <= '0;
          loaded     <= 1'b0;
          if (!mac_ready_q || (deadline_passed && index != '0)) begin
            state         <= FINISH;
            stopped       <= 1'b1;
            dropped_count <= remaining;
          end else if (deadline_passed) begin
            if (free_words_q >= 12'd4) begin
              state      <= HEAD;
              stopped    <= 1'b1;
              batch      <= '0;
              batch_last <= 1'b1;
            end
          end else if (free_words_q >= words_full) begin
            state      <= HEAD;
            batch      <= batch_full;
            batch_last <= batch_full_last;
          end
        end

        HEAD: begin
          obj_wr_en   <= 1'b1;
          obj_wr_data <= head_word;
          word        <= word + 1'b1;
          if (word == 3'd3) begin
            word  <= '0;
            state <= BODY;
            if (batch == '0) begin
              obj_commit <= 1'b1;
              first_sent <= index == '0;
              index      <= index + 1'b1;
              state      <= FINISH;
              if (remaining != '0) dropped_count <= remaining;
            end
          end
        end

        BODY: begin
          if (take) loaded <= 1'b1;
          if (loaded) begin
            obj_wr_en   <= 1'b1;
            obj_wr_data <= current[64*word +: 64];
            word        <= word + 1'b1;
            if (word == 3'd7) begin
              batch_done <= batch_done + 1'b1;
              if (!take) loaded <= 1'b0;
              if (batch_done + 1'b1 == batch) begin
                obj_commit <= 1'b1;
                first_sent <= index == '0;
                index      <= index + 1'b1;
                remaining  <= remaining - 10'(batch);
                if (batch_last) state <= FINISH;
                else            state <= PLAN;
              end
            end
          end
        end

        FINISH: if (!rd_en && !fetch_wait) begin
          state <= IDLE;
          done  <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
