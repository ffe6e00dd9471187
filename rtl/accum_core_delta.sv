module accum_core_delta import lamp_pkg::*; (
  input  logic               clk,
  input  logic               rst,

  input  core_update_t       core_upd,

  output logic               out_valid,
  output logic [LABEL_W-1:0] out_label,
  output core_record_t       out_delta,
  output logic               busy
);

  localparam int STAGES = 9;
  localparam int LAST   = STAGES - 1;

  logic [STAGES-1:0] valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid <= '0;
    else     valid <= {valid[STAGES-2:0],
                       core_upd.valid && core_upd.label != LABEL_NONE
                                      && core_upd.label != LABEL_OVERFLOW};
  end

  assign out_valid = valid[LAST];
  assign busy      = |valid;

  // run geometry, carried to the output
  logic [LABEL_W-1:0] label [STAGES];
  logic [ROW_W-1:0]   row   [STAGES];
  logic [COL_W-1:0]   x0    [STAGES];
  logic [COL_W-1:0]   x1    [STAGES];

  always_ff @(posedge clk) begin
    label[0] <= core_upd.label;
    row[0]   <= core_upd.row;
    x0[0]    <= core_upd.x_start;
    x1[0]    <= core_upd.x_end;
    for (int s = 1; s < STAGES; s++) begin
      label[s] <= label[s-1];
      row[s]   <= row[s-1];
      x0[s]    <= x0[s-1];
      x1[s]    <= x1[s-1];
    end
  end

  // stage 1: length and end sum
  logic [COL_W-1:0] n1;
  logic [COL_W:0]   s1;

  always_ff @(posedge clk) begin
    n1 <= x1[0] - x0[0] + 1'b1;
    s1 <= x0[0] + x1[0];
  end

  // stage 2: products of twelve-bit operands
  logic [COL_W-1:0]         n2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*COL_W:0]         sn2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*COL_W+1:0]       ss2;
  logic [2*COL_W-1:0]       ab2;
  logic [COL_W+ROW_W-1:0]   ny [2:LAST];

  always_ff @(posedge clk) begin
    n2    <= n1;
    ny[2] <= n1 * row[1];
    sn2   <= s1 * n1;
    ss2   <= s1 * s1;
    ab2   <= x0[1] * x1[1];
  end

  // stage 3: sum_x and the sum of squares numerator
  // six times the sum of x squared over the run is n * (2(a*a + a*b + b*b) + n - 1)
  // with a and b the end columns, so only an exact division by six remains.
  // products wider than 18 bits are split at bit 18 and summed a clock later,
  // because a cascaded multiplier and its adder do not fit one clock.
  logic [COL_W-1:0]         n3;
  logic [2*COL_W-1:0]       sx [3:LAST];
  logic [2*COL_W+2:0]       u3;
  logic [17+ROW_W:0]        nyy_low3;
  logic [COL_W+2*ROW_W-19:0] nyy_high3;

  always_ff @(posedge clk) begin
    n3        <= n2;
    sx[3]     <= sn2[2*COL_W:1];
    u3        <= {ss2 - (2*COL_W+2)'(ab2), 1'b0} + (2*COL_W+3)'(n2) - 1'b1;
    nyy_low3  <= ny[2][17:0] * row[2];
    nyy_high3 <= ny[2][COL_W+ROW_W-1:18] * row[2];
  end

  // stage 4: remaining partial products
  logic [SYY_W-1:0]         nyy [4:LAST];
  logic [17+COL_W:0]        v_low4;
  logic [3*COL_W-16:0]      v_high4;
  logic [17+ROW_W:0]        xy_low4;
  logic [2*COL_W+ROW_W-19:0] xy_high4;

  always_ff @(posedge clk) begin
    nyy[4]   <= SYY_W'(nyy_low3) + (SYY_W'(nyy_high3) << 18);
    v_low4   <= u3[17:0] * n3;
    v_high4  <= u3[2*COL_W+2:18] * n3;
    xy_low4  <= sx[3][17:0] * row[3];
    xy_high4 <= sx[3][2*COL_W-1:18] * row[3];
  end

  // stage 5: wide sums
  localparam int DIV_W = 36;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIV_W:0]           v5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SXY_W-1:0]         xy [5:LAST];

  always_ff @(posedge clk) begin
    v5    <= (DIV_W+1)'(v_low4) + ((DIV_W+1)'(v_high4) << 18);
    xy[5] <= SXY_W'(xy_low4) + (SXY_W'(xy_high4) << 18);
  end

  // stages 6 to 8: exact division of v / 2 by three
  // a multiple of three times 0xAAAAAAAAB is its third modulo 2^36, and the
  // third is below 2^36. the constant is 1 + 2 * (1 + 4 + ... + 4^17), built
  // from five shift-add steps.
  logic [DIV_W-1:0]         h6, h7, w6, w7, sxx8;
  logic [DIV_W-1:0]         w_a, w_b, w_c, w_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIV_W-1:0]         w_e;
  /* verilator lint_on UNUSEDSIGNAL */

  assign w_a = v5[DIV_W:1] + {v5[DIV_W-2:1], 2'b0};
  assign w_b = w_a + {w_a[DIV_W-5:0], 4'b0};
  assign w_c = w6 + {w6[DIV_W-9:0], 8'b0};
  assign w_d = w_c + {w_c[DIV_W-17:0], 16'b0};
  assign w_e = w7 + {w7[DIV_W-33:0], 32'b0};

  always_ff @(posedge clk) begin
    h6   <= v5[DIV_W:1];
    w6   <= w_b;
    h7   <= h6;
    w7   <= w_d;
    sxx8 <= h7 + {w_e[DIV_W-2:0], 1'b0};
  end

  // delay lines to the output stage
  always_ff @(posedge clk) begin
    for (int s = 3; s <= LAST; s++) ny[s] <= ny[s-1];
    for (int s = 4; s <= LAST; s++) sx[s] <= sx[s-1];
    for (int s = 5; s <= LAST; s++) nyy[s] <= nyy[s-1];
    for (int s = 6; s <= LAST; s++) xy[s] <= xy[s-1];
  end

  // output
  logic [COL_W-1:0] length;

  assign length           = x1[LAST] - x0[LAST] + 1'b1;
  assign out_label        = label[LAST];
  assign out_delta.xmin   = x0[LAST];
  assign out_delta.ymin   = row[LAST];
  assign out_delta.xmax   = x1[LAST];
  assign out_delta.ymax   = row[LAST];
  assign out_delta.area   = AREA_W'(length);
  assign out_delta.sum_x  = SX_W'(sx[LAST]);
  assign out_delta.sum_y  = SY_W'(ny[LAST]);
  assign out_delta.sum_xx = SXX_W'(sxx8);
  assign out_delta.sum_yy = nyy[LAST];
  assign out_delta.sum_xy = xy[LAST];

endmodule
