module list_select import lamp_pkg::*; (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [LABEL_W-1:0] last_label,
  input  logic [9:0]         max_records_cfg,
  input  logic [8:0]         red_threshold,
  input  logic [15:0]        min_halo,
  input  logic [ROW_W-1:0]   band_top,
  input  logic [ROW_W-1:0]   band_bottom,

  output logic               rd_en,
  output logic [LABEL_W-1:0] rd_label,
  input  logic               bus_valid,
  input  logic [LABEL_W-1:0] bus_label,
  input  logic               bus_root,
  input  logic [ROW_W-1:0]   bus_ymin,
  /* verilator lint_off UNUSEDSIGNAL */
  input  halo_record_t       bus_halo,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               done,
  output logic [9:0]         records,
  output logic [LABEL_W-1:0] truncated_white,
  output logic [LABEL_W-1:0] truncated_red,

  input  logic [9:0]         list_index,
  output logic [LABEL_W-1:0] list_label,
  output logic               list_red,
  output logic               list_low_confidence,
  output logic               list_in_band
);

  typedef enum logic [2:0] {IDLE, SCAN, LIMITS, CUT_READ, CUT_WAIT, CUT_HOLD, CUT_SUM, CUT} state_t;

  state_t             state;
  logic [9:0]         max_records;
  logic               issuing;
  logic [2:0]         in_flight;

  logic               class_valid, class_red, class_low, class_band, class_busy;
  logic [LABEL_W-1:0] class_label;

  logic [LABEL_W-1:0] band_count, other_count;
  logic [9:0]         other_red;
  logic [LABEL_W-1:0] dropped_white, dropped_red;
  logic [9:0]         band_records, band_kept, other_kept, other_sent, red_before, red_cut;

  // send lists
  // the band list keeps label, class and confidence. the other list adds
  // the number of red entries before each one, so the red objects cut from
  // its tail are known without a second pass.
  logic [LABEL_W+1:0]  band_mem  [0:MAX_RECORDS-1];
  logic [LABEL_W+11:0] other_mem [0:MAX_RECORDS-1];
  logic                band_we, other_we;
  logic [LABEL_W+1:0]  band_q;
  logic [LABEL_W+11:0] other_q;
  logic [8:0]          other_raddr;
  logic                read_band;

  assign band_we  = state == SCAN && class_valid && class_band
                    && band_count < LABEL_W'(max_records);
  assign other_we = state == SCAN && class_valid && !class_band
                    && other_count < LABEL_W'(max_records);

  always_ff @(posedge clk) begin
    if (band_we)  band_mem[band_count[8:0]]   <= {class_label, class_red, class_low};
    if (other_we) other_mem[other_count[8:0]] <= {class_label, class_red, class_low, other_red};
  end

  assign other_raddr = state == IDLE ? 9'(list_index - band_records) : other_sent[8:0];

  always_ff @(posedge clk) begin
    band_q    <= band_mem[list_index[8:0]];
    other_q   <= other_mem[other_raddr];
    read_band <= list_index < band_records;
  end

  assign {list_label, list_red, list_low_confidence} =
    read_band ? band_q : other_q[LABEL_W+11:10];
  assign list_in_band = read_band;

  // record reads, one label per clock
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issuing   <= 1'b0;
      rd_en     <= 1'b0;
      rd_label  <= '0;
      in_flight <= '0;
    end else begin
      if (start) begin
        issuing  <= last_label != '0;
        rd_label <= '0;
      end
      rd_en <= 1'b0;
      if (issuing) begin
        rd_en    <= 1'b1;
        rd_label <= rd_label + 1'b1;
        if (rd_label + 1'b1 == last_label) issuing <= 1'b0;
      end
      if (start)              in_flight <= '0;
      else if (state == SCAN) in_flight <= in_flight + 3'(rd_en) - 3'(bus_valid);
    end
  end

  classifier u_classifier (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (bus_valid && bus_root && state == SCAN),
    .in_label           (bus_label),
    .in_ymin            (bus_ymin),
    .in_count           (bus_halo.count),
    .in_sum_rc          (bus_halo.sum_rc),
    .in_sum_cc          (bus_halo.sum_cc),
    .red_threshold      (red_threshold),
    .min_halo           (min_halo),
    .band_top           (band_top),
    .band_bottom        (band_bottom),
    .out_valid          (class_valid),
    .out_label          (class_label),
    .out_red            (class_red),
    .out_low_confidence (class_low),
    .out_in_band        (class_band),
    .busy               (class_busy)
  );

  // classified roots in label order
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      max_records     <= '0;
      band_count      <= '0;
      other_count     <= '0;
      other_red       <= '0;
      dropped_white   <= '0;
      dropped_red     <= '0;
      band_kept       <= '0;
      other_kept      <= '0;
      other_sent      <= '0;
      red_before      <= '0;
      red_cut         <= '0;
      records         <= '0;
      band_records    <= '0;
      truncated_white <= '0;
      truncated_red   <= '0;
      done            <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: if (start) begin
          state         <= SCAN;
          max_records   <= max_records_cfg > 10'(MAX_RECORDS) ? 10'(MAX_RECORDS) : max_records_cfg;
          band_count    <= '0;
          other_count   <= '0;
          other_red     <= '0;
          dropped_white <= '0;
          dropped_red   <= '0;
          records       <= '0;
          band_records  <= '0;
        end
        SCAN: begin
          if (class_valid) begin
            if (class_band) band_count  <= band_count + 1'b1;
            else            other_count <= other_count + 1'b1;
            if (other_we && class_red) other_red <= other_red + 1'b1;
            if (!band_we && !other_we) begin
              if (class_red) dropped_red   <= dropped_red + 1'b1;
              else           dropped_white <= dropped_white + 1'b1;
            end
          end
          if (!issuing && !rd_en && in_flight == '0 && !class_busy)
            state <= LIMITS;
        end
        LIMITS: begin
          state      <= CUT_READ;
          band_kept  <= band_count < LABEL_W'(max_records) ? band_count[9:0] : max_records;
          other_kept <= other_count < LABEL_W'(max_records) ? other_count[9:0] : max_records;
        end
        CUT_READ: begin
          // the other list is sent only up to the space left after the band
          state      <= CUT_WAIT;
          other_sent <= other_kept < max_records - band_kept ? other_kept : max_records - band_kept;
        end
        CUT_WAIT: state <= CUT_HOLD;
        CUT_HOLD: begin
          state      <= CUT_SUM;
          red_before <= other_sent == other_kept ? other_red : other_q[9:0];
        end
        CUT_SUM: begin
          state   <= CUT;
          red_cut <= other_red - red_before;
        end
        CUT: begin
          state           <= IDLE;
          done            <= 1'b1;
          records         <= band_kept + other_sent;
          band_records    <= band_kept;
          truncated_red   <= dropped_red + LABEL_W'(red_cut);
          truncated_white <= dropped_white + LABEL_W'(other_kept - other_sent) - LABEL_W'(red_cut);
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
