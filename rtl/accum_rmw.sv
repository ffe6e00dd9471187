module accum_rmw import lamp_pkg::*; #(
  parameter bit CORE  = 1'b1,
  parameter bit LATE  = 1'b0,
  parameter int WIDTH = CORE ? $bits(core_record_t) : $bits(halo_record_t)
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             sweep_start,
  output logic             sweeping,

  input  logic             upd_valid,
  input  logic [8:0]       upd_addr,
  input  logic [WIDTH-1:0] upd_delta,

  input  logic             clear_valid,
  input  logic [8:0]       clear_addr,
  output logic [WIDTH-1:0] clear_data,

  output logic             busy
);

  localparam logic [WIDTH-1:0] CLEARED = CORE ? WIDTH'(CORE_CLEARED) : '0;

  (* no_rw_check *) logic [WIDTH-1:0] mem [0:511];

  // the pipeline selects fan out to every bit of the record, so each group of
  // SLICE bits has its own registered copy
  localparam int SLICE  = 32;
  localparam int GROUPS = (WIDTH + SLICE - 1) / SLICE;

  logic             valid0, valid1, valid2, write2;
  logic             clear0, clear1, clear2;
  logic             unswept0, unswept1;
  logic [8:0]       addr0, addr1, addr2;
  logic [WIDTH-1:0] delta1, delta2;
  logic [WIDTH-1:0] base2, found2, result, res3, prev;
  logic [WIDTH-1:0] q;
  logic [8:0]       sweep_addr;
  logic             sweep_slot, cleared_slot, sweeping_next, cleared_next;
  logic             fwd1_next, fwd2_next, near2_next;
  logic [GROUPS-1:0] fwd1_copy, fwd2_copy, near2_copy, clear2_copy, cleared_copy, unswept2_copy;

  // memory ports
  always_ff @(posedge clk) q <= mem[addr0];

  always_ff @(posedge clk)
    if (write2) mem[addr2] <= result;

  // pipeline control
  // a read-clear is offered only in clocks without an update, so it rides
  // the update pipeline and needs no port of its own
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid0       <= 1'b0;
      valid1       <= 1'b0;
      valid2       <= 1'b0;
      write2       <= 1'b0;
      clear0       <= 1'b0;
      clear1       <= 1'b0;
      clear2       <= 1'b0;
      unswept0     <= 1'b0;
      unswept1     <= 1'b0;
      sweep_slot   <= 1'b0;
      cleared_slot <= 1'b0;
    end else begin
      valid0       <= upd_valid | clear_valid;
      valid1       <= valid0;
      valid2       <= valid1;
      write2       <= valid1 | sweep_slot;
      clear0       <= clear_valid && !upd_valid;
      clear1       <= clear0;
      clear2       <= clear1;
      unswept0     <= clear_valid && !upd_valid && sweeping && clear_addr >= sweep_addr;
      unswept1     <= unswept0;
      sweep_slot   <= sweeping_next && !valid0;
      cleared_slot <= cleared_next;
    end
  end

  // an update reads at the end of c0 and writes its sum at the end of c2.
  // the next update reads before that write and takes the sum from res3 in
  // its own c2. the one after reads in the same clock as the write, which
  // gives no defined data, so it takes res3 into base2 in its c1 instead.
  // the compares are made a clock early so that every mux select is a
  // register and the accumulate loop holds one 2:1 mux and the adders.
  always_ff @(posedge clk) begin
    addr0 <= upd_valid ? upd_addr : clear_addr;
    addr1 <= addr0;
    res3  <= result;
  end

  // with LATE the delta arrives a clock after its address and skips c0
  if (LATE) begin : g_late
    always_ff @(posedge clk) delta1 <= upd_delta;
  end else begin : g_early
    logic [WIDTH-1:0] delta0;

    always_ff @(posedge clk) begin
      delta0 <= upd_delta;
      delta1 <= delta0;
    end
  end

  assign cleared_next = (sweeping_next && !valid0) || clear0;
  assign near2_next   = valid2 && addr2 == addr1;
  assign fwd1_next    = near2_next && !cleared_slot;
  assign fwd2_next    = valid2 && addr2 == addr0;

  // the sweep takes c2 whenever no update is entering it, and a read-clear
  // takes its own c2. clearing both operands makes the combine produce the
  // cleared record, so the write port needs no data mux.
  always_ff @(posedge clk)
    addr2 <= sweep_slot ? sweep_addr : addr1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    localparam int LOW  = g * SLICE;
    localparam int BITS = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

    select_copy #(.WIDTH(3), .RESET(1'b1)) clear_copy (
      .clk  (clk),
      .rst  (rst),
      .next ({clear1, cleared_next, unswept1}),
      .copy ({clear2_copy[g], cleared_copy[g], unswept2_copy[g]})
    );

    select_copy #(.WIDTH(3)) forward_copy (
      .clk  (clk),
      .rst  (rst),
      .next ({fwd1_next, fwd2_next, near2_next}),
      .copy ({fwd1_copy[g], fwd2_copy[g], near2_copy[g]})
    );

    always_ff @(posedge clk) begin
      found2[LOW +: BITS] <= fwd2_copy[g] ? res3[LOW +: BITS] : q[LOW +: BITS];
      if (cleared_copy[g]) begin
        base2[LOW +: BITS]  <= CLEARED[LOW +: BITS];
        delta2[LOW +: BITS] <= CLEARED[LOW +: BITS];
      end else begin
        base2[LOW +: BITS]  <= fwd2_copy[g] ? res3[LOW +: BITS] : q[LOW +: BITS];
        delta2[LOW +: BITS] <= delta1[LOW +: BITS];
      end
    end

    // record before the read-clear, forwarded like an update. it is zero in
    // every other clock, so the fold can merge the banks with an or. an
    // address at or past the sweep has had no update in this frame, so it
    // reads as cleared, because its memory word may still hold the last
    // frame's record or take the sweep's write in the clock of the read.
    always_ff @(posedge clk)
      clear_data[LOW +: BITS] <= !clear2_copy[g] ? '0
                                 : unswept2_copy[g] ? CLEARED[LOW +: BITS]
                                 : near2_copy[g] ? res3[LOW +: BITS] : found2[LOW +: BITS];

    assign prev[LOW +: BITS] = fwd1_copy[g] ? res3[LOW +: BITS] : base2[LOW +: BITS];
  end

  // combine
  if (CORE) begin : g_core
    assign result = core_merge(prev, delta2);
  end else begin : g_halo
    assign result = halo_merge(prev, delta2);
  end

  // frame-start sweep, yielding the write port to updates
  always_comb begin
    sweeping_next = sweeping;
    if (sweep_start) sweeping_next = 1'b1;
    else if (sweep_slot && sweep_addr == 9'd511) sweeping_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping   <= 1'b0;
      sweep_addr <= '0;
    end else begin
      sweeping <= sweeping_next;
      if (sweep_start) sweep_addr <= '0;
      else if (sweep_slot) sweep_addr <= sweep_addr + 9'd1;
    end
  end

  assign busy = valid0 | valid1 | valid2;

`ifndef SYNTHESIS
  logic [511:0] touched;

  always_ff @(posedge clk) begin
    if (sweep_start) touched <= '0;
    else if (valid2) touched[addr2] <= 1'b1;
  end

  // every record must read as cleared when its first update of the frame
  // arrives, or a fold would inherit a stale bounding box
  always @(posedge clk) begin
    if (valid2 && !clear2 && !touched[addr2])
      assert (base2 == CLEARED && !fwd1_copy[0])
        else $error("accum_rmw: first read of address %0d is not cleared", addr2);
    if (valid0 && sweeping)
      assert (addr0 + 9'd1 < sweep_addr)
        else $error("accum_rmw: update to address %0d ahead of the sweep", addr0);
    if (clear_valid)
      assert (!upd_valid)
        else $error("accum_rmw: read-clear offered with an update");
    if (clear2 && unswept2_copy[0])
      assert (!touched[addr2])
        else $error("accum_rmw: read-clear of address %0d answered as cleared after an update", addr2);
  end

  // the registered slot selects and their copies match the combinational
  // definitions they replace
  logic fwd1_reference;

  always_ff @(posedge clk) fwd1_reference <= valid2 && addr2 == addr1 && !cleared_slot;

  always @(posedge clk)
    if (!rst) begin
      assert (sweep_slot == (sweeping && !valid1) && cleared_slot == (sweep_slot || clear1))
        else $error("accum_rmw: sweep slot select out of step");
      assert (cleared_copy == {GROUPS{cleared_slot}} && clear2_copy == {GROUPS{clear2}}
              && fwd1_copy == {GROUPS{fwd1_reference}} && (&fwd2_copy || !(|fwd2_copy))
              && (&near2_copy || !(|near2_copy)) && (&unswept2_copy || !(|unswept2_copy)))
        else $error("accum_rmw: select copies differ");
    end
`endif

endmodule
