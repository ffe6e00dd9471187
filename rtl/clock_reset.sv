module clock_reset (
  input  logic reset_n,
  input  logic pll_locked,

  input  logic clk_ctl,
  input  logic pix_hold,
  input  logic tx_hold,
  input  logic rx_hold,

  input  logic clk_pix,
  input  logic clk_tx,
  input  logic clk_rx,

  output logic rst_ctl,
  output logic rst_pix,
  output logic rst_pix_hard,
  output logic rst_tx,
  output logic rst_rx
);

  logic ctl_request;

  assign ctl_request = !reset_n || !pll_locked;

  reset_sync u_ctl (.clk(clk_ctl), .rst_in(ctl_request), .rst_out(rst_ctl));

  // each request is one flop, so the asynchronous reset input of the
  // receiving synchronizer never sees a glitch from combining sources
  logic pix_request;
  logic tx_request;
  logic rx_request;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      pix_request <= 1'b1;
      tx_request  <= 1'b1;
      rx_request  <= 1'b1;
    end else begin
      pix_request <= pix_hold;
      tx_request  <= tx_hold;
      rx_request  <= rx_hold;
    end
  end

  reset_sync u_pix (.clk(clk_pix), .rst_in(pix_request), .rst_out(rst_pix));
  reset_sync u_pix_hard (.clk(clk_pix), .rst_in(rst_ctl), .rst_out(rst_pix_hard));
  reset_sync u_tx (.clk(clk_tx), .rst_in(tx_request), .rst_out(rst_tx));
  reset_sync u_rx (.clk(clk_rx), .rst_in(rx_request), .rst_out(rst_rx));

endmodule
