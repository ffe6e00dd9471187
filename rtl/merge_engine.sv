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

  input  logic [LABEL_W-1:0] hint_addr,
  output logic [LABEL_W-1:0] hint_data,

  input  logic [LABEL_W-1:0] labels_given,
  input  logic               flat_start,
  input  logic               flat_ready,
  output flat_t              flat,
  output logic               flat_done,

  output logic               pair_overflow,
  output logic               idle
);

  localparam int ENTRY_W = LABEL_W + 1;
  localparam int FLAT_DEPTH = 8;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FIND,
    ENGINE_LINK,
    ENGINE_TAINT
  } engine_state_t;

  // table ports
  logic               parent_we;
  logic [LABEL_W-1:0] parent_waddr;
  logic [ENTRY_W-1:0] parent_wdata;
  logic [LABEL_W-1:0] parent_raddr;
  logic [ENTRY_W-1:0] parent_rdata;

  logic               hint_we;
  logic [LABEL_W-1:0] hint_waddr;
  logic [ENTRY_W-1:0] hint_wdata;
  logic [LABEL_W-1:0] hint_raddr;
  logic [ENTRY_W-1:0] hint_rdata;

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(ENTRY_W)) u_parent (
    .clk,
    .write_enable(parent_we),
    .write_addr(parent_waddr),
    .write_data(parent_wdata),
    .read_addr(parent_raddr),
    .read_data(parent_rdata)
  );

  label_ram #(.DEPTH(1 << LABEL_W), .WIDTH(ENTRY_W)) u_hint (
    .clk,
    .write_enable(hint_we),
    .write_addr(hint_waddr),
    .write_data(hint_wdata),
    .read_addr(hint_raddr),
    .read_data(hint_rdata)
  );

  // frame-start sweep
  logic               sweep_active;
  logic [LABEL_W-1:0] sweep_label;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_label  <= '0;
    end else if (frame_start) begin
      sweep_active <= 1'b1;
      sweep_label  <= '0;
    end else if (sweep_active) begin
      sweep_label <= sweep_label + 1'b1;
      if (sweep_label == LABEL_OVERFLOW) sweep_active <= 1'b0;
    end
  end

  // pair queue
  logic                 queue_full;
  logic                 queue_pop;
  logic                 queue_valid;
  logic [2*LABEL_W-1:0] queue_pair;
  logic                 queue_empty;

  merge_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
    .clk,
    .rst,
    .clear(frame_start),
    .push(pair_valid),
    .push_pair({pair_low, pair_high}),
    .full(queue_full),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_pair(queue_pair),
    .empty(queue_empty)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pair_overflow <= 1'b0;
    else if (frame_start) pair_overflow <= 1'b0;
    else if (pair_valid && queue_full) pair_overflow <= 1'b1;
  end

  // union-find engine
  engine_state_t           state;
  logic [LABEL_W-1:0]      pair_low_q;
  logic [LABEL_W-1:0]      pair_high_q;
  logic                    taint_pair;
  logic                    phase;
  logic [1:0]              lane_first;
  logic [1:0]              lane_done;
  logic [1:0]              lane_odd;
  logic [1:0][LABEL_W-1:0] lane_node;
  logic [1:0][LABEL_W-1:0] lane_prev;
  logic [1:0][LABEL_W-1:0] lane_root;
  logic [1:0]              lane_taint;
  logic [ENTRY_W-1:0]      parent_q;
  logic [LABEL_W-1:0]      taint_root;
  logic                    low_first;
  logic                    same_root;

  // hint writes left by a link, drained one per clock
  logic [2:0]              pending_valid;
  logic [2:0][LABEL_W-1:0] pending_addr;
  logic [LABEL_W-1:0]      pending_root;

  logic flat_active;

  logic [LABEL_W-1:0] link_low;
  logic [LABEL_W-1:0] link_high;
  logic               link_low_taint;
  logic               link_high_taint;
  logic               link_ready;
  logic               load;
  logic [1:0]         done_next;
  logic [LABEL_W-1:0] step_parent;
  logic               step_root;
  logic               engine_we;
  logic [LABEL_W-1:0] engine_waddr;
  logic [ENTRY_W-1:0] engine_wdata;

  always_ff @(posedge clk) parent_q <= parent_rdata;

  assign link_low        = low_first ? lane_root[0] : lane_root[1];
  assign link_high       = low_first ? lane_root[1] : lane_root[0];
  assign link_low_taint  = low_first ? lane_taint[0] : lane_taint[1];
  assign link_high_taint = low_first ? lane_taint[1] : lane_taint[0];
  assign link_ready      = pending_valid == '0;

  assign step_parent = parent_q[LABEL_W-1:0];
  assign step_root   = step_parent == lane_node[phase];

  // a new pair is taken from the queue when the engine finishes the last one
  always_comb begin
    load = 1'b0;
    if (queue_valid && !sweep_active && !flat_active) begin
      case (state)
        ENGINE_IDLE:  load = 1'b1;
        ENGINE_LINK:  load = link_ready && !(!taint_pair && !same_root
                                             && link_high_taint && !link_low_taint);
        ENGINE_TAINT: load = 1'b1;
        default:      load = 1'b0;
      endcase
    end
  end
  assign queue_pop = load;

  always_comb begin
    done_next = lane_done;
    if (state == ENGINE_FIND && !lane_done[phase] && !lane_first[phase] && step_root)
      done_next[phase] = 1'b1;
  end

  // lanes alternate on the read port, so each lane sees its data two clocks
  // after its read
  always_comb begin
    engine_we    = 1'b0;
    engine_waddr = lane_prev[phase];
    engine_wdata = {1'b0, step_parent};
    case (state)
      ENGINE_FIND: begin
        if (!lane_done[phase]) begin
          if (!lane_first[phase] && !step_root) engine_we = lane_odd[phase];
        end
      end
      ENGINE_LINK: begin
        if (taint_pair) begin
          engine_we    = !lane_taint[0];
          engine_waddr = lane_root[0];
          engine_wdata = {1'b1, lane_root[0]};
        end else if (!same_root && link_ready) begin
          engine_we    = 1'b1;
          engine_waddr = link_high;
          engine_wdata = {1'b0, link_low};
        end
      end
      ENGINE_TAINT: begin
        engine_we    = 1'b1;
        engine_waddr = taint_root;
        engine_wdata = {1'b1, taint_root};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= ENGINE_IDLE;
      pair_low_q    <= '0;
      pair_high_q   <= '0;
      taint_pair    <= 1'b0;
      phase         <= 1'b0;
      lane_first    <= '0;
      lane_done     <= '0;
      lane_odd      <= '0;
      lane_node     <= '0;
      lane_prev     <= '0;
      lane_root     <= '0;
      lane_taint    <= '0;
      taint_root    <= '0;
      low_first     <= 1'b0;
      same_root     <= 1'b0;
      pending_valid <= '0;
      pending_addr  <= '0;
      pending_root  <= '0;
    end else if (frame_start) begin
      state         <= ENGINE_IDLE;
      lane_done     <= '0;
      lane_first    <= '0;
      pending_valid <= '0;
    end else begin
      // drain one hint write per clock
      if (!sweep_active && !flat_active) begin
        if (pending_valid[0]) pending_valid[0] <= 1'b0;
        else if (pending_valid[1]) pending_valid[1] <= 1'b0;
        else pending_valid[2] <= 1'b0;
      end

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
            end else begin
              lane_prev[phase] <= lane_node[phase];
              lane_node[phase] <= step_parent;
              lane_odd[phase]  <= !lane_odd[phase];
            end
          end
          // the roots are ordered as the last one is found, one clock ahead of
          // the link, to keep the compare off the link and queue paths
          if (done_next == 2'b11) begin
            state     <= ENGINE_LINK;
            low_first <= phase ? lane_root[0] < step_parent : step_parent < lane_root[1];
            same_root <= phase ? lane_root[0] == step_parent : step_parent == lane_root[1];
          end
        end

        ENGINE_LINK: begin
          if (link_ready) begin
            if (!taint_pair) begin
              pending_root     <= link_low;
              pending_valid[0] <= !same_root;
              pending_valid[1] <= pair_low_q != lane_root[0] && pair_low_q != lane_root[1];
              pending_valid[2] <= pair_high_q != lane_root[0] && pair_high_q != lane_root[1];
              pending_addr[0]  <= link_high;
              pending_addr[1]  <= pair_low_q;
              pending_addr[2]  <= pair_high_q;
            end
            if (!taint_pair && !same_root && link_high_taint && !link_low_taint) begin
              state      <= ENGINE_TAINT;
              taint_root <= link_low;
            end else begin
              state <= ENGINE_IDLE;
            end
          end
        end

        ENGINE_TAINT: state <= ENGINE_IDLE;

        default: ;
      endcase

      if (load) begin
        state        <= ENGINE_FIND;
        pair_low_q   <= queue_pair[2*LABEL_W-1:LABEL_W];
        pair_high_q  <= queue_pair[LABEL_W-1:0];
        taint_pair   <= queue_pair[LABEL_W-1:0] == LABEL_OVERFLOW;
        lane_node[0] <= queue_pair[2*LABEL_W-1:LABEL_W];
        lane_node[1] <= queue_pair[LABEL_W-1:0];
        lane_first   <= {queue_pair[LABEL_W-1:0] != LABEL_OVERFLOW, 1'b1};
        lane_done    <= {queue_pair[LABEL_W-1:0] == LABEL_OVERFLOW, 1'b0};
        lane_odd     <= '0;
        phase        <= 1'b0;
      end
    end
  end

  // flatten
  logic                   flat_issued;
  logic [LABEL_W-1:0]     flat_next;
  logic [LABEL_W-1:0]     flat_last;
  logic                   flat_issue;
  logic                   f1_valid;
  logic [LABEL_W-1:0]     f1_label;
  logic                   f2_valid;
  logic [LABEL_W-1:0]     f2_label;
  logic [LABEL_W-1:0]     f2_parent;
  logic                   f2_taint;
  logic                   f3_valid;
  logic [LABEL_W-1:0]     f3_label;
  logic [LABEL_W-1:0]     f3_parent;
  logic                   f3_taint;
  logic                   f3_root;
  flat_t                  f3_result;
  flat_t                  f4_result;
  flat_t [1:0]            history;
  flat_t [FLAT_DEPTH-1:0] flat_fifo;
  logic [3:0]             flat_count;
  logic [2:0]             flat_inflight;
  logic                   flat_pop;
  logic                   flat_push;
  logic                   flat_end;

  assign flat_inflight = 3'(f1_valid) + 3'(f2_valid) + 3'(f3_valid) + 3'(f4_result.valid);
  assign flat_issue    = flat_active && !flat_issued
                         && 4'(flat_count) + 4'(flat_inflight) < 4'(FLAT_DEPTH);
  assign flat_pop  = flat_count != 0 && flat_ready;
  assign flat_push = f4_result.valid;
  assign flat_end  = flat_active && flat_issued && flat_inflight == 0 && flat_count == 0;

  // the last two results are forwarded because their hint writes can still be
  // in flight when a child reads its parent's entry
  always_comb begin
    f3_result.valid = f3_valid;
    f3_result.label = f3_label;
    if (f3_root) begin
      f3_result.root  = f3_label;
      f3_result.taint = f3_taint;
    end else if (history[0].valid && history[0].label == f3_parent) begin
      f3_result.root  = history[0].root;
      f3_result.taint = history[0].taint;
    end else if (history[1].valid && history[1].label == f3_parent) begin
      f3_result.root  = history[1].root;
      f3_result.taint = history[1].taint;
    end else begin
      f3_result.root  = hint_rdata[LABEL_W-1:0];
      f3_result.taint = hint_rdata[LABEL_W];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flat_active <= 1'b0;
      flat_issued <= 1'b0;
      flat_next   <= '0;
      flat_last   <= '0;
      f1_valid    <= 1'b0;
      f1_label    <= '0;
      f2_valid    <= 1'b0;
      f2_label    <= '0;
      f2_parent   <= '0;
      f2_taint    <= 1'b0;
      f3_valid    <= 1'b0;
      f3_label    <= '0;
      f3_parent   <= '0;
      f3_taint    <= 1'b0;
      f3_root     <= 1'b0;
      f4_result   <= '0;
      history     <= '0;
      flat_fifo   <= '0;
      flat_count  <= '0;
      flat_done   <= 1'b0;
    end else if (frame_start) begin
      flat_active <= 1'b0;
      f1_valid    <= 1'b0;
      f2_valid    <= 1'b0;
      f3_valid    <= 1'b0;
      f4_result   <= '0;
      history     <= '0;
      flat_count  <= '0;
      flat_done   <= 1'b0;
    end else begin
      flat_done <= 1'b0;
      if (flat_start && !flat_active) begin
        flat_active <= 1'b1;
        flat_issued <= labels_given == '0;
        flat_next   <= LABEL_W'(1);
        flat_last   <= labels_given;
        history     <= '0;
      end else if (flat_end) begin
        flat_active <= 1'b0;
        flat_done   <= 1'b1;
      end

      if (flat_issue) begin
        flat_next <= flat_next + 1'b1;
        if (flat_next == flat_last) flat_issued <= 1'b1;
      end
      f1_valid <= flat_issue;
      f1_label <= flat_next;

      f2_valid  <= f1_valid;
      f2_label  <= f1_label;
      f2_parent <= parent_rdata[LABEL_W-1:0];
      f2_taint  <= parent_rdata[LABEL_W];

      f3_valid  <= f2_valid;
      f3_label  <= f2_label;
      f3_parent <= f2_parent;
      f3_taint  <= f2_taint;
      f3_root   <= f2_parent == f2_label;

      f4_result <= f3_result;
      if (f3_valid) begin
        history[0] <= f3_result;
        history[1] <= history[0];
      end

      if (flat_pop) begin
        for (int i = 0; i < FLAT_DEPTH - 1; i++) flat_fifo[i] <= flat_fifo[i+1];
      end
      if (flat_push) flat_fifo[3'(flat_pop ? flat_count - 1'b1 : flat_count)] <= f4_result;
      flat_count <= flat_count + 4'(flat_push) - 4'(flat_pop);
    end
  end

  always_comb begin
    flat.valid = flat_count != 0;
    flat.label = flat_fifo[0].label;
    flat.root  = flat_fifo[0].root;
    flat.taint = flat_fifo[0].taint;
  end

  // table port arbitration
  always_comb begin
    parent_raddr = flat_active ? flat_next
                 : lane_first[phase] ? lane_node[phase] : step_parent;

    if (sweep_active) begin
      parent_we    = 1'b1;
      parent_waddr = sweep_label;
      parent_wdata = {1'b0, sweep_label};
    end else begin
      parent_we    = engine_we;
      parent_waddr = engine_waddr;
      parent_wdata = engine_wdata;
    end

    hint_raddr = flat_active ? f2_parent : hint_addr;

    if (sweep_active) begin
      hint_we    = 1'b1;
      hint_waddr = sweep_label;
      hint_wdata = {1'b0, sweep_label};
    end else if (flat_active) begin
      hint_we    = f4_result.valid;
      hint_waddr = f4_result.label;
      hint_wdata = {f4_result.taint, f4_result.root};
    end else begin
      hint_we    = pending_valid != '0;
      hint_waddr = pending_valid[0] ? pending_addr[0]
                 : pending_valid[1] ? pending_addr[1] : pending_addr[2];
      hint_wdata = {1'b0, pending_root};
    end
  end

  // a lookup that meets a write to the same label takes the written value
  logic               bypass_hit;
  logic [LABEL_W-1:0] bypass_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bypass_hit  <= 1'b0;
      bypass_data <= '0;
    end else begin
      bypass_hit  <= hint_we && hint_waddr == hint_raddr;
      bypass_data <= hint_wdata[LABEL_W-1:0];
    end
  end

  assign hint_data = bypass_hit ? bypass_data : hint_rdata[LABEL_W-1:0];

  assign idle = state == ENGINE_IDLE && queue_empty && pending_valid == '0 && !sweep_active;

`ifndef SYNTHESIS
  int unsigned dropped_pairs;

  always @(posedge clk or posedge rst) begin
    if (rst) dropped_pairs <= 0;
    else if (frame_start) dropped_pairs <= 0;
    else if (pair_valid && queue_full) dropped_pairs <= dropped_pairs + 1;
  end

  always @(posedge clk or posedge rst) begin
    if (!rst) begin
      assert (dropped_pairs == 0 || pair_overflow)
        else $error("merge_engine: %0d pairs dropped without pair_overflow", dropped_pairs);
      assert (!(pair_valid && (pair_low >= pair_high || pair_low == LABEL_NONE)))
        else $error("merge_engine: malformed pair %0d %0d", pair_low, pair_high);
      assert (!(flat_start && !idle))
        else $error("merge_engine: flat_start while pairs are pending");
      assert (!(f2_valid && f2_parent > f2_label))
        else $error("merge_engine: parent %0d above label %0d", f2_parent, f2_label);
      assert (!(state == ENGINE_FIND && !lane_first[phase] && !lane_done[phase]
                && step_parent > lane_node[phase]))
        else $error("merge_engine: parent %0d above node %0d", step_parent, lane_node[phase]);
    end
  end
`endif

endmodule
