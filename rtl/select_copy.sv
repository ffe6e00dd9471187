module select_copy #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] copy
);

  // the register sits in a named block, so its cell name carries the
  // ".copy_" that the keep attribute of the synthesis scripts matches. without
  // it, synthesis merges every copy of one select into a single register.
  if (RESET) begin : g_reset
    logic [WIDTH-1:0] copy_select;

    always_ff @(posedge clk or posedge rst)
      if (rst) copy_select <= '0;
      else     copy_select <= next;

    assign copy = copy_select;
  end else begin : g_plain
    logic [WIDTH-1:0] copy_select;

    always_ff @(posedge clk) copy_select <= next;

    assign copy = copy_select;
  end

endmodule
