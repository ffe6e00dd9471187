module label_collector
  import lamp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_start,
  input  logic [ROW_W-1:0]   height,
  input  logic               overflow,

  input  logic               candidate_push,
  input  logic [LABEL_W-1:0] candidate_label,
  input  logic [ROW_W-1:0]   candidate_row,
  input  logic               flush_passed,
  input  logic               row_start_ahead,
  input  logic [ROW_W-1:0]   row_ahead,

  input  logic               given_write,
  input  logic [LABEL_W-1:0] given_label,
  input  logic [ROW_W-1:0]   given_row,
  input  logic               last_write,
  input  logic [LABEL_W-1:0] last_label,
  input  logic [ROW_W-1:0]   last_row,

  input  logic               engine_idle,
  input  logic               engine_drained,
  input  logic               pair_waiting,
  input  logic               pair_done,
  input  logic               pair_oldest_valid,
  input  logic [ROW_W-1:0]   pair_oldest_row,
  output logic               engine_enable,
  output logic [LABEL_W-1:0] table_addr,
  input  logic [LABEL_W:0]   parent_data,
  input  logic [LABEL_W-1:0] next_data,
  output logic               table_reset,
  output logic [LABEL_W-1:0] table_reset_label,

  output logic               free_push,
  output logic [LABEL_W-1:0] free_label,
  output logic [LABEL_W:0]   released,

  output member_t            member,
  input  logic               member_ready,
  input  logic               set_done,
  input  logic [ROW_W-1:0]   halo_rows_done,
  input  logic               halo_all_done,
  output logic               due_unfinished,
  input  logic               starved_due,
  output logic               collector_late,
  output logic               collect_done
);

  localparam int STAMP_W     = ROW_W + 1;
  localparam int POINTER_W   = LABEL_W + 1;
  localparam int ENTRY_W     = LABEL_W + ROW_W;
  localparam int RELEASE_W   = 5;
  localparam int WAITING     = 8;
  localparam int INPUT_DEPTH = 1024;
  localparam int WALK_BOUND  = (1 << LABEL_W) - 1;
  localparam logic [ROW_W-1:0] NOT_LIVE = '1;

  typedef logic [LABEL_W-1:0] label_t;
  typedef logic [ROW_W-1:0]   row_t;

  typedef enum logic [3:0] {
    COLLECT_IDLE,
    COLLECT_FIRST_WAIT,
    COLLECT_FIRST,
    COLLECT_FIND_WAIT,
    COLLECT_FIND,
    COLLECT_WALK_WAIT,
    COLLECT_WALK,
    COLLECT_EMIT_WAIT,
    COLLECT_EMIT
  } collect_state_t;

  // scan for labels left live at the end of a frame with an overflow run.
  // a set whose last runs are all touched by runs that carry 2047 never gets
  // a candidate, so every live label is taken as one stamped height + 1
  logic   flush_handled;
  logic   scan_active;
  logic   scan_finished;
  logic   scan_more;
  label_t scan_label;
  row_t   scan_row;
  logic   scan_issue;
  logic   scan_read_valid;
  label_t scan_read_label;
  logic   scan_check_valid;
  label_t scan_check_label;
  logic   scan_hit;
  logic   scan_found;
  logic   scan_start;
  logic   job_start;

  // candidate queue: an input queue in front of a list that keeps one entry
  // per label. the input queue cannot overflow because the list takes a
  // candidate every second clock once the queue is half full, and two rows
  // push at most W candidates
  logic [$clog2(INPUT_DEPTH):0] input_used;
  logic                 input_backlog;
  logic                 input_full;
  logic                 input_pop;
  logic                 input_valid;
  logic [ENTRY_W-1:0]   input_data;
  logic                 input_empty;
  logic                 list_empty;
  logic                 queue_pop;
  logic                 head_valid;
  logic                 queue_empty;
  label_t               head_label;
  row_t                 head_row;
  logic [LABEL_W:0]     candidates_pending;

  merge_queue #(.DEPTH(INPUT_DEPTH), .WIDTH(ENTRY_W)) u_candidates (
    .clk,
    .rst,
    .clear(frame_start),
    .push(candidate_push),
    .push_data({candidate_label, candidate_row}),
    .full(input_full),
    .pop(input_pop),
    .head_valid(input_valid),
    .head_data(input_data),
    .empty(input_empty),
    .used(input_used)
  );

  candidate_list u_list (
    .clk,
    .rst,
    .clear(frame_start),
    .input_valid,
    .input_backlog,
    .input_label(input_data[ENTRY_W-1:ROW_W]),
    .input_row(input_data[ROW_W-1:0]),
    .input_pop,
    .head_valid,
    .head_label,
    .head_row,
    .pop(queue_pop),
    .empty(list_empty),
    .pending(candidates_pending)
  );

  assign queue_empty   = input_empty && list_empty;
  assign input_backlog = input_used >= ($clog2(INPUT_DEPTH)+1)'(INPUT_DEPTH / 2);

  // given row table, all ones when the label is not live. the labeler's
  // allocations have port A to themselves. port B is the collector's: it reads
  // in the clock that starts a job or issues a scan read, and writes the reset
  // of a member's given row in clocks of the job that read nothing, so neither
  // writer ever waits for the other
  logic   given_reset;
  label_t given_b_addr;
  row_t   given_rdata;
  logic   given_hit;
  row_t   given_hit_data;
  row_t   given_q;

  label_ram_tdp #(.DEPTH(1 << LABEL_W), .WIDTH(ROW_W)) u_given (
    .clk,
    .a_write_enable(given_write),
    .a_addr(given_label),
    .a_write_data(given_row),
    .b_write_enable(given_reset),
    .b_addr(given_b_addr),
    .b_write_data(NOT_LIVE),
    .b_read_data(given_rdata)
  );

  // last row table in two banks, even and odd labels. the labeler's run-end
  // writes keep the port, and in each clock without one the sweep clears a
  // label in both banks, which keeps it ahead of every label given
  localparam int BANK_W = LABEL_W - 1;

  logic              sweep_active;
  logic [BANK_W-1:0] sweep_index;
  logic              sweep_write;
  row_t              last_rdata;
  row_t              last_bank_rdata [2];
  logic              last_bank;
  logic              last_hit;
  row_t              last_hit_data;
  row_t              last_q;

  assign sweep_write = sweep_active && !last_write;

  label_sweep #(.ENTRIES(1 << BANK_W)) u_sweep (
    .clk,
    .rst,
    .start(frame_start),
    .step(!last_write),
    .active(sweep_active),
    .label(sweep_index)
  );

  for (genvar b = 0; b < 2; b++) begin : g_last
    label_ram #(.DEPTH(1 << BANK_W), .WIDTH(ROW_W)) u_last (
      .clk,
      .write_enable(sweep_write || (last_write && last_label[0] == 1'(b))),
      .write_addr(sweep_write ? sweep_index : last_label[LABEL_W-1:1]),
      .write_data(sweep_write ? '0 : last_row),
      .read_addr(table_addr[LABEL_W-1:1]),
      .read_data(last_bank_rdata[b])
    );
  end

  always_ff @(posedge clk) last_bank <= table_addr[0];

  assign last_rdata = last_bank_rdata[last_bank];

  // collection state
  collect_state_t       state;
  label_t               job_label;
  row_t                 job_row;
  label_t               node;
  label_t               root;
  logic                 root_taint;
  label_t               root_next;
  label_t               member_label;
  label_t               member_next;
  logic                 member_first;
  logic                 member_last;
  logic [LABEL_W:0]     steps;
  logic [LABEL_W:0]     parent_q;
  label_t               next_q;
  logic                 prefer;
  logic                 request;
  logic                 want;
  logic                 start;
  logic                 transfer;
  logic                 last_transfer;
  logic                 emit_single;
  member_t              output_entry [2];
  logic                 output_head;
  logic                 output_tail;
  logic [1:0]           output_used;
  logic                 output_full;
  logic                 output_pop;
  logic [POINTER_W-1:0] push_count;

  // sets waiting for set_done, oldest in entry 0
  logic [WAITING-1:0][POINTER_W-1:0] waiting_count;
  logic [WAITING-1:0][STAMP_W-1:0]   waiting_release;
  logic [$clog2(WAITING):0]          waiting_used;
  logic [$clog2(WAITING):0]          waiting_used_next;
  logic                              waiting_full;
  logic                              set_end;

  // release rows, indexed by row modulo 32
  logic [(1 << RELEASE_W)-1:0][POINTER_W-1:0] release_count;
  logic [(1 << RELEASE_W)-1:0]                release_valid;
  logic                                       row_start;
  row_t                                       row_start_row;
  row_t                                       row_now;
  logic [STAMP_W-1:0]                         release_row;
  row_t                                       row_effective;
  logic                                       release_now;

  // gates and read data
  logic [STAMP_W-1:0] halo_needed;
  logic               gate_halo;
  logic               gate_pairs;
  logic               node_root;
  logic               node_single;
  logic               node_ends;
  label_t             parent_label;

  assign halo_needed  = STAMP_W'(head_row) + STAMP_W'(3);
  assign gate_halo    = halo_all_done || STAMP_W'(halo_rows_done) >= halo_needed;
  assign gate_pairs   = !pair_oldest_valid || pair_oldest_row > head_row;

  assign parent_label = parent_q[LABEL_W-1:0];
  assign node_single  = next_q == node;
  assign node_ends    = last_q < job_row;

  assign want         = request && !waiting_full;
  // a job starts in an idle clock or in the clock that sends the last member
  // of the job before it. a later candidate can take the head away while
  // request is still set
  assign start        = (state == COLLECT_IDLE || last_transfer) && want && head_valid
                        && engine_idle && (prefer || !pair_waiting);
  assign scan_start   = state == COLLECT_IDLE && scan_found && !waiting_full && engine_idle;
  assign job_start    = start || scan_start;
  assign queue_pop    = start;
  assign engine_enable = state == COLLECT_IDLE && !(want && prefer);

  // a member leaves the job into the output queue, which never depends on
  // the fold's member_ready in the same clock
  assign transfer    = state == COLLECT_EMIT && !output_full;
  assign last_transfer = transfer && member_last;
  assign set_end     = last_transfer;
  assign table_reset = transfer;
  assign table_reset_label = member_label;
  assign free_push   = transfer;
  assign free_label  = member_label;

  // one read address for all four tables
  always_comb begin
    case (state)
      COLLECT_IDLE:  table_addr = scan_active ? scan_label : head_label;
      COLLECT_FIRST,
      COLLECT_FIND:  table_addr = node_root ? next_q : parent_label;
      COLLECT_WALK:  table_addr = next_q;
      COLLECT_EMIT:  table_addr = member_last ? head_label : member_next;
      default:       table_addr = member_next;
    endcase
  end

  // the root test is made on the read data in the wait clock, in which node
  // already holds the label read, so that the next read address waits only
  // for a register
  always_ff @(posedge clk) begin
    parent_q  <= parent_data;
    node_root <= parent_data[LABEL_W-1:0] == node;
    next_q    <= next_data;
    given_q   <= given_hit ? given_hit_data : given_rdata;
    last_q    <= last_hit ? last_hit_data : last_rdata;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      // the gates are registered, so they are cleared at every pop to keep
      // them from applying to the next head
      request <= head_valid && gate_halo && gate_pairs && !queue_pop && !frame_start;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= COLLECT_IDLE;
      job_label    <= '0;
      job_row      <= '0;
      node         <= '0;
      root         <= '0;
      root_taint   <= 1'b0;
      root_next    <= '0;
      member_label <= '0;
      member_next  <= '0;
      member_first <= 1'b0;
      member_last  <= 1'b0;
      steps        <= '0;
      prefer       <= 1'b0;
    end else if (frame_start) begin
      state  <= COLLECT_IDLE;
      prefer <= 1'b0;
    end else begin
      if (start) prefer <= 1'b0;
      else if (pair_done) prefer <= 1'b1;

      case (state)
        COLLECT_IDLE: begin
          if (job_start) state <= COLLECT_FIRST_WAIT;
        end

        COLLECT_FIRST_WAIT: state <= COLLECT_FIRST;
        COLLECT_FIND_WAIT:  state <= COLLECT_FIND;
        COLLECT_WALK_WAIT:  state <= COLLECT_WALK;

        COLLECT_FIRST,
        COLLECT_FIND: begin
          steps <= steps + 1'b1;
          if (state == COLLECT_FIRST && (given_q == NOT_LIVE || given_q >= job_row)) begin
            state <= COLLECT_IDLE;
          end else if (steps == (LABEL_W+1)'(WALK_BOUND)) begin
            state <= COLLECT_IDLE;
          end else if (!node_root) begin
            state <= COLLECT_FIND_WAIT;
            node  <= parent_label;
          end else begin
            root       <= node;
            root_taint <= parent_q[LABEL_W];
            root_next  <= next_q;
            if (!node_ends) begin
              state <= COLLECT_IDLE;
            end else if (node_single) begin
              state        <= COLLECT_EMIT;
              member_label <= node;
              member_next  <= node;
              member_first <= 1'b1;
              member_last  <= 1'b1;
            end else begin
              state <= COLLECT_WALK_WAIT;
              node  <= next_q;
            end
          end
        end

        COLLECT_WALK: begin
          steps <= steps + 1'b1;
          if (!node_ends || steps == (LABEL_W+1)'(WALK_BOUND)) begin
            state <= COLLECT_IDLE;
          end else if (next_q == root) begin
            state        <= COLLECT_EMIT;
            member_label <= root;
            member_next  <= root_next;
            member_first <= 1'b1;
            member_last  <= 1'b0;
          end else begin
            state <= COLLECT_WALK_WAIT;
            node  <= next_q;
          end
        end

        COLLECT_EMIT_WAIT: begin
          state       <= COLLECT_EMIT;
          member_next <= next_data;
          member_last <= next_data == root;
        end

        COLLECT_EMIT: begin
          if (transfer) begin
            member_first <= 1'b0;
            member_label <= member_next;
            state        <= !member_last ? COLLECT_EMIT_WAIT
                          : start ? COLLECT_FIRST_WAIT : COLLECT_IDLE;
          end
        end

        default: state <= COLLECT_IDLE;
      endcase

      if (job_start) begin
        job_label <= table_addr;
        job_row   <= scan_active ? scan_row : head_row;
        node      <= table_addr;
        steps     <= '0;
      end
    end
  end

  // output queue of two members in front of the fold. its full flag is a
  // register, so the member clock and the next job's start never wait on the
  // fold's member_ready, which comes from the bank queues of the object list
  assign output_pop = member.valid && member_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      output_head <= 1'b0;
      output_tail <= 1'b0;
      output_used <= '0;
      output_full <= 1'b0;
    end else if (frame_start) begin
      output_head <= 1'b0;
      output_tail <= 1'b0;
      output_used <= '0;
      output_full <= 1'b0;
    end else begin
      if (transfer) output_tail <= !output_tail;
      if (output_pop) output_head <= !output_head;
      output_used <= output_used + 2'(transfer) - 2'(output_pop);
      output_full <= output_used + 2'(transfer) - 2'(output_pop) == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      output_entry[output_tail] <= '{valid: 1'b1, first: member_first, last: member_last,
                                     taint: root_taint, label: member_label};
    end
  end

  assign member.valid = output_used != '0;
  assign member.first = output_entry[output_head].first;
  assign member.last  = output_entry[output_head].last;
  assign member.taint = output_entry[output_head].taint;
  assign member.label = output_entry[output_head].label;

  // given table, port B. a one-label set resets its member in the clock that
  // decides it; a set of more members resets its root while the root waits to
  // be sent and every later member in the wait clock before it is sent. every
  // member is reset before the clock that sends the last one, which can start
  // the next job, so a job reads the given row of a label freed by the job
  // before it as not live. the table needs no sweep, because it is read only
  // for labels given in the frame: candidates, and in a frame with label
  // overflow, when every label has been given, the end-of-frame scan
  assign emit_single = (state == COLLECT_FIRST || state == COLLECT_FIND)
                       && !(state == COLLECT_FIRST && (given_q == NOT_LIVE || given_q >= job_row))
                       && steps != (LABEL_W+1)'(WALK_BOUND) && node_root && node_ends && node_single;

  assign given_reset = emit_single || (state == COLLECT_EMIT && !member_last)
                       || state == COLLECT_EMIT_WAIT;

  always_comb begin
    case (state)
      COLLECT_FIRST,
      COLLECT_FIND:      given_b_addr = node;
      COLLECT_EMIT:      given_b_addr = member_last ? table_addr : member_label;
      COLLECT_EMIT_WAIT: given_b_addr = member_label;
      default:           given_b_addr = table_addr;
    endcase
  end

  // a port B read that meets an allocation of the same label takes the row
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      given_hit      <= 1'b0;
      given_hit_data <= '0;
      last_hit       <= 1'b0;
      last_hit_data  <= '0;
    end else begin
      given_hit      <= given_write && given_label == given_b_addr;
      given_hit_data <= given_row;
      last_hit       <= last_write && last_label == table_addr;
      last_hit_data  <= last_row;
    end
  end

  // end-of-frame scan, one given-table read per clock while no job runs
  assign flush_handled = flush_passed && queue_empty && state == COLLECT_IDLE && engine_drained;
  assign scan_issue    = scan_active && scan_more && !scan_found && state == COLLECT_IDLE;
  assign scan_hit      = scan_check_valid && given_q != NOT_LIVE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_active      <= 1'b0;
      scan_finished    <= 1'b0;
      scan_more        <= 1'b0;
      scan_label       <= '0;
      scan_row         <= '0;
      scan_read_valid  <= 1'b0;
      scan_read_label  <= '0;
      scan_check_valid <= 1'b0;
      scan_check_label <= '0;
      scan_found       <= 1'b0;
    end else if (frame_start) begin
      scan_active      <= 1'b0;
      scan_finished    <= 1'b0;
      scan_more        <= 1'b0;
      scan_read_valid  <= 1'b0;
      scan_check_valid <= 1'b0;
      scan_found       <= 1'b0;
    end else begin
      scan_read_valid  <= scan_issue && !scan_hit;
      scan_read_label  <= scan_label;
      scan_check_valid <= scan_read_valid && !scan_hit;
      scan_check_label <= scan_read_label;

      // the halo gate of a stamp past the last row needs halo_all_done
      if (!scan_active && !scan_finished && overflow && flush_handled && halo_all_done) begin
        scan_active <= 1'b1;
        scan_more   <= 1'b1;
        scan_label  <= LABEL_W'(1);
        scan_row    <= height + 1'b1;
      end

      // a live label stops the scan until its job has started, and the reads
      // already issued behind it are discarded and issued again afterwards
      if (scan_hit) begin
        scan_found <= 1'b1;
        scan_label <= scan_check_label;
        scan_more  <= 1'b1;
      end else if (scan_start) begin
        scan_found <= 1'b0;
        scan_label <= scan_label + 1'b1;
        scan_more  <= scan_label != LABEL_W'(LAST_LABEL);
      end else if (scan_issue) begin
        scan_label <= scan_label + 1'b1;
        scan_more  <= scan_label != LABEL_W'(LAST_LABEL);
      end

      if (scan_active && !scan_more && !scan_found && !scan_read_valid && !scan_check_valid
          && state == COLLECT_IDLE && output_used == '0) begin
        scan_active   <= 1'b0;
        scan_finished <= 1'b1;
      end
    end
  end

  // row start of the input register, taken from the labeler a clock ahead so
  // that the row of the release compare comes straight from a register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      row_start     <= 1'b0;
      row_start_row <= '0;
      row_effective <= '0;
    end else begin
      row_start     <= row_start_ahead;
      row_start_row <= row_ahead;
      if (row_start_ahead) row_effective <= row_ahead;
      else if (frame_start) row_effective <= '0;
    end
  end

  // release bookkeeping
  assign release_row       = waiting_release[0];
  assign release_now       = release_row <= STAMP_W'(row_effective);
  assign waiting_used_next = waiting_used + ($clog2(WAITING)+1)'(set_end)
                                          - ($clog2(WAITING)+1)'(set_done);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      push_count      <= '0;
      waiting_count   <= '0;
      waiting_release <= '0;
      waiting_used    <= '0;
      waiting_full    <= 1'b0;
      release_count   <= '0;
      release_valid   <= '0;
      released        <= '0;
      row_now         <= '0;
    end else if (frame_start) begin
      push_count    <= '0;
      waiting_used  <= '0;
      waiting_full  <= 1'b0;
      release_valid <= '0;
      released      <= '0;
      row_now       <= '0;
    end else begin
      if (free_push) push_count <= push_count + 1'b1;

      if (set_done) begin
        for (int i = 0; i < WAITING - 1; i++) begin
          waiting_count[i]   <= waiting_count[i+1];
          waiting_release[i] <= waiting_release[i+1];
        end
      end
      if (set_end) begin
        waiting_count[waiting_used - ($clog2(WAITING)+1)'(set_done)]   <= push_count + 1'b1;
        waiting_release[waiting_used - ($clog2(WAITING)+1)'(set_done)] <= STAMP_W'(job_row)
                                                                          + STAMP_W'(RELEASE_ROWS);
      end
      // full one set early, because a job started in the clock of the last
      // transfer is checked against a flag that does not count that set yet
      waiting_used <= waiting_used_next;
      waiting_full <= waiting_used_next >= ($clog2(WAITING)+1)'(WAITING - 1);

      if (row_start) begin
        row_now <= row_start_row;
        if (release_valid[row_start_row[RELEASE_W-1:0]]) begin
          released <= release_count[row_start_row[RELEASE_W-1:0]];
          release_valid[row_start_row[RELEASE_W-1:0]] <= 1'b0;
        end
      end

      // a set completed after its release row is released at once
      if (set_done) begin
        if (release_now) begin
          released <= waiting_count[0];
        end else begin
          release_count[release_row[RELEASE_W-1:0]] <= waiting_count[0];
          release_valid[release_row[RELEASE_W-1:0]] <= 1'b1;
        end
      end
    end
  end

  // oldest unfinished candidate and its release row, one clock behind the
  // queues. due_unfinished, a clock later again, tells the labeler that a
  // set whose release row has come may still be uncollected
  logic               oldest_valid;
  logic [STAMP_W-1:0] oldest_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      oldest_valid   <= 1'b0;
      oldest_due     <= '0;
      due_unfinished <= 1'b0;
    end else begin
      due_unfinished <= oldest_valid && oldest_due <= STAMP_W'(row_now);
      oldest_valid <= !frame_start && (waiting_used != '0 || state != COLLECT_IDLE || head_valid);
      if (waiting_used != '0) oldest_due <= waiting_release[0];
      else if (state != COLLECT_IDLE) oldest_due <= STAMP_W'(job_row) + STAMP_W'(RELEASE_ROWS);
      else oldest_due <= STAMP_W'(head_row) + STAMP_W'(RELEASE_ROWS);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      collector_late <= 1'b0;
      collect_done   <= 1'b0;
    end else if (frame_start) begin
      collector_late <= 1'b0;
      collect_done   <= 1'b0;
    end else begin
      // late rule: the labeler found no label for a run while a due set was
      // uncollected or its labels were not yet at the head of the free list
      if (starved_due) collector_late <= 1'b1;
      if (flush_handled && waiting_used == '0 && (!overflow || scan_finished)) begin
        collect_done <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst) begin
    if (!rst && !frame_start) begin
      assert (!((state == COLLECT_FIND || state == COLLECT_WALK || state == COLLECT_FIRST)
                && steps == (LABEL_W+1)'(WALK_BOUND)))
        else $error("label_collector: walk bound reached at label %0d row %0d", job_label, job_row);
      assert (!(set_done && waiting_used == '0))
        else $error("label_collector: set_done with no set waiting");
      assert (!(set_end && !set_done && waiting_used == ($clog2(WAITING)+1)'(WAITING)))
        else $error("label_collector: set ended with every waiting entry taken");
      assert (!(candidate_push && (candidate_label == LABEL_OVERFLOW || candidate_label == LABEL_NONE)))
        else $error("label_collector: candidate label %0d", candidate_label);
      assert (!(member.valid && member.label == LABEL_OVERFLOW))
        else $error("label_collector: label 2047 in a set");
      assert (!(sweep_active && given_write && given_label[LABEL_W-1:1] >= sweep_index))
        else $error("label_collector: label %0d given ahead of the sweep at %0d", given_label,
                    2 * sweep_index);
      assert (!(sweep_active && last_write && last_label[LABEL_W-1:1] >= sweep_index))
        else $error("label_collector: label %0d ended ahead of the sweep at %0d", last_label,
                    2 * sweep_index);
      assert (!(given_write && given_label == LABEL_OVERFLOW))
        else $error("label_collector: label 2047 given");
      assert (!(given_reset && given_b_addr == LABEL_OVERFLOW))
        else $error("label_collector: label 2047 reset in the given table");
      assert (!(given_write && given_reset && given_label == given_b_addr))
        else $error("label_collector: label %0d given while its set is collected", given_label);
      // port B reads only in the clocks that start a job or issue a scan read
      assert (!(given_reset && (job_start || scan_issue)))
        else $error("label_collector: given table read and reset in one clock");
      assert (!(last_write && last_label == LABEL_OVERFLOW))
        else $error("label_collector: label 2047 written into the last table");
      assert (!(collect_done && !queue_empty))
        else $error("label_collector: candidates left at the end of the frame");
      assert (!(scan_active && !queue_empty))
        else $error("label_collector: candidate queued during the end-of-frame scan");
      assert (!(candidate_push && input_full))
        else $error("label_collector: candidate refused by the input queue");
      assert (candidates_pending <= (LABEL_W+1)'(LAST_LABEL))
        else $error("label_collector: %0d candidates pending", candidates_pending);
      assert (!(scan_active && !overflow))
        else $error("label_collector: end-of-frame scan without a label overflow");
    end
  end
`endif

endmodule
