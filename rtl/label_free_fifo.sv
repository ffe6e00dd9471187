module label_free_fifo
  import lamp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               push,
  input  logic [LABEL_W-1:0] push_label,
  input  logic [LABEL_W:0]   released,
  input  logic               pop,
  output logic               available,
  output logic               released_pending,
  output logic [LABEL_W-1:0] head
);

  // counts run modulo 4096 and never differ by more than 2048, so equal
  // counts mean equal positions
  logic [LABEL_W:0]            write_count;
  logic [LABEL_W:0]            fetch_count;
  logic [LABEL_W:0]            pop_count;
  logic                        fetch;
  logic                        fetched;
  logic [LABEL_W-1:0]          read_label;
  logic [1:0][LABEL_W-1:0]     buffer;
  logic [1:0]                  buffered;
  logic                        released_left;

  assign fetch     = write_count != fetch_count
                     && 2'(buffered + 2'(fetched)) - 2'(pop) <= 2'd1;
  assign available = buffered != '0 && released_left;
  assign head      = buffer[0];
  // a released label not yet taken, whether or not it has reached the head
  // buffer and the registered compare behind available
  assign released_pending = pop_count != released;

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(LABEL_W)) u_ram (
    .clk,
    .write_enable(push),
    .write_addr(write_count[LABEL_W-1:0]),
    .write_data(push_label),
    .read_addr(fetch_count[LABEL_W-1:0]),
    .read_data(read_label)
  );

  // two-entry head buffer so that a label can be taken in every clock
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_count   <= '0;
      fetch_count   <= '0;
      pop_count     <= '0;
      released_left <= 1'b0;
      fetched       <= 1'b0;
      buffer        <= '0;
      buffered      <= '0;
    end else if (clear) begin
      write_count   <= '0;
      fetch_count   <= '0;
      pop_count     <= '0;
      released_left <= 1'b0;
      fetched       <= 1'b0;
      buffered      <= '0;
    end else begin
      if (push) write_count <= write_count + 1'b1;
      if (fetch) fetch_count <= fetch_count + 1'b1;
      if (pop) pop_count <= pop_count + 1'b1;
      fetched <= fetch;

      // the compare with the released position is registered, which keeps it
      // out of the allocation select. a label released at a row start can
      // then be taken once that row's first group is at stage 2, still well
      // ahead of its allocation at stage 7
      released_left <= pop ? pop_count + 1'b1 != released : pop_count != released;

      if (pop) buffer[0] <= buffer[1];
      if (fetched) buffer[1'(buffered - 2'(pop))] <= read_label;
      buffered <= buffered + 2'(fetched) - 2'(pop);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst) begin
    if (!rst && !clear) begin
      assert (!(push && (push_label == LABEL_OVERFLOW || push_label == LABEL_NONE)))
        else $error("label_free_fifo: label %0d pushed", push_label);
      assert (!(push && write_count - pop_count == (LABEL_W+1)'(1 << LABEL_W)))
        else $error("label_free_fifo: push into a full fifo");
      assert (!(pop && !available))
        else $error("label_free_fifo: pop without a released label");
    end
  end
`endif

endmodule
