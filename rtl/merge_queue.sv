module merge_queue #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 22,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic [ADDR_W:0]  used
);

  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W:0]   stored;
  logic              write;
  logic              fetch;
  logic              fetched;
  logic [WIDTH-1:0]  read_data;
  logic [ADDR_W:0]   stored_kept;
  logic [ADDR_W:0]   stored_taken;
  logic [ADDR_W:0]   used_kept;
  logic [ADDR_W:0]   used_taken;

  assign full  = stored == (ADDR_W+1)'(DEPTH);
  assign write = push && !full;
  assign fetch = stored != 0 && !fetched && (!head_valid || pop);
  assign empty = stored == 0 && !fetched && !head_valid;

  // both counts are formed with and without a read before the late fetch and
  // pop select one, so a reader's pop reaches them through a multiplexer
  // instead of a carry chain
  assign stored_kept  = stored + (ADDR_W+1)'(write);
  assign stored_taken = stored_kept - 1'b1;
  assign used_kept    = used + (ADDR_W+1)'(write);
  assign used_taken   = used_kept - 1'b1;

  label_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_ram (
    .clk,
    .write_enable(write),
    .write_addr(write_ptr),
    .write_data(push_data),
    .read_addr(read_ptr),
    .read_data(read_data)
  );

  // the head is a fabric register to keep the ram output delay off the reader.
  // used counts the ram, the fetch in flight and the head, and is kept as a
  // register of its own so that a reader's compare does not wait for the sum
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      used       <= '0;
      fetched    <= 1'b0;
      head_valid <= 1'b0;
      head_data  <= '0;
    end else if (clear) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      used       <= '0;
      fetched    <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (write) write_ptr <= write_ptr + 1'b1;
      if (fetch) read_ptr <= read_ptr + 1'b1;
      stored  <= fetch ? stored_taken : stored_kept;
      used    <= pop && head_valid ? used_taken : used_kept;
      fetched <= fetch;
      if (fetched) begin
        head_valid <= 1'b1;
        head_data  <= read_data;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst) begin
    if (!rst)
      assert (used == stored + (ADDR_W+1)'(fetched) + (ADDR_W+1)'(head_valid))
        else $error("merge_queue: used %0d against %0d stored, %0d in flight, %0d at the head",
                    used, stored, fetched, head_valid);
  end
`endif

endmodule
