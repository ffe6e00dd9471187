module label_sweep
  import lamp_pkg::*;
#(
  parameter bit ACTIVE_AT_RESET = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               step,
  output logic               active,
  output logic [LABEL_W-1:0] label
);

  // every label from 0 to 2047, one per clock with step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active <= ACTIVE_AT_RESET;
      label  <= '0;
    end else if (start) begin
      active <= 1'b1;
      label  <= '0;
    end else if (active && step) begin
      label <= label + 1'b1;
      if (label == LABEL_OVERFLOW) active <= 1'b0;
    end
  end

endmodule
