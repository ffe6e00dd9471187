module label_ram #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 12,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]  read_data
);

  // read data is undefined when a read and a write meet on one address in one
  // clock. every caller avoids that case or bypasses the data, so no_rw_check
  // keeps synthesis from adding collision logic behind the ram
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) if (write_enable) mem[write_addr] <= write_data;

  always_ff @(posedge clk) read_data <= mem[read_addr];

endmodule
