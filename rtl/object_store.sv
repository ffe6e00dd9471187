module object_store import lamp_pkg::*; (
  input  logic                clk,
  input  logic                rst,

  input  logic                frame_start,
  input  logic                object_valid,
  input  logic                object_taint,
  input  core_record_t        object_core,
  input  halo_record_t        object_halo,

  input  logic [9:0]          max_records,
  input  logic [8:0]          red_threshold,
  input  logic [8:0]          amber_low,
  input  logic [8:0]          amber_high,
  input  logic [8:0]          fit_threshold,
  input  logic [15:0]         min_halo,
  input  logic [ROW_W-1:0]    band_top,
  input  logic [ROW_W-1:0]    band_bottom,

  input  logic                rd_en,
  input  logic [9:0]          rd_index,
  output logic                rd_valid,
  output logic [1:0]          rd_class,
  output logic                rd_low_confidence,
  output logic                rd_in_band,
  output core_record_t        rd_core,
  output halo_record_t        rd_halo,

  output logic [9:0]          records,
  output logic [COUNT_W-1:0]  tainted,
  output logic [COUNT_W-1:0]  untainted,
  output logic [COUNT_W-1:0]  truncated_white,
  output logic [COUNT_W-1:0]  truncated_red,
  output logic [COUNT_W-1:0]  truncated_amber,
  output logic                busy
);

  localparam int OBJECT_W = $bits(core_record_t) + $bits(halo_record_t);
  localparam int ENTRY_W  = 3 + OBJECT_W;
  localparam int DELAY    = 5;

  function automatic logic [COUNT_W-1:0] saturate_up(input logic [COUNT_W-1:0] value);
    return value == '1 ? value : value + 1'b1;
  endfunction

  // class, with the object alongside
  logic               class_valid, class_low, class_band;
  logic [1:0]         class_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               class_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  classifier u_classifier (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (object_valid),
    .in_ymin            (object_core.ymin),
    .in_count           (object_halo.count),
    .in_sum_rc          (object_halo.sum_rc),
    .in_sum_cc          (object_halo.sum_cc),
    .in_sum_rr          (object_halo.sum_rr),
    .red_threshold      (red_threshold),
    .amber_low          (amber_low),
    .amber_high         (amber_high),
    .fit_threshold      (fit_threshold),
    .min_halo           (min_halo),
    .band_top           (band_top),
    .band_bottom        (band_bottom),
    .out_valid          (class_valid),
    .out_class          (class_value),
    .out_low_confidence (class_low),
    .out_in_band        (class_band),
    .busy               (class_busy)
  );

  logic [DELAY-1:0]               delay_taint;
  logic [DELAY-1:0][OBJECT_W-1:0] delay_object;

  always_ff @(posedge clk) begin
    delay_taint  <= {delay_taint[DELAY-2:0], object_taint};
    delay_object <= {delay_object[DELAY-2:0], {object_core, object_halo}};
  end

  logic taint;

  assign taint = delay_taint[DELAY-1];

  // placement
  // band objects fill the store from slot 0 up and the others from slot 511
  // down. the classes of the stored other objects form a stack whose top,
  // the next one a band object would displace, is kept in a register. the
  // rest sit in distributed RAM, read at a registered address, so the
  // decision never waits on a RAM read.
  logic [9:0] limit, band_count, other_count, total;
  logic [1:0] other_class [0:MAX_RECORDS-1];
  logic [8:0] top_index, below_index;
  logic [1:0] top_class, left_class;
  logic       keep, displace, push_other;

  always_ff @(posedge clk)
    limit <= max_records > 10'(MAX_RECORDS) ? 10'(MAX_RECORDS) : max_records;

  assign keep       = total < limit;
  assign displace   = class_valid && !taint && !keep && class_band && other_count != '0;
  assign push_other = class_valid && !taint && keep && !class_band;

  always_ff @(posedge clk)
    if (push_other && other_count != '0) other_class[top_index] <= top_class;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      top_index   <= '1;
      below_index <= 9'h1FE;
    end else if (frame_start) begin
      top_index   <= '1;
      below_index <= 9'h1FE;
    end else if (push_other) begin
      top_index   <= top_index + 1'b1;
      below_index <= below_index + 1'b1;
    end else if (displace) begin
      top_index   <= top_index - 1'b1;
      below_index <= below_index - 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (push_other)    top_class <= class_value;
    else if (displace) top_class <= other_class[below_index];

  // class of the object left out when the store is full
  assign left_class = class_band && other_count != '0 ? top_class : class_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      band_count      <= '0;
      other_count     <= '0;
      total           <= '0;
      tainted         <= '0;
      untainted       <= '0;
      truncated_white <= '0;
      truncated_red   <= '0;
      truncated_amber <= '0;
    end else if (frame_start) begin
      band_count      <= '0;
      other_count     <= '0;
      total           <= '0;
      tainted         <= '0;
      untainted       <= '0;
      truncated_white <= '0;
      truncated_red   <= '0;
      truncated_amber <= '0;
    end else if (class_valid) begin
      if (taint) begin
        tainted <= saturate_up(tainted);
      end else begin
        untainted <= saturate_up(untainted);
        if (keep) begin
          total <= total + 1'b1;
          if (class_band) band_count  <= band_count + 1'b1;
          else            other_count <= other_count + 1'b1;
        end else begin
          if (class_band && other_count != '0) begin
            band_count  <= band_count + 1'b1;
            other_count <= other_count - 1'b1;
          end
          case (left_class)
            CLASS_RED:   truncated_red   <= saturate_up(truncated_red);
            CLASS_AMBER: truncated_amber <= saturate_up(truncated_amber);
            default:     truncated_white <= saturate_up(truncated_white);
          endcase
        end
      end
    end
  end

  assign records = total;

  // store
  (* no_rw_check *) logic [ENTRY_W-1:0] store [0:MAX_RECORDS-1];

  logic               write_en;
  logic [8:0]         write_slot;
  logic [ENTRY_W-1:0] write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_en <= 1'b0;
    else     write_en <= class_valid && !taint && (keep || class_band && other_count != '0);
  end

  always_ff @(posedge clk) begin
    write_slot <= class_band ? band_count[8:0] : 9'(10'd511 - other_count);
    write_data <= {class_value, class_low, delay_object[DELAY-1]};
  end

  always_ff @(posedge clk)
    if (write_en) store[write_slot] <= write_data;

  // reads for the list writer, band slots first, then the others newest last
  logic [8:0]         read_slot;
  logic [1:0]         read_valid, read_band;
  logic [ENTRY_W-1:0] read_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_valid <= '0;
      rd_valid   <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], rd_en};
      rd_valid   <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_slot    <= rd_index < band_count ? rd_index[8:0] : 9'(10'd511 + band_count - rd_index);
    read_band    <= {read_band[0], rd_index < band_count};
    read_q       <= store[read_slot];
    rd_in_band   <= read_band[1];
    {rd_class, rd_low_confidence, rd_core, rd_halo} <= read_q;
  end

  assign busy = object_valid | class_busy | write_en;

`ifndef SYNTHESIS
  // the object delay must match the classifier's latency
  logic [DELAY-1:0] sim_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sim_valid <= '0;
    else     sim_valid <= {sim_valid[DELAY-2:0], object_valid};
  end

  always @(posedge clk)
    if (!rst) begin
      assert (class_valid == sim_valid[DELAY-1])
        else $error("object_store: classifier out of step with the object delay");
    end

  always @(posedge clk)
    if (!rst && class_valid && !taint && keep) begin
      assert (band_count + other_count == total && total < 10'(MAX_RECORDS) + 1)
        else $error("object_store: counts out of step");
    end
`endif

endmodule
