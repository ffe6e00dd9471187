module front_line_buffer #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 960,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write_en,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]  read_data
);

  // a group is written one or two clocks after it is read, while the
  // following groups are read, so the two ports never meet on one address
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (write_en) mem[write_addr] <= write_data;
    read_data <= mem[read_addr];
  end

endmodule
