module halo_coalesce
  import lamp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pixel,
  input  logic                 flush,
  input  logic [LABEL_W-1:0]   label,
  input  logic [LABEL_W-1:0]   next_label,
  input  logic [PIX_W-1:0]     r,
  input  logic [PIX_W-1:0]     c,
  input  logic [2*PIX_W-1:0]   rc,
  input  logic [2*PIX_W-1:0]   cc,
  input  logic [2*PIX_W-1:0]   rr,
  output halo_update_t         update
);

  logic               open;
  logic [LABEL_W-1:0] acc_label;
  logic [LCNT_W-1:0]  acc_count;
  logic [LSUM_W-1:0]  acc_r;
  logic [LSUM_W-1:0]  acc_c;
  logic [LPRD_W-1:0]  acc_rc;
  logic [LPRD_W-1:0]  acc_cc;
  logic [LPRD_W-1:0]  acc_rr;

  logic issue;
  logic same;
  logic [LABEL_W-1:0] last_label;

  assign issue      = open && ((pixel && !same) || flush);
  assign last_label = pixel ? label : acc_label;

  // the label compare is made a clock early to keep it off the adder chains
  always_ff @(posedge clk or posedge rst) begin
    if (rst) same <= 1'b0;
    else     same <= (pixel || (open && !flush)) && next_label == last_label;
  end

  // a flush never meets a pixel because rows are separated by idle clocks
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open   <= 1'b0;
      update <= '0;
    end else begin
      update.valid <= issue;
      if (issue) begin
        update.label  <= acc_label;
        update.count  <= acc_count;
        update.sum_r  <= acc_r;
        update.sum_c  <= acc_c;
        update.sum_rc <= acc_rc;
        update.sum_cc <= acc_cc;
        update.sum_rr <= acc_rr;
      end
      if (pixel)      open <= 1'b1;
      else if (flush) open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel) begin
      acc_label <= label;
      acc_count <= (same ? acc_count : '0) + 1'b1;
      acc_r     <= (same ? acc_r     : '0) + LSUM_W'(r);
      acc_c     <= (same ? acc_c     : '0) + LSUM_W'(c);
      acc_rc    <= (same ? acc_rc    : '0) + LPRD_W'(rc);
      acc_cc    <= (same ? acc_cc    : '0) + LPRD_W'(cc);
      acc_rr    <= (same ? acc_rr    : '0) + LPRD_W'(rr);
    end
  end

endmodule
