module collect_fold import lamp_pkg::*; (
  input  logic                 clk,
  input  logic                 rst,

  input  member_t              member,
  output logic                 member_ready,

  input  logic [BANKS-1:0]     core_entering,
  input  logic [BANKS-1:0]     halo_entering,
  output logic [BANKS-1:0]     clear_valid,
  output logic [8:0]           clear_addr,
  input  core_record_t         clear_core [BANKS],
  input  halo_record_t         clear_halo [BANKS],

  output logic                 set_done,
  output logic                 object_valid,
  output logic                 object_taint,
  output core_record_t         object_core,
  output halo_record_t         object_halo,
  output logic                 busy
);

  localparam int RETURN = 4;

  // member waiting for a slot
  // both records of a member are cleared in the same clock, one in which
  // neither pipeline of its bank takes an update. the test uses registers
  // only, so member_ready never waits on the member stream itself.
  member_t    waiting;
  logic [1:0] bank;
  logic       slot_free, take;

  assign bank         = waiting.label[1:0];
  assign slot_free    = !core_entering[bank] && !halo_entering[bank];
  assign take         = waiting.valid && slot_free;
  logic running;

  assign member_ready = running && (!waiting.valid || slot_free);

  // no member is taken in reset or in its first clock after
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      waiting <= '0;
    end else begin
      running <= 1'b1;
      if (member_ready) waiting <= member;
    end
  end

  always_comb begin
    clear_valid = '0;
    clear_valid[bank] = take;
  end

  assign clear_addr = waiting.label[10:2];

  // member flags alongside the read-clear, which returns four clocks later
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       taint;
    logic [1:0] bank;
  } pending_t;

  pending_t tag [RETURN];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int s = 0; s < RETURN; s++) tag[s] <= '0;
    end else begin
      tag[0] <= '{take, waiting.first, waiting.last, waiting.taint, bank};
      for (int s = 1; s < RETURN; s++) tag[s] <= tag[s-1];
    end
  end

  // returned records
  logic         fold_valid, fold_first, fold_last, fold_taint;
  core_record_t fold_core;
  halo_record_t fold_halo;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fold_valid <= 1'b0;
      set_done   <= 1'b0;
    end else begin
      fold_valid <= tag[RETURN-1].valid;
      set_done   <= tag[RETURN-1].valid && tag[RETURN-1].last;
    end
  end

  always_ff @(posedge clk) begin
    fold_first <= tag[RETURN-1].first;
    fold_last  <= tag[RETURN-1].last;
    fold_taint <= tag[RETURN-1].taint;
  end

  // the bank select and the first-member flag drive every bit of both
  // records, so each group of SLICE bits has its own registered copies
  // (flow/synth.tcl keeps the copies)
  localparam int CORE_W = $bits(core_record_t);
  localparam int FOLD_W = CORE_W + $bits(halo_record_t);
  localparam int SLICE  = 32;
  localparam int GROUPS = (FOLD_W + SLICE - 1) / SLICE;

  logic [FOLD_W-1:0] returned [BANKS];
  logic [FOLD_W-1:0] fold_bits;
  logic [FOLD_W-1:0] cleared_bits;
  logic [FOLD_W-1:0] prev_bits;
  logic [FOLD_W-1:0] object_bits;

  for (genvar b = 0; b < BANKS; b++) begin : g_returned
    assign returned[b] = {clear_halo[b], clear_core[b]};
  end

  assign cleared_bits = {$bits(halo_record_t)'(0), CORE_CLEARED};
  assign object_bits  = {object_halo, object_core};

  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    localparam int LOW  = g * SLICE;
    localparam int BITS = FOLD_W - LOW < SLICE ? FOLD_W - LOW : SLICE;

    logic [1:0] copy_bank;
    logic       copy_first;

    always_ff @(posedge clk or posedge rst)
      if (rst) copy_bank <= '0;
      else     copy_bank <= tag[RETURN-2].bank;

    always_ff @(posedge clk) begin
      copy_first             <= tag[RETURN-1].first;
      fold_bits[LOW +: BITS] <= returned[copy_bank][LOW +: BITS];
    end

    assign prev_bits[LOW +: BITS] = copy_first ? cleared_bits[LOW +: BITS] : object_bits[LOW +: BITS];

`ifndef SYNTHESIS
    always @(posedge clk)
      assert (copy_bank == tag[RETURN-1].bank && copy_first == fold_first)
        else $error("collect_fold: select copy differs");
`endif
  end

  assign {fold_halo, fold_core} = fold_bits;

  // fold
  // the accumulator holds the finished object for the one clock after the
  // last member, before the next set's first member can reach it
  core_record_t prev_core, core_sum;
  halo_record_t prev_halo, halo_sum;

  assign {prev_halo, prev_core} = prev_bits;

  always_comb begin
    core_sum.xmin   = fold_core.xmin < prev_core.xmin ? fold_core.xmin : prev_core.xmin;
    core_sum.ymin   = fold_core.ymin < prev_core.ymin ? fold_core.ymin : prev_core.ymin;
    core_sum.xmax   = fold_core.xmax > prev_core.xmax ? fold_core.xmax : prev_core.xmax;
    core_sum.ymax   = fold_core.ymax > prev_core.ymax ? fold_core.ymax : prev_core.ymax;
    core_sum.area   = prev_core.area   + fold_core.area;
    core_sum.sum_x  = prev_core.sum_x  + fold_core.sum_x;
    core_sum.sum_y  = prev_core.sum_y  + fold_core.sum_y;
    core_sum.sum_xx = prev_core.sum_xx + fold_core.sum_xx;
    core_sum.sum_yy = prev_core.sum_yy + fold_core.sum_yy;
    core_sum.sum_xy = prev_core.sum_xy + fold_core.sum_xy;
    halo_sum.count  = prev_halo.count  + fold_halo.count;
    halo_sum.sum_r  = prev_halo.sum_r  + fold_halo.sum_r;
    halo_sum.sum_c  = prev_halo.sum_c  + fold_halo.sum_c;
    halo_sum.sum_rc = prev_halo.sum_rc + fold_halo.sum_rc;
    halo_sum.sum_cc = prev_halo.sum_cc + fold_halo.sum_cc;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) object_valid <= 1'b0;
    else     object_valid <= fold_valid && fold_last;
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      object_core  <= core_sum;
      object_halo  <= halo_sum;
      object_taint <= fold_taint;
    end
  end

  always_comb begin
    busy = waiting.valid | fold_valid | object_valid;
    for (int s = 0; s < RETURN; s++) busy |= tag[s].valid;
  end

`ifndef SYNTHESIS
  // members of a set arrive together, first to last
  logic in_set;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_set <= 1'b0;
    else if (member.valid && member_ready) in_set <= !member.last;
  end

  always @(posedge clk)
    if (!rst && member.valid && member_ready) begin
      assert (member.first == !in_set)
        else $error("collect_fold: member %0d breaks the first and last order", member.label);
      assert (member.label != LABEL_NONE && member.label != LABEL_OVERFLOW)
        else $error("collect_fold: member label %0d has no record", member.label);
    end
`endif

endmodule
