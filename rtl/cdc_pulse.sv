// Carries single-clock pulses as a toggle. After either side leaves reset the
// receiver takes the sender's current toggle as its reference, so a toggle
// lost to a reset is never counted as an event.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_sync;
  logic dst_last;
  logic dst_aligned;
  logic [1:0] dst_settle;
  logic src_rst_dst;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  cdc_sync u_toggle (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_sync));
  /* verilator lint_off SYNCASYNCNET */
  cdc_sync u_src_rst (.clk(dst_clk), .rst(dst_rst), .d(src_rst), .q(src_rst_dst));
  /* verilator lint_on SYNCASYNCNET */

  // after the receiver's own release the synchronizer takes two clocks to
  // show the sender's toggle, and that first value is a reference, not an
  // event
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_settle  <= '0;
      dst_last    <= 1'b0;
      dst_aligned <= 1'b0;
    end else begin
      dst_settle  <= {dst_settle[0], 1'b1};
      dst_last    <= dst_sync;
      dst_aligned <= dst_settle[1] && !src_rst_dst;
    end
  end

  assign dst_pulse = dst_aligned && !src_rst_dst && (dst_sync != dst_last);

endmodule
