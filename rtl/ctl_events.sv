module ctl_events (
  input  logic       clk_pix,
  input  logic       rst_pix,
  input  logic       rst_pix_hard,
  input  logic       ev_accepted,
  input  logic       ev_skipped,
  input  logic       ev_geometry,
  input  logic       ev_overflow,
  input  logic       ev_withheld,
  input  logic       ev_list_built,
  input  logic       ev_dropped,
  input  logic [9:0] dropped_count,

  input  logic       clk_ctl,
  input  logic       rst_ctl,
  output logic       accepted,
  output logic       skipped,
  output logic       geometry,
  output logic       overflow,
  output logic       withheld,
  output logic       list_built,
  output logic       dropped,
  output logic [9:0] dropped_amount
);

  logic [6:0] source;
  logic [6:0] target;
  logic       dropped_loaded;

  assign source = {dropped_loaded, ev_list_built, ev_withheld, ev_overflow, ev_geometry, ev_skipped,
                   ev_accepted};

  for (genvar i = 0; i < 7; i++) begin : g_pulse
    cdc_pulse u_pulse (
      .src_clk  (clk_pix),
      .src_rst  (rst_pix),
      .src_pulse(source[i]),
      .dst_clk  (clk_ctl),
      .dst_rst  (rst_ctl),
      .dst_pulse(target[i])
    );
  end

  assign {dropped, list_built, withheld, overflow, geometry, skipped, accepted} = target;

  // the count is held from its pulse until the next one, at most one per
  // list, so it is stable when the pulse arrives in ctl; only ctl reset
  // clears it, so a pixel reset cannot change it in flight. rst_pix can clear
  // the event and the count in any clock, so one flop takes the event, and
  // the count is loaded from a copy taken a clock before the event, when it
  // has already settled
  logic       dropped_take;
  logic [9:0] dropped_count_q;
  logic [9:0] dropped_count_qq;
  logic [9:0] dropped_hold;

  always_ff @(posedge clk_pix) begin
    dropped_count_q  <= dropped_count;
    dropped_count_qq <= dropped_count_q;
  end

  always_ff @(posedge clk_pix or posedge rst_pix_hard) begin
    if (rst_pix_hard) begin
      dropped_take   <= 1'b0;
      dropped_loaded <= 1'b0;
      dropped_hold   <= '0;
    end else begin
      dropped_take   <= ev_dropped;
      dropped_loaded <= dropped_take;
      if (dropped_take) dropped_hold <= dropped_count_qq;
    end
  end

  assign dropped_amount = dropped ? dropped_hold : '0;

endmodule
