module merge_engine
  import lamp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 1024
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_start,

  input  logic               pair_valid,
  input  logic [LABEL_W-1:0] pair_low,
  input  logic [LABEL_W-1:0] pair_high,
  input  logic [ROW_W-1:0]   pair_row,

  input  logic [LABEL_W-1:0] hint_addr,
  output logic [LABEL_W-1:0] hint_data,

  input  logic               engine_enable,
  input  logic [LABEL_W-1:0] collect_addr,
  input  logic               collect_reset,
  input  logic [LABEL_W-1:0] collect_label,
  output logic [LABEL_W:0]   parent_data,
  output logic [LABEL_W-1:0] next_data,

  output logic               pair_waiting,
  output logic               pair_done,
  output logic               pair_oldest_valid,
  output logic [ROW_W-1:0]   pair_oldest_row,
  output logic               pair_overflow,
  output logic               idle,
  output logic               drained
);

  // parent entry: rank, taint of a root, parent
  localparam int RANK_W  = 4;
  localparam int ENTRY_W = RANK_W + 1 + LABEL_W;
  localparam int PAIR_W  = 2 * LABEL_W + ROW_W;

  typedef logic [LABEL_W-1:0] label_t;
  typedef logic [RANK_W-1:0]  rank_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FIND,
    ENGINE_LINK,
    ENGINE_JOIN
  } engine_state_t;

  // table ports
  logic               parent_we;
  label_t             parent_waddr;
  logic [ENTRY_W-1:0] parent_wdata;
  label_t             parent_raddr;
  logic [ENTRY_W-1:0] parent_rdata;

  logic               hint_we;
  label_t             hint_waddr;
  label_t             hint_wdata;
  label_t             hint_rdata;

  logic               next_we;
  label_t             next_waddr;
  label_t             next_wdata;
  label_t             next_raddr;
  label_t             next_rdata;

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(ENTRY_W)) u_parent (
    .clk,
    .write_enable(parent_we),
    .write_addr(parent_waddr),
    .write_data(parent_wdata),
    .read_addr(parent_raddr),
    .read_data(parent_rdata)
  );

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(LABEL_W)) u_hint (
    .clk,
    .write_enable(hint_we),
    .write_addr(hint_waddr),
    .write_data(hint_wdata),
    .read_addr(hint_addr),
    .read_data(hint_rdata)
  );

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(LABEL_W)) u_next (
    .clk,
    .write_enable(next_we),
    .write_addr(next_waddr),
    .write_data(next_wdata),
    .read_addr(next_raddr),
    .read_data(next_rdata)
  );

  assign parent_data = parent_rdata[LABEL_W:0];
  assign next_data   = next_rdata;

  // frame-start sweeps, one for the parent and next tables and one for the
  // hint table, each taking its port in the clocks that the engine and the
  // collector leave free
  logic   table_sweep_active;
  label_t table_sweep_label;
  logic   table_sweep_write;
  logic   hint_sweep_active;
  label_t hint_sweep_label;
  logic   hint_sweep_write;

  label_sweep u_table_sweep (
    .clk,
    .rst,
    .start(frame_start),
    .step(table_sweep_write),
    .active(table_sweep_active),
    .label(table_sweep_label)
  );

  label_sweep u_hint_sweep (
    .clk,
    .rst,
    .start(frame_start),
    .step(hint_sweep_write),
    .active(hint_sweep_active),
    .label(hint_sweep_label)
  );

  // the collector's table reset is written a clock after its member leaves,
  // so that the port selects below come from registers
  logic   reset_valid;
  label_t reset_label;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_valid <= 1'b0;
      reset_label <= '0;
    end else begin
      reset_valid <= collect_reset && !frame_start;
      reset_label <= collect_label;
    end
  end

  // pair queue
  logic              queue_full;
  logic              queue_pop;
  logic              queue_valid;
  logic [PAIR_W-1:0] queue_pair;
  logic              queue_empty;
  label_t            head_low;
  label_t            head_high;
  logic [ROW_W-1:0]  head_row;

  /* verilator lint_off PINCONNECTEMPTY */
  merge_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(PAIR_W)) u_queue (
    .clk,
    .rst,
    .clear(frame_start),
    .push(pair_valid),
    .push_data({pair_low, pair_high, pair_row}),
    .full(queue_full),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data(queue_pair),
    .empty(queue_empty),
    .used()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {head_low, head_high, head_row} = queue_pair;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pair_overflow <= 1'b0;
    else if (frame_start) pair_overflow <= 1'b0;
    else if (pair_valid && queue_full) pair_overflow <= 1'b1;
  end

  // union-find engine
  engine_state_t      state;
  label_t             pair_low_q;
  label_t             pair_high_q;
  logic [ROW_W-1:0]   pair_row_q;
  logic               taint_pair;
  logic               phase;
  logic [1:0]         lane_first;
  logic [1:0]         lane_done;
  logic [1:0]         lane_odd;
  label_t [1:0]       lane_node;
  label_t [1:0]       lane_prev;
  label_t [1:0]       lane_root;
  logic [1:0]         lane_taint;
  rank_t [1:0]        lane_rank;
  label_t [1:0]       lane_next;
  logic [ENTRY_W-1:0] parent_q;
  logic               next_capture;
  logic               next_lane;
  logic               last_lane;

  // result of the link, ordered one clock ahead
  label_t             link_root;
  label_t             link_child;
  rank_t              link_rank;
  logic               link_taint;
  logic               same_root;

  // hint writes left by a link, drained one per clock
  logic [2:0]         pending_valid;
  label_t [2:0]       pending_addr;
  label_t             pending_root;

  logic               link_ready;
  logic               load;
  logic [1:0]         done_next;
  label_t             step_parent;
  logic               step_root;
  logic               root_hit;
  label_t             root_a;
  label_t             root_b;
  rank_t              rank_a;
  rank_t              rank_b;
  logic               taint_a;
  logic               taint_b;
  logic               a_under_b;
  logic               engine_we;
  label_t             engine_waddr;
  logic [ENTRY_W-1:0] engine_wdata;
  logic               engine_next_we;
  label_t             engine_next_waddr;
  label_t             engine_next_wdata;

  always_ff @(posedge clk) parent_q <= parent_rdata;

  assign link_ready  = pending_valid == '0;
  assign step_parent = parent_q[LABEL_W-1:0];
  assign step_root   = step_parent == lane_node[phase];
  assign root_hit    = state == ENGINE_FIND && !lane_done[phase] && !lane_first[phase] && step_root;

  // the lane finishing now gives its root straight from the read data
  assign root_a    = phase ? lane_root[0] : step_parent;
  assign root_b    = phase ? step_parent : lane_root[1];
  assign rank_a    = phase ? lane_rank[0] : parent_q[ENTRY_W-1 -: RANK_W];
  assign rank_b    = phase ? parent_q[ENTRY_W-1 -: RANK_W] : lane_rank[1];
  assign taint_a   = phase ? lane_taint[0] : parent_q[LABEL_W];
  assign taint_b   = phase ? parent_q[LABEL_W] : lane_taint[1];
  assign a_under_b = rank_a < rank_b || (rank_a == rank_b && root_a > root_b);

  assign pair_done = (state == ENGINE_LINK && link_ready && (taint_pair || same_root))
                     || state == ENGINE_JOIN;

  // a new pair is taken when the last one has written its tables
  always_comb begin
    load = 1'b0;
    if (queue_valid && engine_enable) begin
      case (state)
        ENGINE_IDLE: load = 1'b1;
        ENGINE_LINK: load = link_ready && (taint_pair || same_root);
        ENGINE_JOIN: load = 1'b1;
        default:     load = 1'b0;
      endcase
    end
  end
  assign queue_pop = load;

  always_comb begin
    done_next = lane_done;
    if (root_hit) done_next[phase] = 1'b1;
  end

  // lanes alternate on the read port, so each lane sees its data two clocks
  // after its read
  always_comb begin
    engine_we         = 1'b0;
    engine_waddr      = lane_prev[phase];
    engine_wdata      = {RANK_W'(0), 1'b0, step_parent};
    engine_next_we    = 1'b0;
    engine_next_waddr = lane_root[last_lane];
    engine_next_wdata = lane_next[!last_lane];
    case (state)
      ENGINE_FIND: begin
        if (!lane_done[phase] && !lane_first[phase] && !step_root)
          engine_we = lane_odd[phase] && !table_sweep_active;
      end
      ENGINE_LINK: begin
        if (taint_pair) begin
          engine_we    = !link_taint && link_ready;
          engine_waddr = link_root;
          engine_wdata = {link_rank, 1'b1, link_root};
        end else if (!same_root && link_ready) begin
          engine_we      = 1'b1;
          engine_waddr   = link_child;
          engine_wdata   = {RANK_W'(0), 1'b0, link_root};
          engine_next_we = 1'b1;
        end
      end
      ENGINE_JOIN: begin
        engine_we         = 1'b1;
        engine_waddr      = link_root;
        engine_wdata      = {link_rank, link_taint, link_root};
        engine_next_we    = 1'b1;
        engine_next_waddr = lane_root[!last_lane];
        engine_next_wdata = lane_next[last_lane];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= ENGINE_IDLE;
      pair_low_q    <= '0;
      pair_high_q   <= '0;
      pair_row_q    <= '0;
      taint_pair    <= 1'b0;
      phase         <= 1'b0;
      lane_first    <= '0;
      lane_done     <= '0;
      lane_odd      <= '0;
      lane_node     <= '0;
      lane_prev     <= '0;
      lane_root     <= '0;
      lane_taint    <= '0;
      lane_rank     <= '0;
      lane_next     <= '0;
      next_capture  <= 1'b0;
      next_lane     <= 1'b0;
      last_lane     <= 1'b0;
      link_root     <= '0;
      link_child    <= '0;
      link_rank     <= '0;
      link_taint    <= 1'b0;
      same_root     <= 1'b0;
      pending_valid <= '0;
      pending_addr  <= '0;
      pending_root  <= '0;
    end else if (frame_start) begin
      state         <= ENGINE_IDLE;
      lane_done     <= '0;
      lane_first    <= '0;
      next_capture  <= 1'b0;
      pending_valid <= '0;
    end else begin
      // drain one hint write per clock
      if (pending_valid[0]) pending_valid[0] <= 1'b0;
      else if (pending_valid[1]) pending_valid[1] <= 1'b0;
      else pending_valid[2] <= 1'b0;

      // next pointer of each root, read as the root is found
      next_capture <= root_hit;
      next_lane    <= phase;
      if (next_capture) lane_next[next_lane] <= next_rdata;

      case (state)
        ENGINE_FIND: begin
          phase     <= !phase;
          lane_done <= done_next;
          if (!lane_done[phase]) begin
            if (lane_first[phase]) begin
              lane_first[phase] <= 1'b0;
            end else if (step_root) begin
              lane_root[phase]  <= step_parent;
              lane_taint[phase] <= parent_q[LABEL_W];
              lane_rank[phase]  <= parent_q[ENTRY_W-1 -: RANK_W];
            end else begin
              lane_prev[phase] <= lane_node[phase];
              lane_node[phase] <= step_parent;
              lane_odd[phase]  <= !lane_odd[phase];
            end
          end
          if (done_next == 2'b11) begin
            state     <= ENGINE_LINK;
            last_lane <= phase;
            same_root <= !taint_pair && root_a == root_b;
            if (taint_pair) begin
              link_root  <= root_a;
              link_rank  <= rank_a;
              link_taint <= taint_a;
            end else begin
              link_root  <= a_under_b ? root_b : root_a;
              link_child <= a_under_b ? root_a : root_b;
              link_rank  <= rank_a == rank_b ? rank_a + 1'b1 : (a_under_b ? rank_b : rank_a);
              link_taint <= taint_a || taint_b;
            end
          end
        end

        ENGINE_LINK: begin
          if (link_ready) begin
            if (!taint_pair) begin
              pending_root     <= link_root;
              pending_valid[0] <= !same_root;
              pending_valid[1] <= pair_low_q != link_root && pair_low_q != link_child;
              pending_valid[2] <= pair_high_q != link_root && pair_high_q != link_child;
              pending_addr[0]  <= link_child;
              pending_addr[1]  <= pair_low_q;
              pending_addr[2]  <= pair_high_q;
            end
            state <= !taint_pair && !same_root ? ENGINE_JOIN : ENGINE_IDLE;
          end
        end

        ENGINE_JOIN: state <= ENGINE_IDLE;

        default: ;
      endcase

      if (load) begin
        state        <= ENGINE_FIND;
        pair_low_q   <= head_low;
        pair_high_q  <= head_high;
        pair_row_q   <= head_row;
        taint_pair   <= head_high == LABEL_OVERFLOW;
        lane_node[0] <= head_low;
        lane_node[1] <= head_high;
        lane_first   <= {head_high != LABEL_OVERFLOW, 1'b1};
        lane_done    <= {head_high == LABEL_OVERFLOW, 1'b0};
        lane_odd     <= '0;
        phase        <= 1'b0;
      end
    end
  end

  // table port arbitration: the collector only holds the tables while the
  // engine is idle, so the engine's state selects the read address
  logic engine_parent;
  logic link_write;

  assign link_write    = taint_pair ? !link_taint && link_ready : !same_root && link_ready;
  assign engine_parent = (state == ENGINE_FIND && !table_sweep_active) || state == ENGINE_JOIN
                         || (state == ENGINE_LINK && link_write);

  // the sweep takes the parent and next ports in every clock in which neither
  // the engine nor a collector reset can write them. a find step writes only
  // for path halving, which waits for the end of the sweep, so find clocks go
  // to the sweep as well
  assign table_sweep_write = table_sweep_active && !engine_parent && !reset_valid;
  assign hint_sweep_write  = hint_sweep_active && pending_valid == '0 && !reset_valid;

  always_comb begin
    parent_raddr = state == ENGINE_FIND ? (lane_first[phase] ? lane_node[phase] : step_parent)
                                        : collect_addr;
    next_raddr   = state == ENGINE_FIND ? step_parent : collect_addr;

    // the parent write address follows the state, not engine_we, which waits
    // for the root compare of a find step. the collector writes only while the
    // engine is idle, so the source not selected never writes
    parent_we = engine_we || reset_valid || table_sweep_write;
    if (engine_parent) begin
      parent_waddr = engine_waddr;
      parent_wdata = engine_wdata;
    end else if (reset_valid) begin
      parent_waddr = reset_label;
      parent_wdata = {RANK_W'(0), 1'b0, reset_label};
    end else begin
      parent_waddr = table_sweep_label;
      parent_wdata = {RANK_W'(0), 1'b0, table_sweep_label};
    end

    if (engine_next_we) begin
      next_we    = 1'b1;
      next_waddr = engine_next_waddr;
      next_wdata = engine_next_wdata;
    end else if (reset_valid) begin
      next_we    = 1'b1;
      next_waddr = reset_label;
      next_wdata = reset_label;
    end else begin
      next_we    = table_sweep_write;
      next_waddr = table_sweep_label;
      next_wdata = table_sweep_label;
    end

    if (pending_valid != '0) begin
      hint_we    = 1'b1;
      hint_waddr = pending_valid[0] ? pending_addr[0]
                 : pending_valid[1] ? pending_addr[1] : pending_addr[2];
      hint_wdata = pending_root;
    end else if (reset_valid) begin
      hint_we    = 1'b1;
      hint_waddr = reset_label;
      hint_wdata = reset_label;
    end else begin
      hint_we    = hint_sweep_write;
      hint_waddr = hint_sweep_label;
      hint_wdata = hint_sweep_label;
    end
  end

  // a lookup that meets a write to the same label takes the written value
  logic   bypass_hit;
  label_t bypass_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bypass_hit  <= 1'b0;
      bypass_data <= '0;
    end else begin
      bypass_hit  <= hint_we && hint_waddr == hint_addr;
      bypass_data <= hint_wdata;
    end
  end

  assign hint_data = bypass_hit ? bypass_data : hint_rdata;

  assign idle              = state == ENGINE_IDLE && pending_valid == '0;
  assign drained           = idle && queue_empty;
  assign pair_waiting      = queue_valid;
  assign pair_oldest_valid = state != ENGINE_IDLE || !queue_empty;
  assign pair_oldest_row   = state != ENGINE_IDLE ? pair_row_q : queue_valid ? head_row : '0;

`ifndef SYNTHESIS
  int unsigned dropped_pairs;
  int unsigned find_clocks;

  always @(posedge clk or posedge rst) begin
    if (rst) dropped_pairs <= 0;
    else if (frame_start) dropped_pairs <= 0;
    else if (pair_valid && queue_full) dropped_pairs <= dropped_pairs + 1;
  end

  always @(posedge clk or posedge rst) begin
    if (rst) find_clocks <= 0;
    else if (state != ENGINE_FIND) find_clocks <= 0;
    else find_clocks <= find_clocks + 1;
  end

  always @(posedge clk or posedge rst) begin
    if (!rst) begin
      assert (dropped_pairs == 0 || pair_overflow)
        else $error("merge_engine: %0d pairs dropped without pair_overflow", dropped_pairs);
      assert (!(pair_valid && (pair_low >= pair_high || pair_low == LABEL_NONE)))
        else $error("merge_engine: malformed pair %0d %0d", pair_low, pair_high);
      // a rank of 10 or less keeps every find within 11 reads per lane
      assert (find_clocks <= 24)
        else $error("merge_engine: find of pair %0d %0d past the rank bound", pair_low_q, pair_high_q);
      assert (!(state == ENGINE_JOIN && link_rank > RANK_W'(10)))
        else $error("merge_engine: rank %0d at root %0d", link_rank, link_root);
      assert (!(parent_we && !table_sweep_write && (parent_waddr == LABEL_OVERFLOW
                || parent_wdata[LABEL_W-1:0] == LABEL_OVERFLOW)))
        else $error("merge_engine: label 2047 written into the parent table");
      assert (!(next_we && !table_sweep_write && (next_waddr == LABEL_OVERFLOW
                || next_wdata == LABEL_OVERFLOW)))
        else $error("merge_engine: label 2047 written into the next table");
      assert (!(hint_we && !hint_sweep_write && (hint_waddr == LABEL_OVERFLOW
                || hint_wdata == LABEL_OVERFLOW)))
        else $error("merge_engine: label 2047 written into the hint table");
      assert (!(reset_valid && (engine_parent || engine_next_we || pending_valid != '0)))
        else $error("merge_engine: collector reset while the engine holds the tables");

      // every label in a pair has been given, so each sweep must have passed
      // it, and so every label that a find, a link or a collection reaches
      assert (!(pair_valid && table_sweep_active && pair_low >= table_sweep_label))
        else $error("merge_engine: pair label %0d ahead of the table sweep at %0d", pair_low,
                    table_sweep_label);
      assert (!(pair_valid && hint_sweep_active && pair_low >= hint_sweep_label))
        else $error("merge_engine: pair label %0d ahead of the hint sweep at %0d", pair_low,
                    hint_sweep_label);
      assert (!(pair_valid && pair_high != LABEL_OVERFLOW && table_sweep_active
                && pair_high >= table_sweep_label))
        else $error("merge_engine: pair label %0d ahead of the table sweep at %0d", pair_high,
                    table_sweep_label);
      assert (!(pair_valid && pair_high != LABEL_OVERFLOW && hint_sweep_active
                && pair_high >= hint_sweep_label))
        else $error("merge_engine: pair label %0d ahead of the hint sweep at %0d", pair_high,
                    hint_sweep_label);
      assert (!(table_sweep_active && state == ENGINE_FIND && parent_raddr >= table_sweep_label))
        else $error("merge_engine: find reads label %0d ahead of the sweep at %0d", parent_raddr,
                    table_sweep_label);
      assert (!(table_sweep_active && parent_we && !table_sweep_write
                && parent_waddr >= table_sweep_label))
        else $error("merge_engine: parent of label %0d written ahead of the sweep at %0d",
                    parent_waddr, table_sweep_label);
      assert (!(table_sweep_active && next_we && !table_sweep_write
                && next_waddr >= table_sweep_label))
        else $error("merge_engine: next of label %0d written ahead of the sweep at %0d",
                    next_waddr, table_sweep_label);
      assert (!(hint_sweep_active && hint_we && !hint_sweep_write && hint_waddr >= hint_sweep_label))
        else $error("merge_engine: hint of label %0d written ahead of the sweep at %0d",
                    hint_waddr, hint_sweep_label);
    end
  end
`endif

endmodule
