module label_ram_tdp #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 12,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              a_write_enable,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [WIDTH-1:0]  a_write_data,
  input  logic              b_write_enable,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [WIDTH-1:0]  b_write_data,
  output logic [WIDTH-1:0]  b_read_data
);

  // true dual port: port A writes only, port B reads or writes one address.
  // the callers never write one address from both ports in one clock, and
  // read data is undefined when port A writes the address that port B reads,
  // which every caller bypasses. the ports are separate processes so that
  // synthesis maps them to the two ports of each block with no priority
  // logic, and plain always blocks, since always_ff allows one writer process
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always @(posedge clk) if (a_write_enable) mem[a_addr] <= a_write_data;

  always @(posedge clk) begin
    if (b_write_enable) mem[b_addr] <= b_write_data;
    b_read_data <= mem[b_addr];
  end

endmodule
