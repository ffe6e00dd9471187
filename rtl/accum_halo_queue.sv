module accum_halo_queue import lamp_pkg::*; #(
  parameter int BANK  = 0,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  input  halo_update_t [LANES-1:0] halo_upd,

  output logic                   out_valid,
  output logic [8:0]             out_addr,
  output halo_record_t           out_delta,

  input  logic                   mark,
  output logic                   mark_passed,

  output logic                   overflow,
  output logic                   empty
);

  localparam int PTR_W = $clog2(DEPTH);

  // address and sums of one update, without the bank bits of the label
  localparam int ENTRY_W = 9 + LCNT_W + 2 * LSUM_W + 3 * LPRD_W;

  logic [LANES-1:0]               hit, full, nonempty, push, pop;
  logic [LANES-1:0][ENTRY_W-1:0]  head;
  logic [1:0]                     next_lane, grant, grant_lane;
  logic [PTR_W-1:0]               pop_slot;
  logic                           any;
  logic [PTR_W-1:0]               rd_slot [LANES];
  logic [LANES-1:0]               lane_passed;

  // lane queues
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ENTRY_W-1:0] mem [0:DEPTH-1];
    logic [PTR_W:0]     wr_ptr, rd_ptr;
    logic [10:0]        label;

    assign label = halo_upd[l].label;
    assign hit[l] = halo_upd[l].valid && label[1:0] == 2'(BANK)
                    && label != LABEL_NONE && label != LABEL_OVERFLOW;

    assign nonempty[l] = wr_ptr != rd_ptr;
    assign full[l]     = wr_ptr == {~rd_ptr[PTR_W], rd_ptr[PTR_W-1:0]};
    assign push[l]     = hit[l] && !full[l];

    always_ff @(posedge clk)
      if (push[l])
        mem[wr_ptr[PTR_W-1:0]] <= {label[10:2], halo_upd[l].count, halo_upd[l].sum_r,
                                   halo_upd[l].sum_c, halo_upd[l].sum_rc, halo_upd[l].sum_cc,
                                   halo_upd[l].sum_rr};

    // every lane is read at the slot popped in the previous clock
    assign head[l]    = mem[pop_slot];
    assign rd_slot[l] = rd_ptr[PTR_W-1:0];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        if (push[l]) wr_ptr <= wr_ptr + 1'b1;
        if (pop[l])  rd_ptr <= rd_ptr + 1'b1;
      end
    end

    // row-end mark
    // the write pointer is taken at the mark, and the read pointer steps
    // by one, so it meets the copy exactly when the last entry queued
    // before the mark has been popped
    logic [PTR_W:0] mark_ptr;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        mark_ptr       <= '0;
        lane_passed[l] <= 1'b1;
      end else if (mark) begin
        mark_ptr       <= wr_ptr;
        lane_passed[l] <= 1'b0;
      end else if (rd_ptr == mark_ptr) begin
        lane_passed[l] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) mark_passed <= 1'b1;
    else     mark_passed <= &lane_passed && !mark;
  end

  // round-robin drain, one update per clock
  always_comb begin
    any   = 1'b0;
    grant = next_lane;
    for (int i = 0; i < LANES; i++) begin
      if (!any && nonempty[2'(next_lane + i)]) begin
        any   = 1'b1;
        grant = 2'(next_lane + i);
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[grant] = any;
  end

  // the grant is registered before the entries are muxed. muxing with the
  // grant logic in the same clock lets synthesis fold the arbiter into every
  // data bit, at about four times the area.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_lane <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= any;
      if (any) next_lane <= grant + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    grant_lane <= grant;
    pop_slot   <= rd_slot[grant];
  end

  assign out_addr = head[grant_lane][ENTRY_W-1 -: 9];

  // the sums follow the address a clock later, because the accumulator
  // reads its record first. each lane's head is held only while its lane is
  // granted, so the four merge with an or at a third of the lane mux.
  localparam int SUMS_W = ENTRY_W - 9;

  logic [LANES-1:0][SUMS_W-1:0] lane_sums;
  logic [SUMS_W-1:0]            sums;
  logic [LCNT_W-1:0]            count;
  logic [LSUM_W-1:0]            sum_r, sum_c;
  logic [LPRD_W-1:0]            sum_rc, sum_cc, sum_rr;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      lane_sums[l] <= grant_lane == 2'(l) ? head[l][SUMS_W-1:0] : '0;

  always_comb begin
    sums = '0;
    for (int l = 0; l < LANES; l++) sums |= lane_sums[l];
  end

  assign {count, sum_r, sum_c, sum_rc, sum_cc, sum_rr} = sums;

  always_comb begin
    out_delta.count  = HCNT_W'(count);
    out_delta.sum_r  = HSUM_W'(sum_r);
    out_delta.sum_c  = HSUM_W'(sum_c);
    out_delta.sum_rc = HPRD_W'(sum_rc);
    out_delta.sum_cc = HPRD_W'(sum_cc);
    out_delta.sum_rr = HPRD_W'(sum_rr);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) overflow <= 1'b0;
    else     overflow <= |(hit & full);
  end

  assign empty = !(|nonempty) && !out_valid;

endmodule
