module eth_cdc_heartbeat #(
  parameter int TIMEOUT = 1024
) (
  input  logic clk,
  input  logic rst,
  input  logic beat,
  output logic alive
);

  localparam int COUNT_W = $clog2(TIMEOUT + 1);

  logic               beat_sync;
  logic               beat_last;
  logic [COUNT_W-1:0] quiet;

  cdc_sync u_beat (.clk(clk), .rst(rst), .d(beat), .q(beat_sync));

  // alive falls when the toggle from the watched clock has not changed for
  // TIMEOUT clocks

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_last <= 1'b0;
      quiet     <= COUNT_W'(TIMEOUT);
      alive     <= 1'b0;
    end else begin
      beat_last <= beat_sync;
      if (beat_sync != beat_last) quiet <= '0;
      else if (quiet != COUNT_W'(TIMEOUT)) quiet <= quiet + 1'b1;
      alive <= (quiet != COUNT_W'(TIMEOUT));
    end
  end

endmodule
