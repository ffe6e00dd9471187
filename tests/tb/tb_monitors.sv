`timescale 1ps / 1ps

// Checkers bound into the RTL. Each prints "error:" on a violation, which the
// test runner counts as a failure, and "note:" lines that the checks read.

// Every pixel of the opened mask lies in a 3x3 square of mask pixels inside
// the frame. The last five rows are kept, and row r - 2 is checked when row r
// has arrived, because the squares that may cover it reach two rows down.
module tb_mask_check
  import lamp_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input tag_t             tag,
  input logic [LANES-1:0] mask,
  input frame_cfg_t       cfg
);
  localparam int COLUMNS = 4 * MAX_GROUPS;

  // entry x + 1 holds column x, so the border columns read as background
  bit     rows [5][COLUMNS + 2];
  bit     three [5][COLUMNS + 2];
  bit     current [COLUMNS + 2];
  longint pixels_checked = 0;
  bit     reported = 1'b0;

  function automatic bit full(input int centre_row, input int x);
    return three[centre_row - 1][x] && three[centre_row][x] && three[centre_row + 1][x];
  endfunction

  task automatic check_row(input int r, input int width);
    for (int x = 1; x <= 4 * width; x++) begin
      if (rows[2][x]) begin
        bit covered;
        covered = 1'b0;
        for (int c = 1; c <= 3 && !covered; c++)
          for (int dx = -1; dx <= 1; dx++)
            if (full(c, x + dx)) covered = 1'b1;
        if (!covered && !reported) begin
          $display("%0t ps: error: opened mask pixel at row %0d column %0d is in no 3x3 square",
                   $time, r, x - 1);
          reported = 1'b1;
        end
      end
    end
    pixels_checked += 4 * width;
  endtask

  always @(posedge clk) begin
    if (!rst && tag.valid) begin
      if (tag.sol) begin
        for (int x = 0; x < COLUMNS + 2; x++) current[x] = 1'b0;
        if (tag.row == 0)
          for (int i = 0; i < 5; i++)
            for (int x = 0; x < COLUMNS + 2; x++) begin
              rows[i][x] = 1'b0;
              three[i][x] = 1'b0;
            end
      end
      for (int l = 0; l < LANES; l++) current[4 * tag.group + l + 1] = mask[l];
      if (tag.row >= cfg.height && mask != '0)
        $display("%0t ps: error: opened mask set in flush row %0d", $time, tag.row);
      if (tag.eol) begin
        // rows below the frame read as background
        for (int i = 0; i < 4; i++) begin
          rows[i] = rows[i + 1];
          three[i] = three[i + 1];
        end
        for (int x = 0; x < COLUMNS + 2; x++) begin
          rows[4][x] = tag.row < cfg.height ? current[x] : 1'b0;
          three[4][x] = 1'b0;
        end
        for (int x = 1; x <= COLUMNS; x++)
          three[4][x] = rows[4][x - 1] && rows[4][x] && rows[4][x + 1];
        if (tag.row >= 2 && tag.row <= cfg.height + 1) check_row(int'(tag.row) - 2, int'(cfg.width));
      end
    end
  end

  final $display("note: mask check covered %0d pixels", pixels_checked);
endmodule

// A pair pushed into a full pair queue, or a halo update offered to a full
// lane queue, is dropped. The overflow output must follow within four clocks,
// and the test checks require the frame's list to carry the queue overflow
// flag.
module tb_drop_check #(
  parameter int LANES = 1,
  parameter string WHAT = "pair"
) (
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] offered,
  input logic [LANES-1:0] full,
  input logic             overflow
);
  int pending = 0;

  always @(posedge clk) begin
    if (rst) begin
      pending = 0;
    end else begin
      if (pending != 0) begin
        if (overflow) pending = 0;
        else if (--pending == 0) $display("%0t ps: error: %s dropped in %m without overflow", $time, WHAT);
      end
      if ((offered & full) != '0) begin
        $display("%0t ps: note: queue_drop %s", $time, WHAT);
        if (pending == 0) pending = 4;
      end
    end
  end
endmodule

// When the frame-start sweep ends, every record that no update has reached
// since the sweep began reads as cleared. The same checker counts updates to
// one address at distances of one to three clocks, the forwarding cases.
module tb_accum_check #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CLEARED = '0,
  parameter bit CORE = 1'b0
) (
  input logic             clk,
  input logic             rst,
  input logic             sweep_start,
  input logic             sweeping,
  input logic             upd_valid,
  input logic [8:0]       upd_addr,
  input logic [WIDTH-1:0] mem [0:511]
);
  bit          updated [512];
  logic        was_sweeping = 1'b0;
  logic [3:1]  valid_history = '0;
  logic [8:0]  addr_history [4];
  longint      same_address [4];
  int          sweeps_checked = 0;
  int          settle = 0;

  initial for (int d = 0; d < 4; d++) same_address[d] = 0;

  always @(posedge clk) begin
    if (rst) begin
      was_sweeping <= 1'b0;
      valid_history <= '0;
    end else begin
      if (sweep_start)
        for (int a = 0; a < 512; a++) updated[a] = 1'b0;
      if (upd_valid) updated[upd_addr] = 1'b1;
      for (int d = 1; d <= 3; d++)
        if (upd_valid && valid_history[d] && addr_history[d] == upd_addr) same_address[d]++;
      valid_history <= {valid_history[2:1], upd_valid};
      addr_history[1] <= upd_addr;
      addr_history[2] <= addr_history[1];
      addr_history[3] <= addr_history[2];

      // the last sweep write lands a few clocks after the sweep flag falls
      was_sweeping <= sweeping;
      if (was_sweeping && !sweeping) settle = 4;
      else if (settle != 0) settle--;
      if (settle == 1) begin
        sweeps_checked++;
        for (int a = 0; a < 512; a++)
          if (!updated[a] && mem[a] !== CLEARED) begin
            $display("%0t ps: error: %m record %0d not cleared after the sweep", $time, a);
            break;
          end
      end
    end
  end

  final $display("note: forwarding %s %m distance1=%0d distance2=%0d distance3=%0d sweeps=%0d",
                 CORE ? "core" : "halo", same_address[1], same_address[2], same_address[3],
                 sweeps_checked);
endmodule

bind fritillary_top tb_mask_check u_tb_mask_check (
  .clk (clk_pix),
  .rst (rst_pix),
  .tag (mask_tag),
  .mask(mask),
  .cfg (cfg)
);

bind merge_engine tb_drop_check #(.LANES(1), .WHAT("pair")) u_tb_drop_check (
  .clk     (clk),
  .rst     (rst),
  .offered (pair_valid),
  .full    (queue_full),
  .overflow(pair_overflow)
);

bind accum_halo_queue tb_drop_check #(.LANES(4), .WHAT("halo update")) u_tb_drop_check (
  .clk     (clk),
  .rst     (rst),
  .offered (hit),
  .full    (full),
  .overflow(overflow)
);

bind accum_rmw tb_accum_check #(
  .WIDTH  (WIDTH),
  .CLEARED(CLEARED),
  .CORE   (CORE)
) u_tb_accum_check (
  .clk        (clk),
  .rst        (rst),
  .sweep_start(sweep_start),
  .sweeping   (sweeping),
  .upd_valid  (upd_valid),
  .upd_addr   (upd_addr),
  .mem        (mem)
);

// Label recycling. No core or halo update may enter a record pipeline for a
// label that is not live, a collected member must be live, sets are framed
// by first and last and each is answered by one set_done, and the candidate
// queue is empty when collect_done rises. Labels still live at that point
// belong to sets that no candidate could end (their last runs carry 2047),
// so they are reported and not failed. Set spacing is measured twice: where
// the collector sends a set's last member into its output queue, and where
// the fold takes a set's first member from that queue.
module tb_label_check
  import lamp_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               frame_start,
  input bit                 live [0:(1 << LABEL_W) - 1],
  input logic [BANKS-1:0]   core_apply,
  input logic [LABEL_W-1:0] core_label [BANKS],
  input logic [BANKS-1:0]   halo_apply,
  input logic [LABEL_W-1:0] halo_label [BANKS],
  input member_t            member,
  input logic               member_ready,
  input logic               set_done,
  input logic               collect_done,
  input logic               collector_late,
  input logic               candidates_empty,
  input logic               set_sent
);
  longint updates_checked = 0;
  longint members_total = 0;
  int     sets_total = 0;
  int     sets_open = 0;
  int     sets_waiting = 0;
  int     members_in_set = 0;
  bit     in_set = 1'b0;
  bit     set_taint = 1'b0;
  bit     late_seen = 1'b0;
  bit     done_seen = 1'b0;
  int     late_frames = 0;
  int     errors = 0;

  // clocks between consecutive sets in a frame, sent and folded
  localparam int SENT = 0;
  localparam int FOLD = 1;
  longint clocks = 0;
  longint last_mark [2] = '{-1, -1};
  int     shortest [2] = '{0, 0};
  int     at_shortest [2] = '{0, 0};
  int     streak [2] = '{0, 0};
  int     longest_streak [2] = '{0, 0};

  task automatic report(input string text);
    if (errors < 20) $display("%0t ps: error: %m %s", $time, text);
    errors++;
  endtask

  task automatic clear_spacing();
    for (int point = SENT; point <= FOLD; point++) begin
      last_mark[point] = -1;
      shortest[point] = 0;
      at_shortest[point] = 0;
      streak[point] = 0;
      longest_streak[point] = 0;
    end
  endtask

  task automatic mark_set(input int point);
    if (last_mark[point] >= 0) begin
      int spacing;
      spacing = int'(clocks - last_mark[point]);
      if (shortest[point] == 0 || spacing < shortest[point]) begin
        shortest[point] = spacing;
        at_shortest[point] = 0;
        streak[point] = 0;
        longest_streak[point] = 0;
      end
      if (spacing == shortest[point]) begin
        at_shortest[point]++;
        streak[point]++;
        if (streak[point] > longest_streak[point]) longest_streak[point] = streak[point];
      end else begin
        streak[point] = 0;
      end
    end
    last_mark[point] = clocks;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      in_set = 1'b0;
      last_mark = '{-1, -1};
      sets_waiting = 0;
      members_in_set = 0;
      late_seen = 1'b0;
      done_seen = 1'b0;
    end else begin
      // collect_done and collector_late still show the last frame in this clock
      clocks++;
      if (frame_start) begin
        clear_spacing();
        if (in_set) report("frame start inside a collected set");
        in_set = 1'b0;
        sets_waiting = 0;
        members_in_set = 0;
        late_seen = 1'b1;
        done_seen = 1'b1;
      end else begin
        late_seen &= collector_late;
        done_seen &= collect_done;
      end

      // updates reach live labels only
      for (int b = 0; b < BANKS; b++) begin
        if (core_apply[b]) begin
          updates_checked++;
          if (!live[core_label[b]]) report($sformatf("core update to label %0d, which is not live", core_label[b]));
        end
        if (halo_apply[b]) begin
          updates_checked++;
          if (!live[halo_label[b]]) report($sformatf("halo update to label %0d, which is not live", halo_label[b]));
        end
      end

      // member stream
      if (member.valid && member_ready) begin
        members_total++;
        if (member.label == '0 || member.label == LABEL_W'((1 << LABEL_W) - 1))
          report($sformatf("member label %0d collected", member.label));
        else if (!live[member.label])
          report($sformatf("member label %0d collected while not live", member.label));
        if (member.first == in_set) report($sformatf("member %0d: first %0b inside a set %0b", member.label, member.first, in_set));
        if (member.first) begin
          mark_set(FOLD);
          in_set = 1'b1;
          set_taint = member.taint;
          members_in_set = 0;
        end else if (member.taint != set_taint) begin
          report($sformatf("member %0d: taint differs within a set", member.label));
        end
        members_in_set++;
        if (member.last) begin
          in_set = 1'b0;
          sets_total++;
          sets_waiting++;
        end
      end
      if (set_sent) mark_set(SENT);
      if (set_done) begin
        if (sets_waiting == 0) report("set_done with no set collected");
        else sets_waiting--;
      end

      // end of the frame's collection
      if (collect_done && !done_seen) begin
        int still_live;
        done_seen = 1'b1;
        still_live = 0;
        for (int label = 1; label < (1 << LABEL_W) - 1; label++) still_live += int'(live[label]);
        if (!candidates_empty) report("candidate queue not empty when collect_done rose");
        if (in_set || sets_waiting != 0) report($sformatf("collect_done with %0d sets not done", sets_waiting + int'(in_set)));
        $display("%0t ps: note: collect_done sets=%0d live=%0d", $time, sets_total, still_live);
        $display("%0t ps: note: set_spacing sent_shortest=%0d sent_at_shortest=%0d sent_streak=%0d fold_shortest=%0d fold_at_shortest=%0d fold_streak=%0d",
                 $time, shortest[SENT], at_shortest[SENT], longest_streak[SENT], shortest[FOLD],
                 at_shortest[FOLD], longest_streak[FOLD]);
      end

      if (collector_late && !late_seen) begin
        late_seen = 1'b1;
        late_frames++;
        $display("%0t ps: note: collector_late", $time);
      end
    end
  end

  final $display("note: label check updates=%0d members=%0d sets=%0d late_frames=%0d errors=%0d",
                 updates_checked, members_total, sets_total, late_frames, errors);
endmodule

// Label 2047 and the background label never enter the free FIFO.
module tb_free_check
  import lamp_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               push,
  input logic [LABEL_W-1:0] label
);
  always @(posedge clk)
    if (!rst && push && (label == '0 || label == LABEL_W'((1 << LABEL_W) - 1)))
      $display("%0t ps: error: %m label %0d pushed onto the free FIFO", $time, label);
endmodule

// Occupancy of a queue, for the pair and candidate queues: the peak of each
// frame, the longest stretch for which the queue was never empty with the
// entries taken from it, which gives the drain time and clocks per entry, and
// the pushes refused while full.
module tb_queue_depth (
  input logic clk,
  input logic rst,
  input logic clear,
  input logic push,
  input logic full,
  input logic pop,
  input logic head_valid
);
  int  depth = 0;
  int  peak = 0;
  int  busy = 0;
  int  busy_pops = 0;
  int  longest = 0;
  int  longest_pops = 0;
  int  frames = 0;
  int  overall_peak = 0;
  int  overall_longest = 0;
  int  overall_longest_pops = 0;
  int  refused = 0;
  string where = $sformatf("%m");

  task automatic close_frame();
    if (peak != 0)
      $display("%0t ps: note: queue %s frame=%0d peak=%0d longest_busy=%0d taken=%0d refused=%0d",
               $time, where, frames, peak, longest, longest_pops, refused);
    if (peak > overall_peak) overall_peak = peak;
    if (longest > overall_longest) begin
      overall_longest = longest;
      overall_longest_pops = longest_pops;
    end
    frames++;
    depth = 0;
    peak = 0;
    busy = 0;
    busy_pops = 0;
    longest = 0;
    longest_pops = 0;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      depth = 0;
      busy = 0;
      busy_pops = 0;
    end else if (clear) begin
      close_frame();
    end else begin
      depth += int'(push && !full) - int'(pop && head_valid);
      refused += int'(push && full);
      if (depth > peak) peak = depth;
      if (depth != 0 || (pop && head_valid)) begin
        busy++;
        busy_pops += int'(pop && head_valid);
        if (busy > longest) begin
          longest = busy;
          longest_pops = busy_pops;
        end
      end else begin
        busy = 0;
        busy_pops = 0;
      end
    end
  end

  final begin
    close_frame();
    $display("note: queue %s peak=%0d longest_busy=%0d taken=%0d refused=%0d", where, overall_peak,
             overall_longest, overall_longest_pops, refused);
  end
endmodule

bind fritillary_top tb_label_check u_tb_label_check (
  .clk             (clk_pix),
  .rst             (rst_pix),
  .frame_start     (frame_start),
  .live            (u_labeler.label_live),
  .core_apply      (u_object_list.sim_core_apply),
  .core_label      (u_object_list.sim_core_label),
  .halo_apply      (u_object_list.sim_halo_apply),
  .halo_label      (u_object_list.sim_halo_label),
  .member          (u_labeler.member),
  .member_ready    (u_labeler.member_ready),
  .set_done        (u_labeler.set_done),
  .collect_done    (u_labeler.collect_done),
  .collector_late  (u_labeler.collector_late),
  .candidates_empty(u_labeler.u_collector.queue_empty),
  .set_sent        (u_labeler.u_collector.set_end)
);

bind label_collector tb_free_check u_tb_free_check (
  .clk  (clk),
  .rst  (rst),
  .push (free_push),
  .label(free_label)
);

bind merge_queue tb_queue_depth u_tb_queue_depth (
  .clk       (clk),
  .rst       (rst),
  .clear     (clear),
  .push      (push),
  .full      (full),
  .pop       (pop),
  .head_valid(head_valid)
);

// pending candidates, at most one per label
module tb_pending_check
  import lamp_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        frame_start,
  input int unsigned pending
);
  int unsigned peak = 0;
  int unsigned overall_peak = 0;
  int          frames = 0;
  int          errors = 0;

  task automatic close_frame();
    if (frames != 0 || peak != 0)
      $display("%0t ps: note: candidates_pending frame=%0d peak=%0d", $time, frames, peak);
    if (peak > overall_peak) overall_peak = peak;
    frames++;
    peak = 0;
  endtask

  always @(posedge clk) begin
    if (!rst && frame_start) begin
      close_frame();
    end else if (!rst) begin
      if (pending > peak) peak = pending;
      if (pending > LAST_LABEL) begin
        if (errors < 20)
          $display("%0t ps: error: %0d candidates pending in frame %0d, at most %0d", $time, pending,
                   frames, LAST_LABEL);
        errors++;
      end
    end
  end

  final begin
    close_frame();
    $display("note: candidates_pending peak=%0d frames=%0d", overall_peak, frames);
  end
endmodule

bind fritillary_top tb_pending_check u_tb_pending_check (
  .clk        (clk_pix),
  .rst        (rst_pix),
  .frame_start(frame_start),
  .pending    (u_labeler.u_collector.candidates_pending)
);

// Every status word that the framer takes must be the word that ctl held for
// the open request, at its place in the datagram, and the status memory must
// not be written between status_send and status_ack.
module tb_status_check (
  input logic         clk_ctl,
  input logic         rst_ctl,
  input logic         clk_tx,
  input logic         rst_tx,
  input logic         status_req,
  input logic         status_wait,
  input logic [639:0] status_payload,
  input logic         status_copy,
  input logic [3:0]   status_index,
  input logic         status_send,
  input logic         status_ack,
  input logic         pick_status,
  input logic         status_valid,
  input logic [63:0]  status_rd_data,
  input logic         status_done,
  input logic         status_unsent
);
  logic [9:0][63:0] held;
  bit               open = 1'b0;
  bit               sent = 1'b0;
  int               word = 0;
  longint           words_compared = 0;
  int               datagrams = 0;
  int               errors = 0;

  task automatic report(input string text);
    if (errors < 20) $display("%0t ps: error: %m %s", $time, text);
    errors++;
  endtask

  // request and copy
  always @(posedge clk_ctl) begin
    if (rst_ctl) begin
      open = 1'b0;
      sent = 1'b0;
    end else begin
      if (status_copy && sent)
        report($sformatf("status memory word %0d written after status_send", status_index));
      if (status_wait && status_payload != held) report("status payload changed before status_ack");
      if (status_req && !status_wait) begin
        held = status_payload;
        open = 1'b1;
      end
      if (status_send) sent = 1'b1;
      if (status_ack) begin
        open = 1'b0;
        sent = 1'b0;
      end
    end
  end

  // words taken by the framer
  always @(posedge clk_tx) begin
    if (rst_tx) begin
      word = 0;
    end else begin
      if (pick_status) word = 0;
      if (status_valid) begin
        if (!open) report($sformatf("status word %0d taken with no request open", word));
        else if (word > 9) report("more than ten status words in a datagram");
        else if (status_rd_data !== held[word])
          report($sformatf("status word %0d is %016x, ctl held %016x", word, status_rd_data, held[word]));
        else words_compared++;
        word++;
      end
      if (status_done && !status_unsent) begin
        datagrams++;
        if (word != 10) report($sformatf("status datagram sent with %0d words", word));
      end
    end
  end

  final $display("note: status check words=%0d datagrams=%0d errors=%0d", words_compared, datagrams, errors);
endmodule

bind eth_path tb_status_check u_tb_status_check (
  .clk_ctl       (clk_ctl),
  .rst_ctl       (rst_ctl),
  .clk_tx        (clk_tx),
  .rst_tx        (rst_tx),
  .status_req    (status_req),
  .status_wait   (status_wait),
  .status_payload(status_payload),
  .status_copy   (status_copy),
  .status_index  (status_index),
  .status_send   (status_send),
  .status_ack    (status_ack),
  .pick_status   (u_framer.pick_status),
  .status_valid  (u_framer.status_valid),
  .status_rd_data(status_rd_data),
  .status_done   (u_framer.status_done),
  .status_unsent (u_framer.status_unsent)
);
