module label_sweep
  import lamp_pkg::*;
#(
  parameter bit ACTIVE_AT_RESET = 1'b0,
  parameter int ENTRIES         = 1 << LABEL_W,
  localparam int INDEX_W        = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               step,
  output logic               active,
  output logic [INDEX_W-1:0] label
);

  // every entry from 0 to ENTRIES - 1, one per clock with step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active <= ACTIVE_AT_RESET;
      label  <= '0;
    end else if (start) begin
      active <= 1'b1;
      label  <= '0;
    end else if (active && step) begin
      label <= label + 1'b1;
      if (label == INDEX_W'(ENTRIES - 1)) active <= 1'b0;
    end
  end

endmodule
