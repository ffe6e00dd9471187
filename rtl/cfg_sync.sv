module cfg_sync
  import lamp_pkg::*;
#(
  parameter frame_cfg_t CFG_RESET = '0
) (
  input  logic       clk_ctl,
  input  logic       rst_ctl,
  input  frame_cfg_t cfg,
  input  logic       cfg_write,
  input  logic       enable,
  input  logic       cam_lock,

  input  logic       clk_pix,
  input  logic       rst_pix_hard,
  output frame_cfg_t cfg_next,
  output logic       pix_enable,
  output logic       pix_lock
);

  // four-phase handshake, hold is stable from request to acknowledge

  frame_cfg_t hold;
  logic       dirty;
  logic       request;
  logic       acknowledge;
  logic       acknowledge_ctl;
  logic       request_pix;
  logic       start;

  assign start = dirty && !request && !acknowledge_ctl;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      hold    <= CFG_RESET;
      dirty   <= 1'b0;
      request <= 1'b0;
    end else begin
      // a write in the clock of the copy lands one clock later, so it
      // leaves dirty set for the next round
      dirty <= cfg_write || (dirty && !start);
      if (start) begin
        hold    <= cfg;
        request <= 1'b1;
      end else if (acknowledge_ctl) begin
        request <= 1'b0;
      end
    end
  end

  cdc_sync u_request (.clk(clk_pix), .rst(rst_pix_hard), .d(request), .q(request_pix));

  always_ff @(posedge clk_pix or posedge rst_pix_hard) begin
    if (rst_pix_hard) begin
      cfg_next    <= CFG_RESET;
      acknowledge <= 1'b0;
    end else if (request_pix && !acknowledge) begin
      cfg_next    <= hold;
      acknowledge <= 1'b1;
    end else if (!request_pix) begin
      acknowledge <= 1'b0;
    end
  end

  cdc_sync u_acknowledge (.clk(clk_ctl), .rst(rst_ctl), .d(acknowledge), .q(acknowledge_ctl));

  // levels into pix

  cdc_sync u_enable (.clk(clk_pix), .rst(rst_pix_hard), .d(enable), .q(pix_enable));
  cdc_sync u_lock (.clk(clk_pix), .rst(rst_pix_hard), .d(cam_lock), .q(pix_lock));

endmodule
