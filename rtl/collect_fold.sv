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
    logic valid;
    logic first;
    logic last;
    logic taint;
  } pending_t;

  pending_t tag [RETURN];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int s = 0; s < RETURN; s++) tag[s] <= '0;
    end else begin
      tag[0] <= '{take, waiting.first, waiting.last, waiting.taint};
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

  // a bank returns zero outside its read-clear, and one member is taken at a
  // time, so the returned records merge with an or instead of a bank mux
  localparam int FOLD_W = $bits(core_record_t) + $bits(halo_record_t);

  logic [FOLD_W-1:0] returned;
  logic [FOLD_W-1:0] fold_bits;

  always_comb begin
    returned = '0;
    for (int b = 0; b < BANKS; b++) returned |= {clear_halo[b], clear_core[b]};
  end

  always_ff @(posedge clk) fold_bits <= returned;

  // the first-member flag drives every bit of both records, so each group
  // of SLICE bits has its own registered copy
  localparam int SLICE  = 32;
  localparam int GROUPS = (FOLD_W + SLICE - 1) / SLICE;

  logic [FOLD_W-1:0] cleared_bits;
  logic [FOLD_W-1:0] prev_bits;
  logic [FOLD_W-1:0] object_bits;

  assign cleared_bits = {$bits(halo_record_t)'(0), CORE_CLEARED};
  assign object_bits  = {object_halo, object_core};

  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    localparam int LOW  = g * SLICE;
    localparam int BITS = FOLD_W - LOW < SLICE ? FOLD_W - LOW : SLICE;

    logic first_copy;

    select_copy #(.WIDTH(1)) first_select (
      .clk  (clk),
      .rst  (rst),
      .next (tag[RETURN-1].first),
      .copy (first_copy)
    );

    assign prev_bits[LOW +: BITS] = first_copy ? cleared_bits[LOW +: BITS] : object_bits[LOW +: BITS];

`ifndef SYNTHESIS
    always @(posedge clk)
      assert (first_copy == fold_first)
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

  assign core_sum = core_merge(prev_core, fold_core);
  assign halo_sum = halo_merge(prev_halo, fold_halo);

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
