module candidate_list
  import lamp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,

  input  logic               input_valid,
  input  logic               input_backlog,
  input  logic [LABEL_W-1:0] input_label,
  input  logic [ROW_W-1:0]   input_row,
  output logic               input_pop,

  output logic               head_valid,
  output logic [LABEL_W-1:0] head_label,
  output logic [ROW_W-1:0]   head_row,
  input  logic               pop,

  output logic               empty,
  output logic [LABEL_W:0]   pending
);

  localparam logic [ROW_W-1:0] NOT_PENDING = '1;

  typedef logic [LABEL_W-1:0] label_t;
  typedef logic [ROW_W-1:0]   row_t;

  // list state
  label_t           list_head;
  label_t           list_tail;
  logic [LABEL_W:0] list_count;

  // read, data and write stages. a candidate takes all three, a fetch of the
  // list head into the head register only the first two
  logic   fetch_start;
  logic   candidate_start;
  label_t read_label;
  logic   data_candidate;
  logic   data_fetch;
  label_t data_label;
  row_t   data_row;
  logic   write_valid;
  label_t write_label;
  row_t   write_row;

  // tail link of the last append, written a clock after the write stage
  logic   link_valid;
  label_t link_from;
  label_t link_to;

  // tables and their write ports
  logic   next_we;
  label_t next_waddr;
  label_t next_wdata;
  label_t next_rdata;
  logic   prev_we;
  label_t prev_waddr;
  label_t prev_wdata;
  label_t prev_rdata;
  logic   stamp_we;
  label_t stamp_waddr;
  row_t   stamp_wdata;
  row_t   stamp_rdata;

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(LABEL_W)) u_next (
    .clk,
    .write_enable(next_we),
    .write_addr(next_waddr),
    .write_data(next_wdata),
    .read_addr(read_label),
    .read_data(next_rdata)
  );

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(LABEL_W)) u_prev (
    .clk,
    .write_enable(prev_we),
    .write_addr(prev_waddr),
    .write_data(prev_wdata),
    .read_addr(read_label),
    .read_data(prev_rdata)
  );

  // stamp table in two banks, even and odd labels, so that the sweep clears
  // two labels in each clock that the list leaves free. the sweep must stay
  // ahead of every label given, and the list writes up to two clocks in three
  localparam int BANK_W = LABEL_W - 1;

  logic              sweep_active;
  logic [BANK_W-1:0] sweep_index;
  logic              sweep_write;
  row_t              stamp_bank_rdata [2];

  assign sweep_write = sweep_active && !data_fetch && !write_valid;

  label_sweep #(.ACTIVE_AT_RESET(1'b1), .ENTRIES(1 << BANK_W)) u_sweep (
    .clk,
    .rst,
    .start(clear),
    .step(!data_fetch && !write_valid),
    .active(sweep_active),
    .label(sweep_index)
  );

  for (genvar b = 0; b < 2; b++) begin : g_stamp
    label_ram #(.DEPTH(1 << BANK_W), .WIDTH(ROW_W)) u_stamp (
      .clk,
      .write_enable(sweep_write || (stamp_we && stamp_waddr[0] == 1'(b))),
      .write_addr(sweep_write ? sweep_index : stamp_waddr[LABEL_W-1:1]),
      .write_data(sweep_write ? NOT_PENDING : stamp_wdata),
      .read_addr(read_label[LABEL_W-1:1]),
      .read_data(stamp_bank_rdata[b])
    );
  end

  assign stamp_rdata = stamp_bank_rdata[data_label[0]];

  // scheduling. a fetch for an empty head register goes ahead of candidates
  // until the input queue is half full, and from then on candidates take
  // every second clock, which bounds the input queue. a fetch reads
  // list_head, so it overlaps a candidate's write stage only when that stage
  // cannot move the head of the list
  logic   fetch_open;
  logic   fetch_ready;
  label_t read_popped;
  label_t read_held;

  assign fetch_open      = list_count != '0 && !data_candidate && !data_fetch
                           && !input_backlog && (!write_valid || write_label != list_head);
  assign fetch_ready     = fetch_open && (!head_valid || pop);
  assign fetch_start     = fetch_ready && !clear;
  assign candidate_start = !clear && input_valid && !data_candidate
                           && !fetch_ready;
  assign input_pop       = candidate_start;

  // the read address ignores clear, which keeps the frame-start net off the
  // table reads. a read in the clear clock is never used, because clear
  // empties every stage that would take its data. the address is formed for
  // both values of the collector's pop, which arrives late, and pop picks one
  assign read_popped     = fetch_open ? list_head : input_label;
  assign read_held       = fetch_open && !head_valid ? list_head : input_label;
  assign read_label      = pop ? read_popped : read_held;

  // bypass of writes in the read clock and, for candidates, the data clock
  logic   next_hit;
  label_t next_hit_data;
  logic   prev_hit;
  label_t prev_hit_data;
  logic   stamp_hit;
  row_t   stamp_hit_data;
  label_t next_read;
  label_t prev_read;
  row_t   stamp_read;
  label_t next_q;
  label_t prev_q;
  row_t   stamp_q;

  // each write address is compared with both read addresses, and the read
  // select, registered, picks the result. this keeps the scheduling decision,
  // which waits for the collector's pop, off the compares
  logic read_head;
  logic next_hit_head;
  logic next_hit_input;
  logic prev_hit_head;
  logic prev_hit_input;
  logic stamp_hit_head;
  logic stamp_hit_input;

  always_ff @(posedge clk) begin
    read_head       <= fetch_ready;
    next_hit_head   <= next_we && next_waddr == list_head;
    next_hit_input  <= next_we && next_waddr == input_label;
    next_hit_data   <= next_wdata;
    prev_hit_head   <= prev_we && prev_waddr == list_head;
    prev_hit_input  <= prev_we && prev_waddr == input_label;
    prev_hit_data   <= prev_wdata;
    stamp_hit_head  <= stamp_we && stamp_waddr == list_head;
    stamp_hit_input <= stamp_we && stamp_waddr == input_label;
    stamp_hit_data  <= stamp_wdata;
  end

  assign next_hit  = read_head ? next_hit_head : next_hit_input;
  assign prev_hit  = read_head ? prev_hit_head : prev_hit_input;
  assign stamp_hit = read_head ? stamp_hit_head : stamp_hit_input;

  assign next_read  = next_hit ? next_hit_data : next_rdata;
  assign prev_read  = prev_hit ? prev_hit_data : prev_rdata;
  assign stamp_read = stamp_hit ? stamp_hit_data : stamp_rdata;

  always_ff @(posedge clk) begin
    next_q  <= next_we && next_waddr == data_label ? next_wdata : next_read;
    prev_q  <= prev_we && prev_waddr == data_label ? prev_wdata : prev_read;
    stamp_q <= stamp_we && stamp_waddr == data_label ? stamp_wdata : stamp_read;
  end

  // candidate decision
  logic in_head;
  logic in_list;
  logic same;
  logic move;
  logic fresh;
  logic append;

  assign in_head = head_valid && head_label == write_label && !pop;
  assign in_list = stamp_q != NOT_PENDING;
  assign same    = in_head ? head_row == write_row : in_list && stamp_q == write_row;
  assign move    = in_list && !same && write_label != list_tail;
  assign fresh   = !same && !in_list;
  assign append  = move || fresh;

  // table writes
  always_comb begin
    stamp_we    = 1'b0;
    stamp_waddr = write_label;
    stamp_wdata = write_row;
    if (data_fetch) begin
      stamp_we    = 1'b1;
      stamp_waddr = data_label;
      stamp_wdata = NOT_PENDING;
    end else if (write_valid) begin
      stamp_we    = !same;
    end

    if (link_valid) begin
      next_we    = 1'b1;
      next_waddr = link_from;
      next_wdata = link_to;
      prev_we    = 1'b1;
      prev_waddr = link_to;
      prev_wdata = link_from;
    end else begin
      next_we    = write_valid && move && write_label != list_head;
      next_waddr = prev_q;
      next_wdata = next_q;
      prev_we    = write_valid && move;
      prev_waddr = next_q;
      prev_wdata = prev_q;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      data_candidate <= 1'b0;
      data_fetch     <= 1'b0;
      data_label     <= '0;
      data_row       <= '0;
      write_valid    <= 1'b0;
      write_label    <= '0;
      write_row      <= '0;
      link_valid     <= 1'b0;
      link_from      <= '0;
      link_to        <= '0;
      list_head      <= '0;
      list_tail      <= '0;
      list_count     <= '0;
      head_valid     <= 1'b0;
      head_label     <= '0;
      head_row       <= '0;
    end else if (clear) begin
      data_candidate <= 1'b0;
      data_fetch     <= 1'b0;
      write_valid    <= 1'b0;
      link_valid     <= 1'b0;
      list_count     <= '0;
      head_valid     <= 1'b0;
    end else begin
      data_candidate <= candidate_start;
      data_fetch     <= fetch_start;
      data_label     <= read_label;
      data_row       <= input_row;
      write_valid    <= data_candidate;
      write_label    <= data_label;
      write_row      <= data_row;
      link_valid     <= 1'b0;

      if (pop) head_valid <= 1'b0;

      // fetch: the head leaves the list for the head register
      if (data_fetch) begin
        head_valid <= 1'b1;
        head_label <= data_label;
        head_row   <= stamp_read;
        list_head  <= next_we && next_waddr == data_label ? next_wdata : next_read;
        list_count <= list_count - 1'b1;
      end

      // candidate: drop, restamp the tail, or append after a removal
      if (write_valid) begin
        if (in_head && !same) head_valid <= 1'b0;
        if (move && write_label == list_head) list_head <= next_q;
        if (append) begin
          list_tail <= write_label;
          if (fresh && list_count == '0) begin
            list_head <= write_label;
          end else begin
            link_valid <= 1'b1;
            link_from  <= list_tail;
            link_to    <= write_label;
          end
        end
        if (fresh) list_count <= list_count + 1'b1;
      end
    end
  end

  assign empty   = list_count == '0 && !head_valid && !data_candidate && !write_valid;
  assign pending = list_count + (LABEL_W+1)'(head_valid);

`ifndef SYNTHESIS
  int appended;
  int removed;
  int popped;

  always @(posedge clk or posedge rst) begin
    if (rst || clear) begin
      appended <= 0;
      removed  <= 0;
      popped   <= 0;
    end else begin
      appended <= appended + int'(write_valid && append);
      removed  <= removed + int'(write_valid && (move || (in_head && !same)));
      popped   <= popped + int'(pop && head_valid);
    end
  end

  always @(posedge clk or posedge rst) begin
    if (!rst && !clear) begin
      assert (int'(pending) == appended - removed - popped)
        else $error("candidate_list: %0d pending against %0d appended, %0d removed, %0d popped",
                    pending, appended, removed, popped);
      assert (pending <= (LABEL_W+1)'(LAST_LABEL))
        else $error("candidate_list: %0d candidates pending", pending);
      assert (!(pop && !head_valid))
        else $error("candidate_list: pop without a head");
      assert (!(write_valid && in_head && in_list))
        else $error("candidate_list: label %0d in the head register and in the list", write_label);
      assert (!(write_valid && in_list && stamp_q > write_row))
        else $error("candidate_list: label %0d stamped %0d after %0d", write_label, write_row, stamp_q);
      assert (!(write_valid && in_head && head_row > write_row))
        else $error("candidate_list: label %0d stamped %0d after %0d", write_label, write_row, head_row);
      assert (!((candidate_start || fetch_start) && sweep_active
                && read_label[LABEL_W-1:1] >= sweep_index))
        else $error("candidate_list: label %0d read ahead of the sweep at %0d", read_label,
                    2 * sweep_index);
      assert (!(data_fetch && list_count == '0))
        else $error("candidate_list: fetch from an empty list");
      assert (!(data_fetch && write_valid))
        else $error("candidate_list: fetch and candidate update the list in one clock");
    end
  end
`endif

endmodule
