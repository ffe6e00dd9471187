module classifier import lamp_pkg::*; (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic [ROW_W-1:0]   in_ymin,
  input  logic [HCNT_W-1:0]  in_count,
  input  logic [HPRD_W-1:0]  in_sum_rc,
  input  logic [HPRD_W-1:0]  in_sum_cc,
  input  logic [HPRD_W-1:0]  in_sum_rr,

  input  logic [8:0]         red_threshold,
  input  logic [8:0]         amber_low,
  input  logic [8:0]         amber_high,
  input  logic [8:0]         fit_threshold,
  input  logic [15:0]        min_halo,
  input  logic [ROW_W-1:0]   band_top,
  input  logic [ROW_W-1:0]   band_bottom,

  output logic               out_valid,
  output logic [1:0]         out_class,
  output logic               out_low_confidence,
  output logic               out_in_band,
  output logic               busy
);

  localparam int LATENCY = 5;
  localparam int MANT_W  = 18;

  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid <= '0;
    else     valid <= {valid[LATENCY-2:0], in_valid};
  end

  // count and band tests, carried to the end
  logic [LATENCY-2:0] few, none, band;

  always_ff @(posedge clk) begin
    few  <= {few[LATENCY-3:0], HCNT_W'(min_halo) > in_count};
    none <= {none[LATENCY-3:0], in_count == '0};
    band <= {band[LATENCY-3:0], in_ymin >= band_top && in_ymin <= band_bottom};
  end

  // stage 1: common shift, its step of 16 and the scale of the rest
  // the shift k is never encoded. the highest set bit of sum_cc | sum_rr
  // selects the step of 16 and the one-hot scale directly, which keeps the
  // leading-one search a few LUTs deep.
  logic [HPRD_W-1:MANT_W] either, top;
  logic                   upper;
  logic [15:0]            scale_next;

  assign either = in_sum_cc[HPRD_W-1:MANT_W] | in_sum_rr[HPRD_W-1:MANT_W];
  assign upper  = |either[HPRD_W-1:33];

  always_comb begin
    for (int bit_index = MANT_W; bit_index < HPRD_W; bit_index++)
      top[bit_index] = either[bit_index] && (either >> (bit_index - MANT_W + 1)) == '0;

    scale_next = '0;
    if (upper) begin
      for (int step = 2; step < 16; step++) scale_next[step] = top[48 - step];
    end else begin
      scale_next[15] = ~|either[32:MANT_W];
      for (int step = 0; step < 15; step++) scale_next[step] = top[32 - step];
    end
  end

  logic [15:0] scale1;
  logic [32:0] rc1, cc1, rr1;

  always_ff @(posedge clk) begin
    scale1 <= scale_next;
    rc1    <= upper ? 33'(in_sum_rc[46:16]) : in_sum_rc[32:0];
    cc1    <= upper ? 33'(in_sum_cc[46:16]) : in_sum_cc[32:0];
    rr1    <= upper ? 33'(in_sum_rr[46:16]) : in_sum_rr[32:0];
  end

  // stage 2: rest of the shift in two multipliers per sum
  // the shift by 0 to 15 is a product with 2^(15 - shift), which saves about
  // 90 LUTs per sum. the halves' products never overlap, so an OR joins them.
  function automatic logic [MANT_W-1:0] mantissa(input logic [32:0] value, input logic [15:0] scale);
    logic [MANT_W-1:0] low, high;
    low  = MANT_W'((34'(value[17:0]) * 34'(scale)) >> 15);
    high = MANT_W'((30'(value[32:18]) * 30'(scale)) << 3);
    return low | high;
  endfunction

  logic [MANT_W-1:0] a2, b2, c2;

  always_ff @(posedge clk) begin
    a2 <= mantissa(rc1, scale1);
    b2 <= mantissa(cc1, scale1);
    c2 <= mantissa(rr1, scale1);
  end

  // stage 3: products of one multiplier each
  logic [26:0] scaled3;
  logic [35:0] square3;
  logic [26:0] red_limit3, low_limit3, high_limit3, fit_c3;
  logic [MANT_W-1:0] b3;

  always_ff @(posedge clk) begin
    scaled3     <= 27'({a2, 8'b0});
    square3     <= a2 * a2;
    red_limit3  <= red_threshold * b2;
    low_limit3  <= amber_low * b2;
    high_limit3 <= amber_high * b2;
    fit_c3      <= fit_threshold * c2;
    b3          <= b2;
  end

  // stage 4: slope tests, and fit_threshold * c * b in two halves
  logic        zero4, red4, window4;
  logic [43:0] square4;
  logic [35:0] fit_low4;
  logic [26:0] fit_high4;

  always_ff @(posedge clk) begin
    zero4     <= b3 == '0;
    red4      <= scaled3 >= red_limit3;
    window4   <= scaled3 >= low_limit3 && scaled3 < high_limit3;
    square4   <= {square3, 8'b0};
    fit_low4  <= fit_c3[17:0] * b3;
    fit_high4 <= fit_c3[26:18] * b3;
  end

  // stage 5: fit test and class
  logic fit;

  assign fit = {1'b0, square4} >= 45'(fit_low4) + {fit_high4, 18'b0};

  always_ff @(posedge clk) begin
    out_in_band        <= band[LATENCY-2];
    out_low_confidence <= few[LATENCY-2] || none[LATENCY-2] || zero4 || (!red4 && window4 && !fit);
    if (none[LATENCY-2] || zero4) out_class <= CLASS_WHITE;
    else if (red4)                out_class <= CLASS_RED;
    else if (window4 && fit)      out_class <= CLASS_AMBER;
    else                          out_class <= CLASS_WHITE;
  end

  assign out_valid = valid[LATENCY-1];
  assign busy      = |valid;

endmodule
